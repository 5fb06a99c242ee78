lane-03: scan, clock tree and routing of the partition to GDS
=============================================================

This run took ``ifm_lane`` from synthesis to GDS and through a full ``signoff
run`` with the flow's new stages: scan in placement, ``lane_cts``,
``lane_groute``, ``lane_route``, ``lane_final`` and views from the final
database. It ran at four threads with the partition SDCs of the working tree,
which give ``host_data`` 780 ps, ``host_valid`` 625 ps and ``opt_*`` 760 ps.

Scan
----

Synthesis maps every flop to ``DFFHQNx1``. Before global placement an odb
script puts an ``SDFHx1`` in the place of each, under its own name, with D,
CLK and QN kept. After global placement the 2,795 flops are split west to
east into four strips of 698 or 699, and each chain runs north from the
spine edge in bands of ten rows, from a buffer at ``scan_in[i]`` to a buffer
at ``scan_out[i]``. The floorplan check now traces each chain from its
output back to its input, and all four pass.

Clock tree
----------

Two effects set the tree's design:

- The port budgets count from the mean late arrival at the registers, and a
  register captures on its early arrival, with no common path between the
  two. The late and early derates therefore cost 15% of the insertion delay
  on every port path, in setup and in hold. An LVT tree with about 280 ps of
  insertion put the ``host_valid`` paths 50 ps short; SLVT buffers brought the
  insertion to about 215 ps at SS.
- Built from behind the clock port's buffer, the tree's latency balancing
  strung 26 delay buffers on the root and clocked some flops 970 ps late.
  The flow now removes the port buffer, builds the tree from the port, and
  puts a BUFx12 back at the pin.

The SRAM clock pins leave the net before the tree is built. Each SRAM then
gets a BUFx24 beside its two 25 fF clock pins, fed from the root net, which
clocks them 104 to 107 ps ahead of the mean flop at SS and 63 to 65 ps at FF
(design review, row 9). Hold repair reads the slow and fast corners together
with ``scan_en`` free, so that the chains get their hold buffers; the reports
read one mode and corner a session.

A useful-skew trial (229 buffers on 79 leaf nets and gates, before the final
repair) made the endpoint TNS worse and broke hold on the host registers, and
was dropped.

Floorplan and routing
---------------------

The first global route overflowed by 1,474, 1,326 of it on M6. The global
router widens each routing blockage by M6's spacing, so the blockages on the
top's tracks covered the free tracks beside them, and it counted 4,620 M6
resources. The blockages now step aside for global routing and come back for
the detailed router; M6 then counts 37,422. The remaining overflow (115 to
52) lay on the spine edge under the SRAMs, where the crossbar outputs reach
pins that spread wider than the pin channel, below macros that obstruct M1 to
M4: after the global route's repair they missed by up to 384 ps on detours.
The SRAM block now stands 12 rows above the core edge instead of 4, and
global route ends with no overflow.

The detailed router then found no way into the clock pin (DRT-0255): its
track lies 16 nm from the edge, where no VIA56 fits inside the die. The pin
has a second shape on free track 1, joined to the first by a bar; the first
shape stays on the edge for the top. Detailed routing converged in four
passes:

::

    [INFO DRT-0199]   Number of violations = 6539.
    [INFO DRT-0199]   Number of violations = 1014.
    [INFO DRT-0199]   Number of violations = 701.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

Timing is from the flow's own sessions, one mode and corner each, with
placement parasitics after the tree, global-route parasitics after global
route and extracted ones after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - clock tree
     - global route
     - routed
   * - cells
     - 20,070
     - 21,691
     - 21,958
     - 21,958
   * - cell area (um2), utilization
     - 2,692, 60%
     - 2,860, 63%
     - 2,893, 63%
     - 2,849 (sign-off), 63.5%
   * - setup WNS / TNS, func SS (ps)
     - +9.1 / 0 (ideal clock)
     - -26.3 / -225.8
     - -34.7 / -1,050.0
     - -32.8 / -818.0
   * - hold WNS / TNS, func SS (ps)
     - not run
     - -17.2 / -751.3
     - -26.9 / -1,535.5
     - -26.2 / -1,448.7
   * - hold WNS / TNS, func FF (ps)
     - not run
     - -15.6 / -2,106.1
     - -22.0 / -2,462.8
     - -21.4 / -2,324.5
   * - setup WNS, func FF (ps)
     - not run
     - +60.3
     - +56.2
     - +59.4
   * - hold WNS, shift SS / FF (ps)
     - not run
     - +20.2 / +5.6
     - +17.9 / -3.5
     - +20.2 / +0.1
   * - clock insertion SS / FF (ps)
     -
     - 217.5 / 139.7
     - 226.1 / 145.9
     - 221.3 / 143.2
   * - skew SS / FF (ps)
     -
     - 45.4 / 35.3
     - 59.9 / 49.9
     - 59.5 / 48.8
   * - SRAM clock ahead SS / FF (ps)
     -
     - 103.3 / 62.9
     - 107.1 / 64.8
     - 105.7 / 64.5
   * - slew violations, SS
     - 0
     - 0
     - 32
     - 38
   * - SLVT share
     - 1.9%
     - 6.1%
     - 7.6%
     - 7.6%

Global route overflow was 0, detailed route ended with 0 violations, and
``check_antennas`` found none (the kit states no antenna rule). No partition
wire or via lies on a reserved M6 track. The clock trunks hold 1,179.5 um on
M5 and 753.7 um on M6, with 278.1 um on M4, 42.9 on M3 and 20.6 on M2: the
detailed router takes the clock layers from the signal range, and left some
trunk wire on M4 beside its pins.

Run times at four threads: synthesis 21 s, floorplan 7 s, power grid 10 s,
placement 85 s (718 MB), clock tree 173 s (1.0 GB), global route 132 s
(1.2 GB), detailed route 766 s (3.8 GB), final 20 s, GDS 3 s, each Liberty
view about 25 s, sign-off 1,076 s (4.6 GB).

Sign-off
--------

The first ``signoff run`` gave SIGNOFF FAIL with 23 checks passing. With the
items below on the pending list and the partition's mutants caught by the
later bench, the third run's database gave SIGNOFF OPEN with 24 passing (584 s,
4.5 GB), among them drc (no
marker beyond the 36,833 stock ones), lvs, routing, grid, ir (0.44%), power
(42.6 mW), equiv, rtl, gatesim and clocks (latency 202 ps, skew 56.6 ps, port
skew 40.4 ps against 47, clock slew 21.7 ps at TT). What failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack setup/func/SS
     - -32.8 ps, 76 endpoints, -818 ps in all
     - ``host_valid``, used unregistered as the word enable of the lock and
       deskew state, and the host clock gate's enable
   * - slack hold, both modes, SS / TT / FF
     - -26.2 / -23.1 / -21.4 ps, 166 to 205 endpoints
     - ``host_data`` into the host input register: with 780 ps, a minimum of
       0 and 15% of the insertion lost on each side, the window between setup
       and hold is closed, and hold repair stops on setup
   * - electrical slew, func and shift, SS / TT
     - 38 / 4 pins over 80 ps, worst 125.6 ps
     - SRAM write registers in the pin channels and their scan wires, after
       the fresh global route that replaced the incremental one
   * - parasitics, SS / TT / FF
     - ``core_clk`` without parasitics
     - the routed wire starts off the pin, on the clock pin's inner shape's
       side, and the extractor skips it (RCX-0114)
   * - record
     - no row for ``ifm_lane`` in ``runs/signoff.csv``
     - not recorded: the run was made from a build outside ``build/``

A second run made the clock pin's inner shape 1 um long, so that the via
would land on it, and raised the slew margin of the global route's repair to
25%. The via again landed 40 nm beyond the shape (RCX-0114), the worst slew
rose to 219.6 ps (22 pins at SS, 6 at FF) and shift hold at FF fell to
-6.7 ps, so both changes were taken back. A third run from the floorplan
gave this record's figures again, to the picosecond and to the router's
violation count in each pass.

Not run or not judged: the routed partition in the top, flat timing of the
top with these views, a scan shift simulation on ``4_place.v``, and an
engineering change after routing for the slew and hold misses.
