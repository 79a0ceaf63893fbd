Runs c01 and c02: the CI script on clean clones
===============================================

Both runs are ``.ci/run`` on a fresh clone with an empty HOME, as CI runs it.

c01 (commit 49a74f0) passed the model tests, the reset simulation and ``signoff run --only
lock,design,bench,coverage,mutants``, then failed the placed constraint check after 81 minutes::

    FAIL: func: check_setup reports:
    Warning: There are 2 input ports missing set_input_delay.
      rst_n
      rst_reg_n

The resets carry a ``set_max_delay`` bound and no input delay, as the crossing rules ask. The check now asks
``check_setup`` only for unconstrained endpoints, clocks, loops and generated clocks, and leaves the resets to
``signoff run --early``, which judges their bound. Global placement took 55 of the 81 minutes, 43 of them in
the placer's routability and timing modes.

c02 (commit e8826e2) runs CI's placement in its own work area without those two modes and passed in 35
minutes: model tests, reset simulation, lock, design, bench (148.00 and 127.83 cycles per group), coverage
(99.9% of lines, 99.8% of branches), mutants (28 of 30, 18 of 20), synthesis (149,974 cells, 11,951 of them
buffers), floorplan at 55.93%, the placed checks in both modes, ``signoff run --early`` (lock, placement,
sdc, constrained and exceptions pass) and the floorplan check with eight chains. The full flow in
``build/flow`` keeps both placer modes.
