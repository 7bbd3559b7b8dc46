.. ===========================================================================
.. sixth_pass.rst : the hash cycle on the extracted top, followers of the pass-through registers
.. ===========================================================================

====================================
Run record: sixth pass
====================================

1 The top build of ``438d51b`` on its extraction
================================================

The routed database of the top's build of ``438d51b`` (``5_2_route.odb``,
fifth pass) was extracted in an OpenROAD session (``extract_parasitics``,
written with ``write_spef`` and read back with ``read_spef``) and timed at
SS with the clock tree propagated. Parasitics extracted in the session and
not written and read back did not annotate the timer: the same session
reported +97.7 ps, which is not a figure of the design.

On the read-back SPEF setup at SS was -103.5 ps, total -18,789.5 ps. The
worst paths were:

* ``key_mask[232]`` to ``u_hash.crc_value[46]``, -103.5 ps. The launch clock
  arrives at 501.9 ps (late, derated) and the capture clock at 449.8 ps
  (early), with 17.1 ps of pessimism removed: the two paths share the tree
  only down to ``clk_registers_root``, at 111 ps. Each of the twelve copies
  of the ``key_mask`` gates (four gates, three copies each) has its own
  chain of 11 to 12 ``BUFx2`` delay cells, about 230 ps, so the 5% derates
  act on about 370 ps of tree that the two ends do not share.
* ``sample_key[222]`` to the CRC registers, -61.8 ps. ``sample_key`` is
  held in the input-port registers, launched at 517 ps; their clock cannot
  be moved, since the port skew is bounded at 5% of the period or 30 ps.
* ``crc_value`` to ``u_row2`` request index, -0.3 ps: the CRC registers'
  clock cannot be delayed to help the cycle before it.
* Requests into group B, -95.8 ps, and the ``key_mask`` gates' enable
  setup, -34 ps.

So the hash cycle cannot be closed by moving clock arrivals: the cycle's
wires are long (the hash logic spread over 39 to 401 um in x, tenth to
ninetieth percentile), and placement is what limits it.

2 The ECO stage's incremental global route
==========================================

The ECO stage (``flow/lib/eco.tcl``) routes its new and changed nets with
``global_route -end_incremental``, which takes the router's defaults: 50
congestion rounds and no overflow allowed. The top's first global route
ends with overflow (2,363 in the build of ``438d51b``), so on that build the
ECO's incremental route ran on one thread for more than an hour in the
maze router without ending, and was stopped; a second attempt with the
options below was still in it after 27 minutes when the machine was
restarted, and its end is not known. The top's ECO script
(``flow/salu/eco.tcl``) now gives the incremental route the top's global
route options: overflow allowed and five congestion rounds.

3 The slice built again
=======================

The build folder was empty at the start of this pass, so the slice was
built again from synthesis with ``make salu_row-final views`` on commit
``9d5df37`` (eight threads, detailed route and ECO on twelve, alone on the
machine). Its stages gave the figures of the fifth pass: setup at SS +4.5 ps
after the tree, +3.1 ps after the global route and +6.2 ps after the ECO,
23,234 cells and 2,950.8 um2 of cell area. The detailed route took 1,687 s
and the ECO 1,095 s (2,597 s and 1,432 s in the fifth pass, beside other
runs). Its sign-off records of the fifth pass stand for this build.

4 Followers of the pass-through registers
=========================================

The fifth pass left one item untried (``fifth_pass.rst``, section 5): the
first build's global placement, with the inverter after each pass-through
register moved beside its register right after it. ``anchor_passthru``
(``flow/salu/repeaters.tcl``) now notes, for each of the 1,024 fixed
registers, the inverter or buffer that it drives, and ``follow_registers``
puts each beside its register once, when the timing-driven global placement
ends; detailed placement legalizes them there. The inverters no longer join
the registers' regions.

The top was built with this change on commit ``40305ff`` (eight threads).
Global placement (541 s) moved the 1,024 followers, the furthest by
184.9 um. After detailed placement every follower stands within 2.3 um in x
and 1.6 um in y of its register's east edge, and the ``salu_hash`` cells
span 65.9 to 396.0 um in x (tenth to ninetieth percentile; 39 to 401 um in
the build of ``438d51b``).

==========  ==========  ===========  ==========  ============  ==========
Stage       SS setup    SS TNS       FF hold     Hold buffers  Time
==========  ==========  ===========  ==========  ============  ==========
3_1_global  -213.4 ps   -12,917.0    \-          \-            541 s
3_place     -45.3 ps    -1,122.2     \-          \-            373 s
4_cts       +5.6 ps     0            +1.2 ps     1,886         1,219 s
5_1_grt     -109.0 ps   -8,801.1     +10.0 ps    2,340         1,091 s
==========  ==========  ===========  ==========  ============  ==========

The build of ``438d51b`` had -542.4 ps after global placement and
-210.7 ps (total -14,757.3 ps) after placement.

The placed top of this build is drawn in ``salu_placed_40305ff.png``
(``make build/salu/placed.png``): the hash, ingress and collect logic in
the north strip, the ``salu_min4`` groups in the central channel, and the
pass-through registers with their followers in the west and east strips.

After the global route's repair on its parasitics (overflow 2,037 after
five rounds, 1,263 of it on M6) the worst paths at SS are the
conservative-update loop into group B (``u_row5`` and ``u_row7``
``cm_min``, -109.0 ps; the ``u_min4_b`` result passes through a chain of
seven repair buffers on its way to the rows) and requests into group B
(``req_operand[115]``, -98.6 ps), 20 endpoints in all; the hash cycle is
not among them. 1,363 pins are over the transition limit on the route's
parasitics, the worst on planned pass-through segments of about 107 um
(``repeater5331/A``, 331.2 ps, at 40 um in height), which repair leaves to
the ECO on the extracted wires.

5 The ECO of the build of ``40305ff``
=====================================

The detailed route on fourteen threads ended clean (no violation, no
antenna violation) in 5,542 s. The planned pass-through nets were kept from
repair in the stages before; the global route's parasitics showed why that
no longer holds at the ECO: where M6 is full over the slices the router
took such a segment round them, ``repeater_net5331`` for instance 103 um on
M2 along the die's south edge, 37 um below its repeaters at 40 um in height.
The top's ECO script now releases the 2,050 planned nets when the repair
starts (``release_planned_nets`` in ``flow/salu/eco.tcl``; FLW 230 stops
the stage if a kept net is not a planned one, seen to fail on a copy of the
global route's database with another net kept).

On the extracted route the ECO's repair found 1,518 transition violations
(10% margin) and inserted 2,470 buffers on 1,511 nets, resizing 382 cells.
Its setup repair then took setup at SS from -117.2 ps (415 endpoints; the
conservative-update loop into ``u_row7`` and requests into group B worst,
the hash cycle's CRC registers among the worst once those were repaired) to +5.0 ps with 1,414 resizings
(684 up, 730 threshold swaps), 283 pin swaps and 2 buffers, and hold repair
added 163 buffers (hold from -2.3 ps to +5.0 ps, on the west pass-through
registers). The ECO changed 8.30%
of 49,567 cells (2,472 repair buffers, 163 hold buffers, 1,480 resized,
1,923 rewired), under the A0 stage's bound of 10%, and destroyed the wires
of 4,214 nets. These figures are the repair's own: the new nets have no
extracted wires during the repair.

The ECO then entered its incremental global route (``global_route
-end_incremental`` with overflow allowed and five rounds) at about 16:00 on
one thread. Stack samples taken with a debugger at about 11 and 29 minutes
(four in all) found it each time in the router's maze routing
(``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``). On copies
of the routed database in sessions of their own: a whole ``global_route``
routes no net that has detailed wires (0 nets routed, 11 s), and with the
wires of 4,197 signal nets (one in twelve) destroyed it routed those 4,197
in 39 s (overflow 710, five rounds), kept the guides of all 47,200 routed
nets and gave guides to the 4,197. The ECO was stopped after 58 minutes in
its incremental route, and the top's ECO script now runs a whole global
route with the stage's options in its place (the repair reads the
extracted parasitics, so no incremental route runs beside it). The ECO
was started again with this change (commit ``5bc2f4e``): its repair gave
the same figures as before, its whole global route of the touched nets
ended within about a minute (with congestion), and its detailed route
(fourteen threads) was in its first pass, 10,009 violations at 30% after
11 minutes, when these records were written. Like the slice's, the ECO's
detailed route passes over the whole die.

6 The ECO's detailed route of the build of ``40305ff``
======================================================

The build folder kept the routed top of ``40305ff`` from the pass before,
and ``make salu-final -o build/salu_row/6_final.odb`` started the ECO
stage again from it (its inputs' signatures unchanged; fourteen threads).
The repair gave the figures of section 5 once more (FLW-0214: 2,472 repair
buffers, 163 hold buffers, 1,480 resized, 1,923 rewired, 8.30% of 49,567
cells; wires of 4,214 nets destroyed, 6,852 nets touched), and the whole
global route of the touched nets ended with congestion (GRT-0115) within
about a minute. The detailed route (``detailed_route -droute_end_iter 64``)
then gave the following violation counts, from its log
(``build/salu/logs/5_3_eco.droute.log``), with the time of each iteration.

=========  ================  ==========  ==========
Iteration  Kind              Violations  Time
=========  ================  ==========  ==========
0          optimization      36,780      35.0 min
1          optimization      2,991       34.3 min
2          optimization      1,888       8.7 min
3          optimization      478         8.0 min
4          optimization      237         4.2 min
5 to 10    optimization      191 to 77   28.8 min
11 to 16   guides, stubborn  77 to 30    76.8 min
17 to 27   mixed             30 to 23    63.0 min
28         guides            \-          stopped
=========  ================  ==========  ==========

The top's first detailed route of the same build (section 5) began with
16,834 violations and was clean after its seventh iteration. From the
ninth iteration on, the ECO's route ran on one thread most of the time
(load average 1.0), that is, on a few tiles of the die, and from the
seventeenth to the 27th iteration it stayed between 23 and 30 violations.
It was not converging, and it was stopped in its 28th iteration, after
260 minutes of detailed routing, with no database written (the stage
writes ``5_3_eco-failed.odb`` only when the route ends), so that run left
nothing for the final stage.

The router writes its violation report only when it ends, so the place
of the last violations is not known. A scratch copy of the ECO (the
stage's script with its detailed route replaced by a write of the
database, eight threads) kept the database after the repair and the
global route of the touched nets: there all 54,032 nets with two pins or
more have guides, 47,183 of them have wires (1,033 clock nets), and the
6,849 new and touched nets have guides but no wires. The ECO's route
therefore threads those 6,849 nets between 46,150 routed signal nets, and
it began with more than twice the first route's violations. The first route of the same
build, all nets from their guides, converged in seven iterations.

The top's ECO script now destroys the wires of every signal net before its
detailed route and routes them all from their guides (the global route's
guides of the routed nets stay, and the ECO's global route gives guides to
the others); the clock nets keep their wires, since the repair timed the
tree as routed and revision B0 freezes it (``flow/salu/eco.tcl``: FLW 233
counts the nets, FLW 232 stops the stage if a signal net has no guide,
seen to fail on the scratch database with one net's guides removed). The
change is expected to cost about as long as the first route (5,542 s); the
ECO was started again with it (commit ``e0a3b20``). Its repair gave the
same figures, FLW-0233 counted 46,150 signal nets' wires destroyed, and
its detailed route gave the following counts.

=========  ================  ==========  ==========  ====================
Iteration  Kind              Violations  Time        First route
=========  ================  ==========  ==========  ====================
0          optimization      21,549      35.5 min    16,834
1          optimization      2,444       46.3 min    3,234
2          optimization      1,465       11.4 min    2,532
3          optimization      330         7.9 min     108
4          optimization      199         5.2 min     17
5          optimization      133         3.5 min     3
6          optimization      96          2.4 min     3
7          guides            96          11.4 min    0 (stubborn)
8          stubborn          57          10.5 min    \-
=========  ================  ==========  ==========  ====================

It converges faster than the route of the touched nets alone (57 against
149 violations after the eighth iteration), but from the fifth iteration
on it falls behind the first route, and its guides and stubborn-tile
iterations run on a few threads, which suggests that the last violations
lie in a few places; where they are, and whether the ECO's cells cause
them, has not been read. The
run was still in its ninth iteration when this session's records were
written, and the session's end stops it. The next step is to read where
those violations are (the router's report at its end, or a report every
few iterations) and to move or resize the ECO's cells there.

7 Revision B0 of the slice, built again
=======================================

``make b0-salu_row -o build/salu_row/6_final.odb`` built the slice's B0
ECO, final stage and views again (four threads for the ECO, beside the
top's ECO route; 3,748 s). The round gave the figures of the fifth pass:
90 transition buffers, 445 hold buffers and 4 resized of 23,234 cells
(2.32%), a clean route, and on its extraction setup at SS +6.2 ps, hold at
FF +0.8 ps before and +1.3 ps after, 42 pins over 75 ps at SS before and
none after (worst 72.6 ps). The sign-off records of that build in the fifth
pass stand for it.

8 Open
======

* The top build of ``40305ff``: the ECO's detailed route did not converge
  (23 to 30 violations over eleven iterations, 260 minutes in all); with
  every signal net routed again from its guides it had 57 violations after
  eight iterations and was still running at the session's end; the place
  of the last violations, the final stage and the whole sign-off run.
* M6 over the slices: the global route sends planned pass-through segments
  round the slices on M2 where M6 is full; the ECO now buffers them, which
  adds cells.
* Revision B0 of the top, its hand-off views, and release 1.0.
