Top scan chains along their runs
================================

In release 1.0 every top chain ran empty from its ``scan_in`` port on the west edge to a group of top flip-flops, and empty again from its partition's ``scan_out`` pin back to its ``scan_out`` port. The groups were slices of the strip taken west to east, so the chain of ``u_partition3`` crossed the whole strip twice with nothing on the way. On the release's placed databases these runs took 93.8 mm of the top's 146.0 mm of chain wiring, estimated by half-perimeter.

This run gives each chain a return segment of top flip-flops and shares the top's flip-flops between the 32 runs that pass them. The top was rebuilt from global placement to global routing with the partition views of release 1.0 (``make top-grt NUM_CORES=3``, with the partition's stamps held old so that the partition was not rebuilt), at commit c75bf32.

Change
------

``flow/common/scan_stitch.tcl`` now finds, for each ``scan_in`` that reaches a partition pin, the partition's matching ``scan_out`` pin and the ``scan_out`` port. It removes the 67 buffers that placement repair had put on the empty runs, disconnects each partition ``scan_out`` pin from its port, and stitches return segment 16 + i from that pin to ``scan_out[i]``, closed by ``scan_lockup_<16+i>_end``. The partition's own closing latch launches into the first flip-flop of the return segment.

``flow/common/scan_corridors.tcl`` decides which run takes each flip-flop. A run may take flip-flops between the west edge and its pin, in slices of 50 um. The runs of the chains that reach furthest east are stretched where the east end holds more flip-flops than those chains can take (the run of chain 11 back to 4,679 um, past its pin at 4,076 um). One weight per chain is scaled until every chain gets an even share, and each slice is handed out in bands from south to north. Each run is then ordered along the strip and shortened by 2-opt, and single flip-flops are moved to wherever they add the least wire, with each chain allowed 8 flip-flops either side of its share. The ``cfg_clk`` flip-flops go to the outbound runs only, ahead of their ``core_clk`` flip-flops, so every outbound segment changes clock at most once and ends on ``core_clk``, and every return segment holds ``core_clk`` alone.

The flip-flop count limits what the runs can carry. The western 1,150 um of the strip hold 1,420 flip-flops, and the four chains of ``u_partition0`` must find their 892 there. The strip east of ``u_partition3``'s first pin holds 986, more than its four chains take. So the runs of the western chains fill up in the west, the eastern chains fill up in the east, and the eastern chains still run empty over most of the strip.

Results
-------

``scripts/check_scan_wire --estimate --details`` on the partition's and top's ``3_place.odb``, against the same estimate of release 1.0's placed databases. Figures in mm, estimated half-perimeter.

=======  ======================================  ===================================================
Chain    Release 1.0: in, links, out, total      Corridor run: in, links, return, out, total
=======  ======================================  ===================================================
0        0.39, 3.65, 0.49, 4.54                  0.02, 0.55, 3.36, 0.03, 3.97
1        0.68, 3.33, 0.77, 4.78                  0.18, 0.99, 2.83, 0.22, 4.22
2        1.34, 3.78, 1.01, 6.14                  0.20, 1.20, 2.06, 0.26, 3.71
3        0.93, 3.99, 1.16, 6.08                  0.14, 1.45, 2.41, 0.24, 4.24
4        1.00, 3.78, 1.97, 6.75                  0.15, 1.55, 2.89, 0.25, 4.84
5        0.98, 4.04, 2.24, 7.26                  0.20, 1.84, 2.91, 0.24, 5.18
6        1.11, 3.81, 2.48, 7.41                  0.13, 1.41, 3.12, 0.26, 4.91
7        1.87, 2.50, 2.63, 7.00                  0.17, 1.89, 3.72, 0.30, 6.08
8        3.17, 2.24, 3.44, 8.85                  1.18, 1.76, 2.04, 2.54, 7.52
9        3.42, 2.75, 3.70, 9.87                  0.84, 2.78, 1.94, 2.85, 8.41
10       4.12, 3.12, 3.94, 11.18                 2.88, 0.95, 2.60, 3.81, 10.24
11       4.67, 3.49, 4.09, 12.26                 3.84, 0.14, 3.65, 3.86, 11.48
12       4.77, 2.95, 4.89, 12.61                 4.30, 0.23, 3.52, 4.10, 12.14
13       5.18, 3.20, 5.16, 13.54                 4.71, 0.12, 3.65, 4.71, 13.19
14       5.44, 3.08, 5.40, 13.92                 4.78, 0.67, 2.78, 4.75, 12.98
15       5.77, 2.51, 5.55, 13.83                 5.08, 0.56, 2.80, 4.98, 13.42
Sum      44.84, 52.22, 48.92, 146.02             28.80, 18.09, 46.28, 33.40, 126.53
=======  ======================================  ===================================================

``in`` runs from the ``scan_in`` port to the first cell, ``links`` up to the partition pin, ``return`` from the partition's ``scan_out`` pin to the last cell of the return segment, and ``out`` into the ``scan_out`` port. In release 1.0 the ``out`` column holds the whole empty run from the partition pin to the port.

==================  ======================  ======================  =====================
Level               Chain wiring            Scan-only wiring        Share
==================  ======================  ======================  =====================
top, release 1.0    146.2 of 1,659.3 mm     195.1 of 1,659.3 mm     11.76%
top, corridors      126.9 of 1,641.4 mm     175.8 of 1,641.4 mm     10.71%
flat, release 1.0                           435.3 of 4,584.2 mm     9.50%
flat, corridors                             416.0 of 4,566.2 mm     9.11%
==================  ======================  ======================  =====================

The partition is release 1.0's in both rows (60.0 of 731.2 mm, 8.21%). The scan-enable tree (44.4 mm) and the ``scan_mode`` tree (4.5 mm) did not change. The top's chain wiring fell by 19.3 mm, and the flat figure by 0.39 points. About 83 mm must go for 8%, so this alone does not reach the target.

::

  check_scan_wire: mtc_top chain wiring       126.9 mm ( 7.73%): 171 test-only nets 66.5 mm, branches of 3583 shared nets 60.3 mm
  FAIL mtc_top: scan-only wiring 175.8 of 1641.4 mm estimated half-perimeter, 10.71% (limit 8.0%)
  FAIL mtc_top flat: scan-only wiring 416.0 of 4566.2 mm estimated half-perimeter, 9.11% (limit 8.0%)

Chains and lockup latches
-------------------------

The stitching reported 3,571 flip-flops in 32 segments with 41 lockup latches: 32 segment ends and 9 changes of clock, one in each outbound segment that holds ``cfg_clk`` flip-flops (chains 0 to 7 and 9). The outbound segments hold 8 to 109 flip-flops and the return segments 112 to 223, 215 to 231 per chain.

``scripts/check_scan`` on the placed top, with its chain definition and release 1.0's partition definition, gave 25 passed, 0 failed::

  PASS lengths        869 to 885 flip-flops, 1.8% apart, 5% allowed
  PASS lockups        41 lockup latches, one at every segment end, change of clock and partition crossing
  PASS definition     every chain matches scan_chains.txt element by element

``scripts/scan_shift`` on a netlist written from the placed top by ``write_verilog``, with release 1.0's final partition netlist, passed all 16 chains (869 to 885 flip-flops, 1,778 shift cycles, 14,413 bits compared, 2 min 27 s). ``scripts/scan_chain_definition`` followed every chain through the same two netlists and passed, for example ``chain 5: 109 + 654 + 113 = 876 flip-flops``.

``scripts/check_reset_x`` on the same netlists failed on the first stitch of this shape::

  FAIL scan_out[13] unknown from 431 ns

Return segment 29 ended on ``u_collector/data0b[9]``, which registers the collector memory's ``B_DOUT[9]`` and holds X in simulation until the memory is first read. Its closing latch passes that X to ``scan_out[13]`` while the clock is low. In release 1.0 every ``scan_out`` came from a partition's latch behind an ordinary flip-flop. The stitching now ends every return segment on a flip-flop that does not take its data from a macro or partition output, which moved the last flip-flop of two segments. The rebuilt top passes (712 samples of 24 outputs from 200 ns to 5.4 us), and every figure in this record is from that rebuild.

Each changed check failed on a bad input:

===============================================  =====================================================================
Input                                            Result
===============================================  =====================================================================
``missing_return_lockup.tcl`` on the placed top  ``check_scan`` 23 passed, 2 failed: ``no lockup latch ahead of
                                                 scan_out[5]``, and the definition differs in chain 5
``scan_return_swapped.awk`` on the chain file    ``check_scan`` fails definition (chain 5), and
                                                 ``scan_chain_definition`` fails segment 21 three times
The two earlier awk cases on the new file        ``scan_chain_definition`` fails chain 5 (876 followed, 875 stated)
                                                 and segment 5
Segment 21 stated one flip-flop short            ``scan_shift`` fails chain 5, 449 of 903 bits differ from cycle 876
===============================================  =====================================================================

Timing
------

The flow's placed timing (``func`` constraints of ``flow/mtc_top/flow.sdc``, slow corner, ideal clocks) gave setup +0.294 ns and TNS 0 against +0.280 ns in release 1.0. The flow reports no hold at placement. A session on ``3_place.odb`` with the shift constraints and placement parasitics gave the same figures for both databases except the hold TNS: setup +4.354 ns, hold -0.687 ns with TNS -86.59 ns (release 1.0: -86.43 ns). The worst hold misses lie on the collector memories' data inputs, before any hold repair.

The later stages ran without a fault:

=================================  ==================  ==================
Figure                             Release 1.0         Corridor run
=================================  ==================  ==================
Insertion delay, slow              4.652 ns            4.793 ns
Skew over all registers, slow      0.358 ns            0.515 ns
Hold endpoints before CTS repair   239                 241
Setup after CTS repair             +0.196 ns           +0.182 ns
Global route overflow              0                   0
Global route wirelength            2,310.7 mm          2,295.1 mm
Setup after global route repair    +0.472 ns           +0.449 ns
Hold buffers after global route    851, 3.31%          809, 3.14%
=================================  ==================  ==================

The skew of 0.515 ns is inside the 0.6 ns window, but with 0.157 ns less margin than the release had at this stage. The strip's registers moved with the new stitching, and the tree step built their branches anew. The top's ECO, which balances the register branches onto the partitions' window on the routed database, was not run, so the skew at sign-off is not known.

Constraints
-----------

The constraints that name ``scan_in`` or ``scan_out`` were read at both levels. None had to change.

- ``constraints/mtc_top/func.sdc`` times ``scan_out`` in shift with the tester's 10 ns and outside shift from the falling edge on which the chain's last latch opens. That latch is now the top's own closing latch on ``core_clk``, so both still apply. The same holds for the top's ``[[timing.port]]`` entry on ``scan_out*`` in ``signoff/mtc_top.toml``.
- The partition's ``scan_out`` budgets (``constraints/mtc_partition/func.sdc``, 14.5 ns in shift and 5.5 ns from the falling edge outside it, with the matching entries in ``signoff/mtc_partition.toml``) were derived for the run on to the top's west edge. The return segment's first flip-flop needs less, and the top's own timing checks the hop, so they still hold. Their comments still describe the old run and should be rewritten when the partition is next changed.
- The partition's ``scan_in`` budget is unchanged, because an outbound segment still ends on a ``core_clk`` latch beside the pin.
- The equivalence entry ``[[inserted]]`` of ``signoff/mtc_top.toml`` needs no new hold. A partition's ``scan_out`` pin now reaches only top ``SCD`` pins, which ``scan_en = 0`` deselects, and the ``scan_out`` ports stay excluded. Its reason now says so.

Not run
-------

Detailed routing, the top's ECO, sign-off and the flat timing were not run on this top, so the routed scan share, shift hold at the partitions' boundaries after routing, and the clock window after the ECO are not measured. ``make handoff`` was not run, so ``scan_chain_definition`` ran on the placed netlist instead of the hand-off netlist. CI places the partition only, so ``missing_return_lockup.tcl`` is not a CI step and was run by hand.
