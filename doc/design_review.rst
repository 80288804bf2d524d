Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. A second review of the plan later added five cases (C1 to C5), the design work itself found rows D1 to D5, an independent review of the carry-save change to the multiply-add units, worked from the requirements, the specification and the change, gave rows M1 to M9, a review of the closure plan after the second layout, worked from the requirements, the plan, the flow scripts, the run records and the placement picture, gave rows U1 to U3 (its fourth finding, on the planned size, was not adopted, for the reason the specification's size section gives), and a review of the closure plan after the placement by unit gave rows V1 to V3. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=...``); checks of the flow and sign-off are named by their script or check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A ring reset clears the held address and data while the core's synchroniser already holds the request, so the core writes zero to address zero; the mirror case forwards a reset read-data register as data.
     - high
     - Only the request, acknowledge and state registers of the crossing are reset. The held request in the ring node and the held response in the core have no reset, so a transfer caught by either reset completes whole or not at all.
     - ``test=reset_write`` and ``test=reset_read`` (each reset in every ring cycle of a write and of a read, word written and data read checked); the unit bench tests/unit/ring_regs.sh
   * - R2
     - An asynchronous core reset lands inside the SRAM's setup or hold window during a map write and corrupts a word.
     - medium
     - Registers that drive SRAM pins have no reset. The core reset is synchronised on assertion too: ``mem_stop`` clears the enables at a clock edge one cycle before ``core_rst_n`` resets the rest (see C1).
     - ``test=reset_map`` (core reset during a map load, whole map read back); scripts/check_floorplan (no flip-flop driving an SRAM pin has its reset on a reset net)
   * - R3
     - A containment test on high bits accepts cell row 15, which reads row 16 and wraps to row 0 of the even bank.
     - medium
     - Explicit compares: on a plate when the cell row is 0 to 14 and the column 0 to 31, half-open, so a point on the last node row or column is not on the plate.
     - ``test=edges`` (beyond the last row and column, on both edge lines, both sides of the rounding ties, bit-exact against the model)
   * - R4
     - A core reset between two ring writes wipes the set being loaded unnoticed, and a later commit activates a half-reset set.
     - medium
     - Sticky ``core_reset_seen`` in the ring node, cleared by a ``STATUS`` read; a commit is refused while it is set.
     - ``test=reset_commit``
   * - R5
     - A write to the set still in use after a commit would stall a ring without back-pressure.
     - medium
     - The write is refused at once and flagged; ``STATUS.idle_free`` says when the set may be written.
     - ``test=ring``, which slows ``clk`` to 64 ns for this step, since at the specified clocks the ring cannot deliver a write before the old set's poses have left
   * - R6
     - The 76-cycle bound had no margin and was exceeded in one count.
     - high
     - The final subtraction loads the output register directly. With four multipliers per lane the schedule search places the output at cycle 75, after the carry-save change (M1) added a resolve cycle to the final pass.
     - ``test=isolated`` (exact output cycle); ``FIGURE latency_cycles`` of ``test=workload``; the scheduler's latency assertion
   * - R7
     - The SRAM rows did not fit the stated core, and the cell area was too low.
     - high
     - The outline is derived from the synthesised area at 46% utilization and 4.5:1 (see the specification's floorplan). SRAMs in a row stand about 10 um apart with the halo on the pin edge only.
     - cell count and area by unit at synthesis; scripts/check_floorplan (window widths, pin pitch, macro spacing)
   * - R8
     - The 4.5:1 ratio was applied to the core, not the die.
     - medium
     - The die is sized at 4.5:1 and the core derived from it.
     - scripts/check_floorplan (die ratio within 0.5%)
   * - R9
     - An 18-cycle assertion on every pass fires on the final pass.
     - medium
     - The 18-cycle bound applies to each iteration (accepted pose to first update, update to update); the final pass is bounded by the total.
     - assertions in mce_sched (iteration and total); ``test=isolated``
   * - R10
     - Two multipliers per lane cannot meet the 76-cycle bound.
     - medium
     - The schedule search records 2, 3 and 4 multipliers. With this stage plan (SRAM pin registers, separate lookup and plate-select stages) 2 and 3 give no table and 4 gives cycle 75, so ``LANE_MULTIPLIERS`` is 4. The search prints the collision that rules out each of 2 and 3.
     - ``python3 model/schedule.py``; the specification's reservation table
   * - R11
     - The final pass as one chain cannot finish by cycle 75.
     - high
     - The final pass runs the in-plane and vertical chains staggered, with registers of its own after the differences, and the search places both.
     - the reservation table; ``test=isolated``
   * - R12
     - Two poses write the pose update register in the same cycle.
     - medium
     - The input stage has its own register and broadcast path; the schedule generator books every single-instance resource (multipliers, bank slots, each lane register's lifetime, the update register, the tree and the subtractors) and rejects a table that uses one twice in a residue.
     - ``test=workload`` (every output of a full-rate stream bit-exact); model/schedule.py
   * - R13
     - The slot-1 word is lost when two heads share a plate.
     - medium
     - Slot-1 data crosses in the cycle after its read and slot-2 data in the next; each lane captures the slot it was given.
     - ``test=pairs`` (every pair of heads on one plate, bit-exact)
   * - R14
     - Row scales, plate origins and pitch were single copies, so a write before a commit changes poses in flight.
     - medium
     - Every configuration value is held in two sets, and a pose takes its set with it to every stage.
     - ``test=ring`` (every field of the idle set written during a stream, no output changes before the commit, all outputs after it use the new set)
   * - C1
     - An asynchronous core reset clears the scheduler while a map write is being issued, so A_WEN may sample 1 while address bits already change.
     - high
     - Already handled: the assertion of ``rst_n`` is synchronised by flip-flops without reset, ``mem_stop`` clears the pin enables at a clock edge while the upstream logic still runs, and the core is reset one cycle later.
     - ``test=reset_map``; scripts/check_floorplan
   * - C2
     - Two identical engines on the ring match the same fixed node address.
     - high
     - Already handled: nodes are addressed by position. The request header carries a hop count, each node forwards a non-zero count decremented and takes a zero.
     - every bench run (the bench places a node of its own after the design on the ring); the unit bench
   * - C3
     - A reply meets a request passing through to the next node and one of them is lost.
     - medium
     - Already handled: the master keeps one request outstanding on the whole ring. A node that breaks the rule sees its reply cut in favour of the passing packet and sets ``ring_error``.
     - ``test=ring``; the unit bench
   * - C4
     - A ring reset clears the sticky core-reset bit, so a partly cleared set can be committed.
     - medium
     - Already handled: ``core_reset_seen`` is set by a ring reset too.
     - ``test=reset_commit`` (core reset then ring reset during a set load, commit refused)
   * - C5
     - After a ring reset the node decodes a packet from its middle.
     - medium
     - Already handled: ``ring_in_valid`` frames every packet, and after reset the node ignores input until it has sampled it low. The first packet may begin at the third ``ring_clk`` edge after release.
     - ``test=reset`` (a packet started in the first cycle after the reset and at the first usable cycle)
   * - D1
     - The lane looked up the configuration set of each stage one cycle ahead from the scheduler's record by age, which does not yet hold a pose accepted in that cycle, so the first pass of every pose used set 0's head offsets. Later passes converged, so only poses at plate edges differed.
     - high
     - The broadcast stage takes the set of a newly accepted pose from the record in its own cycle.
     - ``test=edges``
   * - D2
     - The tree sum was a part-select of a signed packed array, which is unsigned, so its rounding shift was logical and negative corrections were off by a power of two.
     - high
     - The sum is copied into a signed variable before the shift.
     - ``test=workload``
   * - D3
     - Row scales below ``PART_DROP`` - ``ROW_FRAC`` (16) are clamped to a shift of zero without any error, so a host that uses them mis-scales a row.
     - low
     - None in hardware: the interface states the legal range of the row scales, and the wordlength search keeps ``PART_DROP`` within it.
     - review only
   * - D4
     - The synthesised size is about three times the planned 32,000 cells, because the lanes need four multiply-add units, full-rate operand selects, two configuration sets and a register for every stage of a 16-cycle iteration.
     - medium
     - The planned size in the specification is corrected to the synthesised count; nothing was cut and nothing added. Operand selects were narrowed by binding each operation to a preferred multiplier, and plate select tests by masks instead of full shifters.
     - cell count by unit in the specification and runs/
   * - D5
     - ``LANE_MULTIPLIERS`` = 3, the planned value, has no table that meets 76 cycles with SRAM pin registers.
     - medium
     - Four multipliers per lane, with a 12-cycle frame. The throughput goal (24 cycles per pose or better) and the multiplier-cycle goal (48) both hold.
     - ``python3 model/schedule.py``; ``FIGURE cycles_per_pose``
   * - M1
     - A carry-save pair holds its value modulo 2^35, so a field of it that is sign-extended past its own width (the rotation term into the 35-bit lookup offset) is wrong by 2^21 whenever the rows wrap.
     - high
     - The transform's addend carries 2^34 and the pose register 2^20 less, so the rotation field is never negative and needs no sign extension. The other readers work modulo their own width (rows, corrections, the tree modulo 2^19) or resolve the full 35 bits (final partials).
     - every bench run (bit-exact against the model); the fault lookup_low_carry of the sign-off's faults check
   * - M2
     - The wrap correction of the lookup (the carry out of the whole pair) is never exercised: in 23.1 million operand pairs of the transform, all 65,536 values of one operand against 353 of the other, the multiply-add tree never wrapped, so no test could catch a fault in that term.
     - low
     - tests/formal/rotation_wrap.sby proves that the tree's rows for the transform's addend never carry out of bit 34 together, for every operand. The wrap term and its 36-bit adder are removed.
     - tests/unit/rotation_wrap.sh (the proof passes, and fails on a wrapping second addend row), run in CI
   * - M3
     - The specification said that with 3 multipliers and a pass gap of 18 the third iteration exceeds 18 cycles; the generator gives 18, 18 and 18.
     - low
     - The text now names only the multiplier collision, and says that the first iteration uses all 18 of its cycles.
     - ``python3 model/schedule.py`` prints the collision for each case
   * - M4
     - The interface bounded ``idle_free`` low at ``LATENCY`` cycles after a commit, but a pose counts as in flight until the end of its seventh frame: with a commit one cycle after an acceptance, ``idle_busy`` stayed high for 82 cycles in a simulation of the scheduler.
     - low
     - The interface gives the bound as ``AGES`` x ``INTERVAL`` = 84 cycles. The fault predates the change.
     - review only
   * - M5
     - A negative solve product exactly on a tie (for example -98,304, which rnd takes to -2) rounds the wrong way if the bias ignores the product's sign.
     - medium
     - The bias is 2^15 less the exclusive OR of the operands' sign bits, so a negative tie rounds away from zero with no tie correction in the tree.
     - the ``ties`` case of ``test=isolated`` (products of plus and minus 98,304, 32,768 and 163,840 in the solve); the fault solve_bias_sign
   * - M6
     - The transform's rounding at its sign and tie edges (rz times an arm coefficient at plus or minus (k + 0.5) 2^14).
     - medium
     - As M5, with 2^13 less the sign.
     - the ``carry`` case of ``test=reset_map`` (rotation terms on ties of both signs and one unit off); the fault transform_bias_sign
   * - M7
     - A zero product with one negative operand gets the negative bias.
     - low
     - None needed: 2^(n-1) - 1 still rounds to zero.
     - the ``ties`` case of ``test=isolated`` (zero products with a negative operand in the solve and Rz times zero arm coefficients)
   * - M8
     - Row values and corrections resolved to 23 bits.
     - low
     - None needed: unrounded values lie in [-2,097,152, 2,097,088], inside 22 bits; 2 million cases each were checked against the model's arithmetic.
     - every bench run; the ``resolve`` case of ``test=isolated`` (a positive correction on a tie, a carry stopped inside the row resolve adder)
   * - M9
     - The tree's sum modulo 2^19 and the lanes' low carries.
     - medium
     - None needed: partials reach at most 2^14 in passes and 2^15 in the final pass, sums at most 2^17.
     - every bench run; the fault dropped_carry_row
   * - U1
     - Buffers that the clock tree, repair and the ECO stage insert inside a lane region join no group, so legalisation would move each up to about 380 um out of the region or stop (DPL-0036), and a leaf buffer or hold buffer that far from its loads misses the clock slew limit or no longer repairs its path.
     - high
     - The regions hold the units through global placement only and are released before the resize step, so every later buffer is legalised beside what it serves.
     - the legalisation figures of each placement and the clock slew and hold of the sign-off run (runs/closure.rst)
   * - U2
     - A registered ``pose_in_valid`` would put the first update in cycle 19 after the accepting cycle, and a ready decided without the current valid would admit a second pose one cycle later; the path is long only because the handshake pins stood at x = 840 um, 1.66 mm from the scheduler.
     - high
     - Admission stays combinational, and ``pose_in_valid`` and ``pose_in_ready`` stand at the east end of the pose-in pin row, above the scheduler's strip at the top of the central block.
     - tests/unit/bench_bounds.sh (latency 75 of 76, iteration 18 of 18) and the placed slack of the scheduler's ready register (runs/closure.rst)
   * - U3
     - Lane regions of 0.35 mm2 sized without scan would be 73% full, over the fill check and the placement density, and a region of full band height would take the rows where the bank output registers stand beside the SRAM pins.
     - medium
     - Each region is sized from its cells with scan flip-flops at the placement density of 0.60 and ends 30 um short of the SRAM halos (24 um since row V2).
     - flow/region_check.tcl before global placement, seen to fail on the quarter-core regions (tests/unit/region_check.sh), and the SRAM output capacitance in the sign-off run
   * - V1
     - ``engine_empty`` and ``set_by_age`` cannot be taken a cycle ahead: the accepting cycle decides both from ``pose_in_valid``. Registered in the lanes they would put the lanes a cycle behind the scheduler for a pose that meets an empty engine, or make the first iteration 19 cycles; fed from the scheduler's next-state logic they would put ``pose_in_valid`` into registers up to 1.4 mm away.
     - high
     - They stay scheduler registers, one copy for each lane. Each lane forms its control words for the free-running and the held residue from its own registers, and the two signals only select one at the register inputs. Their paths form the path group ``broadcast``.
     - the bench's exact latency and iteration checks (tests/unit/bench_bounds.sh), the ``switch`` run's poses at an empty engine and in the cycle after it empties, and the ``broadcast`` WNS of every run row
   * - V2
     - The added boundary registers widen each lane region by several um, and lane 3 already ended 20 um short of the region script's east limit, so the floorplan stage would stop (FLW-1001).
     - high
     - The register block sends each lane its own strobe and a 5-bit field number, the channels narrow from 30 to 24 um, and the regions are derived again from the changed netlist.
     - the floorplan's region lines (lane 3 ends at 4,922.88 um, 70.08 um short of the east channel) and the CI flow through global placement
   * - V3
     - ``u_regs.active_set`` might be among the paths from the register block into lanes 2 and 3 that missed after the tree; registered in each lane alone, a pose accepted in the cycle after a commit would take the old set's head offsets.
     - medium
     - Read after the tree of flow 102aa62: no path from ``u_regs.active_set`` missed (worst +0.855 ns), so the active set stays one register that every unit reads in the same cycle.
     - the ``switch`` run's pose accepted in the cycle after a commit, checked against the model with the new set, and the unit path report after each tree (``make unit-paths``)
