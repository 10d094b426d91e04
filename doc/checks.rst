Project checks
==============

The sign-off tool judges each level by itself: the partition with its own constraints, and the top with the partition as a Liberty view. Nine scripts cover the targets of the specification that it does not measure. They judge the block as a whole (flat timing, the clock tree across the levels, the timing of ``scan_en``, antennas across the partitions' edges, BIST on the routed netlist and the power of the two workloads) or a figure of one level that no sign-off check reports (hold buffers, scan wiring, final utilization).

Every script prints its progress, one ``PASS`` or ``FAIL`` line for each item, and a last line ``N passed, N failed``. It exits non-zero when an item fails and when it cannot run: a missing tool, file or result line, a tool that stops with an error, or a time-out. Scratch files go to ``build/checks/``.

Running the checks
------------------

``make signoff`` runs all nine. ``bist_gatesim``, ``check_utilization``, ``check_hold_buffers``, ``check_scan_wire`` and ``antenna_deck`` read only the routed databases and netlists, and they run beside the top's sign-off (``make signoff-checks-layout``). ``flat_timing``, ``clock_tree``, ``scan_enable_timing`` and ``ir_drop_workloads`` read both sign-off outputs, so they run after both sign-off runs (``make signoff-checks-flat``). You can also run every script by hand from the repository's root. The flat scripts take each level in one of three forms:

- the output folder of a sign-off run (``build/signoff/mtc_top``), which holds ``layout/final.v`` and an extracted SPEF for each corner under ``parasitics/``;
- a netlist with its SPEF beside it under the same name, such as the flow's ``6_final.v`` and ``6_final.spef``;
- a database, which the script exports itself. A routed database is extracted at the nominal corner with the platform's extraction rules, and any other database gets parasitics estimated from placement.

Use the sign-off folders for the final result, because only they carry separate parasitics for the slow and fast corners. The other two forms give one set for both corners, and the scripts say so in their output. The flow's ``6_final.v`` leaves out the antenna diodes that its ``6_final.spef`` names, so OpenSTA drops the parasitics of every net with a diode (84 nets of the routed partition) and ``flat_timing`` fails on them. Give the flow's ``6_final.odb`` instead, whose export keeps the diodes.

=====================================================================  ========================================================
Command                                                                Measures
=====================================================================  ========================================================
``scripts/flat_timing --top TOP --partition PARTITION``                Setup and hold of the flat block in every mode and corner
``scripts/clock_tree --top TOP --partition PARTITION``                 Clock insertion delay and skew across all levels
``scripts/scan_enable_timing --top TOP --partition PARTITION``         Setup and hold of ``scan_en`` at every scan-enable pin
``scripts/check_hold_buffers [--logs DIR] LEVEL.odb ...``              Hold buffer area of each level
``scripts/check_scan_wire [--estimate] [--details] LEVEL.odb ...``     Scan wiring of each level and of the flat block
``scripts/check_utilization PARTITION.odb``                            Utilization of the final partition
``scripts/antenna_deck TOP.gds``                                       Antenna ratios of the merged top, partitions included
``scripts/bist_gatesim --netlist TOP.v --partition-netlist PART.v``    Memory BIST on the gate-level netlists, with ``--sdf FILE`` also with delays
``scripts/ir_drop_workloads --top TOP --partition PARTITION``          Power of the sustained workload and of BIST
=====================================================================  ========================================================

``flat_timing`` and ``clock_tree`` run up to three OpenSTA sessions at once (``--jobs``), each on one thread and about 1 GB.

Flat timing
-----------

``scripts/flat_timing`` reads the top's netlist and the partition's netlist, links ``mtc_top`` and annotates the top's SPEF and the partition's SPEF under each of ``u_partition0`` to ``u_partition3``. It then reads the top's constraints of one mode with the clocks propagated and reports the worst slack and the total negative slack of setup and hold. Setup covers recovery and the clock gates' checks, and hold covers removal. Every mode (``func``, ``shift``, ``capture``, ``bist``, ``tap``) is timed at the slow and at the fast corner, one session each, with the kit's Liberty for the standard cells and the memories. An item fails on any negative slack, and also when a driven net with loads has no parasitics.

The top's SDC counts the port budgets from the mean clock arrival at the registers, and in a flat session that mean is taken over the partitions' registers too. Paths that stay inside a partition are timed again here with the top's constraints, which is what the partition sees in the block.

The worst paths of each session are written to ``build/checks/flat_timing/MODE_CORNER.rpt``.

Clock tree
----------

``scripts/clock_tree`` loads the same flat design in ``func`` mode and takes the late arrival of the rising ``core_clk`` edge at every register clock pin and every macro clock pin of the top and the four partitions. The arrival carries the constraints' 5% late derate at every pin.

========== =========================================================== ===========
Item       Measures                                                    Limit
========== =========================================================== ===========
insertion  Latest arrival at any register or macro clock pin, slow      5.1 ns
skew       Latest less earliest arrival over the register clock pins,  0.6 ns
           top and partitions together, slow
========== =========================================================== ===========

The typical and fast corners are reported with the same figures and are not judged. The macros' clock branch is tapped early on purpose, to ease the macros' hold and gain setup on their read paths, so each level's macro lead on its registers is printed and kept out of the skew. The skew over every register and macro pin is printed as well.

The same session also reports the register arrivals of ``cfg_clk`` and ``tck``, which are not judged. A register on the falling edge sees its clock half a period later, and no insertion delay comes near half of these periods, so an arrival of half a period or more is counted as a falling-edge one, from that edge. The session fails when either clock reaches no register on its rising edge.

Last, each session removes the derate and prints every clock's clock tree paths as a Liberty view gives them (``PATH`` lines): the earliest and the latest arrival at the register and memory clock pins, for the rising and the falling edge, positive where the sink sees the edge that left the clock pin and negative where it sees the opposite one. ``make handoff`` compares the top's views with these lines (Hand-off views, section How the views are checked).

A second session per corner reads the ``shift`` constraints and reports the worst hold slack of the paths into and out of each partition, which are the paths between the top's clock branch and the partitions' branches. These lines are for diagnosis, because ``flat_timing`` judges shift-mode hold on every path.

Scan enable timing
------------------

Every sign-off mode holds ``scan_en`` by case analysis, so no mode times its tree, and the flow times each level's part of it separately. ``scripts/scan_enable_timing`` times the whole tree, from the port through the top's tree and each partition's, in the same flat session as ``flat_timing``. It reads the ``shift`` constraints, frees ``scan_en`` and gives it the tester's budget of ``scan_in``: the tester changes it up to 10 ns after the clock (``--budget``), and it must settle at every scan-enable pin before the next rising edge of the shift clock, 40 ns later. This is the switch from shift to capture and back, with one shift period between the last shift edge and the first capture edge. Only paths from ``scan_en`` are judged, at the slow and the fast corner, one session each.

Each corner gives two items, setup and hold, and an item fails on a negative slack and when any ``SCE`` pin of the flat netlist, of a scan flip-flop or a clock gate, has no path from the port. The constraints drop hold from ``core_clk`` to ``tck``, so the TAP's clock gate has a setup path and no hold path, and the script counts it apart and says so. The setup line gives the latest arrival at an ``SCE`` pin, from the clock's edge and from the port. The worst paths go to ``build/checks/scan_enable_timing/CORNER.rpt``.

Hold buffers
------------

``scripts/check_hold_buffers`` adds up the area of the hold buffers of each level and divides it by the level's cell area, without macros, fill and decap. The limit is 10%. The resizer names each hold buffer ``holdN``, under the module path of the cell that it serves when the netlist keeps its hierarchy (``u_collector/hold7225``), and the script counts exactly those. With ``--logs``, the script also adds up the flow's ``RSZ-0032`` lines (``Inserted N hold buffers``) and fails when the logs report hold buffers but the database names none, so that a change of naming cannot pass unseen.

Scan wiring
-----------

``scripts/check_scan_wire`` sums the routed length of every signal net of a level and the part of it that serves test alone. The limit is 8% of the block's routed wire, and the block is the top with its four partitions in place. The judged figure is therefore the flat one: the top's scan wire plus four times the partition's, over the top's routed wire plus four times the partition's. Each level's own share is printed beside it as that level's part and is not judged, because where the level boundary falls decides how the wire divides (the top holds the chains' long runs and none of the partitions' functional wire). Give the databases of both levels, in any order. The check fails when either database is missing, cannot be read or lacks a section, and a partition's database alone fails because the block's figure cannot be formed. On release 1.0's routed databases it fails, with the flat figure at 9.28%.

The scan wire is printed in three parts:

================  ==============================================================================
Part              Nets
================  ==============================================================================
Chain wiring      Scan data from each ``scan_in`` port through the ``SCD`` pins, lockup latches,
                  partition pins and return segments to each ``scan_out`` port, with the lockup
                  latches' reset ties and their clock branches
Scan-enable tree  The ``scan_en`` port net and every buffer net below it
scan_mode tree    The ``scan_mode`` port net and every buffer or inverter net below it
================  ==============================================================================

A load serves test alone when it is a scan flip-flop's ``SCD`` or ``SCE``, any pin of a lockup latch (``scan_lockup_*``), a clock gate's ``SCE``, a partition's ``scan_in``, ``scan_en`` or ``scan_mode`` pin, or a ``scan_out`` port. On the two control trees a clock gate's ``GATE`` and a multiplexer select also serve test alone. Buffers, inverters and delay cells pass the question on to the nets that they drive, and antenna diodes are ignored.

A net whose loads all serve test counts with its whole routed length. A net that also feeds functional logic is shared, and only its scan branches count. Most shared nets are the flip-flops' ``Q`` nets, which carry the chain on to the next ``SCD``, and the clock nets that reach a lockup latch. The router writes every segment and via as a shape of its own, so the script rebuilds each shared net as a graph of shape ends, joins every pin to the ends that lie on its shapes, and walks the graph from the driver. A segment counts when only test pins lie beyond it. A shared net whose routed wire does not reach all its pins fails the level, because its branches cannot be measured.

In the top, ``scan_mode`` drives 14 pins with no buffer, and every one of them serves test alone:

============================================  =================================================
Pins                                          Role
============================================  =================================================
``scan_mode`` of ``u_partition0`` to ``3``    Partition port, with no load inside the partition
Two ``nand2`` inputs in each of               Select of the reset bypass multiplexer, one input
``u_core_reset``, ``u_cfg_reset`` and         directly and one through an inverter
``u_test_reset`` (with three inverters)
Four antenna diodes                           Ignored
============================================  =================================================

Synthesis builds each bypass multiplexer of ``mtc_reset_sync`` from three ``nand2`` cells. The script takes a ``nand2`` input on a control tree as a select when both first-stage cells feed only the output cell and their select inputs see the control in opposite polarities. Any other pin that the trees reach counts as functional, so its net is shared.

The check fails when it cannot classify a level: a level without a ``scan_en`` tree, a scan flip-flop whose ``SCE`` is not on it, a level without chain nets, or a database without routing. With ``--estimate`` the script takes every net's half-perimeter instead of its routed length, and the branches of shared nets from the growth of the rectilinear spanning tree of their pins, and marks the result as an estimate.

Use ``--details`` to see where the scan wire goes. It adds these lines for each level:

- every pin of the ``scan_mode`` tree with its class;
- the ``scan_en`` tree by buffer level, with its nets, their wire and their loads;
- one row per chain, from its ``scan_in`` port: flip-flops and lockup latches at the level, the wire from the port to the first cell (``in_mm``), the links up to the partition pin or the last latch (``links_mm``), the wire from the partition's ``scan_out`` pin through the return segment to its closing latch (``return_mm``, at the top), the wire into the ``scan_out`` port (``out_mm``), and the longest link;
- the ten longest links, with their routed wire and the distance between their pins.

A segment that does not lead from its ``scan_in`` port through one cell after another to its own ``scan_out`` port fails the level. The segments hold all the chain wiring but the lockup latches' reset ties and clock branches, and the script prints both sums.

Utilization
-----------

``scripts/check_utilization`` divides the area of the standard cells and macros of the final partition by its core area, leaving out fill and decap cells. It passes in the band of 52% to 56% round the 54% that the core is sized for. The placement check of ``scripts/check_floorplan`` takes 47% to 54% instead, because the clock tree, repair and hold cells are still to come on a placed database, so the final figure is judged here.

Antennas across the partitions' edges
-------------------------------------

Sign-off's antenna check reads each level's database, where a partition is an abstract without antenna data, so a net between the strip and a partition is never seen whole. Both levels put diodes on these nets (Integration, section Antenna protection at the partition ports), and ``scripts/antenna_deck`` checks the result on the top's merged GDS, in which every net is whole. It runs the kit's KLayout antenna deck (``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) in a copy written at run time with the changes that ``signoff help closing`` (section ihp-sg13g2) gives. The kit's deck takes a gate as protected when its net joins more than 0.16 um2 of contacted diffusion, an antenna diode or a driver, on any metal, so a driver that only a higher metal joins protects the gate while the lower metals are etched. The copy asks that for each metal, with the net as it stands up to that metal, counts the metal's ratio only where no such diffusion is joined yet, and does not use the higher limits of a protected gate. The script fails when an edit does not find its place in the kit's deck, when KLayout stops, writes no report or reads no gate, and when a reported item has no limit or ratio that it can read.

Each item is a gate shape over one rule's limit. The same guidance lets a ratio of up to 220 stand against the limit of 200 for this copy, so the check fails on any item over 1.1 times its limit and lists every item over the limit itself, one line for each gate with its worst ratio and rules. The deck takes about 11 minutes on the top. On the release 1.1 candidate's top the copy found one gate, the two fingers of a gate inside ``u_collector/u_buffer1/u_macro`` behind its pin ``B_DIN[21]``, at a cumulative ratio of 205.2 from Metal4 up (1.026 times the limit), and the kit's deck itself, run unchanged by hand on the same GDS, reported no item. The net has no diode, and the copy finds its driver, an ``sg13g2_buf_8``, joined only once Metal5 is in place. OpenROAD's check passes the net.

BIST on the netlist
-------------------

``scripts/bist_gatesim`` simulates ``mtc_top`` with its four partitions as gate-level netlists and runs the procedure of Test, section Memory BIST, through the TAP. The bench (``scripts/bist_gatesim_tb.sv``) takes these steps:

1. All three resets are held for 1 us and released. The bench waits 600 core cycles for the memory clear.
2. ``IDCODE`` is read.
3. ``BIST_CTRL`` is loaded and a 1 is shifted through Update-DR.
4. ``BIST_STATUS`` is read until its done bit is set, for at most 60,000 core cycles.
5. The done and pass bits and every macro's fail flag and first failing address are printed as read.

The script runs the bench three times and judges each run from what it printed:

==============  =========  ==============================================  ===================================================
Run             Simulator  Models                                          Passes when
==============  =========  ==============================================  ===================================================
``four-state``  Icarus     The kit's cell models, and the kit's memory     Pass bit set, every macro's fail flag and address 0
                           models with ``FUNCTIONAL`` defined
``two-state``   Verilator  Cell models written by Yosys from the typical   Pass bit set, every macro's fail flag and address 0
                           Liberty, and the bench's memory models
``faults``      Verilator  As ``two-state``, with the stuck cells of the   Pass bit clear, exactly the case's macros failed,
                           fault case                                      each at the case's address, every other macro 0
==============  =========  ==============================================  ===================================================

Every run must also read the ``IDCODE`` of ``--idcode`` (``0x24D54001`` by default, version 2) and see done within 50,000 core cycles. The count runs from the ``core_clk`` cycle of the Update-DR that starts the run to that of the Capture-DR that first shows done, so it includes up to one status scan (about 1,160 core cycles) after the run ends. The bench also prints how long ``bist_mode`` is high at ``u_partition0``, which is the controller's own run.

Two simulators are used because neither does both jobs. Icarus is four-state, so an unknown that reaches the status shows as a failure, but it cannot compile the bench's memory models (``tb/mtc_tb_sram_sp.sv``, ``tb/mtc_tb_sram_tp.sv``), whose fault package keeps its stuck cells in a queue of structures. Those models are the only ones that hold stuck cells, and Verilator takes them. It is two-state, so every register starts from a random value (``--x-initial unique`` and ``+verilator+rand+reset+2``, with the seed of ``--seed``, 1 by default). In the Icarus run the cell models are copied without their timing checks and with 0.1 ns on every flip-flop and latch output, because the kit's models change ``Q`` in the same time step as their clock and a netlist's clock passes through tree buffers. In the Verilator runs the clock gate takes the behavioural model of ``tests/latency/sg13g2_slgcp_1.v``, because Liberty gives it no function.

These three runs are at zero delay, and ``make signoff`` runs them. Timing of the BIST paths is judged by sign-off and by ``flat_timing`` in the ``bist`` mode at both corners, on the extracted parasitics.

With ``--sdf FILE`` a fourth run, ``sdf``, repeats the ``four-state`` run in Icarus with the delays of an SDF file and passes on the same items. ``make bist-sdf`` writes that file at the slow corner from both levels' sign-off netlists and extractions (``scripts/write_bist_sdf.tcl``, in the flat session of ``flat_timing``) and runs it on those netlists, because the SDF names the antenna diodes that only sign-off's netlists hold. Icarus needs the input prepared, and the script does so in copies:

- every escaped dot of an instance name is spelt ``%``, because Icarus splits a name at it;
- the read-data bits of each macro share one IOPATH with the largest delay of their bits and edges, because Icarus gives a bus one delay;
- timing checks, wires to antenna diodes and wires to single bits of a partition's bus ports are left out, and counted, because Icarus applies no timing check, the diode model has no net behind its pin, and Icarus cannot insert a delay there;
- conditional IOPATHs are skipped by Icarus, and each such arc takes the cell's unconditional IOPATH.

Every instance with a timing arc must have an entry, and the SDF may name no other. Any error of the annotation fails the run, and the simulation is stopped as soon as the annotation ends. Icarus checks no setup or hold time, so a timing fault would show only as wrong data in the status. The run took 31 minutes on one thread, of which the annotation took 15 (``runs/2026-12-21-bist-sdf.rst``).

A fault case (by default ``tests/cases/bist/stuck_cells.txt``) has two kinds of line. A ``fault`` line is one entry of ``+memory_fault``, as the Top-level testbench section Memory models gives it (``u_partition2.u_history1:77:45:1``). An ``expect`` line gives a macro number of ``BIST_STATUS`` and the first failing address that it must report (``expect 9 77``). The item ``faults injected`` passes when each fault line was taken by exactly one memory model. A single stuck cell is found in the first pass at its own address, whatever its bit and value, because the solid background writes and reads both values there.

=============================  ===================================================================
Option                         Effect
=============================  ===================================================================
``--faults CASE``              Takes the stuck cells and the expected macros from ``CASE``
``--only RUN``                 Runs only ``four-state``, ``sdf``, ``two-state`` or ``faults``
``--sdf FILE``                  Adds the ``sdf`` run with the delays of ``FILE``
``--seed N``                   Seed of the random start of the Verilator runs
``--rtl``                      Runs the same bench on the RTL instead of the netlists
``--design DESIGN.json``       Takes the RTL of ``--rtl`` and the bench's memory models from
                               ``DESIGN.json`` and its bench folder instead of
                               ``designs/mtc_top.json`` and ``tb/``
``--idcode HEX``               Expects ``HEX`` from ``IDCODE`` instead of ``0x24d54001``
=============================  ===================================================================

The Verilator build uses ``JOBS`` threads (4 by default), and the output goes to ``build/checks/bist_gatesim/`` unless ``OUT`` is set. A whole run takes about 9 minutes, of which the Icarus run takes about 5.5 and the Verilator build about 3.5. Each Verilator run takes about 1 s.

Power of the two workloads
--------------------------

The static IR drop is judged by the sign-off tool at the power of its ``[power]`` run, and the specification asks for the heavier of the sustained workload and the all-macro BIST run. ``scripts/ir_drop_workloads`` measures both and checks that each sign-off configuration names the heavier run.

The script builds the bench of ``designs/mtc_top.json`` (or of the description given with ``--design``) with Verilator on the gate-level netlists, with the memory fault package from the bench's own folder. The cell models are written by Yosys from the typical Liberty, and the clock gate takes the model of the latency bench. A window module around the bench stops the run at the start or at the end of its window:

- ``+test=workload``: 6,000 core cycles from the 200th cycle after the first accepted event, which hold four of the run's five accumulation periods with their readouts;
- ``+test=bist``: from the rise of ``bist_mode`` at ``u_partition0`` to its fall.

Verilator's SAIF covers a whole run, so each test is run twice, and ``scripts/saif_activity.py`` takes the window's activity as the difference of the two files, as a toggle density and a duty cycle for every cell pin. It fails when the two runs do not agree up to the start of the window. OpenSTA then sets that activity on the flat netlist (``set_power_activity``, because its SAIF reader takes no ``/`` inside a name, which the netlists' flat names hold) at the typical corner, with the ``func`` constraints, and reports the power of the whole block and of each level. The item of each configuration given with ``--config`` (by default ``signoff/mtc_top.toml`` and ``signoff/mtc_partition.toml``) passes when its ``[power] workload`` names ``test=`` of the heavier run.

The power is an estimate: it is taken at the typical corner, on the parasitics of the chosen input, and without glitches.

Checks of ECO 1
---------------

ECO 1 was judged on its patched top and release 1.1's partition by ``make eco1-signoff-checks-layout`` and ``make eco1-signoff-checks-flat`` (``mk/eco_checks.mk``), which run at commit 28bda3e. They are not part of the build now, because the packet header is part of the RTL and the next layout is a new run of both levels (``runs/2026-12-22-eco1-checks.rst`` and ``runs/2026-12-22-eco1-layout.rst``).

Failure cases
-------------

Each script has a bad input in ``tests/cases/checks/`` that it must fail, and the BIST fault run has one in ``tests/cases/bist/``. The ``.tcl`` cases are OpenROAD scripts that read a database (``SOURCE_DB``) and write a faulty copy (``BAD_DB``, or ``BAD_NETLIST`` for the BIST case). ``antenna_long_wire.py`` is a KLayout Python script that writes its GDS (``$PYTHON_EXE tests/cases/checks/antenna_long_wire.py OUT.gds``).

================================  ===================================================================  ============================
Case                              Fault                                                                Fails
================================  ===================================================================  ============================
``hold_buffers_excess.tcl``       Adds unconnected ``holdN`` buffers until they take 11% of the cells  ``check_hold_buffers``
``scan_wire_shuffled.tcl``        Feeds every ``SCD`` from a flip-flop drawn at random                 ``check_scan_wire --estimate``
``scan_wire_enable_cut.tcl``      Takes the ``scan_en`` port off its net                               ``check_scan_wire``
``utilization_overfull.tcl``      Adds 40,000 um2 of placed buffers to the partition                   ``check_utilization``
``scan_enable_pin_cut.tcl``       Takes the first scan flip-flop's ``SCE`` of the partition off the    ``scan_enable_timing``
                                  ``scan_en`` tree
``clock_root_delay.tcl``          Puts four delay cells between the partition's clock port and its     ``clock_tree``,
                                  tree                                                                 ``flat_timing``
``antenna_long_wire.py``          A GDS with one ``sg13g2_inv_1`` from the kit's cell GDS and a        ``antenna_deck``
                                  Metal2 wire of 1,000 x 0.2 um on its input
``bist_stuck_data.tcl``           Ties bit 3 of ``u_history0``'s BIST write data low                   ``bist_gatesim``, macros
                                                                                                       0, 4, 8 and 12
``stuck_cells_wrong_macro.txt``   The stuck cells of ``stuck_cells.txt``, with the partition's macro   ``bist_gatesim --only faults
                                  expected as 8 instead of 9                                           --faults``, macros 8 and 9
``power_workload_other.toml``     A ``[power]`` table that names ``test=alternate``                    ``ir_drop_workloads``
================================  ===================================================================  ============================

Latest results
--------------

The latest run of every script is on the second layout of 2026-12-23, not released, where every script passed except ``check_scan_wire`` (8.08%); its figures are in ``runs/2026-12-23-layout-2.rst``, section Project checks. The table below gives the last release's. The scripts ran in release 1.1, ``make signoff --release`` from a clean clone of commit 6214846 (``runs/2026-12-22-release-1.1.rst``), on the final databases that it built and on both levels' sign-off output folders. Every script passed except ``check_scan_wire``, and every figure equals that of the release 1.1 candidate (``runs/2026-12-22-release-1.1-candidate.rst``). ``scan_enable_timing`` and ``antenna_deck`` were added after that commit and ran by hand on the release's outputs.

==================================  ==================================================================
Script                              Result
==================================  ==================================================================
``check_floorplan``                 Pass: every item
``check_scan`` (partition)          Pass: 4 segments of 654 flip-flops, each closed by a lockup latch
``check_scan`` (top)                Pass: 16 chains of 869 to 885 flip-flops (1.8% apart), 45 lockup
                                    latches
``scan_shift``                      Pass at both levels
``check_reset_x``                   Pass
``tests/latency/run.sh``            Pass: 14 cycles
``check_utilization``               Pass: 54.51% (band 52 to 56%)
``check_hold_buffers``              Pass: partition 384 delay cells, 1.81%; top 720, 2.82% (limit 10%)
``check_scan_wire``                 Fails: flat 480.9 of 5,936.4 mm, 8.10% (limit 8%). Parts, not
                                    judged: partition 7.01%, top 10.46%
``bist_gatesim``                    Pass: 10,506 core cycles from start to done in each run (limit
                                    50,000), and the fault run reports exactly the two stuck macros
``flat_timing``                     Pass: 10 of 10 sessions, setup 0.219 ns (slow), hold 0.052 ns
                                    (fast), TNS 0
``clock_tree``                      Pass: insertion 4.445 ns (limit 5.1), register skew 0.506 ns
                                    (limit 0.6) at the slow corner. Shift-mode hold into and out of
                                    each partition at least 0.505 ns (slow) and 0.214 ns (fast)
``ir_drop_workloads``               Pass, both configurations: BIST 219.0 mW, workload 139.6 mW
                                    (top 30.1 and 22.1, each partition 47.2 and 28.9 to 29.6;
                                    typical corner, estimate)
``scan_enable_timing``              Pass, 4 of 4: 14,191 scan-enable pins, latest 12.438 ns from the
                                    port (slow), setup slack 16.490 ns, hold 0.808 ns (slow) and
                                    0.262 ns (fast)
``antenna_deck``                    Pass: one gate at 205.2, 1.026 times the limit of 200, none over
                                    1.1 times; 736 s
==================================  ==================================================================

``make bist-sdf`` ran on the candidate's netlists, which are byte for byte the release's, and passed with 10,506 core cycles at the slow corner's delays (``runs/2026-12-22-release-1.1.rst``, section Gate-level BIST with delays).

Results of release 1.0
----------------------

The scripts below ran in release 1.0, a ``make signoff`` from a clean clone of commit 1c16ff9 (``runs/2026-12-21-release-1.0.rst``), on the final databases that it built and, for the flat scripts, on both levels' sign-off output folders (``build/signoff/mtc_partition`` and ``build/signoff/mtc_top``), with sign-off's extraction at each corner. Every script passed except ``check_scan_wire``. Every figure equals that of the closure runs in the work tree (``runs/2026-12-21-partition-clock.rst`` and ``runs/2026-12-21-top-closure.rst``).

==================================  ==================================================================
Script                              Result
==================================  ==================================================================
``check_floorplan``                 Pass: every item
``check_scan`` (partition)          Pass: 4 segments of 654 flip-flops, each closed by a lockup latch
``check_scan`` (top)                Pass: 16 chains of 877 or 878 flip-flops (0.1% apart)
``scan_shift``                      Pass at both levels: 4 chains of 654 and 16 chains of 877 to 878
``check_reset_x``                   Pass
``tests/latency/run.sh``            Pass: 14 cycles
``check_utilization``               Pass: 54.40% (band 52 to 56%)
``check_hold_buffers``              Pass: partition 410 delay cells, 1.94%; top 1,041, 4.04%
                                    (limit 10%)
``check_scan_wire``                 Fails: partition 8.22%, top 11.51%, flat 9.28% of routed wire
                                    (limit 8%), table below
``bist_gatesim``                    Pass: 10,506 core cycles from start to done in each of the three
                                    runs (limit 50,000). The fault run reports exactly macro 9 at
                                    address 77 and macro 17 at address 200. After the release, the
                                    ``sdf`` run (``make bist-sdf``) passed with 10,506 cycles at the
                                    slow corner's delays (``runs/2026-12-21-bist-sdf.rst``)
``flat_timing``                     Pass: 10 of 10 mode and corner sessions, table below
``clock_tree``                      Pass: insertion 4.586 ns (limit 5.1), register skew 0.482 ns
                                    (limit 0.6) at the slow corner
``ir_drop_workloads``               Pass, both configurations: BIST 216.7 mW, workload 136.9 mW
                                    (top 30.0 and 22.0, each partition 46.7 and 28.3 to 28.9;
                                    typical corner, estimate)
==================================  ==================================================================

Flat timing, in ns, with the partitions' netlists and extractions under ``u_partition0`` to ``u_partition3``. The ``capture``, ``bist`` and ``tap`` modes gave the figures of ``func``.

=========  ======  =========  =========  ========  ========
Mode       Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=========  ======  =========  =========  ========  ========
func       slow    0.289      0          0.207     0
func       fast    2.217      0          0.054     0
shift      slow    3.616      0          0.207     0
shift      fast    4.338      0          0.054     0
=========  ======  =========  =========  ========  ========

The clock reaches the registers at these times at the slow corner. The partitions' memories lead their registers by 0.613 ns and the top's by 0.564 ns, as the early taps intend. At the fast corner the register skew is 0.295 ns. Shift-mode hold into and out of each partition is met with at least 0.429 ns at the slow corner.

The slow clocks' arrivals were added after the release. ``scripts/clock_tree`` at commit bcbba4b, on the release's two sign-off output folders, gives ``cfg_clk`` 1.149 to 1.289 ns at slow and 0.487 to 0.549 ns at fast over its 442 registers, and ``tck`` 2.874 to 3.488 ns and 1.346 to 1.672 ns over its 198 rising-edge registers, with 3.763 ns and 1.669 ns from the falling edge at its one falling-edge register (``runs/2026-12-21-release-1.0.rst``, section After the release).

============  =========  ======  ======  ======
Level         Registers  Min     Mean    Max
============  =========  ======  ======  ======
top           3,157      4.104   4.246   4.367
u_partition0  2,620      4.253   4.386   4.586
u_partition3  2,620      4.215   4.347   4.548
============  =========  ======  ======  ======

Scan wiring of the final levels, in mm of routed wire. The flat row counts the top once and the partition four times.

=========  =======  ================  ==============  ======  ======
Level      Chain    Scan-enable tree  scan_mode tree  Routed  Share
=========  =======  ================  ==============  ======  ======
partition  39.4     43.1              0               1003.1  8.22%
top        154.6    61.1              4.6             1914.7  11.51%
flat       312.2    233.5             4.6             5927.3  9.28%
=========  =======  ================  ==============  ======  ======

At the top, most of the chain wiring runs between the scan ports on the west edge and the segments. From the ``scan_in`` ports to the first cells it takes 45.3 mm, and from the partitions' ``scan_out`` pins back to the ``scan_out`` ports 50.1 mm. Together that is 95.4 mm, or 5.0% of the top's routed wire, and it grows with the distance of each chain's partition from the west edge, from 0.9 mm for chain 0 to 11.4 mm for chain 15. The links within the 16 top segments take the other 59.2 mm; the longest are the hops from a closing lockup latch to the partition's ``scan_in`` pin (1,042 um in segment 5 and 841 um in segment 4). With the scan-enable tree at 3.19%, the port hops and the tree alone exceed the limit.

Every chain still has to reach its partition from the west edge and come back, but these runs can carry the top's own flip-flops. Since the corridor run (``runs/2026-12-21-scan-wire-top-corridors.rst``) they do, and the placed estimate of the top's chain wiring fell from 146.2 to 126.9 mm. The routed figure of that shape is not measured yet.

In the partition the scan-enable tree is the larger part (4.30%), and the chain branches of the ``Q`` nets add 3.55%. For 2,616 flip-flops spread over about 0.95 mm2 of logic, the usual estimate for evenly spread points (0.7 times the square root of count times area) gives about 35 mm for the shortest tour through them and about as much for the shortest tree. The chains and the enable tree take close to that now, so ordering alone is not expected to bring the partition to 8%; this is an estimate. Three trials of the chain order, judged at placement, gained at most 0.02 points (``runs/2026-12-21-top-closure.rst``). The longest partition link (1,056 um of wire for 330 um between its pins) runs around the macro column. This miss stands in ``signoff/pending``.

The earlier results, on the first routed partition and the top after its clock tree on placement parasitics, were setup -1.045 ns in the BIST comparators and shift hold -0.075 ns at ``scan_in[5]`` (flat timing), and 0.617 ns of skew. Both timing misses closed in the routed levels.

In the power comparison of the earlier run (routed partition, top after its clock tree), at the typical corner, the BIST window draws 101.9 mW in the macros against 25.2 mW in the workload window, and the clock tree takes 47 mW in both. Each partition draws 45.1 mW in the BIST window and 26.9 to 27.5 mW in the workload window, and the top 28.9 and 21.0 mW. The run took 20 min 52 s, of which the Verilator build took 10 min 49 s. An earlier run on the stock top tree gave 251 and 173 mW. Because the BIST run is the heavier, the sign-off configurations' ``[power] workload`` must name ``test=bist``, with a window on the BIST run itself, since the run also carries traffic before and after it.

Each failure case fails as listed, on these runs:

==================================  ======================================================================
Case                                Result
==================================  ======================================================================
``hold_buffers_excess.tcl``         Partition after the clock tree: 2,342 buffers, 11.00%
``scan_wire_shuffled.tcl``          Placed partition with release 1.0's placed top: flat 5,363.5 of
                                    9,525.5 mm, 56.31% (estimate)
``scan_wire_enable_cut.tcl``        Routed partition: 2,616 of 2,616 scan flip-flops take ``SCE`` from
                                    outside the ``scan_en`` tree
``utilization_overfull.tcl``        Partition after the clock tree: 58.44%
``clock_root_delay.tcl``            Stock top tree: ``clock_tree`` gives 9.21 ns insertion and 3.04 ns
                                    skew, against 6.79 and 0.78 ns without the fault. ``flat_timing``
                                    in ``func`` at the slow corner gives setup -3.139 ns and hold
                                    -2.245 ns, against -0.464 and -0.314 ns
``scan_enable_pin_cut.tcl``         Release 1.1 candidate's routed partition, with the candidate's top:
                                    the cut pin has no path from ``scan_en`` in each of the four
                                    partitions, so all four items fail
``--budget 30``                     ``scan_enable_timing`` on the candidate's sign-off outputs with the
                                    tester's budget at 30 ns: setup at the slow corner fails at
                                    -3.510 ns
``antenna_long_wire.py``            The inverter's two gate fingers at a ratio of 827.6, 4.138 times the
                                    limit of every cumulative rule from Metal2 up
``bist_stuck_data.tcl``             Pass bit 0, macros 0, 4, 8 and 12 failed at address 0, in each of the
                                    three runs
``stuck_cells_wrong_macro.txt``     Macro 8 reported clear and macro 9 failed at address 77, so both
                                    items fail
``power_workload_other.toml``       Fails beside both sign-off configurations in the run above
==================================  ======================================================================
