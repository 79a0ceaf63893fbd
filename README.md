# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros and 32 score and value lanes.

![routed layout, run r9](runs/layout.png)

The picture is the GDS of run r9 (frozen RTL, detailed routing ended with no violation), drawn by
`make picture`: M2 to M7 signal wiring, M8 and M9 supply straps. Key memories stand in the west corners,
value memories in the east corners, and the scale, query and zero memories on the north edge.

## Status

The block is not signed off. The current layout is run r9 (`runs/r9_route.rst`): the frozen RTL rebuilt from
synthesis, placed with clones of the lane-wide registers and the lane selects, scan chains stitched by clock
group, the tree with hold met on placement parasitics, global routing with no overflow, detailed routing to
no violation after nine iterations, fill, GDS, the hand-off views, a whole `signoff run` in both modes at SS,
TT and FF, and the project's checks on the final layout. Its verdict was SIGNOFF FAIL with 21 checks passed:
routing, lvs and drc failed only because the pending rows of run r6 no longer found anything; those rows are
removed, so the same run now reads SIGNOFF OPEN. What remains stands in `signoff/pending` with run r9's
figures: timing after routing, the clocks at the port registers and in one gated tree, slew and capacitance,
and the static drop on VSS.

Run r6 had called for the fixes in this layout: six-row grid stacks that keep the M6 pads within the M6.W.2
limit, memory clock delay buffers beyond the stackless channels, clones of the lane selects, clusters of 22
loads. Run r8 rebuilt the frozen RTL from synthesis with them (the work area of runs r5 to r7 was not kept, so
run r7 left no figure); its tree needed 12,049 hold buffers, 9,938 of them on scan inputs, and run r9, with the
chains by clock group, needed 3,361 (`runs/r8_route.rst`). Run r10 rebuilt run r9's tree with the memory
clock chains beyond the channels, where run r9's worst VSS drop sat (`runs/r10_memory_chains.rst`); it stopped
after the tree and is the start of the next route.

No timing repair has yet reached a routed layout. The routed-database stage (`flow/eco.tcl`) repairs the
routed database on the parasitics that the sign-off command extracts from it. Its own extraction had read
setup +73.7 ps where sign-off read -329.3 ps on run r9's layout (run r11, `runs/r11_eco_trial.rst`), because
`extract_parasitics` does not annotate the timer; read from sign-off's SPEF files, the stage reads sign-off's
-329.3 ps and -194.5 ps exactly (run r13, `runs/r13_eco_signoff_parasitics.rst`). On run r9's database its
repairs reach -74.0 ps of setup at SS (11 endpoints) with hold met at a 10 ps margin (estimates on the
repaired nets), after `flow/clock_eco.tcl` has buffered 33 groups of registers at the end of long clock wires,
delayed two clock gates of port registers and moved four memory clock repeaters out of the channels. The
detailed routing of the changed nets is the slow part: run r13's stopped with DRT-1231 (a pin without an
access point), and run r14, with the neighbours' nets routed again too and a retry on that error, was still
routing (5,047 violations after its third iteration of the second attempt) when this file was written.

The RTL is frozen at commit 6fb6804, with the outline: die 260.928 x 175.500 um, core 256.608 x 171.180 um.
The last RTL change moved logic between score stages 6 to 12, which run r2 had found with 298 and 204 ps of
slack in stages 8 and 11.

What is closed:
- function on the routed netlist: bench, coverage (99.9% lines and branches) and mutants (29 of 30, 19 of 20)
  pass, the bench passes on the synthesised and the final netlist, and the final netlist is proved equal to
  the synthesised one and matched to the RTL (`signoff run`, runs r6 and r9);
- layout: detailed routing with no violation, and sign-off's routing (router rules, shorts), lvs (no short in
  the GDS) and drc (98 of 486 windows) checks clean (run r9);
- structure, crossings, placement, macros, grid, power, parasitics, corners, SDC, constrained paths and
  exceptions pass in `signoff run` on the routed layout (run r9);
- static drop on VDD within 3% (run r9, estimate: memory power from stated figures);
- the eight scan chains shift end to end on the final netlist, the reset simulation leaves no control output
  unknown, every unit has clock gates, no lane-wide register or clone drives over 24 loads (worst 23), SLVT is
  20.0% of cells and the score latency is 12 register stages (run r9);
- global routing with no overflow, and both throughput limits.

What is open (each in `signoff/pending` with run r9's figures):
- timing on the routed layout: setup -329.3 ps at SS (1,260 endpoints), hold -194.5 ps (303 to 643 endpoints
  by corner, the worst on scan hops between clones of `u_folder.job_slot_reg`), output setup at
  `s_axis_kv_tready` -82.1 ps, slew on 1,129 pins and capacitance on 2 at SS, stage balance (stages 1 and 6
  miss setup); no repair after routing has yet reached a routed layout (see Status);
- clocks: port skew 95.2 ps at SS against 45.45 ps (99 of 682 port registers), and 289.4 ps of clock slew at
  TT on 98 pins in the unpacker's output tree;
- static drop on VSS 3.85% against 3%, at a repeater of key memory 1's clock chain that stands in the
  stackless channel in front of the memory (estimate: memory power from stated figures); the chains now run
  beyond the channels (run r10, tree only, not yet routed or judged);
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
| cycles per 4-bit group | at most 148 | 148.00 (sign-off goals) | 6fb6804 RTL, flow 56d67ee, r9 |
| cycles per 2-bit group | at most 128 | 127.67 (sign-off goals) | 6fb6804 RTL, flow 56d67ee, r9 |
| bench line / branch coverage | 90% | 99.9% / 99.9% | 6fb6804 RTL, flow 56d67ee, r9 (sign-off); 97d63f7, c14 (CI) |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 (survivors: `u_query_mem.ce` stuck at 1; `~rst_n` inverted in the enable of `u_value.u_gate_lane2`; neither can be caught at the ports, `runs/m01_surviving_mutants.rst`) | 6fb6804 RTL, flow 56d67ee, r9 (sign-off) |
| cells at synthesis | about 52,000 (sign-off ceiling 156,000) | 143,407 (sign-off size: passes); 152,380 in the final database with buffers and tree | 6fb6804 RTL, flow 56d67ee, r9 |
| utilization at floorplan | 56% | 56.07% in the frozen outline (core 256.608 x 171.180 um, die 260.928 x 175.500 um); 55.95% in r3 | 7a9796e, c06; b40c077, r3 |
| core clock at SS, placed | 909 ps, WNS within -45 ps | setup +0.001 ps, hold +0.052 ps after repair on the legal placement (est.) | b40c077, r3 |
| core clock after the tree | 909 ps at SS, hold at FF | setup -39.0 ps, hold -86.9 ps (est.); with the gate groups balanced, setup +0.05 ps, hold -91.7 ps, hold TNS -8.6 ns (est.); with the memories on chains of their own, setup +0.05 ps, hold -38.3 ps, hold TNS -6.0 ns (est.); rebuilt with the lane-select clones, setup +0.028 ps, hold -43.5 ps, hold TNS -12.9 ns with 12,049 hold buffers (est.); with the scan chains by clock group, setup +0.004 ps, hold +1.4 ps, hold TNS 0 with 3,361 hold buffers (est.) | b40c077, r3; 3b53121 flow on 6fb6804, r4; 584e95b flow on 6fb6804, r5; 5f978be flow on 6fb6804, r8; 56d67ee flow on 6fb6804, r9 |
| core clock on global-route parasitics | 909 ps at SS | setup -168.0 ps before repair, -0.5 ps after the flow's repair (stopped in hold repair); hold -125.7 ps, 6,278 endpoints at 10 ps margin (est.: fakeram abstracts) | 5211170, r4 |
| core clock on global-route parasitics, r9 | 909 ps at SS | setup -400.3 ps, TNS -66.2 ns; hold -226.3 ps, before repair (est.) | 6fb6804 RTL, flow 56d67ee, r9 |
| core clock on the routed layout | 909 ps at SS, hold at every corner | setup -329.3 ps at SS (1,260 endpoints, -47.48 ns), -95.4 ps at TT; hold -194.5 ps at SS, -191.2 ps at FF (643 endpoints at FF); output budget -82.1 ps at `s_axis_kv_tready`; no repair after the tree's (est.: fakeram views typical only) | 6fb6804 RTL, flow 56d67ee, r9 |
| clocks, electrical | sign-off limits | port skew 95.2 ps against 45.45 ps (99 of 682 port registers at SS); clock slew 289.4 ps at TT on 98 pins; data slew over 0.32 ns on 1,129 pins at SS; capacitance over on 2 pins | 6fb6804 RTL, flow 56d67ee, r9 |
| stage balance at SS | 0 to 136 ps each stage | stages 2 to 5 and 7 to 12 within +6.6 to +65.7 ps; stage 1 -68.8 ps, stage 6 -13.0 ps (routed, sign-off SS parasitics, no repair after routing) | 6fb6804 RTL, flow 56d67ee, r9 |
| score latency | 12 cycles | 12 register stages (final netlist) | 6fb6804 RTL, flow 56d67ee, r9 |
| fanout of lane-wide registers | at most 24 | worst 23 on 2,217 registers and clones, lane selects included (final database) | 6fb6804 RTL, flow 56d67ee, r9 |
| SLVT share | at most 28% | 20.00% (final database) | 6fb6804 RTL, flow 56d67ee, r9 |
| clock gates | every unit | 8 of 8 units, 113 gates (final database) | 6fb6804 RTL, flow 56d67ee, r9 |
| global routing | no overflow | 0 overflow | b40c077, r3; 5211170, r4; 6fb6804 RTL, flow b066583, r6; flow 5f978be, r8; 6fb6804 RTL, flow 56d67ee, r9 |
| static IR drop | within 3% per rail | VDD within 3%, VSS 3.85% (sign-off, est.: memory power from stated figures); r6: 3.30% VDD, 3.51% VSS | 6fb6804 RTL, flow 56d67ee, r9; flow b066583, r6 |
| detailed routing, GDS | clean | 0 router violations after nine iterations; GDS streamed; sign-off routing, lvs and drc (98 of 486 windows) clean | 6fb6804 RTL, flow 56d67ee, r9 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed; routing, lvs and drc failed only on run r6's stale pending rows (now removed); slack, electrical and ir open; clocks failed (now in `signoff/pending`) | 6fb6804 RTL, flow 56d67ee, r9 |

Runs c06 to c16 are the CI script (`.ci/run`) on clean clones of commits 7a9796e, fa384a8, f216717, 8df3755,
2ff780d, 4579296, c2922a1, fb7fdd5, 97d63f7, 211a360 and d7c5398 with an empty HOME; they passed in 26.8, 28.7,
25.9, 29.8, 29.4, 21.7, 24.8, 18.4, 16.0, 12.2 and 14.4 minutes (c07 to c16 beside flow runs). Later commits
change records only. Runs r1 to r14 are
recorded in `runs/`; the sign-off lines of runs r6 and r9 are in `runs/r6_signoff.txt` and
`runs/r9_signoff.txt`, their project checks in `runs/r6_checks.txt` and `runs/r9_checks.txt`, and the figures
that `signoff run --record` wrote in run r9 are `runs/signoff.csv`.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make gds` | the flow up to each stage, in `build/flow`; a stage reruns when the content of its inputs changes; `make route` ends with `ECO_ROUNDS` (default 2) rounds of the routed-database stage (`flow/eco.tcl`): each round extracts the routed database with `signoff run --only parasitics`, times it on those SPEF files, buffers long clock wires (`flow/clock_eco.tcl`), repairs slew, setup and hold, legalizes the new cells and routes the changed nets again; `ECO_ROUNDS=0` keeps the routed database as it is; `make picture` draws the routed GDS into `build/layout.png` |
| `make views` | GDS, scan netlist, SPEF, LEF, Liberty at SS and FF, and resolved SDC of both modes, in `build/handoff` |
| `make timing-placed` | placed timing at SS and the stage-balance report |
| `make checks-placed` | scan shift through every chain, fanout, SLVT share, score latency, reset simulation, clock gates per unit |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `make signoff` | the whole flow to GDS and the views, `signoff run` on every check, then the project's checks on the final layout; from a clean checkout at 14 threads it takes about 40 minutes to the tree, 30 for global routing, 2 hours for detailed routing, about 1 to 2 hours for each round of the routed-database stage (its detailed routing of the changed nets takes most of it, and needs about 47 GB at 12 threads) and 35 minutes for the final stage, GDS and sign-off |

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
