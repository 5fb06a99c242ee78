top-05 to top-09: the 108 um spine, port wires along it, honest budgets
=======================================================================

These runs took the top onto the lower partition (88.56 by 73.44 um, now the
Makefile's default), which gives a 403.92 by 269.28 um die with a 108 um
spine. All ran in ``build/alt`` at eight threads, with the partitions timed by
budgets, not views.

top-05: the taller spine alone
------------------------------

With the pin plan and crossbar region of top-04, global route overflow fell
from 204,165 to 41,426 and the worst west-east cut from 67% to 42.4%. Most of
what was left lay over the partitions. Tracing the nets in the congestion
report showed why: the far lanes' host and optical wires ran straight across
the partitions at the height of their die pins, because each lane's pins took
an eighth of the whole edge. Over a partition the top has only the reserved
M6 tracks, and the global router sees none of them (below), so every such
wire overflowed there, and its repeaters were legalised into the channels at
random heights.

top-06: pins within the spine, turn buffers
-------------------------------------------

All host pins now sit on the west edge within the spine's height, in lane
order with lane 0 at the north, and the optical pins likewise on the east
edge. A turn buffer on each host and optical net stands in the channel beside
its partition at the spine's edge, so that a far wire runs along the spine and
turns into the channel. Inserted after global placement, the turn buffers came
too late: the placer's own repeaters already followed the diagonal, and
overflow rose to 154,664 (59,861 on M3 in the channel mouths).

top-07: buffers held before placement
-------------------------------------

Port and turn buffers are now inserted before global placement and held
there, so that the placer's repeaters follow the planned route. A second
electrical repair after timing repair and legalisation took the slew
violations from 708 to 111, all of them at partition pins, which have no
capacitance until the partition's views exist.

::

    M2   1024159   553546   54.05%   12751
    M4   1695596   849781   50.12%    9726
    M6   1343873   443214   32.98%    7591
    Total 8840857 3034504   34.32%   33948

What remains is the crossbar block at the middle of the spine (about 21,000 of
the overflow in the sampled report) and its edges.

A review of this change by cases found that the budgets in
``flow/top/partition_budgets.tcl`` were wrong: they took each partition pin as
a register at the pin (60 ps clock to output, 40 ps setup), so the top gave a
host wire 448 ps and an optical wire 473 ps where the partition's own
constraints left 200. Checked against the partition's real budgets, 1,738 of
the 3,264 port wires of top-06 were too slow, by up to 268 ps. The review also
estimated the far wires at 200 to 240 ps on M4 and M5 at 80 ps transition, so
the 200 ps share could not be met. We moved the partition's budgets to what it
contains (``host_data`` 780 ps, ``opt_*`` 760 ps, ``host_valid`` kept at
625 ps because it also enables logic ahead of the host input register), which
gives the top 355 and 380 ps, and the top now times each partition pin by the
complement of the partition's budget (constraints note, Port budgets).

top-08: honest budgets
----------------------

With the real budgets, a wider crossbar block (density 0.2, 58 um) and the top
scan flops swapped in, placement read WNS -194.6 ps and TNS -37,945 ps, and
global route overflowed by 150,599 with the spine's horizontal layers full on
both sides of the crossbar. The worst paths are the crossbar select: from the
deskew control's AM position register through the switch-word compare, the
288-bit choice between shadow and active map and the one-hot decode, 370 ps
pass before the select fans out to the 1,792 multiplexer bits. The host wires
into lane 3 and lane 7 follow at up to -87 ps, then deskew control's
occupancy logic at -82 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS at placement (ps)
     - Overflow
     - WNS after global route (ps)
   * - top-04
     - 79.632 um partition, 64.8 um spine
     - +3.1 / 0
     - 204,165
     - -231
   * - top-05
     - 88.56 by 73.44 um partition, 108 um spine
     - +7.2 / 0
     - 41,426
     - -127.8
   * - top-06
     - pins in the spine's height, turn buffers after placement
     - +5.0 / 0
     - 154,664
     - -335.0
   * - top-07
     - port and turn buffers held through placement, second electrical repair
     - -18.1 / -42
     - 33,948
     - -86.7
   * - top-08
     - partition budgets as the partition's constraints, crossbar density 0.2, top scan flops
     - -194.6 / -37,945
     - 150,599
     - -309.8
   * - top-09
     - crossbar density 0.4, critical nets kept in global route
     - -67.1 / -3,094
     - 51,699
     - -148.3

top-05 to top-07 used the old budgets, so their slack is optimistic on the
port and crossbar paths.

top-09: the crossbar block back at density 0.4
----------------------------------------------

The wide block of top-08 stretched the select's fan-out. At density 0.4 (a
29 um block), with the real budgets, the top scan flops and a tenth of the
nets routed as critical, placement reads WNS -67.1 ps and TNS -3,094 ps. Of
the 209 failing endpoints, 128 are host wires into lane 7 (worst -67.1 ps) and
53 optical wires, estimated on M4 and M5; the crossbar select keeps 8
endpoints, deskew control's occupancy logic about 15 (worst -37.6 ps).
Global route overflows by 51,699, most of it in the crossbar block:

::

    M2   1001676   537889   53.70%   20075
    M4   1695596   882390   52.04%   14941
    M6   1343873   482079   35.87%   11125
    Total 8818374 3157013   35.80%   51699

    die middle           all        16799       5355          0          0   31.9%
    column at 251.2 um   all         7633       3788        764          0   45.1%

After global route, with no repair on the routed parasitics yet, WNS reads
-148.3 ps (the optical wire from lane 0 to the east edge), then host wires
(-116.4 ps) and the crossbar select (-112.5 ps).

.. image:: images/top-09-congestion.png
   :width: 600
   :alt: global-route congestion of top-09

The cuts through the spine are at most 45%, as the plan estimated (62%), so
what overflows is local: the crossbar block, where 1,792 source wires meet
1,792 outputs in 29 by 96 um. The crossbar select is being moved into
registers in the RTL; the block's wiring needs its own plan (bit-sliced
placement of the select, or a taller block), and the long port wires need
repair on global-route parasitics and the upper layers.

Reserved M6 tracks
------------------

The global router's source (findInstancesObstructions) merges all of a hardened block's obstruction shapes on a
layer into one bounding box before it widens it by the layer's spacing, so the
holes that the partition's abstract leaves on the reserved M6 tracks vanish
and no top net is routed over a partition on M6 in global route. Detailed
routing reads the shapes as they are. Until then the port wires stay in the
spine and channels, which is what the pin plan above does.

Not run: the clock tree, hold, the fast corner, IR drop and detailed routing.
