#!/usr/bin/env python3
"""Pin activity of a window, from two SAIF files of one run stopped at its start and at its end."""

import re
import sys

NET = re.compile(r"^\s*\((\S+)((?:\s*\([A-Z0-9]+ \d+\))+)\)\s*$")
FIELD = re.compile(r"\(([A-Z0-9]+) (\d+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def counts(text):
    return dict((name, int(value)) for name, value in FIELD.findall(text))


def path_part(name):
    # Verilator writes a netlist's escaped names as they are (u_bist/_123_) and
    # escapes a bus bit (A_ADDR\[3\]). OpenSTA takes a / inside a name as \/.
    return name.replace("\\[", "[").replace("\\]", "]").replace("/", "\\/")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_activity.py START.saif END.saif SCOPE ACTIVITY.txt")
    start_name, end_name, scope, out_name = sys.argv[1:]
    scope = scope.split("/")
    with open(start_name) as start_file, open(end_name) as end_file, open(out_name, "w") as out:
        # Each open bracket is an instance (its name), a net list or the file (None)
        stack = []
        duration = None
        unit = None
        pins = 0
        for number, (early, late) in enumerate(zip(start_file, end_file), 1):
            early_net = NET.match(early)
            late_net = NET.match(late)
            if early_net or late_net:
                if not early_net or not late_net or early_net.group(1) != late_net.group(1):
                    sys.exit(f"saif_activity: line {number} holds different nets, so the runs differ")
                if duration is None or unit is None:
                    sys.exit("saif_activity: nets come before DURATION and TIMESCALE")
                before = counts(early_net.group(2))
                after = counts(late_net.group(2))
                if any(after[key] < before[key] for key in ("T1", "TC")):
                    sys.exit(f"saif_activity: line {number} counts backwards, so the runs differ")
                # Keep the pins of cells below the scope, where OpenSTA has them
                names = [name for name in stack if name]
                if len(names) > len(scope) and names[:len(scope)] == scope:
                    path = "/".join(path_part(part) for part in names[len(scope):] + [late_net.group(1)])
                    density = (after["TC"] - before["TC"]) / (duration * unit)
                    duty = (after["T1"] - before["T1"]) / duration
                    out.write(f"{path} {density:.6g} {duty:.6g}\n")
                    pins += 1
                continue
            text = late.strip()
            if text.startswith("(DURATION"):
                match = re.fullmatch(r"\(DURATION (\d+)\)", text)
                early_match = re.fullmatch(r"\(DURATION (\d+)\)", early.strip())
                if not match or not early_match:
                    sys.exit(f"saif_activity: line {number}: unread DURATION")
                duration = int(match.group(1)) - int(early_match.group(1))
                continue
            if early != late:
                sys.exit(f"saif_activity: line {number} differs outside the nets: {early.strip()!r} and {text!r}")
            if text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE (\d+)\s*([a-z]+)\)", text)
                if not match or match.group(2) not in UNITS:
                    sys.exit(f"saif_activity: line {number}: unread TIMESCALE")
                unit = int(match.group(1)) * UNITS[match.group(2)]
            elif INSTANCE.match(late):
                stack.append(INSTANCE.match(late).group(1))
            elif text in ("(NET", "(SAIFILE"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    sys.exit(f"saif_activity: line {number} closes nothing")
                stack.pop()
            elif not (text.startswith("//") or re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)", text) or not text):
                sys.exit(f"saif_activity: line {number} unread: {text!r}")
        if start_file.readline() or end_file.readline():
            sys.exit("saif_activity: the files have different lengths")
        if stack:
            sys.exit("saif_activity: the file ends inside a bracket")
        if not duration or duration <= 0 or not pins:
            sys.exit("saif_activity: no positive DURATION or no pin below the scope")
        print(f"saif_activity: {pins} pins over {duration * unit:.1f} ns")


main()
