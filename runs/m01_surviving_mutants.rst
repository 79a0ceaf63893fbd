Surviving mutants
=================

Sign-off's mutants check passes at 29 of 30 and 19 of 20 on the frozen RTL, and the same two mutants survive
in every run since run r6. Each was planted by hand in a scratch copy of the repository and the
bench run there and on the unmodified RTL, with a log of every port at every edge of ``clk`` and ``clk_reg`` for
the eleven bench runs and for eighteen more runs with other seeds. Neither mutant can be caught at the
ports by a check that the RTL itself passes, so no test was added. Both stay listed in the README.

Query memory chip enable stuck at 1
-----------------------------------

``u_query_mem.ce`` tied to 1 (``rtl/sram_256x32.v``, the macro's ``ce_in``) is equivalent at the ports in
every cycle.

- The memory contents do not change. ``we`` is the query write enable, and the original ``ce`` is already 1
  in every write cycle.
- The read data differs only after an edge with neither a read nor a write, where the mutant reads one
  more word. Only the weight folder reads the memory (``e2_query_exp`` and ``m2_sign_fraction``), and it
  uses the data only under ``e1_valid`` or ``m1_valid``, exactly one cycle after a read that both versions
  make. The folder's pipeline clock is running at each such edge, so no held read data is ever used late.
- The extra reads reach the folder's later stages and, during a reset, the weight bank entries. Every entry
  that the score lanes read is rewritten by its group's exponent and mantissa passes before it is used.

Bench on the mutant: 15 of 15 runs pass. Port logs of all 29 runs are identical to the RTL's.

Clock gate of value lane 2 with the reset term inverted
-------------------------------------------------------

With ``~rst_n`` inverted in the enable of ``u_value.u_gate_lane2`` (``rtl/value_lanes.v``), the gate is
always open out of reset and open during a reset only while a lane token is valid. The registers behind it
differ only in idle cycles, where every reader is qualified by ``lane2_valid`` or ``lane2_end`` or sits
behind a closed gate. During a core reset the difference spreads into lane 3 to 5, the token registers and
the sums, but lane 3 is reloaded before use and every sum is cleared by the first token of a sequence.

The only port that differs is ``m_axis_out_tdata`` while ``m_axis_out_tvalid`` is low, from the reset to the
next result beat (with seeds 21 to 23 of the reset runs, in 5 to 4,040 cycles). The output data register has
no reset, and the RTL drives leftover data there too, so a check on those bits would fail on the RTL. The
interface now states that ``m_axis_out_tdata`` is undefined while ``m_axis_out_tvalid`` is low. The rule that
the mutant breaks (every clock gate open during a reset) is visible only inside the design.

Bench on the mutant: 15 of 15 runs pass. Port logs of the eleven bench runs are identical to the RTL's.
