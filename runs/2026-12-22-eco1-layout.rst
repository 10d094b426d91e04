ECO 1 layout attempts on release 1.1's routed top
=================================================

Status: open. No run of the ECO has reached ``6_final.odb``, so ``signoff/mtc_top-eco1.toml`` has not been run past its ``lock`` check on the layout, and ``signoff/mtc_top-eco1.frozen.toml`` is still the draft with an empty ``except`` list.

Rebuild of release 1.1 from committed files
-------------------------------------------

The build folder was empty at the start of this run (new machine). ``make -j2 all NUM_CORES=8`` on commit 86d7d36 rebuilt the partition and release 1.1's top from synthesis to GDS in 72 minutes. ``make signoff-partition SIGNOFF_JOBS=4`` then gave ``SIGNOFF PASS mtc_partition: 30 passed``, setup slack 0.189 ns, hold slack 0.075 ns, 16,774 synthesized cells, the figures of release 1.1's record (``runs/2026-12-22-release-1.1.rst``). The top's sign-off was not run in this session.

Layout patch
------------

``make eco1-repair`` runs the plan (``scripts/eco_cones``: 37 scan flip-flops, 860 gates, 283 endpoint pins rewired, 655 gates of release 1.1 swept, one antenna diode) and the patch (``flow/common/eco_patch.tcl``) on a copy of release 1.1's ``6_final.odb``.

=====  ==========================================================  ===================================================================
Try    Change                                                      Result
=====  ==========================================================  ===================================================================
1      New registers' clock pins on one leaf of their unit         Clock slew on that leaf; setup −6.9 ns (earlier run; its logs were
                                                                   on the previous machine and are lost)
2      ``dont_touch`` on every cell of release 1.1, macros too     RSZ-3006 from repair on the macro pins; then on register pins
3      Resized release cells locked in legalization                DPL-0033; the resized cells are now left free (``eco1_settings.tcl``)
4      Reused buffer roots taken with their trees                  One reused root had collected 128 loads; buffers are now copied with
                                                                   their trees and far inputs tapped from the nearest tree net (46)
5      Star-model placement (mean of drivers and loads),           Routed with 0 DRC; repair left setup −2.729 ns on 16 endpoints at
       branch rule below 8 loads (commit 86d7d36)                  ``u_collector/u_queue/outstanding[2]/D`` (earlier run; logs lost).
                                                                   The path: ``res_tready`` (input delay 3.6 ns) through
                                                                   ``input605`` (buf_1, 0.116 pF) and four new gates of 0.11 pF nets
                                                                   with slews up to 2.2 ns. In this session the same script's patch
                                                                   step routed again on the rebuilt top (11 minutes, 1,565 nets)
6      Each new cell at the mean of its loads only, so that a      ``global_route -end_incremental`` ends in a segmentation fault in
       cone sits at its endpoints and only its source wire is      ``grt::GlobalRouter::updateDirtyRoutes``, twice, at the same point
       long                                                        (1,578 nets dirty). Not committed; the cause inside the global
                                                                   router was not found
=====  ==========================================================  ===================================================================

What is open: setup on the ``res_tready`` to ``u_queue`` cone (try 5), so the repair, fill, GDS, abstract views, the ``[frozen]`` list, the ECO's sign-off and hand-off and release 1.2 have not run. The next tries are to place only the cells of cones that end at registers by their loads, with the star model kept elsewhere, and to let setup repair size the release cells on that path (which the ``[frozen]`` figures would list as resized).
