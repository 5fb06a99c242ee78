Regulus-IFM integration notes
=============================

``ifm_top`` is a hard block of 447.12 by 298.08 um. Eight copies of the
partition ``ifm_lane`` (99.36 by 64.8 um) stand in two rows of four, the south
row mirrored, and the crossbar, lane map, deskew control, register ring and top
registers fill the 151.2 um spine between the rows. Signals use M2 to M7, the
supply comes in on M8 and M9, and the block runs on two asynchronous clocks,
``core_clk`` (941 ps) and ``ring_clk`` (8.0 ns).

These notes are for the chip team that places the block. Its function, ports
and registers are in the Regulus-IFM specification and the interface note, and
its constraints in the timing constraints note. The figures come from run
top-22 and from run lane-30, the partition inside it. Lane-30 passes sign-off.
Top-22's sign-off ran without DRC, LVS, the bench, mutants and coverage, and it
fails (see Open items). Where a figure was not measured again in these two
runs, the text names the older run that made it.

Views
-----

``make handoff`` (``flow/handoff.mk``) builds the hand-off set into
``build/handoff/`` from this checkout and the installed tools:

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Made by
   * - GDS
     - the top's layout with each partition's own layout in it, where the SRAMs, which have no layout, stay empty cells
     - ``top_final`` in ``flow/top.mk``, with ``flow/lane/gds.py``
   * - LEF
     - the block's abstract: outline, signal pins, M9 supply pins and obstructions
     - ``flow/handoff/top_lef.tcl``
   * - Liberty
     - the block's timing model at SS, TT and FF
     - ``flow/handoff/top_abstract.tcl``
   * - netlist
     - the routed netlists of the top and the partition, with the scan chains
     - the final stage of each level
   * - SPEF
     - both levels' extracted parasitics at SS, TT and FF
     - extraction on the final layouts
   * - SDC
     - ``ifm_top.func.sdc`` and ``ifm_top.shift.sdc``, with the ``longlife.tcl`` that both source
     - ``constraints/``
   * - set-up scripts
     - a session that reads the views in order
     - ``flow/handoff/setup.tcl``, with ``partition_tracks.tcl`` and ``trunk_guides.tcl`` from the flow

The set-up script applies the long-life derates, the transition limits and the
routing layers, and it applies the clock trunk rule itself rather than running
the project's trunk check. The global router holds trunks to M6 and M7 in a top
session and to M5 and M6 in a partition session, and
``trunks_before_detailed_route``, called after each global route, moves their
guides onto those layers as the flow does. It has been tried on small test
blocks at both levels, not on a session of the full block.

``scripts/check_timing_model.tcl`` compares each Liberty view's port timing
with that of the netlist it was written from, and each group of ports must
agree within 3.0 ps. On the views of lane-30 and top-22 it passed at SS, TT and
FF at both levels, with a worst difference of 1.6 ps for the partition (slow
corner) and 0.2 ps for the top. The views committed under ``views/`` come from
lane-30 and top-33 (``make handoff``). Sign-off's ``rebuilt`` check compares
each committed view with the one just built (Liberty figures within 1% or
0.5 ps). It passed in lane-30's sign-off and was not run in top-22's. ASAP7 has
one set of RC rules, so the three SPEF corners carry the same wire capacitance
(434.5 pF at the top in sign-off of run top-22).

Partition views
~~~~~~~~~~~~~~~

The top reads the partition's own LEF, Liberty, GDS and netlist, and the chip
sees them only inside the block's views:

- The LEF holds the outline, the pins as placed and the M6 supply wires, with
  M1 to M5 obstructed but at the pins and M6 obstructed but on the top's
  reserved tracks. Host and optical pins are on free M6 tracks on the west and
  east edges, the crossbar, deskew and configuration pins on M3 at the spine
  edge.
- The clock pin is one M6 shape, 256 by 32 nm on free track 1 at the middle of
  the spine edge, one track in from the edge, which the top reaches from M7.
  The partition's floorplan draws it with a second shape on track 0 at the edge
  and a 32 nm bar between them, for the partition's router; the final layout
  and the LEF keep the track 1 shape alone, since the bar is an M6 bend under
  the deck's 44 nm width (since run lane-30). No via to M5 fits on track 0
  inside the die, so the partition's own wiring lands on the track 1 shape too.
- The Liberty views time the routed partition with its extracted parasitics
  and propagated clock, one session a corner (slow, typical, fast), with no
  driving cell and no case analysis, so that one view serves both modes. The
  clock pin's arcs carry the partition's insertion delay.

Pins
----

The block has 3,364 signal pins and no pin on the south edge (run top-22):

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - M4
     - M5
     - M6
     - M7
   * - ``host_data``
     - west
     - 854
     -
     - 746
     -
   * - ``host_valid``
     - west
     - 5
     -
     - 3
     -
   * - ``opt_data``
     - east
     - 1,122
     -
     - 478
     -
   * - ``opt_valid``, ``opt_am``, ``opt_am_slot``
     - east
     - 3, 5, 25
     -
     - 5, 3, 15
     -
   * - ``core_clk``
     - north
     -
     -
     -
     - 1
   * - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - north
     -
     - 3
     -
     -
   * - ``ring_in_*``, ``ring_out_*``, ``status_*``
     - north
     -
     - 22
     -
     -
   * - ``scan_en``, ``scan_mode``
     - north
     -
     - 2
     -
     -
   * - ``scan_in``, ``scan_out``
     - north
     -
     - 20, 20
     -
     - 16, 16
   * - total
     -
     - 2,014
     - 67
     - 1,250
     - 33

- Host pins enter on the west edge and optical pins leave on the east, within
  the spine's height (y = 74.4 to 223.6 um), in bands of about 18.6 um a lane
  in lane order with lane 0 at the north (205.0 to 223.6 um). A wire to a far
  column then runs along the spine and turns into the channel beside its
  partition, since over the partitions the top has only the reserved M6
  tracks. The placer orders the pins within a band.
- Since run top-22 the host and optical wires carry planned chains of
  ``BUFx12f`` SL repeaters along the spine, and the current flow sets the
  repeaters at most 75 um apart with the turn buffers at the channel mouths.
- ``core_clk`` is a 32 by 400 nm M7 shape at x = 223.504 um, the middle of the
  north edge, on an M7 track, the trunk layer. No other north pin lies within
  5 um of it. The other north pins spread from x = 12.4 to 446.4 um.
- Pin shapes are 84 by 24 nm on M4, 69 by 32 nm on M6, 24 by 84 nm on M5 and
  32 by 69 nm on M7, at least two tracks apart.
- The supply pins are the M9 straps (see Power).

Power
-----

Straps
~~~~~~

M8 and M9 carry the mesh over the whole die, VDD and VSS alternating 5.4 um
apart, and the M9 straps are the block's supply pins (run top-22):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - First VSS, VDD centre
     - Straps VDD, VSS
     - Use
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 3.78, 9.18 um
     - 41, 41
     - supply pins, y = 1.071 to 297.009 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 3.78, 9.18 um
     - 27, 28
     - mesh
   * - M7
     - vertical
     - 0.288 um
     - 4.736 um
     - x = 4.496, 6.864 um
     - 93, 94
     - stacks onto the partitions' M6 supply wires and the rails

The chip's grid connects to the 82 M9 straps along their length, at the pitch
and positions above counted from the block's west edge. Sign-off holds those
strap shapes at the ideal supply, so the block's drop counts from them and the
chip's own drop to the straps comes on top. Each partition M6 supply wire meets
a stack of its own net at least every 4.74 um (run top-22).

IR drop
~~~~~~~

The specification's static limit is 2.5% of the supply, shared as 1.8% for the
top and 0.7% inside a partition, with 1.4 mW for each SRAM. Sign-off analyses
each level at TT (0.70 V) with the power of the bench's workload:

- The top is fed over its 41 VDD and 41 VSS strap shapes on M9, with each
  partition at the power of its own sign-off run. Its sign-off configuration
  has no power section, so the first mode (``func``) and the typical corner
  apply. The drop is 1.360% on VDD (9.52 mV, at lane 3) and 1.326% on VSS
  (9.28 mV, at lane 4) at 441.6 mW (run top-25, with lane-30 in each
  partition). Top-22's IR check stopped without a figure, because 5,031 planned
  repeaters had their supply pins on no net in the database; the tree stage
  has connected them since top-23.
- The partition is fed over its M6 supply wires, 165 on VDD and 166 on VSS,
  along their whole length. The power section of its limits adds 1.4 mW to
  each SRAM's Liberty power. The drop is 0.360% on VDD (2.52 mV) and 0.381% on
  VSS (2.67 mV), at the SRAMs' clock buffers (run lane-30).
- The flow's own estimate on the placed partition (``flow/lane/ir.tcl``) feeds
  each M6 wire only every 10 um, the farthest that the top may space its
  stacks, with the timer's default activity and 1.4 mW for each SRAM. It read
  1.01% on VDD and 1.28% on VSS (run lane-13), above the partition's 0.7%.
  Lane-30 did not run it again. The stacks of run top-22 stand at most 4.74 um
  apart, so the estimate feeds the wires at fewer points than the layout does.

Power by corner
~~~~~~~~~~~~~~~

Sign-off computes power at TT only, on the workload (11.36 us of the bench at
941 ps and 8.0 ns). There is no power figure at SS or FF.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Top (top-22)
     - Partition (lane-30)
   * - total
     - 436.2 mW
     - 43.3 mW
   * - macros
     - 346.6 mW, the eight partitions
     - 29.1 mW, the four SRAMs
   * - clock
     - 8.84 mW
     - 4.20 mW
   * - leakage
     - 0.81 mW
     - 0.55 mW

Clocks and resets
-----------------

Clocks
~~~~~~

``core_clk`` enters at the middle of the north edge on M7, ``ring_clk`` on M5
on the north edge. The two are asynchronous and need no balance between them.
The mean clock arrival at the block's registers, counted from the pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree stage, slow
     - Tree stage, fast
     - Sign-off SS
     - Sign-off TT
     - Sign-off FF
   * - ``core_clk``
     - 941 ps
     - 507.2 ps
     - 344.9 ps
     - 460.0 ps
     - 362.8 ps
     - 310.0 ps
   * - ``ring_clk``
     - 8.0 ns
     - 383.0 ps
     - 259.9 ps
     - 352.7 ps
     - 278.0 ps
     - 237.6 ps

The tree stage's figures are on the placed tree with estimated wires, the
sign-off figures on the routed and extracted layout (both run top-22). The top's
tree drives each partition's clock pin ahead of the top's registers by the
partition's own insertion delay, 225 ps slow and 146 ps fast in run top-22
(lane-30's final reports read 225.3 and 145.7 ps), so that the partitions'
registers see the top's mean arrival.

The port budgets count from that mean arrival, so the chip balances its
registers that talk to the block against the clock pin plus the insertion
delay above: 460.0 ps at SS for ``core_clk``. The port registers of
``core_clk`` lie within 42.1 ps of the mean at SS, against the 47.05 ps that
sign-off allows, and the tree's skew is 96.3 ps (run top-22).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
   * - ``host_*``
     - ``core_clk``
     - 425 ps input delay
   * - ``opt_*``
     - ``core_clk``
     - 380 ps output delay
   * - ``ring_in_*``, ``ring_out_*``, ``status_*``
     - ``ring_clk``
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 33
     - ``core_clk``
     - 300 ps in ``func``, 1.8 ns in ``shift``
   * - ``scan_in``, ``scan_out`` 34, 35
     - ``ring_clk``
     - 4.0 ns in ``func``, 1.8 ns in ``shift``
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - 941 ps from the pin to the first synchronizer stage

Every minimum is 0. Each input is timed with a ``BUFx2_ASAP7_75t_L`` driver
and each output with 3 fF. Timing uses the aged set-up: 10% late and 5% early
derate on cells, 5% on nets, 15% late and 10% early on the SRAM's typical-only
view, and 80 ps data and 50 ps clock transition limits at both corners.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each passes through a
two-stage synchronizer in its own domain, and every flip-flop has a
synchronous reset or none, so the clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - clears lock, alignment, FIFOs, counters, the core's snapshots and the active lane map, while the ring keeps working
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - returns every ring-side register to its reset value, while the core keeps running with its active lane map

The two may be applied alone or together, in either order. In mode ``func``
tie ``scan_en`` and ``scan_mode`` low.

Register ring
~~~~~~~~~~~~~

Software reaches the block through the register ring on ``ring_clk``: frames
of six bytes on ``ring_in_data`` with ``ring_in_valid`` high, which leave on
``ring_out_data`` ten cycles later, one for each of the ten nodes. The
ring-side registers are the only copy that software reads, and the core takes
a snapshot of the configuration by request and acknowledge. We bring the block
up as follows:

1. Release both resets. Wait for ``STATUS[3]`` (the core holds the current
   snapshot).
2. Write ``AM_PERIOD`` (at least 1,500 symbols), then each lane's
   ``SLICE_LANES`` and ``SLOT_OFFSET``.
3. Write the 32 ``SHADOW`` entries and commit with ``CONTROL[0]``. While no
   slice is aligned the commit applies at once.
4. Poll ``STATUS[5]`` (every slice named by the active map is aligned).
   ``EVENTS`` reports overflow, drops, parity and position errors, lock loss,
   latency recovery and core resets.

A later map change is written to the shadow and committed. It applies at the
next AM word at position 0 once every slice it names is aligned, and can be
withdrawn with ``CONTROL[1]`` while it waits. No lane loses a word to the
change. A change that takes the latest aligned lane out of use keeps that
lane's lead as extra latency on the lanes in use, up to the skew range of 117
cycles beyond the 14, until the lane leaves alignment (for example on loss of
lock). The next AM then gives the delay back by a skip, and the words skipped
are lost on every lane. A map committed before the lanes align, or a first
commit made after they have aligned, avoids this. Where a lane that such a
commit leaves unused has set the timing of the AM word at which it would
switch, the switch waits for a later AM word at position 0, so that the
unused lane's lead is given back first.

Clock trunks and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trunk_report`` writes the Clock trunks and reserved tracks report from
both final layouts. Trunks, the clock nets above the last buffer level, keep to
M5 and M6 in a partition and to M6 and M7 at the top, and the nets into the
partitions' clock pins to M6:

- In the partition 98.76% of 2,367.9 um of trunk wire lies on M5 and M6
  (run lane-30), and no shape lies on the 337 reserved M6 tracks.
- At the top 97.04% of 19,485.6 um lies on the permitted layers (run top-22).
  The eight nets into the partitions' clock pins have no wire off M6 beyond
  their pin access, and the 576.6 um off the permitted layers is spread over
  the tree's nets, at most 13.2 um on any one.
- The top uses the partitions' reserved tracks with 1,431 shapes (331.7 um on
  406 nets). Every other top M6 shape over a partition lands on one of the
  partition's pins or supply wires.

Scan
----

The block has full scan: 32,017 ``SDFH`` flops in 36 chains, each from
``scan_in[i]`` to ``scan_out[i]`` (run top-22 with lane-30 in each
partition). Chains 0 to 31 are the partitions' own, lane ``h`` holding
``4h`` to ``4h+3``. The top stitches 32 and 33 on ``core_clk`` and 34 and 35 on
``ring_clk``, so that no chain crosses between the clocks and none needs a
lockup latch. ``SDFH`` has only ``QN``, so each flop inverts, and a chain's
output is inverted when its length is odd.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - ``scan_out`` against ``scan_in``
   * - ``4h``, ``4h+1``, ``4h+3`` (partition chains 0, 1, 3)
     - 699
     - ``core_clk``
     - inverted
   * - ``4h+2`` (partition chain 2)
     - 698
     - ``core_clk``
     - true
   * - 32, 33
     - 3,447
     - ``core_clk``
     - inverted
   * - 34
     - 1,382
     - ``ring_clk``
     - true
   * - 35
     - 1,381
     - ``ring_clk``
     - inverted

``make scan_chain_list`` writes the Scan chains report, chain by chain with its
ports, length, clock and inversions, from both routed netlists. The eight
two-stage synchronizers are on the chains, each in one piece, first stage then
second. Registers that are on no chain:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Reason
   * - the SRAMs ``u_skew_fifo.g_slice[0..3].u_sram.u_macro``
     - 4 a partition, 32 in all
     - macros with no scan or test pins
   * - clock gates (``ICGx1``, ``ICGx2``)
     - 9 a partition and 5 in the top, 77 in all
     - the enable latch is no scan cell, and ``scan_mode`` on the test enable holds every gate open in shift (the host and lock gates of each partition also open on reset, the lock gate on a period change too)

Shift set-up (``ifm_top.shift.sdc``):

- ``scan_en`` and ``scan_mode`` at 1, both clocks at 10 ns (100 MHz) with the
  ``func`` uncertainties.
- ``scan_in`` and ``scan_out`` budgets of 1.8 ns each way, counted from the
  mean arrival of the chain's clock. The functional ports keep their
  mission-mode budgets.
- The crossings between the clocks are bounded only where a path remains
  through the scan cells.
- The longest chain takes 3,447 shift cycles. Sign-off reads +622.0 ps of setup
  at SS and -11.4 ps of hold at FF in ``shift``, the same hold path as in
  ``func`` (run top-22).

Open items
----------

The rows of the project's pending list, with the figures of runs lane-30 and
top-22 where those runs measured them and of the named older run elsewhere.
Top-22's release run found its DRC clean in the windows that the deck drew and
its LVS clean, so the top has no DRC row.

Partition (lane-30):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``clock_trunks_ifm_lane_layers``
     - 98.76% of 2,367.9 um of trunk wire on M5 and M6, 29.2 um off on M3 and M4 pieces just beyond the check's 1 um of pin access, on the clock root's delay nets and a twin's net

Top (top-22):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``ifm_top:slack``, ``top_setup_func``
     - setup -90.4 ps at SS on ``host_valid[7]`` into lane 7 (507 of 23,383 endpoints, TNS -7.712 ns, 304 ps port to pin against the top's 255 ps share), +8.3 ps at TT, +66.5 ps at FF, and output setup -5.1 ps at SS (4 endpoints)
   * - ``top_hold_func``
     - hold -11.4 ps at FF (27 endpoints, TNS -86.8 ps, ``scan_in[32]`` into ``u_core_reset.stage[0]``) and -3.3 ps at TT, +11.6 ps at SS, the same in ``shift``, after the ECO's 9,639 hold buffers had reached +20.0 ps on its estimate
   * - ``ifm_top:electrical``
     - 2,992 pins over the 80 ps slew limit at SS (2,390 TT, 2,306 FF), worst 289.8 ps at a turn buffer's input. Of those at SS, 2,165 are repeater inputs and 429 turn buffer inputs on the planned chains' ``dont_touch`` nets, out of the ECO's reach, and 43 are partition pins
   * - ``floorplan_ifm_top_slew``
     - clock slew up to 98.7 ps at SS and 92.3 ps at FF in the flow's final report, and 169.6 ps at the tree stage's twins on the estimate
   * - ``clock_slew_ifm_top_slew``
     - 72 clock pins over 50 ps at SS, worst 98.7 ps at ``clock_twin_58/A`` (50 pins at TT, 44 at FF), run top-22
   * - ``clock_trunks_ifm_top_layers``
     - 97.04% of 19,485.6 um of trunk wire on M6 and M7, 576.6 um off
   * - ``floorplan_ifm_top_congestion``
     - global route overflow of 2,376 after the tree (20 rounds), 1,834 of it on M5, with 7 gcells listed at column 2's east edge (x = 327 um), against 540 in top-21; 953 in top-26's global route, with the placement's buffer chains out and strong drivers in
   * - ``ifm_top:record``
     - not recorded, since no run of the top passes sign-off (top-18 to top-20 failed, and so does top-22's partial run)

Both levels flat, every net extracted (top-22 with lane-30):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``flat_timing_setup_func``
     - FAIL at SS, -117.0 ps (TNS -12.6 ns), and at TT, -19.0 ps, both on ``host_valid[7]`` into the enable of lane 7's lock gate, and +37.2 ps at FF
   * - ``flat_timing_hold_func``, ``flat_timing_hold_shift``
     - FAIL at FF in both modes, -7.9 ps (TNS -77.2 ps, ``u_lane_map.active_map`` into the configuration snapshot's scan inputs), with +1.3 ps at TT and +13.5 ps at SS

Flat setup at SS is worse than the top's sign-off on the partition views
(-90.4 ps), which ends the same input at lane 7's pin. Shift setup passes flat
at every corner (+622.0 ps at SS).
