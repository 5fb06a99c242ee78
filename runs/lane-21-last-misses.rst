lane-21 to lane-24: the host gates, the last setup, the root net and the SRAM crossings
=======================================================================================

Lane-19 failed sign-off on 1.4 ps of setup at SS (``host_valid`` into the lock
gate's enable, 1 endpoint) and one pin at 103.2 ps of slew
(``u_skew_fifo.g_slice[0].write_word[43]`` D), and the own clock slew check read
64.6 ps at SS at ``clock_twin_5/A``, on the register tree's root net. Each run here
is a copy of lane-19 (build s25) or of the run before it, from the stage that
changed, at four threads.

Causes read
-----------

- ``host_valid`` to the lock gate. The placement stage puts the host and lock
  gates beside the ``host_valid`` port buffer, and the tree builder moved them 21.8
  and 34.1 um into the partition, among their registers (their places in lane-19's
  ``4_place.odb`` and ``5_cts.odb``). The enable then had 34 um of wire, a 41 ps
  transition at the pin and 52.8 ps of setup.
- The slew pin. The D net of ``write_word[43]`` has its driver 16 um west of the
  register, across SRAM 0. The global router took it 30 um past the SRAM's north
  end and back on M2 to M4 (its guides in lane-19's ``6_final.odb``), 4.1 kohm of
  extracted wire for 19.7 fF, while M6, the only layer that crosses an SRAM, was
  17% used. A larger driver cannot shorten that wire: the ECO had sized it to a
  ``BUFx8`` in SLVT.
- The root net. Four twins of the register tree's level-2 nets hang on the root
  net at the partition's corners, so one driver in the middle reached 8 loads over
  86 by 48 um (133.9 um half perimeter).

Runs
----

- lane-21 (build s27, stopped in its ECO). The host gates go back beside the port
  buffer after the tree. Before the ECO, hold read -15.4 ps (lane-19: +0.3 ps),
  the gates' branches having been balanced for the places the tree builder gave
  them; the ECO's hold repair added 923 cells more than lane-19's, legalisation
  moved cells by 3,339 um in all (55 um in lane-19), and the ECO's router still had
  10,200 violations after three rounds. Stopped and taken back.
- lane-22 (build s28, from lane-19's route). The host and lock gates take the SLVT
  flavour of their cell after the ECO (``flow/lane/eco_slew.tcl``; 8 to 10 ps
  less setup at the enable), and a net that still reads over the slew limit after
  the ECO's sizing is routed anew by the incremental global route. The lock gate
  then passed, and the flow's final report read setup -2.5 ps at SS at
  ``u_deskew_port.candidate[0]`` behind ``host_valid``, every cell of the path in
  SLVT but the capture flop. The rerouted net took the same way round (101.5 ps).
  The ECO's last stage, tried on this run's database, swaps the cells of each path
  within 2 ps of missing to SLVT, with hold held (-3.8 ps to +1.1 ps there, one
  flop). No sign-off run.
- lane-23 (build s29, from lane-19's placement). As lane-22 with the last setup
  swaps and a split of each tree net that still reads over 30 ps on the estimate
  after the twins (``flow/lane/cts.tcl``). The root net read under that on the
  estimate, was not split, and read 60.2 ps routed (own check, SS). Final report:
  setup +8.4 ps at SS, +65.8 ps at FF; hold +6.7 and +2.6 ps; 6 pins over the slew
  limit, up to 158.2 ps, on nets across the SRAMs. No sign-off run.
- lane-24 (build s30, from lane-23's placement). Nets whose pins lie on both sides
  of an SRAM take M5 and M6 in each global route (521 nets, then 423 after repair;
  ``flow/lane/sram_crossings.tcl``), and a tree net whose loads spread over 80 um
  is split as well, whatever its driver: the root net (80.2 ps on the estimate,
  133.9 um) and the roots of the lock, host and word-gate trees, each half behind
  a new buffer under the old driver. The own clock slew check passed at SS (42.6 ps
  at ``clock_split_1_west/A``, func). The added level made the registers 12 ps later
  (insertion 235.2 ps against 222.8 ps) while the host gates, clocked off the
  root, stayed where they were: ``host_valid`` missed the lock gate by 7.2 ps at SS.
  6 slew pins, up to 104.6 ps. M6 use in the global route rose only from 17.4% to
  21.3%, and the D net of ``g_slice[1].write_word[52]``, one of the crossings,
  kept 48 of its 76 guides on M4 and read 229.9 ps before the ECO: the router did
  not hold every marked net to the clock range (why was not found). No sign-off
  run.
- lane-25 (build s31, from lane-23's placement). The split adds no level: the root
  net's driver moves to its west half's centre and a buffer of its size on the same
  input net takes the east half; only a spread over 80 um triggers it, which the
  root net alone has. Final report: setup -0.6 ps at SS (``host_valid`` into the
  lock gate, whose enable reads a 55 ps transition 16.6 ps of wire from the port
  buffer), +66.0 ps at FF; hold +13.6 ps SS, +2.3 ps FF; 3 pins over the slew limit
  at SS (82.4, 81.9 and 81.0 ps), none at FF. Own clock slew check: 57.1 ps at SS
  at ``eco_clock_twin_1/A`` (4 pins over 50 ps, func and shift), the ECO's first
  round twin on its parent's net; 44.8 ps at TT and 44.2 ps at FF pass. Sign-off
  (``signoff run signoff/ifm_lane.toml -D build=build/s31 -j 3``): 26 passed, open
  on slack (-0.56 ps at SS, ``host_valid`` into the lock gate, 1 of 5,905
  endpoints), electrical (3 pins, worst ``place6481/A`` 82.4 ps) and record; the
  ``rebuilt`` check failed since the views had not been written before the run,
  and passes 4 of 4 on the views written after it.
- lane-26 (build s32, from lane-25's route). The first ECO round's twin stands
  beside its parent's driver instead of at its farther loads' centre, and the
  last slew swap takes drivers from 76 ps. Final report: setup +2.3 ps at SS,
  +67.5 ps at FF; hold +11.9 ps SS, +1.7 ps FF; 4 pins over the slew limit at SS
  (worst ``hold10237/A`` 89.2 ps, behind a ``BUFx12f`` already in SLVT with two
  loads), 1 at FF (83.7 ps). Own clock slew check: passes at every corner and
  mode, worst 49.2 ps at SS at ``clkbuf_0_core_clk_regs/A``. This is the committed
  flow.

- lane-27 (build s33, from lane-26's route). The ECO's driver sizing for slew runs
  three passes a round and takes two sizes where a load reads over 90 ps; the
  ECO's drivers are found through the timer's own instance lookup. Final report:
  setup +4.4 ps at SS, +68.4 ps at FF; hold +10.5 and +3.8 ps; one pin over the
  slew limit at SS, ``hold10237/A`` at 81.4 ps, none at FF. Its driver
  ``hold9459`` is a BUFx24 in SLVT, the largest, on a net between two hold
  buffers across SRAM 0 (x = 35.2 to 24.2 um at y = 12 um) whose guides lie on
  M5 (39), M4 (12) and M6 (12). No sign-off run.
- lane-28 (build s34, from lane-27's second round). A third ECO round, ahead of the
  last slew and setup swaps. After the third round's route ``hold10237/A`` read
  82.7 ps behind its BUFx24 in RVT, and that driver's SLVT swap brought it under
  the limit; the last swaps also took 27 cells of paths within 2 ps of missing to
  SLVT.
  Final report: setup +3.7 ps at SS, +68.5 ps at FF; hold +11.2 and +3.3 ps; no
  pin over the electrical limits at SS or FF in either mode. Own checks: clock
  slew passes at every corner and mode (worst 47.8 ps at SS at
  ``clkbuf_0_core_clk_regs/A``); reserved tracks clear; trunk wire 98.76% of
  2,367.9 um on M5 and M6 (fails, pending). This is the committed flow; its
  sign-off is below.

Sign-off of lane-26
-------------------

``signoff run signoff/ifm_lane.toml -D build=build/s32 -j 3``, the checks that had
finished at this landing (the run continued):

::

    PASS  placement, grid, size, structure, design, lvs, equiv, routing, parasitics, corners, crossings
    FAIL  slack     36 of 37 items passed
            fail pending/*: nothing fails under the pending row ifm_lane:slack: remove the row
    OPEN  electrical  7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst hold10237/A 0.08921 ns (at most 0.08), _13583_/A 0.08223 ns
            fail slew/func/TT: 1 pins over; worst hold10237/A 0.08552 ns
            fail slew/func/FF: 1 pins over; worst hold10237/A 0.08374 ns
    ERROR rebuilt   the views had not been written when the run started

Every setup and hold item passes at SS, TT and FF in both modes; the slack check
failed only on its pending row, which is removed. ``signoff run --only rebuilt``
on the views written afterwards (``make handoff``'s partition views, committed
under ``views/``) passes 4 of 4.

Sign-off of lane-28
-------------------

``signoff run signoff/ifm_lane.toml -D build=build/s34 -j 4 --record``, on the views
written from it by ``make handoff`` (committed under ``views/``):

::

    PASS  slack       setup/func/SS 0.003655 ns, host_valid to u_lock_gate.u_icg/ENA
                      hold/func/FF 0.003288 ns, u_am_lock.remaining[6] to u_ingress_rotator/slice_data[171]/SI
    PASS  electrical  slew/func/SS 0 pins over; worst hold10237/A 0.079 ns (at most 0.08)
    PASS  clocks      port_skew/func/SS/core_clk 0.025061 ns (at most 0.04705)
    PASS  ir          drop/VDD 0.36 %, drop/VSS 0.38086 % (at most 0.7)
    PASS  drc         deck ran 258 rules
    PASS  lvs         0 shorts, 0 of 23219 nets open
    PASS  mutants     all 86.667 % (26 of 30 caught), control 80 % (16 of 20)
    N/A   record      14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ifm_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup at SS has 3.7 ps and FF hold 3.3 ps; the worst slew pin reads 79.0 ps of the
80 ps limit. ``runs/signoff.csv`` now holds lane-28's figures in place of lane-10's.
Not run on lane-28: a top run with it as the partition.

At SS and FF the pass is an estimate. The SRAM has one typical view (0.7 V,
25 C), which sign-off reads at every corner with 15% late and 10% early derate
in place of the slow and fast views that it lacks (the late side with 5%
aging). The worst setup and hold paths above do not pass through the SRAMs,
but the slack of every path that does, at SS and FF, rests on that view, in
lane-26's and lane-30's sign-offs as well.


Lane-29 and lane-30: the clock pin's drawn shape
------------------------------------------------

Top-21's sign-off DRC found M6 bends (M6.AUX.3) and M6 widths under 44 nm
(M6.W.5) at the partition clock pins of columns 1 and 3. They lie on the
pin's 32 nm bar between its two track shapes, which the partition's GDS draws
on the pin layer (60/251) and sign-off's deck reads as metal. Lane-28's own
DRC had drawn 36 of the die's 70 windows, none of them over the pin: the M6 in
its bottom-row windows begins at y = 0.192 um.

Both runs take lane-28's routed database (build s34) through the final stage
again, with the partition's flow of the commit that records them; nothing
before the final stage ran.

- Lane-29 (build s35) drew the pin as the outline of its shapes, one 256 by
  96 nm rectangle. Sign-off failed routing on it: ``rules/Rect_Only/M6``, 2
  markers, ``core_clk at 49.792 0.064 um, core_clk at 49.808 0.080 um``, where
  the router's 32 nm wire leaves the 96 nm pin. It also failed rebuilt, since
  the committed LEF was still lane-28's. Not committed.
- Lane-30 (build s36, run again under build t10 as the top's partition) draws
  the pin as its first shape alone, the 256 by 32 nm track shape on free track
  1 that both levels' wires land on, in the final layout and in the LEF.

``signoff run signoff/ifm_lane.toml -D build=build/t10 -j 4 --record`` on
lane-30, after ``make handoff``'s partition views were copied to ``views/``:

::

    PASS  rebuilt     4 of 4 items passed
    PASS  routing     rules 0 violations, 0 of 23217 signal nets open, 0 shorts
    PASS  slack       setup/func/SS 0.003655 ns, host_valid to u_lock_gate.u_icg/ENA
                      hold/func/FF 0.003288 ns, u_am_lock.remaining[6] to u_ingress_rotator/slice_data[171]/SI
    PASS  drc         deck ran 258 rules (36 of the die's 70 windows)
    PASS  lvs         0 shorts, 0 of 23219 nets open, 0 of 1005 ports unlabelled
    SIGNOFF PASS ifm_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals lane-28's, and ``runs/signoff.csv`` did not change. The
pass at SS and FF is an estimate, as for lane-28. The DRC drew the same 36
windows as lane-28's, again none over the clock pin, so the partition's own
sign-off has not judged the new pin shape: the top's DRC, whose windows fell on
the clock pins of columns 1 and 3 in top-21, is where it shows.
