Run p01: first floorplan and placement
======================================

The first netlist taken through the floorplan and placement came from the RTL as it stood before the score
path rework (commit ae5f985 holds the reworked RTL, not this one), with the flow's ABC speed script. It served
to bring up the flow scripts at full size: outline, macro placement, channels, pins, power grid, scan swap and
stitching, and the project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 158,187 (11,851 buffers), 25,931 um2 with the macros
   * - outline
     - core 265.5 x 177.1 um, die 269.8 x 181.4 um
   * - utilization at the floorplan
     - 55.95% with 14,892 scan flops counted (cells 19,172 um2, macros 7,137 um2)
   * - time
     - synthesis 14 min, floorplan 4 min, global placement 45 min, resizing and detailed placement 20 min

Worst setup slack per score stage at SS after detailed placement, with placement-estimated wires and no timing
repair (``scripts/stage_balance.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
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
     - 12
   * - slack (ps)
     - -327
     - -294
     - -222
     - -439
     - -380
     - -177
     - 43
     - -231
     - -86
     - 16
     - -2
     - 171

Diagnosis
---------

The score stages were far from balanced, worst in stages 4 and 5 (the end of the reduction tree and the phase
accumulate) and stage 1 (the recent-slice conversion ahead of the products). The RTL was reworked for these
stages while this run went on: the floating-point add without negations, the bias normalized once a group, and
sign-magnitude recent slices. Placement in the flow does no timing repair, so these figures are before any
repair.

The picture of this run (flops coloured by unit, logic grey) showed the units where the plan puts them: the
unpacker between the key macros, folder and score lanes in the west, value lanes in the middle, normalizer in
the east, and the channels in front of the code macros left free.
