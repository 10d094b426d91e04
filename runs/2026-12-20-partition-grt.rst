Partition global route
======================

The partition (RTL at commit 0830d91) was taken on from its clock tree through the flow's global route stage, to see whether the bands between the macro pairs carry the macros' pin traffic. The layer capacities were cut to 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 (``flow/common/grt_layers.tcl``).

Congestion
----------

No layer overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           73080         28242           38.65%             0 /  0 /  0
   Metal3          137766         50315           36.52%             0 /  0 /  0
   Metal4          177256         17193            9.70%             0 /  0 /  0
   Metal5          234118         28833           12.32%             0 /  0 /  0
   Total           622220        124583           20.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1237982 um

The bands of 130 um and the 10 um keep-out in front of each pin edge are therefore wide enough, and the floorplan stands.

Timing
------

With global-route parasitics the flow's repair found 163 setup endpoints failing, all in the input buffer:

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.423 |      -55.6 |      -28.4 |    163 | u_input_buffer/slot\[162\]
   final |       0 |       5 |        1 |      0 |     1 |    +0.0% |    0.004 |      -53.7 |        0.0 |      0 | u_scatter_add/g_bank\[0\].u_bank/

Five resized cells and one buffer closed them, and hold repair added 34 buffers at the fast corner. The same path family was the worst at placement (+0.417 ns) and after the clock tree (+0.246 ns). It starts at the input buffer's entry count, passes the history pipeline's same-pixel compare and ends at the buffer's slots, 22 cells deep, and it is the first candidate for a pipeline change in the RTL if detailed routing or the 0.18 ns of the scan flops takes the margin.

Not checked
-----------

Nothing was routed in detail, so there is no DRC count, and the parasitics are the global router's estimate. The 11 antenna diodes that the stage inserted are not verified. This stage is not part of ``make all`` yet.
