Runs r27 to r29: rip-up and rebuffer of deep broadcast trees, and a third round
================================================================================

6fb6804 RTL. The routed-database step `flow/broadcast_eco.tcl` (commit 12e26ba) hands each driver whose
output net carries buffers more than five deep, and whose output has negative setup slack, to the
resizer's rip-up and rebuffer (`rsz::fully_rebuffer`), worst first, eight at most.

Why
---

The worst setup paths of runs r24 and r26 at SS start at `u_sequencer.key_lane_index[0]_reg` and run
along the key-lane select: a NAND, ten load-slew buffers in series, an inverter, three more buffers, a
53-load net and a clone reached through about 190 ps of wire, then the weight mux into
`u_score.score_s0_weight[*]_reg`. In run r24 81 of the 147 worst paths (one per endpoint) passed those ten
buffers. The rounds' repair met setup on its own estimates and left the chain in place.

Probe on run r26's second-round database
----------------------------------------

Outside the flow: `flow/eco.tcl` up to its stage recovery, then the clock and scan-enable steps, on the
database `5_4_eco_2.odb` and sign-off's extraction of it (4 threads). Figures are paths reported through
the drivers (`report_checks -through`), not the timer's summary.

- The deep trees near the key-lane registers: `_189989_/Y` (38 buffers, 12 in series, 513 loads) and
  `_189990_/Y` (38, 11, 513), at -84.8 and -80.5 ps.
- `rsz::fully_rebuffer` on each took about 5 minutes; it removed 38 buffers and inserted 14 on each
  (4 and 5 deep after). The worst path through `_189989_/Y` went from -84.8 to -30.3 ps, through
  `_189990_/Y` from -80.5 to -71.4 ps; total negative slack at SS from -7.25 to -5.61 ns; the worst
  path of the design was then the other key-lane chain (`_189991_/Y`), not rebuilt in this probe.
- Design-wide (second probe): 90 nets with trees five or more deep, 13 with negative slack at the
  driver: the four key-lane select nets (-84.8 to -80.5 ps), `u_unpacker.skid_valid_reg` (17 deep,
  -57.1 ps), three reciprocal bits of the normalizer (-29.4 to -18.2 ps) and five between -10.5 and
  -3.6 ps.

Run r27: a third round on run r26's database (failed)
-----------------------------------------------------

A work area with run r26's databases, the stamp of the routed-database stage rewritten for commit 12e26ba
and rounds 1 and 2 marked current, `make signoff NUM_CORES=12 ECO_ROUNDS=3`. The step found 40 nets deeper
than five buffers, 12 with negative slack. It rebuilt `_189989_/Y` (38 buffers, 12 deep, to 13 buffers, 4
deep; slack at the driver -84.8 to -29.3 ps) and `_189991_/Y` (1,025 loads, 68 buffers 14 deep, to 25
buffers 4 deep; -78.3 to +53.3 ps). The third, the select's inverted net `_189992_/Y`, stopped the round
with GRT-0703 (no segment found in the routing that connects to the pin position). A later round's global
routes are loaded from the guides that its input database keeps; the probe above had rebuilt two nets in
the same state without error. The command line went on to the sign-off step on the old final database
and was stopped; no figure of run r27 exists beyond the step's own lines. Commit e8f407c runs the step in
the first round only.

Run r28: the first round again with the step (failed)
-----------------------------------------------------

The same work area at commit e8f407c (the step in the first round only), `make signoff NUM_CORES=12
ECO_ROUNDS=1`: the first round of the routed-database stage on run r23's routed database, as run r24 ran
it, with the step added. The clock and scan-enable steps ran as in run r24. The step found 39 nets deeper
than five buffers, 17 with negative slack; it rebuilt `_189992_/Y` (531 loads, 38 buffers 6 deep, to 62
buffers 4 deep; slack at the driver -112.7 to -26.9 ps) and `_189989_/Y` (513 loads, 38 buffers 12 deep,
to 14 buffers 3 deep; -44.2 to +6.3 ps), and stopped at the third (`_189991_/Y`) with the same GRT-0703.
The command line again went on to sign the old final database and was stopped. No figure of run r28
exists beyond the step's lines. The guard of commit e8f407c rested on a wrong reading of run r27.

Probes after run r28
--------------------

All outside the flow, 4 threads, with the figures the probe printed.

- The later-round state (run r26's second-round database and its extraction), the select's inverted net
  `_189992_/Y` alone: GRT-0703 at once, so the error does not come from earlier rebuilds.
- The same state with the incremental route ended before the rip-up and started again after it: the
  rebuild itself passed (61 to 42 buffers, 6 to 4 deep; slack at the driver -84.8 to +2.3 ps), and the
  router then stopped with a segmentation fault in `grt::GlobalRouter::addDirtyNet` when a net made
  between the two sessions was marked for routing.
- The first-round state with the rip-up before any route was loaded: the three nets were rebuilt without
  error (`_189992_/Y` -112.7 to -26.9 ps, `_189989_/Y` -44.2 to +6.3 ps, `_189991_/Y` -34.4 to +116.7 ps
  at the drivers). Loading the global-route stage's segments then needs the removed nets (GRT-0258) and
  the changed ones (GRT-0263, pins not covered) left out; with both left out and each changed net's pin
  connected again inside the incremental route, the route's end left 27 of the 28 changed nets (the new
  buffers' nets) without a global route.
- The first-round state, inside the incremental route, with the tree's buffers taken out by database
  edits (loads moved onto the driver's net) before the rebuffer: the rebuffer stopped at once with EST-0104
  (inconsistent parasitics state).

- The first-round state, inside the incremental route, with the clustered rebuild of the scan-enable
  step instead (leaf buffers kept, middle and upper buffers over clusters of them; the earlier probe's
  script), this time read through the drivers: 17 trees rebuilt in 34 to 38 s; the worst path through the
  key-lane select went from -112.7 ps to -134.1 ps with the upper buffer at the centre of its clusters,
  and to -102.7 ps with it beside the driver. The rip-up and rebuffer had reached -26.9 ps on the first
  of those nets alone.

Decision
--------

Commit 6c3a977 takes the step out of the routed-database stage, which is again that of commit a82d017.
The rip-up and rebuffer improves the select's trees by 50 to 150 ps at their drivers in every state where
it ran, but no way was found to give its nets global routes within the stage. The step's last version is
that of commit e8f407c.

Run r29: a third round without the step
---------------------------------------

The work area of runs r27 and r28 at commit c2ab536 (its routed-database stage is that of commit a82d017;
the stage's stamp was rewritten and rounds 1 and 2, run r26's databases, marked current), `make signoff
NUM_CORES=12 ECO_ROUNDS=3`. On sign-off's extraction of run r26's second-round database: -84.83 ps of
setup, +6.65 ps of hold, 41 pins over the slew limit. The clock step changed nothing (later round), the
scan-enable tree was left as it was; repair fixed 16 slew violations with 4 buffers, then met setup on
its estimates (+0.009 ps from -57.1 ps, 276 endpoints; 40 cells resized, 12 buffers inserted, 2 removed,
3 cloned, 15 pin swaps) and hold at its 10 ps margin with 31 hold buffers: 263 changed cells, 658 nets
with changed pins. Detailed routing converged to no violation in 1 h 32 min. The threshold-voltage stage
(paths' figures on sign-off's extraction of the round's database): worst setup path -77.59 ps before,
-57.46 ps after eight passes (642 swaps for setup, 15 for slew, none for hold); worst hold path +8.35 ps;
30 pins over the slew limit at SS (34 before); SLVT 20.15% (30,944 of 153,567 cells). Run r26's stage
went from -84.83 to -65.00 ps.

Then fill, GDS, the views, `signoff run` and the project's checks (`runs/r29_signoff.txt`,
`runs/r29_checks.txt`): SIGNOFF OPEN, 26 checks passed, every miss under run r26's pending rows. Setup at
SS in the functional mode -57.5 ps (49 of 36,207 endpoints, -1.22 ns; run r26: -65.0 ps, 45 endpoints,
-1.46 ns), still from `u_sequencer.key_lane_index[0]_reg` into `u_score.score_s0_weight[24]_reg`; TT
+96.9 ps, FF +169.7 ps; the shift mode +1.95 ns. Output budget -7.8 ps at `s_axis_kv_tready` (run r26:
-0.4 ps). Hold met at every corner in both modes (+5.8 ps at FF). Port skew 48.2 ps at SS on 4 of 683
port registers (run r26: 49.1 ps); TT 40.1 ps, FF 35.3 ps. Data slew on 19 pins at SS (worst 0.420 ns at
`wire1981/A`), 24 at TT, 29 at FF (run r26: 34, 29, 32). Static drop 1.93% on VDD and 1.34% on VSS
(est.). Every project check passes; stage balance +3.8 to +109.7 ps at SS; SLVT share 20.15%.

Run r29 becomes the current layout: setup, slew and port skew are better than run r26's, the output
budget worse. The pending rows were rewritten with its figures and the slack figures of `runs/signoff.csv`
renewed from it (`signoff run --only slack --record` under run r26's rows: setup -0.057457 ns, hold
+0.005806 ns).
