.. ===========================================================================
.. fifteenth_pass.rst : repairs on the top's routed ECO, and why it misses
.. ===========================================================================

====================================
Run record: fifteenth pass
====================================

The top's build is that of run 77 (fourteenth pass): its final is not
changed in this pass. The pass read where the top's transition misses come
from, tried a repair stage on the routed ECO that keeps the other nets'
global routes (``flow/salu/close.tcl``, commit ``f2920cc``), and wrote the
top's A0 hand-off manifest. Figures are from the run 77 databases and the
whole sign-off run of run 77 unless another run is named.

1 Where the transition misses come from
=======================================

An own probe (scratch, not committed) read each of the 340 pins over
100 ps at SS in the whole run's report on sign-off's SS extraction, and
the routed length of each of their 276 nets by layer in the final's DEF.

=====================================  ==========================
Figure (276 nets with a pin over)      Value
=====================================  ==========================
Median pins' box                       97.9 um
Median routed length                   138.7 um
Nets routed over 1.5 times their box   167
Nets with more than 40 um on M2 to M5  109
Drivers                                ``BUFx6f`` planned repeaters
                                       and repair buffers, ``INVx4``
                                       pass-through drivers, ``BUFx3``
                                       and ``BUFx2`` placement buffers,
                                       a few hash and logic gates
=====================================  ==========================

The worst nets are not straight crossings of a slice: ``repeater_net5972``
(237.9 ps at its far pin, a box of 106.8 um) runs 202.6 um, 98.3 um of it on
M2 to M4; ``repeater_net5098`` (213.5 ps) runs 178.6 um on M3 to M5 only.
A straight M6 segment of 107 um on the platform's figures (11.9 ohm and
0.176 fF per um) would carry about 1.3 kohm and 19 fF, a wire delay near
12 ps. The misses therefore come from detours onto the lower layers, not
from the length of a crossing alone.

The detours follow the global route's overflow. The ECO's global route of
run 77 ended with an overflow of 2,587 (M6 1,767, M4 442, M2 377, no other
layer over 1), all of it horizontal, and 2,043 of it (79%) between y = 100
and 130 um: the row channel between the two slice rows (y = 114.5 to
125.3 um) and the M6 tracks over the 15 um of each row beside it, where the
results, the requests to the south row, the conservative-update operands
and the repair buffers of all three cross the die east and west. The
channel is 10.8 um high against the plan's bound of 12 um for a channel.

2 A repair stage on the routed ECO
==================================

``flow/salu/close.tcl`` (``make salu-close``, eight threads) runs on the
ECO's database and extraction. Its first run (run 79) took two delay
buffers each out of the dedicated clock branches of ``pt_out_valid_reg``
(+51.6 ps from the port registers' mean on the stage's own reading,
against 52.9 ps in sign-off) and ``u_passthru.pt_west_valid_reg``
(+43.9 ps), repaired transition (540 pins over 90 ps; 588 buffers in 536
nets), setup (133 endpoints; 164 cells resized, +5.1 ps on the repair's own
estimate) and hold (4 buffers), 1.51% of the 50,597 cells in all, and
legalized them with every other cell locked (none moved).

Its routes did not converge:

* The incremental global route (``global_route -start_incremental`` and
  ``-end_incremental``) ran 17 minutes on one thread on the 1,185 nets
  that the stage had touched, without ending, and was stopped. A plain
  global route of the nets without wires, the others' wires taken as
  obstacles, routed 1,469 nets in 49 s with an overflow of 570.
* The detailed router keeps the wires of the other nets (run 80 below
  shows it) and routes the nets without wires among them. The first
  iteration of run 79 left 20,148 violations, as many as the ECO's route
  of every net had. Its third iteration stopped on a pin without an
  access point (DRT-1231, ``cfg_addr[2]_reg/SE``); the stage destroyed
  that net's wires and routed again from the start. The second route went
  from 21,131 violations to 971 by its seventh iteration and stayed at 971
  to its 64th: 432 shorts, 224 end-of-line keep-outs, 166 cut spacings, 84
  metal spacings and 65 others, mostly on M2 to M4 in and beside the row
  channel, where the new routes had to pass the overflowed band among the
  kept wires. Each route took about 80 minutes (eight threads).

The stage then stopped on a parse error in its own script, which had been
edited while it ran (the tool reads its script as it goes), before its
route check; with 971 violations that check would have failed it. The
final keeps reading the ECO (commit ``f2920cc`` makes the stage opt-in).

3 Repairs of the clock and hold alone
=====================================

Run 80 (a scratch folder, the script of ``f2920cc`` with
``CLOSE_REPAIRS="clock hold"``, twelve threads) made the same clock change
and repaired hold alone: 3 hold buffers (3 endpoints under the margin of
5 ps on the stage's reading with every corner loaded, the worst
``u_ingress.sample_operand[46]_reg/D`` at +3.0 ps) and the 4 delay buffers
taken out, 0.01% of the cells. Its global route gave 8 nets new routes
without overflow; the first iteration of its detailed route ended at 25
violations after 23 minutes and the second at none (43 minutes in all).
On its own extraction, every corner loaded:

======  ==========================  ==============  ==============
Corner  Figure                      ECO of run 77   Run 80
======  ==========================  ==============  ==============
SS      setup WNS, TNS (ps)         -48.8, -1283.0  -48.8, -1282.6
SS      hold WNS (ps)               +4.4            +7.8
TT      hold WNS (ps)               +4.2            +9.4
FF      hold WNS (ps)               +3.0            +5.3
SS      pins over 100 ps            340             340
======  ==========================  ==============  ==============

Its database was taken through the final stage in the same scratch
folder (``flow/lib/finish.tcl``, the ECO's name linked to it), and read by
``signoff run`` with ``--only slack,clocks,electrical`` on a copy of the
top's configuration that names those files (a partial run, no sign-off;
the copy's name has no pending rows, so open items read as failures):

=============  ==========================================================
Check          Outcome on the final of run 80
=============  ==========================================================
clocks         PASS (16 of 16): worst port skew at SS 28.4 ps
               (``sample_thread_reg``), against 52.9 ps on
               ``pt_out_valid_reg`` in run 77; 0 of 1,815 port registers
               over 50 ps at any corner
slack          setup -48.8 ps at SS (102 endpoints, 1.273 ns), as in run
               77; hold -1.5 ps at FF in both modes on ``scan_in[9]`` to
               ``u_ring_stop.beat_index[2]_reg/SI``, as in run 77
electrical     340 pins over 100 ps at SS (127 at TT, 92 at FF), as in
               run 77
=============  ==========================================================

The clock change closes the port-skew miss. The hold miss stays: the
stage's hold repair, timed with every corner loaded, read that endpoint
above its margin of 5 ps and left it, while sign-off, one corner at a
time, reads -1.5 ps; a repair of that endpoint needs a reading in a
session with the FF corner alone.

The two runs show that the top's routed ECO takes a handful of new nets,
but not the 1,469 of a transition, setup and hold repair of the size that
its misses need: those need room in the row channel's band, which the
ECO's global route had already overflowed. Run 80 is not the top's build:
it was made in a scratch folder on twelve threads, the build chain does
not use the stage, and no whole sign-off run was made on it.

4 Top A0 hand-off
=================

``make handoff-A0-salu handoff-check-A0-salu`` wrote the manifest of the
top's A0 views of run 77, which names the whole sign-off run of run 77
(verdict FAIL) on the same GDS and database, at commit ``f2920cc`` with no
file modified, and loaded every view back (11 of 11 passed).

No layout picture is committed for these runs: run 79 wrote no routed
database, and run 80 differs from run 77 (``salu_routed.png``) by 3 added
and 4 removed cells.

5 Not done in this pass
=======================

No new final, sign-off run, B0 attempt or release of the top was made.
The row channel was not widened, and no route was tried with the
congested band's horizontal traffic spread differently.
