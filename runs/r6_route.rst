Run r6: routing with layer capacities, fill, GDS and the first sign-off run
==========================================================================

Run r5's tree database (``4_cts.odb``: frozen RTL of 6fb6804, memories on clock chains of their own) went on
with the flow of commit b066583: global routing with the capacities of ``flow/grt_pre.tcl`` and without the
flow's incremental repair (``SKIP_INCREMENTAL_REPAIR = 1``), then detailed routing, fill, the final stage and
GDS with the platform flow's stage targets, in a clone of commit 256d4f5 with b066583's two flow changes
applied. To reach GDS and ``signoff run`` within one session, detailed routing was limited on the command
line (``DETAILED_ROUTE_END_ITERATION=1``, which ran two iterations, 0 and 1), antenna repair after it was
left out (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), and the routed-database stage ``flow/eco.tcl`` was not run
(``ECO=0``). The same run from a clean checkout is
``make signoff ECO=0 FLOW_ARGS="DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1"``.

Global routing
--------------

Run r4 had routed globally with the platform's flat capacity adjustment of 0.25, and its first pass of
detailed routing left 57,872 violations, 17,332 of them end-of-line keep-outs on M2 (``r4_route.rst``). M2
carried 53% of its global-route capacity and M7 5%. ``flow/grt_pre.tcl`` takes 0.55 of M2's capacity, 0.45
of M3's, 0.35 of M4's, 0.25 of M5's and 0.2 of M6's and M7's.

.. list-table:: Global-route demand by layer (GCell track units; share of the layer's adjusted capacity)
   :header-rows: 1

   * - Layer
     - r4 (flat 0.25)
     - r6 (flow/grt_pre.tcl)
   * - M2
     - 514,900 (53.3%)
     - 329,658 (61.6%)
   * - M3
     - 581,460 (45.7%)
     - 437,308 (50.2%)
   * - M4
     - 409,892 (40.1%)
     - 443,531 (53.9%)
   * - M5
     - 219,306 (21.9%)
     - 315,216 (31.4%)
   * - M6
     - 116,322 (14.2%)
     - 249,138 (26.5%)
   * - M7
     - 39,998 (4.8%)
     - 108,119 (11.3%)
   * - wire (um)
     - 1,364,097
     - 1,379,217
   * - global route time
     - 6 min 28 s
     - 24 min 26 s

Global routing ended with 0 overflow on every layer after 43 extra rip-up iterations (r4: 12). On the way it
took the non-default rule (double spacing) off the root nets of ten weight-folder entry clocks
(``clknet_0_u_folder.gen_bank[9, 25, 28, 32, 33, 43, 51, 60, 62, 63].entry_clk``, GRT-0273). Antenna
repair found 0 net and 0 pin violations. The stage took 35 minutes at 14 threads (pin access included).

Detailed routing
----------------

14 threads, ``MALLOC_ARENA_MAX=32``: pin access 7 min 34 s. The first iteration took 39 min 47 s (run r4:
50 min 20 s) and left 41,042 violations (r4: 57,872); memory peaked at 46.7 GB.

.. list-table:: Violations after the first iteration
   :header-rows: 1

   * - Kind
     - r4
     - r6
   * - M2 end-of-line keep-out
     - 17,332
     - 12,687
   * - M2 shorts
     - 5,715
     - 2,034
   * - M2 end-of-line spacing
     - 3,308
     - 1,748
   * - M3 metal spacing
     - 3,654
     - 1,940
   * - all layers
     - 57,872
     - 41,042

After the first iteration the wire was 1,084,471 um (M2 173,731, M3 265,875, M4 274,467, M5 174,410, M6
135,395, M7 60,591; r4: M2 238,850, M7 22,454) with 1,699,519 vias (r4: 1,806,645).

The second iteration took 57 min 28 s and left 5,750 violations (run r4 was at 44,045 halfway through its
second iteration when its session ended): 2,121 M2 end-of-line keep-outs, 693 M3 metal spacings, 446 M2
rechecks, 408 M2 end-of-line spacings, 338 M4 end-of-line keep-outs, 191 M2 and 111 M3 shorts, 152 V3 cut
spacings and fewer of other kinds. They spread over the whole core: no 20 x 20 um window held more than 234,
and the supply nets are among the sources of 556 (VSS) and 346 (VDD) of them. Wire 1,079,642 um. The stage took 1 h 48 min;
memory peaked at 47.8 GB and the swap file held up to 3.7 GB.

Fill, final stage and GDS
-------------------------

Fill cells 41 s, the final database and DEF at once, the flow's final report 15 min (extraction of 160,157
nets and its static drop analysis), GDS 33 s. Cells in the final database: 160,444 standard cells without
fill and taps (18,117 timing-repair buffers, 2,957 clock buffers, 1,776 clock inverters, 113 clock gates,
16,958 registers), 4,295 taps, 157,627 fill cells and the seven memories. The flow's own drop analysis,
with the platform's default power, gave 38.0 mV worst on VDD and 39.6 mV on VSS (6.0% and 6.3% of 0.63 V).

The layout picture in ``runs/layout.png`` is drawn from this GDS by ``make picture``
(``scripts/gds_picture.py``, 900 pixels wide): M2 to M7 signal wiring, M8 and M9 supply straps, the key
memories in the west corners, the value memories in the east corners and the scale, query and zero
memories on the north edge.

Sign-off
--------

``signoff run signoff/attn_engine.toml --record`` on the final database and GDS took 88 minutes beside the
final report and the views (patience 3). Verdict: SIGNOFF FAIL, since none of the misses below had been put
on the pending list before the run; they now stand in ``signoff/pending``. Verdict lines and failed items are
in ``runs/r6_signoff.txt``; the figures recorded by ``--record`` are ``runs/signoff.csv``.

Passed (21): lock, design, bench, coverage (99.9% lines and branches), mutants (29 of 30, 19 of 20),
gatesim (synthesised and final netlists), size (143,407 cells at synthesis), equiv, rtl (16 of 52,650 compare
points rest on 20,000 random cycles), structure, crossings, placement, macros, grid, power (84.3 mW, of it
36.4 mW the memories' stated power, estimate), parasitics, corners, sdc, constrained, exceptions, goals
(148.00 and 127.67 cycles a group). Not applicable: frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults, record (first recording).

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -236.4 ps at SS (1,339 of 35,341 endpoints, -43.57 ns), -4.5 ps at TT; output setup at
       ``s_axis_kv_tready`` -136.9 ps at SS; hold -71.1 ps at TT and FF, 2,097 endpoints at FF (-12.69 ns), on
       scan inputs
   * - clocks
     - port skew 49.8 ps against 45.45 (one of 682 port registers); clock slew 177.7 ps at TT on 49 folder
       entry-clock pins, against 60
   * - electrical
     - slew over 0.32 ns on 574 pins at SS (worst 0.547 ns), 146 at TT and FF; capacitance on 2 pins
   * - ir
     - 3.30% on VDD and 3.51% on VSS, against 3% (estimate: memory power from stated figures)
   * - routing
     - 4,782 router violations and 336 shorts by sign-off's own pass of the LEF rules
   * - lvs
     - 218 shorts traced in the GDS
   * - drc
     - 11 judged rules fail in 98 of 486 windows; M6.W.2 (266) comes from the grid's M5-to-M8 via stacks,
       whose M6 pads are 1.536 um tall against 0.64 um; the rest lie where routing left violations

The worst setup path starts at ``u_sequencer.key_lane_recent_reg`` and reaches the score lanes' weight
registers through about 20 buffers (0.5 ns of the 0.909 ns period); that register was not among the cloned
lane-wide registers. No timing repair ran after the one that follows the tree: global routing skipped it,
and the routed-database stage was left out.

Project checks on the final layout
----------------------------------

``make checks-final`` (``runs/r6_checks.txt``): scan shift through all eight chains on the final netlist
(2,411 flops in chains 0 to 5, 2,407 and 77 in chains 6 and 7, no mismatch in 4,886 shift cycles), the
four-state reset simulation, score latency (12 register stages), SLVT share (19.03% of 160,444 cells),
clock gates in every unit and the floorplan check pass. Two fail: fanout (``u_value.broadcast_shift[4]_reg_clone1``
drives 25 loads, against 24) and stage balance on sign-off's SS parasitics (stage 3 keeps 166.1 ps, over the
136.3 ps ceiling; stage 6 misses by 18.8 ps; the other ten lie within 21.0 to 113.5 ps).

The hand-off views (GDS, netlist, SPEF, LEF, Liberty at SS and FF, SDC of both modes) were written from this
database by ``flow/views.tcl``, one corner a session.

What this run decided
---------------------

- The layer capacities of ``flow/grt_pre.tcl`` stay: they cut the first pass's violations by 29% and left
  5,750 after two passes, so a full detailed route now looks reachable in one session. Run r7 (the same
  global route, the flow's 30 iterations) was started after this sign-off run.
- Next layout: the grid's M5-to-M8 stacks need M6 pads within 0.64 um; ``u_sequencer.key_lane_recent_reg``
  needs clones; timing and hold need repair on the routed database (``flow/eco.tcl``) before sign-off.
