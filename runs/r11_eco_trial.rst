Run r11: the routed-database stage tried on run r9's routed database
=====================================================================

Run r11 is a copy of run r9's work area up to the filled routed database (``5_3_fillcell.odb``), on which the
routed-database stage of commit d2f1e0f (``flow/grt_segments.tcl``, then ``flow/eco.tcl``) was started at 14
threads. What it showed:

- The global routes of the global-route database, routed again and written as segments, took 17 min 32 s.
- The stage's own extraction (the platform's RCX rules, as in the flow's final report) read setup +73.72 ps
  and hold -89.62 ps on the routed database, where sign-off had read -329.3 ps and -194.5 ps at SS on the
  same layout. A second reading with the platform's via resistances (``set_layer_rc -via`` values of its
  ``setRC.tcl``) set on the technology's cut layers before extraction gave the same +73.72 ps. The cause of
  the difference was not found in this run; until it is, repair on this view works on the wrong paths.
- Stage recovery moved 716 cells to RVT on that view (stages 1 to 5, 7 and 12), which sign-off's view does
  not support: there, stage 1 misses setup by 68.8 ps.
- Setup repair found no violation; hold repair started on 2,585 endpoints.

What this run decided: the routed-database stage must time on sign-off's parasitics (its
``parasitics/SS.spef`` and ``FF.spef``, read with ``read_spef -corner``) or on an extraction shown to agree
with them, before its repairs can be trusted; its result on run r11 tests only the mechanics of repair,
legalization and routing.

Outcome
-------

Hold repair inserted buffers for 236 s and left -18.9 ps at ``u_scale_mem.u_macro/wdata_in[11]``.
Legalization with the unchanged cells locked placed all 1,735 new and resized cells (151,449 held), and 4,250
nets lost their wires. The incremental global route then stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now ends its incremental global route with ``-allow_congestion`` and leaves the overflow to
detailed routing. The cause of the wrong slack was found in run r13 (``r13_eco_signoff_parasitics.rst``):
``extract_parasitics`` does not annotate the timer.
