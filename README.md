# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan at two 8-bit pixels per
cycle of a 116.48 MHz pixel clock, classifies every pixel with a
difference-of-box filter against thresholds that follow the coating weight of
each 16-column zone, grows hysteresis regions across lines and sends a 64-bit
record for each region that holds a seed. It is one flat block, `hurghada_wid`,
in IHP SG13G2 with twelve single-port SRAM macros, full scan, clock gating and
memory BIST, configured over a daisy-chained register ring.

![Routed layout, run r05](runs/r05_route/6_final.png)

The picture is the final GDS of run r05: the macros stand as upright strips
in an L along the top and left edges, each channel between facing macros
holds their read registers, collars and word registers at the pins, the
logic fills the band inside the L, and the empty notch at the lower right
is kept for the sensor interface block.

## Status

The design is **not signed off**. Run r05 took the clock-tree database to a
routed, streamed layout (global route, detailed route with zero router
violations, antenna repair, one ECO round, final views and GDS), and the
whole `signoff` run and the project's own scripts ran on it. Every check of
the sign-off run reported except drc, which was still running when these
figures were taken; its decks' reports are quoted from the files it had
written. The run found the trunk's width-only routing rule broken at
detailed routing: 27 clock nets open and 1,697 spacing and minimum-area
markers, all on those nets, and setup missed by 2.283 ns at the slow
corner. The rule is now twice the width and twice the spacing (commit
e6db345) and extraction follows the sign-off corners' RC (commit 55bb5d0).
Routed again with that rule (zero router violations, no antenna left), the
layout passes the sign-off routing check alone (6 of 6 items, no open, no
marker); its ECO rounds, final views and whole sign-off run are next.

RTL freeze is declared at commit 2309f38: from there on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
The figures below come from the flow of commit fa59beb, which made the final
database and GDS of run r05 (its final stage ran with the SDF line of commit
55bb5d0 and the platform's extraction), and from runs/r05_route/record.rst;
the bench, mutant and coverage figures are for the RTL of 2309f38, measured
by that sign-off run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function against the reference model | every run passes | 15 of 15 items | r05 sign-off | closed |
| Throughput, workload | 2,080 cycles a line at most | 2,080 (`FIGURE line_cycles`) | `make bench` | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | r05 sign-off | closed |
| Line and branch coverage | 90% each | passes (3 of 3 items) | r05 sign-off | closed |
| Final netlist against the synthesized one | equivalent | passes (equiv) | r05 sign-off | closed |
| Final netlist against the RTL | equivalent | 372 registers and 9 macro inputs differ | r05 sign-off | open: cause not found |
| Pixel clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | WNS >= 0 | -2.283 ns, 93 endpoints (+0.039 ns at global route) | r05 | open |
| Hold, every corner and mode | >= 0 | passes; removal -0.029 ns from pix_rst_n in shift and capture | r05 | open |
| Port budgets (3.0, 4.3, 22.5 ns; test modes 25% of 40 ns) | in the SDC, from the mean clock arrival | sdc passes 30 of 30 with the scan ports' functional budgets added (commit c5de41c) | `signoff --only sdc` | closed |
| Clock insertion delay, slow corner | 3.0 ns at most | 2.589 ns on the extracted final layout (2.719 ns with the 5% late derate) | r05, `make insertion` | closed |
| Clock-pin slew at typical | 150 ps | 162 ps on one register | r05 sign-off | open |
| Macro clock tap ahead of the registers | at least 1.1 ns | 1.091 ns from the latest macro pin to the register mean, 0.779 ns to the earliest register | r04 tree | open: 9 ps under on the mean |
| Starting utilization | 53% | 53.0% at the floorplan | r04 | closed |
| Placed cells | about 32,000 (limit 64,000) | 81,711 | r05 | open: 2.6 times the plan |
| Routing | no marker, no open | r05 final: 27 opens, 1,697 markers on trunk nets; rerouted with the doubled trunk spacing: routing check passes 6 of 6 | r05, `signoff --only routing` | open until the final views |
| Antennas | none | passes | r05 sign-off | closed |
| Crossings, structure, placement, macros, grid, power, corners | pass | pass | r05 sign-off | closed |
| Scan chains | 0-6 on pix_clk within 10%, 7 on ring_clk | 1,444-1,445 and 356; shift simulation passes on the final netlist | r05, `make scan-shift` | closed |
| Static IR drop at peak power | 1.6% | 2.20% VSS, 2.14% VDD | r05 sign-off | open |
| Electromigration, supply segments and vias | 70% of the LEF DC limit derated to 50% | Metal1 rail segments up to 169.6% | r05, `make em` | open |
| Clock trunk width and current | 2x minimum, under the derated limit | 35 of 980 routed trunk nets have minimum-width segments; current at most 12.7% | r05, `make trunk` | open |
| TopMetal2 spacing (5 um, straps over 5 um wide side by side over 50 um) | 5 um | 7.92 um minimum | r05, `make tm2-spacing` | closed |
| Four-state reset simulation | no unknown control output | RTL passes; final netlist: scan_out unknown in functional mode | r05, `make xprop` | open |
| BIST with a planted fault | fault found alone, groups in order | passes on the RTL; the final-netlist run stopped on SDF errors | `tests/bist/run_bist_fault.sh` | open |
| DRC of the GDS | no violation | 1,981 metal spacing and 42 minimum-area markers, from the trunk rule; front-end and well decks clean | r05 sign-off (decks read before the check ended) | open |

Every open item stands in `signoff/pending` with its figure or reason. The
insertion-delay script judges the slow corner's own delays and prints the
derated figure beside them.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | scan stitching and clock tree; global route with repair and antenna diodes; detailed route with antenna rounds; two ECO rounds on the routed database with extracted parasitics; the final views, SPEF at each corner, SDF, GDS and its picture |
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
