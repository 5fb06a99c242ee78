Regulus-IFM interface
=====================

This note gives what is seen at the ports and registers of ``ifm_top`` and of
its partition ``ifm_lane``. The rules that produce it (lock, alignment, lane
map, egress) are in the specification, section by section, and are not repeated
here. Bit ranges are little-endian, lane ``h`` of a 1,600-bit bus uses bits
``200h+199:200h``, and symbol slot ``s`` of a 200-bit word uses bits
``10s+9:10s``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 8.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized in the core domain
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized in the ring domain
   * - ``host_data``
     - in
     - 1600
     - core
     - eight host words, lane ``h`` in bits ``200h+199:200h``
   * - ``host_valid``
     - in
     - 8
     - core
     - word valid of each host lane; there is no backpressure
   * - ``opt_data``
     - out
     - 1600
     - core
     - eight optical words, lane ``o`` in bits ``200o+199:200o``
   * - ``opt_valid``
     - out
     - 8
     - core
     - word valid of each optical lane
   * - ``opt_am``
     - out
     - 8
     - core
     - the word holds the first AM symbol of the lane's slice-0 PCS lane
   * - ``opt_am_slot``
     - out
     - 40
     - core
     - slot (0 to 19) of that symbol, lane ``o`` in bits ``5o+4:5o``; 0 when ``opt_am`` is low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - ring bytes into the block
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - ring bytes out of the block
   * - ``status_aligned``
     - out
     - 1
     - ring
     - every slice named by the active lane map is aligned
   * - ``status_commit_pending``
     - out
     - 1
     - ring
     - a lane-map commit is pending
   * - ``status_core_current``
     - out
     - 1
     - ring
     - the core holds the current configuration snapshot
   * - ``status_error``
     - out
     - 1
     - ring
     - a sticky error bit of ``GLOBAL.EVENTS`` is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mode ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - chains 0 to 31 are the partitions' (lane ``h`` owns ``4h+3:4h``), 32 and 33 the top's core chains, 34 and 35 the top's ring chains

Every output of the block is driven by a register. ``status_*`` are registered
on ``ring_clk``. ``opt_*`` are registered on ``core_clk`` inside the partitions.

Partition ports
---------------

All ``ifm_lane`` ports are on ``core_clk``. The partition's ``core_rst_n`` is
synchronous: the top drives it from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset (active low)
   * - ``host_data``, ``host_valid``
     - in
     - 200, 1
     - host word and valid
   * - ``opt_data``, ``opt_valid``, ``opt_am``, ``opt_am_slot``
     - out
     - 200, 1, 1, 5
     - optical word, as at the top
   * - ``xbar_out_data``
     - out
     - 200
     - read word, slice ``p`` in bits ``50p+49:50p``, symbol ``i`` of a slice in ``10i+9:10i``
   * - ``xbar_out_sym_valid``
     - out
     - 20
     - symbol valid, slice ``p`` in bits ``5p+4:5p``
   * - ``xbar_out_am``
     - out
     - 4
     - slice ``p`` holds an AM in this word
   * - ``xbar_in_data``, ``xbar_in_sym_valid``, ``xbar_in_am``
     - in
     - 200, 20, 4
     - the optical lane's four slices from the crossbar, same layout
   * - ``xbar_in_valid``
     - in
     - 1
     - a read-side word is present (the same for every lane)
   * - ``xbar_in_am_pos``
     - in
     - 3
     - AM position (0 to 4) of this word's slices
   * - ``xbar_in_lane_num``
     - in
     - 20
     - optical-side PCS lane number for each slice's AM, slice ``p`` in ``5p+4:5p``. While a slice is aligned it changes only with an AM word at position 0. A symbol 0 that the slot offset wraps into the next optical word takes the next word's number
   * - ``dsk_wr_valid``
     - out
     - 1
     - a word entered the ingress pipeline (write look-ahead)
   * - ``dsk_am_mark``
     - out
     - 4
     - slice ``p``'s AM word, two words before this one, matched with the slice's own lane number
   * - ``dsk_mark_epoch``
     - out
     - 4
     - the read-side epoch that slice ``p``'s marked AM was matched to
   * - ``dsk_candidate``
     - out
     - 4
     - slice ``p`` is locked to a unique phase and may join
   * - ``dsk_rd_en``
     - in
     - 1
     - read one word from every aligned slice
   * - ``dsk_join``
     - in
     - 4
     - slice ``p`` reads its last marked AM word in this read, as it joins or as the read side skips to that word
   * - ``dsk_drop``
     - in
     - 4
     - slice ``p`` leaves alignment
   * - ``dsk_am_pos``, ``dsk_epoch``
     - in
     - 3, 1
     - position and epoch of the read-side AM that a new AM is matched to
   * - ``cfg_am_period``
     - in
     - 16
     - AM period in symbols of one PCS lane
   * - ``cfg_slice_lane``
     - in
     - 20
     - PCS lane number that slice ``p`` must hold, in ``5p+4:5p``
   * - ``cfg_slot_offset``
     - in
     - 5
     - slot offset (0 to 19) of the optical lane
   * - ``stat_phase_locked``, ``stat_phase_lane``
     - out
     - 4, 20
     - interleave phase ``f`` is locked, and its PCS lane number in ``5f+4:5f``
   * - ``stat_slice_missing``, ``stat_slice_dup``
     - out
     - 4, 4
     - no locked phase, or more than one, carries slice ``p``'s configured number
   * - ``stat_lock_loss``
     - out
     - 4
     - pulse: phase ``f`` lost lock
   * - ``stat_parity_err``
     - out
     - 4
     - pulse: slice ``p``'s read word failed parity
   * - ``stat_position_err``
     - out
     - 4
     - pulse: an aligned slice wrote an AM off the position it was matched to
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

``dsk_rd_en`` sampled at edge ``R`` puts the read word on ``xbar_out_*`` at
edge ``R+2``. ``xbar_in_*`` sampled at edge ``E`` reach ``opt_*`` at edge
``E+2``, and symbols that the slot offset wraps one word later.

Host and optical words
----------------------

A host word is accepted in every cycle with ``host_valid`` high and the core out
of reset. Words with ``host_valid`` low are ignored and do not advance any
count of that lane. An optical word is present in every cycle with
``opt_valid[o]`` high. ``opt_valid[o]`` is high only when the read side reads a
word and all twenty symbols of the optical word come from aligned slices.
Symbols of an optical word with ``opt_valid`` low are zero.

The AM of a PCS lane is four symbols in that lane's own symbol stream:

.. list-table::
   :header-rows: 1

   * - AM symbol
     - Value
   * - 0
     - ``{~n[4:0], n[4:0]}``, where ``n`` is the PCS lane number
   * - 1
     - ``10'h2d3``
   * - 2
     - ``10'h14b``
   * - 3
     - ``10'h3c6``

On the optical side symbol 0 carries the optical-side number from the active
lane map in the same form. Symbols 1 to 3 pass unchanged.

Register ring
-------------

The ring carries frames of six bytes on ``ring_in_data`` with
``ring_in_valid`` high in six consecutive ``ring_clk`` cycles. A cycle with
``ring_in_valid`` low ends any frame; a frame cut short is dropped by the node
that holds it and leaves the block with ``ring_out_valid`` low. Each node delays
every byte by one cycle, and the block has ten nodes, so a frame leaves on
``ring_out_data`` ten cycles after it enters, byte for byte in the same order.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - ``[7:6]``
     - operation: 0 none, 1 read, 2 write, 3 none
   * - 0
     - ``[5:4]``
     - response, 0 on entry: 0 no node served the frame, 1 done, 2 refused, 3 bad address
   * - 0
     - ``[3:0]``
     - node: 0 global, 1 lane map, 2 to 9 lane 0 to 7, others none
   * - 1
     - ``[7:0]``
     - register byte address, a multiple of 4
   * - 2 to 5
     -
     - data, least significant byte first

A node serves a frame whose node field is its own and whose operation is a read
or a write, and sets the response. A read replaces bytes 2 to 5 with the
register. A write that is refused, or that names a read-only or unused address,
changes nothing. A write to a read-only register answers 3, and a read of
``CONTROL`` answers 1 with data 0. Bits that a register does not define read as
0 and ignore writes. A frame that reaches a node other than its own passes
unchanged.

Global node (0)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x1f4d_0001``
     - block identifier
   * - ``0x04``
     - ``CONTROL``
     - WO
     - 0
     - ``[0]`` commit the shadow lane map, ``[1]`` withdraw a pending commit
   * - ``0x08``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` commit pending, ``[1]`` last commit applied, ``[2]`` last commit withdrawn (both keep the outcome of the last resolved commit while a new one is pending, and read 0 before the first), ``[3]`` core holds the current snapshot, ``[4]`` reading (some slice aligned), ``[5]`` every slice named by the active map is aligned, ``[6]`` the status snapshot is current
   * - ``0x0c``
     - ``AM_PERIOD``
     - RW
     - 16384
     - ``[15:0]`` AM period in symbols of one PCS lane; a write below 1,500 is refused
   * - ``0x10``
     - ``REFUSED``
     - RO
     - 0
     - ``[15:0]`` shadow writes refused while a commit was pending, saturating
   * - ``0x14``
     - ``ALIGNED``
     - RO
     - 0
     - ``[4h+p]`` slice ``p`` of host lane ``h`` is aligned
   * - ``0x18``
     - ``EVENTS``
     - RW1C
     - 0
     - sticky: ``[0]`` overflow, ``[1]`` underflow, ``[2]`` gap drop, ``[3]`` parity error, ``[4]`` position error, ``[5]`` lock loss, ``[6]`` latency recovery, ``[7]`` core reset seen

``EVENTS[7]`` is set by the first status snapshot after each core reset,
whichever reset ends first. The others are set when a status snapshot reports
their event since the last one, so a core reset that clears the counts sets
none of them. Bits 0 to 5 follow the increments of their counts, so an event
that finds its count saturated sets no bit. ``status_error`` is the OR of
``EVENTS[5:0]``.

Lane-map node (1)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00 + 4(4o+p)``
     - ``SHADOW[o][p]``
     - RW
     - 0
     - ``[2:0]`` source host lane, ``[3]`` used, ``[8:4]`` optical-side PCS lane number
   * - ``0x80 + 4(4o+p)``
     - ``ACTIVE[o][p]``
     - RO
     - 0
     - the same fields of the active map, from the last status snapshot

A write to ``SHADOW`` while a commit is pending is refused and counted in
``GLOBAL.REFUSED``.

Lane node (2 + h)
~~~~~~~~~~~~~~~~~

Lane node ``h`` configures partition ``h``, which receives host lane ``h`` and
drives optical lane ``h``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``SLICE_LANES``
     - RW
     - ``4h + p`` in each field
     - ``[8p+4:8p]`` PCS lane number that slice ``p`` must hold
   * - ``0x04``
     - ``SLOT_OFFSET``
     - RW
     - 0
     - ``[4:0]`` slot offset of optical lane ``h``; a write above 19 is refused. A change while the lane is valid leaves the content of the next two optical words free
   * - ``0x08``
     - ``LOCK``
     - RO
     - 0
     - ``[3:0]`` phase locked, ``[7:4]`` slice missing, ``[11:8]`` slice duplicate, ``[15:12]`` slice aligned
   * - ``0x0c``
     - ``PHASE_LANES``
     - RO
     - 0
     - ``[8f+4:8f]`` PCS lane number of locked phase ``f``
   * - ``0x10``
     - ``LOCK_LOSS``
     - RO
     - 0
     - ``[8f+7:8f]`` lock losses of phase ``f``, saturating
   * - ``0x14``
     - ``OVERFLOW``
     - RO
     - 0
     - ``[8p+7:8p]`` overflows of slice ``p``, saturating
   * - ``0x18``
     - ``DROPS``
     - RO
     - 0
     - ``[8p+7:8p]`` underflows and gap drops of slice ``p``, saturating
   * - ``0x1c``
     - ``ERRORS``
     - RO
     - 0
     - ``[8p+3:8p]`` parity errors and ``[8p+7:8p+4]`` position errors of slice ``p``, each saturating at 15

Counters count in the core domain and are cleared only by the core reset. The
ring reads them from the last status snapshot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A shadow write while a commit is pending
     - Refused, response 2, ``GLOBAL.REFUSED`` counts it. The shadow is unchanged.
   * - A second commit while one is pending
     - Refused, response 2, counted in ``GLOBAL.REFUSED``. The pending commit goes on.
   * - ``CONTROL`` with both bits set
     - A commit, refused as a second commit while one is pending.
   * - A withdraw with no commit pending
     - Done, no effect.
   * - A withdraw that meets the switching AM word
     - The outcome is decided in the core. If the AM word passes the crossbar in the cycle the withdraw arrives, or earlier, the commit is applied; otherwise it is withdrawn. ``STATUS[1]`` or ``STATUS[2]`` shows which, and the pending bit clears in the same snapshot.
   * - A commit at the AM word
     - The active map switches for the whole AM word and every later word. The egress remap numbers switch in the same word.
   * - A ring write during a pending snapshot
     - The ring-side register changes at once. The snapshot in flight keeps the data it held, and the ring marks a change, so the core takes a new snapshot after the current one ends.
   * - Two ring writes to one node inside one round trip
     - Both apply in the order they entered the ring. The core sees at least the last value.
   * - A counter read while it counts
     - The read returns the value of the last status snapshot, which is at most two snapshot periods old. Order between the count and the read is free.
   * - An SRAM read and write of one address in one cycle
     - Cannot occur: a read is enabled only for a word whose write edge has passed, and a write never reaches an unread word while the slice is aligned, because the overflow rule drops the slice first.
   * - Two slices join at one read-side AM
     - Both join in the same cycle.
   * - A frame to a node that is in ring reset
     - The synchronizer output falls at the second ``ring_clk`` edge after ``ring_rst_n`` falls, and the ring registers take the reset at the third. A byte presented before the third edge may be taken and is then cleared by the reset, with no response. From the third edge until the second edge after the pin rises, that edge included, the ring port accepts no bytes and ``ring_out_valid`` is low. The first byte is taken at the third edge after the pin rises.
