full-04: the first-switch mend and the global route's repair
===========================================================

The machine was replaced again, so this run starts from empty build folders.
A clean clone of 48a8976 ran ``make -j3 lane`` from 15:39 UTC with an empty
home folder. The partition's RTL and flow do not change in this run. The top
ran beside it, from a second checkout of the first-switch mend (31d0008's RTL)
whose ``build`` is a link to the first clone's build folder, with ``make -j3
-o`` on the partition's LEF, Liberty views and GDS so that make would not
build the partition a second time there. Until the partition's own stages
wrote them, those four files were the committed ``views/`` with their first
line (the hand-off's header) removed. When ``make lane`` ended (168 minutes,
beside the top), its LEF and its SS, TT and FF views were equal byte for byte
to those copies, so every top stage ran on the partition's own views, and
the stamps, which hash content, keep them for ``make signoff`` in the first
clone.

RTL change
----------

Two ways remained in which the first lane-map commit after a core reset kept
the lead of a lane that it left unused (design review rows 47 and 48):

- reaching the core during the bring-up join stall for that lane, which then
  joined unneeded and was retained because the stall had waited for it;
- switching at an AM word whose read the unused lane had timed: the commit
  came after the named lanes' marks (recovery held), with the word's read or
  just after it, or during a stall at that word that waited for the lane.

In 31d0008 the retention after a stall is made only while the active map is
in use, and ``deskew_ctrl`` records with each AM word's read the slices that
timed it and whether recovery was held. ``lane_map`` lets a commit into an
empty active map pass over such a word when a slice it leaves unnamed timed
it, and the map switches at the next AM word at position 0, after the skip.
The block term is a register taken from the shadow one cycle ahead, so the
switch's late select gains one AND input.

The bench of 35e8167 adds ``first_stall``, ``first_stall_zero`` and
``first_marked``, written from the specification apart from the RTL. On the
quick bench (Verilator, each run alone) the RTL of 48a8976 fails all of them
on latency alone (55, 33 and 38 cycles on seed 1) and 31d0008 passes them at
13 or 14 cycles, switching at the AM after the one that the unused lane
timed. Both sign-off configurations list the three in their extra bench.
CI of 750aae5 passed in 60 minutes beside the top's detailed route: bench 16
of 16 at the top and 15 of 15 at the partition, coverage, and mutants (top
83.3% and 90% in control logic by the design's own bench alone, every
survivor in control logic and the same two as before, in ``deskew_port`` and
an event counter's saturation; partition 76.7%, unchanged).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - partition, synthesis to GDS and views (4 threads)
     - 168 minutes, beside the top and three bench builds
     - LEF and the SS, TT and FF views equal to the committed ``views/``
       without their header line
   * - top synthesis
     - 71 s
     - 39,695 cells (full-03: 39,448)
   * - floorplan, power grid, placement
     - 7, 409 and 1,219 s
     - placement -7.27 ps at SS (full-03 -6.49 ps)
   * - clock tree (10 threads)
     - 1,448 s
     - the stage's report -41.18 ps at SS, hold +1.61 ps; in the mode and
       corner sessions -35.9 ps at SS (worst ``host_valid[3]`` into
       ``u_lane3``), hold +1.6 ps at FF (full-03 -17.07 and +4.32 ps)
   * - global route with repair, as committed (8 threads)
     - about 3,000 s (17:13 to 18:04 UTC)
     - overflow 534 after 20 rounds (393 on M5; full-03 1,091); before repair
       -57.40 ps at SS and -25.22 ps hold; 789 slew buffers on 1,133 nets, 32
       cells resized, 843 hold buffers; after repair -131.23 ps, TNS
       -8,938.3 ps, hold -31.95 ps (TNS -7,411.6 ps)
   * - global route with repair, long wires kept high (3b1cf04, 8 threads)
     - 3,223 s
     - the same route and repair (long wires on M4 to M7: 12,798 in the
       first route, 13,440 in the repair's); after repair -114.99 ps, TNS
       -8,677.3 ps, hold -35.08 ps (TNS -15,196.1 ps); M2 and M3 12% and 18%
       of the wire (14% and 20% before)
   * - top detailed route (10 threads)
     - from 19:47 UTC, beside CI
     - still in its 0th round at 20:35 UTC and stopped by the landing, so no
       routed figure

Global route's repair
---------------------

As in full-01 to full-03, setup reads much worse after the global route's
repair than before it (-57.40 ps against -131.23 ps here). Timing the
repaired netlist in one session on the two sets of parasitics (func mode, SS,
partition budgets) reads -66.5 ps on the parasitics written before the repair
and -160.4 ps on those written after it, so the loss lies in the wires and the
clock, not in the repair's cells. Two causes show in the paths:

- The incremental route after the repair routed the nets that it changed
  with the router's own choice of layer. A crossbar net from ``u_lane7`` that
  ``repair_design`` split ran 128 um on M2 and 134 um on M3, and one of its
  stages took 205 ps (worst path -160.4 ps into
  ``u_xbar.lane[4].sym_valid[0]``). Since 3b1cf04 that route runs with the
  long wires on M4 to M7 as the first one does. This gained 16 ps
  (-131.23 to -114.99 ps); the worst path is now a host input.
- The top's register tree is later after the route than the tree's stage
  assumed, while the partitions' clock pins are not. The trunk guides move to
  M6 and M7 after the route, and the trunk net between ``clkbuf_1_0_0`` and
  ``clkbuf_1_0_1`` grows from 1.30 to 2.88 kOhm of summed resistance, its
  stage from 35.4 to 62.8 ps. The host inputs count from the mean arrival at
  the top's registers (constraints, core_clk ports): the reference register
  reads 501.7 ps after the tree and 575.0 ps after the route, against 244 ps
  at ``u_lane3``'s clock pin in both. ``host_valid[3]`` into ``u_lane3`` has
  the same 267 ps of wire in both and goes from -35.9 to -115.0 ps.

The second cause is not mended in this run. The tree's stage would need to
time the trunks on M6 and M7, or the route's repair to run after the trunk
guides move; neither was tried.

What stays open
---------------

- The top's detailed route, threshold swap, wire ECO, router rounds, second
  swap, final stage, hand-off, sign-off and the own checks have not run with
  the RTL of 31d0008. The run goes on from the second checkout's make
  (``top_eco_wires``) and then ``make -j3 signoff`` in the first clone, while
  the machine lasts; the stamps keep every finished stage.
- The partition's sign-off has not run in this build folder: its stamp hashes
  the bench and the sign-off lists, which changed with 35e8167 and 750aae5.
- Whether the top's ECOs close this global route's miss (-114.99 ps, TNS
  -8,677.3 ps, hold -35.08 ps, overflow 534) is open. Top-33's final layout,
  with the RTL of 698a573, remains the last finished layout of the top.
