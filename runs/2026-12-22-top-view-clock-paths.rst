Top views: clock tree paths from the flat arrivals
===================================================

The top's Liberty views of release 1.1 give ``core_clk`` a maximum clock tree path of 2.657 ns at the slow corner, while the latest register of the block is clocked 4.233 ns after the pin (flat, without derate). The views are now written with the flat arrivals at every corner, and ``make handoff`` holds them to the flat figures of ``scripts/clock_tree``. The runs below were made on a copy of release 1.1's complete build (commit 6214846), in a work tree with the changes of this record, so the databases, sign-off outputs and partition views are the release's.

Cause
-----

``write_timing_model`` finds each clock's tree paths with OpenSTA's clock latency search. It picks the sink with the earliest and the latest latency, counting a macro's own ``min_clock_tree_path`` and ``max_clock_tree_path``, but it writes only the network delay up to that sink's pin. At the top the sinks that decide are the four partitions' ``core_clk`` pins, so the path ends there and the partition's own tree, 0.63 to 1.37 ns at slow in its view, is left out. The top session also reads the flow's ``6_final.spef``, which is the nominal extraction, at every corner. Release 1.1's slow view:

.. code-block:: text

   pin("core_clk") {
     timing_type : min_clock_tree_path;   cell_rise  2.60101   cell_fall  2.66342
     timing_type : max_clock_tree_path;   cell_rise  2.65676   cell_fall  2.71209

``cfg_clk`` and ``tck`` reach no partition, so their paths end at their own registers and have no such gap. Their only difference from the flat figures is the capacitance of the corner.

Fix
---

The top's abstract stage now writes each level's netlist from its final database, with the antenna diodes that the extraction names, and runs one OpenSTA session for each corner (``flow/mtc_top/view_clock_paths.tcl``). The session reads the flow's Liberty of the corner, both netlists, each level's ``6_final.spef`` with its capacitance unit scaled by sign-off's factor (1.12 at slow, 1.0 at typ, 0.88 at fast) and the functional constraints with the tree built. It removes the derate and replaces every ``min_clock_tree_path`` and ``max_clock_tree_path`` value of the view with the earliest or latest arrival at the register and memory clock pins (``flow/common/clock_tree_paths.tcl``). The session fails when the view has a path that no sink gives or lacks one that a sink gives. Each corner stays in a session of its own, and the partition's views are not touched.

The flat figure that ``scripts/clock_tree`` judged so far is the late arrival with the constraints' 5% derate. That derate is the wrong figure for a view, because the view's other arcs carry none and the chip's timing puts its own on-chip variation on the block, so the derate would count twice. ``scripts/clock_tree`` therefore prints the same arrivals without the derate as ``PATH`` lines, for every clock, and now also runs at the typical corner. With sign-off's extraction and netlists the scaled flow extraction is the same wire data: the flow's ``6_final.spef`` and sign-off's typical SPEF agree line for line after the name map, and sign-off's slow and fast files differ from them only in ``*C_UNIT``.

``scripts/check_clock_tree_path``, run by ``make handoff`` after a fresh ``scripts/clock_tree`` on the sign-off outputs, compares the ``core_clk`` paths of the three hand-off views with the ``PATH`` lines and fails a difference over 0.05 ns. The remaining difference is the cell library: the flow reads the platform's Liberty, revision 0.1.3, and the flat checks the kit's 0.1.4. On the same netlists and slow wires, 0.1.3 puts the latest register at 4.2028 ns and 0.1.4 at 4.2333 ns, and the earliest sink at 3.3672 against 3.3392 ns, in two sessions run by hand.

Runs
----

======================================================  ===========  ============================
Command                                                 Wall time    Result
======================================================  ===========  ============================
``make top-abstract NUM_CORES=4``                       3 min 7 s    Only the top's abstract stage ran
``make handoff NUM_CORES=4 HANDOFF_JOBS=2``             6 min 11 s   ``handoff: PASS``
``make handoff-cases NUM_CORES=4 HANDOFF_JOBS=2``       17 s         Every case failed, as it must
======================================================  ===========  ============================

The flow's log of the slow corner:

.. code-block:: text

   view_clock_paths: slow  core_clk positive_unate min rise  2.60101 ->  3.36721 ns
   view_clock_paths: slow  core_clk positive_unate max rise  2.65676 ->  4.20283 ns
   view_clock_paths: wrote the flat clock tree paths of slow into .../mtc_top/base/mtc_top_slow.lib

Apart from these values the new views equal the release's byte for byte, and so do the ``.latency`` files. At the typical corner ``cfg_clk`` and ``tck`` kept their values to the last digit, which shows that the flat session and the top session see the same tree where no partition is involved.

Before and after
----------------

``core_clk`` of the top's views, rising edge, in ns. Flat is ``scripts/clock_tree`` on release 1.1's sign-off outputs, without derate. The falling edge moves the same way (slow maximum 2.712 to 4.274 against 4.302 flat).

======  ==========  =============  ============  =======  ==========
Corner  Path        Release 1.1    This change   Flat     Difference
======  ==========  =============  ============  =======  ==========
slow    minimum     2.601          3.367         3.339    +0.028
slow    maximum     2.657          4.203         4.233    -0.030
typ     minimum     1.712          2.150         2.126    +0.024
typ     maximum     1.751          2.731         2.757    -0.026
fast    minimum     1.218          1.475         1.456    +0.018
fast    maximum     1.246          1.909         1.933    -0.024
======  ==========  =============  ============  =======  ==========

The minimum path is a memory clock pin on the early branch (``u_partition2/u_accum0/u_macro/B_CLK`` at slow) and the maximum a register of ``u_partition0``. The other clocks, maximum path of the rising edge, release 1.1 and now against flat: ``cfg_clk`` 1.135 and 1.165 against 1.184 at slow, 0.507 and 0.500 against 0.508 at fast; ``tck`` 3.102 and 3.222 against 3.249 at slow, 1.537 and 1.472 against 1.489 at fast. At typ both are unchanged.

The case ``tests/cases/handoff/top_clock_tree_path_partitions_left_out.awk`` takes the partition view's own paths off the slow ``core_clk`` paths, and the check fails that view and passes the other two:

.. code-block:: text

   FAIL slow/min_rise: view 2.738 ns, flat 3.339 ns, off by -0.602 ns (tolerance 0.05 ns)
   FAIL slow/max_rise: view 2.837 ns, flat 4.233 ns, off by -1.396 ns (tolerance 0.05 ns)
   8 passed, 4 failed

Flat clock figures of release 1.1
---------------------------------

``scripts/clock_tree`` ran on the release's sign-off outputs with the derate, as ``make signoff`` judges it. Its slow and fast figures equal those of the release's own run, and the typical corner is new. Latest arrival and register skew in ns:

======  =========  =====  ==============  ==============================
Corner  Insertion  Skew   Top registers   Memory lead, top and partition
======  =========  =====  ==============  ==============================
slow    4.445      0.506  3.939 to 4.281  0.524, 0.603
typ     2.895      0.379  2.516 to 2.735  0.337, 0.382
fast    2.029      0.306  1.723 to 1.874  0.229, 0.257
======  =========  =====  ==============  ==============================

Some of its lines, minimum, mean and maximum in ns:

.. code-block:: text

   clock_tree: slow  top            register    3173    3.939    4.109    4.281
   clock_tree: slow  u_partition0   register    2620    4.155    4.276    4.445
   clock_tree: slow  u_partition3   register    2620    4.117    4.237    4.406
   clock_tree: slow  cfg_clk        rise edge    449    1.161    1.197    1.243 (reported, not judged)
   clock_tree: slow  tck            rise edge    198    2.930    3.052    3.411 (reported, not judged)
   clock_tree: slow  tck            fall edge      1    3.500    3.500    3.500 (reported, not judged)
   clock_tree: fast  cfg_clk        rise edge    449    0.488    0.509    0.533 (reported, not judged)
   clock_tree: fast  tck            rise edge    198    1.319    1.369    1.564 (reported, not judged)
   clock_tree: fast  tck            fall edge      1    1.528    1.528    1.528 (reported, not judged)

The script prints the memory lead at the slow corner only. At typ and fast it is taken here from the group means that it prints, the same way (``u_partition0`` for the partition).

Mean register arrival as sign-off takes it (midway between early and late, the top with the partitions as views, and the partition alone), from the release's ``report.json``: top 3.890, 2.474 and 1.695 ns, partition 1.468, 0.933 and 0.631 ns at slow, typ and fast. The release's bench gave 1,000 events per 1,000 cycles with pixels hit every second frame (``test=alternate``).

Not run or open
---------------

``make signoff`` was not run, so ``scripts/clock_tree`` at the typical corner has run only on the copied outputs above. The partition's views and the top's arcs other than the clock tree paths are still written on the nominal extraction at every corner, while sign-off times slow and fast with scaled capacitance. The flat timing check covers the block itself at both corners, but no run has measured how far the views' port arcs move. A tool that balances a macro on its ``max_clock_tree_path`` now balances the block to its latest register, 0.31 ns after the top's mean register arrival at slow (4.203 against 3.890 ns).
