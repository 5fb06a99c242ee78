Regulus-IFM verification
========================

The top-level bench ``ifm_tb`` drives ``ifm_top`` from its pins only and checks
every output in every cycle against a transaction-level reference model written
from the Regulus-IFM specification and the Regulus-IFM interface note.

Bench design
------------

- ``ifm_model_pkg`` (the model): the 32 PCS lane streams as a function of
  lane and stream index, the AM schedule (one segment per AM period in force),
  the core's lane configuration, a capture history of every symbol the host
  side sent, and the optical word predicted for a pair of read words.
- ``ifm_stimulus_pkg``: interleaves the PCS lanes four per host lane, with a
  word boundary (slot shift) per host lane, a skew in symbols per PCS lane and a
  lead in words per host lane. The PCS lanes of one host lane are skewed
  against each other by up to 4 symbols on the latest host lane and up to 19
  on the others. Valid gaps hold the stream. They can also fall in a set number
  of each 16 cycles on every host lane, at places drawn at random for each lane
  and window. Quiet periods and dead lanes drive
  ``host_valid`` low while the stream moves on, as after a retrain. A loss of
  signal, or a valid gap, can start a chosen number of words after the word in
  which a given PCS lane's AM starts. Words with ``host_valid`` low carry
  random data.
  Chosen AMs can carry a wrong symbol 0, either the number of another PCS lane
  or a pattern that matches no lane.
- ``ifm_checker_pkg``: the cycle checker (rules below) and the figures.
- ``ifm_tb``: clocks, resets, the host driver, a ring driver that sends six-byte
  frames with one idle cycle between them, a ring monitor that checks every
  returning frame, register helpers and the twenty-five runs: twelve that the
  design's bench lists, and the thirteen deskew runs, which both sign-off
  configurations add as an extra bench because a bench may list twelve runs at
  most. They count for mutants and coverage, but not at a release.

Both clocks run from the start: ``core_clk`` at ``+period_ns``, ``ring_clk`` at
8.0 ns from a phase of 3.3137 ns. Outputs are sampled and inputs driven on the
falling edges. The stimulus is generated; ``tests/cases/`` holds nothing.

Model
-----

A data symbol is a hash of seed, PCS lane and stream index; it never equals
``10'h2d3``, so no false AM can match. AM symbols 0 to 3 sit at stream indices
``k P`` to ``k P + 3``, the same for all 32 lanes.

A read word is named by the stream index ``J`` at position 0 of every slice;
when every slice is aligned, position ``i`` carries index ``J + i`` of each
PCS lane. Optical lane ``o`` with slot offset ``r`` shows, in slot ``s``,
index ``s - r`` of read word ``J`` or ``20 + s - r`` of the previous read word
(Egress). Index ``4i + p`` is slice ``p`` position ``i``; slice ``p`` carries
the PCS lane of ``LANE[h].SLICE_LANES`` field ``p`` for the host lane ``h`` of
active entry ``[o][p]``, and AM symbol 0 becomes ``{~m, m}`` with the entry's
number. ``opt_am`` marks the word whose slice-0 symbols include an AM start, at
that slot.

Checks
------

Optical side, every cycle from the 32nd cycle of the first reset:

- A word with ``opt_valid`` low has ``opt_data``, ``opt_am`` and
  ``opt_am_slot`` zero; a valid word with ``opt_am`` low has ``opt_am_slot``
  zero.
- All valid lanes of one cycle show the same pair of read words, current and
  previous, and match the model in all 20 symbols, ``opt_am`` and
  ``opt_am_slot``.
- The read point moves by one word per cycle with a valid lane. A cycle with no
  valid lane is a stall and does not move it.
- Allowed jumps. A latency-recovery skip goes forward to an AM word, with the
  previous word the last one read; it is an error inside a steady window. A new
  read point found anywhere in the streams is allowed only while it is unknown
  (power-up) or in a declared disruption (core reset, period change, ring reset
  that restores the reset period).
- A lane enters service only at a join or a commit, in the first word that
  can be valid. In the AM word the positions before the AM's position ``q``
  are not valid, and neither is the word before it, from which slots below
  the slot offset ``r`` take indices ``20 - r`` and up. Whichever slices join,
  the bounds follow. With ``q`` at 0 the lane enters in the AM word itself if
  ``r`` is 0, in it or the next word if ``r`` is 1 to 3, and in the next word
  otherwise. With ``q`` at 1 or more it enters in the next word, or in the one
  after if an index from ``20 - r`` up lies at a position below ``q``.
- A lane in service is valid in every read unless its host lane is under a
  declared fault (skew step, quiet period, retrain, missing slices, three
  missed AMs). Only after a skew step may the faulted lane's PCS lanes carry
  wrong symbols, until it is aligned again: the lock keeps a shifted lane for
  three missed AMs.
- Commits. The map changes at an AM word at position 0, after the last read
  that showed a changed lane on the old map; at once only while nothing is
  read. Once ``STATUS`` shows the commit applied, no word follows the old map.
  After a withdraw, no switch ever. After a core reset the map is the shadow
  if the ring still requested the commit when the reset ended, else empty.
- Core reset: no valid word from the fourth ``core_clk`` edge after
  ``core_rst_n`` falls (two synchronizer edges, the partition reset register
  and the optical output register) until 100 cycles after it rises.
- Latency, in steady windows. A symbol sampled at edge ``n`` and launched from
  edge ``m`` counts ``m - n + 1``, less the valid-low cycles of its host lane
  in between (Pipeline and latency). Per cycle, each PCS lane shown takes its
  worst symbol, and the lowest of these (the latest slice) must be at most 14.
  From a map change that retains the latest aligned slice until that slice
  leaves alignment, the limit is 14 plus the retained slice's lead over the
  latest slice in use (Latency recovery).
- Steady windows. Without valid gaps the read side reads in every cycle, so a
  window has no blank cycle. At its end ``EVENTS[5:0]`` reads as at its start
  and ``STATUS[5:4]`` reads 11: no count moved and every slice that the active
  map names stayed aligned.
- Join stalls. While the lanes of the ``skew`` run come up one after another,
  and in each trial of the ``skew_range`` run, the read side stalls, once words
  flow, for no more than the lead of the first lane to join over the latest one
  and two cycles a join. A lane that joins alone after a commit names it stalls
  the read side once, for no more than its lateness behind the latest slice
  and two cycles.
- Missed AMs of late slices (``rejoin``). A stall at an AM that the late
  slices miss lasts no more than their lateness and two cycles. From an AM
  that they miss again, with their host lane held in the middle of its
  compare, to the next AM, the read side neither stalls nor skips. They join at
  a later AM in one stall of no more than their lateness and two cycles.
- Late lane under valid gaps (``gap_join``). While every host lane is valid in
  half the cycles, the read side stalls for the late lane twice, each stall
  ending by the time-out, and then no more. Once the gaps end, the lane joins
  within three AM periods in one stall of no more than its lateness and two
  cycles.
- Counts. The checker counts, for each optical lane, the cycles with
  ``opt_valid`` low, and, for a chosen set of lanes, the cycles in which any of
  them is dark; the stalls (stretches of cycles with no valid lane once words
  flow) and the longest of them; and the skips with the words that they pass
  over, a skip being a read that jumps forward to an AM word. The runs
  ``skew``, ``skew_range``, ``quiet_lane``, ``unused_late``, ``rejoin``,
  ``gap_join``, ``map_retain``, ``withdraw_stall`` and ``first_unused`` check
  them.
- Retained slices (``unused_late``, ``map_retain``, ``late_slice``). From the commit or
  withdraw that retains a slice, for three AM periods, the read side neither
  stalls nor skips, no optical lane is dark, ``EVENTS[6:0]`` stays 0, the
  retained slices stay aligned with ``DROPS`` and ``OVERFLOW`` unchanged, and
  the latest slice shown reaches the raised limit or one cycle less. When the
  retained lane stops, its slices leave by underflow and the next AM skips
  over exactly the retained lead (``EVENTS`` ``42``), after which the limit is
  14 again.
- Withdraw in a join stall (``withdraw_stall``). From the commit until three
  AM periods after the withdraw resolves: one stall, no shorter than the late
  lane's lateness in words less two and no longer than its lateness and two
  cycles; no skip; no optical lane dark outside the stall; ``EVENTS[6:0]``
  0; the late lane aligned (``ALIGNED`` all but the dead lane) with
  ``DROPS`` unchanged, and the latest slice shown at the limit raised by the
  late lane's lead or one cycle less. Then the retained lane stops, with the
  checks of the retained slices above.
- First commit (``first_unused``). No optical word is valid before the first
  switch. A first commit that leaves the latest lane unused and reaches the
  core in the middle of an AM period: from the switch, one switch, every lane
  in service, no stall or skip, the limit of 14 in every cycle and the latest
  slice shown at 13 or 14, and the unused lane's slices out by underflow
  before the switch (``EVENTS`` ``42``, ``DROPS`` 1 each, ``ALIGNED``
  without them). One that reaches the core a few cycles before the read of
  its switching AM word, before or after the used lanes' last mark of that
  AM: the same checks, whatever its timing.
- Timed ``CONTROL`` writes (``withdraw_stall``, ``first_unused``). The read
  side reads an AM word 5 cycles after the latest slice that paces it has
  captured that AM's word, and the core takes a ``CONTROL`` write 83 or 84
  cycles after the falling ``ring_clk`` edge at which the ring driver sets
  its byte 0, both measured at the default clock periods. The bench computes
  the capture cycle from the stimulus and sends the write at the ring edge
  nearest to the cycle wanted, less 79 (``CONTROL_REACH``). The ring edges
  move 1.4 cycles against an AM period of 350 cycles, so ``first_unused``
  takes, of the next six AMs, the one whose ring edge falls nearest, within
  0.72 cycles. Which of 83 and 84 follows from where the ring edge falls:
  the core takes the write in the 84th cycle after the last core edge at
  least a quarter cycle before it. Over 42 commits on seeds 1 to 3 the step
  lay between 0.23 and 0.28 cycles, so ``first_unused`` leaves out the AMs
  whose ring edge falls 0.2 to 0.3 cycles after the core edge. A slice's
  mark counts for recovery 3 cycles after the slice captures the AM's word,
  and a commit changes the needed slices 1 cycle after the core takes it.
  These were measured with signal probes in a scratch build of the bench,
  which the bench itself does not use.

Ring side:

- Every frame leaves exactly ten ``ring_clk`` cycles after it entered, with
  operation, node and address unchanged and the expected response. Reads that
  are served carry the register; every other frame, and every frame that no
  node served, keeps its data. Any other frame, or a partial one, is an error.
- Ring reset, from the pin. The monitor samples ``ring_rst_n`` at every
  ``ring_clk`` edge. The reset is in effect at every edge whose sample two
  edges earlier was low: from the third edge after the pin falls, when the
  registers first see the synchronizer output low, to the second edge after
  the pin rises. At each such edge ``ring_out_valid`` must be low, and every
  frame whose first byte came at or before it is cleared and must never come
  back. A frame sent wholly after it must come back as usual. A frame already
  leaving may be cut off, and its part is not an error.
- Register values, reset values, counters and ``LOCK``/``PHASE_LANES`` are
  checked at the points each run names, ``DROPS``, ``OVERFLOW`` and
  ``LOCK_LOSS`` exactly where the run makes them move. ``EVENTS`` bits are
  checked apart: an underflow sets bit 1 alone and a gap drop bit 2 alone. The
  four ``status_*`` pins are compared with ``STATUS`` and ``EVENTS`` at quiet
  moments.

Own checks
----------

These scripts hold the targets that ``signoff`` does not measure. Each prints
PASS and FAIL lines, exits non-zero on a failure, and fails when it cannot
run (a missing file, no arc measured, no chain found). ``make check_faults``
plants one fault for each and requires the check to fail on the item that the
fault breaks. A miss listed in ``signoff/pending`` under the check's key is
printed but does not fail the run.

.. list-table::
   :header-rows: 1

   * - Target (make)
     - What it reads and measures
     - Planted fault
     - Run lane-13 (lane-19 where named), final database
   * - ``check_vt_share``
     - SLVT cells over all cells of the level, at most 32%
     - 40% of the cells swapped to their SLVT twins
     - 4.2% (952 of 22,537 cells; 3.1% in run lane-10)
   * - ``check_aging_derate``
     - each mode and corner in its own session: the late derate that the timer applies to buffer, inverter and clock gate arcs (1.10) and the SRAM read arc (1.15), as the ratio of each arc's delay with and without the SDC's derates
     - the SDC read against a copy of the derates at 1.05 and 1.10
     - 1.10 and 1.15 in every mode and corner
   * - ``check_clock_slew``
     - the slew at every pin of every clock tree, each mode and corner, on the final database and its extraction, at most 50 ps
     - the clock buffer with the most loads replaced by a BUFx2
     - 21 pins over 50 ps in every mode and corner, worst 106.8 ps at SS and 105.5 ps at FF; lane-19: 8 pins, worst 64.6 ps at SS, 60.0 ps at FF (miss, in the pending list)
   * - ``check_clock_trunks``
     - every trunk's wire by layer: M5 and M6 in the partition, M6 and M7 at the top, other layers only within 1 um of a pin
     - a 5 um M3 segment added to a trunk
     - 89.06% of 2,412.7 um; lane-19, with the trunk guides moved: 99.19% of 2,280.7 um (miss, in the pending list)
   * - ``check_reserved_tracks``
     - no partition wire, via, power shape, pin or cell shape on a reserved M6 track
     - a 2 um VDD wire added on a reserved track
     - 0 shapes
   * - ``check_scan_shift``
     - traces every chain from ``scan_in`` to ``scan_out`` in the netlist and shifts a pattern through each in a two-state Verilator simulation, with cell models that Yosys writes from the kit's Liberty files and a latch model of the clock gate
     - the scan input of chain 1's middle flop tied low; the test enable of the first clock gate tied off
     - 4 chains of 699, 699, 698 and 699 flops, 0 wrong bits (40 s on run lane-10's netlist)
   * - ``check_reset_x``
     - four-state simulation (Icarus) of both levels' netlists: no control output unknown after the minimum resets
     - the partition's first clock gate enable tied low; ``core_rst_n`` held for two cycles
     - 11 of 11 on the synthesized netlists of both levels (top of run top-13), 0 of 21,972 gated registers unknown
   * - ``check_flat_timing``
     - both levels' final netlists and each partition's parasitics by instance, every mode and corner
     - a partition's parasitics left out
     - run top-19: every loaded driver extracted; setup -110.8 ps at SS, hold -27.0 ps at FF (misses, in the pending list); the planted fault fails the parasitics item (run top-18, 23,564 drivers)
   * - ``check_timing_model`` (``flow/handoff.mk``)
     - each level's Liberty view at SS, TT and FF against its routed netlist and SPEF: setup and hold at every input port group and clock to output at every output group, within 3 ps
     - the top's largest ``host_data`` setup arc at FF moved by 12 ps (``make check_timing_model_fault``)
     - lane-19's views: 40 of 40 groups at every corner, worst -0.9 ps; top-20's views: 22 of 22, worst -0.3 ps. Lane-13's views, written without the derates, failed 39 of 40 groups (``cfg_slice_lane`` hold -17.5 ps at FF)
   * - floorplan check (``make ci``)
     - outline, utilization, keep-outs, pin sides and tracks, macro orientation, reserved tracks, routing layers, chains, and at the top the M7 straps at least two M7 pitches from every partition clock pin
     - a macro turned, a pin moved, a partition turned, an M7 strap across a partition clock pin
     - 30 of 30 at the partition's placement; at the top's power grid, the closest strap 0.336 um from a clock pin on top-19's floorplan with the committed stage

At the top, on run top-20's final database: SLVT 10.1%, clock trunks 98.13% of
18,251.9 um, clock slew 71 pins over 50 ps at SS, worst 135.7 ps (misses in the
pending list). On run top-19's final database: SLVT 6.9% (6,163 of 89,032
cells); the aging derates 1.10 on every data and clock arc in both modes and
at every corner; clock trunks 94.58% of 17,769.8 um on M6 and M7 (963.9 um
off, a miss in the pending list); clock slew 61 pins over 50 ps at SS, worst
100.8 ps at a twin's input (a miss in the pending list). On the top's final
netlist, with lane-13's netlist in each partition, the scan check traced all
36 chains (32,017 flops, chains 32 and 33 of 3,447, 34 and 35 of 1,382 and
1,381) and shifted a pattern through each with 0 wrong bits, 73 of 73 items;
it took 5.3 minutes on run top-18's netlist, 5.1 of them compiling the model.
The Icarus simulation of the same netlist had not finished in 25 minutes,
which is why the check now runs on Verilator. Both planted faults fail at the
top too (on run top-18's netlist): the cut chain in all eight partitions
(chains 1, 5, ..., 29), and the gated clock on chains 32 and 33 (120 and 126
wrong bits). Verilator has no unknown state, so a flop that never loads shows
as wrong bits, not as X.

Readings of the documents
-------------------------

- A word that is not valid is zero, ``opt_am`` and ``opt_am_slot`` included
  (Egress), with no exception for the first cycles of a core reset.
- The latency limit is that of the latest slice. A slice that no map names
  holds delay on the read side only while it is retained. A map in use from
  bring-up retains no slice, so there the latest used slice keeps the limit,
  and every steady window is latency-checked, the ``skew`` run's window with
  the unused latest lane included.
- The lead of a retained slice is counted in read words. A slice word leaves
  the ingress rotator one host word after the host word that holds its
  position 0, so the bench takes, for each PCS lane, the host word that
  carries the index at position 0 of a read word, and the lead is the latest
  retained lane's word less the latest used lane's. In ``map_retain`` on
  seeds 1 to 4, the skip that follows when the retained lane stops passes
  over exactly that many words. The
  latest slice shown reads 13 or 14 cycles by its rotators alone, so a window
  that keeps the retained delay reaches the raised limit or one cycle less.
- A withdraw that reaches the core during a join stall for a slice that only
  the pending commit names ends neither the stall nor the slice's lateness
  (Joining). The stall ends when the slice marks its AM, which the bench
  takes as no earlier than its lateness in words less two; on seed 1 of
  ``withdraw_stall`` it lasts 42 cycles for 42 words, and in ``map_retain``
  53 cycles for 54 words. The slice joins while not needed and is retained.
- Before the first switch of a lane map no optical lane is valid, so the
  first commit costs no word however the read side moves before it. "No word
  lost" for the first commit counts from the switch. The bench aims the
  second first commit ``+switch_ahead`` cycles before the core's read of
  the AM word at which it would switch (default 1, and 6 in the sign-off
  configurations). A first commit that comes after the used lanes' marks
  of that AM, with the read of that word or just after it, or during a join
  stall that waits for the lane it leaves unused, switches at a later AM
  word (specification, Crossbar and lane map). The bench checks the limit
  of 14 from the switch in every case and does not require a particular
  switching AM for ``first_unused``.
- A quiet host lane returns with current data, as after a retrain. Valid gaps
  hold every count and the stream.
- "Without loss" for the seven running lanes means no lost alignment and no
  wrong word. The words that a recovery skip does not read are not lost.
- A slice joins only at AMs that matched: an AM with another lane number is a
  miss (AM lock), not a join point. A slice must not join with words it has
  already delivered. Both are needed for every PCS lane to stay on its
  configured destination.
- A write to a read-only register answers 2 or 3; an unused address, or one
  that is not a multiple of 4, answers 3. Node numbers 10 to 15, and
  operations 0 and 3, answer 0 with the frame unchanged.
- After a ring reset, ``STATUS[2:0]`` reads 0: the cleared request ends as
  neither applied nor withdrawn.
- Bring-up programs lanes, the map and the commit before the AM period. The
  ring run also uses the order period first, commit once slices have aligned
  unused, and requires the commit to apply within ten AM periods.
- In the workload, "the AM of the latest slice at position 4" is covered by a
  period of 4 mod 5, so the read-side AM takes every position in the window.
  The latest host lane goes to optical lane 5 with slot offset 18.
- Ring reset entry. The interface note (Requests that meet) has the ring
  registers take the reset at the third ``ring_clk`` edge after the pin falls,
  one edge after the synchronizer output falls, and the port idle up to the
  second edge after the pin rises. We check ``ring_out_valid`` low over exactly
  those edges. A byte taken at the second edge is cleared at the third, which
  is the same as not taken.
- Core reset entry. The interface note states no edge for the core. We take
  the fourth edge from the reset structure in the specification (Resets and
  modes).
- An AM with a wrong symbol 0 is a miss, but the prediction moves on, so the
  AM flag of that slice word still marks it and the remap writes symbol 0 on
  the optical side. The optical word is then the same as with a good AM. A
  slice that leaves by losing lock counts in ``LOCK_LOSS``, not in ``DROPS``.
- A slice is a candidate only once the compare of the AM that set its offset
  has matched, which is known with the mark two host words after the AM word.
  A slice whose offset was set at an AM that missed is no candidate. It
  stalls nothing, even while its host lane holds in the middle of that
  compare, and it takes its offset again at the next AM.
- A slice whose ``SLICE_LANES`` field moves to the PCS lane of another locked
  phase is no candidate until an AM of that phase has set its offset. It
  leaves alignment at once, without a count, and joins again at that AM. The
  words already in its FIFO still carry the old PCS lane, so the model takes
  the new one once the optical lane has gone dark.

Runs
----

Each run ends with a summary line and ``BENCH PASS`` or ``BENCH FAIL``; a
watchdog (``+watchdog_us``, default 120) ends a run that hangs. Times are the
simulation walltimes of one ``signoff run signoff/ifm_top.toml --only bench``,
with the simulated time beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time
   * - ``+test=workload +seed=1``
     - All eight lanes, 32 slices, shuffled PCS lanes and phases, skew up to 60
       words, P = 1504, slot offsets random with 18 on the latest lane; the
       figures; ``LOCK``, ``PHASE_LANES``, ``ALIGNED``, ``STATUS``, pins
     - 0.4 s (11 us)
   * - ``+test=gaps +seed=2``
     - Valid gaps on an early lane (one longer than its lead), on the latest
       lane, on two tied latest lanes; latency and data every cycle; no drop.
       Then a one-cycle gap with junk data before and after every AM word of
       all eight host lanes for six AMs in a row: no lock loss, no drop.
       Then host lanes 0 to 3 and 4 to 7 quiet in turn: every slice leaves by
       one gap drop and joins again, ``DROPS`` 1 on each slice, ``EVENTS[2]``
       without ``EVENTS[1]``
     - 1.6 s (20 us)
   * - ``+test=period +seed=3``
     - P = 1500, 1501, 1503, 1509, 1512, every residue mod 5; 1503 by two
       writes in one round trip; writes below 1500 refused; relock and steady
       window at each
     - 1.0 s (24 us)
   * - ``+test=skew +seed=2``
     - Lanes starting one AM period apart, with the join stalls bounded. The
       unused latest lane never stalls the read side, so it stays unaligned
       (``ALIGNED`` ``f0ffffff``) and the used lanes keep the latency limit; a
       valid gap on it changes nothing (no drop, no event); a commit naming
       that lane applies once it has joined, in one stall of at most its
       lateness and two cycles; skew steps forward and back in mid-traffic
     - not measured
   * - ``+test=ring +seed=3``
     - Reset values, read-only and unused addresses, nodes no one serves,
       undefined bits; period-first bring-up; two writes in one round trip;
       refused shadow writes and second commit counted in ``REFUSED``; withdraw
     - 0.7 s (20 us)
   * - ``+test=offsets +seed=2``
     - Slot offsets 0, 16, 17, 19 (and 1, 4, 11, 15) with P = 1503; offsets
       above 19 refused
     - 0.3 s (8 us)
   * - ``+test=reset_core +seed=3``
     - Core reset alone at 64 cycles in mid-traffic with a commit pending
       (applies at once) and without (map cleared); ``STATUS[3]``,
       ``EVENTS[7]``, counters cleared
     - 0.6 s (18 us)
   * - ``+test=reset_ring +seed=2``
     - Ring reset alone at 16 cycles in mid-traffic, seven times, each starting
       at another cycle of a back-to-back frame stream, so that both ends of
       the reset meet every byte of a frame; the core keeps every word and its
       map; reset values; the pending request cleared; the lanes lock and align
       again at the reset period, 16384
     - 1.0 s (31 us)
   * - ``+test=reset_both +seed=1``
     - Random traffic and ring bytes before any reset; both resets at their
       minimum in either order, twice
     - 0.8 s (26 us)
   * - ``+test=reset_sweep +seed=1``
     - Core reset started at every core cycle of the measured snapshot
       handshake of a commit (76 cycles, plus 8); outcome of each
     - 1.5 s (46 us)
   * - ``+test=faults +seed=1``
     - AM errors on host lane 0 (one and two misses keep lock and alignment,
       three lose lock one PCS lane after the other); lane 0 leaving and
       joining again past two missed AMs, with its stall bounded; each slice of
       lane 0 joining alone at an AM at position 1 to 4; quiet lane for 1,000
       cycles; late relock 20 words behind with P = 1501; commit issued with
       the coming AM at position 3; latest lane leaves (missing slices) and
       recovery within one AM period brings latency back
     - 1.6 s (40 us)
   * - ``+test=retrain +seed=1``
     - Retrain to phases 11, 8, 9, 10 on host lane 2; a commit naming a dead
       lane stays pending, is withdrawn, the shadow accepts writes again
     - 0.6 s (15 us)
   * - ``+test=skew_range +seed=1``
     - Skew inside the range: P = 1751, identity map, all eight host lanes
       starting in one cycle at full rate, four of them 100 to 110 words behind
       the other four (in the first trial host lanes 0, 2, 4 and 5, 106
       words). Eight trials, each after the first following a core reset with
       a new skew and a new group of late lanes. In each: every optical lane in
       service within six AM periods, no skip, join stalls bounded, then a
       steady window, ``ALIGNED`` all ones and ``EVENTS[6:0]`` zero
     - not measured
   * - ``+test=quiet_lane +seed=1``
     - P = 1633, identity map, host lane 2 24 words ahead of host lane 5,
       the latest: quiet for 1,000 cycles and back with its word boundary
       moved, then quiet for good, then named by no entry and started 150
       words behind host lane 5. The other seven lanes are dark only in the
       gap drop's stall (one stall of at most 116 cycles), which one skip, or
       two one AM apart, give back word for word (``EVENTS`` ``44``); after
       that no dark cycle, stall or skip while the lane is quiet, returns,
       loses lock (once on each phase), locks and joins again, stays quiet for
       ten AM periods with its phases locked, or runs unused for 15 AM periods
       without aligning; ``ALIGNED``, ``LOCK``, ``DROPS``, ``OVERFLOW`` and
       the latency limit at each step
     - not measured
   * - ``+test=stale_mark +seed=1``
     - P = 1750, identity map, each host lane in turn (1 to 7, then 0): the
       lane sends the word in which its four AMs start and one more word,
       then is quiet for 675 cycles (two AM periods less 25 words) while the
       line moves on. Its optical lane is not valid from the lane's return
       until its phases lose lock at the third missed AM, and never shows a
       symbol other than the source's; the lane joins again once locked
       (``LOCK_LOSS`` and ``DROPS`` 1 each, no overflow). Each lane has its
       own quiet count in the top, so each is cut once
     - not measured
   * - ``+test=unused_late +seed=1``
     - P = 1507, identity map but optical lane 3 from host lane 4, so host
       lane 3 is unused, 20 to 50 words behind the latest used lane: latency
       limit on the used lanes whether host lane 3 aligns or not; a commit
       naming it applies only with it aligned (optical lane 3 stays in service
       across the switch), after one stall of at most its lateness and two
       cycles; a commit leaving it unused while it is the latest retains its
       slices: for three AM periods no stall, skip or dark cycle, ``EVENTS``
       0, ``ALIGNED`` all ones, ``DROPS`` unchanged, and the used lanes'
       latency raised by its lead and no more. Then host lane 3 stops: its
       slices leave by underflow and one skip at the next AM passes over its
       lead (``DROPS`` 1 more each, ``EVENTS`` ``42``: underflow and recovery,
       no gap drop), and the latency limit is 14 again
     - not measured
   * - ``+test=rejoin +seed=1``
     - P = 1504, identity map but slices 0 and 2 of optical lane 0 from host
       lane 1. Host lane 3, 30 words early with its PCS lanes 2, 9, 15 and 5
       symbols late, moves its PCS lanes round its four slices four times,
       each move some 100 words after an AM: optical lane 3 dark until the
       first AM after the move, then the new PCS lanes, with no blank cycle
       or skip, ``ERRORS``, ``DROPS`` and ``LOCK_LOSS`` 0. Then twice: slices
       1 and 3 of host lane 0, 4 (then 14) words behind host lane 5, leave by
       a missing lane number (one recovery) and come back to mark an AM too
       late; the next AM (position 0) misses, and its stall lasts at most
       their lateness and two cycles; a valid gap of 20 cycles on host lane 5
       puts them ahead of the read side, and the AM after misses too while
       host lane 0 holds 30 cycles in the middle of its compare: no blank
       cycle or skip up to the next AM; they join in one stall of at most
       their lateness and two cycles. ``LOCK_LOSS`` 0, ``DROPS`` 0 on slices
       1 and 3
     - not measured
   * - ``+test=gap_join +seed=1``
     - P = 1543, identity map. Host lane 3 starts 100 to 107 words behind the
       other seven, which are aligned, and from then on every host lane is
       valid in 8 of every 16 cycles (random places, the same count on every
       lane in each window) for 14 AM periods. Lane 3 locks and the read side
       stalls for it twice, each time until the time-out of ``floor(P / 10)``
       cycles. It stalls no more while the gaps last (``ALIGNED``
       ``ffff0fff``, ``LOCK`` ``000f``). Back at full rate,
       optical lane 3 is in service within three AM periods after one stall
       of at most its lateness and two cycles. Then a steady window, and no
       drop, overflow or lock loss on any lane
     - not measured
   * - ``+test=late_slice +seed=1 +late_lane=6 +late_slice=2``
     - P = 1507, identity map but optical lane 6 from host lane 7, so host
       lane 6 is unused, 20 to 50 words behind the latest used lane. The PCS
       lane of its slice 2 is 15 to 19 symbols later than its other three, so
       that slice marks its AMs two words or more after them and must stall
       the read side on its own. A commit naming host lane 6 applies within
       5 us with ``ALIGNED`` all ones (optical lane 6 stays in service across
       the switch), after one stall of at most the lane's lateness and two
       cycles. Then a steady window, and no new drop or overflow on lane 6.
       A second commit leaves host lane 6 unused again with its slice 2 the
       latest aligned slice: host lane 6 is retained, with the checks of the
       ``unused_late`` row, and then stops. Without ``+late_lane`` and
       ``+late_slice`` the seed picks the lane and slice
     - not measured
   * - ``+test=late_slice +seed=1 +late_lane=0 +late_slice=2``
     - As above for host lane 0 and its slice 2, behind host lane 1: host lane
       0 is retained with slice 2 the latest slice
     - not measured
   * - ``+test=late_slice +seed=1 +late_lane=1 +late_slice=2``
     - As above for host lane 1 and its slice 2 (slice 6 of the top), behind
       host lane 2
     - not measured
   * - ``+test=map_retain +seed=1``
     - P = 1745, identity map committed before any slice aligns, random slot
       offsets, host lane 6 40 words behind the seven level lanes and pacing
       the read side. A commit moves optical lane 6 to host lane 7's slices,
       naming host lane 6 nowhere: host lane 6 is retained, with the checks of
       the ``unused_late`` row for three AM periods, and then stops, which
       gives its lead back in one skip. After a core reset, optical lanes
       ``q`` and ``d`` both take host lane ``q + 1``, the map in use from
       bring-up. Host lane ``q`` runs 20 to 60 words behind and locks without
       aligning, host lane ``d`` is dead, and a steady window keeps the limit
       of 14. A commit of the identity map has host lane ``q`` join in one
       stall of at most its lateness and two cycles and stays pending for
       host lane ``d``. One AM period later a withdraw retains host lane
       ``q``, with the same checks for three AM periods
     - not measured
   * - ``+test=withdraw_stall +seed=1``
     - P = 1950, identity map but optical lanes 4 and 1 from host lane 5, in
       use from bring-up. Host lane 4 runs 42 words behind the seven others
       and locks without aligning, host lane 1 is dead. A commit of the
       identity map waits for host lane 1 and stalls the read side at the
       next AM word for host lane 4, and the withdraw, the next ring access,
       reaches the core during that stall (on seed 1, 21 cycles into it).
       The stall runs its 42 cycles until host lane 4 joins, the commit ends
       withdrawn, and host lane 4 is retained: no skip, no lane dark outside
       the stall, and the latency limit raised by its 42 words for three AM
       periods. Then it stops, which gives its lead back in one skip. The
       seed sets the commit's place in the AM period and the withdraw's in
       the stall (``+withdraw_at``, cycles into the stall)
     - not measured
   * - ``+test=withdraw_stall +seed=1 +start_lane=3``
     - As above with host lane 3 the dead lane. While host lane 4 is retained,
       host lane 3 starts 21 words behind the used lanes, halfway to host
       lane 4, and its slices join on time while not needed: no stall or
       skip, ``ALIGNED`` all ones. They are not retained, so when host lane 4
       stops the skip still passes over its whole lead, and host lane 3's
       slices, which have not marked that AM, leave by underflow (``DROPS``
       one more each)
     - not measured
   * - ``+test=first_unused +seed=1 +switch_ahead=6``
     - P = 1750, identity map but optical lane ``q`` from host lane ``q + 1``
       (``+unused_lane``, else the seed; 4 on seed 1), host lane ``q`` 21 to
       47 words behind the seven others. No commit until ``ALIGNED`` reads all
       ones, and no optical word valid before it. The first commit reaches
       the core in the middle of an AM period: the read side gives host lane
       ``q``'s lead back before the switch, and from the switch every lane is
       in service with no stall or skip at the limit of 14 cycles, host lane
       ``q`` out by underflow. After a core reset the first commit reaches the
       core ``+switch_ahead`` cycles (default 1) before the read of the AM
       word at which it would switch, with the same checks whether it comes
       before or after the used lanes' marks of that AM
     - not measured
   * - ``+test=first_stall +seed=1``
     - P = 1961, the identity map but optical lane 3 from host lane 4, host
       lane 3 25 to 49 words behind the others (``+behind``, else the seed;
       ``+unused_lane`` moves it). After a core reset the stream is placed so
       that the AM word k at which the slices first join lies at position 4,
       and the first commit reaches the core in the middle of the join stall
       for host lane 3. From the switch, at the AM after k in the predicted
       cycle: one switch, every used lane in service, no stall or skip, the
       limit of 14 in every cycle, ``EVENTS`` ``42``, ``ALIGNED`` without
       host lane 3, and its ``DROPS`` one more each
     - not measured
   * - ``+test=first_stall_zero +seed=1``
     - As ``first_stall`` with P = 1720, host lane 6 unused and 20 words
       behind, and AM word k at position 0, so that a map that switched at
       k would keep the lead
     - not measured
   * - ``+test=first_marked +seed=1 +commit_at=0``
     - P = 1700, host lane 0 unused and 25 words behind, every slice aligned.
       The first commit reaches the core ``+commit_at`` cycles from the read
       of AM word k (default -20, after the used lanes' marks; 0 and 1 at
       the read and just after it). The checks of ``first_stall``, with the
       switch at the AM after k
     - not measured

The twelve runs of that sign-off run, with the ``skew`` run as it stood before
the change for the unused latest lane, simulated 274 us and took 9.9 s in all
(``rtl_simulation_s``). The seven deskew runs simulate 24, 22, 48, 13, 19, 18
and 8 us. The first five took 0.8 to 4.3 s each when run alone outside sign-off
with the load average near eight, and the seventeen runs before ``gap_join``
took 32.6 s one after another at that load. ``gap_join`` and ``late_slice``
took 8.0 and 4.4 s alone in a build without optimisation; no sign-off run has timed the deskew runs.
In a build without optimisation (Verilator ``-O0``), seven runs side by side
with the load average near five took 18.6 s for ``withdraw_stall`` (13 us),
22.0 s for ``first_unused`` (17 us), 20.2 s for ``late_slice`` (15 us, 9 us
before its second commit) and 31.3 s for ``map_retain`` (23 us). The time follows the machine's load:
an earlier run of the twelve, with the load average near ten, took 19.1 s. Plusargs for
diagnosis: ``+dump`` (registers), ``+trace_from=N +trace_to=M`` (outputs per
cycle), ``+no_check``.

Host lane 0 takes the AM errors and the lone joins because ``dut.u_lane0`` is
the instance that the partition's own sign-off judges.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``throughput_gbps``: valid optical words x 200 bits over 2,400 steady cycles
     - 1700.32
     - ``+test=workload +seed=1``
   * - ``latency_cycles``: worst symbol of the latest host lane in that window
     - 14
     - ``+test=workload +seed=1``

Mutants and coverage
--------------------

These figures come from the configurations ``signoff/ifm_top.toml`` and
``signoff/ifm_lane.toml`` on the current RTL, in the whole sign-off runs of
each level: the partition's at 698a573 and the top's at e468c3c (run top-30),
both with the eighteen runs before ``late_slice``. The draw of mutants follows
the source lines, so each RTL change draws a new set.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Bench
     - ``signoff run signoff/ifm_top.toml --only bench``
     - 12 of 12 runs and the six deskew runs pass
   * - Mutants, top
     - ``signoff run signoff/ifm_top.toml --only mutants``
     - 29 of 30 caught over all modules (one by a hung run; 28 by the design's
       bench alone), 18 of 20 in control logic (one by a hung run)
   * - Mutants, partition
     - ``signoff run signoff/ifm_lane.toml --only mutants``
     - 26 of 30 caught over all modules (23 by the twelve runs of the design's
       bench alone), 16 of 20 in control logic
   * - Coverage, top
     - ``signoff run signoff/ifm_top.toml --only coverage``
     - lines and branches 100%
   * - Coverage, partition
     - ``signoff run signoff/ifm_lane.toml --only coverage``
     - lines and branches 100%

A partition mutant is built into the partition's module, so all eight
partitions of the top's bench carry it. A mutant that hangs a run counts as
caught. No coverage exclusion is used.

The ``faults`` run catches the four top mutants that an earlier draw left open
(23, 102, 106 and 107). Every PCS lane of host lanes 1 to 7 misses two AMs in
a row, one of them with another lane's number, and must keep lock, its
phase's lane number and alignment. Then each slice of host lanes 1 to 7 loses
lock by three missed AMs and must join again at the first AM after its phase
locks again, once with that AM at position 4 and once at position 1, while
the entry check watches each optical lane that comes back.

The ``rejoin`` run catches three partition mutants in the candidacy and
offset-set logic of ``deskew_port``, which no run of the design's bench
reaches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - How ``rejoin`` fails
   * - 9: the stage-1 term of ``revoke`` lost, slice 3
     - Slice 3 stays a candidate after the missed AM 2 set its offset, so the
       stall runs until a slice reaches 120 words: 78 cycles where at most 6
       are allowed, and a skip gives them back before AM 4.
   * - 13: ``set_now`` stuck at 1 in ``offset_set_next``, slice 1
     - Slice 1 of host lane 3 keeps its offset and stays aligned when its PCS
       lane moves to another phase, and optical lane 3 shows the new PCS lane
       at the old offset. At host lane 0 the slice is a candidate again in the
       word after each revoke, and stalls the read side at AM 3.
   * - 15: the stage-1 term of ``unverified_next`` lost, slice 1
     - Slice 1 is a candidate from the word after AM 3 set its offset, and
       stays one while host lane 0 holds before the compare is known. The read
       side stalls 16 cycles (26 in the second trial) and skips them back.

The mutants that survive are 0, 10, 20 and 29 of the partition's draw over
all modules, 90, 92, 95 and 98 of its control draw, and 95 and 105 at the top.
The top's sign-off run at e468c3c also left mutant 27 alive, the missed-stall
count of slice 26 set to 2 where it should clear. The run ``late_slice``, added
after that run, fails on it (``+late_lane=6 +late_slice=2``, seeds 1 to 3, the
mutation made by hand) and passes on the RTL; no sign-off run has drawn the top's
mutants with it yet.



.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run sees it
   * - top
     - 95: ``ahead`` inverted in the epoch of an aligned slice's AM, lane 2 slice 3
     - It changes the epoch only when an aligned slice's AM lands off its
       broadcast position, that is with a position error. An aligned slice
       holds at most 120 words and the broadcast switches half a period (150
       words or more) after each read-side AM, so no input makes one.
   * - top
     - 105: the saturation term of a position-error counter inverted (``event_counter``)
     - Position errors cannot be made from the pins (see below), so the
       counter never counts.
   * - partition
     - 0: ``pending_error_next`` stuck at 0, slice 2
     - Position-error path, unreachable as for top mutant 95.
   * - partition
     - 10: ``found[0]`` stuck at 0 in the phase choice of slice 2
     - It changes the phase chosen only while two locked phases carry the
       slice's number. The slice is then a duplicate, not selected and not
       valid, and it sets its phase again before it can join.
   * - partition
     - 20: the reset value of ``s2_set`` inverted, slice 0
     - ``s2_set`` is used only with ``s2_valid``, which the same reset clears
       and which always loads with it, so the reset value is never used.
   * - partition
     - 29: ``parity_err[0]`` stuck at 0
     - A parity error needs a corrupted SRAM word, and no input corrupts one.
   * - partition
     - 90: the reset term of the ingress word clock gate inverted
     - The gate then runs in every cycle out of reset. The registers behind it
       only reload the held host word, and the FIFO writes nothing until the
       next valid word reloads them.
   * - partition
     - 92: ``slot < broadcast_pos`` stuck at 1 in the epoch, slice 1
     - It changes the epoch of a word without an AM. The pending AM in the
       next word takes the epoch it kept, which is the same.
   * - partition
     - 95: the FIFO read clock gate always enabled
     - The output register then loads in every cycle, but its symbol valid
       bits follow the read, so the extra loads are never valid words.
   * - partition
     - 98: ``ahead`` inverted in the epoch of an aligned slice's AM, slice 1
     - Position-error path, unreachable as for top mutant 95.

Open findings
-------------

The runs ``skew_range``, ``quiet_lane``, ``stale_mark``, ``unused_late``,
``gap_join`` and ``map_retain``, and the part of ``skew`` on the unused latest
lane, follow the deskew rules of the Regulus-IFM specification (Deskew): only
needed slices gate reads and stall the read side, a slice that a commit or a
withdraw takes out of the needed set while it is aligned is retained and keeps
its delay on the read side until it leaves alignment, a late candidate stalls
only after a mark since it last left alignment or missed a stall and for at
most two missed stalls until a mark shows it within reach of a stall again,
the broadcast names the coming AM while no slice is aligned, a stall ends at
120 words, and a mark whose lane left 100 idle cycles or more before its three
words is discarded. With the current RTL the twenty runs before
``withdraw_stall`` pass, each run alone outside sign-off, and ``map_retain`` also on seeds 2 to 4 (RTL of de1d3b4). The
``rejoin`` run passed on seeds 1 to 12 before the retained slices were added
and has not been run on other seeds since.

``map_retain`` simulates 24 us and took about 3 s of wall time (Verilator at
its default optimization, each run alone, outside sign-off); its time in a
sign-off run has not been measured.

The retained-slice checks leave these cases uncovered:

- a map that no longer names only one slice of the latest lane (a lead of one
  word);
- a retained slice that is needed again, or that is not the latest;
- a retained slice that leaves by lock loss or overflow rather than by its
  lane stopping, and valid gaps on a retained lane;
- a withdraw followed by its retained lane leaving;
- an AM at a position other than 0 in ``map_retain`` (P = 1,745 is a multiple
  of five), which ``unused_late`` (P = 1,507) covers for the commit case.

Mutant 23 of the top's draw in the CI run of 42f82c3 survived every run: it
inverts ``restart`` in the register of ``retained`` for slice 2 alone (host
lane 0), so that slice is never retained. ``map_retain`` on seed 1 retains
host lanes 6 and 4 and ``unused_late`` host lane 3. ``late_slice`` now
retains its late lane with the late slice the latest aligned slice, and with
``+late_lane=0 +late_slice=2`` it fails on the mutant (seeds 1 to 3, the
mutation made by hand on the RTL with the deskew repair below) and passes on
that RTL. Once the retaining commit applies, host lane 0's other three slices
have marked the coming AM while slice 2 has not, and the read side skips 3
words to it: ``read side skipped 3 words to an AM word outside a recovery``,
slice 2 out by underflow (``DROPS`` ``00010000``, ``EVENTS`` ``42``), and
when host lane 0 stops the skip passes over 26 words, not 29. ``map_retain``,
``unused_late`` and ``+late_lane=6`` still pass on it. No sign-off run has
drawn the top's mutants with the run yet. A run that retains each slice as
the latest in turn is still to be written.

Two mutants of ``deskew_ctrl`` survived every run of both sign-off
configurations on the RTL of d13dec7. Each was made by hand on a copy of that
RTL and run on seed 1:

- ``restart`` inverted in the register of ``retained`` for slice 6 alone
  (host lane 1, slice 2), which is then never retained. ``late_slice`` with
  ``+late_lane=1 +late_slice=2`` fails on it as on mutant 23: once the
  retaining commit applies, the read side skips 3 words to slice 6's AM
  (``read side skipped 3 words to an AM word outside a recovery``), slice 6
  out by underflow (``ALIGNED`` ``ffffffbf``, ``DROPS`` ``00010000``), and
  when host lane 1 stops the skip passes over 25 words, not 28.
- The stall term of ``waited`` inverted for slice 13 alone (host lane 3,
  slice 1), which then counts as waited for outside any stall and is
  retained when it joins on time while not needed. ``withdraw_stall`` with
  ``+start_lane=3`` fails on it: recovery waits for slice 13's mark, so when
  host lane 4 stops the skip passes over 21 words, not 42, host lane 3 stays
  aligned (``ALIGNED`` ``fff0ffff``, ``DROPS`` unchanged) and the latest
  slice reads 34 cycles against the limit of 14.

Both runs pass on the RTL of d13dec7 (15 and 14 us), as do
``withdraw_stall``, ``first_unused`` (``+switch_ahead=6``), ``map_retain``,
``unused_late``, ``workload`` and ``late_slice`` (``+late_lane=0`` and
``+late_lane=6``, ``+late_slice=2``) on seed 1. Both sign-off
configurations list the two variants.

The deskew repair, in the RTL since ef0548a, follows three rules that the
runs ``withdraw_stall`` and ``first_unused`` check. A withdraw that meets a join
stall for a slice that only the pending commit names neither ends nor
shortens the stall, and the slice that joins at its end is retained. The
first commit after every slice has aligned, with none before it, gives the
lead of the lane it leaves unused back before its switch. On the RTL of aab453d ``withdraw_stall``
fails on seed 1: the withdraw ends the stall after 25 of its 42 cycles, and
the next AM skips those 25 words on every lane (``read side skipped 25 words
to an AM word outside a recovery``); host lane 4 stays out (``ALIGNED``
``fff0ff0f``). ``first_unused`` fails on its first commit: the latest slice
shown reads 35 cycles, 13 and host lane 4's 22 words, against the limit of
14. With the repair both runs pass on seeds 1 to 5, and ``map_retain``,
``unused_late``, ``workload`` and ``late_slice`` (``+late_lane=6
+late_slice=2``) on seed 1.

The RTL of ef0548a held recovery until the AM word's read when the first
commit came after the used lanes' marks, and lost no word at any
``+switch_ahead`` tried, but a commit that came after the marks then kept
the unused lane's lead, retained from the switch. Since 31d0008 a first
commit never keeps that lead: it passes over an AM word whose read the
unused lane timed, or at which recovery was held, and switches at the next
AM word at position 0 after the skip (specification, Latency recovery).
On the RTL of 48a8976 the runs ``first_stall``, ``first_stall_zero`` and
``first_marked`` fail on latency alone, with the map switching and no word
lost: ``first_stall`` 55 cycles on seed 1 (host lane 3 42 words behind) and
61 with ``+behind=49``, ``first_stall_zero`` 33, ``first_marked`` 38 at
``+commit_at`` of -20, 0 and 1, and ``first_unused`` with
``+switch_ahead=6`` 36. On 31d0008 all of them pass on seed 1 at 13 or 14
cycles, switching at the AM after AM word k in the output cycle that the
bench predicts, and ``map_retain``, ``withdraw_stall`` and ``workload`` pass
(quick bench, each run alone outside sign-off). Before the first switch no
optical word is valid, so these runs aim the commit from the stimulus and
fixed reach figures of the read side (``SCHEDULE_REACH``, ``JOIN_AMS``,
``STALL_REACH``, ``JOIN_REACH``, ``OUTPUT_REACH``). Two of them,
``SCHEDULE_REACH`` and ``OUTPUT_REACH``, were measured on the design, not
derived from the specification. The ports confirm the switching AM, its
cycle, and the unused lane's join and underflow (``EVENTS``, ``ALIGNED``,
``DROPS``). They cannot show the stall itself, nor whether
``first_marked``'s commit came at -20, 0 or 1 cycles from the AM word's
read: those rest on the aim, which a copy of the bench with probes inside
the block, not committed, found exact for the take and within one cycle for
the stall and the AM word's read.

Five hand mutants of the repair in ``deskew_ctrl``, each alone on a copy of
the RTL of ef0548a, were run with ``withdraw_stall``, ``first_unused``
(default and ``+switch_ahead=6``), ``late_slice`` (``+late_lane=0
+late_slice=2``), ``map_retain`` and ``unused_late``, all on seed 1. Every
one fails at least one run:

- ``late_next`` without the term that keeps a late slice late through the
  stall: ``withdraw_stall`` fails. The withdraw ends the stall after 25
  cycles and the next AM skips them (``read side skipped 25 words to an AM
  word outside a recovery``).
- ``retained`` without the term for a slice that joins, not needed, at the
  end of a stall that waited for it: ``withdraw_stall`` fails. Host lane 4
  joins unretained and the next AM skips its 42 words, host lane 4 out by
  underflow.
- ``retained_next`` without the term for the first switch of a map
  (``in_use && !in_use_q``): ``first_unused`` fails in both variants. Host
  lane 4 is not retained from the switch and the next AM skips its 23 words.
- ``retained_next`` with ``needed_q`` alone in place of ``needed_q &&
  mapped_q``: ``first_unused`` fails in both variants on its first commit,
  the latest slice at 35 cycles against the limit of 14.
- ``skip_ready`` without ``!skip_held``: only ``first_unused`` with
  ``+switch_ahead=6`` fails. The skip before the switch leaves 19 words,
  which the next AM skips with every lane valid. At the default of 1 cycle
  the run passes, so ``first_unused`` catches it only with an aim of a few
  cycles, and both sign-off configurations list it with
  ``+switch_ahead=6``.

The checker does not work out which slices are retained. The run gives it the
retained lead, computed from the lane plan, and the lower bound on the latency
while a slice is retained allows one cycle less than the raised limit, so a
loss of one word shows only through the skip check.

A checker fault was found while adding the runs and is fixed. A read took a
commit's old map as confirmed whenever a changed lane was valid on it, even
when the lane's shown slots held only the symbols of an AM at position 0,
which both maps show alike; a switch at that AM word was then refused and the
lane reported wrong. It showed in ``unused_late`` on seeds 2, 3, 4, 6, 7 and 9
with a partial version of the deskew repair, which switched at such an AM
word; the current RTL switches at another AM word on those seeds. A read now
confirms the old map only through slots whose symbols the new map would
change.

The ``faults`` run failed before
the fix of stale AM marks: the quiet lane's slices, two AM periods after they
left by gap drop, joined again on their old AM mark (its epoch matches every
second AM) and replayed old words as valid. The RTL now also reports
underflows and gap drops apart, so ``EVENTS[1]`` and ``EVENTS[2]`` are set
apart, which the runs ``gaps``, ``faults`` and ``unused_late`` check.

Two bench faults on seeds other than the sign-off ones were in the checker
and are fixed there. The scoreboard took a commit as pending only once the
``CONTROL`` write's response was back, but the global node takes the write ten
ring cycles earlier, and the core may apply it at a position-0 AM in between
(``skew``, seeds 1, 9, 17, 21, 24, 28, 29 and 30). The commit is now pending
from the write's first byte. The latency check measured only the lanes shown,
so when the latest aligned slice sat on an optical lane that was dark only
because it also carries a slice of the lane that had left, it read an earlier
slice at 15 and 25 cycles (``faults``, seeds 7 and 27). It now also counts the
aligned slices of such a lane, and reads 14 and 13 cycles. Both runs pass on
seeds 1 to 30.

Earlier failures fixed in the RTL: ``opt_data`` held a word in the first cycle
of a core reset (``reset_core``, ``reset_both``), and a slice set its offset
and joined at a predicted AM whose compare had missed (``retrain``). The
second fix delays each AM mark by two words, which raised the latency of the
latest slice from 12 to 14 cycles.

Weak spots that stay:

- A join stall that ends without its candidate, by the timeout or at 120
  words, adds delay that the running lanes carry, and the next AM gives it
  back by a skip, so those lanes lose one word for each cycle of the stall
  (specification, Joining). A pending commit that names a lane beyond the
  skew range therefore costs the lanes that it does not change words. This
  was found by reading the RTL and the specification; no run measures it.
- Before the first switch, a needed slice that leaves alignment after the
  other slices have marked the coming AM lets the read side skip only the
  words left before that AM word. If a first commit switches in that word,
  its lanes carry the rest, which the next AM skips. Held recovery covers
  only a slice that the commit takes out of the needed set. This was found
  by reasoning; no run makes it.
- The partition's mutants are caught 26 of 30 (bar 85%) only with the
  extra bench. The twelve runs of the design's bench, which alone count at a
  release, catch 23 (76.7%), and no run can be added to that list. The
  ``rejoin`` run and the mutants it catches depend on exact timing, such as
  host lane 0 holding in the word after its AM word, so a change to the
  deskew pipeline can leave the run passing while it no longer reaches them.

- Position errors cannot be made from the pins, so ``ERRORS[7:4]``, the
  position-error event and their logic are seen only at their reset value.
- Parity errors cannot be made from the pins either, so ``ERRORS[3:0]`` and
  ``EVENTS[3]`` are seen only at zero.
- The 8-bit counters are never driven to saturation.
- The ``status_*`` pins are compared with the registers only at quiet moments.
