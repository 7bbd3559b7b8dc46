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

![Placed top, eight slices in two rows of four](runs/salu_placed.png)

## Status

The design is **not signed off**. It is placed at both levels on its designed
floorplans; clock trees, routing, GDS and the whole sign-off run are not done
yet, so every layout and timing check of `signoff` stands open in
`signoff/pending`.

The layout figures below come from commit `dc30f21` (placement run
`runs/placement_landing.rst`, SS corner, ideal clocks, placement parasitics).
The bench and mutant figures come from `signoff run --only
lock,design,bench,mutants` in the CI sequence on commit `c587c7d`, whose RTL is
that of `dc30f21`.

| Target (specification)                        | Limit            | Measured                                   | State  |
|-----------------------------------------------|------------------|--------------------------------------------|--------|
| Core clock at SS, placed, slice               | WNS >= 0         | -42.7 ps (TNS -3,058 ps)                | open   |
| Core clock at SS, placed, top                 | WNS >= 0         | -43.8 ps (TNS -235 ps)                | open   |
| Throughput, sustained workload                | 1000 per 1000 cycles | 1000 (`FIGURE packets_per_kcycle`)     | met    |
| Latency, operand in to result out             | 12 cycles at most | 8 cycles                                  | met    |
| Pass-through latency                          | exactly 2 cycles | 2 cycles (bench, every cycle)              | met    |
| Slice utilization                             | 54%              | 57.5% after placement                  | open   |
| Channels between slices                       | 12 um at most    | 12 um (floorplan)                          | met    |
| SLVT share                                    | 28% of cells at most | slice 1.8%, top 5.5%         | met at placement |
| Hold buffers                                  | 8% of cell area at most | not measured (no clock tree)        | open   |
| Static IR drop                                | 0.5% slice, 2.5% top | not measured (no routed grid)          | open   |
| Data and clock transition, A0                 | 100 ps, 60 ps    | repaired at placement; clock not built     | open   |
| Hold uncertainty, setup uncertainty           | 5 ps, 30 ps      | in the SDC of both levels                  | met    |
| Mutants caught, slice                         | 85%, 70% control | 90%, 90%                                   | met    |
| Mutants caught, top                           | 85%, 70% control | 93.3%, 75%                                 | met    |
| Cells placed (slice, top's own)               | about 22,000 and 19,000 | 24,358 and 51,861 (taps and scan ties included) | see note |

The placed counts include the well taps and the tie cell that holds each scan
flop's scan input until the chains are stitched. Without them the slice has
20,195 cells and the top 39,188 of its own, about 200,700 in all
against the planned 195,000. The top's own count is mostly repeaters on the
request broadcast, the results, the configuration bus and the pass-through bus.
`PROFILES` stays at 16: the accepted range of 8 to 24 moves a slice by about
2,600 cells either way, and 16 keeps the whole stage nearest to 195,000.

Closed: the specification, interface and review table; the reference model and
the self-checking bench (nine runs, all passing); the full-size RTL of both
levels; constraints by mode with the revision's figures as variables; the flow
through placement at both levels with scan flops in place; CI.

Open: scan stitching and the scan shift simulation, clock trees, routing, GDS,
the hand-off views, the whole `signoff run` at each level, the project's own
scripts for flat timing, four-state simulation, hold-buffer area, IR split and
port-register skew, coverage, and the slice
utilization (placed above 54%). `signoff/pending` lists each open sign-off item
with its figure.

## Required tools

* `signoff`, the sign-off command of the machine: the project's sign-off.
  Only `SIGNOFF PASS` is signed off.
* OpenROAD (`openroad`, `sta`), Yosys with `read_slang`, Verilator 5, GNU make,
  and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
  (`/opt/orfs/flow` by default).

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the slice's flow through global
placement with its constraint, macro and supply checks, `signoff run --early`
at both levels, and the floorplan check of `scripts/check_floorplan.tcl`, which
is also run on a turned SRAM in `tests/cases/` and must fail there. It ends with
a line `N passed, N failed`.

## Building

`build/` holds every result and is not committed. The main targets are listed
below; each stage saves a database and reruns only when the content of its
inputs changes.

| Target               | Result                                                      |
|----------------------|-------------------------------------------------------------|
| `make salu_row-place`| Slice: synthesis, scan flops, floorplan, grid, placement    |
| `make views`         | Slice abstract LEF and Liberty at SS, TT and FF             |
| `make salu-place`    | Top against the slice's views, through placement            |
| `make ci`            | The CI sequence                                             |

`THREADS` (default 8) is pinned, because the placer's result depends on it.

## Repository

| Path                 | Contents                                                  |
|----------------------|-----------------------------------------------------------|
| `doc/`               | Specification, interface, review table, integration notes |
| `rtl/`               | SystemVerilog of both levels, one module per file         |
| `tb/`                | Reference model, testbench, SRAM simulation model         |
| `constraints/`       | SDC of each level and mode, revision figures              |
| `flow/`              | Flow library (`lib/`) and each level's settings           |
| `signoff/`           | Sign-off configurations, locked limits, open items        |
| `scripts/`, `tests/` | Floorplan check and its failing case                      |
| `runs/`              | Run table, run records and layout pictures                |
