.. Written by scripts/integration_figures, not by hand. Ordesa-MCE integration
   includes each table between its begin and end lines. Inputs:
   sign-off report runs/signoff-73cd815.json and run folder build/signoff/ordesa_mce (sign-off at 1634d37)
   views build/flow/views (make do-views at 95f6bb8)
   clock report build/clock_report_final/clock_report.tsv (scripts/clock_report at 808b8a5)
   output load from constraints/ports.sdc
   command: scripts/integration_figures --signoff-report runs/signoff-73cd815.json --signoff-commit 1634d37 --views-commit 95f6bb8 --clock-report build/clock_report_final/clock_report.tsv --clock-report-commit 808b8a5

.. begin-outline

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Run
   * - die, the abstract's ``SIZE``
     - 5034.96
     - 1118.88
     - ``make do-views`` at 95f6bb8
   * - core
     - 4999.20
     - 1081.08
     - sign-off at 1634d37, placement survey
   * - core margin, west and east
     - 17.76 and 18.00
     -
     - sign-off at 1634d37, placement survey
   * - core margin, south and north
     -
     - 18.90 and 18.90
     - sign-off at 1634d37, placement survey
   * - obstruction on Metal1, Metal2, Metal3, Metal4, Metal5
     - x = 0.00 to 5016.96
     - y = 0.00 to 1118.88
     - ``make do-views`` at 95f6bb8
   * - TopMetal1 obstruction besides the supply pins
     - none
     -
     - ``make do-views`` at 95f6bb8

.. end-outline

.. begin-pins

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports, from the west or south end
     - Pins
     - Layer
     - Span of pin centres (um)
     - Pitch (um)
     - Pin, depth by width (um)
     - Run
   * - north
     - head receiver
     - ``pose_in_tag``, ``pose_in_data``, ``pose_in_valid``, ``pose_in_ready``
     - 202
     - Metal4
     - x = 840.00 to 2480.16
     - 8.16
     - 1 by 0.2
     - ``make do-views`` at 95f6bb8
   * - south
     - servo-link framer
     - ``pose_out_valid``, ``pose_out_tag``, ``pose_out_data``
     - 201
     - Metal4
     - x = 2559.36 to 4191.36
     - 8.16
     - 1 by 0.2
     - ``make do-views`` at 95f6bb8
   * - west
     - chip
     - ``ring_in_data``, ``ring_in_valid``, ``scan_in``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_out``, ``ring_out_data``, ``ring_out_valid``
     - 40
     - Metal3
     - y = 420.42 to 698.88
     - 7.14
     - 1 by 0.2
     - ``make do-views`` at 95f6bb8
   * - east
     -
     - none
     - 0
     -
     -
     -
     -
     - ``make do-views`` at 95f6bb8

.. end-pins

.. begin-supply

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - First strap, west edge at x (um)
     - Width (um)
     - Pitch (um)
     - Extent (um)
     - Free width to the next strap east (um)
     - Run
   * - ``VDD``
     - TopMetal1
     - 66
     - 68.06
     - 2.2
     - 75.60
     - y = 18.68 to 1100.20
     - 35.60
     - ``make do-views`` at 95f6bb8
   * - ``VSS``
     - TopMetal1
     - 66
     - 30.26
     - 2.2
     - 75.60
     - y = 18.27 to 1100.61
     - 35.60
     - ``make do-views`` at 95f6bb8

.. end-supply

.. begin-drop

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (mV)
     - Drop, share of 1.20 V (%)
     - Limit (%)
     - Fed at
     - Run
   * - ``VDD``
     - 1.47
     - 0.123
     - 3
     - 66 pin shapes on TopMetal1
     - sign-off at 1634d37
   * - ``VSS``
     - 1.90
     - 0.158
     - 3
     - 66 pin shapes on TopMetal1
     - sign-off at 1634d37

.. end-drop

.. begin-power

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total at typ_1p20V_25C, bench run ``test=workload,seed=1``, ``clk`` at 7.518 ns
     - 165.23 mW
     - sign-off at 1634d37
   * - of which internal, switching and leakage
     - 100.32, 64.86 and 0.041 mW
     - sign-off at 1634d37
   * - of which clock network, registers, other logic and SRAMs
     - 48.99, 46.42, 63.85 and 5.96 mW
     - sign-off at 1634d37
   * - activity window
     - 87.1 us, 660.4 to 747.5 us of the run
     - sign-off at 1634d37
   * - leakage, slow corner
     - 185.7 uW
     - ``make do-views`` at 95f6bb8, Liberty
   * - leakage, fast corner
     - 88.6 uW
     - ``make do-views`` at 95f6bb8, Liberty

.. end-power

.. begin-clocks

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Pin capacitance (pF)
     - Clock-tree path, Liberty (ns)
     - Insertion min / mean / max, clock report (ns)
     - Run
   * - ``clk``
     - slow
     - 0.208
     - 2.337 to 3.247
     - 2.569 / 2.952 / 3.436
     - ``make do-views`` at 95f6bb8; scripts/clock_report at 808b8a5
   * - ``clk``
     - fast
     - 0.169
     - 1.111 to 1.533
     - 1.255 / 1.425 / 1.674
     - ``make do-views`` at 95f6bb8; scripts/clock_report at 808b8a5
   * - ``ring_clk``
     - slow
     - 0.031
     - 0.392 to 0.430
     - 0.463 / 0.481 / 0.492
     - ``make do-views`` at 95f6bb8; scripts/clock_report at 808b8a5
   * - ``ring_clk``
     - fast
     - 0.030
     - 0.168 to 0.206
     - 0.198 / 0.219 / 0.231
     - ``make do-views`` at 95f6bb8; scripts/clock_report at 808b8a5

.. end-clocks

.. begin-spread

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ns)
     - Farthest port register from the mean (ns)
     - Window (ns)
     - Run
   * - ``clk``
     - slow_1p08V_125C
     - 502
     - 3.062
     - 0.261
     - 0.5
     - sign-off at 1634d37
   * - ``clk``
     - typ_1p20V_25C
     - 502
     - 1.977
     - 0.181
     - 0.5
     - sign-off at 1634d37
   * - ``clk``
     - fast_1p32V_m40C
     - 502
     - 1.367
     - 0.134
     - 0.5
     - sign-off at 1634d37
   * - ``ring_clk``
     - slow_1p08V_125C
     - 180
     - 0.490
     - 0.019
     - 1.2
     - sign-off at 1634d37
   * - ``ring_clk``
     - typ_1p20V_25C
     - 180
     - 0.314
     - 0.019
     - 1.2
     - sign-off at 1634d37
   * - ``ring_clk``
     - fast_1p32V_m40C
     - 180
     - 0.215
     - 0.021
     - 1.2
     - sign-off at 1634d37

.. end-spread

.. begin-outputs

.. list-table::
   :header-rows: 1

   * - Output
     - Pins
     - Pin capacitance, slow (pF)
     - Pin capacitance, fast (pF)
     - Run
   * - ``pose_in_ready``
     - 1
     - 0.0216
     - 0.0169
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``pose_out_valid``
     - 1
     - 0.0035
     - 0.0027
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``ring_out_valid``
     - 1
     - 0.0307
     - 0.0241
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``pose_out_data``
     - 192
     - 0.0019 to 0.3122
     - 0.0015 to 0.2453
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``pose_out_tag``
     - 8
     - 0.0024 to 0.0145
     - 0.0018 to 0.0114
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``ring_out_data``
     - 8
     - 0.0037 to 0.0407
     - 0.0029 to 0.0319
     - ``make do-views`` at 95f6bb8, Liberty
   * - ``scan_out``
     - 8
     - 0.0024 to 0.0036
     - 0.0019 to 0.0028
     - ``make do-views`` at 95f6bb8, Liberty

.. end-outputs

.. begin-loads

.. list-table::
   :header-rows: 1

   * - Output
     - Corner
     - Load (fF)
     - Pin capacitance (pF)
     - Liberty at the load alone (ns)
     - Liberty at the load and the pin (ns)
     - Flat timing (ns)
     - Run
   * - ``ring_out_valid``
     - slow
     - 10
     - 0.0307
     - 0.952
     - 1.089
     - 1.045
     - ``make do-views`` at 95f6bb8, Liberty and scripts/check_liberty
   * - ``ring_out_valid``
     - fast
     - 10
     - 0.0241
     - 0.408
     - 0.453
     - 0.435
     - ``make do-views`` at 95f6bb8, Liberty and scripts/check_liberty

.. end-loads

.. begin-agreement

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures within 5% of flat timing
     - Largest difference
     - Run
   * - slow
     - 9 of 9
     - +4.2%, ``ring_out_valid`` clock to output
     - ``make do-views`` at 95f6bb8, scripts/check_liberty
   * - fast
     - 9 of 9
     - +4.1%, ``ring_out_valid`` clock to output
     - ``make do-views`` at 95f6bb8, scripts/check_liberty

.. end-agreement

.. begin-scan

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Clock
     - Flip-flops
     - Run
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``ring_clk``
     - 187
     - ``make do-views`` at 95f6bb8
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,209
     - ``make do-views`` at 95f6bb8
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 2,210
     - ``make do-views`` at 95f6bb8
   * - all
     -
     -
     -
     - 15,656
     - ``make do-views`` at 95f6bb8

.. end-scan
