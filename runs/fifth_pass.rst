.. ===========================================================================
.. fifth_pass.rst : slice on the RTL of d0f0253, top with straight pass-through lines
.. ===========================================================================

====================================
Run record: fifth pass
====================================

1 Slice on the RTL of ``d0f0253``
=================================

Commit ``d0f0253`` makes the bank assertion ``read_write_apart`` wait for
four consecutive low cycles of ``reset_n``. Its two registers have no load,
but ABC maps the slice to 19,138 cells (19,115 before), so the slice was
built again from synthesis by ``make build/salu_row/6_final.odb`` (eight
threads, detailed routing and ECO on twelve), now with the ECO stage in its
chain. Its stages, from the flow's own reports with SS and FF loaded for
repair and all three corners in the ECO and final stages, are given in the
following table.

=========  ==========  ==========  ============  ==========
Stage      SS setup    FF hold     Hold buffers  Time
=========  ==========  ==========  ============  ==========
4_cts      +4.5 ps     +2.2 ps     1,297         150 s
5_1_grt    +3.1 ps     +6.0 ps     1,368         188 s
5_2_route  \-          \-          \-            2,597 s
5_3_eco    +6.2 ps     +5.8 ps     1,392         1,432 s
6_final    +6.2 ps     +5.8 ps     \-            173 s
=========  ==========  ==========  ============  ==========

The A0 ECO found no transition violation on the extracted route (worst
90.6 ps at SS) and added 24 hold buffers (0.10% of 23,210 cells); FF hold
went from +2.3 to +5.8 ps. Its incremental detailed route sweeps the whole
slice, which takes most of its 24 minutes.

The whole ``signoff run signoff/salu_row.toml -j 3 --record`` of this build
gave SIGNOFF PASS with 28 checks passed in 45 minutes
(``salu_row_signoff.txt``). Its figures are listed in the following table,
beside those of the fourth pass.

============================  ===============  ============  ============
Figure                        Limit            Fourth pass   This pass
============================  ===============  ============  ============
Cells from synthesis          \-               19,115        19,134
Setup, worst corner (SS)      >= 0             +9.6 ps       +4.3 ps
Hold, worst corner (FF)       >= 0             +4.0 ps       +5.8 ps
Data transition               100 ps           81.4 ps       90.6 ps (SS)
Clock transition              60 ps            30.0 ps       29.4 ps
Port skew                     50 ps            8.1 ps        6.5 ps
IR drop                       0.5%             0.24%         0.22%
Coverage, lines and branches  90%              100%, 100%    100%, 100%
Mutants, all and control      85%, 70%         93.3%, 100%   93.3%, 100%
Power (TT, workload)          \-               33.1 mW       33.2 mW
============================  ===============  ============  ============

The views were written by ``make views -o build/salu_row/6_final.odb``, and
the A0 hand-off of the slice by ``make handoff-A0-salu_row``; its load
check (``make handoff-check-A0-salu_row``) passes 11 of 11.

2 Top: straight pass-through lines, wider group centres, repair on extraction
==============================================================================

2.1 Causes and changes
----------------------

The fourth build's open items (``fourth_pass.rst``, section 2.2) were read
again on its databases and on scratch copies, and the following causes
were found and changed in the flow.

* Pass-through pins. The pin placer ordered ``pt_in_*`` on the west edge
  and ``pt_out_*`` on the east edge independently, so a bit's two registers
  stood up to about 110 um apart in height. The floorplan now mirrors each
  input with its output (``set_io_pin_constraint -mirrored_pins``, also for
  the ring), and global placement first fixes each bit's west and east
  register in its strip at its pins' height (``anchor_passthru`` in
  ``flow/salu/repeaters.tcl``), before the repeaters are planned. On a
  scratch floorplan every pair stands at one height and the planned nets
  span at most 2.6 um in height.
* Inverters pushed out of the strips. Global placement keeps every cell
  that is not a member of a region out of it. The inverter after each west
  register (the planned net's driver) was no member, and in the first build
  of this pass 251 of the 512 stood more than 10 um off their register's
  height, up to 100 um, on the free rows at the ends of the slices' column.
  Bit 46 of the fourth build had its inverter at 170.9 um and its first
  repeater at 58.9 um, the same pattern. Each
  register's inverter now joins its register's region; in the rebuilt
  global placement none of the 512 is more than 10 um off.
* Group centres. Each ``salu_min4`` was held in a box of 40 x 10.8 um with
  201 um2 of cells after the timing-driven sizing (a least density of 0.51
  against the target of 0.55). On a scratch global placement (four threads)
  the placer diverged in that box and went back to a snapshot with 19%
  overflow, which left the hash logic unspread and the hash cycle at
  -237.1 ps after placement. The boxes are now 60 um long: on the same
  scratch the placement converged, and setup after placement was -25.1 ps
  (-53.3 ps in the fourth build). The GRT repair's buffers had no room in
  the same boxes in the fourth build.
* Request-gate leaf net. The gate copies were binned along the longer side
  of their registers only, and copy 2 of the request gate had registers at
  126 um and 242 um in height on one leaf net (185.6 ps at TT). Bins are
  now square; the request gate has 13 copies.
* Setup on the extracted wires. The ECO stage now also repairs setup
  (``eco_setup_repair`` in ``flow/salu/eco.tcl``), before hold. On a copy of
  the fourth build's routed database, its repair took setup at SS from
  -143.4 ps to +5.0 ps with 1,111 resizings (473 up, 638 threshold swaps; 845
  cells kept another master after the frozen registers were restored), 615
  transition buffers and 377 hold buffers (3.55% of 51,736 cells); new nets
  have no extracted wires during the repair, so the figure is judged again
  after their route. That copy was stopped in its detailed route (19,686
  violations after the first pass, four threads) to free the cores for the
  build. An A0 ECO of the top may change up to 10% of the cells (a guard
  only; B0 keeps 3%).

3 Revision B0 of the slice
==========================

``make b0-salu_row -o build/salu_row/6_final.odb`` ran the B0 ECO on the
signed-off A0 slice of section 1 (``SALU_REVISION=B0``: hold uncertainty
10 ps, data transition 75 ps; four threads, pinned in ``mk/eco.mk``), then
its final stage and its views. The round changed 539 of 23,234 cells
(2.32%, limit 3%): 90 transition buffers, 445 hold buffers, 4 resized, none
moved or removed; 505 nets were routed again, with no violation. Its
report (``build/b0/salu_row/reports/5_3_eco.rpt``) gives the figures before
and after, on the flow's extraction, in the following table.

======  =============  =============  ======================  ======================
Corner  Setup          Hold           Pins over 75 ps         Worst transition
======  =============  =============  ======================  ======================
SS      +6.2, +6.2 ps  +17.0, +18.8   42, 0                   90.6, 72.6 ps
TT      +53.4, +53.4   +6.4, +7.5     0, 0                    70.3, 61.3 ps
FF      +78.5, +78.5   +0.8, +1.3     0, 0                    65.8, 59.6 ps
======  =============  =============  ======================  ======================

The ECO limit check (``make eco-limits-salu_row``) passes 6 of 6: the 2,564
registers and 4 SRAMs keep name, master and place, 2.32% of the cells
changed, and setup is not negative at any corner.

2.2 Builds
----------

The first build of this pass (flow of ``a8594a3``, ``make salu-final -o
build/salu_row/6_final.odb`` on the rebuilt slice's views) placed without
divergence and reached the tree with +5.5 ps of setup at SS and +1.8 ps of
hold at FF (run 26). Its global placement had pushed 251 pass-through
inverters out of the west strip, as described above, and the tree stage's
report listed 1,250 repeater pins over 100 ps at SS: 226 on the first
segments after those inverters (up to 329 ps), and 1,024 on the other
planned segments, which the placement estimate takes at the layers' mean
resistance (32 Ohm/um, against 12 on M6; in the fourth build's
extraction 955 of the planned segments' pins were over the limit, and the
rest within it). Planned nets are kept from repair, so the first
kind would have stayed. The build was stopped in its global route, and the
inverters were made members of their registers' regions (``438d51b``).

The second build (runs 27 to 29) kept every inverter within 10 um of its
register's height, but its global placement ended with the hash logic
spread over the whole north strip (10th to 90th percentile of its cells at
x = 39 to 401 um, against 120 to 340 um in the first build), and setup after
placement was -210.7 ps on the hash cycle (``key_mask`` to ``crc_value``).
A scratch global placement with the inverters fixed beside their registers
instead of joining the regions gave the same picture (-526.4 ps at global
placement, -222 ps in the placement stage's repair), so the change of the
hash placement follows the inverters' places and not the region
membership; its mechanism in the timing-driven placer was not found in
this pass. Two more scratch global placements of the flow of ``438d51b``
(four threads) narrowed it: with ``-timing_driven_nets_percentage 0`` the
placement came out identical (-542.4 ps, the same log as the build's on
eight threads), so the timing-driven net weights are not the cause; with
``-keep_resize_below_overflow 0`` (the placer's repair buffers from its
first timing pass at 0.30 overflow not kept) the placer diverged at 0.20
overflow and went back to a snapshot at 0.25. The placement of the main
region ends near 0.10 overflow in every variant, close to divergence; the
north strip's density is the next thing to study. The stages of the second build are given in the following
table, from the flow's own reports (global placement 557 s; the stages ran
beside the slice's B0 and sign-off runs, so their times are long).

=========  ==========  ==========  ============  ========  ==========
Stage      SS setup    FF hold     Hold buffers  Overflow  Time
=========  ==========  ==========  ============  ========  ==========
3_place    -210.7 ps   \-          \-            \-        647 s
4_cts      -57.5 ps    -7.1 ps     1,892         \-        1,820 s
5_1_grt    -95.2 ps    +9.8 ps     2,298         2,363     1,028 s
=========  ==========  ==========  ============  ========  ==========

At the tree stage the hash cycle still missed by 57.5 ps, with the
``crc_value`` registers' clock 74 ps earlier than that of ``key_mask``. The
balance on the first route (``flow/salu/balance.tcl``) found the slices'
pins 65.5 ps later than the registers, put two delay buffers in front of
the register branch and left the slices 43.9 ps late. After the repair on
the route's parasitics the worst paths are requests into group B
(``req_operand[117]_reg`` to ``u_row7``, -95.2 ps), the hash cycle
(-73.8 ps) and the conservative-update loop (``u_row0`` to ``u_row1``,
-70.4 ps), 352 endpoints in all; the fourth build had -107.1 ps at the same
stage. Overflow after the first route was 2,363 (1,484 on M6). The detailed
route on twelve threads ended clean (no violation, no antenna violation) in
6,101 s. The ECO stage then read the route's extraction: its transition
repair added 408 buffers (359 pins over the margin), and its setup repair
took setup at SS from -99.8 ps (451 endpoints) to -47.9 ps (5 endpoints,
all on the hash cycle into ``u_hash.crc_value``; total -101.6 ps) with 2,493
resizings (1,791 up, 702 threshold swaps); hold repair added 71 buffers.
It changed 4.40% of 51,089 cells (1,767 resized after the frozen registers
were restored), under the A0 stage's bound of 10%. These figures are the
repair's own, before the new cells' route; its incremental route and the
final stage had not ended when these records were written.

4 Hand-off views of the slice
=============================

``make handoff-A0-salu_row`` and ``make handoff-B0-salu_row`` wrote the
slice's views of both revisions into ``build/handoff/A0/salu_row`` and
``build/handoff/B0/salu_row``: GDS, final netlist, abstract LEF, Liberty at
SS, TT and FF (a session a corner), SPEF, the SDC of both modes, and a
manifest naming the commit, the database's hash and the sign-off report of
the revision (verdict PASS in both). ``make handoff-check-A0-salu_row`` and
``make handoff-check-B0-salu_row`` load every view back and pass 11 of 11
each. The top's views wait for its signed-off builds.

5 Open
======

* The top's A0 build of ``438d51b``: the ECO's route, the final stage,
  and the whole sign-off run. Its setup repair ends at -47.9 ps on the hash
  cycle (section 2.2), which the ECO does not close; the hash placement is
  the item to fix.
* The hash cycle's sensitivity to the placement of the pass-through
  inverters (section 2.2): the first build of this pass, with the
  inverters out of the strips, had +5.5 ps after the tree. Not tried: the
  first build's global placement with the inverters moved beside their
  registers right after it, so that the placer's run stays as it was.
* Revision B0 of the top, its hand-off views, and release 1.0: they need
  the top's signed-off A0 build.
