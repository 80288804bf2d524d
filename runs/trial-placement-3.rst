Trial placements 2 and 3
========================

Both runs placed the clock-gated RTL with the multiplier binding, the lookup stage that forms the plate offsets, and the two-cycle configuration paths, on eight threads with the outline from flow/outline.tcl. Run 2 used synthesis recipe C (commit 349f967); run 3 used recipe B and the plate select without a carry chain (commit f0c370b). Figures are from the flow's path-group report and an OpenSTA run on 3_place.odb with placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - cells after synthesis, without ABC's buffers
     - 89,464
     - 89,106
   * - die
     - 4643.73 by 1031.94 um
     - 4728.78 by 1050.84 um
   * - placed instances
     - 141,109
     - 142,653
   * - setup WNS (all groups)
     - -10.52 ns
     - -7.16 ns
   * - group ``xbar``
     - +3.55 ns
     - +3.50 ns
   * - group ``reduce``
     - -4.20 ns
     - -4.11 ns
   * - global placement overflow
     -
     - 12.35% of tiles, total 242.6
   * - placement runtime
     - 708 s
     - 517 s

In run 2 the worst paths ended at plate select (17.6 ns arrival). In run 3 plate select left the top of the list, and the worst paths now run through the multiply-add units and the lookup stage::

    g_lane[1].u_lane.a_select[0]/Q                 0.31
    place110019/X (sg13g2_buf_1)                   2.79   select fanout
    _215281_/Y (sg13g2_a221oi_1)                   5.11   operand select
    _217118_/Y (sg13g2_a221oi_1)                   8.40
    g_lane[1].u_lane.product[68]/D                14.26   slack -7.16

    lookup select (merged with a c_select register)  0.42
    g_lane[2].u_lane.product[33] -> _193776_         1.43   product select
    _194253_/X (sg13g2_or3_1)                         8.23
    g_lane[2].u_lane.offset_y[137]/D                 14.06   slack -7.15

The multiply-add is about 45 levels of two- and three-input gates from the operand select to the product register, and the lookup stage, two additions after a product select, about 50. Both are chains of and-or gates of one carry each: the additions reach ABC as ripple carries in spite of the Kogge-Stone map, since Yosys turns sums of three operands and the multiply-add's addend into $macc cells that the map does not cover. The fix is RTL that builds these adders explicitly: a radix-4 Booth multiplier with a carry-save tree and a parallel-prefix final adder in a multiply-add module of its own, and carry-save forms for the lookup and tree sums. It came after this run (commit 1880265, trial placement 4). The select registers also fan out through up to eight buffers in series, about 2.5 ns, which duplicated select registers would remove. The tree path (``reduce`` group) is a five-operand sum across the block after an or-reduce of the tie bits, and needs the same treatment.

Not run: timing repair (the flow repairs timing after the clock tree), the clock tree, routing. The placed design meets neither the setup target of -0.376 ns nor the routing-congestion bar, so routing was not started.
