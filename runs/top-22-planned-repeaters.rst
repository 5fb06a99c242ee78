top-22: planned repeaters, calibrated estimates and lane-30
=============================================================

Top-22 (build t10) rebuilds the top from top-21's synthesis with the top flow of
this record's commit, at eight threads, on lane-30's abstract, views and layout
(the partition of SIGNOFF PASS, whose clock pin is drawn as its track 1 shape).
What changed from top-21:

- Planned repeaters (specification, Port wires and repeaters): 3,264 host and
  optical wires, 5,031 ``BUFx12f`` SL repeaters at most 100 um apart, port and
  turn buffers ``BUFx12f`` SL, chain cells and nets ``dont_touch``.
- Every estimate of the top prices M4 and M5 at 22.8 ohm/um and 0.195 fF/um, M6
  and M7 at 16.9 ohm/um and 0.202 fF/um (``flow/top/layer_rc.tcl``).
- The partition's insertion delay for the tree's branch balance: 225 ps slow,
  146 ps fast (lane-28's final reports; 232 and 153 before).

Attempts
--------

Each stage was rerun where it failed; the stages' figures below are from the
attempt that the committed flow reproduces.

- Placement, first attempt: the chains' 8,295 ``BUFx12f`` were inserted before
  global placement and held in place there, several to a site along the ports'
  pitch and at each turn. The placer's overflow stopped at 0.22 and it
  diverged (GPL-0305). The repeaters now go in after global placement, and
  their wires are held ``dont_touch`` through it so that its timing-driven
  repair leaves them alone.
- Placement with the partition's outline pin (lane-29): stopped in the top's
  floorplan, whose track check found the 96 nm pin off the top's tracks;
  restarted with lane-30.
- Tree stage, first attempt: repair_design stopped on RSZ-3006, a buffer it
  could not put before a ``dont_touch`` turn buffer's input. The port and turn
  buffers are freed at the start of the tree stage's repair.
- Global route, first attempt: every chain net on M4 to M7. Setup -37.9 ps
  (TNS -287), hold -16.1 ps, overflow 3,215, 2,530 of it on M5; the M5 and M7
  guides crowd the die's west and east edge channels (x = 0 to 7 um and 439 to
  446 um), where the wires of columns 0 and 3 run from their ports to their pins.
- Global route, second attempt: the turn legs kept off the long wires; no net
  changed (12,570 long wires both times), the same result.
- Global route, third attempt: the chain nets under the slack rule alone, as
  other nets. Setup -45.1 ps (TNS -453), hold -8.4 ps, overflow 124 (6,055 long
  wires). The worst path, ``host_data[632]`` into lane 3, had two 100 um stages
  at 108.2 and 127.3 ps, left to the router's layers, and the chain's nets are
  out of every repair's reach: the detailed route that had started was stopped.
- Global route, fourth attempt: the chain nets high whatever their slack but in
  the edge channels. The edge test looked for the partitions among the block
  masters while the router's session had typed them as core cells
  (``open_partition_tracks``), so every net counted as in an edge channel and
  the result equalled the third attempt's (6,055 long wires).
- Global route, fifth attempt (committed): the same rule, with the partitions
  found among the retyped masters too. 12,162 long wires (7,479 of the 8,295
  chain nets by the chain rule).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-21
     - top-22
   * - placement, SS (ps)
     - -58.9 / -3,575
     - -76.7 / -545 (``u_deskew.aligned`` into ``u_lane_map.select_pick``, through
       14 ``BUFx2`` and ``BUFx3`` wire buffers); the planned host wire into lane 3
       at +89.5 ps, ``host_valid`` into lane 3 at -2.7 ps (the partition's budgets,
       placement estimate)
   * - after the tree, views, SS
     - setup -22.6, hold +7.2; clock slew 162.6 ps
     - setup -32.8 (TNS -39.4, ``host_valid[3]`` into lane 3, 251 ps port to pin),
       hold +20.9; FF setup +118.9, hold +1.2; 72 clock twins, clock slew 169.6 ps
       at ``clock_twin_52/A``; core clock insertion 507.2 ps
   * - global route, 20 rounds
     - -45.1 ps (TNS -575), hold -30.7, overflow 540
     - -40.5 ps (TNS -411; ``u_deskew.aligned`` into ``u_lane_map.select_pick``,
       then ``host_valid[7]`` into lane 7 at -30.4), hold -22.1 ps at FF (TNS
       -1,990, the configuration snapshot into ``u_lane_map.active_map``),
       overflow 2,376 (M5 1,834, M7 217, M4 172, M6 153; the congestion report
       lists 7 gcells at x = 327 um); no host or optical chain among the five
       worst paths
   * - detailed route
     - 72.8 min at 8 threads (peak 40.6 GB), 0 violations
     - 66.1 min at 8 threads (peak 24.6 GB), 0 violations after 12,881 in the first
       round; M6 654,297 um and M7 229,105 um on the global route (top-21: 440,940
       and 220,408 routed)
   * - routed, before the ECO (flow's extraction)
     - setup -163.3 ps (TNS -42.1 ns), hold -49.4 ps, 6,062 slew pins
     - setup -77.7 ps (TNS -3.77 ns), hold -15.6 ps (TNS -0.57 ns), 4,110 slew pins
   * - ECO repair (14 threads)
     - 37 clock drivers sized, 16 clock nets split; on the estimate setup -66.4 ps,
       8,945 hold buffers to +20 ps
     - 30 clock drivers sized, 15 clock nets split; on the extracted wires setup to
       -75.5 ps (``u_lane3/host_valid``); on the estimate 4,690 buffers and 2,049
       resizes for 2,783 slew pins, setup -32.8 ps (TNS -140), 9,639 hold buffers
       for 8,857 endpoints to +20.0 ps, 63 slew pins

   * - ECO route
     - 65.6 min at 10 threads (peak 39.9 GB), 1 violation
     - the whole ECO 72.4 min at 14 threads, the route 42.6 min (peak 46.9 GB of the
       machine's 47), 0 violations after 76,415 in the first round
   * - final, flow's extraction and views
     - func SS setup -238.1 ps (TNS -165.2 ns), FF +25.0; hold -10.2 SS, -27.7 FF;
       2,620 electrical pins at SS; clock slew 158.4 ps
     - func SS setup -90.4 ps (TNS -7.72 ns, ``host_valid[7]`` into lane 7, 304 ps
       port to pin), FF +66.5; hold +11.6 SS, -11.4 FF (TNS -86.8 ps,
       ``scan_in[32]`` into ``u_core_reset.stage[0]``); shift hold +16.2 SS, -7.5
       FF; 2,992 electrical pins at SS (2,306 at FF); clock slew 98.7 ps SS, 92.3
       FF; core clock skew 104.0 ps SS

Final reports (func, SS and FF, ``flow/top/timing.tcl`` on ``6_final.spef``)
----------------------------------------------------------------------------

::

    func slow  setup_wns_ps -90.4 setup_tns_ps -7719.4 hold_wns_ps 11.6 electrical_violations 2992 clock_slew_max_ps 98.7
    func fast  setup_wns_ps 66.5 hold_wns_ps -11.4 hold_tns_ps -86.8 electrical_violations 2306 clock_slew_max_ps 92.3
    shift slow setup_wns_ps 779.1 hold_wns_ps 16.2
    shift fast setup_wns_ps 857.0 hold_wns_ps -7.5 hold_tns_ps -8.4

    host_valid[7] (in)                      933.9
    pin_buffer16073320/Y  BUFx12f_SL  22.7  956.6
    repeater503054540/Y   BUFx12f_SL  58.6 1015.2
    repeater502954539/Y   BUFx12f_SL  70.3 1085.5
    repeater502854538/Y   BUFx12f_SL  63.0 1148.5
    turn_buffer30566410/Y BUFx12f_SL  55.5 1203.9
    u_lane7/host_valid    slew 104.2  33.8 1237.7   slack -90.4

Reading:

- The port wires came from -238.1 ps to -90.4 ps, and TNS from -165.2 ns to
  -7.7 ns. The worst paths are now ``host_valid`` (304 ps port to pin against
  the top's 255 ps share) and the configuration snapshot into
  ``u_lane_map.select_pick`` (-88.4 ps).
- Of the 2,992 electrical pins at SS, 2,165 are repeater inputs and 429 turn
  buffer inputs, on the chains' ``dont_touch`` nets, which no repair may mend.
  Read on 300 of them (``6_final.odb``): 80% of their wire lies on M6 and M7, but
  the routed wire averages 155 um for a median pin span of 96 um (longest span
  168 um), so the router's detours and the legaliser's moves stretched the
  stages past the plan; most stand in the spine's middle (x = 200 to 250 um).
  Next: plan the stages shorter than the slew limit allows on the routed RC, or
  free the chain nets for the ECO's electrical repair.
- The turn leg into ``u_lane7/host_valid`` (free, not a chain net) reads 104.2 ps
  of slew at the pin, and 43 partition pins read over the limit at SS.
- Hold at FF: the ECO repaired 8,857 endpoints on the placement estimate to
  +20 ps with 9,639 buffers; routed, -11.4 ps remains (top-21: -27.7 ps).

Sign-off of top-22
------------------

``signoff run signoff/ifm_top.toml -D build=build/t10 -j 4 --only
timing,layout,logic,levels,goals`` (1 h 52 min; DRC, LVS, the bench, mutants
and coverage left out, so the goals on the bench's figures could not be read):

::

    OPEN  slack        setup/func/SS -0.090433 ns, host_valid[7] to u_lane7/host_valid; 507 of 23383 endpoints miss, by 7.712 ns in all
                       output_setup/func/SS -0.005099 ns, u_lane4/opt_data[47] to opt_data[847]; 4 of 1705 endpoints miss
                       hold/func/FF -0.011403 ns, scan_in[32] to u_core_reset.stage[0]$_DFF_P_/SI; 27 of 21769 endpoints miss
    OPEN  electrical   slew/func/SS: 2992 pins over; worst turn_buffer14044758/A 0.2898 ns (at most 0.08)
    FAIL  grid         10062 supply pins are on no net of their kind: repeater049510/VDD, repeater049510/VSS, ...
    ERROR ir           the current of repeater049510, repeater210351613, repeater210151611 and 5028 more cannot be counted
    PASS  clocks       port_skew/func/SS/core_clk 0.042087 ns (at most 0.04705)
    PASS  routing      0 violations, 0 of 114919 signal nets open, 0 shorts
    PASS  power        total 436.2 mW on the run test=workload,seed=1, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -90.4 ps (TNS -7.71 ns)
     - +11.6 ps
   * - func TT
     - +8.3 ps
     - -3.3 ps
   * - func FF
     - +66.5 ps
     - -11.4 ps (27 endpoints)
   * - shift SS, TT, FF
     - +622.0, +721.8, +776.5 ps
     - as func

The flow's final report had read the same slack at SS and FF. The grid and IR
failures have one cause: ``global_connect`` passes over ``dont_touch`` cells, so
the planned repeaters, which stayed ``dont_touch`` to the end, kept their
supply pins off VDD and VSS in the database (their rails still abut the rows'
followpins in the layout). The tree stage now frees them for its
``global_connect``. The routing, clocks, crossings, equivalence and structure
checks passed, and the partition's level check read lane-30's PASS.

A second ECO, tried on top-21's ECO result
------------------------------------------

A second ECO round on top-21's routed and extracted ECO result (not
committed): repair_design fixed the 2,407 slew violations of the extraction with
1,076 buffers and 294 resizes, and hold repair put in 851 buffers for 600
endpoints, reaching +10.0 ps on the extracted wires (the new nets bare).
Setup stayed at -230.2 ps, and 1,437 pins still read over the slew limit on
that mixed estimate. It then took the wires off only the 4,268 nets of new,
resized or moved cells and routed them among the others: the incremental global
route took 15 minutes on one thread, and the detailed router tore up the whole
top again (3.38 million violations at 30% after 6 minutes, 29.4 GB), as a fresh
route does. It was stopped there: a second round costs a whole route, about
85 minutes, and the first ECO's estimate is what this run improves instead.
