top-24: adjacent buffer pairs on the crossbar hop (placement trials)
====================================================================

Top-24 (build t12) repeats top-23's placement from the same synthesis,
floorplan and power grid, to test a fix for buffers that stand next to the
buffer they drive. Neither trial went past placement, and the committed flow
is unchanged by them.

Cause
-----

On top-23's global route the crossbar hop leads at SS, from lane 4's output
register into ``u_xbar.lane[7]`` (-77.5 ps on the flow's global-route
parasitics). Its top part crosses three pairs of buffers that stand 1 to 1.3
um apart, where the first of each pair drives only the second:

::

    wire18152/Y (BUFx16f)   2.5 fF   47.0 ps   at (105.89, 81.27)
    wire18151/Y (BUFx16f)  13.3 fF   35.0 ps   at (107.14, 81.54)
    wire18150/Y (BUFx16f)   2.4 fF   43.6 ps   at (143.96, 163.89)
    wire35406/Y (BUFx12f)  39.7 fF   31.8 ps   at (144.99, 164.16)
    wire18149/Y (BUFx16f)   2.4 fF   46.7 ps   at (279.77, 164.16)
    wire18148/Y (BUFx16f)  13.4 fF   34.8 ps   at (281.07, 164.43)

Counted on top-23's placed database, 721 ``wire`` buffers and 166 ``place``
buffers stand within 3 um of the one buffer that they drive. The ``wire``
buffers come from the timing-driven rounds of global placement, whose repair
inserted 15,323 buffers at an overflow of 0.633 and 6,630 at 0.194 and kept
them (the placer's default), after which they went on moving with the cells.

First trial: keep none of the rounds' buffers
---------------------------------------------

``global_placement -keep_resize_below_overflow 0`` makes the timing-driven
rounds weight nets only. Repair after placement then inserted 23,716 buffers
for 7,795 slew violations, and setup repair read -0.75 ps and -6.0 ps after
legalisation (``host_valid[3]``). After the last electrical pass the placement
read -111.1 ps (TNS -6,889 ps; top-23: -38.8 ps), on the core reset's fanout,
which repair had built as a chain of 29 buffers in series:

::

    u_core_reset.stage[1]$_DFF_P_/QN   51.7 ps
    wire79924/Y (BUFx6f)  ...  load_slew79885/Y (BUFx3)   29 stages, 906.6 ps
    u_ring.u_config_snapshot.snapshot[289]$_SDFF_PN0_/D   slack -111.1 ps

The option was not kept.

Second trial: take the driving buffer of each pair out
------------------------------------------------------

After global placement, with the rounds' buffers kept, a pass found 898 pairs
(a ``wire`` or ``place`` buffer whose only load is a buffer within 3 um) and
called ``remove_buffers`` on them. The call did not read the list it was given
(``STA-0349 instance '_60916d975c550000_p_Instance ...' not found``) and
removed every buffer of the design instead:

::

    [INFO RSZ-0026] Removed 42193 buffers.
    buffer pairs taken apart: 898

The run was stopped during the repair that followed, so this trial gives no
figure. The pass must hand ``remove_buffers`` the instances in a form that it
reads, and check the count it removed, before it is tried again.

Not run
-------

No tree, route or sign-off. The pair pass is not in the committed flow.
