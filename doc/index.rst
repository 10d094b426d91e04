Documents
=========

The documents of the multi-tau correlator block are listed below by title.

================== ============================================================================
Title              Content
================== ============================================================================
Specification      The design, its units, pipeline, memories, clocks, test and derived budgets
Interface          Ports, registers, result stream, resets and TAP, written to verify from
Floorplan          Placement of partitions, macros and pins, the power grid and the clock tree
Constraints        Timing constraints by mode, clock and interface
Test               Scan chains, lockup latches, the chain definition, memory BIST, the unit
                   testbenches and the bench's mutant scores
Project checks     The scripts that cover the targets that sign-off does not measure
Design review      Faults found in the plan, each with its fix and covering run
Integration notes  What you need to place release 1.1 in the chip: the views, pins, clocks,
                   port budgets, supply taps and IR-drop shares, reset and start-up,
                   throughput and the readout stall, BIST through the TAP, scan, antenna
                   protection, the measured figures, the open items and a place for release 1.2
Hand-off views     The files that ``make handoff`` writes for each level, where each comes
                   from, the constraints by mode and corner, the scan chain definition and the
                   checks that the views must pass
================== ============================================================================
