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

![Placed top: eight slices in two rows of four, the north strip and the channels between them](runs/salu_placed.png)

![Routed top: the build of commit fcf447e](runs/salu_routed.png)

## Status

The design is **not signed off**. The slice runs from RTL to GDS and views
through the project's flow, and its whole `signoff run` gives SIGNOFF OPEN:
every check passes but one, listed with its figure in `signoff/pending`.
One net (a BUFx10 driving 30 pins of the edge-6 result logic) reaches 101 to
110 ps of transition against 100 ps at 17 of its pins.

The top is placed, stitched and clock-treed on the routed slice's views, and
its global route ends with 2,287 of overflow that is left to detailed
routing (`runs/second_full_pass.rst`). Its detailed routing on twelve threads
left 14,489 violations after its first pass (31 minutes) and 2,471 after its
second (34 minutes), and ended clean after 28 passes in 109 minutes (30 GB).
The final stage then wrote its GDS with the slices merged, at the end of the
session, and its extracted timing misses: setup -115.2 ps at SS, hold -87.4
ps at SS and -71.4 ps at FF. Its whole `signoff run` has not been made. Its layout targets pass; flat
timing in `func` at SS and FF shows the conservative-update loop met across
both levels (+84.7 ps at SS) and fails on missing parasitics, setup, hold
and an 88 ps offset between the levels' clock arrivals; the four-state run
of the gates did not compile (buffers and nets of one name, fixed in the
clock script since). On the global route's parasitics the
top reads setup -12.8 ps at SS and hold -26.7 ps at FF, the latter on the
slices' request inputs. The scan shift through every chain passes on the
top's stitched netlist of this build with the slice's final netlist. The
top's figures come from its build of commit `fcf447e`.

The RTL is frozen at commit `f5a215e` (*Specification*, section 1.2).

The slice figures come from the whole `signoff run signoff/salu_row.toml` on
the build of commit `815bd96` (RTL of the freeze, constraints and flow of
that commit, the route taking 38 minutes on twelve threads). Commit
`0da12af` bounds the slice's fanout for repair, which has been run through
placement only. Bench,
coverage and mutant figures come from the same run, and the layout targets
from `make targets-salu_row floorplan-final-salu_row` on the same build.

| Target (specification)                        | Limit            | Measured, slice                   | State  |
|-----------------------------------------------|------------------|-----------------------------------|--------|
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +9.9 ps                           | met    |
| Hold at SS, TT, FF                            | WNS >= 0         | +15.7, +9.6, +1.7 ps              | met    |
| Data transition, A0                           | 100 ps           | 110 ps on 17 pins of one net      | open   |
| Clock transition                              | 60 ps            | 40.7 ps                           | met    |
| Port registers from the mean clock arrival    | sign-off's bar   | 13.2 ps                           | met    |
| Static IR drop, slice share                   | 0.5%             | 0.219% (1.54 mV)                  | met    |
| DRC                                           | none             | none                              | met    |
| LVS (metal traced to pins), antennas          | clean            | clean                             | met    |
| Slice utilization                             | 54%              | 53.7%                             | met    |
| SLVT share                                    | 28% of cells     | 0.5%                              | met    |
| Hold buffers                                  | 8% of cell area  | 3.86% (1,542 buffers)             | met    |
| Throughput, sustained workload                | 1000 per 1000 cycles | 1000                          | met    |
| Latency, operand in to result out             | 12 cycles at most | 8 cycles                         | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                        | met    |
| Mutants caught                                | 85%, 70% control | 86.7%, 95%                        | met    |
| Cells placed                                  | about 22,000     | 22,900 (taps included)            | met    |

Closed: the specification, interface and review table (with the four cases
of the second plan review, findings 13 to 15 and finding 11); the reference
model and the self-checking bench (ten runs); the RTL of both levels, frozen;
constraints by mode; the flow to GDS with scan stitching, clock trees,
routing, fill and the slice's views, run through at the slice; the slice's
whole sign-off run, recorded in `runs/signoff.csv`; the scan shift
simulation through every chain of both levels (stitched netlists) and
through the slice's final netlist; the project's own checks, each with a
failing case; `make signoff`; CI with coverage.

Open: the slice's one transition item above; the top's timing after
extraction and its whole sign-off run, with its items listed in
`signoff/pending`; the flat timing and the four-state run of the gates; the
B0 ECO, which is not started. The ECO stage of the flow (`make LEVEL-eco`) is written but
outside the build chain, because its detailed route restarts every net of
the level.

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
check on its failing case in `tests/cases/` (turned SRAM, slice without cells,
ring stop without reset, layout over its targets), each of which must fail
there. It ends with a line `N passed, N failed` and takes about 18 minutes.

## Building

`build/` holds every result and is not committed. The main targets are listed
below; each stage saves a database and reruns only when the content of its
inputs changes.

| Target                | Result                                                           |
|-----------------------|------------------------------------------------------------------|
| `make salu_row-final` | Slice: synthesis, scan flops, floorplan, grid, placement, chain stitching, clock tree, global and detailed routing, fill, GDS |
| `make views`          | Slice abstract LEF, and Liberty at SS, TT and FF from the routed slice, one corner a session |
| `make salu-final`     | Top against the slice's views, to GDS                            |
| `make signoff`        | Both levels to GDS, `signoff run` at each level, then the own checks: flat timing, four-state simulation of RTL and gates, layout targets, floorplan targets, scan shift simulation |
| `make checks`         | The own checks alone, on the finished levels                     |
| `make scan-sim`       | Scan shift simulation through every chain of both levels         |
| `make ci`             | The CI sequence                                                  |

`THREADS` (default 8) and `ROUTE_THREADS` (default 12, for detailed routing)
are pinned, because the placer's and router's results depend on them. The
slice takes about an hour to GDS, 38 minutes of it in detailed routing.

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
