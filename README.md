# Ordesa-MCE

Ordesa-MCE is the grid-map pose correction engine of a stage metrology ASIC. It takes an uncorrected six-axis pose from the head receiver, places the four encoder heads on their grating plates, interpolates each plate's calibration map, solves for the pose correction in three iterations and a final six-axis pass, and passes the corrected pose to the servo-link framer. It is one flat macro in IHP SG13G2 with eight 256x64 SRAMs, clocked at 133 MHz, and configured over an 8-bit register ring.

The block is not signed off. The RTL was frozen at commit 2522a49 and reopened once, for the timing after the clock tree of its placement by unit: configuration writes from the register block and the scheduler's broadcast crossed the 5 mm strip in one cycle. Each lane now registers its own write strobe, field and data before decoding them, the scheduler keeps a copy of its engine state for each lane, and the map write path is registered at the scheduler and the banks. The RTL is frozen again at commit 73cd815, and its outline stays as frozen in flow/config.mk. A first layout of earlier RTL went to GDS and through the whole sign-off (runs/first-layout.rst). The netlist of RTL 2522a49 (flow 102aa62) was routed to GDS and through the recorded sign-off at commit 29aba8a: DRC, LVS, routing, static drop, power and clocks pass, and one antenna net, setup, hold, slew, capacitance and clock fanout are open (runs/signoff-102aa62.txt, runs/closure.rst). The layout of the RTL frozen at 73cd815 was routed to GDS and through the recorded sign-off five times. The first route (route stage of 8d6329a, run at 1634d37, runs/signoff-73cd815.txt) missed setup by 1.922 ns and recovery by 0.614 ns, because the flow's wire estimates put the routed wires at a third less capacitance than the sign-off's extraction. The flow now estimates with values fitted to that extraction (flow/rc.tcl), splits the clock roots in the tree stage and repairs on the global routes; its route of the same placement (flow e1169d2, run at a58db72) missed setup by 0.256 ns on 10 endpoints and hold by 0.136 ns on 27 SRAM data pins. Two ECO rounds (flow/eco.tcl, flow/eco_round.tcl) then repaired the extracted block and routed the changed nets again (run at 801729c, runs/signoff-eco-e1169d2.txt: setup -0.011 ns on one endpoint, one clock pin at 150.86 ps), and a third round hung that clock pin on a buffer of its own (flow/eco_round3.tcl, flow/eco_clock_pins.tcl; run at 647ef75, runs/signoff-eco3-e1169d2.txt: setup still -0.011 ns). Release 1.0 is that layout, tagged `v1.0` at commit 53bb992 (runs/release-1.0.rst). The third round now also hangs the clock pins of the two lane 1 registers that capture the worst paths on buffers of their own, so that they capture later (useful skew). That layout (run at 0800ebf, runs/signoff-eco3skew-e1169d2.txt) stands at SIGNOFF OPEN with one item open: 29 checks pass, setup (+0.014 ns), hold, recovery, DRC, LVS, routing, antenna, electrical, clocks, static drop and power among them, and the mutant bar is open (24 of 30 against 26, in signoff/pending; runs/closure.rst, runs/bench-mutants.rst). Unless a row names another run, layout figures are those of the sign-off at db05148, a rebuild of that layout from an empty build folder whose figures equal those of the sign-off at 0800ebf, with the shift mode no longer giving the configuration registers two cycles (runs/shift-mode.rst). Release 1.1 is this layout, tagged `v1.1` at commit 2a5209b: its release run fails only on the mutant bar (30 checks passed), as the release bars allow no open item, and a clean clone's `make signoff` rebuilt every result and reproduced these figures (runs/release-1.1.rst). Release 1.0 (`v1.0`) is the layout before the later clock.

![Routed first layout: SRAM rows north and south, supply pins on TopMetal1 along the middle, pose-in pins north-west, pose-out pins south-east](doc/routed.png)

Routed block of the first layout (RTL 8fb704c), drawn by the flow's final report from 6_final.odb and reduced to 2400 pixels wide. The placement of the RTL frozen at 73cd815 by unit, coloured by unit with its regions drawn, is runs/placement-units.png (`make picture`, flow of commit 73cd815). The routed block of the netlist of RTL 2522a49 (flow 102aa62), from its final report, is runs/routed-102aa62.png, and that of the RTL frozen at 73cd815 after the three ECO rounds with the later clock is runs/routed-eco3skew-e1169d2.png (runs/routed-eco3-e1169d2.png without the later clock, runs/routed-eco-e1169d2.png after two rounds).

## Targets and results

Layout figures come from the recorded sign-off run `signoff run signoff/ordesa_mce.toml --record -j 12` at commit db05148 on the routed layout of the RTL frozen at 73cd815 with the flow of e1169d2 and its three ECO rounds, the third with the later clock on lane 1's capture registers (runs/signoff-shiftcfg-e1169d2.txt, runs/signoff.csv; every figure equal to that of the run at 0800ebf, runs/signoff-eco3skew-e1169d2.txt), unless the row names another run. The same layout without the later clock (sign-off at 647ef75, release 1.0, runs/signoff-eco3-e1169d2.txt), the same route after two ECO rounds (sign-off at 801729c, runs/signoff-eco-e1169d2.txt), the same route without the ECO rounds (sign-off at a58db72, runs/signoff-e1169d2.txt), the route of 8d6329a (sign-off at 1634d37, runs/signoff-73cd815.txt) and flow 102aa62 (RTL 2522a49, sign-off at 29aba8a, runs/signoff-102aa62.txt) are named where their figure is compared or is the only one. The first layout (RTL 8fb704c, runs/first-layout.rst) is named where its figure is the only one.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | one pose per 24 cycles or better | 12 cycles per pose | bench `test=workload`, fa722a6 |
| Multiplier cycles per pose | 48 at most | 48 (4 multipliers x 12) | bench, fa722a6 |
| Latency, input to output | 76 cycles at most | 75 | bench, every run, RTL 73cd815 |
| Iteration, pose update to update | 18 cycles at most | 18, 17, 17 (updates in cycles 18, 35 and 52) | bench with the update probe, tests/unit/bench_bounds.sh, RTL 73cd815 |
| Commit and write timing at the register block | new set from the cycle after the commit is carried out (E + 1), head register written and `ack` at E + 3 | as specified, every trial; each figure moved by one cycle fails | tests/unit/bench_cycles.sh, RTL 73cd815 |
| Accuracy, RMS against the floating-point reference | 0.15 nm, 0.5 nrad | x 0.088, y 0.087, z 0.077 nm; Rx 0.364, Ry 0.314, Rz 0.355 nrad | `python3 model/accuracy.py`, 10,000 poses |
| Bench bit-exact to the model | all runs | 12 of 12 runs pass, with the new switch and reset_lane tests; 30.9 s in all against the 40 s the sign-off asks (runs/bench-mutants.rst) | sign-off bench, RTL 73cd815 |
| Coverage | 90% of lines and branches | 100% of lines (945), 100% of branches (382) | sign-off coverage, RTL 73cd815 |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), 20 of 20; survivors 16 and 23 proved equal, 4 proved to change only an idle SRAM address, 24 proved equal while the core reset stays released, 8 proved equal at the banks but not at the lanes (`make formal`); 25 of 30 on RTL 2522a49 | sign-off mutants, RTL 0850946 and 73cd815; recorded sign-off at 29aba8a |
| Carry-save faults planted in a copy | each caught | 4 of 4 | sign-off faults, 162a901 |
| Gate-level simulation, synthesised and final netlists | every run from four starts | 24 of 24 | sign-off gatesim, RTL 73cd815 |
| Size | 110,000 cells planned; the sign-off's bar 165,000 | 109,244 cells without buffers and ties (109,236 logic cells and 8 SRAMs), 15,660 flip-flops, 1,791,344 um2 | synthesis with units kept, RTL 73cd815 (runs/closure.rst) |
| Cells named under a unit | over 99% of logic cells | 100% (scripts/check_units) | synth stage, RTL 73cd815 |
| Outline | 4.5:1, 46% starting utilization | die 5034.96 x 1118.88 um (5,633,516 um2), core 4999.20 x 1081.08 um, 46.1% at freeze, 46.4% with the units kept | flow/outline.tcl on the synthesis of 2522a49, frozen in flow/config.mk |
| Setup, slow corner, after placement | WNS no worse than -0.376 ns | -0.507 ns in the functional mode, 49 endpoints, TNS -4.5 ns (open: map read data into the register block); `xbar` +1.967, `reduce` +0.367, `broadcast` +1.586 | flow 73cd815 (runs/closure.rst; -0.345 ns for RTL 2522a49 with flow 102aa62) |
| Setup, slow corner, after the clock tree | met | -0.010 ns in the functional mode, 2 endpoints (open); hold +0.068 ns slow, +0.049 ns fast; `xbar` +1.682, `reduce` +0.544, `broadcast` +1.315 | clock stage, flow 73cd815, placement parasitics (-0.978 ns for RTL 2522a49) |
| Global routing | no overflow | 0 overflowed edges | flow 73cd815 (runs/closure.rst) |
| Setup, every mode and corner, final | met | +0.014 ns at the slow corner, inside lane 1 from its `a_select` register into `part_sum[98]`, after the later clock on `part_final_sum[168]` and `part_final_carry[169]` (-0.011 ns into `part_final_sum[168]` without it, at 647ef75; six ECO repairs of that endpoint left it no better, runs/closure.rst); recovery +0.468 ns | sign-off slack, flow e1169d2 with the ECO rounds (-0.256 ns before the ECO rounds, -1.922 ns for the route of 8d6329a, -2.417 ns for flow 102aa62) |
| Hold, every mode and corner, final | met | +0.049 ns at the fast corner (plate 0's bank enable into its SRAM's `A_MEN`), +0.168 ns at the slow corner | sign-off slack, flow e1169d2 with the ECO rounds (-0.136 ns before the ECO rounds) |
| Group `xbar` | met | +0.346 ns | sign-off, flow e1169d2 with the ECO rounds |
| Group `reduce` | met | +0.360 ns | sign-off, flow e1169d2 with the ECO rounds |
| Group `broadcast` | met | +0.322 ns | sign-off, flow e1169d2 with the ECO rounds |
| Clock tree, port registers within the skew window | 0.5 ns (`clk`), 1.2 ns (`ring_clk`) | 0.127 ns and 0.014 ns from the mean at the slow corner; `clk` insertion 2.58 to 3.44 ns at 15,469 sinks, 0.86 ns from first to last (the SRAMs' delayed branches included) | scripts/clock_report, flow e1169d2 with the ECO rounds (runs/views-eco3skew-e1169d2.rst) |
| Clock slew and port skew | 150 ps; port registers within 0.5 ns (`clk`) and 1.2 ns (`ring_clk`) of the mean | 76.02 ps at the typical corner on the worst register clock pin (150.86 ps on plate 2's `map_data[10]` before the third ECO round gave it a buffer of its own); port skew 0.165 ns at the slow corner | sign-off clocks, flow e1169d2 with the ECO rounds |
| Electrical | Liberty and SDC limits, buffered ports | no pin over a slew, capacitance or fanout limit | sign-off electrical, flow e1169d2 with the ECO rounds |
| Routing on Metal1 to Metal5, TopMetal2 untouched, fill cells only | clean | no router violation, no signal net open | sign-off routing, flow e1169d2 with the ECO rounds (scripts/check_layout: first layout) |
| Antennas | none | 0 nets | sign-off antenna, flow e1169d2 with the ECO rounds |
| LVS | clean | pass (the SRAMs are black boxes) | sign-off lvs, flow e1169d2 with the ECO rounds |
| DRC | clean | 0 markers of 590 main rules (the kit's extra rules are not run above 10,000 cells) | sign-off drc, flow e1169d2 with the ECO rounds |
| Power, workload at 7.518 ns | reported | 166.6 mW at the typical corner over 87.1 us of the pose stream | sign-off power, flow e1169d2 with the ECO rounds (166.5 mW before the ECO rounds) |
| Static drop per rail | 3% at most | VDD 1.73 mV (0.144%), VSS 1.93 mV (0.161%), fed at the 66 TopMetal1 pin shapes of each rail | sign-off ir, flow e1169d2 with the ECO rounds |
| Scan chains on the final netlist | every chain shifts | 8 chains (187 flops on `ring_clk`, 2,209 or 2,210 on `clk`) pass | scripts/scan_shift in `make do-views`, flow e1169d2 with the ECO rounds (runs/views-eco3skew-e1169d2.rst) |
| Four-state simulation, no control output unknown after reset | pass | pass (589 clk and 111 ring_clk cycles, 6 poses, 3 ring requests) | scripts/four_state_sim on the final database, flow e1169d2 with the ECO rounds (runs/views-eco3skew-e1169d2.rst) |

## Closed and open

Closed: the specification, the interface and the design review, with the reviews of the carry-save change and of the closure plan (rows V1 to V3); the bit-exact model, the wordlength search and the accuracy test; the schedule search for 2, 3 and 4 multipliers; the RTL of every unit at full size, frozen again at 73cd815 with configuration and map writes registered at the lanes, the scheduler and the banks; the bench with its twelve runs, which measures the latency and iteration bounds itself, writes and reads back the whole map, and checks a commit's switch, a write refused in a set in use, reads right after writes and each reset across a lane write; the commit and write cycles against the register block (tests/unit/bench_cycles.sh); coverage at 100%; the carry-save faults of the sign-off's faults check; the proofs that the transform's carry-save pair never wraps and on five mutant survivors, each stating what it covers (tests/formal, `make formal`); constraints for both modes; the floorplan with the SRAM side keep-out, the power grid, scan with port buffers, the clock stage and routing scripts; each adder and each unit mapped apart, with the adder depth, the unit names and the select flops checked after synthesis (scripts/check_adders, check_units, check_selects); the floorplan by unit with 24 um channels and its region fill check; deep buffer trees rebuilt on the final placement (flow/buffer_trees.tcl); the configuration writes and broadcast after the clock tree; the hand-off views (`make views`); the first layout, flow 102aa62 and the RTL frozen at 73cd815 to GDS, with the recorded sign-offs of flow 102aa62 and of the RTL frozen at 73cd815 (DRC, LVS, routing, antenna, static drop, power, clocks and function pass on the latter); the flow's wire estimates fitted to the sign-off's extraction (flow/rc.tcl, flow/rc_fit); the route of the frozen RTL with them and three ECO rounds on the extracted block (flow/eco.tcl, flow/eco_round.tcl), and, in the third, a later clock on the two lane 1 registers that capture the worst paths, with setup (+0.014 ns), hold, recovery, clocks, slew, capacitance and fanout met at the sign-off (run at 0800ebf, and at db05148 with the shift mode's paths out of the configuration registers checked at one shift period); the hand-off views of that layout, built and checked, and the project's own checks on it, the four-state simulation included (runs/views-eco3skew-e1169d2.rst); where each clock gate stands against its registers, measured (scripts/clock_gate_report); the integration manual's figures generated from the views and sign-off (scripts/integration_figures); releases 1.0 (tag `v1.0`, 53bb992) and 1.1 (tag `v1.1`, 2a5209b), each with its release run and a clean clone's rebuild that reproduced every result (runs/release-1.0.rst, runs/release-1.1.rst); the project's own checks, each seen to fail on a bad input (tests/unit, the view check on a small block of its own); CI from a clean checkout.

Open:
- Mutants: 24 of 30 against 26, the one item open in the recorded sign-off at db05148; a run with the sign-off's time-outs four times longer left the same six survivors (runs/bench-mutants.rst).
- The frozen RTL's placement misses the placed bound by 0.131 ns (map read data into the register block).
- flow/rc.tcl uses its slow-corner wire capacitance at the fast corner as well, 27% above the sign-off's fast-corner extraction, which flatters hold in the flow's estimates; it is to be corrected with the next run of the tree stage (runs/closure.rst).
- The whole-map run uses a 100 ns core clock, since at 7.518 ns it alone would take some 28 s of the 40 s that all runs may take. That period lies outside the range of the core clock (up to 80 ns) over which the interface holds.
- One gate serves every register of an enable, so the registers of a gate spread over a median of 160 by 68 um and up to 975 by 178 um; a gate stands a median of 26 um from their centroid (runs/closure.rst, section Layout of the frozen RTL).
- signoff/pending lists every miss with its figure.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang frontend), the IHP SG13G2 kit, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Test

    make ci

runs the model's self-test, accuracy test and generated-file checks, the unit tests that need only the sources (tests/unit: the adder and select checks, the wrap proof, the ring bench, the bench's bound and cycle checks, the view check on a small block, the integration figures' check on small views and the clock gate report's check on small databases) and the sign-off's lock, design, bench, coverage and mutant checks (on six cores), and beside them the flow through global placement (global placement on eight threads) with its checks, `signoff run --early` on the placed database, scripts/check_floorplan and scripts/scan_shift; the log of the checks on the sources is printed when both are done, and either failing fails the run. `.ci/run` calls it. CI on a clean checkout of dfea72d passed in 1,217 s (20 minutes 17 seconds; 1,500 s at cac849d; 1,519 s for a clean-clone run of 801729c with an empty HOME, 41 minutes 36 seconds at 5d8992e with everything in one line and global placement on four threads), just over the 20 minutes aimed at: synthesis 288 s, the floorplan 126 s and timing-driven global placement 888 s take most of it. `make formal` runs the five mutant proofs (13 minutes) outside CI.

`make signoff` builds the routed database and the GDS from a clean checkout (synthesis through placement on four threads, the clock tree on eight, routing, the ECO stage and the final stage on twelve), runs the whole sign-off on it, and then the project's own checks on the final database.

`make views` (also a step of `make signoff`) writes the hand-off views of the final database into build/flow/views/: the GDS, an abstract LEF, Liberty models at the slow and fast corners with area and leakage, the netlist without and with supply pins, SPEF at both corners with a note of the rules that made each, the SDC of the modes func and shift, the pin order along the north edge (head receiver) and the south edge (servo-link framer), and the scan chains with their order. Each timing model is written in an openroad session with only its own corner loaded, and without the ports' driving cell, which the model would otherwise count into every arc. The platform's extraction rules are nominal only, so the corner SPEF files are the nominal extraction with capacitance scaled by 1.12 and 0.88, as in the sign-off's corners, not extractions with corner rules. scripts/check_views then compares every view with the final database and its SDC, scripts/check_liberty compares each Liberty model with flat timing at its corner, and scripts/scan_shift shifts every chain of the scan view. On the final database of the layout after the three ECO rounds all of them pass (runs/views-eco3-e1169d2.rst). doc/integration.rst is the manual for chip integration, with that layout's figures (doc/integration_figures.rst, written by scripts/integration_figures).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; mce_pkg.sv and mce_sched_pkg.sv are generated by model/ |
| tb/ | the top-level bench |
| model/ | floating-point reference, bit-exact model, wordlength search, schedule search, vector and package generators |
| tests/ | bench vectors generated by model/gen_vectors.py, the ring unit bench, the four-state bench, and unit tests of the project's checks |
| constraints/ | SDC by clock and interface, for the modes func and shift and for the flow |
| flow/ | flow settings and scripts by stage |
| scripts/ | the project's checks: floorplan, layout, clock report, scan shift, four-state simulation |
| signoff/ | sign-off configuration, limits and the list of open items |
| doc/ | specification (plan.rst), interface, integration manual, design review, release notes, layout pictures |
| runs/ | run table, sign-off figures and records |
