Top clock tree, first look
==========================

The placed top (RTL at commit 0830d91) was given the flow's own clock tree, with ``flow/mtc_top/cts.tcl`` reading the constraints again and repairing afterwards, to see how far the stock tree is from the 5.1 ns insertion limit. The partitions were read through their clock tree views, whose clock tree path is 1.34 to 1.67 ns at the slow corner.

What the tree builder did
-------------------------

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 101 delay buffers

      0.86    0.86 ^ core_clk (in)
      0.45    2.14 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
      0.11    2.26 ^ delaybuf_65_core_clk/X (sg13g2_buf_16)
      ...
      0.10    4.16 ^ delaybuf_84_core_clk/X (sg13g2_buf_16)
      0.47    5.65 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.00    6.42 ^ u_collector/u_queue/gen_entry[0].data[11]$_DFF_PN0_/CLK

      0.55    4.59 ^ u_partition3/core_clk (mtc_partition)

The partitions' clock pins are reached at 4.59 ns, and their registers some 1.6 ns later, at about 6.2 ns. The builder then pads the strip's registers with 20 delay buffers so that they match, which puts them at about 6.4 ns. Three things make the tree long:

- the trunk runs from the northwest pin to the strip as bare wire, because the west margin has no rows, and reaches its first buffer only at 2.14 ns;
- the branch along the strip is a chain of eight buffers (about 1 ns);
- the strip's registers are delayed to match the partitions' internal tree, where the plan taps the partitions' branch earlier instead.

Results
-------

With propagated clocks at the slow corner after repair, the worst setup slack is -0.072 ns (``res_tready`` to the enable of a clock gate in the result queue), and the worst hold slack at the fast corner is -0.097 ns after 543 hold buffers. The insertion delay of about 6.2 to 6.4 ns misses the 5.1 ns limit by about 1.2 ns.

With rows in the west margin
----------------------------

The floorplan was then changed to keep the west margin's rows, with a VDD strap of their own, and the top was placed and given the stock tree again. Placed setup slack was +0.451 ns. The tree still reached the partitions' clock pins at about 4.55 ns, because the builder makes no trunk of its own and puts no buffer in the margin. After repair the worst setup slack was -0.279 ns, at the enable of a result-queue clock gate fed from ``res_tready``, and -0.22 ns at ``u_collector/u_buffer1`` BIST data inputs. The worst hold slack was -0.166 ns after 595 hold buffers. The picture ``2026-12-20-top-place.png`` shows this placement, drawn by ``flow/common/layout_image.py`` from the placed DEF.

Next
----

The top's tree needs its own trunk, built by script in the west margin's rows, a balanced tree along the strip from its middle, and the partitions' branches taken off ahead of the strip's registers rather than the registers padded to match them. This run only measured the stock tree, and nothing of it is kept.
