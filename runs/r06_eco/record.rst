.. ---------------------------------------------------------------------------
.. record.rst: run r06, ECO on the routed database to the final layout
.. ---------------------------------------------------------------------------

=================================================================
Run r06: ECO on the routed database, power grid and final layout
=================================================================

Run r05 ended with the trunk rule at twice the width and twice the spacing
(commit e6db345). Its clock tree and global route were redone with that rule
and gave the same figures, and the new detailed route (5_4_route.odb) ended
with no router violation and no antenna, and passed the sign-off routing
check alone (6 of 6 items). This run takes that routed database through the
ECO stage, the final views and the whole sign-off run.

Detailed route
==============

Router violations after each pass (tool's lines DRT-0199 in
build/flow/logs/5_4_route.log), then the antenna rounds:

=====================  ==========================================
Step                   Violations after each pass
=====================  ==========================================
route                  29,182, 6,761, 5,901, 267, 6, 1, 1, 0
antenna round 1        1,321, 145, 92, 4, 4, 0
antenna round 2        137, 9, 6, 0
=====================  ==========================================

42 nets broke the antenna rule after the route, 2 after the first round
and none after the second. The stage took 4,341 s.

ECO: what went wrong on the way
===============================

The routed database misses setup at the slow corner with the extracted
parasitics: -1.917 ns, -37.995 ns in total, on 70 endpoints (report
build/flow/reports/5_5_eco_input.txt). Three faults of the ECO stage showed
on it, one after the other.

**Changed nets judged at no wire load.** The first ECO round reported
+0.021 ns after 170 resized cells and 52 buffers, and the extraction of its
result read -1.525 ns. The resizer had printed "EST-0027 no estimated
parasitics. Using wire load models" for every net that it changed: on a
database whose parasitics come from a SPEF, the nets it edits have no
parasitics at all. The worst path of the second round's input ran through a
new buf_1 (``fanout39767``) that drove 0.267 pF with a 1.68 ns slew. The
ECO now estimates from placement after incremental global routing starts
(before it, repair stops on EST-0104) and reads the extracted SPEF over
that estimate. On 812 sampled signal nets the placement estimate came
within 15% of the slow corner's extraction (sum 9.21 pF estimated, 10.58 pF
extracted), while on the critical nets the global route's estimate of run
r05 was 1.5 to 3 times below the extraction.

**A second ECO session breaks clock nets.** The second round on the first
round's result ended in the router's fourth pass with "checkConnectivity
break" on 210 clock nets (ring_clk among them) and a segmentation fault
(exit 139); run r05's second round had stopped the same way (DRT-0206).
The ECO is now one session with one detailed route. The test-port edits,
which were a stage of their own, joined it (flow/eco_edits.tcl).

**The trunk rule in the ECO session.** The single session (commit d88146a
with the estimate) gave -0.571 ns at the slow corner. Its whole sign-off
run was stopped after 18 minutes, once its routing check had read:

    fail opens: 414 of 81670 signal nets open: ring_clk (ANTENNA_409/A on
    Metal1 at 1303.225 1400.505 um does not reach ANTENNA_410/A), ...
    fail rules/Min_Area/Metal3: 460 ...
    fail rules/Min_Area/Metal4: 307 ...

The routed database had none of these. Every open net carries the trunk
rule, and none had been edited: the extraction of one of them
(``clknet_4_5__leaf_clock_register_tap3_0_regs``) joins all five loads on
5_4_route.odb and leaves two loose on the ECO's result, with the same cells
in the same places. The route stage draws the trunk's pin stubs at the
minimum width, and with the rule on, the ECO's router took those stubs for
faults and ripped up the nets around them. The ECO session now takes the
rules off, as global routing does, and puts them back before writing the
database.

The same run's electrical check found 52 pins over the slow corner's slew
limit, up to 3.6 ns on small gates (nand2_1, nand3_1, o21ai_1) in the
channels between the label and region macros, and SRAM inputs over the
typical view's 0.476 ns (``u_lb_ram3`` A_ADDR[4] at 0.81 ns). The ECO's
slew and load repair was held to the cells' footprints, and no buffer
fitted there. It now may change footprints and keeps a 10% margin.

What that run had already passed: lock, design, size, structure, bench (15
of 15), equiv, crossings, coverage, antenna, placement, grid, power,
corners, gatesim, constrained, exceptions, sdc (30 of 30), macros, and
clocks and ir, whose pending rows no longer covered a failure. Slack missed
only setup at the slow corner in the functional mode (-0.571 ns, 27 of
22,713 endpoints); the removal check from pix_rst_n in the test modes
passed.

Power grid
==========

The static drop of run r05 (2.14% on VDD, 2.20% on VSS, against 1.6%) rose
from left to right across the die and peaked in the channels between the
line-buffer macros, although the top tap above the notch lies 50 um from
there. The grid joined its TopMetal2 straps to the TopMetal1 straps only
through Metal5 crossings, and Metal5 stops at the macros: the strap above
the notch had 6 via stacks to the grid below, against 17 and 21 on the
other two, and the TopMetal1 straps in the channels were fed along 800 um
of their own length.

The final stage now draws horizontal TopMetal2 fingers (flow/top_grid.tcl):
6 um tall, one per rail every 60.48 um, each from a strap of its rail to
5 um short of the next strap of the other rail, joined by three TopVia2
cuts to each TopMetal1 strap of its rail that it crosses (117 VDD and 113
VSS fingers, 2,461 and 2,380 vias). Neither TopMetal layer carries signals.
On run r05's layout, ``signoff run --only ir`` then read:

===========  ===============  ===============
Rail         Before           With fingers
===========  ===============  ===============
VDD          2.14% (25.6 mV)  0.38% (4.5 mV)
VSS          2.20%            0.53% (6.4 mV)
===========  ===============  ===============

The electromigration script on the same currents: worst 64.0% of the
derated limit (a Metal5 strap next to a tap), TopVia2 at most 14.2%, and
no row left unmatched once the script matched a via row by the segment
between its nodes and a row on a cell's supply-pin rectangle by that
rectangle's width. The TopMetal2 spacing script found 7.92 um at least.

Final ECO and views
===================

The ECO of commit b7efaac is one session on the routed database, with the
trunk rules off and the slew repair free to change footprints. From the
stage's log (build/flow/logs/5_5_eco.log):

==================================  ==========================================
Step                                Result
==================================  ==========================================
routed database, extracted          setup -1.917 ns (slow), hold +0.042 ns (fast)
edits                               8 scan-out gates, 1 reset delay cell, 1 far-sink buffer (_205557_/CLK, 0.229 ns)
slew, load and fanout               62 slew, 25 fanout, 21 load misses: 64 buffers, 9 resized
setup, margin 0.1 ns                -2.077 to +0.103 ns estimated: 135 resized, 9 buffers, 10 pin swaps
hold, margin 0.03 ns                no miss found
legalization and route              223 cells changed, 636 nets routed again; router violations 4,622, 627, 484, 4, 0
antennas                            one round, zero router violations after it
final views (6_final.txt here)      setup -0.483 ns (slow), hold -0.042 ns (fast), 81,744 cells, 56.6%
==================================  ==========================================

The stage took 1,280 s, the final stage 141 s. The final stage drew 117 VDD
and 113 VSS fingers on TopMetal2 with 2,461 and 2,380 vias.

Whole sign-off run
==================

``signoff run signoff/hurghada_wid.toml -j 8 --record`` on the final views
took 1,875 s. Lines of the tool:

- Passed: lock, design, size, structure, bench (15 of 15), equiv,
  crossings (9 of 9), coverage, antenna, placement, grid (7 of 7), power,
  corners, gatesim (22 of 22), constrained, exceptions, sdc (30 of 30),
  macros (19 of 19), mutants, goals, clocks, ir and drc. The last three, and
  record, were marked failed only because rows of the pending list named
  them while nothing failed under them ("nothing fails under the pending row
  ...: remove the row"); the rows are gone and the run is repeated below.
- drc: no marker from the kit's front-end, back-end and well decks; "the
  kit's extra rules were not run: decks.extra_rules is false in a design of
  over 10,000 cells".
- routing: "30 of 81682 signal nets open", all clock nets, and 37 minimum-
  area markers on clock nets (Metal2 7, Metal3 22, Metal4 8).
- lvs: 12 of 13 items, "30 opens: clock_split0 is in 2 pieces, ...".
- parasitics: "30 of 81650 loaded nets have no or partial parasitics".
- slack: "-0.48267 ns (at least 0), _200507_/Q to _200535_/D; 25 of 22713
  endpoints miss, by 5.132 ns in all" at the slow corner in the functional
  mode, and hold "-0.042404 ns ... _202531_/Q to _202467_/SCD; 6 of 22494
  endpoints miss" at the fast corner in every mode. The removal check from
  pix_rst_n in the test modes now passes.
- electrical: "51 pins over; worst _113536_/A2 3.584 ns (at most 2.507)",
  SRAM inputs over the typical view's 0.476 ns ("u_lb_ram3 ... A_ADDR[4]
  0.8078 ns"), 5 outputs over 300 fF (at most 350 fF).
- rtl: "372 of 10701 registers' next states differ from the RTL" and "9 of
  2826 macro inputs differ", with 84 RTL registers and 24 netlist registers
  without a partner.
- mutants: passes; five mutants survive (numbers 7, 9, 15, 107, 108 of the
  draw).

The same run repeated with the pending list mended (commit 6741f5f, with
``--record``, 1,742 s) ended:

    SIGNOFF OPEN hurghada_wid (not signed off): 23 passed; open: rtl,
    routing, lvs, parasitics, slack, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

with the same figures as above (runs/signoff.csv).

Diagnosis of what stays open:

- The 30 opens: with the trunk rules off the ECO's router broke 30 clock
  nets instead of 414; the routed database before the ECO has none. Which
  step of the ECO session breaks them is not found. A second ECO round on
  this result, with the trunk rules off as well (run r07, built apart from
  these views), stopped in the router's fourth pass on "checkConnectivity
  break" for 16 clock nets (DRT-0206) after changing 60 cells, so the flow
  keeps one round. Its input read -0.478 ns and -0.042 ns, as the final
  views do. The same ECO session without its antenna rounds, at four
  router threads (a scratch trial), gave the same 30 opens and 37 markers
  (``signoff run --only routing`` on its database), so the breakage comes
  from the session's main detailed route or the steps before it, not from
  the diodes.
- Hold: the ECO's input held +0.042 ns at the fast corner and its repair
  found no miss; its result misses by 0.042 ns on six scan paths between
  two gated branches of the tree (Q to SCD). What moved the arrivals is not
  traced.
- Slew: the 51 pins sit on small gates in the channels between the label
  and region macros, whose routed wires detour around the macros (0.26 pF
  on a two-pin net from a nand3_1). The ECO's slew repair judges a net by
  its placement estimate (0.07 pF for that net), so it sees no miss there.
  A repair that takes the extracted load is the next step.
- RTL comparison: synthesis merges registers that are equal only after
  reset or after their first load (the BIST enables of one group, the
  collars' expect copies, read_valid[0] with ram_ren), trims repeated sign
  bits and widens a memory read bank; the check compares from any start
  state. The synthesized netlist alone fails the same way. A synthesis
  script with -keepdc optimisation, no FSM recoding, memory -nowiden and
  register names kept proved 10,763 of 10,763 registers in a trial, and
  needs a new layout.

Own scripts
===========

On the same final views (``make own`` targets, then
``tests/bist/run_bist_fault.sh -n``):

=========================  ========================================================
Script                     Result
=========================  ========================================================
four-state reset           PASS on the RTL and on the final netlist (scan_out now low in functional mode)
scan shift                 PASS: 8 chains, 1,445 1,445 1,445 1,444 1,445 1,445 1,445 and 356 flip-flops
insertion and macro lead   PASS: 2.783 ns (2.922 ns derated) against 3.0; lead 1.158 ns against 1.1
electromigration           PASS: worst 64.9% of the derated limit (VSS Metal1 pin stub), 63.9% on Metal5
clock trunk                FAIL: all 981 trunk nets have minimum-width segments; one has no rule
TopMetal2 spacing          PASS: 7.92 um at least
BIST on the final netlist  PASS: 12 macros, the planted fault found alone, groups in order
=========================  ========================================================

Each script was seen to fail on a planted bad input (``make own-faults``),
the new macro-lead fault included.
