Partition scan ports at the south-west corner
=============================================

In release 1.0 the partition's eight scan ports sat on its south edge beside the ends of its four segments, from 117 to 1,115 um east of its west corner. Each of the top's 16 chains comes from the west edge, so it ran along the strip to its partition's ``scan_in`` pin and back from the ``scan_out`` pin, as far east as those pins. At the top, the runs back from the partitions' ``scan_out`` pins alone were 48.9 mm by the placed estimate.

Change
------

The pin plan (``flow/mtc_partition/pins.tcl``) now holds ``scan_in[0..3]`` and ``scan_out[0..3]`` between 20 and 120 um on the south edge. Every other port keeps its constraint, and ``core_clk`` stays fixed at the middle of the edge. ``flow/common/scan_stitch.tcl`` then forms the partition's segments from those ports. The flip-flops are sorted by bearing from the ports' center and dealt out in four sectors of 654, and each sector is walked from its ``scan_in`` port out and back to its ``scan_out`` port, which stands in the walk as a fixed last point. The first sector runs along the south band, and the last one takes the west part of the history and scatter-add bands. ``SCAN_PORT_EDGE`` is no longer used. The top's path is unchanged.

The runs were ``make partition-place NUM_CORES=2`` and then ``make top-place NUM_CORES=2 PARTITION_VIEW_SOURCE=4_cts``, at commit c9e8f0f with the RTL at dfcbcb5. The second run took the partition through its clock tree and wrote its views from ``4_cts``. Both levels were then read with ``scripts/check_scan_wire --estimate --details``:

.. code-block:: text

   check_scan_wire: mtc_partition chain wiring        29.7 mm ( 4.01%): 20 test-only nets 0.2 mm, branches of 2617 shared nets 29.4 mm
   check_scan_wire: mtc_top chain wiring       139.4 mm ( 8.52%): 141 test-only nets 90.8 mm, branches of 3582 shared nets 48.6 mm
   check_scan_wire: mtc_top chain      15    223        1   5.56      3.61    4.50     13.67        1046  scan_lockup_15_end -> u_partition3/scan_in[3]
   FAIL mtc_top flat: scan-only wiring 429.3 of 4598.3 mm estimated half-perimeter, 9.34% (limit 8.0%)

Scan wiring
-----------

Every figure is the estimated half-perimeter on the placed databases. The release column is release 1.0's placed partition and top.

========================================  ============================  ============================
Figure                                    Release 1.0                   This run
========================================  ============================  ============================
Partition chain wiring                    29.1 mm                       29.7 mm
Partition scan-enable tree                30.9 mm                       30.5 mm
Partition scan-only wiring                60.0 of 731.2 mm (8.21%)      60.1 of 740.5 mm (8.12%)
Top, ``scan_in`` ports to first cells     44.8 mm                       44.9 mm
Top, links within the segments            52.2 mm                       56.8 mm
Top, partition ``scan_out`` to the ports  48.9 mm                       37.5 mm
Top chain wiring                          146.2 mm                      139.4 mm
Top scan-only wiring                      195.1 of 1,659.3 mm (11.76%)  188.7 of 1,636.4 mm (11.53%)
Flat scan-only wiring                     435.3 of 4,584.2 mm (9.50%)   429.3 of 4,598.3 mm (9.34%)
========================================  ============================  ============================

Counted four times, the partition's chains gain 2.1 mm, and the top's chains lose 6.8 mm. The flat scan-only wiring falls by 6.0 mm. The partition's total wire grew by 9.3 mm and the top's fell by 22.9 mm, because both levels were placed again. The shares therefore move by more than the scan wire alone.

The runs back from the partitions fell by 11.4 mm, which is exactly four times the change in the ``scan_out`` pins' distances from the west corner (3,254 um to 408 um per partition). The top's segments did not gain on the way in. The top still splits its flip-flops west to east and ends each segment beside its pin, so a segment whose flip-flops lie under the east part of its partition now comes back west to the pin. The hop from its last latch to the partition pin grew to 1,292 um in segment 11 and 1,046 um in segment 15, and the links rose by 4.6 mm.

Port positions
--------------

=================  ===================  =============
Port               Release 1.0 (um)     This run (um)
=================  ===================  =============
``scan_in[0]``     117.60               117.60
``scan_in[1]``     499.68               70.56
``scan_in[2]``     816.48               64.80
``scan_in[3]``     1,087.20             28.32
``scan_out[0]``    454.56               119.52
``scan_out[1]``    724.32               118.56
``scan_out[2]``    960.48               108.96
``scan_out[3]``    1,115.04             60.96
=================  ===================  =============

The distances are from the partition's west edge. Per partition they add up to 5,775 um in the release and 689 um in this run. If the top's chains reach each pin straight from the west edge (4 partitions, 4 segments and 2 runs each), they lose 20.3 mm (9.0 mm on the way in and 11.4 mm on the way back). With the partition's 2.1 mm, the flat gain is then 18.2 mm. That needs a top path that arrives at each pin from the west. This run shows 11.4 mm of it.

Timing at placement
-------------------

The figures come from ``flow/common/report_stage.tcl`` on each ``3_place`` database, with the flow's constraints, placement parasitics and ideal clocks. Both tops were timed with the partition views of this run, because the release views had been replaced.

================================  ====================  ====================
Figure                            Release 1.0           This run
================================  ====================  ====================
Partition setup WNS, slow / fast  0.259 / 0.547 ns      0.258 / 0.546 ns
Partition hold WNS, slow / fast   -0.195 / -0.084 ns    -0.131 / -0.068 ns
Top setup WNS, slow / fast        0.130 / 2.226 ns      0.637 / 2.432 ns
Top hold WNS, slow / fast         -0.475 / -0.200 ns    -0.471 / -0.199 ns
================================  ====================  ====================

Setup TNS is zero in every case. The flow's own placed-timing line (``FLW-0920``) gives 0.260 ns for the partition and 0.779 ns for the top, against 0.261 and 0.280 ns in the release's placement reports. Every hold miss at placement is at a memory data input (``u_accum0`` and ``u_accum1`` in the partition, ``u_collector/u_buffer0`` at the top), and none is on a scan path. The partition has 8 such endpoints at the slow corner and 20 at the fast one, against 14 and 21 in the release. The first path in each segment still starts beside its port:

.. code-block:: text

   0.260    6.467      1  setup     scan_in[0] -> u_bist/g_history[0].u_compare/fail_addr[3]$_DFFE_PN0P_/SCD

After the clock tree stage the partition met setup and hold at both corners (slow 0.294 and 0.196 ns, fast 0.574 and 0.035 ns) with 30 hold cells. ``scripts/check_floorplan`` passed 11 of 11 items on the placed partition, with every port on the south edge and the segments at 654 flip-flops each. ``scripts/check_scan`` passed 13 of 13, including the comparison with ``scan_chains.txt``, and 25 of 25 on the placed top with the partition's chain definition (16 chains of 877 to 878 flip-flops). ``scripts/scan_shift`` passed all four segments on a netlist written from the partition's ``4_cts`` database, and all 16 chains on the placed top's netlist with that partition netlist in it.

Not checked
-----------

Neither level was routed, so every wire figure here is an estimate. Shift and capture timing were not run, because the flow times only its own constraints. The shift simulations ran without delays. The top's path was not changed to arrive at the pins from the west.
