# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan at two 8-bit pixels per
cycle of a 116.48 MHz pixel clock, classifies every pixel with a
difference-of-box filter against thresholds that follow the coating weight of
each 16-column zone, grows hysteresis regions across lines and sends a 64-bit
record for each region that holds a seed. It is one flat block, `hurghada_wid`,
in IHP SG13G2 with twelve single-port SRAM macros, full scan, clock gating and
memory BIST, configured over a daisy-chained register ring.

![Placed layout, run r04](runs/r04_channels/4_place.png)

The picture is the placed database of run r04: the macros stand as upright
strips in an L along the top and left edges, each channel between facing
macros holds their read registers, collars and word registers at the pins,
the logic fills the band inside the L, and the hatched notch at the lower
right holds the sensor interface block.

## Status

The design is **not signed off**. It has been taken through scan stitching,
the clock tree and global routing. Detailed routing was started on the
global-route database and had not finished (39,940 router violations after
its second pass), so there is no final database, GDS or whole sign-off run
yet. RTL freeze is declared at commit
2309f38: from there on an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The figures below come from commit
aad8165: the bench, mutant and coverage figures from the RTL of 2309f38,
the flow figures from run r04 (runs/r04_channels/record.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function against the reference model | every run passes | 11 of 11 runs (15 items) pass | `make bench` | closed |
| Throughput, workload | 2,080 cycles a line at most | 2,080 (`FIGURE line_cycles`) | `make bench` | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make ci` | closed |
| Line and branch coverage | 90% each | 99.4% lines, 98.3% branches | `make ci` | closed |
| Placed timing within 5% of the period | WNS >= -0.43 ns | +0.020 ns | r04 | closed |
| Pixel clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | WNS >= 0 on the routed layout | +0.111 ns after the clock tree, -1.489 ns at global route (no repair there) | r04 | open: not routed |
| Hold, slow and fast corners, 0.05 ns uncertainty | >= 0 | +0.070 ns (fast) after the clock tree, -0.046 ns at global route | r04 | open: not routed |
| Port budgets (3.0, 4.3, 22.5 ns; test modes 25% of 40 ns) | in the SDC, from the mean clock arrival | `signoff --early` passes sdc, constrained and exceptions in all three modes | CI | open until routed timing |
| Clock insertion delay, slow corner | 3.0 ns at most | 2.904 ns after the tree (3.081 ns with the 5% late derate), placement parasitics | r04 | open until extracted |
| Macro clock tap ahead of the registers | at least 1.1 ns | 1.091 ns from the latest macro pin to the register mean, 0.779 ns to the earliest register | r04 | open: 9 ps under on the mean |
| Starting utilization | 53% | 53.0% at the floorplan | r04 | closed |
| Placed cells | about 32,000 | 77,508 | r04 | open: 2.4 times the plan |
| Global route | no overflow | 268 overflow over the macros (31,482 on the run r03 floorplan) | r04 | open |
| Antennas | none | 292 net violations after global route; repair skipped on the overflow | r04 | open |
| Scan chains | 0-6 on pix_clk within 10%, 7 on ring_clk | 1,425-1,426 and 356; shift simulation passes on the clock-tree netlist of run r03 | `make scan-shift` | open on the final netlist |
| Static IR drop at peak power | 1.6% | not run | | open |
| Electromigration, supply segments and vias | 70% of the LEF DC limit derated to 50% | not run on a sign-off current file | | open |
| Clock trunk width and current | 2x minimum, under the derated limit | 1,017 trunk nets carry the 2x rule; the global router dropped it from 13 | r04 | open |
| TopMetal2 spacing (5 um, straps over 5 um wide side by side over 50 um) | 5 um | 7.92 um minimum on the clock-tree database | `make tm2-spacing` | open until the final GDS |
| Four-state reset simulation | no unknown control output | none on the RTL and the synthesized netlist | `make xprop` | open on the final netlist |
| BIST with a planted fault | fault found alone, groups in order | passes on the RTL | `tests/bist/run_bist_fault.sh` | open on the final netlist |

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
| `make cts`, `make grt`, `make final` | scan stitching and clock tree, global route, detailed route and the final views |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the project's own scripts |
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
