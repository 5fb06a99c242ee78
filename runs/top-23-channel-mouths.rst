top-23: turn buffers at the channel mouths, repeaters 75 um apart
==================================================================

Top-23 (build t11) rebuilds the top from top-22's synthesis, floorplan and
power grid with the top flow of this record's commit, on lane-30's abstract,
views and layout. It answers what top-22's routed chains showed
(runs/top-22-planned-repeaters.rst and the specification's Port wires and
repeaters): 2,594 of top-22's 2,992 slew pins at SS were inputs of its planned
repeater chains, and sign-off found the repeaters' supply pins on no net.

Cause
-----

Measured stage by stage on top-22's extracted wires at SS, a ``BUFx12f`` SL
stage reaches 80 ps of transition at about 92 um of routed wire, and takes
about 64 ps per 100 um:

::

    routed stage   stages   delay    transition at the next input
    80-90 um         272    53.9 ps   68.9 ps
    90-100 um        491    57.8 ps   81.5 ps
    100-110 um       258    65.4 ps   94.7 ps
    110-120 um       112    67.8 ps  110.1 ps

With every repeater swapped in the same session for ``BUFx16f`` SL the
90-100 um stages read 61.4 ps and 79.5 ps, for ``BUFx24`` SL 67.9 ps and 78.6
ps, and for ``INVx8``, ``INVx11`` and ``INVx13`` SL 57.3 to 58.4 ps and 113.0
to 122.7 ps. The router took top-22's stages 6% over their span at the median,
17% at the 90th percentile and 54% at the 99th (first route). The worst stages,
up to 2.4 times their span and 290 ps of transition, ended at turn buffers:
placement had put the 400 turn buffers of a channel on one point at its mouth,
legalisation spread them up to 11 um into the channel, and the last stage ran
up the channel among 400 wires (the wire of ``turn_buffer14044758``: 228 um for
a span of 111.5 um, 178 um of it on M7, up to the north edge channel and back).

The grid failure: ``global_connect`` passes over ``dont_touch`` cells, and the
repeaters stayed ``dont_touch`` to the end.

Fix
---

- Repeaters at most 75 um apart (``TOP_REPEATER_PITCH_UM``).
- Each turn buffer on a site of its own in the spine's first rows beside the
  channel mouth, host buffers east of it and optical ones west, at two thirds
  density, the pins furthest from the spine (and ``host_valid``) nearest the
  mouth, held through global placement.
- The ECO frees the chains for its passes on the extracted wires and holds
  their nets again for the passes on the placement estimate.
- The tree stage frees every ``dont_touch`` cell for its ``global_connect``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-22
     - top-23
   * - placement, SS (ps)
     - -76.7 / -545; 5,031 repeaters
     - -38.8 / -259 (``u_lane7/dsk_wr_valid`` into ``u_deskew.late_any``; no host or
       optical wire among the five worst); 7,617 repeaters; planned stages 65.5 um
       at the median, 70.0 at the 90th percentile, 81.5 at most; turn buffers moved
       3.1 um at the median and 13.7 um at most by legalisation, 286 of 3,264 into
       a channel
   * - after the tree, views
     - setup -32.8 (TNS -39), hold +20.9 SS, +1.2 FF; clock slew 169.6 ps
     - setup -33.1 (TNS -75), hold +8.8 SS, -20.2 FF (TNS -141); FF setup +133.3;
       clock slew 171.7 ps; core clock insertion 500.2 ps
   * - global route, 20 rounds
     - -40.5 (TNS -411), hold -22.1 FF, overflow 2,376 (M5 1,834)
     - -65.6 (TNS -1,703; the crossbar hop from lane 4 into ``u_xbar.lane[7]``,
       then ``host_valid[3]`` into lane 3 at -61.0), hold -28.3 FF (TNS -2,320),
       overflow 2,196 (M5 1,689, M7 386, M4 96, M6 25), 9 gcells listed, all at
       column 2's east edge (x = 327 um), on turn and pin nets
   * - detailed route
     - 66.1 min at 8 threads (24.6 GB), 0 violations
     - 63.4 min at 10 threads (20.8 GB), 1 violation after the last round
   * - routed chains (first route)
     - stages routed 6% over their span at the median, 17% at the 90th
       percentile, 54% at the 99th; 2,622 stages over 95 um of wire
     - 6%, 17% and 71%; 321 stages over 92 um, 199 over 100 um; the last stages
       into turn buffers 3% and 10% over at the median and 90th percentile, at
       most 1.96 times (2.43 in top-22)
   * - routed, before the ECO (flow's extraction)
     - setup -77.7 (TNS -3.77 ns), hold -15.6, 4,110 slew pins
     - setup -96.2 (TNS -7.75 ns), hold -19.8 (TNS -1.66 ns), 2,983 slew pins

ECO, first attempt (10 threads): the passes on the extracted wires, with the
chains free, found 5,335 slew pins and put in 5,723 buffers and 438 resizes, and
setup repair reached -68.6 ps. The passes on the placement estimate added 7,228
buffers and 3,332 resizes for 4,006 slew pins, and left setup at -60.3 ps with
1,351 endpoints failing on that estimate (TNS -45.8 ns). Hold repair put in
1,005 buffers to +20.0 ps (top-22: 9,639). Legalisation placed every cell, but
the check after filler placement stopped the stage:

::

    [WARNING DPL-0005] Overlap check failed (475).
     _29539_ (INVx1_ASAP7_75t_L) overlaps FILLER_7_3_eco_824_7545 (FILLER_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Each of the 475 overlaps is one site wide, between a one-site filler and a
register or inverter of lane 3's destination band (rows 806 to 825, x = 339 to
422 um). The cause was not found in the time of this run.

ECO, second attempt (12 threads), with the ECO taking out the fillers that the
check names and checking again: the repair came out as in the first attempt
(5,723 and 7,228 buffers, 1,005 hold buffers), and the check failed again.

::

    overlapping fillers removed: 475
    [WARNING DPL-0005] Overlap check failed (471).
    [ERROR DPL-0033] detailed placement checks failed.

The same cells now overlapped the fillers beside the removed ones, one or two
sites each (``_29539_`` at x = 408.40 to 408.51 um, where the first check had
found it at 408.51 to 408.56 um). The filler placer therefore sees these cells
narrower or elsewhere than their boxes, so taking fillers out treats no cause,
and the change was withdrawn.

A diagnostic copy of the ECO (not committed) ran the same repair and
legalisation on the same input at 10 threads, then checked placement, placed
the fillers and checked again, leaving out the wire removal and the global
route that come between legalisation and fillers in the ECO. Both checks
passed, and the four cells named above stood where the ECO's report put them,
unmoved since the routed database, each in ``u_lane3_registers``:

::

    DIAG check before fillers failed: 0
    DIAG check after fillers failed: 0
    DIAG _29539_ INVx1_ASAP7_75t_L width 162 loc 408402 223560 orient R0 status PLACED ... group u_lane3_registers

So the cells are placed legally, and the fillers overlap them only when the
wire removal and global route (with the partitions retyped as core cells, and
the long wires' layer rules) come between legalisation and filler placement,
or when no placement check comes before the fillers.

Two more diagnostic sessions (not committed, one thread each) started from the
diagnostic copy's legalised database, written just after legalisation. One
took the wires off, ran the ECO's global route and then placed the fillers, as
the ECO had; the other placed the fillers first, as the ECO now does. Every
placement check passed in both, after the wire removal, after the global route
and after the fillers:

::

    TEST wires_off check failed: 0
    TEST after_groute check failed: 0
    [INFO DPL-0001] Placed 2058023 filler instances.
    TEST final check failed: 0

So neither the global route nor the wire removal changes the placement. The
overlaps appear only when legalisation, the global route and the filler
placement run in one session, which points at state that the placer keeps from
its legalisation to the filler placement; the placer's code was not read. The
ECO therefore checks placement and places the fillers straight after
legalisation, before the wires come off.

ECO, third attempt: with the fillers placed straight after legalisation (12
threads), the repair came out as before and both placement checks passed
(``Placed 2058023 filler instances``, no DPL-0033). The fresh global route
overflowed by 2,067 (M5 1,712, M7 267, M4 57, M6 31) in 25 minutes, with 13,956
long wires on M4 to M7. The detailed router then ran 103 minutes and was killed
by the kernel for memory in its 8th stubborn-tile round, at 45.4 GB with 53
violations left:

::

    Out of memory: Killed process 21436 (openroad.bin) total-vm:46530312kB, anon-rss:45420068kB

The ECO's detailed routing is now a step of its own that reads the ECO's
global route (``7_3_eco_groute.odb``) at ``TOP_ECO_ROUTE_THREADS`` (8). From
that database it ran 103 minutes at 8 threads, peaked at 39.1 GB and ended
with 1 violation, an M2 spacing between a pin net and lane 1's obstruction at
(119.22, 235.16), as in top-21. Its first round counted 85,341 violations, as
at 12 threads.

The final stage and the flow's timing on the partition views (func) then read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (TNS)
     - Hold WNS
     - Pins over the electrical limits
     - Clock slew, worst
   * - SS
     - -258.1 ps (-89.4 ns)
     - -2.2 ps
     - 1,746
     - 149.4 ps
   * - FF
     - +7.3 ps
     - -29.6 ps (TNS -680.6 ps, ring pipeline registers on ``ring_clk``)
     - 1,142
     - 146.8 ps

Shift setup reads +754.4 ps at SS. The worst setup path is lane 0's optical
wire ``opt_data[134]`` to the east edge (-258.1 ps), where the ECO's first pass
had put ``BUFx2`` and ``BUFx3`` LVT buffers between the planned ``BUFx12f``
stages: the partition pin's net took ``wire82684`` (``BUFx2``, 33.3 fF, 164.5
ps of slew) and each 75 um stage two or three ``BUFx3``. Counted on the
databases, 837 ``wire`` buffers stood next to a chain cell after the first
route and 3,560 after the ECO, 1,839 of them ``BUFx3`` LVT and 416 ``BUFx2``
SLVT. Freeing the chains for the passes on the extracted wires (the change that
top-22's record led to) therefore made them slower, and the ECO now keeps the
chains held through every pass, as in top-22, whose chains had been 100 um
apart. Top-23's final layout is not signed off; top-22 stays the best routed
top.

Reading
-------

- The tree stage's ``global_connect`` now reaches the repeaters: in
  ``6_cts.odb`` no repeater's VDD pin is on no net (top-22's tree: all 5,031).

- The planned stages now stay short: 321 routed stages exceed 92 um, against
  about 2,600 over 95 um in top-22, and the last stages into the turn buffers
  detour at most 1.96 times. Before the ECO the flow counts 2,983 slew pins
  (top-22: 4,110), and the ECO's passes on the extracted wires, with the chains
  free, took 5,335 slew pins in hand.
- Setup got worse from the global route on: -65.6 ps there and -96.2 ps routed,
  against -40.5 and -77.7 ps in top-22. On the global route the crossbar hop
  from lane 4 to the east optical lanes leads. The spine now holds 2,586 more
  repeaters; whether they cost the hop its margin was not isolated.
  ``host_valid`` into lane 3 reads -61.0 ps on the global route, where the
  specification expects it to stay over its share at any pitch.
- The global route still overflows by 2,196, so the turn buffers in the channels
  were not the cause of top-22's M5 overflow. The listed gcells lie on turn
  and pin nets at column 2's east edge.

Not run
-------

Top-23's final layout had no sign-off run, flat timing or own checks, since its
flow timing was far behind top-22's. The ECO with the chains held has not run
on top-23's routed database.
