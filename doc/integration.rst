Integration notes
=================

``attn_engine`` is one flat ASAP7 block with its own power grid, clock trees and scan chains. The chip places
one instance per HBM pseudo-channel. This note lists what chip integration needs beyond the interface
specification.

Views
-----

The block is delivered as GDS, a LEF abstract, Liberty timing views at the SS and FF corners, the scan
netlist, extracted parasitics and the SDC of each mode. The flow that makes them is in ``flow/`` and the
``Makefile`` (``make views`` writes them to ``build/handoff``). The block is not signed off yet: the README
lists what is open, with the run that each figure comes from.

Outline and pins
----------------

The outline follows the synthesized netlist at 56% starting utilization (see the specification, section
Floorplan). The cache stream enters on the west edge between the two key memories and the results leave on
the east edge between the two value memories, with pins on M4 and M6. The register port, the test ports,
both clocks and both resets are on the north edge, on M5 and M7. No signal of the block uses M8 or M9.

Power
-----

The supply pins are the M9 straps, 1.6 um wide, alternating between VDD and VSS every 7.5 um. The block has
no ring. The chip grid should meet the straps on M9 (or above) along their length. The limit for the static
drop inside the block alone is 3% per rail, with the supplies ideal at the M9 pins.

Clocks and resets
-----------------

``clk`` (909 ps) and ``clk_reg`` (4.0 ns) are asynchronous to each other. Both resets are asynchronous,
active low, and must be held for at least 4 cycles of ``clk_reg`` and 20 cycles of ``clk``. Port budgets are
given against the mean clock arrival at the port registers: 410 ps on the cache stream, 365 ps on the results
and 2.0 ns on the register port, each way. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a
10 fF load.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``. In the shift mode ``test_mode`` is held at 1 and
``scan_en`` at 1, and both clocks run at 5.0 ns. Chains 0 to 6 are on ``clk`` and chain 7 on ``clk_reg``.
Every scan flop is an SDFH cell, whose output is inverted, so each chain inverts once per flop. Chain lengths
follow placement and are given in the scan report of each run.
