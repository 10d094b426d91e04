Readout stall measured by the bench
===================================

The specification counts the input stall at each period end from the RTL (about 310 cycles with ``res_tready`` high), and until commit b0ac670 the bench did not report it. The scoreboard now measures it at the block's ports in ``+test=workload`` and ``+test=backpressure``. A period end's stall is the longest run of cycles in which at least one stream offers a word and no stream transfers one, from the cycle after the period's last end-of-frame word to the end of the next frame (Interface, section Periods). Counting from the last end-of-frame word to the next accepted word would give almost nothing, because each stream's skid register still takes a word or two after the marker.

Runs
----

Both runs are at commit b0ac670, on RTL, two threads:

- ``signoff run signoff/mtc_top.toml --only bench -j 2``: PASS, 16 of 16 items, 39 s.
- ``signoff run signoff/mtc_partition.toml --only bench -j 2``: PASS, 14 of 14 items, 42 s, since the partition's bench shares the changed files.

The workload run holds ``res_tready`` high. Its fifth period end is followed by no frame and is not counted.

::

   [14786.1 ns] period 0 end: input stalled for 313 cycles
   [24539.0 ns] period 1 end: input stalled for 314 cycles
   [34328.2 ns] period 2 end: input stalled for 315 cycles
   [44124.8 ns] period 3 end: input stalled for 319 cycles
   FIGURE readout_stall_cycles_min 313
   FIGURE readout_stall_cycles_max 319

The back-pressure run holds ``res_tready`` high in half of the cycles at random and stalls the first intensity beat of one period for 600 cycles. Three period ends at which the bench itself holds the inputs for a commit are not counted.

::

   [6705.1 ns] period 0 end: input stalled for 311 cycles
   [10471.9 ns] period 1 end: input stalled for 466 cycles
   [52848.3 ns] period 11 end: input stalled for 950 cycles
   readout stall at 12 period ends: 311 to 950 cycles, 3 period ends held for a commit
   FIGURE readout_stall_cycles_min 311
   FIGURE readout_stall_cycles_max 950

=====================================  ============  ===========
Run                                    Before        After
=====================================  ============  ===========
Stall, ``res_tready`` high             not measured  313 to 319
Stall, back-pressure                   not measured  311 to 950
Other bench figures                    as before     unchanged
=====================================  ============  ===========

The 3 to 9 cycles over the RTL count are the updates still in flight at each marker, which the specification adds to the readout. The other figures of both benches (``event_rate_permille`` 1000, ``partition_cycles_per_event`` 2, ``hot_pixel_cycles_per_event`` 2.5, ``bist_cycles`` 10835, ``alternate_rate_permille`` 1000) are those of the run before the change.

The new check that a run measured at least one period end was seen to fail once, on a copy of the bench whose workload run had the measurement switched off: ``bench: no period end was followed by a frame, so no readout stall was measured`` and ``BENCH FAIL: 1 errors``.

Recorded
--------

``signoff run signoff/mtc_top.toml --only bench --record -j 2`` and the same for ``signoff/mtc_partition.toml``, at commit 15da16a, passed again with the same figures and added ``bench_readout_stall_cycles_min`` (313) and ``_max`` (319) of each level to ``runs/signoff.csv``. No other line of that file changed.

Not run
-------

The mutant and coverage runs were not repeated on the changed bench. The measurement adds no check on the design beyond the one above, and the mutant scores of Test, section Bench mutants, were measured on the bench before it. ``make unit`` ran once beside these runs at commit 757018d and passed in 62 s, with every mutated copy failing.
