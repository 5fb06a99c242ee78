top-28: setup repair before routing aims 40 ps above zero
=========================================================

Routed setup has trailed the global route in every routed top: by 37 ps in
top-22 (-40.5 to -77.7 ps) and by 31 ps in top-23 (-65.6 to -96.2 ps). The
placement's and the tree's setup repair stopped at a 5 ps margin, so the
crossbar hop and the deskew inputs reached the router with no more than that,
and top-27's global route read -23.4 ps on them (runs/top-27-lane-map-picks.rst).
Top-28 (build t16) is top-27 with both stages' setup repair at
``TOP_SETUP_MARGIN_PS`` = 40, synthesis to the global route at 4 threads.

Repair
------

- Placement, first pass: 195 endpoints within the margin (top-27: 139
  violating), 466 cells resized, 396 of them to a faster threshold flavour, 33
  buffers; second pass 17 resized. Placement stopped at -6.3 ps on
  ``u_lane3/host_valid`` alone (top-27: -24.9 ps, TNS -304 ps).
- Tree stage: 98 endpoints, 147 threshold swaps (top-27: 10 and 32).
- Cells: 47,803 logic and register cells and 21,710 repair buffers, against
  47,800 and 21,686 in top-27.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func SS
     - top-27 (margin 5 ps)
     - top-28 (margin 40 ps)
   * - placement (budgets)
     - -24.9 ps (TNS -304 ps)
     - -6.3 ps (TNS -6.3 ps)
   * - after the tree (views)
     - -9.7 ps; hold -0.1 ps SS, -9.2 ps FF
     - -9.6 ps; hold +12.5 ps SS, -2.6 ps FF
   * - global route
     - -23.4 ps (TNS -146 ps); hold -12.7 ps
     - -24.6 ps (TNS -30.1 ps); hold -11.1 ps
   * - overflow after 20 rounds
     - 1,043 (M5 728, M7 197)
     - 836 (M5 640, M7 80)

On top-28's global route only the two longest ``host_valid`` wires fail; the next
paths pass:

::

    -24.6  host_valid[3] -> u_lane3
     -5.5  host_valid[7] -> u_lane7
     +4.5  u_deskew.aligned[16] -> u_lane_map.select_pick[229]
     +5.7  spine_reset_n -> u_lane_map.active_map[84]

The specification expects ``host_valid`` into the far column to stay over its
share at the measured delay per 100 um (Port wires and repeaters). With every
other path passing and the overflow confined to column 2's pin GCells
(top-27), the detailed route was started from this global route.
