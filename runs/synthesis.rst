Synthesis recipe
================

The first placement of the full design (trial placement 1) synthesised 159,000 logic cells and 1.79 mm2 of standard cells with ``SYNTH_ARGS = -noabc`` and ABC's area script, five times the planned size, and ABC added 162,000 buffers that the floorplan then removed. Four recipes were synthesised on the RTL of commit 1608321, each a separate ``do-1_synth`` run of the installed flow with ``NUM_CORES=2``, and the chosen one again after the stage registers moved behind clock gates (commit 8c8ba22).

The flow's default adds a Kogge-Stone carry map to every adder. The design has about a hundred adders of up to 35 bits in each lane, of which only those in the multiply-add units and the lookup and plate-select stages are near the clock, so the recipes without that map were tried. Yosys's ``-booth`` maps the sixteen 16 by 18 multipliers to radix-4 Booth arrays.

.. list-table:: Synthesis, areas in mm2 from the flow's synth_stat report (SRAMs 0.745 included in the total)
   :header-rows: 1

   * - Recipe
     - RTL
     - Cells
     - ABC buffers
     - Cells without buffers
     - Standard-cell area without buffers
     - Flip-flops
   * - A: ``-booth``, Kogge-Stone, area script
     - 1608321
     - 239,272
     - 124,523
     - 114,749
     - 1.53
     - 12,093
   * - B: ``-booth``, Kogge-Stone, speed script
     - 1608321
     - 222,662
     - 116,196
     - 106,466
     - 1.62
     - 12,093
   * - C: ``-booth``, default adders, area script
     - 1608321
     - 216,418
     - 113,087
     - 103,331
     - 1.46
     - 12,093
   * - D: ``-booth``, default adders, speed script
     - 1608321
     - 218,547
     - 114,308
     - 104,239
     - 1.60
     - 12,093
   * - C on the clock-gated RTL
     - 8c8ba22
     - 185,887
     - 96,423
     - 89,464
     - 1.35
     - 12,147
   * - B on the clock-gated RTL
     - f0c370b
     - 184,885
     - 95,779
     - 89,106
     - 1.44
     - 12,147

Recipe C gives the fewest cells and the least area, and was placed first (trial placement 2, commit 8c8ba22): setup WNS -10.52 ns, with plate select arriving at 17.6 ns through chains of two-input gates, the ripple carries that ABC's area script keeps. Recipe B, with Kogge-Stone carries and the speed script, gives about the same count on the clock-gated RTL, so flow/config.mk uses it (trial placement 3). Clock gates on the lanes' stage registers, the pose store and the output register took the place of the hold multiplexers and cut 13,900 cells; the netlist then has 260 clock gates, those of the configuration fields included. The design still holds 2.8 times the planned 32,000 cells: the specification's size section gives the count by unit.
