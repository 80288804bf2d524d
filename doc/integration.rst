Ordesa-MCE integration
======================

Ordesa-MCE is a hard macro that corrects the six-axis pose of one wafer stage. It sits in a strip between the head receiver to the north and the servo-link framer to the south, and the ASIC carries two copies, one per stage. This manual gives what the chip needs to place, supply, clock, reset, time and test the block. Ports, the pose format and the register ring are specified in Ordesa-MCE interface, and the floorplan and clocking in Ordesa-MCE specification.

The block is not signed off. The layout figures below are of the routed layout of the RTL frozen at 73cd815 with the flow of e1169d2 and its three ECO rounds, the third with a later clock on two lane 1 registers, taken from its recorded sign-off at commit db05148, whose figures equal those of the run at 0800ebf (runs/shift-mode.rst; run record Closure of the frozen RTL, section Sign-off after the later clock), from its views built at the same commit (run record Views of the layout with the later clock on lane 1's capture registers) and from scripts/clock_report. That sign-off's verdict is SIGNOFF OPEN: one item is open, with its figure in signoff/pending: the mutant check catches 24 of 30 against 26. Setup (+0.014 ns), hold, recovery, the clock slew and skew limits and the electrical limits are met. scripts/integration_figures writes the tables of figures into doc/integration_figures.rst, each row naming the run that it comes from, so that the next layout replaces them by running it again.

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

The platform's extraction rules are nominal only. Both SPEF views hold one extraction of the final database with these rules, with every capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner and the resistance left as extracted. The sign-off extracts the same database with the same rules and times all three of its corners on that one nominal extraction. Its three SPEF files differ only in their capacitance unit (``*C_UNIT`` 1.12 PF at slow, 1 PF at typical and 0.88 PF at fast), so its timer scales the capacitance by the same factors. On the 73cd815 layout the views' and the sign-off's parasitics agree net for net in capacitance and resistance (run record Views of the frozen RTL's layout). scripts/clock_report reads the final stage's own nominal extraction (6_final.spef) unscaled at both corners.

Placement
---------

The block is placed in orientation R0 only, with its long side east to west, so that the pose-in pins face the head receiver and the pose-out pins face the servo-link framer. A mirrored copy would move the pose windows to the other half of their edges. The layout keeps the frozen outline of Ordesa-MCE specification, Floorplan.

.. include:: integration_figures.rst
   :start-after: .. begin-outline
   :end-before: .. end-outline

The block needs no halo. Its cells stay inside its core, so the core margins above keep its wells farther from any row of the chip than the 1.8 um that the kit's NW.b1 asks, and its pins lie on the outline. The chip may place its own cells up to the outline and must keep the three pin windows reachable on Metal3 and Metal4 from the neighbours.

The abstract obstructs Metal1 to Metal5 over the extent in the table. On TopMetal1 only the supply straps are drawn, and they are the block's pins, so the space between neighbouring straps (see Supply) is free. TopMetal2 is not used by the block anywhere and belongs to the chip, whose TopMetal2 straps may cross the block and drop onto its TopMetal1 straps.

Pin windows
-----------

Pins stand on the outline. The pin order files list every pin of the two neighbour edges with its layer and centre, and the abstract gives the west edge. The pose-in pins lie on the west half of the north edge and the pose-out pins on the east half of the south edge.

.. include:: integration_figures.rst
   :start-after: .. begin-pins
   :end-before: .. end-pins

The pose-in window lies between the first and second SRAM of the north row, and the pose-out window between the third and fourth SRAM of the south row. Each is 1841.3 um wide in the frozen floorplan (Ordesa-MCE specification, Floorplan), and its pins keep 20 um from the SRAMs and from the middle of the die.

Supply
------

The block has one supply, ``VDD`` with ``VSS``, and its pins are the vertical TopMetal1 straps of its grid. The SRAM array supply is joined to ``VDD`` inside the block.

.. include:: integration_figures.rst
   :start-after: .. begin-supply
   :end-before: .. end-supply

The specification allows 3% static drop per rail in all, and the drops of the chip's grid and the block's grid add. The block keeps 0.5% of it (6 mV at the typical 1.2 V), and the chip must bring each rail to the block's TopMetal1 straps within the remaining 2.5% (30 mV). The sign-off finds the block's own drop at its typical-corner power with every TopMetal1 pin shape held at the ideal supply:

.. include:: integration_figures.rst
   :start-after: .. begin-drop
   :end-before: .. end-drop

The block's own sign-off still holds it to the full 3%, so the 0.5% share is checked against its figure by hand until its limits take it.

Power
-----

The sign-off computes power at the typical corner from the activity of the bench's workload run, a sustained pose stream. Leakage at the slow and fast corners is that of the Liberty views.

.. include:: integration_figures.rst
   :start-after: .. begin-power
   :end-before: .. end-power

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

Each clock enters on the west edge and runs east through the block's own tree. Its insertion delay is in the Liberty models as the clock-tree path of the pin. The pin capacitances and insertion delays are below, from the Liberty views (without derates, ideal edge at the pin) and from scripts/clock_report on the final database (6_final.odb) with the final stage's extraction (6_final.spef). The clock report counts the sg13g2_buf_4 that the constraints put at each clock pin, which the models leave out, so its arrivals come later than the models' clock-tree paths.

.. include:: integration_figures.rst
   :start-after: .. begin-clocks
   :end-before: .. end-clocks

The port budgets below count from the mean clock arrival at the block's own registers, not from its clock pin. The chip's clock tree must therefore feed the block's clock pin early by the block's insertion delay, so that the registers of the head receiver, the servo-link framer and the ring neighbours are clocked at the block's mean arrival. Any difference between the two comes off the port budget in full. The block's own port registers must lie within a window around the mean, which the sign-off checks at every corner in the functional mode:

.. include:: integration_figures.rst
   :start-after: .. begin-spread
   :end-before: .. end-spread

Each clock pin must be driven at least as strongly as by sg13g2_buf_4, the driver that the block was timed with.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low, may change at any time without regard to either clock, and may be asserted alone, with the other, or overlapping it in any order. Each must be held low for at least 4 ``ring_clk`` cycles (160 ns) and at least 21 ``clk`` cycles, with both clocks running. The core takes 3 to 4 ``clk`` cycles to enter and leave reset, and the ring node accepts the first packet at the third ``ring_clk`` edge after ``ring_rst_n`` rises. What each reset clears and what a request sees during it is given in Ordesa-MCE interface, Resets.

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

The Liberty models carry the block's side of these paths in the functional mode. They have no arcs at ``scan_en`` and ``test_mode``, which that mode holds low, and only a setup arc at ``rst_n`` and ``ring_rst_n``, so shift is timed with the SDC of the shift mode on the netlist and SPEF. The models are written without derates and without clock uncertainty, so the chip's timing must apply its own 5% derates and uncertainty to them. An output pin's capacitance in the models is that of the block's own wire to the pin, and the clock-to-output tables are made for a load that includes it. On the 73cd815 layout the largest are on ``pose_out_data``, where 53 output buffers stand near the output registers in the middle of the strip rather than at their pins (run record Views of the frozen RTL's layout).

.. include:: integration_figures.rst
   :start-after: .. begin-outputs
   :end-before: .. end-outputs

A timer that leaves the pin's own capacitance out reads the outputs short, as ``ring_out_valid`` shows against flat timing at its 10 fF load:

.. include:: integration_figures.rst
   :start-after: .. begin-loads
   :end-before: .. end-loads

scripts/check_liberty compares setup and hold at three inputs and clock to output at three outputs of each model with flat timing of the final database, the view's SPEF and the functional constraints. Every figure must agree within 5%:

.. include:: integration_figures.rst
   :start-after: .. begin-agreement
   :end-before: .. end-agreement

Register ring
-------------

The ring carries 8-bit bytes on ``ring_clk`` through every node in a loop: the ring master drives the first node's ``ring_in``, each node's ``ring_out`` drives the next node's ``ring_in``, and the last node's ``ring_out`` returns to the master. A request is a 12-byte packet with a hop count, and the node that receives hop count 0 answers with a 10-byte reply in its place. Every other node forwards a packet one ``ring_clk`` cycle later. The master keeps at most one request outstanding on the whole ring and gives up on it after 64 ring cycles. A node replies within 24 ring cycles with ``clk`` at 133 MHz. ``clk`` may be slowed down to a period of 80 ns, with the reply bound and reset length that Ordesa-MCE interface gives for that range. The packets, commands, addresses and error cases are specified in Ordesa-MCE interface, Register ring.

The ring's 20 ns budget each way lets a byte cross the die between two nodes in half a ring cycle.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, stitched by location and read back from the final database into the scan views. Chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 7 the ``clk`` flip-flops. Shift runs both clocks at 40 ns (25 MHz) with ``test_mode`` and ``scan_en`` high and both resets released. ``scan_en`` also opens every clock gate, and ``test_mode`` takes both resets from their pins past the synchronisers. In function both are low. ``scan_out`` is driven from the last flip-flop of its chain through a buffer beside its pin.

.. include:: integration_figures.rst
   :start-after: .. begin-scan
   :end-before: .. end-scan

Two copies
----------

Both copies are the same macro with the same views. They share no logic, no state and no supply connection inside, and every port of one copy is its own. Each copy has its own head receiver, servo-link framer, pose ports and maps, its own eight scan chains, and its own share of the static drop.

At chip level the two copies may share the ``clk`` and ``ring_clk`` nets, the resets, ``scan_en`` and ``test_mode``, as long as each copy's clock pin is balanced against its own neighbours as given under Clocks. The register ring passes through both. They are told apart only by their position on the ring, since the *n*-th node after the master, counting from zero, takes hop count *n*, and both answer ``IDENT`` with the same value.
