Run r26: the second round of the routed-database stage, signed off
====================================================================

Commit a82d017 (6fb6804 RTL), in run r23's work area, 2026-12-27. Input: run r24's first-round database
(`5_4_eco_1.odb`: run r23's routed database through the round of commit f36fd49), before its
threshold-voltage stage. How the second round itself ran is in `runs/r24_scan_enable_tree.rst` (runs r25
and r26).

What ran
--------

`make signoff NUM_CORES=12` in that work area took up the threshold-voltage stage from the second round's
`5_4_eco_2.odb`, then fill, GDS, the views, `signoff run signoff/attn_engine.toml` and the project's
checks (`make checks-final`). It did not run any round again (its first command was the extraction of
`5_4_eco_2`).

Threshold-voltage stage
-----------------------

On sign-off's parasitics of the second round's database (stage log, paths' figures): worst setup path
-84.83 ps before, -65.00 ps after eight passes (852 swaps for setup, 16 for slew, none for hold); worst
hold path +6.65 ps throughout; 37 pins over the slew limit at SS after the stage (41 before). SLVT share
20.20% (31,009 of 153,519 cells). Run r24's stage went from -123.3 to -99.4 ps.

Sign-off
--------

`runs/r26_signoff.txt`. SIGNOFF FAIL, 25 checks passed. The two failures are of the records, not the
layout: hold was met at every corner and mode, so the pending row for hold matched nothing ("remove the
row"), and the recorded setup slack (-99.41 ps, from run r24) lay more than the tolerance from the new
figure. Open, each under its row:

- setup at SS in the functional mode: -65.0 ps (45 of 36,207 endpoints, -1.46 ns in all; run r24: -99.4
  ps, 145 endpoints, -4.67 ns), still from `u_sequencer.key_lane_index[0]_reg` through the key-lane
  select's broadcast into `u_score.score_s0_weight[24]_reg`; TT +89.4 ps, FF +163.6 ps; the shift mode
  +1.95 ns at SS;
- output budget at SS: -0.4 ps at `s_axis_kv_tready` from the core reset synchronizer (run r24: -2.3 ps);
- port skew at SS: 49.1 ps against 45.45 ps, `u_normalizer.out_user_reg`, 4 of 683 port registers (run
  r24: 50.3 ps); TT 40.7 ps and FF 35.8 ps pass;
- data slew: 34 pins at SS (worst 0.434 ns at `wire1981/A`), 29 at TT, 32 at FF (run r24: 33, 34, 36).

Hold: +1.9 ps at FF (`m_axis_out_tready` into `u_normalizer.out_valid_reg`), +16.3 ps at TT, +22.2 ps at
SS, in both modes (run r24: -8.5 ps at FF). Static drop, routing, lvs, drc, clock slew and the other
checks pass as in run r24.

Project checks
--------------

`runs/r26_checks.txt`: every check passes. Scan chains and their shift on the final netlist, reset
simulation, fanout (worst 23 loads on 2,217 registers and clones), SLVT share 20.20%, score latency of 12
stages, clock gates in every unit, floorplan, and stage balance (every stage within +3.3 to +108.6 ps at
SS with the propagated clock).

Decision
--------

Run r26 becomes the current layout: against run r24 it meets hold, and its setup, output budget and
port-skew misses are smaller; slew is one pin worse at SS and better at TT and FF. The pending rows were
rewritten with its figures (the hold row removed) and the slack figures of `runs/signoff.csv` renewed
from it (`signoff run --only slack --record` under the old rows: slack FAIL on the hold row alone; it
wrote setup -0.065 ns and hold +0.001939 ns). The key-lane select still holds the worst path; the
routed-database step of commit 12e26ba (`flow/broadcast_eco.tcl`) rebuffers such trees, and a third
round with it runs on this database as run r27.
