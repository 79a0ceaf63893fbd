Surviving mutants
=================

Sign-off's mutants check passed at 29 of 30 and 19 of 20 on the frozen RTL, and the same two mutants survived
in every run since run r6. Each was planted by hand in a scratch copy of the repository and the
bench run there and on the unmodified RTL, with a log of every port at every edge of ``clk`` and ``clk_reg`` for
the eleven bench runs and for eighteen more runs with other seeds. Neither mutant can be caught at the
ports by a check that the RTL itself passes. The second breaks a rule inside the design, so a second
testbench now checks that rule and catches it. The first still survives.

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

Clock gates during a reset
--------------------------

``tb/reset_gate_tb.sv`` is a second testbench of ``attn_engine``, listed as ``[[extra_bench]]`` in
``signoff/attn_engine.toml`` with seeds 1 and 2. Sign-off runs it only in the coverage and mutants checks, on
the RTL, and does not count it at a release. It binds a checker to every instance of the kit's gate cell
``ICGx1_ASAP7_75t_R``, which sits once inside each ``clock_gate`` (114 in all). The cell is used rather than
``clock_gate`` because the mutants check simulates a flattened copy of the RTL, in which only the cells keep
their module. While ``rst_n`` and ``rst_reg_n`` are both asserted, every checker requires ``ENA`` at 1 at each
rising edge of its clock.

Both resets are asserted together ten times, for 18.2 to 38.2 ns each: at power-up, once while idle, and
eight times in mid-traffic, with sequences of one to three quantized groups on the cache stream, STATUS reads
crossing into the core and random stalls on the result stream. One more sequence must then return its result.
The bench also fails when no cell carries a checker, when a gate sees no edge during a reset, or when fewer
than four of the eight traffic resets fall inside a sequence. A run takes under 0.1 s.

The mutant was planted by hand and the bench built as sign-off builds it. Every one of 90 runs (seeds 1 to 30,
three start states) fails at the first ``clk`` edge of the power-up reset::

  0.455 ns: error: reset_gate_tb.dut.u_value.u_gate_lane2.u_icg.u_reset_check: enable is 0 at a clock edge while rst_n and rst_reg_n are asserted
  BENCH FAIL clock gate closed during a reset

With the power-up and idle resets left unchecked, all 30 seeds still fail in a traffic reset. On the
unmodified RTL the same 90 runs pass, with 5 to 8 of the traffic resets inside a sequence. Sign-off
(``--only design,bench,coverage,mutants -j 3``, run folder kept outside the repository and not committed)
now reports::

  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
  pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  94,control,caught,reset_gate_tb.seed=1,"rtl/value_lanes.v:189: '~rst_n' inverted, in the logic of u_value.u_gate_lane2.enable"

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Design's bench alone
     - Both benches
   * - all
     - 29 of 30
     - 29 of 30
   * - control
     - 19 of 20
     - 20 of 20

The query memory mutant passes both runs of the new bench. The checkers look only while the reset ports are
low, so the two edges after release, while the synchronizers still hold each domain's reset, are not
checked. ``scan_en`` and ``test_mode`` stay at 0. At a release only the design's bench counts, and there the
control figure is still 19 of 20.
