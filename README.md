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

![Routed top: the build of commit acedca2 on the 435 x 270 um outline](runs/salu_routed.png)

## Status

The design is **not signed off**. The slice is, in both revisions: its A0
build on the RTL of commit `d0f0253` and its B0 ECO each give **SIGNOFF
PASS** in whole sign-off runs. The top is not: its last whole sign-off run
(the build of commit `acedca2`) gives SIGNOFF FAIL, with setup, hold,
transition and clock transition open (`signoff/pending`), and its build of
this pass (commit `40305ff`) is routed clean, but the detailed route of
its ECO did not converge (23 to 30 violations over its last eleven
iterations), so it has no final database yet.

Slice, A0: the slice was built again from synthesis on the RTL of commit
`d0f0253` (the bank assertion waits for four reset cycles; synthesis maps
19,134 cells against 19,115), with the ECO stage in its chain (24 hold
buffers on the extracted route). Its whole `signoff run
signoff/salu_row.toml --record` gives SIGNOFF PASS with 28 checks passed
(`runs/salu_row_signoff.txt`, `runs/signoff.csv`, `runs/fifth_pass.rst`).
The slice built again from synthesis on commit `9d5df37` gives the same
stage figures (`runs/sixth_pass.rst`, section 3).

Slice, B0: `make b0-salu_row` runs the B0 ECO (hold uncertainty 10 ps,
data transition 75 ps) on the signed-off A0 slice. It changed 2.32% of the
cells (90 transition and 445 hold buffers, 4 resized, none moved), and
`make eco-limits-salu_row` passes (registers and SRAMs frozen, at most 3%,
setup not negative at any corner). The whole `signoff run
signoff/salu_row_b0.toml --record` gives SIGNOFF PASS with 29 checks
passed, the `[frozen]` check among them (`runs/salu_row_b0_signoff.txt`).
Its ECO, built again in the sixth pass, gave the same figures
(`runs/sixth_pass.rst`, section 7). The hand-off views of the slice in both revisions build and load
(`make handoff-A0-salu_row handoff-B0-salu_row`, checks 11 of 11 each).

Top: the causes of the earlier builds' misses were traced and the flow
changed (`runs/fifth_pass.rst`, section 2; `runs/sixth_pass.rst`):

* the pass-through pins of a bit stand at one height on both edges, and
  its registers are fixed at that height before the repeaters are planned;
  the inverter or buffer after each register is put beside it once global
  placement ends (it had been pushed up to 100 um off its line, and joining
  it to the register's region spread the hash logic);
* the `salu_min4` boxes are 60 um long (global placement diverged in the
  40 um boxes on a scratch run);
* clock-gate copies are binned in squares (a request-gate leaf net had
  registers 116 um apart);
* the ECO stage repairs setup on the extracted wires as well, and its
  incremental global route takes the top's options (overflow allowed, five
  rounds).

The extracted build of `438d51b` (`runs/sixth_pass.rst`, section 1) showed
that its hash cycle (-103.5 ps) came from the hash logic's placement, not
from the clock tree. The build of `40305ff`, with the followers, has
-45.3 ps of setup at SS after placement (-210.7 ps in the build of
`438d51b`), +5.6 ps of setup at SS and +1.2 ps of hold at FF after the
clock tree, and -109.0 ps at SS after the global route's repair, on the
conservative-update loop into group B and on requests (20 endpoints), with
2,037 of overflow; the hash cycle is no longer among the worst paths. Its
detailed route ended clean in 5,542 s on fourteen threads. Its ECO, which
now also releases the planned pass-through nets for repair (the global
route took some of them round full M6 on M2, 984 repeater pins over the
transition limit), repaired 1,518 transition violations on the extracted
route and took setup at SS from -117.2 ps to +5.0 ps and hold to +5.0 ps in
the repair's own figures, changing 8.30% of the cells. Its incremental
global route ran for 58 minutes in maze routing without ending and was
stopped; a whole global route of the unrouted nets takes 39 s on a copy,
and the top's ECO now runs that instead (commit `5bc2f4e`). The ECO was
started again: its global route now ends in about a minute, but its
detailed route (fourteen threads) began with 36,780 violations (16,834 in
the build's first route), was at 77 after eleven iterations and stayed
between 23 and 30 from the seventeenth to the 27th, mostly on one thread;
it was stopped after 260 minutes with no database
(`runs/sixth_pass.rst`, section 6). The top's ECO now routes every signal net
again from its guides, keeping the clock wires, as the first route did
(all nets from their guides, clean after seven iterations); the ECO was
started again with it: 21,549 violations in its first iteration, 57
after its eighth (the first route had none after its seventh), still
running when these records were written; where its last violations lie
is to be read from the router's report. The final stage and the sign-off run
of this build are still to come.

The RTL is frozen at commit `f5a215e` (*Specification*, section 1.2), with
two assertion-only changes since (commits `c413e05` and `d0f0253`).

The slice's A0 figures come from its whole sign-off run on the build of
`a8594a3` (the slice's stages are unchanged since), its B0 figures from the
whole sign-off run of its B0 ECO on the same build, and the top's from its
whole sign-off run on the build of `acedca2` (fourth pass), with the cell
counts and flat figures from the own checks on those builds.

| Target (specification)                        | Limit            | Slice, A0                    | Slice, B0                    | Top, A0 (build of acedca2)         | State  |
|-----------------------------------------------|------------------|------------------------------|------------------------------|------------------------------------|--------|
| Die area                                      | 11,000 / 120,000 um2 | 10,772 um2               | 10,772 um2                   | 117,457 um2 (1.61 to 1)            | met    |
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +4.3 ps                      | +7.1 ps                      | -126.4 ps                          | open (top) |
| Hold at SS, TT, FF                            | WNS >= 0         | +22.0, +11.4, +5.8 ps        | +18.8, +7.5, +1.3 ps (10 ps uncertainty) | +5.4, +0.4, -5.3 ps | open (top) |
| Data transition (A0 100 ps, B0 75 ps)         | 100 / 75 ps      | 90.6 ps, no pin over         | 72.6 ps, no pin over         | 1,355 pins over at SS, 356.5 ps    | open (top) |
| Clock transition                              | 60 ps            | 29.4 ps                      | 29.5 ps                      | 185.6 ps (54 pins over)            | open (top) |
| Port registers from the mean clock arrival    | 50 ps            | 6.5 ps                       | 6.3 ps                       | 34.2 ps                            | met    |
| Clock insertion at SS (top registers, slices) | about 450 ps     | \-                           | \-                           | 470.4 ps, 479.1 ps                 | met    |
| Static IR drop, own share                     | 0.5% slice, 2.5% top | 0.22%                    | 0.22%                        | 2.47% (VSS), 1.52% (VDD)           | met    |
| DRC, LVS                                      | clean            | clean                        | clean                        | clean (238 of 1,188 windows), clean | met   |
| B0 change                                     | 3% of the cells  | \-                           | 2.32%                        | \-                                 | met (slice) |
| Levels' mean clock arrivals, flat             | 30 ps            | \-                           | \-                           | 14.1 ps SS, 26.2 ps FF             | met    |
| Slice utilization                             | 54%              | 54.3%                        | \-                           | \-                                 | met    |
| Channels between slices                       | 12 um at most    | \-                           | \-                           | 10.8 to 11.7 um                    | met    |
| SLVT share                                    | 28% of cells     | 0.9%                         | \-                           | 13.2%                              | met    |
| Hold buffers                                  | 8% of cell area  | 3.44% (1,392 buffers)        | \-                           | 3.08% (1,965 buffers)              | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                   | 100%, 100%                   | 98.4%, 98.0%                       | met    |
| Mutants caught                                | 85%, 70% control | 93.3%, 100%                  | 93.3%, 100%                  | 100%, 90%                          | met    |
| Cells placed, without taps and fill           | about 22,000 a slice, 195,000 in all | 23,234 | 23,769               | 51,736 (31,158 buffers and inverters); 237,608 in all | over |

Closed: the slice on the RTL of `d0f0253` (A0 SIGNOFF PASS); the slice's
revision B0 (ECO within 3%, its limit check, SIGNOFF PASS); the slice's
hand-off views of both revisions with their load check; the causes of the
top's straight-line, group-centre and leaf-net misses (flow changed); setup
repair in the ECO stage; the floorplan check of
the top's outline; the top's clock tree; the grid and DRC; the
pass-through cycle; the ECO stage in the chain; CI.

Open: the top's A0 sign-off (setup, hold, transition, clock transition and
gate-level runs; the build of `40305ff` is to be finished from its ECO),
the hash cycle on extracted wires
(its placement is improved: it is not among the 20 worst endpoints of the
global route of `40305ff`), the M6 congestion over the slices that
sends planned pass-through segments round on M2, the cell count (20,307 of
the buffers of the last build with a whole sign-off run came from transition and placement
repair; the ECO of `40305ff` adds 2,472 more), the ECO's detailed route on the top (not converging on the build of
`40305ff`), the top's B0, the top's hand-off views, release 1.0.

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
layout over its targets), each of which must fail there. It ends with a line `N passed, N failed` and takes about 18 minutes on an idle machine (25 beside a detailed route).

## Building

`build/` holds every result and is not committed. The main targets are listed
below; each stage saves a database and reruns only when the content of its
inputs changes.

| Target                | Result                                                           |
|-----------------------|------------------------------------------------------------------|
| `make salu_row-final` | Slice: synthesis, scan flops, floorplan, grid, placement, chain stitching, clock tree, global and detailed routing, fill, GDS |
| `make views`          | Slice abstract LEF, and Liberty at SS, TT and FF from the routed slice, one corner a session |
| `make salu-final`     | Top against the slice's views, to GDS                            |
| `make LEVEL-eco`      | Transition and hold repair on the routed database, rerouting only the touched nets (in the chain before the final stage) |
| `make b0`             | Revision B0 of both levels as an ECO on the A0 final databases, into `build/b0`; `make b0-salu_row` for the slice and its B0 views alone |
| `make eco-limits`     | The B0 change limits of each level: frozen registers and SRAMs, cells changed against 3%, setup at every corner |
| `make handoff`        | GDS, netlist, abstract, Liberty at SS, TT and FF, SPEF and SDC of both revisions and levels, with a manifest; `make handoff-check` loads them back |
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
routing; the top about two and a half hours from its floorplan to the end
of its detailed route, 92 minutes of it in detailed routing on fourteen
threads (build of `40305ff`), and then its ECO and final stage. Give `-o build/salu_row/6_final.odb` to a make
of the slice's views or of the top when only those are wanted, so that make
does not consider the slice's stages. Do not edit a flow script while a stage runs: the tool
reads its script as it goes.

## Repository

| Path                 | Contents                                                  |
|----------------------|-----------------------------------------------------------|
| `doc/`               | Specification, interface, review table, integration notes |
| `rtl/`               | SystemVerilog of both levels, one module per file         |
| `tb/`                | Reference model and testbench; scan shift and four-state benches; SRAM simulation model |
| `constraints/`       | SDC of each level and mode, revision figures              |
| `flow/`              | Flow library (`lib/`) and each level's settings, floorplan and clock tree |
| `signoff/`           | Sign-off configurations, locked limits, open items        |
| `scripts/`           | Own checks: floorplan, layout targets, flat timing, scan shift |
| `tests/cases/`       | Failing inputs of the own checks                          |
| `mk/`                | Make fragments: CI, own checks, scan simulation, sign-off sequence |
| `runs/`              | Run table, run records and layout pictures                |
