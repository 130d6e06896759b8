# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan, two 8-bit pixels per
cycle of a 116.48 MHz clock, classifies every pixel with a difference-of-box
filter against thresholds that follow the coating weight of each 16-column
zone, grows hysteresis regions across lines and sends a 64-bit record for
each region with a seed. It is one flat block, `hurghada_wid`, in IHP SG13G2
with twelve SRAM macros, full scan, clock gating and memory BIST, configured
over a register ring.

![Routed layout, run r14](runs/r14_power/6_final.png)

Final GDS of run r14: the macros stand in an L along the top and left
edges, the logic fills the band inside the L, and the lower-right notch is
left for the sensor interface block.

## Targets

Release 1.4 (commit f7196bb): the flow of 6ee3043 (run r14) with the views
of f9fd2d9, from the whole `signoff` run unless a command is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, reference model | every run passes | 15 of 15 | closed |
| Throughput | <= 2,080 cycles a line | 2,080 | closed |
| Peak activity | >= 50% above low threshold | 70.24% | closed |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | closed |
| Line, branch coverage | 90% each | 99.43%, 97.36% | closed |
| Final vs synthesized netlist | equivalent | 6 of 6 | closed |
| Final netlist vs RTL | equivalent | 6 of 6, 10,763 registers | closed |
| Setup, slow, 5% OCV, 0.26 ns | WNS >= 0 | +0.116 ns | closed |
| Hold, all corners and modes | >= 0 | +0.078 ns (fast) | closed |
| Port budgets 3.0, 4.3, 22.5 ns; test 25% | in the SDC | 30 of 30 | closed |
| Clock insertion, slow | <= 3.0 ns | 2.709 ns (`make insertion`) | closed |
| Clock-pin slew, typical | 150 ps | 112.3 ps | closed |
| Macro clock lead | >= 1.1 ns | 1.186 ns (`make insertion`) | closed |
| Die outline | <= 5,316,000 um2 | 5,315,916 um2 | closed |
| Synthesized cells | <= 1.5 x 64,000 | 60,422; 77,006 placed | closed |
| Routing | no marker, no open | 6 of 6 | closed |
| LVS | every pin on its net | 13 of 13 | closed |
| Parasitics | every loaded net | 3 of 3 | closed |
| Antennas | none | passes | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate sim | pass | pass | closed |
| Slew, load, fanout | Liberty limits | 0.454 ns (0.595), 292.3 fF (300) | closed |
| Scan chains | within 10%, 7 on ring_clk | 1,454-1,455 and 356; shift passes | closed |
| IR drop, peak 49.18 mW | 1.6% | 0.32% VDD, 0.48% VSS | closed |
| IR drop, BIST | 1.6% | 0.41% VDD, 0.46% VSS (`hurghada_wid_bist.toml`) | closed |
| Supply EM | 70% of derated | 61.7% (`make em`) | closed |
| Clock trunk | 2x min width, derated current | 977 of 977 nets at 2x; current 15.2% (`make trunk`) | closed |
| TopMetal2 spacing | 5 um | 7.92 um (`make tm2-spacing`) | closed |
| Four-state reset | no unknown output | RTL and netlist pass (`make xprop`) | closed |
| BIST, planted fault | found alone | passes on netlist (`run_bist_fault.sh -n`) | closed |
| DRC | no violation | 3 of 3; extra rules 3 of 3 (`make extra-drc`) | closed |
| Hand-off views | equal rebuilt | 3 of 3 | closed |

## Present RTL, after release 1.4

The RTL on main mends four faults seen at the ports of release 1.4, each
with a test that fails on f7196bb and passes now, at `SCALES` 2 and 4
([verification](doc/verification.rst) 5.4): a restart that left a stale
label in the grower (`make restart`), two idle edges in the record stream
after a stall (`make ports`, record_gap), random status after power-up
(status_powerup) and an update accepted during a pixel-domain reset and
then dropped (update_in_reset). `make packer` catches the two packer
mutants that the locked bench misses.

With the locked bench, whose `ring` run expects that update to be refused
and counted, the sign-off function checks (`make ci-function` on 4913114)
pass 15 of 15 runs, 99.43% of lines, 97.34% of branches and 26 of 30
mutants, 18 of 20 in control.

The layout of this RTL (run r15, [record](runs/r15_ports/record.rst)) is
not finished. In its first build it passed the tree stage (+0.096 ns, hold
+0.075 ns), global route (+0.133 ns, +0.055 ns), the route (no marker),
the ECO (+0.103 ns, +0.095 ns before its route), the reroute stage (no
marker, antennas repaired) and the timing stage (+0.109 ns, hold
+0.090 ns, extracted), after the ECO's reset edit, the reroute stage's
antenna round and the timing stage's route were mended (record, sections
4 to 6). The final stage, the views and the whole sign-off run have not
been run on it. A second build from synthesis at 4913114 gave the same
reports up to the timing stage (record, section 7).
The views in `views/` are release 1.4's.

## Status

Release 1.4 (commit f7196bb) is signed off: `signoff run --release` and
a clean `make signoff` ([releases](doc/releases.rst) 2.1) ended SIGNOFF
PASS, every own script and BIST passing; the kit's extra DRC rules passed
on the layouts of releases 1.3 and 1.4. Its open items: the placed-cell
aim (75,000, missed by 2,006), EM with every gate open, and mutant 111
(`make scan-reopen` catches it outside `tb/`).

Open on main: the final stage of the present RTL's layout, its whole
sign-off run (with the bench, coverage, mutant and gate-level checks of
the renewed bench), own scripts and BIST on its final netlist, its views
and integration figures (the integration notes still give release 1.4's
and earlier runs' figures).
Release 1.3 stays buildable from 33fb97b. CI passed on a clean clone of
8b27332 in 20 min, beside a flow run on the same host.

[Releases](doc/releases.rst), [verification](doc/verification.rst) and
every other document are listed in [doc/index.rst](doc/index.rst).

## Building and testing

The project needs the `signoff` command, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, placement, `signoff run --early` |
| `make bench`, `cases` | the testbench through `signoff`; cases from the model |
| `make place` ... `timing`, `final` | flow stages into `build/flow/` |
| `make signoff` | every stage, views, the whole `signoff` run, own scripts |
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF, SDC, pin table |
| `make eqy-gating` | the RTL against release 1.3's, clock gates as enables (EQY) |
| `make restart`, `ports`, `packer`, `scan-reopen` | tests at the ports and of the packer; mutant 111 case |
| `make power-estimate`, `extra-drc`, `open-gates-drop` | power after the ECO; extra DRC rules; drop, gates open |
| `make own-faults`, `handoff-faults`, `eqy-gating-fault`, `own-fault-scan-reopen`, `own-fault-restart`, `own-fault-ports`, `make -f flow/flow.mk flow-faults` | each check failing on a planted fault |

Folders: `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`,
`scripts/`, `signoff/`, `views/` and `runs/` (run records). Every result
in `build/` is rebuilt from the committed files.
