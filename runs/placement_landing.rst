.. ===========================================================================
.. placement_landing.rst : placement of both levels at the landing commit
.. ===========================================================================

=========================================
Run record: placement of both levels
=========================================

1 Run
=====

Both levels were built from a clean clone of commit dc30f21 with
``make salu_row-place views salu-place`` (eight threads). The slice took about
7 minutes to its views, and the top 14 minutes from synthesis to detailed
placement. Timing is setup at SS with ideal clocks, placement parasitics,
30 ps of uncertainty and 5% derates.

2 Figures
=========

The figures of both levels are listed in the following table.

========================  ============  ============
Figure                    salu_row      salu
========================  ============  ============
Core (um)                 88.1 x 113.4  403.9 x 262.4
Utilization               57.5%         82.1%
Placed cells              24,358        51,861
of them well taps         1,552         9,768
of them scan-input ties   2,611         2,905
Flops, all scan           2,610         2,903
Clock gates               18            13
SLVT share                1.8%          5.5%
WNS (ps)                  -42.7         -43.8
TNS (ps)                  -3057.6       -235.1
Grid                      connected     connected
========================  ============  ============

The top's utilization counts the eight slices as macros.

3 Conservative-update loop
==========================

The loop of review finding 7 closes at placement. Seen from the top, against
the slice's views, the worst path runs from ``u_row1/cm_cand[27]`` through
``u_min4_a`` to ``u_row0/cm_min[30]`` with 0.3 ps to spare::

     6   10.8   37.3  133.3  133.3 v u_row1/cm_cand[27] (salu_row)
     ...
     2   11.7   48.2   36.3  543.1 ^ place34791/Y (BUFx3_ASAP7_75t_SL)
                52.4    7.9  551.0 ^ u_row0/cm_min[30] (salu_row)
                     -418.8  551.2   library setup time
                               0.3   slack (MET)

Inside the slice the same loop is the worst path, from ``cm_min[24]`` to the
write word register ``packet_update_s6[25]``, 42.7 ps over the slice's own
550 ps input budget. The pin is 80 ps of buffers away from the compare, so the
next run places the compare and select of ``salu_row_cmadd`` near the
south-east corner.

The shares of the loop differ from the budget of the specification (section
8.2). The slice's clock to ``cm_cand`` takes 133 ps against 230, while
``salu_min4`` with its wires takes about 418 ps against 320, and the slice's
views give ``cm_min`` 419 ps of setup against 420. The loop closes by 0.3 ps
only with ideal clocks, so the skew of the clock trunk between the group's
slices will break it. The registered minimum that the plan keeps in reserve
(m registered at edge 6 in each row) is therefore the next RTL change.

4 Pass-through
==============

The top's worst path is the pass-through bus from the west register to the
east register, -43.8 ps. Its 390 um run holds 29 buffers, many of them small
ones placed in chains, where about four repeaters per 100 um on M6 would do.
The next run sets the repeater size and spacing of these nets and the wire
layer of their estimate, which also prepares them for the 75 ps limit of B0.

5 Not checked
=============

No clock tree was built, so hold, clock transition and skew were not measured.
Routing congestion was not judged, because the flow stops at placement. The
slice's utilization is 3.5 points above the 54% of the specification, because
repair buffers and the scan-input ties were added after the core was sized. The
ties go away when the chains are stitched.
