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

The count was first taken for a structural fault: a value unit that gave every sum its own adder, and a
normalizer that reads the sums through a wide variable index. Reading the RTL showed otherwise. The value unit
already has ``LANES`` lanes, each with one multiply, one saturating shift and one add, and sums written only
in their phase. Synthesis of each unit alone with the area-oriented ABC script gave value lanes 69,310 cells
(6,857 flops), normalizer 21,537, score lanes 17,914, weight folder 10,501, unpacker 4,147 and softmax 3,631,
127,309 for the whole block. The speed script and its buffers make the rest of the 209,331.

So the plan's 52,000 was an estimate that the datapath as specified does not fit. The 128 sums of 34 bits with
32 lanes of multiply, shift and add, eight BF16 divisions a cycle in the normalizer and the weight folder do
not scale with ``LANES``. Sixteen lanes would halve the score and value lanes but break both throughput
limits (4,096 / 16 = 256 cycles a group against 148 and 128).

Decision
--------

``LANES`` stays at the planned 32. Later RTL changes cut cells where the arithmetic allows it (multiples of
the value scale selected per lane in place of an AND array, a carry-save step in the sum update), and the
synthesized count is held under the size check's 1.5 times 104,000 without buffers. The counts of later runs
are in the run table.
