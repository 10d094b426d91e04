Scan-only wiring: attempts and the combined build
=================================================

Release 1.0 measured 550.2 of 5,927.3 mm of scan-only wiring in the block (9.28%, flat, routed) against 8%. Each idea below was placed in a build of its own and read with ``scripts/check_scan_wire --estimate --details`` against the same estimate of release 1.0's placed databases: partition 60.0 of 731.2 mm (8.21%), top 195.1 of 1,659.3 mm (11.76%), flat 435.3 of 4,584.2 mm (9.50%). The estimate is half-perimeter wire at placement and reads higher than the routed figure (9.50% against 9.28% in release 1.0). Each idea has its own record, named in the table.

Attempts at placement
---------------------

Each row changes one thing and keeps release 1.0's other level, except where stated. The flat share is the one that the check printed. Figures in mm, estimated.

==========================================  ==============================  ===========  ================================================
Attempt                                     Changed level, scan / wire      Flat share   Record
==========================================  ==============================  ===========  ================================================
Release 1.0                                 (partition 60.0 / 731.2, top    9.50%        ``runs/2026-12-21-release-1.0.rst``
                                            195.1 / 1,659.3)
a. Top chains along their runs              top 175.8 / 1,641.4             9.11%        ``runs/2026-12-21-scan-wire-top-corridors.rst``
b. Partition scan pins at the south-west    partition 60.1 / 740.5, top     9.34%        ``runs/2026-12-21-scan-wire-partition-pins.rst``
corner, top placed on the new pins with     188.7 / 1,636.4
the old top stitching
c. Scripted scan-enable trees, both levels  both                            9.14%        ``runs/2026-12-21-scan-wire-enable-trees.rst``
d. Functional shift links, both levels      partition 60.5 / 730.3, top     9.51%        ``runs/2026-12-21-scan-wire-shift-paths.rst``
                                            193.4 / 1,655.9
d with c                                    block 413.0 / 4,556.0           9.06%        ``runs/2026-12-21-scan-wire-shift-paths.rst``
e. Top density 0.65                         top 194.2 / 1,594.0             9.61%        ``runs/2026-12-21-scan-wire-top-placement.rst``
e. Top density 0.80                         top 195.5 / 1,564.7             9.71%        ``runs/2026-12-21-scan-wire-top-placement.rst``
e. Top unit fences (not timing-driven)      top 233.7 / 1,825.8             9.97%        ``runs/2026-12-21-scan-wire-top-placement.rst``
e. Top second placement after stitching     top 188.6 / 1,658.7             9.36%        ``runs/2026-12-21-scan-wire-top-placement.rst``
==========================================  ==============================  ===========  ================================================

Functional shift links (d) saved no wire alone, because a run of linked flip-flops is ordered as one point and the links that it saves are lost in the chain order, and with the scripted trees they saved 4.0 mm of the block's 417.0. The lever also changes the chain definition's format and every reader of it, and the review of the change found that chain lengths would then have to be counted in shift positions everywhere (Design review, section Review of the scan-wiring change). It was not built. Density and fences made the flat share worse, because the functional wire shrank more than the scan wire, and only the second placement was kept from lever e.

Combined at placement
---------------------

The levels were combined step by step in the work tree and in a second worktree at the same commits. Figures in mm, estimated.

=============================================================  ==================  ==================  ===============
Build                                                          Partition           Top                 Flat
=============================================================  ==================  ==================  ===============
Release 1.0                                                    60.0 / 731.2        195.1 / 1,659.3     9.50%
Top a + c + e (second placement), release 1.0's partition      60.0 / 731.2        166.1 / 1,640.5     8.90%
Partition b + c, with that top (old pins)                      57.3 / 737.6        166.1 / 1,640.5     8.61%
Partition b + c + second placement, with that top (old pins)   54.4 / 754.1        166.1 / 1,640.5     8.24%
=============================================================  ==================  ==================  ===============

The partition's second placement cut its chain wiring from 30.1 to 26.0 mm, while its scan-enable tree, built before that pass, grew from 27.2 to 28.4 mm as the pass moved the tree's loads. The flow therefore builds the trees after the second placement (``flow/common/place_scan.tcl``).

Chain balance at the west end
-----------------------------

The first routed build of all levers (commit 2276d5b) gave 7.92% flat, routed, on the work tree's databases, but its chains failed ``scripts/check_scan``: 774 to 902 flip-flops, 14.2% apart against 5%. With the scan pins at each partition's south-west corner, the four chains of ``u_partition0`` reach only the first 150 um of the strip, where few flip-flops lie, and the corridor sharing stretched only the eastern chains. The review had named this case (Design review, section Review of the scan-wiring change). The corridor sharing now stretches the way back of such a chain east until the partition-clock flip-flops west of its reach cover the chains that end there (commit 27d3e81), and every chain holds 215 to 223 of the top's flip-flops. The balance costs scan wire. Placed on the same partition, figures in mm, estimated:

==========================================================  ==================  ===============
Top placement                                               Top scan / wire     Flat share
==========================================================  ==================  ===============
Corridors as built in 2276d5b (chains 14.2% apart)          162.6 / 1,609.0     8.20%
West chains stretched (27d3e81)                             172.6 / 1,629.8     8.38%
West chains stretched, with 15 fewer flip-flops each        171.2 / 1,626.5     8.35%
==========================================================  ==================  ===============

The last row gave the chains of ``u_partition0`` 208 top flip-flops and the others 228 or 229, inside the 5% window. It saved 1.4 mm and was not kept.

Routed result
-------------

The combination of levers a, b, c and e, with the chains balanced, was routed and signed off in the release 1.1 candidate run (``runs/2026-12-22-release-1.1-candidate.rst``). ``scripts/check_scan_wire`` on its final databases:

=====================================  ==================  ==================  ===============
Build, routed                          Partition           Top                 Flat
=====================================  ==================  ==================  ===============
Release 1.0                            82.5 / 1,003.1      220.3 / 1,914.7     9.28%
Release 1.1 candidate                  71.0 / 1,013.8      196.7 / 1,881.1     8.10%
=====================================  ==================  ==================  ===============

The block's scan wire fell by 69.3 mm, and 6.0 mm more must go for 8%. Of the remainder, the scan-enable trees take 215.6 mm (56.0 at the top and 39.9 in each partition), about 1.4 times their placed estimate, and the top's chains 136.1 mm, of which 60.5 mm are nets that carry only scan data. Functional shift links, the lever that was not built, were worth about 4 mm at placement.
