Runs
====

Each run that decided something has a record beside this table. Slack is the worst setup slack at SS in ps;
"-" marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s01
     - before ae5f985
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 23,584
     - s01_first_synthesis.rst
   * - p01
     - before ae5f985
     - detailed placement
     - -439 (score stage 4, no repair)
     - -
     - -
     - -
     - -
     - 22,682 (188,294 cells)
     - p01_first_placement.rst
   * - c01
     - 49a74f0
     - global placement (CI)
     - -
     - -
     - -
     - -
     - -
     - -
     - c01_c02_ci.rst
   * - c02
     - e8826e2
     - global placement (CI)
     - -
     - -
     - -
     - -
     - -
     - 25,200 at synthesis (149,974 cells)
     - c01_c02_ci.rst
   * - c03
     - 81ec70c
     - global placement (CI)
     - -
     - -
     - -
     - -
     - -
     - 25,022 at synthesis (153,444 cells)
     - this table (CI passed in 25.7 minutes)
   * - r1
     - 26e4ddf
     - detailed routing, stopped (off-track pins, then out of memory)
     - -8.2 placed, -61.0 after the tree
     - -0.17 placed, -25.1 after the tree
     - -202.1 after the tree
     - 0
     - -
     - 29,223 after the tree
     - r1_first_route.rst
   * - r2
     - c9ee3bb
     - global routing, stopped at the end of the session
     - -4.0 placed, -16.4 after the tree
     - -0.044 placed
     - -92.3 after the tree
     - 0
     - -
     - 23,900 at synthesis (142,511 cells)
     - r2_placed_and_tree.rst
   * - c04
     - be2cad8
     - global placement (CI), failed
     - -
     - -
     - -
     - -
     - -
     - -
     - r2_placed_and_tree.rst (north macros outside the core)
   * - c05
     - d30f904
     - global placement (CI flow only), failed
     - -
     - -
     - -
     - -
     - -
     - -
     - r2_placed_and_tree.rst (channels off the moved macros)
   * - r3
     - c9ee3bb (flow b40c077)
     - detailed routing
     - +0.001 placed, -39.0 after the tree
     - -
     - -86.9 after the tree
     - 0
     - -
     - 23,900 at synthesis (142,511 cells)
     - r3_full_flow.rst
   * - c06
     - 7a9796e (frozen RTL)
     - global placement (CI), passed in 26.8 minutes
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - r4
     - 6fb6804 (flow fa384a8 with the gate-group balance)
     - clock tree
     - +0.075 placed, +0.05 after the tree
     - -
     - -91.7 after the tree (TNS -8.6 ns)
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - r4_frozen_rtl_tree.rst
   * - r4 (route)
     - 6fb6804 (flow 3b53121), from r4's tree
     - global routing (0 overflow); detailed routing ended with the session in its second iteration
     - -168.0 on global-route parasitics before repair; -0.5 after the stopped repair
     - -49.7 end-point, before repair
     - -125.7 on global-route parasitics (6,278 endpoints at 10 ps margin)
     - 0
     - 57,872 after the first iteration
     - -
     - r4_route.rst
   * - r5
     - 6fb6804 (flow 584e95b), from r4's placement
     - clock tree
     - +0.046 after the tree
     - -
     - -38.3 after the tree (TNS -6.0 ns)
     - -
     - -
     - -
     - r5_memory_clocks.rst
   * - r6
     - 6fb6804 (flow b066583), from r5's tree
     - GDS, views and ``signoff run`` (SIGNOFF FAIL, 21 checks passed); detailed routing stopped after two
       iterations
     - -236.4 at SS on extracted parasitics (sign-off)
     - -43.57 (1,339 endpoints)
     - -71.1 at TT and FF (2,097 endpoints at FF)
     - 0
     - 5,750 router violations; 336 shorts (sign-off routing), 218 (lvs)
     - 21,045 standard cells (160,444 cells), 64.4% with the memories
     - r6_route.rst
   * - c11
     - 4579296
     - global placement (CI), passed in 21.7 minutes beside run r6's sign-off
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c12
     - c2922a1
     - global placement (CI), passed in 24.8 minutes beside run r7's detailed routing
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - r7
     - 6fb6804 (flow b066583), from r6's global route
     - detailed routing to the flow's 30 iterations, then fill, GDS and ``signoff run``; ended with its session,
       and its build folder was not kept, so no figure of it exists
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r8
     - 6fb6804 (flow 5f978be), from synthesis
     - detailed routing, stopped in its second iteration for run r9
     - +0.089 placed, +0.028 after the tree, -142.2 on global-route parasitics
     - -34.6 on global-route parasitics
     - -43.5 after the tree (TNS -12.9 ns); 12,049 hold buffers
     - 0
     - 41,883 after the first iteration; 22,149 at 60% of the second
     - 23,970 at synthesis (143,414 cells); 165,500 instances after the tree
     - r8_route.rst
   * - r9
     - 6fb6804 (flow 56d67ee, routed database not repaired), from r8's grid
     - GDS, views and ``signoff run`` (SIGNOFF FAIL, 21 checks passed; routing, lvs and drc clean); detailed
       routing ended with no violation
     - +0.042 placed, +0.004 after the tree, -400.3 on global-route parasitics, -329.3 at SS on extracted
       parasitics (sign-off)
     - -66.2 on global-route parasitics; -47.48 at SS (1,260 endpoints)
     - +1.4 after the tree (TNS 0), 3,361 hold buffers; -194.5 at SS (sign-off)
     - 0
     - 0 after nine iterations; sign-off routing, lvs and drc clean
     - 20,552 standard cells (152,380 cells)
     - r9_route.rst
   * - r10
     - 6fb6804 (flow d2f1e0f), from r9's placement
     - clock tree
     - 0.00 after the tree
     - -
     - +1.38 after the tree
     - -
     - -
     - -
     - r10_memory_chains.rst
   * - r11
     - 6fb6804 (flow d2f1e0f), r9's routed database
     - routed-database stage: stopped with GRT-0116 (congestion) at the end of its incremental global route
     - +73.7 by the stage's own extraction (sign-off: -329.3); the extraction did not annotate the timer
     - -
     - -89.6 by the stage's own extraction (sign-off: -194.5)
     - -
     - -
     - -
     - r11_eco_trial.rst
   * - r12
     - 6fb6804 (flow d2f1e0f), r10's tree
     - global routing, stopped by hand to free the cores for runs r13 and r14
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13
     - 6fb6804 (flow 342ac30 with the stage reading sign-off's SPEF), r9's routed database
     - routed-database stage: repair done, detailed routing stopped with DRT-1231 after 23 minutes
     - -329.3 before repair (equal to sign-off), -74.0 after repair (est.)
     - -47.58 before, -1.38 after repair (est.)
     - -194.5 before, -169.4 after repair (est.), 78 hold buffers
     - -
     - 19,707 at 80% of the first iteration
     - -
     - r13_eco_signoff_parasitics.rst
   * - r14
     - 6fb6804 (flow d7c5398), r9's routed database and sign-off parasitics
     - routed-database stage with clock repair, final stage, GDS, views and ``signoff run`` (SIGNOFF FAIL, 24
       checks passed; routing, lvs and drc clean); the router ended with 3,079 violations of its own rules
     - -329.3 before repair, -73.9 after repair (est.); -191.7 at SS (sign-off; -116.2 on functional paths),
       +44.5 at TT
     - -10.38 at SS (288 endpoints)
     - -194.5 before, +10.0 after repair (est.), 1,009 hold buffers; -31.9 at SS, -42.1 at FF (sign-off)
     - -
     - 42,251 after the first iteration, 3,079 after the second (first attempt, stopped by DRT-1231); 45,365,
       6,158, 5,047, then 3,079 from the ninth to the thirtieth iteration (second attempt)
     - 20,715 (sign-off)
     - r14_eco_clock_repair.rst
   * - r15
     - 6fb6804 (flow 39bbd06), r14's routed database and sign-off parasitics
     - second round of the routed-database stage: stopped after 3 minutes with GRT-0263 (pins of hold10609 and
       hold11087 not covered by the first round's global routes of net ``_000751_``)
     - -194.0 before repair (equal to sign-off's -191.7 within 2.3 ps)
     - -
     - -42.1 before repair (equal to sign-off)
     - -
     - -
     - -
     - r14_eco_clock_repair.rst
   * - r16
     - 6fb6804 (flow 39bbd06 with flow/route_segments.tcl of 2ccc540), r14's routed database and sign-off parasitics
     - second round of the routed-database stage, from a fresh global route of r14's layout: repair done;
       detailed routing (capped at ten iterations) stopped once with DRT-1231 and was in its retry when the
       session ended
     - -194.0 before repair, -47.0 after repair (est.)
     - -
     - -42.1 before, +10.0 after repair (est.), 377 hold buffers
     - -
     - 24,836 after the first iteration of the retry
     - -
     - r14_eco_clock_repair.rst
   * - r17
     - 6fb6804 (flow 2ccc540, then 114f599 for the routed-database stage), placement of run r9
     - `make signoff NUM_CORES=12` from a clean clone: tree (identical to run r10's), global route, detailed
       route, routed-database stage, GDS, views, `signoff run` (SIGNOFF FAIL, 23 passed) and the project's
       checks; the first attempt of the stage stopped with DRT-1231 and was stopped, and the stage was run
       again routing every signal net afresh
     - 0.00 after the tree (est.); -573.9 on the routed database before repair, -171.2 after repair (est.);
       -224.6 at SS (sign-off, 760 endpoints)
     - -71.09 on the routed database before repair; -25.97 at SS (sign-off)
     - +1.4 after the tree (est.), 287 hold buffers; -288.6 before, +10.0 after repair (est.), 1,504 hold
       buffers; -7.7 at FF, met at SS and TT (sign-off)
     - 0
     - detailed route: 40,558 after the first iteration, none after the eighth (1 h 31 min); first attempt of
       the stage: 40,838, 3,142, then DRT-1231; second attempt (every net afresh): 40,927, then none after the
       eighth (1 h 43 min); sign-off: one M3 corner-spacing marker
     - -
     - r17_committed_flow.rst
   * - r18
     - 6fb6804 (run r17's first round, then a second round with flow 64ce27d)
     - `make signoff ECO_ROUNDS=2 NUM_CORES=12` on run r17's layout: a second round of the routed-database
       stage from a fresh global route of round 1's database, GDS, views, `signoff run` (SIGNOFF FAIL, 23
       passed) and the project's checks; the fresh global route detoured a clock net tenfold, and the layout
       is worse than run r17's
     - -224.6 before repair, -11.3 after repair (est.); -324.6 at SS (sign-off, 603 endpoints)
     - -25.99 before repair; -56.65 at SS (sign-off)
     - -7.7 before, +10.0 after repair (est.), 168 hold buffers; -161.6 at FF (sign-off, 473 endpoints)
     - -
     - 41,826 after the first iteration, none after the eighth; sign-off's fresh check: none
     - -
     - r18_second_round.rst
   * - r19
     - 6fb6804 (flow a1e4e7e), run r17's routed database
     - `make signoff NUM_CORES=12`: one round of the routed-database stage with buffering restored and the
       new clock step, then GDS, views, `signoff run` (SIGNOFF FAIL, 23 passed; no routing marker, VDD drop
       and clock slew met) and the project's checks
     - -573.9 before repair, +0.01 after repair (est.); -166.0 at SS (sign-off, 508 endpoints)
     - -71.09 before repair; -16.61 at SS (sign-off)
     - -288.6 before, +10.0 after repair (est.), 705 hold buffers; -28.0 at FF (sign-off, 251 endpoints),
       -13.8 at SS
     - -
     - 41,004 after the first iteration, none after the seventh; sign-off's fresh check: none
     - -
     - r19_first_round_buffering.rst
   * - r20
     - 6fb6804 (flow ecf0314), run r19's first round
     - `make signoff ECO_ROUNDS=2 NUM_CORES=12`: a second round of the routed-database stage from the first
       round's guides, then GDS, views, `signoff run` (SIGNOFF FAIL, 24 passed; VDD drop 3.14%, port skew on
       15 registers) and the project's checks (stage 6 at -13.3 ps); a first attempt from a guide file stopped
       with GRT-0265
     - -166.0 before repair, +0.09 after repair (est.); -163.5 at SS (sign-off, 390 endpoints)
     - -16.62 before repair; -11.73 at SS (sign-off)
     - -23.1 before, +10.0 after repair (est.), 720 hold buffers; -5.2 at FF (sign-off, 11 endpoints), TT
       and SS met
     - -
     - 41,661 after the first iteration, none at the end; sign-off's fresh check: none
     - -
     - r20_second_round_guides.rst
   * - r21
     - 6fb6804 (flow 91e39e9), run r20's routed database
     - the threshold-voltage stage (flavour swaps only, no routing; 978 for setup, 3 for hold, 185 for slew),
       then `make signoff ECO_ROUNDS=2 ECO_VT=1 NUM_CORES=12`: GDS, views, `signoff run` (SIGNOFF FAIL, 24
       passed; VDD 3.14% and VSS 3.08%) and the project's checks (all pass)
     - -163.5 before the stage (run r20's sign-off); -114.9 at SS (sign-off, 90 endpoints)
     - -11.73 before; -2.64 at SS (sign-off)
     - -2.9 at FF (sign-off, 11 endpoints), TT and SS met
     - -
     - no routing; sign-off's fresh check: none
     - -
     - r21_threshold_voltage.rst
   * - r22
     - 6fb6804 (flow 6f42327), run r20's routed database
     - the threshold-voltage stage with eight passes, then `make signoff`; two copies of the command were
       started in the same work area by mistake, the final report's SPEF came out corrupt (STA-1670), no GDS
       was written, and sign-off's lvs and drc could not run: discarded. The stage's own path figures
       (both copies printed the same) reached -114.86 ps at its second pass and kept it through the eighth
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r23
     - 6fb6804 (flow f69c9ee), from synthesis
     - routability-driven placement, hard channels with their rows cut, memory grid halo 1.8 um; global
       routing: 11 extra iterations (run r17's: 46), 5 nets with guides more than 50 um beyond their pins'
       span (run r17's: 233); detailed routing clean in 1 h 35 min; one round of the routed-database stage
       (clean in 1 h 47 min) and the threshold-voltage stage (`make signoff ECO_ROUNDS=1`), GDS, views,
       `signoff run` (SIGNOFF FAIL, 25 passed; both drops met) and the project's checks (all pass): the
       current layout
     - -263.1 before the round, -81.2 after it (sign-off SPEF); sign-off: -56.3 at SS in the functional
       mode (107 endpoints), -99.2 in the shift mode (67, `scan_en`)
     - -43.57 before the round; sign-off: -2.02 functional, -5.50 shift
     - -57.1 before the round, +3.6 after it (sign-off SPEF); sign-off: -0.9 at FF (1 endpoint), -1.9 in
       the shift mode (5)
     - 0
     - none after either detailed route; sign-off's fresh check: none
     - 20,644
     - r23_routability_channels.rst
   * - r24
     - 6fb6804 (run r23's routed database; routed-database stage of f36fd49)
     - run r23's work area at commit f36fd49 (`make signoff NUM_CORES=12 ECO_ROUNDS=1`): the first round of
       the routed-database stage again, with the ungated tree's port registers balanced and the
       scan-enable net's 323 load buffers driven from 21 middle and 4 upper clustered buffers (was 26
       deep); detailed routing clean in 1 h 58 min; the threshold-voltage stage, GDS, views, `signoff run`
       (SIGNOFF OPEN, 26 passed, every miss under a pending row) and the project's checks: the current
       layout
     - -263.1 before the round, -123.3 after it (sign-off SPEF), -99.4 after the threshold-voltage stage;
       sign-off: -99.4 at SS in the functional mode (145 endpoints), the shift mode met (+1,947 from
       `scan_en`)
     - -43.57 before the round; sign-off: -4.67 functional
     - -57.1 before the round, -6.0 after it (sign-off SPEF); sign-off: -8.5 at FF (2 endpoints in each
       mode)
     - 0
     - none after the round's detailed route; sign-off's fresh check: none
     - 20,652
     - r24_scan_enable_tree.rst
   * - r25
     - 6fb6804 (run r24's database; flow c3cff44)
     - second round of the routed-database stage on run r24 (`make signoff NUM_CORES=12`): stopped at its
       first repair with EST-0104 after the clock step removed a buffer ahead of the ungated tree; a probe
       without that removal passed the repair, and commit a82d017 keeps the removal to the first round
     - -123.3 (sign-off SPEF, before the round)
     - -
     - -6.0 (sign-off SPEF, before the round)
     - -
     - -
     - -
     - r24_scan_enable_tree.rst
   * - r26
     - 6fb6804 (run r24's first-round database; flow a82d017)
     - second round of the routed-database stage on run r24's first round, started by hand with the
       Makefile's command on run r25's extraction: repair met setup on its estimates (-0.001) with 475
       changed cells; detailed routing clean in 1 h 51 min; then `make signoff NUM_CORES=12`: the
       threshold-voltage stage, GDS, views, `signoff run` (SIGNOFF FAIL, 25 passed: only the stale hold
       row and the recorded slack; open: slack, clocks, electrical) and the project's checks (all pass):
       the current layout
     - -123.3 before the round (sign-off SPEF), -84.8 after it, -65.0 after the threshold-voltage stage;
       sign-off: -65.0 at SS in the functional mode (45 endpoints), the shift mode met (+1,952)
     - sign-off: -1.46 functional
     - -6.0 before the round; sign-off: +1.9 at FF, met at every corner in both modes
     - -
     - none after the round's detailed route; sign-off routing, lvs and drc clean
     - 20,660
     - r26_second_round.rst
   * - r27
     - 6fb6804 (run r26's databases; flow 12e26ba)
     - third round of the routed-database stage on run r26's second round with the broadcast rebuffer
       step: two key-lane select trees rebuilt (-84.8 to -29.3 and -78.3 to +53.3 ps at their drivers),
       the third stopped the round with GRT-0703 on the later round's loaded guides; no layout
     - -84.8 before the round (sign-off SPEF)
     - -
     - -
     - -
     - -
     - -
     - r27_broadcast_rebuffer.rst
   * - r28
     - 6fb6804 (run r23's routed database; flow e8f407c)
     - first round of the routed-database stage on run r23's routed database with the broadcast rebuffer
       step (`make signoff NUM_CORES=12 ECO_ROUNDS=1`): two key-lane select trees rebuilt (-112.7 to -26.9
       and -44.2 to +6.3 ps at their drivers), the third stopped the round with GRT-0703 as in run r27; no
       layout
     - -263.1 before the round (sign-off SPEF)
     - -
     - -
     - -
     - -
     - -
     - r27_broadcast_rebuffer.rst
   * - r29
     - 6fb6804 (run r26's databases; flow c2ab536, whose routed-database stage is that of a82d017)
     - third round of the routed-database stage on run r26's second round (`make signoff NUM_CORES=12
       ECO_ROUNDS=3` in a work area with run r26's databases, rounds 1 and 2 marked current): repair met
       setup on its estimates (+0.009) with 263 changed cells and hold with 31 hold buffers; detailed
       routing clean in 1 h 32 min; the threshold-voltage stage, GDS, views, `signoff run` (SIGNOFF OPEN,
       26 passed, every miss under a pending row) and the project's checks (all pass): the current layout
     - -84.8 before the round (sign-off SPEF), -77.6 after it, -57.5 after the threshold-voltage stage;
       sign-off: -57.5 at SS in the functional mode (49 endpoints), the shift mode met (+1,953)
     - -7.25 before the round; sign-off: -1.22 functional
     - +6.65 before the round, +8.35 after it; sign-off: +5.8 at FF, met at every corner in both modes
     - -
     - none after the round's detailed route; sign-off routing, lvs and drc clean
     - 20,665
     - r27_broadcast_rebuffer.rst
   * - c13
     - fb7fdd5
     - global placement (CI), passed in 18.4 minutes beside run r9's detailed routing
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c14
     - 97d63f7
     - global placement (CI), passed in 16.0 minutes beside run r9's sign-off
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c15
     - 211a360
     - global placement (CI), passed in 12.2 minutes beside the routed-database trial
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c16
     - d7c5398
     - global placement (CI), passed in 14.4 minutes beside run r14's routed-database stage
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c17
     - 39bbd06
     - global placement (CI), passed in 12.3 minutes beside run r14's sign-off and run r15's start
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c18
     - e57c716
     - global placement (CI), passed in 12.1 minutes beside a global route of run r14's layout
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c19
     - 2ccc540
     - global placement (CI), passed in 13.2 minutes beside run r16's routed-database stage
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c20
     - 114f599
     - global placement (CI), passed in 12.1 minutes beside run r17's routed-database stage
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c21
     - 64ce27d
     - global placement (CI), passed in 11.5 minutes beside run r18's global route
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c22
     - a1e4e7e
     - global placement (CI), passed in 12.8 minutes beside run r19's global routes
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c23
     - 88342c1
     - global placement (CI), passed in 14.1 minutes beside run r20's routed-database stage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c24
     - ff68371
     - global placement (CI), passed in 15.5 minutes beside run r21's sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c25
     - 1edfe03
     - global placement (CI), passed in 13.7 minutes beside run r21's record and pending checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c26
     - d51df53
     - stopped during its mutants step when commit 6f42327 superseded it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c27
     - 6f42327
     - global placement (CI), passed in 12.2 minutes beside run r22's threshold-voltage stage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c28
     - 9a7e5bd
     - global placement (CI), passed in 11.5 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c07
     - fa384a8
     - global placement (CI), passed in 28.7 minutes beside run r4
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c08
     - f216717
     - global placement (CI), passed in 25.9 minutes
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c09
     - 8df3755
     - global placement (CI), passed in 29.8 minutes beside run r4's global routing
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c10
     - 2ff780d
     - global placement (CI), passed in 29.4 minutes beside run r4's detailed routing
     - -
     - -
     - -
     - -
     - -
     - 23,970 at synthesis (143,414 cells)
     - -
   * - c29
     - 22e05f9
     - global placement (CI), stopped: superseded by b2770e5 before it ended
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c30
     - b2770e5
     - global placement (CI), failed: the floorplan check counted 15 register-clone inverters in the channels
       of global placement, which the placer's hook had made there before legalization
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c31
     - 03e37da
     - global placement (CI), passed in 14.7 minutes beside run r23's tree and global routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c32
     - f69c9ee
     - global placement (CI), passed in 16.9 minutes beside run r23's detailed routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c33
     - f7c8b5e
     - global placement (CI), passed in 17.0 minutes beside run r23's pending-row check
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c34
     - f36fd49
     - global placement (CI), passed in 16.4 minutes beside run r24's extraction and repair
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c35
     - c3cff44
     - global placement (CI), passed in 18.7 minutes beside run r25's extraction
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c36
     - a82d017
     - global placement (CI), passed in 19.2 minutes beside the repair of the second round's second attempt
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c37
     - f5a898e
     - global placement (CI), passed in 21.3 minutes beside runs r27 and r28 and their probes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c38
     - fe87cce
     - global placement (CI), stopped when c2ab536 superseded it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c39
     - c2ab536
     - global placement (CI), passed in 19.0 minutes beside run r29's routed-database round
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - p02
     - 0570680
     - placement from synthesis (6 threads), the new running sum and value sums
     - +0.016 after placement repair (estimates; -346.2 before)
     - -
     - -
     - -
     - -
     - 144,738 cells at synthesis
     - p02_p03_mended_rtl_placement.rst
   * - p03
     - fdd868f (check of 1134580)
     - placement from synthesis (4 threads), lane-wide selects decoded into one-hot registers
     - +0.250 after placement repair (estimates; -326.9 before)
     - -
     - -
     - -
     - -
     - 141,260 cells at synthesis; fanout worst 22 loads counted through decodes
     - p02_p03_mended_rtl_placement.rst
   * - c40
     - 0570680
     - global placement (CI), passed in 18.7 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r30
     - 1134580
     - `make signoff` with the Makefile's defaults in a clean clone, from synthesis; lost in detailed
       routing (iteration 3, 4,873 violations after iteration 2) when its machine was shut down
     - -21.0 after the tree's repair (estimates)
     - -0.17 after the tree's repair (estimates)
     - met at the 10 ps margin after the tree's repair (2,543 hold buffers)
     - 0 after 12 extra iterations
     - -
     - 141,260 cells at synthesis
     - r30_mended_rtl.rst
   * - c41
     - 5159e18
     - CI, stopped after its sign-off checks had passed, when c42 superseded it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c42
     - 1afa95f
     - global placement (CI), passed in 23.0 minutes beside run r30's detailed routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c43
     - 51de303
     - global placement (CI), passed in 31.8 minutes beside run r31's synthesis, placement and tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c44
     - b4c4fd8
     - global placement (CI), passed in 37.8 minutes beside run r31's detailed routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r31
     - 1134580 (clone of 51de303)
     - `make signoff` with the Makefile's defaults in a clean clone, from synthesis; stopped in the third
       iteration of detailed routing (42,175 and 6,133 violations after the first two, as in run r30);
       resumed there, detailed routing converged in eight iterations (4 h 42 min); stopped again ahead of
       the routed-database round; interim sign-off of the routed database (slack, electrical); round 1 at
       14 threads (repair to +0.02 ps setup and +10.0 ps hold on the timer, detailed route of every signal
       net in nine iterations and 4 h 04 min; then -59.44 ps setup, +2.82 ps hold and 19 slew pins on the
       timer with sign-off's extraction); the threshold-voltage stage (335 swaps for setup, 10 for slew),
       fill, GDS, views, `signoff run` and the project's checks (all pass): the last finished layout
     - -21.0 after the tree's repair (estimates), as in run r30; -119.9 at SS on the routed database
       (sign-off, before the round); -22.1 after the threshold-voltage stage; sign-off: -22.1 at SS in the
       functional mode (26 of 37,318 endpoints), TT, FF and the shift mode met
     - -8.45 on the routed database (sign-off, before the round); sign-off: -0.226 functional
     - met at the 10 ps margin after the tree's repair (2,543 hold buffers); -42.3 at FF on the routed
       database (sign-off, 550 endpoints, before the round); sign-off: +6.0 at FF, met at every corner in
       both modes
     - 0 after 12 extra iterations
     - 0 (router), 1,091,027 um of wire; 0 (router) after the round, 1,094,401 um; sign-off routing, lvs
       and drc clean
     - 141,260 cells at synthesis; 20,521 (sign-off, 150,991 placed cells)
     - r31_mended_rtl.rst
   * - c45
     - 7cdc0ec
     - global placement (CI), passed in 32.9 minutes alone on run r31's machine
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c46
     - 89c90e1
     - global placement (CI) with the second testbench in coverage and mutants, passed in 66.4 minutes at
       nice 10 beside run r31's round (mutants 29 of 30 and 20 of 20, by the design's bench alone 29 of 30
       and 19 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c47
     - 85cf862
     - global placement (CI) with run r31's pending rows, passed in 62.7 minutes at nice 10 beside run
       r31's final sign-off run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c48
     - 630907d
     - global placement (CI), passed in 40.6 minutes at nice 10 beside run r32's clock-skew stage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r32
     - 1134580 (run r31's work area at 630907d)
     - run r31's threshold-voltage database through the clock-skew stage (9 swaps), fill, GDS,
       `signoff run` without the record and the project's checks (all pass); the recording sign-off run
       did not finish and the work area was lost with the machine: not finished
     - -22.12 before the stage, +0.31 after it (timer on sign-off's extraction); sign-off: +0.3 at SS in
       the functional mode
     - 0 (timer and sign-off)
     - +2.82 on the timer; sign-off: +6.0 at FF
     - -
     - as run r31 (no net routed again)
     - as run r31
     - r32_clock_skew.rst
   * - c50
     - 1ff8047
     - global placement (CI) with run r31's pending rows, passed in 30.6 minutes at nice 10 beside run
       r33's synthesis, placement and tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33
     - 1134580 (clone of 17c38db)
     - `make signoff` with the Makefile's defaults in a clean clone on a new machine, to round 0 at 12
       threads and on at 14, as run r31; repeated run r31's figures through round 1's repair, then lost
       with its machine during the round's detailed routing: not finished
     - -
     - -
     - -
     - -
     - -
     - -
     - r33_rebuild.rst
   * - c51
     - b2d3939
     - global placement (CI) with run r31's pending rows, passed in 19.0 minutes at nice 10 beside run
       r34's synthesis and placement, on the replaced machine
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - c52
     - 7bd55d7
     - global placement (CI) with run r31's pending rows, passed in 19.4 minutes at nice 10 beside run
       r34's threshold-voltage stage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r34
     - 1134580 (clone of b2d3939)
     - `make signoff` with the Makefile's defaults in a clean clone, to round 0 at 12 threads and on at
       14, as runs r31 and r33; repeats run r31 through the threshold-voltage stage and run r32 through
       the clock-skew stage; in progress (final stage, before GDS, views and sign-off)
     - +0.31 after the clock-skew stage (its timer on sign-off's extraction); no sign-off yet
     - -
     - -
     - -
     - -
     - -
     - r34_rebuild.rst
