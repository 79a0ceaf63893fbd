Run r20: a second round of the routed-database stage from the first round's guides
====================================================================================

Run r20 is `make signoff ECO_ROUNDS=2 NUM_CORES=12` on a clone of commit ecf0314 (RTL frozen at 6fb6804)
in its own work area, on 2026-12-26. Its first round is run r19's: the work area began with a copy of run
r19's, every stage up to `5_4_eco_1.odb` kept (their stamps equal the committed files' but the stage's,
whose change in this run's commits concerns later rounds and the clock step), so that `make` ran round 2
and everything after it. Round 2 is the first later round that starts from the global routes of the
round before it.

Global routes of a later round
------------------------------

Run r18's later round had routed its input globally afresh, which detoured nets that the global-route
stage had routed directly. From commit 88342c1 a later round reads the guides that its input database
keeps from the previous round's incremental global route. The first attempt (commit 88342c1, from 13:21)
wrote those guides to a file and read it back with `read_guides`; its repair went as below, and the
incremental route then stopped with::

    [ERROR GRT-0265] Segment 12 of net net1487 is not a horizontal/vertical line or via.

A guide file has no via layer, and a one-gcell box becomes a segment of no length, which the router's
connectivity check refuses on the first changed net that has one. Commit ecf0314 loads the guides from the
database instead (`grt::have_routes`, which keeps each guide's via layer), after every signal net loses
its wires so that the router counts their usage. A probe on run r19's round-1 database first reconnected
4,994 nets and rerouted them incrementally: every net kept a guide, and 32 untouched nets had guides
that differed. The run was started again at 13:48 with ecf0314, from round 2.

The clock step no longer hangs late port registers' clock buffers higher (commit 88342c1): in run r19 it
had moved 31 buffers onto a few nets, the root buffer of the output stream's gated clock went from 2
loads to 28, and the register that it was meant to clock 39 ps earlier came 4.9 ps earlier.

Round 2
-------

On sign-off's parasitics of run r19's layout the stage read -165.96 ps of setup, -23.14 ps of hold, -16.62
ns in all and 449 slew misses, run r19's figures. Stage recovery swapped no cell. The clock step buffered
one net (`clkwire_0`, 2 loads on the output stream's root clock net), kept the output stream gate's
balance buffers (its enable had 11.0 ps of setup slack), and added no delay buffer. Slew repair inserted 6
buffers on 181 nets. Setup repair reached +0.09 ps with 51 buffers inserted, 2 removed, 100 cells resized (62 by threshold
voltage), pins swapped on 25 and 3 clones; hold repair met its 10 ps margin with 720 buffers (375
endpoints). These are estimates on the nets that the stage changed. 1,776 cells changed (3,479 nets), and
all 152,947 signal nets were routed afresh: 41,661 violations after the first iteration, 6,032 after the
second (memory full, up to 12 GB in swap), none at the end, at about 15:45.

Sign-off
--------

`signoff run` after the final stage, GDS and views (`runs/r20_signoff.txt`):

+-----------------------------+------------------------------------+------------------------------------+
| figure (sign-off)           | run r19                            | run r20                            |
+=============================+====================================+====================================+
| setup at SS                 | -166.0 ps, 508 endpoints,          | -163.5 ps, 390 endpoints,          |
|                             | -16.61 ns                          | -11.73 ns (from                    |
|                             |                                    | `u_folder.m2_sign_fraction[22]_reg`|
|                             |                                    | to `u_folder.e3_max_zero[6]_reg`)  |
+-----------------------------+------------------------------------+------------------------------------+
| output budget at SS         | -14.7 ps                           | -8.2 ps (`s_axis_kv_tready`)       |
+-----------------------------+------------------------------------+------------------------------------+
| hold                        | -28.0 ps at FF (251 endpoints),    | -5.2 ps at FF (11 endpoints), the  |
|                             | -22.5 ps at TT, -13.8 ps at SS     | worst from `s_axis_kv_tdata[95]`;  |
|                             |                                    | TT and SS met                      |
+-----------------------------+------------------------------------+------------------------------------+
| data slew at SS             | 443 pins                           | 420 pins (worst 0.888 ns at        |
|                             |                                    | `wire1900/A`)                      |
+-----------------------------+------------------------------------+------------------------------------+
| port skew at SS             | 79.4 ps, 3 of 682 registers        | 80.1 ps, 15 of 682 registers (the  |
|                             |                                    | worst `u_unpacker.out_user[3]_reg`)|
+-----------------------------+------------------------------------+------------------------------------+
| VDD drop (est.)             | within 3%                          | 3.14% (21.9 mV at `hold6417`,      |
|                             |                                    | (2.403, 51.03) um)                 |
+-----------------------------+------------------------------------+------------------------------------+
| clock slew, routing         | met, no marker                     | met, no marker                     |
+-----------------------------+------------------------------------+------------------------------------+

The verdict was SIGNOFF FAIL with 24 checks passed (run r19: 23); ir failed on the VDD drop, and record on
the hold figure of `runs/signoff.csv`, which run r20 betters beyond its tolerance; slack, clocks and
electrical stayed open on run r19's rows. The worst setup path loses 217 ps into a NAND2 on a 46.5 fF net
driven by `wire3012`: the second round's repair again met setup on its estimates and sign-off did not
bear it out. `hold6417` stood at the same place in run r17 (3.08%); the first VDD rail above the
south-west key memory's halo has no via to the M5 straps there.

The project's checks (`runs/r20_checks.txt`) pass but for stage 6 of the score pipeline (-13.3 ps with
the propagated clock; stages 1 and 12, which missed in run r19, now read 2.4 ps and 2.6 ps): scan shift
through all eight chains, fanout (worst 23), SLVT 19.92%, score latency, reset simulation, clock gates
and floorplan.

Run r20 is better than run r19 in setup, output budget, hold, slew and stage balance, and worse in port
skew and the VDD drop; it became the current layout.
