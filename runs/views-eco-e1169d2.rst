Views of the layout after the ECO rounds
========================================

``make do-views`` built the hand-off views at commit 801729c from the final database of the RTL frozen at 73cd815 with the flow of e1169d2 and its two ECO rounds, the layout that the recorded sign-off at the same commit judged (run record Closure of the frozen RTL, section Sign-off after the ECO rounds). The layout is not signed off. The target ran from 02:01 to about 02:25 UTC on 25 December, each openroad session on two threads beside that sign-off on twelve, and both only read the final database. The target ended without an error.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - SPEF, slow and fast
     - 99, 79
   * - Liberty, slow and fast
     - 187, 180
   * - SDC, func and shift
     - 99, 87
   * - abstract, netlists and pin orders
     - 39
   * - scan chains
     - 28

The times are from build/flow/views/times.txt.

Checks
------

From the target's log (build/views_s17.log, not kept)::

    database ordesa_mce: 443 signal ports, 2 supply ports, die 5034.96 x 1118.88 um
    LEF: 445 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    Liberty: 438 of 438 output delay tables slower at slow than at fast
    SPEF: 3497.1 pF at slow, 2747.8 pF at fast
    scan: 8 chains, 15656 flops followed through the netlist
    GDS: top cell ordesa_mce, extent 0.00 0.00 5034.96 1118.88 um
    views check passed (0 faults)
    liberty check passed: 9 of 9 figures within 5% of flat timing at the slow corner
    liberty check passed: 9 of 9 figures within 5% of flat timing at the fast corner
    scan shift PASS: 8 chains, 15656 flops

scripts/check_liberty compares setup and hold at ``pose_in_valid``, ``pose_in_data[100]`` and ``ring_in_data[3]`` and clock to output at ``pose_in_ready``, ``pose_out_data[150]`` and ``ring_out_valid`` with flat timing at the same corner. The largest differences are again on ``ring_out_valid`` (+4.2% at slow, +4.1% at fast); the other clock-to-output figures are within 1.3%, and setup and hold within 2.5% (``pose_in_valid`` setup at fast, -0.034 against -0.033 ns).

Clock report
------------

``scripts/clock_report`` on the same final database and 6_final.spef (commit 801729c)::

    corner clock      sinks  insertion min/mean/max ns   skew  ports port offset  window
    slow   clk        15469    2.581    2.973    3.438  0.858    488       0.128   0.500
    slow   ring_clk     187    0.465    0.480    0.491  0.025    180       0.014   1.200
    fast   clk        15469    1.252    1.423    1.641  0.389    488       0.078   0.500
    fast   ring_clk     187    0.200    0.218    0.230  0.030    180       0.018   1.200
    clock report PASS (0 faults)

Figures for the integration manual
----------------------------------

scripts/integration_figures wrote doc/integration_figures.rst from these views, the sign-off's report (runs/signoff-eco-e1169d2.json) and run folder, and the clock report::

    scripts/integration_figures --signoff-report runs/signoff-eco-e1169d2.json --signoff-commit 801729c \
        --views-commit 801729c --clock-report-commit 801729c

Not run
-------

The views were not read into a chip-level flow, and the four-state simulation (scripts/four_state_sim) was not run on this final database.
