Partition clock spread and the balancing ECO
============================================

The flat clock check of the first routed levels measured 0.702 ns of skew over all register clock pins against the specification's 0.6 ns. Each partition's own registers spread from 3.918 to 4.518 ns of that, so the partition alone used 0.600 ns and left the top nothing. This record finds where the spread comes from and gives the fix, which runs in the partition's ECO stage on the routed database (RTL dfcbcb5, flow at commit b3f839d).

Where the spread comes from
---------------------------

``make partition-clock-spread STAGE=6_final`` writes every register's slow-corner arrival on the flow's extraction, with its clock-gate level, its leaf buffer and its distance from the clock pin (``flow/common/clock_spread.tcl``). ``scripts/plot_clock_spread.py`` groups them and draws ``2026-12-21-partition-clock-before.svg``. On the routed partition before the fix the registers arrived from 1.091 to 1.620 ns:

====================  =========  ========  =====  ======
Group                 Registers  Earliest  Mean   Latest
====================  =========  ========  =====  ======
Gate level 0          1,722      1.091     1.290  1.620
Gate level 1          898        1.193     1.250  1.307
0 to 1,000 um         2,462      1.091     1.263  1.479
1,000 to 1,400 um     158        1.214     1.486  1.620
East region           1,346      1.091     1.231  1.305
Middle band           372        1.105     1.259  1.310
South band            567        1.113     1.316  1.477
History band          249        1.220     1.460  1.620
====================  =========  ========  =====  ======

The clock gates are not the cause: the 33 gated branches sit inside 0.11 ns, and the ungated tree holds both ends of the spread. Neither is distance as such, since registers up to 1 mm from the pin span the same range. The late registers are the ones in the bands between the west memories. The history band (between ``u_history1`` and ``u_history0``) reaches 1.620 ns and part of the south band 1.477 ns. Leaves stay within 0.073 ns inside, so the spread lies between leaves. Tracing one late leaf shows the cause::

  clkbuf_leaf_44_core_clk_regs   sg13g2_buf_8   (249, 796)  in 1.378  out 1.618
  clkbuf_6_20__f_core_clk_regs   sg13g2_buf_16  (290, 421)  in 1.041  out 1.211
  clkbuf_4_5_0_core_clk_regs     sg13g2_buf_16  (252, 421)  in 0.885  out 1.017

The tree builder put the last branch buffer of the history band at y = 421 um, in the middle band, and reached the band 375 um away across ``u_accum0`` and ``u_history1``. The long branch slows the leaf's input, and the leaf takes 0.24 ns instead of 0.12 ns. On placement parasitics the tree step saw the band only 0.07 ns late (1.187 to 1.456 ns in all). The routed wire across the memories doubled it. At the other end, eight registers hang directly on upper-level buffers and arrive 0.1 ns before the rest.

Fix
---

The ECO's repair session (``flow/common/eco.tcl``) now balances the register branches of ``core_clk`` on the extracted wires when the level sets ``::eco_clock_window``. Every branch that arrives earlier than the latest register less the window gets delay cells ahead of its leaf buffer. Each cell is chosen from ``sg13g2_buf_1`` and the three ``sg13g2_dlygate4sd`` cells as the first that lifts the branch into the window without passing the latest register, with up to three in series. Registers that share a net with other loads first get a ``sg13g2_buf_4`` leaf of their own. Hold is repaired afterwards. The late side is left alone, so the insertion delay does not grow, and the memories' early branch is left as built, so it stays ahead of the register mean for their read paths (0.613 ns in the flat clock check of ``runs/2026-12-21-top-closure.rst``). The partition asks for a window of 0.30 ns on the repair extraction (1.4 times the nominal capacitance), which is wider than sign-off's.

The repair session measured 1.152 to 1.757 ns and added 369 delay cells and 109 leaf buffers (``eco.rpt``), which left the registers at 1.379 to 1.757 ns. Two earlier tries of the script stopped on netlist names. Escaped bus names do not survive a round trip through ``get_pins``, and ``insert_buffer`` appends a number to the buffer name, so the script now keeps timer objects and the instance that ``insert_buffer`` returns.

Result
------

After the ECO the flow's extraction gives 1.331 to 1.623 ns (``2026-12-21-partition-clock-after.svg``): 0.292 ns instead of 0.529 ns, with every band inside 1.33 to 1.62 ns. The whole sign-off run on the new database (``signoff run signoff/mtc_partition.toml --record -j 6``, 27 min, started at commit ee1a129 with the bench of commit d5d60f5) gave SIGNOFF PASS with 29 checks, and wrote ``runs/signoff.csv``. A first run on the same database gave the same figures, but the bench changed while it ran, so it is not the record:

=======================  ==================  ==================
Figure                   Run 4 (before)      After the ECO
=======================  ==================  ==================
Verdict                  PASS, 28 checks     PASS, 29 checks
Clock skew (slow)        0.570 ns            0.324 ns
Clock latency (slow)     1.313 ns            1.498 ns
Clock-pin slew           60.2 ps             97.4 ps
Setup WNS slow / fast    +0.158 / +0.465 ns  +0.203 / +0.463 ns
Hold WNS fast            +0.090 ns           +0.087 ns
Placed cells             20,168              20,650
Utilization              54.01%              54.40%
Power (BIST run)         42.59 mW            43.46 mW
IR drop                  0.080%              0.080%
DRC, router markers      0, 0                0, 0
=======================  ==================  ==================

The mean latency rose by 0.19 ns, which the top's tree follows through the partition's latency file. The flat skew over both levels was judged by ``scripts/clock_tree`` after the top was rebuilt on the new views, at 0.482 ns (``runs/2026-12-21-top-closure.rst``). The delay cells are estimates of the routed wire's effect at the slow corner only. The fast corner was not balanced separately.
