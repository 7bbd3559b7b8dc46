.. ===========================================================================
.. placement_first_top.rst : first placements of the top
.. ===========================================================================

=======================================
Run record: first placements of the top
=======================================

1 Scan enable against the core period
=====================================

The first placement of the top (run 2) ended at -101.9 ps. Every failing
endpoint was the scan enable pin of a pass-through register in the east strip.

::

    pt_out_data[263]_reg/SE (SDFHx1_ASAP7_75t_L)  916.01 1017.93 -101.92 (VIOLATED)
    pt_out_data[384]_reg/SE (SDFHx1_ASAP7_75t_L)  916.01 1017.92 -101.91 (VIOLATED)

The flow leaves ``scan_en`` free, so that its net is buffered and shift paths
get hold repair, and the mission-mode SDC then timed it against the 1 ns core
period from a south-edge port to the east strip. In mission mode ``scan_en``
is held at 0, and it switches only in the shift mode, whose period is 10 ns.
The flow now gives paths from ``scan_en`` ten core cycles for setup in its own
session. The sign-off modes keep the case analysis and are not changed.

2 Result
========

Run 3 placed the top at +0.9 ps, with the grid connected. The conservative-
update loop, from a slice's ``cm_cand`` through ``salu_min4`` to the group's
``cm_min`` pins, had about 100 ps of slack against the slice's views.

The top carried about 26,000 buffers, most of them repeaters on the request
broadcast, the results and the pass-through bus, which the B0 plan wants sized
for 75 ps from the start.

==============  ==========  ==========
Figure          Run 2       Run 3
==============  ==========  ==========
WNS (ps)        -101.9      +0.9
TNS (ps)        -14159.5    0
Placed cells    44,220      53,790
SLVT share      0.2%        6.2%
==============  ==========  ==========

The reports of runs 1 to 3 were read from the working build folder and were
not kept.
