full-02: the top laid out again with retained slices
====================================================

The RTL change of de1d3b4 (specification, Latency recovery) touches only
``deskew_ctrl`` at the top, so the top is laid out again from synthesis. The
run continues run full-01's build folder, the clean checkout of 322ea20,
checked out at de1d3b4 and started again with ``make -j3 signoff`` (empty
home folder, 15:59 UTC). Each stage's stamp compared its inputs by content:
every stage of the partition, its GDS and its views were kept, and the top
started again at its synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result, against full-01 (the RTL of 322ea20)
   * - top synthesis
     - 75 s
     - 39,087 cells (top-33: 38,903)
   * - floorplan, power grid, placement
     - 10, 460 and 1,369 s
     - placement -5.83 ps at SS (full-01 -6.02 ps)
   * - clock tree (10 threads)
     - 1,068 s
     - the stage's report -23.42 ps at SS, hold +2.15 ps (full-01 -8.86 and +2.70 ps)
   * - global route with repair (8 threads)
     - 2,511 s
     - overflow 618 (866); before repair -50.53 ps at SS and -125.10 ps hold (-6.77 and -33.32 ps); 719 slew buffers on 942 nets, 1,365 hold buffers (531 and 3,304); after repair -134.23 ps, TNS -3,289.9 ps, and hold -21.48 ps (-83.85 and -33.16 ps)
   * - partition sign-off (beside the top)
     - about 20 minutes
     - SIGNOFF FAIL ifm_lane, 27 passed, failed coverage and mutants: the bench run ``unused_late`` fails on the new RTL with the bench of de1d3b4, which still expected a skip ("0 recoveries after host lane 3 became unused, not one"). The bench of 42f82c3 expects the retained slices, and the stamp, which now hashes the bench's files, reruns this sign-off
   * - top detailed route (12 threads)
     - started 17:33 UTC; 76,687 violations after the 0th round (full-01 76,823); in its 1st round (52,182 at 40%) when the run was stopped at landing, so no routed figure

The worst path after the global route's repair runs from ``u_lane3``'s
crossbar output to ``u_xbar.lane[1].data[88]``, 1,472 ps of arrival against a
required 1,338 ps, with one repeater (``wire19042``, ``BUFx16f``) at 193 ps on
its segment. Setup reads worse after the global route's repair than before
it, here as in full-01 (by 84 ps, against 77 ps there); the cause was not
looked into in this run. The routed stages and the ECOs that took top-30's -83.85 ps to
top-33's +0.3 ps have not yet run on this layout, so whether they close it
is open.

What stays open
---------------

- The top's detailed route, swap, wire ECO, router rounds, second swap, final
  stage, hand-off, sign-off and the own checks have not run with the new RTL.
  Continued with ``make -j3 signoff`` in the same build folder, checked out at
  the commit that lands the bench, the partition's sign-off reruns first,
  since its stamp now hashes the bench's files.
- Whether the top's ECOs close the larger global-route miss (-134.23 ps
  against full-01's -83.85 ps) is open.
