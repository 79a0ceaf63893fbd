Run r24: the scan-enable tree and the ungated port registers, on run r23's routed database
==========================================================================================

Run r24 is `make signoff NUM_CORES=12 ECO_ROUNDS=1` in run r23's work area, checked out at commit
f36fd49 on 2026-12-27. The stages up to the routed database (`5_4_eco_0.odb`, made by the flow of commit
f69c9ee) were up to date by content and did not run again; the routed-database stage's inputs had
changed, so its first round, the threshold-voltage stage, fill, GDS, the views, `signoff run` and the
project's checks ran. It carries two changes to that stage, each from a figure of run r23:

* The clock step balances the port registers that the port's ungated tree clocks (commit f7c8b5e). In
  run r23 they lay at 569.4 to 622.6 ps on the round's estimate against a mean of 558.3 ps, and sign-off
  read port skew 71.0 ps on 4 of 683 port registers.
* The scan-enable net is driven through two levels of clustered buffers (commit f36fd49,
  `flow/scan_enable_eco.tcl`). In run r23 the net reached its 17,496 pins through a trunk of three
  buffers and 323 buffers below it, 26 deep, each driving its neighbourhood and the next buffer; the
  shift mode missed setup at SS by 99.2 ps on 67 scan-enable pins. The flow's constraints leave setup
  from `scan_en` untimed, so no stage repaired it.

The round
---------

The round's input was run r23's, so its timing before repair was the same (setup -263.1 ps, hold
-57.1 ps, 499 pins over the slew limit on sign-off's parasitics). Its clock step buffered the same nine
long clock wires and then took one 24.3 ps buffer out ahead of the ungated register tree's root
(`clkbuf_regs_0_clk`), with the nine port registers there at 11.1 to 64.3 ps from the mean. The new step
found the scan-enable tree as above, kept the 323 buffers as leaves, moved the nine loads of the trunk's
own net to their nearest leaves, and drove the leaves from 21 middle and 4 upper buffers
(`BUFx16f_ASAP7_75t_R`) over clusters of them; the earliest arrival at a leaf's output went from 358.7
to 543.5 ps. Repair then inserted 79 buffers for slew, 107 for setup and 312 for hold (run r23: 342) and met setup on
its own estimates (+0.014 ps; run r23: +0.055 ps),
changing 2,433 cells and 4,729 nets, and every signal net was routed afresh. Detailed routing converged
to no violation in 1 h 58 min (40,539 violations after the first iteration, 146 after the fourth;
run r23's round: 1 h 47 min), with up to 7 GB of the machine's swap in use.

The threshold-voltage stage
---------------------------

+----------------------------------------------+-----------------------+----------------------+
| on sign-off SPEF, the stage's own timing     | run r23               | run r24              |
+==============================================+=======================+======================+
| worst setup path after the round (SS)        | -81.16 ps             | -123.32 ps           |
+----------------------------------------------+-----------------------+----------------------+
| worst hold path after the round              | +3.62 ps              | -6.01 ps             |
+----------------------------------------------+-----------------------+----------------------+
| worst setup path after the stage             | -56.30 ps             | -99.41 ps            |
+----------------------------------------------+-----------------------+----------------------+
| swaps for setup / hold / slew                | 1,570 / 0 / 20        | 1,845 / 2 / 19       |
+----------------------------------------------+-----------------------+----------------------+
| SLVT share                                   | 20.41%                | 20.45%               |
+----------------------------------------------+-----------------------+----------------------+

The round's worst path (read outside the flow on the round's database and the stage's SS parasitics)
runs from `u_sequencer.key_lane_index[0]_reg` along the key-lane select's broadcast, a chain of eleven
slew buffers and a 53-load net whose clone `clone5566` is reached through 190 ps of wire, into
`u_score.score_s0_weight[188]_reg` (-123.3 ps). Run r23's worst path, in the value lanes, was another.
Neither new buffer nor the removed clock buffer lies on that path or on its clocks (both registers hang
on gated subtrees below `clkbuf_leaf_14_clk`); the round's repair and routing, from the same input with
these few changes, ended 42 ps worse on the worst functional path than in run r23. How much of that is
the router's own variation between two nearly equal inputs has not been measured. The stage ran eight
passes and ended at -99.41 ps.

Sign-off
--------

`signoff run` after fill, GDS and the views (`runs/r24_signoff.txt`; the pending rows in force were run
r23's, whose names the rows of run r24 keep): SIGNOFF OPEN with 26 checks passed and slack, clocks and
electrical open, every miss under a pending row. Against run r23:

+------------------------------------+---------------------------------------+---------------------------------------+
| item                               | run r23                               | run r24                               |
+====================================+=======================================+=======================================+
| setup, functional mode, SS         | -56.3 ps, 107 endpoints, -2.02 ns     | -99.4 ps, 145 endpoints, -4.67 ns     |
+------------------------------------+---------------------------------------+---------------------------------------+
| setup, shift mode, SS              | -99.2 ps, 67 endpoints, -5.50 ns      | met, +1.95 ns (`scan_en`)             |
+------------------------------------+---------------------------------------+---------------------------------------+
| setup in all, SS                   | -7.52 ns over 174 endpoints           | -4.67 ns over 145 endpoints           |
+------------------------------------+---------------------------------------+---------------------------------------+
| output budget, SS                  | -13.6 ps (`m_axis_out_tvalid`)        | -2.3 ps (`s_axis_kv_tready`)          |
+------------------------------------+---------------------------------------+---------------------------------------+
| hold, FF                           | -0.9 ps, 1 (shift mode: -1.9 ps, 5)   | -8.5 ps, 2 in each mode               |
+------------------------------------+---------------------------------------+---------------------------------------+
| data slew over 0.32 ns, SS         | 25 pins                               | 33 pins                               |
+------------------------------------+---------------------------------------+---------------------------------------+
| port skew, SS                      | 71.0 ps, 4 of 683 (over at TT and FF) | 50.3 ps, 4 of 683 (TT and FF met)     |
+------------------------------------+---------------------------------------+---------------------------------------+
| static drop VDD / VSS (est.)       | 1.93% / 1.34%                         | 1.93% / 1.34%                         |
+------------------------------------+---------------------------------------+---------------------------------------+
| routing, lvs, drc, clock slew      | met                                   | met                                   |
+------------------------------------+---------------------------------------+---------------------------------------+

The shift mode's scan-enable paths now pass with 1.95 ns to spare at SS, and the worst hold path from
`scan_en` is no longer among the misses. The port registers of the ungated tree now lie within the limit
at TT and FF; at SS the latest port register, `u_normalizer.out_user_reg`, is a gated one (the output
stream's gate), 4.9 ps beyond the limit. The output budget's miss moved from the result port's valid to
the cache port's ready, both launched by the core reset synchronizer in the ungated tree, and is 2.3 ps.
The worse functional setup and hold come from the round's repair and routing (above). The worst hold
path (read outside the flow on the final database and sign-off's FF parasitics) runs from
`m_axis_out_tready` through two hold buffers into `u_normalizer.skid_valid_reg`, which hangs on the
ungated tree behind a 57 ps clock wire; the clock step's removed buffer makes that capture clock earlier,
which helps hold, so the miss lies in the data path that repair left.

Run r24 becomes the current layout: every failing figure of run r23 but functional setup, hold and
slew is better, the sum of the setup misses is smaller (-4.67 against -7.52 ns), and its database is the
one that the committed flow leaves in the work area for a further round. Run r23's final database,
GDS, netlist and SPEF are kept outside the repository.

Project checks
--------------

`make checks-final` within `make signoff` (`runs/r24_checks.txt`).

The second round (run r25)
--------------------------

`make signoff NUM_CORES=12` in the same work area at commit c3cff44 (the Makefile's default of two rounds)
extracted run r24's round-1 database and began the second round from the guides it keeps. The clock step
found no long clock wire and took one more buffer of 24.7 ps out ahead of `clkbuf_regs_0_clk` (the nine
ungated port registers at -11.5 to +50.1 ps from the mean); the first repair after it then stopped with
EST-0104 (inconsistent parasitics state). The same database, parasitics and flow, with that removal left
out, passed the repair in a probe outside the flow; the first round had passed it with the same
removal in run r24. Commit a82d017 confines the removal to the first round. The
command line's `make signoff` went on to sign the unchanged final database again, and was stopped.

The second round again (run r26)
--------------------------------

The work area was brought to commit a82d017. The change leaves the first round's behaviour as it was (the
first round reads global-route segments, and the removal is kept to that case), so the first round's
database was marked current after the stamp of the stage changed, and the second round was started by
hand with the Makefile's own command for it, on the extraction of run r24's round-1 database that run r25
had made. The clock step left the ungated tree alone; repair met setup on its estimates (-0.001 ps) after
487 violating endpoints and hold at its 10 ps margin with 46 hold buffers, changing 475 cells and 1,104
nets; detailed routing converged to no violation in 1 h 51 min and wrote `5_4_eco_2.odb`.

What was not run
----------------

The threshold-voltage stage, GDS, views and sign-off on run r26's second round ran in the next session
(`runs/r26_second_round.rst`). `make signoff` from an empty work area with the flow of commit f36fd49 or
later has not run.
