Gate-level BIST with stuck cells
================================

``scripts/bist_gatesim`` ran the memory BIST through the TAP on copies of the flow's final netlists: the partition after its ECO and the rebuilt top (RTL at dfcbcb5), with the partition's netlist placed four times. Before this change the script made one Icarus run with the kit's memory models, which cannot hold a stuck cell, so a fault in a memory had never been seen in ``BIST_STATUS`` at gate level. The script now makes three runs on one bench (``scripts/bist_gatesim_tb.sv``), judges each from the status that the bench read, and adds a fault run that passes only when exactly the injected macros fail, each at its own address.

The bench's memory models hold stuck cells, but Icarus 13.0 cannot compile them::

   tb/mtc_tb_memory_fault_pkg.sv:6: sorry: Unpacked structs not supported.
   Sorry: Queue of type `11netstruct_t` is not yet supported.

The two runs on those models are therefore built with Verilator 5.046, with cell models written by Yosys from the typical Liberty. The four-state run stays in Icarus with the kit's models.

Results
-------

``OUT=build/s3_bist/netlist scripts/bist_gatesim --netlist mtc_top_6_final.v --partition-netlist mtc_partition_6_final.v`` on 4 threads, 8 min 47 s in all:

.. code-block:: text

   bist_gatesim: four-state simulated in 325 s
   PASS four-state cycles: 10506 core cycles from start to done (limit 50000), bist_mode high for 10247 cycles
   PASS four-state macros: all 18 fail flags and addresses clear
   bist_gatesim: built in 198 s
   faults: memory model: bist_gatesim_tb.dut.u_collector/u_buffer1/u_macro stuck at 0 at address 200 bit 6
   faults: memory model: bist_gatesim_tb.dut.u_partition2.u_history1/u_macro stuck at 1 at address 77 bit 45
   faults: RESULT macro 9 fail 1 address 77
   faults: RESULT macro 17 fail 1 address 200
   PASS faults injected: 2 stuck cells from tests/cases/bist/stuck_cells.txt, one model each
   PASS faults macros: only the expected macros failed: 9 at address 77, 17 at address 200
   13 passed, 0 failed

============  ===========  ================  =====================  ==================================
Run           Models       Start to done     ``bist_mode`` high     Status
============  ===========  ================  =====================  ==================================
Before        Kit's        10,506 cycles     not measured           Pass, no fault run
four-state    Kit's        10,506 cycles     10,247 cycles          Pass, all 18 macros clear
two-state     Bench's      10,506 cycles     10,247 cycles          Pass, all 18 macros clear
faults        Bench's      10,506 cycles     10,247 cycles          Fail as expected: macro 9 at 77,
                                                                    macro 17 at 200, 16 macros clear
============  ===========  ================  =====================  ==================================

The limit is 50,000 cycles. The start-to-done count includes up to one status scan of about 1,160 cycles, and the run itself is the 10,247 cycles of ``bist_mode`` at ``u_partition0``. ``--rtl`` gave the same counts and verdicts in 81 s. The fault run gave the same status with the seeds 2 to 5, and the bench's memory models, which check that the enables are low on each side of a ``BIST_EN`` change, printed no error in any run.

The check was seen to fail on these inputs:

====================================  ======================================================================
Input                                 Result
====================================  ======================================================================
``stuck_cells_wrong_macro.txt``       4 passed, 2 failed: ``FAIL faults macro 8: fail flag 0, first failing
                                      address 0; expected 1, 77`` and the same for macro 9
A scratch case with the fault         ``FAIL faults injected: 4 models took the 1 stuck cells``, and macros
``u_history1:77:45:1``                1, 5 and 13 failed unexpectedly
``bist_stuck_data.tcl`` on the        8 passed, 14 failed: in each run pass bit 0 and macros 0, 4, 8 and 12
partition's ``6_final.odb``           at address 0
A missing netlist, a fault without    ``FAIL inputs`` with the reason, exit 1
its bit, a case without ``expect``
====================================  ======================================================================

Rebuilt netlists
----------------

Both levels were then built again by the flow, the top on the new partition. The same command on copies of the two new ``6_final.v`` files gave the same result in 9 min 57 s:

.. code-block:: text

   bist_gatesim: four-state simulated in 402 s
   bist_gatesim: built in 192 s
   PASS faults macros: only the expected macros failed: 9 at address 77, 17 at address 200
   13 passed, 0 failed

Every run again counted 10,506 cycles from start to done and 10,247 cycles of ``bist_mode``.

Delays
------

The runs are at zero delay, apart from 0.1 ns on every flip-flop and latch output in the Icarus run. A run with delays was tried and was not feasible:

- OpenSTA wrote an SDF file from the sign-off netlists and slow extractions of both levels (``scripts/flat_session.tcl`` in the ``bist`` mode, ``write_sdf -divider . -include_typ``) in 63 s. It holds 514,961 ``IOPATH`` and ``INTERCONNECT`` entries in 1,670,130 lines.
- Icarus refuses the kit's cell models with ``sorry: ifnone with an edge-sensitive path is not supported``. A copy without those paths and without the timing checks compiled with ``-gspecify -ginterconnect`` in 22 s.
- ``$sdf_annotate`` had read 53,439 of the 1,670,130 lines after 484 s, at about 110 lines a second, which is about four hours before the first clock edge. It had reported 33,092 errors by then, most on escaped instance names, so many delays would have been left out:

  .. code-block:: text

     SDF ERROR: flat_slow.sdf:53439: Submodule level[3]$_DFF_PN0_ in port path not found!
     SDF ERROR: flat_slow.sdf:46691: Could not find handles for both ports!

- Verilator does not read SDF.

The timing of the BIST paths is left to sign-off and to ``scripts/flat_timing`` in the ``bist`` mode at both corners, on the extracted parasitics.

Not checked
-----------

- No run has delays, and the Verilator runs cannot show an unknown value.
- Only one pair of stuck cells was injected. Stuck cells in the other 16 macros, and two cells in one macro, were not run here.
