Design review
=============

Before design work the plan was worked through concrete cases by hand: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
reading of the plan added rows 14 to 19, and row 20 came later from bench runs
on seeds other than the sign-off ones. Rows 21 to 25 come from the same kind of
review of the change to a lower partition and to port pins within the spine's
height, and rows 26 to 36 from flow runs of both levels. Rows 38 to 48 come
from simulation of the read side of the deskew at the block's ports. Every row below was a fault of the
plan as written. The fix is in the specification, and the last column names the
testbench run or flow run that must show it. Runs are those of the top-level
testbench (see the verification note) unless a flow stage is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A valid gap on one host lane stopped the reads of all 32 slices while the other lanes kept writing, so every gap added a word to each FIFO for good, latency grew past 14 cycles and an early lane overran its FIFO silently.
     - serious
     - A gap holds only its own lane's write pointer. A read is enabled when every aligned, needed slice will hold a word, counting the write look-ahead. Overflow and underflow are counted and take the slice out of alignment.
     - run ``gaps``: gaps on an early lane, on the latest lane and on two latest lanes, with latency and data checked every cycle
   * - 2
     - With an AM period that is not a multiple of five the AM moves within the slice, so an AM assumed at position 0 never confirmed lock, or the remap wrote the wrong symbol.
     - serious
     - The rotator offset is held after alignment, AMs are predicted ``P`` symbols on, every FIFO word carries the AM position, and the read side keeps the position of each AM.
     - run ``period``: periods of 0, 1, 3 and 4 mod 5 symbols, checking the remapped field and ``opt_am_slot``
   * - 3
     - Slices could only be aligned by one global start, so a lane that retrained with more skew kept its old read offset, a lane unused at bring-up was read from arbitrary addresses, and lanes that locked later were never aligned.
     - serious
     - Each slice joins on its own at a read-side AM word. A slice later than every aligned slice stalls all reads once. A commit waits until every slice it names is aligned and applies at once while nothing is aligned.
     - run ``skew``: a skew step in mid-traffic, lanes locking a period apart at bring-up, a commit naming a lane unused until then
   * - 4
     - The ring could not refuse a write, so a second write during a pending request or a write during core reset could change held data, and after a core reset the core's copies were never sent again.
     - serious
     - The ring-side registers are the only copy. The core takes snapshots by request and acknowledge with the data held stable, after its reset and after every change.
     - run ``ring``: two writes to one node in one round trip; runs ``reset_core`` and ``reset_ring``: core reset and ring reset alone in mid-traffic, then a first access
   * - 5
     - Partition M6 power straps two tracks wide are illegal on M6, and the drop along the only legal width (0.032 um) was seen by neither IR run.
     - serious
     - Partition M6 power is single 0.032 um wires on free tracks joined to every M5 strap. The top lands via stacks on them every 10 um or less, and the partition's IR run is fed at those points.
     - partition power grid through DRC, and the partition IR run with its sources at the stack points
   * - 6
     - In a mirrored partition no height puts both the M4 and the M6 tracks on the top's grids, so the south row's host and optical pins could not be reached on M4.
     - serious
     - West and east pins go on free M6 tracks. Column origins sit on a 0.144 um grid and the width is a multiple of it.
     - the floorplan check in CI (pin layers, track alignment in R0 and MX) and pin access at the top's global route
   * - 7
     - Shadow writes during a pending commit merged two maps at the AM word, which could send one PCS lane to two slices.
     - moderate
     - The shadow refuses and counts writes while a commit is pending, and shows it.
     - run ``ring``: shadow writes and a second commit while one is pending
   * - 8
     - A register behind a clock gate whose enable was low saw no clock during a synchronous reset and kept its old value.
     - moderate
     - ``clock_gate`` ORs the domain's reset into its enable, and each reset's minimum length counts the gate's latch cycle.
     - runs ``reset_core`` and ``reset_both`` (four-state: the project's Icarus reset simulation, not yet written)
   * - 9
     - The SRAM clock planned 50 ps early at SS is only about 27 ps early at FF, against the macro's 50 ps hold.
     - moderate
     - The SRAM clock offset is at least 45 ps at FF (about 80 ps at SS), paid from the write path's setup slack.
     - hold at FF on every SRAM input in the partition's sign-off timing
   * - 10
     - The latency table read the SRAM one cycle early and passed words straight through both rotators, which gave 10 cycles where 12 are needed.
     - moderate
     - The table counts both rotator windows and the SRAM edge, and the read address is the read pointer's next state.
     - run ``workload``: ``latency_cycles`` with the AM at position 4 and a slot offset of 18
   * - 11
     - With a slot offset of 17 to 19 the first AM symbols of the four PCS lanes span two optical words, so one flag marked one of them a word off.
     - moderate
     - ``opt_am`` marks the word holding symbol 0 of slice 0's AM and ``opt_am_slot`` gives its slot.
     - run ``offsets``: slot offsets 0, 16, 17 and 19
   * - 12
     - The net into a partition's clock pin is a trunk at both levels and only M6 satisfies both layer rules, while a spine-edge pin would normally sit on M3 or M5.
     - moderate
     - The clock pin is an M6 shape on a free track at the middle of the spine edge, reached from an M7 stub.
     - the trunk-layer report, which includes these eight nets
   * - 13
     - The partition outline was written height first, which breaks the plan's own height rule and gives a 378 um die.
     - moderate
     - Written as 88.128 um wide by 82.08 um high.
     - the floorplan check
   * - 14
     - One host lane quiet for 1,000 cycles empties its slices, reads stop for all lanes, the other 28 slices overflow and can only rejoin at a read-side AM that the stopped reads never reach.
     - serious
     - Only aligned, needed slices gate reads. When they stop reads while another aligned slice reaches 116 words, the slices holding reads up leave alignment and reading goes on. A candidate rejoins at a later AM. An AM mark serves only the read-side AM it was matched to and is cleared when that AM word is read, so the quiet lane's slices rejoin on a new mark and never on one made before the quiet period, which the one-bit epoch would match again two AMs later.
     - run ``faults``: one host lane quiet for 1,000 cycles while the other seven run without loss
   * - 15
     - A relocking slice 20 words later than the read side sees its AM after the top has moved on to the next AM's position, so it lands one symbol off for good.
     - serious
     - The broadcast position switches half an AM period after each read-side AM, and each AM mark carries the epoch it was matched to. The minimum period of 1,500 symbols keeps every aligned slice's AM on the right side of the switch.
     - run ``faults``: a slice relocking 20 words late with ``P mod 5 = 1``
   * - 16
     - A commit at an AM word with the AM at position 3 sent the three symbols of the old period in that word to the new map, 96 symbols in all, beyond what RS(544,514) corrects.
     - serious
     - The read-side schedule starts at position 0, also after a period change, and a running commit applies only at an AM at position 0, which comes within five AM periods.
     - run ``faults``: a commit while the coming AM is at position 3
   * - 17
     - Read delay only ever grew: after a late lane joined and then came back level, every slice held the extra words until reset, so latency passed 14 cycles and later joins overflowed.
     - serious
     - Latency recovery: when every aligned, needed slice has marked the coming AM eight or more words before the read side reaches it, the read side skips to that AM word.
     - run ``faults``: the latest lane leaves and latency returns within 14 cycles
   * - 18
     - Nothing said which PCS lane fills which slice, so after a retrain that moved the word boundary by one slot a PCS lane took another lane's slice and its AM was remapped with the other's number.
     - serious
     - Each slice is configured with the PCS lane number it must hold and selects the phase that carries it at lock. A missing or duplicate number is reported.
     - run ``retrain``: PCS lanes arriving as 11, 8, 9, 10 after a retrain
   * - 19
     - A commit naming a lane that never aligns waits for good, and the locked shadow leaves no way out but a reset.
     - moderate
     - A withdraw ends a pending commit and reopens the shadow. Each commit ends as applied or withdrawn, and the status shows which.
     - run ``retrain``: a commit naming a dead lane, then a withdraw
   * - 20
     - Recovery acted only eight or more words before the AM word. A join stall that ended without its candidate (a late slice that lost lock during the stall) and a deferred skip whose stall ended at once both left up to seven words that were never given back, so the latest slice stayed at 15 to 20 cycles.
     - serious
     - Recovery skips as soon as every aligned, needed slice has marked the coming AM and at least one word lies before its AM word. The latest slice then holds what a join leaves it, and any other delay is given back at the next AM. Each slice moves to its own marked word, so its AM stays in the read-side AM word.
     - runs ``gaps`` (a slice late for a few cycles that loses lock in its stall, after gap drops), ``retrain`` and ``faults`` over seeds 1 to 8: latency of the latest slice within 14 cycles in every steady window
   * - 21
     - The top timed each partition pin as a register at the pin (60 ps clock to output, 40 ps setup), so a host wire got 448 ps and an optical wire 473 ps where the partition's constraints left 200. In top-06, 1,738 of 3,264 port wires were too slow by up to 268 ps while the flow read +5.0 ps.
     - serious
     - The top times each partition pin by the complement of the partition's own budget (constraints note, Port budgets).
     - top placement reports from run top-08 on
   * - 22
     - A far host or optical wire of about 420 um takes 200 to 240 ps on M4 and M5 at 80 ps transition on the slow corner, against the 200 ps that the partition's budgets left the top.
     - serious
     - The partition's host data and optical budgets hold only its port buffer and one register (780 and 760 ps), which gives the top 355 and 380 ps. ``host_valid`` kept 625 ps because it enabled logic ahead of the host input register (680 ps since row 27), and the top carries it on one fast wire a lane.
     - partition placement and the top's port paths at placement and global route (runs top-09 on)
   * - 23
     - With all port wires in the spine, the 408 wires that turn into each channel between columns met 596 open vertical tracks at the channel's mouth, and 607 to 678 route guides crossed it when the turn buffers were placed after global placement (run top-06).
     - serious
     - Port and turn buffers are placed before global placement and held, so the placer's repeaters follow the straight runs; channel overflow fell to about 100 (run top-07).
     - top global route congestion map
   * - 24
     - The crossbar block at the middle of the spine saturates M2, M4 and M6 at its edges (94 to 101% of the tracks), and the middle-cut report, which samples only the die middle and the column middles, reads clean.
     - serious
     - The crossbar select comes from registers (lane map picks and the AM position), which took the overflow from 51,699 to 20,062 (run top-10). Select logic placed in bands beside each destination raised it to 194,729 (run top-11), and to 126,829 with the partitions' tracks open (run top-16), and was dropped. The select logic now stands in two blocks, one for each half's optical lanes, centred on the channel between that half's columns: the overflow after placement fell from 14,787 to 6,861 (runs top-15 and top-17). The longest hop, from lane 3 through the west block into lane 1's registers, about 480 um, kept +36.0 ps at placement (run top-17). The rest stays open in the pending list with its figure.
     - top global route congestion map (runs top-10, top-11, top-15 to top-17)
   * - 25
     - The global router merges a hardened block's obstructions on a layer into one box, so it sees no reserved M6 track over a partition. It also gave the M7 above the partitions no capacity, because it extends a block's box up to the top routing layer. The kit turns USEMINSPACING OBS off, so the detailed router would keep 72 nm from the 96 nm obstruction strips between reserved tracks, and no top wire would fit on one.
     - moderate
     - The partition is typed as a core cell for the global router's session alone, so each obstruction counts on its own: open M6 over the partitions rose by a third and M7 doubled, and the overflow after placement fell from 29,841 to 14,787, and from 46,048 to 23,897 after the tree (run top-15). The abstract's M6 obstructions carry a design-rule width of 0.032 um, which is true of every M6 shape in the partition.
     - top global route (run top-15); top detailed routing
   * - 26
     - The host input register captures on its early-derated clock against an outside clock at the mean late arrival, so hold at the host pins needs about 15% of the partition's insertion (about 40 ps at SS), while setup left the worst host data bit 3.3 ps. In run lane-03, 166 endpoints missed hold by up to 26.2 ps and repair could not add delay.
     - serious
     - The partition's host inputs take a minimum input delay of 40 ps, which the top's pin buffer, turn buffer and wire give, and the top holds its side to it (constraints note, Port budgets).
     - partition sign-off hold at SS, TT and FF; the top's hold at the partition pins
   * - 27
     - ``host_valid`` reached the lock and deskew enables through an AND with the partition reset and the host input register's clock gate through the gate's reset OR, and that gate is clocked about 130 ps before the registers at SS, so both missed by about 31 ps (run lane-03). With the reset taken out of both (run lane-04) and the host gate beside the ``host_valid`` port buffer (run lane-06), the enables of the lock state still missed by 14.4 ps, and the top's far wires missed by 55.6 ps against their 200 ps (run top-10): the 941 ps cycle did not hold the whole path.
     - serious
     - The lock and slice state registers, about 340 of them, sit behind a lock gate whose enable is ``host_valid`` alone and which reset and a period change open through its test enable, placed beside the host gate. Their values change exactly as before, so the model and the bench are unchanged. ``host_valid`` then drives two gate enables and a few registers, and its partition budget moves from 625 to 680 ps, which gives the top 255 ps (constraints note, Port budgets).
     - partition sign-off setup at SS (run lane-10); the top's placement (run top-14)
   * - 28
     - The top's detailed router found no access point for the first pin of the partition's abstract that has only M5 shapes (DRT-0073), whichever pin that was and wherever it stood: moving the pin by a track, swapping its shape with another pin's, and reordering the abstract moved the failure with the pin's place in the list (run top-12).
     - serious
     - Every spine-edge pin is on M3, at least two M3 tracks apart. The floorplan check holds the layer.
     - the router's pin access alone on top-12's placement with the M3 abstract, and the floorplan check in CI
   * - 29
     - The 108 um spine did not hold its west-east wiring. After placement the top's global route overflowed by 6,861, 6,394 of it over column 1 and the spine beside it (run top-18). At the middle of column 1 (x = 152.7 um) 4,921 wires crossed on M2, M4 and M6 (a net counted once a layer), against the plan's 3,404 at the die's middle: the plan counted the port and crossbar wires but not the spine's own logic (the register ring, deskew control and the snapshots, about 1,500 nets a cut), nor the west block's outputs to lane 1's registers.
     - serious
     - The partition takes the same area on a lower outline, 99.36 by 64.8 um (52.2%), which the plan names as the lever. The die becomes 447.12 by 298.08 um (133,278 um2) with a 151.2 um spine, and the overflow fell to 95 after placement and 132 after the tree (run top-19). The partition's own figures moved: see the pending list.
     - top global route (run top-19); partition sign-off (run lane-13)
   * - 30
     - On the 64.8 um outline the SRAM block stands 12 rows above the spine edge, and the strip of rows under it held the FIFO read's output registers, their port buffers and a leaf buffer of the tree fed from the SRAMs' pin channel (101.7 ps of input slew). Port skew read 53.9 ps against 47.05 ps and 14 pins missed the slew limit, all there (run lane-13). With the strip's rows simply cut, the 185 spine pins that stood under the SRAMs had their port buffers beside the block, and a read word's wire ran out to the buffer and back (-47 ps at global route, run lane-15).
     - serious
     - The rows under each SRAM and its halo are cut away before the taps go in, so the strip carries wires only. No spine pin stands under an SRAM: the read words of a pair are centred on its pin channel at the tightest M3 pitch (72 nm), reaching at most a halo's width under each SRAM, and the write-side, configuration, status and read-enable pins stand west of the block, the egress inputs east of it.
     - partition sign-off, port skew and slew (run lane-16)
   * - 31
     - The top's M7 straps stood every 2.4 um with a phase taken from the core edge, so their place against each partition's clock pin, a 256 nm M6 shape, changed from column to column. In columns 1 and 2 a strap covered the pin, the router found free M7 tracks only at or past its ends, and its M6 jogs there ran into the partition's obstruction: 8 routing violations and 15 DRC markers (run top-19).
     - serious
     - The straps keep a step of 2.432 um (38 M7 tracks), and their phase is chosen by query as the one that leaves every partition clock pin farthest from them while no strap crosses a partition's edge, where its landings would fall on the ends of the partition's M6 supply wires. Every strap stays at least 0.160 um clear of every clock pin. The power grid stage fails below two M7 pitches, and the floorplan check holds it, with a planted strap across a pin that it must fail on.
     - the top's power grid stage and floorplan check in CI; the top's detailed route (run top-20)
   * - 32
     - The net into each partition's clock pin is a trunk at both levels and may only use M6, but its buffer stood in the middle of the 151.2 um spine, 75 um from the pin, so each of the eight nets ran about 75 um on M3, M5 and M7 (605.7 of the top's 963.9 um of trunk wire off its layers, run top-19). The global router's layer assignment also leaves a clock net's range wherever a pin lies on a lower layer: 10.9% of the partition's trunk wire lay on M2 to M4 (run lane-13).
     - moderate
     - Each pin has a buffer of its own in the spine's outer row beside it, fed from its column buffer at the spine's middle. After the last global route of a stage, each trunk's wire guides move to the permitted layer of their direction, and only the gcells of the net's own pins keep their lower guides for the via stack.
     - the clock trunk check at both levels (runs lane-16 and top-20)
   * - 33
     - The top's port and crossbar wires are repeater segments of 40 to 150 um, which placement's repair spaced for the resistance of M4 and M5. Left to the router's layer choice, 43% of the top's wire lay on M2 and M3 at two to four times that resistance, the segments took 50 to 87 ps each, and setup went from -6.5 ps on the tree's estimate to -81.5 ps on the global route and -154.9 ps routed (top-20's tree, run top-21-groute).
     - serious
     - While the top's global route runs, in the routing stage and in the ECO's fresh route, each net over 40 um on a path within 100 ps of failing on the placement estimate takes the clock layer range, M4 to M7, and layers are assigned by resistance. M6 and M7 alone cannot hold these wires: over a partition row the top has only M7 and the reserved M6 tracks.
     - the top's global route on top-20's tree (-17.5 ps, run top-21-groute)
   * - 34
     - A clock twin hangs on its parent's net among the farther half of the loads, so the parent's net grows with each twin. The register tree's root net in the partition reached 8 loads over 86 by 48 um from one driver in the middle, and read 64.6 ps at SS routed (run lane-19); at the top the tree stage's twins left parent nets at up to 162.6 ps on the estimate and the ECO's twins up to 135.7 ps routed (runs top-20 and top-21).
     - serious
     - In the partition's tree stage a buffer's net that reads over 30 ps after the twins, or whose loads spread over 80 um, is split at the middle of its loads, each half behind a buffer of the driver's size at the half's centre. The top's ECO splits a BUFx24 net that reads over 40 ps on its extracted wires in the same way, in place of a twin. The top's tree stage still makes twins.
     - the own clock slew check at both levels (runs lane-24 and top-21)
   * - 35
     - Placement, the tree, the global route and the ECO priced the top's wires with the kit's RC, which puts M6 and M7 at 11.9 and 12.5 ohm/um where the extraction reads 16.9 ohm/um, vias included (run top-19). Once the long wires took M6 and M7 (row 33), the estimates were lightest on the very layers that carried the critical wires: the ECO met -66.4 ps on its estimate and the routed top read -238.1 ps, on a host wire whose 13 repeaters placement's and the ECO's repair had chosen, ``BUFx3`` among them, 558 ps from port to pin against the plan's 237 ps (run top-21).
     - serious
     - Every estimate of the top takes the extracted R and C per um of M4 and M5 and of M6 and M7. Placement puts the planned ``BUFx12f`` SL repeaters on each host and optical wire itself, evenly spaced at most 100 um apart on the wire's Manhattan route, and holds them and their nets ``dont_touch`` (specification, Port wires and repeaters).
     - the top's placement and routed timing (run top-22)
   * - 36
     - The partition's clock pin was two M6 track shapes joined by a 32 nm bar, so that the partition's router could land its via on the inner one. Sign-off's deck reads pin shapes as metal, and the bar is an M6 bend (M6.AUX.3) and under M6's 44 nm horizontal width (M6.W.5): top-21's sign-off DRC found both at the clock pins of columns 1 and 3, the partitions whose pins fell in the windows that it drew. The partition's own DRC had not drawn the window with its pin (run lane-28). The pin's outline, one 96 nm rectangle, joined to the router's 32 nm wire failed sign-off's Rect_Only routing rule instead (run lane-29).
     - moderate
     - The partition's final layout and its abstract draw a signal pin with several shapes on one layer as its first shape alone, the inner track shape that the wires of both levels land on; the edge shape and the bar serve the partition's router only. The top's power grid stage and floorplan check take the clock pin's place from that shape.
     - sign-off routing and DRC of the partition and the top (runs lane-30 and top-22)
   * - 37
     - The planned repeaters 100 um apart do not meet the 80 ps transition on the routed wire: a ``BUFx12f`` SL stage reaches 80 ps at about 92 um of routed wire, the router stretched the stages 17% at the 90th percentile, and 2,594 chain inputs read over the limit (run top-22). The 400 turn buffers of each channel, inserted on one point at its mouth, were spread up to 11 um into the channel, and the last stage then routed up to 2.4 times its span.
     - serious
     - Repeaters at most 75 um apart; each turn buffer on a site of its own in the spine's first rows beside the mouth, host buffers east of it and optical ones west; the ECO keeps the chains held, since freed they took about 2,700 small buffers between their stages and read -258.1 ps at SS after the ECO (run top-23). ``host_valid`` stays over its share at the measured 64 ps per 100 um (specification, Port wires and repeaters).
     - the top's routed chains (run top-23: 321 stages over 92 um of wire before the ECO); the ECO with the chains held and sign-off have not run on top-23

   * - 38
     - A skew of 100 to 110 words inside the range, with the late lanes locking first (P = 1,751, all lanes starting together): while no slice was aligned only a mark made during the stall counted, so the early-marked lanes were left out, the others joined with the timeout's delay, and at every later AM the read side stalled and skipped words (``ALIGNED`` ``ff00f0f0`` for 30 AM periods). A deferred skip's stall also ended on the occupancy counted from the old read point.
     - serious
     - While no slice is aligned the broadcast names the coming AM and the first mark moves the read side to that AM word. A join stall ends at 120 words, counted for each slice from the word that it will read at the stall's end (its marked word in a deferred skip).
     - run ``skew_range``: eight trials of 100 to 110 words with new late groups after core resets
   * - 39
     - A host lane that is quiet for good, retrains, or is unused and beyond the skew range kept its slices as candidates without marks, and the read side stalled for them at every AM, so the other seven lanes went dark for 51 to 400 cycles and lost words to the skips that followed.
     - serious
     - Only needed slices stall the read side. A candidate stalls only after a mark since it last left alignment or missed a stall, and for at most two missed stalls.
     - run ``quiet_lane``: retrain, quiet for good, unused and 150 words late
   * - 40
     - A loss of signal one or two words after an AM word held that AM's mark in the partition until the lane returned. Two read-side AMs later its one-bit epoch matched again, and the lane joined on the old AM word and sent words from the wrong place as valid.
     - serious
     - The top discards a mark when its lane left 100 idle cycles or more before the three words that the mark spans, which keeps the epoch within the 150 words that it can tell apart.
     - run ``stale_mark``: 675 cycles quiet after the AM word and one more word
   * - 41
     - An unused host lane 20 to 50 words later than the used ones set the pace of the read side, so the used lanes' latency rose to 33 to 55 cycles.
     - moderate
     - Latency recovery waits only for aligned slices that are needed, or retained after a map change (row 43); any other aligned slice that holds no mark when the read side skips leaves by underflow.
     - runs ``unused_late`` and ``skew``
   * - 42
     - A needed lane 100 to 107 words late joined under valid gaps on every lane (8 of 16 cycles) only after two stalls that ended by the timeout, since at half rate its AM came about twice its lateness in cycles after the read side reached the AM word. The two missed stalls then barred it for as long as it stayed locked, and it never joined after the gaps ended.
     - serious
     - A mark that a stall at its AM word would still have waited for, within ``floor(P / 10)`` cycles of the read side reaching that word and while no aligned, needed slice holds 120 words since its mark, clears the count of missed stalls.
     - run ``gap_join``
   * - 43
     - A commit that took the latest aligned slice out of the needed set (host lane 6 named by no entry, 40 words behind the others at full rate, P = 1,745), or a withdraw that took out a late lane which had joined for the pending commit, left every remaining needed slice marked long before the read side reached the next AM. The read side then skipped over the removed slice's lead, and every optical lane lost those words, the lanes whose entries had not changed included.
     - serious
     - A slice that is aligned when a map change takes it out of the needed set is retained until it leaves alignment or is needed again. It gates no read, but latency recovery waits for its mark. The lanes in use keep its lead as latency beyond 14 cycles, at most the skew range, which the specification states as a miss (Latency recovery).
     - run ``map_retain``: an applied commit and a withdraw, no word lost on any lane
   * - 44
     - A withdraw that reached the core during a join stall for a late lane that only the pending commit named (host lane 4, 42 words late, P about 1,950) took the lane out of the needed set and so ended the stall at once, after 24 cycles. The lane did not join, so at the next AM the read side skipped over the 24 words that the stall had added, and the six optical lanes that neither map named differently lost them.
     - serious
     - A candidate that is late when a stall begins stays late until the stall ends, needed or not, and one that then joins while not needed is retained (Joining, Read enable).
     - run ``withdraw_stall``
   * - 45
     - The first commit made after every lane had aligned, the identity except that optical lane q took host lane q+1, left host lane q (21 to 47 words later than the others) retained, because every slice had been needed before it. The used lanes then ran at 13 cycles plus that lead (46 cycles with 33 words), although no optical lane had carried the delay and the skip could have given it back before the switch.
     - moderate
     - Only a slice that the active map or a pending commit names is retained when a change takes it out of the needed set, and the slices that are aligned and not needed when a map switches in while the active map names none. Before the first switch no optical lane is valid, so the skip gives the unused lane's lead back (Read enable, Latency recovery).
     - run ``first_unused``
   * - 46
     - With row 45's fix alone, a first commit that reached the core 3 to 25 cycles before the AM word at position 0 at which it switched, after the named lanes had marked that AM (host lane 4 23 words behind), let the read side skip only the words left before that word. The map switched there, and the next AM skipped the rest while every lane was valid (22, 19, 11 and 1 words lost at 3, 6, 15 and 25 cycles).
     - serious
     - Before the first switch, a commit that takes a slice out of the needed set after every remaining slice has marked holds recovery until that AM word is read. A switch there retains the slice, and otherwise the next AM gives the delay back whole (Latency recovery).
     - run ``first_unused`` with ``+switch_ahead`` of 1, 3, 6, 15, 25 and 35
   * - 47
     - A first commit that reached the core during the bring-up join stall for host lane 3 (49 words later than the others, P = 1,961), which it left unused, let host lane 3 join unneeded at the stall's end and retained it, because the stall had waited for it. The map switched at the next AM, and the used lanes ran at 63 cycles for as long as host lane 3 stayed aligned, although no optical lane had carried the stall's delay.
     - moderate
     - A slice that joins while not needed after a stall that waited for it is retained only while the active map is in use. Before the first switch the next AM gives its lead back (Read enable).
     - run ``first_stall``
   * - 48
     - With row 46's fix, a first commit still switched at an AM word whose read a lane that it left unused had timed: when it reached the core after the named lanes had marked that word (recovery held), in the cycle of the word's read or the cycle after, or during a join stall at that word that waited for the unused lane. The unused lane was then retained and the used lanes ran at 14 cycles plus its lead (34 to 63 cycles with leads of 20 to 49 words).
     - moderate
     - The read side records with each AM word the slices that timed its read (aligned or joining, and needed, retained or waited for) and whether recovery was held. A first commit does not switch at such a word when a slice it leaves unnamed is among them or recovery was held, and switches at the next AM word at position 0 after the skip has given the lead back (Latency recovery, Crossbar and lane map).
     - runs ``first_marked`` (``+commit_at`` of -20, 0 and 1), ``first_stall_zero`` and ``first_unused`` with ``+switch_ahead=6``

The budgets recomputed in the first reading held: the partition area and
aspect, the 3:2 die with 10 um channels, the crossbar hop (about 730 of 941 ps at
the worst case of about 470 um), the host input path to the far column, the
optical output path, the SRAM read path and the latency within 14 cycles. It
read the middle cut as about 77% used if the spine's cells take M2, which the
top's global route must confirm.
