Runs p02 and p03: placement of the mended RTL
=============================================

Two placements of the RTL with the new running sum and value sums, each `make place` from synthesis in a
work area of its own on 2026-12-28, judged on placement estimates at SS before the layout run r30 started.

* p02 is commit 0570680 (new sums, the key-lane selects still decoded behind one register), at 6 threads.
* p03 is the same RTL with the lane-wide selects decoded one stage ahead into one-hot registers and the
  fanout check that counts through decodes (the RTL of commit fdd868f, the check of commit 1134580), at 4
  threads.

An earlier placement of the first version of the new sums (commit ce1cb4e with the select change) had
ended the placement repair at -154.2 ps and 2,313 violating endpoints, the worst into
`u_value.token_scale_shift[3]_reg` after 45 levels of logic from the token queue's read pointer, and the
running sum's loop at -135.2 ps. Commits 193237f, 29a5ddb and 0570680 moved the exponent terms that do not
depend on the probability into the lane cycle before the token stage, the bound's update a cycle after it,
and the guard count's take of the rise into stage 12, all without a change of function.

+------------------------------------------+--------------------------+------------------------------+
| placement repair (estimates, SS)         | p02                      | p03                          |
+==========================================+==========================+==============================+
| worst setup slack before repair          | -346.2 ps                | -326.9 ps                    |
+------------------------------------------+--------------------------+------------------------------+
| worst setup slack after repair           | +0.016 ps                | +0.250 ps                    |
+------------------------------------------+--------------------------+------------------------------+
| worst endpoint after repair              | token_zero_product[21]   | token_zero_product[22]       |
+------------------------------------------+--------------------------+------------------------------+
| cells at synthesis                       | 144,738                  | 141,260                      |
+------------------------------------------+--------------------------+------------------------------+
| paths into score_s0_weight               | -3.9 ps                  | +363 ps                      |
+------------------------------------------+--------------------------+------------------------------+
| fanout check (counted through decodes),  | fails: 57 registers over | passes: 2,692 registers,     |
| on a placement of the same RTL           | (key_lane_recent 3,627,  | worst 22 loads               |
|                                          | key_lane_index[0] 2,068) |                              |
+------------------------------------------+--------------------------+------------------------------+

The fanout check of commit 1134580 also fails on p03's placed database before cloning (462 of 552 listed
registers over, worst 2,247). The check before that commit passed a placed database of p02's RTL at 22 loads, where the new one fails it
as the table shows. Its two width
cut-offs (a select bus of at most 8 bits, a lane gate fed by a bus wider than 64 bits or by a macro) are
chosen for 32 lanes; at 16 lanes the 16-bit bank select counts as data, so the check is weaker there.
Neither work area is kept.
