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

![Placed top (build of commit fcf447e): eight slices in two rows of four, the north strip and the channels between them](runs/salu_placed.png)

![Routed top: the build of commit c0aa446](runs/salu_routed.png)

## Status

The design is **not signed off**. The slice is: its whole sign-off run gives
SIGNOFF PASS. The top is routed to GDS, and its whole sign-off run lists the
items that stay open in `signoff/pending`.

The slice was rebuilt in this pass with the fanout of its repair bounded at
24 (flow of commit `ee7d7ab`; `runs/third_full_pass.rst`), and its whole
`signoff run signoff/salu_row.toml --record` gives **SIGNOFF PASS** with 27
checks passed (`runs/salu_row_signoff.txt`, `runs/signoff.csv`). The
transition item of the last pass is gone.

The top was rebuilt on the slice's views in this pass (flow of commit
`c0aa446`): its pass-through gates now drive spines of placed buffers, and
after its first global route the clock groups and the trunk are balanced
again and repair runs on the route's parasitics. It routed clean in 97
minutes on twelve threads, and its whole `signoff run signoff/salu.toml
--record` gives SIGNOFF FAIL: 23 checks pass, equiv and rtl fail on a
setting since corrected (below), and four stay open. The open items, each
with its figure in `signoff/pending`:

* slack: setup -86.8 ps at SS on the pass-through cycle (west to east
  registers about 390 um apart in one cycle), because 5% derates on about
  800 ps of clock below the root count the capture clock about 80 ps early;
  hold -8.2 ps at FF on top-to-slice request paths. The useful skew of
  commit `5ce99b1` (35 ps each way on the pass-through gates) read -38.8 ps
  on a scratch global route and is not in this build.
* electrical: 337 pins over 100 ps at SS, the worst 183.8 ps, nets detoured
  by the global-route stage's last incremental route.
* drc: M6.W.2 (793 markers in the 246 of 1,230 windows drawn) at the via
  stacks from the grid's M5 straps to the 1.6 um M8 mesh, whose M6 pads take
  the mesh's width, and M5.S.1 (22 markers) by the north-edge pins; both
  need a rebuild from the floorplan.
* gatesim: every gate-level run stops at the first clock edge on the
  slice's bank assertion, which checks registers that no reset has reached
  while the top's synchronous reset pipeline still holds random values.
* equiv and rtl failed in this run on the slices' `scan_in` pins, which the
  stitched chains feed from the top's registers; the configuration now holds
  them low with `scan_en`, and both checks pass so (`--only equiv,rtl` on
  the same build).

The project's own checks on the final netlists: the layout targets pass
(channels 10.8 to 11.7 um, SLVT 6.5% of cells, hold buffers 6.00% of the
cell area), the four-state run of the gates passes (no control output
unknown after reset), and the scan shift through every chain passes on both
final netlists. Flat timing across both levels meets the
conservative-update loop (+77.2 ps at SS, review row 7) and the levels'
clock offset at SS (17.3 ps against 30 ps), and misses setup at SS (-86.8
ps), hold at FF (-19.8 ps in `func`, -10.1 ps in `shift`) and the offset
at FF (37.5 ps).

The first whole sign-off run of the top, on the build of the last pass
(`fcf447e`), and the causes traced since are recorded in
`runs/third_full_pass.rst`.

The RTL is frozen at commit `f5a215e` (*Specification*, section 1.2).

The slice figures come from that whole run on the slice built in this pass,
and the layout targets from `make targets-salu_row` on the same build. The
top figures come from its whole run on the build of commit `c0aa446`, and
the own checks from `make checks scan-sim` on the same build.

| Target (specification)                        | Limit            | Measured, slice                   | Measured, top                      | State  |
|-----------------------------------------------|------------------|-----------------------------------|------------------------------------|--------|
| Setup at SS, 1.0 GHz, extracted               | WNS >= 0         | +16.5 ps                          | -86.8 ps                           | open   |
| Hold at SS, TT, FF                            | WNS >= 0         | +13.6, +5.5, +1.1 ps              | +16.9, +9.1, -8.2 ps                           | open   |
| Data transition, A0                           | 100 ps           | no pin over                       | 337 pins over at SS, 183.8 ps      | open   |
| Clock transition                              | 60 ps            | 30.2 ps                           | 41.0 ps                        | met |
| Port registers from the mean clock arrival    | 50 ps            | 8.2 ps                            | 37.7 ps                       | met    |
| Static IR drop, own share                     | 0.5% slice, 2.5% top | 0.209% (1.46 mV)              | 2.43% (17.0 mV)                             | met    |
| DRC                                           | none             | none                              | 815 markers in 2 rules                            | open   |
| LVS (metal traced to pins), antennas          | clean            | clean                             | clean                              | met    |
| Slice utilization                             | 54%              | 54.0%                             | \-                                 | met    |
| Channels between slices                       | 12 um at most    | \-                                | 10.8 to 11.7 um                    | met    |
| SLVT share                                    | 28% of cells     | 1.3%                              | 6.5%                               | met    |
| Hold buffers                                  | 8% of cell area  | 3.58% (1,447 buffers)             | 6.00% (4,351 buffers)              | met    |
| Levels' mean clock arrivals, flat             | 30 ps            | \-                                | 17.3 ps SS, 37.5 ps FF             | open   |
| Throughput, sustained workload                | 1000 per 1000 cycles | 1000                          | 1000                               | met    |
| Latency, operand in to result out             | 12 cycles at most | 8 cycles                         | 8 cycles                           | met    |
| Coverage, lines and branches                  | 90%              | 100%, 100%                        | 98.4%, 98.0%                            | met    |
| Mutants caught                                | 85%, 70% control | 86.7%, 95%                        | 86.7%, 75%                            | met    |
| Cells placed                                  | about 22,000 a slice, 195,000 in all | 23,172 (21,747 without taps) | 54,976 (44,168 without taps, 29,843 of them buffers); 218,144 in all without taps | over |

Closed: the specification, interface and review table (with the four cases
of the second plan review, findings 13 to 15 and finding 11); the reference
model and the self-checking bench (ten runs); the RTL of both levels, frozen;
constraints by mode; the flow to GDS with scan stitching, clock trees,
routing, fill and the slice's views, run through at both levels; the slice's
sign-off (SIGNOFF PASS, recorded in `runs/signoff.csv`); the scan shift
simulation through every chain of both levels (stitched netlists of this
pass, and the slice's final netlist); the project's own checks, each with a
failing case; `make signoff`; CI with coverage.

Open: the top's slack, transition, DRC and gate-level items above, the
cell count over the plan (the top's repair and clock buffers),
with the changes that answer them not yet built (useful skew, via-stack
rows, pin spacing, the assertion's start after reset); the flat timing
items above; the B0 ECO, which is not started. The ECO stage of the flow
(`make LEVEL-eco`) is written but outside the build chain, because its
detailed route restarts every net of the level.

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
are pinned, because the placer's and router's results depend on them: any
target that depends on a stage's database (`floorplan-final-salu_row` too)
rebuilds that stage and every later one when it is given another count. The
slice takes about an hour to GDS, 33 to 38 minutes of it in detailed
routing; the top about four hours from its floorplan, two of them in
detailed routing. Do not edit a flow script while a stage runs: the tool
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
