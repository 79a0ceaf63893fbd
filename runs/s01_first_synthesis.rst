Run s01: first synthesis at 32 lanes
====================================

The first full synthesis of ``attn_engine`` at ``LANES`` = 32 (slow corner, LVT, RVT and SLVT allowed, flat,
``-noabc`` with the flow's ABC speed script, no adder map, DFFHQx4 barred) gave four times the planned size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 209,331 (17,715 buffers)
   * - flops
     - 14,718 (14,714 DFFHQNx1, 4 reset-synchronizer flops with asynchronous clear)
   * - cell area
     - 23,584 um2, 30,721 um2 with the seven macros
   * - synthesis time
     - 50 minutes, Yosys at 17 GB

Cells by unit, each logic cell counted with the first register or macro it feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_value``
     - 84,700
     - 6,576
   * - ``u_normalizer``
     - 74,148
     - 1,734
   * - ``u_score``
     - 24,421
     - 1,414
   * - ``u_folder``
     - 14,486
     - 2,917
   * - ``u_softmax``
     - 4,883
     - 430
   * - ``u_unpacker``
     - 3,345
     - 1,203
   * - ``u_sequencer``
     - 1,333
     - 317

Diagnosis
---------

The value unit gave each of its 128 sums its own shifter and adder, where the plan has ``LANES`` lanes that
each update one sum a cycle, selected by the lane phase. The normalizer read eight sums a cycle through a
variable index into a flattened 128 by 35-bit vector, which Yosys builds as a shift tree. The same kind of
indexed access is behind most of the synthesis time.

``LANES`` moves only the score unit and the value lanes, so 16 lanes would not have come near 52,000 cells
with this structure. We keep 32 lanes, the planned value, and fix the structure.

Fix
---

The value unit now has exactly ``LANES`` lanes with one multiplier, one saturating shift and one adder each,
and four register banks of 32 sums written only in their phase. The normalizer reads the sums through the
lanes' phase multiplexers. Wide indexed accesses were rewritten as case statements. The figures after the
fix are in the run table.
