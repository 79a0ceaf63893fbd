Run r31: the mended RTL from synthesis with the Makefile's defaults, started again
==================================================================================

Run r31 repeats run r30, whose work area was lost with its machine during detailed routing. It is
`make signoff` in a clean clone of commit 51de303, started on 2026-12-28 at 05:54 with the Makefile's
defaults: 12 threads, one round of the routed-database stage, the threshold-voltage stage. The RTL and every
file that a stage of the flow reads are those of commit 1134580, so run r30's stages are expected to repeat.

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

Placement repair gave the same figures in both runs, line for line, so the flow repeats at a fixed thread
count.

Not yet run
-----------

The tree, global and detailed routing, the routed-database round, the threshold-voltage stage, fill, GDS,
the hand-off views, `signoff run` and the project's checks on the final layout.
