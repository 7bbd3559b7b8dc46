.. ===========================================================================
.. integration.rst : notes for placing the stage in the pipe
.. ===========================================================================

=========================================
Stateful ALU Stage: Integration Notes
=========================================

1 Placement in the pipe
=======================

The stage sits between the match unit on its north edge and the next stage of
the pipe. The pass-through bus and the ring enter on the west edge and leave on
the east edge, so a row of stages abuts west to east with the ring and the bus
running straight through. The scan ports are on the south edge, at the foot of
the middle channel. The die is 435.024 x 265.68 um (1.64 to 1), and the slice
95.904 x 110.16 um, on the mended RTL (435.024 x 270.0 and 95.904 x
112.32 um in release 1.0). The places of the eight slices are given in the
*Specification*, section 6.1.

The stage is handed off as a hardened block in two revisions, A0 and B0. B0 is
an ECO on the A0 layout with the same outline, pins and function, so it drops
into the place of A0 (section 10).

2 Views
=======

2.1 Files
---------

``make handoff`` builds the views of both revisions and both levels from their
final layouts, and puts them in ``build/handoff/REV/LEVEL/``, where REV is
``A0`` or ``B0`` and LEVEL is ``salu`` (the top) or ``salu_row`` (the slice).
The files of one level are listed in the following table.

=========================  ============  ================================================
File                       View          Contents
=========================  ============  ================================================
``LEVEL.gds``              GDS           Layout; the top's holds the eight slices merged
``LEVEL.v``                Netlist       Final gate-level Verilog, without fill and taps
``LEVEL.lef``              LEF           Abstract: outline, pins and obstructions
``LEVEL_SS.lib``           Liberty       Timing model at SS
``LEVEL_TT.lib``           Liberty       Timing model at TT
``LEVEL_FF.lib``           Liberty       Timing model at FF
``LEVEL.spef``             SPEF          Parasitics extracted from the final layout
``LEVEL.func.sdc``         SDC           Constraints of the mission mode
``LEVEL.shift.sdc``        SDC           Constraints of the scan-shift mode
``manifest.json``          \-            Commit, sign-off run and checksum of each file
=========================  ============  ================================================

The A0 views are made from the flow's build of each level, the B0 views from
the ECO build. The slice's abstract and models are the ones that the flow
writes for the top's own build (``make views`` in A0, the ECO build in B0),
because the top was built and signed off against exactly those. The top's
abstract is written by ``write_abstract_lef``, and each of its models in an
OpenROAD session of its own corner, with the slice's model of that corner.

2.2 Timing models and constraints
---------------------------------

The models are written from the mission-mode constraints with every
``set_driving_cell`` removed, because the timer would otherwise count the
clock port's driver into every arc. The clock tree's insertion is part of
the arcs, and no source latency is added, so the integrating level times the
block from its ``clk`` pin with its own clock driver. ``scan_en`` is timed as
a free input there, as the flow times it, so the models carry setup and hold
arcs for ``scan_en`` and ``scan_in``.

The kit's extraction rules hold one process corner, so one SPEF serves SS, TT
and FF.

The SDC files are written by the timer after the revision's constraints have
been read on the extracted layout. They hold plain figures in ps and need
neither the project's scripts nor the revision variable. Both modes hold
``scan_en`` by case analysis, as sign-off does. Every input is driven by
``BUFx2_ASAP7_75t_R``, so the kit's RVT INVBUF Liberty must be read with them.
The port delays name a register clock pin near the mean clock arrival as
their reference pin (section 4).

2.3 Targets and checks
----------------------

The targets are listed in the following table.

=============================  =====================================================
Target                         Result
=============================  =====================================================
``make handoff``               Every view of both revisions and levels
``make handoff-A0``            The A0 views of both levels (``handoff-B0`` alike)
``make handoff-A0-salu``       The views of one revision and level
``make handoff-check``         Every view read back, one session per revision and level
``make handoff-fault``         The check on the A0 slice with two models broken
``make eco-limits``            The B0 layouts against A0 (section 10)
``make eco-limits-fault``      The ECO check on a broken pair of slice layouts
=============================  =====================================================

The hand-off reads the final layouts and never rebuilds them, so a revision
whose build is missing stops with the name of the missing file.

The manifest names the commit of the repository and the tracked files that
differed from it, the final database, and the sign-off report of that
revision and level with its verdict. It also says whether that run read the
very GDS and database that are handed off (``same_gds``, ``same_database``).
A set of views is signed off only when its manifest shows the verdict
``PASS`` on the same GDS.

``make handoff-check`` reads the GDS in KLayout, the LEF and the three models
in OpenROAD, links the netlist against them (the top against the slice's
views of the same revision), and reads the SPEF and both SDC files on the
linked netlist. The LEF, every model and the netlist must have the same
signal pins, and every instance must have a timing model. A view that is
missing or cannot be read fails the check, and so does a manifest that names
no sign-off run of that GDS. The run's verdict is shown but not judged there.

3 Clocks
========

The clock pins are listed in the following table. Their periods in each mode
are given in the *Specification*, section 5.1.

==============  ====================  ===========================================
Pin             Place                 Reaches
==============  ====================  ===========================================
``clk``         Top, north edge       Slices, top core logic, SRAMs
``ring_clk``    Top, west edge        Ring stop only
``clk``         Slice, south-east     The slice's registers and its four SRAMs
==============  ====================  ===========================================

``clk`` must reach the north-edge pin with the pipe's core clock. Its
insertion delay inside the stage is balanced between the top's registers and
the slices' registers, within 30 ps at the port registers (*Specification*,
section 8.6), so the port budgets count from the mean arrival at the
registers. ``ring_clk`` is asynchronous to ``clk``. Either clock may be stopped
while the other runs and no ring access is in progress. After ``ring_clk``
starts, the stop is reset with ``ring_rst_n``.

The mean clock arrival at the registers, measured from the clock pin, is
given in the following table for the A0 views that ``make handoff``
builds: the top's final of run 81 (RTL of commit ``e495db5``, flow of
commit ``ee10cbd``, not signed off) with the slice's final of run 74.

=========  =======  ================  ================  ====================
Revision   Corner   ``clk``, top      ``clk``, slices   ``ring_clk``, top
=========  =======  ================  ================  ====================
A0         SS       448.6 ps          452.8 to 462.4    350.8 ps
A0         TT       337.0 ps          \-                273.7 ps
A0         FF       273.3 ps          291.4 to 299.3    228.9 ps
=========  =======  ================  ================  ====================

The top's figures are the means over its port registers (1,815 on ``clk``,
43 on ``ring_clk``) in its whole sign-off run, and the slices' come from
flat timing on the final netlists, which runs at SS and FF only (*Run
record: sixteenth pass*, sections 3 and 4). The top has no B0 build, so B0
is handed off for the slice alone, whose clock tree B0 does not change.

4 Timing at the ports
=====================

The port delays that the top's SDC sets outside the stage are listed in the
following table for the mode ``func``. They count from the mean clock arrival
at the registers, and every minimum delay is 0. In the mode ``shift`` every
port takes 40% of the 10 ns shift period outside.

=================================================  ==========  ========  ========
Ports                                              Clock       Input     Output
=================================================  ==========  ========  ========
``in_*``, ``rst_n``                                clk         400 ps    \-
``out_*``                                          clk         \-        450 ps
``pt_in_*``, ``pt_out_*``                          clk         500 ps    500 ps
``ring_in_*``, ``ring_rst_n``, ``ring_out_*``      ring_clk    2000 ps   2000 ps
``scan_in[8:0]``, ``scan_out[8:0]``                clk         400 ps    400 ps
``scan_in[9]``, ``scan_out[9]``                    ring_clk    2000 ps   2000 ps
=================================================  ==========  ========  ========

The budgets inside the stage that follow from these delays are derived in the
*Specification*, section 8.1, and the slice's budgets in the *Interface
Description*, section 3. The stage drives every output from a register and
registers every input at once, except the accept check of ``in_valid`` and
``in_thread``, which passes two gates before its register.

The budgets are the same in both revisions. The figures that differ are
listed in the following table, with those that the revisions share.

==========================================  ===================  ===================
Figure                                      A0                   B0
==========================================  ===================  ===================
Setup uncertainty                           30 ps                30 ps
Hold uncertainty                            5 ps                 10 ps
Transition limit, data nets                 100 ps               75 ps
Transition limit, clock nets                60 ps                60 ps
Derate, early and late                      5%                   5%
Derate on SRAM cells (typical view only)    10%                  10%
Input driver                                BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_R
Output load                                 5 fF                 5 fF
==========================================  ===================  ===================

5 Pass-through bus
==================

The bus (``pt_in_valid``, ``pt_in_data[511:0]``) enters on the west edge and
leaves on the east edge as ``pt_out_valid`` and ``pt_out_data[511:0]``,
exactly two cycles later. A beat sampled at edge 0 by the register in the west
strip crosses the stage to the register in the east strip in one cycle, and is
driven after edge 1 for the next stage to sample at edge 2. The path between
the two registers runs about 390 um over the south row of slices on M6, with
repeaters in the vertical channels every 100 um or less, and has the whole
cycle less the setup uncertainty (970 ps). The data registers load only with
a valid beat, so ``pt_out_data`` holds the last valid beat while
``pt_out_valid`` is low, and a core reset holds ``pt_out_valid`` low.

6 Resets
========

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own
clocks, and are registered at the ports, so they can be driven from the pipe's
reset registers like data, with the budgets of section 4. A core reset of one
edge is enough, and it clears the traffic in flight. A request sampled in the
six cycles before the first edge with ``rst_n`` low returns no result, and one
sampled five or six cycles before that edge still makes its bank update, so the
next stage must not wait for the results of those requests. A core reset alone
and a ring reset alone are both safe. Their outcomes are given in the
*Interface Description*, section 7.

7 Scan chains and modes
=======================

The stage has ten chains, stitched in the layout, with ``scan_in[9:0]`` and
``scan_out[9:0]`` on the south edge. They are listed in the following table
with their lengths on the build of commit ``c0aa446`` (*Run record: third
pass to GDS*, section 3). B0 keeps every flop, so its chains are those of A0.

=======  ==========  =========================================================  ==============
Chain    Clock       Registers                                                  Length
=======  ==========  =========================================================  ==============
0 to 7   clk         A few of the top's, then slice ``u_row0`` to ``u_row7``    2,579 to 2,580
8        clk         The rest of the top's registers on ``clk``                 2,579 to 2,580
9        ring_clk    The ring stop's                                            198
=======  ==========  =========================================================  ==============

Each slice holds one chain of its 2,564 flops from its ``scan_in`` to its
``scan_out`` pin. The modes are listed in the following table.

=========  ============  ===========================================================
Mode       ``scan_en``   Use
=========  ============  ===========================================================
func       0             Mission mode, ``clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz
shift      1             Every chain shifts at 100 MHz, every clock gate open
=========  ============  ===========================================================

Chains never cross clock domains, and the two clocks stay asynchronous in both
modes.

8 Power
=======

The supply pins are ``VDD`` and ``VSS``. The top's are its M9 straps, of a mesh
of 0.544 um straps on M8 (3.2 um pitch) and 1.6 um straps on M9 (8.0 um
pitch). The slice's are
its M5 straps, 0.312 um wide every 4.32 um, which the top reaches from its M8
straps through via stacks.

The package is modelled with a VDD and a VSS bump every 50 um, interleaved,
each a 16 um pad fed along the M9 straps of its net under it. The VDD bumps
stand at (25 + 50i, 25 + 50j) um from the die's south-west corner and the VSS
bumps at (50 + 50i, 50 + 50j) um. The stage's own IR-drop share is 2.5% in
the top and 0.5% in each slice, so the package and the chip grid above the
stage must hold their drop within the rest of the 3% budget. Four SRAMs per
slice at 4 mW each make about 1.6 W/mm2 over the slices, which is the densest
part of the block. The power of the top was 298 mW in the sign-off run of the
build of commit ``c0aa446`` (*Run record: third pass to GDS*, section 3), and
that of each revision handed off is to be filled from its own sign-off run.

With the feed points of the final floorplan (``signoff/salu.power.toml``,
the output of ``make bumps``), the top's static drop was 1.58% on VSS and
1.24% on VDD in the whole sign-off run of the top's final build of run 81
(*Run record: sixteenth pass*, section 3), with each slice counted at the
33.07 mW of its own sign-off run.

9 Register ring
===============

The stage is one stop. The ring master addresses it with a hop count equal to
the number of stops before it. Every access is posted, so a master must send a
second frame (``POLL`` or a new command) to see the outcome of the first. The
earliest first beat of a frame that is sure to show the outcome is given in the
following table, in ring cycles after the last beat of the access's frame, with
``clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz.

===================================  ===========
Access                               Ring cycles
===================================  ===========
Top register                         5
Row register                         6
Bank word, bank idle                 7
Bank word, any traffic               20
===================================  ===========

The row answers a read of a bank word within 70 core cycles, against 2 for a
register, and fails it if the bank is busy with packets in every slot for 64
cycles. The bound of 20 is the row register's 6 ring cycles plus the further
68 ns rounded up to whole ring cycles.

10 Revision B0
==============

B0 raises the hold uncertainty from 5 to 10 ps and lowers the transition limit
of data nets from 100 to 75 ps. The clock nets keep 60 ps and the setup
uncertainty 30 ps, and the RTL is unchanged. B0 is an ECO on the signed-off A0
routed databases. The clock tree, the macros, the pins, the outlines and the
flops stay as they are, and at most 3% of each level's standard cells at A0
may be added, resized or moved. One ECO of the slice master serves all eight
instances, and the top's ECO runs on the B0 slice's views.

For the integrating level B0 therefore keeps the outline, the pins, the port
budgets, the scan chains and the modes of A0. The GDS, the netlist, the SPEF
and the models change with the ECO, and the SDC files differ from A0 only in
the hold uncertainty and the transition limit.

The freeze is verified at each level in two ways. Sign-off compares the B0
layout with the A0 final database and keeps the ports, the logic (registers
keep their names), the clock tree, the pins with their order, and the
outline. ``make eco-limits`` compares the two final layouts for what that
comparison leaves out: every register and macro keeps its name, master and
place, the cells added, resized, moved or removed are at most 3% of the A0
standard cells (taps and fill aside), and setup slack is not negative at SS,
TT and FF.

The slice's B0 ECO (*Run record: thirteenth pass*, section 3) changed 667 of
its 22,315 cells (2.99%): 93 transition buffers, 572 hold buffers and 2
resized cells, none moved. After it the slice has +9.4 ps of setup at SS,
+0.2 ps of hold at FF with 10 ps of uncertainty, and 71.2 ps of worst data
transition at SS, in its whole B0 sign-off run. The top's B0 ECO was tried on five
A0 finals and needed 12.12%, 10.14%, 9.91% and, on an A0 build repaired
to 70 ps, 5.70% of the cells; each stopped at the 3% bound, so the top has
no B0 build (*Run record: eleventh pass*, section 2; *Run record: twelfth
pass*, section 7). On the final of the mended RTL it needed 9.02% (*Run
record: fourteenth pass*, section 4).
