Ordesa-MCE specification
========================

Ordesa-MCE corrects the six-axis pose of one wafer stage with the calibration maps of four grating plates. Four encoder heads on the stage read the plates. Each head's lookup point depends on the corrected pose, so the engine iterates: three passes place the heads on their plates, interpolate the in-plane correction of each map, and re-solve x, y and Rz, and a final pass interpolates both the in-plane and the vertical correction and subtracts the full six-axis solve from the input pose. The block is a flat macro in IHP SG13G2 with eight 256x64 single-port SRAMs, clocked at 133 MHz. The ports, the ring protocol and the registers are specified in doc/interface.rst.

Algorithm
---------

A pose *P* has the axes x, y, z (0.25 nm) and Rx, Ry, Rz (1 nrad). Head *h* (0 to 3) sits at the offset (ox_h, oy_h) from the stage reference point. Plate *p* (0 to 3) has a grid of 16 node rows by 33 node columns with its node (0, 0) at (X0_p, Y0_p) and a node pitch of 2^PITCH units of 0.25 nm in both directions.

Pass *n* (0, 1, 2) starts from the estimate *P_n*, with *P_0* the input pose:

1. Each head's lookup point is the small-angle transform (x + ox_h - Rz oy_h, y + oy_h + Rz ox_h) of *P_n*.
2. Plate select finds the plate that holds the point, its cell (row *r*, column *k*) and the fractions *u* and *v* of the point within the cell.
3. Bilinear interpolation of the plate's in-plane map gives one correction *c_h* per head.
4. The 3x4 in-plane solve turns the four corrections into corrections of x, y and Rz, which are subtracted from the input pose to give *P_{n+1}*. The axes z, Rx and Ry of *P_{n+1}* equal the input's.

The final pass repeats steps 1 to 3 at *P_3*, interpolating both maps, and subtracts the 6x8 solve of the four in-plane and four vertical corrections from the input pose.

Fixed-point datapath
--------------------

This section defines the engine's arithmetic bit for bit. The bit-exact model (model/mce_fixed.py) implements it, and the RTL equals the model on every input.

Two operators are used throughout. For an integer *a* and *n* >= 1, rnd(*a*, *n*) divides *a* by 2^*n* and rounds to the nearest integer, ties away from zero: sign(*a*) floor((abs(*a*) + 2^(n-1)) / 2^n). rnd(*a*, 0) is *a*. sat(*a*, *W*) clamps *a* to the signed *W*-bit range. Every other operation is exact integer arithmetic.

The internal widths are named parameters. Their frozen values come from the wordlength search (see Wordlength search).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``ARM_SCALE``
     - 15, fixed by the arm coefficient format
   * - ``RZ_DROP``
     - low bits of Rz dropped before the transform multiply
   * - ``FRAC_BITS``
     - bits of the cell fractions *u* and *v*
   * - ``ROW_FRAC``
     - fraction bits kept in row values and corrections, at most ``FRAC_BITS``
   * - ``PART_DROP``
     - low bits dropped from each lane's solve partial
   * - ``CORR_WIDTH``
     - 16 + ``ROW_FRAC``
   * - ``PART_WIDTH``
     - 33 + ``ROW_FRAC`` - ``PART_DROP``

Transform. For head *h* with the registers of the pose's configuration set:

- rz = sat(rnd(Rz, ``RZ_DROP``), 18)
- px = x + HEAD_OX_h + rnd(rz HEAD_AX_h, ``ARM_SCALE`` - ``RZ_DROP``)
- py = y + HEAD_OY_h + rnd(rz HEAD_AY_h, ``ARM_SCALE`` - ``RZ_DROP``)

The host sets HEAD_AX_h = round(-oy_h 2^15 10^-9) and HEAD_AY_h = round(ox_h 2^15 10^-9), with the offsets in units of 0.25 nm.

Plate select. With *s* = max(PITCH - ``FRAC_BITS``, 0), for each plate *p*:

- dx = rnd(px - PLATE_X0_p, *s*), dy = rnd(py - PLATE_Y0_p, *s*)
- the point is on plate *p* when 0 <= dx < 32 2^``FRAC_BITS`` and 0 <= dy < 15 2^``FRAC_BITS``

The head takes the lowest-numbered plate that holds its point. Then *k* = floor(dx / 2^``FRAC_BITS``), *u* = dx - *k* 2^``FRAC_BITS``, and *r* and *v* likewise from dy. A head on no plate, and a head with two lower-numbered heads on its plate, gets the corrections *c* = *w* = 0 for the pass.

Interpolation, the same for the in-plane map *c* and the vertical map *w*, with nodes *c00* = *c*[r][k], *c01* = *c*[r][k+1], *c10* = *c*[r+1][k], *c11* = *c*[r+1][k+1] and *F* = ``FRAC_BITS``:

- row0 = rnd(*u* (c01 - c00) + c00 2^F, F - ``ROW_FRAC``)
- row1 = rnd(*u* (c11 - c10) + c10 2^F, F - ``ROW_FRAC``)
- *c_h* = sat(rnd(*v* (row1 - row0) + row0 2^F, F), ``CORR_WIDTH``)

The correction carries ``ROW_FRAC`` fraction bits of the map's 1/32 nm unit. An interpolated value lies between its node values, so the saturation to ``CORR_WIDTH`` never acts, and the same holds for ``PART_WIDTH`` below, which covers two products of full-scale operands.

Solve. Lane *h* forms one partial per solve row *i*:

- passes 0 to 2, rows *i* = 0, 1, 2 (x, y, Rz): part_i = sat(rnd(SOLVE3_ih *c_h*, ``PART_DROP``), ``PART_WIDTH``)
- final pass, rows *i* = 0 to 5: part_i = sat(rnd(SOLVE6_C_ih *c_h* + SOLVE6_W_ih *w_h*, ``PART_DROP``), ``PART_WIDTH``)

The reduction sums the four lanes' partials of each row, S_i = part_i0 + part_i1 + part_i2 + part_i3, and scales and subtracts with *e_i* = max(SCALE_i + ``ROW_FRAC`` - ``PART_DROP``, 0):

- passes: x' = sat(x_in - rnd(S_0, *e_0*), 32), y' and Rz' likewise from rows 1 and 2 and SCALE3, with z, Rx and Ry of the input
- final: out_i = sat(in_i - rnd(S_i, *e_i*), 32) for the six axes with SCALE6

The host sets each solve row's coefficients to round(M_ih 2^SCALE_i), with M the solve matrix in pose units per map unit and SCALE_i the largest value for which every coefficient of the row fits 16 bits.

Wordlength search
-----------------

The widths of the fixed-point datapath come from a search that minimizes a hardware cost subject to the accuracy limits, following Han and Evans, "Optimum wordlength search using sensitivity information" (Sections 3.2, 4.5 and 5.3), and Nguyen, Menard and Sentieys, "Novel algorithms for word-length optimization" (Sections 2 and 4.1). ``python3 model/wordlength.py`` runs it and writes model/widths.py and this section.

The cost is the number of bits that the widths set in the four lanes and the adder tree. It counts the 4 multipliers of a lane as 18 by (17 + ``ROW_FRAC``) arrays, the rounded arm terms, the plate-select offsets, the fractions, the products and row values of the interpolation, the corrections, and three partials per lane with their bus and four-input sums. The accuracy is the RMS error per axis against the floating-point reference over 5000 random poses on each of two stage geometries (134 by 63 mm and 67 by 31 mm plates), each with its own map. A candidate meets the constraint when every axis is at most 80% of its limit, which leaves a margin of 20%. Rounding the output to the pose LSB alone gives 0.072 nm and 0.289 nrad, so the angles use 0.58 of their limit before any internal width is narrowed.

Three bounds come from range rather than accuracy. The 18-bit rz must hold twice the stage's Rz limit of 100 urad, so ``RZ_DROP`` is at least 1. Because e_i is clamped at zero, a row whose scale is below ``PART_DROP`` - ``ROW_FRAC`` would be mis-scaled, so ``PART_DROP`` is at most 16 + ``ROW_FRAC``, which serves row scales down to 16 (head spacings down to about 40 mm). ``FRAC_BITS`` is at most 12, so that every ``PITCH`` from 12 to 28 is legal.

One-variable simulations, in which each variable is coarsened alone with the others at their finest, give the sensitivities below as the worst ratio of RMS error to limit. ``RZ_DROP`` moves the ratio by less than 0.001, since a lookup point that moves by a few micrometres sees a smooth map change by far less than its LSB. A larger value only widens the rounded arm term, so it stays at its range bound. Each bit of ``ROW_FRAC`` widens every multiplier by a column and gains little.

.. list-table::
   :header-rows: 1

   * - Variable
     - Ratio by value
   * - RZ_DROP
     - 0.58 at 1 to 15
   * - FRAC_BITS
     - 0.58 at 12 to 10, 0.59 at 9 to 8, 0.60 at 7, 0.66 at 6, 0.85 at 5
   * - ROW_FRAC
     - 0.58 at 2, 0.59 at 1, 0.60 at 0
   * - PART_DROP
     - 0.58 at 0 to 14, 0.59 at 15 to 16, 0.61 at 17, 0.68 at 18

The search starts from the cheapest value of each variable that meets the constraint alone. It then adds accuracy where the error falls most per bit of cost until the constraint holds, and removes bits where the cost falls most per unit of error for as long as the constraint holds. The steps are listed below, with x the x RMS in nm and angle the worst angle RMS in nrad.

.. list-table::
   :header-rows: 1

   * - Step
     - RZ_DROP
     - FRAC_BITS
     - ROW_FRAC
     - PART_DROP
     - Cost
     - x
     - angle
     - Ratio
   * - finest
     - 1
     - 12
     - 2
     - 0
     - 7644
     - 0.072
     - 0.292
     - 0.584
   * - start
     - 1
     - 6
     - 0
     - 16
     - 6338
     - 0.087
     - 0.382
     - 0.764
   * - down 1, try FRAC_BITS
     - 1
     - 5
     - 0
     - 16
     - 6286
     - 0.095
     - 0.477
     - 0.954
   * - frozen
     - 1
     - 6
     - 0
     - 16
     - 6338
     - 0.087
     - 0.382
     - 0.764

The frozen widths are ``RZ_DROP`` = 1, ``FRAC_BITS`` = 6, ``ROW_FRAC`` = 0 and ``PART_DROP`` = 16, so ``CORR_WIDTH`` is 16 and ``PART_WIDTH`` is 17.

The number of passes is not a search variable. Cantin, "Méthode de détermination automatique de la taille des chemins de données" (Section 3.1), optimizes iterations and widths together, but here the floating-point reference with one pass differs from its result with three by 2.0e-10 nm RMS on x, because the pose moves between passes by the correction only.

Accuracy
--------

``python3 model/accuracy.py`` holds the fixed-point model to the accuracy limits of 0.15 nm RMS on x, y and z and 0.5 nrad RMS on Rx, Ry and Rz. It draws 10,000 poses uniformly over the normal travel of the stage geometry (x within 60 mm and y within 25 mm of the centre, z within 20 um, each angle within 100 urad) on a smooth random map with in-plane corrections of 15 nm RMS and vertical corrections of 10 nm RMS. It checks the numpy path of the model against the scalar path on the first 300 poses, compares every corrected pose with the floating-point reference, prints one line per axis and fails when any axis is over its limit. Its map and poses are drawn from other seeds than those of the wordlength search. With the frozen widths it gives the figures below, of which 0.072 nm and 0.289 nrad are due to rounding the output to the pose LSB.

.. list-table::
   :header-rows: 1

   * - Axis
     - RMS error
     - Limit
   * - x
     - 0.088 nm
     - 0.15 nm
   * - y
     - 0.087 nm
     - 0.15 nm
   * - z
     - 0.077 nm
     - 0.15 nm
   * - Rx
     - 0.364 nrad
     - 0.5 nrad
   * - Ry
     - 0.314 nrad
     - 0.5 nrad
   * - Rz
     - 0.355 nrad
     - 0.5 nrad

With widths far too small (``python3 model/accuracy.py --frac-bits 2 --part-drop 18``) the same test reports 0.334 nm on x and 1.845 nrad on Rx and fails. ``python3 model/selftest.py`` checks rnd and sat at their edges, the per-head outcome rules, saturation of the output, and the numpy path against the scalar path on three geometries.

Schedule
--------

The engine works in frames of ``INTERVAL`` = 12 cycles, 48 divided by ``LANE_MULTIPLIERS`` = 4. A pose is accepted only in the first cycle of a frame (residue 0). While the engine holds no pose the residue counter stays at 0, so an isolated pose is accepted at once and starts a frame. Every operation of a pose takes place at a fixed cycle after its acceptance, so the same operation of every pose falls in the same residue, and a static modulo reservation table shares the multipliers, the banks and every register among the poses in flight. Up to seven poses are in flight, since the output comes in the seventh frame.

Each lane has four single-cycle multiply-add units (16 by 18 bits plus a 35-bit addend). An operation's operands are selected by residue. The model's generator (``python3 model/schedule.py --write``) searches the table and writes it into rtl/mce_sched_pkg.sv and tests/cases/schedule.txt. The generator books every resource that a pass holds for a cycle: each multiplier, the lookup, plate-select, address, difference, row, narrowing, tree and subtract stages, the bank read cycles, the broadcast and update registers, and the lifetime of every lane register from its write to its last read. It rejects a table in which any of these is used twice in one residue.

An iterating pass starts in the cycle in which its pose is in the lanes' pose register and runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle of the pass
     - Stage
   * - 0
     - transform multiplies (Rz times the two arm coefficients)
   * - 1
     - lookup point (pose plus head offset, less each plate's origin, plus the transform's carry-save pair)
   * - 2
     - plate select (four plates at once, rounded offset, masks)
   * - 3
     - slot-1 address into the bank pin registers; lanes compute their slot
   * - 4
     - slot-2 address; the SRAM samples the slot-1 address at the end of the cycle
   * - 5
     - slot-1 data from the SRAM into the bank output registers
   * - 6
     - slot-1 data across the crossbar into the lanes' cell registers
   * - 7
     - slot-2 data across the crossbar
   * - 8
     - node differences
   * - 9
     - u multiply-adds (the two row values)
   * - 10
     - row values resolved and rounded, row difference
   * - 11
     - v multiply-add
   * - 12
     - correction resolved, rounded and narrowed
   * - 13
     - solve multiplies into the lane partial registers
   * - 14
     - partials across the block into the adder tree in carry-save form, summed
   * - 15
     - scale, round and subtract from the stored input pose into the update register
   * - 16
     - broadcast of the update to the lanes

The input register is loaded in the accepting cycle (cycle 0) and broadcast in cycle 1, so pass 0 starts in cycle 2 and the passes start 17 cycles apart, in cycles 2, 19, 36 and 53. The updates are in the update register in cycles 18, 35 and 52, so each iteration takes 18, 17 and 17 cycles against the bound of 18. The passes' bank reads fall in residues 6 and 7, 11 and 0, 4 and 5, and 9 and 10, so both read slots of every pass are reserved and no lookup waits. Residues 1, 2, 3 and 8 carry map reads and writes from the ring.

The final pass uses the same front end. After the differences it interpolates the in-plane and the vertical map as two staggered chains, in registers of its own, and spreads its 12 solve products over the free multiplier slots, accumulating the vertical product of each row onto the in-plane one. Each lane then resolves and rounds the partials of rows x, y and z in a cycle of its own (stage RF), the tree and the subtractors take them in the next two cycles, and rows Rx, Ry and Rz follow one cycle later, whose subtraction loads the output register directly. The output is valid in cycle 75.

.. list-table:: Reservation table (P0 to P2 iterating passes, F final pass)
   :header-rows: 1

   * - Unit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - MAC0
     - P2
     - P2
     - P0
     - P0
     - P1
     - F
     - F
     - P1
     - P1
     - P2
     - F
     - P0
   * - MAC1
     - P2
     - P2
     - P0
     - P0
     - P1
     - F
     - F
     - P1
     - P1
     - P2
     - F
     - P0
   * - MAC2
     - 
     - P0
     - F
     - P0
     - F
     - F
     - P1
     - F
     - P1
     - F
     - F
     - P2
   * - MAC3
     - 
     - P2
     - F
     - 
     - 
     - F
     - F
     - F
     - F
     - F
     - F
     - F
   * - LK
     - 
     - P2
     - 
     - P0
     - 
     - 
     - F
     - 
     - P1
     - 
     - 
     - 
   * - PS
     - 
     - 
     - P2
     - 
     - P0
     - 
     - 
     - F
     - 
     - P1
     - 
     - 
   * - A1
     - 
     - 
     - 
     - P2
     - 
     - P0
     - 
     - 
     - F
     - 
     - P1
     - 
   * - A2
     - 
     - 
     - 
     - 
     - P2
     - 
     - P0
     - 
     - 
     - F
     - 
     - P1
   * - SRAM
     - P1
     - 
     - 
     - 
     - P2
     - P2
     - P0
     - P0
     - 
     - F
     - F
     - P1
   * - X1
     - 
     - P1
     - 
     - 
     - 
     - 
     - P2
     - 
     - P0
     - 
     - 
     - F
   * - X2
     - F
     - 
     - P1
     - 
     - 
     - 
     - 
     - P2
     - 
     - P0
     - 
     - 
   * - D
     - 
     - F
     - 
     - P1
     - 
     - 
     - 
     - 
     - P2
     - 
     - P0
     - 
   * - DF2
     - P0
     - 
     - 
     - 
     - 
     - P1
     - 
     - 
     - 
     - 
     - P2
     - 
   * - N
     - P2
     - 
     - P0
     - 
     - 
     - 
     - 
     - P1
     - 
     - 
     - 
     - 
   * - RF
     - F
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - F
   * - TR
     - F
     - F
     - P2
     - 
     - P0
     - 
     - 
     - 
     - 
     - P1
     - 
     - 
   * - SB
     - 
     - F
     - F
     - P2
     - 
     - P0
     - 
     - 
     - 
     - 
     - P1
     - 
   * - BUPD
     - 
     - 
     - 
     - 
     - F
     - 
     - P1
     - 
     - 
     - 
     - 
     - P2
   * - BIN
     - 
     - P0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

The search was run for 2, 3 and 4 multipliers per lane with pass gaps of 17 and 18 cycles, and it finds a table only with 4. With 2 (a 24-cycle frame) the three solve multiplies of a pass fall in one cycle and need three multipliers. With 3 (a 16-cycle frame) and a gap of 17, the slot-2 read of pass 0 and the slot-1 read of pass 1 both need the SRAMs in residue 7; with a gap of 18, pass 1's v multiply-add finds no free multiplier. The first iteration already uses all 18 of its cycles, so no stage can move later to avoid these collisions. With 4 it finds the table above, with the output in cycle 75 against the bound of 76. ``LANE_MULTIPLIERS`` is therefore 4, which gives one pose every 12 cycles and 48 multiplier cycles per pose.

Multiply-add units
------------------

A multiply-add unit forms the radix-4 Booth rows of its 16-bit a operand and 18-bit b operand, adds its addend rows in a carry-save tree, and registers the tree's sum row and carry row (35 bits each) without a carry-propagate adder. The stage that reads the pair resolves it, to no more bits than its value needs. A pair holds its value modulo 2^35, so a resolved field is correct modulo its own width, and a stage that needs the sign of a value beyond that width must take it from elsewhere.

Where a product is rounded alone, rnd(*p*, *n*) is floor((*p* + 2^(n-1) - *s*) / 2^n), with *s* = 1 for a negative product, and the unit adds that bias as its addend. The sign *s* is the exclusive OR of the registered operands' sign bits. A zero product with one negative operand then gets the bias 2^(n-1) - 1, which still rounds to zero. The solve multiplies of passes 0 to 2 and the transform multiplies round this way. The u and v multiply-adds add a node value and the final-pass solve adds two products, so those stages resolve the sum and round by its own sign.

.. list-table::
   :header-rows: 1

   * - Reader
     - Addend rows
     - Resolved in the reader
   * - lookup point (cycle 1)
     - transform bias 2^13 - *s*, and 2^34
     - the pair's bits 34 to 14 with the pose and origin, one 35-bit sum
   * - row values (cycle 10)
     - node value times 2^6
     - 23 bits, then the rounding carry
   * - correction (cycle 12)
     - row value times 2^6
     - 23 bits, then the rounding carry
   * - tree (cycle 14)
     - solve bias 2^15 - *s*
     - bits 34 to 16 of each lane's pair, summed modulo 2^19
   * - final partials (RF)
     - the in-plane product's pair, for the vertical one
     - 35 bits, then the rounding carry

The transform's addend carries 2^34, so that bits 34 to 14 of the pair's value are the rounded rotation term plus 2^20, which lies in [0, 2^21). The pair's rows for this addend never carry out of bit 34 together, which tests/formal/rotation_wrap.sby proves for every operand, so those bits of the two rows and the carry out of their low 14 bits add to that term exactly, without sign extension. The lane pose register holds the pose plus the head offset less 2^20, and the lookup stage adds it, the negated plate origin and the pair's two high fields as four rows in carry-save form, with the origin's +1 and the low carry in free carry bits, into one 35-bit adder for each plate and axis.

In passes 0 to 2 each lane sends bits 34 to 16 of its sum and carry rows and the carry out of their low 16 bits, so the tree adds eight rows and four carries into a 19-bit sum. In the final pass each lane resolves its partial, rounds it by its sign, and sends the rounded value and a zero row. No tie correction is needed in either case.

Memories
--------

Plate *p* has two RM_IHPSG13_1P_256x64_c2_bm_bist banks: ``u_bank_even`` holds node rows 0, 2, ..., 14 and ``u_bank_odd`` rows 1, 3, ..., 15. Word *i* 32 + *k* of a bank holds word *k* of its *i*-th row, which holds nodes *k* and *k* + 1. A cell in row *r* and column *k* is read as word ceil(*r*/2) 32 + *k* of the even bank and floor(*r*/2) 32 + *k* of the odd bank, and the row's parity tells the lane which word is the upper row. A ring map address (plate, row, word) selects the bank by the row's parity.

Each bank has pin registers for A_MEN, A_WEN, A_REN and A_ADDR, and an output register beside its pins, which loads one cycle after a read. A_DIN comes from the plate's write data register. A_DLY is tied high, every A_BM bit is set, and the test port is held off. In a pass, the lowest-numbered lane on a plate takes read slot 1 and the next takes slot 2; a third or fourth lane on the plate is refused and its correction is zero. A map access from the ring waits for a residue whose bank cycle no pass can use, so it never delays a pose. The scheduler registers the register block's map request at its own edge, the crossbar registers the write enable and address at its edge, and each plate registers the write data beside its two SRAMs, so that no map write crosses the strip into the bank logic or an SRAM pin in one cycle. The access starts one to twelve cycles after the scheduler's request register is set, two to thirteen after the register block asks. A read's data is returned three cycles after its start.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - head lane (four)
     - ``mce_lane``
     - write bus registers; both sets of the head's offsets, arm and solve coefficients behind clock gates; control picks; pose register; four multiply-add units with their operand selects; lookup point; plate select; slot; cell, difference, row and correction registers; final-pass registers; solve partials
   * - sample scheduler
     - ``mce_sched``
     - admission and ready, residue counter, poses in flight by age with their set and store slot, a copy of the engine state for each lane, stage enables for the other units, idle-set busy, head events, map request register and grant, iteration and latency assertions
   * - map crossbar
     - ``mce_xbar``, ``mce_bank``, ``mce_sram``
     - map access registers, slot arbitration and address select per bank, map access routing, pin and output registers, map read data
   * - reduction tree with pose broadcast
     - ``mce_reduce``
     - input register, pose store of seven slots, broadcast select, four-lane carry-save adder tree, row scaling, subtraction and saturation, update register
   * - output stage
     - ``mce_out``
     - first half of the final result, output register and tag
   * - register ring
     - ``mce_ring``
     - ring node: forwarding, hop count, framing, reply, sticky ``core_reset_seen`` and ``ring_error``, ring half of the handshake
   * - register block with map load
     - ``mce_regs``
     - core half of the handshake, request execution, both sets of plate origins, pitch and row scales, active set and commit, status, counters, map port, lane write strobes

Clocks, resets and crossings
----------------------------

``clk`` clocks the core and ``ring_clk`` the ring node; they are asynchronous. The ring node hands each request to the core by a four-phase handshake: the request, held command, address and data (no reset) stay stable while ``req`` is high, ``req`` crosses through ``mce_sync`` into the core, the core copies the held request, executes it, loads its held response (no reset) and raises ``ack``, which crosses back through ``mce_sync``. A request outside the map raises ``ack`` three cycles after the cycle in which it is executed, when a lane field that it writes has taken its value (see Configuration writes and commit). A map request raises it in the cycle after its write is granted or its read data returns. Only the request, acknowledge and state registers are reset, so a transfer caught by a reset on either side completes whole or not at all. Each domain also synchronises the other's reset state, so that a reset on either side clears both halves of the handshake.

The core reset is synchronised on assertion and on release by flip-flops without reset (``mce_core_reset``). Its second stage drives ``mem_stop``, which clears the bank pin registers' enables at a clock edge, and its third stage drives ``core_rst_n`` one cycle later, the asynchronous reset of the core registers. So a reset never lands inside an SRAM setup or hold window, and the scheduler is still running when the SRAM enables clear. The core enters reset 3 to 4 clk cycles after ``rst_n`` falls and leaves it 3 to 4 cycles after ``rst_n`` rises. ``pose_in_ready`` falls with ``mem_stop`` and rises in the cycle after ``core_rst_n`` is released. The ring reset asserts asynchronously and releases after two ``ring_clk`` edges (``mce_reset_sync``).

Each reset's minimum length is 4 ``ring_clk`` cycles (160 ns) and 21 ``clk`` cycles, which are about equal at 133 MHz. This covers the core's three-stage synchroniser, the two-stage synchronisers of each reset's state in the other domain, and the handshake's return to idle on both sides, since a request that the core has taken is answered within 20 ``clk`` cycles. In test mode both synchronisers are bypassed.

Configuration writes and commit
-------------------------------

The register block sits at the west end beside the ring pins, up to 4.4 mm from the lanes it configures. No configuration or map write crosses the strip into decode logic or a clock gate's enable in one cycle. With E the cycle in which the register block executes a request:

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane field write
     - Commit
   * - E + 1
     - the register block loads the lane's own strobe (decoded from address bits 6:5), the idle set, the 5-bit field number and the data
     - the register block flips the active set
   * - E + 2
     - the lane loads them into its own write registers; the field's clock-gate enable is decoded from these in the following cycle
     -
   * - E + 3
     - the field takes the data; ``ack`` rises
     - ``ack`` rises

A pose accepted in cycle E + 1 or later uses the new set, and a pose accepted in cycle E or earlier the old one. The strobe registers are reset by the core reset, so a reset never makes a write; the field, data and set registers have no reset. Plate origins, pitch and row scales are held in the register block and written at edge E + 1. Their values reach the lanes and the reduction tree with two cycles in the functional mode (constraints/config.sdc), which the assertions in ``mce_regs`` and ``ordesa_mce`` justify: a set changes only while no pose uses it, and a pose takes it only after a commit, which is a ring request of its own and cannot follow a write within four cycles.

The active set stays one register in the register block that every unit reads in the same cycle. After the tree of flow 102aa62 none of its paths missed (its worst slack was +0.855 ns, into the register block's own plate origins), so it is not copied into each unit.

The scheduler decides ``engine_empty`` and the poses' sets by age (``set_by_age``) in the cycle that accepts a pose, from ``pose_in_valid``, so these cannot be taken a cycle ahead. The scheduler keeps a copy of both for each lane, and each lane forms its control words (stage enables, operand and source selects, coefficients, head offsets and plate-select masks) for the free-running residue and for the residue after a held cycle (always 1) from its own registers. The scheduler's two signals only pick one of the words at the register inputs, so the crossing is a register, the wire and the pick. Its paths form the path group ``broadcast``, reported beside ``xbar`` and ``reduce``.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop in the layout. The chains are stitched by location: chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 7 the ``clk`` flip-flops, and no chain ends on the first stage of a synchroniser. ``scan_en`` is the shift enable and ``test_mode`` bypasses the reset synchronisers. Every configuration field has its own clock gate (``mce_clock_gate`` around sg13g2_slgcp_1), enabled by its write, whose test enable is ``scan_en``, so the gates are transparent in shift.

Clock tree
----------

Both clocks enter on the west edge, and the strip is 4.5 times as long as it is high, so each tree runs east from its pin along the middle band. flow/clock.tcl builds the trees with sg13g2_buf_16 at the root and sg13g2_buf_4 to sg13g2_buf_16 in the tree, a buffer every 300 um along the trunk (100 um put about 30 buffers before the far registers of the second layout, 5.4 ns of insertion), and leaf clusters of at most eight sinks, since the cells' fanout limit of 8 binds the tree too. The SRAM clock pins form a tree of their own, which the builder balances against the register tree, so the SRAMs and their bank registers are clocked together. The clock gates are sinks of the register tree, and each gated branch is built below its gate. The builder stops splitting a branch at eight sinks however far apart they lie, so after the tree each clock net with a sink over 150 ps of slew gets a buffer for each far group of sinks and a repeater every 300 um. Setup repair after the tree is bounded in iterations while the block misses its clock and keeps 30% inside the slew and capacitance limits, and hold is repaired with a 0.05 ns margin. The flow's constraints give paths from ``scan_en`` five core cycles, as shift runs at 40 ns and the functional mode holds ``scan_en`` at 0; the sign-off times each mode with its own constraints.

The port registers of each clock must lie within the sign-off's window of the clock's mean arrival (0.5 ns for ``clk``, 1.2 ns for ``ring_clk``). scripts/clock_report reports insertion delay, skew and the port registers' spread per clock and corner, and fails outside the window.

Size
----

The plan first estimated about 32,000 cells. The design holds over three times that, because each lane needs four multiply-add units with their operand selects, two configuration sets, and a register for every stage of a 16-cycle iteration and of the final pass, and because each multiply-add now hands a carry-save pair to its reader, so that product and partial registers and their selects are twice as wide. Nothing was cut and nothing added to reach a size, and the planned size is corrected to the count below. A hierarchical synthesis with the same multiplier map (Yosys with ``synth -booth`` and ABC, without the flow's buffering) gave the count by unit at commit 8c8ba22, before the carry-save change:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - head lanes (four, with their configuration fields)
     - 67,131 (16,702 to 16,915 each)
   * - reduction tree with pose store and broadcast
     - 5,870
   * - register block
     - 1,973
   * - map crossbar with its eight banks
     - 1,912
   * - register ring
     - 673
   * - output stage
     - 298
   * - scheduler
     - 277
   * - synchronisers and top level
     - about 3,000
   * - total
     - 81,110

The flow's synthesis of the frozen RTL (commit 2522a49; flow/config.mk, with ABC in one delay-oriented mapping pass and each adder mapped on its own through flow/synth.tcl) gives 107,016 cells without buffers and ties, with 15,083 flip-flops, and 1.746 mm2 of standard cells without ABC's buffers. The flow now maps each unit instance of the top apart as well and flattens it afterwards, so that every cell is named under its unit, and keeps the operand select flops of different consumers apart. Its synthesis of the same RTL (commit 5798986, runs/synthesis.rst) gives 108,238 logic cells and 8 SRAMs, 15,199 flip-flops and 1.763 mm2 of standard cells, 46.4% of the frozen core with the SRAMs, and scripts/check_units finds no logic cell without a unit. The 150 adders hold 22,716 of those cells. The eight SRAMs take 0.745 mm2. The planned size is corrected to 110,000 cells, which covers the frozen count, and the sign-off's size bar is 1.5 times that, 165,000 cells. The RTL frozen again (see RTL freeze) adds the lanes' write registers, the scheduler's copies of the engine state for each lane and its map request register, and the crossbar's map access registers with a write data register for each plate: its synthesis gives 109,236 logic cells and 8 SRAMs (109,244 against the bar of 165,000), 15,660 flip-flops and 1.791 mm2 of standard cells, 46.9% of the frozen core with the SRAMs. ``LANE_MULTIPLIERS`` stays at 4, the only value with a schedule, and nothing is cut or added to move the count.

RTL freeze
----------

The RTL was first frozen at commit 2522a49. It was reopened once, for the timing after the clock tree of the placement by unit (flow of commit 102aa62), where configuration writes from the register block and the scheduler's broadcast crossed the strip in one cycle and missed by 0.978 ns. The changes of the section Configuration writes and commit, and nothing else, were made, and the RTL is frozen again at commit 73cd815. The record of the closure (runs/closure.rst) gives the three forms that the change took on the way: kept pick modules, which stopped constant propagation, a copy of the active set in every unit, which the timing did not call for, and one crossbar register for the map write data. Every later change to rtl/ names its reason (a report, a review row or a failing test) in its commit.

Floorplan
---------

The die is a rectangle of aspect 4.5 to 1, long side east to west, and the core lies inside it with margins of 17.76 um (37 sites) at the sides and 18.90 um (5 rows) at the top and bottom. flow/outline.tcl sized the core so that the synthesised standard-cell area of the frozen RTL (without ABC's buffers, which the floorplan removes) plus the SRAM area is 46% of it, then widened the die to 4.5:1. The figures are frozen in flow/config.mk:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 5034.96
     - 1118.88
     - 5,633,516
   * - core
     - 4999.20
     - 1081.08
     - 5,404,535
   * - SRAM
     - 784.48
     - 118.78
     - 93,181 each
   * - pin window
     - 1841.3
     -
     -

The SRAMs stand in two rows against the north and south core edges, 10 um apart, with the north row in R0 and the south row in MX, since the SRAM's signal pins are all on its bottom edge and these orientations face them to the middle band. The north row holds plate 0 even, the pose-in window, and plates 1, 2 and 3 even; the south row holds plates 0, 1 and 2 odd, the pose-out window, and plate 3 odd. Each window is the core width less four SRAMs and two gaps, and holds its 201 or 202 pins at a pitch of 8.16 um, against 1.5 um at least. Pose-in pins lie in the west half of the north edge and pose-out pins in the east half of the south edge, on Metal4; ring, clock, reset and scan pins are on the west edge, on Metal3. A 40 um keep-out covers each SRAM's pin edge, and keep-outs fill the gaps between neighbours. Rows stop 2.40 um (five sites) short of each SRAM's side edges: the SRAM's n-well reaches its side and a cell's n-well reaches 0.30 um past the row end, and the well rules of the kit (NW.b1) ask 1.8 um between them.

The grid has Metal1 rails, Metal5 straps that cross every SRAM and connect to its Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 straps that carry the block's supply pins; TopMetal2 is left to the chip. Signals are routed on Metal2 to Metal5. After global placement each bank output register is moved beside its SRAM data pin, just past the keep-out (flow/global_place.tcl), so that the SRAM outputs drive short nets; bank fences (flow/fences.tcl) would hold them there but make global placement diverge, and are left off.

The units are held together by exclusive regions through global placement (flow/regions.tcl). In the middle band, 24 um inside the SRAM halos on both sides (y = 204.12 to 914.76 um), lie from west to east the ring node with the register block and the ring reset synchroniser, lane 0, lane 1, the central block, lane 2 and lane 3, with channels of 24.00 um (50 sites) between them and at the west end. The last region must end a channel short of the core's east edge, at x = 4,992.96 um. The bank output registers that are moved beside the SRAM pins after global placement take up to four rows (15.12 um) past the halo, so they stay clear of the regions. Each region is as wide as its cells with scan flip-flops need at the flow's placement density of 0.60. The ring region is filled to 68%, since its registers see little repair and at 60% the lanes would end further east. The central block holds u_reduce, u_out and the core reset synchroniser, which drives every core register's reset and so sits in the middle of the strip, and the scheduler takes a strip of seven rows along its top, under the handshake pins at the east end of the pose-in window. The crossbar and bank logic stay free in the channels and in the rows beside the SRAM pins. The repair and tree buffers that follow add 15 to 20% to a lane's area.

The regions of the frozen RTL (commit 73cd815) are listed below as flow/regions.tcl sized them in the floorplan of its layout (flow of commit 73cd815, runs/closure.rst). Cell areas include the scan flip-flops, and the fill is that of the region check.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells
     - Cell area (um2)
     - x (um)
     - Width (um)
     - Fill
   * - ring
     - ``u_ring``, ``u_regs``, ``u_ring_reset``
     - 2,971
     - 87,978
     - 41.76 to 224.16
     - 182.40
     - 67.9%
   * - lane_0
     - ``g_lane[0].u_lane``
     - 26,468
     - 430,105
     - 248.16 to 1,257.12
     - 1,008.96
     - 60.0%
   * - lane_1
     - ``g_lane[1].u_lane``
     - 26,836
     - 434,748
     - 1,281.12 to 2,301.12
     - 1,020.00
     - 60.0%
   * - central (y up to 888.30 um)
     - ``u_reduce``, ``u_out``, ``u_core_reset``
     - 9,773
     - 217,354
     - 2,325.12 to 2,854.56
     - 529.44
     - 60.0%
   * - scheduler (y from 888.30 um)
     - ``u_sched``
     - 331
     - 8,390
     - 2,325.12 to 2,854.56
     - 529.44
     - 59.9%
   * - lane_2
     - ``g_lane[2].u_lane``
     - 26,454
     - 430,818
     - 2,878.56 to 3,888.96
     - 1,010.40
     - 60.0%
   * - lane_3
     - ``g_lane[3].u_lane``
     - 26,454
     - 430,528
     - 3,912.96 to 4,922.88
     - 1,009.92
     - 60.0%

Lane 3 ends 70.08 um short of the east channel, so the regions together can take about 30,000 um2 more cells at 0.60 before the floorplan stage stops (FLW-1001). The other cells take 8.2% of the rows outside the regions.

A check before global placement (flow/region_check.tcl) stops the flow when a region's cells take over 70% of its rows or the other cells over 60% of the rows outside every region. The placer subtracts every placement blockage of the core from each region's area, so the SRAM keep-outs are held aside during global placement, with no rows under them. After global placement the regions are released and the keep-outs restored, so that the buffers of repair, the clock tree and the ECO stage are legalised beside the cells they serve.

``pose_in_valid`` and ``pose_in_ready`` stand at the east end of the pose-in pin row, beside the scheduler. Admission stays combinational, since the first update is in cycle 18 after the accepting cycle and a registered valid would make the first iteration 19 cycles.

``scan_en`` reaches over 15,000 enable pins. Before timing-driven global placement it gets a tree of sg13g2_buf_4 built by location on the places of the first global placement, eight loads a buffer up to one root buffer (flow/scan_enable_tree.tcl, 2,212 buffers in five levels), and the tree's nets are held out of placement's buffering until the chains are stitched, since that buffering re-estimates a net of 15,000 pins after every change.

