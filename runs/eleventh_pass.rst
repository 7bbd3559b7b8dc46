.. ===========================================================================
.. eleventh_pass.rst : the top's whole sign-off, B0 attempts, late gate copies
.. ===========================================================================

====================================
Run record: eleventh pass
====================================

The build folder held the top of ``d499f84`` (run 64) with its route of run
60, the slice in both revisions and their views. This pass ran the whole
sign-off of that top, two more B0 attempts of the top, an A0 build
tightened for B0, and a change of the ECO that takes late delay buffers
out of the clock gate copies' chains, which is now the chain
(``0092620``). Figures are the flow's own stage reports unless a sign-off
run or a probe is named. Runs 66 and 68 were built in scratch worktrees
(the ECO and final stages on the route of run 60, fourteen threads, the
same as the chain) and are not committed.

1 Whole sign-off of the chain of ``d499f84``
=============================================

``signoff run signoff/salu.toml -j 4 --record`` on the final of run 64
(the chain of ``d499f84``) gave SIGNOFF FAIL, 26 passed, open on slack and
electrical and failed on clocks:

=============================  ========================  ========================
Figure, sign-off               ``d562c30`` (run 61)      ``d499f84`` (run 64)
=============================  ========================  ========================
setup at SS                    -58.6 ps, 233 endpoints   -50.3 ps, 267 endpoints
setup TNS at SS                -3,761 ps                 -4,901 ps
output setup at SS             -4.3 ps                   passes
hold, every mode and corner    -4.2 ps at FF             passes (+1.0 ps at FF)
pins over 100 ps, SS/TT/FF     359 / 127 / 82            275 / 107 / 80
port register skew (clk, SS)   49.2 ps                   52.6 ps, fails (limit 50)
cell area                      6,561.7 um2               6,671.7 um2
=============================  ========================  ========================

Every other check passed, DRC, LVS, IR drop (2.48%), gate-level runs,
equivalence, coverage and mutants among them. The port-skew miss is one
register: ``req_instr[30]_reg``, the head of scan chain 4 and so a port
register, clocked at 580.3 ps against the port registers' mean of
527.6 ps (575.7 ps on the final of run 61). It belongs to the request
gate's copy 9 (``u_ingress.u_request_gate.u_icg_copy9``), whose clock comes
through a chain of seven ``BUFx2`` delay buffers that the tree's balance
put in front of it on the placement estimate.

2 B0 of the top, three attempts
===============================

The top's B0 ECO (75 ps data transition, 10 ps hold uncertainty, at most
3% of the cells) was run on three A0 finals:

======  =========================================  =================  ======  =====  =======  =======
Run     A0 final                                   Nets over target   Repair  Hold   Resized  Changed
======  =========================================  =================  ======  =====  =======  =======
62      ``d562c30``, repaired to 90 ps             3,040 (67.5 ps)    4,275   405    1,651    12.12%
65      ``d499f84``, repaired to 90 ps             2,710 (67.5 ps)    3,616   228    1,490    10.14%
66      A0 repaired to 70 ps, hold 5 ps higher     1,187 (71.25 ps)   1,588   26     1,538    5.70%
======  =========================================  =================  ======  =====  =======  =======

Each stopped at its bound (FLW-0215) before its route. Run 66 is the A0
build tightened for B0, with a transition margin in its repair so that B0
might fit: its ECO (scratch worktree, on the route of run 60) repaired
data nets with a 30% margin
(70 ps) and hold with 5 ps more margin, and its B0 ECO repaired with a 5%
margin (71.25 ps). That A0 ECO changed 18.18% of the cells (4,974 repair
and 800 hold buffers, 3,235 resized), and its own report read setup at SS
of -86.4 ps (run 64: -50.3 ps) and 384 pins over 100 ps at SS (275), the
worst ``wire47326/A`` at 305.7 ps. The tightened A0 leaves B0 almost no
hold to repair, but more than 1,000 nets over 75 ps that its repair could
not bring under 70 ps, and it costs A0 36 ps of setup and 109 pins over
100 ps. The top's B0 therefore stays unbuilt after three attempts; what
limits it is what limits A0's transition, the segments across the slices
on minimum-width M6 and M7, at 75 ps instead of 100 ps. The chain keeps the
A0 repair of ``d499f84`` (90 ps).

Run 69 in the table is the B0 ECO on the final of run 66. Run 70, the B0
ECO on the final of the new chain (section 3), needed 10.25% of its
52,555 cells (2,726 nets over 67.5 ps at SS, 3,642 repair and 237 hold
buffers, 1,508 resized) and stopped at its bound as well.

3 Late clock gate copies
========================

The tree's balance delays each gate's copies to the latest of them with
chains of ``BUFx2`` delay buffers, on the placement estimate, and the
global route stage balances only the register groups. An own probe
(scratch, not committed) on the final of run 64 with sign-off's SS
parasitics read the mean arrival of each gate copy's registers: the
request gate's copy 9 (nine registers, a chain of seven) 64.7 ps after
the mean of the ``clk`` registers, its copy 11 45.9 ps, the pass-through
west gate's copies up to 38.6 ps after, and the configuration and hash
gates' copies up to 34.5 ps before.

Commit ``0092620`` makes the top's A0 ECO take delay buffers out of the
chain in front of each gate copy whose registers read more than
``eco_gate_trim_margin`` (10 ps) after the mean on the route's extraction,
one for each step that the chain's own buffers measure (about 20 ps),
rounded down, so that no copy ends before the mean plus the margin.
Nothing is added where a copy is early, and B0, which freezes the tree,
takes none out. The trim runs before the ECO takes its cells as found, so
its change counts leave the removed buffers out; ``FLW-0251`` and
``FLW-0254`` name them, and the nets that they joined are routed again by
the ECO's routes.

Run 67 (the chain of ``0092620``) read, on the route's extraction, copy 9
at +40.2 ps and the west gate's copy 2 at +31.6 ps, and took one delay
buffer out of each; the ECO then inserted 2,481 repair and 509 hold buffers
and resized 2,182 cells (10.43% of the cells; run 64: 563 hold buffers,
10.54%), and its route was clean after its eighth iteration.
``req_instr[30]_reg`` now reads 555.9 ps at SS in sign-off (580.3 ps
before).

Run 68 rounded to the nearest step with no margin, so that each copy ends
within half a step of the mean: 13 buffers came out of 11 copies, and the
ECO inserted only 248 hold buffers (9.57% of the cells). Sign-off's slack,
electrical and clocks checks alone (``--only slack,electrical,clocks``,
its own folder) on its final:

=============================  ========================  ========================
Figure, sign-off               Run 67 (whole run)        Run 68 (three checks)
=============================  ========================  ========================
setup at SS                    -66.5 ps, 255 endpoints   -57.3 ps, 245 endpoints
setup TNS at SS                -4,698 ps                 -3,624 ps
hold, every mode and corner    passes (+1.8 ps at SS)    -1.2 ps at SS, -0.7 ps at FF
pins over 100 ps, SS/TT/FF     296 / 105 / 82            369 / 149 / 111
clocks                         passes                    passes
=============================  ========================  ========================

Run 68 misses hold at the input registers of ``in_instr`` by about 1 ps
and has 73 more pins over 100 ps, so the chain keeps the margin of run
67. The differences between runs 64, 67 and 68 in setup (-50.3, -66.5
and -57.3 ps, each on a request into ``u_row5`` or ``u_row7``) and in
transition (275, 296 and 369 pins) follow the ECO's repair and route of
the whole top, which each run makes afresh; the worst path of run 67,
``req_operand[16]_reg`` to ``u_row7``, launches at 577.1 ps and passes 20
repair buffers across the die, none of them in a trimmed copy.

4 Whole sign-off of the chain
=============================

``signoff run signoff/salu.toml -j 4 --record`` on the final of run 67
(``runs/salu_signoff.txt``) gives SIGNOFF OPEN, 27 passed, open on slack
and electrical:

=============================  ========================  ========================
Figure, sign-off               ``d499f84`` (run 64)      ``0092620`` (run 67)
=============================  ========================  ========================
setup at SS                    -50.3 ps, 267 endpoints   -66.5 ps, 255 endpoints
setup TNS at SS                -4,901 ps                 -4,698 ps
hold, every mode and corner    passes (+1.0 ps at FF)    passes (+1.8 ps at SS)
pins over 100 ps, SS/TT/FF     275 / 107 / 80            296 / 105 / 82
worst transition at SS         239.1 ps                  227.7 ps
port register skew (clk, SS)   52.6 ps, fails            46.6 ps
clock arrival, clk, SS/TT/FF   527.6 / 395.4 / 319.2 ps  525.9 / 394.1 / 318.1 ps
clock arrival, ring_clk, SS    396.0 ps                  385.8 ps
IR drop                        2.48%                     2.48%
cell area                      6,671.7 um2               6,666.0 um2
=============================  ========================  ========================

DRC, LVS, routing, grid, IR drop, gate-level runs, equivalence, coverage
(98.4% of lines, 98.0% of branches) and mutants (100%, 90% of control)
pass. The worst transition pins are the clock junction's branch buffers
(``clk_branch_west39608/A``, 227.7 ps at SS), whose net keeps its detour
(tenth pass, section 6), then planned pass-through repeaters
(``repeater5281/A``, 200.4 ps).

5 Own checks on the final of the chain
======================================

``make flat-timing targets-salu xprop-gates``, ``make scan-sim`` on the
final netlists and ``make b0-margin-salu`` (slice of the ninth pass, top
of run 67):

=============================  ===========================  ============================
Check                          Final of ``d562c30``          Final of ``0092620``
=============================  ===========================  ============================
flat setup, func SS            -54.9 ps                     -65.3 ps
flat conservative-update loop  +7.1 ps (passes)             -9.6 ps
flat hold, func FF             -14.2 ps                     -11.0 ps
flat hold, shift FF            -16.3 ps                     -14.0 ps
levels' mean arrivals, FF      47.2 ps                      47.0 ps (limit 30 ps)
levels' mean arrivals, SS      15.2 ps                      17.4 ps
layout targets, top            pass                         pass (SLVT 17.1%, hold buffers 4.16% of the area)
four-state run of the gates    pass                         pass
scan shift, every chain        pass                         pass
=============================  ===========================  ============================

The conservative-update loop misses by 9.6 ps at SS on
``u_row2/cm_cand[26]_reg`` to ``u_row0/minimum_s6[27]_reg``, of which
641.2 ps lie in the top: it passed on the final of ``d562c30`` and is
listed again. ``make b0-margin-salu`` counts at SS 296 pins over 100 ps and
3,773 between 75 and 100 ps, and at FF 78 hold endpoints negative in its
own session with the flow's constraints, where sign-off passes hold at
every corner (noticed in the tenth pass, not traced).
``scripts/cell_kinds.tcl`` counts 52,555 cells at the top (31,968
buffers and inverters: 12,010 from transition repair, 7,619 from
placement repair, 2,849 hold buffers, 1,667 port buffers, 1,538 planned
interface repeaters, 660 from setup repair, 685 of the clock tree, 427
delay buffers), 238,427 in the stage.

6 Hand-off views
================

``make handoff-A0-salu handoff-check-A0-salu`` wrote the top's A0 views
from the final of run 67 and loaded them (11 of 11 passed); the manifest
names the sign-off verdict OPEN. The slice's views of both revisions are
those of the tenth pass, whose inputs are unchanged. The B0 top has none.

7 Sign-off runs of the slice on this pass's files
=================================================

The slice's builds are those of the tenth pass; no file that their stages
read changed since. On the files of ``e279abd`` (records of this pass),
each run in its own folder, three jobs each, two runs side by side:

==============================================  =====================================================
Run                                             Verdict
==============================================  =====================================================
``salu_row.toml -j 3 --record``                 SIGNOFF PASS, 28 passed, figures unchanged
``salu_row_b0.toml -j 3 --record``              SIGNOFF PASS, 29 passed, figures unchanged
``salu_row.toml -j 3 --release``                SIGNOFF PASS, 29 passed (record compared)
``salu_row_b0.toml -j 3 --release``             SIGNOFF PASS, 30 passed (record compared)
==============================================  =====================================================

``make handoff-A0-salu_row handoff-B0-salu_row`` then wrote the slice's
manifests again, naming these runs (the views themselves were unchanged),
and ``make handoff-check-A0-salu_row handoff-check-B0-salu_row`` loaded
them (11 of 11 passed each).

8 Not done in this pass
=======================

No route with a wider M7 or M6 rule was built. The clock junction's net
was not routed again. The levels' clock offset at FF (47.0 ps against
30 ps in flat timing) and the top's insertion at SS (525.9 ps against
about 450 ps) need the tree rebuilt, which was not done. No
``signoff run --release`` was made at the top, whose open items fail it.
