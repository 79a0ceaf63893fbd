Run r32: the clock-skew stage on run r31's routed database, not finished
=========================================================================

Run r32 takes run r31's layout one stage further. At commit 630907d, `make signoff NUM_CORES=14` was
started again in run r31's work area on 2026-12-29. Commit 630907d adds the clock-skew stage
(`flow/eco_skew.tcl`) and turns it on by default after the threshold-voltage stage. No input of any
earlier stage had changed, so the stamps kept every database of run r31 up to the threshold-voltage stage's
`5_4_vt.odb`. Only the clock-skew stage and the stages after it ran. The run reached a sign-off reading and
the project's checks on its final database, but its recording sign-off run (`signoff run --record`) had not
finished when the session ended. The work area was lost when the machine was replaced, so no hand-off view,
sign-off record, line of `runs/signoff.csv` or layout picture of run r32 exists. The last finished layout
is still run r31 (`runs/r31_mended_rtl.rst`), and `signoff/pending` holds run r31's rows.

Why the stage
-------------

Run r31's setup miss at SS (-22.1 ps, 26 endpoints) comes from clock skew, not from the data paths. Its
worst path, from `u_value.queue_read[0]_reg` through the value lanes' token product to
`u_value.token_product[12]_reg`, is launched 72 ps after it is captured. The launching register is clocked
from the ungated register tree, which the tree's balancing lengthened with eight delay buffers. The
capturing one is clocked through the value unit's token clock gate. The threshold-voltage stage had
already made the data path's cells fast and found no further swap. The clock-skew stage moves clock
arrivals with the flavours of the clock cells and registers themselves (R, L and SL share one layout), so
that no net is routed again. Each swap is judged on the whole block, on the parasitics that sign-off
extracted from the routed database, and a swap is undone unless the worst setup path, the failing sum,
the worst hold path and the slew count allow it (the stage's header gives the rules).

What the stage did
------------------

The stage ran at 14 threads and took roughly 30 to 40 minutes. In its first pass it kept 9 swaps. Its
second pass kept none:

+-------------------------------------------------+-------+----------------------------------------+
| cell                                            | swap  | side                                   |
+=================================================+=======+========================================+
| `u_value.token_product[12]_reg`                 | L→SL  | capturing register                     |
+-------------------------------------------------+-------+----------------------------------------+
| `clkbuf_leaf_68_clk_regs`                       | L→SL  | launch clock (ungated register tree)   |
+-------------------------------------------------+-------+----------------------------------------+
| `clkbuf_3_3__f_u_value.clk_token`               | L→R   | capture clock (token gate's branch)    |
+-------------------------------------------------+-------+----------------------------------------+
| `clkbuf_0_u_value.clk_token`                    | L→R   | capture clock (token gate's branch)    |
+-------------------------------------------------+-------+----------------------------------------+
| `u_normalizer.reciprocal[16]_reg`               | L→SL  | register of a failing path             |
+-------------------------------------------------+-------+----------------------------------------+
| `pipe_product[2][2]_reg`                        | L→SL  | register of a failing path             |
+-------------------------------------------------+-------+----------------------------------------+
| `clkbuf_3_5_0_u_normalizer.clk_reciprocal`      | L→SL  | launch clock (normalizer's branch)     |
+-------------------------------------------------+-------+----------------------------------------+
| `clkbuf_0_u_normalizer.clk_reciprocal`          | L→SL  | launch clock (normalizer's branch)     |
+-------------------------------------------------+-------+----------------------------------------+
| `u_sequencer.key_lane_index[1]_reg`             | L→SL  | register that drove a pin over its     |
|                                                 |       | slew limit                             |
+-------------------------------------------------+-------+----------------------------------------+

These are the figures on the stage's timer, which uses sign-off's extraction of the threshold-voltage
stage's input (`build/signoff/eco_vt/parasitics`):

+-------------------------------------------+-----------------------+-----------------------+
| figure                                    | before the stage      | after the stage       |
+===========================================+=======================+=======================+
| worst setup at SS                         | -22.12 ps             | +0.31 ps              |
+-------------------------------------------+-----------------------+-----------------------+
| failing setup endpoints, sum              | 26, -226.14 ps        | 0                     |
+-------------------------------------------+-----------------------+-----------------------+
| worst hold                                | +2.82 ps              | +2.82 ps              |
+-------------------------------------------+-----------------------+-----------------------+
| pins over the slew limit                  | 8                     | 5                     |
+-------------------------------------------+-----------------------+-----------------------+

Sign-off reading, without the record
------------------------------------

`make signoff` went on through fill, the final stage and the GDS, ran `signoff run signoff/attn_engine.toml`
without `--record` on the final layout, and then ran the project's checks. Sign-off's figures matched the
stage's:

- setup in the functional mode at SS: met, worst +0.0003 ns (0.3 ps); TT, FF and the shift mode met;
- hold: met at every corner in both modes, worst +6.0 ps at FF;
- data slew over 0.32 ns in both modes: 5 pins at SS (`wire1987/A` 0.3738 ns, `wire4672/A` 0.3331 ns,
  `lane5_minus_once[31]_reg_clone1/D`, `wire1658/A`, `_254075_/A2`), 4 at TT (worst 0.3719 ns) and 4 at
  FF (worst 0.3737 ns);
- every other item as in run r31, 26 of sign-off's checks passed.

The verdict was SIGNOFF FAIL, not OPEN. The pending setup row of run r31 then had no failing item under
it, and the record check found `setup_slack_ns` at 0.00031 where `runs/signoff.csv` holds run r31's
-0.022121. Both follow from the signed figures being run r31's. This is why the pending rows were renewed
from this reading (commit 17c38db) before the recording run started. They are now back to run r31's,
since run r32 did not finish.

The project's checks (`make checks-final`) all passed on run r32's final database. The stage swaps clock
cells and registers, so these were read again after it:

- scan shift through all 8 chains of 17,938 flops;
- fanout: worst 22 loads;
- SLVT share: 19.04% (28,749 cells);
- score latency: 12 stages;
- clock gates: 114 gates in 8 of 8 units;
- stage balance: every stage within its budget (stage 2 +58.2 ps, stage 11 +2.3 ps among them);
- reset simulation and the floorplan check.

A trial of a slew stage
-----------------------

The slew pins left are the far ends of long routed wires. One example is `wire1987/A`, which `wire1988`
drives with an output slew of 19 ps. The routed-database repair measures these nets by their Steiner
trees and does not see them as long. A trial script copied run r32's `5_4_skew.odb` into a work area of
its own. It split four nets with a BUFx8 each: `net1987`, `net4672` and `net1658` at the midpoint between
the driver and the loads over the limit, and `_011030_` beside its weak driver (an AO21x1 with a 310 ps
output slew). It then legalized the new cells with every other cell locked. After the splits, its timer
read setup +0.31 ps, hold +2.82 ps and no pin over the slew limit. The script then routed the 8 changed
nets incrementally at 8 threads. Its detailed routing reached the first optimization iteration about 20
minutes after the trial started, and that iteration had not ended when the session ended. The script was not committed, and no sign-off
reading of the trial exists.

What follows
------------

Run r33 builds the same flow from a clean clone of commit 17c38db: to round 0 at 12 threads, then `make
signoff NUM_CORES=14`, as run r31 did. The flow repeats at a fixed thread count, so this rebuilds run r31's
databases and then run r32's stage.
