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
hunt, without ``stat_lock_loss`` and without a ``LOCK_LOSS`` count, and takes
every slice out of alignment. The read-side schedule then starts again with
the AM at position 0.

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
lands at the broadcast position. If it does not, the slice still marks that AM,
reports a position error (``stat_position_err``) and stops being a candidate, so
that the top takes it out of alignment.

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
     - AM flag: the slice's AM starts in this word. It is set for every AM that a locked phase predicts, matched or missed, so the remap also rewrites symbol 0 of a missed AM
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

The top discards a mark when its host lane left 100 idle cycles or more in all
(cycles without ``dsk_wr_valid``) before the three words that the mark spans,
which are the AM's word and the two words after it. The mark's epoch is one
bit, sampled with the AM's word or the word before it, and it names the right
read-side AM only while the read side moves fewer than ``floor(P / 10)`` words
between that sampling and the mark's use. That is at least 150 words, since
``P`` is at least 1,500, and 99 idle cycles with the four words and the few
cycles of the broadcast and mark registers stay well below it. A discarded mark
neither joins a slice nor counts for recovery, and the slice tries again at a
later AM.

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
and never names the next AM early. While no slice is aligned the broadcast
names the coming AM throughout the period. The schedule then runs free, and a
lane whose first AM fell in a first half would otherwise be matched to an AM
already read and taken for a late one, however early it is.

Read enable
~~~~~~~~~~~

A slice is needed when the active lane map names it or the shadow of a
pending commit names it, so that the slices a commit waits for can stall the
read side to join. While neither names a slice, every slice is needed, so that
the block aligns every lane before its first commit. Only needed slices gate
reads. The read side reads
a word in every cycle in which every aligned, needed slice has an occupancy of
at least one and no join stall is in progress. With no aligned, needed slice
it reads in every cycle. Aligned slices that are not needed are read with the
others, and one that falls behind the read side leaves by underflow (Leaving
alignment).

A slice that is not needed is retained when the read side holds delay for it
that valid optical words carry:

- a slice that the active map or a pending commit names, when a map change (a
  commit that applies, or a withdraw) takes it out of the needed set while it
  is aligned;
- a slice that is aligned and not needed when a map switches in while the
  active map names no slice, since the optical lanes that it switches on carry
  the read side's delay from then on;
- a slice that joins while not needed in the read that ends a join stall in
  which it was late (Joining), while the active map is in use.

A retained slice gates no read and never stalls the read side, but latency
recovery waits for its mark as for a needed slice (Latency recovery). The read
side therefore keeps the delay that the slice gave it, and the change costs the
lanes whose entries it does not change no word. A slice stays retained until it
leaves alignment or is needed again. Before the first switch no optical lane is
valid, so the slices that a first commit leaves unnamed are not retained, when
it becomes pending or when they join after a stall that waited for them.

Joining
~~~~~~~

A candidate that is not aligned joins at a read-side AM word, in the read that
reads that word. Let the coming read-side AM be ``k`` with epoch ``e(k)``.

A mark serves only the read-side AM that it was matched to. The top does not
keep a mark of an AM that the read side has already read, and the read of an
AM word clears every mark of that AM, whether its slice joins in that read or
not. The epoch is one bit, so otherwise a mark two AMs old would pass for a
mark of AM ``k``.

- A candidate that holds a mark of AM ``k`` is on time. If its words since that
  mark are at most 120 when the read side reads AM word ``k``, it joins in that
  read: ``dsk_join`` loads its read pointer with the address of the marked
  word, its occupancy becomes its words since the mark, and it is aligned. With
  more than 120 it cannot be held. It is counted as an overflow and tries again
  at the next AM. A slice that is not needed joins only on time and never
  stalls the read side.
- A needed candidate without a mark of AM ``k`` is late. Its AM ``k`` is still
  to come, so it is later than every aligned slice. The read side can stall
  before AM word ``k`` until the slice marks AM ``k``, and the slice then joins
  in the read that ends the stall. A candidate that is late when the stall
  begins stays late until the stall ends, even when a withdraw takes it out of
  the needed set during the stall, because the lanes that keep running already
  carry the stall's delay. If it then joins while not needed, it is retained.

A late candidate stalls the read side only if it has marked an AM, any AM,
since it last left alignment or last missed a stall, and only while it has
missed fewer than two stalls. A candidate misses a stall when the stall ends
without it. The count clears when it joins, when it stops being a candidate,
and when its mark shows it within reach of a stall. That is a mark of the AM
whose word the read side reached at most ``floor(P / 10)`` cycles before,
stalled there or not, while no aligned, needed slice has 120 words or more
since its own mark. A stall at that AM word would have waited for the mark.
A quiet host lane whose slices stay locked therefore stalls no one after its
gap drop, and a lane beyond the skew range costs at most two stalls, each
given back at the next AM. A lane that missed two stalls for a passing reason,
such as valid gaps that stretch its lateness in cycles past the timeout, stalls
the read side again at the AM after its first mark within reach.

Several candidates can join in one read, and a join stall waits for every late
candidate of that AM. It ends when no late candidate is left, when a needed
slice that will be read at the stall's end reaches 120 words, or after
``floor(P / 10)`` cycles. For an aligned slice the 120 words are its
occupancy. For a slice that joins, or an aligned slice that moves to its
marked word in a deferred skip (Latency recovery), they are its words since
the mark, which it will hold after the read. Candidates left over stay
unaligned and try again at the next AM, and the words that the stall added are
given back at the next AM.

While no needed slice is aligned, the first mark of the coming AM by a
candidate moves the read side to that AM word at once, so that the first slices
join with the least delay. This is a skip, but it is not counted as a
recovery. Late needed candidates then stall as usual.

Leaving alignment
~~~~~~~~~~~~~~~~~

An aligned slice leaves alignment (``dsk_drop``) and its symbol valid bits go
low when:

- it stops being a candidate (lock lost, missing, duplicate or position error);
- a write would take its occupancy above 120 (overflow, ``LANE.OVERFLOW``);
- it is read with an occupancy of zero, or holds no mark of the coming AM when
  the read side skips to that AM word, since the read side has then passed its
  AM word (underflow, ``LANE.DROPS``). Only a slice that is not needed can see
  either;
- reads are stopped by aligned, needed slices with an occupancy of zero while
  another aligned slice has reached 116 (gap drop, ``LANE.DROPS``). Every slice
  that holds the reads up leaves, and reading goes on without it.

A slice that leaves joins again as a candidate at a later AM.

A slip between AMs (lost words, or a word boundary moved without a gap drop)
shows only at the lane's AMs. Its slices stay aligned, so their optical words
carry the shifted data until lock is lost at the third missed AM.

Latency recovery
~~~~~~~~~~~~~~~~

Stalls only ever add delay to the read side, so the read side also gives delay
back. When no join is in progress, every aligned slice that is needed or
retained has marked the coming AM ``k``, and the read side has not yet reached
AM word ``k`` (at least one word lies before it), the read side skips to AM
word ``k``. Each aligned slice with a mark reads its marked word in the next
read (``dsk_join``), its occupancy becomes its words since the mark, and the
words in between are not read. An aligned slice without a mark, which can only
be one that is neither needed nor retained, leaves by underflow.
``GLOBAL.EVENTS[6]`` records a recovery only while a needed slice is aligned.

When a late candidate is waiting at the same time, the skip is deferred. The
schedule moves to AM word ``k``, the candidate's stall follows, and each
aligned slice reads its marked word in the read that ends the stall. During
that stall the aligned slices count from their marked words, both for the
stall's end and for overflow.

After a skip the latest slice holds its words since its mark: its AM word and
the two words that came with its mark when the mark comes just before the skip,
as after a join that ends a stall. That is the least
delay with which it can mark its AM before the read side reaches it, and it
gives the latency of 14 cycles. In steady state the latest slice's mark comes
just as the read side reaches its AM word, so no skip occurs. Every word of
delay beyond that is given back at the next AM, whatever added it, except the
delay that a retained slice holds; words that
the latest slice wrote after marking AM ``k`` before the skip, as when a stall
ends after AM word ``k`` was written, are given back at the AM after it. The
delay comes from:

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

A map change that takes the latest aligned slice out of the needed set leaves
that slice retained, and the latest slice in use is then later than the read
side needs by the retained slice's lead. Its latency exceeds 14 cycles by that
lead, at most the skew range of 117 words, for as long as the retained slice
stays aligned. When it leaves alignment, the next AM gives the delay back by a
skip, and the words skipped are lost on every lane, as when any latest slice
leaves. At full rate no read side can give delay back without dropping words,
so keeping every word across a map change takes precedence over the latency
limit here. A map in use from bring-up retains no slice, and its latency stays
14 cycles whatever the lanes that it leaves unused do. This holds both for a map
committed before the lanes align and for a first commit made after every lane
has aligned: the next AM gives back the lead of the lanes that the first commit
leaves unnamed by a skip before the switch, while no optical lane is valid.
A first commit that becomes pending after every slice it names has already
marked the coming AM could only skip the words left before that AM word, and
its lanes would carry the rest from the switch. Recovery therefore waits for
the read of that AM word, and the commit does not switch there. Nor does a
first commit switch at an AM word whose read a slice that it leaves unnamed
has timed: a slice that was aligned or joined in that read and was needed,
retained or waited for by a stall. The commit then switches at the next AM
word at position 0, and the skip before that word gives the unnamed slices'
lead back.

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
at position 0 is read. A first commit, made while the active map names no
slice, also passes over an AM word that a slice it leaves unnamed has timed or
at which recovery was held (Latency recovery), which delays its switch by at
most five AM periods. While no slice is aligned a commit applies at once. While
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
must leave from rising edge ``n + 13`` at the latest. A map change that retains
the latest slice adds that slice's lead to it (Latency recovery). Throughput is one word a lane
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
block 3.78 um above the spine edge with their pins facing the read and write
registers. The strip under the block carries wires only: its rows are cut away
under each SRAM and its halo, so no register, port buffer or clock buffer
stands there. No spine pin stands under an SRAM either. The read words of each
pair of SRAMs are centred on the pair's pin channel at the tightest M3 pitch
(72 nm) and reach at most a halo's width under the SRAMs beside it, the
ingress, configuration, status and read-enable pins stand west of the block,
and the egress inputs east of it (design review, row 30).

Partitions route on M1 to M6 and leave every third M6 track empty for the top.
Partition power on M6 is single 0.032 um wires on free tracks, each joined to
every M5 strap, and these wires are its supply pins. The top routes signals up
to M7, carries power on M8 and M9, and lands via stacks on the partitions' M6
wires every 10 um or less. Its M7 straps alternate VDD and VSS. Their step
(2.2 to 2.6 um, on the M7 track grid) and phase are chosen together as those
that leave every partition clock pin and every partition edge farthest from a
strap, so the top's clock wire lands on each pin from a free M7 track inside
it (design review, row 31). Clock trunks (every clock net above the last buffer
level) run on M5 and M6 inside a partition and on M6 and M7 at the top. Each
trunk's route guides are moved to those layers after global routing, and only
the via stacks down to buffer and register pins leave them. The net into a
partition's clock pin is a trunk at both levels, so its buffer stands in the
spine's outer row beside the pin (design review, row 32).

Port wires and repeaters
~~~~~~~~~~~~~~~~~~~~~~~~

The host inputs run from the west edge to the partitions' west-edge pins, and
the optical outputs from the partitions' east-edge pins to the east edge. The
longest run from the west edge to column 3 and from column 0 to the east edge,
up to 460 um from port to pin. No register of the top stands on these wires.
The outside register and its wire are inside the port's delay, and the
partition's input register setup and output register clock to output are
inside the partition's budget. The top's share is the partition's budget less
the port's delay, and it goes to the port's drive and the repeated wire. The
port delays are the specification's and do not move.

.. list-table::
   :header-rows: 1

   * - Ports
     - Port delay
     - Partition budget
     - Top's share
   * - ``host_data``
     - 425 ps
     - 780 ps
     - 355 ps
   * - ``host_valid``
     - 425 ps
     - 680 ps
     - 255 ps
   * - ``opt_data``, ``opt_valid``, ``opt_am``, ``opt_am_slot``
     - 380 ps
     - 760 ps
     - 380 ps

We plan these wires as follows.

- Layers. The west-east runs take M6 and the north-south legs M7.
  ``host_data`` and the optical wires may take M4 and M5 where M6 is full,
  ``host_valid`` may not.
- Repeaters. ``BUFx12f_ASAP7_75t_SL``, planned at most 109.3 um apart, which
  is the column pitch. On top-19's extracted wire the model's delay stays within
  3% of its best between 80 and 110 um. The routed stages of top-22 bound the
  pitch by their transition instead, and the flow now spaces them at most 75 um
  apart (see below).
- Sites. The first host repeater stands in the west edge channel beside its
  port, and the last in the channel west of its partition, beside the pin. The
  first optical repeater stands in the channel east of its partition, and the
  last in the east edge channel beside its port. Those between stand in the
  spine, or one in each column channel where a wire crosses a partition row on
  the top's M6 tracks. None stands over a partition.
- Tracks. Over a partition row the top has every third M6 track, 337 in a
  row, and 603 to 621 host and optical wires pass each column of a row. The
  wires that find no track there run in the spine.

We measured the routed top of run top-19, which had no repair after global
routing, at SS with the 5% OCV and 5% aging derates and the partition's slow
views. The port wire report (``scripts/report_port_wires.tcl``) prints every
figure of this section. Placement repair had chosen its repeaters on an
estimate of M4 and M5, and the router put 38% of the worst host wire and 45%
of the worst optical wire on M2 and M3. Port to pin, its ``host_data`` and
optical wires took 97 to 104 ps per 100 um and its ``host_valid`` wires 74 ps.
The worst host wire had three ``BUFx12f`` SL, two ``BUFx12f`` R, two
``BUFx10`` L and a ``BUFx4`` L, 49 um apart on average.

.. list-table::
   :header-rows: 1

   * - Worst path (top-19)
     - Port to pin
     - Routed on M2-M3 / M4-M5 / M6-M7
     - Repeaters, mean / widest gap
     - Top's part
     - Share
     - Slack
   * - ``host_data[702]`` to lane 3
     - 440 um
     - 193 / 205 / 115 um
     - 8, 49 / 67 um
     - 432 ps
     - 339 ps
     - -93.3 ps
   * - ``host_valid[3]`` to lane 3
     - 427 um
     - 155 / 183 / 101 um
     - 7, 55 / 100 um
     - 281 ps
     - 227 ps
     - -54.5 ps
   * - lane 4 to ``opt_data[893]``
     - 441 um
     - 231 / 209 / 76 um
     - 8, 50 / 98 um
     - 505 ps
     - 400 ps
     - -104.9 ps
   * - lane 4 to ``opt_valid[4]``
     - 429 um
     - 140 / 188 / 139 um
     - 10, 39 / 67 um
     - 440 ps
     - 392 ps
     - -48.7 ps
   * - lane 4 to ``opt_am[4]``
     - 430 um
     - 220 / 99 / 156 um
     - 9, 43 / 71 um
     - 468 ps
     - 398 ps
     - -70.1 ps
   * - lane 4 to ``opt_am_slot[22]``
     - 429 um
     - 130 / 218 / 113 um
     - 8, 48 / 77 um
     - 454 ps
     - 393 ps
     - -60.6 ps

The share here is what the partition's views leave at that pin. It differs
from the budget by the views' shift, which in top-19 runs from -32 to +48 ps.

Split into stages, each a repeater and the wire it drives, top-19's wires give
the delays below per 100 um of routed wire. A stage counts for the layers that
hold nine tenths of its wire, and R and C are the extracted wire's per um, vias
included. Its 107 ``BUFx12f_ASAP7_75t_R`` stages on M6 and M7, 74 um long on
average, took 71 ps per 100 um.

.. list-table::
   :header-rows: 1

   * - Layers (top-19)
     - Stages
     - Mean length
     - R
     - C
     - Delay per 100 um
   * - M2, M3
     - 6,601
     - 29 um
     - 34.6 ohm/um
     - 0.162 fF/um
     - 140 ps
   * - M4, M5
     - 1,900
     - 52 um
     - 22.8 ohm/um
     - 0.195 fF/um
     - 96 ps
   * - M6, M7
     - 509
     - 64 um
     - 16.9 ohm/um
     - 0.202 fF/um
     - 89 ps

For the repeater size and pitch, the report builds chains of six stages in
memory, a buffer driving a straight wire into the next buffer of the same
size, for every buffer the flow may use and every pitch from 20 to 300 um. It
gives each wire one R and C per um and times the chains in the same session,
so the delay calculation and the 10% late cell and 5% late net derates are
those of sign-off. The first two stages settle the transition. A stage's delay
is the mean of the next three, rise or fall, whichever is slower, and a pitch
counts only where the transition at the next input stays within the
specification's 80 ps. With the kit's RC of each layer and with top-19's
extracted RC, ``BUFx12f_ASAP7_75t_SL`` is the fastest. Against top-19's own
stages the model is within 10% either way (``BUFx12f`` R on M6 and M7 at 74 um,
71 ps measured against 73 to 76 ps modelled at 80 and 70 um, ``BUFx12f`` SL on
M4 and M5 at 61 um, 65 ps measured against 59 ps at 60 um).

.. list-table::
   :header-rows: 1

   * - Wire RC
     - R
     - C
     - Best repeater and pitch
     - Delay per 100 um
     - At 109.3 um
   * - kit, M4
     - 20.3 ohm/um
     - 0.189 fF/um
     - ``BUFx12f`` SL, 100 um
     - 52.5 ps
     - 52.6 ps
   * - kit, M5
     - 19.3 ohm/um
     - 0.172 fF/um
     - ``BUFx12f`` SL, 100 um
     - 48.6 ps
     - 48.7 ps
   * - kit, M6
     - 11.9 ohm/um
     - 0.176 fF/um
     - ``BUFx12f`` SL, 130 um
     - 39.4 ps
     - 40.2 ps
   * - kit, M7
     - 12.5 ohm/um
     - 0.147 fF/um
     - ``BUFx12f`` SL, 140 um
     - 36.6 ps
     - 37.6 ps
   * - top-19, M4 and M5
     - 22.8 ohm/um
     - 0.195 fF/um
     - ``BUFx12f`` SL, 90 um
     - 56.2 ps
     - 65.8 ps (``BUFx12`` SL)
   * - top-19, M6 and M7
     - 16.9 ohm/um
     - 0.202 fF/um
     - ``BUFx12f`` SL, 109.3 um
     - 49.8 ps
     - 49.8 ps

We plan with 50 ps per 100 um, the model on top-19's extracted M6 and M7. The
kit's RC is lighter than the extraction and gives 40 ps. Each group's longest
wire in top-19 then takes the delays below, host wires with the 7 ps that the
port's driving cell takes. The margin with the views takes the group's worst
shift with its longest wire, even where the two fall on different ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Longest wire
     - Delay at plan
     - Share
     - Margin
     - Worst views' shift
     - Margin with views
   * - ``host_data``
     - 458 um
     - 237 ps
     - 355 ps
     - 118 ps
     - -25 ps
     - 94 ps
   * - ``host_valid``
     - 427 um
     - 221 ps
     - 255 ps
     - 34 ps
     - -32 ps
     - 1 ps
   * - ``opt_data``
     - 459 um
     - 229 ps
     - 380 ps
     - 151 ps
     - -11 ps
     - 140 ps
   * - ``opt_valid``
     - 429 um
     - 214 ps
     - 380 ps
     - 166 ps
     - +7 ps
     - 174 ps
   * - ``opt_am``
     - 430 um
     - 214 ps
     - 380 ps
     - 166 ps
     - +13 ps
     - 179 ps
   * - ``opt_am_slot``
     - 429 um
     - 214 ps
     - 380 ps
     - 166 ps
     - +1 ps
     - 167 ps

The plan closes every group, and ``host_valid`` narrowly, by 34 ps against its
budget and by 1 ps with the views' shift at lane 3 in top-19. The delays are
for the Manhattan length, and top-19 routed its worst wires 3% (``host_valid``)
to 17% (``host_data`` and ``opt_data``) longer. At its routed 440 um,
``host_valid`` would take 226 ps, 29 ps inside its budget and 3 ps over with
the views' shift. Its longest wire runs 89 um north from its port to lane 3's
pin, so a ``host_valid`` port level with its partition's pin would save about
45 ps. On M4 and M5 ``host_valid`` does not close at the column pitch (289 ps
against 255 ps), which is why it must take M6 and M7.

At top-19's own repeaters the plan does not close. At its 91.5 ps per 100 um on
M6 and M7, port to pin, the longest ``host_data`` wire takes 428 ps, 73 ps over
its share, ``host_valid`` 400 ps (145 ps over) and ``opt_data`` 420 ps (40 ps
over). The partition has nothing to give for it. In run lane-13 its own worst
paths at these ports have -0.3 ps at ``host_valid`` (the lock clock gate's
enable), 4.5 ps at ``host_data`` and 6.1 ps at ``opt_data``, and sign-off of
lane-13 shows the same at the host ports. No budget moves, and the top must
reach the planned delay per 100 um.

What the flow does now. The global router has one layer range for signals and
one for clocks. While the top's global route runs (in the routing stage and in
the ECO's fresh route), every net whose pins spread over 40 um and whose path
is within 100 ps of failing on the placement estimate takes the clock range,
M4 to M7, and the layers are assigned by resistance. On top-20's tree this took
setup on the global route from -81.5 ps to -17.5 ps, against -6.5 ps on the
tree's estimate (run top-21-groute). M2 and M3 are the layers it takes these
wires off. M6 and M7 alone do not hold them: over a partition row the top has
only M7 and the reserved M6 tracks, and with all 19,912 nets over 40 um on M6
and M7 the route overflowed by 555,789.

Since run top-22 the flow places the planned repeaters itself. Each host wire
from its port buffer to its turn buffer, and each optical wire from its turn
buffer to its port buffer, is held ``dont_touch`` through global placement,
with its ends in place, and then gets ``BUFx12f`` SL repeaters evenly spaced at
most 100 um apart on its Manhattan route (along the spine at the port's
height, then in the column channel); its port and turn buffers become
``BUFx12f`` SL too. The chain's cells and nets are
``dont_touch``, so that no later repair resizes, removes or adds to them; the
port and turn buffers are freed after placement, since a ``dont_touch`` load
stops repair outright when it would buffer the net into it. The chain's wires
take M4 to M7 in every global route whatever their slack, since no repair can
mend them, except those that run up and down the die's west and east edge
channels, from the ports of columns 0 and 3 to their pins, which keep the
100 ps rule of the other long wires. With those high as well, the global route
overflowed by 3,215, 2,530 of it on M5, crowded into the edge channels; under
the slack rule alone, two 100 um stages of a host wire into lane 3 took 108 and
127 ps on the router's layers (run top-22's first and third global routes). Every
estimate of the top (placement, tree, global route, ECO) prices M4 and M5 at
22.8 ohm/um and 0.195 fF/um and M6 and M7 at 16.9 ohm/um and 0.202 fF/um, the
extracted figures of top-19 above, in place of the kit's lighter RC.

Run top-22's routed chains show where the model falls short. Measured stage by
stage on the extracted wires at SS, from a repeater's input to the next one's,
a ``BUFx12f`` SL stage took the delays and gave the transitions below.

.. list-table::
   :header-rows: 1

   * - Routed stage (top-22)
     - Stages
     - Delay
     - Transition at the next input
   * - 80 to 90 um
     - 272
     - 53.9 ps
     - 68.9 ps
   * - 90 to 100 um
     - 491
     - 57.8 ps
     - 81.5 ps
   * - 100 to 110 um
     - 258
     - 65.4 ps
     - 94.7 ps
   * - 110 to 120 um
     - 112
     - 67.8 ps
     - 110.1 ps

That is about 64 ps per 100 um against the model's 50, and the transition
reaches 80 ps at about 92 um of routed wire, where the model allowed 109 um.
One such stage of 88 um, mostly on M6, has 2.17 kohm and 20.4 fF in the
extraction, four fifths of it coupling: 25 ohm/um with its vias and M4 pieces,
against the 16.9 ohm/um of the model. The same stages with every repeater
swapped for ``BUFx16f`` or ``BUFx24`` SL gave 2 to 3 ps less transition and 4
to 10 ps more delay, and with ``INVx8`` to ``INVx13`` SL about the same delay
and 30 ps more transition, so ``BUFx12f`` SL stays. The router took the stages
6% over their span at the median and 17% at the 90th percentile.

Since run top-23 the repeaters stand at most 75 um apart, which keeps a stage
at the 90th percentile near 88 um. At these delays the longest ``host_valid``
wire took 304 ps from port to pin in top-22 against its 255 ps share, and none
of the kit's buffers or inverters is faster on these wires, so ``host_valid``
stays an open item (``signoff/pending``) with its measured figure. The turn
buffers no longer share one point at the channel's mouth. On one point the
400 turn buffers of a channel were spread up to 11 um into the channel by
legalisation, and the last planned stage then ran up the channel among 400
wires: such stages routed up to 2.4 times their span, with up to 290 ps of
transition. Each turn buffer now has a site of its own in the spine's first
rows beside the mouth, host buffers east of it and optical ones west of it, so
that only the free wire from the turn buffer to the pin runs in the channel.
The ECO keeps the chains held through all of its passes. Freed for the passes
on the extracted wires, they took about 2,700 small buffers (mostly ``BUFx3``
LVT) between their ``BUFx12f`` stages, and the optical wires of lane 0 then
read -258.1 ps at SS (run top-23).

Since the commit after run top-24 the eight ``host_valid`` wires, every net
from the port through its repeaters and turn buffer to the partition's pin
(47 nets in top-23's route), take twice the minimum spacing on M4 to M7, a
non-default rule given before each global route of the top. Four fifths of a
routed stage's capacitance is coupling, and the extraction rules' M6 coupling
falls from about 0.122 fF/um a side at the minimum spacing (32 nm) to 0.050
fF/um at 96 nm, the nearest a neighbour can stand under the doubled spacing;
the rules have one width a layer, so a wider wire would not lower the
extracted resistance, and the rule keeps the width. At those figures a stage of
88 um keeps about 11 of its 20.4 fF. The first run with the rule is top-25,
whose ECO routes the whole top afresh with it (``runs/top-25-held-chains.rst``).

Sizes and margins
-----------------

- Minimum AM period. An aligned slice holds at most 120 words, so it writes AM
  ``k`` at most 120 words before the read side reads it. The broadcast switches
  half a period after each read-side AM, so with at least 150 words a half
  period (1,500 symbols) every such AM is matched to the right read-side AM with
  30 words for the look-ahead and the join pipeline. A mark's epoch rests on the
  same 150 words (Deskew).
- FIFO depth. 128 words less the limit of 120 leaves eight words for reads
  enabled but not yet done when a write is counted. The 116 mark for a gap drop
  leaves four more, so that reads resume before any slice overflows.
- Skew range. At most 117 words (110.1 ns) between the earliest and the latest
  slice, which is the limit of 120 words less the three-word look-ahead of the
  latest. The range includes the delay that valid gaps put on a lane, and a
  lane beyond it is out of range (Joining).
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
