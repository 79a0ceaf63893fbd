Run r17: the committed flow through `make signoff`
==================================================

Run r17 is the first run of `make signoff` with the committed flow past placement. It ran on a clean clone
of commit 8a557fb (flow as of 2ccc540, RTL frozen at 6fb6804) in its own work area, at 12 threads
(`make signoff NUM_CORES=12`), from 21:15 on 2026-12-25.

Start
-----

The work area began with run r10's stages up to placement (run r9's synthesis, floorplan, grid and
placement). Their stamps, the hashes of each stage's inputs, equal those of the committed files, and
`flow/config.mk` has not changed since run r9's flow (56d67ee), so `make` kept them. The stamp of the tree
stage differed, since `flow/clock_balance.tcl` had since given its procedures to `flow/clock_groups.tcl`,
and `make` built the tree and every later stage again. The new tree database is identical to run r10's
(SHA-1 d62799837f988d13ea54d2970a83c9e37de8079c for both `4_cts.odb`), so the split changed nothing.

Tree, global and detailed routing
---------------------------------

+---------------------------------+----------------------------------------------------------------------+
| stage                           | result                                                               |
+=================================+======================================================================+
| tree (9 min)                    | memories clocked at 503.6 to 521.5 ps against a 513.0 ps target, 83  |
|                                 | delay buffers ahead of them; after the tree's repair setup 0.00 ps,  |
|                                 | hold +1.38 ps (RSZ-0064: not all within the 10 ps margin), 287 hold  |
|                                 | buffers (estimates on placement parasitics)                          |
+---------------------------------+----------------------------------------------------------------------+
| global route (21 min)           | no overflow; M2 63.9%, M3 56.6%, M4 55.8% used; 1,430,815 um         |
+---------------------------------+----------------------------------------------------------------------+
| detailed route (1 h 31 min)     | 40,558 violations after the first iteration, 5,579, 4,323, 181, 18,  |
|                                 | 3, 3, then none after the eighth; peak 48.9 GB                       |
+---------------------------------+----------------------------------------------------------------------+

Routed-database stage, first round
----------------------------------

`signoff run --only parasitics -D layout=5_route` extracted the routed database in 7 minutes. On those
files the stage read, before repair::

    worst slack max -573.92
    worst slack min -288.56
    tns max -71088.23
    eco: max slew violations 1165, max capacitance violations 4

(run r9, with the memory clock chains inside the channels: -329.3 ps and -194.5 ps). No memory clock cell
stood in a channel. The stage buffered 24 groups of clock loads behind long wires, the worst::

    clock_eco: clkwire_14 drives 14 loads of clknet_3_7_0_u_folder.pipe_clk, worst wire 221.5 ps
    clock_eco: clkwire_0 drives 4 loads of clknet_3_0__leaf_clk_regs, worst wire 149.9 ps
    clock_eco: clkwire_10 drives 2 loads of clknet_2_1_0_u_score.clk_stage2, worst wire 139.2 ps

and delayed the clock gates of the unpacker's input skid registers and of the normalizer's outputs by one
buffer each (port registers: mean 558.4 ps; skid gate 522.5 to 590.8 ps, output gate 579.3 to 622.9 ps).
Slew repair inserted 132 buffers and resized 23 cells. Setup repair went from -422.0 ps (after the clock and slew
repair) to -171.2 ps, 20 endpoints left, the worst `u_folder.e3_max[6]_reg/D`; the resizer's rebuffering
failed again on several drivers (RSZ-0075, for example `u_folder.m2_sign_fraction[2]_reg/QN`), so it
resized 857 cells (668 by threshold voltage only), swapped pins on 185 and cloned 60. Hold repair met the
10 ps margin with 1,504 buffers. These are estimates on the nets that the stage changed. 4,804 cells changed,
and with their 19,140 same-row neighbours 22,898 nets lost their wires. Detailed routing left 40,838
violations after its first iteration (26 minutes) and 3,142 after its second (over 31 minutes, with the
machine's 47 GB in use and 5 GB more in swap), then stopped in the third::

    [ERROR DRT-1231] Pin u_score.score_s0_weight\[114\]_reg/D does not have access point
    eco: routing again (attempt 2) after 5 more nets lost their wires

The retry starts from the beginning, as in runs r13, r14 and r16, and would have taken as long again, with
the same risk. It was stopped at 01:20.

Routed-database stage, second attempt
-------------------------------------

From commit 114f599 the stage, once its incremental global route has given the changed nets new global
routes, takes the wires off every signal net and routes all of them afresh along the global routes that the
database keeps: run r17's database before routing holds global routes for all 153,701 signal nets, and the
first attempt's own detailed route of the same placement had converged to no violation. The stage stops if a
signal net has no global route; with the routes of one net cleared, it stopped as it should::

    Error: route_bad.tcl, 28 eco: 1 of 153701 signal nets have no global route to follow

`make signoff NUM_CORES=12` ran again from 01:23 and kept every stage before the routed-database stage. The
global routes of the global-route stage were read back (17 minutes), the extraction repeated, and the repair
repeated exactly: the same slack before repair, setup -171.163 ps at `u_folder.e3_max[6]_reg/D`, 1,504 hold
buffers, 4,804 changed cells (9,365 nets with changed pins). Detailed routing of all 153,701 signal nets
began at 02:09 and converged to no violation in eight iterations and 1 h 43 min (40,927, 5,848, 4,366, 163,
17, 6, 6, 0; peak 47.8 GB at 12 threads), as the detailed-route stage had on the placement before repair. The
stage wrote its database at 03:47, and the final stage, GDS, views, sign-off and the project's checks
followed.

Result
------

The final stage and the GDS took 5 minutes, the views 4, and `signoff run` 30 minutes
(`runs/r17_signoff.txt`). Its verdict was SIGNOFF FAIL with 23 checks passed: routing failed on one M3
corner-spacing marker (``_083373_`` and ``net5355`` at 164.763, 156.123 um) that its fresh run of the router's
checker found where the stage's own routing had ended with none; electrical failed because run r14's
capacitance row matched nothing (no pin is over its capacitance limit now); record failed because
``runs/signoff.csv`` held run r14's slack figures. Slack, clocks and ir were open on the pending rows.

+-------------------------------+-----------------------------+-----------------------------+
|                               | run r14                     | run r17                     |
+===============================+=============================+=============================+
| setup at SS                   | -191.7 ps, 288 endpoints    | -224.6 ps, 760 endpoints    |
+-------------------------------+-----------------------------+-----------------------------+
| output budget at SS           | -14.4 ps                    | -18.0 ps                    |
+-------------------------------+-----------------------------+-----------------------------+
| hold at SS / TT / FF          | -31.9 / -38.3 / -42.1 ps    | met / met / -7.7 ps         |
+-------------------------------+-----------------------------+-----------------------------+
| hold endpoints at FF          | 44                          | 13                          |
+-------------------------------+-----------------------------+-----------------------------+
| port skew at SS               | 87.6 ps, 101 registers      | 83.1 ps, 82 registers       |
+-------------------------------+-----------------------------+-----------------------------+
| clock slew at TT              | 87.9 ps, 15 pins            | 77.1 ps, 9 pins             |
+-------------------------------+-----------------------------+-----------------------------+
| pins over the slew limit, SS  | 264                         | 439                         |
+-------------------------------+-----------------------------+-----------------------------+
| pins over capacitance, SS     | 2                           | 0                           |
+-------------------------------+-----------------------------+-----------------------------+
| static drop VDD / VSS         | 3.12% / within 3%           | 3.08% / within 3%           |
+-------------------------------+-----------------------------+-----------------------------+
| sign-off routing check        | clean                       | 1 marker (M3 corner spacing)|
+-------------------------------+-----------------------------+-----------------------------+

The worst setup path runs from ``u_folder.m2_sign_fraction[6]_reg`` into ``u_folder.e3_max[6]_reg``, the path
at which the stage's repair had stopped (-171.2 ps estimated). The worst hold path at FF, from
``u_unpacker.w_data[119]_reg`` to ``u_unpacker.x1_max4[8]_reg/D``, is captured through
``clkbuf_3_0__f_clk_regs``, then ``clkwire_09586``, a buffer that the stage put on that net's long wire
(149.9 ps of wire before), then ``clkbuf_leaf_75_clk_regs``.

Right after it, ``signoff run --only slack --record`` on the same layout renewed the slack figures in
``runs/signoff.csv``. The pending rows were rewritten from this run; the routing row is new, the capacitance
row is gone. `signoff run --only electrical,slack,clocks,ir` on the same layout with the new rows read OPEN
for all four (SIGNOFF PARTIAL, open: ir, slack, clocks, electrical). The routing row
and the stage row have not been run against sign-off.

The project's checks (``runs/r17_checks.txt``) pass for scan shift through all eight chains, fanout (worst
23 loads), SLVT share (20.19%), score latency (12 stages), the reset simulation, clock gates in every unit and
the floorplan; stage balance fails, stage 3 having 159.8 ps of slack against the 136.3 ps ceiling. `make
signoff` exited with status 2, as it should with failed checks, after 3 h 10 min for its second invocation.

What this run decided: `make signoff` builds the block from the committed files to the project's checks;
run r17 becomes the current layout. Routing every signal net afresh after the stage's repair converges as the
first detailed route does, where routing only the changed nets had stopped with DRT-1231 in four runs. Against
run r14, hold nearly closes and setup is 33 ps worse; the setup misses are where the resizer's rebuffering
fails (RSZ-0075), and a second round of the stage on this layout's sign-off parasitics is the next step.
