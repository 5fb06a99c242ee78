Regulus-IFM timing constraints
==============================

This note explains the timing constraints of ``ifm_top`` and its partition
``ifm_lane``: clocks, modes, port budgets and exceptions. The clock figures,
derates and floorplan come from the Regulus-IFM specification (sections Clocks,
Resets and modes, Floorplan, Register ring); port names from the Regulus-IFM
interface note. Times are in ps and loads in fF, the ASAP7 cell libraries'
units.

Files
-----

Each level has one SDC a mode: ``ifm_top.func.sdc``, ``ifm_top.shift.sdc``,
``ifm_lane.func.sdc`` and ``ifm_lane.shift.sdc``. Each is complete in itself
and sources ``longlife.tcl`` from its own folder once its clocks exist. An SDC
reads in this order: clocks, case analysis, propagated clocks, drivers and
loads, the long-life set-up, port budgets, exceptions. The order matters: the
mean clock arrival that the budgets count from is measured once drivers,
loads, case analysis and derates are in place.

Tcl switches, all unset by default:

.. list-table::
   :header-rows: 1

   * - Variable
     - Effect
   * - ``::clock_tree_built``
     - 1 after clock tree synthesis: clocks are propagated and budgets take a reference register
   * - ``::no_driving_cell``
     - no ``set_driving_cell``; for writing the partition's timing views
   * - ``::no_case_analysis``
     - partition only: no case analysis on ``scan_en`` and ``scan_mode``, so that one view holds the arcs of both modes
   * - ``::constraints_directory``
     - where ``longlife.tcl`` lies, for a flow that copies the SDC elsewhere

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - func
     - shift
     - Uncertainty setup / hold
   * - ``core_clk``
     - both
     - 941
     - 10000
     - 28 / 8
   * - ``ring_clk``
     - top
     - 8000
     - 10000
     - 250 / 8

The two clocks are asynchronous. They are not put in clock groups, since a
group would remove the bound on the crossings; see Exceptions. The top also
has a virtual clock, ``reset_pins`` (941), that only launches the two
asynchronous reset pins.

Modes
-----

``func`` holds ``scan_en`` and ``scan_mode`` at 0, ``shift`` at 1, by case
analysis on the ports. In ``shift`` the test enable holds every clock gate
open, so every register shifts. Functional ports keep their mission-mode
budgets in ``shift``.

Long-life set-up
----------------

``longlife.tcl`` only tightens the installed kit:

- cell delays late 1.10 and early 0.95 (5% on-chip variation plus 5% aging),
  nets 1.05 and 0.95. Aging slows cells in every check, so the late derate
  also stands on the late side of hold checks;
- ``fakeregfile_128x64``, which has a typical view only, late 1.15 and early
  0.90 (10% for the view plus 5% aging), set on its library cell;
- maximum transition 80 on data and 50 on clock paths, at every corner.

It stops with an error if the session's time unit is not 1 ps, which happens
when the SRAM's Liberty (in ns) is read before the cell libraries.

Drivers and loads
-----------------

Every input, clocks too, is driven by ``BUFx2_ASAP7_75t_L``, and every output
carries 3 fF. The driver's library (ASAP7 LVT ``INVBUF``) must be loaded at
every corner. The partition's timing views are written with
``::no_driving_cell`` and ``::no_case_analysis`` set, one session a corner.

Port budgets
------------

All budgets count from the mean arrival of their clock at the registers of the
level, as the sign-off kit's mean-arrival procedure gives it: the clock alone
before the tree, and the register nearest the mean as reference pin after it.
Every minimum is 0.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max
     - Output max
     - Origin
   * - ``host_*``
     - ``core_clk``
     - 425
     -
     - the specification's
   * - ``opt_*``
     - ``core_clk``
     -
     - 380
     - the specification's
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4000
     - 4000
     - the specification's
   * - ``status_*``
     - ``ring_clk``
     -
     - 4000
     - as the ring ports; registered on ``ring_clk``
   * - ``scan_in``, ``scan_out`` 0 to 33
     - ``core_clk``
     - 300 func, 1800 shift
     - 300 func, 1800 shift
     - chains 0 to 31 pass to the partitions, 32 and 33 are the top's
   * - ``scan_in``, ``scan_out`` 34, 35
     - ``ring_clk``
     - 4000 func, 1800 shift
     - 4000 func, 1800 shift
     - the top's ring chains
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - bound of 941
     -
     - see Exceptions

In ``func`` the scan inputs reach only blocked scan paths, and the last cell of
each chain is a functional register, so the scan outputs keep a mission-mode
budget.

Partition
~~~~~~~~~

All partition ports are on ``core_clk``. The partition's budgets follow from
the top's budgets and floorplan (specification, section Floorplan): host pins
lie on the west die edge and optical pins on the east, the partitions stand in
four columns, and the spine between the two rows holds the crossbar, deskew
control, the ring and the top registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
     - Derivation
   * - ``host_data``
     - in
     - 780
     - the top's 425 plus up to 355 of top wiring from the west edge to the far column; inside, only the port buffer and the host input register (pipeline cycle 1) remain
   * - ``host_valid``
     - in
     - 680
     - the top's 425 plus up to 255 of top wiring on one fast wire a lane; inside, the valid bit drives the enables of the host and lock clock gates, which are clocked about 100 ps before the registers, and a few registers of deskew and lock loss
   * - ``opt_*``
     - out
     - 760
     - the optical output register (cycle 12) drives its pin at once; the top's 380 plus up to 380 of top wiring from the far column to the east edge
   * - ``xbar_out_*``
     - out
     - 760
     - the partition output register (pipeline cycle 7) drives its pin at once; the top's crossbar select into the register beside the destination (cycle 8) takes the rest of the cycle
   * - ``xbar_in_*``
     - in
     - 400
     - launched by the top register beside the partition, across the spine edge
   * - ``dsk_wr_valid``, ``dsk_am_mark``, ``dsk_mark_epoch``, ``dsk_candidate``
     - out
     - 600
     - into deskew control on the spine
   * - ``dsk_rd_en``, ``dsk_join``, ``dsk_drop``, ``dsk_am_pos``, ``dsk_epoch``
     - in
     - 500
     - from deskew control's registers on the spine
   * - ``cfg_*``
     - in
     - 500
     - from the core's configuration snapshot registers on the spine
   * - ``stat_*``
     - out
     - 500
     - into the core's status registers on the spine
   * - ``core_rst_n``
     - in
     - 350
     - synchronous here: the top's reset register beside the partition, its clock to output and a short wire
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500 func, 2000 shift
     - the top's 300 or 1800 plus up to 200 of top wiring to the north pins

The first budgets gave the top 200 ps for a host or optical wire and left the
partition 288 ps for a port buffer and one register. The far column's wires
are about 420 um long, and at 80 ps transition on the slow corner their
repeated delay is 200 to 240 ps on M4 and M5, so the top could not meet its
share. The partition's share now holds only what it contains.

Hold at the host pins follows the same rule. The outside clock stands at the
mean late arrival, and the host input register captures on its early-derated
clock, so the derates cost the hold check about 15% of the partition's
insertion delay (about 40 ps at SS). The register's setup window left no room
for a hold buffer of that size: in run lane-03 the worst host data bit had
3.3 ps of setup slack while its neighbours missed hold by up to 26.2 ps. The
top's host wire from the west edge runs through a pin buffer, a turn buffer
and at least one partition width of wire, so the partition's host inputs take
a minimum input delay of 40 ps, and the top holds its side to it (an output
delay of -40 ps on those partition pins in budgets mode, the views' hold
values afterwards).

The configuration inputs take the same 40 ps minimum. They come from the
core's configuration snapshot registers on the spine, and counted from 0 they
made hold repair string four BUFx2 on each bit, which cost the period-change
compare into ``restart`` 130 ps of setup (run lane-08).

In budgets mode, before the partition's views exist, the top times each
partition pin as the complement of these budgets: an output delay of 913 ps
less the partition's input budget on a partition input, and an input delay of
913 ps less its output budget on a partition output (941 ps less the 28 ps
uncertainty, which both levels apply).

The partition's timing views carry the long-life derates. OpenSTA's model
writer sets derates aside, so the abstract moves each setup and hold arc by
what the derates add to it, and each clock-to-output arc by what it needs to
give the partition's derated arrival once the top applies its late cell derate
of 1.10 to the view. With the views, the top therefore times its wiring into a
partition against the partition's own derated margin at each pin. The input
budgets above are the limit only in budgets mode, and a view's margin differs
from its budget by the views' shift (specification, section Port wires and
repeaters).

Exceptions
----------

The partition has none but its case analysis. The top has these, each with its
reason in the SDC:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - case analysis on ``scan_en``, ``scan_mode``
     - both levels, both modes
     - sets the mode
   * - ``set_max_delay 941 -ignore_clock_latency`` from ``core_rst_n`` and ``ring_rst_n``, ``set_false_path -hold`` from both
     - both
     - asynchronous at the pins, each into ``sync_reset`` in its own domain (specification, section Resets and modes); they launch on ``reset_pins`` with an input delay of 0, so that no path from them lies inside ``core_clk`` or ``ring_clk``, and the bound of one core period keeps the pin-to-first-stage delay short
   * - ``set_max_delay 941 -ignore_clock_latency`` between ``core_clk`` and ``ring_clk``, both ways, with ``set_false_path -hold``
     - ``func``; ``shift`` where a path remains
     - the configuration and status snapshots cross by request and acknowledge through two-stage synchronizers, with the data held stable in a hold register (specification, section Register ring); one core period bounds request, acknowledge and held data alike, so the data settles before the synchronized handshake that loads it

In ``shift`` the scan muxes may block every crossing, and whether they do
depends on the scan cells: a mux ahead of a plain flip-flop, held by
``scan_en``, blocks it; a scan flip-flop keeps its functional input timed. The
shift SDC therefore bounds each direction only where a path remains.

The bounds between the clocks name clocks only, so they also cover any port
path launched on one clock and captured on the other. None should exist: every
output is registered on its own clock, and every input feeds its own domain.

There is no multicycle path, no false path inside one clock, no clock group
and no disabled arc.
