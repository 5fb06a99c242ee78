lane-30: release bars at the partition
======================================

The release bars were run on lane-30's final layout, the partition that the
top instantiates eight times, with the committed configuration and pending
list of this record's commit:

::

    signoff run signoff/ifm_lane.toml -D build=build/t10 --release -j 2 --out build/t11/rel/ifm_lane

The run took 53 minutes beside the top's ECO router. It reads the same layout
as lane-30's sign-off, and its ``rebuilt`` check compares the committed views
under ``views/`` with the ones that ``make handoff`` wrote from that layout.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2496 s
    PASS  mutants      2 of 2 items passed, 3154 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ifm_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, and the release flag added the ``record`` comparison with
``runs/signoff.csv`` (16 figures, all within the record tolerance). Nothing is
open at the partition under the release bars.

The pass at SS and FF is an estimate. The SRAM has one typical view (0.7 V,
25 C), which every corner reads with 15% late and 10% early derate in place of
the slow and fast views that it lacks (the late side with 5% aging). The setup
and hold figures below come from paths that do not pass through the SRAMs, but
the slack of every path that does, at SS and FF, rests on that view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS
     - +3.7 ps
   * - Hold, FF
     - +3.3 ps
   * - Mutants caught, all and control
     - 86.7% and 80.0%
   * - Line and branch coverage
     - 100% and 100%
   * - Power on the workload, TT
     - 43.3 mW
   * - Throughput and latency (bench run ``workload``)
     - 1,700.3 Gb/s and 14 cycles

A first attempt on build folder t11, which holds the same partition but no
hand-off folder, failed only in ``rebuilt`` because that folder had no built
LEF to compare (``there is no file build/t11/handoff/ifm_lane/ifm_lane.lef``);
every other check passed there too.

The partition's own trunk check still reads 98.76% (pending row
``clock_trunks_ifm_lane_layers``); it is one of the project's scripts and not a
sign-off check, so the release bars do not see it.
