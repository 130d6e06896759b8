# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan at two 8-bit pixels per
cycle of a 116.48 MHz pixel clock, classifies every pixel with a
difference-of-box filter against thresholds that follow the coating weight of
each 16-column zone, grows hysteresis regions across lines and sends a 64-bit
record for each region that holds a seed. It is one flat block, `hurghada_wid`,
in IHP SG13G2 with twelve single-port SRAM macros, full scan, clock gating and
memory BIST, configured over a daisy-chained register ring.

![Routed layout, run r10](runs/r10_stubs/6_final.png)

The picture is the final GDS of run r10: the macros stand as upright strips
in an L along the top and left edges, each channel between facing macros
holds their read registers, collars and word registers at the pins, the
logic fills the band inside the L, and the empty notch at the lower right
is kept for the sensor interface block.

## Status

The design is **not signed off**, because one of the project's own scripts
still fails: the trunk script finds 4 of 940 trunk nets with a tapered
Metal2 pin stub. Every check of the `signoff` command passes. Run r10's
`make signoff` ran the whole sign-off run (`signoff run
signoff/hurghada_wid.toml -j 8`), which ended **SIGNOFF PASS**: 31 checks
passed, and frozen, levels and faults do not apply.

Run r10 is run r09's ECO database through a final stage that draws the
trunk's still-tapered pin stubs at the rule's width in two more shapes,
with the tapered stub's own end extensions or moved sideways by up to
0.1 um, wherever Metal2's spacing table holds (runs/r10_stubs/record.rst).
Run r09 had taken run r08's routed database through an ECO that repairs on
the extracted wires (runs/r09_eco/record.rst). Setup is +0.038 ns at the
slow corner, hold +0.054 ns at the fast corner, and no pin misses a slew,
load or fanout limit in any mode or corner. The drop under BIST activity,
through the second configuration, is 0.53% on each rail against 1.6%.

Of the project's own scripts, four-state simulation, scan shift, insertion
delay, electromigration, TopMetal2 spacing, the read-enable mutant against
the planted-fault BIST run and BIST on the final netlist pass. The trunk
script fails on 4 of 940 trunk nets (7 stubs), against 28 in r09: two nets
have pin stubs beside the Metal2 part of a VSS via stack, one is boxed in by
a corner of its own net, and one lies between a signal wire and its own
corner. Three different attempts have left these four, so the miss stands
in `signoff/pending` with its figure and cause. The tap report gives the
current through each TopMetal2 tap (56.73 mA per rail, 29.0% of VSS
through the busiest tap).

The figures below come from the flow of commit d47e43f, which made run
r10's final database and GDS, with the views of commit c410800; the bench, mutant and coverage figures
are for the RTL of 2309f38 (the freeze) with the bench of d0e084e. The test
command (`.ci/run`) passed on a clean clone with an empty HOME at d47e43f in
20 min 13 s, with the release run's ECO beside it; the commits after it
change only `views/`, `runs/`, `signoff/pending` and the documents.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function against the reference model | every run passes | 15 of 15 items | r10 sign-off | closed |
| Throughput, workload | 2,080 cycles a line at most | 2,080 (`FIGURE line_cycles`) | r10 sign-off (goals) | closed |
| Peak activity of the workload | at least 50% of the classified pixels above the low threshold | 70.24% (`FIGURE low_share_pct`) | r10 sign-off (goals) | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 in control, four survivors listed below | r10 sign-off | closed |
| Line and branch coverage | 90% each | 99.43% of lines, 98.43% of branches | r10 sign-off | closed |
| Final netlist against the synthesized one | equivalent | passes (6 of 6 items) | r10 sign-off | closed |
| Final netlist against the RTL | equivalent | passes (6 of 6 items, 10,763 of 10,763 registers) | r10 sign-off | closed |
| Pixel clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | WNS >= 0 | +0.038 ns (u_grower.lookup_a[3] to u_scan.held_root[23]) | r10 sign-off | closed |
| Hold, every corner and mode | >= 0 | passes; +0.054 ns at the fast corner | r10 sign-off | closed |
| Port budgets (3.0, 4.3, 22.5 ns; test modes 25% of 40 ns) | in the SDC, from the mean clock arrival | sdc passes 30 of 30 | r10 sign-off | closed |
| Clock insertion delay, slow corner | 3.0 ns at most | 2.696 ns on the extracted final layout | r10, `make insertion` | closed |
| Clock-pin slew at typical | 150 ps | 106.2 ps at most (clocks 24 of 24) | r10 sign-off | closed |
| Macro clock tap ahead of the registers | at least 1.1 ns | 1.165 ns | r10, `make insertion` | closed |
| Die outline | 5,316,000 um2 at most | 5,315,916 um2 (2725.44 by 1950.48 um, fixed) | r10 sign-off (goals) | closed |
| Synthesized cells | 1.5 times the planned 64,000 at most | 60,379 logic cells; 82,270 placed | r10 sign-off (size) | closed |
| Routing | no marker, no open | passes (6 of 6 items) | r10 sign-off | closed |
| LVS | every pin and port on its net in the GDS | passes (13 of 13 items) | r10 sign-off | closed |
| Parasitics | every loaded net carries extracted parasitics | passes (3 of 3 items) | r10 sign-off | closed |
| Antennas | none | passes | r10 sign-off | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate-level simulation | pass | pass | r10 sign-off | closed |
| Slew, load and fanout | within the Liberty limits | no pin over in any mode or corner; worst slew 0.461 ns on an SRAM input (limit 0.595), worst load 275.1 fF (limit 300) | r10 sign-off | closed |
| Scan chains | 0-6 on pix_clk within 10%, 7 on ring_clk | 1,454-1,455 and 356; shift simulation passes on the final netlist | r10, `make scan-shift` | closed |
| Static IR drop at peak power (68.08 mW over the classified lines) | 1.6% | 0.39% VDD, 0.57% VSS | r10 sign-off | closed |
| Static IR drop with BIST activity | 1.6% | 0.53% VDD, 0.53% VSS | r10, `signoff/hurghada_wid_bist.toml --only ir` | closed |
| Electromigration, supply segments and vias | 70% of the LEF DC limit derated to 50% | 68.9% of it at most (a Metal5 strap beside a VSS tap); worst per layer in runs/r10_stubs/ir_em.txt | r10, `make em` | closed |
| Clock trunk width and current | 2x minimum, under the derated limit | 4 of 940 trunk nets keep a tapered Metal2 stub; current at most 15.1% | r10, `make trunk` | open |
| TopMetal2 spacing (5 um) | 5 um | 7.92 um at least | r10, `make tm2-spacing` | closed |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the final netlist | r10, `make xprop` | closed |
| BIST with a planted fault | fault found alone, groups in order | passes on the final netlist (Verilator, cells from the Liberty) | r10, `tests/bist/run_bist_fault.sh -n` | closed |
| DRC of the GDS | no violation | passes (3 of 3 items) with the kit's main rules; the extra rules are not run | r10 sign-off | closed for the main rules |
| Hand-off views | rebuilt views equal the committed ones | rebuilt passes 3 of 3; `make handoff` builds all views and their checks pass | r10 | closed |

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
reach inside the design (a rule of the `signoff` bench) and runs the kit's
macro models, so it cannot plant the memory fault that would show it.
`make bist-mutant` (tests/bist/run_bist_mutant.sh) applies that mutation to
a copy of the RTL and runs the planted-fault BIST bench on it, whose macro
model carries a stuck bit in u_label_ram2 and shows it only on a read. The
bench then reads `BIST done with tag b` and `not ok  fail bits
000000000000: only u_label_ram2`, so the mutant is caught there. It stays a
survivor of the sign-off mutant run, which runs the top-level bench alone. The fourth, u_packer's occupancy bit 0 stuck at
0, lets one more read be in flight, so records resume sooner after
rec_tready returns, which the interface does not specify. The BIST netlist
simulation has no delays and is two-state (Verilator with the cells'
Liberty functions). The trunk script counts every wire segment of a trunk
net outside its pins. The fitted layer RC still leaves 0.26 ns of spread
between global route and extraction on the worst 200 endpoints. Setup closes with 0.038 ns to spare, on the grower's
alias paths of 28 logic levels. The ECO judges its hold buffers and the new
nets of its cuts without wire, and only the final extraction and the
sign-off run judge them; the cut nets are untimed in the functional mode or
had more than 4.9 ns of slack.

## Release 1.1

Release 1.1 is commit 4b52914 (the flow of d47e43f, the design of run r10,
the views of c410800).

`make signoff` ran once in a clean clone with an empty `build/` and an
empty HOME. The clone was checked out at c025f40 and fast-forwarded, while
its ECO ran, to d47e43f and then to 4b52914. The commits between c025f40 and
d47e43f change the final stage (flow/final.tcl, flow/trunk_sides.tcl and
its stamp in flow/flow.mk) and add the read-enable mutant script, which no
stage up to the ECO reads; those after d47e43f change only `views/`,
`runs/`, `signoff/pending` and the documents. The clone's global-route
report and ECO log equal this checkout's. Its results equal the table
above:

- The whole run ended `SIGNOFF PASS hurghada_wid: 30 passed; not
  applicable: lock, frozen, levels, faults`, with setup +0.038356 ns, hold
  +0.053971 ns, 68.084 mW and record 25 of 25. The lock check does not apply
  in that clone, which stands outside the project's working folder; in the
  project's checkout it passes.
- The flow's final report, the final netlist and the final DEF equal run
  r10's byte for byte; the GDS differs only in its header date.
- The BIST-activity drop passed (0.53267% VSS, 0.53033% VDD). Four-state
  simulation, scan shift, insertion delay, electromigration, TopMetal2
  spacing, the tap report, the read-enable mutant against the planted-fault
  BIST run and the planted-fault BIST run on the final netlist passed. The
  trunk script failed on 4 of 940 trunk nets, so `make signoff` exits with
  an error.

`signoff run signoff/hurghada_wid.toml --release -j 6` on run r10's views
in the project's checkout took 2,526 s and ended `SIGNOFF PASS
hurghada_wid: 31 passed; not applicable: frozen, levels, faults`. Its DRC
ran the kit's main decks; the tool leaves the extra rules out of a release
above 10,000 cells.

Release 1.1 is therefore not signed off: the trunk script is the one miss,
and it stands in `signoff/pending` (4 of 940 trunk nets keep a tapered
Metal2 pin stub beside a VSS via stack or a corner of their own net, after
three attempts). The kit's extra DRC rules are not run.

## Release 1.0

Release 1.0 is commit 3ebfde7 (the flow of d3d27e7, the design of run r09).

`make signoff` ran once in a clean clone with an empty `build/` and an
empty HOME. The clone was checked out at bdb0246 and fast-forwarded to
3ebfde7 while its flow ran; the commits between them change only `views/`,
`signoff/pending`, `runs/`, the documents and the order of the own scripts,
which no flow stage reads. Its results equal the table above:

- The whole run ended `SIGNOFF PASS hurghada_wid: 30 passed; not
  applicable: lock, frozen, levels, faults`, with the same figures as run
  r09 (setup +0.038356 ns, hold +0.053971 ns, 68.084 mW) and record 25 of
  25. The lock check does not apply in that clone, which stands
  outside the project's working folder; in the project's checkout it
  passes.
- The flow's final report and the final netlist equal run r09's byte for
  byte; the GDS differs only in its header date.
- The BIST-activity drop passed (0.53267% VSS, 0.53033% VDD). Four-state
  simulation, scan shift, insertion delay, electromigration, TopMetal2
  spacing, the tap report and the planted-fault BIST run passed; the trunk
  script failed on 28 of 940 trunk nets, so `make signoff` exits with an
  error.

`signoff run signoff/hurghada_wid.toml --release` on the same views in the
project's checkout ended `SIGNOFF PASS hurghada_wid: 31 passed; not
applicable: frozen, levels, faults`. Its DRC ran the kit's main decks; the
tool leaves the extra rules out of a release above 10,000 cells.

Release 1.0 is therefore not signed off: the trunk script is the one
miss. Still listed in `signoff/pending`: the trunk row (28 of 940 trunk nets keep
a tapered Metal2 pin stub under twice the minimum width). Also open: the
bench case that would force a macro's read data to catch the
u_bist.is_write survivor in the top-level bench (the planted-fault BIST
script catches it), and the kit's extra DRC rules.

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
| `make bist-mutant` | the planted-fault BIST run on a copy of the RTL with u_bist.is_write inverted in the read enable, which must fail on its fail bits |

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
| `tests/bist/` | planted-fault BIST simulation, and its run on the read-enable mutant |
| `constraints/` | SDC by mode: `func`, `shift`, `capture` |
| `flow/` | Tcl flow driven by `flow/flow.mk` |
| `scripts/` | floorplan and scan check, the layer RC fit (`calibrate_rc.py`), and the project's own sign-off scripts (insertion delay, electromigration, trunk, TopMetal2 spacing) |
| `signoff/` | sign-off configurations (`hurghada_wid`, and `hurghada_wid_bist` for the drop under BIST activity, sharing `hurghada_wid.block.toml`), the specification's limits and the pending list |
| `views/` | LEF abstract and Liberty models for integration, generated by `make handoff` and held to the rebuilt ones by sign-off |
| `runs/` | run table, run records and layout pictures |
