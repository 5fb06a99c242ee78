top-33: the wire ECO on top-32's routed database
================================================

Top-33 takes top-32's routed database (top-30's route with the threshold swap
of b2f84fa) through a wire ECO, the router's last rounds and a new threshold
swap (``flow/top/eco_wires.tcl``, ``flow/top/eco_clean.tcl``,
``flow/top/eco_vt.tcl``). The RTL (698a573) and the partition did not change.

Cause
-----

Top-32's sign-off left one setup endpoint (-20.9 ps at SS), three hold
endpoints (-6.5 ps at FF) and 1,020 slew pins at SS. The setup path runs
through a held repeater stage of 120.6 ps behind a 218.6 ps input slew, and
the slew pins lie on 834 nets, 710 of them with one driver and one load, whose
routed wire runs 81 to 137 um for the middle four fifths and up to 199 um, with
the worst mostly on M2 and M3 (record top-32). A threshold swap cannot mend a
wire's resistance.

What the ECO does
-----------------

On top-32's routed database with its extracted wires:

- every signal net with a sink over 75 ps at SS (2,118 pins on 1,487 nets) is
  mended: the 1,192 nets of one driver and one load take a BUFx12f in SLVT
  half-way between their pins, held where the net was held (376 of them, on
  the planned repeater chains), and the resizer's slew repair takes the other
  295 (191 buffers, 12 cells resized);
- hold is repaired at both corners with a 4 ps margin on the extracted wires
  (68 buffers, from -6.5 ps to +4.1 ps on the session's parasitics);
- only the 1,463 new and resized cells are legalised (largest move 20.1 um),
  the incremental global route gives the changed nets new guides, every
  signal wire comes off, and the router routes the top again from the guides,
  each untouched net on the guides that its old route followed.

The first run left the new held buffers' supply pins on no net: global_connect
skips a held cell (ODB-0383). The hold is now lifted while it runs, and the
stage stops if any cell has a supply pin on no net.

Route
-----

The detailed route at 10 threads took 88.5 minutes (peak 27.0 GB): 76,138
violations after the 0th round, 1 after the twentieth (M3 spacing between
``net17940`` and a VSS shape). The router's check pass on the routed database
at 5 threads kept every wire (the same length on every layer to the micron
after its 0th round), read 9 violations where the route had reported 1 (8 of
them M6 spacing) and left 2 after three rounds: ``net17940`` again and a host
wire (``pin_net16023315``) against lane 2's M6 pin. The two nets then lost
their wires and were routed again among the others (``CLEAN_RIP``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-32
     - top-33
   * - flow, before the second swap: SS setup / FF hold / SS slew pins
     - -21.0 ps / -6.5 ps / 1,025 (before the wire ECO)
     - -48.6 ps (TNS -645.8 ps) / +0.5 ps / 668
   * - second swap
     - 
     - 155 slew drivers and 286 setup cells to SLVT, no hold pass needed
   * - flow, after it
     - 
     - +0.3 ps / +0.5 ps / 496
   * - sign-off setup (SS / TT / FF)
     - -20.9 / +65.8 / +114.6 ps
     - +0.3 ps (output ``opt_data[923]`` from lane 4; +1.0 ps on the crossbar hop) / +89.9 / +139.0 ps
   * - sign-off hold (SS / TT / FF)
     - +9.0 / +5.1 / -6.5 ps
     - +14.5 / +8.1 / +0.5 ps
   * - sign-off slew pins over 80 ps (SS / TT / FF)
     - 1,020 / 798 / 782
     - 496 / 290 / 238 (worst 200.5 ps at ``_59529_/C2``)
   * - sign-off routing
     - 0 violations
     - 1 M3 spacing violation (``net17940`` against VSS at 331.148, 81.000 um)
   * - cells, SLVT share (own check)
     - 100,808, 17.0%
     - 102,259, 18.3%

One whole sign-off run of sign-off 1.6d on the final layout, ``--record``,
with the partition's sign-off of dfa2946 (SIGNOFF PASS, unchanged layout); the
own checks ran in the same session:

.. code-block:: text

   SIGNOFF OPEN ifm_top (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, antenna, faults, record

Slack, clocks (port skew 18.0 ps at SS against 47.05 ps, tree slew 44.5 ps at
TT), DRC, LVS, IR (1.36% on VDD, 1.33% on VSS), grid, power (441.7 mW), the
function checks (mutants 30 of 30 and 18 of 20), the constraint checks, levels
and goals pass. The ``rebuilt`` check ran before ``make handoff`` wrote this
layout's views, so it compared top-32's committed views with top-32's build.
The record now holds the top's figures of this run.

Own checks: vt_share, aging_derate, scan_shift, floorplan, reserved_tracks,
reset_x, timing_model (top within 0.3 ps over 22 port groups) and the planted
faults pass; clock trunks 98.22% on M6 and M7 (fails), clock slew 71 tree pins
over 50 ps at SS, worst 115.9 ps at ``clock_twin_66/A`` (fails), flat timing
setup -21.8 ps at SS (``host_data[750]`` into lane 3; fails), flat hold
+14.5 / +8.1 / +1.7 ps (passes).

What stays open
---------------

- Slew: 496 pins at SS on 210 nets; 97 of the nets are new in this ECO (4
  halves of split nets, the rest from its slew and hold repair, sized before
  their wires existed), and 142 of the 210 have three to twelve pins, which the
  ECO does not split. A second round would split or repair them on the
  extracted wires, at the cost of another route from the guides.
- Routing: net17940 reaches the pin B1 of ``_42365_`` past a VSS shape on M3;
  routed again among the other wires it came back to the same place. Moving
  that cell, or blocking the track beside the VSS shape before the route, is
  the next step.
- The router's check pass and the reroute of the two nets add 52 minutes.
