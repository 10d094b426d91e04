Constraints
===========

The block is timed in one set of constraints per level and mode. Each level has its own folder, ``constraints/mtc_top`` and ``constraints/mtc_partition``. There, ``func.sdc`` holds the whole constraint set of the level, and each other mode's file (``shift.sdc``, ``capture.sdc``, ``bist.sdc`` and, at the top, ``tap.sdc``) names its mode and reads ``func.sdc``. The flow reads ``func.sdc`` alone, and sign-off reads every mode's file from the repository root. Inside ``func.sdc`` the constraints are arranged by clock and then by interface.

Clocks and modes
----------------

Every clock has 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty, and every cell and net is derated by 5% early and late. The test controls are held by case analysis in each mode.

=========== ============ =========== ======= ============= =========== ==========
Mode        ``core_clk`` ``cfg_clk`` ``tck`` ``scan_mode`` ``scan_en`` Levels
=========== ============ =========== ======= ============= =========== ==========
``func``    7.30         20          50      0             0           both
``shift``   40           40          50      1             1           both
``capture`` 7.30         20          50      1             0           both
``bist``    7.30         20          50      0             0           both
``tap``     7.30         20          50      0             0           top
=========== ============ =========== ======= ============= =========== ==========

Periods are in ns. The partition has ``core_clk`` only. ``bist`` and ``tap`` time the same paths as ``func``. The memories' BIST pins carry no timing condition of their own, so no case analysis selects them.

Port budgets
------------

A budget is the share of the period that lies outside the block. It counts from the mean clock arrival at the block's registers, which the SDC takes from ``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``. Before the clock tree is built this is the ideal clock, and after it a reference pin at the register nearest the mean. The insertion delay therefore never uses up a budget. Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF, clocks included. The minimum delay of every budget is 0.

Top level
~~~~~~~~~

=================== =============================================== ========== ============= =========
Interface           Ports                                           Clock      Other modes   ``shift``
=================== =============================================== ========== ============= =========
Events              ``evN_valid``, ``evN_data``, ``evN_ready``      core_clk   2.6           10
Result stream       ``res_tready``, ``res_tvalid``, ``res_tdata``,  core_clk   3.6           10
                    ``res_tlast``
Register port       ``reg_*``                                       cfg_clk    9.0           10
TAP                 ``tms``, ``tdi``, ``tdo``                       tck        20            20
Scan                ``scan_in``, ``scan_out``                       core_clk   see below     10
=================== =============================================== ========== ============= =========

Budgets are in ns and apply to inputs and outputs alike. ``tdo`` changes on the falling edge of ``tck`` and the tester samples it on the next rising edge, so its 20 ns leave 5 ns inside the block. In shift every port carries the tester's 10 ns, except the TAP, which keeps its 20 ns in every mode. Outside shift the tester holds ``scan_in`` still, which case analysis states, and nothing samples ``scan_out``. Each ``scan_out`` is then held to one period from the falling edge on which the chain's last lockup latch opens, less 1 ns at the pin, so that it stays constrained without asking the flow for repair.

Partition
~~~~~~~~~

Every partition port is driven or captured by a register of the top's strip (the event bus stages, the control stages and the reduction stages), up to 1.38 mm away when the partition is placed. The budget of a partition port is the time that the top needs for that run, with margin, plus the skew allowed between the levels.

The run was timed by ``constraints/wire_delay.tcl`` (``sta -no_splash -exit constraints/wire_delay.tcl``). It places ``sg13g2_buf_8`` every 300 um between two ``sg13g2_dfrbpq_1`` and times the path at the slow corner with 5% derates. The wire takes the platform's mean signal resistance and capacitance (2.07 ohm/um and 0.173 fF/um), raised 11% for the maximum-RC extraction. The figures are estimates. On the routed levels, ``scripts/flat_timing`` times the paths across the partition boundary in full and passes in every mode and corner (Project checks, section Latest results).

======== ========== ============ ======== ========
Length   Repeaters  Clock-to-Q   Wire     Setup
======== ========== ============ ======== ========
1.38 mm  4          0.511        0.853    0.216
4.30 mm  13         0.536        2.596    0.219
======== ========== ============ ======== ========

Times are in ns. The top's share is its estimated delay times 1.5, because repeaters do not sit at the optimum and the route bends round the channels, plus 0.6 ns, the skew allowed between the partitions and the top. Each figure is rounded up to 0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Ports
     - Top's share
     - Budget
     - Left in the partition
   * - Inputs: ``ev_*``, ``cfg_*``, ``dump_*``, ``bist_*``, ``core_rst_n``
     - (0.511 + 0.853) x 1.5 + 0.6 = 2.65
     - 2.7
     - 7.30 - 0.22 - 2.7 = 4.38
   * - Outputs: ``ev_credit``, ``dump_ready``, ``res_*``, ``bist_*``
     - (0.853 + 0.216) x 1.5 + 0.6 = 2.20
     - 2.3
     - 7.30 - 0.22 - 2.3 = 4.78
   * - ``scan_in``
     - As the inputs, from the falling edge
     - 2.7
     - 3.65 - 0.22 - 2.7 = 0.73
   * - ``scan_out`` in shift
     - 10 + 2.596 x 1.5 + 0.6 = 14.49
     - 14.5
     - 40 - 0.22 - 14.5 = 25.28
   * - ``scan_out`` in the other modes
     - 2.596 x 1.5 + 0.6 + 1.0 = 5.49, from the falling edge
     - 5.5
     - 7.30 - 0.22 - 5.5 = 1.58

The partition budgets are the same in every mode, apart from ``scan_out``. The top's lockup latch at the end of each top segment opens on the falling edge, so ``scan_in`` counts from that edge and leaves only 0.73 ns for the partition's input buffer and the set-up of the segment's first flip-flop. The flow must therefore start each segment at the flip-flop nearest its ``scan_in`` pin. Each ``scan_out`` leaves through the partition's own lockup latch into the first flip-flop of the top's return segment (Test, section Scan chains). The ``scan_out`` budgets were derived for a run on to the top's ``scan_out`` pin on the west edge, up to 4.3 mm away, with the tester's 10 ns in shift and the 1 ns that the top keeps at its pin in the other modes. They still hold, because the return segment's first flip-flop takes less of the period than that run and the top's timing checks the hop to it. The segment's last latch must still stand by its pin.

``core_rst_n`` is timed like a bus input. The partition has no reset synchronizer of its own, and the top releases the reset from its synchronizer on ``core_clk``. The release must therefore meet recovery and removal at every register of the partition. The sign-off configuration holds these budgets under ``[[timing.port]]``.

Exceptions
----------

Every exception stands in ``func.sdc`` with its reason just above it. No path inside one clock is false or multicycle.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``scan_mode`` and ``scan_en``
     - all
     - The tester or the top holds them at the mode's value.
   * - Case analysis 0 on ``scan_in`` (top)
     - not shift
     - The tester holds the chain inputs still.
   * - Case analysis 1 on ``core_rst_n`` (top)
     - shift, capture
     - The tester holds ``core_rst_n`` high, because with ``scan_mode`` high the reset bypass passes the port straight to every core reset pin, and a low level would clear the chains. Without the case analysis the partitions' reset pins are endpoints that no clock reaches.
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from each reset pin (top)
     - all
     - Each reset is asserted at any time and released through a synchronizer. The bound is one period of the clock that it resets: 7.30 ns for ``core_rst_n``, 20 ns for ``cfg_rst_n`` and 50 ns for ``trst_n``.
   * - The same pair between ``tck`` and ``core_clk``, both ways
     - all
     - The BIST start and done flags cross through two-flop synchronizers, and the results that they qualify are static. The bound is 7.30 ns into the core and 50 ns into the TAP.
   * - The same pair between ``cfg_clk`` and ``core_clk``, both ways
     - not shift
     - Register accesses and commits cross by a four-phase handshake that holds address and data stable. The bound is 7.30 ns into the core and 20 ns into the register port.
   * - ``set_false_path -hold`` from ``cfg_clk`` to the D pins of ``core_clk`` registers and the enable pins of ``core_clk`` clock gates
     - shift
     - Both clocks share the tester's waveform, so scan data between them keeps its checks, through lockup latches. The functional crossings end on D pins, which ``scan_en`` deselects, and on clock-gate enables, which ``scan_en`` overrides.

The bound of a crossing is one period of the receiving clock, so data that the handshake holds settles before the synchronized control that qualifies it is seen. In shift no exception is needed from ``core_clk`` to ``cfg_clk``, because the ``cfg_clk`` tree is the shorter of the two and hold from the core's registers is met without one. The crossing schemes themselves (synchronizer, qualified data and reset) are listed under ``[[crossing]]`` in ``signoff/mtc_top.toml``. In ``shift`` and ``capture`` the reset synchronizers pass their pins straight through, so ``cfg_rst_n`` and ``trst_n`` are listed there with the scheme ``other``. ``core_rst_n`` is held high by case analysis in those modes and reaches no register there, so it is not listed.

Checks in CI
------------

``.ci/run`` installs the system packages it uses and runs ``make ci``. The targets are defined in ``mk/checks.mk`` and run three at a time, and each prints the time it took, except the three bad cases.

======================== ==================================================================== ========================================
Target                   Runs                                                                 Passes when
======================== ==================================================================== ========================================
``ci-signoff-partition`` ``signoff run signoff/mtc_partition.toml --only`` with the checks     The verdict is not FAIL
                         of ``SIGNOFF_CHECKS``, ``lock,design,bench,mutants,coverage``
``ci-signoff-top``       The same on ``signoff/mtc_top.toml``                                 The verdict is not FAIL
``ci-latency``           ``tests/latency/run.sh``                                             It exits 0
``ci-bench-mutants``     ``tests/bench/run.sh``: the top-level bench on the copies of the      Each copy fails its run with an
                         RTL mutated by the patches that ``tests/bench/mutants.txt`` lists     ``ERROR`` line holding its message
``ci-model``             ``python3 model/test_mtc_model.py``                                  It exits 0
``ci-place``             ``make partition-gpl``: the partition to global placement and the    The flow stops on no check
                         flow's placement checks
``ci-early-partition``   ``signoff run signoff/mtc_partition.toml --early`` on the            The verdict is not FAIL
                         globally placed database
``ci-early-top``         ``signoff run signoff/mtc_top.toml --early`` on the top's            The verdict is not FAIL
                         synthesized netlist
``ci-floorplan``         ``scripts/check_floorplan`` on the globally placed partition         Every item passes or is pending
``ci-floorplan-case``    The same on a copy with ``u_history1`` turned to R0, written by      The check fails on orientation
                         ``tests/cases/floorplan_rotated_macro.tcl``
``ci-unit``              ``make unit``: the unit testbenches of ``mtc_history`` and           Every seed passes on the RTL, and each
                         ``mtc_scatter_add`` in ``tests/unit``, with the kit's memory         mutated copy fails every seed
                         models, on the RTL and on copies mutated by the patches there
``ci-scan``              ``scripts/check_scan`` on the globally placed partition with its     Every item passes
                         chain definition
``ci-scan-case``         The same on a copy whose ``scan_out[1]`` skips its lockup latch,     The check fails on lockups
                         written by ``tests/cases/scan/missing_lockup.tcl``
``ci-reset-x``           ``scripts/check_reset_x``, the four-state run of the RTL in          No control output is unknown
                         Icarus
``ci-reset-x-case``      The same with ``core_rst_n`` left floating                           The check fails
                         (``tests/cases/scan/reset_x_core_undriven.args``)
``ci-sram-models``       ``tb/check_sram_models.sh``: the same random traffic through the     The outputs are equal in every cycle,
                         kit's memory models and the bench's own, then through the bench's    and the stuck cells change them
                         own with two stuck cells
======================== ==================================================================== ========================================

The flow's placement checks fail on an unconstrained endpoint, a constraint that matches nothing, a misplaced macro and an unconnected supply. Run one at a time from a fresh clone with an empty ``HOME``, the checks took 443 s, of which the partition's flow to global placement took 181 s, the two early runs 51 s and 78 s, and the two bench runs 39 s and 34 s. Three at a time, the flow and the partition's early run set the pace. Those figures were taken at commit fd68dca, when CI held eight steps, before ``ci-scan``, ``ci-scan-case``, ``ci-reset-x``, ``ci-reset-x-case``, ``ci-sram-models`` and ``ci-unit`` joined it and before mutants and coverage joined the bench checks. ``SIGNOFF_CHECKS`` in ``mk/checks.mk`` now runs ``lock,design,bench,mutants,coverage`` at both levels. Measured alone with four cores at commit 400af8c, the mutants took 262 s at the partition and 467 s at the top, coverage 49 s and 52 s, and the bench 84 s and 47 s. The top's sign-off job therefore takes about 10 minutes, which fits beside the flow within 20 minutes. The whole of ``make ci`` has not been timed again.

Floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan PLACED.odb`` reads the placed partition and the flow settings and prints one line for each item. It ends with ``N passed, N failed`` and exits non-zero on any failure. An item listed in ``signoff/pending`` as ``check_floorplan/ITEM`` prints as OPEN and does not fail, and a listed item that passes fails, so that its row is removed.

================= ====================================================================================
Item              Holds
================= ====================================================================================
``outline``       The die is 1.5 wide by 1 high, within 1%.
``utilization``   Cells and macros cover 47% to 54% of the core. The core is sized for 54% on the final
                  database with up to 1.15 times the synthesized area, and the clock tree, repair and
                  hold cells are still to come, so 54 / 1.15 = 47% is the least that a placed design
                  can show.
``orientation``   ``u_history0`` R0, ``u_history1`` MX, ``u_accum0`` R0 and ``u_accum1`` MX.
``column``        The four macros stand north to south in that order, within 1 um of the core's west edge.
``keep_out``      No row comes within 10 um of a macro, which leaves room for pin access and the macro
                  grid's vias.
``pins``          Every signal port is on the south edge.
``clock_pin``     ``core_clk`` is within 1 um of the middle of the south edge.
``signal_layers`` The partition's flow routes up to Metal5, and no port pin lies above it.
``supply_layers`` The supply straps use Metal5 and TopMetal1 and nothing above.
``scan``          Four segments run from ``scan_in[i]`` to ``scan_out[i]``, each closed by a lockup latch,
                  together holding every flip-flop, with lengths within 5% of each other.
``top_layers``    The top's flow routes up to TopMetal1, which leaves TopMetal2 to power.
================= ====================================================================================
