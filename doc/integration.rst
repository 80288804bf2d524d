Ordesa-MCE integration
======================

Ordesa-MCE is a hard macro that corrects the six-axis pose of one wafer stage. It sits in a strip between the head receiver to the north and the servo-link framer to the south, and the ASIC carries two copies, one per stage. This manual gives what the chip needs to place, supply, clock, reset, time and test the block. Ports, the pose format and the register ring are specified in Ordesa-MCE interface, and the floorplan and clocking in Ordesa-MCE specification.

The block is not signed off. The layout of the frozen RTL has been placed and clocked but not routed, so every layout figure below comes from the first layout (RTL 8fb704c, run record First layout) and is marked so. The views of the final layout will replace them, and so will the figures here.

Views
-----

``make views`` writes the views from the final routed database into build/flow/views/, and ``make do-views`` writes them from a final database that is already there. Each view is checked against the database and its constraints by scripts/check_views, and the Liberty models against flat timing by scripts/check_liberty.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ordesa_mce.gds
     - layout, top cell ``ordesa_mce``
   * - ordesa_mce.lef
     - abstract: outline, pins, supply straps, obstructions
   * - ordesa_mce_slow.lib, ordesa_mce_fast.lib
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C (SRAMs at -55 C), with area and leakage
   * - ordesa_mce.v, ordesa_mce_powered.v
     - netlist without and with supply pins
   * - ordesa_mce_slow.spef, ordesa_mce_fast.spef
     - parasitics, each with a note of the rules and factors that made it (``_spef_rules.txt``)
   * - ordesa_mce_func.sdc, ordesa_mce_shift.sdc
     - constraints of the functional and scan shift modes
   * - ordesa_mce_north_head_receiver.pins, ordesa_mce_south_servo_link_framer.pins
     - pin order along each neighbour's edge, west to east, with layer and position
   * - ordesa_mce_scan_chains.tsv, ordesa_mce_scan_order.tsv
     - scan chains with their ports, clock and length, and the order of their flip-flops

Placement
---------

The block is placed in orientation R0 only, with its long side east to west, so that the pose-in pins face the head receiver and the pose-out pins face the servo-link framer. A mirrored copy would move the pose windows to the other half of their edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Source
   * - die, frozen outline
     - 5034.96
     - 1118.88
     - Ordesa-MCE specification, Floorplan
   * - core, frozen outline
     - 4999.20
     - 1081.08
     - Ordesa-MCE specification, Floorplan
   * - die, first layout
     - 4643.73
     - 1031.94
     - LEF of the first layout
   * - core margin, sides
     - 17.76
     -
     - both layouts
   * - core margin, top and bottom
     -
     - 18.90
     - both layouts

The block needs no halo. Its cells stay inside its core, so the core margins keep its wells 17.76 um or more from any row of the chip, against the 1.8 um that the kit's NW.b1 asks, and its pins lie on the outline. The chip may place its own cells up to the outline and must keep the three pin windows reachable on Metal3 and Metal4 from the neighbours.

The abstract obstructs Metal1 to Metal5 over the drawn extent of the block, which in the first layout runs from x = 0 to 4625.76 um at full height. On TopMetal1 only the supply straps are drawn, and they are the block's pins, so the 35.6 um between neighbouring straps is free. TopMetal2 is not used by the block anywhere and belongs to the chip, whose TopMetal2 straps may cross the block and drop onto its TopMetal1 straps.

Pin windows
-----------

Pins stand on the outline, 1 um deep and 0.2 um wide. The pin order files list every pin of the two neighbour edges with its layer and centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
     - First layout: span (um), pitch (um)
     - Frozen floorplan: pitch (um)
   * - north, west half
     - head receiver
     - ``pose_in_tag``, ``pose_in_data``, then ``pose_in_valid`` and ``pose_in_ready`` at the east end (frozen floorplan; first in the row in the first layout)
     - 202
     - Metal4
     - x = 852.00 to 2202.72, 6.72
     - 8.16
   * - south, east half
     - servo-link framer
     - ``pose_out_valid``, ``pose_out_tag``, ``pose_out_data``
     - 201
     - Metal4
     - x = 2444.64 to 3788.64, 6.72
     - 8.16
   * - west
     - chip: ring, clocks, resets, scan
     - all other signal ports
     - 40
     - Metal3
     - y = 376.74 to 655.20, 7.14
     - 7.14

The pose-in window lies between the first and second SRAM of the north row, and the pose-out window between the third and fourth SRAM of the south row. Each is 1841.3 um wide in the frozen floorplan (Ordesa-MCE specification, Floorplan), and its pins keep 20 um from the SRAMs and from the middle of the die.

Supply
------

The block has one supply, ``VDD`` with ``VSS``, and its pins are the vertical TopMetal1 straps of its grid. The SRAM array supply is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps (first layout)
     - Width (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``
     - TopMetal1
     - 61, first at x = 68.06
     - 2.2
     - 75.6
     - y = 18.68 to 1013.26
   * - ``VSS``
     - TopMetal1
     - 61, first at x = 30.26
     - 2.2
     - 75.6
     - y = 18.68 to 1013.26

The specification allows 3% static drop per rail in all, and the drops of the chip's grid and the block's grid add. The block keeps 0.5% of it (6 mV at the typical 1.2 V), and the chip must bring each rail to the block's TopMetal1 straps within the remaining 2.5% (30 mV). The first layout drops 1.3 mV (0.11%) on ``VDD`` and 1.7 mV (0.14%) on ``VSS`` at its typical-corner power, fed at all 61 straps of each rail (sign-off run ``signoff run signoff/ordesa_mce.toml --only power,ir`` at commit ab19463). The block's own sign-off still holds it to the full 3%, so the 0.5% share is checked against its figure by hand until its limits take it.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total, typical corner, pose stream at 7.518 ns
     - 140.05 mW
     - first layout, ``signoff run signoff/ordesa_mce.toml --only power,ir`` at ab19463, 29.4 us of the bench's workload run
   * - of which clock network, internal, switching, leakage, SRAMs
     - 43.75, 87.35, 52.67, 0.035 and 5.87 mW
     - same run
   * - leakage, slow corner
     - 165.1 uW
     - first layout, Liberty view of ``make do-views``
   * - leakage, fast corner
     - 75.6 uW
     - first layout, Liberty view of ``make do-views``

Glitch power is not counted, since the activity comes from a simulation without cell delays. Each copy draws its own power, so the ASIC's two engines draw twice this in the same workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
     - Relation
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk``

Each clock enters on the west edge and runs east through the block's own tree. Its insertion delay is in the Liberty models as the clock-tree path of the pin. The pin capacitances and insertion delays of the first layout are below, from the Liberty views of ``make do-views`` (without derates, ideal edge at the pin) and from scripts/clock_report on the final database with its extracted parasitics (run record First layout).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Pin capacitance (pF)
     - Clock-tree path, Liberty (ns)
     - Insertion, min / mean / max, clock report (ns)
   * - ``clk``
     - slow
     - 0.158
     - 3.32 to 4.04
     - 3.495 / 3.726 / 4.009
   * - ``clk``
     - fast
     - 0.130
     - 1.51 to 1.83
     - 1.626 / 1.737 / 1.899
   * - ``ring_clk``
     - slow
     - 0.167
     - 1.06 to 1.26
     - 1.300 / 1.345 / 1.437
   * - ``ring_clk``
     - fast
     - 0.137
     - 0.50 to 0.60
     - 0.599 / 0.627 / 0.685

The port budgets below count from the mean clock arrival at the block's own registers, not from its clock pin. The chip's clock tree must therefore feed the block's clock pin early by the block's insertion delay, so that the registers of the head receiver, the servo-link framer and the ring neighbours are clocked at the block's mean arrival. Any difference between the two comes off the port budget in full. The block's own port registers lie within 0.5 ns (``clk``) and 1.2 ns (``ring_clk``) of the mean, which the sign-off checks, and the first layout holds them within 0.195 ns and 0.092 ns at the slow corner (run record First layout).

Each clock pin must be driven at least as strongly as by sg13g2_buf_4, the driver that the block was timed with.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low, may change at any time without regard to either clock, and may be asserted alone, with the other, or overlapping it in any order. Each must be held low for at least 4 ``ring_clk`` cycles (160 ns) with both clocks running. The core takes 3 to 4 ``clk`` cycles to enter and leave reset, and the ring node accepts the first packet at the third ``ring_clk`` edge after ``ring_rst_n`` rises. What each reset clears and what a request sees during it is given in Ordesa-MCE interface, Resets.

The resets and ``test_mode`` are timed as asynchronous inputs: from the pin to every register they reach within one core period (7.518 ns in function, 40 ns in shift), with no hold check. ``test_mode`` changes only between tests.

Port budgets
------------

The block is constrained to the budgets below, in both modes (constraints by clock and interface in constraints/). Each input is driven by sg13g2_buf_4 and each output loaded with 10 fF. Every minimum delay is 0 ns against the same clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Maximum delay outside the block (ns)
   * - ``pose_in_valid``, ``pose_in_data``, ``pose_in_tag``
     - in
     - ``clk``
     - 3.4
   * - ``pose_in_ready``
     - out
     - ``clk``
     - 3.4
   * - ``pose_out_valid``, ``pose_out_data``, ``pose_out_tag``
     - out
     - ``clk``
     - 3.0
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 20.0
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 20.0
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``ring_clk``
     - 10.0
   * - ``scan_in[1]`` to ``scan_in[7]``, ``scan_out[1]`` to ``scan_out[7]``, ``scan_en``
     - in, out
     - ``clk``
     - 25% of the period (1.880 in function, 10.0 in shift)
   * - ``rst_n``, ``ring_rst_n``, ``test_mode``
     - in
     - none
     - one core period from pin to register (see Resets)

The Liberty models carry the block's side of these paths in the functional mode. They have no arcs at ``scan_en`` and ``test_mode``, which that mode holds low, and only a setup arc at ``rst_n`` and ``ring_rst_n``, so shift is timed with the SDC of the shift mode on the netlist and SPEF. The models are written without derates and without clock uncertainty, so the chip's timing must apply its own 5% derates and uncertainty to them. An output pin's capacitance in the models is that of the block's own wire to the pin, up to 0.104 pF on ``scan_out`` and 0.047 pF on ``ring_out``, and the clock-to-output tables are made for a load that includes it. A timer that leaves it out reads the ring outputs short: 1.611 ns against 1.770 ns of flat timing for ``ring_out_valid`` at the slow corner of the first layout.

scripts/check_liberty compares setup and hold at three inputs and clock to output at three outputs of each model with flat timing of the final database, its SPEF and the functional constraints. On the first layout all 18 figures agree within 2.5% (run record Views of the first layout).

Register ring
-------------

The ring carries 8-bit bytes on ``ring_clk`` through every node in a loop: the ring master drives the first node's ``ring_in``, each node's ``ring_out`` drives the next node's ``ring_in``, and the last node's ``ring_out`` returns to the master. A request is a 12-byte packet with a hop count, and the node that receives hop count 0 answers with a 10-byte reply in its place. Every other node forwards a packet one ``ring_clk`` cycle later. The master keeps at most one request outstanding on the whole ring and gives up on it after 64 ring cycles. A node replies within 24 ring cycles. The packets, commands, addresses and error cases are specified in Ordesa-MCE interface, Register ring.

The ring's 20 ns budget each way lets a byte cross the die between two nodes in half a ring cycle.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, stitched by location and read back from the final database into the scan views. Chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 7 the ``clk`` flip-flops. Shift runs both clocks at 40 ns (25 MHz) with ``test_mode`` and ``scan_en`` high. ``scan_en`` also opens every clock gate, and ``test_mode`` takes both resets from their pins past the synchronisers. In function both are low. ``scan_out`` is driven from the last flip-flop of its chain. The flow now puts a buffer beside every scan pin, which the first layout still lacks at nine of them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Clock
     - Flip-flops (first layout)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``ring_clk``
     - 187
   * - 1, 3, 5
     - ``scan_in[1]``, ``[3]``, ``[5]``
     - ``scan_out[1]``, ``[3]``, ``[5]``
     - ``clk``
     - 1756 each
   * - 2, 4, 6, 7
     - ``scan_in[2]``, ``[4]``, ``[6]``, ``[7]``
     - ``scan_out[2]``, ``[4]``, ``[6]``, ``[7]``
     - ``clk``
     - 1757 each

The first layout has 12,483 flip-flops. The frozen RTL has 15,199 in its synthesis with the units kept, in chains of 187 (``ring_clk``) and 2,144 or 2,145 (``clk``) flip-flops after stitching by location (placement by unit, flow of commit 102aa62), so the chains of the final layout are longer (Ordesa-MCE specification, Size).

Two copies
----------

Both copies are the same macro with the same views. They share no logic, no state and no supply connection inside, and every port of one copy is its own. Each copy has its own head receiver, servo-link framer, pose ports and maps, its own eight scan chains, and its own share of the static drop.

At chip level the two copies may share the ``clk`` and ``ring_clk`` nets, the resets, ``scan_en`` and ``test_mode``, as long as each copy's clock pin is balanced against its own neighbours as given under Clocks. The register ring passes through both. They are told apart only by their position on the ring, since the *n*-th node after the master, counting from zero, takes hop count *n*, and both answer ``IDENT`` with the same value.
