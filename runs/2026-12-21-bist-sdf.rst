Gate-level BIST with slow-corner delays
=======================================

The memory BIST now also passes through the TAP on the routed netlists of both levels with the delays of the sign-off extraction at the slow corner (1.08 V, 125 C). Until this run every gate-level BIST run was at zero delay (Gate-level BIST with stuck cells, section Delays), because Icarus read the SDF of the flat block at about 110 lines a second and reported errors on the instances with an escaped name.

Inputs
------

Both levels are taken from the sign-off outputs of release 1.0 (RTL at dfcbcb5): ``layout/final.v`` and ``parasitics/slow_1p08V_125C.spef`` of ``mtc_top`` and of ``mtc_partition``. The SDF and the simulation read the same two netlists. The flow's ``6_final.v`` files were not used, because they lack the antenna diodes that the sign-off netlists add (830 at the top and 96 in the partition), and the SDF names those diodes.

``scripts/write_bist_sdf.tcl`` loads the flat session of ``scripts/flat_timing`` (slow libraries of the cells and both macros, ``constraints/mtc_top/bist.sdc``, propagated clocks) and writes the SDF. It ran in OpenSTA on one thread in 49 s, and a second run wrote an identical file:

.. code-block:: shell

   source scripts/flat_inputs.sh
   FLAT_LIBS="$(corner_libraries slow)" FLAT_SDC=constraints/mtc_top/bist.sdc \
     FLAT_TOP_NETLIST=top_final.v FLAT_TOP_SPEF=.../mtc_top/parasitics/slow_1p08V_125C.spef \
     FLAT_PARTITION_NETLIST=partition_final.v FLAT_PARTITION_SPEF=.../mtc_partition/parasitics/slow_1p08V_125C.spef \
     BIST_SDF=flat_slow.sdf sta -no_splash -threads 1 -exit scripts/write_bist_sdf.tcl

.. code-block:: text

   Found 774 unannotated drivers.
   Found 0 partially unannotated drivers.
   BIST_SDF written 78845066 bytes

The file holds 275,869 IOPATH and 243,446 INTERCONNECT entries in 1,691,884 lines. The 774 drivers without parasitics are 750 clock-tree load cells, whose outputs drive nothing, and 24 unused input ports.

The run
-------

``OUT=build/s5_sdf/run1 scripts/bist_gatesim --netlist top_final.v --partition-netlist partition_final.v --sdf flat_slow.sdf --only sdf``, one simulation thread, Icarus 13.0 with ``-gspecify -ginterconnect -Tmax``. The script is that of commit 1bf7e42, whose comments were reworded after the run:

.. code-block:: text

   bist_gatesim: build/s5_sdf/flat_slow.sdf: 99984 cells, 274773 IOPATH entries (80525 of them under COND, which Icarus skips), 242232 INTERCONNECT entries, 263256 timing checks left out
   bist_gatesim: 1152 read-data bits joined into 56 bus IOPATHs, 1214 INTERCONNECT entries to antenna diodes left out
   bist_gatesim: 64 INTERCONNECT entries into a partition start at its input port, 12 out of a partition at its output port
   bist_gatesim: 711 INTERCONNECT entries through a bit of a partition bus port left out
   PASS sdf cells: every one of the 99983 timed instances has an SDF entry, and the SDF names no other
   sdf: 17:04:31 bist_gatesim: annotating /work/main/build/s5_sdf/run1/sdf/sdf/top.sdf
   sdf: 17:21:28 bist_gatesim: annotated at 0
   sdf: 17:35:31 RESULT pass 1
   bist_gatesim: sdf simulated in 1889 s
   PASS sdf annotation: 194248 IOPATH and 241521 INTERCONNECT entries taken without an error
   PASS sdf idcode: 0x14d54001
   PASS sdf cycles: 10506 core cycles from start to done (limit 50000), bist_mode high for 10247 cycles
   PASS sdf pass bit: 1
   PASS sdf macros: all 18 fail flags and addresses clear
   6 passed, 0 failed

The script splits the SDF into one file for the top and one for each partition, and the bench annotates each under its own scope. Icarus finds an instance by a linear search of the scope it starts from, so this keeps every search inside one level. The 1,396,783 lines took 1,017 s (about 1,370 lines a second), and no line gave an error. The simulation of 93.3 us (12,784 core cycles) then took 843 s, against 38 s for the same bench on RTL.

============================  ==================  ====================
Figure                        Zero delay          Slow-corner SDF
============================  ==================  ====================
Start to done                 10,506 cycles       10,506 cycles
``bist_mode`` high            10,247 cycles       10,247 cycles
Pass bit, fail flags          1, all clear        1, all clear
Annotation                    none                17 min, 0 errors
Build and simulation          325 to 402 s        25 s and 843 s
============================  ==================  ====================

To see that the delays act, the same build was run once more with a probe module beside the bench (``build/s5_sdf/probe``, not part of the script). It timed one rising edge of ``core_clk`` after the reset, from the bench to the nets inside the design:

.. code-block:: text

   PROBE u_partition3.core_clk rises 2.805 ns after the bench's core_clk
   PROBE u_partition0.core_clk rises 2.874 ns after the bench's core_clk
   PROBE u_partition3.macro_clock_history rises 3.644 ns after the bench's core_clk

At zero delay all three are 0. With the partition's own slow-corner latency of 1.498 ns (Release 1.0), the partitions' registers see the clock at about 4.3 to 4.4 ns, close to the flat insertion delay of 4.586 ns that ``clock_tree`` reports for that release.

The zero-delay figures are those of Gate-level BIST with stuck cells. The delays did not change a cycle count, because the controller and the TAP are synchronous and the flat timing of release 1.0 passes the ``bist`` mode at the slow corner (``flat_timing`` in Release 1.0).

Entries of the SDF
------------------

==========================================  =========  =============================================
Entries                                     Count      Annotated
==========================================  =========  =============================================
IOPATH, unconditional                       194,248    yes (56 of them joined from 1,152 bus bits)
IOPATH under COND                           80,525     no, Icarus skips COND, and every one of these
                                                       arcs also has an unconditional IOPATH
INTERCONNECT inside one level               241,445    yes
INTERCONNECT across a partition boundary    76         yes, from or to the partition's port
INTERCONNECT across, at a bus-port bit      711        no, Icarus cannot insert a delay behind one
                                                       bit of a module port
INTERCONNECT to an antenna diode            1,214      no, the diode model has no net to delay
Timing checks (SETUP, HOLD, WIDTH, more)    263,256    no, Icarus annotates none, and its parser
                                                       stops at a COND inside a macro's check
==========================================  =========  =============================================

The 787 wires across a partition boundary have delays of 0.023 ns on average and 0.239 ns at most, and the diode entries change no real load, whose own entries are kept. A macro's 32 or 64 read-data bits take one IOPATH with the largest delay of their bits and edges (5.31 ns on port A and 5.32 ns on port B of ``u_collector.u_buffer0``), because Icarus gives a bus one delay, and the BIST clock pin takes the same delay as the clock pin.

A wrong annotation fails the run. The rule is zero errors: every ``SDF ERROR``, ``VPI error`` or ``Error`` line of the annotation is counted, the bench stops at the end of the annotation when the count is not zero, and any ``sorry`` of Icarus fails the run as well. The first try of this run had exactly such errors and was stopped during the annotation. The parser gave up in the first macro's timing checks (``Syntax error in TIMINGCHECK SPEC`` at ``(COND A_W_ACCESS (posedge A_DIN[0]))``), which left most of the top unannotated, and 64 wires at bus-port bits of the first partition gave ``VPI error: Could not insert intermodpath!``. The timing checks and the bus-port bits are now left out as listed above.

The check was seen to fail on two bad copies of the SDF. In the first, one instance of the top is renamed (``place6357_renamed``), and the run stops before the build with exit 1:

.. code-block:: text

   FAIL sdf cells: 1 of the 99983 timed instances have no SDF entry and 1 SDF entries name no instance, first: u_collector/u_buffer0/place6357
   0 passed, 1 failed

In the second, the instance names match, but one IOPATH of a ``sg13g2_buf_2`` names the pin ``Y``, which the cell lacks. The bench stopped after the annotation, 14 min after the start, with exit 1:

.. code-block:: text

   bist_gatesim: stopping the run, the annotation had errors
   sdf: SDF ERROR: /work/main/build/s5_sdf/bad_pin/sdf/sdf/top.sdf:108960: Unable to match ModPath A -> Y in bist_gatesim_tb.dut.u_collector/u_buffer0/place6357
   FAIL sdf annotation: 1 errors from $sdf_annotate, see /work/main/build/s5_sdf/bad_pin/sdf/run.log
   FAIL sdf: the bench did not finish, see /work/main/build/s5_sdf/bad_pin/sdf/run.log
   1 passed, 2 failed

Without ``--sdf`` the script runs as before: ``scripts/bist_gatesim --rtl --only four-state`` passed with 10,506 and 10,247 cycles in 38 s, and ``--only sdf`` without ``--sdf`` and ``--rtl`` with ``--sdf`` are refused with the usage. The call in ``make signoff-checks-layout`` has no ``--sdf`` and is unchanged, and none of the steps of ``make ci`` calls the script.

From make
---------

``make bist-sdf SIGNOFF_OUT=<release>/build/signoff``, the target added in commit ab89eb0, wrote the SDF straight from the sign-off netlists and extractions of release 1.0, byte for byte the file above, and passed the same six items in 31 minutes, 1,803 s of them in Icarus, whose annotation took 15 minutes:

.. code-block:: text

   PASS sdf annotation: 194248 IOPATH and 241521 INTERCONNECT entries taken without an error
   PASS sdf cycles: 10506 core cycles from start to done (limit 50000), bist_mode high for 10247 cycles
   PASS sdf pass bit: 1
   PASS sdf macros: all 18 fail flags and addresses clear
   6 passed, 0 failed

Not checked
-----------

- Only the slow corner was run. No run has the fast corner's delays, where hold is hardest.
- Icarus checks no setup or hold time, so a violation would show only as wrong data in ``BIST_STATUS``, never as an unknown value. The timing of these paths rests on sign-off and on ``scripts/flat_timing`` in the ``bist`` mode.
- The kit's cell models keep a precision of 10 ps, so each delay is rounded to 10 ps. ``-Tmax`` takes the late value of each SDF pair.
- The two-state and fault runs stay at zero delay, and no run with delays had a stuck cell.
