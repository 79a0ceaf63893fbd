Runs
====

Each run that decided something has a record beside this table. Slack is the worst setup slack at SS in ps;
"-" marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s01
     - before ae5f985
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 23,584
     - s01_first_synthesis.rst
   * - p01
     - before ae5f985
     - detailed placement
     - -439 (score stage 4, no repair)
     - -
     - -
     - -
     - -
     - 22,682 (188,294 cells)
     - p01_first_placement.rst
   * - c01
     - 49a74f0
     - global placement (CI)
     - -
     - -
     - -
     - -
     - -
     - -
     - c01_c02_ci.rst
   * - c02
     - e8826e2
     - global placement (CI)
     - -
     - -
     - -
     - -
     - -
     - 25,200 at synthesis (149,974 cells)
     - c01_c02_ci.rst
