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

![Routed slice of the mended RTL (d2c136a): the four SRAMs in two stacks on the west and east edges, the logic column between them](runs/salu_row_routed.png)

![Routed top: the final build of commit 722f2ed (RTL before the mend) on the 435 x 270 um outline](runs/salu_routed.png)

## Status

The design is **not signed off**. The slice is, in both revisions, on the
mended RTL: its A0 build (RTL of commit `d2c136a`) and its B0 ECO each give
**SIGNOFF PASS** in whole sign-off runs with `--record` on the files of
commit `b21630f` (`runs/salu_row_signoff.txt`,
`runs/salu_row_b0_signoff.txt`, `runs/thirteenth_pass.rst`). The top is
not: it was rebuilt from synthesis on the mended RTL (commit `e495db5`,
run 76) through its detailed route, and its ECO stage was
still running when this pass ended, so it has no final build, whole
sign-off run or B0 attempt on the mended RTL. Its global route missed
setup at SS by 209.0 ps on the hash cycle (`key_mask` to
`u_hash.crc_value`), whose fresh placement spread the hash logic (-224.0 ps
with ideal clocks, against -45.3 ps for the placement that the builds since
the tenth pass reused). The top's column below therefore still gives the
whole sign-off run of the final build of commit `722f2ed` (run 71, RTL
before the mend): SIGNOFF OPEN on setup at SS and data transition
(`signoff/pending`), with every other check passing there
(`runs/salu_signoff.txt`, `runs/twelfth_pass.rst`).

Release 1.0 (tag `v1.0`, *Stateful ALU Stage: Release 1.0* in `doc/`)
hands off the slice in both revisions and the top in A0, all built from
the RTL before the mend; its note lists the faults that the later commits
mend. The builds of this pass have no release: no `--release` run was
made on them and their hand-off views were not rebuilt.

The RTL is frozen at commit `f5a215e` with four changes since, listed with
their reasons in the *Specification*, section 1.2: two that touch an
assertion only (`c413e05`, `d0f0253`), and `d2c136a` and `e495db5`, which
make a core reset of any length clear every request and maintenance
operation in flight and hold `out_valid` low through it, and let a
realigning request cancel only the maintenance operations whose writes
would meet its reads, so that maintenance goes on however often requests
realign. The bench runs `reset_in_flight` and `realign_maintenance` fail
on the RTL before the mend and pass after it. The top's IR-drop check now
reads its feed points from `signoff/salu.power.toml`, the output of `make
bumps` on the final floorplan (45 VDD and 40 VSS bumps; the first
floorplan's 40 and 35 had been used until then), checked by `make
power-sources`.

The top's IR drop on the final floorplan's bumps was 1.62% on VSS (1.24%
on VDD) at 309.7 mW, from the power and IR checks alone on the route of run
76 with each slice given its own run's power (`runs/thirteenth_pass.rst`,
section 5); the 2.48% of run 71 came from the first floorplan's bumps.

Setup and transition at the top were missed after five attempts before
this pass (`signoff/pending`, `runs/seventh_pass.rst` to
`runs/twelfth_pass.rst`): best -43.3 ps at SS and 275 pins over 100 ps.
What limits them is the floorplan's routing: every request and result net
crosses a north-row slice, about 115 um where no buffer can stand, on
minimum-width M6 and M7. The top's B0 ECO was tried on four A0 finals of
the RTL before the mend and needed 5.70% of the cells at best against the
3% that B0 allows, so the top has no B0 build.

The slice's figures come from its whole sign-off runs of this pass, the
top's from run 71's whole run and own checks (`runs/twelfth_pass.rst`,
sections 5 and 6), except the IR drop.

| Target (specification)                        | Limit            | Slice, A0 (d2c136a)          | Slice, B0 (d2c136a)          | Top, A0 (722f2ed, run 71)          | State  |
|-----------------------------------------------|------------------|------------------------------|------------------------------|------------------------------------|--------|
| Die area                                      | 11,000 / 120,000 um2 | 10,565 um2               | 10,565 um2                   | 117,456 um2 (1.61 to 1); 115,577 um2 (1.64 to 1) on the mended RTL | met    |
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +9.2 ps                      | +9.4 ps                      | -43.3 ps (214 endpoints)           | open (top) |
| Hold at SS, TT, FF                            | WNS >= 0         | +21.4, +10.9, +4.1 ps        | +21.7, +6.8, +0.2 ps (10 ps uncertainty) | +15.5, +8.4, +0.7 ps   | met    |
| Data transition (A0 100 ps, B0 75 ps)         | 100 / 75 ps      | 88.9 ps, no pin over         | 71.2 ps, no pin over         | 283 pins over at SS, 233.5 ps      | open (top) |
| Clock transition                              | 60 ps            | 26.0 ps                      | 26.0 ps                      | 39.9 ps at the register pins       | met    |
| Port registers from the mean clock arrival    | 50 ps            | 8.3 ps                       | 8.5 ps                       | 33.6 ps                            | met    |
| Clock insertion at SS (top registers, slices) | about 450 ps     | \-                           | \-                           | 449.9 ps, 441.4 to 446.0 ps        | met    |
| Static IR drop, own share                     | 0.5% slice, 2.5% top | 0.24%                    | 0.24%                        | 2.48% (VSS) on the first floorplan's bumps; 1.62% (VSS) on the final floorplan's, route of run 76 | met    |
| DRC, LVS                                      | clean            | clean                        | clean                        | clean, clean                       | met    |
| B0 change                                     | 3% of the cells  | \-                           | 2.99%                        | 5.70% at best, not built           | open (top) |
| Levels' mean clock arrivals, flat             | 30 ps            | \-                           | \-                           | 11.7 ps SS, 5.2 ps FF              | met    |
| Slice utilization                             | 54%              | 54.6%                        | \-                           | \-                                 | met    |
| Channels between slices                       | 12 um at most    | \-                           | \-                           | 10.8 to 11.7 um                    | met    |
| SLVT share                                    | 28% of cells     | not run (0.9% before)        | \-                           | 16.5%                              | met    |
| Hold buffers                                  | 8% of cell area  | not run (3.44% before)       | \-                           | 4.03% (2,686 buffers)              | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                   | 100%, 100%                   | 98.4%, 98.0%                       | met    |
| Mutants caught                                | 85%, 70% control | 90%, 100%                    | 90%, 100%                    | 100%, 90%                          | met    |
| Cells placed, without taps and fill           | about 22,000 a slice, 195,000 in all | 22,315 | 22,980               | 52,207 (31,620 buffers and inverters); 238,079 in all | over |

Closed: the reset and realignment faults of the RTL (commits `d2c136a`
and `e495db5`, with the bench runs `reset_in_flight` and
`realign_maintenance`, which fail on the RTL before); the top's bump model
taken from the final floorplan, with its check; the slice on the mended RTL
(A0 SIGNOFF PASS); its revision B0 (ECO within 3% at 2.99%, its limit
check, SIGNOFF PASS); the floorplan check of the top's new outline; the
ECO stage in the chain; release 1.0 with its faults listed; CI. Closed on
the top of run 71 (RTL before the mend): routing, hold, clocks (port skew
among them), DRC, LVS, grid, gate-level runs, equivalence and the levels'
clock offset and hold in flat timing.

Open: the top on the mended RTL, whose ECO stage had not ended (no final
build, whole sign-off run, B0 attempt, own checks or hand-off views; its
global route missed setup by 209.0 ps on the hash cycle); the top's A0
sign-off on setup (-43.3 ps at SS at best) and data transition (275 pins
over 100 ps at best), missed after five and four attempts and limited by
the floorplan's routing across the slices; the top's B0 (5.70% of the
cells at best against 3%, four attempts); flat timing at SS on run 71
(setup -45.1 ps, the conservative-update loop -30.5 ps); the cell count;
the whole run's IR figure on the new bumps (1.62% from a partial run);
`--release` runs and hand-off views of the slice's new builds; better tests
for the maintenance lane's surviving mutants (`signoff/pending`).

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
