# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan, two 8-bit pixels per
cycle of a 116.48 MHz clock, classifies every pixel with a difference-of-box
filter against thresholds that follow the coating weight of each 16-column
zone, grows hysteresis regions across lines and sends a 64-bit record for
each region with a seed. It is one flat block, `hurghada_wid`, in IHP SG13G2
with twelve SRAM macros, full scan, clock gating and memory BIST, configured
over a register ring.

![Routed layout, run r11](runs/r11_reroute/6_final.png)

Final GDS of run r11: the macros stand as upright strips in an L along the
top and left edges with their read registers and collars in the channels,
the logic fills the band inside the L, and the lower-right notch is left for
the sensor interface block.

## Targets

The figures come from the flow of commit 9235f22 (run r11) with the views
of 35bbabf. Bench, mutant and coverage figures are for the RTL of 2309f38
(the freeze) with the bench of d0e084e.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function, reference model | every run passes | 15 of 15 | r11 sign-off | closed |
| Throughput | <= 2,080 cycles a line | 2,080 | r11 sign-off (goals) | closed |
| Peak activity | >= 50% above low threshold | 70.24% | r11 sign-off (goals) | closed |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | r11 sign-off | closed |
| Line, branch coverage | 90% each | 99.43%, 98.43% | r11 sign-off | closed |
| Final vs synthesized netlist | equivalent | 6 of 6 | r11 sign-off | closed |
| Final netlist vs RTL | equivalent | 6 of 6, 10,763 registers | r11 sign-off | closed |
| Setup, slow, 5% OCV, 0.26 ns | WNS >= 0 | +0.038 ns | r11 sign-off | closed |
| Hold, all corners and modes | >= 0 | +0.059 ns (fast) | r11 sign-off | closed |
| Port budgets 3.0, 4.3, 22.5 ns; test 25% | in the SDC | 30 of 30 | r11 sign-off | closed |
| Clock insertion, slow | <= 3.0 ns | 2.696 ns | r11, `make insertion` | closed |
| Clock-pin slew, typical | 150 ps | 106.2 ps | r11 sign-off | closed |
| Macro clock lead | >= 1.1 ns | 1.165 ns | r11, `make insertion` | closed |
| Die outline | <= 5,316,000 um2 | 5,315,916 um2 | r11 sign-off (goals) | closed |
| Synthesized cells | <= 1.5 x 64,000 | 60,379; 82,270 placed | r11 sign-off (size) | closed |
| Routing | no marker, no open | 6 of 6 | r11 sign-off | closed |
| LVS | every pin on its net | 13 of 13 | r11 sign-off | closed |
| Parasitics | every loaded net | 3 of 3 | r11 sign-off | closed |
| Antennas | none | passes | r11 sign-off | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate sim | pass | pass | r11 sign-off | closed |
| Slew, load, fanout | Liberty limits | 0.461 ns (0.595), 275.1 fF (300) | r11 sign-off | closed |
| Scan chains | 0-6 within 10%, 7 on ring_clk | 1,454-1,455 and 356; shift passes | r11, `make scan-shift` | closed |
| IR drop, peak 68.08 mW | 1.6% | 0.39% VDD, 0.57% VSS | r11 sign-off | closed |
| IR drop, BIST | 1.6% | 0.53% each | r11, `hurghada_wid_bist.toml` | closed |
| Supply EM | 70% of derated | 68.9% | r11, `make em` | closed |
| Clock trunk | 2x min width, derated current | 940 of 940 nets at 2x; current 15.1% | r11, `make trunk` | closed |
| TopMetal2 spacing | 5 um | 7.92 um | r11, `make tm2-spacing` | closed |
| Four-state reset | no unknown output | RTL and netlist pass | r11, `make xprop` | closed |
| BIST, planted fault | found alone | passes on netlist | r11, `run_bist_fault.sh -n` | closed |
| DRC | no violation | 3 of 3, main rules | r11 sign-off | closed for main rules |
| Hand-off views | equal rebuilt | 3 of 3 | r11 | closed |

## Status

The design is **signed off** at run r11, as release 1.2 (commit 35bbabf).
`signoff run --release` ended SIGNOFF PASS (31 checks), a clean
`make signoff` from an empty `build/` and HOME passed with equal figures,
and every own script passes, the trunk script on all 940 trunk nets. Run
r11 routes again the four trunk nets that kept a tapered stub
(runs/r11_reroute/record.rst). `signoff/pending` is empty. The kit's extra
DRC rules are not run, as the tool leaves them out above 10,000 cells.

The test command (`.ci/run`) passed on a clean clone with an empty HOME at
4a63e60 in 17 min 9 s; later commits change only documents, `runs/`
and own scripts outside it.

[Release records](doc/releases.rst) give releases 1.2, 1.1 and 1.0, and
[Verification](doc/verification.rst) the testbench, own scripts, the four
surviving mutants and known weaknesses. [doc/index.rst](doc/index.rst)
lists every document.

## Building and testing

The project needs the `signoff` command, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` |
| `make bench`, `cases` | the testbench through `signoff`; cases from the model |
| `make place`, `cts`, `grt`, `route`, `eco`, `reroute`, `final` | flow stages from synthesis to the final views in `build/flow/` |
| `make signoff` | every stage, views, the whole `signoff` run, the BIST-activity drop, own scripts, BIST on the final netlist |
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF, SDC, pin table |
| `make bist-mutant` | planted-fault BIST on a copy of the RTL with the read-enable mutant |
| `tests/bist/run_bist_fault.sh` | BIST with one macro model carrying a stuck bit |
| `make own-faults`, `handoff-faults`, `make -f flow/flow.mk flow-faults` | each check failing on a planted fault |

Folders: `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`,
`scripts/` (own scripts), `signoff/`, `views/` (integration views) and
`runs/` (run records). Every result in `build/` is rebuilt from the
committed files.
