Regulus-IFM specification
=========================

Regulus-IFM is the inner-FEC lane mux and skew crossbar of a 1.6T optical DSP.
It takes eight host lanes from the PMA deserializers, finds the alignment
markers (AMs) of the 32 PCS lanes that they carry, removes the skew between
those PCS lanes, and sends each PCS lane to the optical lane and slice that a
lane map names. Each optical lane goes to its inner-FEC encoder with a flag on
the alignment-marker word. The block runs on one core clock of 1.0625 GHz
(941 ps), with a 125 MHz register ring beside it, and is built as eight hardened
copies of the lane partition ``ifm_lane`` inside the top ``ifm_top`` on ASAP7.

Ports and registers are listed in the Regulus-IFM interface note. This note
gives the rules behind them.

Data format
-----------

A host word is 200 bits, twenty 10-bit RS(544,514) symbols in slots 0 to 19.
The host symbol stream of a lane is symbol-interleaved over four PCS lanes, so
every slot ``s`` of every word belongs to the same PCS lane, which we call
interleave phase ``f = s mod 4``. A word holds five consecutive symbols of each
phase: phase ``f`` symbol ``i`` (``i`` = 0 to 4) is slot ``f + 4i``. We assume
neither which phase a PCS lane occupies nor that the four PCS lanes of one host
lane are aligned to each other. A retrain of a host lane can move its word
boundary by any number of slots.

Inside the block a word is held as four slices. A slice is five consecutive
symbols of one PCS lane, positions 0 to 4 in stream order. Slice ``p`` of host
lane ``h`` holds the PCS lane whose number is configured in
``LANE[h].SLICE_LANES`` field ``p``, whatever phase it arrives in.

Alignment markers
~~~~~~~~~~~~~~~~~

An AM is four symbols in one PCS lane's own stream: symbol 0 carries the PCS
lane number ``n`` as ``{~n, n}`` (five bits each), and symbols 1 to 3 are the
fixed pattern ``10'h2d3``, ``10'h14b``, ``10'h3c6``. A match is the fixed
pattern in symbols 1 to 3 with the upper five bits of symbol 0 equal to the
inverse of its lower five bits.

All 32 PCS lanes insert their AMs at the same symbol index at the source, one
every AM period of ``P`` symbols of each PCS lane (``GLOBAL.AM_PERIOD``, from
AM start to AM start). The period is a ring register so that tests can use
short periods. ``P`` must be at least 1,500 (see Sizes and margins) and a write
below that is refused. ``P`` need not be a multiple of five, so the AM moves by
``P mod 5`` positions within the slice from one AM to the next.

AM lock
-------

``am_lock`` works on each of the four phases of its host lane on its own. Only
valid host words count, so a valid gap holds every count of the lane.

The search compares a window of two words. A start slot ``s`` of the older word
matches when the four symbols at slots ``s``, ``s+4``, ``s+8`` and ``s+12`` of
the window (continuing into the newer word past slot 19) are an AM. The
parameter ``AM_SEARCH_POSITIONS`` (20, 10 or 5) sets how many start slots are
compared in each word. The slots form ``20 / AM_SEARCH_POSITIONS`` groups of
consecutive slots, and the group in use moves on each time ``P`` symbols of the
lane have passed. Because the AM moves by ``P mod 5`` positions a period and
the group count (1, 2 or 4) is prime to five, every phase and position pair is
searched within 20 periods at the smallest setting.

Each phase has three states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - hunt
     - On a match at a slot of this phase, record the lane number, predict the next AM ``P`` symbols on, and go to verify. The lowest matching slot wins.
   * - verify
     - At the predicted word and slot, a match with the same lane number gives lock, anything else returns to hunt.
   * - locked
     - Compare at each predicted AM. A mismatch, or a match with another lane number, is a miss. Three misses in a row lose lock (``stat_lock_loss``) and return to hunt. A match clears the miss count.

The prediction of a locked phase always moves on by ``P`` symbols, whether the
AM matched or missed.

A change of the AM period in the core's configuration returns every phase to
hunt and takes every slice out of alignment. The read-side schedule then starts
again with the AM at position 0.

Slice selection and the ingress rotator
---------------------------------------

Slice ``p`` selects the locked phase whose lane number equals its configured
number. With no such phase it is missing, and with more than one it is a
duplicate. A slice with exactly one matching phase is a candidate
(``dsk_candidate``) once its rotator offset has been set at one of that phase's
AMs.

The ingress rotator builds each slice from a window of two words of its phase:
position ``i`` of the slice word takes phase symbol ``d + i`` of the ten symbols
in the window, where the offset ``d`` is 0 to 4. Each output symbol therefore
chooses from four phases and five offsets.

The offset places the slice's AM at the position that the read side expects
for it. At each AM of its phase, a slice that is not aligned takes the AM
position ``q`` and epoch ``e`` broadcast by the top (``dsk_am_pos``,
``dsk_epoch``) and sets ``d`` so that this AM lands at position ``q``. An
aligned slice holds its offset and its phase. At each AM it checks that the AM
lands at the broadcast position. If it does not, the slice reports a position
error (``stat_position_err``) and stops being a candidate, so that the top takes
it out of alignment.

Symbol valid is low in a slice word for every position written with another
phase or offset than the current ones, so in the AM word where the offset was
set, positions before ``q`` are not valid. It is also low while the slice is
missing or a duplicate.

Skew FIFO
---------

Each slice has one 128-word FIFO in a ``sram_2p_128x64`` wrapper around the
ASAP7 ``fakeregfile_128x64``. Both ports are on ``core_clk`` and the write mask
is tied to all ones. The four slices of a lane share one write pointer, which
moves on every valid host word, and each slice has its own read pointer.

.. list-table:: FIFO word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[49:0]``
     - five symbols, position ``i`` in ``10i+9:10i``
   * - ``[54:50]``
     - symbol valid of each position
   * - ``[55]``
     - AM flag: the slice's AM starts in this word
   * - ``[58:56]``
     - AM position (0 to 4)
   * - ``[59]``
     - parity: even parity over bits 58 to 0
   * - ``[63:60]``
     - zero

On read, a word that fails parity pulses ``stat_parity_err`` and is passed on
with its symbol valid bits low.

Deskew
------

The read side of all 32 slices runs one schedule, kept by ``deskew_ctrl`` in
the top. Each read enable (``dsk_rd_en``) reads one word from every aligned
slice. The partition tells the top about every word that enters its ingress
pipeline (``dsk_wr_valid``) and every AM word of each slice (``dsk_am_mark``,
with the epoch it was matched to in ``dsk_mark_epoch``), three cycles before
the word's write edge. A slice marks only an AM whose compare matched with its
own lane number. That is known two host words after the AM word, so the mark
travels with the announcement of the second word after the AM word and counts
those two words with it. From these the top keeps, for each slice,
its occupancy (words announced from its read point on and not yet read) and
the number of words announced since its last AM mark.

Read-side AM schedule
~~~~~~~~~~~~~~~~~~~~~

The read side counts read words and knows where its next AM is: the word it is
in and its position ``q``. After reset, and after a period change, the first AM
is at position 0. Each AM ``k`` has position ``q(k+1) = (q(k) + P) mod 5`` for
the next, and an epoch bit that toggles from one AM to the next. The AM word of
AM ``k`` is the read word in which it starts.

The broadcast ``dsk_am_pos`` and ``dsk_epoch`` give the read-side AM that a new
write-side AM is matched to. During the first half of each read-side AM period
(fewer than ``floor(P / 10)`` read words since the last read-side AM word) it is
the last read-side AM. During the second half it is the coming one. A slice
whose AM is written up to half a period before or after the read side reads
the same AM is therefore matched to it. The first half begins with the read of
the AM word itself, so the broadcast names that AM while the schedule moves on
and never names the next AM early.

Read enable
~~~~~~~~~~~

A slice is used when the active lane map names it. The read side reads a word
in every cycle in which every aligned, used slice has an occupancy of at least
one and no join stall is in progress. With no aligned, used slice it reads in
every cycle. Aligned slices that are not used are read with the others.

Joining
~~~~~~~

A candidate that is not aligned joins at a read-side AM word, in the read that
reads that word. Let the coming read-side AM be ``k`` with epoch ``e(k)``.

A mark serves only the read-side AM that it was matched to. The top does not
keep a mark of an AM that the read side has already read, and the read of an
AM word clears every mark of that AM, whether its slice joins in that read or
not. The epoch is one bit, so otherwise a mark two AMs old, such as the last
mark of a host lane that has been quiet for a period, would pass for a mark of
AM ``k``. A candidate without a mark of AM ``k``, a quiet one included, is
therefore late as in the second case below.

- If the slice holds a mark of epoch ``e(k)``, its AM ``k`` is already
  announced. If its words since that mark are at most 120, it joins in the read
  of AM word ``k``: ``dsk_join`` loads its read pointer with the address of the
  marked word, its occupancy becomes its words since the mark, and it is
  aligned. With more than 120 it cannot be held. It is counted as an overflow
  and tries again at the next AM.
- Otherwise its AM ``k`` is still to come, so the slice is later than every
  aligned slice. The read side stalls before AM word ``k`` until the slice marks
  an AM of epoch ``e(k)``, and it joins in the read that ends the stall.
- Several candidates can join in one read. A stall waits for every late
  candidate of that AM. It ends without them when they stop being candidates,
  when an aligned slice reaches an occupancy of 116, or after ``floor(P / 10)``
  cycles. Those left over stay unaligned and try again at the next AM, and the
  words that the stall added are given back then (Latency recovery).
- While no slice is aligned, every candidate is treated as late, so that the
  first slice to join starts with the smallest occupancy.

Leaving alignment
~~~~~~~~~~~~~~~~~

An aligned slice leaves alignment (``dsk_drop``) and its symbol valid bits go
low when:

- it stops being a candidate (lock lost, missing, duplicate or position error);
- a write would take its occupancy above 120 (overflow, ``LANE.OVERFLOW``);
- it is read with an occupancy of zero, which only a slice that is not used can
  see (underflow, ``LANE.DROPS``);
- reads are stopped by aligned, used slices with an occupancy of zero while
  another aligned slice has reached 116 (gap drop, ``LANE.DROPS``). Every slice
  that holds the reads up leaves, and reading goes on without it.

A slice that leaves joins again as a candidate at a later AM.

Latency recovery
~~~~~~~~~~~~~~~~

Stalls only ever add delay to the read side, so the read side also gives delay
back. When no join is in progress, every aligned slice has marked the coming AM
``k``, and the read side has not yet reached AM word ``k`` (at least one word
lies before it), the read side skips to AM word ``k``: every aligned slice reads
its marked word in the next read (``dsk_join``), its occupancy becomes its words
since the mark, and the words in between are not read. ``GLOBAL.EVENTS[6]``
records it. When a late candidate is waiting at the same time, the schedule only
moves to AM word ``k``, the candidate's stall follows, and every aligned slice
reads its marked word in the read that ends the stall.

After a skip the latest slice holds what it holds after a join that ends a
stall: its AM word and the two words that came with its mark. That is the least
delay with which it can mark its AM before the read side reaches it, and it
gives the latency of 14 cycles. In steady state the latest slice's mark comes
just as the read side reaches its AM word, so no skip occurs. Every word of
delay beyond that is given back at the next AM, whatever added it:

- a join stall that ends without its candidate, which adds one word for each
  cycle of the stall;
- the read that a deferred skip takes before its stall, which adds one word when
  the stall ends at once;
- a slice that joins on time while the read side is behind it and then becomes
  the latest.

A latest slice that holds less, for example after valid gaps on its host lane,
marks its AM only after the read side has read that AM word, so recovery never
adds delay. Each aligned slice moves to its own marked word in the same read,
so every slice keeps its AM in the read-side AM word. The occupancy after a skip
is the words since the mark, never more than before the skip, so a skip stays
within the limit of 120 words and the FIFO margins (Sizes and margins).

A host lane that is quiet but still locked keeps its slices as candidates
without marks, since lock counts only valid words. At each AM they are late,
and the stall runs until an aligned slice reaches 116 words or the timeout. The
deferred path at the next AM gives those words back, but the stall that follows
it can add them again. The extra delay therefore lasts until the quiet slices
lose lock or return with their marks, and each such AM counts as a recovery.

Crossbar and lane map
---------------------

The crossbar is slot-aligned: slice ``p`` of optical lane ``o`` takes slice
``p`` of the host lane that active entry ``[o][p]`` names, for data, symbol
valid and the AM flag (224 bits a lane). The AM position of the read word and
the four optical-side lane numbers travel beside it from the top. An entry that
is not used gives symbol valid low.

The lane map has 32 entries, each a source host lane (3 bits), a used bit and an
optical-side PCS lane number (5 bits), in a shadow copy that the ring writes and
an active copy in the core. A commit copies the shadow to the active copy in
the read of an AM word at position 0, and the egress remap numbers switch in the
same word. Because five is prime, an AM at position 0 comes within five AM
periods. Every symbol of that AM word belongs to the new AM period, so no
symbol of the old period follows the new map.

A commit waits until every slice named by the shadow is aligned and an AM word
at position 0 is read. While no slice is aligned a commit applies at once. While
a commit is pending the shadow refuses writes, counts them in
``GLOBAL.REFUSED``, and ``STATUS[0]`` shows it. A withdraw
(``CONTROL[1]``) ends a pending commit without applying it. Each commit ends as
applied (``STATUS[1]``) or withdrawn (``STATUS[2]``).

The commit crosses to the core as a level in the configuration snapshot. The
core applies or withdraws it, reports it resolved in the status snapshot, and
the ring then clears its request, which the core sees in a later snapshot. A
core reset therefore still finds a pending commit and applies it at once, and a
ring reset clears the request without changing the active map.

Egress
------

The egress input register takes the optical lane's four slices from the top.
``am_remap`` rewrites symbol 0 of each slice's AM (at the word's AM position)
with ``{~m, m}``, where ``m`` is that slice's optical-side number.

``egress_rotator`` re-interleaves the four slices into a 20-symbol word, slice
``p`` position ``i`` at index ``4i + p``, and delays that stream by the slot
offset ``r`` of the optical lane (``LANE.SLOT_OFFSET``, 0 to 19): slot ``s`` of an
optical word takes index ``s - r`` of the current read word, or index
``20 + s - r`` of the previous one when ``s < r``. The rotator moves on only
with read words.

An optical word is valid (``opt_valid``) when all twenty of its symbols are
valid, and a word that is not valid is driven as zero, ``opt_am`` and
``opt_am_slot`` included. ``opt_am`` marks the
optical word that holds symbol 0 of the AM of slice 0, and ``opt_am_slot`` gives
its slot, ``4q + r`` or, when that is 20 or more, ``4q + r - 20`` in the next
optical word.

Pipeline and latency
--------------------

Cycles count from the capture of a host symbol to the launch of the optical word
that carries it, for the latest slice (the one that waits least in the FIFO) and
the worst case of both rotators.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - lane
     - host input register
   * - 2
     - lane
     - AM compare; rotator phase select
   * - 3
     - lane
     - rotator offset select, which waits one word for the second half of its window
   * - 4
     - lane
     - FIFO word and parity; write register
   * - 5
     - lane
     - SRAM write edge
   * - 6
     - lane
     - SRAM read edge; the read address is the read pointer's next state
   * - 7
     - lane
     - partition output register, fed straight from the SRAM
   * - 8
     - top
     - crossbar select into the top register beside the destination
   * - 9
     - lane
     - egress input register
   * - 10, 11
     - lane
     - egress rotator; a slot offset that wraps moves the last symbols one word on
   * - 12
     - lane
     - AM remap; optical output register

The table is the path of a word through the stages. The latest slice also
waits in its FIFO for the two words by which its AM mark is delayed, so it is
read three cycles after its write edge rather than one, and its latency is 14
cycles. The latency limit is 14 cycles. A symbol sampled at rising edge ``n``
must leave from rising edge ``n + 13`` at the latest. Throughput is one word a lane
every cycle in steady state, 1,700 Gb/s for the block.

Register ring
-------------

The ring runs on ``ring_clk``. Its nodes are, in ring order, the global node,
the lane-map node and the eight lane nodes. The frame format and the register
map are in the interface note.

The ring-side registers are the only copy that software reads. The core holds a
snapshot of the whole configuration (AM period, shadow lane map, commit and
withdraw requests, slice lane numbers and slot offsets), taken by request and
acknowledge with the data held stable:

1. The ring marks a change after every accepted write to a configuration
   register and after its own reset.
2. The core raises its request when its reset ends and whenever it sees the
   change mark, once any earlier handshake has finished.
3. On the synchronized request the ring copies the configuration into a hold
   register, clears the change mark and raises its acknowledge.
4. On the synchronized acknowledge the core loads the hold register and drops
   its request. The ring then drops its acknowledge.

``STATUS[3]`` is high when no change is marked and no handshake is under way.
Status and counts cross back the same way: the ring requests a status snapshot
as soon as the last one has ended, and the core copies its status into a hold
register for it. Until the first configuration snapshot after a core reset has
been loaded, the core treats every host word as not valid.

Resets and modes
----------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and pass through
``sync_reset`` in their own domain. Every flip-flop has a synchronous reset or
none. The top registers the synchronized core reset once more for each
partition. ``clock_gate`` ORs the domain's reset into the enable, so gated
registers see every reset cycle. Two gates in each partition take
``host_valid`` alone on their enable, so that the late valid bit meets the
gates' setup: the host input register's gate, which the reset opens through
its test enable, and the lock gate of the lock and slice state, which the
reset and a period change open the same way. ``host_valid`` then drives two
gate enables and a few registers rather than about 340 register enables.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - core alone
     - 64 ``core_clk`` cycles
     - Clears lock, alignment, FIFO pointers, occupancies, counters, the core's snapshots and the active lane map. ``opt_valid`` is low and host words are ignored. The ring keeps working, shows ``STATUS[3]`` low, and sets ``EVENTS[7]``. After reset the core takes a configuration snapshot and only then accepts host words. A pending commit applies at once.
   * - ring alone
     - 16 ``ring_clk`` cycles
     - Returns every ring-side register to its reset value. The ring port takes no bytes and ``ring_out_valid`` is low. The core keeps running with its active lane map, and after the reset takes a snapshot of the reset values.
   * - both
     - each its own minimum, in either order
     - As both of the above.

64 core cycles cover the two-stage synchronizer, the partition reset register,
the clock-gate latch and the 14-cycle pipeline with room to spare. 16 ring
cycles cover the synchronizer and the ten ring nodes.

The modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clocks).
The design has full scan, with four chains in each partition and four in the
top (two on each clock). ``scan_en`` and ``scan_mode`` are 0 in ``func``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Notes
   * - ``core_clk``
     - 941 ps
     - 28 / 8 ps
     - datapath, both levels
   * - ``ring_clk``
     - 8.0 ns
     - 250 / 8 ps
     - top only, asynchronous to ``core_clk``
   * - both, mode ``shift``
     - 10 ns
     - as above
     - scan shift

Every cell delay gets 10% late derate (5% OCV and 5% aging) and 5% early, and
nets 5% both ways. The SRAM has a typical view only and gets 15% late (10% for
the view and 5% aging) and 10% early. Maximum transition is 80 ps on data and
50 ps on clock nets at both corners.

Floorplan
---------

The die is 3:2, with host pins on the west in lane order (lane 0 at the north),
optical pins on the east in lane order, and clock, reset, ring, status and scan
pins on the north. The partitions stand in two rows of four, lane ``h`` at row
``h / 4`` and column ``h mod 4``, with the south row mirrored (MX) so that
every partition's crossbar edge faces a west-east spine between the rows. The
spine holds the crossbar, the lane map, deskew control, the ring and the top
registers. Channels between partitions and along the die edges are plain and
at most 10 um wide.

The crossbar's select logic stands in two blocks in the spine, one for the
four optical lanes of the west half and one for the east half, each centred on
the channel between its half's two columns. Every read word crosses the die's
middle once, to the other half's block, and each block takes half the select
inputs and outputs. Each optical lane's registers sit in a band along its
partition's spine edge.

Inside a partition, host pins are on the west edge and optical pins on the east
edge, on free M6 tracks. Crossbar, deskew and configuration pins are on the
spine edge on M3. The plan had every other one on M5, but the top's detailed
router found no access point for the first M5 pin of the abstract (DRT-0073,
run top-12), so M3 carries them all, at least two tracks apart. The clock pin
is an M6 shape on a free track at the middle of the spine edge, reached by the top from an M7 stub. Ingress logic
fills the west half and egress logic the east half. The four SRAMs form one
block next to the spine edge with their pins facing the read and write
registers.

Partitions route on M1 to M6 and leave every third M6 track empty for the top.
Partition power on M6 is single 0.032 um wires on free tracks, each joined to
every M5 strap, and these wires are its supply pins. The top routes signals up
to M7, carries power on M8 and M9, and lands via stacks on the partitions' M6
wires every 10 um or less. Clock trunks (every clock net above the last buffer
level) run on M5 and M6 inside a partition and on M6 and M7 at the top.

Sizes and margins
-----------------

- Minimum AM period. An aligned slice holds at most 120 words, so it writes AM
  ``k`` at most 120 words before the read side reads it. The broadcast switches
  half a period after each read-side AM, so with at least 150 words a half
  period (1,500 symbols) every such AM is matched to the right read-side AM with
  30 words for the look-ahead and the join pipeline.
- FIFO depth. 128 words less the limit of 120 leaves eight words for reads
  enabled but not yet done when a write is counted. The 116 mark for a gap drop
  leaves four more, so that reads resume before any slice overflows.
- Skew range. At most 120 words (112.9 ns) between the earliest and the latest
  slice, less the look-ahead of the latest.
- Partition outline. At about 0.12 um2 a cell, 22,000 cells and four macros
  (1,124 um2) give 7,240 um2 at 52% utilization. The height must put the M6
  tracks (0.064 um pitch) on the top's tracks in both orientations, which holds
  for heights of 0.27 x (32j + 16) um, and column origins sit on a 0.144 um grid.
  The plan was 88.128 um wide by 82.08 um high. Synthesis gave fewer cells
  than estimated, so at 52% the partition came out 79.632 um wide at that
  height, and the top's spine shrank to 64.8 um, which overflowed in global
  route. We took the same area on a lower outline, 88.56 um wide by 73.44 um
  high (0.27 x (32 x 8 + 16) um), which gave a 108 um spine, and that spine
  overflowed too once the spine's own logic was placed. The partition is now
  99.36 um wide by 64.8 um high (0.27 x (32 x 7 + 16) um, 52.2% at the
  floorplan), and the die 447.12 by 298.08 um (133,278 um2) with a 151.2 um
  spine.
- Static IR drop. The limit of 2.5% is shared as 1.8% for the top and 0.7%
  inside a partition, with 1.4 mW for each SRAM.
- Cell counts. The first synthesis of the whole RTL, counted by the flow's
  synthesis report as every mapped ASAP7 cell (buffers and ties included,
  SRAMs and partitions excluded), gave 17,511 cells a partition (15,296
  without buffers and ties, 2,795 flip-flops) against the estimate of 22,000,
  and 36,617 at the top against 17,000. ``AM_SEARCH_POSITIONS`` is set to 20:
  the AM compare is shared among the slots, so 10 and 5 positions added a group
  counter and masks and saved nothing (12,875, 12,917 and 13,025 generic cells
  for 20, 10 and 5). The top is over its estimate because the register ring
  holds every configuration and status bit three times (register, hold
  register and snapshot, about 5,900 flip-flops in 13,000 cells) and the
  crossbar maps to about 12,600 cells. No function was added or cut to move
  either figure.
