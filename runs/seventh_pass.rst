.. ===========================================================================
.. seventh_pass.rst : the top's ECO routed clean, its extraction and sign-off
.. ===========================================================================

====================================
Run record: seventh pass
====================================

The build folder kept the top's build of ``40305ff`` up to its route
(``5_2_route.odb``) and the slice's final build and views of the sixth pass.
Everything below runs on those databases.

1 The ECO's route from one global route of every signal net
=============================================================

In the sixth pass the ECO's detailed route did not converge twice: with the
touched nets routed among the kept ones (23 to 30 violations from its 17th
to its 27th iteration) and with every signal net routed from a mix of kept
and new guides (43 to 57 from its eighth to its eleventh), mostly shorts and
spacing on M7 and M5 (the router's per-iteration table in
``5_3_eco.droute.log``). In both, the guides of the touched nets came from a
global route that went round the detailed wires of the 46,150 nets kept,
and the kept guides were those of the placement before the repair, whose
legalization had moved 4,115 cells (the furthest 50.9 um).

Commit ``9bd89f0`` makes the top's ECO (``flow/salu/eco.tcl``) destroy the
wires of every signal net before its global route (the clock nets keep
theirs), run pin access for the new cells, and give every signal net new
guides in one global route with the top's options (overflow allowed, five
rounds), so that the detailed route starts from one consistent set of
guides, as the top's first route does. The detailed route also writes its
violations after each iteration from the first on
(``5_3_eco.drc.rpt-<iteration>.rpt``; none for the initial iteration).

``make salu-final -o build/salu_row/6_final.odb`` ran the ECO stage again
(fourteen threads; run 43). The repair gave the figures of the sixth pass
(FLW-0214: 2,472 repair buffers, 163 hold buffers, 1,480 resized, 1,923
rewired, 8.30% of 49,567 cells). FLW-0234 counted 46,150 signal nets'
wires destroyed. The global route took 5 min 46 s, routed 52,999 nets and
ended with an overflow of 2,467 (M6 1,619, M4 454, M2 390; the first global
route of the build had 2,037) and 1,097,183 um of wire (1,073,930 um).

=========  ================  ==========  ==========  ====================
Iteration  Kind              Violations  Time        First route
=========  ================  ==========  ==========  ====================
0          optimization      16,690      30.2 min    16,834
1          optimization      1,660       39.2 min    3,234
2          optimization      986         9.4 min     2,532
3          optimization      103         4.6 min     108
4          optimization      13          1.8 min     17
5          guides            4           0.3 min     3
6          guides            4           0.2 min     3
7          stubborn          0           1.7 min     0
=========  ================  ==========  ==========  ====================

The route was clean after its seventh iteration (87 minutes of detailed
routing; no antenna violation), like the first route of the build. The four
violations of iterations 5 and 6 were shorts and spacing on M3 against VDD
and VSS in the central channel (x 96 to 191 um, y 119 to 124 um), which the
stubborn-tile iteration cleared. The stage took 6,301 s in all and the
final stage 3 minutes.

2 The routed ECO on its extraction
==================================

The ECO stage's report (``build/salu/reports/5_3_eco.rpt``: before, on the
extraction of the route of ``5_2_route.odb``; after, on the extraction of
the ECO's route, both in the stage's session) gave:

======  ======  ==================  ===================  ==============================
Corner  When    Setup WNS / TNS ps  Hold WNS ps          Pins over 100 ps (worst)
======  ======  ==================  ===================  ==============================
SS      before  -100.3 / -14,034.7  +11.0                1,377 (292.4 ps)
SS      after   -79.8 / -5,441.4    +9.9                 1,872 (296.1 ps)
TT      before  +103.1 / 0          +6.7                 688 (274.3 ps)
TT      after   +125.4 / 0          +8.5                 427 (239.9 ps)
FF      before  +168.1 / 0          -2.3                 541 (264.9 ps)
FF      after   +187.2 / 0          +0.1                 199 (213.9 ps)
======  ======  ==================  ===================  ==============================

The repair's own figures had put
setup at SS at +5.0 ps with every transition repaired; the route's
extraction does not bear them out.

The worst setup endpoints are requests into group B (``u_row5`` and
``u_row7`` ``req_operand[80]``, -79.8 ps). Of the 1,872 pins over 100 ps at
SS, 1,093 are inputs of the repair's own ``wire`` buffers, 463 planned
pass-through repeaters, 62 placement repair buffers and 28 slice pins. A
scratch script (run on ``5_3_eco.odb``, not committed) compared the routed
wires of the nets that drive them with their pins' bounding box:

=====================  =========  =======  ======  ==========  ==============
Pin                    Slew (ps)  Box um   Routed  Driver      Layers (um)
=====================  =========  =======  ======  ==========  ==============
``wire44785/A``        296.1      97.5     165.6   BUFx2       M6 98, M5 68
``wire45996/A``        276.9      97.5     154.8   BUFx2       M6 97, M5 29, M3 28
``wire45322/A``        267.2      97.7     151.5   BUFx2       M6 97, M3 27, M7 26
``repeater4786/A``     242.9      106.8    184.6   BUFx4f      M6 107, M3 36, M7 34
``clk_branch_west``    216.6      106.5    360.1   BUFx16f     M7 248, M6 108
=====================  =========  =======  ======  ==========  ==============

These are segments of about 100 um across a slice, where no buffer can
stand: the repair drove them with ``BUFx2`` and estimated them on the
platform's signal wire (32.3 ohm and 0.173 fF per um, about 17 fF for
``wire44785``); routed 1.5 to 1.8 times as long as their box, up and down
on M5 or M7 to reach an M6 track, they carry 29 to 40 fF in the SPEF
(40.1 fF on ``net44785``). Over all 9,773 signal nets whose pins span more
than 30 um the estimate holds on average (0.206 fF and 21.9 ohm per um of
box, routed 1.17 times as long as the box), but one net in ten is routed
more than 1.5 times as long (median 1.07, ninetieth percentile 1.54), and a
repair that sizes a segment to 90 ps on the estimate leaves no room for
that. The clock branch ``clk_junction39614`` to ``clk_branch_west39608``
was routed 248 um on M7 for a box of 106 um; the clock nets kept the wires
of the build's first route.

3 Two repairs that were not kept
================================

* A 40% transition margin for the A0 repair (commit ``289dffb``, the change
  bound raised to 20%): on the same extraction the repair found 5,141
  transition violations and inserted 7,740 buffers in 4,597 nets; with
  setup and hold repair the ECO changed 24.27% of the cells (FLW-0214:
  7,746 repair buffers, 169 hold buffers, 4,113 resized, 7,698 rewired) and
  FLW-0215 stopped it before its route; setup repair ended with RSZ-0062
  (not all setup violations repaired). Commit ``123d2c8`` went back to the
  10% margin and bound. A margin that covers the detoured tenth of the nets
  buffers every net near the limit as well, against the cell-count target.
* A second round of the committed ECO on the routed ECO database (scratch,
  four threads, stopped before its detailed route): its repair on the
  route's extraction changed 7.63% of 52,202 cells (FLW-0214: 2,530 repair
  buffers, 209 hold buffers, 1,245 resized, 2,045 rewired; 6,693 nets
  touched), about as much as the first round.
* The same second round run through (scratch, fourteen threads; run 45),
  with the top's ECO script's wire destruction turned off in the scratch
  script, so that only the 3,951 nets whose wires the repair destroyed were
  routed again, among the kept wires: the global route of those nets took
  2 minutes (overflow 2,787), and the detailed route, beside CI for its
  first iteration, gave 32,521, 2,884, 2,051, 330, 83, 33, 31, 31, 1, 1, 1
  and 0 violations over iterations 0 to 11 (105 minutes; the touched nets
  alone did converge here, from a database routed from one consistent set
  of guides, where the sixth pass's first ECO route of 6,849 touched nets
  did not). On its extraction transition at SS went from 1,872 pins over
  100 ps to 1,094 (worst 243.1 ps, ``repeater6004/A``; at TT 427 to 251, at
  FF 199 to 116), hold at FF from +0.1 ps to +2.2 ps, but setup at SS from
  -79.8 ps to -219.2 ps (total -5,441.4 ps to -10,561.2 ps), and FLW-0223
  (ECO lost setup at SS) stopped it. Its worst transition pins are again
  inputs of the round's own ``wire`` buffers. Its worst setup paths were not
  read.

4 Flat timing on the final netlists
===================================

``make -k flat-timing`` on the final netlists of the slice (sixth pass) and
the top (this ECO), each with the flow's extraction:

=====================  ==========================================================
Run                    Result
=====================  ==========================================================
func_SS                setup -73.6 ps (FAIL); hold +13.6 ps; conservative-update
                       loop -24.9 ps (FAIL; 180.7 ps in the first slice, 656.4 ps
                       in the top, 88.2 ps in the second); the levels' mean clock
                       arrivals 7.4 ps apart (insertion 530.4 ps in the top,
                       530.3 to 537.7 ps in the slices)
func_FF                setup +238.2 ps; hold -9.5 ps (FAIL); loop +412.6 ps; the
                       levels' mean arrivals 40.7 ps apart (FAIL, limit 30 ps;
                       324.3 ps in the top, 357.9 to 364.9 ps in the slices)
shift_SS               setup +5,431.3 ps; hold +13.0 ps
shift_FF               setup +5,640.6 ps; hold -12.5 ps (FAIL)
=====================  ==========================================================

The worst hold paths of the flat runs at FF are output paths,
``out_result[151]_reg`` to the port ``out_result[151]`` (-9.5 ps in func,
-12.5 ps in shift; the next three in func at -3.9 to -3.5 ps), while the
sign-off run's worst hold at FF is on the pass-through input registers
(-2.6 ps); why the two differ on the output paths was not traced. At FF the
slices' clocks arrive 34 to 41 ps after the top's registers', over the
30 ps that the levels' clocks may be apart.

5 Whole sign-off runs
=====================

The build folder had lost the slice's sign-off folder, which the top's
``levels`` check reads, so the slice's whole run was repeated first:
``signoff run signoff/salu_row.toml -j 7 --record`` gave SIGNOFF PASS with
the figures of the fifth pass (``runs/signoff.csv`` unchanged: setup
+4.3 ps, hold +5.8 ps, 2,950.8 um2).

Then ``signoff run signoff/salu.toml -j 11 --record`` on the top's final
build (commit ``9bd89f0``; excerpt in ``runs/salu_signoff.txt``):

========================  ==================================================
Check                     Result
========================  ==================================================
slack (open)              setup at SS -79.8 ps, ``req_operand[80]_reg`` to
                          ``u_row5/req_operand[80]``, 242 of 8,319 endpoints,
                          5.435 ns in all; output setup -3.5 ps
                          (``u_row5/scan_out`` to ``scan_out[5]``); hold at
                          FF -2.6 ps, ``pt_in_data[219]`` to
                          ``u_passthru.pt_west_data[219]_reg``, 84 endpoints,
                          75.2 ps in all; hold +6.2 ps at SS, +6.1 ps at TT
electrical (open)         1,872 pins over 100 ps at SS, 427 at TT, 199 at FF;
                          worst ``wire44785/A``, 296.1 ps
clocks                    every item passes: clock slew 42.7 ps at TT, port
                          registers at most 47.5 ps from the mean arrival
                          (527.1 ps at SS); fails only on its pending row
gatesim                   all 20 runs of the synthesized and final netlists
                          pass; fails only on its pending row
levels                    the slice's run says PASS; fails only on its
                          pending row
drc                       0 markers, 258 rules (4,130 s)
lvs, routing, grid        pass
ir                        2.48% on VSS, 1.54% on VDD (limit 2.5%)
the other checks          pass (24 in all)
========================  ==================================================

The verdict was SIGNOFF FAIL with 24 checks passed, gatesim, clocks and
levels failed (each only because its pending row no longer has anything to
cover) and slack and electrical open. ``signoff/pending`` now has no row for
gatesim, clocks and levels, and the slack and electrical rows give this
run's figures. ``runs/signoff.csv`` holds the run's figures.

6 Cells by kind
===============

``scripts/cell_kinds.tcl`` on the top's final database: 52,202 cells
without taps and fill, 31,615 of them buffers and inverters: 12,001 from
transition repair, 7,619 from placement repair, 4,367 from synthesis,
2,503 hold buffers, 1,667 port buffers, 1,538 planned interface repeaters,
685 clock tree buffers, 660 from setup repair, 429 clock delay cells, 144
placed clock cells and 2 from fanout repair. The plan has about 19,000
cells of the top's own.

7 Open
======

* The top's setup at SS, hold at FF and data transition (pending rows
  ``salu:slack`` and ``salu:electrical``): the repair's segments across the
  slices are routed 1.5 to 1.8 times their length on M5, M6 and M7, where
  the global route ends with 1,619 of overflow on M6. What limits them is M6
  over the slices: the requirements keep the top's signals on M1 to M7,
  and no buffer can stand over a slice. The next build is to take load off
  M6 there (requests and results planned with their repeaters in the
  channels, as the pass-through bus is) and to plan those repeaters' sizes
  by length and layer, so that the ECO repairs less.
* Flat timing: setup and the conservative-update loop at SS, hold at FF in
  both modes, and the levels' clock offset at FF (40.7 ps).
* The clock insertion at SS, 527 ps against about 450 ps.
* The cell count: 52,202 cells at the top against about 19,000.
* The B0 readiness counts of the A0 build were not taken: the A0 build is
  not closed.
* A second ECO round routes its touched nets alone to a clean route
  (run 45), but on its extraction it lost 139 ps of setup at SS while it
  removed 778 of the 1,872 transition misses; its setup paths are to be
  read before a second round joins the chain.
* Revision B0 of the top, its hand-off views and release 1.0.
