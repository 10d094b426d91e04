Partition sign-off, third routed database
=========================================

The partition (RTL at dfcbcb5) was routed a third time, with every scan port buffered after stitching and with repair at global route holding 0.45 ns of setup, 0.15 ns of hold and 50% of capacitance in hand. Detailed routing took 34 min 47 s on four threads and ended clean. The verdict:

.. code-block:: text

   SIGNOFF FAIL mtc_partition (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, record; open: electrical

Routing, DRC, LVS, slack and clocks now fail only because their pending rows match nothing: setup and hold pass in every mode and corner. The one remaining miss is the slew at two memory inputs on a single net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_accum1/u_macro/B_BIST_ADDR[4] 0.7245 ns (at most 0.5952), u_accum1/u_macro/A_BIST_ADDR[4] 0.7238 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_accum1/u_macro/B_BIST_ADDR[4] 0.4998 ns (at most 0.476), u_accum1/u_macro/A_BIST_ADDR[4] 0.4991 ns (at most 0.476)

Global route had kept 30% of the slew limit in hand on that net, and the routed net at sign-off's slow-corner capacitance took 22% more than the limit. A run with 45% kept in hand at global route is being routed beside this one to see whether it closes the net.

Before and after
----------------

=====================================  ===============  ===============  ===============
Figure                                 First run        Second run       Third run
=====================================  ===============  ===============  ===============
Setup WNS (slow)                       -0.915 ns        -0.147 ns        +0.073 ns
Hold WNS (fast)                        +0.034 ns        -0.013 ns        +0.083 ns
Slew pins over                         38               0                2
Capacitance pins over                  11               8                0
Ports without a buffer                 0 listed         7                0
Router violations, DRC, LVS            0, 1, 1 short    0, 0, clean      0, 0, clean
Hold cells (share of cell area)        67 (0.33%)       48 (0.24%)       306 (1.47%)
Cell area, utilization                 329,232, 53.2%   333,274, 53.5%   339,607, 54.0%
Power                                  27.6 mW          43.0 mW          42.6 mW
Static IR drop (limit 0.6%)            0.126%           0.089%           0.081%
Clock latency, skew                    1.28, 0.53 ns    1.30, 0.54 ns    1.31, 0.57 ns
=====================================  ===============  ===============  ===============

The power of the second and third runs comes from the BIST workload, which the bench took as the heavier one after the first run. The project's own checks on the third database: ``check_floorplan`` passes every item but utilization, whose band is the placed one (54.0% against 47 to 54%), ``check_scan`` passes 13 of 13, ``check_utilization`` 54.00% in the 52 to 56% band, ``check_hold_buffers`` 1.97% against 10%, ``check_scan_wire`` 2.96% against 8%, and ``scan_shift`` shifts all four chains of 654 flip-flops clean.

Not checked
-----------

The run was not recorded with ``--record`` while the slew miss stands, so the record check still compares with the first run's figures.
