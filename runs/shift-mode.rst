Shift mode without the configuration registers' two cycles
==========================================================

The functional mode gives every path from a configuration register (both sets of the lanes' head offsets, arm and solve coefficients, and the register block's plate origins, pitch and row scales) two cycles, because a set changes only while no pose uses it and a pose takes it only after a later commit (constraints/config.sdc). The shift mode sourced the same file. In shift every flip-flop of a chain, each configuration register included, takes a new bit at every edge of the 40 ns shift clock, so that reason does not hold there, and every path out of a configuration register was checked for setup against 80 ns instead of 40 ns. Nothing failed, since the shift paths are short and hold stays at the launching edge, but the shift mode's setup check was weaker than the requirement for 3,300 registers.

Fix
---

constraints/shift.sdc no longer sources constraints/config.sdc (commit 2597c3c). The other exceptions that the shift mode takes from the files of the functional mode were read one by one:

- The bound and the hold exception between ``clk`` and ``ring_clk`` (constraints/crossings.sdc) hold in shift: chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 7 the ``clk`` flip-flops, so no shift path crosses between the clocks, which stay asynchronous in shift.
- The bound and the hold exception from ``rst_n``, ``ring_rst_n`` and ``test_mode`` hold as well: shift holds ``test_mode`` at 1 by case analysis, and the resets stay released while the chains shift, which the integration manual's scan section now states.
- constraints/pose.sdc, ring.sdc, scan.sdc and ports.sdc set port delays, drive and load only.

constraints/flow.sdc, which the flow reads, sources config.sdc as before, so the layout does not change. The synthesis stage's hash now covers only the constraint files that flow.sdc reads (``FLOW_SDC`` in the Makefile), so that a change to the sign-off's mode files no longer rebuilds the layout.

Paths out of a configuration register
-------------------------------------

A first look on the clock stage's database of the rebuild (4_cts.odb, propagated clocks, no wire parasitics, slow corner), with the shift mode's constraints before the fix (those of 20126a1) and after it, in an openroad session of its own for each:

.. list-table::
   :header-rows: 1

   * - Path, mode shift, slow corner
     - Required before
     - Required after
     - Slack before
     - Slack after
   * - worst path out of a configuration register: ``u_regs.plate_y0[196]`` into lane 2's ``offset_y[101]`` (D)
     - 80.157 ns
     - 40.157 ns
     - 74.613 ns
     - 34.613 ns
   * - scan hop: lane 0's ``g_set[0].g_solve3[0].u_coefficient.value[0]`` into ``u_xbar.g_plate[0].u_bank_even.rdata_q[54]`` (SCD)
     - 80.427 ns
     - 40.427 ns
     - 78.065 ns
     - 38.065 ns

State of the runs
-----------------

The build folder was empty, so the released layout was rebuilt from committed files with ``make final`` at 2597c3c (the stage inputs of release 1.1, the synthesis hash aside), on the pinned thread counts. Finished: synthesis 352 s, floorplan 153 s, placement 1,316 s, clock tree 446 s, route 10,437 s. The route repeats the recorded one: 76,289 violations after the first iteration, none from the 18th, and antenna rounds of 158 nets with 278 diodes, 22 with 46 and 2 with 2. ECO round 1 took 3,494 s and ends at -0.020 ns after routing, and round 2 took 3,883 s and ends at -0.011 ns, both as recorded in runs/release-1.1.rst. Round 3 took 2,821 s and ends at +0.014 ns, and the final stage 1,023 s, so the rebuild is the released layout's. Its recorded sign-off is the next section.

Sign-off of the released layout
-------------------------------

The rebuild repeats the released layout stage by stage (section State of the runs). ``signoff run signoff/ordesa_mce.toml --record -j 12`` ran on its final database at db05148 from 19:32 to 20:17 UTC, beside ``make do-views`` and scripts/clock_report (runs/signoff-shiftcfg-e1169d2.txt and .json, runs/signoff.csv): **SIGNOFF OPEN, 29 checks passed, open: mutants** (24 of 30 against 26, on signoff/pending), with setup +0.014412 ns, hold +0.049043 ns, 166.59 mW and the other figures of the run at 0800ebf; the bench's runs took 58 s beside the views.

The shift mode's effective constraints at each corner (timing/shift/CORNER/effective.sdc in the run folder) hold no multicycle path, against two in the functional mode's, and the run counts 20,164 excepted endpoints against 32,066 at 0800ebf. The shift mode's figures equal those of the sign-off at 0800ebf, since its worst paths do not start at a configuration register:

.. list-table::
   :header-rows: 1

   * - Mode shift
     - Slow
     - Typical
     - Fast
   * - Setup slack (ns)
     - +15.123
     - +16.569
     - +17.373
   * - Hold slack (ns)
     - +0.168
     - +0.095
     - +0.049

The worst shift setup path runs from ``ring_in_valid`` into ``u_ring.reply_shift[49]``. The functional mode's figures are those of the run at 0800ebf as well: setup +0.014 ns at the slow corner, hold +0.049 ns at the fast corner.

Paths out of configuration registers on the final database, each SDC in an openroad session of its own with the sign-off's slow-corner SPEF (parasitics/slow_1p08V_125C.spef of this run) and the slow Liberty of the cells and SRAMs:

.. list-table::
   :header-rows: 1

   * - Path, mode shift, slow corner
     - Arrival
     - Required before
     - Required after
     - Slack after
   * - worst path out of a configuration register: ``u_regs.plate_x0[97]`` into lane 3's ``offset_x[130]`` (D)
     - 12.252 ns
     - 81.273 ns
     - 41.273 ns
     - +29.021 ns
   * - scan hop: lane 0's ``g_set[0].g_solve3[0].u_coefficient.value[0]`` into ``u_xbar.g_plate[0].u_bank_even.rdata_q[54]`` (SCD)
     - 3.487 ns
     - 81.569 ns
     - 41.569 ns
     - +38.083 ns

From the report after the fix::

                               40.000   40.000   clock clk (rise edge)
                                2.908   42.908   clock network delay (propagated)
                               -1.200   41.708   clock uncertainty
                                0.058   41.765   clock reconvergence pessimism
                                        41.765 ^ g_lane[3].u_lane.offset_x[130]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                               -0.493   41.273   library setup time
                                        41.273   data required time

Before it the capture edge was the one at 80 ns and the required time 81.273 ns, two shift periods.
