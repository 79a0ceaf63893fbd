Run r4, continued: global and detailed routing
==============================================

Run r4's tree database (``4_cts.odb``, frozen RTL of 6fb6804, flow of 3b53121) went on with the platform
flow's own stage targets (``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell do-5_route``, ``do-6_1_fill``
to ``do-6_report``, ``do-gds``), in a clone of commit 5211170, since the earlier part of the run was already
built. The project's routed-database stage (``flow/eco.tcl``, part of ``make route``) was left out to reach
GDS in the time of one session.

Global routing with the flow's incremental repair (stopped)
-----------------------------------------------------------

13 threads, ``MALLOC_ARENA_MAX=4`` in the environment.

- Pin access 2,818 s; global route 436 s; 0 overflow on every layer; 1,364,097 um of wire. Usage of the
  routing resources: 53% M2, 46% M3, 40% M4, 22% M5, 14% M6, 5% M7.
- Setup on global-route parasitics at SS before repair: -168.0 ps, 1,719 endpoints (end-point TNS
  -49.7 ns). The placement estimate had given +0.05 ps on the same database.
- Setup repair, about 45 minutes: -0.505 ps left (``u_normalizer.pipe_normal[2][14]_reg/D``) with 526 buffers
  inserted, 36 removed, 1,083 cells resized (737 of them to a faster Vt), 37 clones and 247 pin swaps.
- Hold, 10 ps margin: 6,278 endpoints, worst -125.7 ps at ``u_normalizer.lse_step[3]_reg/SI``, TNS
  -14.66 ns. Each hold move is routed again incrementally, and repair went at about 2.4 s an endpoint: 510
  endpoints in about 20 minutes (TNS -6.77 ns, worst still -88.8 ps at the same scan input). The pass would
  have taken about four hours, and the stage was stopped; it wrote nothing.

Global routing without incremental repair
-----------------------------------------

``SKIP_INCREMENTAL_REPAIR=1``, 14 threads, ``MALLOC_ARENA_MAX=4``: pin access 2,609 s, global route 388 s,
0 overflow, the same usage; antenna repair found 0 net and 0 pin violations. The stage took 53 minutes.
Setup and hold stand as the tree's repair left them on placement parasitics (+0.05 ps, -91.7 ps); on
global-route parasitics the database carries the -168 ps of setup seen above.

Detailed routing
----------------

The first start, with ``MALLOC_ARENA_MAX=4`` and 14 threads, spent 35% of its CPU time in the kernel
(4,013 s of 11,575 s after 23 minutes) and had done 30,000 of 87,317 pin-access groups. Restarted with
``MALLOC_ARENA_MAX=32``, it did 40,000 groups in 6 minutes with 2.5 s in the kernel. The limit of four
malloc arenas for 14 threads, not the design, made pin access slow in both global-routing runs above.

The first optimization iteration took 50 minutes at 14 threads and left 57,872 violations, most of them on
M2 (17,332 end-of-line keep-out, 5,715 shorts, 3,308 end-of-line spacing) and M3, with 1,093,590 um of wire
and 1,806,645 vias; memory peaked at 47.0 GB, so the run went on with the swap file in use. The second
iteration was at 50% with 44,045 violations after 40 minutes, beside CI run c10. The run ended with the
session during that second iteration, so it wrote no routed database; the fill, final stage, GDS, layout
picture, ``signoff run``, hand-off views and project checks queued behind it never ran. Run r6 took the
routing further on run r5's tree (``r6_route.rst``).

Not run on this database: the routed-database stage (``flow/eco.tcl``), timing on extracted parasitics, and
any check of the sign-off command that needs a routed layout.
