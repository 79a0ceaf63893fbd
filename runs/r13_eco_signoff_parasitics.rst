Run r13: routed-database stage on sign-off's parasitics
=======================================================

Run r13 repeated run r11's trial of the routed-database stage (``flow/eco.tcl``) on run r9's routed
database, with one change: the stage read the sign-off command's own SPEF files of that database
(``read_spef -corner slow`` with ``SS.spef``, ``-corner fast`` with ``FF.spef``) in place of running
``extract_parasitics`` itself.

Why run r11 read the wrong slack
--------------------------------

``extract_parasitics`` fills the extraction database but does not annotate the timer. The stock final
report writes a SPEF and reads it back for that reason. Timed after it, run r11 saw the placement-style
estimates that the resizer had left, which gave setup +73.7 ps where sign-off read -329.3 ps. With sign-off's
SPEF read per corner, run r13 read exactly sign-off's figures before any repair::

    worst slack max -329.29
    worst slack min -194.48
    tns max -47581.14
    eco: max slew violations 1157, max capacitance violations 2

Sign-off had reported -329.3 ps, -194.5 ps, -47.48 ns and 1,129 pins over the slew limit.

Repair
------

+---------------------------+----------------+---------------------------+
|                           | before repair  | after repair (estimated)  |
+===========================+================+===========================+
| setup WNS at SS           | -329.3 ps      | -74.0 ps (11 endpoints)   |
+---------------------------+----------------+---------------------------+
| setup TNS                 | -47.58 ns      | -1.38 ns (StTNS column)   |
+---------------------------+----------------+---------------------------+
| hold WNS                  | -194.5 ps      | -169.4 ps                 |
+---------------------------+----------------+---------------------------+
| hold TNS                  | -20.29 ns      | -2.27 ns                  |
+---------------------------+----------------+---------------------------+

``repair_design`` inserted 131 buffers and resized 67 cells. Setup repair resized 818 cells (531 of them by
threshold voltage only, which keeps their wires), swapped pins on 142 and cloned 52. Hold repair inserted 78
buffers and stopped with RSZ-0064 at ``u_unpacker.x1_max4[8]_reg/D``. That endpoint's capture clock passes
``clknet_3_0__leaf_clk_regs``, whose routed wire is 413 um long with 8.7 kOhm; at FF its far leaf buffer
``clkbuf_leaf_75_clk_regs`` switches 225.8 ps after the net's driver, so no data buffer could mend the hold
without breaking setup. The same kind of wire, 55 um from ``clkbuf_leaf_22_u_unpacker.out_clk`` to
``u_unpacker.out_user[3]_reg``, gave the 289 ps clock slew at TT and the worst port skew (95.2 ps).

Failure
-------

Detailed routing of the 9,887 nets that had lost their wires stopped after 23 minutes of its first
iteration (19,707 violations at 80%)::

    [ERROR DRT-1231] Pin u_value.g_group\[3\].g_lane\[2\].sum\[8\]_reg/SE does not have access point

The flop was not touched by repair and kept its old wires. No database was written, so the run left no
layout and no sign-off figure.

What followed
-------------

- ``flow/clock_eco.tcl``, sourced before the repairs: a clock net whose wire delays a register group by more
  than 25 ps at SS gets a buffer at the group's centre, memory chain repeaters in the stackless channels move
  out, and clock gates whose port registers clock early get delay buffers.
- ``flow/eco.tcl`` also takes the wires off the nets of same-row neighbours of every changed cell, writes the
  database before detailed routing, and on DRT-1231 takes the wires off the named pin's nets and routes
  again (at most four attempts).
- The stage writes its global routes after each round, so that a second round can start from them, and
  ``make`` runs ``ECO_ROUNDS`` rounds, each on the parasitics that ``signoff run --only parasitics`` extracts
  from the stage's input database.
