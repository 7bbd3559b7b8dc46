.. ===========================================================================
.. ninth_pass.rst : the drop and rise buffers made legal, in the build chain
.. ===========================================================================

====================================
Run record: ninth pass
====================================

This pass made the planned drop and rise buffers of ``flow/salu/slice_nets.tcl``
legal and put them into the top's build chain (commit ``c5ffb29``). That
chain routed clean, but on the route's extraction its drop and rise nets
missed the transition limit by up to 591 ps, and its ECO stopped at its
change bound (section 6), so the buffers were taken out of the chain
again; the file stays, not sourced by any stage. The top's final build of
``40305ff`` with the ECO of ``9bd89f0`` stays the one whose sign-off
figures the README gives. Figures are the flow's own stage reports (setup
at SS on placement or global-route parasitics, hold at FF) and, where
named, an own probe on the route's extraction, not sign-off's.

1 Slice and baseline rebuilt
============================

The build folder was empty at the start of this pass, so the slice was
built again from synthesis with ``make views`` (eight threads, twelve for
its route and ECO). Its whole ``signoff run signoff/salu_row.toml -j 3``
(not recorded) gave SIGNOFF PASS with 29 checks passed and the figures of
``runs/signoff.csv`` (setup +4.3 ps, hold +5.8 ps, 147,490 um of wire). The
top's build chain of ``1f3b49b`` on this slice gave the figures of the build
of ``40305ff`` at its first two stages again: -213.4 ps at global placement
and -45.3 ps (TNS -1,122.2 ps, 47,400 cells) after placement (run 54).

2 What stopped runs 47 and 48
=============================

Runs 47 and 48 of the eighth pass reported +118.4 ps at global placement
and then failed in legalization. Their global placement did not end: the
main region's overflow stayed between 0.14 and 0.29 after the second
timing-driven round, rose, the placer reported divergence (GPL-0323) and
went back to its snapshot of iteration 203 to 205 (overflow 0.19). In that
snapshot the hash logic is bunched: in run 49, 3,310 of its gates stood in
one box of 20 x 10.8 um, up to 397% of the bins' area, and legalization
could not spread them within its reach of 500 sites and 100 rows
(DPL-0036 on 60 hash gates in run 49, 44 in run 51). The +118.4 ps is the timing of that bunched snapshot; run
53 gave the same figure again with the registers held above the band.

The cause is the room left to the north registers. With the band at the
bottom of the strip and the registers anchored above it, the registers'
box was 6.5 um lower, and global placement diverged in three of the five
runs with fixed buffers (49, 51 and 53; not 50 and 52). With the registers
anchored from the bottom of the strip as before, over the band, it
converged (runs 55 and 57).

3 Legal sites for the buffers
=============================

The eighth pass put the buffers one site apart in the band's rows and
released them for legalization. This pass puts each on a site of the row,
with the row's orientation, in the row whose first free place lies
nearest its pins' x, two sites from every fixed cell (the detailed
placement pads each cell by one site on each side), and keeps it fixed.
The first form of this overlapped 37 tap cells and broke the padding of 46
buffers (run 50); with the tap cells counted, two buffers overlapped
their neighbours after repair (run 52; one of them then had the master
BUFx12f_ASAP7_75t_SL, and its master before repair was not read). The buffers are now released
during detailed placement only, by a trace in ``flow/salu/setup.tcl``, and
fixed again after it. The band is 6.48 um tall (24 rows, of which the
buffers take the 23 above the slices' halo); there the 494 buffers of each
column stand within 0.05 um of their pins' x, and in a band of 3.24 um
(11 rows) within 0.41 um.

4 Runs
======

Runs 49 to 52 read timing views of the slice written from its global route
(scratch), because the slice's final views were not yet built; their
timing is not comparable with the other runs. All ran on eight threads but
49 to 52 (three to four). Band: rows of the band; registers: where the
north registers are anchored; band in um.

=====  =====  ================  ===================================  ============  ===========  ===========  ===========
Run    Band   Registers         Buffers                              global        place        tree         grt
=====  =====  ================  ===================================  ============  ===========  ===========  ===========
49     3.24   above the band    fixed, one site apart                +98.0 (div)   DPL-0036     \-           \-
50     6.48   above the band    fixed, one site apart                -420.7        overlaps     \-           \-
51     3.24   above the band    fixed, clear of taps                 +98.0 (div)   DPL-0036     \-           \-
52     6.48   above the band    fixed, clear of taps                 -685.3        overlaps     \-           \-
53     6.48   above the band    fixed, released in legalization      +118.4 (div)  \-           \-           \-
54     \-     strip bottom      none (flow of ``1f3b49b``)           -213.4        -45.3        \-           \-
55     6.48   strip bottom      fixed, released in legalization      -178.1        -16.1        +9.1         -133.4
56     6.48   above the band    moved by global placement, put back  -790.6        \-           \-           \-
57     6.48   strip bottom      as 55, drops not chained             -339.3        -105.6       -22.5        -139.0
58     6.48   strip bottom      as 55, index logic in regions        -2232.5       \-           \-           \-
=====  =====  ================  ===================================  ============  ===========  ===========  ===========

Setup WNS in ps at SS; (div): global placement diverged and went back to a
snapshot. Run 53 was stopped after global placement, run 56 too: there the
buffers were left to global placement and put back to their planned
places after it, up to 237.8 um from where it had moved them.

Run 55 is the build chain of ``c5ffb29``: a scratch copy with the same
settings gave the same placement and tree reports as the build folder. Its figures against the build of
``40305ff`` at the same stages:

==========================  ====================  ====================
Figure                      ``40305ff``           ``c5ffb29`` (run 55)
==========================  ====================  ====================
global placement, SS        -213.4 ps             -178.1 ps
placement, SS               -45.3 ps              -16.1 ps (TNS -76.3)
clock tree, SS              +5.6 ps               +9.1 ps
global route, SS            -109.0 ps             -133.4 ps (TNS -2,599.7)
global route, hold SS, FF   \-                    +9.8, +9.7 ps
cells after the tree        48,445                41,735
cells after global route    49,567                42,806 (17,662 buffers)
hold buffers                \-                    2,285 (225.3 um2)
overflow                    2,037                 1,548 (M6 873, M4 402, M2 251)
pins over 100 ps at SS      1,358                 1,714
==========================  ====================  ====================

Run 57 gave every drop buffer its input on the net's own trunk instead of
chaining the drops of a net from its driver, so that repair can buffer the
trunk along the strip. It took the global route's transition misses to
1,168, but its overflow to 2,989 (M6 1,642, M4 762, M2 564), its cells to
48,272 and its TNS at SS to -6,134.4 ps, so the chained form stays.

5 The global route of run 55
============================

The worst setup paths at SS end at the per-slice index pins of column 0
(``u_row0`` and ``u_row2``, ``req_index``). The worst (-133.4 ps) starts at
``u_hash.g_row[0].select[0]_reg`` (x 233 um; clock at 510.9 ps, against
252.9 ps at the slice's clock pin), passes six buffers to the hash's
selection logic for column 0, which stands at x 350 to 352 um, above
column 3, then an inverter, two fan-out buffers and five gates, then nine
repair buffers, 27 to 41 um apart, along 305 um of the strip to the drop
buffer of column 0 at x 47 um (406 ps), and the drop itself (59 ps). The
guides of those nine nets climb between M2 and M7 instead of keeping to
M6, and the drop net is on M7 (116 um). The selection logic of a column
is not held near its column, and that is the next cause to remove. The
next class is the hash cycle (``u_hash.crc_value[120]``, -93.0 ps).

Of the 1,714 pins over 100 ps at SS, 788 are slice pins and 420 drop
buffer inputs, on chained drop nets, which repair does not touch; 306 are
pass-through repeaters and 81 rise buffer inputs. The worst is
``repeater_drop6885/A`` at 545.1 ps. The ECO stage releases the planned
nets for its repair.

One step against that cause was tried (run 58, scratch, two threads):
each column's selection logic, found from its index pins back to the CRC
registers (about 430 cells a column, 66 shared between columns left free),
was kept in a region of the north strip above the column, and the 32
select registers were taken out of the north registers' anchoring and put
into those regions. Global placement then ended at -2,232.5 ps at SS on the
conservative-update loop, whose ``u_min4_b`` cells drove 52 to 77 fF; its
timing-driven repair added 3,201.5 um2 of buffers (+71%, against 618.8 um2
in run 55) and its wire length was 1.95e6 um (0.98e6 um in run 55). It was
stopped there, and its cause was not read.

6 Route and ECO of run 55
=========================

The detailed route (fourteen threads) was clean after seven iterations
(21,106 violations after the first) in 1,895 s; the build of ``40305ff``
took 5,542 s. The ECO stage released 4,026 planned nets (the drop, rise and
pass-through nets), found 3,091 nets over the transition limit on the
route's extraction, and inserted 5,378 buffers in 3,070 nets and 453 hold
buffers. With 1,483 cells resized, 83 moved and 3,697 rewired, it changed
17.32% of the 42,806 cells and stopped at its bound of 10% (FLW-0215),
before its route; the build has no final stage.

An own probe extracted the detailed route as the ECO stage does and read
it at SS (not sign-off's figures): setup -207.9 ps (TNS -8,653.5 ps), the
worst again at the index pins of column 0 (``u_row2/req_index[6]``), the
hash cycle at -165.4 ps. 4,179 pins were over 100 ps, by the driver of
their net:

================================================  ======  ==========
Net, driver                                       Pins    Worst (ps)
================================================  ======  ==========
chained drop net, BUFx12f                         1,502   590.9
last drop of a chain or single drop, BUFx6f       737     312.5
pass-through segment, BUFx4f                      329     264.3
rise net, the slice's output                      806     312.1
request driver made INVx4 beside its register     174     245.6
other nets                                        505     159.0
pins that the probe did not resolve               125     236.3
================================================  ======  ==========

Three nets read on that route: the chained drop net of
``repeater_drop6886`` (BUFx12f) carries 66.1 fF of wire to the next drop
buffer 164 um west and to its column's two pins; the single drop that
follows (BUFx6f) carries 23.9 fF, with 113 um of M7; a rise net from a
slice's result pin carries 31.8 fF, with 117 um of M7. Every rise net is
driven by the slice's own output, whose port buffer is a BUFx4 in the
slice's flow. The drops do run on M7 as planned. Read over all 1,176
drop buffers on the same extraction (own probe, SS), the transition at the
far pins comes from the wires, not from the drivers: the worst chained
drop (``repeater_drop6342``, BUFx12f) has 29.3 ps at its output and
590.9 ps at its far pin. The far pins of the 578 chained drops see a
median of 194.4 ps, and those of the 597 single drops (BUFx6f, about
120 um of M7 and two slice pins) a median of 118.1 ps (worst 312.5 ps). A
drop of minimum-width M7 across a slice thus misses 100 ps at SS even
alone, and larger drivers would not change that; wider wires on the drops
(a non-default rule) or less resistance in their path would.

A wider rule has its own cost, computed here and not built: M7 takes the
widths 0.032, 0.16, 0.288 um and wider (the kit's width table), a wire wider
than 0.033 um keeps 0.072 um from its neighbours, so a 0.16 um drop takes
four tracks of the 0.064 um pitch, and a slice 95.9 um wide has 1,498 M7
tracks over it: room for the 294 drop nets of a column (1,176 tracks), not
for its 494 drop and rise nets (1,976 tracks).

The placed picture of run 55 is ``salu_placed_c5ffb29.png`` (the band of
buffers along the bottom of the north strip).

The plan therefore needs, before it can return to the chain: drop and
rise wires with less resistance than minimum-width M7 (a wider rule on
those nets), the drops of a net driven by repeaters of their own along
the strip rather than one chained net each, and a result driver strong
enough for about 120 um of M7 at the slices' pins (the slice's output port
buffers, or a rise buffer in the central channel beside each pin). None of
these was built.

7 Not done in this pass
=======================

No final stage and no whole sign-off run were made on the chain of
``c5ffb29``. The chain of ``1f3b49b`` is again the build chain (setup,
Makefile and specification as there); its final build of ``40305ff`` with
the ECO of ``9bd89f0`` was not rebuilt in this pass.
