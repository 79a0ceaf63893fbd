# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros and 32 score and value lanes.

![placed layout](runs/layout.png)

The picture is run p01 after detailed placement: flops coloured by unit (unpacker blue, weight folder orange,
score lanes red, softmax purple, value lanes green, normalizer cyan, register port pink), other cells grey,
macros outlined. Key memories stand in the west corners, value memories in the east corners, and the scale,
query and zero memories on the north edge.

## Status

The specification, the bit-exact reference model, the RTL, the testbench, the constraints by mode and the
flow through placement are in place, and CI runs them. The block is not signed off: the clock tree, routing,
GDS and the full `signoff run` are not done yet. Open items are listed in `signoff/pending`.

What is closed:
- the bench passes every run against the model, and meets both throughput limits;
- coverage and mutants pass their bars;
- the floorplan follows the plan (outline at 56% with scan flops counted, macro orientations, channels, pin
  windows), and the eight scan chains shift end to end on the placed netlist.

What is open:
- placed timing at SS: the score stages are not yet balanced and several miss 909 ps by up to 440 ps at
  placement, before any timing repair (runs p01 and c02);
- the cell count is about three times the planned 52,000 (see below);
- the lane-wide registers are not yet cloned (5,305 loads on the worst against 24);
- the M8 straps of the plan are replaced by an M8/M9 ring and narrow M5/M6 straps, pending the drop analysis;
- CI takes 35 minutes, against an aim of 20, because synthesis of this netlist alone takes 13.

## Targets and results

Figures marked (est.) rest on the fakeram abstracts, which have typical timing only.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| cycles per 4-bit group | at most 148 | 148.00 | e8826e2, c02 |
| cycles per 2-bit group | at most 128 | 127.83 | e8826e2, c02 |
| bench line / branch coverage | 90% | 99.9% / 99.8% | e8826e2, c02 |
| mutants caught (all / control) | 85% / 70% | 93% / 90% | e8826e2, c02 |
| cells at synthesis | about 52,000 | 149,974 (11,951 buffers), 16,157 flops | e8826e2, c02 |
| utilization at floorplan | 56% | 55.93% (core 262.2 x 175.0 um) | e8826e2, c02 |
| score latency | 12 cycles | 12 (netlist stages) | p01 |
| stage balance at SS | 0 to 136 ps each stage | -439 to +171 ps, no repair (est.) | p01 |
| core clock at SS, placed | 909 ps, WNS within -45 ps | not met, see runs/ (est.) | p01 |
| SLVT share | at most 28% | 7.8% | p01 |
| fanout of lane-wide registers | at most 24 | 5,305 | p01 |
| scan chains | 8, every chain shifts | 8 chains stitched (6 x 2,298, 2,292, 77 on clk_reg) | e8826e2, c02 |
| scan shift simulation | every chain | 8 chains, 14,892 flops, all shift | p01 |
| static IR drop | within 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | not run on a routed design | |

Run c02 is the CI script (`.ci/run`) on a clean clone of commit e8826e2 with an empty HOME; it passed in 35
minutes. Run p01 is recorded in `runs/`; it used an earlier netlist, so its timing figures predate the
score-path rework.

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
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make timing-placed` | placed timing at SS and the stage-balance report |
| `make checks-placed` | scan shift through every chain, fanout, SLVT share, score latency, reset simulation |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `make signoff` | fails: the clock tree, routing and views are not written yet |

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
