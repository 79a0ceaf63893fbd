# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros and 32 score and value lanes.

![layout after the clock tree](runs/layout.png)

The picture is run r4 (the frozen RTL) after the clock tree: flops coloured by unit (unpacker blue, weight folder orange,
sequencer brown, score lanes red, softmax purple, value lanes green, normalizer cyan), other cells shaded,
macros hatched. Key memories stand in the west corners, value memories in the east corners, and the scale,
query and zero memories on the north edge.

## Status

The block is not signed off, and no routed layout has been completed yet. The specification, the bit-exact
model, the RTL, the testbench, the constraints by mode and the flow from synthesis to GDS with its own hooks
are in place. Runs r1 to r3 went through placement, the clock tree and global routing on the netlist of
c9ee3bb. Run r4 took the frozen RTL through the clock tree and global routing with no overflow, and was in
detailed routing (57,872 violations after the first of up to 30 iterations) when this file was last written
(`runs/r4_route.rst`). `signoff run` has not yet been run on a routed design, and no GDS or hand-off views
have been made. Open items are listed in `signoff/pending`.

The RTL is frozen at commit 6fb6804, with the outline: die 260.928 x 175.500 um, core 256.608 x 171.180 um.
The last RTL change moved logic between score stages 6 to 12, which run r2 had found with 298 and 204 ps of
slack in stages 8 and 11.

What is closed:
- the bench passes every run against the model and meets both throughput limits, and coverage and mutants
  pass their bars (CI run c06 on the frozen RTL);
- placed timing at SS is met after repair on the legal placement (run r3);
- the lane-wide registers are cloned after placement, none driving more than 24 loads;
- the floorplan follows the plan, with every macro pin on an M4 track, and the eight scan chains shift end to
  end on the placed netlist;
- every unit has clock gates, SLVT is 21.7% of cells, and the score latency is 12 register stages;
- the crossings and structure checks of `signoff run` pass on the tree database of run r2.

What is open:
- detailed routing, and with it the full sign-off run, GDS and views;
- timing on routed wires: on global-route parasitics run r4 had -168 ps of setup before repair, against
  +0.05 ps on placement parasitics; the flow's repair at global routing met setup to -0.5 ps in about 45
  minutes, but its hold pass routes every move again and would have taken about four hours, so r4 went on
  without it;
- hold after the tree: scan chains stitched by location hop between clock-gate groups, and repair leaves
  negative hold on scan inputs. Balancing the groups (`flow/clock_balance.tcl`, run r4) met setup after the
  tree's repair (+0.05 ps) with -91.7 ps worst hold and -8.6 ns hold TNS. The worst of it came from the
  memories' clock buffers hung on one net of the register tree; with chains of their own
  (`flow/macro_clock.tcl`, run r5) it is -38.3 ps and -6.0 ns, still on a scan input
  (`runs/r5_memory_clocks.rst`). Run r5's tree has not been routed;
- score stage 3 keeps more than 136 ps of slack; `flow/stage_recover.tcl` moves such stages to RVT cells on
  the routed database (tried on the tree database of r3 only);
- the static drop is estimated at 5.8% worst from placement, against 3%;
- the cell count (143,414 for the frozen RTL) is 2.8 times the planned 52,000, below the sign-off ceiling of
  156,000.

## Targets and results

Figures marked (est.) rest on placement parasitics or on the fakeram abstracts, which have typical timing
only.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| cycles per 4-bit group | at most 148 | 148.00 | 7a9796e, c06 (CI) |
| cycles per 2-bit group | at most 128 | 127.67 | 7a9796e, c06 (CI) |
| bench line / branch coverage | 90% | 99.9% / 99.9% | 7a9796e, c06 (CI) |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 19 of 20 | 7a9796e, c06 (CI) |
| cells at synthesis | about 52,000 (sign-off ceiling 156,000) | 143,414 (frozen RTL); 142,511, 15,616 flops (r1 to r3) | 7a9796e, c06; c9ee3bb, r2 |
| utilization at floorplan | 56% | 56.07% in the frozen outline (core 256.608 x 171.180 um, die 260.928 x 175.500 um); 55.95% in r3 | 7a9796e, c06; b40c077, r3 |
| core clock at SS, placed | 909 ps, WNS within -45 ps | setup +0.001 ps, hold +0.052 ps after repair on the legal placement (est.) | b40c077, r3 |
| core clock after the tree | 909 ps at SS, hold at FF | setup -39.0 ps, hold -86.9 ps (est.); with the gate groups balanced, setup +0.05 ps, hold -91.7 ps, hold TNS -8.6 ns (est.); with the memories on chains of their own, setup +0.05 ps, hold -38.3 ps, hold TNS -6.0 ns (est.) | b40c077, r3; 3b53121 flow on 6fb6804, r4; 584e95b flow on 6fb6804, r5 |
| core clock on global-route parasitics | 909 ps at SS | setup -168.0 ps before repair, -0.5 ps after the flow's repair (stopped in hold repair); hold -125.7 ps, 6,278 endpoints at 10 ps margin (est.: fakeram abstracts) | 5211170, r4 |
| stage balance at SS | 0 to 136 ps each stage | +0.3 to +297.8 ps; stages 3, 8, 11 over 136 (est.); module-level estimate of the frozen RTL: stages 6 to 12 within 0.8 to 34.4 ps | c9ee3bb, r2; 6fb6804 |
| score latency | 12 cycles | 12 register stages | c9ee3bb, r2 |
| fanout of lane-wide registers | at most 24 | 24 (1,318 clones) | c9ee3bb, r2 |
| SLVT share | at most 28% | 21.66% at placement | c9ee3bb, r2 |
| clock gates | every unit | 8 of 8 units, 113 gates | c9ee3bb, r2 |
| global routing | no overflow | 0 overflow | b40c077, r3; 5211170, r4 |
| static IR drop | within 3% per rail | 5.8% VDD, 4.2% VSS worst, 0.5% average (est., 0.1 activity) | 0b4cd2b, placed r1 database |
| detailed routing, GDS | clean | not completed: 57,872 violations after the first iteration of run r4, routing went on | r1, r3; 5211170, r4 |
| sign-off | SIGNOFF PASS | not run on a routed design | |

Runs c06 to c10 are the CI script (`.ci/run`) on clean clones of commits 7a9796e, fa384a8, f216717, 8df3755
and 2ff780d with an empty HOME; they passed in 26.8, 28.7, 25.9, 29.8 and 29.4 minutes (c07 to c10 beside
flow runs). Later commits change records only. Runs r1 to r5 are recorded in `runs/`.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make gds` | the flow up to each stage, in `build/flow`; a stage reruns when the content of its inputs changes; `make route` ends with the routed-database stage (`flow/eco.tcl`: stage recovery to RVT, then setup and hold repair on extracted parasitics), which has not yet run on a routed database; `make picture` draws the routed GDS into `build/layout.png` |
| `make views` | GDS, scan netlist, SPEF, LEF, Liberty at SS and FF, and resolved SDC of both modes, in `build/handoff` |
| `make timing-placed` | placed timing at SS and the stage-balance report |
| `make checks-placed` | scan shift through every chain, fanout, SLVT share, score latency, reset simulation, clock gates per unit |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `make signoff` | the whole flow to GDS and the views, `signoff run` on every check, then the project's checks on the final layout; written but not yet run end to end (detailed routing peaked at 47 GB at 14 threads in run r4) |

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
