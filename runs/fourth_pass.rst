.. ===========================================================================
.. fourth_pass.rst : slice on the 1.6 by 1 outline, top clock tree redesigned
.. ===========================================================================

====================================
Run record: fourth pass
====================================

1 Slice on the new outline
==========================

The slice's logic column was widened from 54.6 to 62.3 um
(``flow/salu_row/setup.tcl``, commit ``c413e05``), and the floorplan sized
its height from the cell area at 54% utilization: 95.904 x 112.32 um
(10,772 um2) against 88.128 x 123.12 um. The same commit makes the bank
assertion ``read_write_apart`` wait for the slice's first reset. Its
register has no load and is removed by synthesis, but its names shift
Yosys's numbering, and ABC mapped the slice to 19,115 cells against 18,919.
The slice was rebuilt from its floorplan by ``make salu_row-final`` (eight
threads, detailed routing on twelve). Its stages, from the flow's own
reports with SS and FF loaded for repair, are given in the following table.

=========  ==========  ==========  ============  ==========
Stage      SS setup    FF hold     Hold buffers  Time
=========  ==========  ==========  ============  ==========
3_place    \-          \-          \-            69 s
4_cts      +3.5 ps     +5.0 ps     1,276         295 s
5_1_grt    +2.5 ps     +6.0 ps     1,369         323 s
5_2_route  \-          \-          \-            2,483 s
6_final    +9.2 ps     +4.0 ps     \-            133 s
=========  ==========  ==========  ============  ==========

The whole ``signoff run signoff/salu_row.toml -j 6 --record`` of this build
gave SIGNOFF PASS with 28 checks passed in 19 minutes. The bench was being
changed in the working tree while it ran, so the run was repeated once the
bench of commit ``d94e81f`` was committed (``-j 3``, 42 minutes): SIGNOFF
PASS again with 28 checks passed (``salu_row_signoff.txt``). Its figures are
listed in the following table.

============================  ===============  ===========================
Figure                        Limit            Slice, sign-off run
============================  ===============  ===========================
Die area                      <= 11,000 um2    10,772 um2
Setup, worst corner (SS)      >= 0             +9.6 ps
Hold, worst corner (FF)       >= 0             +4.0 ps (shift mode)
Data transition               100 ps           81.4 ps (SS), no pin over
Clock transition              60 ps            30.0 ps
Port skew                     50 ps            8.1 ps (FF)
IR drop                       0.5%             0.24% (VSS)
Coverage, lines and branches  90%              100%, 100%
Mutants, all and control      85%, 70%         93.3%, 100%
Power (TT, workload)          \-               33.1 mW
============================  ===============  ===========================

The views were then written by ``make views -o build/salu_row/6_final.odb``
(one session a corner). A first ``make views THREADS=4`` rewrote the
signature of the slice's global placement, which holds the thread count,
and started that stage again; it was stopped within a minute, before it
wrote its database, and the signature was set back by hand to its text and
date of the build in the table. The option ``-o`` keeps make from
considering the slice's stages when only its views are wanted.

``make b0-margin-salu_row`` counts what revision B0 asks of the slice. At
SS 64 data pins lie between 75 and 100 ps, and 5 ps more hold uncertainty
makes 4 endpoints negative at FF in func mode and 1 in shift mode, against
the 697 cells (3% of 23,237) that the B0 ECO may change.

2 Top on the new outline
========================

The top was rebuilt from synthesis on the slice's views by ``make
salu-final -o build/salu_row/6_final.odb`` with the flow of commit
``acedca2`` (eight threads, detailed routing on twelve). The die is
435.024 x 270.0 um (1.611 to 1, 117,457 um2), and the floorplan check
passes on the final database (outline, channels of 10.8 to 11.7 um, slice
places, pins, layers, chains). The stages are given in the following table,
from the flow's own reports (SS and FF loaded for repair, extraction at the
end).

=========  ==========  ==========  ============  ========  ==========
Stage      SS setup    FF hold     Hold buffers  Overflow  Time
=========  ==========  ==========  ============  ========  ==========
3_place    -53.3 ps    \-          \-            \-        293 s
4_cts      +3.0 ps     +3.8 ps     1,763         \-        724 s
5_1_grt    -107.1 ps   +9.9 ps     1,965         2,081     906 s
5_2_route  \-          \-          \-            \-        6,753 s
6_final    -126.4 ps   -5.3 ps     1,965         \-        502 s
=========  ==========  ==========  ============  ========  ==========

2.1 Clock tree
--------------

The tree of ``flow/salu/clock.tcl`` was judged on a scratch copy of the
last pass's placement before this build (the *Specification*, section 7,
gives the design). On that placement the register groups came
out at 450 ps at SS (one gate's taps along a spine of buffers had spread
150 ps, and every group was delayed to the pass-through gates at 541 ps
before the taps got feeds of their own). In this build the tree builder's
stage gave the groups 201 to 431 ps before delays and 436 ps after, and
the slices' registers 441 ps (slice pins 233.6 ps plus the view's 207.2 ps).
The first global route moved the slice pins to 278 ps; the balance then
left the slices 12 ps behind the registers' mean.

On the extracted final layout the insertion at SS, measured by a session
on the final database and SPEF, is given in the following table.

===============================  =========  ==========  ==================
Group                            Registers  Mean        Spread
===============================  =========  ==========  ==================
All top registers                2,705      470.4 ps    439.0 to 542.1 ps
Pass-through west gate, 5 gates  512        479.8 ps    471.0 to 485.1 ps
Pass-through east gate, 5 gates  512        473.6 ps    446.4 to 483.4 ps
Request gate, 8 gates            209        482.9 ps    467.0 to 542.1 ps
Hash gate, 3 gates               160        457.2 ps    445.5 to 471.9 ps
Slice clock pins (8)             \-         \-          271.1 to 273.2 ps
Slices' registers                \-         479.1 ps    \-
===============================  =========  ==========  ==================

The worst paths' clocks before (build of ``c0aa446``) and after are
compared in the following table, at SS after extraction.

==========================  =================  =================  =============
Path                        Launch, capture    Common, CRPR       Slack
==========================  =================  =================  =============
Pass-through, before        816.7, 671.8 ps    root, 10.6 ps      -86.8 ps
Pass-through, after         473.6, 386.5 ps    72.7 ps, 11.7 ps   +106.0 ps
Request into group B        481.2, 233.2 ps    root, 6.9 ps       -105.8 ps
(slice pin), after
Loop ``cm_cand`` to         \-, 238 ps         junction, 30.4 ps  -126.4 ps
``cm_min``, after
==========================  =================  =================  =============

The pass-through cycle meets setup with 106 ps: its planned repeaters and the
lower insertion took out the 900 ps of small buffers and about 40 ps of
derate. The useful skew of commit ``5ce99b1`` was taken out, since the cycle
no longer needs it.

2.2 What fails, and why
-----------------------

Setup fails on 20 endpoints: the conservative-update loop into group A
(``cm_min`` of ``u_row0`` and ``u_row2``, -126.4 ps) and requests into
group B (``req_operand``, ``req_length``, -105.8 ps). Both paths run through
chains of small repair buffers. A request net from the north strip to a
slice of group B has 15 ``wire`` buffers (BUFx2, about 20 um apart) and
six ``place`` buffers, 820 ps for about 300 um, where a planned line would
take about 250 ps. Repair sizes these chains by the layers' mean
resistance (32 Ohm/um; M6 and M7 have 12), as it did on the pass-through
bus before this pass. The loop's nets in the 34 x 10.8 um group centre
became about 120 ps slower between the tree stage (+15.9 ps) and the
global route: the route's repair added 769 transition buffers on the first
route's parasitics, and the new cells, legalized around the locked old
ones in the crowded centre, were routed again with detours.

Transition fails on 1,355 pins at SS (flow's extraction), 955 of them on
the planned pass-through segments, up to 356 ps. The bit's west and east
registers stand at different heights: the pin placer orders ``pt_in_*``
and ``pt_out_*`` independently, and timing-driven placement moved the
strip registers after the repeaters were planned. The first repeater of
bit 46 stands at y = 58.9 um, its driver at y = 170.9 um, so the first
segment is about 210 um long, and the planned nets are kept from repair.
Six pins of the request gate's clock feeds read 110 ps.

Hold fails by 5.3 ps at FF on input port registers (``req_length``,
``pt_west_data``), whose clocks now arrive later than the mean that the
port budgets count from.

``make b0-margin-salu`` gives, in func mode at SS, 7,742 pins between 75 and
100 ps on top of the 1,355 over 100 ps; the B0 ECO cannot absorb that until
the planned nets are straight.

The next build needs, in this order: the pass-through pins of a bit at one
height on both edges (pin order) and the strip registers anchored to them,
so that the planned segments are straight; planned repeaters for the
request and result nets that cross the north-row slices and for the
``cm_*`` nets; the top's estimate of long wires on M6 and M7; and the ECO
stage (now in the chain) for what is left. The ECO stage entered the chain
after this build, in commit ``08a6942``.

2.3 Cells
---------

The top has 51,736 cells without taps and fill, 31,158 of them buffers and
inverters (54,976 and 34,425 on the last pass; its count of 44,168 took
the taps off twice). ``scripts/cell_kinds.tcl`` counts them by the step
that named them, as in the following table.

=====================  ========  ==========  =======================================
Kind                   Top now   Last pass   Origin
=====================  ========  ==========  =======================================
Transition repair      12,786    10,376      ``wire``, ``load_slew``: long nets
Placement repair       7,521     12,313      ``place``: timing-driven placement
Synthesis              4,367     4,377       Inverters and buffers from synthesis
Hold                   1,965     4,351       Hold repair
Port buffers           1,650     1,742       One a port
Interface repeaters    1,539     \-          Planned pass-through repeaters
Clock                  1,095     1,217       Placed feeds, delays, leaf trees
Setup repair           235       49          ``rebuffer``, ``clone``
=====================  ========  ==========  =======================================

Against the plan (about 19,000 cells of the top's own), the difference is
repair's buffering of long nets: 20,307 buffers from transition and
placement repair, most of them chains on the request, result and
``cm_*`` nets. Planned repeaters for those nets, as for the pass-through bus
(three a bit in place of about 25), are expected to remove most of them.

3 Sign-off run of the top
=========================

The whole ``signoff run signoff/salu.toml -j 11 --record`` of this build took
56 minutes and gave SIGNOFF FAIL with 23 checks passed
(``salu_signoff.txt``). Its figures are listed in the following table,
beside those of the last pass.

============================  ===============  ==================  =================
Figure                        Limit            Last pass           This pass
============================  ===============  ==================  =================
Die area                      <= 120,000 um2   117,783 um2         117,457 um2
Setup, worst corner (SS)      >= 0             -86.8 ps            -126.4 ps
Hold, worst corner (FF)       >= 0             -8.2 ps             -5.3 ps
Data transition, SS           100 ps           337 pins over       1,355 pins over
Clock transition              60 ps            41.0 ps             185.6 ps (54 pins)
Port skew, clk (FF)           50 ps            37.7 ps             34.2 ps
IR drop (VSS, VDD)            2.5%             2.43%               2.47%, 1.52%
DRC markers, windows drawn    none             815 in 246          none in 238
Power (TT, workload)          \-               298 mW              299.2 mW
============================  ===============  ==================  =================

DRC is clean in every window drawn: the narrow M8 straps leave no M6 pad
taller than 640 nm, and the north pins on M7 stand clear of the M5 straps.
The drop rose by 0.04 points with the M8 straps of 0.544 um, and stays
within 2.5%. Equivalence passes with the gate copies (six of six). The
gate-level runs from the third random start failed on the bank assertion
at the second edge, which led to commit ``d0f0253``; with that RTL,
``signoff run signoff/salu.toml --only gatesim`` on this build passes all 20
runs, and the slice's bench passes. ``levels`` failed because that commit
landed during the run, after the slice's run.

The project's own checks on this build: layout targets pass (channels 10.8
to 11.7 um, SLVT 13.2%, hold buffers 3.08% of the cell area), the floorplan
check passes on both final databases (the top's outline 1.611 to 1). Flat
timing across the levels at SS misses setup by 116.4 ps on the
conservative-update loop (745.7 ps of it in the top) and meets hold
(+16.2 ps) and the levels' clock offset (14.1 ps; insertion 436.8 ps in the
top and 448.8 to 450.9 ps in the slices). At FF it misses hold by 5.3 ps on
the input port registers, as sign-off does, and meets the offset (26.2 ps,
37.5 ps in the last pass) and the loop (+367.4 ps); shift mode meets hold
at SS and FF (+4.0 ps).
