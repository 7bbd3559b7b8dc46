.. ===========================================================================
.. fourteenth_pass.rst : the top of the mended RTL placed again and closed
.. ===========================================================================

====================================
Run record: fourteenth pass
====================================

The top of the mended RTL (``e495db5``) was placed again with the hash
unit's registers in order, and built from there to its final stage. The
slice's builds are those of the thirteenth pass. Figures are the flow's own
stage reports unless a sign-off run or an own check is named.

1 Hash cycle at placement
=========================

Each CRC bit is the parity of about half of the 256 masked key bits, so
the tree of every bit spans every key register, and the hash cycle is as
long as the key registers are spread. In run 76 the placer left them where
its first pass had put them: the mask registers over 0 to 271 um of the
north strip and the sample registers, which matched none of the anchored
patterns, over 1 to 433 um. The 15,010 hash gates followed them over the
whole width, and the worst path crossed the strip twice through chains of
long-net buffers (300 ps before the first hash gate).

Commit ``987d31a`` puts the 672 hash registers in order over 160 um at the
middle of the strip before they are anchored: the sample and mask
registers of each key bit side by side, bits 0 to 127 west and 128 to 255
east of the CRC and select registers. The stage was run in a scratch
folder on the floorplan of run 76 (same scripts, eight threads) and its
databases taken into the build.

========================  ==================  ==================
Figure                    Run 76              Run 77
========================  ==================  ==================
Key registers, x          0 to 433 um         138 to 298 um
Hash gates, x (10-90%)    55 to 394 um        100 to 318 um
Global placement WNS      -751.4 ps           -119.6 ps
Placement WNS, TNS        -224.0, -20.030 ns  -34.3, -0.707 ns
Cells after placement     53,056              45,738
Clock tree WNS            -100.4 ps           +8.0 ps
========================  ==================  ==================

No hash path is among the twenty worst after placement in run 77; the
worst are the requests into ``u_row5`` and ``u_row7`` and the
conservative-update loop, the classes of the builds before the mend.

2 Bench
=======

Commit ``a6c057d`` adds four directed steps to the bench run
``realign_maintenance``, aimed at the maintenance lane's surviving
mutants: the pass time of each row without traffic, a ring bank read
cancelled in stage 3 by a realigning packet on its bank, the last clear of
a pass cancelled from stage 5, and the first ageing steps of a thread
after its clears were cancelled. The older realignment steps realign with
NOP requests, which cancel nothing since ``d2c136a``. Mutants, from
``signoff run --only mutants`` in scratch folders and from the slice's
``--release`` run:

=======  ======================  ======================  ==================
Level    Before (all, control)   After (all, control)    Survivors after
=======  ======================  ======================  ==================
Slice    27 of 30, 18 of 20      27 of 30, 20 of 20      13, 21, 27
Top      30 of 30, 15 of 20      30 of 30, 18 of 20      92, 110
=======  ======================  ======================  ==================

The survivors are argued equivalent in the *Specification*, section 10,
and none is proved. The step on the first ageing steps rests on the
*Specification*'s ageing order (a pass starts at word 0 after a reset and
is not moved by cancelled clears), which the bench's model does not hold
itself. The benches take 18.6 s and 20.8 s in all.

3 Top build
===========

The top was built from its placement on (run 77, flow of ``987d31a``,
eight threads to the global route and fourteen for the detailed route and
the ECO stage), with the slice's A0 views of the thirteenth pass. Its
stages ran beside the slice's ``--release`` runs and CI, on a machine
that was otherwise idle.

=================  ==========  ============  ==========  ==========================
Stage              WNS (ps)    TNS (ns)      Cells       Time
=================  ==========  ============  ==========  ==========================
Placement          -34.3       -0.707        45,738      816 s (global 522 s)
Clock tree         +8.0        0             46,428      574 s
Global route       -120.8      -7.499        47,257      719 s, overflow 2,321
Detailed route     \-          \-            \-          4,829 s, 0 violations
ECO, extraction    -122.3      -9.324        \-          \-
ECO, after         -48.8       -1.274        \-          5,954 s, 10.43% changed
Final              -48.8       -1.283        50,597      492 s
=================  ==========  ============  ==========  ==========================

The global route's worst paths are the conservative-update loop
(``u_row2/cm_cand[9]`` through ``u_min4_a`` to ``u_row3/cm_min[7]``,
-120.8 ps), whose repair on the route's SPEF had reached +5.1 ps before
its buffers were legalized and routed again; the ECO stage read
-122.3 ps on the route's extraction and repaired it. The ECO changed 2,703
repair and 637 hold buffers and resized 1,591 cells (3,119 planned long-net
drivers sized up among them) and routed every signal net again, clean
after its last iteration. After it the worst setup paths are the requests
into ``u_row5`` and ``u_row7`` (``req_operand[126]``, -48.8 ps), then the
loop (-27.0 ps), and 340 pins are over 100 ps at SS, the worst the
pass-through bus's planned repeaters (``repeater5972/A``, 237.9 ps), the
classes and figures of run 71. Hold after the ECO is +4.4 ps at SS and
-2.1 ps at FF on the ECO's own report (every corner loaded).

4 B0 of the top
===============

``make b0-salu`` ran the B0 ECO (75 ps data transition, 10 ps hold
uncertainty) on the final of run 77 and the B0 slice's views (run 78,
twelve threads, beside the top's sign-off run). Its repair found 2,869
nets over the limit at SS, inserted 3,650 repair and 239 hold buffers and
resized 676 cells (1,458 long-net drivers sized from ``BUFx2`` to
``BUFx6f``), 9.02% of the 50,597 cells, and the stage stopped at the B0
bound of 3% (FLW-0215) before its route. This is the fifth such attempt,
and the first on the mended RTL; the top has no B0 build.

5 Own checks on the final
=========================

``make -k flat-timing targets-salu targets-salu_row xprop-gates
b0-margin-salu`` and ``make scan-sim`` on the final netlists (slice of
the thirteenth pass, top of run 77), beside the top's sign-off run:

=================================  ==========================================
Check                              Outcome
=================================  ==========================================
Flat timing, func at SS            setup -44.3 ps; loop -35.9 ps
                                   (``u_row1/cm_cand[16]_reg`` to
                                   ``u_row2/minimum_s6[15]_reg``, 688.8 ps
                                   in the top); hold +16.5 ps; levels'
                                   mean arrivals 12.7 ps apart (449.7 ps
                                   in the top, 452.8 to 462.4 ps in the
                                   slices)
Flat timing, func at FF            hold -5.1 ps (``req_instr[10]_reg`` to
                                   ``u_row1/profile_index[2]_reg``); setup
                                   and loop pass; arrivals 21.7 ps apart
Flat timing, shift                 hold -3.3 ps at FF; SS passes
Layout targets                     pass: channels 10.8 to 11.7 um, SLVT
                                   9.6%, hold buffers 4.48% (2,891)
Four-state gates                   6 of 6 passed
B0 margin, func at SS              340 pins over 100 ps, 3,614 between 75
                                   and 100 ps; 1 hold endpoint more at B0
                                   (3 at FF)
=================================  ==========================================

The flat hold misses at FF are requests from the top's registers into the
slices, whose clock reads 14 to 22 ps after the top's at FF. The top's
sign-off run, which times the slices by their views, reads +4.4 ps on the
worst of them, the 4 to 6 ps that a block's hold loses inside the top
and some more. ``scripts/cell_kinds.tcl`` counts 50,597 cells at the top
(30,088 buffers and inverters: 9,724 from transition repair, 8,772 from
placement repair, 2,891 hold buffers, 1,673 port buffers, 1,538 planned
interface repeaters, 57 from setup repair, 616 of the clock tree, 292
delay buffers), 229,117 in the stage.

6 Sign-off run of the top
=========================

``signoff run signoff/salu.toml -j 4 --record`` on the final of run 77
(files of ``df38087``), beside the B0 ECO, the own checks and the views.
It ended in 2 h 5 min with SIGNOFF FAIL (26 passed; clocks failed, slack
and electrical open) and wrote its figures to ``runs/signoff.csv``
(power 297.8 mW). The port-skew row was added to ``signoff/pending`` only
after the run began, so the run counts it as failed. Outcomes:

=============================  ==============================================
Check                          Outcome
=============================  ==============================================
slack                          OPEN: setup -48.8 ps at SS
                               (``req_operand[126]_reg`` to
                               ``u_row5/req_operand[126]``, 102 of 8,293
                               endpoints, 1.274 ns); hold -1.5 ps at FF in
                               both modes (``scan_in[9]`` to
                               ``u_ring_stop.beat_index[2]_reg/SI``)
electrical                     OPEN: 340 pins over 100 ps at SS (127 at
                               TT, 92 at FF), ``repeater5972/A`` 237.9 ps
clocks                         FAIL: port skew 52.9 ps at SS on
                               ``pt_out_valid_reg`` (1 of 1,815 port
                               registers), against 50 ps
ir                             PASS: 1.58% on VSS, 1.24% on VDD, at 810
                               and 720 feed points
mutants                        PASS: survivors 92 and 110
lock, size, design,            PASS
structure, equiv, crossings,
rtl, grid, coverage, bench,
placement, macros,
parasitics, corners, power,
lvs,
constrained, exceptions, sdc,
gatesim, routing, drc
=============================  ==============================================

The port-skew miss is new with this build and was not traced; it is
listed in ``signoff/pending`` as ``salu:clocks``. The top's A0 views were
written from this final (``make`` of each view file under
``build/handoff/A0/salu``), but its manifest, which names the whole run's
report, was not, and ``make handoff-check-A0-salu`` was not run.

7 Slice: release runs and views
===============================

On the files of ``a6c057d``, each run in its own folder, two jobs:
``salu_row.toml --release`` gave SIGNOFF PASS (29 passed) and
``salu_row_b0.toml --release`` SIGNOFF PASS (30 passed). ``make
handoff-A0-salu_row handoff-B0-salu_row`` wrote the slice's views of both
revisions from the builds of the thirteenth pass, and ``make
handoff-check-A0-salu_row handoff-check-B0-salu_row`` loaded them (11 of
11 passed each).

8 Not done in this pass
=======================

* A trace or clock ECO of the port-skew miss, and a hold ECO of the one
  scan input path at FF.
* A B0 build of the top, and with it a release of the mended RTL.
