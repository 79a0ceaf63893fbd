Run r5: memory clocks on chains of their own
============================================

Cause
-----

On the tree database of run r4 (placement parasitics, constraints of ``4_cts.sdc``), 3,316 endpoints failed
hold: 2,864 scan inputs (-27.2 ns together), 256 data inputs (-2.0 ns) and 196 memory pins (up to -84.6 ps
at ``u_value_mem1.u_macro/ce_in``, with ``we_in``, ``addr_in`` and ``wd_in`` behind it). The worst,
-156.5 ps at the slow corner, was the scan hop ``u_value.lane_mantissa[51]_reg`` to
``u_normalizer.lse_step[3]_reg/SI``: the capturing flop clocked 221 ps after the launching one, 181 ps of it
(fast corner) on the way into leaf buffer ``clkbuf_leaf_59_clk_regs``.

That leaf hung on ``clknet_3_5__leaf_clk_regs``, a net of the ungated tree that the hook after the tree had
also given the clock buffers of four memories (query, zero and both value memories, up to 220 um away, the
value memory 1 buffer at (223, 3) um against the net's driver at (140, 140) um). The net carried 52.7 fF of
wire, and the arrivals at its loads spread from 466 to 635 ps: the leaf buffers on it and the memories behind
them clocked late.

Change
------

``flow/macro_clock.tcl`` (commit 584e95b) replaces the old hook-up: each memory gets a repeater chain of
its own from the clock port (BUFx12 every 60 um along the shorter L), a BUFx4 beside its clock pin, and
delay buffers ahead of that until the pin's arrival is 25 ps before the balanced flop latency that
``flow/clock_balance.tcl`` targets. No net of the register tree carries a memory any more.

Run
---

Run r5 started from run r4's placement (``3_place.odb``, frozen RTL of 6fb6804) and ran the tree and the
hook after it (``do-4_1_cts do-4_cts`` with one thread, beside run r4's routing), with the hook of this
commit. From the log::

    clock_balance: clk target 509.6 ps
    macro_clock: u_key_mem1.u_macro fed from port clk through 5 repeaters over 268.0 um
    macro_clock: u_value_mem1.u_macro fed from port clk through 5 repeaters over 257.1 um
    macro_clock: u_key_mem0.u_macro clock at 487.3 ps
    macro_clock: u_key_mem1.u_macro clock at 491.1 ps
    macro_clock: u_query_mem.u_macro clock at 484.8 ps
    macro_clock: u_scale_mem.u_macro clock at 481.2 ps
    macro_clock: u_value_mem0.u_macro clock at 482.7 ps
    macro_clock: u_value_mem1.u_macro clock at 486.0 ps
    macro_clock: u_zero_mem.u_macro clock at 494.1 ps
    macro_clock: 77 delay buffers ahead of the memories

The target was 484.6 ps. Repair after the tree (placement parasitics, both corners), against run r4:

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - setup endpoints failing before repair
     - 2,303
     - 2,286
   * - worst setup slack before repair (ps)
     - -207.3
     - -213.9
   * - worst setup slack after setup repair (ps)
     - +0.049
     - +0.046
   * - hold endpoints failing before hold repair (10 ps margin)
     - 11,654
     - 11,092
   * - worst hold slack before hold repair (ps)
     - -117.6
     - -63.5
   * - worst hold slack after hold repair (ps)
     - -91.7
     - -38.3
   * - hold TNS after hold repair (ns)
     - -8.6
     - -6.0
   * - hold buffers
     - 1,110
     - 1,132
   * - time of the hook after the tree (minutes)
     - 38
     - 53 (one thread, beside detailed routing)

The worst hold endpoint after repair is still ``u_normalizer.lse_step[3]_reg/SI``, and repair still ends
with ``RSZ-0064``. Read with the constraints of ``4_cts.sdc`` alone, the r5 tree database has 3,172 failing
hold endpoints (2,877 scan inputs, 275 data inputs, 20 memory pins) and a worst of -56.9 ps at
``u_value.broadcast_shift[3]_reg_clone39/SI``, where the capturing leaf ``clkbuf_leaf_46_u_value.clk_broadcast``
gets 90.7 ps on the way in: the tree builder's upper nets of the clone groups span long distances, as the
clones of the lane-wide registers spread over the die. Neither has been mended.

Run r5 stopped after the tree. Its database is the candidate for the next route.
