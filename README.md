# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan at two 8-bit pixels per
cycle of a 116.48 MHz pixel clock, classifies every pixel with a
difference-of-box filter against thresholds that follow the coating weight of
each 16-column zone, grows hysteresis regions across lines and sends a 64-bit
record for each region that holds a seed. It is one flat block, `hurghada_wid`,
in IHP SG13G2 with twelve single-port SRAM macros, full scan, clock gating and
memory BIST, configured over a daisy-chained register ring.

![Routed layout, run r08](runs/r08_closure/6_final.png)

The picture is the final GDS of run r08: the macros stand as upright strips
in an L along the top and left edges, each channel between facing macros
holds their read registers, collars and word registers at the pins, the
logic fills the band inside the L, and the empty notch at the lower right
is kept for the sensor interface block.

## Status

The design is **not signed off**. Run r08 rebuilt the block from synthesis
with a fix at the cause of each class that run r06 left open: synthesis
that keeps registers equal only after reset apart (RTL comparison), layer
RC fitted to the slow-corner extraction for every estimate (slack),
blockages that keep unrelated logic out of the macro channels during
global placement and repair at global route with margins (slew), hold
repair with scan_en free, trunk pin stubs redrawn at the rule's width, and
an ECO that holds the trunk nets it does not change as special wires while
the router runs (the 30 open clock nets of r06). The die is fixed at the
RTL-freeze outline. runs/r08_closure/record.rst has the diagnosis and the
figures of each step, and runs/signoff.csv the whole sign-off run.

Run r08's whole sign-off run (`signoff run signoff/hurghada_wid.toml -j 8
--record`, 1,969 s) passed 24 checks. Setup (-0.503 ns) and slew (73 pins)
stay open with rows in `signoff/pending`. The RTL comparison, routing, LVS
and parasitics found nothing and failed only on the pending rows of run
r06 that no longer had a failure to cover; those rows are now removed, and
a run of those checks with the new pending list passed rtl, parasitics,
routing and LVS and left slack and electrical open under their rows
(runs/r08_closure/record.rst). The drop under BIST activity was measured
through the second configuration (0.53% on each rail against 1.6%). Of the
project's own scripts, four-state simulation, scan shift, insertion delay,
electromigration, TopMetal2 spacing and BIST on the final netlist pass; the
trunk script fails on 28 of 980 trunk nets.

The figures below come from the flow of commit bd0f4f2, which made run
r08's final database and GDS, and from its whole `make signoff`; the bench,
mutant and coverage figures are for the RTL of 2309f38 (the freeze) with
the bench of d0e084e. The test command (`.ci/run`) passed on a clean clone
with an empty HOME at f862693 in 14 min 51 s; the commits after it add run
records and README text only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function against the reference model | every run passes | 15 of 15 items | r08 sign-off | closed |
| Throughput, workload | 2,080 cycles a line at most | 2,080 (`FIGURE line_cycles`) | r08 sign-off (goals) | closed |
| Peak activity of the workload | at least 50% of the classified pixels above the low threshold | 70.24% (`FIGURE low_share_pct`) | r08 sign-off (goals) | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 in control, four survivors listed below | r08 sign-off | closed |
| Line and branch coverage | 90% each | passes (3 of 3 items) | r08 sign-off | closed |
| Final netlist against the synthesized one | equivalent | passes (6 of 6 items) | r08 sign-off | closed |
| Final netlist against the RTL | equivalent | passes (6 of 6 items) | r08, checks run with the corrected pending list | closed |
| Pixel clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | WNS >= 0 | -0.503 ns, 27 of 22,839 endpoints, -7.696 ns in all, all in the grower | r08 sign-off | open |
| Hold, every corner and mode | >= 0 | passes; +0.054 ns at the fast corner in the flow's report | r08 sign-off | closed |
| Port budgets (3.0, 4.3, 22.5 ns; test modes 25% of 40 ns) | in the SDC, from the mean clock arrival | sdc passes 30 of 30 | r08 sign-off | closed |
| Clock insertion delay, slow corner | 3.0 ns at most | 2.694 ns on the extracted final layout | r08, `make insertion` | closed |
| Clock-pin slew at typical | 150 ps | passes (clocks 24 of 24) | r08 sign-off | closed |
| Macro clock tap ahead of the registers | at least 1.1 ns | 1.165 ns | r08, `make insertion` | closed |
| Die outline | 5,316,000 um2 at most | 5,315,916 um2 (2725.44 by 1950.48 um, fixed) | r08 sign-off (goals) | closed |
| Synthesized cells | 1.5 times the planned 64,000 at most | 60,379 logic cells; 82,277 placed | r08 sign-off (size) | closed |
| Routing | no marker, no open | passes (6 of 6 items) | r08, checks run with the corrected pending list | closed |
| LVS | every pin and port on its net in the GDS | passes (13 of 13 items) | r08, checks run with the corrected pending list | closed |
| Parasitics | every loaded net carries extracted parasitics | passes (3 of 3 items) | r08, checks run with the corrected pending list | closed |
| Antennas | none | passes | r08 sign-off | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate-level simulation | pass | pass | r08 sign-off | closed |
| Slew, load and fanout | within the Liberty limits | 73 slew misses up to 3.35 ns and one load of 300.6 fF at the slow corner | r08 sign-off | open |
| Scan chains | 0-6 on pix_clk within 10%, 7 on ring_clk | 1,454-1,455 and 356; shift simulation passes on the final netlist | r08, `make scan-shift` | closed |
| Static IR drop at peak power (68.1 mW over the classified lines) | 1.6% | 0.39% VDD, 0.57% VSS | r08 sign-off | closed |
| Static IR drop with BIST activity | 1.6% | 0.53% VDD, 0.53% VSS | r08, `signoff/hurghada_wid_bist.toml --only ir` | closed |
| Electromigration, supply segments and vias | 70% of the LEF DC limit derated to 50% | 68.9% of it at most (a Metal5 strap beside a VSS tap) | r08, `make em` | closed |
| Clock trunk width and current | 2x minimum, under the derated limit | 28 of 980 trunk nets keep a tapered Metal2 stub; current at most 15.1% | r08, `make trunk` | open |
| TopMetal2 spacing (5 um) | 5 um | passes | r08, `make tm2-spacing` | closed |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the final netlist | r08, `make xprop` | closed |
| BIST with a planted fault | fault found alone, groups in order | passes on the final netlist (Verilator, cells from the Liberty) | r08, `tests/bist/run_bist_fault.sh -n` | closed |
| DRC of the GDS | no violation | passes (3 of 3 items) with the kit's main rules; the extra rules are not run | r08 sign-off | closed for the main rules |
| Hand-off views | rebuilt views equal the committed ones | rebuilt passes 3 of 3; `make handoff` builds all views and their checks pass | r08 | closed |

Every open item stands in `signoff/pending` with its figure or reason. The
DRC check runs the kit's main rules in full and leaves out its extra rules,
as a release run does above 10,000 cells, because single-threaded they had
not ended after 95 minutes (run r05). The insertion-delay script judges the
slow corner's own delays and prints the derated figure beside them.

Known weaknesses: four mutants of the draw survive. Three make no
difference at the ports in any legal use: u_bist.is_write inverted in the
read enable, u_filter's classify held on after a restart (the grower drops
the first two class lines after every restart as well), and
u_tracker.u_ema's load held (its result is written only two cycles after a
load). With u_bist.is_write inverted, BIST issues no read and its collars
compare the data that each macro passes through on a write, so every
compare matches on fault-free memories. The top-level testbench may not
reach inside the design and runs the kit's macro models, so it cannot plant
the memory fault that would show it; the planted-fault BIST script catches
it, since its macro model shows a planted fault only on a read and the run
then reports no fail bit. The fourth, u_packer's occupancy bit 0 stuck at
0, lets one more read be in flight, so records resume sooner after
rec_tready returns, which the interface does not specify. The BIST netlist
simulation has no delays and is two-state (Verilator with the cells'
Liberty functions). The trunk script counts every wire segment of a trunk
net outside its pins. The fitted layer RC still leaves 0.26 ns of spread
between global route and extraction on the worst 200 endpoints.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | scan stitching and clock tree; global route with repair and antenna diodes; detailed route with antenna rounds; one ECO session on the routed database with extracted parasitics (trunk stubs widened, scan-out, reset-release and far-clock-sink edits, repair, untouched trunk nets held while the router runs); the final views, SPEF at each corner, SDF, GDS and its picture |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff` run, the static drop under BIST activity (`signoff/hurghada_wid_bist.toml`, `--only ir`), then the project's own scripts and BIST on the final netlist |
| `make handoff` | the views for chip integration into `build/handoff/`: GDS, netlists with and without supply pins, LEF abstract, Liberty at the slow and fast corners, SPEF per corner, SDC per mode, pin table; `make handoff-faults` shows each view's check failing on a planted fault |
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
| `scripts/` | floorplan and scan check, the layer RC fit (`calibrate_rc.py`), and the project's own sign-off scripts (insertion delay, electromigration, trunk, TopMetal2 spacing) |
| `signoff/` | sign-off configurations (`hurghada_wid`, and `hurghada_wid_bist` for the drop under BIST activity, sharing `hurghada_wid.block.toml`), the specification's limits and the pending list |
| `views/` | LEF abstract and Liberty models for integration, generated by `make handoff` and held to the rebuilt ones by sign-off |
| `runs/` | run table, run records and layout pictures |
