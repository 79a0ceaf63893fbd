Run r23: routability-driven placement, hard channels and the memory grid's halo, from synthesis
===============================================================================================

Run r23 is `make signoff NUM_CORES=12` in a clone of commit b2770e5 (the files that the stages read are
those of commit f69c9ee; the routed-database stage's clock step of f69c9ee was in place before that stage
began), started on 2026-12-26 with an empty work area: the first run of the committed
flow from synthesis since run r8. It carries three changes against the flow that made runs r17 to r21,
each from a measurement on run r21:

* Global placement runs in the placer's routability mode (`GPL_ROUTABILITY_DRIVEN = 1`). On run r21's final
  database 344 signal nets carried more than 50 um of wire beyond 1.3 times their pins' half perimeter
  (35 mm of excess in all), clustered round the north-edge memories and west of the centre; 132 of the 136
  nets behind sign-off's slew misses at SS are among them, and so is the net that costs run r21's worst
  setup path 214 ps (`net3011`, 243 um of wire over a half perimeter of 78 um, beside the zero memory).
  Global routing of run r21 had needed 46 extra rip-up iterations to clear overflow.
* The memory grid's halo is 1.8 um instead of 2.0 um (`flow/pdn.tcl`). The supply grid of run r21's final
  database, built again with 1.8 um and nothing else changed, gave 2.23% static drop on VDD in sign-off's
  ir check, against 3.14% with 2.0 um (the same check on the same database rebuilt with 2.0 um gave
  3.1371% and 3.0796%, sign-off's own figures for run r21, so the rebuild itself changes nothing).
* The channels in front of the code memories are hard placement blockages with their rows cut
  (`flow/floorplan.tcl`): run r21's worst VSS drop (3.08%) sat at a repair buffer inside a channel, whose
  rails have no supply stacks, and 340 cells stood in the channels of its final database (the floorplan
  check now counts them on the final layout and fails on that database). The first attempt, with hard
  blockages and the rows kept, stopped in detailed placement (DPL-0033 on 805 taps and end caps inside the
  blockages).

Placement and tree
------------------

Synthesis gave the netlist of the earlier runs, bit for bit. Global placement took 3 min 54 s, with four routability
iterations (overflowed tiles from 1,073 to 800 by the fourth). Timing repair after placement met setup on
placement estimates (+0.115 ps) after 2,857 violating endpoints at -746 ps. The tree and its repair (with
the constraints read again) met setup on estimates (+0.035 ps) and hold at its 10 ps margin with 1,334 hold
buffers.

Global routing
--------------

+----------------------------------------------+-----------------+----------------+
|                                              | run r21 (r17's) | run r23        |
+==============================================+=================+================+
| extra rip-up iterations to clear overflow    | 46              | 11             |
+----------------------------------------------+-----------------+----------------+
| global routing time (route only)             | 16 min 7 s      | 2 min 49 s     |
+----------------------------------------------+-----------------+----------------+
| total wire length of the global routes       | 1,430,815 um    | 1,392,612 um   |
+----------------------------------------------+-----------------+----------------+
| nets whose guides' bounding box exceeds the  | 233             | 5              |
| pins' half perimeter by more than 50 um      |                 |                |
+----------------------------------------------+-----------------+----------------+
| the same, by more than 20 um                 | 657             | 290            |
+----------------------------------------------+-----------------+----------------+
| final overflow                               | 0               | 0              |
+----------------------------------------------+-----------------+----------------+

The guide measure was taken with a short OpenROAD Python script outside the flow on both `5_1_grt.odb`
databases (signal nets; guides' bounding box against the pins' bounding box). Run r21's global routes are
those of run r17, whose placement and tree runs r19 to r21 kept.

Detailed routing
----------------

Detailed routing converged to no violation of the router's own in 1 h 35 min (40,062 violations after the
first iteration, 5,335 after the second, 151 after the fourth; peak memory 47.7 GB at 12 threads).

The routed-database stage, first round
--------------------------------------

The round (commit f69c9ee's `flow/eco.tcl` and `flow/clock_eco.tcl`) timed the routed database on the
parasitics that `signoff run --only parasitics` extracted from it:

+----------------------------------------------+-----------------+----------------+
| routed database before repair, sign-off SPEF | run r17         | run r23        |
+==============================================+=================+================+
| worst setup slack (SS)                       | -573.9 ps       | -263.1 ps      |
+----------------------------------------------+-----------------+----------------+
| worst hold slack                             | -288.6 ps       | -57.1 ps       |
+----------------------------------------------+-----------------+----------------+
| pins over the slew limit                     | -               | 499            |
+----------------------------------------------+-----------------+----------------+

Its clock step buffered nine long clock wires, among them a leaf of the ungated register tree
(`clknet_3_5__leaf_clk_regs`: 66.4 ps of wire, 203 ps of slew). The gated port-register groups then lay
within 12 ps of the mean arrival of all 17,310 registers of `clk` (558.3 ps), and no balance buffer was
moved. The nine port registers clocked straight from the port's tree, which the step does not balance,
lay at 569.4 to 622.6 ps, up to 64 ps late against a port-skew limit of 45.45 ps; the latest,
`u_core_reset.u_sync.sync_stage2_reg`, sits behind a 122 ps leaf of that tree on the sign-off SPEF, and
twelve balance and delay buffers stand ahead of the tree's root. Repair then met setup on its estimates
(+0.055 ps) and hold at its 10 ps margin with 342 hold buffers, changing 2,194 cells and 4,817 nets, and
every signal net was routed afresh.

Detailed routing of the round converged to no violation in 1 h 47 min (40,831 violations after the
first iteration, 125 after the fourth).

The threshold-voltage stage
---------------------------

The round wrote `5_4_eco_1.odb` at 00:35. The command line's `make signoff` would have gone on with a
second round (the Makefile's default `ECO_ROUNDS = 2`); to reach sign-off within the session, it was
stopped as the second round's extraction began and started again as `make signoff NUM_CORES=12
ECO_ROUNDS=1`, which found every stage up to the first round up to date. The threshold-voltage stage
(commit 6f42327's `flow/eco_vt.tcl`, run from the Makefile this time, extracting its input itself) read
on sign-off's parasitics of the first round's database, and swapped in eight passes:

+----------------------------------------------+-----------------------------+----------------------+
| on sign-off SPEF, the stage's own timing     | after run r23's first round | after the stage      |
+==============================================+=============================+======================+
| worst setup path (SS)                        | -81.16 ps                   | -56.30 ps            |
+----------------------------------------------+-----------------------------+----------------------+
| worst hold path                              | +3.62 ps                    | +3.62 ps             |
+----------------------------------------------+-----------------------------+----------------------+
| slew violations (the timer's count)          | 36                          | 31                   |
+----------------------------------------------+-----------------------------+----------------------+

It swapped 1,570 cells for setup, none for hold and 20 for slew, to an SLVT share of 20.41%. For
comparison, run r19's first round (the same stage on run r17's routed database) read -166.0 ps of setup
and -28.0 ps of hold in sign-off.

Sign-off
--------

`signoff run` after fill, GDS and the views (`runs/r23_signoff.txt`; the pending rows in force were run
r21's): SIGNOFF FAIL with 25 checks passed. Against run r21:

+------------------------------------+------------------------------------+---------------------------------------+
| item                               | run r21                            | run r23                               |
+====================================+====================================+=======================================+
| setup, functional mode, SS         | -114.9 ps, 90 endpoints, -2.64 ns  | -56.3 ps, 107 endpoints, -2.02 ns     |
+------------------------------------+------------------------------------+---------------------------------------+
| setup, shift mode, SS              | met                                | -99.2 ps, 67 endpoints, -5.50 ns      |
+------------------------------------+------------------------------------+---------------------------------------+
| output budget, SS                  | -8.2 ps (`s_axis_kv_tready`)       | -13.6 ps (`m_axis_out_tvalid`)        |
+------------------------------------+------------------------------------+---------------------------------------+
| hold, FF                           | -2.9 ps, 11 endpoints              | -0.9 ps, 1 (shift mode: -1.9 ps, 5)   |
+------------------------------------+------------------------------------+---------------------------------------+
| data slew over 0.32 ns, SS         | 393 pins                           | 25 pins                               |
+------------------------------------+------------------------------------+---------------------------------------+
| port skew, SS                      | 80.1 ps, 15 of 682 registers       | 71.0 ps, 4 of 683 registers           |
+------------------------------------+------------------------------------+---------------------------------------+
| static drop VDD / VSS (est.)       | 3.14% / 3.08%                      | 1.93% / 1.34%                         |
+------------------------------------+------------------------------------+---------------------------------------+
| routing, lvs, drc, clock slew      | met                                | met                                   |
+------------------------------------+------------------------------------+---------------------------------------+
| signal wire length                 | 1,124,400 um                       | 1,101,600 um                          |
+------------------------------------+------------------------------------+---------------------------------------+
| power (est.)                       | 85.36 mW                           | 84.75 mW                              |
+------------------------------------+------------------------------------+---------------------------------------+

The ir check failed only on run r21's two pending rows, whose misses run r23 no longer has (the rows are
removed). The shift-mode miss is the scan-enable net: from `scan_en` it passes 29 buffers in series (two
hold buffers, the input buffer and 26 slew and wire buffers of 39 to 67 loads each) to the scan-enable
pins, against the shift mode's budget of 3 ns after the port's 2 ns input delay. The flow's own
constraints (`constraints/flow.sdc`) make setup from `scan_en` a false path, so no stage before sign-off
timed it; in run r21 the same kind of net met the budget. The port-skew miss is
`u_normalizer.out_user_reg`, one of the nine port registers clocked straight from the port's tree, which
the routed-database stage's clock step does not balance (its estimate: 569.4 to 622.6 ps against a mean
of 558.3 ps).

Every project check passes on the final layout (`runs/r23_checks.txt`), stage balance with the
propagated clock at +0.4 to +109.7 ps and no cell in the channels among them. SLVT share 20.41%.

While sign-off ran, `make picture` was started in the work area without `ECO_ROUNDS=1`, so that make
began the default second round: it extracted the first round's database (`build/signoff/eco_2`) and had
started the round's script, which rewrote only the round's intermediate `5_4_eco_placed.odb`, when it
was stopped. No input of the final database or of sign-off changed; the picture was then drawn with
`scripts/gds_picture.py` directly.
