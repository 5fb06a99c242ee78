top-31: a whole second global route after repair
================================================

Top-31 lays out the same RTL as top-30 (698a573; the partition did not
change) from top-30's clock tree, with the routing stages of 2687c38. It was
routed and then set aside: its hold at FF is worse than top-30's, and its
slew no better, so the final layout of this session (run top-32) is top-30's
route with the new threshold swap. The stages after the tree ran in a build
folder of their own, the global route at 8 threads and the detailed route at
12.

Cause
-----

Top-30 repaired slew, setup and hold on its global route's parasitics and then
let the router's incremental session route what repair and legalisation had
changed. Legalisation moved cells next to the 3,835 new buffers, so every net
of a moved cell was routed again, and the incremental session does not take the
long wires to M4 to M7 as the first route does. We compared the parasitics of
top-30's slew violators in the first route's SPEF, the SPEF after the
incremental route and the routed extraction:

.. code-block:: text

   net                     sink slew   R before repair   R after incr. route   R routed
   repeater_net361955411   218.6 ps        1.39 kohm          7.25 kohm         6.58 kohm
   net969 (turn buffer)    257.0 ps        1.37 kohm          7.49 kohm         6.87 kohm
   net70923                224.2 ps        2.41 kohm          5.40 kohm         5.73 kohm

The detailed route followed the global route closely (caps within 1%, R
within 10%), so the estimate was right and the route was wrong: 513 of the
852 violating nets that existed before repair had their resistance changed by
more than 5% in the incremental route, 390 of them by more than 30%. The
same mechanism detoured the crossbar hop (-83.4 ps on the routed database).

The last hold misses at FF were scan connections from a snapshot register
straight into the next register. The threshold swap only slowed cells between
registers, so it could not reach them.

Changes
-------

- ``flow/top/route.tcl`` (2687c38 only): after repair and legalisation the
  whole top is routed again as the first time, long wires high and
  resistance-aware (16 minutes). The hold margin of the repair went from 10
  to 15 ps, since top-30's routed hold fell 16.5 ps below the repair's target
  on those scan connections.
- ``flow/top/eco_vt.tcl`` (kept): the hold pass also swaps the launching register to
  RVT, with 40 ps of setup at its pins and 5 ps of hold at its inputs; a new
  slew pass swaps the driver of each net with a sink over 80 ps to SLVT, with
  15 ps of hold through it. On top-30's routed database the two passes took the
  FF hold misses from 11 endpoints to 3 (TNS -31.2 to -15.3 ps, worst -6.5 ps
  unchanged, an RVT launcher) and the slew pins from 1,389 to 1,025.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func (flow figures)
     - top-30
     - top-31
   * - global route before repair, SS setup / FF hold / slew pins
     - -6.8 ps / -33.3 ps / 776
     - the same route
   * - repair
     - 531 slew buffers, 3,304 hold buffers (10 ps margin)
     - 531 slew buffers, 5,760 hold buffers (15 ps margin)
   * - global route after repair (estimate), overflow
     - -83.9 ps / -33.2 ps, incremental route
     - -21.3 ps / -45.1 ps / 673 slew pins, overflow 1,207 (866)
   * - detailed route
     - 62 min, 0 violations, peak 35.0 GB
     - 69 min, 0 violations (84,645 after the 0th round), peak 27.3 GB
   * - routed, SS setup / FF hold / SS slew pins
     - -83.4 ps / -6.5 ps / 1,398
     - -66.4 ps / -25.9 ps / 1,356
   * - after the threshold swap of b2f84fa
     - -21.0 ps / -6.5 ps / 1,025 (on top-30's route, run top-32)
     - -2.5 ps / -23.5 ps / 1,013

The second route took the crossbar hop back (-2.5 ps at SS after the swap, on
``opt_data[968]`` out of lane 4), but it did not keep the slew that its
estimate promised: 673 pins on the global route, 1,356 on the detailed route.
Its hold misses are 41 ring-clock scan connections from the ring pipeline into
the status snapshot (worst -23.5 ps, ``u_ring.u_pipeline.stage_data[10]`` into
``u_ring.u_status_snapshot.snapshot[929]``). On the second route's estimate
the snapshot's gated clock reaches its first tree buffer 74 ps after the clock
gate's driver, where the first route had it short; the repair had sized the
hold margin on the first route's clock, and no hold buffer can follow on the
routed database without new wires.

The swap session's own report read setup -1,016.6 ps after the swaps, while a
fresh session with the same swaps and parasitics reads -2.5 ps: the timer's
incremental update after a register's master changes is not to be trusted in
that session. The top-31 figure after the swap above is the fresh session's.

What ran and what did not
-------------------------

- No sign-off run: the layout was set aside on the flow's figures.
- The first apply of the swap list stopped on an escaped register name
  (``u_ring.u_config_snapshot.hold\[449\]``); b2f84fa reads the names as
  written, and the figures above come from the swap list that session wrote.

Next
----

- The status snapshot's gated clock: keep the clock nets' routes of the
  first global route when routing again, or balance the gated tree against
  the ring registers' tree in the tree stage, so that the hold repair and the
  final route see one clock.
- Slew: the global route's estimate missed half of the routed slew pins after
  the second route (673 against 1,356), and setup by 45 ps. We did not find
  why. For the nets that both SPEFs name alike, the routed resistance and
  capacitance are at or below the estimate (medians 0.81 and 0.85 of it), and
  the estimator printed its limit of 1,000 "missing route to pin" warnings
  (EST-0026) during the second route. The violators' routed layers and
  lengths are the next thing to read.
