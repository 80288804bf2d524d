Views of the first layout
=========================

The hand-off views were built by ``make do-views`` at commit 4c0a3bb from a copy of the first layout's final database (6_final.odb, 6_final.sdc and 6_final.gds of RTL 8fb704c, run record First layout), since the layout of the frozen RTL has not been routed. Every figure here is of the first layout and will be replaced by those of the final one. The whole target took 8 minutes 51 seconds, each openroad session on two threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - SPEF, slow and fast
     - 41, 40
   * - Liberty, slow and fast
     - 96, 97
   * - SDC, func and shift
     - 47, 51
   * - abstract, netlists and pin orders
     - 30
   * - scan chains
     - 20

Faults found on the way
-----------------------

The first start stopped in the Liberty session on ``group_path`` (STA-0391): the path groups of the current constraints name carry-save registers that the first layout's netlist does not have. Path groups change no model and no exported constraint that the chip uses, so the Liberty and SDC sessions now skip them.

write_timing_model wrote the cells' area (4,326,850 um2) in a line without its semicolon, no leakage, and the supply ports as plain inputs. The Liberty session now gives the die's area, the leakage of every instance at its corner, and power and ground pins with a voltage map. The bloated abstract closed all of TopMetal1 over the block, although the layer holds only the supply straps, which are pins. Its TopMetal1 obstruction is now what is drawn there besides the pins, which in this layout is nothing.

The first scan trace followed the last flip-flop of chain 0 into ``ring_out_data[7]`` as well as ``scan_out[0]``. A chain now ends only on a scan output.

Checks
------

scripts/check_views passed with no fault::

    database ordesa_mce: 443 signal ports, 2 supply ports, die 4643.73 x 1031.94 um
    LEF: 445 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    Liberty: 438 of 438 output delay tables slower at slow than at fast
    SPEF: 1903.0 pF at slow, 1495.2 pF at fast
    scan: 8 chains, 12483 flops followed through the netlist
    GDS: top cell ordesa_mce, extent 0.00 0.00 4643.73 1031.94 um
    views check passed (0 faults)

scripts/check_liberty compares each Liberty model with flat timing of the final database at the same corner, with the view's SPEF and constraints/func.sdc. The flat session takes the model's conditions: no derates, no clock uncertainty, no driving cell and no source latency. Setup is the data delay from the pin less the capture clock's latency plus the register's setup time, hold is the capture clock's latency less the data delay plus the hold time, and clock to output is the arrival at the pin with its 10 fF load. Each is the worse of rise and fall, and must agree within 5%.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Figure
     - Slow: Liberty, flat (ns)
     - Fast: Liberty, flat (ns)
   * - ``pose_in_valid``
     - ``clk``
     - setup
     - 2.906, 2.903
     - 0.935, 0.935
   * - ``pose_in_valid``
     - ``clk``
     - hold
     - 2.266, 2.266
     - 1.081, 1.082
   * - ``pose_in_data[100]``
     - ``clk``
     - setup
     - -2.273, -2.276
     - -1.140, -1.140
   * - ``pose_in_data[100]``
     - ``clk``
     - hold
     - 2.439, 2.439
     - 1.197, 1.198
   * - ``ring_in_data[3]``
     - ``ring_clk``
     - setup
     - 1.825, 1.830
     - 0.608, 0.600
   * - ``ring_in_data[3]``
     - ``ring_clk``
     - hold
     - 0.203, 0.203
     - 0.177, 0.177
   * - ``pose_in_ready``
     - ``clk``
     - clock to output
     - 4.935, 4.886
     - 2.108, 2.088
   * - ``pose_out_data[150]``
     - ``clk``
     - clock to output
     - 4.134, 4.090
     - 1.851, 1.833
   * - ``ring_out_valid``
     - ``ring_clk``
     - clock to output
     - 1.814, 1.770
     - 0.793, 0.775

The largest difference is 2.5%, on ``ring_out_valid``. The first reading took the clock-to-output tables at the 10 fF load alone and found ``ring_out_valid`` 9.0% short at the slow corner (1.611 against 1.770 ns), with the other eight figures within 2.4%. The model gives an output pin its own wire's capacitance (0.046 pF here) and builds each table from the driver's delay less its delay into that wire, so the table holds for a load that includes the pin's capacitance. The check now reads it there, and the integration manual says that the chip's timer must count it.

Hold at the inputs is large and positive (2.3 ns at ``pose_in_valid``) because it is taken against the clock pin: the registers are clocked 3.3 to 4.0 ns after it at the slow corner. Against the mean arrival, from which the port budgets count, the sign-off found no hold miss at the pose inputs.

The Liberty views give 165.1 uW of leakage at the slow corner and 75.6 uW at the fast one, and the clock pins 0.158 and 0.167 pF (``clk``, ``ring_clk``) at slow.

scripts/scan_shift, run on the final database with the view's chain order in place of the one that stitching wrote, shifted a pattern through every chain in 70 s and passed::

    chain 0 on ring_clk: 187 flops, 1789 shifts, passed
    chain 1 on clk: 1756 flops, 1789 shifts, passed
    ...
    chain 7 on clk: 1757 flops, 1789 shifts, passed
    scan shift PASS: 8 chains, 12483 flops

``make do-views`` now runs it after the checks.

Not run
-------

The views were not read into a chip-level flow, and the LEF, GDS and netlists were not run through the kit's DRC or LVS beyond the first layout's own sign-off. The netlist with supply pins was checked for its ports and for a supply pin on every instance, not by LVS.
