Bench run time and mutant survivors
===================================

The sign-off's bench check asks for all runs together to take under 40 s, since the gate-level and mutant checks repeat them many times. They took 46 s at commit 162a901 and 42 s at commit 3f0d0f7 in ``signoff run signoff/ordesa_mce.toml -j 4 --only bench``, and the mutant check caught 25 of 30 drawn mutants against its bar of 26.

Where the time goes
-------------------

Each run was timed alone on a build with the sign-off's Verilator options. A core clock cycle costs about 40 us of simulation and a ring clock cycle about 10 us, so a ring request costs about 1.3 ms with the core clock slowed to 100 ns and about 8 ms at 7.518 ns, where the core idles through some 165 cycles of every request. Ring requests dominate every run: 4,688 in reset_map (the whole map written and read back), 2,235 in isolated, 1,437 in ring.

The workload run loaded its map and set at 7.518 ns, because the power check takes the run's most common clock period, and so spent 62,000 of its 66,700 core cycles on 391 requests. It now loads them on the slowed clock like every other run, and streams the case three times (960 poses) instead of once, so that the cycles at 7.518 ns still outnumber the slowed ones. The sign-off's clock probe reports 7.518 ns for the run (12,451 cycles at that period). The power window, between the run's workload figures, is now 87.1 us of the stream instead of 29.4 us.

Two other changes were tried and dropped:

- Running the core at 7.518 ns from the last request byte until the reply, with the slowed clock otherwise, cut the ring cycles of reset_map from 204,000 to 147,000 but raised its core cycles from 102,000 to 238,000, and the run took 12.3 s instead of 7.6 s.
- A bound on how far a pass moves a lookup point, in place of the fixed margin of the bench's map-word selection, halves the words loaded for ties but gives resolve (``PITCH`` 12, full-scale coefficients) a bound of six cells and 1,392 words instead of 978.

.. list-table:: Run times, s (sign-off at four jobs, then one run at a time)
   :header-rows: 1

   * - Run
     - 3f0d0f7, sign-off
     - e9eba9e, sign-off
     - 3f0d0f7, alone
     - e9eba9e, alone
   * - workload
     - 4.8
     - 1.7
     - 3.6
     - 1.4
   * - isolated
     - 4.5
     - 4.4
     - 4.8
     - not timed
   * - ring
     - 4.1
     - 4.2
     - 4.2
     - not timed
   * - reset_map
     - 12.2
     - 8.8
     - 7.6
     - not timed
   * - the other eight
     - 16.9
     - 15.4
     - 13.6
     - not timed
   * - all twelve
     - 42.0
     - 34.5
     - 33.8
     - not timed

The sign-off's figures vary by several seconds between runs with the load of the machine, so only the workload run's change is firm. The whole-map run still uses a 100 ns core clock: at 7.518 ns its 4,096 requests alone would take about 650,000 core cycles, some 28 s.

Mutant survivors
----------------

``signoff run signoff/ordesa_mce.toml --only mutants`` draws the same 30 mutants at both commits and leaves the same five survivors. Each changes no output of the block in any cycle, for the reasons below, and the sign-off's own proof did not decide any of them within its time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 3
     - rtl/mce_sched.sv line 244, slot1 of the held stage controls inverted from 0 to 1
     - The held controls act only in a cycle in which the engine holds no pose, whose residue is 0. In that cycle lookup_valid is 0, so each bank's access input is 0 unless a map access is granted, and a granted access sets the bank's load, access and address itself. A bank loaded with its access low clears its enables and takes only a new address, which the SRAM ignores with A_MEN low, and every later access loads its address in the same cycle as its enable. The head events need lookup_valid as well.
   * - 8
     - rtl/mce_bank.sv line 30, pin_read of plate 2's odd bank stuck at 1 whenever the bank loads
     - The enable and write pins are unchanged, so nothing happens with the enable low. A map write also raises A_REN, and the kit's model then writes the word and returns it on A_DOUT, so the word is stored as before and the output register loads the written word one cycle later. That register is read only by a map read, three cycles after its own read has reloaded it, and by a lane in the two cycles after its own read of the bank. A map write is granted only in residues in which a map read could be, and a read there never reaches a lane's slot cycles.
   * - 11
     - rtl/mce_sync.sv line 13, first stage of the ring node's acknowledge synchroniser without reset
     - The stage then samples ack during a ring reset, while the output stage is still held, so the two designs differ only at the first ring_clk edge after the ring node's reset ends, and only if ack was high at the edge before. The core drops ack within 4 clk cycles of seeing the ring reset and raises it only for a new request, which takes at least 12 ring cycles after the reset. A ring reset lasts at least 160 ns plus two ring_clk edges, so at the specified clocks ack is low at that edge.
   * - 16
     - rtl/mce_lane.sv line 463 in lane 0, set_above_y bit 4 compared against the shift plus 8 instead of plus 10
     - The shift is a 5-bit value, so 4 is below the shift plus 8 and the shift plus 10 alike, and the mask bit is 0 in both for every ``PITCH``.
   * - 23
     - rtl/mce_sched.sv line 121, the age clamp ``index < 0`` changed to ``index < 1``
     - Both forms return 0 for an index of 0 and the index itself above it, so the function is the same for every input.

A miter of mce_sched against a copy with mutant 23 or 3 (all outputs equal, slot1 allowed to differ only with lookup_valid and map_grant low), proved with sby on the module alone from a start of zeros, did not finish with ``abc pdr`` in 6 minutes nor with ``abc scorr; pdr`` in 10 minutes, so no proof stands in for these survivors yet, and none was attempted for the lanes, the banks or the synchroniser.

Tests of the registered write path
----------------------------------

The closure RTL registers lane writes at the register block and again at each lane, and raises ``ack`` three cycles after a request outside the map is executed. Its second form (81c9647) also registered the commit once and gave every unit its own copy of the active set, so that the new set took poses from cycle E + 2 of the commit's execution; the third form (abfc41d) keeps one active-set register, and the specification now takes the new set from E + 1. Two tests cover what this can break, and each follows a short run, since the sign-off takes twelve runs at most:

- switch (after reset_commit, seed 10) loads the commit case and checks a pose at an empty engine and one in the cycle after the last output, each in cycle 75 and bit-exact, then map words read back by the next request at 100, 40 and 7.518 ns. Each commit trial rewrites one lane field just before the commit and places one pose a chosen number of core cycles after the commit's last byte, which must match the old or the new set bit for bit. A STATUS read or a write to the set just left follows at once; the write must be refused while the pose uses that set, and a pose after the sets swap back shows the field unchanged. With the core clock at 40 and 8 ns, divisors of the ring clock's period, the switch falls at the same offset in every trial, and a search finds the pair of adjacent offsets on either side of it.
- reset_lane (after reset_write, seed 12) catches a SOLVE6 write with each reset alone, at 160 ns, starting 4 to 16 core cycles after the request's last byte. Poses stand on a map node with only HEAD_OX and SOLVE6 set since the last core reset, so that the bench computes the output from the coefficients it wrote. After a core reset both sets must hold their reset values; after a ring reset the field must hold its old value or the new one, and the new one if the reply said done.

The sign-off's bench may not reach into the design, so the cycle of execution, E, is taken only in tests/unit/bench_cycles.sh, which binds tb/ordesa_mce_tb_request_probe.sv into the register block. There every switch trial is timed against E (new set from E + 1 as the specification now states, a figure that ``+commit_delay`` moves), every ``ack`` outside the map must rise at E + 3, the commit trials include the last cycle of the old set and the first of the new, and reset_lane adds a reset in each cycle from the request's arrival in the core to E + 3 and fails if one is missing. The test also runs the bench with each figure moved by one cycle and requires those runs to fail. The response bound stays at ``RING_RESPONSE`` = 24 ring cycles, which the specification keeps; the longest reply seen was 7.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - 29aba8a (before)
     - 81c9647 (second form, at ca9f3e5)
     - abfc41d (third form, at 5671f86)
   * - sign-off bench, twelve runs
     - 12 pass (at 56b27ad)
     - 11 pass; reset_commit,switch stops at a lane assertion
     - 11 pass; the same
   * - bench_cycles, timed switch trials
     - new set at E + 1; failed against E + 2
     - 20 of 20 at E + 2
     - 20 of 20 at E + 1
   * - bench_cycles, ``ack`` at E + 3
     - fail: ``ack`` at E + 1 on every request
     - pass
     - pass
   * - bench_cycles, reset starts from arrival to E + 3
     - 6 of 6 cycles
     - 6 of 6 cycles
     - 6 of 6 cycles
   * - bench_cycles, each figure one cycle off
     - not run
     - all four runs fail as they must
     - all four runs fail as they must

The run that fails on the closure RTL stops in the switch trials:

.. code-block:: text

   [1304841000] %Error: mce_lane.sv:373: Assertion failed in ordesa_mce_tb.dut.g_lane[3].u_lane: lane 3 head offsets changed before their broadcast

A write to lane 3's HEAD_OY in set 0 was executed in cycle 23252, with the only pose in flight at age 4 and of set 1 (``valid_by_age`` 0010000, ``set_by_age`` 0010000), so set 0 was idle and free, and the write was legal. In the next cycle the stage BUPD fired for an age that held no pose and whose ``set_by_age`` bit was still 0 from an earlier pose. The assertion compares the broadcast register with that set's offsets at every BUPD cycle, whether or not the age holds a pose, so it fails although no pose takes the value. The assertion at the same place fired on the RTL before the change as well (line 213, lane 0, with switch alone at seed 9), and fires on the third form at line 351 in the same run and cycle. The function is unaffected: the mutant check's build, which leaves assertions out, passes the run, and bench_cycles, run past the assertion, passes every timed check. The assertion needs the age's valid bit; the bench is left as it is, and the run fails until the RTL changes. Commit 0850946 gives the assertion the age's valid bit from the scheduler, an input that only the assertion reads, and all twelve runs then pass (sign-off bench on the merge of these tests with 0850946, and at 73cd815, where tests/unit/bench_cycles.sh also passes).

Coverage and mutants on the closure RTL
---------------------------------------

``signoff run signoff/ordesa_mce.toml --only coverage`` did not run at ca9f3e5: the check needs every run to pass, and reset_commit,switch stops at the lane assertion above, so there is no coverage figure for the closure RTL. It was not run again at 5671f86, where the same run fails. On the RTL frozen at 73cd815, with the assertion corrected, ``--only coverage`` passes with 100% of lines (945) and of branches (382).

``--only mutants`` runs on a build without assertions, in which all twelve runs pass (30.9 s together in its baseline). At ca9f3e5 it catches 19 of 20 control mutants (bar 14) but only 24 of 30 over all modules (bar 26). At 5671f86 (the third form) it draws the same mutants over all modules, with the same six survivors (4, 16, 23 and 24 now at lines 275, 616, 152 and 162), and catches 20 of 20 control mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 4
     - rtl/mce_sched.sv line 294, bit 12 of the held control word (``slot1``) inverted
     - The same change as survivor 3 above, in the closure RTL's pick of the held control.
   * - 8, 11, 16, 23
     - as above
     - as above
   * - 24
     - rtl/mce_lane.sv line 184, one stage's fire bit at residue 7 inverted in lane 1's free-running control word
     - Not decided. Every stage that the lane reads fires at residue 7 or not in other lanes, and a fire at a wrong residue in a stage that the lane uses would have broken the workload stream; the stages that the lane never reads (A2, TR3, SB3, TR6A, SB6A, TR6B and SB6B) leave the bit without a reader.
   * - 111 (control)
     - rtl/mce_sched.sv line 408, ``!mem_stop`` stuck at 1 in the map grant
     - A map access can then be granted in the one cycle of ``mem_stop`` before the core reset. A map write caught by a core reset may or may not be written, so no run can tell.

.. list-table:: Run times at ca9f3e5, s (sign-off bench at three jobs, and the mutant check's baseline)
   :header-rows: 1

   * - Run
     - 56b27ad, RTL 29aba8a
     - ca9f3e5, sign-off
     - ca9f3e5, mutant baseline
   * - reset_commit,switch (seed 10)
     - 2.1 (reset_commit alone 0.95)
     - stops at 1.3 ms of simulated time
     - 1.9
   * - reset_write,reset_lane (seed 12)
     - 2.5 (reset_write alone 1.57)
     - 2.5
     - 2.2
   * - the other ten
     - 26.6
     - 27.4
     - 26.9
   * - all twelve
     - 31.2
     - not complete
     - 30.9

The two tests add about 2 s to the twelve runs, which stay under the bar of 40 s. Moving the main process's test selection into a loop had raised the bench's build from about 2 to over 4 minutes, since the compiler's time grows much faster than the length of that one function, so further tests in a run are taken by a process of their own.

Survivors at the frozen RTL
---------------------------

``signoff run signoff/ordesa_mce.toml --only mutants --out build/mutants -j 3`` at commit c60cd21 (RTL of 0850946) caught 24 of 30 drawn mutants against the bar of 26 and 20 of 20 control mutants against the bar of 14, with two more proved equivalent. The same run with ``--only lock,design,bench --out build/bench -j 3`` passed all three checks. The survivors are 4, 8, 11, 16, 23 and 24. The control draw differs by one mutant from the draw on the bench branch, so the map-grant mutant (``!mem_stop`` stuck at 1 in ``map_grant``) was not drawn here, and it is discussed below as well.

Three survivors have a proof in ``make formal``. tests/formal/mutant_equiv.sh builds a module from the frozen sources and again from a copy changed by sed at run time, matches the two register by register and proves every register's next value, every clock and every output equal with ``equiv_simple``. Each unit test also runs the proof on a change of the same expression that alters an output and requires it to fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Proof and result
   * - 23
     - age clamp ``index < 0`` changed to ``index < 1`` in ``mce_sched``
     - tests/unit/age_clamp.sh, mce_sched alone: 199 of 199 matches proved in 3 s. With ``index < 2`` the proof fails on ``shift_set`` and ``shift_slot``.
   * - 16
     - bit 4 of set 1's above-y mask in lane 0 compared against the shift plus 8 instead of plus 10
     - tests/unit/above_y_mask.sh, mce_lane alone: 21,093 of 21,093 matches proved in 107 s. With plus 8 for every bit of the mask the proof fails on 54 matches.
   * - 4
     - slot1 of the held controls (residue 0) set, so slot1 is high in every cycle after a held one
     - tests/unit/idle_slot.sh, mce_sched with mce_xbar (tests/formal/sched_xbar.sv): 8,461 matches proved in 15 s, looking two cycles back. Setting lookup_valid of the held controls instead fails.

The proof of 4 lets slot1 differ, with the lane choice, bank loads and address registers that it steers, and holds every other register, every output of both units and every pin that the SRAM acts on to equality. It rests on one assumption about the macro, stated in tests/formal/sram_pins.sv: the SRAM takes its address and enables only with A_MEN high and its data only in a write, as the kit's model does. Mutant 4 therefore changes A_ADDR only while A_MEN is low.

The other three survivors have no proof of that kind. A block output can't change under inputs that the specification allows for any of them, for the reasons below. Survivors 24 and 8 have proofs of a narrower scope, described in the next section.

Mutant 24 sets the fire bit of stage DF2C (row values of passes 0 to 2) in residue 7 of lane 1, besides residues 0, 5 and 10. The fire bit has a reader: it enables the clock of ``row_base``, ``row_step`` and ``row_v``, which then also load in residue 7. Only multiplier 2 reads these registers, in residues 1, 6 and 11, each one cycle after a DF2C load for the same pass. The extra value is held in residues 8 to 10 and replaced at the end of residue 10, because the engine empties only after an output in residue 2, and a core reset in between leaves these unreset registers as undefined as any earlier reset does. On mce_lane alone an engine_empty that rises in residue 8 lets a held cycle read the extra value, so the proof takes the scheduler with the lane.

Mutant 8 raises A_REN of plate 2's odd bank with every load, so a map write also reads the word through, and the bank's output register takes the written word two cycles after the grant. Grants fall in residues 0, 1, 2 and 7, so the register holds that word in residues 3, 4, 5 and 10. A lane that serves a pose loads its cell registers from a bank only in its own read slot, one cycle after its own read reloaded the register, and a map read returns three cycles after its own read. The proof covers the scheduler and the crossbar.

Mutant 11 removes the reset of the first stage of the ring node's ``ack`` synchroniser, so ``ack_sync`` can rise one ring cycle earlier after a ring reset: between the third and fourth ``ring_clk`` edge after ``ring_rst_n`` rises, if ``ack`` was high at the second edge. At 133 MHz the core drops ``ack`` within 4 ``clk`` cycles of ``ring_rst_n`` falling and raises it only for a new request, so within the minimum reset length of 160 ns it is low at that edge. With the core clock slowed to 100 ns, as some bench runs use, a ring reset of 160 ns while ``ack`` is high, followed by a request for the node whose first byte arrives at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, is taken and answered by the frozen design and dropped without a reply by the mutant. That case lies outside the specification, whose minimum reset length is derived at 133 MHz.

The map-grant mutant lets a grant through in the one cycle in which ``mem_stop`` is high and ``core_rst_n`` not yet low. That grant's bank access is cleared by ``mem_stop``, its read delay, request state and ``ack`` are reset in the next cycle, and its response register is reloaded before any later ``ack``. No output changes in simulation, where ``ack`` is set and reset at the same instant. In silicon ``ack`` would pulse for the reset tree's delay, and the ring node could answer a map write as done that never reached the SRAM, so the term guards a crossing that a zero-delay bench can't observe.

The bench checks that ``pose_out_data`` and ``pose_out_tag`` hold while ``pose_out_valid`` is low, from the first output after a core reset on. The specification states nothing about ``ring_out_data`` while ``ring_out_valid`` is low, so the bench has no such check. The RTL holds it then and clears it in a ring reset.

Proofs for survivors 24 and 8
-----------------------------

The proofs of mutant_equiv.sh prove each register's next value equal, so they can't accept a register that loads in a cycle of its own and is overwritten before it is read. tests/formal/mutant_induct.sh builds the two netlists in the same way but takes each gated clock as an enable of the registers behind it (the kit's clock gate as a latch and an AND gate, tests/formal/clock_gate_latch.sv, which yosys ``formalff -declockgate`` rewrites). Named signals may differ, and a small module bound into the unit compares them only in the cycles in which they must agree. The remaining pairs are proved together by induction over time (``equiv_struct``, ``equiv_simple`` and ``equiv_induct`` over up to four cycles). The first four cycles from a start of zeros are checked with sby (``abc bmc3``), and a rule that the induction assumes is first proved by induction on the unchanged netlist (``sat -tempinduct``). Both checks are part of every run.

Mutant 24 (tests/unit/row_reload.sh) was proved on mce_sched with mce_lane as lane 1 (tests/formal/sched_lane.sv), with the other lanes' plates and head events free. The row registers and the DF2C fire bit may differ, and tests/formal/row_watch.sv compares the row values in every cycle except lane residues 8 to 10 of a running engine. The induction assumes the lane's frame rule (its residue equals the scheduler's unless the engine is empty), which was proved in 28 s. All 13,993 matches were proved, 92 of them (the row values and the operands of multiplier 2) by the induction, in 5 min 17 s for this copy alone. The changed copy clears the fire bit of residue 5 instead, so that multiplier 2 reads in residue 6 the row values of the pass before, and it leaves the same 92 matches unproved. The test runs both copies side by side and took 7 min 46 s on the shared machine (14 min of processor time). The core reset is applied in the first cycle only. A core reset in residues 8 to 10 leaves the two row registers different, and lane 1's partials then differ in the first interval after the next accepted pose, for age 1, which holds no pose then. That case rests on the argument above and is not proved.

Mutant 8 (tests/unit/read_through.sh) was proved on mce_sched with mce_xbar (tests/formal/sched_xbar.sv and the SRAM model of tests/formal/sram_pins.sv). The copy takes the change through a parameter that only plate 2's odd bank sets. The read path of that bank, the odd banks' words and the map read data may differ, and tests/formal/bank_watch.sv compares every bank's output register in the cycle after a read loaded it. All 3,412 matches were proved, 65 of them by the induction. With the read pin of that bank held low instead, a read no longer loads the register, and 65 matches stay unproved. Both runs took 43 s together. The cycle after the load is when a map read takes the word (``map_rvalid``, with ``map_addr`` held through the request as the register block does) and when a lane takes it in stage X1 or X2, three cycles after its slot in A1 or A2. A lane also loads its cell registers in X1 and X2 when its age holds no pose, and in every held cycle of an empty engine, without a read of its own, and it can then take the written word where the frozen design gives an older one. Those values serve only ages without a pose, but that no block output depends on them needs the lanes, the reduction tree and the output stage together, and was not proved.

``make formal`` runs all five proofs in 13 min 25 s, with at most two proof runs at a time.

The sign-off's own proofs and a longer time-out
-----------------------------------------------

The configuration's ``patience`` multiplies every tool's time-out in the sign-off. A run of ``signoff run --only mutants -j 4`` from a copy of signoff/ordesa_mce.toml with ``patience = 16`` in place of 4 (RTL 73cd815, commit 08237f4, 24 December) took 790 s and gave the same verdict as the recorded runs: 24 of 30 caught, no mutant proved equivalent or set aside, survivors 4, 8, 11, 16, 23 and 24. So the time-out is not what leaves those six, and ``patience`` stays at 4.
