full-01: make signoff from a clean checkout
===========================================

``make signoff`` from a clean checkout of b95d3b0 stopped with exit status 2
right after the partition's final stage, with no sign-off of either level:

::

    sha256sum: build/ifm_lane/6_final.gds: No such file or directory
    make: *** [flow/handoff.mk:53: build/handoff_work/stamps/ifm_lane] Error 1

Cause
-----

A stage's stamp hashes its input files, and make builds only the
prerequisites. Several stamps hashed build files that were not prerequisites,
so make never built them on a clean checkout, and the stamp's ``sha256sum``
failed. The build folder that the earlier runs used already held every file,
which hid this.

- The hand-off stamps hashed each level's ``6_final.gds`` and ``6_final.v``
  (the failure above), and the partition's sign-off stamp its ``6_final.gds``
  and ``1_synth.v``.
- The top's floorplan, placement, tree, route and ECO stamps hashed the
  partition's LEF and Liberty views, and its sign-off stamp the typical view,
  which no rule on the way to ``make signoff`` built.
- The layout stages ran at whatever ``THREADS`` was given (4 by default),
  while the recorded top was placed at 10 threads, globally routed at 8 and
  detailed routed at 12. The detailed router's result follows the thread count,
  so a default run would not have rebuilt the recorded layout.

Fix (322ea20, c985d26)
----------------------

- The stamp macro stops make, in a dry run too, when a stamp hashes a build
  file that is not among its prerequisites. Every stamp now lists what it
  hashes. The final sessions' netlist, DEF and SPEF, the global route's SPEF
  files and the ECO route's DRC reports are declared as outputs of the sessions
  that write them.
- The hand-off's database links are made once, ahead of the view writers that
  ``make -j`` runs side by side.
- The layout stages run at the recorded thread counts, which their stamps
  hold: ``LANE_THREADS`` 4, ``TOP_THREADS`` 10, ``TOP_GROUTE_THREADS`` 8,
  ``TOP_ROUTE_THREADS`` 12, and the ECO routers' own counts as before.
- ``make ci`` runs ``make -n signoff`` on an empty build folder and a planted
  stamp with an undeclared input. At b95d3b0 with the new macro, the dry run
  stops at the same stamp as the failure above. At c985d26 it passes, and the
  planted stamp stops it (CI of c985d26 passed in 32 minutes beside this run).

Run
---

A clean clone of 322ea20 in a folder of its own, with an empty home folder,
started ``make -j3 signoff`` at 02:09 UTC. The session that ran it ended
during the top's detailed route, so the run did not reach the top's final stage,
its sign-off or the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result against the recorded runs
   * - partition, synthesis to GDS and views (4 threads)
     - 10,700 s of stages; the three ECO rounds 2,941, 2,494 and 2,764 s
     - LEF and the SS, TT and FF Liberty views equal to the committed ``views/`` byte for byte
   * - partition sign-off (``signoff run``, beside the top's stages)
     - about 80 minutes
     - SIGNOFF PASS ifm_lane, 29 passed; ``record`` 16 of 16 figures within tolerance of ``runs/signoff.csv``; ``lock`` not applicable, since the checkout stood outside the workspace that holds the lock (its two limit files are equal to the lock's, compared by ``cmp`` in this checkout)
   * - top, synthesis, floorplan, power grid, placement
     - 51, 7, 384 and 1,174 s
     - placement -6.02 ps at SS
   * - top, clock tree (10 threads)
     - 1,984 s
     - the stage's report -8.86 ps at SS, hold +2.70 ps; top-30's record lists -11.8 ps and +2.7 ps after the tree
   * - top, global route with repair (8 threads)
     - 2,553 s
     - overflow 866; before repair -6.77 ps at SS and -33.32 ps hold; 531 slew buffers, 10 cells resized, 3,304 hold buffers; after repair -83.85 ps and -33.16 ps, as top-30 (-6.8, -33.3, 866, -83.9, -33.2)
   * - top, detailed route (12 threads)
     - not finished (started 06:25 UTC, 0th round done by 07:50)
     - 76,823 violations after the 0th round; the route was in its 1st round when the session ended, so no routed figure

What stays open
---------------

- The top's threshold swap, wire ECO, router rounds, second swap, final
  stage, hand-off views and sign-off, and the own checks, did not run from the
  clean checkout. The top's figures in the README still come from top-33,
  whose stages ran by make in the build folder.
- Which report gave top-30's -11.8 ps after the tree was not found; the tree
  stage's own report in this run reads -8.86 ps, and every later figure
  compared above equals top-30's.
