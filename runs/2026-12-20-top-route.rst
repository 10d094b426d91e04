Top global route and first detailed route
=========================================

The top was first taken to global route with the scripted clock trunk and the partition's clock tree views (RTL at dfcbcb5). The router could not clear its overflow: after three rounds of 30 extra iterations it was still turning off the clock nets' non-default rules to make room, and it was stopped after 55 minutes.

Cause
-----

A global route with ``-allow_congestion`` and three iterations wrote the congestion report. All 4,083 overflowing edges lay east of x = 4,000 um, at and above the collector memories:

.. code-block:: text

   Metal2          122066         33397           27.36%             1 /  2 / 397
   Metal3          230410         99748           43.29%             5 /  0 / 2272
   Metal5          402049        124269           30.91%             5 /  1 / 1284
   Total          1105608        276798           25.04%            12 /  5 / 4083

   x (um):  4,000 to 4,500: 273   4,500 to 5,000: 2,754   5,000 to 5,500: 1,057

The collector memories stand side by side at the east end of the strip, 136.97 um high, with their pins facing north. In a strip of 241.92 um they left a band of about 85 um of rows, in which the memories' pins face the last partition's pins, the collector's logic sits, and every route to the east end passes. The memories block the lower metals, and the partitions above block every horizontal layer, so the band was the only way through. The router then pushed nets over the partition, where no horizontal track exists.

Fixes
-----

Two settings were changed first: a placement density of 0.50 instead of 0.60 at the top, to spread the collector's logic west, and a global route adjustment of 0.3 on Metal3 instead of 0.5, since every horizontal route of the top runs in the strip. The next global route still needed rounds of extra iterations and turned off non-default rules again, and was stopped. The strip was then made 16 rows (60.48 um) taller, to 302.40 um, which widens the band above the memories to about 145 um of rows. The die is now 5,881.92 x 1,262.52 um.

With the taller strip the global route needed 5 extra iterations and ended without overflow:

.. code-block:: text

   Metal2          149631         37838           25.29%             0 /  0 /  0
   Metal3          392174        124156           31.66%             0 /  0 /  0
   Metal5          490602         89989           18.34%             0 /  0 /  0
   Total          1462530        261145           17.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2288750 um

Detailed routing on four threads took 34 min 1 s and ended with no violation. Its antenna repair found one net, added one diode and routed it clean. The wire comes to 1,885 mm.

Results
-------

=============================================  ===================  ===================
Figure                                         Global route         Routed, extracted
=============================================  ===================  ===================
Cells, cell area                               20,505, 405,297 um2  20,518, 405,368 um2
Clock cells                                    1,092                1,092
Hold cells                                     166 (0.67%)          166
Diodes                                         829                  842
Setup WNS, slow                                -0.060 ns            +0.261 ns
Hold WNS, slow / fast                          +0.079 / +0.051 ns   -0.232 / -0.180 ns
Insertion delay, skew (slow, after the tree)   4.534 ns, 0.357 ns
=============================================  ===================  ===================

The global route figures use sign-off's slow and fast capacitance factors, and the routed ones the flow's nominal extraction. The hold misses after routing are scan hops (``u_core_reset/u_sync/q`` at -0.18 ns, ``u_merge/frame_count[14]`` at -0.07 ns) and TAP registers on ``tck`` (-0.03 ns). This top was repaired with the old hold margin of 0.05 ns, without a buffer at the scan ports and with ``scan_in`` held at 0 in the flow. The next top run takes the 0.15 ns margin at global route and the freed ``scan_in``.

Not checked
-----------

This top used the partition's clock tree views, not the routed partition's, so its timing at the partition pins is an estimate. It is the database of the first top sign-off run.
