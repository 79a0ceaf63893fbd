Run r3: the r2 netlist from a fresh floorplan towards routing
=============================================================

Run r3 took the netlist of run r2 (RTL of c9ee3bb, 142,511 cells) with the flow of b40c077: macros on the M4
tracks with their channels, global placement without the placer's timing and routability modes, and
supply ties after the repair that follows the tree. It ran alone on the machine with 12 threads
(``make gds NUM_CORES=12``), with ``DETAILED_ROUTE_END_ITERATION`` lowered to 15 in the run's own copy of the
configuration to bound the time of detailed routing.

Placement and the tree
----------------------

The outline came out as in r2, 256.608 by 171.180 um of core and 260.928 by 175.500 um of die, 55.95%
utilization at the floorplan. Timing repair on the legal placement started from -535 ps and ended with
setup met (+0.001 ps) and hold met (+0.052 ps), on placement parasitics at both corners, in 10 minutes.

The tree and its repair took 36 minutes. The repair started from 1,392 endpoints with setup misses and
10,170 with hold misses, and ended at::

    worst slack max -39.01
    worst slack min -86.92

The worst hold path is a scan shift path (``u_normalizer.pipe_beat[19]_reg`` into
``u_normalizer.lse_step[3]_reg/SI``) at the slow corner. Its launch flop hangs behind the clock gate
``u_normalizer.u_gate_pipe`` at 323 ps of latency, while its capture flop is ungated at 480 ps.

Clock latency by group
----------------------

The tree builder put the 113 clock gates on the tree that it builds for macros, and the ungated flops on a
second tree behind seven delay buffers. Latency at the flops, slow corner, placement parasitics, from a
script that groups each flop under the clock gate that drives it (``clk`` only):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Mean latency (ps)
   * - ungated flops
     - 605 (both clocks)
     - 434
   * - clock gate pins
     - 113
     - 314 (110 to 383)
   * - gated groups, earliest (``u_reg_port.u_core_data_gate``, ``u_unpacker.u_hold_gate``)
     - 19, 128
     - 357
   * - gated groups, latest (``u_score.u_gate_stage4``, ``u_gate_stage5``)
     - 40 each
     - 483

The group means spread over 127 ps. Chains stitched by location hop between groups, which is where the
hold misses of the shift paths come from.

A trial on a copy of the tree database put delay buffers (BUFx12, about 25 ps each) ahead of each clock
gate and ahead of the ungated trunk, so that each group's mean met the latest one. After 223 buffers the
worst hold slack rose from -85.8 to -35.2 ps, the hold TNS went from -16.1 to -17.0 ns, and the worst setup
slack fell from -39.0 to -65.8 ps, on a database whose hold buffers had been placed for the old latencies.
The trial became ``flow/clock_balance.tcl``, which run r4 ran in the flow ahead of repair.

Stage recovery
--------------

A trial of ``flow/stage_recover.tcl`` on the same copy (placement parasitics, after the tree) moved the
cells of the score stages with more than 136 ps of slack to RVT::

    stage_recover: stage 3 at 131.8 ps after 40 cells to RVT (108 candidates)
    stage_recover: stage 8 at 138.1 ps after 121 cells to RVT (123 candidates)
    stage_recover: stage 11 at 113.3 ps after 40 cells to RVT (53 candidates)

Stage 8 ran out of candidates 1.8 ps above the ceiling. The worst setup slack of the design stayed at
-39.0 ps.
