Partition with scan, its own clock tree and the resized core
============================================================

The partition was taken through the flow with scan inserted (``scan_replace.tcl`` at the floorplan, ``scan_stitch.tcl`` after global placement), with the memories' clock branch tapped early by script, and with hold repaired at the slow and the fast corner. Three faults were found and fixed on the way, and the core was then resized from the measured growth. The RTL was first at commit 6028100 and then at a37f8d7.

scan_en held constant in the flow
---------------------------------

The flow read the functional constraints, which hold ``scan_en`` at 0. The placement repair therefore left its net unbuffered, with 2,715 loads, and hold repair never saw a shift path, since the constant turns off every check on the ``SCD`` pins. Once the clock tree hook read the constraints again with ``scan_en`` free, the resizer found every scan enable late and could not mend it:

.. code-block:: text

    final |  0 | 0 | 0 | 0 | 0 | +0.0% | -29.244 | -51.3 | -60063.8 | 2715 | u_classifier/g_threshold\[9\].u_gate/u_cell/SCE

The flow now reads its own constraints, ``flow/mtc_partition/flow.sdc``, from synthesis on. They source the functional constraints and then free ``scan_en`` with an input delay, so that placement buffers it and hold repair sees the shift paths. Sign-off still times each mode with its own constraints. Shift hold then took only 40 buffers at the clock tree stage, because each segment is ordered by placement.

Clock tree
----------

The stock tree builder was run with a repeater every 100 um and put sg13g2_buf_16 everywhere: 809 clock cells, 33,017 um2 or 9.5% of the cell area, and registers clocked at 1.50 to 1.76 ns. Two variants were tried on the same placed database (old core, RTL at 6028100), each counted after the clock tree stage's repair:

===============================================  ==============  ===========  ====================  ==========
Tree                                             Clock cells     Clock area   Registers (slow)      Hold cells
===============================================  ==============  ===========  ====================  ==========
Repeater every 100 um, sg13g2_buf_16 throughout  809             33,017 um2   1.50 to 1.76 ns       40
Repeater every 200 um, sg13g2_buf_16 throughout  749             30,039 um2   1.17 to 1.41 ns       20
Repeater every 200 um, sg13g2_buf_8 leaves       751             24,014 um2   1.16 to 1.39 ns       16
===============================================  ==============  ===========  ====================  ==========

The last one is the flow's setting (``CTS_ARGS`` in ``flow/common/layout.mk``). It shortens the partition's own latency by 0.3 ns, which the top's insertion limit needs, and takes a quarter less clock area.

The memories' clock pins are taken off ``core_clk`` before the tree is built (``flow/mtc_partition/macro_clock.tcl``). Once the register tree exists, ``flow/mtc_partition/cts.tcl`` hangs each pair on an sg13g2_buf_8 in its band, fed from the tree net whose arrival is nearest 0.4 ns ahead of the registers' mean:

.. code-block:: text

   Registers: 1.155 to 1.434 ns, mean 1.310 ns (slow)
   Macro branch history: tapped from clknet_2_1_0_core_clk_regs, 388 um away; macro clock 0.931 ns, 0.379 ns ahead of the mean.
   Macro branch accum: tapped from clknet_2_0_0_core_clk_regs, 124 um away; macro clock 0.917 ns, 0.393 ns ahead of the mean.

Resized core
------------

On the old core (1,373.76 x 910.98 um) the partition with scan reached 57.98% at global route, against the 54% planned for the final database. The core was resized from the growth measured on that run, as the floorplan document derives, to 1,413.60 x 941.22 um in a die of 1,423.20 x 948.80 um. The run on the new core, RTL at a37f8d7:

==========================  ===========  ===========  ===========
Figure                      Placed       Clock tree   Global route
==========================  ===========  ===========  ===========
Cells                       19,207       20,096       20,237
Cell area                   308,521 um2  336,283 um2  337,576 um2
Utilization                 51.7%        53.8%        53.9%
Clock cells                              844          844
Hold cells                               42           69 (0.33%)
Setup WNS, slow             +0.367 ns    +0.312 ns    +0.005 ns
Hold WNS, fast                           +0.013 ns    -0.005 ns
==========================  ===========  ===========  ===========

The placed figures have ideal clocks, the others propagated ones, and the clock tree and global route figures rest on the flow's estimated parasitics. Global route shows no overflow (20.5% of the resources used, Metal2 at 44%), with 86 diodes at the inputs and 9 from the router's antenna repair. The worst setup paths at global route run into the scatter-add bank queues.

Detailed routing on that database reported 5,830, 1,307 and 1,124 violations after its first three iterations, at about six minutes an iteration on four threads. It was stopped there, because the history pipeline's RTL changed (commit dfcbcb5). The partition was then rebuilt from synthesis on that RTL, which gave 2,616 scan flip-flops and, at global route:

.. code-block:: text

   REPORT cells 19612, cell area 329232 um2, macros 378894 um2, utilization 53.22%
   REPORT clock cells 745, 23262 um2 (7.07% of cell area)
   REPORT hold cells 67, 1094 um2 (0.33% of cell area)
   REPORT slow setup WNS 0.086 ns, TNS 0.000 ns; hold WNS 0.116 ns, TNS 0.000 ns
   REPORT fast setup WNS 0.488 ns, TNS 0.000 ns; hold WNS -0.006 ns, TNS -0.006 ns

The router showed no overflow after its extra iterations, with 1,351 mm of wire. The history pair's branch was tapped 798 um away and leads the registers by 0.33 ns, the accumulator pair's by 0.39 ns.

Not checked
-----------

The hold misses of 5 and 6 ps at the fast corner after global route (one shift path into ``u_bist/history_men``) were left to the final extraction.
