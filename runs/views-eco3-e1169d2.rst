Views of the layout after the third ECO round
=============================================

``make do-views`` built the hand-off views at commit 56260fa from the final database of the RTL frozen at 73cd815 with the flow of e1169d2 and its three ECO rounds (run record Closure of the frozen RTL, section Third ECO round). The layout is not signed off. The target ran from 07:02 to about 07:20 UTC on 25 December, each openroad session on two threads, beside a sign-off run on twelve threads that only read the final database. The target ended without an error.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - SPEF, slow and fast
     - 86, 88
   * - Liberty, slow and fast
     - 156, 160
   * - SDC, func and shift
     - 81, 85
   * - abstract, netlists and pin orders
     - 41
   * - scan chains
     - 31

The times are from build/flow/views/times.txt.

Checks
------

From the target's log (build/views_s18.log, not kept)::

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

scripts/check_liberty compares setup and hold at ``pose_in_valid``, ``pose_in_data[100]`` and ``ring_in_data[3]`` and clock to output at ``pose_in_ready``, ``pose_out_data[150]`` and ``ring_out_valid`` with flat timing at the same corner. The largest differences are on ``ring_out_valid`` (+4.2% at slow, +4.1% at fast); the other clock-to-output figures are within 1.3%, and setup and hold within 3.0% (``pose_in_valid`` setup at fast, -0.034 against -0.033 ns).

Other checks on the final database
----------------------------------

The project's checks that ``make signoff`` runs after the sign-off were run by hand on the same database at commit 56260fa (build/owncheck_s18.log, not kept): scripts/check_floorplan (47.0% synthesised, 59.1% placed utilization, die 5034.96 x 1118.88 um at 4.5000:1) and scripts/check_layout --routed passed, scripts/scan_shift passed on 8 chains (15,656 flops), and scripts/four_state_sim passed on the final netlist (589 ``clk`` and 111 ``ring_clk`` cycles, 6 poses, 3 ring requests, 40 s). It had been run on the first layout only; a run on the second round's final database earlier the same day passed as well (47 s).

Clock report
------------

``scripts/clock_report`` on the same final database and 6_final.spef (commit 56260fa)::

    corner clock      sinks  insertion min/mean/max ns   skew  ports port offset  window
    slow   clk        15469    2.581    2.973    3.439  0.858    488       0.127   0.500
    slow   ring_clk     187    0.465    0.480    0.491  0.025    180       0.014   1.200
    fast   clk        15469    1.252    1.423    1.641  0.389    488       0.078   0.500
    fast   ring_clk     187    0.200    0.218    0.230  0.030    180       0.018   1.200
    clock report PASS (0 faults)

Not run
-------

The views were not read into a chip-level flow.
