Hand-off views
==============

The correlator goes to chip integration as two hardened levels: the block ``mtc_top`` and the partition ``mtc_partition``, which the block places four times. ``make handoff`` writes the views of each level into a folder of its own, ``build/handoff/mtc_top/`` and ``build/handoff/mtc_partition/``. It builds them from the level's final database and from the sign-off run that judged that database. The folders are built from a checkout and are not committed.

Contents of a level's folder
----------------------------

``LEVEL`` stands for ``mtc_top`` or ``mtc_partition``, ``CORNER`` for ``slow``, ``typ`` or ``fast`` and ``MODE`` for one of the level's modes (``func``, ``shift``, ``capture`` and ``bist``, and ``tap`` at the top).

================================  ==========================================================================
File                              Content
================================  ==========================================================================
``LEVEL.gds``                     Layout. The top's holds the partition's layout in each of its four places.
``LEVEL.lef``                     Abstract with the signal and supply pins, the gate and diffusion area
                                  behind each signal pin, and a blockage on every occupied layer that
                                  leaves each pin open by the layer's spacing
``LEVEL_CORNER.lib``              Timing model at slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
``LEVEL.v``                       Routed gate-level netlist, with the antenna diodes and without fill or decap
``LEVEL_CORNER.spef``             Parasitics from sign-off's extraction, at maximum RC for ``slow``,
                                  nominal for ``typ`` and minimum for ``fast``
``LEVEL_MODE_CORNER.sdc``         Constraints of one mode at one corner
``LEVEL_scan_chains.txt``         Scan segments of the partition, or chains and top segments of the top
``mtc_top_scan_chains_flat.txt``  Chains of the top followed through the partitions, for the tester
``SHA256SUMS``                    Checksums of the files above
================================  ==========================================================================

The SRAMs' fast views, characterized at -55 C, stand in for the fast corner in the Liberty models. The TAP instruction list is in Interface, section Test access port.

Where the views come from
-------------------------

The GDS, LEF and Liberty are copied from the level's flow results. The flow writes the LEF with ``write_abstract_lef -bloat_occupied_layers``, which blocks each layer that the level uses over the whole block, pins included. It then cuts every pin shape out of the blockage on its layer, grown on all sides by that layer's spacing to a wide shape (0.21 um for the 0.72 um signal pins on Metal2 and Metal3, 1.64 um on TopMetal1 and 2.0 um on TopMetal2), so that your router can reach each pin from outside the block and nowhere else. ``write_abstract_lef`` gives the pins no antenna data, so ``make handoff`` writes the hand-off copy with ``scripts/lef_antenna``: each signal pin gets ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``), the sum of the kit's gate areas over the cell inputs on the pin's net in the final database, and ``ANTENNADIFFAREA``, the sum over its drivers and antenna diodes, so that your antenna check sees what your wire reaches behind each pin. A pin with no gate or no diffusion on its net gets no line of that kind. The metal inside the block on the pin's net (``ANTENNAPARTIALMETALAREA``) is not given; each level's own antenna check covers that wire. The flow's LEF, which the top's flow reads for the partition, stays without antenna data. The parasitics are copied from the level's sign-off output (``build/signoff/LEVEL/parasitics/``), because the flow's own SPEF holds one corner only. The netlist is written from the final database and keeps the antenna diodes, because the extracted parasitics name them. The flow's ``6_final.v`` leaves the diodes out, so a timer that reads it with these SPEF files would drop the parasitics of every net with a diode.

The Liberty of each level is written by ``write_timing_model`` at one corner in a session of its own, because a session with several corners loaded gives every view the slow corner's delays. The session reads the level's constraints with ``set_driving_cell`` left out, because ``write_timing_model`` counts an input's driving cell into every arc that starts at that input, the clock's included. Release 1.1's top views were written with the ``sg13g2_buf_4`` of the top's constraints on every input, which made every clock-to-output arc 0.035 to 0.168 ns too long at the slow corner and moved the setup and hold arcs by up to 0.228 ns (``res_tready``). The views of the layout of 2026-12-23 and later leave it out (``runs/2026-12-23-layout-2.rst``); the partition's constraints already did. For the top, that command ends each clock's ``min_clock_tree_path`` and ``max_clock_tree_path`` at the partitions' clock pins and leaves out the partitions' own tree behind them, so in release 1.1 ``core_clk`` got a maximum path of 2.657 ns at the slow corner against 4.203 ns at the latest register (``runs/2026-12-22-top-view-clock-paths.rst``). The top's abstract stage therefore replaces every clock tree path of the top's views with the flat arrivals (``flow/mtc_top/view_clock_paths.tcl``). It reads both levels' final netlists with the flow's 6_final.spef of each level, its capacitance scaled by sign-off's factor for the corner (1.12 at slow, 1.0 at typ and 0.88 at fast), and the functional constraints with the tree built. The minimum path is the earliest arrival at any register or memory clock pin, which is a memory on the early branch, and the maximum path the latest arrival, which is a partition register. The arrivals carry no derate, like every other arc of the views, because your timing puts its own on-chip variation on the block. Each corner's change is printed in ``views_clock_paths_CORNER.log`` among the top's flow logs. ``cfg_clk`` and ``tck`` reach no partition, so their paths change only by the capacitance factor.

Before it copies anything, ``make handoff`` checks that the views belong together, and stops with ``handoff: FAIL`` otherwise:

- The sign-off run read the same final database and GDS, and at the top the same partition LEF, Liberty and GDS. The checksums in the run's ``report.json`` are compared with the files.
- The level's LEF and Liberty are newer than its final database, so that they were written from it.

To build the hand-off from copies while the flow rewrites its results, point the make variables at the copies. ``SIGNOFF_OUT`` must hold one folder for each level, named after it:

.. code-block:: sh

   make handoff HANDOFF_PARTITION_RESULTS=copy/mtc_partition HANDOFF_TOP_RESULTS=copy/mtc_top \
     HANDOFF_VIEWS_DONE= SIGNOFF_OUT=copy/signoff

Each copied results folder needs ``6_final.odb``, ``6_final.gds``, the LEF and the three Liberty files, and ``scan_chains.txt``. ``HANDOFF_JOBS`` sets how many tool sessions run at a time (4 by default), each on one thread.

Constraints
-----------

Each mode in ``constraints/LEVEL/`` gives three files, one for each corner. OpenROAD writes them from the final database after it reads the mode's constraints the way sign-off does, with the clock tree built and the clocks propagated. Every port delay, load and exception in them is therefore a number or a named object, and no file sources another. Each file begins with ``set_units -time ns -capacitance pF``, so that a timer whose libraries use other units warns instead of misreading the loads.

The port budgets count from the mean clock arrival at the level's registers (Constraints). In the files each budget is a delay given with ``-reference_pin``, on the clock pin of the register nearest that mean. That register differs between corners, so use each file at its own corner only. The header of each file gives the clock's arrival at every reference pin, for the rising and the falling edge:

.. code-block:: text

   # Clock arrival at the reference pins (ns), mean of early and late
   #   clock     rise    fall    reference pin
   #   core_clk  1.498   1.419   u_intensity_sums/g_ring[0].total[3]$_DFF_PN0_/CLK

If your timer has no ``-reference_pin``, add the arrival to the delay, using the falling edge's for a delay given with ``-clock_fall``.

Read a file after the Liberty, netlist and parasitics of the same corner. For the partition at the slow corner in OpenSTA:

.. code-block:: tcl

   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog mtc_partition.v
   link_design mtc_partition
   read_spef mtc_partition_slow.spef
   read_sdc mtc_partition_func_slow.sdc

For the top, also read ``mtc_partition_slow.lib`` from the partition's folder, which times each partition as one cell. The top's slack then leaves out the paths inside the partitions.

Scan chain definition
---------------------

The chain definition lists every chain element by element in shift order, from the ``scan_in`` side. Flip-flop 1 is the one nearest ``scan_in``, so it receives the first bit shifted in and holds the last bit of a load. The partition's file lists its four segments. The top's file lists its 16 chains and its 32 segments. Chain i runs through top segment i from ``scan_in[i]`` to its partition's ``scan_in`` pin, through the partition's segment, and through top segment 16 + i from the partition's ``scan_out`` pin to ``scan_out[i]``. The flattened file lists each of the 16 chains whole, with the partition's cells named through their instance, for example ``u_partition2/u_bist/address[3]$_DFF_PN0_``.

=============================================================================  ==========================================================
Line                                                                           Meaning
=============================================================================  ==========================================================
``design mtc_top``                                                             Level of the file
``scan_enable scan_en high``                                                   Shift enable port and its active level
``test_mode scan_mode high``                                                   Test mode port and its active level
``chain 5 scan_in scan_in[5] scan_out scan_out[5] length 876``                 A chain of the top, its ports, its length in flip-flops
``through segment 5, u_partition1 segment 1 and segment 21``                   and the three segments that it runs through
``segment 5 scan_in scan_in[5] scan_out u_partition1/scan_in[1]``              Start of a segment (a chain in the flattened file),
``length 109 inversion none``                                                  with its ends, length and data inversion
``flops 1-55 cfg_clk rise``                                                    Flip-flops 1 to 55 take data on the rising edge of ``cfg_clk``
``lockup after 55 scan_lockup_5_1 cfg_clk fall``                               Lockup latch between flip-flops 55 and 56
``flop 1 NAME CELL CLOCK EDGE``                                                One flip-flop, its instance, cell, clock and edge
``lockup NAME CELL CLOCK EDGE``                                                One lockup latch, in its place between the flip-flops
``end``                                                                        End of the segment or chain
=============================================================================  ==========================================================

The chain and segment lines are folded in the table and stand on one line in the file, and the element lines are indented by two spaces. The example lines come from the placed top of the corridor run (``runs/2026-12-21-scan-wire-top-corridors.rst``), and the counts of a build are those of its own file. A return segment starts at a partition pin, for example ``segment 21 scan_in u_partition1/scan_out[1] scan_out scan_out[5]``, and its first flip-flop takes the data that the partition's closing lockup latch holds. The clock is the block's clock port that reaches the cell, through the partition's ``core_clk`` pin for a partition cell. A flip-flop's edge is the one on which it takes data. A lockup latch is transparent while its clock is low, so its edge is ``fall``: it opens on the falling edge and holds its data through the high phase. ``inversion none`` means that the data reaches the end of the segment or chain as it entered. Names are the instance names of the hand-off netlist, in which they are escaped identifiers, because they hold slashes and brackets.

How the views are checked
-------------------------

``make handoff`` runs every check below and lists both folders even when one fails. It ends with ``handoff: PASS`` only when all of them pass.

Constraints as written
    Each mode and corner is written in an OpenROAD session of its own, which must print nothing. A warning of an object that the constraints name but the database lacks would otherwise pass unseen, because the writer leaves that object out.

Constraints read back
    ``scripts/check_handoff_sdc`` reads each mode at the slow and fast corners in a fresh OpenSTA session with nothing but the level's hand-off netlist and SPEF, the kit's Liberty from ``$PDK_ROOT`` and, at the top, the partition's hand-off Liberty. A session fails on any line printed while it reads the views and constraints, which includes every object that does not match, and on any item that ``check_setup`` lists: unconstrained endpoints, unclocked registers, combinational loops, several clocks on one register and generated clocks that do not reach their master. Ports without a delay are not listed, because the asynchronous resets are bounded by ``set_max_delay`` alone. A data port without a delay still shows as unconstrained endpoints. A file also fails when it differs from the constraints that sign-off read at the same mode and corner, which sign-off keeps in ``timing/MODE/CORNER/effective.sdc``, and a missing file or a session that does not finish fails too.

Slack beside sign-off
    For each session the check prints the worst setup and hold slack over the path groups other than ``asynchronous`` (recovery and removal), beside the same figure from sign-off's ``setup.rpt`` and ``hold.rpt``.

Pins clear of the blockage
    ``scripts/check_lef_pins`` reads each level's hand-off LEF back with OpenROAD's LEF reader after the kit's technology LEF. It fails when a pin shape overlaps a blockage on its own layer or comes closer to one than the spacing above, when the LEF holds no pin or no blockage, and when the reader stops or warns. It lists the blockage of each layer with its share of the block.

Antenna areas of the pins
    ``scripts/lef_antenna`` without ``--out`` sums the areas again from the level's final database and the cell LEF and compares them with every pin of the hand-off LEF, to 0.0001 um2. It fails when a pin of the database is missing from the LEF, when an area differs or is missing, when a pin carries an area that its net does not have, when a cell pin on a pin's net has no entry in the cell LEF, and when OpenROAD stops. ``scripts/check_lef_pins`` reads the same LEF with OpenROAD's reader and fails on any warning, which covers the syntax of the antenna lines.

Clock tree paths of the top
    ``scripts/clock_tree`` measures the flat clock tree again on the sign-off outputs, at the slow, typical and fast corners, and prints each clock's earliest and latest arrival at its sinks without the derate. ``scripts/check_clock_tree_path`` compares the ``core_clk`` paths of the top's three Liberty views with these figures, minimum and maximum, rising and falling. It fails a path that differs by more than 0.05 ns, a path that one side has and the other lacks, and a missing view or figure. The tolerance covers the library revision: the flow writes the views with the platform's Liberty, revision 0.1.3, and ``scripts/clock_tree`` reads the kit's 0.1.4, which moves the figures by up to 0.03 ns on the same netlists and wires (``runs/2026-12-22-top-view-clock-paths.rst``). The insertion and skew limits of ``scripts/clock_tree`` are judged by ``make signoff``, not here.

Scan chains
    ``scripts/scan_chain_definition`` reads the flow's ``scan_chains.txt`` of both levels and follows every segment through the hand-off netlists. Each element's scan input must be driven, through buffers and inverters only, from the element before it, the first from the segment's ``scan_in`` (a port, or a partition's ``scan_out`` pin for a return segment) and the segment's ``scan_out`` from the last. Each clock pin is followed back through buffers, inverters and clock gates to a clock port, which gives the clock and edge, and the clock must be the one that the chain file names. The counts must agree with the headings, and each chain's stated length must equal the flip-flops of its top segments and its partition segment. A return segment must start at the ``scan_out`` pin that ends the chain's partition segment and end at the chain's ``scan_out`` port. The definition is written only when all of this holds.

The flow and sign-off read the standard-cell Liberty of the flow's platform, revision 0.1.3, while ``$PDK_ROOT`` holds revision 0.1.4, whose tables differ. The check reads the kit's, so its slack differs from sign-off's by the library revision. To compare on the flow's library, run the check by hand with ``--stdcell-dir $FLOW_HOME/platforms/ihp-sg13g2/lib``, so that it reads the same Liberty as sign-off. No run with that option is recorded.

``make handoff-cases`` shows each check fail on a broken input, using the hand-off that ``make handoff`` wrote. ``tests/cases/handoff/partition_func_broken.sdc`` misspells a port, names a clock that does not exist and leaves the other ports without delays. ``scan_chain_length.awk`` states one chain a flip-flop shorter than its segments, ``scan_order_swapped.awk`` lists two flip-flops of a top segment in the wrong order, and ``scan_return_swapped.awk`` does the same in a return segment. ``lef_blockage_over_pins.awk`` lays a rectangle over the whole block on every blocked layer of each level's LEF again, as release 1.0 wrote it. ``lef_gate_area_dropped.awk`` drops the first ``ANTENNAGATEAREA`` line of each level's hand-off LEF, which ``scripts/lef_antenna`` must fail. ``top_clock_tree_path_partitions_left_out.awk`` takes the partition view's own clock tree paths off the top's slow ``core_clk`` paths, so that they leave the partitions' tree out as release 1.1's views did, and the clock tree path check must fail the slow view and pass the other two. ``make lef-pins`` runs the LEF check on the flow's own LEFs and on that case without a hand-off or a sign-off output, so you can run it right after ``make top-abstract``.
