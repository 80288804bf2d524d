Closure of the frozen RTL
=========================

The frozen RTL (commit 2522a49) was taken through the flow with each unit kept through mapping (runs/synthesis.rst) and held together by regions during global placement. Every figure below names the commit of the flow that made it. Timing is read with constraints/func.sdc at the slow corner, placement parasitics and the sign-off's 5% derates, on the stage's database (ideal clocks at placement, propagated after the tree).

Synthesis
---------

The synthesis of commit 5798986 gives 108,238 logic cells, 15,199 flip-flops and 1,762,540 um2 of standard cells (Liberty), with every logic cell named under its unit. scripts/check_units passes on it (0 of 108,238 cells without a unit) and fails on the flat synthesis of 2522a49 (68,961 of 107,008, 64.4%). scripts/check_selects passes with 64 select registers and fails on the merged netlist (38 flops). Both run in the synth stage.

Floorplan by unit, first attempt
--------------------------------

Flow of commit 3024aed with the fixes below. Regions for lane 0, lane 1, the central block (u_sched, u_reduce, u_out), lane 2 and lane 3 were sized at the placement density and laid west to east with the central block on the middle of the core::

    [INFO FLW-1002] region lane_0: 26343 cells, 427378 um2, x 164.64 to 1177.92 um, y 207.90 to 910.98 um
    [INFO FLW-1002] region central: 9980 cells, 222632 um2, x 2253.12 to 2781.12 um, y 207.90 to 910.98 um
    [INFO FLW-1005] region lane_0: 427378 um2 of cells in 712417 um2 of rows, 60.0%
    [INFO FLW-1007] outside the regions: 150524 um2 of cells in 1153661 um2 of rows, 13.0%

Three faults of the tools were found on the way and fixed in the flow.

- Global placement stopped on the first region (``GPL-0301 Utilization 111.949 % exceeds 100%``), with 291,479 um2 of fixed area counted inside a region of 708,367 um2 that holds no fixed cell. The placer's region set-up marks every placement blockage of the core as unusable for each region, wherever it lies, so the 257,385 um2 of SRAM keep-outs were subtracted from every region. cut_rows has already left no row under the keep-outs, so flow/regions.tcl holds them aside through global placement and flow/global_place.tcl restores them. The regions then stood at 60 to 66% in the placer's count, with its cell padding.
- Timing-driven global placement stopped for over 20 minutes in its first buffering pass, in parasitic reduction of one net (``sta::ReduceToPi::reducePiDfs`` under ``rsz::RepairDesign::repairNet``). The largest signal net is the scan enable behind its port buffer, with 15,472 pins. With timing-driven placement off, the resize step stalled on the same net. The net now gets its own tree of sg13g2_buf_4 by location after stitching (flow/scan_enable_tree.tcl, 2,211 buffers in four levels, built in the database, since the resizer's insert_buffer stopped there with EST-0104).
- The region check (flow/region_check.tcl) is seen to fail on the quarter-core lane regions of commit 9d8ba84 (tests/unit/region_check.sh, in CI)::

    [INFO FLW-1007] outside the regions: 373157 um2 of cells in 315742 um2 of rows, 118.2%
    [WARNING FLW-1008] the rows outside the regions are 118.2% full, over 60%

Legalisation after the regions were released moved 136,797 cells by 3.1 um on average and 80.4 um at most (3_5_place_dp.log). The placement picture shows every lane in its place, lane 0 in the west, and the central block between lanes 1 and 2, but the register block and ring node spread along the whole pose-in window and down the west end, and the scheduler at the south-west corner of the central block, 700 um from its handshake pins.

Timing of the first attempt, without timing-driven placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - ``xbar`` (ns)
     - ``reduce`` (ns)
   * - placement (ideal clocks)
     - -9.039
     - -12,286.2
     - 6,259
     - +3.290
     - -1.133
   * - clock tree, before repair (clock stage report, flow constraints)
     - -9.565
     - -23,864.6
     -
     -
     -
   * - clock tree, after repair
     - -3.080
     - -4,591.0
     - 5,047
     - +3.071
     - -1.351

The placed paths were config writes inside the register block (``u_regs.cfg_addr[1]`` into ``u_regs.plate_x0[162]``, -9.04 ns, 16 ns of arrival through buf_1 fan-out trees across 2 mm), the scheduler's broadcast into the lanes (``u_sched.engine_empty`` into ``g_lane[2].u_lane.bcast_oy``, -8.0 ns) and the core reset into the east banks (-6.2 ns from the west end). After the tree's repair the worst paths are inside the lanes (3,812 of 5,047 endpoints), for example ``a_select[19]`` into ``part_carry[89]`` in lane 0 at -3.04 ns: about 9 ns of logic, of which some 2.5 ns are fan-out buffers (sg13g2_buf_1 and _2 at eight loads each) that the non-timing-driven resize step put in. The tree itself cost 0.5 ns between placement and the tree, against 2.8 ns in the second layout, with insertion of 3.4 to 3.8 ns at the lane registers (a buffer every 300 um on the trunk).

Floorplan by unit, second attempt
---------------------------------

Flow of commit 102aa62, on the same synthesis. The paths of the first attempt called for three changes, all in one run:

- The register block and ring node get a region at the west end, beside their pins (filled to 68%, so that the lanes still fit the core with 30 um channels), since their config writes ran through buf_1 trees spread over 2 mm.
- The scheduler gets a strip of six rows along the top of the central block, under the handshake pins, and the core reset synchroniser moves into the central block, so that the reset reaches both ends of the strip from the middle.
- Timing-driven placement is on again. Its buffering passes stalled on the scan enable net, so the net's tree is built before global placement, on the places of the first global placement, and its nets are held out of buffering until stitching is done.

::

    [INFO FLW-1002] region ring: 2944 cells, 87452 um2, x 48.00 to 231.36 um, y 207.90 to 910.98 um
    [INFO FLW-1002] region lane_0: 26343 cells, 427378 um2, x 261.60 to 1274.88 um, y 207.90 to 910.98 um
    [INFO FLW-1002] region central: 9717 cells, 216659 um2, x 2350.56 to 2879.04 um, y 207.90 to 888.30 um
    [INFO FLW-1002] region scheduler: 272 cells, 6222 um2, x 2350.56 to 2879.04 um, y 888.30 to 910.98 um
    [INFO FLW-1002] region lane_3: 26297 cells, 427170 um2, x 3953.76 to 4966.56 um, y 207.90 to 910.98 um
    [INFO FLW-1005] region ring: 87452 um2 of cells in 128917 um2 of rows, 67.8%
    [INFO FLW-1007] outside the regions: 62824 um2 of cells in 1024407 um2 of rows, 6.1%
    [INFO GPL-0107] Timing-driven: repair_design delta area: 151693.031 um^2 (+155.52%)

Legalisation moved the cells by 3.5 um on average and 81.7 um at most. Placement now meets its bound:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - ``xbar`` (ns)
     - ``reduce`` (ns)
   * - second layout (flat synthesis, 9c4e3bd)
     - -0.973
     - -36.6
     - 200
     - +3.089
     - -0.182
   * - first attempt by unit (3024aed and fixes)
     - -9.039
     - -12,286.2
     - 6,259
     - +3.290
     - -1.133
   * - second attempt by unit (102aa62)
     - -0.345
     - -2.6
     - 31
     - +1.837
     - +0.621

The 31 failing endpoints are the tree's input registers from lane 0, the farthest lane (``g_lane[0].u_lane.tree_final`` into ``u_reduce.tsum_q[17]``, -0.345 ns), the plate-select shift inside lane 0 (-0.181 ns), and the scheduler's update stage into lane 2's pose registers (-0.111 ns). runs/placement-units.png is this placement, coloured by unit, with the regions drawn.

Clock tree of the second attempt
--------------------------------

The clock stage (flow/clock.tcl, a trunk buffer every 300 um) reported, with the flow constraints::

    before repair: setup WNS -2.625 ns, TNS -4433.8 ns, hold WNS -1.004 ns
    after repair: setup WNS -1.289 ns, TNS -2195.7 ns, hold WNS 0.028 ns
    group xbar: WNS 1.836 ns
    group reduce: WNS 0.335 ns

Read with constraints/func.sdc after the tree (port budgets from the mean arrival), setup is -0.978 ns over 180 endpoints (TNS -29.9 ns) and hold +0.074 ns at the slow corner. The worst paths are the register block's configuration writes into the clock-gate enables of lane 2's configuration fields (``u_regs.cfg_addr[9]`` into ``g_lane[2].u_lane.g_set[0].u_oy.u_gate.u_cell/GATE``, -0.978 ns), which run from the west region 2.7 to 3.7 mm east, then the scheduler's broadcast into lanes 0 and 2 (72 endpoints) and the register block into lanes 2 and 3 (51). The tree cost 2.3 ns of setup between placement and the tree before repair, against 0.5 ns in the first attempt, where the placement itself was far from the clock. Insertion at the lane registers is 3.4 to 3.9 ns.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments Metal2 / 3 / 4 / 5
     - Usage Metal2 / 3 / 4 / 5
     - Overflowed edges
   * - second layout (flat synthesis)
     - 0.65 / 0.5 / 0.15 / 0.15
     - 57% / 66% / 31% / 54%
     - 9 (1 on Metal3, 8 on Metal5)
   * - first attempt by unit
     - 0.65 / 0.3 / 0.15 / 0.15
     - 62% / 67% / 32% / 51%
     - 0
   * - second attempt by unit
     - 0.65 / 0.3 / 0.15 / 0.15
     - 65% / 74% / 45% / 60%
     - 19 (1 on Metal2, 1 on Metal3, 17 on Metal5)
   * - second attempt by unit, commit 1c3a365
     - 0.65 / 0.2 / 0.15 / 0.05
     - 64% / 65% / 40% / 49%
     - 0

The second attempt's edges lie at the west corner of the north SRAM row beside the central block (x = 2,635 to 2,650 um, y = 842 to 986 um) and along lane 1's east edge and the bank output rows of plate 2 odd (x = 1,915 to 2,189 um), where the partial sums and the broadcast cross into the central block. Timing-driven placement kept its 13,196 buffers (+5.3% area) and packed the lanes, so the horizontal layers carry more than in the first attempt. The flow no longer passes overflow to the detailed router, so the stage stopped. With Metal3 and Metal5 giving back more tracks (0.2 and 0.05, commit 1c3a365) the same placement routed globally without overflow in 9.5 minutes on twelve threads, and detailed routing started from it.

Detailed routing
----------------

Detailed routing of that global route (twelve threads, started at the stage's own pin access) was still running when this record was written. Its violation count by iteration, from 5_2_route's log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 73,554
     - 14.0
   * - 1
     - 24,710
     - 12.4
   * - 2
     - 23,365
     - 14.0
   * - 3
     - 1,242
     - 8.7
   * - 4
     - 396
     - 3.3
   * - 5
     - 244
     - 2.5
   * - 6
     - 174
     - 4.8
   * - 7
     - 138
     - 3.3
   * - 8
     - 116
     - about 9

The count still fell at every iteration, but slowly after the fifth. Not run on the frozen RTL: the end of detailed routing, antenna repair, fill, the final stage and its GDS, the ECO stage, the hand-off views and the sign-off. The flow's figures above are from placement parasitics. A run of the route stage from the clock stage's database rebuilds this state.

Reopened RTL
------------

The timing after the tree of flow 102aa62 reopened the RTL for configuration writes and the scheduler's broadcast (the specification's sections Configuration writes and commit, and RTL freeze). Flow 102aa62 was first rebuilt from committed files at eight threads (worktree of commit 29aba8a with the Makefile of this work), and gave the earlier figures again exactly: placed setup -0.345 ns over 31 endpoints (``xbar`` +1.837, ``reduce`` +0.621), and after the tree -0.978 ns over 180 endpoints with hold +0.074 ns. ``make unit-paths`` (flow/unit_paths.tcl, added here) sorts the failing endpoints of that tree by start and end unit::

    from       to         endpoints  worst_ns
    u_regs     lane_2            38    -0.978
    u_regs     lane_3            13    -0.645
    u_sched    lane_0            48    -0.583
    u_regs     lane_1             2    -0.539
    lane_0     u_reduce          12    -0.400
    lane_0     lane_0            16    -0.362
    u_sched    lane_2            24    -0.271

Every failing path from u_regs starts at ``cfg_addr`` and ends at a clock gate's enable; those from u_sched start at ``engine_empty`` (24, into the coefficient registers) and at the broadcast select into the lanes' pose registers (56). None starts at ``u_regs.active_set``: its worst slack is +0.855 ns, into u_regs' own plate origins, so the commit stays one register (design review V3).

The change took three forms before it was frozen, each synthesised with the units kept (scripts/check_units):

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - Flip-flops
     - Area (um2)
     - Outcome
   * - 2522a49 (synthesis of 5798986)
     - 108,238
     - 15,199
     - 1,762,540
     - the earlier freeze
   * - 1d7ad97, picks kept as modules
     - 126,992
     - 16,615
     - 2,044,365
     - the kept pick modules stopped constant propagation, so every constant control and mask bit kept a flop and a multiplexer (lanes 28,700 cells against 24,100); the regions did not fit (FLW-1001)
   * - 81c9647, plain selects
     - 108,959
     - 15,474
     - 1,782,491
     - placed and taken through the tree (below)
   * - 0850946, one active set
     - 109,031
     - 15,468
     - 1,781,802
     - the four plate copies of the map write data were merged into one register by synthesis
   * - 73cd815, frozen
     - 109,236
     - 15,660
     - 1,791,344
     - each plate's data register kept; 109,244 cells with the SRAMs against the size bar of 165,000

In the netlist of 81c9647 the deepest path from a lane's copy of ``engine_empty`` to a lane register passes five gates before the final select (2.40 ns at the slow corner with ideal wires), and from the copies of ``set_by_age`` 2.35 ns, so the crossing is a register, the wire and a short select.

The second form was placed and taken through the tree with the flow of commit 6557bae:

.. list-table::
   :header-rows: 1

   * - Stage (func, slow corner)
     - WNS (ns)
     - Failing endpoints
     - ``xbar``
     - ``reduce``
     - ``broadcast``
   * - placement
     - -0.445
     - 34
     - +1.740
     - +0.576
     - +1.487
   * - after the tree
     - -0.743
     - 74
     - +1.707
     - +0.319
     - +0.960

No configuration write and no broadcast path failed any more. What was left were two faults of the flow. Lane 3's ``lookup_set`` reached its 280 loads through a chain of 27 sg13g2_buf_16 in series (3.2 ns) that timing-driven global placement had built on a placement still spreading (38 endpoints, -0.516 ns), and the crossbar's single map data register drove the A_DIN pins of all eight SRAMs through a chain of ten buffers (-0.743 ns into plate 3's odd bank). A scan of the clock database found eight signal nets with buffer trees over eight levels deep. Removing the 59 buffers of ``lookup_set`` and running repair_design on the same database took those paths to +0.535 ns, so flow/place.tcl now removes every buffer tree deeper than eight levels on the final placement and runs repair_design (flow/buffer_trees.tcl), and each plate registers its own write data.

The clock stage's own report of that tree read -2.439 ns (TNS -5,718 ns) under the flow constraints, almost all of it from ``rst_n`` and ``test_mode`` through the test-mode reset bypass into every RESET_B and into the bank pin registers, bounded by one core period. Only shift takes the resets from their pins, at 40 ns, and func holds ``test_mode`` at 0, so the repair spent its iterations on paths that no sign-off mode times so. The clock stage now bounds them by the shift period before it repairs (flow/clock.tcl). Set in the flow constraints from synthesis on, the same bound stopped timing-driven global placement of the third form in its buffering::

    [CRITICAL RSZ-2008] buffering pin g_lane\[3\].u_lane.plate_b\[1\]$_DFF_P_/Q: wire step options empty

so global placement keeps the core period.

Layout of the frozen RTL
------------------------

Flow of commit 73cd815 (FRONT_CORES 4, BACK_CORES 6): synthesis 321 s, floorplan 185 s (scan replacement now 6 s, since flow/scan_replace.tcl no longer reads back the synthesis constraints that name 11,422 removed buffers), placement 1,225 s, clock tree 310 s. The regions are the specification's table, lane 3 ending 70.08 um short of the east channel. Placement removed five deep buffer trees (763 buffers), among them the core reset's (9 levels, 604 buffers)::

    [INFO FLW-0990] u_core_reset._1_/X: 9 buffers deep, 604 removed
    [INFO FLW-0990] u_xbar.map_address\[5\]$_DFF_P_/Q: 9 buffers deep, 17 removed
    [INFO FLW-0991] 5 buffer trees deeper than 8 levels, 763 buffers removed

.. list-table::
   :header-rows: 1

   * - Stage (func, placement parasitics)
     - Setup WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
     - ``xbar``
     - ``reduce``
     - ``broadcast``
   * - placement, ideal clocks, slow corner
     - -0.507
     - -4.5
     - 49
     -
     - +1.967
     - +0.367
     - +1.586
   * - after the tree and repair, slow corner
     - -0.010
     - -0.0
     - 2
     - +0.068
     - +1.682
     - +0.544
     - +1.315
   * - after the tree and repair, fast corner
     - +2.158
     - 0
     - 0
     - +0.049
     - +4.526
     - +4.360
     -

The placed bound of -0.376 ns is missed by 0.131 ns on one path family: map read data returning from the banks to u_regs' response register, now selected by the crossbar's registered map address in the middle of the strip instead of by u_regs' own request register (``u_xbar.map_address[5]`` into ``u_regs.rsp_rdata[13]``). The clock stage's repair brings it to -0.010 ns, and it is the worst path after the tree. The clock stage's own report (flow constraints)::

    before repair: setup WNS -0.653 ns, TNS -55.7 ns, hold WNS -1.402 ns
    after repair: setup WNS -0.010 ns, TNS -0.0 ns, hold WNS 0.050 ns

The tree's insertion at the slow corner is 3.6 to 3.8 ns to the lane registers. On the worst ``broadcast`` path (``u_sched.lane_sets[21]`` into lane 3's head offset register, +1.315 ns) launch and capture share the trunk to its sixth buffer (1.88 ns at launch, credited 0.243 ns of reconvergence pessimism), and the uncommon parts are 1.06 ns at launch and 1.19 ns at capture, so the 5% derates cost about 0.11 ns there. The clock gates are sinks of the register tree, and each gated branch is built below its gate; how far each gate stands from its flops has not been measured.

Global routing has no overflow at the adjustments of commit 1c3a365 (usage Metal2 61.6%, Metal3 61.8%, Metal4 39.8%, Metal5 47.9%, 18.63 m of wire against 19.05 m for flow 102aa62).

With global-route parasitics (``make unit-paths UNIT_PATHS_PARASITICS=global_route`` on the clock database, which routes it again in the session) the same database reads worse, as it did for the first layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
     - ``xbar``
     - ``reduce``
     - ``broadcast``
   * - slow
     - -0.451
     - -46.1
     - 323
     - -0.208
     - +2.244
     - +0.359
     - +1.037
   * - fast
     - +2.174
     - 0
     - 0
     - -0.217
     - +5.010
     -
     -

The setup misses are spread over units rather than across the strip: inside u_reduce (64 endpoints, ``tsum_q`` into ``update_rz``, -0.451 ns), from the scheduler's residue into u_reduce's rounding masks (25, -0.445 ns), inside lanes 1 and 3 (42 and 52, plate select into the cell column and the u-fraction, -0.400 ns), and from u_reduce's pose broadcast into lane 0 (15, -0.391 ns). The hold misses are the bank pin registers and the plates' write data registers into their SRAM's A_ADDR and A_DIN pins (-0.217 ns at the fast corner) and ``pose_in_data`` into the input register (-0.156 ns). This misses the aim of 0.15 ns before detailed routing. Two runs, the second form's and the frozen RTL's, each took the fixes that their paths called for, and the misses left are neither crossings of the strip nor chains, so the frozen RTL is routed as it stands and the rest is left to the ECO stage on the extracted database, which repairs setup and hold (flow/eco.tcl).

First route to the end, flow 102aa62
------------------------------------

The clock database of flow 102aa62 (RTL 2522a49) was rebuilt and routed on eight threads, with the global route of commit 1c3a365. Global routing again had no overflow (usage Metal2 64.1%, Metal3 65.1%, Metal4 40.2%, Metal5 49.0%), and detailed routing repeated the earlier counts exactly (73,554 after the first iteration, 116 after the ninth) and reached no violation at its 34th iteration, 2 hours 22 minutes after it started:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after the last of them
     - Minutes
   * - 0 to 3
     - 1,242
     - 62
   * - 4 to 9
     - 81
     - 20
   * - 10 to 11 (guides tiles)
     - 72
     - 5
   * - 12 (stubborn tiles)
     - 27
     - 21
   * - 13 to 26
     - 6
     - 19
   * - 27 to 32
     - 4
     - 14
   * - 33
     - 0
     - 0

From the tenth iteration on the violations were Metal2 spacing and shorts between lane signal nets and the roots of gated clock branches (``clknet_0_*``), which keep the tree's double spacing; the last four stood at two places in lanes 1 and 3 for six iterations::

    violation type: Short
      srcs: net:g_lane\[1\].u_lane.g_offset\[0\].g_axis\[0\].high_sum\[19\] net:clknet_0_g_lane\[1\].u_lane.g_set\[1\].u_ox.gated_clk
      bbox = (2127.2600, 375.3800) - (2127.4300, 375.8350) on Layer Metal2

The stubborn-tile iterations cleared them, at 50 minutes of the 142. The ECO stage now routes again the signal nets that the router's last report names (flow/eco.tcl), so that such a remainder can be cleared there.

.. image:: routed-102aa62.png
   :alt: Routed block of flow 102aa62: SRAM rows north and south, the Metal5 straps over the middle band, supply pins on TopMetal1 along the middle

The routed block (runs/routed-102aa62.png) is the flow's final report picture of 6_final.odb, reduced to 2400 pixels wide with 64 colours.

The global route had found no antenna violation after its own repair, but the routed wires had 180. Each antenna repair after detailed routing inserts diodes and starts the router again from its first iteration, and the flow allows five rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna violations
     - Diodes inserted
     - Router violations after its first iteration, then iterations to none
   * - 1
     - 180
     - 373
     - 15,829, then 5
   * - 2
     - 37
     - 111
     - 6,635, then 6
   * - 3
     - 13
     - 63
     - 2,751, then 6
   * - 4
     - 2
     - 9
     - 383, then 3
   * - 5
     - 1
     - 9
     - 319, then 3

The route stage took 16,102 s on eight threads in all: global route, 142 minutes of detailed routing and about 100 minutes of antenna rounds. It ended with no router violation (``5_route_drc.rpt`` empty) and one antenna violation left, on ``net65683`` into an A2 pin of a lane 2 mux4 (cumulative area ratio 520 against 200), which the flow's five rounds did not clear. For the frozen RTL the global route stage runs antenna repair again with a ratio margin of 30% (flow/antennas.tcl). It found no further net there (``[INFO GRT-0012] Found 0 antenna violations.``), so the margin changes nothing at global route, and the rounds after detailed routing are still to be expected; a margin on the routed wires, in the repair after detailed routing, is the next thing to try.

First sign-off, flow 102aa62
----------------------------

``signoff run signoff/ordesa_mce.toml --record -j 4`` ran on the routed layout of flow 102aa62 (RTL 2522a49, the router's own result without the ECO stage) at commit 29aba8a, from 05:43 to 07:01 UTC. The deck's main rules took 38 minutes on four cores. Its output is in runs/signoff-102aa62.txt and its report in runs/signoff-102aa62.json, both copied from the run, and the recorded figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Figure
   * - DRC (main rules), LVS, routing, grid
     - pass
     - 0 markers of 590 rules, LVS 10 of 10, 0 supply pins cut off
   * - static drop
     - pass
     - 0.137% on VDD, 0.136% on VSS against 3%
   * - power
     - pass
     - 162.3 mW at the typical corner on the workload (clock 48.1 mW)
   * - clocks
     - pass
     - slew 104 ps against 150 ps at typical, port registers within 0.213 ns of the mean at slow
   * - function, equivalence, gate-level simulation, coverage, crossings
     - pass
     -
   * - mutants
     - open
     - 25 of 30 against 26
   * - antenna
     - fail
     - one net, ratio 519.97 against 200 (net65683 into lane 3's ``_27438_/A2``)
   * - setup
     - open
     - -2.417 ns at the slow corner, 975 of 31,269 endpoints
   * - hold
     - open
     - -0.058 ns at the fast corner, 30 endpoints
   * - slew, capacitance, fanout
     - open
     - 5 SRAM input pins over the slew limit, 8 read registers over 600 fF, 54 clock buffers over a fanout of 8

DRC and clocks failed only because the pending list still held rows of the first layout under which nothing failed, and those rows are gone. The antenna net is the one that the route stage's five rounds left. The router's check reported it at a mux4 in lane 2 (``_29903_/A2``), and the sign-off at a gate of the same net in lane 3.

The setup misses are those that the RTL frozen at 73cd815 registers in the lanes::

    u_regs.cfg_addr[9]$_DFFE_PP_ -> g_lane[2].u_lane.g_set[1].u_oy.u_gate.u_cell/GATE   -2.417
    u_sched.engine_empty$_DFF_PN1_ -> g_lane[0].u_lane.coefficient[63]$_DFF_P_           -2.136
    g_lane[1].u_lane.part_carry[5]$_DFF_P_ -> u_reduce.tsum_q[17]$_DFF_P_                -0.219

The hold misses are the bank pin registers into SRAM address pins (``u_bank_even.pin_address[4]`` into the odd bank's ``A_ADDR[4]``, -0.058 ns). The fanout misses are the roots of gated branches: the tree builder hangs all of a compact branch's cluster buffers on the branch's root buffer, 16 or 32 of them, and the clock tree of the RTL frozen at 73cd815 has 52 such roots. The ECO stage now gives each of them one more level with the loads split by place (flow/clock_fanout.tcl). The slew and capacitance misses are signal nets that the ECO stage's repair_design takes.

Views of flow 102aa62
---------------------

``make do-views`` built the hand-off views from the same routed database (flow 102aa62 without the ECO stage) at commit 29aba8a in 19 minutes 14 seconds, each openroad session on two threads. scripts/check_views passed with no fault, scripts/scan_shift shifted every one of the eight chains (187 flops on ``ring_clk``, 2,144 or 2,145 on ``clk``), and scripts/check_liberty found every figure within 5% of flat timing at the same corner:

.. list-table::
   :header-rows: 1

   * - Port, figure
     - Slow, Liberty against flat (ns)
     - Fast, Liberty against flat (ns)
   * - ``pose_in_valid`` setup
     - 1.264, 1.264
     - 0.174, 0.174
   * - ``pose_in_valid`` hold
     - 1.606, 1.606
     - 0.811, 0.810
   * - ``pose_in_data[100]`` setup
     - -1.563, -1.563
     - -0.832, -0.831
   * - ``pose_in_data[100]`` hold
     - 1.752, 1.752
     - 0.901, 0.901
   * - ``ring_in_data[3]`` setup
     - 2.360, 2.360
     - 0.915, 0.920
   * - ``ring_in_data[3]`` hold
     - -0.310, -0.310
     - -0.101, -0.101
   * - ``pose_in_ready`` clock to output
     - 3.381, 3.334
     - 1.489, 1.470
   * - ``pose_out_data[150]`` clock to output
     - 4.151, 4.100
     - 1.806, 1.785
   * - ``ring_out_valid`` clock to output
     - 1.121, 1.075
     - 0.467, 0.447

The figures are setup and hold times at the pins, not slacks. A negative setup time means that the path from the pin to its register is shorter than the clock's insertion delay there. These views are of RTL 2522a49 and are not the hand-off views.

ECO stage on flow 102aa62
-------------------------

flow/eco.tcl ran on the router's own result of flow 102aa62 (5_3_fillcell.odb) three times, on four threads, and none of the runs reached a routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Edits
     - Where it stopped
   * - 1
     - repair only: setup -2.417 to -0.125 ns (262 cells sized up, 84 pin swaps), 121 hold buffers, 173 buffers for slew, capacitance and fanout; 2,423 nets rerouted
     - the router's first iteration, on DRT-1010 (non-orthogonal wire) for 49 nets on SRAM pins and south ports, whose wires it had drawn itself and could not read back
   * - 2
     - as run 1, with the clock roots over a fanout of 8 split (54 roots, 120 sg13g2_buf_16), and the nets on SRAM pins and ports routed again; 9,361 nets rerouted
     - the incremental global route took about an hour and dropped the non-default rule on 60 clock nets for overflow (GRT-0273); the router then stopped on DRT-1010 for an SRAM's clock net
   * - 3
     - as run 2, with sg13g2_buf_8, no non-default rule on the split roots and the new nets, and clock nets on SRAM pins routed again; 8,049 nets rerouted
     - the incremental global route took 25 minutes with no overflow; the router's first iteration ended on 2,849,433 violations in 58 minutes, and the run was stopped

The repair before routing was alike in every run (run 3: 1,475 setup endpoints, -2.417 to -0.115 ns by sizing 311 cells up and swapping pins on 79, with the estimate of the new nets missing, EST-0027; 151 hold buffers to +0.050 ns; 15,329 um of legalisation). The violations of run 3 lie everywhere, mostly shorts on Metal3 to Metal5 and minimum area on Metal2::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing      493      0  64207      0   9919      0  54348      0   6037
    Min Area             0      0 377241      0  95039      0  63482      0   2296
    Short                0      9  84335     23 728957     41 667890    101 687216

The wire length stayed at 16.48 m against 16.15 m of the routed block, so the router did not route the block twice. Its count rose from none at 20% of the first iteration to 744,306 at 30%, in run 2 as well, so the cause is not the rule change of run 3. It was not found. The next step is the same stage with no edit at all, which tells whether the router's reading of a routed block from the database is the fault or the edits are. Until then the ECO stage cannot close a layout, and closure runs on the route stage's own repair. The fanout split (flow/clock_fanout.tcl) stands on its own: on the clock database of the RTL frozen at 73cd815 it left no clock net over 8 loads (52 roots, 116 buffers).

Two probes on the routed database of the RTL frozen at 73cd815 (5_2_route.odb) narrow the cause down. Each is an openroad session of its own on three or four threads.

- The router alone: 19 signal nets (every 8,000th) lose their wires and ``detailed_route`` runs with nothing else changed. Pin access took 10.5 minutes on four threads, and the first iteration ended in 10.2 minutes on 1,439 violations (Metal spacing 673 on Metal1, 728 on Metal2 and 18 on Metal3; 17 shorts) with the wire length unchanged at 15.64 m, the scale of the route stage's antenna rounds (1,454 to 14,692), rising from none at 20% to 403 at 30%, 733 at 60%, 1,082 at 80% and 1,436 at 100%, the same steps as the ECO run's but a five-hundredth of their size. The probe was stopped in the second iteration. Reading a routed block from the database is therefore not the fault.
- The incremental global route alone, in a fresh session as the ECO stage runs it: with the same 19 nets removed, ``global_route -start_incremental`` and ``-end_incremental -allow_congestion`` took 13 s and changed the guides of none of 1,586 sampled untouched nets.
- The same with 8,142 nets removed (every twentieth), about as many as the ECO run rerouted: 11 s, and again no guide of 1,586 sampled untouched nets changed. Removing wires alone makes no net dirty for the global router, so those nets keep their old guides; in the ECO run the global router's 25 minutes went to the nets of new, resized and moved cells.

The fault therefore lies with the nets that the ECO stage's edits create or change, or with their new guides, which these probes do not exercise. Neither probe changes a cell.

Two further probes (flow/eco.tcl's steps in a session of their own on three threads, from the final routed database of the route stage of 8d6329a) take the stage's edits one at a time and stop in the router's first iteration, whose count the ECO run had at 744,306 by 30%:

- No edit: fillers removed, detailed placement (no cell moved), the 3,184 nets on SRAM pins and ports unwired as the stage does, and the incremental global route (nothing dirty). The first iteration stood at 698 violations at 30% and 50%.
- The clock roots split (52 nets, 116 sg13g2_buf_8), then as above: 2,376 nets of new or moved cells and 5,518 unwired in all; the incremental global route took 183 s and ended with congestion (GRT-0115), and the first iteration stood at 3,779 violations at 30% and 7,275 at 60%.

Neither reproduces the fault. The step that both leave out, and that the stage runs first, is the extraction: flow/eco.tcl measured the routed wires with ``extract_parasitics`` in its own session before editing. A last probe reads the same routed database, counts the wires, extracts with the platform's rules and counts again: 162,834 routed nets with 6,593,325 wire shapes (14,635,096 entries) before, and 1,339,927 shapes (6,626,249 entries) after. The extractor re-encodes the wires of every net that it measures and does not keep their shapes, so the router met wires that were no longer the routed ones. Routing that database with no edit at all stopped in the first iteration on DRT-1010, non-orthogonal wires on pose_out_data[40], pose_out_data[98] and net1142, the error that stopped the first ECO run; the later runs had unwired the SRAM and port nets that carried it, and met the rest as two and a half million violations. The repairs themselves were not probed.

The ECO stage now writes the database to a copy, extracts it in an openroad session of its own (flow/eco_extract.tcl, with the sign-off's cut-layer resistances and corner scaling) and reads only the SPEF files, before the repairs and again after routing, once 5_route.odb is written. Nets that the repairs change are estimated on their incremental global routes with flow/rc.tcl (parasitics source ``detailed_routing``), where the earlier runs gave them no wire at all (EST-0027). The antenna rounds after its routing use the route stage's 30% margin, and a net is rerouted when its cell is new, moved, turned or resized in place, or when its pins changed (buffers added or taken out, pins swapped), where the earlier stage missed cells resized in place and swapped pins. flow/eco_extract.tcl alone, run on the routed database of the route stage of 8d6329a, wrote both SPEF files in 3 minutes on two threads, and the flow's constraints timed on them give -1.922 ns of setup at the slow corner, the sign-off's figure, and -0.069 ns of hold at the fast corner (the sign-off's -0.066 ns; the flow's constraints leave scan_en and test_mode free). The stage has not yet run on a full layout with these changes.

Route of the frozen RTL
-----------------------

The clock database of flow 73cd815 was routed with the route stage of commit 8d6329a on ten threads (ROUTE_CORES), with antenna repair at a 30% margin after detailed routing as well (flow/detail_route.tcl). Global routing took 895 s and again had no overflow; its antenna repair inserted 535 diodes and 784 jumpers. Detailed routing reached no violation at its 41st iteration, 133 minutes after it started (78,483 after the first iteration, 1,869 after the fourth, 2 from the 20th to the 38th). The antenna rounds after it, each with the router started again:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets within 30% of the limit or over it
     - Diodes inserted
     - Router violations after its first iteration, then iterations to none
   * - 1
     - 150
     - 250
     - 14,692, then 41
   * - 2
     - 30
     - 43
     - 3,995, then 3
   * - 3
     - 8
     - 11
     - 2,363, then 4
   * - 4
     - 5
     - 7
     - 1,454, then 4

After the fourth round neither the router nor the antenna check found a violation (``drt_antennas.log`` and ``5_route_drc.rpt`` empty). The route stage took 18,228 s on ten threads, against 16,102 s on eight for flow 102aa62, which kept one antenna violation after five rounds. The margin makes the first round larger than the first layout's (180 nets over the limit, 373 diodes), and the later rounds smaller. Round 1's router spent most of its iterations on two to four Metal2 spacing violations between a signal net and the root of a gated clock branch in lane 1, as the first route did.

Sign-off of the frozen RTL's layout
-----------------------------------

``signoff run signoff/ordesa_mce.toml --record -j 14`` ran on the routed layout of the RTL frozen at 73cd815 (route stage of 8d6329a, final stage without the ECO stage) at commit 1634d37, from 12:22 to 13:14 UTC. Its output is in runs/signoff-73cd815.txt and its report in runs/signoff-73cd815.json, both copied from the run, and its figures in runs/signoff.csv. Verdict: SIGNOFF FAIL, 26 checks passed; antenna failed only on its pending row, which no longer had a violation under it (the row is removed); slack, electrical and mutants open; frozen, rebuilt, levels and record not applicable.

.. list-table:: By class, the two recorded runs
   :header-rows: 1

   * - Class
     - Flow 102aa62 (RTL 2522a49), run at 29aba8a
     - RTL 73cd815, run at 1634d37
     - Fix between them, and its cause
   * - Setup, func, slow corner
     - -2.417 ns, 975 endpoints; xbar +0.755, reduce -0.219
     - -1.922 ns, 852 endpoints, -212.1 ns in all; xbar -0.073, reduce -0.031, broadcast +0.319
     - RTL 73cd815 registers the configuration and engine_empty paths in the lanes, which were the worst of 102aa62. The rest is the estimate's gap (next section)
   * - Recovery, func, slow corner
     - met
     - -0.614 ns, 169 endpoints, the core reset stage into lane coefficient registers
     - see next section: the reset's buffer tree kept buf_1 drivers on 100 to 300 fF
   * - Hold, fast corner
     - -0.058 ns, 30 endpoints, bank pin registers into SRAM A_ADDR
     - -0.066 ns, 20 endpoints, pose_in_data into u_reduce's input register
     -
   * - Slew
     - 5 SRAM A_DIN and A_ADDR pins, 0.660 ns against 0.595 ns
     - 4 pins, two clock-gate enables in lane 2, 2.639 ns against 2.507 ns
     - the SRAM pins are met after the tree stage's 30% margin; the enables moved with the routed wires
   * - Capacitance
     - 8 bank read registers, 628.6 fF against 600 fF
     - 6 pins: a placement buffer at 627.4 fF against 600 fF, an output buffer and four hold and placement buffers at up to 322.2 fF against 300 fF
     -
   * - Fanout
     - 54 clock roots of gated branches at 16 or 32
     - 52 clock roots at 16 or 32
     - not yet in the tree stage; flow/clock_fanout.tcl now runs there
   * - Clocks
     - pass: slew 104 ps typical, port skew 0.213 ns
     - pass: slew 95.4 ps typical (at most 150), port skew 0.261 ns slow, 0.181 ns typical (at most 0.5)
     -
   * - Antenna
     - 1 net at ratio 519.97 against 200
     - 0 nets
     - repair with a 30% margin after detailed routing (flow/detail_route.tcl)
   * - DRC (main rules), LVS, routing
     - pass
     - pass: 590 rules, 0 opens, 0 shorts, 652,161 instances compared
     -
   * - Static drop
     - 0.137% VDD, 0.136% VSS
     - 0.123% VDD, 0.158% VSS (at most 3%)
     -
   * - Power, typical corner, workload
     - 162.3 mW
     - 165.2 mW
     -
   * - Size
     - pass
     - 109,240 cells, buffers and ties aside (at most 165,000)
     -
   * - Mutants
     - 25 of 30
     - 24 of 30 against 26 (pending row mutants)
     -

The worst setup path starts at the crossbar's registered map address (u_xbar.map_address[5], an sg13g2_sdfrbpq_1 driving 258 fF at 1.63 ns of slew), runs through three sg13g2_buf_1 fanout buffers, an inverter driving 271 fF, and placement buffers of drive 1 on nets of 131 fF, into u_regs' response register::

     2  257.8137    1.6254    1.3966    4.6111 ^ u_xbar.map_address[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     3  123.1778    0.7825    0.9757    5.5868 ^ fanout74142/X (sg13g2_buf_1)
     5  270.8912    1.3861    1.2611    7.9456 v u_xbar._864_/Y (sg13g2_inv_1)
     1  131.3033    0.8299    0.7656   10.4661 ^ place61274/X (sg13g2_buf_1)
                                       11.8579   data arrival time
                                       -1.9218   slack (VIOLATED)

The recovery path has the same form: the core reset stage through a buf_4 on 850 fF and eight buf_1 stages on 22 to 215 fF, 7.0 ns from the stage to the lane register's RESET_B.

Parasitics of the flow against the sign-off
-------------------------------------------

The same netlist and placement timed with the flow's placement estimate and the platform's parasitics gave -0.026 ns of setup (TNS -0.03 ns) where the sign-off's extraction gave -1.922 ns; the worst path's nets were estimated at 184, 159 and 65 fF against 258, 271 and 131 fF extracted. The global routes of the same layout (5_1_grt.odb) estimated -0.536 ns. So the tree stage's repair sized the block for wires a third lighter than routed, and no stage repaired on routed wires.

flow/rc_fit/ measures the gap (its README gives the commands). On 2,760 signal nets (every twentieth), the extraction's wire capacitance was 1.395 times the placement estimate in all (1.17 on nets estimated under 5 fF, 1.48 over 100 fF) and 1.53 times the global route's (1.91 over 100 fF). A least-squares fit of the extracted capacitance on each net's routed length per layer from the final DEF (R2 0.988) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length of the sample, um
     - Fit, fF/um
     - Platform value, fF/um
   * - Metal2
     - 49,828
     - 0.1736
     - 0.1691
   * - Metal3
     - 129,095
     - 0.2264
     - 0.1828
   * - Metal4
     - 95,187
     - 0.1871
     - 0.1665
   * - Metal5
     - 194,565
     - 0.2544
     - 0.0857

Metal5 carries 41% of the length and has three times the platform's capacitance, which explains why the global route's estimate, which knows the layers, fell furthest behind on long nets. flow/rc.tcl takes the fitted values per layer for global-route estimates, 1.395 times the platform's value (0.2414 fF/um) for placement estimates, and the sign-off's via resistance (20 ohm on Via1 to Via4); clock nets keep the platform's values, whose estimate of the tree's insertion delay was 0.4 ns above the extraction's (3.63 against 3.21 ns at the worst path's launch register). The sign-off's three SPEF files hold the same nominal extraction under different capacitance units (``*C_UNIT`` 1.12 PF at the slow corner, 1 PF typical, 0.88 PF fast), so the extracted capacitances above, read from the slow file, already carry the slow corner's factor of 1.12: nominal, the fit is 0.155, 0.202, 0.167 and 0.227 fF/um, and the placement ratio 1.245. An earlier reading of the files compared their net sections only and took them for one extraction at every corner; flow/rc.tcl was written on that reading and uses the slow-corner values at the fast corner too, which puts its fast-corner wire capacitance 27% above the sign-off's (1.12 / 0.88), and its comment says the sign-off does not scale by corner. At the fast corner that slows the estimated data paths and so flatters hold; the hold repair keeps a 0.05 ns margin. The values and the comment are to be corrected (fast corner at 0.88 / 1.12 of the fitted values) with the next run of the tree stage, which the change reruns. The slow corner, which the setup comparison below uses, is as the sign-off's.

With flow/rc.tcl the final netlist estimates at -1.738 ns on placement and -1.899 ns on its global routes (5_1_grt.odb), against -1.922 ns at the sign-off. Per endpoint, placement minus extraction has a median of -0.199 ns (10th percentile -0.932, 90th +0.017) and the estimate fails 924 of the 1,013 endpoints that the extraction fails; global route minus extraction has a median of -0.227 ns (-0.565, +0.121) and fails 974 of 1,014. The estimates now err to the pessimistic side, the global route's within a quarter nanosecond. The tree stage estimates with these values, and the route stage repairs slew, capacitance, setup (to a 0.1 ns margin) and hold on the global routes before detailed routing (commit e1169d2).

Route with correlated parasitics
-------------------------------

Commit e1169d2 reruns the tree and route stages of the RTL frozen at 73cd815 from the same placement (``make route``, tree stage on eight threads, route stage on twelve), with the estimates of flow/rc.tcl, the clock roots split in the tree stage and the flow's repair on the global routes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow corner
     - Hold WNS
     - Notes
   * - tree built, before repair (placement estimate, flow/rc.tcl)
     - -2.582 ns / -2,363.9 ns
     - -1.350 ns
     - 52 clock roots split with 116 sg13g2_buf_8 (FLW-0986); 11 long clock nets given 43 buffers (FLW-0980)
   * - after the tree stage's repair
     - -0.282 ns / -16.3 ns; xbar +0.599, reduce +0.001, broadcast +0.201
     - +0.039 ns
     - repair_timing stopped at its bound (RSZ-0062) after repairing half of 1,815 endpoints; 1,447 hold buffers
   * - global routes, before their repair
     - -0.532 ns (1,977 endpoints within the 0.1 ns margin)
     - 
     - no overflow on any layer (51.1% of the derated resources)
   * - after the repair on the global routes
     - +0.096 ns, 4 endpoints within the margin
     - +0.050 ns
     - 534 cells sized up, 295 buffers, 211 pin swaps, 3 buffers removed, 364 hold buffers; 2 slew and 1 capacitance repairs; 15,378 um of legalisation

On the old estimates the same steps gave -0.010 ns after the tree and -0.451 ns on the global routes with no repair there, and -1.922 ns at the sign-off. The global routes' antenna repair inserted 530 diodes and 811 jumpers (535 and 784 before). Detailed routing started at 16:05 UTC.

State of the runs
-----------------

When this record was written:

- The RTL frozen at 73cd815 has a routed layout (route stage of 8d6329a) with its recorded sign-off at 1634d37 (section Sign-off of the frozen RTL's layout), and its hand-off views built by ``make do-views`` (runs/views-73cd815.rst).
- The route with correlated parasitics (commit e1169d2, previous section) was in detailed routing. Where the cache is kept, ``make final`` and ``make signoff`` go on from it.
- Flow 102aa62 is done: GDS, the recorded sign-off and the hand-off views with their checks.
- The ECO stage has not reached a routed database on any layout; the probes above clear the router and the incremental global route taken alone.
