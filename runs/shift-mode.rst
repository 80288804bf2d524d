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

The build folder was empty, so the released layout is being rebuilt from committed files with ``make final`` at 2597c3c (the stage inputs of release 1.1, the synthesis hash aside), on the pinned thread counts. Finished: synthesis 352 s, floorplan 153 s, placement 1,316 s, clock tree 446 s, route 10,437 s. The route repeats the recorded one: 76,289 violations after the first iteration, none from the 18th, and antenna rounds of 158 nets with 278 diodes, 22 with 46 and 2 with 2. ECO round 1 took 3,494 s and ends at -0.020 ns after routing, and round 2 took 3,883 s and ends at -0.011 ns, both as recorded in runs/release-1.1.rst. Round 3 took 2,821 s and ends at +0.014 ns, and the final stage 1,023 s, so the rebuild is the released layout's. The recorded sign-off with the new shift constraints started on it at 19:32 UTC, so the shift mode's figures of the released layout are not yet measured. The record is completed with that run.
