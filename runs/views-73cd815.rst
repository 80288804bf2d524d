Views of the frozen RTL's layout
================================

``make do-views`` built the hand-off views at commit 95f6bb8 from the final database of the RTL frozen at 73cd815 (route stage of commit 8d6329a, final stage without the ECO stage), which is the layout that the recorded sign-off at commit 1634d37 judged. The layout is not signed off (run record Closure of the frozen RTL, section Sign-off of the frozen RTL's layout). The target ran from 15:41 to 16:00 UTC, 19 minutes 20 seconds in all, with each openroad session on two threads beside a route of the same RTL on twelve threads in the same build folder. That route writes only the route stage's files, and the views read 6_final.odb, 6_final.sdc and 6_final.gds, which it leaves alone. The target ended with ``rc=0``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - SPEF, slow and fast
     - 103, 99
   * - Liberty, slow and fast
     - 162, 182
   * - SDC, func and shift
     - 93, 102
   * - abstract, netlists and pin orders
     - 48
   * - scan chains
     - 32
   * - scripts/check_views and scripts/check_liberty at slow
     - 122
   * - scripts/check_liberty at fast
     - 83
   * - scripts/scan_shift
     - 134

The view steps are from build/flow/views/times.txt, and the checks from the dates of their output files.

Checks
------

scripts/check_views passed with no fault::

    database ordesa_mce: 443 signal ports, 2 supply ports, die 5034.96 x 1118.88 um
    LEF: 445 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    Liberty: 438 of 438 output delay tables slower at slow than at fast
    SPEF: 3481.9 pF at slow, 2735.7 pF at fast
    scan: 8 chains, 15656 flops followed through the netlist
    GDS: top cell ordesa_mce, extent 0.00 0.00 5034.96 1118.88 um
    views check passed (0 faults)

scripts/check_liberty found every figure within 5% of flat timing at its corner (liberty_slow.tsv and liberty_fast.tsv):

.. list-table::
   :header-rows: 1

   * - Port, figure
     - Slow: Liberty, flat (ns)
     - Fast: Liberty, flat (ns)
   * - ``pose_in_valid`` setup
     - 0.910, 0.910
     - 0.140, 0.140
   * - ``pose_in_valid`` hold
     - 1.708, 1.709
     - 0.854, 0.855
   * - ``pose_in_data[100]`` setup
     - -1.911, -1.912
     - -0.998, -0.998
   * - ``pose_in_data[100]`` hold
     - 2.083, 2.083
     - 1.060, 1.060
   * - ``ring_in_data[3]`` setup
     - 2.271, 2.270
     - 0.847, 0.850
   * - ``ring_in_data[3]`` hold
     - -0.237, -0.237
     - -0.075, -0.075
   * - ``pose_in_ready`` clock to output
     - 3.433, 3.388
     - 1.533, 1.514
   * - ``pose_out_data[150]`` clock to output
     - 4.833, 4.789
     - 2.025, 2.008
   * - ``ring_out_valid`` clock to output
     - 1.089, 1.045
     - 0.453, 0.435

The largest differences are +4.2% at slow and +4.1% at fast, both on ``ring_out_valid``, as in the views of flow 102aa62 (+4.3%). The other clock-to-output figures are within 1.3%, and setup and hold within 0.3%.

scripts/scan_shift shifted a pattern through every chain of the scan view and passed::

    chain 0 on ring_clk: 187 flops, 2242 shifts, passed
    chain 1 on clk: 2209 flops, 2242 shifts, passed
    ...
    chain 7 on clk: 2210 flops, 2242 shifts, passed
    scan shift PASS: 8 chains, 15656 flops

Parasitics against the sign-off
-------------------------------

The sign-off's three SPEF files of this layout (build/signoff/ordesa_mce/parasitics) are not byte-identical: they hold the same nominal extraction and differ in their capacitance unit alone (``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast). The views scale the values instead and write ``*C_UNIT 1 PF``. Compared net by net, the views' total capacitance is 1.11999 to 1.12001 times the sign-off's file values at slow and 0.879992 to 0.880008 times at fast on all 162,834 nets, and the summed resistance of every net is the same to 0.01 ohm at both corners. The views' totals, 3481.9 pF at slow and 2735.7 pF at fast, are the sign-off's wire capacitance figures (3481.86 and 2735.74 pF), so both time the same wires. scripts/clock_report reads 6_final.spef, which is the sign-off's typical file but for its date line.

Clock report
------------

scripts/clock_report ran at commit 808b8a5 on the same database, with two openroad sessions of one thread each, in 72 s::

    scripts/clock_report build/flow/results/ihp-sg13g2/ordesa_mce/base/6_final.odb \
      build/flow/results/ihp-sg13g2/ordesa_mce/base/6_final.sdc \
      --spef build/flow/results/ihp-sg13g2/ordesa_mce/base/6_final.spef \
      --out build/clock_report_final/clock_report.tsv

    corner clock      sinks  insertion min/mean/max ns   skew  ports port offset  window
    slow   clk        15469    2.569    2.952    3.436  0.868    488       0.242   0.500
    slow   ring_clk     187    0.463    0.481    0.492  0.029    180       0.018   1.200
    fast   clk        15469    1.255    1.425    1.674  0.419    488       0.143   0.500
    fast   ring_clk     187    0.198    0.219    0.231  0.033    180       0.021   1.200
    clock report PASS (0 faults)

Its arrivals at the slow corner run 0.06 to 0.23 ns later than the Liberty models' clock-tree paths (``clk`` 2.337 to 3.247 ns). The report counts the sg13g2_buf_4 that the constraints put at each clock pin and reads the nominal extraction, and the models leave the driver out and read capacitance 12% higher.

Output pins
-----------

53 of the 192 ``pose_out_data`` pins carry more than 0.1 pF of the block's own wire in the slow model, up to 0.312 pF on ``pose_out_data[150]``. Their output buffers stand at x = 2,637 to 3,047 um, beside the output registers in the middle of the strip, 0.44 to 1.13 mm from their pins. ``pose_out_data[150]`` is driven by ``output14480`` (sg13g2_buf_1) at (2765.76, 41.58) um for a pin at x = 3856.80 um, and that buffer is the sign-off's capacitance miss of 322.2 fF against 300 fF. Why the flow left these buffers by the registers has not been traced. The flat timing of ``pose_out_data[150]`` (4.789 ns from the clock pin at slow) counts that wire, and the model agrees with it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (RTL 8fb704c)
     - Flow 102aa62 (RTL 2522a49)
     - RTL 73cd815
   * - die (um)
     - 4643.73 x 1031.94
     - 5034.96 x 1118.88
     - 5034.96 x 1118.88
   * - ``clk`` pin, slow: capacitance (pF), clock-tree path (ns)
     - 0.158, 3.32 to 4.04
     - 0.212, 2.285 to 2.984
     - 0.208, 2.337 to 3.247
   * - ``ring_clk`` pin, slow: capacitance (pF), clock-tree path (ns)
     - 0.167, 1.06 to 1.26
     - 0.034, 0.410 to 0.434
     - 0.031, 0.392 to 0.430
   * - leakage, slow and fast (uW)
     - 165.1, 75.6
     - 190.9, 90.3
     - 185.7, 88.6
   * - ``ring_out_valid`` pin capacitance, slow (pF)
     - 0.046
     - 0.0056
     - 0.0307
   * - ``pose_out_data`` pin capacitance, slow, largest (pF)
     - not recorded
     - 0.2277
     - 0.3122
   * - flip-flops on the chains
     - 12,483
     - 15,199
     - 15,656
   * - largest difference from flat timing
     - 2.5%
     - 4.3%
     - 4.2%

Figures for the integration manual
----------------------------------

scripts/integration_figures wrote doc/integration_figures.rst from these views, the sign-off's report (runs/signoff-73cd815.json) and run folder, and the clock report::

    scripts/integration_figures --signoff-report runs/signoff-73cd815.json --signoff-commit 1634d37 \
      --views-commit 95f6bb8 --clock-report build/clock_report_final/clock_report.tsv --clock-report-commit 808b8a5

It checks that the abstract's size is the sign-off's die, that the run folder's drop logs give the report's figures, that each pin order file holds exactly the abstract's pins on its edge, and that the clock report counts as many registers as the scan chains hold. Given the same views with a copy of the slow model from which pin ``clk`` was removed, it stopped without writing::

    integration_figures FAIL: slow Liberty /tmp/ifdev/badviews/ordesa_mce_slow.lib has no pin clk

tests/unit/integration_figures.sh runs it on small inputs that it writes itself and on 14 faulty copies of them, each of which must fail with its own message.

Not run
-------

The views were not read into a chip-level flow. The LEF, GDS and netlists were not run through the kit's DRC or LVS beyond the layout's own sign-off, and the netlist with supply pins was checked for its ports and for a supply pin on every instance, not by LVS.
