# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan at two 8-bit pixels per
cycle of a 116.48 MHz pixel clock, classifies every pixel with a
difference-of-box filter against thresholds that follow the coating weight of
each 16-column zone, grows hysteresis regions across lines and sends a 64-bit
record for each region that holds a seed. It is one flat block, `hurghada_wid`,
in IHP SG13G2 with twelve single-port SRAM macros, full scan, clock gating and
memory BIST, configured over a daisy-chained register ring.

![Routed layout, run r06](runs/r06_eco/6_final.png)

The picture is the final GDS of run r06: the macros stand as upright strips
in an L along the top and left edges, each channel between facing macros
holds their read registers, collars and word registers at the pins, the
logic fills the band inside the L, and the empty notch at the lower right
is kept for the sensor interface block.

## Status

The design is **not signed off**. Run r06 took the routed database of the
doubled-spacing trunk rule through one ECO session (timing repair judged on
the extracted parasitics, with placement estimates for the nets it changes,
scan-out gating, a reset release delay and a buffer for a far clock sink),
the final stage with the new TopMetal2 fingers of the power grid, and the
whole `signoff run --record`, whose verdict is SIGNOFF OPEN: 23 checks
passed, and rtl, routing, lvs, parasitics, slack and electrical are open
with rows in `signoff/pending`. runs/r06_eco/record.rst has the diagnosis
of each step, and runs/signoff.csv the run's figures.

Closed by this run: static IR drop (0.38% and 0.53% against 1.6%),
electromigration, clock-pin slew, removal in the test modes, the four-state
simulation and BIST on the final netlist, the macro clock lead measured on
the extracted layout, and the scan shift through the gated scan outputs.
Open: setup (-0.483 ns) and hold (-0.042 ns), 30 clock nets that the ECO's
detailed route left open (routing, LVS and parasitics), slew on gates whose
routes detour around the macros and on some SRAM inputs, the RTL comparison
(its fix is a synthesis-script change that needs a new layout), the trunk
width,
the cell count and the BIST-activity drop.

RTL freeze is declared at commit 2309f38: from there on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
The figures below come from the flow of commit b7efaac, which made the final
database and GDS of run r06, and from runs/r06_eco/record.rst; the bench,
mutant and coverage figures are for the RTL of 2309f38, measured by that
sign-off run. A second ECO round on the result (run r07) stopped on the
router's connectivity check, so the flow stays at one round: the flow
scripts at the head are those of b7efaac.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function against the reference model | every run passes | 15 of 15 items | r06 sign-off | closed |
| Throughput, workload | 2,080 cycles a line at most | 2,080 (`FIGURE line_cycles`) | `make bench` | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | passes (2 of 2 items) with five survivors; with the bench case of commit ed7b4c1, 27 of 30 and 19 of 20 in control | r06 sign-off; `signoff --only bench,mutants,coverage` | closed, four survivors listed below |
| Line and branch coverage | 90% each | passes (3 of 3 items) | r06 sign-off | closed |
| Final netlist against the synthesized one | equivalent | passes (equiv) | r06 sign-off | closed |
| Final netlist against the RTL | equivalent | 372 of 10,701 registers and 9 of 2,826 macro inputs differ; the synthesized netlist alone fails the same way | r06 sign-off | open: synthesis merges registers equal only after reset |
| Pixel clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | WNS >= 0 | -0.483 ns, 25 endpoints, -5.132 ns in all | r06 sign-off | open |
| Hold, every corner and mode | >= 0 | -0.042 ns at the fast corner on 6 scan-path endpoints; removal in the test modes passes | r06 sign-off | open |
| Port budgets (3.0, 4.3, 22.5 ns; test modes 25% of 40 ns) | in the SDC, from the mean clock arrival | sdc passes 30 of 30 | r06 sign-off | closed |
| Clock insertion delay, slow corner | 3.0 ns at most | 2.783 ns on the extracted final layout (2.922 ns with the 5% late derate) | r06, `make insertion` | closed |
| Clock-pin slew at typical | 150 ps | passes (clocks) | r06 sign-off | closed |
| Macro clock tap ahead of the registers | at least 1.1 ns | 1.158 ns from the latest macro pin to the register mean | r06, `make insertion` | closed |
| Starting utilization | 53% | 53.0% at the floorplan | r04 | closed |
| Placed cells | about 32,000 (limit 64,000) | 81,744 | r06 | open: 2.6 times the plan |
| Routing | no marker, no open | 30 clock nets open, 37 minimum-area markers, from the ECO's route | r06 sign-off | open |
| LVS | clean | 12 of 13 items; the 30 clock nets that the ECO's route left open | r06 sign-off | open |
| Antennas | none | passes | r06 sign-off | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate-level simulation | pass | pass | r06 sign-off | closed |
| Slew, load and fanout | within the Liberty limits | 51 slew and 5 load misses at the slow corner, SRAM inputs over the typical view's 0.476 ns | r06 sign-off | open |
| Scan chains | 0-6 on pix_clk within 10%, 7 on ring_clk | 1,444-1,445 and 356; shift simulation passes on the final netlist | r06, `make scan-shift` | closed |
| Static IR drop at peak power | 1.6% | 0.38% VDD, 0.53% VSS | r06 sign-off | closed |
| Static IR drop with BIST activity | 1.6% | not run | | open |
| Electromigration, supply segments and vias | 70% of the LEF DC limit derated to 50% | 64.9% of it at most (a Metal1 pin stub), TopVia2 under 15% | r06, `make em` | closed |
| Clock trunk width and current | 2x minimum, under the derated limit | every trunk net has minimum-width segments (pin stubs, and wires that the ECO rerouted); current at most 21.6% | r06, `make trunk` | open |
| TopMetal2 spacing (5 um, straps over 5 um wide side by side over 50 um) | 5 um | 7.92 um minimum | r06, `make tm2-spacing` | closed |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the final netlist | r06, `make xprop` | closed |
| BIST with a planted fault | fault found alone, groups in order | passes on the final netlist (Verilator, cells from the Liberty) | r06, `tests/bist/run_bist_fault.sh -n` | closed |
| DRC of the GDS | no violation | no marker from the kit's main rules (front end, back end, wells); the extra rules are not run | r06 sign-off | closed for the main rules |

Every open item stands in `signoff/pending` with its figure or reason. The
DRC check runs the kit's main rules in full and leaves out its extra rules,
as a release run does above 10,000 cells, because single-threaded they had
not ended after 95 minutes (run r05). The insertion-delay script judges the
slow corner's own delays and prints the derated figure beside them.

Known weaknesses: four mutants of the draw survive. Three make no
difference at the ports in any legal use: u_bist.is_write inverted in the
read enable (the memory model passes written data through while both
enables are high, so every compare matches on fault-free memories; only a
faulty memory would show it), u_filter's classify held on after a restart
(the grower drops the first two class lines after every restart as well),
and u_tracker.u_ema's load held (its result is written only two cycles
after a load). The fourth, u_packer's occupancy bit 0 stuck at 0, lets one
more read be in flight, so records resume sooner after rec_tready returns,
which the interface does not specify. The BIST netlist simulation has no
delays and is two-state. The trunk script counts every wire segment of a
trunk net, pin stubs included.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy (for the reference
model), and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the self-checking testbench through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid and timing-driven placement into `build/flow/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | scan stitching and clock tree; global route with repair and antenna diodes; detailed route with antenna rounds; ECO rounds on the routed database with extracted parasitics, with the scan-out, reset-release and far-clock-sink edits; the final views, SPEF at each corner, SDF, GDS and its picture |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the project's own scripts and BIST on the final netlist |
| `make own-faults` | shows each of the project's own sign-off scripts failing on a planted bad input |
| `make -f flow/flow.mk flow-faults` | plants a fault for each of the flow's own checks and shows that each one fails |
| `tests/bist/run_bist_fault.sh` | BIST on the full design with one macro model carrying a stuck bit |

`build/` is a link to a folder outside the repository; every result is
rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model |
| `tests/cases/` | generated stimulus and expected records, with their generator |
| `tests/bist/` | planted-fault BIST simulation |
| `constraints/` | SDC by mode: `func`, `shift`, `capture` |
| `flow/` | Tcl flow driven by `flow/flow.mk` |
| `scripts/` | floorplan and scan check, and the project's own sign-off scripts (insertion delay, electromigration, trunk, TopMetal2 spacing) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, run records and layout pictures |
