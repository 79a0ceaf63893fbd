Run r1: the first pass through the clock tree and routing
=========================================================

Run r1 took the RTL of commit 26e4ddf through the flow of commit 81ec70c (hierarchical synthesis, timing
repair after placement, the clock-tree hooks, routing and finishing) with 8 threads, and detailed routing
with 10 to 12.

Synthesis and placement
-----------------------

Synthesis gave 153,444 cells (25,022 um2) with 16,138 scan flops. The outline came out at 261.8 by 175.0 um
of core (55.84%). Global placement with the placer's timing and routability modes took 23 minutes and ended
short of its congestion target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Setup repair on the legal placement (ORFS step 3_6) took 264 s and brought the flow's own estimate from
-106.5 ps over 1,168 endpoints to +0.05 ps. The project's placed timing script then read the database at SS alone,
with ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS (ps)
     - -106.5 (flow estimate)
     - -8.2
   * - TNS (ns)
     - -25.2 (flow estimate)
     - -0.17
   * - worst hold (ps)
     - -
     - +13.5

So placed timing of that RTL lies within 5% of the period. The score stages did not balance, from
``stage_balance.txt``::

    stage endpoints worst_slack_ps ceiling_ps verdict
    1 2139 1.1 136.3 PASS
    2 1215 -0.8 136.3 FAIL
    8 162 288.1 136.3 FAIL
    11 141 215.5 136.3 FAIL

Clock tree
----------

The tree builder took 80 s. The hook after it then spent 44 minutes in timing repair, and left setup at
-61.0 ps (TNS -25.1 ns) and hold at -202.1 ps after 4,198 hold buffers::

    worst slack max -61.02
    worst slack min -202.14

Two faults showed in the tree. First, the hook hung the memory clock pins on the first buffer that drove any
non-buffer load, and clock gates count as such, so five memories landed on level-3 nets 40 to 101 um away.
One of those nets then had a 221 ps leaf buffer (``clkbuf_leaf_54_clk_regs``) behind it, which made the
worst hold path (``u_normalizer.step[1]_reg/SI``, -199.5 ps). The hook now feeds each memory through a
buffer of its own beside the pin, from the input net of the nearest leaf buffer that drives flops.

Second, the tree balances gated against free branches coarsely. The free flops are reached through a chain
of ten delay buffers (250 ps) ahead of ``clk_regs``, while the clock gates sit near the root, so the skew
over the core clock is 446 ps (``report_clock_skew``, clock gate pins included) and every gate enable loses
the depth of its own subtree. The worst setup endpoints after repair are gate enables
(``u_normalizer.u_gate_pipe.u_icg/ENA``). A trial with ``-balance_levels`` gave the same tree.

Routing
-------

Global routing without the incremental repair took 27 minutes (14 of them in pin access) and ended with no
overflow. Usage was 56% on M2, 48% on M3 and 40% on M4.

The first detailed route stopped after 21 minutes at 35 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net key_rd_data1\[125\] in worker of routeBox ( 31920 39900 ) ( 35910 43890 ).
    Failed to find a path between pin u_key_mem1.u_macro/addr_in[5] and source aps:

Every failure lay at the pin edge of ``u_key_mem1``. The two memories turned upside down (``u_key_mem1``
R180, ``u_value_mem1`` MX) had all 521 signal pins 24 nm off the M4 track grid, since the macro's height is
not a whole number of tracks. The floorplan now moves such a macro up onto the tracks, and the floorplan
check fails any macro pin off an M4 track (it fails r1's floorplan on both memories).

To learn what sign-off finds after routing, the global-routed database of r1 was mended by hand: both
memories were moved up 24 nm with their 2,179 and 2,180 memory-grid shapes, check_power_grid passed on both
nets, and detailed routing restarted from the same guides. That database is not reproduced by ``make``.

The second detailed route ran 68 minutes with 10 threads and was killed by the kernel at 80% of its first
iteration, at 45.9 GB, while run r2 placed its own database beside it::

    Completing 80% with 35887 violations.
    elapsed time = 00:44:27, memory = 44422.79 (MB).
    Command terminated by signal 9

Detailed routing of this design needs the machine to itself: the first 20% already took 30 GB. No routed
database, GDS or sign-off run came out of r1.
