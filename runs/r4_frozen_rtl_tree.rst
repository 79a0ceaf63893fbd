Run r4: the frozen RTL to the clock tree, with the gate groups balanced
=======================================================================

Run r4 took the frozen RTL of 6fb6804 with the flow of fa384a8, and added ``flow/clock_balance.tcl`` to the
hook after the tree, ahead of timing repair. It ran with 12 threads (``make cts NUM_CORES=12``) beside the
CI scripts of runs c07 and c08.

Synthesis gave 143,414 cells. In the frozen outline, 256.608 by 171.180 um of core, the cells and macros
fill 56.06% at the floorplan. After global placement the clone script reported::

    Register cloning: 384 registers cloned, 1320 clones, largest cluster 23 loads
    Register cloning: 1775 registers, worst 24 loads with the scan load, limit 24

Repair on the legal placement ended at +0.075 ps of setup slack and +0.098 ps of hold slack (placement
parasitics, both corners).

Balance of the clock-gate groups
--------------------------------

The first attempt stopped in the hook: the tree's dummy loads have no output net, which the script did not
expect. With that mended, the script grouped each flop under the clock gate that drives it and put delay
buffers ahead of each gate, and ahead of the trunk of the ungated flops, whose group mean came early::

    clock_balance: pass 1, 115 groups, flop arrivals 193.3 to 544.7 ps
    clock_balance: clk target 509.6 ps
    clock_balance: pass 1 added 255 buffers
    clock_balance: pass 2 added 8 buffers
    clock_balance: 263 buffers ahead of clock gates

Repair after the tree, against run r3 (RTL of c9ee3bb, no balance):

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - setup endpoints failing before repair
     - 1,392
     - 2,303
   * - worst setup slack before repair (ps)
     - -170.9
     - -207.3
   * - worst setup slack after setup repair (ps)
     - -39.1
     - +0.049
   * - hold endpoints failing before hold repair
     - 10,170
     - 11,654
   * - worst hold slack before hold repair (ps)
     - -
     - -91.7
   * - worst hold slack after hold repair (ps)
     - -86.9
     - -91.7
   * - hold TNS after hold repair (ns)
     - -17.4
     - -8.6
   * - hold buffers, as the repair reported them
     - 168
     - 1,110
   * - time of the hook after the tree (minutes)
     - 33
     - 38

The worst hold endpoint is the same scan input in both runs (``u_normalizer.lse_step[3]_reg/SI``), and
repair stopped with ``RSZ-0064`` (unable to repair all hold checks within margin) without moving it. Its
path runs from a flop behind ``u_normalizer.u_gate_pipe`` into an ungated flop (run r3). The tree database
of r4 is the picture in the README (``runs/layout.png``). Global and detailed routing were not run.
