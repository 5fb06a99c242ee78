top-30: the missed-stall bar lifted, repair on the global route and a threshold swap
=====================================================================================

Top-30 lays out the top with the deskew RTL of 698a573, where a mark within
reach of a stall clears a candidate's missed stalls, on top of the deskew
repair that top-29 first laid out. The partition did not change, and its
sign-off at 698a573 (``make lane_signoff``, with the bench run ``gap_join``)
reads SIGNOFF PASS. The top ran from synthesis: placement and the tree at 10
threads, the global route at 8, the detailed route at 12.

The flow changed in three places, each from a finding of top-29:

- Top-29's route held hold misses of -28.7 ps at FF and 1,732 slew pins that
  only its ECO repaired, and the ECO's fresh route then undid the repair. The
  global route stage now repairs slew, setup and hold on the route's own
  parasitics (``TOP_ROUTE_REPAIR = 1``, 10 ps hold margin). The resizer reads
  them from a file, so that it estimates only the nets that it changes and
  never calls the router (a trial with the route's own parasitics had not
  finished its electrical pass after 13 minutes on top-29's route), and the
  router's incremental session routes the nets that repair and legalisation
  changed.
- Every detailed route of top-29 left 2 M2 spacing violations: a via from M2
  to the last M3 track beside a partition's west or east side put its M2
  enclosure 13 nm from the partition's M2 obstruction. The M3 tracks within
  54 nm of those sides are now blocked for the detailed router.
- The final stage no longer reads the ECO on the extracted wires
  (``TOP_ECO = 1`` still runs it). It reads a threshold swap on the routed
  database instead (``flow/top/eco_vt.tcl``): cells on the data paths that
  miss setup at SS take the fastest flavour and cells on paths that miss hold
  at FF the slowest, where the other check keeps its margin. The kit draws the
  three flavours of a cell with the same outline and pins, so every placement
  and wire stays.

The routed top after the threshold swap, from ``flow/top/image.tcl``
(``IMAGE_STAGE=6_final``), scaled to 600 pixels and reduced to 256 colours with
``convert``:

.. image:: images/top-30-route.png
   :alt: top-30 after detailed routing and the threshold swap

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func
     - top-29
     - top-30
   * - after the tree, SS setup / FF hold
     - -30.0 ps / +4.9 ps
     - -11.8 ps / +2.7 ps
   * - global route before repair (route's parasitics)
     - -114.7 ps / -44.3 ps
     - -6.8 ps / -33.3 ps; 775 slew pins
   * - repair on the global route
     - not run
     - 531 slew buffers, 10 cells resized, 3,304 hold buffers (+10.0 ps on
       its parasitics); the fresh estimate after the incremental route reads
       -83.9 ps / -33.2 ps
   * - overflow after the tree's global route
     - 548
     - 866
   * - detailed route
     - 82 min, 2 violations (M2 spacing at partition pins)
     - 62 min, 0 violations (17 rounds, peak 35.0 GB)
   * - routed, flow extraction, SS setup / FF hold / SS slew pins
     - -38.8 ps / -28.7 ps / 1,732
     - -83.4 ps / -6.5 ps / 1,393
   * - after the threshold swap
     - no such stage
     - -21.0 ps / -6.5 ps / 1,389 (1,210 cells to SL, 11 to R)

The repair on the global route did what top-29 lacked for hold: routed hold
at FF went from -28.7 to -6.5 ps, and the 11 endpoints left are direct scan
connections from a snapshot register to the next register, with no cell
between them that a flavour can slow. It also cost setup. The worst routed
paths are the crossbar hop from lane 3 into ``u_xbar.lane[1]``, whose repair
buffers the incremental route sent around congestion (one stage reads 130 ps
of wire on the route's estimate, and the detailed route followed it). The
threshold swap took those paths back to within the limit, and what remains at
SS is ``host_data[775]`` into lane 3 (-21.0 ps), whose wire is a held
repeater chain.

The M3 blockage beside the partitions removed the router's last violations:
its count fell from 76,823 after the 0th round to 0 at the 17th.

Sign-off
--------

``make signoff`` ran on the final layout of e468c3c (the threshold swap read
by the final stage). The partition's sign-off at 698a573 was up to date, so
only the top's ``signoff run`` started, at 00:28, and it had not finished when
this record was written: slack, clocks, electrical, routing, IR, macros, the
constraint checks and the project checks (levels, goals, faults, record) were
still running or waiting, and the own checks, which ``make signoff`` runs after
both levels, had not started. Its timing reports were complete:

.. code-block:: text

   func SS  setup -20.9 ps (host_data[775] into u_lane3)   hold +9.0 ps   slew pins 1,385
   func TT  setup +65.8 ps                                  hold +5.1 ps   slew pins   893
   func FF  setup +114.6 ps                                 hold -6.5 ps   slew pins   820

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func (reports)
     - -20.9 ps at SS (``host_data[775]`` into lane 3), +65.8 ps at TT, +114.6
       ps at FF; top-29's route read -43.5 ps at SS and top-28's -40.2 ps
   * - hold, func (reports)
     - +9.0 / +5.1 / -6.5 ps at SS / TT / FF, the FF misses on paths out of
       the configuration and status snapshots; top-29's route read -28.7 ps at
       FF and top-28's -9.5 ps
   * - slew pins over 80 ps (reports)
     - 1,385 / 893 / 820 at SS / TT / FF (top-29: 1,732 at SS; top-28: 1,583)
   * - drc, lvs, grid, power, parasitics, corners, placement
     - pass
   * - design, bench, coverage, gatesim, mutants, rtl, equiv, size,
       structure, crossings, lock
     - pass; mutants 29 of 30 over all modules and 18 of 20 in control logic
       (93.3% and 90% by the design's own bench alone), survivor 27 in the new
       missed-stall term, which the run ``late_slice`` of f004c81 catches (shown
       by hand, not yet by a sign-off draw)
   * - rebuilt
     - fails in this run, which compared top-29's committed views; with the
       views of this layout committed, ``signoff run --only rebuilt`` passes
       (4 of 4)

What ran and what did not
-------------------------

- The top's whole sign-off run had not finished; no verdict exists for
  top-30, and the own checks (clock slew, trunks, flat timing and the rest)
  did not run on it.
- The threshold swap is judged on the flow's extraction before sign-off
  read it; hold at FF is left at -6.5 ps, since a hold buffer would need new
  wires.
- The global route's repair measured hold on an estimate that moved after its
  incremental route (-33.2 ps at FF on the fresh estimate); the detailed route
  read -6.5 ps.

Next
----

- Setup on the crossbar hop: the incremental route after repair sent the
  hop's repair buffers around congestion. Route the repair's nets with the
  congestion iterations of the first global route, or keep the hop's nets out
  of the repair.
- Hold at FF: the snapshots' gated clocks lead the receiving trees by about
  100 ps at FF, which every layout covers with hold buffers. Balancing the
  gated trees against the register trees in the tree stage would remove the
  misses at their cause.
- ``host_data[775]`` and the ``host_valid`` chains: the held repeater chains
  into lane 3 stay over their share at SS.
