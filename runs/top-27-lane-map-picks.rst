top-27: lane map picks held between switches; the router's grid origin
=====================================================================

Top-26's global route read -74.4 ps at SS, with all five worst paths from
``u_deskew.aligned`` into ``u_lane_map.select_pick``
(runs/top-26-strong-drivers.rst). Top-27 (build t15) rebuilds the top from
synthesis with the lane map of commit e176708 and the top flow of cfde72b,
lane-30's views and layout, at 4 threads, to the global route.

Cause
-----

In top-26's worst path the switch select leaves its two fanout buffers
(``BUFx10`` with 34 loads, ``BUFx6f`` with 23) at 1,026 ps and then passes six
more gates before the pick register:

::

    place39261/Y (BUFx6f, 23 loads)           89.4 ps   1026.0
    _51569_/Y (AND3x1)                        34.3 ps   1060.3
    _51570_/Y (AO21x1)                        35.2 ps   1095.5
    _51571_/Y (INVx1)                         19.9 ps   1115.4
    _51601_/Y (AND3x2)                        61.9 ps   1177.3
    place38008/Y (BUFx2)                      42.1 ps   1219.4
    _51614_/Y (AO32x1)                        43.8 ps   1263.2
    _51615_/Y (AND2x2)                        34.2 ps   1297.4
    ...  u_lane_map.select_pick[209]/D        slack -74.4 ps

The RTL loaded each pick register from the shadow's decode at a switch and
from the active map's decode in every other cycle, and synthesis merged the
select into the decode, so the late select went through it. The active map
changes only in the cycle in which the picks load from the shadow, so the
reload was redundant: the picks now hold between switches (e176708), and the
select drives a load enable. ``signoff run --only lock,design,bench,mutants,coverage``
passes on that commit (the same two documented mutant survivors).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func SS
     - top-26 (build t14)
     - top-27 (build t15)
   * - placement (budgets)
     - -19.7 ps (TNS -170 ps)
     - -24.9 ps (TNS -304 ps), ``u_lane3/dsk_wr_valid`` into ``u_deskew``
   * - after the tree (views)
     - -39.8 ps, hold -1.4 ps
     - -9.7 ps (TNS -9.7 ps), hold -0.1 ps; FF hold -9.2 ps
   * - global route
     - -74.4 ps (TNS -1,029 ps); hold -28.3 ps
     - -23.4 ps (TNS -146 ps); hold -12.7 ps
   * - overflow after 20 rounds
     - 953 (M5 781, M7 79)
     - 1,043 (M5 728, M7 197)

No pick register is among the worst global-route paths now. Those left are the
crossbar hop from lane 4 (``u_xbar.lane[6].sym_valid[13]``, -23.4 ps, nine
``BUFx12f`` and ``BUFx16f`` RVT stages to the select and three after it),
lane 3's write valid into the deskew registers (-21.2 ps) and ``host_valid[3]``
(-14.8 ps).

The router's grid origin
------------------------

Every overflowed edge in top-26's congestion report lies at column 2's edges
(x = 228.0 and 327.18 um), as in top-21 and top-23. The router's GCells are
0.57 um wide from the die's corner, as the report's boxes show. Each host
and optical pin of a partition is an M6 shape 0.3 um long at its west or east
edge, and its net leaves the pin's GCell across that GCell's outer edge. Where
that edge lies in the channel, it has the channel's tracks; where it lies inside
the partition, it has only the reserved M6 tracks (capacity 1 or 2 in the
report). Taking each pin in the GCell of its centre, the outer GCell edge lies 0.138 um
inside lane 2's east edge and 0.042 um inside its west edge, and outside the
edges of every other column (by 0.006 to 0.384 um). The columns cannot move: their
origins sit on the 0.144 um grid of the M3 and M5 tracks, and the five channels
of 9.936 um are within 0.064 um of the 10 um limit.

Two scratch global routes on top-26's tree (builds gro1 and gro2) passed
``-grid_origin {264 0}`` and ``{546 0}``, the origins that put the worst pin
centre 0.018 um short of a channel edge instead of 0.138 um. The router logged
``GRT-0023 Grid origin: (264, 0)`` and then gave resources, overflow (953) and
congestion boxes identical to top-26's, so this build of the router ignores the
origin for its grid. The overflow at column 2's edges stays, with its cause
found; the detailed router cleared the same edges in top-22 to top-25 (0 to 2
violations).

Not run
-------

Detailed route, ECO, sign-off, flat timing and own checks of top-27. The next run
(top-28) adds the pre-route setup margin to the same synthesis.
