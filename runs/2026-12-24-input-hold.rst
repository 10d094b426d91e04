Input hold at each period end, and the merge's wait after a marker
==================================================================

With ``readout_done`` inverted where it ends the merge's wait after a marker (``rtl/mtc_merge.sv``, line 181, ``tests/bench/merge_waiting_cleared_early.patch``), the merge takes words again two cycles after each marker, while the partitions still read out. The partitions keep those events in their input buffers until their readout ends, so every result beat stays right, and at commit 21d50bd every CI test passed on that copy. Interface, section Periods, states that the merge takes no word after the marker until the readout has finished. Commit 5eeb1f9 adds the check of that statement to the top-level bench (``tb/README.rst``, section Runs) and the script that runs the bench on the mutated copy (``tests/bench/run.sh``).

The check: from the cycle after a period's last end-of-frame word to the transfer of that period's header beat, each stream may transfer at most two words, the two places of its input register. A window in which ``res_tready`` falls is counted as not judged.

Runs
----

All on the RTL of commit 21d50bd, which 5eeb1f9 leaves unchanged.

- The bench of 21d50bd on the mutated copy, ``signoff run signoff/mtc_top.toml --only bench -j 8`` in a copy of the tree: PASS, 17 of 17 items, 29 s. ``bench_readout_stall_cycles_min`` 277 and ``_max`` 290, against 312 and 318 on the RTL in the same run.
- The bench of 5eeb1f9 (then uncommitted) on the mutated copy, the same command: FAIL. Nine of the 12 runs fail (``alternate``, ``bist_fault``, ``header``, ``hot``, ``registers``, ``resets``, ``vectors``, ``workload``, ``wrap``), and ``backpressure``, ``bist`` and ``partition`` pass. In ``workload`` a stream transfers 3 to 8 words in a window, with 15 errors.
- ``tests/bench/run.sh`` of 5eeb1f9 run in a copy of the tree at 21d50bd, so with the earlier bench: ``FAIL: the copy from tests/bench/merge_waiting_cleared_early.patch passes +test=workload, so the bench misses the mutation``, exit 1.
- ``.ci/run`` on a clean clone of 5eeb1f9 with an empty ``HOME``: 15 passed, 0 failed, 495 s. ``ci-bench-mutants`` took 123 s::

     bench mutants: the copy from tests/bench/merge_waiting_cleared_early.patch fails +test=workload: ERROR at 11720.1 ns: period 0 end: stream 0 transferred 5 words between the period's last end-of-frame word and its header beat, at most 2 may enter the input register before the readout has finished
     bench mutants: 15 ERROR lines, BENCH FAIL: 15 errors
     bench mutants: PASS, all 1 mutated copies fail (123 s)

The input hold lines of the top's bench runs in that CI run (``signoff run signoff/mtc_top.toml --only lock,design,bench,mutants,coverage``, bench PASS, 17 of 17 items):

==================  ======  ===========  ==========================
Run                 Judged  Not judged   Most words a stream took
==================  ======  ===========  ==========================
``workload``        5       0            2
``partition``       1       0            0
``hot``             10      0            2
``bist``            2       0            0
``bist_fault``      5       0            2
``resets``          18      0            2
``registers``       24      0            2
``backpressure``    0       15           0
``wrap``            3       0            2
``alternate``       4       0            2
``vectors``         4       0            2
``header``          78      4            2
==================  ======  ===========  ==========================

``backpressure`` holds ``res_tready`` high in about half of the cycles, so none of its windows is judged. Its period ends are judged by the readout stall only.

The sign-off mutant checks in the same CI run leave the same survivors as before: 3, 7, 23 and 97 at the top, 9, 17, 90, 96 and 106 at the partition. The draw holds no mutant of ``mtc_merge.sv`` line 181.

What was not run
----------------

No layout run: the RTL did not change. The scrub's reference stamp, which the same mutant would let run ahead of events waiting in the partitions' buffers, is not checked by this test, and no run was made to show whether it changes a result.
