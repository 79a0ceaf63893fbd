# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros and 32 score and value lanes.

![routed layout, run r29](runs/layout.png)

The picture is the GDS of run r29 (frozen RTL, run r23's routed database through three rounds of the
routed-database stage and the threshold-voltage stage), drawn by `scripts/gds_picture.py` as `make picture` runs it: M2 to M7 signal wiring, M8 and M9 supply straps. Key memories stand in the west
corners, value memories in the east corners, and the scale, query and zero memories on the north edge.

## Status

The block is not signed off. The current layout is run r29 (`runs/r27_broadcast_rebuffer.rst`): run r26's
second-round database through a third round of the routed-database stage (the stage of commit a82d017)
and the threshold-voltage stage, `make signoff NUM_CORES=12 ECO_ROUNDS=3` at commit c2ab536 in a work area
holding run r26's databases, with the first two rounds marked current. Its sign-off
(`runs/r29_signoff.txt`): SIGNOFF OPEN, 26 checks passed, every miss under a pending row. Open: setup
-57.5 ps at SS in the functional mode (49 endpoints, -1.22 ns), output budget -7.8 ps at
`s_axis_kv_tready`, port skew 48.2 ps at SS on 4 of 683 registers (TT and FF met), data slew on 19 pins at
SS. Met: hold at every corner in both modes (+5.8 ps at FF), setup at TT and FF and in the shift mode
(+1.95 ns), static drop 1.93% on VDD and 1.34% on VSS (est.), routing, lvs, drc and clock slew. Against
run r26 setup (-57.5 against -65.0 ps; -1.22 against -1.46 ns), slew (19 against 34 pins) and port skew
are better, the output budget worse (-7.8 against -0.4 ps). The project's checks are in
`runs/r29_checks.txt`.

Run r26 (`runs/r26_second_round.rst`) was the current layout before run r29: run r24's first-round
database through a second round at commit a82d017 and the threshold-voltage stage; SIGNOFF FAIL with 25
checks passed, failing only on the records (the hold row that matched nothing, the recorded slack):
setup -65.0 ps (45 endpoints, -1.46 ns), output budget -0.4 ps, port skew 49.1 ps at SS, slew on 34
pins at SS, hold met (`runs/r26_signoff.txt`, `runs/r26_checks.txt`).

The worst setup paths still run along the key-lane select's broadcast tree, the chain of buffers that
placement's repair builds along a net's Steiner tree. A step that handed each driver of such a tree (more
than five buffers deep, negative setup slack) to the resizer's rip-up and rebuffer (`rsz::fully_rebuffer`)
improved the select's trees by 50 to 150 ps at their drivers wherever it ran, but could not be kept in
the routed-database stage (`runs/r27_broadcast_rebuffer.rst`): inside the stage's incremental global route
the rip-up stopped the router with GRT-0703, in a third round on run r26's database (run r27, at the
third net) and in the first round on run r23's routed database (run r28, at the third net); run before the
routes are loaded, its new nets were left without a global route. Neither run has a layout, and commit
6c3a977 takes the step out again: the stage is that of commit a82d017, which made runs r26 and r29.

Run r24 (`runs/r24_scan_enable_tree.rst`) was the current layout before run r26: run r23's routed
database through one round of the stage of commit f36fd49 (scan-enable tree rebuilt from 21 middle and 4
upper buffers, ungated port registers balanced) and the threshold-voltage stage; SIGNOFF OPEN, 26 checks
passed: setup -99.4 ps (145 endpoints, -4.67 ns), shift mode met, output budget -2.3 ps, hold -8.5 ps at
FF, slew on 33 pins at SS, port skew 50.3 ps at SS (`runs/r24_signoff.txt`). A second round on it at
commit c3cff44 (run r25) stopped at its first repair with EST-0104 after the clock step had removed a
buffer ahead of the ungated tree; from commit a82d017 that removal is made in the first round only.

Run r23 (`runs/r23_routability_channels.rst`) was the current layout before run r24:
`make signoff NUM_CORES=12 ECO_ROUNDS=1` from an empty work area with the flow of commit f69c9ee, that is,
synthesis, the floorplan with hard channels and the memory grid's 1.8 um halo, placement in the placer's
routability mode, the tree, global and detailed routing, one round of the routed-database stage and the
threshold-voltage stage, fill, GDS, the views, `signoff run` and the project's checks. Its sign-off
(SIGNOFF FAIL, 25 checks passed, `runs/r23_signoff.txt`; it failed only in ir, on run r21's two pending
rows, which it no longer needs): setup -56.3 ps at SS in the functional mode (107 endpoints, -2.02 ns) and
-99.2 ps in the shift mode (67 endpoints, scan_en to the scan-enable pins through 29 buffers in series),
output budget -13.6 ps at `m_axis_out_tvalid`, hold -0.9 ps at FF (1 endpoint) and -1.9 ps in the shift
mode (5), data slew on 25 pins at SS, port skew 71.0 ps on 4 of 683 registers; static drop 1.93% on VDD
and 1.34% on VSS (est.), routing, lvs, drc and clock slew met. Every project check passed, stage balance
included (`runs/r23_checks.txt`).

Since commit 22e05f9 the flow differs from the one that made run r21 at the floorplan and placement, each
change from a measurement on run r21 (`runs/r23_routability_channels.rst`): the memory grid's halo is
1.8 um (run r21's final database with only its supply grid rebuilt that way: VDD drop 2.23% in sign-off's
ir check, against 3.14%), the channels in front of the code memories are hard blockages with their rows
cut (run r21's worst VSS drop sat at one of 340 cells that repair had put into the soft channels), and
global placement runs in the placer's routability mode (run r21's slew misses and worst setup net lie on
nets routed far beyond their pins). In run r23 global routing needed 11 extra iterations against 46 and
left 5 nets with guides more than 50 um beyond their pins' span against 233; on sign-off's parasitics the
routed database read -263.1 ps of setup and -57.1 ps of hold before the routed-database stage (run r17's:
-573.9 ps and -288.6 ps), and -81.2 ps and +3.6 ps after its first round. Commit f69c9ee gave the
stage's clock step a buffer on a slow clock-gate enable, so that the output stream's gate can lose its
balance buffers (a probe on run r21's database: enable slack 15.2 to 27.6 ps, one 24 ps buffer out); in
run r23 no gate was late enough to need it.

Run r21 (`runs/r21_threshold_voltage.rst`) was the current layout before run r23: run r20's routed
database through the threshold-voltage stage, then `make signoff ECO_ROUNDS=2 ECO_VT=1`. Its sign-off
(SIGNOFF FAIL, 24 checks passed, `runs/r21_signoff.txt`): setup -114.9 ps at SS (90 endpoints, -2.64 ns),
output budget -8.2 ps, hold -2.9 ps at FF on 11 endpoints, data slew on 393 pins, port skew 80.1 ps on 15
of 682 registers, the VDD drop 3.14% and the VSS drop 3.08% (est.), clock slew, routing, lvs and drc met.

Run r20 (`runs/r20_second_round_guides.rst`) is `make signoff ECO_ROUNDS=2` with the committed flow of commit ecf0314 on run r19's first round, that is, a second
round of the routed-database stage that starts from the guides of the first (loaded from the database;
from a guide file the round stopped with GRT-0265), without the clock step's re-hanging of late port
registers. Its sign-off (SIGNOFF FAIL, 24 checks passed, `runs/r20_signoff.txt`): setup -163.5 ps at SS
(390 endpoints, -11.73 ns; run r19: -166.0 ps, 508, -16.61 ns), output budget -8.2 ps, hold -5.2 ps at FF
on 11 endpoints (TT and SS met; run r19: -28.0 ps on 251), data slew on 420 pins, port skew 80.1 ps on 15
of 682 registers (run r19: 3), the VDD drop 3.14% (est.; run r19: within 3%) at a hold buffer on the rail
named below, clock slew and routing met. Its project checks pass but for score stage 6 (-13.3 ps;
`runs/r20_checks.txt`). The round repaired setup to +0.09 ps on its estimates of the nets it changed; as in
every round so far, sign-off did not bear that out, and the worst path loses 217 ps into a NAND2 on a
46.5 fF net. Run r20 was the current layout until run r21; before it, run r19 (`runs/r19_first_round_buffering.rst`, described
below): `make signoff` with the committed flow of commit a1e4e7e on run r17's routed database. Run r17
(`runs/r17_committed_flow.rst`) was `make signoff`
with the committed flow (commit 114f599) from run r9's placement on (the stages before it have the committed
files' content): the tree, identical bit for bit to run r10's; global routing with no overflow; detailed
routing to no violation in 1 h 31 min; one round of the routed-database stage, which times the routed
database on sign-off's own parasitics, buffers long clock wires, repairs slew, setup and hold, updates the
global routes of the changed nets and routes every signal net afresh (no violation after eight iterations,
1 h 43 min); then fill, GDS, the hand-off views, a whole `signoff run` in both modes at SS, TT and FF, and the
project's checks. The verdict was SIGNOFF FAIL with 23 checks passed; lvs and drc pass. Its misses stood in `signoff/pending` with
run r17's figures until run r19: setup at SS (-224.6 ps, 760 endpoints, the worst into `u_folder.e3_max[6]_reg`), the
output budget at `s_axis_kv_tready` (-18.0 ps), hold at FF (-7.7 ps, 13 endpoints; SS and TT pass), the port
registers' skew (83.1 ps at SS), clock slew at TT on 9 pins (77.1 ps), data slew on 439 pins at SS, the VDD
drop (3.08%, estimate), one corner-spacing marker on M3 that sign-off's fresh run of the router's checker found (the router's own last iteration reported none) and the score stages named there. The capacitance row of run r14 matched nothing in
run r17, so that run's `electrical` check failed on it; the row is now removed. Against run r14 (run r9's
layout through the first version of the stage, the best figures so far), hold is much better (-7.7 ps
against -42.1 ps at FF) and setup worse (-224.6 ps against -191.7 ps, -116.2 ps on functional paths): on
sign-off's parasitics before the stage, run r17's routed database read -573.9 ps and -288.6 ps, run r9's
-329.3 ps and -194.5 ps. Run r14's record and figures stay in `runs/`.

Since run r17 the routed-database stage buffers again: with the global routes as the source of
estimates, the resizer had found no buffer tree on any net (RSZ-0075 on 1,001 drivers, no buffer inserted
in run r17), and from commit 04c13d4 the placement estimate is the source while sign-off's SPEF times every
net. Its clock step (commits 64ce27d and 5ca3990) balances the port registers' gates against the mean
arrival of all registers, as sign-off does, and buffers slow clock pins. Run r18 (`runs/r18_second_round.rst`)
ran these as a second round on run r17's layout: its repair reached -11.3 ps of setup and met hold on its
estimates, but the fresh global route that later rounds then started from (`flow/route_segments.tcl`, since removed) detoured
nets that the global-route stage had routed directly (a clock net of the sequencer from 30 um to 341 um of
wire, `scan_out[0]` from 213 um to 559 um), and sign-off read setup -324.6 ps, hold -161.6 ps at FF, port
skew 160.0 ps and clock slew 320.3 ps: run r18 did not replace run r17, and later rounds stayed unused until run r20. Run
r19 (`runs/r19_first_round_buffering.rst`), `make signoff` with one round of the stage as committed at a1e4e7e
on run r17's routed database, repaired to +0.01 ps of setup and met hold at its 10 ps margin with 705
buffers on its estimates (run r17: -171.2 ps and 1,504 buffers). Its sign-off (SIGNOFF FAIL, 23 checks
passed, `runs/r19_signoff.txt`): setup -166.0 ps at SS (508 endpoints, -16.61 ns), output budget -14.7 ps, port skew
79.4 ps on 3 of 682 registers (run r17: 82), clock slew within its limit, the VDD drop within 3% (est.),
no routing marker, data slew on 443 pins, but hold -28.0 ps at FF (251 endpoints), -22.5 ps at TT and -13.8 ps at SS, the
worst from `scan_in[1]` into a port register whose clock buffer the clock step had hung higher on an
estimate of 39 ps earlier that sign-off does not bear out (3.8 ps). Run r19's routing, ir and clocks checks
failed only on run r17's pending rows, whose misses it no longer has. Its project checks pass but for score
stages 1, 6 and 12, which miss setup (`runs/r19_checks.txt`). Run r19 was the current layout until run r20:
setup, port skew, clock slew, the VDD drop and routing were better than run r17's, hold worse. The stage check on the final layout now times
the propagated clock (commit 0937413): on run r17's layout stage 3 reads 117.5 ps, within the ceiling, and
stage 11 -2.2 ps, a miss (`runs/r17_stages_propagated.txt`).

Run r6 had called for the fixes in this layout: six-row grid stacks that keep the M6 pads within the M6.W.2
limit, memory clock delay buffers beyond the stackless channels, clones of the lane selects, clusters of 22
loads. Run r8 rebuilt the frozen RTL from synthesis with them (the work area of runs r5 to r7 was not kept, so
run r7 left no figure); its tree needed 12,049 hold buffers, 9,938 of them on scan inputs, and run r9, with the
chains by clock group, needed 3,361 (`runs/r8_route.rst`). Run r10 rebuilt run r9's tree with the memory
clock chains beyond the channels, where run r9's worst VSS drop sat (`runs/r10_memory_chains.rst`); it stopped
after the tree, and run r17 built the same tree again and routed it.

The routed-database stage (`flow/eco.tcl`) reads the SPEF files that the sign-off command extracts. Its own
extraction had read setup +73.7 ps where sign-off read -329.3 ps on run r9's layout (run r11,
`runs/r11_eco_trial.rst`), because `extract_parasitics` does not annotate the timer; from sign-off's files
the stage reads sign-off's -329.3 ps and -194.5 ps exactly (run r13, `runs/r13_eco_signoff_parasitics.rst`).
In run r14, `flow/clock_eco.tcl` buffered 33 groups of registers at the end of long clock wires (one net of
the ungated tree delayed its far leaf buffers by 184 ps at SS), delayed two clock gates of port registers
and moved four memory clock repeaters out of the stackless channels. Run r13's routing had stopped with
DRT-1231 (a pin without an access point); run r14's stopped once the same way and finished on the retry,
which took 1 h 35 min. A second round (run r15, on run r14's layout and parasitics) stopped at once with
GRT-0263: the global routes that the first round wrote do not reach two hold buffers that its legalization
had moved. Later rounds now start from a fresh global route of the whole routed database, and `make route`
runs one round by default until a second has been judged by sign-off. Run r16, a second round started that
way, repaired to -47.0 ps of setup and met hold on its estimates, and was still routing (after a second
DRT-1231) when this file was written; it has no sign-off figure.

The RTL is frozen at commit 6fb6804, with the outline: die 260.928 x 175.500 um, core 256.608 x 171.180 um.
The last RTL change moved logic between score stages 6 to 12, which run r2 had found with 298 and 204 ps of
slack in stages 8 and 11.

What is closed:
- in run r29, the current layout: sign-off's routing (no marker), lvs, drc, clock slew, the static drop on
  both rails (1.93% and 1.34%, est.), setup at TT and FF and in the shift mode, hold at every corner in
  both modes, port skew at TT and FF, and 26 of sign-off's checks in all (`runs/r29_signoff.txt`); every
  project check (`runs/r29_checks.txt`); run r26 before it met the same (`runs/r26_signoff.txt`,
  `runs/r26_checks.txt`);
- function on the routed netlist: bench, coverage (99.9% lines and branches) and mutants (29 of 30, 19 of 20)
  pass, the bench passes on the synthesised and the final netlist, and the final netlist is proved equal to
  the synthesised one and matched to the RTL (`signoff run`, runs r9, r14, r17, r19, r20, r21, r23, r24, r26 and r29);
- layout: sign-off's routing (router rules, shorts), lvs (no short in the GDS) and drc (98 of 486 windows)
  checks clean (runs r9, r14, r19, r20, r21, r23, r24, r26 and r29; run r17: one M3 corner-spacing marker); the detailed
  routing of every round of the routed-database stage since run r17 ended with no violation of the router's
  own;
- structure, crossings, placement, macros, grid, power, parasitics, corners, SDC, constrained paths and
  exceptions pass in `signoff run` on the routed layout (runs r9, r14, r17, r19, r20, r21, r23, r24, r26 and r29);
- the project's checks on the final layout (`runs/r29_checks.txt`): the eight scan chains shift end to end,
  the reset simulation leaves no control output unknown, every unit has clock gates, no lane-wide register
  or clone drives over 24 loads, SLVT share, score latency of 12 register stages, floorplan (no cell in the
  channels), and the score stages' balance;
- global routing with no overflow, and both throughput limits;
- `make signoff` has run with the committed flow from synthesis to the project's checks with one round of
  the routed-database stage (run r23, flow f69c9ee), from the routed database with one round of the stage
  of commit f36fd49 (run r24), from the second round's database (run r26, commit a82d017), from the second round's database through a
  third round (run r29, commit c2ab536), and from
  placement with one round (run r17); a second
  round on a kept first round (run r20) and the threshold-voltage stage after it (run r21) ran on the
  flow before commit 22e05f9.

What is open (each in `signoff/pending` with run r29's figures; run r29's sign-off ran under run r26's
rows, whose names these rows keep, and read slack, clocks and electrical OPEN with every miss covered):
- setup at SS in the functional mode: -57.5 ps (49 endpoints, -1.22 ns), the worst from
  `u_sequencer.key_lane_index[0]_reg` along the key-lane select's broadcast into
  `u_score.score_s0_weight[24]_reg` (run r26: -65.0 ps, 45 endpoints; run r24: -99.4 ps, 145). In run
  r24, 81 of the 147 worst setup paths at SS (one per endpoint, read outside the flow on sign-off's
  parasitics) passed ten buffers in series on the select's net, and a 53-load net whose clone is reached
  through 190 ps of wire. The rounds' repair met setup on its own estimates (+0.014, -0.001 and +0.009 ps
  in runs r24, r26 and r29), and the routed databases then read -123.3, -84.8 and -77.6 ps on sign-off's
  parasitics: repair does not take such a chain apart, and the new route adds its own detours. The rip-up
  and rebuffer of these trees could not be kept in the stage (Status, `runs/r27_broadcast_rebuffer.rst`).
  Rebuilding such trees as the scan-enable step does (clusters under upper buffers) moved the worst path
  through the select only from -112.7 to -102.7 ps at best in a probe on run r23's routed database (read
  through the drivers), and is not in the flow;
- output budget: -7.8 ps at SS at `s_axis_kv_tready` from the core reset synchronizer through the reset
  distribution (run r26: -0.4 ps); at SS the synchronizer's clock leaf buffer took 64 ps, its input
  wire included, behind its branch buffer of the ungated tree (run r26, read outside the flow);
- clocks: port skew 48.2 ps at SS against 45.45 ps on 4 of 683 port registers, the latest
  `u_normalizer.out_user_reg`, clocked from the ungated tree behind eleven balance and delay buffers and,
  under the same branch buffer, a long-wire clock buffer of 67 ps with its input wire (run r26); TT (40.1 ps) and FF (35.3 ps) met (run r26: 49.1 ps);
- electrical: slew on 19 pins at SS (run r26: 34), the worst 0.420 ns at `wire1981/A`;
- the threshold-voltage stage (`flow/eco_vt.tcl`) swaps flavours on the routed database with no routing
  (run r29: -77.6 to -57.5 ps on its own timing; run r26: -84.8 to -65.0 ps; run r24: -123.3 to -99.4 ps; run r23: -81.2 to -56.3 ps). The timer's summary figures (worst_slack,
  total_negative_slack) drift during its swaps while its paths do not (after one pass on run r19's database
  worst_slack read -855.0 ps where the worst path read -120.08 ps, as a fresh timing of the written
  database did); the stage reports its paths' figures, and the cause in the timer is not found. The
  routed-database stage's stage recovery (`flow/stage_recover.tcl`) swaps and reverts cells the same way;
- two mutants survive the bench (sign-off's mutants check passes at 29 of 30 and 19 of 20): the query memory's
  chip enable stuck at 1 (`rtl/sram_256x32.v:13`), which is equivalent at the ports, and `~rst_n` inverted in
  the enable of the clock gate `u_value.u_gate_lane2` (`rtl/value_lanes.v:189`), which changes only
  `m_axis_out_tdata` while `m_axis_out_tvalid` is low, where the data is undefined; no check that the RTL
  passes can catch either, so no test was added (`runs/m01_surviving_mutants.rst`);
- the cell count (143,407 at synthesis) is 2.8 times the planned 52,000, below the sign-off ceiling of
  156,000.

## Targets and results

Figures marked (est.) rest on placement parasitics or on the fakeram abstracts, which have typical timing
only.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| cycles per 4-bit group | at most 148 | 148.00 (sign-off goals) | 6fb6804 RTL, r9 and r14 |
| cycles per 2-bit group | at most 128 | 127.67 (sign-off goals) | 6fb6804 RTL, r9 and r14 |
| bench line / branch coverage | 90% | 99.9% / 99.9% | 6fb6804 RTL, r9 and r14 (sign-off); d7c5398, c16 (CI) |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 (survivors: `u_query_mem.ce` stuck at 1; `~rst_n` inverted in the enable of `u_value.u_gate_lane2`; neither can be caught at the ports, `runs/m01_surviving_mutants.rst`) | 6fb6804 RTL, r9 and r14 (sign-off; in r14 sign-off proved one survivor equivalent) |
| cells at synthesis | about 52,000 (sign-off ceiling 156,000) | 143,407 (sign-off size: passes); 152,380 in the final database with buffers and tree | 6fb6804 RTL, flow 56d67ee, r9 |
| utilization at floorplan | 56% | 56.07% in the frozen outline (core 256.608 x 171.180 um, die 260.928 x 175.500 um); 55.95% in r3 | 7a9796e, c06; b40c077, r3 |
| core clock at SS, placed | 909 ps, WNS within -45 ps | setup +0.001 ps, hold +0.052 ps after repair on the legal placement (est.) | b40c077, r3 |
| core clock after the tree | 909 ps at SS, hold at FF | setup -39.0 ps, hold -86.9 ps (est.); with the gate groups balanced, setup +0.05 ps, hold -91.7 ps, hold TNS -8.6 ns (est.); with the memories on chains of their own, setup +0.05 ps, hold -38.3 ps, hold TNS -6.0 ns (est.); rebuilt with the lane-select clones, setup +0.028 ps, hold -43.5 ps, hold TNS -12.9 ns with 12,049 hold buffers (est.); with the scan chains by clock group, setup +0.004 ps, hold +1.4 ps, hold TNS 0 with 3,361 hold buffers (est.) | b40c077, r3; 3b53121 flow on 6fb6804, r4; 584e95b flow on 6fb6804, r5; 5f978be flow on 6fb6804, r8; 56d67ee flow on 6fb6804, r9 |
| core clock on global-route parasitics | 909 ps at SS | setup -168.0 ps before repair, -0.5 ps after the flow's repair (stopped in hold repair); hold -125.7 ps, 6,278 endpoints at 10 ps margin (est.: fakeram abstracts) | 5211170, r4 |
| core clock on global-route parasitics, r9 | 909 ps at SS | setup -400.3 ps, TNS -66.2 ns; hold -226.3 ps, before repair (est.) | 6fb6804 RTL, flow 56d67ee, r9 |
| core clock on the routed layout | 909 ps at SS, hold at every corner | setup -329.3 ps at SS (1,260 endpoints, -47.48 ns), -95.4 ps at TT; hold -194.5 ps at SS, -191.2 ps at FF (643 endpoints at FF); output budget -82.1 ps at `s_axis_kv_tready`; no repair after the tree's (est.: fakeram views typical only) | 6fb6804 RTL, flow 56d67ee, r9 |
| core clock on the routed layout, after the routed-database stage | 909 ps at SS, hold at every corner | setup -191.7 ps at SS (288 endpoints, -10.38 ns), -116.2 ps on the 286 functional ones, +44.5 ps at TT; hold -31.9 ps at SS, -42.1 ps at FF (44 endpoints); output budget -14.4 ps at `s_axis_kv_tready` (est.: fakeram views typical only) | 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |
| clocks, electrical | sign-off limits | port skew 95.2 ps against 45.45 ps (99 of 682 port registers at SS); clock slew 289.4 ps at TT on 98 pins; data slew over 0.32 ns on 1,129 pins at SS; capacitance over on 2 pins | 6fb6804 RTL, flow 56d67ee, r9 |
| clocks, electrical, after the routed-database stage | sign-off limits | port skew 87.6 ps against 45.45 ps (101 of 682 port registers at SS); clock slew 87.9 ps at TT on 15 pins; data slew over 0.32 ns on 264 pins at SS; capacitance over on 2 pins | 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |
| stage balance at SS | 0 to 136 ps each stage | stages 2 to 5 and 7 to 12 within +6.6 to +65.7 ps; stage 1 -68.8 ps, stage 6 -13.0 ps (routed, sign-off SS parasitics, no repair after routing) | 6fb6804 RTL, flow 56d67ee, r9 |
| stage balance at SS, after the routed-database stage | 0 to 136 ps each stage | stage 1 -16.8 ps, stage 3 -120.9 ps; the other ten within +6.7 to +65.8 ps | 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |
| core clock on the routed layout, `make signoff` with the committed flow | 909 ps at SS, hold at every corner | before the routed-database stage (its log, on sign-off's parasitics): setup -573.9 ps, TNS -71.09 ns, hold -288.6 ps; after it (sign-off): setup -224.6 ps at SS (760 endpoints, -25.97 ns), TT and FF met; hold -7.7 ps at FF (13 endpoints), SS and TT met; output budget -18.0 ps at `s_axis_kv_tready` (est.: fakeram views typical only) | 6fb6804 RTL, flow 114f599, r17 |
| clocks, electrical, `make signoff` | sign-off limits | port skew 83.1 ps against 45.45 ps (82 of 682 port registers at SS); clock slew 77.1 ps at TT on 9 pins; data slew over 0.32 ns on 439 pins at SS; no pin over its capacitance limit | 6fb6804 RTL, flow 114f599, r17 |
| stage balance at SS, `make signoff` | 0 to 136 ps each stage | propagated clock: stage 11 -2.2 ps (below 0); the other eleven within +2.6 to +117.5 ps (check of 0937413); ideal clock, as the check of 114f599 timed it: stage 3 +159.8 ps, the other eleven within +7.9 to +113.5 ps | 6fb6804 RTL, flow 114f599, r17 |
| core clock, clocks, electrical after a second round of the routed-database stage | 909 ps at SS, hold at every corner, sign-off limits | before the round (its log, sign-off's parasitics): setup -224.6 ps, hold -7.7 ps; after its repair (est.): -11.3 ps, hold met at a 10 ps margin; sign-off: setup -324.6 ps at SS (603 endpoints, -56.65 ns), -107.5 ps at TT; hold -161.6 ps at FF (473 endpoints); output budget -342.8 ps at `scan_out[0]`; port skew 160.0 ps; clock slew 320.3 ps at TT on 112 pins; data slew on 624 pins at SS; 17 pins over their capacitance limit; VDD drop 3.09% (est.); the fresh global route of the round detoured nets (`runs/r18_second_round.rst`) | 6fb6804 RTL, r17's first round and a second round of flow 64ce27d, r18 |
| core clock, clocks, electrical, `make signoff` with buffering restored | 909 ps at SS, hold at every corner, sign-off limits | setup -166.0 ps at SS (508 endpoints, -16.61 ns), TT and FF met; hold -28.0 ps at FF (251 endpoints), -22.5 ps at TT, -13.8 ps at SS; output budget -14.7 ps at `s_axis_kv_tready`; port skew 79.4 ps on 3 of 682 port registers; clock slew met; data slew on 443 pins at SS; no pin over its capacitance limit; VDD and VSS drop within 3%; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, flow a1e4e7e, r19 |
| stage balance at SS, `make signoff` with buffering restored | 0 to 136 ps each stage | stages 1, 6 and 12 at -25.8, -12.5 and -4.0 ps; the other nine within +8.8 to +119.0 ps (propagated clock) | 6fb6804 RTL, flow a1e4e7e, r19 |
| core clock, clocks, electrical, second round from the first round's guides | 909 ps at SS, hold at every corner, sign-off limits | before the round (its log, sign-off's parasitics): setup -166.0 ps, hold -23.1 ps; after its repair (est.): +0.09 ps, hold met at a 10 ps margin; sign-off: setup -163.5 ps at SS (390 endpoints, -11.73 ns), TT and FF met; hold -5.2 ps at FF (11 endpoints), TT and SS met; output budget -8.2 ps at `s_axis_kv_tready`; port skew 80.1 ps on 15 of 682 port registers; clock slew met; data slew on 420 pins at SS; no pin over its capacitance limit; VDD drop 3.14%, VSS within 3%; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, r19's first round and a second round of flow ecf0314, r20 |
| stage balance at SS, second round | 0 to 136 ps each stage | stage 6 at -13.3 ps; the other eleven within +2.4 to +119.4 ps (propagated clock) | 6fb6804 RTL, r19's first round and a second round of flow ecf0314, r20 |
| core clock, clocks, electrical, threshold-voltage stage after the second round | 909 ps at SS, hold at every corner, sign-off limits | setup -114.9 ps at SS (90 endpoints, -2.64 ns), TT and FF met; hold -2.9 ps at FF (11 endpoints), TT and SS met; output budget -8.2 ps at `s_axis_kv_tready`; port skew 80.1 ps on 15 of 682 port registers; clock slew met; data slew on 393 pins at SS; no pin over its capacitance limit; VDD drop 3.14%, VSS drop 3.08%; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, r20's rounds and the threshold-voltage stage of flow 91e39e9, r21 |
| stage balance at SS, threshold-voltage stage | 0 to 136 ps each stage | every stage within +2.4 to +119.4 ps (stage 6 at +5.7 ps; propagated clock) | 6fb6804 RTL, flow 91e39e9, r21 |
| global routing, routability-driven placement | no overflow | 0 overflow after 11 extra iterations (run r17's placement: 46); 5 nets with guides more than 50 um beyond their pins' span (run r17's: 233) | 6fb6804 RTL, flow 03e37da, r23 |
| core clock, clocks, electrical, `make signoff ECO_ROUNDS=1` from synthesis | 909 ps at SS, hold at every corner, sign-off limits | before the round (its log, sign-off's parasitics): setup -263.1 ps, hold -57.1 ps; after the round (the threshold-voltage stage's timing on sign-off's parasitics): -81.2 ps, hold +3.6 ps; sign-off: setup -56.3 ps at SS in the functional mode (107 endpoints, -2.02 ns) and -99.2 ps in the shift mode (67 endpoints, `scan_en`), TT and FF met; hold -0.9 ps at FF (1 endpoint) and -1.9 ps in the shift mode (5), TT and SS met; output budget -13.6 ps at `m_axis_out_tvalid`; port skew 71.0 ps on 4 of 683 port registers; clock slew met; data slew on 25 pins at SS; no pin over its capacitance limit; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, flow f69c9ee, r23 |
| core clock, clocks, electrical, run r23's routed database through the round of f36fd49 | 909 ps at SS, hold at every corner, sign-off limits | before the round (its log, sign-off's parasitics): setup -263.1 ps, hold -57.1 ps; after the round (the threshold-voltage stage's timing on sign-off's parasitics): -123.3 ps, hold -6.0 ps; sign-off: setup -99.4 ps at SS in the functional mode (145 endpoints, -4.67 ns), the shift mode met (+1.95 ns from `scan_en`), TT and FF met; hold -8.5 ps at FF (2 endpoints in each mode), TT and SS met; output budget -2.3 ps at `s_axis_kv_tready`; port skew 50.3 ps at SS on 4 of 683 port registers, TT and FF met; clock slew met; data slew on 33 pins at SS; no pin over its capacitance limit; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, run r23's routed database (flow f69c9ee) through the routed-database stage of f36fd49, r24 |
| core clock, clocks, electrical, run r24's first round through a second round at a82d017 | 909 ps at SS, hold at every corner, sign-off limits | before the round (sign-off's parasitics): setup -123.3 ps, hold -6.0 ps; after its repair (est.): -0.001 ps, hold met at a 10 ps margin; after the round (the threshold-voltage stage's timing on sign-off's parasitics): -84.8 ps, hold +6.65 ps; sign-off: setup -65.0 ps at SS in the functional mode (45 endpoints, -1.46 ns), the shift mode met (+1.95 ns), TT and FF met; hold met at every corner in both modes (+1.9 ps at FF); output budget -0.4 ps at `s_axis_kv_tready`; port skew 49.1 ps at SS on 4 of 683 port registers, TT and FF met; clock slew met; data slew on 34 pins at SS; no pin over its capacitance limit; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, run r24's first round through a second round of a82d017, r26 |
| core clock, clocks, electrical, run r26's second round through a third round (current layout) | 909 ps at SS, hold at every corner, sign-off limits | before the round (sign-off's parasitics): setup -84.8 ps, hold +6.65 ps; after its repair (est.): +0.009 ps, hold met at a 10 ps margin; after the round (the threshold-voltage stage's timing on sign-off's parasitics): -77.6 ps, hold +8.35 ps; sign-off: setup -57.5 ps at SS in the functional mode (49 endpoints, -1.22 ns), the shift mode met (+1.95 ns), TT and FF met; hold met at every corner in both modes (+5.8 ps at FF); output budget -7.8 ps at `s_axis_kv_tready`; port skew 48.2 ps at SS on 4 of 683 port registers, TT and FF met; clock slew met; data slew on 19 pins at SS; no pin over its capacitance limit; no routing marker (est.: fakeram views typical only) | 6fb6804 RTL, run r26's second round through a third round of c2ab536 (stage as at a82d017), r29 |
| stage balance at SS, `make signoff ECO_ROUNDS=1` from synthesis | 0 to 136 ps each stage | every stage within +0.4 to +109.7 ps (propagated clock) | 6fb6804 RTL, flow f69c9ee, r23 |
| stage balance at SS, run r24 | 0 to 136 ps each stage | every stage within +1.8 to +109.0 ps (propagated clock) | 6fb6804 RTL, run r23's routed database through the routed-database stage of f36fd49, r24 |
| stage balance at SS, run r26 | 0 to 136 ps each stage | every stage within +3.3 to +108.6 ps (propagated clock) | 6fb6804 RTL, run r24's first round through a second round of a82d017, r26 |
| stage balance at SS, run r29 (current layout) | 0 to 136 ps each stage | every stage within +3.8 to +109.7 ps (propagated clock) | 6fb6804 RTL, run r26's second round through a third round of c2ab536, r29 |
| score latency | 12 cycles | 12 register stages (final netlist) | 6fb6804 RTL, r9 and r14 |
| fanout of lane-wide registers | at most 24 | worst 23 on 2,217 registers and clones, lane selects included (final database) | 6fb6804 RTL, r9 and r14 |
| SLVT share | at most 28% | r29: 20.15%; r26: 20.20%; r24: 20.45%; r23: 20.41%; r21: 20.19%; r20: 19.92%; r19: 19.99%; r17: 20.19%; r14: 20.09% (final database; r9: 20.00%) | r29 (c2ab536); r26 (a82d017); r24 (f36fd49); r23 (flow f69c9ee); r21, r20 and r19 (flows 91e39e9, ecf0314 and a1e4e7e); 6fb6804 RTL, flow 114f599, r17; 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |
| clock gates | every unit | 8 of 8 units, 113 gates (final database) | 6fb6804 RTL, r9 and r14 |
| global routing | no overflow | 0 overflow | b40c077, r3; 5211170, r4; 6fb6804 RTL, flow b066583, r6; flow 5f978be, r8; 6fb6804 RTL, flow 56d67ee, r9 |
| static IR drop | within 3% per rail | r29: VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34% at `u_scale_mem.u_macro` (sign-off, est.); r26: VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34% at `u_scale_mem.u_macro` (sign-off, est.); r24: VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34% at `u_scale_mem.u_macro` (sign-off, est.); r23: VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34% (sign-off, est.); r21: VDD 3.14% at `hold6417`, VSS 3.08% at `load_slew2019` (sign-off, est.); r20: VDD 3.14% at `hold6417`, VSS within 3%; r19: both within 3% (sign-off, est.); r17: VDD 3.08%, VSS within 3% (sign-off, est.: memory power from stated figures); r14: VDD 3.12%, VSS 2.67% (sign-off, est.: memory power from stated figures); r9: VDD within 3%, VSS 3.85%; r6: 3.30% VDD, 3.51% VSS | r29 (c2ab536); r26 (a82d017); r24 (f36fd49); r23 (flow f69c9ee); r21, r20, r19 (flows 91e39e9, ecf0314, a1e4e7e); 6fb6804 RTL, flow 114f599, r17; 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14; flow 56d67ee, r9; flow b066583, r6 |
| detailed routing, GDS | clean | r29: 0 router violations after the third round's detailed route (1 h 32 min), sign-off routing, lvs and drc clean; r26: 0 router violations after the second round's detailed route (1 h 51 min), sign-off routing, lvs and drc clean; r24: 0 router violations after the round's detailed route (1 h 58 min), sign-off routing, lvs and drc clean; r23: 0 router violations after the first detailed route (1 h 35 min) and after the round's (1 h 47 min), sign-off routing, lvs and drc clean; r21 (no routing after run r20's), r20 and r19: 0 router violations at the end of the stage's route, sign-off routing, lvs and drc clean; r17: 0 router violations after eight iterations, and after the routed-database stage's eight, but sign-off's fresh check finds one M3 corner-spacing marker; lvs and drc clean; r9: 0 router violations after nine iterations; r14: 3,079 router violations after the stage's thirtieth iteration; GDS streamed; sign-off routing, lvs and drc (98 of 486 windows) clean in both | r29 (c2ab536); r26 (a82d017); r24 (f36fd49); r23 (flow f69c9ee); r21, r20, r19 (flows 91e39e9, ecf0314, a1e4e7e); 6fb6804 RTL, flow 114f599, r17; 6fb6804 RTL, flow 56d67ee, r9; 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |
| sign-off | SIGNOFF PASS | r29: SIGNOFF OPEN, 26 checks passed (open: slack, clocks, electrical, every miss under a pending row). r26: SIGNOFF FAIL, 25 checks passed (failed: slack, only on run r24's hold row, hold being met, and record, on run r24's slack figure; both renewed; open: slack, clocks, electrical, every miss under a pending row). r24: SIGNOFF OPEN, 26 checks passed (open: slack, clocks, electrical, every miss under a pending row). r23: SIGNOFF FAIL, 25 checks passed (failed: ir, only on run r21's two pending rows, both drops being met; open: slack, clocks, electrical). r21: SIGNOFF FAIL, 24 checks passed (failed: ir on both rails, record on run r19's slack figures; open: slack, clocks, electrical). r20: SIGNOFF FAIL, 24 checks passed (failed: ir on the VDD drop, record on the hold figure, which run r20 betters; open: slack, clocks, electrical). r19: SIGNOFF FAIL, 23 checks passed (failed: routing, ir and clocks only on run r17's pending rows, record; open: slack, electrical). r18: SIGNOFF FAIL, 23 checks passed (failed: routing, on run r17's pending row, electrical, record; open: ir, slack, clocks). r17: SIGNOFF FAIL, 23 checks passed; failed: routing (one marker), electrical (run r14's capacitance row matched nothing; removed since), record (run r14's slack figures; renewed from run r17); open: ir, slack, clocks. r14: SIGNOFF FAIL: 24 checks passed; ir failed on the pending row that named VSS (now moved to VDD); slack, clocks and electrical open (r9: 21 passed) | 6fb6804 RTL, run r26's second round through a third round of c2ab536, r29; 6fb6804 RTL, run r24's first round through a second round of a82d017, r26; 6fb6804 RTL, run r23's routed database through the routed-database stage of f36fd49, r24; 6fb6804 RTL, flow f69c9ee, r23; 6fb6804 RTL, flow 91e39e9, r21; 6fb6804 RTL, r19's first round and a second round of flow ecf0314, r20; 6fb6804 RTL, flow a1e4e7e, r19; 6fb6804 RTL, r17's first round and a second round of flow 64ce27d, r18; 6fb6804 RTL, flow 114f599, r17; 6fb6804 RTL, r9's layout through the routed-database stage of d7c5398, r14 |

Runs c06 to c25, c27, c28, c31 to c37 and c39 are the CI script (`.ci/run`) on clean clones of commits 7a9796e, fa384a8, f216717, 8df3755,
2ff780d, 4579296, c2922a1, fb7fdd5, 97d63f7, 211a360, d7c5398, 39bbd06, e57c716, 2ccc540, 114f599, 64ce27d, a1e4e7e, 88342c1, ff68371, 1edfe03, 6f42327, 9a7e5bd, 03e37da, f69c9ee, f7c8b5e, f36fd49, c3cff44, a82d017, f5a898e and c2ab536 with an empty
HOME; they passed in 26.8, 28.7, 25.9, 29.8, 29.4, 21.7, 24.8, 18.4, 16.0, 12.2, 14.4, 12.3, 12.1, 13.2, 12.1, 11.5, 12.8,
14.1, 15.5, 13.7, 12.2, 11.5, 14.7, 16.9, 17.0, 16.4, 18.7, 19.2, 21.3 and 19.0 minutes (c07 to c27, c31 to c37 and c39 beside flow runs; c38, on fe87cce, was stopped when c2ab536 superseded it; c26, on d51df53, was stopped when 6f42327 superseded it; c29 on 22e05f9 was stopped when b2770e5 superseded it; c30 on b2770e5 failed, `runs/README.rst`). Later commits change records only. Runs r1 to r29 are recorded in `runs/`; the sign-off lines of runs r6, r9 and r14 are in `runs/r6_signoff.txt`,
`runs/r9_signoff.txt` and `runs/r14_signoff.txt`, their project checks in `runs/r6_checks.txt`,
`runs/r9_checks.txt` and `runs/r14_checks.txt`, and the figures that `signoff run --record` wrote in run r14
are `runs/signoff.csv`, whose setup and hold slack were renewed from run r29 (`signoff run --only slack
--record`); run r17's sign-off lines and checks are `runs/r17_signoff.txt` and `runs/r17_checks.txt`, its score stages with
the propagated clock `runs/r17_stages_propagated.txt`, run r18's sign-off lines `runs/r18_signoff.txt`, run r19's `runs/r19_signoff.txt` and `runs/r19_checks.txt`, run r20's `runs/r20_signoff.txt` and `runs/r20_checks.txt`, run r21's `runs/r21_signoff.txt` and `runs/r21_checks.txt`, run r23's `runs/r23_signoff.txt` and `runs/r23_checks.txt`, run r24's `runs/r24_signoff.txt` and `runs/r24_checks.txt`, run r26's `runs/r26_signoff.txt` and `runs/r26_checks.txt`, and run r29's `runs/r29_signoff.txt` and `runs/r29_checks.txt`.

The planned 52,000 cells was an estimate. The value lanes (128 sums of 34 bits with 32 lanes of multiply,
saturating shift and add), the normalizer (eight BF16 divisions a cycle by reciprocal) and the weight folder
hold most of the cells, and none of them scales with `LANES`. Sixteen lanes would cut the score and value
lanes by half but would break both throughput limits, so `LANES` stays at the planned 32.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement in `build/flow-ci`, the placed checks, `signoff run --early` and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make gds` | the flow up to each stage, in `build/flow`; a stage reruns when the content of its inputs changes; `make route` ends with `ECO_ROUNDS` (default 2, from commit 01920bb; 1 before) rounds of the routed-database stage (`flow/eco.tcl`), round N in `5_4_eco_N.odb` from round N-1's database, so that raising `ECO_ROUNDS` runs only the new rounds; round 1 reads back the global routes of the global-route stage, a later round the guides that its input keeps from the previous round's incremental global route (from commit 88342c1; before it, later rounds routed their input globally afresh, which detoured nets in run r18); each round extracts its input with `signoff run --only parasitics`, times it on those SPEF files, buffers long or slow clock wires and balances the gates of the port registers and, from commit f7c8b5e, the port registers of the ungated tree (`flow/clock_eco.tcl`; from commit a82d017 in the first round only), from commit f36fd49 drives the scan-enable net's load buffers from two levels of clustered buffers when its tree is more than five buffers deep (`flow/scan_enable_eco.tcl`), repairs slew, setup and hold, legalizes the new cells, updates the global routes of the changed nets and then routes every signal net afresh along the global routes (from commit 114f599; before it, only the changed nets and their neighbours were routed again, which stopped with DRT-1231 in four runs); `ECO_ROUNDS=0` keeps the routed database as it is; then, with `ECO_VT=1` (the default since the same commit), the threshold-voltage stage (`flow/eco_vt.tcl`) extracts the last round's database with `signoff run --only parasitics` and swaps cells among the flavours of one layout for setup, hold and slew, with no routing (`VT_MINUTES`, default 45, bounds it); `make picture` draws the routed GDS into `build/layout.png` |
| `make views` | GDS, scan netlist, SPEF, LEF, Liberty at SS and FF, and resolved SDC of both modes, in `build/handoff` |
| `make timing-placed` | placed timing at SS and the stage-balance report |
| `make checks-placed` | scan shift through every chain, fanout, SLVT share, score latency, reset simulation, clock gates per unit |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `make signoff` | the whole flow to GDS and the views, `signoff run` on every check, then the project's checks on the final layout; in run r17 at 12 threads (`make signoff NUM_CORES=12`), from the placement on: 9 minutes for the tree, 21 for global routing, 1 h 31 min for detailed routing (peak 48.9 GB), about 2 h 20 min for one round of the routed-database stage (global routes read back 17 minutes, extraction 7 to 11, repair 15, detailed routing of every net 1 h 43 min), 10 minutes for the final stage, GDS and views, 30 for sign-off and 8 for the project's checks; synthesis to placement adds about 40 minutes |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file, and behavioural models of the memory macros |
| `model/`, `tests/` | bit-exact Python model, its tests, generated bench vectors, check inputs |
| `tb/` | self-checking testbench |
| `constraints/`, `flow/` | SDC by mode, ORFS configuration and the flow's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | run table and a record of each run that decided something |
