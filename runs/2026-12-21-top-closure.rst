Top closure: scan_mode repair, reachable supply taps and the flat clock window
==============================================================================

The top was rebuilt from synthesis on the partition of ``runs/2026-12-21-partition-clock.rst`` (RTL dfcbcb5, flow at commit 842379c, 8 threads). The rebuilt top of the previous record missed only on two ``scan_mode`` pins, and the flat clock check missed skew by 0.102 ns. Three changes went in before the rebuild, and the top's ECO gained the clock window.

Changes
-------

``scan_mode`` is free in the flow. ``flow/mtc_top/flow.sdc`` now removes the functional mode's case analysis from ``scan_mode`` as it did for ``scan_en`` and ``scan_in``, with the same two-period budget. Every repair step then sees the net from the west-edge port to the reset synchronizers' bypass and the four partition pins. ``make top-held-ports STAGE=6_final`` lists the ports that each set of constraints holds by case analysis and, for those that the functional mode holds, the tree that the flow built:

===========  =======  ======  ==================  ==============
Port         Buffers  Loads   Span (um)           Worst slew, ns
===========  =======  ======  ==================  ==============
scan_en      585      3,599   5,823 x 301         1.567
scan_mode    6        10      4,406 x 59          0.887
scan_in[*]   1 to 4   1 each  one flip-flop each  0.054 to 0.651
===========  =======  ======  ==================  ==============

The flow's own constraints hold no port. Sign-off found ``scan_mode`` at 2.865 ns on the previous top (limit 2.507 ns). It now passes the electrical check with every other pin, and the ``mtc_top:electrical`` row left ``signoff/pending``.

``core_rst_n`` is held high in shift and capture. The hand-off constraint check (``scripts/check_handoff_sdc``) found four endpoints that no clock reaches in those modes, ``u_partition0`` to ``u_partition3`` ``core_rst_n``. With ``scan_mode`` high the reset bypass passes the port straight to them. The tester holds the reset inactive through scan, because a low level clears the chains, so ``constraints/mtc_top/func.sdc`` now sets it to 1 by case analysis in those modes, and the scan-mode reset crossing in ``signoff/mtc_top.toml`` names only ``cfg_rst_n`` and ``trst_n``. A first whole run, started before that entry changed, failed ``crossings`` on it and failed ``electrical`` on the stale pending row. It was stopped after 7 minutes.

Every supply tap reaches the die's edge. TopMetal2 is the kit's top metal, and each rail's taps stood on its outermost strap at one edge and behind the other rail's strap at the other. ``flow/mtc_top/supply_taps.tcl`` now puts the VDD tap 30 um west and the VSS tap 30 um east of each sixth point, cuts the outer strap 10 um clear around a tap behind it, removes that strap's TopVia2 cuts in the gap, and runs the tap's metal and pin on to the edge. ``check_power_grid`` finds every shape of both nets connected.

Clock window
------------

The top's ECO (``flow/mtc_top/eco_settings.tcl``) balances its register branches onto the partitions' window. It aims every branch within 0.45 ns of the partitions' latest register, taken as the latest partition clock pin plus the partition's own latest register latency from its slow view. On the repair extraction the top's registers arrived at 4.040 to 4.362 ns against a window of 3.953 to 4.403 ns, so no delay cell was needed (``eco.rpt``). The partition's later registers (mean latency 1.498 ns at sign-off, 0.19 ns later than before) had already moved the trunk's target, since the tree step balances each strip branch to the partitions' mean arrival.

``scripts/clock_tree`` on the two sign-off outputs now passes at the slow corner:

============  =========  ======  ======  ======
Level         Registers  Min     Mean    Max
============  =========  ======  ======  ======
top           3,157      4.104   4.246   4.367
u_partition0  2,620      4.253   4.386   4.586
u_partition1  2,620      4.220   4.353   4.554
u_partition2  2,620      4.243   4.376   4.576
u_partition3  2,620      4.215   4.347   4.548
============  =========  ======  ======  ======

==================  ==================  =================
Figure              Before (c421506)    After (842379c)
==================  ==================  =================
Insertion delay     4.518 ns            4.586 ns
Register skew       0.702 ns (fails)    0.482 ns
Fast-corner skew    0.386 ns            0.295 ns
Macro lead, top     0.594 ns            0.564 ns
Macro lead, parts   0.415 ns            0.613 ns
==================  ==================  =================

Shift-mode hold between the partitions' branches and the top's is met with at least 0.429 ns at the slow corner (``u_partition2`` out of it), and ``scripts/flat_timing`` passes all ten mode and corner sessions with setup +0.289 ns at slow and hold +0.054 ns at fast.

Sign-off
--------

``signoff run signoff/mtc_top.toml --record -j 12`` on the rebuilt top (started at commit 842379c, 1 h 51 min, of which DRC 6,631 s) gave SIGNOFF PASS with 30 checks. Frozen, rebuilt, faults and record were not applicable. It wrote ``runs/signoff.csv``. The partition it reads is the one signed off in ``runs/2026-12-21-partition-clock.rst``.

::

  PASS  crossings    15 of 15 items passed, 167 s
  PASS  electrical   46 of 46 items passed, 196 s
  PASS  slack        99 of 99 items passed, 212 s
  PASS  lvs          11 of 11 items passed, 1131 s
  PASS  drc          3 of 3 items passed, 6631 s
  SIGNOFF PASS mtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ======================  ======================
Figure                                 Rebuilt top before      Closure top
=====================================  ======================  ======================
Verdict                                FAIL, 28 pass           PASS, 30 pass
Electrical                             2 slew pins on          46 of 46
                                       ``scan_mode``
Setup WNS slow / fast (func)           +0.379 / n.a. ns        +0.485 / +2.349 ns
Setup WNS slow, shift                  n.a.                    +3.614 ns
Hold WNS fast / slow                   +0.021 / n.a. ns        +0.065 / +0.226 ns
TNS                                    0                       0 in every mode
DRC, router markers                    0, 0                    0, 0
LVS                                    clean                   clean
IR drop (BIST run, typical, estimate)  n.a.                    0.355% (4.26 mV)
Power over the BIST run (estimate)     198.55 mW               202.16 mW
Placed cells                           n.a.                    21,421
Clock-pin slew, typical                n.a.                    78.3 ps
=====================================  ======================  ======================

The project's checks (``make signoff-checks``, doc/checks.rst, Latest results) pass on these levels except ``check_scan_wire``, which counts the scan-only wiring in full and fails at 8.22% (partition), 11.51% (top) and 9.28% (flat) against 8%. That miss stands in ``signoff/pending``. The flat timing, clock tree, gate-level BIST (10,506 cycles, and the fault run with exactly the two injected macros) and workload power (BIST 216.7 mW against 136.9 mW, estimate) pass.

Not run: a ``make signoff`` from a clean checkout. These runs judged databases built in the work tree by the committed flow.

Scan wiring attempts
--------------------

Three changes of chain order were judged at global placement, each in a copy of the flow outside the repository, on partitions placed side by side from the same commit with 4 threads. The partition's segments are split west to east, the western ones weave between the memory bands, and each segment is walked by nearest neighbour and then shortened by 2-opt.

- Split south to north instead, to keep each segment's walk off the memories.
- Walk to the flip-flop that least grows the previous flip-flop's output net (the distance to that net's pin box, plus a tenth of the distance to the flip-flop), since the routed share is mostly those nets' scan branches, without the 2-opt pass, which measures flip-flop to flip-flop.
- The same walk, followed by the 2-opt pass.

``scripts/check_scan_wire --estimate`` on the placed partitions:

===============================  ===========  ===========  =========
Order                            Chain (mm)   Enable (mm)  Share
===============================  ===========  ===========  =========
As built                         42.9         29.8         10.19%
Split south to north             43.2         29.8         10.22%
Net growth, no 2-opt             46.7         29.8         10.67%
Net growth, then 2-opt           42.7         29.8         10.17%
===============================  ===========  ===========  =========

The south-to-north split cut the chain branches by 1.7 mm but lengthened the hops to the south-edge ports by 1.9 mm. The growth walk alone was worse, and with 2-opt it gained 0.2 mm, which is within what a different placement would move. None of the three was taken. The estimate reads higher than the routed figure (8.22% on the routed partition) because it counts each net's spanning tree over its pins. At the top no order can remove the runs to and from the west-edge scan ports (95.4 mm), which the floorplan's port positions set.
