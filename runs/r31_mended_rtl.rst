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
thread count. The first two iterations of detailed routing repeated them too:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42175.
   [INFO DRT-0267] cpu time = 10:14:40, elapsed time = 00:56:05, memory = 41676.84 (MB), peak = 44933.07 (MB)
   [INFO DRT-0199]   Number of violations = 6133.
   [INFO DRT-0267] cpu time = 17:43:26, elapsed time = 01:32:18, memory = 43506.61 (MB), peak = 47783.41 (MB)

The machine of run r31 is about 2.3 times slower than run r30's (2.0 GHz cores): global routing took 21
minutes against 9, the tree 22 against 14 (with a CI run beside it), and detailed routing, started at 07:07,
had spent 2 h 45 min on its first two iterations, where run r30 had finished three in 1 h 49 min. The
resident memory stayed at 44 to 47 GB with no swap in use.

The run was stopped in the third iteration of detailed routing, since neither detailed routing nor the
round after it could finish within the time left.

Detailed routing, resumed
-------------------------

On 2026-12-28 at 11:42 `make signoff` was started again in the work area, after it had taken in the records
up to cd13d31. The stamps left every stage through global routing in place, and detailed routing began again
from its first iteration on the same machine. It converged to no violation of the router's own in eight
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42175.   (1 h 02 min)
   [INFO DRT-0199]   Number of violations = 6133.    (1 h 13 min)
   [INFO DRT-0199]   Number of violations = 4873.    (1 h 13 min)
   [INFO DRT-0199]   Number of violations = 201.     (39 min)
   [INFO DRT-0199]   Number of violations = 17.      (14 min)
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.       (7 min)
   [INFO DRT-0267] cpu time = 49:30:12, elapsed time = 04:29:14, memory = 41253.65 (MB), peak = 47761.23 (MB)
   Total wire length = 1091027 um.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 27700 um^2 63% utilization.

The first two iterations gave run r30's counts again. The stage took 4 h 42 min with a peak of 48.9 GB
(resident memory and swap). Fill followed, and the routed database became round 0 of the routed-database
stage (5_4_eco_0.odb). The make was then stopped, before the round's first step, so that the interim
sign-off below had the machine to itself; `make signoff` in the work area now starts at round 1.

Interim sign-off of the routed database
---------------------------------------

`signoff run signoff/attn_engine.toml --only parasitics,slack,clocks,electrical -D layout=5_4_eco_0` read
the routed database ahead of the round (`runs/r31_eco0_signoff.txt`; 39 minutes, the clocks item the
longest). These are the figures that the round
starts from, not those of the layout to be signed:

+----------------------------------------------+------------------------------------------------------------+
| item                                         | routed database, before the round                          |
+==============================================+============================================================+
| setup, functional mode, SS                   | -119.9 ps, 539 of 37,318 endpoints, -8.45 ns in all;       |
|                                              | worst from `u_folder.m2_sign_fraction[15]_reg`, whose QN   |
|                                              | (SDFHx1) drives 23.2 fF at 0.30 ns slew into an INVx1 that |
|                                              | drives 17.0 fF                                             |
+----------------------------------------------+------------------------------------------------------------+
| setup at TT and FF, shift, output budget     | met (the output budget at `s_axis_kv_tready` too)          |
+----------------------------------------------+------------------------------------------------------------+
| hold, both modes                             | -29.5, -37.4 and -42.3 ps at SS, TT and FF (32, 120 and    |
|                                              | 550 endpoints), worst into the weight folder's banks       |
+----------------------------------------------+------------------------------------------------------------+
| data slew over 0.32 ns, both modes           | 464, 5 and 5 pins at SS, TT and FF (worst 0.463 ns at SS)  |
+----------------------------------------------+------------------------------------------------------------+
| capacitance                                  | 1 pin over, 25.2 fF at SS against 23.04 fF                 |
+----------------------------------------------+------------------------------------------------------------+
| clock slew, port skew                        | clock slew 76.7 ps at TT against 60 ps on one register     |
|                                              | pin (`u_folder.m2_zero[51]_reg/CLK`), met at SS and FF;    |
|                                              | port skew met at every corner                              |
+----------------------------------------------+------------------------------------------------------------+

Each of these is what the round repairs, on parasitics extracted in the same way. Paths that touch the
memories are estimates (their timing views are typical only).

Round 1 of the routed-database stage
------------------------------------

On 2026-12-28 at 18:26 `make signoff NUM_CORES=14` resumed the work area at round 1, after it had taken in
the records up to c129526 (a start at 12 threads a few minutes earlier was stopped in its first step). The
round and every stage after it run at 14 threads, so that the round's detailed routing could finish in the
time available; to rebuild this layout, `make signoff` runs to round 0 at 12 threads and `make signoff
NUM_CORES=14` from round 1.

Timed on sign-off's own extraction of round 0, the round started from the interim figures above (setup
-119.92 ps, hold -42.34 ps, TNS -8.44 ns, 464 slew pins and 1 capacitance pin). Its repairs:

- stage recovery: every stage within its ceiling (-26.6 to +62.2 ps), no cell moved back to RVT;
- clock wires: 8 buffers on long clock wires, the worst of them on two leaves of `u_folder.pipe_clk`
  (130.7 ps of slew at SS before) and on the roots of four weight-bank entry clocks; one balance buffer of
  24.0 ps removed ahead of `u_unpacker.u_out_gate`;
- slew and capacitance: 86 buffers in 65 nets and 4 cells resized, none left by the timer's count;
- setup: 532 endpoints repaired to +0.02 ps on the timer (240 cells resized, 169 of them to a faster
  threshold voltage, 106 buffers, 2 clones, pins swapped on 74 cells), in 385 s with hold;
- hold: 154 buffers, worst +10.0 ps against the 10 ps margin.

Legalization moved 2,873 changed cells and held 148,121 in place; 5,625 nets had changed pins. Every one of
the 150,652 signal nets was then routed afresh along the updated global routes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42509.   (51 min)
   [INFO DRT-0199]   Number of violations = 6312.    (1 h 17 min)
   [INFO DRT-0199]   Number of violations = 4797.    (58 min)
   [INFO DRT-0199]   Number of violations = 135.     (33 min)
   [INFO DRT-0199]   Number of violations = 15.      (9 min)
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 13.      (13 min)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 51:58:59, elapsed time = 04:03:47, memory = 42795.27 (MB), peak = 47656.69 (MB)
   Total wire length = 1094401 um.

The route converged to no violation of the router's own in nine iterations and 4 h 04 min, with 3,374 um
more wire than round 0. The extra two threads gained little: the first two iterations took 51 and 77 minutes
against 62 and 73 at 12 threads, with 8 to 12 GB in swap throughout and a CI dry run beside the first hour.
Fill followed, and the round's database (5_4_eco_1.odb) was written at 23:20.

The threshold-voltage stage then extracted that database with `signoff run --only parasitics` and timed it
on those files, at SS for setup and FF for hold, before any swap:

.. code-block:: text

   eco_vt: before: worst setup path -59.44 ps, worst hold path 2.82 ps, slew violations 19

Against round 0 (-119.9 ps, -42.3 ps, 464 slew pins on the same timer and extraction) the round halved the
worst setup path and cleared hold. These are the stage's own timer figures on sign-off's parasitics, not a
sign-off run; they are estimates where paths touch the memories.

Threshold-voltage stage, fill and GDS
-------------------------------------

On 2026-12-29 at 02:35 `make signoff NUM_CORES=14` resumed the work area at the threshold-voltage stage,
after it had taken in the records up to 088dce8 (the stage of the previous sitting had been stopped in its
swaps, so it started again with its extraction). The stage swapped cells between flavours of one footprint on
sign-off's extraction of round 1, with no cell moved and no net routed again; it ran its eight passes and
stopped at its pass limit, inside its 45 minutes:

.. code-block:: text

   eco_vt: 4930 cells on clock paths stay as they are
   eco_vt: before: worst setup path -59.44 ps, worst hold path 2.82 ps, slew violations 19
   eco_vt: pass 1 (266 swaps): worst setup path -29.35 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: pass 2 (33 swaps): worst setup path -26.55 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: pass 3 (26 swaps): worst setup path -22.32 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: pass 4 (8 swaps): worst setup path -22.12 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: pass 8 (1 swaps): worst setup path -22.12 ps, worst hold path 2.82 ps, slew violations 8
   eco_vt: 335 swaps for setup, 0 for hold, 10 for slew; SLVT 28742 of 150991 cells (19.04%)

Passes 5 to 7 made 6, 3 and 2 swaps at the same figures. The stage's database became 5_route.odb; fill,
the final report and the GDS (6_final.gds, 03:24) followed, then the hand-off views.

Sign-off of the final layout
----------------------------

`make signoff` ran `signoff run` on every check after the views; its verdict was SIGNOFF FAIL, since
`signoff/pending` still held run r29's rows (two of which matched nothing any more), the record held run
r29's figures, and the work area had no copy of the locked limits beside it, so that the lock item had
nothing to compare. With the pending rows renewed from that run's failing items and the locked limits in
place, `signoff run --record --out build/signoff/final` ran again on the same layout
(`runs/r31_signoff.txt`): SIGNOFF OPEN, 26 checks passed, slack and electrical open with every miss under a pending row, the record not applicable in a recording run (it wrote `runs/signoff.csv`); 1 h 10 min.

The misses, with their causes:

- setup/func/SS: -22.1 ps, 26 of 37,318 endpoints, -0.226 ns in all. The worst path runs from
  `u_value.queue_read[0]_reg` through 17 logic levels (0.81 ns) of the token product to
  `u_value.token_product[12]_reg`; its launch clock arrives at 0.517 ns, behind eight delay buffers that
  the tree's balancing put on the ungated register tree, and its capture clock at 0.445 ns through the
  token clock gate of the value unit, so that 72 ps of skew stand against it. The report's next four
  endpoints are one more in the token product (-16.5 ps) and three in the normalizer's product pipeline
  (-21.3 ps and above), launched from `u_normalizer.reciprocal[16]_reg`, whose clock also passes six delay
  buffers, through a 42-load broadcast wire. TT (+128.8 ps), FF (+171.9 ps) and the
  shift mode (+2,048.5 ps) are met.
- slew in both modes: 8 pins over 0.32 ns at SS and 4 at TT and FF, worst 0.374 ns at `wire1987/A`, the
  load of the long wire that the 16-drive buffer `wire1988` drives; next `wire4672/A` (0.333 ns), the
  fanout-67 net of `load_slew4673`, and the data inputs of the cells that `u_sequencer.key_lane_index[1]_reg`
  drives (0.331 ns).

Met in the same run: hold at every corner in both modes (+6.0 ps at FF, at
`u_folder.gen_bank[50].entry[6]_reg`), the output budget (+42.9 ps at `s_axis_kv_tready`, run r29's miss),
port skew (31.4 ps at SS against 45.45 ps, run r29's miss), clock slew, capacitance (worst 18.24 fF
against 23.04 fF), static drop (VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34%, est.), power 83.9 mW (est.),
routing, lvs, drc, equivalence and gate-level simulation. Memory paths and power are estimates, since the
fakeram views are typical only.

Project checks on the final layout
----------------------------------

`make checks-final` passed every check on 6_final.odb (`runs/r31_checks.txt`): scan shift through all eight
chains (17,938 scan flops, 5,168 shift cycles), fanout of the lane-wide registers (worst 22 loads on 2,692
registers and clones against 24), SLVT share 19.04% against 28%, score latency of 12 register stages, the
four-state reset simulation, clock gates in all 8 units (114 gates), stage balance at SS on sign-off's
parasitics with the propagated clock (every stage +1.7 to +58.2 ps against a ceiling of 136.3 ps) and the
floorplan check. The resumed `make signoff` took 2 h 12 min at 14 threads (peak 13.6 GB).

Not run
-------

A second round of the routed-database stage, which would repair the setup paths and slew pins above, takes
about 5 hours on this machine and did not fit in the time available; `make signoff NUM_CORES=14
ECO_ROUNDS=2` in the work area starts it from round 1's database.
