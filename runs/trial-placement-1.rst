Trial placement 1
=================

The first run of the flow through placement on the full RTL, before the lookup-stage change (commit 862c0f1) and before the clock gates on the stage registers. Synthesis used ``SYNTH_ARGS = -noabc`` with ABC's area script, four threads, and the outline from flow/outline.tcl at 46% utilization and 4.5:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis, without ABC's buffers
     - about 159,000 (1.79 mm2), 11,400 flip-flops
   * - die, core
     - 5085.99 by 1130.22 um, 5050.08 by 1092.42 um
   * - placed utilization
     - 59.3% (placement added about 85,000 buffers)
   * - setup WNS, TNS (slow corner, ideal clocks, placement parasitics)
     - -8.110 ns, -8,177 ns
   * - group ``xbar``, group ``reduce``
     - +3.77 ns, -2.87 ns
   * - hold WNS before the tree
     - -0.43 ns
   * - global placement congestion estimate
     - 13.5% of tiles over capacity, worst 1.68
   * - runtime (synthesis, floorplan, placement)
     - 296 s, 96 s, 917 s

The worst path ran from the lane's set register through plate select into the lookup row register, arriving at 16.4 ns against a 7.1 ns requirement::

    g_lane[1].u_lane.plate_set$_DFF_PN0_/Q     0.32
    place126433/X (sg13g2_buf_1)               4.23
    place126430/X (sg13g2_buf_1)               7.08
    _540124_/Y (sg13g2_nor3_1)                12.36
    g_lane[1].u_lane.lookup_row[2]/D          16.41   slack -9.33

Plate select subtracted each plate's origin, rounded the difference at a shift set by the pitch, shifted it and compared it, all in one cycle after the set select. The fix moved the subtraction into the lookup stage, which computes the offsets from all four plates in the cycle that already adds the rotation term, so plate select only rounds, splits and tests by masks (commit 862c0f1). The configuration registers also got two-cycle paths, on the strength of the assertions that a set changes only while no pose uses it (commits 1608321 and c2afdc1). The cell count led to the synthesis comparison in synthesis.rst and the clock gates of commit 8c8ba22.

Not checked in this run: the clock tree, routing, and the congestion map as a picture (the GUI cannot write an image on this machine).
