# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros, 32 score lanes and 32 value
lanes.

![placed layout](runs/layout.png)

## Status

The specification, the reference model, the RTL, the testbench, the constraints and the flow through
placement are in place. Clock tree, routing, GDS and the full sign-off are not run yet, so the block is not
signed off.

## Targets and results

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| cycles per 4-bit group | at most 148 | | |
| cycles per 2-bit group | at most 128 | | |
| cells at synthesis | about 52,000 | | |
| core clock at SS | 909 ps | | |
| utilization at floorplan | 56% | | |
| stage balance | 0 to 136 ps each stage | | |
| SLVT share | at most 28% | not measured yet | |
| static IR drop | within 3% | not measured yet | |

## Use

Tools: the `signoff` command (sign-off of the project), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through global placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `scripts/reset_xprop.sh` | four-state reset simulation in Icarus |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file, and the behavioural models of the memory macros |
| `model/`, `tests/` | bit-exact Python model, its tests and the generated bench vectors |
| `tb/` | self-checking testbench |
| `constraints/`, `flow/` | SDC by mode, ORFS configuration and the flow's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and a record of each run that decided something |
