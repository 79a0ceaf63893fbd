# Rabato-ATTN

Rabato-ATTN is a decode-attention engine for a low-bit KV cache. It attends one prescaled query head of 128
channels to a cache streamed in groups of 32 quantized tokens (2- or 4-bit codes) and 8 recent BF16 tokens on
a 256-bit AXI4-Stream port, and returns 128 BF16 outputs and a base-2 log-sum-exp on a 128-bit port. The
block `attn_engine` is hardened flat in ASAP7 at 1.1 GHz with seven SRAM macros and 32 score and value lanes.

![routed layout, run r31](runs/layout.png)

The picture is the GDS of run r31, the last finished layout, drawn by `scripts/gds_picture.py` as `make picture`
runs it: M2 to M7 signal wiring, M8 and M9 supply straps. Key memories stand in the west corners, value
memories in the east corners, and the scale, query and zero memories on the north edge.

## Status

The block is not signed off. The last finished layout is run r31, and `signoff run` on its final layout ends
SIGNOFF OPEN, with every miss under a row of `signoff/pending` (`runs/r31_signoff.txt`). Two items miss:

- setup at SS in the functional mode, by 22.1 ps (26 of 37,318 endpoints, -0.226 ns in all);
- data slew, on 8 pins at SS and on 4 at TT and FF in each mode (worst 0.374 ns against 0.32 ns).

Every other sign-off item and every project check passes. The table of targets and results, the layout
picture, `runs/signoff.csv` and the rows of `signoff/pending` are all run r31's.

The RTL at 1134580 differs from the RTL of the earlier layouts (6fb6804, runs r29 and before) in four ways:

- the running sum is 32 bits wide and a rise of the maximum lowers its guard count before it shifts the sum,
  so it weights every token as the value sums do (specification, Online softmax);
- the value sums have an exponent of their own that follows the largest term a token adds (its probability
  included) and a bound beside them that guards against overflow, and a sequence holds at most 2^17 tokens
  (specification, Value sums and the shared exponent; interface specification, Cache stream);
- `STATUS` holds busy until the last result is counted;
- the weight-bank selects of the score lanes and the code-block selects of the value lanes are decoded into
  registers that drive the lane multiplexers, are cloned after placement and are counted by the fanout check
  through buffers, inverters and any shared decode.

Run r31 is the layout of that RTL. It is `make signoff` with the defaults of commit 51de303: one round of
the routed-database stage, then the threshold-voltage stage. The run used 12 threads up to the routed
database and 14 from the round on, and its work area was resumed across three sittings
(`runs/r31_mended_rtl.rst`). Up to the threshold-voltage stage, no file that a stage reads has changed
since then, so `make signoff ECO_SKEW=0` takes the same steps at later commits. Detailed routing converged
to no violation in eight iterations. The round started from sign-off's extraction of the routed database
(setup -119.9 ps, hold -42.3 ps, 464 slew pins). It buffered and resized to +0.02 ps setup and +10.0 ps hold
on its timer, then routed every signal net again to no violation. The threshold-voltage stage made 335 swaps,
which took setup from -59.44 ps to -22.12 ps on its timer, and left 8 slew pins. Sign-off's figures match
the stage's.

The worst setup path runs from `u_value.queue_read[0]_reg` through the value lanes' token product (17
logic levels, 0.81 ns) to `u_value.token_product[12]_reg`. Its launch clock arrives 72 ps after its capture
clock (0.517 ns against 0.445 ns at SS). The launching register is clocked from the ungated register tree,
which the tree's balancing lengthened with eight delay buffers. The capturing register is clocked through
the value unit's token clock gate.

Since commit 630907d, the Makefile's defaults add the clock-skew stage (`flow/eco_skew.tcl`) after the
threshold-voltage stage. The stage swaps flavours of clock cells and registers against that skew, and no net
is routed again. Run r32 put run r31's threshold-voltage database through it (`runs/r32_clock_skew.rst`) and
kept 9 swaps. Without the record, sign-off then read on run r32's final layout:

- setup met at SS, worst +0.3 ps;
- hold worst +6.0 ps at FF;
- data slew over the limit on 5 pins at SS and on 4 at TT and FF;
- every project check passed.

Run r32 did not finish: its recording sign-off run had not ended when its sitting ended, and its work area
was lost with its machine. It therefore has no record, views or picture. Run r33 built the current defaults
from a clean clone of commit 17c38db and repeated run r31's figures up to round 1, where its machine was
replaced and its work area lost (`runs/r33_rebuild.rst`). Run r34 builds them again from a clean clone of
commit b2d3939 (`runs/r34_rebuild.rst`). It repeated run r31's figures through the threshold-voltage stage (335 swaps, -22.12 ps on its timer) and
run r32's through the clock-skew stage (9 swaps, +0.31 ps and 5 slew pins on its timer), and was in the
final stage, before GDS, views and sign-off, when this README was written. Until a layout
built by the defaults finishes, run r31 stays the layout of record.

## Closed

- Function on the RTL at 1134580: the model's tests, the bench (twelve runs, the accuracy run included),
  line and branch coverage and mutants (CI run c44 on b4c4fd8; again in run r31's `signoff run` and CI dry run c47 on 85cf862).
- A second testbench (`tb/reset_gate_tb.sv`, run by sign-off's coverage and mutants checks only) asserts
  both resets ten times, at power-up, while idle and in mid-traffic, and checks that every one of the 114
  clock gates is enabled at each edge of its clock while they are held (specification, Resets). It catches
  the mutant that inverts the reset term of `u_value.u_gate_lane2`, which no port shows
  (`runs/m01_surviving_mutants.rst`).
- The bench shifts non-zero value sums and zero sums by exactly 32 and 33 places in quantized and in recent
  lane cycles (ten sequences at the end of the extremes case), so that swapping or dropping either shift in
  the value lanes, or letting the forwarded slices of a recent token take the stored sum at those shifts,
  fails it.
- Run r31 (1134580 RTL), `signoff run` on the final layout: lock, routing, lvs, drc, equivalence, gate-level
  simulation, setup at TT and FF and in the shift mode, the output budget (+42.9 ps at SS), hold at every
  corner in both modes (+6.0 ps at FF), port skew (31.4 ps at SS against 45.45 ps), clock slew, capacitance,
  static drop (1.93% VDD, 1.34% VSS, est.), with 26 of sign-off's checks passed in all (the record not applicable in that run, which wrote `runs/signoff.csv`)
  (`runs/r31_signoff.txt`); every project check on the final database (`runs/r31_checks.txt`): scan shift
  through all 8 chains, fanout (worst 22 loads on 2,692 registers and clones), SLVT share 19.04%, score
  latency 12 stages, stage balance, reset simulation, clock gates in 8 of 8 units and the floorplan.
- Hand-off views of run r31 (`make views`): GDS, scan netlist, SPEF, LEF, Liberty at SS and FF and the
  resolved SDC of both modes. They were made in `build/handoff` of run r31's work area, which was lost with
  its machine, and they carry the two misses above. `make views` makes them again on a rebuilt layout.
- Run r29's misses at the output budget and in port skew are gone in run r31, and their rows have left
  `signoff/pending`.

## Open

- Setup at SS in the functional mode: -22.1 ps on 26 of 37,318 endpoints (-0.226 ns in all), in
  `signoff/pending`. The cause is under Status. Attempts on this RTL's layout:
  - the tree's repair: -21.0 ps (estimates);
  - round 1 of the routed-database stage: -59.44 ps on sign-off's extraction;
  - the threshold-voltage stage: -22.1 ps, the best finished;
  - the clock-skew stage: +0.3 ps on sign-off's reading, in run r32, which did not finish.

  The row stays until a finished layout meets the item. A margin of 0.3 ps is thin, and it is an estimate:
  paths through the memories rest on typical-only views.
- Data slew over 0.32 ns on 8 pins at SS and 4 at TT and FF in each mode, worst 0.374 ns at `wire1987/A`
  (the far end of the long wire that `wire1988` drives), in `signoff/pending`. The round's repair measures
  such nets by their Steiner trees and counted none left on its timer. The threshold-voltage stage took 19
  pins to 8, and the clock-skew stage took 8 to 5 at SS (run r32). A trial that split the four long nets
  with buffers and routed them again read no slew pin on its timer, but its detailed routing did not finish
  and the script did not land (`runs/r32_clock_skew.rst`).
- No layout built by the Makefile's current defaults has finished: runs r32 and r33 lost their work areas
  with their machines, and run r34 is under way (Status).
- A whole `make signoff` takes about 6.5 hours on the present machine (estimate from the stages seen,
  Use), so the layout is finished by resuming its work area across sittings, and a lost work area costs the
  whole run, as it did runs r32 and r33.
- Fanout of the lane-wide registers counted through buffers, inverters and the decodes that serve every
  lane: met on the final layout (worst 22 loads). The check takes a register bus of at most 8 bits as a
  select and a gate fed by a bus wider than 64 bits as a lane gate, cut-offs chosen for 32 lanes; at 16
  lanes the 16-bit bank select counts as data, so the check is weaker there.
- The accuracy that the specification states for the value sums is a bound against V (2^-7.8 at the limit
  of 2^17 tokens), not against each output; the model's worst case found so far, tokens of value scales
  2^-22 below the first, lands within 2^-9.7 of V and 0.60 BF16 units of the exact output at 2^17 tokens
  (`tests/model/test_accuracy.py`).
- The threshold-voltage stage's timer figures drift during its swaps while its paths do not
  (`runs/r21_threshold_voltage.rst`); the stage reports its paths' figures.
- One mutant survives both testbenches: the query memory's chip enable stuck at 1 (`rtl/sram_256x32.v`),
  equivalent at the ports. The mutant with `~rst_n` inverted in the enable of `u_value.u_gate_lane2`
  changes only `m_axis_out_tdata` while `m_axis_out_tvalid` is low and is caught by the second testbench
  alone, which does not count at a release, so there the control figure stays 19 of 20
  (`runs/m01_surviving_mutants.rst`).
- The cell count (143,407 at synthesis of 6fb6804; 141,260 at 1134580) is well above the planned
  52,000 and below the sign-off ceiling of 156,000. The value lanes, the normalizer and the weight folder hold
  most of the cells and none of them scales with `LANES`; sixteen lanes would break both throughput limits,
  so `LANES` stays 32.

## Targets and results

Figures marked (est.) rest on the fakeram abstracts, which have typical timing only.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| cycles per 4-bit group | at most 148 | 148.00 (sign-off bench figure) | b4c4fd8 (RTL of 1134580), CI c44 |
| cycles per 2-bit group | at most 128 | 127.67 (sign-off bench figure) | b4c4fd8 (RTL of 1134580), CI c44 |
| outputs and log-sum-exp | the attention within BF16 rounding and the score quantization | bench run `test=accuracy`: 8,192 and 32,768 tokens of score 0.75 give 0x3F80 on every output and a log-sum-exp of 13.748199 and 15.748199 (exact 13.75 and 15.75); the token of weight 2^-32 and scale 2^24 at positions 0, 5 and 15 gives 0x3F80; 276 `STATUS` reads, one in every core period of the 24 cycles before the end of each burst, never show busy 0 with a result uncounted; model: 32,768 equal tokens give 0x3F80 on every output and a log-sum-exp 1.8e-3 below 0.75 + log2 N; at 2^17 tokens of value scales 2^-22 below the first, every sum within 2^-9.7 of V and L within 2^-16.3 (0.60 BF16 units of output error) | b78c751 (bench), 1134580 RTL, model tests in CI |
| bench line / branch coverage | 90% | 99.9% / 99.7% (not reached: a running-sum guard count of 28 or more, a negative zero-term shift, which needs a token of p = 0, and two lines of the register port) | b4c4fd8 (RTL of 1134580), CI c44 |
| mutants caught (all / control) | 85% / 70% | 29 of 30 / 20 of 20 with both testbenches; 29 of 30 / 19 of 20 by the design's bench alone, which binds at a release (survivors as listed under Open) | 89c90e1 (RTL of 1134580), CI c46 |
| cells at synthesis | about 52,000 (sign-off ceiling 156,000) | 141,260 | 1134580, r30 |
| utilization at floorplan | 56% | 55.78% (core 256.608 x 171.180 um, die 260.928 x 175.500 um) | 1134580, r30 |
| score latency | 12 cycles | 12 register stages (synthesized netlist; again on the final database) | 1134580, r30 and r31 |
| fanout of lane-wide registers | at most 24, counted through buffers, inverters and decodes | worst 22 on 2,692 registers and clones (final database) | 1134580 RTL, r31 |
| core clock, placed | 909 ps at SS | after placement repair -36.2 ps at `s_axis_kv_tready` (1 endpoint); after the tree's repair -21.0 ps (TNS -0.17 ns), hold met at its 10 ps margin with 2,543 hold buffers (est.) | 1134580, r30 |
| core clock on the routed layout | 909 ps at SS, hold at every corner | setup -22.1 ps at SS in the functional mode (26 of 37,318 endpoints, -0.226 ns), +128.8 ps at TT, +171.9 ps at FF, shift mode met; hold met at every corner in both modes (+6.0 ps at FF); output budget met (+42.9 ps at `s_axis_kv_tready`) (est.: fakeram views typical only) | 1134580 RTL, r31 |
| clocks, electrical | sign-off limits | port skew 31.4 ps at SS against 45.45 ps, met at every corner; clock slew met; data slew over 0.32 ns on 8, 4 and 4 pins at SS, TT and FF in each mode (worst 0.374 ns); no pin over its capacitance limit | 1134580 RTL, r31 |
| stage balance at SS | 0 to 136 ps each stage | every stage within +1.7 to +58.2 ps (propagated clock, sign-off parasitics) | 1134580 RTL, r31 |
| SLVT share | at most 28% | 19.04% (final database) | 1134580 RTL, r31 |
| clock gates | every unit | 8 of 8 units, 114 gates (final database) | 1134580 RTL, r31 |
| static IR drop | within 3% per rail | VDD 1.93% at `u_zero_mem.u_macro`, VSS 1.34% at `u_scale_mem.u_macro` (sign-off, est.) | 1134580 RTL, r31 |
| global and detailed routing, GDS | no overflow, clean | no overflow; no router violation after the round's detailed route (4 h 04 min, 1,094,401 um); sign-off routing, lvs and drc clean | 1134580 RTL, r31 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed (open: slack, electrical, every miss under a pending row; record not applicable in the recording run) | 1134580 RTL, r31 |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement in `build/flow-ci`, the placed checks, `signoff run --early` and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make gds` | the flow up to each stage, in `build/flow`; a stage reruns when the content of its inputs changes |
| `make route` | detailed routing, then `ECO_ROUNDS` (default 1) rounds of the routed-database stage (`flow/eco.tcl`) and, with `ECO_VT=1` (default), the threshold-voltage stage (`flow/eco_vt.tcl`) and, with `ECO_SKEW=1` (default, needs `ECO_VT=1`), the clock-skew stage (`flow/eco_skew.tcl`); round N writes `5_4_eco_N.odb` from round N-1's database, so raising `ECO_ROUNDS` runs only the new rounds; each round extracts its input with `signoff run --only parasitics`, times it on those files, buffers long or slow clock wires and balances the port registers' clocks (`flow/clock_eco.tcl`, the ungated tree's in the first round only), rebuilds a deep scan-enable tree (`flow/scan_enable_eco.tcl`), repairs slew, setup and hold, and routes every signal net afresh along the updated global routes; round 1 reads back the global-route stage's routes, a later round the guides of the previous one (later rounds last ran at commit c2ab536, run r29) |
| `make views` | GDS, scan netlist, SPEF, LEF, Liberty at SS and FF, and resolved SDC of both modes, in `build/handoff` |
| `make timing-placed` | placed timing at SS and the stage-balance report |
| `make checks-placed` | scan shift through every chain, fanout, SLVT share, score latency, reset simulation, clock gates per unit |
| `make picture` | the routed GDS drawn into `build/layout.png` |
| `PICTURE_DB=DB PICTURE_BOXES=F openroad -exit scripts/layout_dump.tcl`, then `PICTURE_BOXES=F PICTURE_PNG=P $PYTHON_EXE scripts/layout_picture.py` | by hand, outside make and CI: a placed database drawn with its registers coloured by unit; ran at 1ff8047 on run r33's `3_place.odb` |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` from the reference model |
| `make signoff` | the whole flow from synthesis to GDS and the views, `signoff run` on every check, then the project's checks on the final layout; it stops before sign-off when the layout cannot be built, and started again it resumes at the first stage whose inputs changed or that did not finish. On the present machine at 12 threads: 3 minutes for synthesis, 2 for the floorplan, 12 for placement, 12 for the tree, 9 for global routing and 2 h 00 to 2 h 25 min for detailed routing (peak 47.8 GB, so 48 GB of memory needs swap) (runs r33 and r34); at 14 threads, 2 h 00 min for the round (20 minutes for extraction and repair, 1 h 35 min for detailed routing) (run r34). The rest has not run to its end on this machine; on earlier machines the threshold-voltage stage took 20 minutes, the clock-skew stage 30 to 40, the final stage, GDS and views 15, sign-off 30 and the project's checks 10 (runs r23 and r32), so the whole target takes about 6.5 hours here (estimate) |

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
| `runs/` | run table (`runs/README.rst`) and a record of each run that decided something |
