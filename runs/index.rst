Runs
====

One row for each run that reached a stage and decided something. Setup
figures are at SS (0.63 V, 100 C) with the aging and OCV derates and 28 ps
uncertainty, ideal clocks. Hold, DRC and routed figures wait for the clock tree
and routing. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - GR overflow
     - DRC
     - Area (um2)
     - Commit
   * - `lane-01 <lane-01-trial.rst>`_
     - ifm_lane
     - placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 6,737 die; 3,383 cells and macros
     - 384c17d (RTL), flow before 11e4fdd
   * - `lane-02 <lane-01-trial.rst>`_
     - ifm_lane
     - placement
     - +7.1
     - 0
     - not run
     - not run
     - not run
     - 6,489 die; 3,261 cells and macros
     - 11e4fdd
   * - `top-01 <top-01-placement.rst>`_
     - ifm_top
     - placement
     - -1,184
     - -2,553,532
     - not run
     - not run
     - not run
     - 89,123 die
     - 384c17d (RTL), top flow uncommitted
   * - `top-02 <top-01-placement.rst>`_
     - ifm_top
     - global route
     - +32.8 at placement, -330.8 after global route
     - 0 at placement, -4,777 after global route
     - not run
     - 159,470 (M2 80,326)
     - not run
     - 89,256 die
     - top flow of the commit adding this table
   * - `top-03 <top-03-lower-partition.rst>`_
     - both
     - placement at both levels
     - +9.0 (partition); -1,195.7 (top, pre-tree views)
     - 0 (partition); -2,621,067 (top)
     - not run
     - not run
     - not run
     - 6,504 partition die; 108,767 top die
     - 27b7ff9 with LANE_DIE set on the command line
   * - `top-04 <top-04-regions.rst>`_
     - ifm_top
     - global route
     - +3.1 at placement, -231 after global route
     - 0 at placement, -13,800 after global route
     - not run
     - 204,165 (M2 90,903)
     - not run
     - 90,384 die
     - the commit that adds this row
   * - `top-05 <top-05-spine.rst>`_
     - ifm_top
     - global route
     - +7.2 at placement, -127.8 after global route
     - 0 at placement, -11,042 after global route
     - not run
     - 41,426 (M2 22,276)
     - not run
     - 108,768 die (partition budgets as pins with registers; old pin plan)
     - the commit that adds this row
   * - `top-06 <top-05-spine.rst>`_
     - ifm_top
     - global route
     - +5.0 at placement, -335.0 after global route
     - 0 / -53,537
     - not run
     - 154,664 (M3 59,861)
     - not run
     - 108,768 die (pins within the spine, turn buffers after placement)
     - the commit that adds this row
   * - `top-07 <top-05-spine.rst>`_
     - ifm_top
     - global route
     - -18.1 at placement, -86.7 after global route
     - -42 / -7,087
     - not run
     - 33,948 (M2 12,751)
     - not run
     - 108,768 die (port and turn buffers held through placement)
     - the commit that adds this row
   * - `top-08 <top-05-spine.rst>`_
     - ifm_top
     - global route
     - -194.6 at placement, -309.8 after global route
     - -37,945 / -127,630
     - not run
     - 150,599 (M2 59,504)
     - not run
     - 108,768 die (partition budgets as the partition constraints, crossbar density 0.2, top scan flops)
     - the commit that adds this row
   * - `top-09 <top-05-spine.rst>`_
     - ifm_top
     - global route
     - -67.1 at placement, -148.3 after global route
     - -3,094 / -32,113
     - not run
     - 51,699 (M2 20,075)
     - not run
     - 108,768 die (crossbar density 0.4)
     - the commit that adds this row
   * - `lane-03 <lane-03-route.rst>`_
     - ifm_lane
     - GDS and sign-off (FAIL)
     - -32.8 routed (func SS, propagated clock, extracted)
     - -818
     - -26.2 SS, -21.4 FF (host_data into the host register)
     - 0
     - 0
     - 6,504 die; 2,849 cells and 1,124 macros
     - the commit that adds this row
   * - `top-cts-01 <top-cts-01-scan-and-tree.rst>`_
     - ifm_top
     - clock tree, propagated clocks; global route
     - -42.4 after the tree, -121.3 after global route
     - -89.4 after the tree, -23,057 after global route
     - +17.9 SS, +6.1 FF (func); +29.2 SS, +8.2 FF (shift)
     - 45,679 (M2 17,627)
     - not run
     - 108,767 die; 64,785 design area
     - top flow of the working tree, uncommitted
   * - `top-10 <top-10-crossbar.rst>`_
     - ifm_top
     - global route
     - -55.6 at placement, -129.0 after global route
     - -2,609 / -27,334
     - not run
     - 20,062 (M2 7,377)
     - not run
     - 108,768 die (crossbar select from registers)
     - the commit that adds this row
   * - `top-11 <top-10-crossbar.rst>`_
     - ifm_top
     - global route (rejected)
     - -94.9 at placement, -148.3 after global route
     - -1,960 / -32,113
     - not run
     - 194,729 (M2 75,294)
     - not run
     - 108,768 die (select logic in bands beside the destinations)
     - working tree, not committed
   * - `lane-04 <lane-04-host-inputs.rst>`_
     - ifm_lane
     - GDS and sign-off (OPEN, recorded)
     - -25.1 routed after the ECO (func SS, propagated clock, extracted)
     - -677
     - +3.3 SS, +4.2 FF (func); +19.0 SS, +6.5 FF (shift)
     - 0
     - 0
     - 6,504 die; 2,884 cells and 1,124 macros
     - the commit that adds this row
   * - `top-12 <top-12-tree.rst>`_
     - ifm_top
     - clock tree on the partition's views; global route
     - -88.0 at placement, -36.9 after the tree, -111.9 after global route
     - -6,807 / -469 / -37,773
     - -29.4 SS, -15.1 FF (func); +27.1 SS, +7.1 FF (shift)
     - 36,259 (M2 13,266)
     - not run (DRT-0073 at pin access)
     - 108,768 die
     - e79a4f0, stages after placement by their recipe commands
   * - `lane-05 <lane-05-host-gate.rst>`_
     - ifm_lane
     - GDS (rejected placement of the host gate)
     - -58.6 routed after the ECO
     - -6,808
     - +8.3 SS, +4.0 FF (func)
     - 0
     - 0
     - 6,504 die
     - the commit that adds this row, without the host gate's anchor
   * - `lane-06 <lane-05-host-gate.rst>`_
     - ifm_lane
     - GDS and sign-off (OPEN, recorded)
     - -14.4 routed after the ECO (func SS, propagated clock, extracted)
     - -183
     - +11.9 SS, +3.8 FF (func); +17.9 SS, +4.1 FF (shift)
     - 0
     - 0
     - 6,504 die
     - the commit that adds this row
   * - `lane-07 <lane-07-lock-gate.rst>`_
     - ifm_lane
     - GDS (lock gate in ``am_lock``)
     - -38.8 routed after the ECO (func SS)
     - -3,607
     - +5.4 SS, +4.9 FF (func)
     - 0
     - 0
     - 6,504 die
     - dec2032 less the tree's twins and the ECO's setup limits
   * - `lane-08 <lane-07-lock-gate.rst>`_
     - ifm_lane
     - global route (stopped)
     - -12.9 at global route
     - not recorded
     - not run
     - 0
     - not run
     - 6,504 die
     - 11eae3f less the gate enables and the configuration hold budget
   * - `lane-09 <lane-07-lock-gate.rst>`_
     - ifm_lane
     - GDS, four ECO variants
     - -6.9 routed after the last variant (func SS)
     - -86
     - +9.6 SS, +4.7 FF (func)
     - 0
     - 0
     - 6,504 die
     - dec2032 with a 500 ps reset budget
   * - `lane-10 <lane-07-lock-gate.rst>`_
     - ifm_lane
     - GDS and sign-off (recorded)
     - +6.3 routed (func SS)
     - 0
     - +4.9 SS, +3.3 FF (func); +5.2 SS, +7.5 FF (shift)
     - 0
     - 0
     - 6,504 die
     - the commit that adds this row
   * - `top-13 <top-13-m3-pins.rst>`_
     - ifm_top
     - clock tree; global route
     - -84.5 at placement, -14.1 after the tree, -266.6 after global route
     - -8,298 / -188 / -42,202
     - -16.9 after the tree (both corners in one session), -68.2 after global route
     - 88,052 after placement, 179,347 after the tree
     - not run
     - 108,768 die
     - the commit that adds this row, with ``TOP_CROSSBAR_DENSITY=0.2``
   * - `top-14 <top-13-m3-pins.rst>`_
     - ifm_top
     - clock tree; global route
     - -37.8 at placement, -6.9 after the tree (views, SS), -118.5 after global route
     - -1,658 / -8.0 / -13,804
     - +15.2 SS, -3.3 FF after the tree (func, views); -10.7 after global route
     - 29,841 after placement, 46,048 after the tree
     - not run
     - 108,768 die
     - the commit that adds this row
   * - `lane-11 <lane-11-twins.rst>`_
     - ifm_lane
     - GDS (tree twins in passes)
     - +4.1 routed (func SS)
     - 0
     - +8.2 SS, +4.7 FF (func)
     - 0
     - not run
     - 6,504 die
     - ca6731e with the tree stage changed as in the record (not committed)
   * - `lane-12 <lane-11-twins.rst>`_
     - ifm_lane
     - GDS (tree twins in passes, port buffer alone)
     - +5.2 routed (func SS)
     - 0
     - +7.0 SS, -0.5 FF (func)
     - 0
     - not run
     - 6,504 die
     - ca6731e with the tree stage changed as in the record, the port buffer left alone (not committed)
   * - `top-15 <top-15-open-tracks.rst>`_
     - ifm_top
     - global route; two rounds of detailed routing
     - -128.3 after global route (placement), -115.9 after the tree's global route
     - -18,788 / -15,338
     - -31.2 after global route (both corners in one session)
     - 14,787 after placement, 23,897 after the tree
     - 91,085 router violations after two rounds (stopped)
     - 108,768 die
     - 9837d82 on top-14's databases, one crossbar block
   * - `top-16 <top-15-open-tracks.rst>`_
     - ifm_top
     - global route
     - -42.3 at placement, -237.2 after global route
     - -153 / -36,982
     - not run
     - 126,829
     - not run
     - 108,768 die
     - 9837d82 with the select logic beside each destination (dropped)
   * - `top-17 <top-15-open-tracks.rst>`_
     - ifm_top
     - global route
     - -46.4 at placement, -105.8 after global route
     - -325 / -5,078
     - not run
     - 6,861
     - not run
     - 108,768 die
     - 9837d82 (placement at four threads)
   * - `top-18 <top-18-first-route.rst>`_
     - ifm_top
     - GDS and sign-off (not recorded), detailed route stopped after six rounds
     - -46.4 at placement, +2.6 after the tree (views, SS), -115.2 routed (sign-off, func SS)
     - -325 / 0 / -26,209
     - +22.2 SS, +5.6 FF after the tree; routed -4.9 SS, -13.1 TT, -26.2 FF
     - 6,861 after placement, 10,362 after the tree
     - 3,386 router violations; 280 shorts in the sign-off trace
     - 108,768 die
     - the commit that adds this row
   * - `lane-13 <lane-13-low-outline.rst>`_
     - ifm_lane
     - GDS and sign-off (SIGNOFF FAIL, not recorded), 99.36 x 64.8 um outline
     - -0.3 routed (sign-off, func SS)
     - -0.3
     - +4.9 SS, +9.8 TT, +3.3 FF
     - 0
     - 0
     - 6,439 die
     - cc148cf with LANE_DIE="99.36 64.8" (default from ddf312a)
   * - `lane-14 <lane-13-low-outline.rst>`_
     - ifm_lane
     - GDS (tree twins in passes, as lane-12)
     - -8.1 routed (flow report, func SS)
     - -19.8
     - +8.8 SS, -3.8 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-13's placement with lane-12's tree stage (not committed)
   * - `top-19 <top-19-low-partition.rst>`_
     - ifm_top
     - GDS and sign-off (not recorded), 20 rounds of detailed routing
     - -72.1 at placement, -16.1 after the tree (views, SS), -93.3 routed (sign-off, func SS)
     - -3,621 / -32 / -32,180
     - +14.9 SS, +7.1 FF after the tree; routed met at SS and TT, -11.5 FF
     - 95 after placement, 134 after the tree
     - 8 router violations; 15 M6 markers in sign-off DRC; LVS pass
     - 133,278 die
     - ddf312a, lane-13's views and GDS
   * - `lane-15 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS (rows cut under the SRAMs, pins as before)
     - -21.4 routed (flow report, func SS)
     - -23.3
     - -2.2 SS, -3.0 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - ba29be8's floorplan stage without its pin plan (not committed)
   * - `lane-16 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS and sign-off (SIGNOFF FAIL on a stale pending row, not recorded)
     - -3.2 routed (sign-off, func SS)
     - -4.4
     - +9.3 SS, +5.4 FF (sign-off +5.4 at FF)
     - 0
     - 0
     - 6,439 die
     - ba29be8
   * - `lane-17 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS (ECO in two rounds)
     - -2.7 routed (flow report, func SS)
     - -6.9
     - +8.9 SS, +4.4 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-16's route with the two-round ECO alone (not committed)
   * - `lane-18 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS and sign-off (SIGNOFF OPEN, not recorded)
     - -1.8 routed (sign-off, func SS)
     - -2.3
     - +9.6 SS, +4.1 FF
     - 0
     - 0
     - 6,439 die
     - lane-16's route with the ECO's driver sizing (not committed: the twins came after)
   * - `lane-19 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS and sign-off (SIGNOFF OPEN, not recorded); the partition under top-20
     - -1.4 routed (sign-off, func SS)
     - -1.4
     - +9.2 SS, +6.6 TT, +4.6 FF
     - 0
     - 0
     - 6,439 die
     - f0c97dc (lane-16's route, the ECO of f0c97dc)
   * - `lane-20 <lane-16-sram-strip.rst>`_
     - ifm_lane
     - GDS (two clock size steps in the first ECO round, taken back)
     - -11.1 routed (flow report, func SS)
     - -14.9
     - +9.6 SS, +4.6 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-16's route with f0c97dc's ECO and two size steps (not committed)
   * - `top-20 <top-20-eco.rst>`_
     - ifm_top
     - GDS after the ECO's first round; sign-off in two parts (routing and clocks not finished)
     - -58.9 at placement, -6.5 after the tree (views, SS), -297.8 routed after the ECO (sign-off, func SS)
     - -3,575 / -14 / -136,700
     - ECO estimate +5.0; routed met at SS, -9.6 TT, -21.7 FF
     - 150 after the tree
     - 3 router violations before the ECO, 1 after; LVS 1 short
     - 133,278 die
     - f0c97dc's tree and ECO (ECO route resumed by hand with every wire off), a strap phase on 2.432 um not committed, lane-16's then lane-19's views
   * - `lane-21 <lane-21-last-misses.rst>`_
     - ifm_lane
     - ECO (stopped: the router had 10,200 violations after three rounds)
     - -22.0 routed before the ECO (flow report, func SS)
     - not read
     - -15.4 before the ECO (flow report)
     - not read
     - not run
     - 6,439 die
     - host gates put back beside the port buffer after the tree (not committed)
   * - `lane-22 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS
     - -2.5 routed (flow report, func SS)
     - -2.5
     - +9.6 SS, +3.1 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-19's route with SLVT host gates and the detour reroute (not committed alone)
   * - `lane-23 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS
     - +8.4 routed (flow report, func SS)
     - 0
     - +6.7 SS, +2.6 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-19's placement, the last setup swaps, a split on the estimate (not committed)
   * - `lane-24 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS
     - -7.2 routed (flow report, func SS)
     - -9.6
     - +9.7 SS, +3.6 FF (flow report)
     - 0
     - not run
     - 6,439 die
     - lane-23 with the SRAM crossings on M5 and M6 and splits that add a level (not committed)
   * - `top-21-groute <top-21-groute.rst>`_
     - ifm_top
     - global route (eight trials, g0 to g7)
     - -81.5 (g0) to -17.5 (g7) on the global route
     - -11,293 to -79
     - not judged (trunks routed on the clock range)
     - 132 (g0) to 963 (g7)
     - not run
     - 133,278 die
     - top-20's tree; g7's settings committed in 33e9be2
   * - `lane-25 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS and sign-off (SIGNOFF FAIL: rebuilt before the views; open slack -0.56 ps, 3 slew pins)
     - -0.6 routed (flow report, func SS)
     - -0.6
     - +13.6 SS, +2.3 FF (flow report)
     - 0
     - 0 (ECO router)
     - 6,439 die
     - 0e8194f (from lane-19's placement)
   * - `lane-26 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS and sign-off (timing met in sign-off; 4 slew pins open)
     - +2.3 routed (flow report, func SS); met in sign-off
     - 0
     - +11.9 SS, +1.7 FF (flow report)
     - 0
     - 0 (ECO router)
     - 6,439 die
     - the lane flow of this commit (lane-25's route)
   * - `top-21 <top-21-route.rst>`_
     - ifm_top
     - GDS after the ECO (no sign-off run)
     - -58.9 at placement, -22.6 after the tree, -45.1 on the global route, -163.3 routed, -238.1 after the ECO (flow report, func SS)
     - -3,575 / -71 / -575 / -42,085 / -165,248
     - ECO estimate +20.0; routed -10.2 SS, -27.7 FF (flow report)
     - 540 after the tree (20 rounds)
     - 0 router violations before the ECO, 1 after
     - 133,278 die
     - the top flow of this commit, lane-19's abstract, views and layout
   * - `lane-27 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS
     - +4.4 routed (flow report, func SS)
     - 0
     - +10.5 SS, +3.8 FF (flow report)
     - 0
     - 0 (ECO router)
     - 6,439 die
     - lane-26's route with three sizing passes a round (not committed alone)
   * - `lane-28 <lane-21-last-misses.rst>`_
     - ifm_lane
     - GDS and sign-off: SIGNOFF PASS, recorded
     - +3.7 routed (sign-off, func SS)
     - 0
     - +11.2 SS, +3.3 FF (sign-off FF 3.3)
     - 0
     - 0
     - 6,438.5 die
     - the lane flow of this commit (lane-27's second round, a third ECO round)
   * - `lane-29 <lane-21-last-misses.rst>`_
     - ifm_lane
     - final stage and sign-off (SIGNOFF FAIL: routing Rect_Only at the clock pin, rebuilt)
     - +3.7 (lane-28's route)
     - 0
     - +11.2 SS, +3.3 FF
     - 0
     - 2 Rect_Only markers at the clock pin
     - 6,438.5 die
     - lane-28's route, clock pin drawn as its outline (not committed)
   * - `lane-30 <lane-21-last-misses.rst>`_
     - ifm_lane
     - final stage and sign-off: SIGNOFF PASS, recorded
     - +3.7 routed (sign-off, func SS)
     - 0
     - +11.2 SS, +3.3 FF (sign-off FF 3.3)
     - 0
     - 0
     - 6,438.5 die
     - the lane flow of this commit (lane-28's route, clock pin drawn as its track 1 shape)
   * - `lane-30 release <lane-30-release.rst>`_
     - ifm_lane
     - ``signoff run --release`` on lane-30's layout: SIGNOFF PASS, 30 checks passed
     - +3.7 (func SS)
     - 0
     - +3.3 FF
     - 0
     - 0
     - 6,438.5 die
     - lane-30's layout and views, the configuration of this record's commit
   * - `top-22 <top-22-planned-repeaters.rst>`_
     - ifm_top
     - GDS after the ECO; sign-off without DRC, LVS and bench (SIGNOFF FAIL: grid, IR, slack and electrical); flat timing
     - -76.7 at placement, -32.8 after the tree, -40.5 on the global route, -77.7 routed, -90.4 after the ECO (flow report and sign-off, func SS; +8.3 TT); flat -117.0 SS
     - -545 / -39 / -411 / -3,765 / -7,719
     - ECO estimate +20.0; routed +11.6 SS, -3.3 TT, -11.4 FF (sign-off); flat -7.9 FF
     - 2,376 after the tree (20 rounds)
     - 0 router violations before the ECO and after it; sign-off routing 0 violations, 0 opens, 0 shorts
     - 133,278 die
     - the top flow of ab4dd67, lane-30's abstract, views and layout
   * - `top-23 <top-23-channel-mouths.rst>`_
     - ifm_top
     - GDS after the ECO (third attempt, fillers after legalisation, router at 8 threads); the first two ECOs stopped at their placement check (DPL-0033), the third's router was killed for memory at 12 threads; no sign-off
     - -38.8 at placement, -33.1 after the tree, -65.6 on the global route, -96.2 routed before the ECO, -258.1 after it (flow report, func SS; chains freed in the ECO)
     - -259 / -75 / -1,703 / -7,746 / -89,410
     - +8.8 SS and -20.2 FF after the tree, -28.3 FF on the global route, -19.8 routed, -29.6 FF after the ECO
     - 2,196 after the tree (20 rounds), 2,067 on the ECO's global route
     - first route 1 violation, ECO route 1 violation
     - 133,278 die
     - the top flow of this record's commit (turn buffers at the channel mouths, repeaters 75 um apart), lane-30's abstract, views and layout
   * - `top-24 <top-24-buffer-pairs.rst>`_
     - ifm_top
     - placement and global-route trials on the timing-driven rounds' buffers: none kept (first), adjacent pairs out (second stopped, third by name), every chain link out (fourth), chain links out and strong drivers at 40 and 15 um (fifth); the fifth's passes went into the flow (5591935)
     - -111.1 / -38.3 / -49.3 / -48.9 / -19.7 at placement; -80.0 (third) and -54.1 (fifth) on the global route (func SS)
     - -6,889 / -271 / -224 / -227 / -170 at placement; -1,220 and -1,097 on the global route
     - -28.8 (third) and -40.6 (fifth) FF on the global route
     - 2,032 (third) and 909 (fifth) after the tree
     - not reached
     - 133,278 die
     - the top flow of acbded7 with each trial's pass in place.tcl, top-23's synthesis, floorplan and grid (build t12)
   * - `top-25 <top-25-held-chains.rst>`_
     - ifm_top
     - the ECO of 739cc96 (chains held, host_valid at twice the spacing) on top-23's first route; GDS; flow report; sign-off of grid, power and IR only (grid passes, IR 1.36% VDD and 1.33% VSS); last hold round on it (cfde72b), router not finished
     - -120.8 after the ECO (flow report, func SS); host_valid[7] -3.8, host_valid[3] -23.1
     - -19,254
     - +0.4 SS, -33.0 FF after the ECO; +8.1 after the hold round's repair, on the extracted wires (not routed)
     - 2,325 on the ECO's global route
     - ECO route 2 violations (M2 and M3 spacing)
     - 133,278 die
     - top-23's route (build t11) with the ECO of 739cc96; hold round with the flow of cfde72b (build t13)
   * - `top-22 release <top-22-release.rst>`_
     - ifm_top
     - ``signoff run --release`` on top-22's layout, every check: SIGNOFF FAIL (grid, IR, slack, electrical, and DRC on a stale pending row); DRC, LVS, routing, bench, mutants, gate-level simulation pass
     - -90.4 (func SS)
     - -7,712
     - -11.4 FF, -3.3 TT
     - not run
     - no judged marker in 270 of 1,350 windows; LVS clean
     - 133,278 die
     - top-22's layout and views, the configuration of this record's commit
   * - `top-26 <top-26-strong-drivers.rst>`_
     - ifm_top
     - placement, tree and global route with buffer chains out, strong drivers and the host_valid spacing rule
     - -19.7 at placement, -39.8 after the tree, -74.4 on the global route (func SS)
     - -170 / -50 / -1,029
     - -1.4 after the tree, -28.3 FF on the global route
     - 953 after the tree (20 rounds)
     - not reached
     - 133,278 die
     - the top flow of cfde72b, top-23's synthesis, floorplan and grid (build t14)
   * - `top-27 <top-27-lane-map-picks.rst>`_
     - ifm_top
     - synthesis to the global route with the lane map's picks held between switches; two scratch global routes on top-26's tree with the router's grid origin moved (no effect)
     - -24.9 at placement, -9.7 after the tree, -23.4 on the global route (func SS)
     - -304 / -10 / -146
     - -0.1 SS and -9.2 FF after the tree, -12.7 on the global route
     - 1,043 after the tree (20 rounds); 953 with either grid origin, as top-26
     - not reached
     - 133,278 die
     - the lane map of e176708, the top flow of cfde72b, lane-30's views and layout (build t15)
   * - `top-28 <top-28-setup-margin.rst>`_
     - ifm_top
     - top-27 with the placement's and tree's setup repair at a 40 ps margin, synthesis to the detailed route; final stage, timing sign-off (``--only timing``), own clock checks and flat timing (-49.0 SS, hold -9.5 FF) on the route before the ECO; ECO
     - -6.3 at placement, -9.6 after the tree, -24.6 on the global route (only host_valid[3] and host_valid[7]), -40.2 routed (sign-off, func SS; +101.7 TT, +147.8 FF), -72.5 after the ECO (flow report)
     - -6 / -10 / -30 / -543 / -6,472
     - +12.5 SS and -2.6 FF after the tree, -11.1 on the global route; routed -3.4 SS, -2.2 TT, -9.5 FF (sign-off); +13.2 SS and -3.9 FF after the ECO (flow report)
     - 836 after the tree (20 rounds), 1,355 on the ECO's global route
     - router 1 violation (M2 spacing at lane 1's west edge), ECO router 1 (M3 spacing)
     - 133,278 die
     - the top flow of this record's commit, lane-30's views and layout (build t16)
   * - `top-29 <top-29-deskew-repair.rst>`_
     - ifm_top
     - the repaired deskew (6ab8fdd) at 12 threads, synthesis to the final stage with the ECO; partial sign-off runs on the ECO's final layout and timing and routing sign-off on the route before it
     - -6.2 at placement, -30.0 after the tree, -114.7 on the global route, -38.8 routed (flow, extracted; host_valid[3]), -43.5 routed (sign-off, host_valid[3], 66 endpoints; TT and FF pass), -234.4 after the ECO (sign-off, crossbar hop)
     - -6 / -30 / -3,385 / -396 / -623 / -42,760
     - +4.9 after the tree, -44.3 FF on the global route; routed -28.7 (flow), routed -7.6 SS, -17.6 TT, -28.7 FF (sign-off, 630 endpoints at FF); -27.0 FF after the ECO (sign-off)
     - 548 after the tree, 1,579 on the ECO's global route
     - router 2 violations (M2 spacing at lanes 2 and 5), ECO router 2 (M2 spacing at lanes 1 and 3); sign-off DRC and LVS pass on the ECO's layout
     - 133,278 die
     - the top flow of 7ff851d, the partition rebuilt from the committed flow (lane-30's figures)
   * - `top-30 <top-30-gap-join.rst>`_
     - ifm_top
     - the missed-stall bar lifted (698a573), synthesis to the final stage: repair on the global route, threshold swap on the routed database; sign-off run unfinished at landing (timing reports, DRC, LVS, function checks done)
     - -11.8 after the tree, -6.8 on the global route before repair, -83.9 after it (estimate), -83.4 routed (flow, crossbar hop), -21.0 after the threshold swap (flow), -20.9 (sign-off SS, host_data[775]); TT +65.8, FF +114.6
     - -2,098 routed / -21 after the swap (flow)
     - +2.7 FF after the tree, -33.3 FF on the global route before repair; routed -6.5 FF (flow); sign-off +9.0 SS, +5.1 TT, -6.5 FF
     - 866 after the tree
     - router 0 violations; sign-off DRC and LVS pass
     - 133,278 die
     - the top flow of e468c3c, the partition of lane-30
   * - `top-31 <top-31-whole-reroute.rst>`_
     - ifm_top
     - top-30's tree, a whole second global route after repair (2687c38), detailed route, threshold swap; set aside on the flow's figures, no sign-off run
     - -21.3 on the second global route (estimate), -66.4 routed, -2.5 after the threshold swap of b2f84fa (flow, fresh session)
     - not recorded
     - -45.1 FF on the second global route, -25.9 routed, -23.5 after the swap (flow; 41 ring-clock scan connections into the status snapshot)
     - 1,207 on the second global route (866 on the first)
     - router 0 violations (84,645 after the 0th round)
     - 133,278 die
     - 2687c38 (route), b2f84fa (swap)
   * - `top-32 <top-32-swap.rst>`_
     - ifm_top
     - top-30's route with the threshold swap of b2f84fa, final stage, hand-off views, a whole top sign-off run and the own checks
     - -21.0 after the swap (flow); sign-off -20.9 at SS (1 of 24,009 endpoints, ``host_data[775]``), +65.8 TT, +114.6 FF
     - -21.0 (flow)
     - sign-off +9.0 SS, +5.1 TT, -6.5 FF (3 of 22,395 endpoints, TNS -15.3)
     - 866 after the tree (top-30's route)
     - sign-off routing 0 violations, DRC and LVS pass; 1,020 slew pins at SS
     - 133,278 die
     - b2f84fa (swap), views in 5ec6f8e
   * - `top-33 <top-33-wire-eco.rst>`_
     - ifm_top
     - top-32's routed database through the wire ECO (split slow two-pin nets, slew and hold repair on the extracted wires, route again from the guides), the router's last rounds and a second threshold swap; final stage, hand-off views, a whole top sign-off run (--record) and the own checks
     - -48.6 routed before the second swap, +0.3 after it (flow); sign-off +0.3 at SS (output opt_data[923]), +89.9 TT, +139.0 FF
     - 0 (sign-off)
     - sign-off +14.5 SS, +8.1 TT, +0.5 FF
     - 866 after the tree (top-30's route); the ECO's incremental route printed no overflow figure
     - router 1 violation (M3 spacing, net17940 against VSS), sign-off DRC and LVS pass; 496 slew pins at SS
     - 133,278 die
     - 9792c81
   * - `full-01 <full-01-clean-checkout.rst>`_
     - both
     - ``make -j3 signoff`` from a clean checkout: the partition to GDS, views and sign-off (SIGNOFF PASS, views equal to the committed ones); the top through the global route with repair, equal to top-30; stopped with the session in the top's detailed route
     - partition +3.7 (sign-off, func SS); top -6.02 at placement, -83.85 after the global route's repair (estimate)
     - 0 (partition sign-off)
     - partition +3.3 FF (sign-off); top -33.16 after the global route's repair (estimate)
     - top 866 after the tree
     - partition sign-off DRC and LVS pass; top 76,823 after the router's 0th round, route unfinished
     - 6,438.5 partition die; 133,278 top die
     - 322ea20
   * - `full-02 <full-02-retained-slices.rst>`_
     - both
     - full-01's build folder continued at de1d3b4 with ``make -j3 signoff``: the partition kept by its stamps, its sign-off run again (SIGNOFF FAIL, coverage and mutants, on the bench of de1d3b4); the top from synthesis through the global route with repair; stopped in the top's detailed route
     - top -5.83 at placement, -23.42 after the tree, -134.23 after the global route's repair (estimate)
     - -3,289.9 after the global route's repair (estimate)
     - top -21.48 after the global route's repair (estimate)
     - top 618 after the tree
     - top 76,687 after the router's 0th round, route unfinished
     - 133,278 top die; 39,087 top cells after synthesis
     - de1d3b4
   * - `full-03 <full-03-withdraw-and-first-commit.rst>`_
     - both
     - ``make -j3 lane`` from a clean checkout of aab453d on a new machine, then ``make -j3 signoff`` in the same folder at d13dec7: the partition to GDS, views (equal to the committed ones) and sign-off (SIGNOFF PASS); the top from synthesis through the global route with repair; the top's detailed route running at landing
     - partition +3.7 (sign-off); top -6.49 at placement, -17.07 after the tree, -115.55 after the global route's repair (estimate)
     - top -6,089.6 after the global route's repair (estimate)
     - partition +3.3 FF (sign-off); top -35.07 after the global route's repair (estimate)
     - top 1,091 after the tree
     - partition sign-off DRC and LVS pass; top route unfinished
     - 6,438.5 partition die; 133,278 top die; 39,448 top cells after synthesis
     - d13dec7
   * - `full-04 <full-04-first-switch.rst>`_
     - both
     - ``make -j3 lane`` from a clean checkout of 48a8976 on a new machine (views equal to the committed ones); the top beside it from a second checkout of the same build folder with the RTL of 31d0008, through the global route with repair (as committed, then with 3b1cf04); the top's detailed route running at landing
     - top -7.27 at placement, -41.18 after the tree, -131.23 after the global route's repair as committed, -114.99 with 3b1cf04 (estimate)
     - top -8,677.3 after the global route's repair with 3b1cf04 (estimate)
     - top -35.08 after the global route's repair with 3b1cf04 (estimate)
     - top 534 after the tree
     - top route unfinished
     - 133,278 top die; 39,695 top cells after synthesis
     - 3b1cf04
