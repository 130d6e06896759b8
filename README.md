# Hurghada-WID

Hurghada-WID is the pinhole and coating-void detector of a web inspection
chip. It takes a 4,096-pixel transmission line scan, two 8-bit pixels per
cycle of a 116.48 MHz clock, classifies every pixel with a difference-of-box
filter against thresholds that follow the coating weight of each 16-column
zone, grows hysteresis regions across lines and sends a 64-bit record for
each region with a seed. It is one flat block, `hurghada_wid`, in IHP SG13G2
with twelve SRAM macros, full scan, clock gating and memory BIST, configured
over a register ring.

![Routed layout, run r16](runs/r16_diodes/6_final.png)

Final GDS of run r16: the macros stand in an L along the top and left
edges, the logic fills the band inside the L, and the lower-right notch is
left for the sensor interface block.

## Targets

Main: the RTL of d103ae3 laid out by the flow of ab3610c (run r16,
[record](runs/r16_diodes/record.rst)) with the views of 8d1ebc5; the
figures are from the whole `signoff` run on that build unless a command
is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, reference model | every run passes | 15 of 15 | closed |
| Throughput | <= 2,080 cycles a line | 2,080 | closed |
| Peak activity | >= 50% above low threshold | 70.24% | closed |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | closed |
| Line, branch coverage | 90% each | 99.43%, 97.34% | closed |
| Final vs synthesized netlist | equivalent | 6 of 6 | closed |
| Final netlist vs RTL | equivalent | 6 of 6, 10,887 registers | closed |
| Setup, slow, 5% OCV, 0.26 ns | WNS >= 0 | +0.110 ns | closed |
| Hold, all corners and modes | >= 0 | +0.089 ns (fast) | closed |
| Port budgets 3.0, 4.3, 22.5 ns; test 25% | in the SDC | 30 of 30 | closed |
| Clock insertion, slow | <= 3.0 ns | 2.717 ns (`make insertion`) | closed |
| Clock-pin slew, typical | 150 ps | 111.2 ps | closed |
| Macro clock lead | >= 1.1 ns | 1.260 ns (`make insertion`) | closed |
| Die outline | <= 5,316,000 um2 | 5,315,916 um2 | closed |
| Synthesized cells | <= 1.5 x 64,000 | 60,660; 81,720 placed | closed |
| Routing | no marker, no open | 6 of 6 | closed |
| LVS | every pin on its net | 13 of 13 | closed |
| Parasitics | every loaded net | 3 of 3 | closed |
| Antennas | none | passes | closed |
| Antennas, drivers joined low only (`make antenna-strict`) | 200, up to 220 may stand | no gate at 200 or over | closed |
| Crossings, structure, placement, macros, grid, power, corners, gate sim | pass | pass | closed |
| Slew, load, fanout | Liberty limits | 0.487 ns (0.595), 288.7 fF (300) | closed |
| Scan chains | within 10%, 7 on ring_clk | 1,471-1,472 and 360; shift passes | closed |
| IR drop, peak 48.99 mW | 1.6% | 0.32% VDD, 0.48% VSS | closed |
| IR drop, BIST | 1.6% | 0.44% VDD, 0.45% VSS (`hurghada_wid_bist.toml`) | closed |
| Supply EM | 70% of derated | 66.2% (`make em`) | closed |
| Clock trunk | 2x min width, derated current | 972 of 972 nets at 2x; current 15.1% (`make trunk`) | closed |
| TopMetal2 spacing | 5 um | 7.92 um (`make tm2-spacing`) | closed |
| Four-state reset | no unknown output | RTL and netlist pass (`make xprop`) | closed |
| BIST, planted fault | found alone | passes on netlist (`run_bist_fault.sh -n`) | closed |
| DRC | no violation | 3 of 3; extra rules not run on r16 | closed |
| Hand-off views | equal rebuilt | 3 of 3 | closed |

## Design state

The RTL mends four faults seen at the ports of release 1.4 (f7196bb),
each with a test that fails on f7196bb and passes now, at `SCALES` 2 and 4
([verification](doc/verification.rst) 5.4): a restart that left a stale
label in the grower (`make restart`), two idle edges in the record stream
after a stall (`make ports`, record_gap), random status after power-up
(status_powerup) and an update accepted during a pixel-domain reset and
then dropped (update_in_reset). `make packer` catches the two packer
mutants that the locked bench misses, and `make union-valid`, which
`make ci` runs, catches a grower mutant on union_valid that the locked
bench misses.

Run r16 lays this RTL out from synthesis with release 1.4's floorplan,
grid and trunk, and with a diode beside every SRAM input pin and every
gate that an SRAM drives ([implementation](doc/implementation.rst) 7.4),
placed in the global-route stage. Its final database passed the whole
sign-off run (SIGNOFF PASS, 30 checks, the lock applying), with the
bench's `ring` run and the gate-level runs of the renewed bench in, and
every own script and BIST on its final netlist passed
([record](runs/r16_diodes/record.rst), sections 6 to 8). `make
antenna-strict`, which runs the kit's antenna deck on the final GDS with
each diode and driver counted only from the metal that joins it, found no
gate at 200 or over; run r15's final GDS, without these diodes, had one
gate at 241 on Metal4, on A_ADDR[1] of u_grower.u_region_ram0.

## Status

Run r16 is signed off: the whole `signoff` run ended SIGNOFF PASS
(runs/r16_diodes/signoff_record.txt), the static drop under BIST passed,
and every own script passed on its final database and netlist (the
strict antenna deck, four-state, scan shift, insertion, EM, trunk,
TopMetal2 spacing, tap, cell, read-enable mutant and BIST fault scripts,
and `make restart`, `ports` and `packer` on its RTL). These runs were
made one by one, as `make signoff` runs them, from a build folder that
had reached the reroute stage; `make signoff` has not been run from a
clean checkout at this commit. The kit's extra DRC rules (`make
extra-drc`) and the power estimate after the ECO have not been run on
r16. The drop with every gate open (`make power-levers`,
`open-gates-drop`), an estimate outside sign-off, is 1.06% on VDD and
1.12% on VSS at 142.9 mW ([integration notes](doc/integration.rst) 4).
Open: the placed-cell aim (75,000, missed by
6,720, of which 4,124 are the SRAM diodes), EM with every gate open, and
mutant 111 (`make scan-reopen` catches it outside `tb/`).

Release 1.4 (commit f7196bb) is signed off: `signoff run --release` and
a clean `make signoff` ([releases](doc/releases.rst) 2.1) ended SIGNOFF
PASS. Release 1.3 stays buildable from 33fb97b.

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
| `make place` ... `timing`, `stubs`, `final` | flow stages into `build/flow/` |
| `make signoff` | every stage, views, the whole `signoff` run, own scripts |
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF, SDC, pin table |
| `make eqy-gating` | the RTL against release 1.3's, clock gates as enables (EQY) |
| `make restart`, `ports`, `packer`, `scan-reopen`, `union-valid` | tests at the ports and of the packer; mutant 111 case; union_valid case |
| `make antenna-strict` | the kit's antenna deck on the final GDS, drivers and diodes counted from the metal that joins them |
| `make power-estimate`, `extra-drc`, `open-gates-drop` | power after the ECO; extra DRC rules; drop, gates open |
| `make own-faults`, `handoff-faults`, `eqy-gating-fault`, `own-fault-scan-reopen`, `own-fault-restart`, `own-fault-ports`, `own-fault-union-valid`, `make -f flow/flow.mk flow-faults` | each check failing on a planted fault |

Folders: `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`,
`scripts/`, `signoff/`, `views/` and `runs/` (run records). Every result
in `build/` is rebuilt from the committed files.
