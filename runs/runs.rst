.. ===========================================================================
.. runs.rst : table of the layout runs
.. ===========================================================================

=================
Run table
=================

Each run that reached a stage is listed in the following table. Timing is
setup at SS with ideal clocks, 30 ps of uncertainty and 5% derates, on
placement parasitics. Hold, overflow and DRC are given once the run reaches
the clock tree, global routing and detailed routing, and a dash means that the
run stopped before. Areas are standard-cell areas, without the macros.

==  ========  ==========  ========  ==========  ==========  ======  ========  ====  ==========  ================================
No  Commit    Level       Stage     WNS (ps)    TNS (ps)    Hold    Overflow  DRC   Area (um2)  Record
==  ========  ==========  ========  ==========  ==========  ======  ========  ====  ==========  ================================
1   \-        salu_row    place     +1.1        0           \-      \-        \-    3015        first slice placement
2   \-        salu        place     -101.9      -14159.5    \-      \-        \-    5531.9      ``placement_first_top.rst``
3   \-        salu        place     +0.9        0           \-      \-        \-    6356.1      ``placement_first_top.rst``
4   dc30f21   salu_row    place     -42.7       -3057.6     \-      \-        \-    2890.4      ``placement_landing.rst``
5   dc30f21   salu        place     -43.8       -235.1      \-      \-        \-    6078.5      ``placement_landing.rst``
6   51f05cf   salu_row    grt       -60.0       -4516.5     +5.8    0         \-    \-          ``slice_sram_stacks.rst``
7   f5a215e   salu_row    final     +16.0       0           -1.4    0         4     2924.3      ``first_full_pass.rst``
8   6f86d31   salu        cts       +0.5        0           -18.4   \-        \-    \-          ``first_full_pass.rst``
9   \-        salu_row    cts       +2.4        0           -14.4   \-        \-    \-          ``second_full_pass.rst``
10  815bd96   salu_row    final     +9.9        0           +1.7    0         0     2919.7      ``second_full_pass.rst``
11  \-        salu        grt       +13.6       0           -4.8    90068     \-    \-          ``second_full_pass.rst``
12  \-        salu        grt       +13.6       0           -4.8    6208      \-    \-          ``second_full_pass.rst``
13  fcf447e   salu        grt       -12.8       -34.7       -26.7   2287      \-    6299.0      ``second_full_pass.rst``
14  fcf447e   salu        route     \-          \-          \-      2287      0     6299.0      ``second_full_pass.rst``
15  ee7d7ab   salu_row    final     +16.5       0           +1.1    0         0     2955.0      ``third_full_pass.rst``
16  c0aa446   salu        grt       -94.3       -1195.6     +9.6    2286      \-    6604.1      ``third_full_pass.rst``
17  5ce99b1   salu        grt       -38.8       -211.4      +10.2   2286      \-    \-          ``third_full_pass.rst``
18  c0aa446   salu        final     -86.8       -1502       -8.2    2286      815   6604.1      ``third_full_pass.rst``
19  c413e05   salu_row    final     +9.6        0           +4.0    0         0     2935.9      ``fourth_pass.rst``
20  acedca2   salu        grt       -107.1      -4170.1     +9.9    2081      \-    \-          ``fourth_pass.rst``
21  acedca2   salu        final     -126.4      -10210      -5.3    2081      0     6317.6      ``fourth_pass.rst``
22  a8594a3   salu_row    final     +4.3        0           +5.8    0         0     2950.8      ``fifth_pass.rst``
23  a8594a3   salu_row    b0        +7.1        0           +1.3    0         0     2990.2      ``fifth_pass.rst``
24  \-        salu        place     -237.1      \-          \-      \-        \-    \-          ``fifth_pass.rst``
25  \-        salu        place     -25.1       \-          \-      \-        \-    \-          ``fifth_pass.rst``
26  a8594a3   salu        cts       +5.5        0           +1.8    \-        \-    \-          ``fifth_pass.rst``
27  438d51b   salu        place     -210.7      -14757.3    \-      \-        \-    5895.5      ``fifth_pass.rst``
28  438d51b   salu        cts       -57.5       -1796.9     -7.1    \-        \-    6311.4      ``fifth_pass.rst``
29  438d51b   salu        grt       -95.2       -6427.9     +9.8    2363      \-    6448.1      ``fifth_pass.rst``
30  \-        salu        global    -526.4      \-          \-      \-        \-    \-          ``fifth_pass.rst``
31  \-        salu        global    -542.4      \-          \-      \-        \-    \-          ``fifth_pass.rst``
32  \-        salu        global    -15714.0    \-          \-      \-        \-    \-          ``fifth_pass.rst``
33  438d51b   salu        route     \-          \-          \-      2363      0     \-          ``fifth_pass.rst``
34  9d5df37   salu_row    final     +6.2        0           +5.8    0         0     2950.8      ``sixth_pass.rst``
35  40305ff   salu        global    -213.4      -12917.0    \-      \-        \-    4777.6      ``sixth_pass.rst``
36  40305ff   salu        place     -45.3       -1122.2     \-      \-        \-    5729.2      ``sixth_pass.rst``
37  40305ff   salu        cts       +5.6        0           +1.2    \-        \-    6095.4      ``sixth_pass.rst``
38  40305ff   salu        grt       -109.0      -8801.1     +10.0   2037      \-    6214.2      ``sixth_pass.rst``
39  40305ff   salu        route     \-          \-          \-      2037      0     \-          ``sixth_pass.rst``
40  40305ff   salu        eco       \-          \-          \-      \-        25    \-          ``sixth_pass.rst``
41  038886c   salu_row    b0        +6.2        0           +1.3    0         0     \-          ``sixth_pass.rst``
42  e0a3b20   salu        eco       \-          \-          \-      \-        57    \-          ``sixth_pass.rst``
43  9bd89f0   salu        final     -79.8       -5435.0     -2.6    2467      0     6441.0      ``seventh_pass.rst``
44  289dffb   salu        eco       \-          \-          \-      \-        \-    \-          ``seventh_pass.rst``
45  9bd89f0   salu        eco       -219.2      -10561.2    +2.2    2787      0     \-          ``seventh_pass.rst``
46  \-        salu        grt       -129.0      -6918.2     +10.2   2220      \-    \-          ``eighth_pass.rst``
47  \-        salu        global    +118.4      \-          \-      \-        \-    \-          ``eighth_pass.rst``
48  \-        salu        global    +118.4      \-          \-      \-        \-    \-          ``eighth_pass.rst``
49  \-        salu        global    +98.0       \-          \-      \-        \-    \-          ``ninth_pass.rst``
50  \-        salu        global    -420.7      \-          \-      \-        \-    \-          ``ninth_pass.rst``
51  \-        salu        global    +98.0       \-          \-      \-        \-    \-          ``ninth_pass.rst``
52  \-        salu        global    -685.3      \-          \-      \-        \-    \-          ``ninth_pass.rst``
53  \-        salu        global    +118.4      \-          \-      \-        \-    \-          ``ninth_pass.rst``
54  1f3b49b   salu        place     -45.3       -1122.2     \-      \-        \-    \-          ``ninth_pass.rst``
55  c5ffb29   salu        grt       -133.4      -2599.7     +9.7    1548      \-    5560.6      ``ninth_pass.rst``
56  \-        salu        global    -790.6      \-          \-      \-        \-    \-          ``ninth_pass.rst``
57  \-        salu        grt       -139.0      -6134.4     +9.9    2989      \-    6175.0      ``ninth_pass.rst``
58  \-        salu        global    -2232.5     \-          \-      \-        \-    \-          ``ninth_pass.rst``
59  c5ffb29   salu        eco       -207.9      -8653.5     \-      \-        0     \-          ``ninth_pass.rst``
60  bc8e473   salu        final     -85.4       -4962.2     -6.5    2434      0     6441.3      ``tenth_pass.rst``
61  d562c30   salu        final     -58.6       -3761.0     -4.2    2528      0     6561.7      ``tenth_pass.rst``
62  d562c30   salu        b0        \-          \-          \-      \-        \-    \-          ``tenth_pass.rst``
63  bc8e473   salu_row    b0        +7.1        0           +1.3    0         0     2990.2      ``tenth_pass.rst``
64  d499f84   salu        final     -50.3       -4901.3     +1.0    2334      0     6671.7      ``tenth_pass.rst``
65  d499f84   salu        b0        \-          \-          \-      \-        \-    \-          ``eleventh_pass.rst``
66  \-        salu        final     -86.4       -9386.5     +2.5    2737      0     6909.6      ``eleventh_pass.rst``
67  0092620   salu        final     -66.5       -4698.4     +1.8    2501      0     6666.0      ``eleventh_pass.rst``
68  \-        salu        final     -57.3       -3623.6     -1.2    2473      0     6633.2      ``eleventh_pass.rst``
69  \-        salu        b0        \-          \-          \-      \-        \-    \-          ``eleventh_pass.rst``
70  0092620   salu        b0        \-          \-          \-      \-        \-    \-          ``eleventh_pass.rst``
71  722f2ed   salu        final     -43.3       -2815.0     +0.7    2475      0     6631.5      ``twelfth_pass.rst``
72  \-        salu        grt       -84.7       -6549.4     +10.1   2121      \-    6187.8      ``twelfth_pass.rst``
73  722f2ed   salu        b0        \-          \-          \-      \-        \-    \-          ``twelfth_pass.rst``
74  d2c136a   salu_row    final     +9.8        0           +5.4    0         0     2870.0      ``thirteenth_pass.rst``
75  d2c136a   salu_row    b0        +10.1       0           +0.6    0         0     2919.2      ``thirteenth_pass.rst``
76  e495db5   salu        grt       -209.0      -22450.4    +10.1   3717      \-    7144.2      ``thirteenth_pass.rst``
77  987d31a   salu        final     -48.8       -1283.0     +3.0    2321      0     6432.4      ``fourteenth_pass.rst``
78  987d31a   salu        b0        \-          \-          \-      \-        \-    \-          ``fourteenth_pass.rst``
79  f2920cc   salu        close     \-          \-          \-      570       971   \-          ``fifteenth_pass.rst``
80  f2920cc   salu        close     -48.8       -1282.6     +5.3    0         0     \-          ``fifteenth_pass.rst``
81  ee10cbd   salu        close     -48.8       -1282.6     +5.3    0         0     \-          ``sixteenth_pass.rst``
82  be1a0df   salu_row    final     +9.8        0           +5.4    0         0     2870.0      ``seventeenth_pass.rst``
==  ========  ==========  ========  ==========  ==========  ======  ========  ====  ==========  ================================

Runs 1 to 3 were made on working trees before the first commit of the flow,
so they name no commit. Run 4 and 5 were made on a clean clone with
``make salu_row-place views salu-place`` at the default of eight threads.

From run 6 on, timing is read with the clock tree propagated. Run 6 is the
first slice with its SRAMs in edge stacks, before the minimum of the
conservative update was registered in each row. Run 7 gives the figures of
the whole sign-off run on the extracted slice, hold at FF.

Run 9 is the slice's first clock tree of the second pass, with repeaters on
every clock net; it was not routed. Run 10 gives the figures of the slice's
whole sign-off run, hold at FF. Runs 11 and 12 are scratch copies of the top
built on views of the slice after its tree, judged by two rounds of global
routing (M6 at 0.3 and at 0.0) on one tree, with the north strip already at
30.24 um; their timing is the flow's after that tree.
Run 13 is the top on the routed slice's views: timing on the global route's
parasitics, hold at FF, overflow after five rounds. Run 14 is its detailed
route, with the router's own violation count; its final stage did not end in
the session.

Run 15 gives the figures of the slice's whole sign-off run (SIGNOFF PASS),
hold at FF. Run 16 is the top's global-route stage with the clock balance
and the repair on the route's parasitics, hold at FF and overflow after the
first route. Run 17 is the same stage with the useful skew on the
pass-through cycle, on a scratch copy of run 16's clock tree; it was not
routed further. Run 18 gives the figures of the top's whole sign-off run on
run 16's routed build (hold at FF, DRC markers in the windows drawn).

Run 19 gives the figures of the slice's whole sign-off run on its outline of
95.904 x 112.32 um (SIGNOFF PASS), hold at FF. Run 20 is the top's
global-route stage with the clock tree of gate copies and feeds on M6 and
M7 and the planned pass-through repeaters, hold at FF and overflow after the
first route. Run 21 gives the figures of the top's whole sign-off run on run
20's routed build (hold at FF).

Run 22 gives the figures of the slice's whole sign-off run on the RTL of
``d0f0253`` (SIGNOFF PASS), hold at FF, and run 23 those of its B0 ECO's
whole sign-off run (SIGNOFF PASS, 75 ps transition, 10 ps hold
uncertainty). Runs 24 and 25 are scratch global placements of the top on
four threads with the ``salu_min4`` boxes 40 um and 60 um long, judged after
the placement stage. Run 26 is the first top build of this pass (the flow of
``a8594a3``), stopped in its global route when its pass-through inverters
were found out of the strips. Runs 27 to 29 are the top build of
``438d51b``, with the inverters in the strips' regions, and run 33 its
detailed route, with the router's own violation count; its ECO and final
stages had not ended when the records were written.
Runs 30 to 32 are scratch global placements on four threads of the flow of
``438d51b`` with one change each: the inverters fixed beside their
registers, no timing-driven net weights, and the placer's repair buffers
not kept (diverged); their timing is the global placement stage's.

Run 34 is the slice built again from synthesis in the sixth pass, with the
flow's own figures after its final stage (hold at FF); they equal the
flow's figures of run 22's build (``fifth_pass.rst``, section 1). Runs 35 to 38 are the top build of ``40305ff``, whose pass-through
inverters follow their registers after global placement, and run 39 its
detailed route, with the router's own violation count.
Run 40 is the ECO stage of that build: the repair's figures are in
``sixth_pass.rst`` (section 5), and the violation count is the detailed
router's after its 27th iteration; the route, not converging, was
stopped in its 28th (section 6). Run 41 is the slice's B0 ECO built again on the slice
of run 34, with the figures of its ECO report on the flow's extraction
(setup at SS, hold at FF).
Run 42 is the same ECO with every signal net routed again from its guides;
its violation count is the router's after its eighth iteration, the route
still running when the records were written.

Run 43 is the ECO of the build of ``40305ff`` with one global route of every
signal net after the repair (commit ``9bd89f0``), clean after seven
iterations of its detailed route, and its final stage; its figures are those
of the top's whole sign-off run on that final build (setup at SS, hold at
FF), with the overflow of the ECO's global route. Run 44 is the same ECO
with a 40% transition margin, stopped by its change bound (24.27% of the
cells) before its route. Run 45 is a scratch second ECO round on the
routed database of run 43 that routes only the nets that it touches, with
the figures of its report on its extraction (setup at SS, hold at FF) and
the router's own violation count (``seventh_pass.rst``, section 3).

Runs 46 to 48 are scratch top builds from global placement on the flow of
``5db5a2f`` with the drop and rise buffers of ``flow/salu/slice_nets.tcl``
called from the top's anchors; run 46 with its global route's figures
(setup at SS, hold at FF), runs 47 and 48 with their global placement's
setup, both stopped in the placement stage's legalization (DPL-0036)
(``eighth_pass.rst``).

Runs 49 to 57 are top builds of the ninth pass (``ninth_pass.rst``), all
with the drop and rise buffers but run 54. Runs 49 to 52 read timing views
of the slice written from its global route (scratch) and ran on three to
four threads; their timing is not comparable with the other runs. Runs 49,
51 and 53 report the snapshot to which a diverged global placement went
back. Run 54 is the build chain of ``1f3b49b`` on the slice rebuilt in that
pass, run 55 the build chain of ``c5ffb29`` with its global route's figures
(setup at SS, hold at FF), run 57 the same with the drops of a net
not chained, and run 58 the same with each column's index selection kept
in a region above the column (two threads). Run 59 is the detailed route of
run 55 (clean after seven iterations) and its ECO, stopped by its change
bound (17.32% of the cells), with setup at SS from an own probe on the
route's extraction.

Runs 60 to 63 are the tenth pass (``tenth_pass.rst``). Run 60 is the top
rebuilt from its floorplan on the chain of ``1f3b49b`` (unchanged at
``bc8e473``), with the figures of its ECO's report on its own extraction
(setup at SS, hold at FF from a session with every corner loaded) and the
overflow of the ECO's global route. Run 61 is its ECO and final stage again
with the drivers of long nets sized up (commit ``d562c30``), with the
figures of the top's whole sign-off run. Run 62 is the top's B0 ECO on the
final of run 61, stopped by its bound (12.12% of the cells against 3%)
before its route. Run 63 is the slice's B0 ECO built again, with the
figures of its whole sign-off run, equal to those of run 23. Run 64 is the
ECO and final stage of ``d499f84`` on the route of run 60, built in a
worktree, with the figures of sign-off's slack and electrical checks
alone.

Runs 65 to 70 are the eleventh pass (``eleventh_pass.rst``). Runs 65, 69
and 70 are the top's B0 ECO on the finals of runs 64, 66 and 67, each
stopped by its bound of 3% before its route (10.14%, 5.70% and 10.25% of
the cells). Run 66 is the ECO and final stage with the A0 repair aimed at
the B0 figures (70 ps, hold 5 ps higher), with its own final report's
figures. Run 67 is the ECO and final stage of ``0092620`` on the route of
run 60 (late gate copies' delay buffers taken out), with the figures of
the top's whole sign-off run; run 68 the same with the copies taken to
the mean, with sign-off's slack check alone. Runs 66 and 68 were built in
scratch worktrees.

Runs 71 to 73 are the twelfth pass (``twelfth_pass.rst``). Run 71 is the
top's clock tree, global and detailed route, ECO and final stage of
``722f2ed`` from the placement of run 60 (the slices' clock branches and
the side-strip feeds out of the central channel), with the figures of the
top's whole sign-off run (hold at FF) and the overflow of its ECO's
global route; its tree and global route were built in a scratch worktree on
eight threads and taken into the build folder. Run 72 is the same tree
with the junction change alone, built to its global route in a scratch
worktree, with its global route's figures (hold at FF). Run 73 is the
top's B0 ECO on the final of run 71, stopped by its bound (9.91% of the
cells) before its route.

Runs 74 to 76 are the thirteenth pass (``thirteenth_pass.rst``), all built
from synthesis on the mended RTL in an empty build folder. Run 74 is the
slice and run 75 its B0 ECO, each with the figures of its final stage's
report (hold at FF; both passed their whole sign-off runs). Run 76 is the
top, with the figures of its global route (hold at FF); it reached its
detailed route, and its ECO stage had not ended when the pass ended.

Runs 77 and 78 are the fourteenth pass (``fourteenth_pass.rst``). Run 77
is the top of the mended RTL placed again with the hash registers in
order and built to its final stage, with the figures of that stage's
report (hold at FF); its placement was run in a scratch folder and taken
into the build. Run 78 is the top's B0 ECO on that final, stopped by its
bound (9.02% of the cells) before its route.

Runs 79 and 80 are the fifteenth pass (``fifteenth_pass.rst``): the
opt-in repair stage on the routed ECO of run 77. Run 79 made every repair
(1.51% of the cells); its overflow is that of the global route of the
1,469 nets that it touched, and its detailed route stayed at 971
violations. Run 80 made the clock and hold repairs alone (0.01%), in a
scratch folder on twelve threads; its global route of 8 nets had no
overflow, its detailed route was clean after its second iteration, and
its figures are those of the stage's report (hold at FF).

Run 81 is the sixteenth pass (``sixteenth_pass.rst``): the repair stage
after the ECO of run 77 in the build chain, with its clock and hold repairs
(0.02% of the cells, twelve threads) and the port budgets counted as
sign-off counts them at each corner alone; its global route of 10 nets had
no overflow, its detailed route was clean after its second iteration, and
its figures are those of the stage's report (hold at FF). The top's final
reads it.
