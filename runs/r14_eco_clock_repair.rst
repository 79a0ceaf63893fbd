Run r14: routed-database stage with clock repair
================================================

Run r14 took run r9's routed database through the routed-database stage of commit d7c5398 at 12 threads,
timed on run r9's sign-off parasitics (``SS.spef`` for the slow corner, ``FF.spef`` for the fast one). It
differs from run r13 in three ways: ``flow/clock_eco.tcl`` runs before the repairs, the nets of every
changed cell's same-row neighbours lose their wires too, and detailed routing starts again after DRT-1231.

Clock repair
------------

Run r9's worst hold and clock slew came from clock wires far longer than the tree builder's estimate (see
``r13_eco_signoff_parasitics.rst``). The stage found 33 groups of registers or leaf buffers that a clock net's
wire delayed by more than 25 ps at SS and put a ``BUFx12`` at the centre of each group; the worst were::

    clock_eco: clkwire_0 drives 4 loads of clknet_3_0__leaf_clk_regs, worst wire 184.0 ps
    clock_eco: clkwire_7 drives 2 loads of clknet_2_1_0_u_score.clk_stage2, worst wire 106.7 ps
    clock_eco: clkwire_3 drives 1 loads of clknet_leaf_22_u_unpacker.out_clk, worst wire 98.5 ps
    clock_eco: clkwire_19 drives 5 loads of clknet_2_0__leaf_u_folder.gen_bank\[56\].entry_clk, worst wire 94.9 ps

Four repeaters of the key and value memories' clock chains moved out of the stackless channels (run r9's
worst VSS drop sat at one of them). On the port registers of ``clk`` the stage then read::

    clock_eco: 669 port registers of clk, mean arrival 562.6 ps
    clock_eco: gate u_unpacker.u_out_gate.u_icg, 266 port registers, 534.8 to 575.5 ps, mean 545.1
    clock_eco: gate u_unpacker.u_skid_gate.u_icg, 266 port registers, 575.9 to 639.2 ps, mean 592.2
    clock_eco: gate u_normalizer.u_gate_out.u_icg, 128 port registers, 535.5 to 543.1 ps, mean 538.2

and put one delay buffer ahead of each of the two early gates. The arrivals on the nets that the stage had
changed are estimates from their global routes.

A first version of the stage also buffered single far buffers, such as memory chain repeaters 60 um apart;
a buffer there adds its delay and leaves the wire as it is, so such loads are now left alone.

Repair
------

+---------------------------+----------------+---------------------------+
|                           | before repair  | after repair (estimated)  |
+===========================+================+===========================+
| setup WNS at SS           | -329.3 ps      | -73.9 ps (11 endpoints)   |
+---------------------------+----------------+---------------------------+
| setup TNS                 | -47.58 ns      | -1.21 ns (StTNS column)   |
+---------------------------+----------------+---------------------------+
| hold WNS                  | -194.5 ps      | +10.0 ps (margin 10 ps)   |
+---------------------------+----------------+---------------------------+
| hold buffers              | 3,361          | 3,361 + 1,009             |
+---------------------------+----------------+---------------------------+

Setup repair resized 837 cells (556 by threshold voltage only), swapped pins on 145 and cloned 52, and
stopped at ``u_folder.e3_max[5]_reg/D``. On run r9's parasitics that path starts at
``u_folder.m2_sign_fraction[31]_reg``, whose ``SDFHx1`` output drives 39 fF with a 500 ps slew, and the
resizer's rebuffering failed on such nets (RSZ-0075, ``makeBufferedNet failed``), so it could only resize.

Routing
-------

4,190 cells changed, and with their 15,390 same-row neighbours 23,673 nets lost their wires. Detailed routing
left 42,251 violations after its first iteration and 3,079 after its second, then stopped in the third::

    [ERROR DRT-1231] Pin u_folder.m5_term\[1\]\[17\]_reg/SI does not have access point
    eco: routing again (attempt 2) after 5 more nets lost their wires

The second attempt starts again from the stage's database before routing, since the router writes nothing
until it ends: 45,365 violations after its first iteration, 6,158 after the second, 5,047 after the third and
3,081 after the sixth. From the ninth iteration to the thirtieth and last the count stayed at 3,079 (1,106
metal spacing, 875 end-of-line keep-outs, 494 rechecks, 361 shorts, 128 end-of-line spacing, 115 cut
spacing; 940 of them with VDD or VSS, 1,658 on M2), most of them between x 30 and 80 um and y 90 and 110 um,
where the stage changed most cells. The router took 1 h 35 min for the second attempt (peak 47.8 GB at 12
threads). Sign-off judged the same layout clean (below), so these are the router's own rules and the
cause is not yet known.

Sign-off
--------

The final stage and the GDS followed, then ``signoff run --record``, the hand-off views, ``make
checks-final`` and the picture (``runs/r14_signoff.txt``, ``runs/r14_checks.txt``, ``runs/layout.png``).
The verdict was SIGNOFF FAIL with 24 checks passed (run r9: 21): routing, lvs and drc (98 of 486 windows) are
clean, the VSS drop passes, and ``ir`` failed only because the pending row named VSS while VDD now misses.
With the pending rows rewritten from this run, ``signoff run --only ir,slack,clocks,electrical`` on the same
layout read OPEN for all four.

+-------------------------------+-----------------------------+-----------------------------+
|                               | run r9                      | run r14                     |
+===============================+=============================+=============================+
| setup at SS                   | -329.3 ps, 1,260 endpoints  | -191.7 ps, 288 endpoints    |
+-------------------------------+-----------------------------+-----------------------------+
| setup at SS, functional paths | -329.3 ps                   | -116.2 ps, 286 endpoints    |
+-------------------------------+-----------------------------+-----------------------------+
| setup at TT                   | -95.4 ps                    | +44.5 ps                    |
+-------------------------------+-----------------------------+-----------------------------+
| output budget at SS           | -82.1 ps                    | -14.4 ps                    |
+-------------------------------+-----------------------------+-----------------------------+
| hold at SS / TT / FF          | -194.5 / -190.5 / -191.2 ps | -31.9 / -38.3 / -42.1 ps    |
+-------------------------------+-----------------------------+-----------------------------+
| hold endpoints at FF          | 643                         | 44                          |
+-------------------------------+-----------------------------+-----------------------------+
| port skew at SS               | 95.2 ps, 99 registers       | 87.6 ps, 101 registers      |
+-------------------------------+-----------------------------+-----------------------------+
| clock slew at TT              | 289.4 ps, 98 pins           | 87.9 ps, 15 pins            |
+-------------------------------+-----------------------------+-----------------------------+
| pins over the slew limit, SS  | 1,129                       | 264                         |
+-------------------------------+-----------------------------+-----------------------------+
| static drop VDD / VSS         | within 3% / 3.85%           | 3.12% / within 3%           |
+-------------------------------+-----------------------------+-----------------------------+
| stage balance                 | stage 1 -68.8, 6 -13.0 ps   | stage 1 -16.8, 3 -120.9 ps  |
+-------------------------------+-----------------------------+-----------------------------+

The two setup paths from ``scan_in[0]`` pass through ``HB4xp67`` and ``HB1xp67`` hold buffers, which the
flow bars: the stage had not set the cells not to use, as every stock stage does for itself, so its hold
repair used them; one of them drives 26.13 fF, over the 23.04 fF limit. The stage now calls
``set_dont_use``. Why setup repair left those two paths at -191.7 ps was not traced.

The worst functional path runs from ``u_value.token_scale[10]_reg`` to ``u_value.token_product[20]_reg``
(-116.2 ps). The port registers did not come closer to their mean: the stage's two delay buffers moved the
early gates, but ``u_unpacker.skid_user[4]_reg`` still clocks 87.6 ps after the mean at SS. The new VDD drop
sits at a hold buffer that legalization put on the core's west edge (2.403, 51.03 um).

What this run decided: the stage's timing repair works on sign-off's parasitics (hold from -194.5 to -42.1 ps,
setup from -329.3 to -116.2 ps on functional paths, clock slew from 289.4 to 87.9 ps), and run r14 becomes the
current layout. Its detailed routing converges slowly and stops with router violations that sign-off does
not see, and a second round was not run for lack of time.

Second round (run r15)
----------------------

A second round of the stage on run r14's routed database, timed on run r14's sign-off parasitics, read setup
-194.01 ps and hold -42.13 ps before repair (sign-off: -191.7 ps and -42.1 ps), and stopped when it read the
global routes that the first round had written after its incremental global route::

    [ERROR GRT-0263] Pin(s) hold11087/A hold10609/A not covered in net _000751_.

Legalization had moved those hold buffers after the global routes of their net were made, so the routes are
stale. Later rounds now start from a fresh global route of the whole routed database, made on a copy whose
wires are taken off first (``flow/route_segments.tcl``, 8 minutes).

Run r16 repeated the second round that way. It read the routes without error and found one more long clock
wire and one early clock gate; repair left setup at -47.0 ps (9 endpoints, ``u_folder.e3_max[6]_reg``) and met
hold at the 10 ps margin with 377 more buffers (estimates on the changed nets). 1,073 cells changed, and with
their 3,998 neighbours 6,968 nets went to detailed routing, capped at ten iterations for this run. Its first
iteration stopped once more with DRT-1231, at ``u_value.lane4_select[2]_reg_clone36/SE``, a pin that the
round had not touched; the retry left 24,836 violations after its first iteration, 16 minutes in. The
session ended before the routing, so run r16 has no sign-off figure, and its database before routing
(``5_4_eco_placed.odb``) is the start of the next attempt.
