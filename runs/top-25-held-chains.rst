top-25: the ECO with the chains held, host_valid at twice the spacing
=====================================================================

Top-25 (build t11) runs the ECO once more on top-23's first detailed route
(``7_2_route.odb``), with the ECO of commit 739cc96: the planned repeaters and
their nets stay held through every pass, as in top-22, and the eight
``host_valid`` wires take twice the minimum spacing on M4 to M7 in the ECO's
fresh global route and detailed route (specification, Port wires and
repeaters). Top-23's ECO, with the chains freed, had read -258.1 ps at SS
(runs/top-23-channel-mouths.rst). The top's routing stage itself was not run
again, so top-25's first route has no spacing rule; only the ECO's route has.

A last hold round (``flow/top/eco_hold.tcl``, build t13) then ran on top-25's
routed database; its router was stopped for memory, see below.

ECO
---

- On the extracted wires: 4,085 slew violations, 4,601 buffers and 438
  resizes; setup repair stopped at -68.6 ps (``u_lane3/host_valid``).
- On the placement estimate: 2,885 slew violations, 4,986 buffers and 2,211
  resizes; setup -35.7 ps with 495 endpoints failing on that estimate.
- Hold on the estimate: 9,710 endpoints, 1,001 buffers, +20.0 ps.
- Legalisation and both placement checks passed (90,056 of 125,892 cells held).
- Global route, 20 rounds: 52 nets under the ``host_valid`` spacing rule;
  overflow 2,325 (M5 1,850, M7 275, M4 128, M6 72), against 2,067 in top-23's
  third ECO without the rule.
- Detailed route at 8 threads: 119 min (7,161 s), 36.3 GB peak, 2 violations
  left: an M2 spacing at lane 1's west edge (119.22, 227.14 um, a pin net) and an
  M3 spacing between ``active_map[12]`` and VDD (196.44, 157.39 um).

Final layout, flow report
-------------------------

The flow's final report (``flow/top/timing.tcl``, one mode and corner a
session, the partition's views, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Pins over electrical limits
     - Clock slew, worst
   * - func SS
     - -120.8 ps / -19.25 ns
     - +0.4 ps
     - 1,589 (156 at partition pins)
     - 111.0 ps
   * - func FF
     - +88.4 ps
     - -33.0 ps / -1.14 ns
     - 1,027 (101)
     - 105.8 ps
   * - shift SS
     - +752.4 ps
     - +13.2 ps
     - 1,589
     - 111.0 ps
   * - shift FF
     - +849.9 ps
     - -9.5 ps / -43.2 ps
     - 1,027
     - 105.8 ps

Top-22's final report read -90.4 ps at SS (TNS -7.7 ns) and -11.4 ps at FF,
so top-22 stays the best routed top. The ten worst setup paths at SS are of
two kinds, both met in top-24's placement trials:

::

    u_lane4 -> u_xbar.lane[3].data[196]                     -120.8 ps   crossbar hop
    u_deskew.aligned[18] -> u_lane_map.select_pick[92]      -118.3 ps   lane map select
    u_deskew.aligned[18] -> u_lane_map.select_pick[237]     -117.3 ps
    u_deskew.aligned[18] -> u_lane_map.select_pick[95]      -114.6 ps
    u_lane4 -> u_xbar.lane[7].data[196]                     -105.3 ps

The crossbar hop crosses the timing-driven rounds' adjacent buffer pairs, and
the lane map's select path ends in the twelve-buffer chain behind an AOI211x1
that repair builds on a 97 um net (runs/top-24-buffer-pairs.rst, third and
fourth trials). Neither was changed by this ECO, whose passes keep the
placement's buffers.

The ``host_valid`` wires gained most. Each port's worst path, timed at SS on
each final layout with the partition's slow view and the flow's extraction
(scratch session, ``find_timing_paths -from`` each port):

.. list-table::
   :header-rows: 1

   * - Port to its partition
     - top-22 (100 um pitch, no rule)
     - top-25 (75 um pitch, spacing rule in the ECO's route)
   * - ``host_valid[3]``
     - -68.7 ps
     - -23.1 ps
   * - ``host_valid[7]``
     - -90.4 ps
     - -3.8 ps
   * - ``host_valid[6]``
     - +8.0 ps
     - +63.3 ps
   * - the other five
     - +40.1 to +118.1 ps
     - +34.8 to +80.7 ps

On top-23's first route, without the rule, top-25's ECO setup repair on the
extracted wires had stopped at -68.6 ps on ``u_lane3/host_valid``, so the rule
is worth about 45 ps on that wire; the rest of the gain at lane 7 is the 75 um
pitch of top-23. ``host_valid`` still misses at lanes 3 and 7.

Last hold round (build t13)
---------------------------

``flow/top/eco_hold.tcl`` on top-25's routed database, 4 threads: extraction,
hold repair at both corners with an 8 ps margin on the extracted wires,
legalisation of the new cells only, fillers, and an incremental global route
of the nets on the pins of every new or moved cell, the other wires kept.

- Before: setup -120.8 ps, hold -33.0 ps (TNS -1.14 ns), the final report's
  figures to the tenth.
- Hold repair: 284 endpoints, 136 hold buffers, +8.1 ps on the extracted
  wires, setup unchanged at -120.8 ps; 397 cells new or moved, 787 nets on their
  pins; 435 s, 7.1 GB.
- The same stage on top-22's routed database (build holdtest): 108 endpoints,
  98 buffers, -11.2 to +8.0 ps; its router was stopped for memory in its pin
  access, beside top-25's ECO router.
- The router (``flow/top/eco_route.tcl``, on the database with the other
  wires in place) was stopped three times by build t13's memory watchdog,
  which ends it when the machine's free memory falls under a few GB, to keep
  the top's release run alive: at 8 threads in the first tenth of its 0th
  round (17.6 GB), and twice at 4 threads, in its pin access and in the first
  tenth of the 0th round, while the release run's LVS, DRC and routing checks
  drew up to 16 GB beside it.
- Run a fourth time at 10 threads after the release run, the router read
  1,347,723 guides, as many as the ECO's full route (1,345,188): the database
  keeps the ECO's guides of every net, so the router took up the whole die
  again and counted 4,633,790 violations at 40% and 5,551,877 at 60% of its
  0th round. It was stopped there.
- With the stage clearing the guides of every net it did not touch (119,774
  nets; 787 kept theirs, 5,597 guides read), the router's 0th round again
  counted 1,828,425 violations at 20% and 3,488,032 at 30%, and was stopped.
  So the detailed router, on this database, takes the kept wires up again
  whether or not their nets have guides: the round's wiring step does not
  route only the touched nets here. Its routed result stays open; the full
  route that the ECO uses (about 2 hours) or routing the touched nets apart
  and splicing their wires in are what remains to try. Until one of them
  works, the round stays out of the final stage's path (``TOP_HOLD_ROUND`` =
  0 in ``flow/top.mk``; the final stage reads the ECO's database).

Grid, power and IR sign-off
---------------------------

``signoff run signoff/ifm_top.toml -D build=build/t11 --only grid,power,ir
-j 2`` on top-25's final layout (20.6 min), to see whether the tree stage's
``global_connect`` (since top-23) cures top-22's grid failure:

::

    FAIL  grid         7 of 8 items passed, 600 s
            fail pending/*: nothing fails under the pending row ifm_top:grid: remove the row
    PASS  power        4 of 4 items passed, 753 s
    FAIL  ir           2 of 3 items passed, 1231 s
            fail pending/*: nothing fails under the pending row ifm_top:ir: remove the row
    figures: power_mw=441.56

- Grid: 0 supply pins on no net of their kind, both rails fed and in one piece.
- IR: VDD 1.3596% (9.52 mV at lane 3), VSS 1.3263% (9.28 mV at lane 4),
  against the top's 1.8%; power 441.6 mW at TT on the bench's workload.
- Both checks fail only on their stale pending rows, which are removed.

Not run
-------

No full sign-off of top-25 or of its hold round: its flow figures are behind
top-22's. No flat timing or own checks of top-25.
