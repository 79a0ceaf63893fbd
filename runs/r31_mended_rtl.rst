Run r31: the mended RTL from synthesis with the Makefile's defaults, started again
==================================================================================

Run r31 repeats run r30, whose work area was lost with its machine during detailed routing. It is
`make signoff` in a clean clone of commit 51de303, started on 2026-12-28 at 05:54 with the Makefile's
defaults: 12 threads, one round of the routed-database stage, the threshold-voltage stage. The RTL and every
file that a stage of the flow reads are those of commit 1134580, so run r30's stages are expected to repeat. During detailed routing the clone took in commit b4c4fd8
(bench vectors that shift the sums by 32 and 33 places in recent lane cycles) and the records up to 8cb3d13,
so that run r31's sign-off reads them; no file that a stage of the flow reads changed.

Stages seen so far
------------------

+----------------------------------------------+---------------------------+---------------------------+
| stage                                        | run r30                   | run r31                   |
+==============================================+===========================+===========================+
| cells at synthesis                           | 141,260                   | 141,260                   |
+----------------------------------------------+---------------------------+---------------------------+
| utilization at the floorplan                 | 55.78%                    | 55.78%                    |
+----------------------------------------------+---------------------------+---------------------------+
| setup after placement repair (estimates)     | -36.2 ps, 1 endpoint      | -36.2 ps, 1 endpoint      |
|                                              | (`s_axis_kv_tready`)      | (`s_axis_kv_tready`)      |
+----------------------------------------------+---------------------------+---------------------------+
| setup after the tree's repair (estimates)    | -21.0 ps, TNS -0.17 ns    | -21.0 ps                  |
+----------------------------------------------+---------------------------+---------------------------+
| hold buffers of the tree's repair            | 2,543                     | 2,543                     |
+----------------------------------------------+---------------------------+---------------------------+
| global routing wire length                   | 1,375,554 um              | 1,375,554 um              |
+----------------------------------------------+---------------------------+---------------------------+

Placement, the tree and global routing gave the same figures in both runs, so the flow repeats at a fixed
thread count. Detailed routing started at 07:07.

Not yet run
-----------

Detailed routing, the routed-database round, the threshold-voltage stage, fill, GDS,
the hand-off views, `signoff run` and the project's checks on the final layout.
