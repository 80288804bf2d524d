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

Two operators are used throughout. For an integer *a* and *n* >= 1, rnd(*a*, *n*) divides *a* by 2^*n* and rounds to the nearest integer, ties away from zero: sign(*a*) floor((|*a*| + 2^(n-1)) / 2^n). rnd(*a*, 0) is *a*. sat(*a*, *W*) clamps *a* to the signed *W*-bit range. Every other operation is exact integer arithmetic.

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
