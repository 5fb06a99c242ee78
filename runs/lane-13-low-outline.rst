lane-13 and lane-14: the partition on a lower outline
=====================================================

The top's spine was too narrow for its west-east wiring (run top-18), and the
plan's lever for that is a wider and lower partition at the same area. Lane-13
builds the partition from lane-10's synthesis at 99.36 by 64.8 um
(``LANE_DIE="99.36 64.8"``, 0.27 x (32 x 7 + 16) um high), with the
partition flow as at commit cc148cf, at eight threads. The floorplan gives 52.2%, as 88.56 by
73.44 um did, and places the four SRAMs in the same pin-facing pairs on the
spine edge. The top built on it is run top-19.

Sign-off
--------

``signoff run signoff/ifm_lane.toml -D build=build/s19 -j 3`` on the final
database:

::

    FAIL  electrical   7 of 13 items passed, 684 s
            fail slew/func/SS: 14 pins over; worst _13563_/B 0.1186 ns (at most 0.08), _13568_/A 0.1118 ns (at most 0.08)
    FAIL  slack        35 of 36 items passed, 684 s
            fail setup/func/SS: -0.000316 ns (at least 0), host_valid to u_lock_gate.u_icg/ENA; 1 of 5905 endpoints miss, by 0.000316 ns in all
    FAIL  clocks       7 of 10 items passed, 922 s
            fail port_skew/func/SS/core_clk: 0.053912 ns (at most 0.04705), u_skew_fifo.read_done[3]$_SDFF_PN0_/CLK at 0.2652, mean 0.2113; 87 of 1540 port registers over
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL ifm_lane (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-10 (88.56 x 73.44 um)
     - lane-13 (99.36 x 64.8 um)
   * - setup WNS at SS / TT / FF (ps)
     - +6.3 / +45.8 / +67.7
     - -0.3 / +35.5 / +49.2
   * - hold WNS at SS / TT / FF (ps)
     - +4.9 / +5.5 / +3.3
     - +4.9 / +9.8 / +3.3
   * - slew pins over 80 ps at SS
     - 0
     - 14, worst 118.6 ps
   * - port skew at SS (ps)
     - within 47.05
     - 53.9
   * - clock skew at SS, flow report (ps)
     - 29.0
     - 83.8
   * - static IR drop
     - 0.415%
     - 0.366%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - power on the workload
     -
     - 43.4 mW

The bench, gate-level simulations, mutants, equivalence, crossings, DRC, LVS
and IR pass. ``record`` fails because lane-10 is the recorded run, whose area
and wire length lane-13 exceeds.

The clock skew comes from the registers under the SRAM block. The tree builder
put their level-2 buffer in the SRAMs' pin channel (x = 35.0 um, y = 26.7 um),
and its leaf buffer below the first SRAM reads 101.7 ps of slew at its input
and 83.9 ps of delay routed: the output registers of the FIFO read
(``u_skew_fifo.out_*``) and the deskew requests arrive at up to 288 ps against
a mean of 211 ps. The worst data slew pins are on wires that run under the
SRAMs too. The worst setup path is the ``host_valid`` enable of the lock gate,
0.3 ps short.

Lane-14: sizing and twinning in passes
---------------------------------------

Lane-14 reran the tree stage of lane-12 (sizing and twinning in passes) on
lane-13's placement, at six threads. Its own clock slew fell to 40.1 ps, but
the skew stayed at 75.9 ps (the same registers under the SRAMs), and the flow
read setup -8.1 ps at SS, hold -3.8 ps at FF and 31 slew violations. It was
not signed off and not adopted.

Both runs leave the floorplan and pins of lane-13, so their abstracts are the
same file. The partition's next step is its clock tree under the SRAM block
and the ECO's leftovers; the misses stand in the pending list.

Own checks on lane-13's final database: SLVT 4.2% (952 of 22,537 cells); the
aging derates 1.10 on every cell arc and 1.15 on the SRAMs in both modes and
at every corner; reserved M6 tracks clear (0 shapes); scan shift 4 chains of
699, 699, 698 and 699 flops with 0 wrong bits; clock trunks 89.06% of
2,412.7 um on M5 and M6 (a miss); clock slew 21 pins over 50 ps, worst
106.8 ps at SS at ``clock_twin_9/A``, a twin on the register tree's root net
(a miss). Both misses are in the pending list.
