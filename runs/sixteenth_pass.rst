.. ===========================================================================
.. sixteenth_pass.rst : the top's final on the repair stage after its ECO
.. ===========================================================================

====================================
Run record: sixteenth pass
====================================

The pass took the clock and hold repairs on the top's routed ECO into the
build chain: the top's final now reads the repair stage
(``flow/salu/close.tcl``, ``make salu-close``) and no longer the ECO
(commit ``ee10cbd``). Run 81 is that stage on the ECO of run 77, followed by
the final, a whole sign-off run, the own checks and the top's A0 views.
Figures are from run 81 unless another run is named.

1 Why the stage left the hold endpoint
======================================

Sign-off reads ``scan_in[9]`` to ``u_ring_stop.beat_index[2]_reg/SI`` at
-1.5 ps at FF on run 77; run 80's hold repair read it above its margin of
5 ps. A scratch session on the final of run 77 (every corner loaded, the
flow's extraction, the top's SDC) read it at +11.5 ps at FF, +21.1 ps at
TT and +37.3 ps at SS.

The difference is in the port budgets. The SDC sets each input delay from
``at_mean_arrival``, the register whose clock arrives nearest the clock's
mean. With every corner loaded, that is the register nearest the mean at
all corners at once; sign-off loads one corner a session, and its
reference is the register nearest the mean at that corner alone. The same
session read, for each clock and corner, the difference between the two
references' clock arrivals:

=========  ======  =========================  =================================  ===========
Clock      Corner  Reference, every corner    Reference, the corner alone        Difference
=========  ======  =========================  =================================  ===========
clk        SS      ``req_instr[10]_reg``      ``u_hash.crc_value[33]_reg``       -10.5 ps
clk        TT      ``req_instr[10]_reg``      ``req_operand[127]_reg``           -9.3 ps
clk        FF      ``req_instr[10]_reg``      ``core_hold_rdata[33]_reg``        -8.4 ps
ring_clk   SS      ``ring_hold_write_reg``    ``u_ring_stop.beat_data[14]_reg``  +12.5 ps
ring_clk   TT      ``ring_hold_write_reg``    ``u_ring_stop.beat_data[9]_reg``   +14.3 ps
ring_clk   FF      ``ring_hold_write_reg``    ``u_ring_stop.beat_data[9]_reg``   +14.7 ps
=========  ======  =========================  =================================  ===========

sign-off's own path report names ``u_ring_stop.beat_data[9]_reg/CLK`` as the
reference of ``scan_in[9]`` at FF. For ``ring_clk`` the flow's reference
clocks 14.7 ps later than sign-off's at FF, so every ring input's hold path
read 14.7 ps better in the flow than in sign-off; ``clk``'s reference
clocks 8.4 to 10.5 ps earlier, so the flow reads its input ports' hold
paths worse than sign-off and their setup paths better (sign-off's setup
misses are inside the top, not on its ports).

The stage's hold step (commit ``ee10cbd``) now reads these differences
from the SDC's chosen references and adds the largest over the corners,
where it is positive, to the hold uncertainty of the clock pins of the
registers that the clock's input ports reach (``scan_en``, free in the
flow and held constant in sign-off's modes, left out). Tried in the same
scratch session on run 77: +14.7 ps on 24 ``ring_clk`` registers; the
endpoint then read -3.2 ps at FF, the only one under the margin. A first
version that kept ``scan_en`` put the uncertainty on all 198 ``ring_clk``
registers and brought internal scan paths under the margin
(``ring_hold_wdata[63]_reg/SI`` at -1.6 ps); it was not run as a stage.

2 Run 81: the repair stage in the build
=======================================

``make salu-close`` on the ECO of run 77 (the flow of ``ee10cbd``,
``CLOSE_REPAIRS`` at its new default ``clock hold``, twelve threads), in
the build folder, took 61 minutes (26.3 GB at most):

* Clock: the same four delay buffers as run 80 taken out
  (``clk_delay39176`` and ``clk_delay39177`` on the branch of
  ``u_passthru.pt_west_valid_reg``, +43.9 ps from the port registers'
  mean on the stage's reading; ``clk_delay39200`` and ``clk_delay39201`` on
  that of ``pt_out_valid_reg``, +51.6 ps).
* Hold: +14.7 ps on 24 ``ring_clk`` registers as above; 4 endpoints under
  the margin, the worst ``u_ring_stop.beat_index[2]_reg/SI`` at -3.2 ps,
  4 hold buffers inserted, the worst endpoint after it
  ``u_ring_stop.beat_data[10]_reg/SI`` at +5.3 ps.
* 0.02% of the 50,597 cells changed (4 added, 4 removed, none moved or
  resized); 17 nets touched, 10 given new global routes without overflow.
* Detailed route: 21 violations after the first iteration (24 minutes),
  none after the second (52 minutes in all); no antenna violation.

On the stage's own extraction, every corner loaded (the run 81 column
with the added hold uncertainty on the 24 ``ring_clk`` registers, the
ECO's column without it):

======  ==========================  ==============  ==============
Corner  Figure                      ECO of run 77   Run 81
======  ==========================  ==============  ==============
SS      setup WNS, TNS (ps)         -48.8, -1283.0  -48.8, -1282.6
SS      hold WNS (ps)               +4.4            +7.8
TT      hold WNS (ps)               +4.2            +9.4
FF      hold WNS (ps)               +3.0            +5.3
SS      pins over 100 ps            340             340
TT      pins over 100 ps            127             127
FF      pins over 100 ps            92              92
======  ==========================  ==============  ==============

``make salu-final`` then wrote the final from the stage's database (11
minutes). Its netlist has neither of the removed delay buffers and 2,895
hold buffers.

3 Whole sign-off run
====================

``signoff run signoff/salu.toml -j 12 --record`` on the final of run 81
(flow of ``ee10cbd``, pending rows of ``188d225``), alone on the machine
but for the own checks and views, ended in 72 minutes with SIGNOFF FAIL:
26 checks passed, slack and electrical open, and levels failed
(``salu_row: no run of its own has judged this GDS``). The slice's GDS in
the build had been written again by its final stage in the fifteenth pass
(a make of the stages' signature files after an edit of
``flow/lib/finish.tcl``): the same database, a GDS whose bytes differ,
which the slice's sign-off run of the thirteenth pass had not read.
Without that run the top counted its own power alone (33.3 mW, against
297.8 mW), and its IR drop read 0.89% on VDD and 0.61% on VSS.

``signoff run signoff/salu_row.toml -j 12 --record`` on the slice's A0
build as it stands then gave SIGNOFF PASS (28 passed, 15 minutes;
``runs/salu_row_signoff.txt``), and the top's whole run was made again
with ``--record`` on the same files: SIGNOFF OPEN in 61 minutes, 27
checks passed, slack and electrical open (``runs/salu_signoff.txt``):

=============  ==============================================
Check          Outcome
=============  ==============================================
slack          OPEN: setup -48.8 ps at SS
               (``req_operand[126]_reg`` to
               ``u_row5/req_operand[126]``, 102 of 8,293
               endpoints, 1.273 ns in all), as in run 77;
               hold passes at every corner and mode: +16.5
               ps at SS, +14.8 ps at TT, +5.3 ps at FF
               (``req_instr[30]_reg`` to
               ``u_row3/req_instr[6]``), against -1.5 ps at
               FF on ``scan_in[9]`` in run 77
electrical     OPEN: 340 pins over 100 ps at SS (127 at TT,
               92 at FF), worst ``repeater5972/A`` 237.9 ps,
               as in run 77
clocks         PASS (16 of 16): port skew 28.4 ps at SS
               (``sample_thread_reg``), 31.6 ps at TT,
               33.8 ps at FF, 0 of 1,815 port registers
               over 50 ps; clock transition 35.0 ps at TT;
               mean arrival at the port registers, SS /
               TT / FF: ``clk`` 448.6 / 337.0 / 273.3 ps
               (1,815 registers), ``ring_clk`` 350.8 /
               273.7 / 228.9 ps (43 registers)
ir             PASS: 1.58% on VSS, 1.24% on VDD, as in run 77
power          PASS: 297.8 mW at TT, each slice at the
               33.07 mW of its own run
drc            PASS (the deck on 238 of 1,188 windows, as
               sign-off draws them)
levels         PASS: the slice's run says PASS on this GDS
=============  ==============================================

Every other check passes as in run 77: lock, size, design, structure,
equivalence, bench, crossings, RTL, coverage, gate-level runs, placement,
grid, macros, parasitics, corners, mutants, LVS, exceptions, constrained,
SDC, routing and goals. The run wrote its figures to ``runs/signoff.csv``.

4 Own checks on the final
=========================

``make -k flat-timing targets-salu b0-margin-salu`` and ``make
xprop-gates`` on the final netlists (slice of the thirteenth pass, top of
run 81, the flow's extraction), beside the sign-off runs:

=================================  ==========================================
Check                              Outcome
=================================  ==========================================
Flat timing, func at SS            setup -44.4 ps; loop -35.9 ps
                                   (``u_row1/cm_cand[16]_reg`` to
                                   ``u_row2/minimum_s6[15]_reg``, 688.8 ps
                                   in the top); hold +16.5 ps; levels'
                                   mean arrivals 12.7 ps apart (449.6 ps
                                   in the top, 452.8 to 462.4 ps in the
                                   slices)
Flat timing, func at FF            hold -3.9 ps (``req_instr[30]_reg`` to
                                   ``u_row3/u_request.instr_s2[6]_reg``);
                                   setup and loop pass; levels' mean
                                   arrivals 21.7 ps apart (277.6 ps in
                                   the top, 291.4 to 299.3 ps in the
                                   slices)
Flat timing, shift                 hold -3.3 ps at FF; SS passes
Layout targets                     pass: channels 10.8 to 11.7 um, SLVT
                                   9.6%, hold buffers 4.48% (2,895)
Four-state gates                   6 of 6 passed
B0 margin                          func at SS: 340 pins over 100 ps, 3,615
                                   between 75 and 100 ps (127 and 547 at
                                   TT, 92 and 363 at FF); no hold endpoint
                                   negative at A0; endpoints that B0's
                                   uncertainty makes negative: func 1 at
                                   FF, shift 1, 9 and 6 at SS, TT and FF
=================================  ==========================================

Each flat timing log has 1,254 lines ``Warning 101: flat_timing.tcl line
1, object 'NULL' not found`` ahead of its parasitics check; their cause was
not read in this pass, and the check's items passed.

5 Top A0 hand-off
=================

``make handoff-A0-salu`` wrote the top's A0 views again from the final of
run 81 (GDS, netlist, abstract, SPEF, Liberty at SS, TT and FF, one corner
a session, and the SDC of both modes), and ``make handoff-A0-salu_row``
copied the slice's GDS as it stands into its A0 views; their manifests
name the whole runs above (the top's OPEN, the slice's PASS), both on
the same GDS and database.

6 Not done in this pass
=======================

Setup at SS (-48.8 ps) and data transition (340 pins over 100 ps) are as
in run 77: no repair of them was tried, since repairs of the size that
they need did not route on the routed ECO (run 79), and the row channel was
not widened. No B0 attempt and no release of the top were made. ``make
scan-sim`` reads the stitched netlists, which run 81 does not change, and
was not run again.
