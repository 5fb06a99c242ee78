top-cts-01: top scan chains and clock tree
==========================================

top-cts-01 gave the top its four scan chains and its two clock trees, with
the partitions timed by their port budgets. It ran on the working tree's top
flow of 00:56 and the RTL of that time, on the 88.56 by 73.44 um partition, in
its own build folder. The stages after placement ran on the saved databases
with the make recipe's command, because the RTL changed under the run and make
would have synthesised it again.

Scan
----

Synthesis maps every flop to DFFHQN. ``flow/top/scan_swap.tcl`` replaces each
one by the SDFH of the same drive and flavour before global placement, under
its own name, and keeps a destination register in the band beside its
partition. ``flow/top/scan_stitch.tcl`` stitches after global placement: two
chains on each clock, each domain split at its median x into a west and an
east strip, each strip walked from the north edge in bands of ten rows. The
eight synchronizers (``sync_reset`` twice, ``sync_bit`` six times) go into
their chains whole, first stage then second, and none ends a chain.

::

    scan chain 32 on core_clk: 3251 flops, first u_core_reset.stage\[0\]$_DFF_P_, last u_xbar.lane\[5\].data\[148\]$_DFF_P_
    scan chain 33 on core_clk: 3251 flops, first u_xbar.lane\[0\].am\[2\]$_DFF_P_, last u_xbar.lane\[4\].valid$_DFF_P_
    scan chain 34 on ring_clk: 1382 flops, first u_ring_reset.stage\[0\]$_DFF_P_, last u_ring.u_status_snapshot.snapshot\[519\]$_DFF_P_
    scan chain 35 on ring_clk: 1381 flops, first u_ring.u_status_snapshot.snapshot\[194\]$_DFF_P_, last u_ring.u_status_snapshot.snapshot\[246\]$_DFF_P_
    synchronizers kept whole in the chains: 8

Scan took the logic and registers from 6,266 to 7,168 um2. Placement slack
moved from -34.9 to -86.3 ps, but not by scan: the worst path is now the
partition's new host_valid budget of 625 ps, and the crossbar density had
changed from 0.5 to 0.4 between the two runs. All 113 slew violations after
placement are on partition pins, which have no Liberty yet; none is on a scan
net.

Clock tree
----------

The tree builder puts hardened blocks on a macro tree of its own. The
partitions' clock pins therefore leave ``core_clk`` before
``clock_tree_synthesis``, which builds both register trees of SLVT buffers,
and get a branch of their own afterwards (``flow/top/cts.tcl``): a balanced
tree from a trunk buffer at the spine's north edge to the spine centre, the
middle of each half and each column, fixed on its sites. The partition pins
must lead the top's mean register arrival by the partition's insertion delay
(215 ps late at SS and 138 at FF from the partition's clock tree run, 221 and
143 after its routing), so that the partition's flops and the top's line up.
The branch reaches the pins in 214 ps and the register tree its flops in 367
ps, so the register tree gets two delay buffers at its root:

::

    partition branch: pins at 219.0 ps, registers at 366.8 ps, gap -67.3 ps
    partition branch: pins at 213.8 ps, registers at 415.7 ps, gap -13.1 ps
    partition branch: pins at 213.8 ps, registers at 439.0 ps, gap 10.2 ps

Seven runs led there. Their causes and fixes:

- The pad buffers stood at the port and drove the 130 um trunk (92 ps of
  slew), and with a branch root of its own the branch took 246 ps, which cost
  four pads and 454 ps of insertion. The pads now stand beside their loads, and
  the trunk feeds the branch's centre buffer directly.
- Setup repair removes repeaters without looking at slew: 205 top nets ended
  at 185 ps. Electrical repair runs again after it, and setup once more
  without removing buffers.
- The trunk from a north pin to the spine read 116 ps of slew in one span. A
  BUFx24 at the spine's north edge splits it. ``insert_buffer`` on a whole net
  leaves the net object on the load side: the first try hung the branch and
  ten pads off the gated branch's root and stopped repair at -227 ps.
- Detailed placement pushed the branch's centre buffer 12.5 um west out of the
  crowded crossbar block, which gave the east arm 75 ps of slew and the pins a
  spread of 9.7 ps. The branch buffers are now fixed on legal sites.
- Shift paths get hold repair with the case analysis on ``scan_en`` and
  ``scan_mode`` lifted, as in placement.

Until the partition has views from after its tree, its budgets count from the
top's mean arrival after the tree, like the top's port budgets
(``flow/top/partition_clock.tcl``); left on the ideal edge, each partition pin
would lose or gain the top's whole insertion delay.

.. list-table:: Clock tree, budgets timing, estimated parasitics
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS, func (ps)
     - -42.4 / -89.4
     - +30.1 / 0
   * - hold WNS, func (ps)
     - +17.9
     - +6.1
   * - setup / hold WNS, shift (ps)
     - +780.1 / +29.2
     - +857.8 / +8.2
   * - core_clk insertion / skew (ps)
     - 440.4 / 57.9
     - 288.2 / 38.8
   * - ring_clk insertion / skew (ps)
     - 328.6 / 42.1
     - 218.2 / 37.3
   * - partition pin arrival / spread (ps)
     - 214.7 / 1.0
     - 153.4 / 0.9
   * - partition registers against top registers (ps)
     - -10.8
     - +3.3
   * - clock slew, worst pin (ps)
     - 68.8
     - 65.7

A partition's registers are taken to follow its pin by its insertion delay;
a negative figure means they lead the top's registers. The setup misses are
host_valid into u_lane3 and u_lane7 (-42.4 and -3.7),
which the placement already missed against the 625 ps budget; one partition
status output into ``u_ring.u_status_snapshot.event_flag[4]`` (-32.9), of which
about 65 ps is the late and early derate on 440 ps of insertion, since a
budget's reference pin shares no clock path with the capture; and three
crossbar bits from the configuration snapshot (-4.4 at worst).

The worst clock slews are on the tree builder's own nets into its leaf
buffers, estimated with the clock wire of ``flow/common/rc.tcl`` on M5. Those
nets route on M6 and M7, with about 0.6 of M5's resistance and capacitance,
and are judged at global route below. In shift, OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1, so the 4,556 registers
behind the five gates have no clock arrival; their shift paths are timed in
mission mode with the test ports free during repair.

.. list-table:: Cells
   :header-rows: 1

   * - Cells
     - placement, no scan
     - placement, scan
     - clock tree
   * - logic and registers
     - 41,958 / 6,266 um2
     - 44,771 / 7,168 um2
     - 44,779 / 7,172 um2
   * - repair buffers
     - 26,538 / 4,674 um2
     - 26,822 / 4,702 um2
     - 26,869 / 4,711 um2
   * - clock buffers
     -
     -
     - 1,396 / 258 um2
   * - hold buffers
     -
     -
     - 4,445 / 324 um2
   * - design area, utilization
     - 63,261 um2, 59%
     - 64,190 um2, 60%
     - 64,785 um2, 60%

.. list-table:: Run time and peak memory, 4 threads, shared machine
   :header-rows: 1

   * - Stage
     - Time
     - Memory
   * - placement with scan
     - 1,482 s
     - 1.3 GB
   * - clock tree
     - 774 s
     - 2.1 GB
   * - timing report, each mode and corner
     - 40 to 50 s
     - 1.1 GB

In the first clock tree run, 1,948 of the 4,133 hold buffers ended on a scan
input: a chain follows
placement, not the tree, so neighbours in a chain often share little of the
clock path. A stitch that follows the leaf clusters after the tree would save
most of them.

Views check
-----------

We timed the tree against two sets of partition views, without repairing
against either. The first we wrote from the partition's clock tree database
with parasitics estimated from placement, one session a corner; the second is
the routed partition's of run lane-03, whose insertion is 221.3 ps at SS and
143.2 at FF.

.. list-table:: Clock tree timed by the partition's views, func
   :header-rows: 1

   * - Figure
     - views from the partition's tree
     - views from the routed partition
   * - setup WNS / TNS, SS (ps)
     - -73.5 / -223
     - -80.7 / -272
   * - hold WNS, SS / FF (ps)
     - +17.9 / +1.2
     - +17.9 / -2.5
   * - hold WNS, shift FF (ps)
     - +3.2
     - -0.5
   * - partition registers against top registers, SS / FF (ps)
     - -8.5 / +5.0
     - -2.7 / +9.9
   * - slew violations, SS
     - 2,830
     - 2,905

Every setup miss is a host pin of a partition, host_valid into u_lane3 the
worst: the view's own setup arc of 61 ps, and about 30 ps of early derate on
the partition branch, on the path that the budgets already missed. The hold
misses at FF are four host_data bits into u_lane0, the column nearest the
west edge, whose input registers the partition's own record already finds
short of hold. The slew violations appear where the partition's input
capacitance and output drive become known. The next run takes the routed
partition's insertion (221 and 143 ps) and repairs against its views.

The view's clock tree path (91 ps early, 208 late at SS) is no measure of the
partition's insertion delay: its minimum is the SRAMs' early branch, and it
carries no derate. The flow therefore takes the insertion from the
partition's timing reports.

Global route
------------

``flow/top/route.tcl`` routed the tree's database globally with the clock
trunks on M6 and M7 (their guides lie there but for the via stacks to the
buffers' pins; the leaf nets stay on M1 to M3) and the placement's layer
adjustments. It took 5 min 34 s and did not clear the congestion:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1001575        534356           53.35%             7 /  0 / 17627
    M4             1695596        877346           51.74%             7 /  1 / 11733
    M6             1343881        491957           36.61%             6 /  1 / 9167
    Total          8818281       3172502           35.98%            23 / 17 / 45679

.. list-table:: Global route, budgets timing, route parasitics, no repair
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS, func (ps)
     - -121.3 / -23,057
     - -46.1 / -46
   * - hold WNS / TNS, func (ps)
     - +15.9 / 0
     - -11.2 / -364
   * - core_clk insertion / skew (ps)
     - 413.6 / 62.3
     - 272.7 / 47.4
   * - partition registers against top registers (ps)
     - +0.5
     - +4.7
   * - clock slew, worst pin (ps)
     - 60.2
     - 51.8
   * - slew violations, top cells
     - 4,845
     - 3,181

Repair on the route's parasitics had not finished its first electrical pass
after 18 minutes and was stopped; the stage now routes and reports only. With
an overflow of 45,679 we did not start detailed routing. At SS, 49 clock pins
stay over 50 ps on route parasitics: the inputs of the tree builder's leaf
buffers on ``ring_clk`` and the snapshot clock (up to 60.2 ps), and the two
half buffers of the partition branch (58 ps), whose 100 um arms from the
centre need a buffer each.

Not run
-------

Repair after global route, detailed routing, extraction, the sign-off groups
after layout, IR drop, a shift simulation of the chains, and the tree against
views from the routed partition.
