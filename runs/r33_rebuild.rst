Run r33: the current defaults rebuilt from a clean clone, lost in round 1
=========================================================================

Run r33 rebuilds the layout that the Makefile's defaults now describe: one round of the routed-database
stage, the threshold-voltage stage and the clock-skew stage. It runs from synthesis in a clean clone of
commit 17c38db, on a new machine. The machine of runs r31 and r32 was replaced, together with their work
area. The thread counts are those of run r31, since the flow repeats exactly only at a fixed count:

- `make build/flow/results/asap7/attn_engine/base/5_4_eco_0.odb` at 12 threads, up to the routed database;
- `make signoff NUM_CORES=14` from round 1 on.

The run was started on 2026-12-29 at 22:47. Later commits change only records and the README, and no file
that a stage of the flow reads.

Stages seen so far
------------------

+----------------------------------------------+---------------------------+---------------------------+
| stage                                        | run r31                   | run r33                   |
+==============================================+===========================+===========================+
| cells at synthesis                           | 141,260                   | 141,260                   |
+----------------------------------------------+---------------------------+---------------------------+
| utilization at the floorplan                 | 55.78%                    | 55.78%                    |
+----------------------------------------------+---------------------------+---------------------------+
| setup after placement repair (estimates)     | -36.2 ps, 1 endpoint      | -36.2 ps, 1 endpoint      |
|                                              | (`s_axis_kv_tready`)      | (`s_axis_kv_tready`)      |
+----------------------------------------------+---------------------------+---------------------------+
| setup after the tree's repair (estimates)    | -21.0 ps                  | -20.97 ps                 |
+----------------------------------------------+---------------------------+---------------------------+
| hold buffers of the tree's repair            | 2,543                     | 2,543                     |
+----------------------------------------------+---------------------------+---------------------------+
| global routing wire length                   | 1,375,554 um              | 1,375,554 um              |
+----------------------------------------------+---------------------------+---------------------------+

The tree took 25 minutes, with CI dry run c50 running beside it at nice 10, and global routing took 17
minutes. Run r31's machine took 22 and 21 minutes, and run r30's 14 and 9.

Detailed routing started at 23:58 and repeated run r31's iterations exactly. It converged to no violation
of the router's own in the same eight iterations, in 2 h 15 min of routing (2 h 25 min for the stage, peak
48.9 GB), against 4 h 29 min on run r31's machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42175.   (37 min)
   [INFO DRT-0199]   Number of violations = 6133.    (43 min)
   [INFO DRT-0199]   Number of violations = 4873.    (29 min)
   [INFO DRT-0199]   Number of violations = 201.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:14:43, elapsed time = 02:15:03, memory = 41291.43 (MB), peak = 47792.30 (MB)
   Total wire length = 1091027 um.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 27700 um^2 63% utilization.

Fill followed, and the routed database became round 0 (`5_4_eco_0.odb`). `make signoff NUM_CORES=14`
started round 1 at about 02:25.

Round 1 read sign-off's extraction of the routed database as run r31's round did: setup -119.92 ps, hold
-42.34 ps and 464 slew pins. Its repair added 86 buffers for slew, 106 for setup and 154 for hold, the
same counts as run r31's round, and its detailed routing was in its first iteration at 02:59.

The machine was then replaced, and the work area went with it before the round ended. Run r33 therefore
has no round-1 database, final layout, sign-off record, views or picture. Run r34 starts the same build
again from synthesis (`runs/r34_rebuild.rst`).
