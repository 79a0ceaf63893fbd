Run r30: the mended RTL from synthesis with the Makefile's defaults
===================================================================

Run r30 is `make signoff` in a clean clone of commit 1134580, started on 2026-12-28 at 02:51 with the
Makefile's defaults: 12 threads, one round of the routed-database stage, the threshold-voltage stage. Its RTL
carries the new running sum and value sums, the `STATUS` busy fix and the lane-wide selects decoded into
one-hot registers (commits ce1cb4e to 1134580). A first start at fdd868f was stopped during synthesis when
the latency check was found to fail on the running sum's new registers, which then carried stage-12 names.
After synthesis had started, the clone took in commits b78c751 (the testbench's accuracy run) and d3a7a0c
(bench vectors that shift the sums by 32 and 33), so that the sign-off's bench reads them; no input of a flow
stage changed.

Stages seen so far
------------------

+----------------------------------------------+------------------------------+---------------------------+
| stage                                        | run r23 (6fb6804 RTL)        | run r30                   |
+==============================================+==============================+===========================+
| cells at synthesis                           | 143,407                      | 141,260                   |
+----------------------------------------------+------------------------------+---------------------------+
| utilization at the floorplan                 | 55.95% (run r3's netlist)    | 55.78%                    |
+----------------------------------------------+------------------------------+---------------------------+
| register cloning after placement             | -                            | 2,692 registers, worst 22 |
|                                              |                              | with the scan load        |
+----------------------------------------------+------------------------------+---------------------------+
| setup after placement repair (estimates)     | +0.115 ps                    | -36.2 ps, 1 endpoint      |
|                                              |                              | (`s_axis_kv_tready`)      |
+----------------------------------------------+------------------------------+---------------------------+
| setup after the tree's repair (estimates)    | +0.035 ps                    | -21.0 ps, TNS -0.17 ns    |
+----------------------------------------------+------------------------------+---------------------------+
| hold buffers of the tree's repair            | 1,334                        | 2,543                     |
+----------------------------------------------+------------------------------+---------------------------+
| global routing: extra iterations, overflow   | 11, 0                        | 12, 0                     |
+----------------------------------------------+------------------------------+---------------------------+
| global routing wire length                   | 1,392,612 um                 | 1,375,554 um              |
+----------------------------------------------+------------------------------+---------------------------+

The score latency check passes on the synthesized netlist (12 register stages from `score_s0` to
`score_s12_prob`). Detailed routing started at 03:50 and ran with about 45 GB resident and the rest in
swap. Its iterations 0, 1 and 2 left 42,175, 6,133 and 4,873 violations. Iteration 3 was running at the
last reading (05:39), and the machine that held the run was shut down before 05:54. Its work area went with it.

Not run
-------

The rest of detailed routing, the routed-database round, the threshold-voltage stage, fill, GDS, the
hand-off views, `signoff run` and the project's checks on the final layout. The same commit's layout was
started again from a clean clone as run r31 (`runs/r31_mended_rtl.rst`).
