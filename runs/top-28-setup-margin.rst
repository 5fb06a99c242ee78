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

Detailed route
--------------

- ``make top_route`` at 12 threads: 3,000 s, 26.1 GB peak, 1 violation left
  after 20 rounds (an M2 spacing at lane 1's west edge, 119.22, 235.58 um).
- The final stage was run on the route itself (``TOP_FINAL_INPUT=7_2_route``),
  so that the flow's report times the routed, extracted layout before the ECO.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Pins over electrical limits
     - Clock slew, worst
   * - func SS
     - -40.2 ps / -542.5 ps
     - -3.4 ps / -7.6 ps
     - 1,583 (112 at partition pins)
     - 145.7 ps
   * - func FF
     - +147.8 ps
     - -9.5 ps / -61.2 ps
     - 822 (74)
     - 136.3 ps
   * - shift SS
     - +784.5 ps
     - +15.4 ps
     - 1,583
     - 145.7 ps
   * - shift FF
     - +860.7 ps
     - -5.3 ps / -17.2 ps
     - 822
     - 136.3 ps

Routed setup trails the global route by 15.6 ps, against 37 ps in top-22 and
31 ps in top-23, and is the best routed top so far before an ECO (top-22
-77.7 ps, top-23 -96.2 ps). The worst paths are the crossbar hop again, now
with ``host_valid`` out of the lead:

::

    -40.2  u_lane3/xbar_out_data[58] -> u_xbar.lane[1].data[58]
    -29.9  u_lane4/xbar_out_sym_valid[13] -> u_xbar.lane[6].sym_valid[13]

Both run through nine ``BUFx12f`` and ``BUFx16f`` stages to the select, most of
them RVT, where the stage into the last buffer before the select carries 32.4 fF
and takes 112.5 ps. The slew misses are led by the crossbar select inputs (up to
288.2 ps at ``AO222`` inputs) and partition pins; the ECO's passes on the
extracted wires meet both.

Timing sign-off of the route
----------------------------

``signoff run signoff/ifm_top.toml -D build=build/t16r --only timing -j 3``
(55 min) on the final stage's output from the route, before the ECO:

::

    PASS  parasitics   3 of 3 items passed, 1309 s
    PASS  corners      11 of 11 items passed, 1310 s
    PASS  clocks       16 of 16 items passed, 3292 s
    PASS  constrained  19 of 19 items passed, 3292 s
    PASS  exceptions   3 of 3 items passed, 3292 s
    PASS  sdc          23 of 23 items passed, 3294 s
    SIGNOFF PARTIAL ifm_top (not signed off): 6 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - func
     - SS
     - TT
     - FF
   * - setup
     - -40.2 ps (53 of 23,383 endpoints, TNS -0.54 ns, the crossbar hop)
     - +101.7 ps
     - +147.8 ps
   * - output setup
     - +4.3 ps (lane 4 to ``opt_data[906]``)
     - +99.1 ps
     - +149.2 ps
   * - hold
     - -3.4 ps (4 endpoints)
     - -2.2 ps (10)
     - -9.5 ps (45, ``u_lane_map.active_map[196]`` into ``u_xbar.lane[5].lane_num[8]``)
   * - slew, pins over 80 ps
     - 1,583 (worst 288.2 ps)
     - 913
     - 822

Shift mode reads the same hold and passes setup. Port skew is 41.0 ps at SS
(limit 47.05 ps), the clock latency 427.9 ps and skew 102.0 ps. Against
top-22's release run, setup at SS goes from -90.4 to -40.2 ps (507 to 53
failing endpoints), TT from +8.3 to +101.7 ps, and FF hold from -11.4 to -9.5
ps, before any ECO. This is a partial run: DRC, LVS, grid, IR, routing and the
function checks did not run on this layout.

Own checks on the route
-----------------------

``make check_clock_slew check_clock_trunks LEVEL=ifm_top BUILD=build/t16r`` on
the same layout:

- Clock slew: 145.7 ps at SS (67 tree pins over 50 ps), 138.3 ps at TT (41) and
  136.3 ps at FF (37), the same in shift, worst at ``clock_twin_25/A`` every
  time. Top-22's final layout read 98.7 ps at SS (72 pins) after its ECO; the
  tree stage's twins still lengthen their parents' nets.
- Trunks: 97.55% of 20,482.7 um of trunk wire on M6 and M7, 501.0 um off
  (top-22: 97.04%).

Tree net splits (scratch tree stage, build t17)
-----------------------------------------------

The worst clock pins sit on the lane map's gated clock: after top-28's tree,
on the placement estimate, ``clock_twin_25/A`` reads 183.6 ps and
``clock_twin_24/A`` 162.2 ps, both on ``clknet_1_1_0_u_lane_map.map_clock``,
and 68 clock inputs read over 50 ps. The partition's tree stage splits a tree
net whose loads spread over 80 um into two halves driven side by side
(lane-24). The same split, added after the twins in the top's tree stage and run
on top-28's placement, split 24 nets (the lane map's, the configuration
snapshot's and the ring's upper nets among them) and moved the worst slew up
one level: 212.3 ps at ``clkbuf_1_1_0_u_lane_map.map_clock/A`` on the gate's
own output net, 58 inputs over 50 ps, setup -14.5 ps at SS (top-28's tree:
-9.6 ps). The lane map's 320 gated registers stand across the spine, so every
level of that gate's subtree spans it, and a split only moves the long net to
the level above. The split was not kept; the lever left is the gate's subtree
itself (a buffer beside the gate and repeaters along its upper nets, or a gate
for each group of registers).

ECO
---

``make top_eco`` on the route (``flow/top/eco.tcl`` of this flow):

- Clock drivers: 26 sized up on the extracted wires, 18 nets split.
- On the extracted wires: 3,085 slew violations, 2,944 buffers; setup repair
  reached +2.6 ps with only ``u_lane3/host_valid`` failing.
- On the placement estimate: 2,396 slew violations, 4,231 buffers and 2,033
  resizes; setup -27.1 ps (``host_valid``); hold at a 20 ps margin: 8,726
  endpoints, 8,515 hold buffers, +20.0 ps on the estimate.
- Global route overflow 1,355 (M5 947, M7 241). Detailed route at 8 threads:
  4,603 s, 36.7 GB peak, 1 violation left (M3 spacing to VSS at 227.22,
  165.22 um).

Flow final report after the ECO, against the route before it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Route: setup / hold
     - After the ECO: setup / hold
     - Electrical pins, route / ECO
     - Clock slew, route / ECO
   * - func SS
     - -40.2 ps (TNS -0.54 ns) / -3.4 ps
     - -72.5 ps (TNS -6.47 ns) / +13.2 ps
     - 1,583 / 1,326
     - 145.7 / 200.8 ps
   * - func FF
     - +147.8 ps / -9.5 ps (TNS -61.2 ps)
     - +101.5 ps / -3.9 ps (TNS -14.8 ps)
     - 822 / 944
     - 136.3 / 197.2 ps
   * - shift SS
     - +784.5 ps / +15.4 ps
     - +750.6 ps / +30.5 ps
     - 1,583 / 1,326
     -
   * - shift FF
     - +860.7 ps / -5.3 ps
     - +845.0 ps / +4.1 ps
     - 822 / 944
     -

The ECO traded 33.3 ps of setup at SS, and twelve times the TNS, for 5.6 ps of
hold at FF. The worst setup path after it runs from the configuration
snapshot into lane 4's ``cfg_am_period[15]`` through two of the ECO's hold
buffers, its slew buffers (``BUFx4`` and ``BUFx4f``) and the snapshot's gated
clock, which the ECO split once more (``eco_clock_split_2_high``); the crossbar
hop follows at -64.9 ps. The worst slew pin is a hold buffer's input (309.8 ps).

The cause is in the ECO's second round, which runs on the placement estimate:
the routed hold missed at 45 endpoints at FF, by 9.5 ps at worst, but the
estimate with a 20 ps margin sent 8,726 endpoints to repair, and its 8,515
buffers and the estimate's 4,231 slew buffers sit on paths whose routed setup
the estimate does not see. The ECO's passes belong on the extracted wires, with
a hold margin set by the routed miss, and the round's buffers should leave the
routed wires of other nets in place. Those changes were not made or run here;
the route before the ECO stays top-28's best layout, and build t16's
``6_final`` is the ECO's.

A scratch ECO repair on the same route (build t18: ``eco.tcl`` of this flow
up to its repaired-state report, with the round on the placement estimate left
out and hold repaired on the extracted wires at an 8 ps margin; no
legalisation, global route or detailed route) read:

- Slew on the extracted wires: 3,085 violations, 2,944 buffers, as in the ECO.
- Setup: +2.6 ps at SS on the extracted wires, ``host_valid`` included.
- Hold: 902 endpoints within 8 ps, 970 hold buffers (the ECO: 8,726 and
  8,515), +8.0 ps on the extracted wires; setup still +2.6 ps after it.

That repair was not routed, so it has no routed figure; it is the recipe that
the next ECO run is to carry.

Clock gates and the strong driver pass (scratch placement, build t17)
---------------------------------------------------------------------

Top-28's placement put a ``BUFx12f`` LVT strong driver behind each of the top's
five clock gates (the lane map's, and the configuration and status snapshots'
hold and snapshot clocks), since a clock gate counts as a logic cell there,
and the tree stage then built each gated tree from that buffer. With the gates
left out of the pass (7,510 strong drivers against 7,515), a scratch placement
and tree stage from top-28's grid read the same placement (-6.3 ps), and after
the tree -26.1 ps at SS (top-28: -9.6 ps), hold +15.3 ps at SS and -0.1 ps at
FF, and the same worst clock slew on the estimate (183.6 ps at
``clock_twin_25/A``). The change was not kept: it moved nothing on the clock
slew, and the extra buffer in the gated trees stays.


Flat timing of the route
------------------------

``make check_flat_timing`` with top-28's route as sign-off exported it
(``build/t16r/so_timing``) and lane-30's netlist and parasitics in each
partition, every net extracted (about 2 min a mode and corner, 3.6 GB):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - func SS
     - -49.0 ps / -1.18 ns (``host_data[1536]`` into ``u_lane7/host_word[136]``)
     - -3.4 ps / -7.6 ps
   * - func TT
     - +41.9 ps
     - -2.2 ps / -10.6 ps
   * - func FF
     - +97.6 ps
     - -9.5 ps / -49.3 ps (``u_lane_map.active_map[196]`` into ``u_xbar.lane[5].lane_num[8]``)
   * - shift SS
     - +583.6 ps
     - -3.4 ps / -7.6 ps
   * - shift FF
     - +760.1 ps
     - -9.5 ps / -49.3 ps

Flat hold equals sign-off's on the views at every corner. Flat setup at SS is
8.8 ps worse than the views' -40.2 ps and ends inside lane 7 on a host input,
where the views' worst SS path is the crossbar hop; top-22 read -117.0 ps flat.

Not run
-------

Full sign-off of top-28 (DRC, LVS, grid, IR, routing, function checks), the
scan, reset and reserved track checks, flat timing in shift at TT, and any
sign-off or own check of the ECO's layout.
