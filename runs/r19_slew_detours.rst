Run r19: why data slew misses survive the routed-database stage
================================================================

Sign-off's slew check of run r19 at SS lists 443 pins over the 0.32 ns limit (`runs/r19_signoff.txt`),
against 439 in run r17, although the routed-database stage read 1,165 slew misses on sign-off's
parasitics, found 299 in its own slew repair and inserted 136 buffers. This record measures the nets
behind the remaining misses on run r19's final database (sign-off's `layout/final.odb` and `final.def`,
and its SS parasitics). The measurements were made with short OpenROAD Python and DEF-reading scripts
outside the flow, on 2026-12-26; they are not part of `make signoff`.

Wire per micrometre is as estimated
-----------------------------------

`scan_in[7]` runs from its pin at (184.8, 175.3) um to `scan_in_7_buffer` at (64.6, 171.7) um: 120 um
apart, but its routed wire is 340 um long (M2 to M7), down to y = 70 um and back, and sign-off's
extraction gives it 53.5 fF, 0.157 fF/um. The platform's estimate for signal wire is 0.173 fF/um. The
extraction does not make wire dearer than the estimate; the routes are longer than the estimate's Steiner
trees.

Routes against pin spans
------------------------

The 443 pins lie on 144 nets. Over them, the routed wire length is a median 2.7 times the half perimeter
of the net's pins (median 110.8 um of half perimeter, 239.1 um of wire). The worst fifteen carry 8.5 to
11.8 times their half perimeter, for example:

+-------------+-----------------------------------------------+---------------+--------------+
| net         | pins (um)                                     | half perimeter| routed wire  |
+=============+===============================================+===============+==============+
| `_083719_`  | (139.2, 158.3), (139.8, 158.1), (153.0, 157.8)| 14.3 um       | 168.8 um     |
+-------------+-----------------------------------------------+---------------+--------------+
| `_091342_`  | (138.8, 143.8), (155.4, 144.1), (155.6, 143.8)| 17.1 um       | 201.4 um     |
+-------------+-----------------------------------------------+---------------+--------------+
| `_131330_`  | (139.5, 147.3), (156.7, 147.0), (156.8, 146.5)| 18.1 um       | 180.0 um     |
+-------------+-----------------------------------------------+---------------+--------------+
| `_084101_`  | (22.4, 98.4), (22.8, 97.9), (23.6, 98.4),     | 21.4 um       | 194.5 um     |
|             | (41.4, 100.3)                                 |               |              |
+-------------+-----------------------------------------------+---------------+--------------+

The detours are in the global routes, which detailed routing follows: the guides of `_083719_` reach down
to y = 88.9 um, those of `_091342_` to 63.8 um, `_084101_`'s up to 168.7 um. The first three nets join
cells on either side of the zero memory (`u_zero_mem`, x = 142.5 to 150.8 um, y = 139.7 to 173.3 um),
which blocks M1 to M4: a horizontal crossing over it has only M6, and the global router took them round
its south end. `_084101_` lies in open core west of the centre, where no macro stands in the way, and was
routed round congestion.

Why repair does not mend them
-----------------------------

The resizer reads each miss on sign-off's parasitics, but builds its buffer tree on the Steiner tree of
the pins and the platform's wire estimate: on those, a net with 14 to 21 um of half perimeter needs no
buffer, and it inserts none. The misses are therefore a matter of placement and floorplan (cells placed on
both sides of a north-edge memory, local congestion), which the routed-database stage cannot change. They
stay open in `signoff/pending`.
