Run r34: the current defaults rebuilt from a clean clone, in progress
======================================================================

Run r34 rebuilds the layout that the Makefile's defaults describe: one round of the routed-database stage,
the threshold-voltage stage and the clock-skew stage. Run r33 built the same layout until its machine was
replaced in round 1 (`runs/r33_rebuild.rst`). Run r34 starts again from synthesis, in a clean clone of
commit b2d3939 on the new machine. Commits after 17c38db change only records and the README, and no file
that a stage of the flow reads. The thread counts are those of runs r31 and r33, since the flow repeats
exactly only at a fixed count:

- `make build/flow/results/asap7/attn_engine/base/5_4_eco_0.odb NUM_CORES=12`, up to the routed database;
- `make signoff NUM_CORES=14` from round 1 on.

The run was started on 2026-12-30 at 03:20, with CI dry run c51 beside it at nice 10.

Stages seen so far
------------------

+----------------------------------------------+---------------------------+---------------------------+
| stage                                        | run r31                   | run r34                   |
+==============================================+===========================+===========================+
| cells at synthesis                           | 141,260                   | 141,260                   |
+----------------------------------------------+---------------------------+---------------------------+
| utilization at the floorplan                 | 55.78%                    | 55.78%                    |
+----------------------------------------------+---------------------------+---------------------------+
| setup after placement repair (estimates)     | -36.2 ps, 1 endpoint      | -36.17 ps, 1 endpoint     |
|                                              | (`s_axis_kv_tready`)      | (`s_axis_kv_tready`)      |
+----------------------------------------------+---------------------------+---------------------------+
| setup after the tree's repair (estimates)    | -21.0 ps                  | -20.97 ps                 |
+----------------------------------------------+---------------------------+---------------------------+
| hold buffers of the tree's repair            | 2,543                     | 2,543                     |
+----------------------------------------------+---------------------------+---------------------------+
| global routing wire length                   | 1,375,554 um              | 1,375,554 um              |
+----------------------------------------------+---------------------------+---------------------------+

Synthesis took 3 minutes, the floorplan 2, placement 12 (CI dry run c51 beside it), the tree 12 and
global routing 9. Detailed routing started at 03:58 and repeated run r31's iterations exactly. It
converged to no violation of the router's own in the same eight iterations, in 1 h 51 min of routing
(1 h 59 min for the stage, peak 47.8 GB with 32 GB of swap beside 47 GB of memory):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42175.   (26 min)
   [INFO DRT-0199]   Number of violations = 6133.    (34 min)
   [INFO DRT-0199]   Number of violations = 4873.    (25 min)
   [INFO DRT-0199]   Number of violations = 201.     (16 min)
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:01:02, elapsed time = 01:51:28, memory = 42032.54 (MB), peak = 47842.59 (MB)
   Total wire length = 1091027 um.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 27700 um^2 63% utilization.

Fill followed, and the routed database became round 0 (`5_4_eco_0.odb`). `make signoff NUM_CORES=14`
started round 1 at 05:58.

Round 1 read sign-off's extraction of the routed database as run r31's round did (05:58 to 06:11): setup
-119.92 ps, hold -42.34 ps and 464 slew pins. Its repair (to 06:18) added 86 buffers for slew, 106 for
setup and 154 for hold, the counts of runs r31 and r33, and ended at +0.022 ps setup and +10.004 ps hold on
its timer. The round's detailed routing started at about 06:20, and its first iteration ended with 42,509
violations after 22 minutes.
The route then repeated run r31's round exactly and converged to no violation in the same nine iterations,
in 1 h 35 min against 4 h 04 min on run r31's machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42509.   (22 min)
   [INFO DRT-0199]   Number of violations = 6312.
   [INFO DRT-0199]   Number of violations = 4797.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:47:53, elapsed time = 01:34:39, memory = 41384.64 (MB), peak = 47849.04 (MB)
   Total wire length = 1094401 um.

Round 1 wrote `5_4_eco_1.odb` at about 07:58, two hours after it started. The threshold-voltage stage
(07:58 to 08:19) repeated run r31's stage exactly:

.. code-block:: text

   eco_vt: before: worst setup path -59.44 ps, worst hold path 2.82 ps, slew violations 19
   eco_vt: pass 1 (266 swaps): worst setup path -29.35 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: pass 4 (8 swaps): worst setup path -22.12 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: 335 swaps for setup, 0 for hold, 10 for slew; SLVT 28742 of 150991 cells (19.04%)

The clock-skew stage (08:19 to 08:39) repeated run r32's stage: 9 swaps kept, setup +0.31 ps, hold
+2.82 ps and 5 slew pins on its timer, as run r32's reading before its sign-off:

.. code-block:: text

   eco_skew: 9 swaps kept, after: worst setup path 0.31 ps, 0 failing endpoints summing 0.00 ps, worst hold path 2.82 ps, slew violations 5

These are the stage's timer figures on sign-off's extraction of its input, not sign-off's figures. The final
stage (fill, reports, GDS and views) started at 08:39; sign-off and the project's checks on the final
layout follow it in the same `make signoff`.
