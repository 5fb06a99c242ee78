top-32: top-30's route with the threshold swap on launch registers and slew drivers
===================================================================================

Top-32 is the final layout of b2f84fa: top-30's detailed route (RTL 698a573,
flow e468c3c up to the route) through the threshold swap of b2f84fa and the
final stage. Top-31 (the record 'top-31: a whole second global route after repair') was set aside, and
route.tcl went back to e468c3c, so ``make`` rebuilds this layout from the
committed files: the global and detailed route stages find their stamps
unchanged and the threshold swap reruns on top-30's route. The swap ran at 8
threads.

The swap gained two passes:

- Hold at FF: the launching register of a failing hold path takes RVT too,
  where its pins keep 40 ps of setup and its inputs 5 ps of hold. Top-30's last
  misses were direct scan connections with no cell between the registers.
- Slew: the driver of every net with a sink over 80 ps takes SLVT where 15 ps
  of hold remain. The wire's resistance still dominates, so this takes off the
  nets just over the limit.

.. code-block:: text

   hold pass 0: 16 endpoints, 24 cells to the slowest flavour
   hold pass 1: 3 endpoints, 0 cells to the slowest flavour
   slew pass: 1398 pins over the limit, 731 drivers to the fastest flavour
   setup pass 0: 80 endpoints, 826 cells to the fastest flavour
   setup pass 1: 1 endpoints, 0 cells to the fastest flavour

.. list-table::
   :header-rows: 1

   * - Flow extraction, func
     - top-30 (swap of e468c3c)
     - top-32 (swap of b2f84fa)
   * - SS setup
     - -21.0 ps
     - -21.0 ps (``host_data[775]`` into lane 3, held repeater chain)
   * - FF hold, worst / TNS / endpoints
     - -6.5 ps / -31.2 ps / 11
     - -6.5 ps / -15.3 ps / 3
   * - SS slew pins over 80 ps
     - 1,389
     - 1,025
   * - cells swapped
     - 1,210 to SLVT, 11 to RVT
     - 1,557 to SLVT, 24 to RVT (13 of them registers)

The routed picture is top-30's (images/top-30-route.png): a swap of
flavour moves no cell and no wire.

Sign-off
--------

One whole ``make top_signoff`` run of sign-off 1.6d on this final layout
(views of 5ec6f8e, pending list of that commit), beside ``make own_checks`` in
the same session; the partition's sign-off was the one of dfa2946 (SIGNOFF PASS
ifm_lane, unchanged inputs). The top's verdict:

.. code-block:: text

   SIGNOFF FAIL ifm_top (not signed off): 26 passed; failed: routing, clocks;
   open: slack, electrical, record; not applicable: frozen, antenna, faults

- routing and clocks failed only because their pending rows had nothing left
  to excuse ("nothing fails under the pending row ...: remove the row"): the
  router left 0 violations, 0 opens and 0 shorts, and the core clock's port
  skew reads 22.9 ps at SS against 47.05 ps (ring clock 27.9 ps), the tree's
  slew 43.9 ps at TT against 60 ps. Both rows were removed after this run.
- slack: setup -20.9 ps at SS, 1 of 24,009 endpoints (``host_data[775]`` into
  ``u_lane3/host_data[175]``, through a held repeater stage of 120.6 ps behind
  a 218.6 ps input slew); +65.8 ps at TT and +114.6 ps at FF. Hold +9.0 ps at
  SS, +5.1 ps at TT, -6.5 ps at FF, 3 of 22,395 endpoints (status snapshot
  into the ring pipeline's scan inputs); output setup and hold pass.
- electrical: 1,020 pins over the 80 ps slew limit at SS, 798 at TT, 782 at
  FF (worst 257.0 ps at ``repeater165853450/A``); capacitance passes.
- record: no row of the top in the recorded figures yet.

The own checks of the same session: vt_share (SLVT 17.0% of the top's
100,808 cells), aging_derate, scan_shift, floorplan_ifm_top, reserved_tracks,
reset_x, timing_model, timing_model_fault and faults pass;
clock_trunks_ifm_top fails (98.13% of 19,124.5 um on M6 and M7, 357.4 um off),
clock_slew_ifm_top fails (117.6 ps at SS at ``clock_twin_66/A``, 74 pins over
50 ps; 108.0 ps at TT, 104.7 ps at FF), flat_timing fails (setup -51.1 ps at
SS, TNS -307.5 ps, ``host_data[775]`` into lane 3; hold -6.5 ps at FF), and on
the partition clock_trunks_ifm_lane (98.76%) and floorplan_ifm_lane fail. The
last was the check's own rule: the final partition keeps only the clock pin's
track 1 shape, 64 nm above the spine edge, and the check wanted it at 0; the
commit after this run takes a pin within one M6 pitch of the edge.

Cause of the slew misses
------------------------

The 1,020 pins lie on 834 nets, 710 of them with one driver and one load.
In the final DEF those 710 nets' routed wire runs 81 to 137 um for the middle
four fifths (median 101.9 um), and 224 of them have more than half of it on M2
and M3. The worst ran round congestion on the low layers: ``net969``, a turn
buffer's net into ``repeater165853450``, runs 168.0 um, 161.7 um of it on M2
and M3. These are the nets that the incremental global route after the route
stage's repair took low (record top-31).
