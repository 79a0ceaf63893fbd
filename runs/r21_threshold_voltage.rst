Run r21: the threshold-voltage stage on run r20's routed database
==================================================================

Run r21 takes run r20's routed database (`5_4_eco_2.odb`, the second round of the routed-database stage)
through the threshold-voltage stage (`flow/eco_vt.tcl` of commit 91e39e9), which swaps cells among the R,
L and SL flavours of one layout and routes nothing, and then through `make signoff ECO_ROUNDS=2 ECO_VT=1
NUM_CORES=12`, on 2026-12-26. The work area is a clone of 91e39e9 with run r20's stages up to
`5_4_eco_2.odb` copied (stamps equal to the committed files').

How it was run
--------------

The stage was started by hand (the ORFS `run` target with `RUN_SCRIPT=flow/eco_vt.tcl`, 12 threads, the
default limit of 45 minutes) on the SPEF files that run r20's sign-off had extracted from run r20's final
layout, whose wires are those of `5_4_eco_2.odb`; `make signoff ECO_ROUNDS=2 ECO_VT=1` then found its
output up to date and went on from `5_route.odb`. Run from the Makefile, the stage extracts its input
itself with `signoff run --only parasitics`; that way was not run.

The stage kept the 4,989 cells that a clock reaches as a clock, registers, memories, clock gates and the
XOR2, XNOR2 and HAxp5 cells as they are, and in four passes swapped 978 cells for setup, 3 for hold and 185
for slew, to an SLVT share of 20.19%. Its own timer read -163.49 ps of setup before (run r20's sign-off
figure) and -714.86 ps after the last pass, a figure that does not stand: the timer's worst_slack drifts
during such swaps while its paths do not (a probe on run r19's database after one pass: worst_slack -855.0
ps, the worst path -120.08 ps, a fresh timing of the written database -120.08 ps), and the stage now
reports its paths' figures.

Sign-off
--------

`signoff run` after the final stage, GDS and views (`runs/r21_signoff.txt`), against run r20:

+-----------------------------+------------------------------------+------------------------------------+
| figure (sign-off)           | run r20                            | run r21                            |
+=============================+====================================+====================================+
| setup at SS                 | -163.5 ps, 390 endpoints,          | -114.9 ps, 90 endpoints, -2.64 ns  |
|                             | -11.73 ns                          | (the same worst path)              |
+-----------------------------+------------------------------------+------------------------------------+
| output budget at SS         | -8.2 ps                            | -8.2 ps                            |
+-----------------------------+------------------------------------+------------------------------------+
| hold at FF                  | -5.2 ps, 11 endpoints              | -2.9 ps, 11 endpoints; TT and SS   |
|                             |                                    | met                                |
+-----------------------------+------------------------------------+------------------------------------+
| data slew at SS             | 420 pins                           | 393 pins                           |
+-----------------------------+------------------------------------+------------------------------------+
| port skew at SS             | 80.1 ps, 15 of 682 registers       | the same                           |
+-----------------------------+------------------------------------+------------------------------------+
| VDD drop (est.)             | 3.14% at `hold6417`                | 3.14% at `hold6417`                |
+-----------------------------+------------------------------------+------------------------------------+
| VSS drop (est.)             | 2.91% at `load_slew2019`           | 3.08% at `load_slew2019`, a buffer |
|                             |                                    | that the stage did not swap        |
+-----------------------------+------------------------------------+------------------------------------+
| power (sign-off)            | 85.262 mW                          | 85.355 mW                          |
+-----------------------------+------------------------------------+------------------------------------+

The verdict was SIGNOFF FAIL with 24 checks passed; ir failed on both rails, record on run r19's slack
figures in `runs/signoff.csv`; slack, clocks and electrical stayed open; routing, lvs and drc passed.

The project's checks (`runs/r21_checks.txt`) all pass, stage balance included: every score stage lies
between 2.4 and 119.4 ps of slack against the 136.3 ps ceiling (stage 6 at 5.7 ps; run r20: -13.3 ps).
SLVT share 20.19%, fanout 23, scan shift through all eight chains, score latency, reset simulation, clock
gates and floorplan pass.

Run r21 is better than run r20 in setup (TNS a quarter of run r20's), hold, slew and the score stages,
and worse in the VSS drop, which passes its limit by 0.08%; it became the current layout.
