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

![Routed top of the mended RTL: the final build of run 81 (flow of commit ee10cbd, RTL of e495db5) on the 435 x 266 um outline](runs/salu_routed.png)

## Status

The design is **not signed off**. The slice is, in both revisions, on the
mended RTL: its A0 build (RTL of commit `d2c136a`) and its B0 ECO each give
**SIGNOFF PASS** in whole sign-off runs with `--record`
(`runs/salu_row_b0_signoff.txt`, `runs/thirteenth_pass.rst`), and again in
`--release` runs on the files of commit `a6c057d` (29 and 30 checks passed,
`runs/fourteenth_pass.rst`). Its hand-off views of both revisions were
written again from these builds and load back (`make handoff-check`, 11 of
11 each). A clean checkout of `be1a0df` rebuilt the A0 slice to the same
final (run 82), and a whole run on it with `--record`, started with the
variables that make exports, gives SIGNOFF PASS as well
(`runs/salu_row_signoff.txt`, `runs/seventeenth_pass.rst`).

Sign-off's mode `func` holds `scan_en` at 0 (*Specification*, section 5.1)
whoever starts the run: the flow exports `SALU_SCAN_FREE=1` so that its own
sessions time `scan_en` as a free input, and each sign-off configuration
sets `SALU_SCAN_FREE` to 0 in that mode. `make mode-constants` reads the
modes of all four configurations in make's environment and checks that
`scan_en` reads 0 in `func` and 1 in `shift`, with no timing path from it.

The top was placed again on the mended RTL with the hash unit's registers
in order across the middle of the north strip (commit `987d31a`), which
took the hash cycle from -224.0 ps to off the list of worst paths at
placement, and built to its routed ECO (run 77). Its final reads a repair
stage on that routed ECO (`make salu-close`, `flow/salu/close.tcl`,
commit `ee10cbd`), which gives new routes to the nets that it touches
alone: it takes four clock delay buffers off the branches of two late port
registers and repairs hold with the port budgets that sign-off counts at
each corner alone (run 81: 0.02% of the cells, routed clean;
`runs/sixteenth_pass.rst`). The whole sign-off run of that final with
`--record` (flow of `ee10cbd`, pending rows of `188d225`) gives
SIGNOFF OPEN: 27 checks pass and two are open, setup at SS (-48.8 ps on requests into
`u_row5` and `u_row7`, 102 endpoints) and data transition (340 pins over
100 ps at SS, the pass-through bus's planned repeaters, worst 237.9 ps).
Port skew (28.4 ps at most, against 52.9 ps in run 77) and hold at every
corner pass there. Setup and transition are the two open items of every
earlier top build, with the figures of run 71 on the RTL before the mend
(-43.3 ps, 283 pins); what limits them is the floorplan's routing: every
request net and every pass-through segment crosses a slice, about 107 to
115 um where no buffer can stand, on minimum-width M6 and M7. The nets
over the transition limit are routed 1.4 times their pins' box with
detours onto M2 to M5, and 79% of the ECO's global-route overflow lies in
the row channel and the M6 tracks beside it; repairs of the size that
these misses need (1.51% of the cells, run 79) did not route on the routed
ECO (`runs/fifteenth_pass.rst`). The top's B0 ECO on the final of run 77
needed 9.02% of the cells against the 3% that B0 allows (fifth attempt,
best 5.70%), so the top has no B0 build. The top's A0 hand-off views were
written again from the final of run 81, with a manifest that names its
whole run and loads back (`make handoff-check-A0-salu`).

Release 1.0 (tag `v1.0`, *Stateful ALU Stage: Release 1.0* in `doc/`)
hands off the slice in both revisions and the top in A0, all built from
the RTL before the mend; its note lists the faults that the later commits
mend. No release has been made of the mended RTL, since the top is open.

The RTL is frozen at commit `f5a215e` with four changes since, listed with
their reasons in the *Specification*, section 1.2: two that touch an
assertion only (`c413e05`, `d0f0253`), and `d2c136a` and `e495db5`, which
make a core reset of any length clear every request and maintenance
operation in flight and hold `out_valid` low through it, and let a
realigning request cancel only the maintenance operations whose writes
would meet its reads. The bench runs `reset_in_flight` and
`realign_maintenance` fail on the RTL before the mend and pass after it;
`realign_maintenance` also checks cancelled reads and clears (commit
`a6c057d`), which the mutation check showed untested before. The run
`ring_reset` ends with a bank read that a ring reset drops while it waits
for its slot, after which the accesses to a top register and to a row must
be answered (commit `23b0827`). The top's
IR-drop check reads its feed points from `signoff/salu.power.toml`, the
output of `make bumps` on the final floorplan, checked by `make
power-sources`.

The slice's figures come from its whole sign-off runs of the thirteenth
pass; its A0 layout was judged again by whole runs with `--record` in the
sixteenth pass and, rebuilt from a clean checkout as run 82, in the
seventeenth (SIGNOFF PASS each time, with the same figures). The top's come
from the whole run of run 81 and from the own checks on that final
(`runs/sixteenth_pass.rst`); the top was not rebuilt in the seventeenth
pass. The repository is at commit `23b0827` or later; the commits since
`ee10cbd` change no RTL or flow script: they add documents, open-item rows,
the mode variable of the sign-off configurations with its check, and the
bench step of the dropped ring access.

| Target (specification)                        | Limit            | Slice, A0 (d2c136a)          | Slice, B0 (d2c136a)          | Top, A0 (run 81, ee10cbd)          | State  |
|-----------------------------------------------|------------------|------------------------------|------------------------------|------------------------------------|--------|
| Die area                                      | 11,000 / 120,000 um2 | 10,565 um2               | 10,565 um2                   | 115,577 um2 (1.64 to 1)            | met    |
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +9.2 ps                      | +9.4 ps                      | -48.8 ps (102 endpoints)           | open (top) |
| Hold at SS, TT, FF                            | WNS >= 0         | +21.4, +10.9, +4.1 ps        | +21.7, +6.8, +0.2 ps (10 ps uncertainty) | +16.5, +14.8, +5.3 ps        | met    |
| Data transition (A0 100 ps, B0 75 ps)         | 100 / 75 ps      | 88.9 ps, no pin over         | 71.2 ps, no pin over         | 340 pins over at SS, 237.9 ps      | open (top) |
| Clock checks (transition, port skew)          | 60 ps, 50 ps     | 26.0 ps, 8.3 ps              | 26.0 ps, 8.5 ps              | 35.0 ps at TT, 28.4 ps at SS (33.8 ps at FF) | met |
| Clock insertion at SS (top registers, slices) | about 450 ps     | \-                           | \-                           | 449.6 ps, 452.8 to 462.4 ps (flat) | met    |
| Static IR drop, own share                     | 0.5% slice, 2.5% top | 0.24%                    | 0.24%                        | 1.58% (VSS), 1.24% (VDD)           | met    |
| DRC, LVS                                      | clean            | clean                        | clean                        | clean, clean                       | met    |
| B0 change                                     | 3% of the cells  | \-                           | 2.99%                        | 9.02%, not built                   | open (top) |
| Levels' mean clock arrivals, flat             | 30 ps            | \-                           | \-                           | 12.7 ps SS, 21.7 ps FF             | met    |
| Slice utilization                             | 54%              | 54.6%                        | \-                           | \-                                 | met    |
| Channels between slices                       | 12 um at most    | \-                           | \-                           | 10.8 to 11.7 um                    | met    |
| SLVT share                                    | 28% of cells     | 0.7%                         | \-                           | 9.6%                               | met    |
| Hold buffers                                  | 8% of cell area  | 3.48%                        | \-                           | 4.48% (2,895 buffers)              | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                   | 100%, 100%                   | pass (coverage check)              | met    |
| Mutants caught                                | 85%, 70% control | 90%, 100%                    | 90%, 100%                    | 100%, 90%                          | met    |
| Cells placed, without taps and fill           | about 22,000 a slice, 195,000 in all | 22,315 | 22,980               | 50,597 (30,088 buffers and inverters); 229,117 in all | over |

Closed: the reset and realignment faults of the RTL (`d2c136a`,
`e495db5`) with their bench runs; better tests for the maintenance lane's
surviving mutants (`a6c057d`); the top's bump model from the final
floorplan, with its check; the slice on the mended RTL in A0 and B0
(SIGNOFF PASS, also with `--release`) and its hand-off views; the top's
hash cycle at placement; the top of the mended RTL built to its final
stage, with hold at every corner, clock checks and port skew, IR drop, DRC,
LVS, equivalence, gate-level runs, coverage, mutants, routing and grid
passing in its whole run; layout targets and four-state gate runs on
that final; the top's A0
hand-off views of that final and their manifest; sign-off's modes in the
environment that make exports, with their check; a bench step for an
access that a ring reset drops; CI.

Open: the top's A0 sign-off on setup (-48.8 ps at SS) and data transition
(340 pins over 100 ps); flat timing on that final (setup -44.4 ps and the
loop -35.9 ps at SS, hold -3.9 ps at FF from the top into the slices); the
top's B0 (9.02% of the cells against 3%); the cell count; a release of the
mended RTL (`signoff/pending`).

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
--early` at both levels, the sign-off modes' `scan_en` in make's environment
(`make mode-constants`), the floorplan check of `scripts/check_floorplan.tcl`
on the stitched slice, the four-state simulation of the RTL, and every own
check on its failing case in `tests/cases/` (turned SRAM, top outline of 1.39
to 1 with a 16 um channel, slice without cells, ring stop without reset,
layout over its targets, the first floorplan's bump model, the slice's
sign-off modes without their own `SALU_SCAN_FREE`), each of which
must fail there. It ends with a line `N passed, N failed`; on a clean clone
of commit `23b0827` with six cores it took 14 minutes, partly beside a
sign-off run (25 beside a detailed route in earlier passes).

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
| `make salu-close`     | The top's last repairs on its routed ECO, with new routes for the touched nets alone: clock delay buffers of late port registers, and hold with the port budgets that sign-off counts at each corner alone (`CLOSE_REPAIRS`, default `clock hold`); the top's final reads it |
| `make b0`             | Revision B0 of both levels as an ECO on the A0 final databases, into `build/b0`; `make b0-salu_row` for the slice and its B0 views alone |
| `make eco-limits`     | The B0 change limits of each level: frozen registers and SRAMs, cells changed against 3%, setup at every corner |
| `make handoff`        | GDS, netlist, abstract, Liberty at SS, TT and FF, SPEF and SDC of both revisions and levels, with a manifest; `make handoff-check` loads them back |
| `make bumps`          | The top's package model from its floorplan (`build/salu/bumps.toml`), of which `signoff/salu.power.toml` is the committed copy; `make power-sources` compares the two |
| `make b0-margin`      | Pins between the B0 and A0 transition limits and hold endpoints that B0 would break, by level, mode and corner |
| `make signoff`        | Both levels to GDS, `signoff run` at each level, then the own checks: sign-off modes, flat timing, four-state simulation of RTL and gates, layout targets, floorplan targets, scan shift simulation |
| `make mode-constants` | Each sign-off configuration's modes read in make's environment: `scan_en` at 0 in `func` and at 1 in `shift`, with no timing path from it (`scripts/check_modes.py`) |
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
| `scripts/`           | Own checks: floorplan, layout targets, flat timing, scan shift, sign-off modes |
| `tests/cases/`       | Failing inputs of the own checks                          |
| `mk/`                | Make fragments: CI, own checks, scan simulation, sign-off sequence |
| `runs/`              | Run table, run records and layout pictures                |
