Views of the layout with the later clock on lane 1's capture registers
======================================================================

``make do-views`` built the hand-off views at commit 0800ebf from the final database of the RTL frozen at 73cd815 with the flow of e1169d2 and its three ECO rounds, the third with the later clock on lane 1's ``part_final_sum[168]`` and ``part_final_carry[169]`` (run record Closure of the frozen RTL, section Third ECO round with a later clock on the capture registers). Its recorded sign-off at the same commit is SIGNOFF OPEN with only the mutant bar open, so the block is not signed off. The target ran from about 18:48 to 19:02 UTC on 25 December, each openroad session on two threads, beside the recorded sign-off run on twelve threads, which only read the final database. The target ended without an error.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - SPEF, slow and fast
     - 90, 87
   * - Liberty, slow and fast
     - 147, 149
   * - SDC, func and shift
     - 71, 70
   * - abstract, netlists and pin orders
     - 41
   * - scan chains
     - 25

The times are from build/flow/views/times.txt.

Checks
------

From the target's log (not kept)::

    database ordesa_mce: 443 signal ports, 2 supply ports, die 5034.96 x 1118.88 um
    LEF: 445 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    Liberty: 438 of 438 output delay tables slower at slow than at fast
    SPEF: 3497.2 pF at slow, 2747.8 pF at fast
    scan: 8 chains, 15656 flops followed through the netlist
    GDS: top cell ordesa_mce, extent 0.00 0.00 5034.96 1118.88 um
    views check passed (0 faults)
    liberty check passed: 9 of 9 figures within 5% of flat timing at the slow corner
    liberty check passed: 9 of 9 figures within 5% of flat timing at the fast corner
    scan shift PASS: 8 chains, 15656 flops

scripts/check_liberty's tables (liberty_slow.tsv and liberty_fast.tsv) were compared with those of the clean clone's views of release 1.0 (the layout before the later clock, runs/release-1.0.rst): the fast table is identical, and the slow one differs in one figure, the flat hold time at ``pose_in_valid`` (1.851 ns here, 1.852 ns there, against 1.851 ns in both models). The largest differences are on ``ring_out_valid`` (+4.2% at slow, +4.1% at fast), the other clock-to-output figures are within 1.3%, and setup and hold within 3.0%.

Other checks on the final database
----------------------------------

The project's checks that ``make signoff`` runs after the sign-off were run one after another by a shell loop on the same database at commit 0800ebf (log not kept), before the views:

- scripts/check_floorplan: passed (47.0% synthesised, 59.1% placed utilization, die 5034.96 x 1118.88 um at 4.5000:1), 4 s.
- scripts/check_layout ``--routed``: passed (0 faults, 0 items not checked), 18 s.
- scripts/clock_report with 6_final.spef: passed, 69 s; the figures equal those before the later clock, since the two delayed registers arrive between the tree's first and last sink::

    corner clock      sinks  insertion min/mean/max ns   skew  ports port offset  window
    slow   clk        15469    2.581    2.973    3.439  0.858    488       0.127   0.500
    slow   ring_clk     187    0.465    0.480    0.491  0.025    180       0.014   1.200
    fast   clk        15469    1.252    1.423    1.641  0.389    488       0.078   0.500
    fast   ring_clk     187    0.200    0.218    0.230  0.030    180       0.018   1.200

- scripts/scan_shift: passed on 8 chains (187 flops on ``ring_clk``, 2,209 or 2,210 on ``clk``; 15,656 flops), 122 s.
- scripts/four_state_sim on the final netlist: passed (589 ``clk`` and 111 ``ring_clk`` cycles, 6 poses, 3 ring requests), 37 s.
- scripts/clock_gate_report (a measurement, no limit; run record Closure of the frozen RTL, section Layout of the frozen RTL): 272 gates, 11,707 gated registers; a gate stands a median of 26.0 um from its registers' centroid, at most 195.6 um.

Not run
-------

The views were not read into a chip-level flow.
