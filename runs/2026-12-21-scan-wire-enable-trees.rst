Scripted scan-enable trees
==========================

Release 1.0 leaves the ``scan_en`` tree to the timing-driven global placement, whose repair buffers the net under Liberty's fanout limit of 8 and keeps the buffers. The tree is then 30.9 mm of estimated wire in the partition and 44.4 mm at the top, 8.21% and 11.76% of each level's estimated wire with the chains. ``flow/common/scan_enable_tree.tcl`` now replaces that tree after stitching, in the same placement step (``POST_GLOBAL_PLACE_TCL``), at both levels. It does the same for ``scan_mode`` at the top. Chain stitching, pins and placement settings are as in release 1.0, and the top was placed with release 1.0's partition views.

How the tree is built
---------------------

The buffers that placement put behind the port buffer are taken out, and their loads (every ``SCE`` pin of the scan flip-flops and clock gates, and at the top the partitions' ``scan_en`` pins) are kept. The loads are split by halving into regions. Each region gets a Prim-Dijkstra tree from its median point, which is cut from the leaves into nets of at most 8 loads. Where a node collects more than 8 open loads, the largest child groups are closed behind a buffer, so that every net follows a piece of the tree. The region roots, and at the top the four partition pins, are joined by a second tree from the port buffer. Along the strip this second tree is the trunk, with a repeater at least every 500 um.

A buffer at the centre of its cluster, as first planned, made the trees longer than the repair's. In a trial on release 1.0's globally placed partition, clusters of 8 by halving with buffers at their centres gave 38.1 mm, against the repair's 29.8 mm on the same database. The loads of one net lie along a short stretch of the spanning tree, so a buffer is put at the point of its loads' bounding box nearest to the node that its input joins. In the same trial, cutting one spanning tree from the port gave 21.8 mm but 111 levels, so the regions bound the depth. The script plans the tree for five region sizes and alphas and keeps the shortest tree within 24 levels.

The tree's nets are marked ``dont_touch``, and the buffers stay free to be sized. Every buffer starts as ``sg13g2_buf_2`` and is raised one size while the worst slew on its net exceeds 0.5 ns at the slow corner (Liberty's 2.51 ns less ``SLEW_MARGIN`` is 1.76 ns).

Results at placement
--------------------

Figures are the placed databases' (``3_place.odb``), read with ``scripts/check_scan_wire --estimate --details`` and with a session on the flow's constraints (``flow.sdc`` with the functional or the capture constraints, ``scan_en`` free, estimated parasitics). Wire is estimated half-perimeter.

.. list-table:: ``scan_en`` tree per level
   :header-rows: 1

   * - Figure
     - Partition, release 1.0
     - Partition, scripted
     - Top, release 1.0
     - Top, scripted
   * - Nets
     - 429
     - 435
     - 584
     - 609
   * - Levels (port net is level 0)
     - 0 to 11
     - 0 to 22
     - 0 to 18
     - 0 to 24
   * - Buffers, port buffer included
     - 428
     - 434
     - 583
     - 608
   * - Estimated wire
     - 30.9 mm
     - 26.6 mm
     - 44.4 mm
     - 40.0 mm
   * - Worst slew on the tree
     - 0.835 ns
     - 0.411 ns
     - 1.213 ns
     - 0.395 ns
   * - Worst ``scan_en`` slack (arrival)
     - 8.34 ns (5.61 ns)
     - 7.21 ns (6.80 ns)
     - 3.17 ns (10.78 ns)
     - 2.39 ns (5.76 ns)
   * - Placed setup WNS, functional and capture
     - 0.259 ns
     - 0.259 ns
     - 0.130 ns
     - 0.132 ns

.. list-table:: Scan-only wiring, estimated half-perimeter
   :header-rows: 1

   * - Level
     - Release 1.0
     - Scripted trees
   * - Partition
     - 60.0 of 731.2 mm (8.21%)
     - 56.4 of 727.0 mm (7.76%)
   * - Top
     - 195.1 of 1659.3 mm (11.76%)
     - 191.4 of 1654.9 mm (11.57%)
   * - Flat, top and four partitions
     - 435.3 of 4584.2 mm (9.50%)
     - 417.0 of 4562.8 mm (9.14%)

.. code-block:: text

   [INFO FLW-0983] Built the scan_en tree: 2649 loads, 433 buffers in 22 levels (regions of 512, alpha 0.15), 25.0 mm estimated against 29.8 mm in 427 buffers before.
   [INFO FLW-0983] Built the scan_en tree: 3599 loads, 607 buffers in 24 levels (regions of 256, alpha 0.30), 38.7 mm estimated against 43.3 mm in 582 buffers before.
   check_scan_wire: mtc_partition scan-enable tree    26.6 mm ( 3.66%): 435 test-only nets 26.6 mm, branches of 0 shared nets 0.0 mm
   check_scan_wire: mtc_top scan-enable tree    40.0 mm ( 2.42%): 609 test-only nets 40.0 mm, branches of 0 shared nets 0.0 mm
   FAIL mtc_top flat: scan-only wiring 417.0 of 4562.8 mm estimated half-perimeter, 9.14% (limit 8.0%)

The flow's own placed report gives a setup WNS of 0.260 ns in the partition and 0.282 ns at the top, against 0.261 ns and 0.280 ns in release 1.0. The partition's tree gains 4.3 mm and the top's 4.4 mm, so the flat figure gains 21.6 mm of enable wire. Detailed placement adds 1.6 mm in the partition and 1.3 mm at the top to the planned trees, because each buffer is put on its loads and then legalized. The chain wiring grew by 0.7 mm at each level, since the flip-flops moved aside for the buffers.

At the top, ``scan_mode`` now reaches its 10 loads through the port buffer and 11 buffers on 16 nets (4.6 mm, 4.5 mm before). The worst slew on it falls from 6.144 ns to 0.351 ns, which release 1.0 had at ``u_partition3/scan_mode``.

The repair does not rebuild the trees. The partition was taken on through the clock tree and global route in this worktree. Its ``5_1_grt.odb`` holds the same 435 nets and 434 buffers, all ``dont_touch``, with the same cells. Global route ended without overflow at 1,352,325 um, against 1,358,344 um in release 1.0's global route. The worst slew on the tree there is 0.410 ns.

Open
----

- The deeper trees are slower. The partition's ``scan_en`` arrives at 6.80 ns instead of 5.61 ns, and at the top the last partition's ``scan_en`` pin has 2.39 ns of slack left instead of 4.23 ns, against release 1.0's partition view. A partition rebuilt with its own scripted tree moves its pin's internal path 1.2 ns later, so about 1.2 ns would remain. No sign-off mode times ``scan_en``, which is constant in each, but the flow's two-period budget does.
- Only placement and the partition's global route were run. The partition was not routed or signed off with the new tree, and the top's clock tree, routing and ECO stages were not run, so that they leave the tree alone is shown for the partition's clock tree and global route only. No routed figure of the trees exists yet.
