.. Written by scripts/integration_figures, not by hand. Ordesa-MCE integration
   includes each table between its begin and end lines. Inputs:
   sign-off report runs/signoff-shiftcfg-e1169d2.json and run folder build/signoff/ordesa_mce (sign-off at db05148)
   views build/flow/views (make do-views at db05148)
   clock report build/flow/clock_report_final.tsv (scripts/clock_report at db05148)
   output load from constraints/ports.sdc
   command: scripts/integration_figures --signoff-report runs/signoff-shiftcfg-e1169d2.json --signoff-commit db05148 --views-commit db05148 --clock-report-commit db05148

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
     - ``make do-views`` at db05148
   * - core
     - 4999.20
     - 1081.08
     - sign-off at db05148, placement survey
   * - core margin, west and east
     - 17.76 and 18.00
     -
     - sign-off at db05148, placement survey
   * - core margin, south and north
     -
     - 18.90 and 18.90
     - sign-off at db05148, placement survey
   * - obstruction on Metal1, Metal2, Metal3, Metal4, Metal5
     - x = 0.00 to 5016.96
     - y = 0.00 to 1118.88
     - ``make do-views`` at db05148
   * - TopMetal1 obstruction besides the supply pins
     - none
     -
     - ``make do-views`` at db05148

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
     - ``make do-views`` at db05148
   * - south
     - servo-link framer
     - ``pose_out_valid``, ``pose_out_tag``, ``pose_out_data``
     - 201
     - Metal4
     - x = 2559.36 to 4191.36
     - 8.16
     - 1 by 0.2
     - ``make do-views`` at db05148
   * - west
     - chip
     - ``ring_in_data``, ``ring_in_valid``, ``scan_in``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_out``, ``ring_out_data``, ``ring_out_valid``
     - 40
     - Metal3
     - y = 420.42 to 698.88
     - 7.14
     - 1 by 0.2
     - ``make do-views`` at db05148
   * - east
     -
     - none
     - 0
     -
     -
     -
     -
     - ``make do-views`` at db05148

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
     - ``make do-views`` at db05148
   * - ``VSS``
     - TopMetal1
     - 66
     - 30.26
     - 2.2
     - 75.60
     - y = 18.27 to 1100.61
     - 35.60
     - ``make do-views`` at db05148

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
     - 1.73
     - 0.144
     - 3
     - 66 pin shapes on TopMetal1
     - sign-off at db05148
   * - ``VSS``
     - 1.93
     - 0.161
     - 3
     - 66 pin shapes on TopMetal1
     - sign-off at db05148

.. end-drop

.. begin-power

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total at typ_1p20V_25C, bench run ``test=workload,seed=1``, ``clk`` at 7.518 ns
     - 166.59 mW
     - sign-off at db05148
   * - of which internal, switching and leakage
     - 101.17, 65.38 and 0.041 mW
     - sign-off at db05148
   * - of which clock network, registers, other logic and SRAMs
     - 49.83, 46.37, 64.42 and 5.96 mW
     - sign-off at db05148
   * - activity window
     - 87.1 us, 660.4 to 747.5 us of the run
     - sign-off at db05148
   * - leakage, slow corner
     - 189.0 uW
     - ``make do-views`` at db05148, Liberty
   * - leakage, fast corner
     - 89.9 uW
     - ``make do-views`` at db05148, Liberty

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
     - 0.134
     - 2.415 to 3.314
     - 2.581 / 2.973 / 3.439
     - ``make do-views`` at db05148; scripts/clock_report at db05148
   * - ``clk``
     - fast
     - 0.111
     - 1.122 to 1.520
     - 1.252 / 1.423 / 1.641
     - ``make do-views`` at db05148; scripts/clock_report at db05148
   * - ``ring_clk``
     - slow
     - 0.031
     - 0.395 to 0.428
     - 0.465 / 0.480 / 0.491
     - ``make do-views`` at db05148; scripts/clock_report at db05148
   * - ``ring_clk``
     - fast
     - 0.030
     - 0.171 to 0.205
     - 0.200 / 0.218 / 0.230
     - ``make do-views`` at db05148; scripts/clock_report at db05148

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
     - 3.077
     - 0.165
     - 0.5
     - sign-off at db05148
   * - ``clk``
     - typ_1p20V_25C
     - 502
     - 1.986
     - 0.118
     - 0.5
     - sign-off at db05148
   * - ``clk``
     - fast_1p32V_m40C
     - 502
     - 1.369
     - 0.076
     - 0.5
     - sign-off at db05148
   * - ``ring_clk``
     - slow_1p08V_125C
     - 180
     - 0.488
     - 0.015
     - 1.2
     - sign-off at db05148
   * - ``ring_clk``
     - typ_1p20V_25C
     - 180
     - 0.312
     - 0.016
     - 1.2
     - sign-off at db05148
   * - ``ring_clk``
     - fast_1p32V_m40C
     - 180
     - 0.214
     - 0.017
     - 1.2
     - sign-off at db05148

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
     - 0.0217
     - 0.0170
     - ``make do-views`` at db05148, Liberty
   * - ``pose_out_valid``
     - 1
     - 0.0035
     - 0.0028
     - ``make do-views`` at db05148, Liberty
   * - ``ring_out_valid``
     - 1
     - 0.0306
     - 0.0241
     - ``make do-views`` at db05148, Liberty
   * - ``pose_out_data``
     - 192
     - 0.0017 to 0.2543
     - 0.0014 to 0.1998
     - ``make do-views`` at db05148, Liberty
   * - ``pose_out_tag``
     - 8
     - 0.0023 to 0.0146
     - 0.0018 to 0.0114
     - ``make do-views`` at db05148, Liberty
   * - ``ring_out_data``
     - 8
     - 0.0040 to 0.0406
     - 0.0031 to 0.0319
     - ``make do-views`` at db05148, Liberty
   * - ``scan_out``
     - 8
     - 0.0024 to 0.0034
     - 0.0019 to 0.0027
     - ``make do-views`` at db05148, Liberty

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
     - 0.0306
     - 0.954
     - 1.091
     - 1.047
     - ``make do-views`` at db05148, Liberty and scripts/check_liberty
   * - ``ring_out_valid``
     - fast
     - 10
     - 0.0241
     - 0.405
     - 0.450
     - 0.432
     - ``make do-views`` at db05148, Liberty and scripts/check_liberty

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
     - ``make do-views`` at db05148, scripts/check_liberty
   * - fast
     - 9 of 9
     - +4.1%, ``ring_out_valid`` clock to output
     - ``make do-views`` at db05148, scripts/check_liberty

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
     - ``make do-views`` at db05148
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,209
     - ``make do-views`` at db05148
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 2,210
     - ``make do-views`` at db05148
   * - all
     -
     -
     -
     - 15,656
     - ``make do-views`` at db05148

.. end-scan
