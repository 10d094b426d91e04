Hand-off views of the signed-off levels
=======================================

``make handoff`` wrote the views of both levels from the closure's final databases and the two sign-off runs that judged them (``runs/2026-12-21-partition-clock.rst``, ``runs/2026-12-21-top-closure.rst``), at commit 0fcd121 with the flow's stage inputs of commit b3f839d. It ended ``handoff: PASS`` after about 10 minutes. The folders are built, not committed: ``build/handoff/mtc_partition`` holds 23 files (93 MB) and ``build/handoff/mtc_top`` 27 files (127 MB), each with a ``SHA256SUMS``.

==========================  ============================  ============================
View                        mtc_partition                 mtc_top
==========================  ============================  ============================
GDS                         28.4 MB                       60.0 MB, partitions included
LEF                         36 KB                         52 KB
Netlist                     4.0 MB                        3.5 MB
Liberty, per corner         3 files                       3 files, 229 KB each
SPEF, per corner            3 files                       3 files, 21.5 MB each
SDC, per mode and corner    12 files                      15 files
Scan chain definition       4 segments                    16 chains, and flattened
==========================  ============================  ============================

The scan chain definition follows all 16 chains through the hand-off netlists: 3 chains of 878 and 13 of 877 flip-flops, 14,035 in all, each a top segment of 223 or 224 and a partition segment of 654.

``scripts/check_handoff_sdc`` read each mode's hand-off SDC into a fresh session with only that level's hand-off netlist, SPEF and Liberty, and found no unmatched object and no unconstrained endpoint in any mode. Its slacks, in ns, beside sign-off's:

===============  ======  ========  ========  ========  ========
Level, modes     Corner  Setup     Sign-off  Hold      Sign-off
===============  ======  ========  ========  ========  ========
partition func   slow    0.151     0.203     0.217     0.273
partition func   fast    0.428     0.463     0.054     0.087
partition shift  slow    4.083     4.081     0.217     0.273
top func         slow    0.386     0.485     0.207     0.226
top func         fast    2.282     2.349     0.054     0.065
top shift        slow    3.616     3.614     0.207     0.226
===============  ======  ========  ========  ========  ========

The ``capture``, ``bist`` and ``tap`` modes gave the figures of ``func``. The check reads the kit's standard-cell Liberty from ``$PDK_ROOT`` (revision 0.1.4), while the flow and sign-off read the platform's copy (revision 0.1.3), and the kit's revision gives up to 0.1 ns less setup and 0.033 ns less hold. Every slack stays positive on both. Which revision is the reference for the chip is left to integration (doc/handoff.rst).

Not checked here: the typical-corner SDC files are written but not read back, and the views were written in the work tree, not from a clean clone.
