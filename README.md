# Carnelian-SALU

The stateful ALU stage of a switch pipeline, in ASAP7 at 1.0 GHz. For each
packet the stage hashes a 256-bit key with four CRC-32s, and each of eight row
slices reads, updates and writes one 64-bit word of its own SRAM banks: sketch
counters with saturating and conservative count-min updates, or two-rate
three-color meters. Eight results return eight cycles after the request, at one
packet per cycle (two threads alternating). The stage also carries the pipe's
512-bit packet-body bus through two register stages and a stop on the 16-bit
configuration ring at 200 MHz.

The design has two levels: the row slice `salu_row` (four 256x64 SRAMs), hardened
once and placed eight times, and the top `salu`.

![Routed slice: the four SRAMs in two stacks on the west and east edges, the logic column between them](runs/salu_row_routed.png)

![Routed top: the final build of commit 722f2ed on the 435 x 270 um outline](runs/salu_routed.png)

## Status

Release 1.0 (tag `v1.0`, *Stateful ALU Stage: Release 1.0* in `doc/`)
hands off the slice in both revisions and the top in A0, and lists what the
top misses.

The design is **not signed off**. The slice is, in both revisions: its A0
build (RTL of commit `d0f0253`) and its B0 ECO each give **SIGNOFF PASS**
in whole sign-off runs with `--record` and with `--release` on the files
of commit `e279abd` (`runs/salu_row_signoff.txt`,
`runs/salu_row_b0_signoff.txt`). The top is
not: its whole sign-off run on the final build of commit `722f2ed` (run 71)
gives SIGNOFF OPEN, open on setup at SS and data transition
(`signoff/pending`), with every other check passing there, hold, clocks,
routing, DRC, LVS, grid, IR drop, gate-level runs, equivalence, coverage and
mutants among them (`runs/salu_signoff.txt`, `runs/twelfth_pass.rst`). The
top's B0 is not built: its ECO needed 5.70% of the cells at best against the
3% that B0 allows. Release 1.0 hands off the top built on the chain of `0092620`; the
builds and figures below are those of the later commit `722f2ed`, which
has no release.

The top's final build comes from its floorplan, placement, clock tree and
routes as in the seventh pass, then the ECO stage on the route's
extraction. That ECO gives the buffers that its repair adds, and the
planned pass-through repeaters, at least `BUFx6f` on nets of 40 um (their
new nets are timed on the library's wire load, and `BUFx2` on 60 to 100 um
segments had missed the limit at the driver); it aims its hold repair
10 ps higher at the input port registers, which lost about 9 ps between
its figures and sign-off; and in A0 it takes delay buffers out of the
chain in front of each clock gate copy whose registers read more than
10 ps after the registers' mean on the route's extraction (commit
`0092620`). The last change cured a port-skew miss of the chain of
`d499f84`, whose whole sign-off run failed its clocks check at 52.6 ps
(limit 50) on `req_instr[30]_reg`, a register of the request gate's copy 9
behind seven delay buffers; that register now reads 555.9 ps at SS against
580.3 ps, and the port skew is 46.6 ps.

Commit `722f2ed` takes the top's clock out of the central channel, where
the global route counts most of its M6 overflow and had routed the clock
junction's net 346 um long for its 108 um: the slices' branches now run
from a junction below the root along the north strip and down their
groups' vertical channels, and chains to the side strips along the north
strip and down the strips. The slices' clock pins read on the route what
the estimate gave them (240.0 against 238.2 ps; 360.7 ps before), the
delay that the balance had put in front of both the slices and the top's
registers is gone, and the mean clock arrival at the top's registers at SS
is 449.9 ps in sign-off (525.9 ps), the specification's figure of about
450 ps. The same build gained 23 ps of setup and moved the levels' clock
offset at FF in flat timing from 47.0 to 5.2 ps.

Setup and transition at the top have been missed after several different
attempts: repair on the route's extraction (seventh pass), planned drop and
rise buffers across the north row (ninth pass), the sizing of the ECO's
buffers by length (tenth pass) and the late gate copies' delay buffers
taken out (eleventh pass) and the clock's branches moved out of the central
channel (twelfth pass). The best figures are setup -43.3 ps at SS, on the
final of `722f2ed`, and 275 pins over 100 ps, on the final of `d499f84`
(283 on that of `722f2ed`); each repair and route of the whole top moves
them by about 15 ps and 20 to 90 pins. What limits
them is the floorplan's routing: every request and result net crosses a
north-row slice, about 115 um where no buffer can stand, on minimum-width
M6 and M7 (the top's signals keep to M1 to M7), so a request passes about
20 repair buffers and 750 ps across the die, and a segment of that length
misses 100 ps at SS through its wire whatever drives it. A 0.16 um M7 rule
halves that (median 117.5 to 61.2 ps on a probe of the ninth pass's drops)
but has room for only about three quarters of a column's drop and rise
nets. The worst transition pins are the pass-through bus's planned
repeaters at the ends of segments of about 107 um across a slice (233.5 ps
at SS).

The top's B0 ECO was tried on four A0 finals: those of `d562c30`,
`d499f84` and `722f2ed`, repaired to 90 ps (12.12%, 10.14% and 9.91% of
the cells), and an A0 build repaired to 70 ps with 5 ps more hold margin
(5.70%), which cost A0 36 ps of setup and 109 more pins over 100 ps. Each
stopped at the 3% bound, so the top has no B0 build and the chain keeps
the A0 repair at 90 ps.

The RTL is frozen at commit `f5a215e` (*Specification*, section 1.2), with
two assertion-only changes since (commits `c413e05` and `d0f0253`).

The slice's figures come from its whole sign-off runs (equal to those
recorded since the fifth pass), the top's from its whole sign-off run on
the final build of `722f2ed` (`runs/twelfth_pass.rst`, section 5), with
the cell counts, layout targets, B0 margins and flat figures from the own
checks on those builds (section 6).

| Target (specification)                        | Limit            | Slice, A0                    | Slice, B0                    | Top, A0 (722f2ed)                  | State  |
|-----------------------------------------------|------------------|------------------------------|------------------------------|------------------------------------|--------|
| Die area                                      | 11,000 / 120,000 um2 | 10,772 um2               | 10,772 um2                   | 117,456 um2 (1.61 to 1)            | met    |
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +4.3 ps                      | +7.1 ps                      | -43.3 ps (214 endpoints)           | open (top) |
| Hold at SS, TT, FF                            | WNS >= 0         | +22.0, +11.4, +5.8 ps        | +18.8, +7.5, +1.3 ps (10 ps uncertainty) | +15.5, +8.4, +0.7 ps   | met    |
| Data transition (A0 100 ps, B0 75 ps)         | 100 / 75 ps      | 90.6 ps, no pin over         | 72.6 ps, no pin over         | 283 pins over at SS, 233.5 ps      | open (top) |
| Clock transition                              | 60 ps            | 29.4 ps                      | 29.5 ps                      | 39.9 ps at the register pins       | met    |
| Port registers from the mean clock arrival    | 50 ps            | 6.5 ps                       | 6.3 ps                       | 33.6 ps                            | met    |
| Clock insertion at SS (top registers, slices) | about 450 ps     | \-                           | \-                           | 449.9 ps, 441.4 to 446.0 ps        | met    |
| Static IR drop, own share                     | 0.5% slice, 2.5% top | 0.22%                    | 0.22%                        | 2.48% (VSS)                        | met    |
| DRC, LVS                                      | clean            | clean                        | clean                        | clean, clean                       | met    |
| B0 change                                     | 3% of the cells  | \-                           | 2.32%                        | 5.70% at best, not built           | open (top) |
| Levels' mean clock arrivals, flat             | 30 ps            | \-                           | \-                           | 11.7 ps SS, 5.2 ps FF              | met    |
| Slice utilization                             | 54%              | 54.3%                        | \-                           | \-                                 | met    |
| Channels between slices                       | 12 um at most    | \-                           | \-                           | 10.8 to 11.7 um                    | met    |
| SLVT share                                    | 28% of cells     | 0.9%                         | \-                           | 16.5%                              | met    |
| Hold buffers                                  | 8% of cell area  | 3.44% (1,392 buffers)        | \-                           | 4.03% (2,686 buffers)              | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                   | 100%, 100%                   | 98.4%, 98.0%                       | met    |
| Mutants caught                                | 85%, 70% control | 93.3%, 100%                  | 93.3%, 100%                  | 100%, 90%                          | met    |
| Cells placed, without taps and fill           | about 22,000 a slice, 195,000 in all | 23,234 | 23,769               | 52,207 (31,620 buffers and inverters); 238,079 in all | over |

Closed: the slice on the RTL of `d0f0253` (A0 SIGNOFF PASS, also with
`--release`); the slice's revision B0 (ECO within 3%, its limit check,
SIGNOFF PASS, also with `--release`); the hand-off views of the slice in
both revisions and of the top in A0, with their load check; the floorplan
check of the top's outline; the top's routing after its ECO; the top's
hold, clocks (port skew among them), DRC, LVS, grid, IR drop, gate-level
runs, equivalence, coverage and mutants in its whole sign-off run; the
top's clock insertion at SS (449.9 ps) and the levels' clock offset and
hold in flat timing; the ECO stage in the chain; release 1.0 with the
top's misses listed; CI.

Open: the top's A0 sign-off on setup (-43.3 ps at SS, its best) and
data transition (283 pins over 100 ps at SS, best 275), both missed after
several attempts and limited by the floorplan's routing across the
slices; the top's B0 (5.70% of the cells at best against 3%, missed after
four attempts) and with it the top's B0 views; flat timing at SS (setup
-45.1 ps, the conservative-update loop -30.5 ps); the cell count (11,931
transition and 7,623 placement repair buffers at the top).

## Required tools

* `signoff`, the sign-off command of the machine: the project's sign-off.
  Only `SIGNOFF PASS` is signed off.
* OpenROAD (`openroad`, `sta`), Yosys with `read_slang`, Verilator 5, GNU make,
  Icarus Verilog (`iverilog`, `vvp`), KLayout's Python module (`$PYTHON_EXE`),
  and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
  (`/opt/orfs/flow` by default).

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice's flow through
scan stitching with its constraint, macro and supply checks, `signoff run
--early` at both levels, the floorplan check of `scripts/check_floorplan.tcl`
on the stitched slice, the four-state simulation of the RTL, and every own
check on its failing case in `tests/cases/` (turned SRAM, top outline of 1.39
to 1 with a 16 um channel, slice without cells, ring stop without reset,
layout over its targets, the first floorplan's bump model), each of which
must fail there. It ends with a line `N passed, N failed` and takes about 18 minutes on an idle machine (25 beside a detailed route).

## Building

`build/` holds every result and is not committed. The main targets are listed
below; each stage saves a database and reruns only when the content of its
inputs changes.

| Target                | Result                                                           |
|-----------------------|------------------------------------------------------------------|
| `make salu_row-final` | Slice: synthesis, scan flops, floorplan, grid, placement, chain stitching, clock tree, global and detailed routing, fill, GDS |
| `make views`          | Slice abstract LEF, and Liberty at SS, TT and FF from the routed slice, one corner a session |
| `make salu-final`     | Top against the slice's views, to GDS                            |
| `make LEVEL-eco`      | Transition, setup and hold repair on the routed database, then its route: the touched nets alone in the slice, every signal net from one new global route in the top (in the chain before the final stage) |
| `make b0`             | Revision B0 of both levels as an ECO on the A0 final databases, into `build/b0`; `make b0-salu_row` for the slice and its B0 views alone |
| `make eco-limits`     | The B0 change limits of each level: frozen registers and SRAMs, cells changed against 3%, setup at every corner |
| `make handoff`        | GDS, netlist, abstract, Liberty at SS, TT and FF, SPEF and SDC of both revisions and levels, with a manifest; `make handoff-check` loads them back |
| `make bumps`          | The top's package model from its floorplan (`build/salu/bumps.toml`), of which `signoff/salu.power.toml` is the committed copy; `make power-sources` compares the two |
| `make b0-margin`      | Pins between the B0 and A0 transition limits and hold endpoints that B0 would break, by level, mode and corner |
| `make signoff`        | Both levels to GDS, `signoff run` at each level, then the own checks: flat timing, four-state simulation of RTL and gates, layout targets, floorplan targets, scan shift simulation |
| `make checks`         | The own checks alone, on the finished levels                     |
| `make scan-sim`       | Scan shift simulation through every chain of both levels         |
| `make ci`             | The CI sequence                                                  |

`THREADS` (default 8), `ROUTE_THREADS` (default 12, for detailed routing
and the ECO stage; the top's `salu_ROUTE_THREADS` is 14) and the B0 ECO's threads (`B0_ECO_THREADS_salu_row` 4, `B0_ECO_THREADS_salu`
12) are pinned, because the placer's and router's results depend on them: any
target that depends on a stage's database (`floorplan-final-salu_row` too)
rebuilds that stage and every later one when it is given another count. The
slice takes about an hour to GDS, 33 to 38 minutes of it in detailed
routing. In the tenth pass the top took 57 minutes from its floorplan to
the end of its detailed route (1,929 s of detailed routing on fourteen
threads), then 42 minutes of ECO (33 of them in detailed routing) and
4 minutes of final stage (commit `d562c30`); on a loaded machine the
seventh pass took 5,542 s and 6,301 s for the route and the ECO. Give `-o build/salu_row/6_final.odb` to a make
of the slice's views or of the top when only those are wanted, so that make
does not consider the slice's stages. Do not edit a flow script while a stage runs: the tool
reads its script as it goes.

## Repository

| Path                 | Contents                                                  |
|----------------------|-----------------------------------------------------------|
| `doc/`               | Specification, interface, review table, integration notes, release note |
| `rtl/`               | SystemVerilog of both levels, one module per file         |
| `tb/`                | Reference model and testbench; scan shift and four-state benches; SRAM simulation model |
| `constraints/`       | SDC of each level and mode, revision figures              |
| `flow/`              | Flow library (`lib/`) and each level's settings, floorplan and clock tree |
| `signoff/`           | Sign-off configurations, locked limits, open items        |
| `scripts/`           | Own checks: floorplan, layout targets, flat timing, scan shift |
| `tests/cases/`       | Failing inputs of the own checks                          |
| `mk/`                | Make fragments: CI, own checks, scan simulation, sign-off sequence |
| `runs/`              | Run table, run records and layout pictures                |
