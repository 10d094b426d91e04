#!/usr/bin/env python3
"""Register clock arrivals by branch, as tables and an SVG picture."""

import argparse
import collections
import csv
import statistics
import sys


def load(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"plot_clock_spread: {path} holds no registers")
    for row in rows:
        for key in ("arrival_ns", "distance_um", "x_um", "y_um"):
            row[key] = float(row[key])
    return rows


def band(row, macro_right, bands):
    if row["x_um"] >= macro_right:
        return "east region"
    for name, low, high in bands:
        if low <= row["y_um"] < high:
            return name
    return "west, other"


def table(title, groups):
    lines = [title, ""]
    width = max(len(str(key)) for key in groups) + 2
    lines.append(f"{'group':<{width}}{'registers':>10}{'earliest':>10}{'mean':>10}{'latest':>10}")
    for key in sorted(groups):
        values = groups[key]
        lines.append(f"{str(key):<{width}}{len(values):>10}{min(values):>10.3f}"
                     f"{statistics.mean(values):>10.3f}{max(values):>10.3f}")
    return "\n".join(lines) + "\n"


def svg(rows, title, path):
    width, height, margin = 720, 420, 60
    arrivals = [row["arrival_ns"] for row in rows]
    distances = [row["distance_um"] for row in rows]
    low, high = min(arrivals) - 0.02, max(arrivals) + 0.02
    far = max(distances) * 1.05

    def x_of(value):
        return margin + (width - 2 * margin) * value / far

    def y_of(value):
        return height - margin - (height - 2 * margin) * (value - low) / (high - low)

    colours = {"0": "#1f77b4", "1": "#d62728", "2": "#2ca02c"}
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" font-family="sans-serif" font-size="12">',
             f'<rect width="{width}" height="{height}" fill="white"/>',
             f'<text x="{width / 2}" y="24" text-anchor="middle" font-size="14">{title}</text>',
             f'<line x1="{margin}" y1="{height - margin}" x2="{width - margin}" y2="{height - margin}" stroke="black"/>',
             f'<line x1="{margin}" y1="{margin}" x2="{margin}" y2="{height - margin}" stroke="black"/>',
             f'<text x="{width / 2}" y="{height - 20}" text-anchor="middle">distance from the clock pin (um)</text>',
             f'<text x="16" y="{height / 2}" text-anchor="middle" transform="rotate(-90 16 {height / 2})">arrival, slow (ns)</text>']
    step = 200
    for tick in range(0, int(far) + 1, step):
        parts.append(f'<text x="{x_of(tick):.1f}" y="{height - margin + 16}" text-anchor="middle">{tick}</text>')
    tick = round(low, 1)
    while tick <= high:
        if tick >= low:
            parts.append(f'<text x="{margin - 6}" y="{y_of(tick) + 4:.1f}" text-anchor="end">{tick:.1f}</text>')
            parts.append(f'<line x1="{margin}" y1="{y_of(tick):.1f}" x2="{width - margin}" y2="{y_of(tick):.1f}" stroke="#ddd"/>')
        tick = round(tick + 0.1, 1)
    for row in rows:
        colour = colours.get(row["gate_level"], "black")
        parts.append(f'<circle cx="{x_of(row["distance_um"]):.1f}" cy="{y_of(row["arrival_ns"]):.1f}" r="1.6" fill="{colour}" fill-opacity="0.6"/>')
    for index, (level, colour) in enumerate(sorted(colours.items())[:2]):
        label = "ungated" if level == "0" else "behind a clock gate"
        parts.append(f'<circle cx="{width - 200}" cy="{margin + 16 * index}" r="4" fill="{colour}"/>')
        parts.append(f'<text x="{width - 190}" y="{margin + 16 * index + 4}">{label}</text>')
    parts.append("</svg>")
    with open(path, "w") as stream:
        stream.write("\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="clock_spread_STAGE.csv from flow/common/clock_spread.tcl")
    parser.add_argument("--title", default="Register clock arrivals")
    parser.add_argument("--svg", help="picture to write")
    parser.add_argument("--macro-right", type=float, default=789.3,
                        help="east edge of the west macro column (um)")
    args = parser.parse_args()
    rows = load(args.csv)
    print(f"plot_clock_spread: {len(rows)} registers from {args.csv}")

    # Group the arrivals
    bands = [("south band", 0.0, 166.3), ("accum1", 166.3, 303.3), ("middle band", 303.3, 433.8),
             ("accum0 and history1", 433.8, 693.3), ("history band", 693.3, 826.2), ("history0", 826.2, 1e9)]
    by_level = collections.defaultdict(list)
    by_distance = collections.defaultdict(list)
    by_band = collections.defaultdict(list)
    by_leaf = collections.defaultdict(list)
    for row in rows:
        by_level[f"gate level {row['gate_level']}"].append(row["arrival_ns"])
        lower = int(row["distance_um"] // 200) * 200
        by_distance[f"{lower:4d} to {lower + 200:4d} um"].append(row["arrival_ns"])
        by_band[band(row, args.macro_right, bands)].append(row["arrival_ns"])
        by_leaf[row["leaf"]].append(row["arrival_ns"])
    arrivals = [row["arrival_ns"] for row in rows]
    print(f"registers at {min(arrivals):.3f} to {max(arrivals):.3f} ns, spread {max(arrivals) - min(arrivals):.3f} ns\n")
    print(table("By clock-gate level", by_level))
    print(table("By distance from the clock pin", by_distance))
    print(table("By floorplan band", by_band))
    means = sorted(statistics.mean(values) for values in by_leaf.values())
    inside = max(max(values) - min(values) for values in by_leaf.values())
    print(f"By leaf cluster: {len(by_leaf)} leaves, means {means[0]:.3f} to {means[-1]:.3f} ns, "
          f"widest spread inside one leaf {inside:.3f} ns")
    if args.svg:
        svg(rows, args.title, args.svg)
        print(f"plot_clock_spread: wrote {args.svg}")


if __name__ == "__main__":
    main()
