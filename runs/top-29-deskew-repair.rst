top-29: the top with the repaired deskew, synthesis to the global route
=======================================================================

Top-29 is the first layout of the top with the deskew repair of 6ab8fdd, where
only needed slices pace and stall the read side, a stall needs a fresh mark,
the top discards stale marks and the broadcast names the coming AM while no
slice is aligned. The partition's RTL did not change. Its layout was rebuilt
from the committed flow on this machine and reads lane-30's figures to the
tenth of a picosecond (flow final report: setup +3.7 ps SS, +68.5 ps FF; hold
+11.2 ps SS, +3.3 ps FF). The top ran from synthesis at 12 threads, where top-28
ran synthesis to the global route at 4.

The top's synthesis reads 38,817 cells and 9,953 flip-flops (the repair adds
a stall eligibility bit, a late bit and a two-bit miss count to each of the 32
slices, and three 7-bit idle counts to each of the eight host lanes).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func SS
     - top-28
     - top-29
   * - placement
     - -6.3 ps
     - -6.2 ps (TNS -6.2 ps)
   * - after the tree
     - -9.6 ps; hold +12.5 ps SS, -2.6 ps FF
     - -30.0 ps (TNS -30.0 ps); hold +4.9 ps
   * - global route
     - -24.6 ps (TNS -30.1 ps); hold -11.1 ps
     - -114.7 ps (TNS -3.38 ns); hold -44.3 ps at FF (TNS -17.5 ns)
   * - overflow after the tree's global route
     - 836
     - 548 (M5 356, M7 92, M4 62, M6 38)

The worst global-route paths are again ``host_valid[3]`` and ``host_valid[7]``
into lanes 3 and 7. On the global route's estimate the partition pins see
their clock at 239 ps after the edge against a mean register arrival of 587.8
ps. On the extracted wires of the detailed route the pins see it at 286.2 ps,
as the tree stage had planned (288.1 ps), so most of that miss belongs to the
estimate of the partition branch, which runs on M6 and M7.

Detailed route and ECO
----------------------

The detailed route at 12 threads took 82 minutes (peak 34.7 GB) and left 2
violations, both M2 spacing at partition pins (lanes 2 and 5). On its extracted
wires the ECO stage reads:

.. code-block:: text

   7_3_eco_before.rpt     setup_wns_ps -38.8  setup_tns_ps -395.6  hold_wns_ps -28.7  slew_violations 1732
   7_3_eco_repaired.rpt   setup_wns_ps -38.8  setup_tns_ps -401.0  hold_wns_ps 8.0    slew_violations 460

The only setup misses are the ``host_valid`` wires into lanes 3 (-38.8 ps)
and 7. Timed alone on those wires, the crossbar hop from the partitions' outputs
reads +14.1 ps at SS, the paths into the partitions' inputs +22.9 ps, and the
worst path between top registers -16.2 ps (``u_deskew.skip_pending`` into
``u_deskew.drop[10]``). Moving the partition branch later would help
``host_valid`` only at the crossbar hop's cost, so the branch was left as
built.

The ECO's first run stopped in legalisation:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_xbar.lane\[5\].data\[9\]$_DFF_P_.

The slew pass had resized 360 cells and added 3,147 buffers, and hold repair
added 2,076, most of them on the scan paths of the destination registers. A
resized register must stay inside its destination band's region, and the
band was full of held cells and new buffers. The ECO now takes resized
cells out of their placement group before legalisation (7ff851d), and the
rerun placed every cell. Its fresh global route overflows by 1,579 (M5 1,054,
M7 351), against 548 for the route that it replaces, and its detailed route
at 8 threads took 115 minutes (peak 23.3 GB) and again left 2 M2 spacing
violations at partition pins.

Sign-off after the ECO
----------------------

Sign-off on the ECO's final layout ran as four partial runs side by side
(``--only timing``, ``layout``, ``logic`` and ``decks``), each with its own
output folder, and a fifth (``--only function``) ran the bench, coverage,
mutants and gate-level simulation with the bench run ``rejoin`` of d549f16.
The project checks (lock, rebuilt, levels, goals, faults, record) did not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -234.4 ps at SS (825 of 23,975 endpoints, TNS -42.76 ns),
       ``u_lane0/xbar_out_data[56]`` into ``u_xbar.lane[2].data[56]``; output
       setup -27.8 ps (2 endpoints); hold -22.4 ps SS, -26.5 ps TT, -27.0 ps FF
       (965 endpoints at FF), ring counter into the status snapshot's scan input
   * - electrical
     - 5,873 pins over the 80 ps slew limit at SS (worst 246.7 ps at
       ``wire68425/A``), 2,693 at TT, 1,287 at FF
   * - corners, parasitics
     - pass
   * - placement, grid, power, IR, macros
     - pass; IR drop 1.36% (9.5 mV), power 442.7 mW with the partitions
   * - routing
     - fails: the router's 2 M2 spacing violations at lanes 1 and 3
   * - clocks
     - fails: port skew 55.2 ps at SS against 47.05 ps (50.2 ps TT, 48.2 ps
       FF), ``u_xbar.lane[4].data[30]`` at 515.7 ps against a mean of 460.5 ps
   * - constrained, exceptions, sdc
     - pass
   * - lvs
     - pass (7 of 7)
   * - drc
     - pass (3 of 3; 270 of the die's 1,350 windows drawn)
   * - size, equiv, rtl, structure, crossings
     - pass
   * - design, bench, coverage, gatesim, mutants
     - pass; mutants 100% over all modules and 90% in control logic (96.7%
       and 90% by the design's own bench alone), lines and branches 100%

The ECO made the layout worse. Its slew pass sizes the new nets' drivers with
no parasitics for those nets (EST-0027, wire load models), so it chose
``BUFx2`` drivers that the fresh route then gave 17 to 24 fF of wire: the worst
setup path carries three of them at 85 to 120 ps of slew. Its hold buffers,
placed for the old wires, left 965 hold misses at FF on the new ones. The
route before the ECO is top-29's best layout.

Sign-off on the route before the ECO
------------------------------------

The final stage was run by hand on the detailed route (``FINAL_INPUT=7_2_route``,
in a second build folder), and ``signoff run --only timing,routing`` read it:

.. list-table::
   :header-rows: 1

   * - Check
     - Route before the ECO
     - After the ECO
   * - setup, func SS
     - -43.5 ps, 66 endpoints, TNS -0.62 ns (``host_valid[3]`` into lane 3)
     - -234.4 ps, 825 endpoints, TNS -42.76 ns
   * - setup, TT and FF; output setup
     - pass
     - TT and FF pass; output setup -27.8 ps at SS
   * - hold SS / TT / FF
     - -7.6 / -17.6 / -28.7 ps (630 endpoints at FF, the configuration
       snapshot into ``u_deskew.drop[6]``'s scan input)
     - -22.4 / -26.5 / -27.0 ps (965 endpoints at FF)
   * - slew pins over 80 ps, SS / TT / FF
     - 1,732 / 1,135 / 1,066 (worst 332.9 ps at ``wire21192/A``)
     - 5,873 / 2,693 / 1,287
   * - corners, parasitics
     - pass
     - pass

The routing check of that run had not finished when this record was written.
Setup on the route before the ECO misses only on the ``host_valid`` wires, as
top-28's global route did, and the crossbar hop passes. Hold misses on short
scan and snapshot paths, which the ECO's hold pass had repaired to +8 ps on the
same wires before its reroute.

Next
----

- An ECO that keeps the routed wires of untouched nets: the hold buffers and
  the few slew repairs then meet the wires that they were sized for. The
  earlier attempts (top-20, top-25) were stopped when the router took up the
  whole die; those runs kept every guide, so the next attempt destroys only the
  touched nets' wires and guides.
- The ``host_valid`` budget. The wire from port to pin takes 243 ps against the
  top's share of 255 ps, and the miss comes from the clock: the partition
  pins lead the top's mean register arrival by less than the partition's own
  insertion delay at SS. The crossbar hop, with +14.1 ps, leaves no room to
  move the branch.

What ran and what did not
-------------------------

- No whole sign-off run (``make signoff``) was made on top-29. The partial runs
  above cover every check but the project group, and the ECO's layout is not
  the best one.
- Flat timing, the own clock slew and trunk checks and the hold round after
  the ECO (``TOP_HOLD_ROUND=1``) did not run on top-29.
