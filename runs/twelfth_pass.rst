.. ===========================================================================
.. twelfth_pass.rst : the top's clock branches out of the central channel
.. ===========================================================================

====================================
Run record: twelfth pass
====================================

The build folder held the top of ``0092620`` (run 67) on the route of run
60, the slice in both revisions and their views. This pass rebuilt the
top's clock tree from its placement (commit ``722f2ed``), judged two
variants at the global route, and built the adopted one through detailed
route, ECO and final, then ran the top's whole sign-off, the own checks
and one more B0 attempt on it. The slice is unchanged. Figures are the
flow's own stage reports unless a sign-off run or a probe is named. The
global routes of runs 71 and 72 were built in scratch worktrees, each on
eight threads, from the placement of the chain (the placement and chain
stitching stages are unchanged since run 60); run 71's tree and global
route were then taken into the build folder, where their signatures
matched, and its detailed route, ECO and final ran there on fourteen
threads.

1 Cause
=======

An own probe (scratch, not committed) traced the clock paths of the final
of run 67 on its SS extraction, stage by stage. The slices' pins read
348.8 to 367.2 ps. Of that, the junction net ``clk_junction_net39613``,
which ran along the central channel from the middle crossing of the
channels to the two branch buffers 54 um to each side, cost 101 ps and
left 227.7 ps of transition at ``clk_branch_west39608/A``: it was routed
from the junction 85 um south on M7, west on M6 at y = 36.4 um and back
north, 358.9 um of wire for a pins' box of 106.5 um. The branch nets
beyond it were routed 51.0 and 37.6 um longer than their boxes. The
global route counts most of its overflow, nearly all of it on M6, by the
central channel (in run 60, 1,637 of the 2,049 overflow of its
congestion report's regions at y = 100 to 130 um, the channel being at
116.6 to 127.4 um), so clock nets along that channel are the ones that it
detours.

The balance then padded both sides of the tree. After the clock tree, on
the placement estimate, the top's registers (465.1 ps) were later than the
slices' registers (193.2 + 211.2 ps), so three delay buffers went in front
of the junction. On the global route the slices' pins read 360.7 ps
against 254.6 ps on the estimate, and the balance put three delay buffers
in front of the register branch (about 65 ps) and one in front of seven
groups (about 36 ps each). The latest pass-through register read
580.4 ps at SS, of which about 100 ps were these delays; without them its
path (root, register branch, six feed steps to the south end of the west
strip, gate copy and a leaf tree of two levels) is about 450 ps, the
figure of the specification's clock section.

2 Change and global route
=========================

Commit ``722f2ed`` moves the junction into the north strip, 6 um below the
root. Each branch runs along the north strip on M6 to its group's
vertical channel and down that channel on M7 to the group's centre, in
equal steps of at most 80 um of routed length (``path_points`` in
``flow/salu/clock_procs.tcl``): 247 um in four steps, the same number of
buffers as before. A chain to a tap in a side strip runs the same way,
along the north strip and down the strip; the other chains keep the
straight line from the root. Run 72 has the junction alone, run 71 both
changes:

=================================  ======================  ======================  ======================
Figure, global route stage         Run 60 (chain before)   Run 72 (junction)       Run 71 (adopted)
=================================  ======================  ======================  ======================
slice pins, estimate after tree    254.6 ps                238.2 ps                238.2 ps
slice pins, first route            360.7 ps                239.9 ps                240.0 ps
registers, first route             483.9 ps                474.7 ps                460.8 ps
balance on the route               3 branch, 7 group       1 trunk, 4 group        1 trunk, 9 group
registers after balance            567.1 ps                486.5 ps                478.4 ps
setup at SS, WNS and TNS           -109.0 ps, -8,801 ps    -84.7 ps, -6,549 ps     -84.2 ps, -5,871 ps
hold at SS and FF                  +12.1 ps, +10.0 ps      +19.9 ps, +10.1 ps      +18.1 ps, +10.4 ps
overflow                           2,037                   2,121                   2,116
=================================  ======================  ======================  ======================

The slices' pins now read on the route what the estimate gave them, and
the register branch needs no delay against the slices. Run 71 was
adopted for its lower insertion and setup TNS. On its detailed route the
junction and branch nets no longer appear among the clock nets routed
longer than their boxes; the longest detours left are 48.3 um on a
request-gate feed and about 38 um on two west-strip feeds, whose
horizontal legs at the root's height were routed down to y = 248 um and
back (not changed in this pass).

3 The tree on the final
=======================

The probe on the final of run 71 (SS, the flow's extraction): the
register of the west pass-through gate's copy 1 that read 580.4 ps reads
507.8 ps; its six feed steps, now along the north strip and down the west
strip, cost 267.3 ps at 38 to 56 ps each with transitions up to 73.7 ps
(267.7 ps on the straight line before), so its gain is the delay buffers
that are no longer needed, and one delay buffer remains in front of its
group; ``u_row0``'s pin reads
263.7 ps (367.2 ps), the worst transition on the branch 50.5 ps. The ECO
reads the mean of the 2,705 ``clk`` registers at 485.5 ps on the route's
extraction (567.0 ps in run 67) and took one delay buffer out of the west
pass-through gate's chain (``FLW-0254``).

Common and uncommon clock delay at SS on the worst path of each class
(own probe, the flow's extraction; the common part ends at the output of
the last shared buffer):

==================================  ===================================  ===================================
Path, worst of its class            Run 67 (before)                      Run 71 (after)
==================================  ===================================  ===================================
pass-through, west to east          +283.5 ps; common 141.1 ps; launch   +290.1 ps; common 67.9 ps; launch
register                            455.1 ps, capture 427.2 ps           443.8 ps, capture 416.5 ps
request into a slice                -66.5 ps; common 38.4 ps; launch     -43.3 ps; common 36.8 ps; launch
                                    538.7 ps, capture 310.0 ps to the    461.8 ps, capture 221.5 ps to the
                                    slice pin (+211.2 ps inside)         slice pin (+211.2 ps inside)
==================================  ===================================  ===================================

On the request paths the uncommon clock fell by 77 ps at launch and 89 ps
at capture, about 8 ps of derate at 5%.

4 ECO and final
===============

Run 71's ECO on its route: 2,465 repair and 604 hold buffers, 2,052
resized, 10.42% of 49,138 cells, route clean (run 67: 2,481, 509, 2,182,
10.43%). Its own report on its extraction, after the repair:

=============================  ========================  ========================
Figure, ECO report             Run 67                    Run 71
=============================  ========================  ========================
setup at SS                    -66.5 ps, -4,698 ps       -43.3 ps, -2,817 ps
hold at SS / TT / FF           +7.3 / +6.2 / -2.4 ps     +13.3 / +8.4 / +0.7 ps
pins over 100 ps, SS/TT/FF     296 / 105 / 82            283 / 98 / 71
worst transition at SS         227.7 ps (clock branch)   233.5 ps (repeater5962/A)
=============================  ========================  ========================

The final has 52,207 cells without taps (52,555), 6,631.5 um2 of cell
area, 16.5% SLVT.

5 Whole sign-off of the chain
=============================

``signoff run signoff/salu.toml -j 4 --record`` on the final of run 71
(``runs/salu_signoff.txt``) gives SIGNOFF OPEN, 27 passed, open on slack
and electrical:

=============================  ========================  ========================
Figure, sign-off               ``0092620`` (run 67)      ``722f2ed`` (run 71)
=============================  ========================  ========================
setup at SS                    -66.5 ps, 255 endpoints   -43.3 ps, 214 endpoints
setup TNS at SS                -4,698 ps                 -2,815 ps
hold at SS / TT / FF           +1.8 / +5.6 / +2.9 ps     +15.5 / +8.4 / +0.7 ps
pins over 100 ps, SS/TT/FF     296 / 105 / 82            283 / 98 / 71
worst transition at SS         227.7 ps (clock branch)   233.5 ps (repeater5962/A)
port register skew (clk, SS)   46.6 ps                   33.6 ps
clock skew                     86.5 ps                   67.0 ps
clock arrival, clk, SS/TT/FF   525.9 / 394.1 / 318.1 ps  449.9 / 338.9 / 275.3 ps
clock arrival, ring_clk, SS    385.8 ps                  366.6 ps
IR drop                        2.48%                     2.48%
cell area                      6,666.0 um2               6,631.5 um2
power                          301.7 mW                  301.5 mW
=============================  ========================  ========================

DRC, LVS, routing, grid, IR drop, clocks, gate-level runs, equivalence,
coverage and mutants pass. The mean clock arrival at the top's registers
at SS, 449.9 ps, meets the specification's figure of about 450 ps, and
the slices' registers read 441.4 to 446.0 ps in flat timing (section 6).
The worst setup path is a request into ``u_row5``
(``req_operand[13]_reg``), and the worst transition pins are the
pass-through bus's planned repeaters at the ends of segments of about
107 um across a slice between two vertical channels
(``repeater5962/A`` in the north row, 233.5 ps; ``repeater5632/A`` in the
south row); the clock branch buffers are no longer among them.

6 Own checks on the final
=========================

``make flat-timing targets-salu xprop-gates``, ``make scan-sim`` on the
final netlists and ``make b0-margin-salu`` (slice of the ninth pass, top
of run 71):

=============================  ===========================  ============================
Check                          Final of ``0092620``          Final of ``722f2ed``
=============================  ===========================  ============================
flat setup, func SS            -65.3 ps                     -45.1 ps
flat conservative-update loop  -9.6 ps                      -30.5 ps
flat hold, func SS / FF        +11.6 ps / -11.0 ps          +15.5 ps / +0.7 ps
flat hold, shift SS / FF       passes / -14.0 ps            +17.8 ps / +7.4 ps
levels' mean arrivals, SS      17.4 ps                      11.7 ps (453.0 top, 441.4 to 446.0 slices)
levels' mean arrivals, FF      47.0 ps (limit 30 ps)        5.2 ps (280.9 top, 282.5 to 286.1 slices)
layout targets, top            pass                         pass (SLVT 16.5%, hold buffers 4.03% of the area)
four-state run of the gates    pass                         pass
scan shift, every chain        pass                         pass
=============================  ===========================  ============================

Flat timing now passes hold at every corner and mode and the levels'
offset at both corners; setup at SS and the conservative-update loop at
SS stay open. The loop misses by 30.5 ps on ``u_row0/cm_cand[24]_reg`` to
``u_row2/minimum_s6[28]_reg``, both slices on the west branch (common
clock to ``clk_branch_west39608``, 31.1 ps of pessimism removed), with
691.5 ps in the top (641.2 ps in run 67), of which 226 ps are five
transition-repair and placement buffers in a row after
``u_min4_a.gate_1072``: a data path that each repair of the whole top
changes. ``make b0-margin-salu`` counts at SS 283 pins over 100 ps and
3,765 between 75 and 100 ps, and at FF no hold endpoint negative at A0 in
its own session (78 in run 67) and 14 that B0 would make negative.
``scripts/cell_kinds.tcl`` (now counting the trunk and branch delay
buffers as delay buffers) counts 52,207 cells at the top: 31,620 buffers
and inverters, 11,931 from transition repair, 7,623 from placement
repair, 2,686 hold buffers, 1,667 port buffers, 1,538 planned interface
repeaters, 573 from setup repair, 685 of the clock tree, 408 clock delay
buffers, 141 placed clock buffers; 238,079 in the stage.

7 B0 of the top, a fourth attempt
=================================

Run 73, the top's B0 ECO on the final of run 71, needed 9.91% of its
52,207 cells (3,672 repair and 384 hold buffers, 1,116 resized) and
stopped at its bound (FLW-0215) before its route, as the three attempts of
the eleventh pass did (best 5.70%). The new tree changes the clock and a
few hundred data nets, not the thousands of data segments between 75 and
100 ps.

8 Hand-off views
================

``make handoff-A0-salu handoff-check-A0-salu`` wrote the top's A0 views
from the final of run 71 and loaded them (11 of 11 passed); the manifest
names the sign-off verdict OPEN. The slice's views of both revisions are
unchanged.

9 Not done in this pass
=======================

No route with a wider M7 or M6 rule was built, and the feeds' horizontal
legs were not moved off the root's height. The conservative-update loop's
top part was not repaired. No ``signoff run --release`` was made at the
top, whose open items fail it.
