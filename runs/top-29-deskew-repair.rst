top-29: the top with the repaired deskew, synthesis to the global route
=======================================================================

Top-29 is the first layout of the top with the deskew repair of 6ab8fdd, where
only needed slices pace and stall the read side, a stall needs a fresh mark,
the top discards stale marks and the broadcast names the coming AM while no
slice is aligned. The partition's RTL did not change. Its layout was rebuilt
from the committed flow on this machine and reads lane-30's figures to the
tenth of a picosecond (flow final report: setup +3.7 ps SS, +68.5 ps FF; hold
+11.2 ps SS, +3.3 ps FF). The top ran from synthesis at 12 threads, where top-28
ran synthesis to the global route at 4.

The top's synthesis reads 38,817 cells and 9,953 flip-flops (the repair adds
a stall eligibility bit, a late bit and a two-bit miss count to each of the 32
slices, and three 7-bit idle counts to each of the eight host lanes).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage, func SS
     - top-28
     - top-29
   * - placement
     - -6.3 ps
     - -6.2 ps (TNS -6.2 ps)
   * - after the tree
     - -9.6 ps; hold +12.5 ps SS, -2.6 ps FF
     - -30.0 ps (TNS -30.0 ps); hold +4.9 ps
   * - global route
     - -24.6 ps (TNS -30.1 ps); hold -11.1 ps
     - -114.7 ps (TNS -3.38 ns); hold -44.3 ps at FF (TNS -17.5 ns)
   * - overflow after the tree's global route
     - 836
     - 548 (M5 356, M7 92, M4 62, M6 38)

The worst global-route paths are again ``host_valid[3]`` and ``host_valid[7]``
into lanes 3 and 7. The path report of ``host_valid[3]`` shows where the time
goes: the input delay of 425 ps counts from the mean clock arrival at the
top's registers, 587.8 ps at SS behind four levels of the register tree,
while the capturing partition pin sees its clock at 239 ps after the edge. The
port wire itself (pin buffer, five ``BUFx12f`` repeaters and a turn buffer,
252 ps) is as in top-28. The worst hold path runs from the configuration
snapshot into ``u_deskew.period[12]`` at FF. The cause of the deeper register
tree against top-28, the new flip-flops or the thread count, was not
separated.

What ran and what did not
-------------------------

- Detailed routing was still running when the work of this record had to land
  (second optimisation round, 16,930 violations after the first), so top-29
  has no routed figure, no ECO and no sign-off run. The pending list keeps
  top-28's routed figures.
- The ECO recipe of eb57764 (every pass on the extracted wires, hold margin 8
  ps) has not run on a routed top.
