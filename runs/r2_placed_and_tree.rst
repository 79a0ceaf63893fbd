Run r2: the retimed RTL with register clones, placed and through the clock tree
================================================================================

Run r2 took commit c9ee3bb (the rebalanced score pipeline, the retimed value lanes and normalizer, register
clones, the denser grid and macros on the M4 tracks) with 6 threads. To reach routing sooner, global
placement ran without the placer's timing and routability modes
(``FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"``); the committed flow keeps both.

Synthesis gave 142,511 cells (23,900 um2) against 153,444 in r1, and 15,616 scan flops. The outline is
256.6 by 171.2 um of core and 260.9 by 175.5 um of die (55.95%). After global placement the clone script
reported::

    Register cloning: 384 registers cloned, 1318 clones, largest cluster 23 loads
    Register cloning: 1773 registers, worst 24 loads with the scan load, limit 24

Placed checks on the repaired placement (``make timing-placed check-fanout check-slvt check-latency
check-gates``), at SS with ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (26e4ddf)
     - r2 (c9ee3bb)
   * - WNS (ps)
     - -8.2
     - -4.0
   * - TNS (ns)
     - -0.17
     - -0.044
   * - worst hold (ps)
     - +13.5
     - +13.8
   * - score stages, worst slack (ps)
     - -0.8 to +288.1
     - +0.3 to +297.8
   * - lane-wide register fanout
     - 5,305
     - 24
   * - SLVT share
     - -
     - 21.66%
   * - score latency
     - 12
     - 12

Placed timing at SS is within 5% of the period. Every score stage now has non-negative slack, but stages 3
(164.8 ps), 8 (297.8 ps) and 11 (203.9 ps) hold too little logic to come under the 136 ps ceiling::

    3 399 164.8 136.3 FAIL
    8 162 297.8 136.3 FAIL
    11 135 203.9 136.3 FAIL

Clock tree: the memories now hang on buffers of their own (``clkbuf_macro_*``), fed 6 to 29 um from a leaf
buffer. Repair after the tree took 36 minutes and left setup at -16.4 ps and hold at -92.3 ps on a scan input
(``u_folder.gen_bank[58].entry[11]_reg/SI``), after 1,109 hold buffers, a quarter of r1's::

    worst slack max -16.36
    worst slack min -92.30

Global routing (pin access 16 minutes, routing 5.5 minutes) ended with no overflow and was in its repair of setup and hold, at -59.8 ps
of hold, when the run was stopped at the end of the working session. Detailed routing was not reached.

The CI script on a clean clone of be2cad8 (run c04) then failed the placed check::

    FAIL: macro u_key_mem0.u_macro lies outside the core

In r2's outline the memories against the north edge also had their pins off the M4 tracks, and the
floorplan moved them up by 36 nm, out of the core. r2's floorplan has the same fault. The floorplan now moves
a macro against the north edge down onto the tracks.

The CI flow on a clean clone of d30f904 (run c05) then passed both placed checks and ``signoff run --early``,
and the floorplan check failed on the four channels, which still followed the core edge while the macros had
moved onto the tracks. The channels now follow each macro's outline. On that clone's floorplan, rebuilt with
the fix, every floorplan item passed (the chains, stitched only in placement, were not judged there).
