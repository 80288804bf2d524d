Ordesa-MCE release notes
========================

After release 1.1
-----------------

The layout is release 1.1's. The shift mode's constraints no longer give the configuration registers two cycles, so every path out of them is checked at one 40 ns shift period, and ordesa_mce_shift.sdc among the views changes with them. The recorded sign-off of the released layout at db05148 with these constraints gave every figure of release 1.1 again, the shift mode's included (setup +15.123 ns at the slow corner, hold +0.049 ns at the fast corner), with the mutant bar still open (runs/shift-mode.rst, runs/signoff-shiftcfg-e1169d2.txt). The interface now gives the range of ``clk`` (down to a period of 80 ns) and the minimum reset length in ``clk`` cycles (21) as well as in ``ring_clk`` cycles.

Release 1.1
-----------

Release 1.1 hands the block to chip integration as the routed layout of the RTL frozen at 73cd815, built with the flow of e1169d2 and three ECO rounds on the extracted block, the third of which now also gives lane 1's ``part_final_sum[168]`` and ``part_final_carry[169]`` a clock buffer of their own, so that they capture later (useful skew). The RTL, the ports, the outline and the pins are those of release 1.0; the layout differs from it by two clock buffers, their nets and the nets that the third round routed again. The block is not signed off: one item is open, the mutant bar (below). The figures come from the recorded sign-off at commit 0800ebf, whose stage inputs are those of this release. The release run (``signoff run signoff/ordesa_mce.toml --release``) and a clean clone's ``make signoff`` are run on the tagged commit itself, so their record (runs/release-1.1.rst) lands in the commit after the tag.

Verdict
~~~~~~~

``signoff run signoff/ordesa_mce.toml --record -j 12`` at 0800ebf (runs/signoff-eco3skew-e1169d2.txt): SIGNOFF OPEN, 29 checks passed, one open (mutants, on signoff/pending with its figure and cause). The block is not signed off. ``signoff run --release`` allows no open item and sets a higher mutant bar, so the release run fails on it.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Setup is met: +0.014 ns at the slow corner, against -0.011 ns on one endpoint in release 1.0 (runs/closure.rst, section Third ECO round with a later clock on the capture registers).
- The ECO rounds give each net that they route again guides over its pins' box (flow/eco_guides.tcl), and offer repair passes with new estimates after legalisation (flow/eco.tcl); rounds 1 and 2 repeat release 1.0's databases byte for byte.
- scripts/clock_gate_report measures where each clock gate stands against its registers.
- The views, their checks and doc/integration_figures.rst are of this layout (runs/views-eco3skew-e1169d2.rst). scripts/check_liberty gives release 1.0's figures, but for one flat hold time at the slow corner, 1 ps less.

Figures
~~~~~~~

From the sign-off at 0800ebf unless named otherwise; doc/integration_figures.rst has the integration figures, each with its run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock
     - 133 MHz (7.518 ns) core clock ``clk``, 25 MHz ``ring_clk``
   * - Setup, every mode and corner
     - +0.014 ns at the slow corner; recovery +0.468 ns
   * - Hold, every mode and corner
     - +0.049 ns at the fast corner
   * - Clock slew, port skew
     - 76.02 ps at the typical corner (limit 150 ps); 0.165 ns
   * - ``clk`` insertion at the slow corner
     - 2.581 to 3.439 ns, port registers 0.127 ns from the mean (scripts/clock_report, 0800ebf)
   * - DRC, LVS, antenna, routing
     - 0 markers of the main rules, LVS clean with the SRAMs as black boxes, 0 antenna nets, 0 router violations
   * - Static drop
     - VDD 0.144%, VSS 0.161% of the supply
   * - Power, workload at 7.518 ns, typical corner
     - 166.6 mW
   * - Size
     - die 5034.96 x 1118.88 um; 165,133 placed cells, 109,236 logic cells and 8 SRAMs (bar 165,000 logic cells)
   * - Throughput, latency
     - one pose per 12 cycles, 75 cycles from input to output
   * - Mutants
     - 24 of 30 caught against 26 (open); 20 of 20 in control

Open items
~~~~~~~~~~

- Mutants 24 of 30 against 26; five survivors have proofs of a stated scope and one an argument (signoff/pending, row mutants; runs/bench-mutants.rst).
- The whole-map bench run uses a 100 ns core clock (signoff/pending, row full_map_nominal_clock).
- The placement of the frozen RTL misses the placed bound by 0.131 ns (signoff/pending, row closure_layout); the routed layout meets setup.
- flow/rc.tcl uses its slow-corner wire capacitance at the fast corner too (runs/closure.rst).
- Not in this release: the kit's extra DRC rules (not run above 10,000 cells by the sign-off), and LVS inside the SRAMs (black boxes).

Release 1.0
-----------

Release 1.0 hands the block to chip integration as the routed layout of the RTL frozen at 73cd815, built with the flow of e1169d2 and three ECO rounds on the extracted block. The block is not signed off: two items are open (below). The figures come from the recorded sign-off at commit 647ef75, whose stage inputs are those of this release. The release run (``signoff run signoff/ordesa_mce.toml --release``) and a clean clone's ``make signoff`` (a clone whose empty build folder was filled through the tree stage at an earlier commit with the same stage inputs, then brought to this one) are run on the tagged commit itself, so their record (runs/release-1.0.rst) lands in the commit after the tag. That record gives the release run's verdict (SIGNOFF FAIL on the two open items, 29 checks passed) and the clean clone's: SIGNOFF OPEN with every figure of the recorded run, and the final database, netlist and views identical to those of the working build.

Verdict
~~~~~~~

``signoff run signoff/ordesa_mce.toml --record -j 12`` at 647ef75 (runs/signoff-eco3-e1169d2.txt): SIGNOFF OPEN, 28 checks passed, two open, both on signoff/pending with their figure and cause. The block is not signed off. ``signoff run --release`` allows no open item, so the release run fails while either is open.

Views
~~~~~

``make views`` writes them into build/flow/views/ from the final database; doc/integration.rst, Views, describes each file. At commit 56260fa they were built from the candidate's final database, and scripts/check_views, scripts/check_liberty (9 of 9 figures within 5% of flat timing at each corner) and scripts/scan_shift (8 chains, 15,656 flops) passed on them (runs/views-eco3-e1169d2.rst).

- ordesa_mce.gds: layout, top cell ``ordesa_mce``
- ordesa_mce.lef: abstract with outline, pins, supply straps and obstructions
- ordesa_mce_slow.lib, ordesa_mce_fast.lib: timing models at 1.08 V, 125 C and at 1.32 V, -40 C, each written with only its own corner loaded
- ordesa_mce.v, ordesa_mce_powered.v: netlist without and with supply pins
- ordesa_mce_slow.spef, ordesa_mce_fast.spef: parasitics, with the note of the rules and factors that made them
- ordesa_mce_func.sdc, ordesa_mce_shift.sdc: constraints of the functional and scan shift modes
- ordesa_mce_north_head_receiver.pins, ordesa_mce_south_servo_link_framer.pins: pin order along the two neighbour edges
- ordesa_mce_scan_chains.tsv, ordesa_mce_scan_order.tsv: scan chains and the order of their flops

Figures
~~~~~~~

From the sign-off at 647ef75 unless named otherwise; doc/integration_figures.rst has the integration figures, each with its run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock
     - 133 MHz (7.518 ns) core clock ``clk``, 25 MHz ``ring_clk``
   * - Setup, every mode and corner
     - -0.011 ns on 1 of 32,184 endpoints at the slow corner (open)
   * - Hold, every mode and corner
     - +0.049 ns at the fast corner
   * - Clock slew, port skew
     - 76.02 ps at the typical corner (limit 150 ps); 0.165 ns
   * - ``clk`` insertion at the slow corner
     - 2.581 to 3.439 ns, port registers 0.127 ns from the mean (scripts/clock_report, 56260fa)
   * - DRC, LVS, antenna, routing
     - 0 markers of the main rules, LVS clean with the SRAMs as black boxes, 0 antenna nets, 0 router violations
   * - Static drop
     - VDD 0.144%, VSS 0.161% of the supply
   * - Power, workload at 7.518 ns, typical corner
     - 166.6 mW
   * - Size
     - die 5034.96 x 1118.88 um; 165,131 placed cells, 109,236 logic cells and 8 SRAMs (bar 165,000 logic cells)
   * - Throughput, latency
     - one pose per 12 cycles, 75 cycles from input to output
   * - Mutants
     - 24 of 30 caught against 26 (open); 20 of 20 in control

Open items
~~~~~~~~~~

- Setup -0.011 ns on one endpoint inside lane 1 (signoff/pending, row slack; runs/closure.rst, section Third ECO round).
- Mutants 24 of 30 against 26; five survivors have proofs of a stated scope and one an argument (signoff/pending, row mutants; runs/bench-mutants.rst).
- The whole-map bench run uses a 100 ns core clock (signoff/pending, row full_map_nominal_clock).
- The placement of the frozen RTL misses the placed bound by 0.131 ns (signoff/pending, row closure_layout).
- flow/rc.tcl uses its slow-corner wire capacitance at the fast corner too (runs/closure.rst).
- Not in this release: the kit's extra DRC rules (not run above 10,000 cells by the sign-off), and LVS inside the SRAMs (black boxes).
