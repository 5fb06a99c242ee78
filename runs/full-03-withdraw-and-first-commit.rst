full-03: make signoff from a clean checkout with the deskew mends
=================================================================

The machine that held the build folders of runs full-01 and full-02 was
replaced, so this run starts from an empty build folder: a clean clone of
aab453d in a folder of its own, with an empty home folder. ``make -j3 lane``
started there at 23:14 UTC, ahead of the RTL change, since the partition's RTL
and flow do not depend on ``deskew_ctrl``. When it ended, the same folder was
checked out at d13dec7 (the RTL of ef0548a and its bench) and ``make -j3
signoff`` started at 01:24 UTC. The partition's stages were kept by their
stamps, and the top started from synthesis.

RTL change
----------

Three faults of the read side, each found by simulation at the block's ports,
are mended in ef0548a (design review rows 44 to 46):

- A withdraw that reached the core during a join stall took the late slice
  out of the needed set, which ended the stall. The slice did not join, and
  the next AM skipped the stall's words on every running lane (24 on each in
  the case reported, 25 in ``withdraw_stall`` on the RTL of aab453d). A late
  slice now stays late until the stall ends, and one that then joins while
  not needed is retained.
- The first commit made after every lane had aligned retained the lane that
  it left unused, because bring-up makes every slice needed, so the used
  lanes ran at 13 cycles plus that lead (35 cycles in ``first_unused``
  against the limit of 14). Only slices that a map names are now retained
  when a change takes them out of the needed set, and the aligned, unneeded
  slices at the switch out of an empty active map.
- With that alone, a first commit reaching the core 3 to 25 cycles before its
  switching AM word let the read side skip only the words left before it,
  and the next AM skipped the rest on valid lanes (22, 19, 11 and 1 words).
  Recovery is now held until that AM word's read.

The bench of d13dec7 adds ``withdraw_stall`` and ``first_unused``, and
``late_slice`` with ``+late_lane=0 +late_slice=2``, which kills the top's
former survivor 23. CI of d13dec7 passed in 44 minutes: bench 16 of 16 at
the top and 15 of 15 at the partition, coverage, and mutants (top 28 of 30,
18 of 20 in control logic with the extra bench, 83.3% and 90% by the design's
own bench alone; partition 76.7% and 80% by the design's own bench alone).
Two of the top's survivors were in the new logic (the ``waited`` bit of
slice 13 and the ``retained`` bit of slice 6). The bench of 04e1895 kills
both, and its CI passed in 42 minutes: top mutants 30 of 30 and 18 of 20 in
control logic with the extra bench (83.3% and 90% by the design's own bench
alone), partition unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - partition, synthesis to GDS and views (4 threads)
     - 7,700 s of stages; the route 1,472 s and the three ECO rounds 2,034, 1,699 and 1,875 s
     - LEF and the SS, TT and FF Liberty views equal to the committed ``views/`` byte for byte, as in full-01
   * - partition sign-off (beside the top's stages)
     - 36 minutes (to 02:01 UTC), beside CI and the top
     - SIGNOFF PASS ifm_lane, 29 passed (lock, frozen, antenna, levels and faults not applicable); setup +3.7 ps, hold +3.3 ps; ``record`` 16 of 16
   * - top synthesis
     - 62 s
     - 39,448 cells, 10,068 flops (full-02: 39,087)
   * - floorplan, power grid, placement
     - 4, 628 and 1,587 s
     - placement -6.49 ps at SS (full-02 -5.83 ps)
   * - clock tree (10 threads)
     - 1,611 s
     - the stage's report -17.07 ps at SS, hold +4.32 ps (full-02 -23.42 and +2.15 ps)
   * - global route with repair (8 threads)
     - 2,430 s
     - overflow 1,091, 927 of it on M5 (full-02 618); before repair -18.16 ps at SS and -32.98 ps hold; 700 slew buffers on 863 nets, 10 cells resized, 1,637 hold buffers; after repair -115.55 ps, TNS -6,089.6 ps, hold -35.07 ps (full-02 -134.23, -3,289.9 and -21.48 ps)
   * - top detailed route (12 threads)
     - started about 03:10 UTC
     - 76,672 violations after the 0th round (full-02 76,687), 18,108 after the 1st; in its 2nd round at landing, so no routed figure

The worst path after the global route's repair runs, as in full-02, from a
partition's crossbar output (``u_lane3``) to the crossbar register
``u_xbar.lane[1].data[8]``, -115.5 ps; the next is from ``u_lane7`` to
``u_xbar.lane[1].data[198]``, -96.5 ps. As in full-01 and full-02, setup
reads much worse after the global route's repair than before it (by 97 ps);
the cause was not looked into in this run.

What stays open
---------------

- The top's detailed route, threshold swap, wire ECO, router rounds, second
  swap, final stage, hand-off, sign-off and the own checks have not run with
  the RTL of ef0548a. The run goes on with ``make -j3 signoff`` in the same
  build folder while the machine lasts; its stamps keep every finished stage.
- Whether the top's ECOs close this global route's miss (-115.55 ps, TNS
  -6,089.6 ps, overflow 1,091) is open. Top-33's final layout, with the RTL of
  698a573, remains the last finished layout of the top.
