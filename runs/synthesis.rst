Synthesis recipe
================

The first placement of the full design (trial placement 1) synthesised 159,000 logic cells and 1.79 mm2 of standard cells with ``SYNTH_ARGS = -noabc`` and ABC's area script, five times the planned size, and ABC added 162,000 buffers that the floorplan then removed. Four recipes were synthesised on the RTL of commit 1608321, each a separate ``do-1_synth`` run of the installed flow with ``NUM_CORES=2``, and the chosen one again after the stage registers moved behind clock gates (commit 8c8ba22).

The flow's default adds a Kogge-Stone carry map to every adder. The design has about a hundred adders of up to 35 bits in each lane, of which only those in the multiply-add units and the lookup and plate-select stages are near the clock, so the recipes without that map were tried. Yosys's ``-booth`` maps the sixteen 16 by 18 multipliers to radix-4 Booth arrays.

.. list-table:: Synthesis, areas in mm2 from the flow's synth_stat report (SRAMs 0.745 included in the total)
   :header-rows: 1

   * - Recipe
     - RTL
     - Cells
     - ABC buffers
     - Cells without buffers
     - Standard-cell area without buffers
     - Flip-flops
   * - A: ``-booth``, Kogge-Stone, area script
     - 1608321
     - 239,272
     - 124,523
     - 114,749
     - 1.53
     - 12,093
   * - B: ``-booth``, Kogge-Stone, speed script
     - 1608321
     - 222,662
     - 116,196
     - 106,466
     - 1.62
     - 12,093
   * - C: ``-booth``, default adders, area script
     - 1608321
     - 216,418
     - 113,087
     - 103,331
     - 1.46
     - 12,093
   * - D: ``-booth``, default adders, speed script
     - 1608321
     - 218,547
     - 114,308
     - 104,239
     - 1.60
     - 12,093
   * - C on the clock-gated RTL
     - 8c8ba22
     - 185,887
     - 96,423
     - 89,464
     - 1.35
     - 12,147
   * - B on the clock-gated RTL
     - f0c370b
     - 184,885
     - 95,779
     - 89,106
     - 1.44
     - 12,147

Recipe C gives the fewest cells and the least area, and was placed first (trial placement 2, commit 8c8ba22): setup WNS -10.52 ns, with plate select arriving at 17.6 ns through chains of two-input gates, the ripple carries that ABC's area script keeps. Recipe B, with Kogge-Stone carries and the speed script, gives about the same count on the clock-gated RTL, so flow/config.mk uses it (trial placement 3). Clock gates on the lanes' stage registers, the pose store and the output register took the place of the hold multiplexers and cut 13,900 cells; the netlist then has 260 clock gates, those of the configuration fields included. The design still holds 2.8 times the planned 32,000 cells: the specification's size section gives the count by unit.

Units kept through mapping
--------------------------

flow/synth.tcl of commit 22109e7 keeps each unit instance of the top (the four lanes, u_sched, u_reduce, u_xbar, u_regs, u_ring, u_out and the two reset synchronisers) a module through mapping, as each adder already was, and flattens it afterwards, so that every cell is named under its unit. Its synthesis of the frozen RTL is compared here with the flat synthesis of commit 2522a49. Both were counted with ``scripts/check_units NETLIST ELABORATED LIBERTY... --out TABLE``, with the slow Liberty of the cells and of the SRAM. Logic cells leave out ABC's buffers and the two tie cells, which the floorplan removes or keeps apart, and the eight SRAMs, so the README's count of 107,016 is the flat row's 107,008 plus the SRAMs. The outline column is flow/outline.tcl's figure from the LEF sizes, and the utilization is that of the frozen core (5,404,535 um2) with the SRAMs.

.. list-table:: Flat and unit-kept synthesis of RTL 2522a49, areas in um2
   :header-rows: 1

   * - Synthesis
     - Logic cells
     - Cells with buffers and ties
     - Flip-flops
     - Logic area (Liberty)
     - Outline area (LEF)
     - Utilization
     - Logic cells without a unit
   * - flat, 2522a49
     - 107,008
     - 203,764
     - 15,083
     - 1,745,411
     - 1,745,756
     - 46.09%
     - 68,961 (64.44%)
   * - units kept, 22109e7
     - 107,897
     - 120,405
     - 15,083
     - 1,755,242
     - 1,755,584
     - 46.28%
     - 0
   * - units kept, select flops apart, 5798986
     - 108,238
     - 120,743
     - 15,199
     - 1,762,540
     - 1,762,893
     - 46.41%
     - 0

check_units fails on the flat netlist, since only its flip-flops, adder cells and SRAMs carry a unit, and passes on both unit-kept netlists. The flip-flops of every unit are the same in the flat and the unit-kept synthesis. ABC adds far fewer buffers when it maps one module at a time (12,506 of sizes 1 to 16 against 96,754 of size 1), and the floorplan removes them either way.

Keeping the units adds 889 logic cells (0.8%) and 9,831 um2 (0.56%). The units are registered at their boundaries, so the difference was traced. The boundary itself carries almost nothing that the flat synthesis could have optimised across: in the coarse netlist of the unit-kept run, one output bit is constant (``lane_third`` of lane 0), u_sched's ``slot_by_age`` and ``update_set`` are not read at the top (``slot_by_age`` is a register that u_sched reads itself), and each lane leaves its ``residue`` input and its own entries of ``peer_on`` and ``peer_plate`` unread. The difference comes from logic that the flat synthesis shares between units. Each unnamed cell of the flat netlist was given the units whose flip-flops it feeds (a one-off analysis of the two netlists, not kept in the repository). 545 logic cells feed flip-flops of more than one unit, 316 of them in all four lanes, and they decode broadcast registers (``u_reduce.input_pose``, ``update_x``, ``update_y``, ``update_rz``, ``u_sched.update_stage``, ``u_regs.pitch``, ``u_regs.cfg_addr``). With the units kept, each unit holds its own copy, about 1,292 cells and 14,352 um2 more, of which mapping the smaller modules gives back about 400 cells. No fault was found.

Select flops kept apart
-----------------------

scripts/check_selects passed on the unit-kept netlist of 22109e7 without seeing anything, because every select flop there drives a net with an enumerated name (``_600_``). ABC leaves a private alias of each flop output (``$abc$226960$c_select[67]``), ``rename -enumerate`` on the kept modules makes it public, and the final purge keeps it in place of the register's name. The check now fails on a select flop whose net has only generated names (240 flops on that netlist), and flow/synth.tcl cleans the kept modules before the enumeration, which changes no cell. With the names back and nothing else changed, the check fails on 38 flops in the four lanes: ``c_select`` and ``a_select`` bits merged with ``b_select`` and with each other, and ``fire`` bits merged into ``part_source`` and ``part_final_source``.

The merges were followed pass by pass on lane 0 alone, with the flow's commands run in order on the elaborated design. The operand select tables are constants indexed by ``next_residue``, so ``memory -nomap`` in yosys's coarse script turns each into a ROM, and ``memory_dff`` folds the kept select register into the ROM's read port, where the keep attribute is lost. ``memory_map`` then rebuilds the read registers as new flops, ``opt_dff`` slices them, and ``opt_merge`` in the fine script joins equal bits of different registers. With ``-nordff`` the registers stay as they were written, but ``opt_merge`` still removes a flop without keep that equals a kept one, so the ``fire`` bits were merged into the part load selects after the generic ABC pass. flow/synth.tcl of commit 5798986 therefore runs the coarse script with ``-nordff``, keeps every other lane flop until the cell mapping, and then runs ``opt_merge`` on those flops only, so that equal registers outside the selects still merge.

.. list-table:: Cost of keeping the select flops apart, RTL 2522a49, areas in um2 (Liberty)
   :header-rows: 1

   * - Synthesis
     - check_selects
     - Logic cells
     - Flip-flops
     - Logic area
   * - units kept, register names, select flops merged (22109e7 with the clean of 5798986 only)
     - fails, 38 flops
     - 107,897
     - 15,083
     - 1,755,242
   * - units kept, select flops apart, 5798986
     - passes, 64 select registers
     - 108,238
     - 15,199
     - 1,762,540

Keeping the selects apart costs 341 logic cells (0.32%), 116 flip-flops (29 in each lane) and 7,298 um2 (0.42%), and raises the utilization of the frozen core from 46.28% to 46.41%. Keeping every lane flop without the final ``opt_merge`` kept 52 flip-flops more on lane 0 alone, mostly ``above_x`` and ``above_y``, which are equal registers of one consumer. check_adders passes on all three unit-kept netlists (150 adders). None of the unit-kept netlists has been placed.

.. list-table:: Units of the 5798986 synthesis, areas in um2 (Liberty, without buffers and ties)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - Logic area
   * - g_lane[0].u_lane
     - 24,099
     - 2,823
     - 370,041
   * - g_lane[1].u_lane
     - 24,173
     - 2,825
     - 370,767
   * - g_lane[2].u_lane
     - 24,158
     - 2,825
     - 370,321
   * - g_lane[3].u_lane
     - 24,051
     - 2,825
     - 369,786
   * - u_reduce
     - 7,146
     - 1,951
     - 152,736
   * - u_regs
     - 1,990
     - 808
     - 56,643
   * - u_xbar (and 8 SRAMs)
     - 1,395
     - 591
     - 38,008
   * - u_ring
     - 646
     - 185
     - 14,033
   * - u_out
     - 300
     - 297
     - 14,620
   * - u_sched
     - 271
     - 64
     - 5,285
   * - u_core_reset
     - 6
     - 3
     - 183
   * - u_ring_reset
     - 3
     - 2
     - 116
