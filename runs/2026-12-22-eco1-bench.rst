ECO 1 testbench and reference model
===================================

ECO 1 puts a header beat ahead of every result packet and raises the IDCODE version to 2 (Interface, sections Result stream, Packet header and Test access port). The testbench and the reference model were changed from that text alone, as ``eco/eco1/bench.patch`` and ``eco/eco1/model.patch``. Release 1.1's ``tb/``, ``model/``, ``tests/`` and ``designs/`` are unchanged, and ``make eco1-source`` applies the two patches and ``eco/eco1/rtl.patch`` to its copy in ``build/eco1/src``.

Changes
-------

The model's packets have 265 beats. Beat 0 holds the period number in bits 15:0 and the configuration set number in bits 31:16, the sums follow one beat later, and ``res_tlast`` is on beat 264. The Python model counts a commit applied at a marker as one more set. The bench's model counts the markers at which commits were applied since the opening commit, so that several commits at one marker count once. The header decides a commit that the bench leaves open between two markers, and the model then keeps that outcome. ``tests/cases`` were regenerated with ``model/make_cases.py``, which adds one header per packet (795 and 265 beats).

The new run ``+test=header`` holds a header beat for 1, 3, 40 and 600 cycles, takes a commit with the inputs held inside a period (before the marker) and one with the inputs held at a period end after the packet has begun (after the marker), races a commit against a marker, and runs BIST between packets. ``+test=resets`` now compares the headers around each reset, and ``+test=registers`` checks that two commits in one period count once. The vectors run reads its cases from ``+cases``, because the bench runs from the repository's root and the patched copy's cases lie in ``build/eco1/src``.

The wrap of both numbers is checked by a new unit testbench of ``mtc_collector`` in ``tests/unit``, which stands in for the partitions and the configuration at the collector's ports. Its last section runs 65,736 readouts from a core reset with no forcing: 150 with commits at random markers, then one at every marker, so that the set number lags the period number (by 69 and 73 with seeds 1 and 2) and each wraps once. The unit's ``set_advance`` port is not described in the specification. The testbench drives it as the flag that the Specification, section Register port, configuration and commit, describes: it rises when a marker applies a commit and falls after the readout's first ``dump_start``. That timing was taken from release 1.1's ``mtc_config``.

Runs
----

Sign-off ran from ``build/eco1/bench.toml`` (``build/`` is not committed), which includes the top's limits and common settings and names ``build/eco1/mtc_top-eco1.json``. Signoff accepted it from outside ``signoff/``. Every run used 4 threads.

- ``signoff run signoff/mtc_top.toml --only bench``, release 1.1's bench and RTL: PASS, 16 of 16 items, 23 s.
- ``signoff run build/eco1/bench.toml --only design,bench`` on the copy of commit 164f6a2: PASS, 14 and 17 of 17 items, 24 s, 12 runs.
- ``--only mutants`` on the same copy: PASS, 308 s. A second draw with ``--seed 2`` ran on the bench before its last two edits, a printed figure and log text, which change no check.
- ``--only coverage`` on the same copy: PASS, 25 s.
- ``make eco1-unit`` at commit fbb22bf: the three unit testbenches pass, and every mutated copy fails, in 176 s. The collector's two seeds take 43 s.
- ``tests/latency/run.sh`` in the copy: 14 cycles, PASS.
- ``python3 model/test_mtc_model.py`` in the copy: 26 passed. ``model/make_cases.py --check``: 15 files, none stale.

From the header run::

   [26429.7 ns] header 0x0000000000000007 held for 600 cycles with res_tvalid high
   [40372.7 ns] period 13 header after a commit taken before the marker: period number 13, set number 1
   [47767.6 ns] period 15 header after a commit taken after the marker: period number 15, set number 1
   [216178.5 ns] race attempt 9, inputs released 12 cycles before the commit began: taken after the marker of period 82
   [216178.5 ns] commit race: 9 taken before the marker, 1 after, 7 left open by the bench until the header
   [316758.0 ns] period 87 header of the first packet after the BIST run: period number 0, set number 0

From the collector unit, seed 1::

   collector: 17 holds on a header beat, 1107 cycles, the longest 700
   collector: 65791 readouts, 65784 packets and 17433218 beats checked, 65702 commits counted, 7 restarts
   collector: period number wrapped 1 times, set number 1 times

Figures
-------

=====================================  ============================  ============================
Figure                                 Release 1.1 bench and RTL     ECO 1 bench and patched RTL
=====================================  ============================  ============================
Packet length (``packet_beats``)       264 (Interface)               265
Stall, ``res_tready`` high             313 to 319 cycles             313 to 319 cycles
Stall, ``res_tready`` at 50%           311 to 950 cycles             311 to 930 cycles
Bench runs passed                      11 of 11                      12 of 12
Mutants, all, 30 drawn                 26 (86.7%)                    27 (90.0%)
Mutants, control, 20 drawn             19 (95.0%)                    19 (95.0%)
Coverage, lines                        1,196 of 1,196                1,230 of 1,230
Coverage, branches                     515 of 517                    527 of 529
=====================================  ============================  ============================

The release 1.1 mutant and coverage figures are those of the release's own sign-off (``build/signoff`` of the release build), and the stall figures come from the first run above. ``event_rate_permille`` (1000), ``partition_cycles_per_event`` (2.0), ``hot_pixel_cycles_per_event`` (2.5), ``bist_cycles`` (10,835) and ``alternate_rate_permille`` (1000) are unchanged.

With ``res_tready`` held high the header leaves while rings 0 to 7 are collected, and every period end of the workload run stalls for the same number of cycles as before. Under random back-pressure both runs see the same traffic and the same ready draw in each cycle, but the extra beat moves every later beat onto other draws, so single period ends differ by -20 to +14 cycles. The longest stall, which follows the 600-cycle hold on the first intensity beat, fell from 950 to 930 cycles. These figures do not isolate the one-beat lengthening that the interface allows.

Mutants
-------

The standard draw left survivors 3, 7 and 23 (all) and 97 (control), the same as release 1.1's, none in the collector's header path, the configuration's ``armed`` output or the IDCODE. Release 1.1's survivor 19 (``armed`` not cleared by a BIST run) is now caught by ``+test=bist_fault``, because the stale flag now advances the set number from the second packet after the run (``period number 1, set number 1, ... expected ... set number 0``). The draw held three mutants in the changed logic (19, 98 ``land_header`` inverted, 103 ``set_number[10]`` stuck at 1), and the bench caught each.

The draw with ``--seed 2`` reached 26 of 30 (86.7%) and 16 of 20 (80.0%). Its survivors are 15 (``u_control_stage1.out_bist_checker`` stuck at 1), 22 and 94 (read flags of BIST comparators without reset), 23 (the scan-mode term of a reset synchronizer), 27 (``u_config.u_request.armed`` of the handshake sink stuck at 1), 98 (the flush branch of ``u_control_stage3.out_cfg_addr``), 100 (the first failing address of ``u_partition3.u_history1`` never recorded, a macro that ``+test=bist_fault`` gives no stuck cell) and 103 (``u_collector.test_mode`` without reset). None lies in the logic that ECO 1 changed, and none was given a better test here.

Checks seen to fail
-------------------

The ECO bench on release 1.1's RTL (no header, IDCODE version 1) failed all 12 runs, for example::

   period 0 header 0x000000090000001c: period number 28, set number 0, ... expected period number 0, set number 0
   IDCODE after reset reads 0x14d54001

Copies of the patched RTL in ``build/broken`` (not committed), each run with the ECO bench:

=========================================  ==========================================================
Change                                     Runs that failed, and the first error of the header run
=========================================  ==========================================================
``header_advance`` never set               resets, registers, backpressure, header: period 13 header
                                           after a commit taken before the marker, set number 0,
                                           expected 1
Numbers not cleared by a BIST run          bist, bist_fault, header: first packet after the BIST
                                           run, period number 87, set number 12, expected 0 and 0
Set number shown one period early          resets, registers, backpressure, header: period 12
                                           ending at the marker after a commit, set number 1,
                                           expected 0
Result port register reloaded while held   bist_fault, backpressure, header: result beat changed
                                           before its transfer, 0x...07 became 0x...00, during the
                                           600-cycle hold on a header
=========================================  ==========================================================

The collector unit's mutated copies fail both seeds: a period number that stops at 65,535 (first error at readout 65,591, period 65,535 where 0 is expected), a set number that a BIST run does not clear, and a set number advanced from ``set_advance`` when the header lands, after the flag has fallen. The model's ``test_committed_cases`` failed on the release 1.1 cases before they were regenerated (``case mixed differs from the model``).

Open
----

- The check that the commit race gives both outcomes depends on where the marker falls against the commit's crossing. It saw the second outcome at the tenth of 12 attempts, so an RTL change of a few cycles in either path could move it beyond the sweep.
- The one-beat lengthening of the back-pressure stall is not measured apart from the random ready draws.
- The survivors of the ``--seed 2`` draw above have no better test yet.
- Gate-level simulation of the bench on the ECO's netlists was not run, because there is no ECO netlist yet.
