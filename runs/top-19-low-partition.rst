top-19: the top on the lower partition, routed to eight violations
==================================================================

The 108 um spine of top-18 left 6,861 of global-route overflow after
placement, nearly all of it over column 1 and the spine beside it. Reading
the route guides at the middle of column 1 (x = 152.7 um) by driver and load:
801 host wires, 400 optical wires, 1,508 partition words into the two
crossbar blocks, 345 outputs of the west block into lane 1's and lane 5's
registers, and 509 nets of the spine's own logic crossed there, about 1,500
more than the plan's count of port and crossbar wires. The global router's
grid read full on M2, M4 and M6 across the whole spine at that cut.

The plan's lever is a wider and lower partition at the same area. This run
builds the top on lane-13 (99.36 by 64.8 um, the same cells and 52.2%), from
top-18's synthesis, with the flow of commit ddf312a: the die becomes 447.12 by
298.08 um (133,278 um2) and the spine 151.2 um. Placement ran at eight
threads, detailed routing at twelve.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-18 (108 um spine)
     - top-19 (151.2 um spine)
   * - placement WNS / TNS at SS (ps)
     - -46.4 / -325
     - -72.1 / -3,621
   * - global route after placement: overflow
     - 6,861
     - 95 (M4 29, M6 66)
   * - global route after placement: WNS / TNS (ps)
     - -105.8 / -5,078
     - -121.4 / -18,275
   * - middle of column 1: wires / open channel tracks
     - 4,699 / 7,633
     - 4,912 / 10,507
   * - after the tree, views, func SS: setup / hold (ps)
     - +2.6 / +22.2
     - -16.1 / +14.9
   * - after the tree, func FF hold (ps)
     - +5.6
     - +7.1
   * - core_clk insertion / skew at SS (ps)
     - 425.3 / 48.9
     - 482.1 / 56.4
   * - hold buffers
     - 5,157
     - 5,496
   * - global route after the tree: overflow
     - 10,362
     - 134
   * - after the tree's global route: WNS / TNS, hold (ps)
     - -95.6 / -8,522, -22.6
     - -86.2 / -11,812, -0.2
   * - detailed route
     - stopped after six rounds at 3,386
     - 20 rounds, 46.8 minutes at twelve threads, 24.1 GB: 53,038, 14,580, 12,709, 775, 131, 36, then 24 to 8

.. image:: images/top-19-congestion.png
   :width: 600
   :alt: global-route congestion after placement on the 151.2 um spine

The eight violations that the router left are shorts and end-of-line
keep-outs on M6 where the top's clock wires land on the partition clock pins
of columns 1 and 2 (x = 169.1 and 278.0 um), beside the pin shape's end. The
pin is 256 nm long on the partition's edge; in those two columns the M7 track
that reaches it lies near the shape's end, so the via's M6 enclosure runs past
it into the partition's obstruction. Columns 0 and 3 are clean.

Tree changes
------------

Three changes to the top's tree came out of top-18 and the first two tree
runs on this floorplan:

- The partition branch's arms from the centre to each half run about 100 um
  and read 113.6 ps routed in top-18; each now has a repeater halfway.
- One column buffer for both rows left the south pins 31 ps ahead of the
  north ones with 56 ps of slew on the 151 um spine. Each partition pin now
  has its own buffer at the spine's middle: the pins spread by 1.5 ps.
- A BUFx24 tree net still over 35 ps gets a twin, in passes. Twins on the
  trunk nets read 115.7 and 128.5 ps, so only tree buffers below another tree
  buffer or a clock gate are twinned.

The passes still leave the nets above the twins of the lane map's gated clock
and the configuration snapshot at 100 ps on the placement estimate, since
those nets' drivers were already BUFx24 and the twins sit at their far loads.

Repair after global routing
---------------------------

Repair on the global route's parasitics was tried on top-18's tree (overflow
10,464) and on this run's (134). Neither finished the first electrical pass:
after 45 and 10 minutes the progress table still showed iteration 0, and a
stack trace showed each repeater's parasitics asking the global router for
an incremental route, which rebuilds the router's whole grid
(``grt::Graph2D::rebuildUsedGrids``). Both runs were stopped, and the route
went on without repair, so setup is left to an ECO on the routed database.

Sign-off
--------

``signoff run signoff/ifm_top.toml -D build=build/t7 -j 10`` on this layout,
with lane-13's sign-off run as the partition's. It was not recorded in
``runs/signoff.csv``.

::

    OPEN  slack        26 of 30 items passed, 2840 s
            fail setup/func/SS: -0.093304 ns (at least 0), host_data[702] to u_lane3/host_data[102]; 630 of 23383 endpoints miss, by 19.31 ns in all
            fail output_setup/func/SS: -0.10485 ns (at least 0), u_lane4/opt_data[93] to opt_data[893]; 362 of 1705 endpoints miss, by 12.87 ns in all
            fail hold/func/FF: -0.011456 ns (at least 0), u_ring.u_status_snapshot.snapshot[96]$_DFF_P_/QN to u_ring.u_lane_map.shadow[89]$_SDFFE_PN0P_/SI; 61 of 21769 endpoints miss, by 0.2026 ns in all
    OPEN  electrical   7 of 13 items passed, 2839 s
            fail slew/func/SS: 6848 pins over; worst wire23818/A 0.349 ns (at most 0.08), _43047_/A2 0.3185 ns (at most 0.08)
    OPEN  drc          3 of 5 items passed, 1594 s
            fail rule/M6.AUX.3: 10 of 'M6 may not bend' at (168.93, 73.38) in ifm_top, (168.93, 73.41) in ifm_top, (168.93, 224.67) in ifm_top and 7 more
            fail rule/M6.W.5: 5 of 'Min. horizontal width of M6 : 44nm' at (168.93, 73.39) in ifm_top, (168.93, 224.69) in ifm_top, (387.52, 73.39) in ifm_top and 2 more

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-18
     - top-19
   * - func setup at SS: host inputs / optical outputs (ps)
     - -115.2 / -141.8
     - -93.3 / -104.9
   * - func setup TNS at SS (ns)
     - -26.2
     - -32.2
   * - func setup at TT / FF (ps)
     - -10.5 / met
     - met / met
   * - hold at SS / TT / FF, both modes (ps)
     - -4.9 / -13.1 / -26.2
     - met / met / -11.5 (61 endpoints)
   * - slew pins over 80 ps at SS
     - 7,537 (worst 310.7 ps)
     - 6,848 (worst 349.0 ps)
   * - DRC
     - 17 of 20 rule groups fail on 222 windows
     - 15 M6 markers at the partition clock pins
   * - LVS
     - 280 shorts, one VDD to VSS
     - pass
   * - static IR drop VDD / VSS
     - 1.83% / 1.96%
     - 1.44% / 1.44%

Its last line:

::

    SIGNOFF FAIL ifm_top (not signed off): 21 passed; failed: ir, lvs, clocks, levels; open: routing, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``ir``, ``lvs`` and ``clocks`` failed only on their pending rows ("nothing
fails under the pending row"): the drop, the connectivity trace and the port
skew now pass, and the rows are removed. ``levels`` fails because lane-13's
run fails. ``routing`` finds the router's 8 violations at the partition clock
pins and passes its other 5 items. The routing check re-ran the two tiles with
markers several times and ended 6,530 s into the run.

The hold misses at FF are scan inputs of the lane map's shadow registers fed
from the status snapshot; the setup misses are the long port wires, which no
repair has buffered since the tree. The M7 straps every 2.4 um took the drop
under the top's 1.8% share. Power on the workload reads 416.3 mW (408.1 mW in top-18).

Flat timing and own checks
--------------------------

Flat timing (both sign-off netlists, lane-13's SPEF in each partition, every
loaded driver extracted):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -110.8 (TNS -40.9 ns) / +12.1 / +85.5
     - +7.9 / +1.5 / -27.0 (TNS -1.2 ns)
   * - shift
     - +637.1 / +736.9 / +791.2
     - +7.9 / +1.5 / -27.0

The flat hold miss at FF runs from the configuration snapshot into lane 6's
slice lane registers (``cfg_slice_lane``), an input that the top's sign-off on
the partition's views does not show among its misses.

Own checks on the final database: SLVT 6.9% (6,163 of 89,032 cells); the
aging derate 1.10 on every data and clock arc in both modes and at every
corner; clock trunks 94.58% of 17,769.8 um on M6 and M7 (963.9 um off, near
the branch buffers' pins); clock slew 61 pins over 50 ps at SS, worst
100.8 ps at ``clock_twin_20/A``; scan shift through all 36 chains (32,017
flops) with 0 wrong bits, 73 of 73 items.
