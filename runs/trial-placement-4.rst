Trial placement 4
=================

The first placement with scan and with the multiply-add units and sums built as carry-save trees and Kogge-Stone adders (commit 1880265, with the scan hooks of commit 75e0774), on eight threads. A run before it stopped in global placement, because the stitch script met a netlist without scan flip-flops (the scan replacement had not yet been hooked into the floorplan); it placed nothing and is not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement 3
     - Trial placement 4
   * - cells after synthesis, without ABC's buffers
     - 89,106
     - 91,594
   * - die
     - 4728.78 by 1050.84 um
     - 4762.80 by 1058.40 um
   * - utilization, synthesised and placed (scripts/check_floorplan)
     - 46.0%, 56.3%
     - 46.1%, 60.8%
   * - placed instances
     - 142,653
     - 147,532
   * - setup WNS, TNS
     - -7.156 ns, -9,294 ns
     - -9.816 ns, -11,013 ns
   * - group ``xbar``
     - +3.50 ns
     - +3.42 ns
   * - group ``reduce``
     - -4.11 ns
     - -3.41 ns
   * - scan chains
     - none
     - 8, of 187 and 1,708 to 1,709 flip-flops; scripts/scan_shift passes on all 8
   * - synthesis, floorplan, placement runtime
     - not recorded
     - 392 s, 67 s, 900 s

The multiply-add units left the top of the list, and the ``reduce`` group gained 0.7 ns from the carry-save tree. The worst paths now end at the lookup stage's offsets, and start at a stage-enable register of another lane::

    g_lane[2].u_lane.fire[2]/Q                      0.41
    place115599/X (sg13g2_buf_1)                    1.47
    _329797_/Y (sg13g2_xnor2_1)                     4.40
    place77092/X (sg13g2_buf_1)                    13.18
    g_lane[3].u_lane.offset_y[102]/D               16.73   slack -9.82

Flat synthesis merges registers with equal inputs, and the four lanes decode the same stage enables and operand selects from the same residue, so one register of lane 2 drives the product select of all four lanes across the 4.8 mm die, through chains of buffers. The next run kept each lane a module of its own through synthesis (``SYNTH_HIERARCHICAL`` with a keep size of 20,000 that holds the lanes), so that every lane keeps its own control registers. Its synthesis grew to 1.53 mm2 of standard cells and a die of 4830.84 by 1073.52 um, and its floorplan stage was stopped after ten minutes: the scan replacement did not find the lanes' flip-flops by their hierarchical names (STA-0349 on every one) and the constraints' lane patterns matched nothing until a separator wildcard was added. That run gave no placement and its settings were taken back. Still to try: control registers that cannot merge (a copy of the residue per lane from the scheduler, with registers that differ), or scan and constraint scripts that accept hierarchical names.

Not run: timing repair, the clock tree, routing.
