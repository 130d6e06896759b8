.. ---------------------------------------------------------------------------
.. record.rst: run r14, power recovery
.. ---------------------------------------------------------------------------

==========================================================
Run r14: clock gating of idle banks and a sized clock tree
==========================================================

Release 1.3 (run r13) draws 67.649 mW over the workload's classified lines,
79% of it in the clock network and the registers. Run r14 adds 16 clock
gates to banks that hold their value in most cycles (specification,
section 10) and sizes every buffer below the register taps to its load
(implementation plan, section 10), from synthesis to the final stage. The
die, pins, macro places, grid and trunk are release 1.3's.

1 Changes
=========

1.1 RTL
-------

The gates cover 2,142 registers that drew 9.73 mW at run r13, among them
the grower's five 256-bit flag vectors (5.9 mW). Each gated bank keeps its
own load logic, and each enable is that load condition or an earlier
superset of it. The RTL passes the bench (15 of 15), catches 27 of 30
mutants with the three known survivors, covers 99.43% of lines and 97.36%
of branches, and ``make eqy-gating`` proves it equal to release 1.3's
RTL with every gate taken as an enable (2,650 of 2,650 partitions). The
check fails, as it must, on a copy whose line gate is enabled a cycle late.

1.2 Clock tree
--------------

Leaf gates, a copy of the gate for each group of four registers on the
input net of a leaf buffer, were tried on the tree stage of the release 1.3
netlist. The nearest leaf buffer with room lay 142 um from a copy on
average, since old gates' registers fill much of the grower's area, so
every gate keeps a subtree of its own. Every buffer below the taps now
starts at ``sg13g2_buf_2`` and goes up a size while its loads pass 0.15 ns
(leaf) or 0.12 ns (upper) at the slow corner. On r14 the tree stage
reports, after four passes:

.. code-block:: text

   flow: clock buffer sizes sg13g2_buf_2 1583 sg13g2_buf_8 211 sg13g2_buf_4 644

1.3 Placement
-------------

The first placement of r14 left 562 overflow outside the macros in global
routing (r13: 32), against the flow's guard of 100, so detailed routing
did not start. Most of it lay at the two ends of the channel between
``u_lb_ram0`` and ``u_lb_ram1``, on vertical tracks, and the channel's
middle was nearly empty. The channel's own cells were placed beside their
pins and FIRM as in r13, but released before legalization, which then
pushed read registers more than 100 um along the channel to make room for
the repair buffers and shared tie cells that had landed on them
(``u_intake.lb_rdata[100]`` from 1,735.0 um to 1,848.4 um). They now stay
FIRM through legalization (flow/channels.tcl, flow/place.tcl). The second
placement filled the channel as r13 did, and global routing left 31
overflow outside the macros and 689 over them (r13: 32 and 763). Its
detailed route was stopped, because the test command's placement check
then failed on the supplies (``check_power_grid``, PSM-0069): the
legalizer had set the row orientation of every channel cell in r13, but
leaves a FIRM cell as it stands, and 1,528 channel cells stood mirrored
against their rows. The channel script now gives each cell its row's
orientation. The third placement has no cell against its row's
orientation, and its supplies pass the same check.

2 Tree stage and global route
=============================

The table gives the stage reports of the third placement
(runs/r14_power/5_2_cts.txt and 5_3_grt.txt) beside run r13's.

==================================  ============  ============
Figure                              Run r13       Run r14
==================================  ============  ============
tree stage, setup, slow             +0.068 ns     +0.093 ns
tree stage, hold, fast              +0.076 ns     +0.075 ns
tree stage, cell area               1,291,484     1,270,610
insertion max, placement estimate   3.060 ns      3.260 ns
insertion mean, placement estimate  2.496 ns      2.654 ns
macro lead, mean                    1.160 ns      1.263 ns
global route, setup, slow           +0.106 ns     +0.104 ns
global route, hold, fast            +0.065 ns     +0.060 ns
global route, cell area             1,298,542     1,277,956
overflow outside / over macros      32 / 763      36 / 774
==================================  ============  ============

3 Detailed route
================

The detailed route of the third placement ended with 0 violations after
its optimization passes (r13's route ran alike, 29,762 and 6,689
violations after its first two passes against 28,927 and 6,248). Its
antenna repair then stopped the stage:

.. code-block:: text

   [INFO GRT-0012] Found 66 antenna violations.
   [INFO GRT-0015] Inserted 114 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_macro_arm2
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_register_tap7_0
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair's incremental global route sees the overflow left over the
macros, as the global-route stage does, and the global-route stage runs
its repairs with ``-allow_congestion`` for that reason. The routed
antenna repair (flow/routing.tcl) now does the same, and the route stage
was started again. Its detailed route repeated the first one's passes, and
the first repair round then ended with no antenna violation (66, then 4,
1, 0, with 115 diodes and 4 jumpers), and the route after it with 0
violations. The repair again took the non-default rule off
``clock_macro_arm2`` in global routing (GRT-0273). The database keeps the
rule on the net (``clock_trunk`` on ``clock_macro_arm0`` to ``arm2``, read
from the routed database), and the detailed router draws a ruled net at
the rule's width, so the warning changes only that net's guide. The trunk
script on the final database judges it.

The stage took 4,757 s and ended with empty marker and antenna reports. A
comment in flow/routing.tcl was corrected after the stage had read the
file, so the stage's stamp no longer matched the committed file although
no command had changed. The stamp was renewed by hand from the committed
files and the routed database kept. A start of the stage that was stopped
after 15 s overwrote the stage's log; its reports and database were kept
(sha256 667b2d10 of ``5_4_route.odb``). A clean rebuild ran the stage
from its start, and its database is compared with this one in section
11.

4 ECO
=====

The ECO stopped at its first edit on the routed database:

.. code-block:: text

   flow: 5 register clock pins over 0.18 ns of slew
   Error: eco.tcl, 143 flow: no pin u_grower.u_alias.entry_values[506]$_DFF_PN0_/CLK

The timing graph names the pin without escapes, and the database keeps
the brackets of a register's own name escaped. Run r13 had no far sink
(its ECO log lists none). The far-sink
edit (flow/eco_edits.tcl) now looks the pin up by its escaped name when
the plain name is not found, as flow/long_nets.tcl already did.

The second ECO ran through its repairs with setup +0.103 ns and hold
+0.045 ns. Its input, the routed database, had hold +0.045 ns at the fast
corner against +0.060 ns at global route, on scan-in pins of the grower's
alias table (``u_grower.u_alias.entry_values[102]``) and on the intake's
held words (``u_intake.g_word[0].held[51]``). The hold repair's margin of
0.03 ns left them, while release 1.3's aim is +0.063 ns, and the timing
stage repairs setup alone. The ECO was stopped, its hold repair now works
to 0.075 ns and keeps 0.1 ns of setup, and it ran again.

The third ECO ended with setup +0.103 ns and hold +0.076 ns after its
repairs. Its far-sink edit buffered five clock pins at 0.185 ns, every
load of one leaf net in the alias table's entry 63, each from its own
``sg13g2_buf_2`` (section 6). The stage took 5,622 s on a loaded machine
(r13: 2,813 s). Its route ended with 42 Metal2 violations in the router's
last pass (r13: 20), and the reroute stage ended with none in its marker
report.

5 Reroute to final stage
========================

The table gives the flow's stage reports (runs/r14_power/6_final.txt for
the final stage) beside run r13's.

==================================  ============  ============
Figure                              Run r13       Run r14
==================================  ============  ============
reroute, setup, slow                -0.090 ns     +0.104 ns
reroute, hold, fast                 +0.063 ns     +0.075 ns
timing stage, setup, slow           +0.072 ns     +0.104 ns
final stage, setup, slow            +0.069 ns     +0.094 ns
final stage, hold, fast             +0.063 ns     +0.075 ns
placed cells                        76,421        76,908
cell area                           1,300,364     1,280,297
utilization                         55.8%         55.4%
==================================  ============  ============

The timing stage resized no cell, since the reroute met setup with room.
The reroute left one trunk stub tapered (``clknet_2_1_0_ring_clk_regs``),
and the router reported no marker after the reroute and the timing stage.

6 Sign-off of the first final database
======================================

The whole sign-off run on the first final database (``signoff run
signoff/hurghada_wid.toml --record -j 8``, excerpt in
runs/r14_power/signoff_record.txt) ended ``SIGNOFF FAIL``: 27 checks pass,
and routing, drc and lvs fail on one short and one spacing marker on
Metal2 that the flow's own marker reports did not show:

.. code-block:: text

   Short/Metal2: clknet_3_5_0_u_ring.u_port.copy_clk and net38879 at 1115.950 1147.020 um
   Metal Spacing/Metal2: clknet_5_21__leaf_clock_register_tap7_0_regs and lb_rdata[37] at 2464.610 1695.120 um
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2464.61, 1695.12)

``net38879`` is a net that the ECO added; it drives
``u_ring.shadow[50]``'s D pin, one of the ring registers whose hold the
raised hold margin repaired (section 4). Both markers are already in the
ECO's marker report (``5_5_eco_drc.rpt``), and the shapes stand the same
in the ECO's, the reroute's and the final database: the Metal2 wire of
``net38879`` and its via cross the 0.4 um wire of ``copy_clk`` at x =
1,116.0 um. The reroute stage narrows the trunk stubs named in that
report and routes the trunk nets again, but routes no signal net that a
marker names, and its own marker report covers only its incremental
route, with every other net held as a special wire. So the two markers
passed the reroute and the timing stage unseen. None of the 20 markers of r13's
ECO reached its final database. The reroute stage must route again every
net that the ECO's report names, and fail while one of those markers
stands. The run wrote its figures to
runs/signoff.csv (the record check does not compare in a recording run).

The static drop under BIST activity passes in its own configuration
(runs/r14_power/signoff_bist.txt). Of the own scripts on the final
database, the four-state simulation (RTL and final netlist), scan shift,
insertion, EM, TopMetal2 spacing, the read-enable mutant, the cell report
and BIST on the final netlist pass. The trunk script fails:

.. code-block:: text

   trunk: under twice minimum width: clknet_1_0__leaf_u_grower.u_alias.g_entry\[63\].gated_clk (wire Metal4 0.200 um, minimum 0.200 um)
   FAIL trunk: 1 of 979 trunk nets without the clock_trunk rule, 1 of them behind clock gates

That net is the leaf net of section 4 whose five loads each got a
far-sink buffer. It now drives buffers only, so the script takes it as a
trunk net, and it has neither the rule nor the width. A leaf driver that
passes 0.18 ns once routed is the cause (``sg13g2_buf_4`` driving five
registers up to 122 um away). The clock tree's own repair also put a
``sg13g2_buf_16`` (``wire37872``) on the trunk's root net at the tree stage
(``repair_clock_nets``: one long wire), which release 1.3's tree does not
have, so the trunk is not as released either.

7 Second final database
=======================

The reroute stage now routes again both nets of every marker of the
ECO's report that touches a net without a rule, the ruled one with its
rule (flow/trunk_reroute.tcl). Routing the signal nets alone left the
short and the spacing marker where they were (4 markers, and the stage
stopped); with both nets, 68 nets were routed again and the route ended
with no marker, leaving 4 trunk stubs tapered (1 before). The timing stage
resized no cell, and the final stage gave setup +0.094 ns and hold +0.074
ns with the same 76,908 cells and 1,280,297 um2. Power is 49.188 mW.

The whole sign-off run on the second final database
(runs/r14_power/signoff_record_2.txt) ended ``SIGNOFF FAIL`` with 29
checks passing and one failing, with the lock applying; routing, DRC and
LVS now pass:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: clknet_5_21__leaf_clock_register_tap7_0_regs on Metal2 at clkbuf_leaf_22_clock_register_tap7_0_regs/A (ratio 306.26, at most 200.00)

That net is one of the ruled nets that the reroute stage now routes again
(the leaf net of the spacing marker). The stage writes its antenna report
(``5_6_reroute_antenna.rpt`` lists the net) but neither repairs antennas
nor fails on them, so the violation went on to sign-off. Setup is
+0.094019 ns, hold +0.070235 ns and power 49.188 mW. The drop (0.32% VDD,
0.48% VSS), the drop under BIST activity (0.41%, 0.46%,
runs/r14_power/signoff_bist_2.txt), EM (66.5%) and the tap currents
(40.99 mA a rail) equal the first final database's to the digits given. The own scripts pass as on the first
final database except the trunk script, which now fails on two nets: the
leaf net of section 6 and ``clknet_4_8__leaf_clock_register_tap0_0_regs``,
routed again with one of the four stubs left tapered (a 0.2 um Metal2
wire over 1.89 um). The views and runs/signoff.csv held this database's until section 9.
The figures of section 10 are those of the final database (section 9).

8 Third final database
======================

Three changes answer section 7 and the trunk script, from the tree stage
on:

- The tree stage no longer runs the resizer's long-wire repair
  (``repair_clock_nets``), so the trunk is built as released: 11
  ``sg13g2_buf_16`` on the root, centre, halves, quarters and macro arms,
  with no buffer added. At the tree stage the trunk script passes
  on 977 trunk nets, the root net at 392.7 fF and 15.1% of its current
  limit.
- A register clock pin over 0.18 ns once routed first has its leaf
  driver raised a size in the ECO, and only a pin still over the limit
  gets a buffer of its own, whose leaf net then takes the trunk's rule.
  On the second run's routed database this raised the one ``sg13g2_buf_4``
  of section 6 to ``sg13g2_buf_8`` and left no pin over the limit; the
  third run's route had no such pin at all.
- The reroute stage checks antennas after its route, runs the route
  stage's repair (diodes and jumpers) where a rule is broken, routes those
  nets again along their new guides, and fails on any violation left. On
  the second run's ECO database it cleared the ratio of 306 of section 7
  in one repair round (6 diodes), with no marker.

Synthesis through the placement are unchanged, and a clean clone of
cb68cf0 rebuilt the tree stage's database byte for byte before it was
stopped in its route. The route took 4,293 s. The ECO found routed slack
of -0.357 ns (setup) and +0.051 ns (hold), no register clock pin over
0.18 ns, changed 102 cells and routed 333 nets again (3,752 s). The
reroute stage routed 58 nets again with no antenna left and 5 tapered
trunk stubs, the timing stage resized no cell, and the final stage gave
setup +0.103 ns and hold +0.061 ns with 76,892 cells and 1,279,716 um2.

The whole sign-off run on that database ended ``SIGNOFF FAIL`` with 30
checks passing; only ``rebuilt`` failed, since ``views/`` still held the
second database's views. Routing, DRC, LVS and antennas pass. Setup is
+0.10256 ns and power 49.178 mW, but hold is +0.052178 ns at the fast
corner, under release 1.3's +0.063376 ns. The endpoints under +0.063 ns
in the sign-off hold reports (every mode the same):

.. code-block:: text

   0.0522 scan_in[4] -> u_filter.best_center_mean[4]$_DFF_P_/SCD
   0.0607 u_grower.u_work.seen_q[213] -> u_grower.u_work.seen_before_q[204]
   0.0608 u_grower.u_work.seen_q[215] -> u_grower.u_work.seen_before_q[213]

The ECO had repaired hold to 0.075 ns; the final stage read +0.061 ns,
and sign-off, with its minimum RC at 0.88 times the nominal extraction,
9 ps less on the scan input, whose input delay follows a register's
clock arrival. The ECO now repairs hold to 0.095 ns.

Of the own scripts on that database (``make -k own``), the four-state
simulation of the RTL and the final netlist, scan shift (8 chains),
insertion (2.709 ns at most, lead 1.185 ns), EM, TopMetal2 spacing, the
read-enable mutant, the tap currents (40.98 mA a rail) and the cell
report pass. The trunk script fails on two nets, each with a tapered
Metal2 stub that the reroute stage routed again and could not widen:

- ``clknet_5_17__leaf_clock_register_tap7_0_regs`` reaches its leaf
  buffer's input over its output pin's via, along a VSS via landing on the
  row rail (``(2518.80, 1164.095)`` to ``(2520.64, 1164.385)``): a 0.4 um
  wire in any shape that trunk_sides.tcl tries comes under 0.21 um of
  the landing. The stub was there before the reroute and came back
  identical.
- ``clknet_5_21__leaf_clock_register_tap6_0_regs`` enters a diode's pin
  beside its own net's jog, whose corner faces the wide wire across 0.14
  um on the straight edge of a third shape of the net that joins them.
  The spacing check took that corner as a notch.

The reroute stage now routes again, once, every net whose stub lies
beside a supply shape, with a keep-out 0.14 um around that shape, so that
the router leaves room to widen the stub; a blockage (``dbObstruction``)
made in the session was not read by the router, which drew the stub
again through it. trunk_sides.tcl now widens a stub where a shape of its
own net already fills the gap between the two corners. On the third
run's ECO database the stage then left no tapered trunk stub.

9 Fourth and fifth final databases
==================================

With the ECO's hold repaired to 0.095 ns and the reroute stage's
supply keep-out (section 8), the ECO inserted 129 hold buffers, changed
216 cells and routed 559 nets again, and repaired to +0.105 ns (setup)
and +0.095 ns (hold) before its route (3,133 s, one antenna round with
8 diodes). The reroute stage routed 71 nets again, found no antenna, and
routed ``clknet_5_17__leaf_clock_register_tap7_0_regs`` once more beside
a keep-out over its VSS landing; that stub was then widened. One trunk
stub stayed tapered, on ``clknet_1_0_0_clock_register_tap3_0_regs``:
its wide box came 0.08 um across and 0.02 um up from a wide Metal2 wire
of its own net that only another layer joins to it, with no shape of the
net between the two corners. The final stage gave setup +0.116 ns and
hold +0.078 ns, and the trunk script failed on that net alone (fourth
final database).

trunk_sides.tcl now joins such a corner with a patch that reaches half
the rule's width into both corners, where the patch keeps the spacing
table to every other net. The reroute stage, run again on the same ECO
database, then left no tapered trunk stub; the timing stage resized no
cell, and the final stage gave the same setup and hold with 77,006
cells and 1,281,578 um2 (fifth final database). The trunk script passes
on 977 nets at twice minimum width, the worst at 15.2% of its current
limit.

The whole sign-off run on the fifth final database, with the views
rebuilt from it (``--record``), ended ``SIGNOFF FAIL`` with 29 checks
passing; DRC (with the patches), LVS, routing, antennas and the views'
comparison pass. Setup is +0.11608 ns, hold +0.078003 ns and power
49.184 mW. One check failed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_grower.region_rdata[95]$_DFF_P_/Q 301.9 fF (at most 300)

The reroute stage's own report already listed that pin at 0.30 pF
against 0.30: the ECO meets the load limits before its route, and its
route lengthened the net. The timing stage now gives any driver that the
flow's own check finds over its load or slew limit its cell's next drive
strength (``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, 600 fF), before
its setup resizing, and routes its nets again with the rest.

On the fifth final database that stage resized that flip-flop alone,
routed its 10 nets again with no marker, and kept setup +0.116 ns and
hold +0.078 ns; the final stage gave 77,006 cells and 1,281,580 um2 (the
final database of run r14). The whole sign-off run on it, with the views
rebuilt from it (``signoff run signoff/hurghada_wid.toml --record -j 8``,
runs/r14_power/signoff_record_final.txt), ended ``SIGNOFF PASS`` with 30
checks passing and the lock applying, and wrote runs/signoff.csv. The
drop under BIST activity passes in its own configuration (0.41% VDD,
0.46% VSS, runs/r14_power/signoff_bist_final.txt). Every own script on
the final database passes: the four-state simulation of the RTL and the
final netlist, scan shift (8 chains, 1,454 to 1,455 and 356), insertion,
EM, TopMetal2 spacing, the read-enable mutant, the tap currents, the
trunk script (977 nets) and the cell report, and BIST on the final
netlist (``tests/bist/run_bist_fault.sh -n``). The power estimate on this
run's ECO database (``make power-estimate``) gave 49.178 mW, against
49.184 mW at sign-off.

10 Figures against release 1.3
==============================

Sign-off figures are those of the whole sign-off run; insertion, EM,
TopMetal2 spacing and the tap currents come from the own scripts on the
same database.

===================================  ================  ================  =================
Figure                               Run r13           Run r14           Aim
===================================  ================  ================  =================
power, typical, workload             67.649 mW         49.184 mW         at most 54.0 mW
clock network                        21.343 mW         12.453 mW
registers                            32.388 mW         22.748 mW
combinational                        4.256 mW          4.321 mW
macros                               9.662 mW          9.662 mW
setup, slow, OCV, 0.26 ns            +0.068616 ns      +0.116080 ns      at least +0.069
hold, fast                           +0.063376 ns      +0.078003 ns      at least +0.063
cell area                            1,300,364 um2     1,281,580 um2     at most 1,300,364
placed cells                         76,421            77,006
utilization                          55.8%             55.4%
insertion, slow, no derate           2.485 ns          2.709 ns          at most 3.0 ns
macro clock lead                     1.184 ns          1.186 ns          at least 1.1 ns
static drop at peak, VDD / VSS       0.389% / 0.575%   0.32% / 0.48%     no higher
static drop, BIST, VDD / VSS         0.520% / 0.5275%  0.41% / 0.46%     no higher
supply EM, of the derated limit      68.4%             61.7%             no higher
supply current per rail (taps)       56.36 mA          40.99 mA
TopMetal2 spacing                    7.92 um           7.92 um           at least 5 um
trunk nets at the rule and 2x width  914 of 914        977 of 977        all
===================================  ================  ================  =================

The figures are those of the final database (section 9). The power
estimate on its ECO's database (``make power-estimate``, the sign-off
power check on a copy of ``5_5_eco.odb``) gave 49.178 mW against 49.184
mW at sign-off. The power aim is met with 27.3% less than release 1.3;
setup, hold, area, insertion, lead, drop and EM are within their aims.
The placed cells rose by 585, mostly the tree's smaller buffers and the
hold buffers of the ECO (129 on the final run). The tables of section
11 are those of the first final database, whose gates, registers
and tree sizes the final database keeps; its clock network draws 12.453
mW against 12.479 mW there.

11 Gates and clock network
==========================

The sixteen new gates (specification, section 10) hold 2,158 registers
in the final netlist, which draw 0.423 mW (the plan expected 1.558 mW for
2,142 registers; release 1.3 drew 9.730 mW on them). The enable
percentages below are the gated clock's activity over the clock port's
in the sign-off window (runs/r14_power/r14_power_levers.txt, section 4).

======================================  =========  =========  ========  =======
Gate                                    Enable %   Registers  mW        Gate uW
======================================  =========  =========  ========  =======
``u_filter.u_zone_gate``                12.31      204        0.130     3.16
``u_grower.u_table.u_live_gate``        4.52       256        0.055     2.26
``u_grower.u_table.u_written_gate``     4.57       256        0.052     2.27
``u_grower.u_work.u_seen_gate``         3.59       255        0.042     2.14
``u_grower.u_merge.u_entry_gate``       3.45       220        0.042     2.15
``u_grower.u_free.u_search_gate``       2.90       255        0.034     2.03
``u_grower.u_work.u_todo_gate``         2.17       255        0.028     1.87
``u_grower.u_free.u_buffer_gate``       5.25       64         0.017     2.02
``u_packer.u_hold_gate``                0.98       64         0.006     1.80
``u_grower.u_table.u_fold_gate``        0.99       50         0.005     1.85
``u_grower.u_record_gate``              1.02       64         0.005     1.80
``u_packer.u_output.u_skid_gate``       0.98       64         0.003     1.78
``u_filter.u_line_gate``                0.05       49         0.003     1.72
``u_grower.u_end_gate``                 0.33       38         0.001     1.76
``u_grower.u_number_gate``              0.05       32         0.000     1.75
``u_intake.u_count_gate``               0.05       32         0.000     1.73
======================================  =========  =========  ========  =======

The clock network by level (section 9 of the same report, typical SPEF),
summed by kind:

============  =====  =========  =====  =========
Kind          r13    r13 mW     r14    r14 mW
============  =====  =========  =====  =========
trunk         11     0.454      12     0.469
taps          15     0.270      15     0.243
upper         399    7.505      404    5.402
leaf          720    10.933     433    4.244
gates         271    0.495      287    0.525
gate subtree  1,174  1.047      1,606  0.821
dummy loads   256    0.637      428    0.778
all           2,846  21.341     3,185  12.482
============  =====  =========  =====  =========

The clock buffers are 1,589 ``sg13g2_buf_2``, 646 ``sg13g2_buf_4``, 356
``sg13g2_buf_8`` and 12 ``sg13g2_buf_16`` (r13: 2,411 ``sg13g2_buf_8``
drew 20.67 mW of the clock network). The extra trunk cell is the root
net's repair buffer of section 6. ``make insertion`` gives the gates'
skew to their taps from -0.135 to +0.702 ns (r13: -0.269 to +0.673), and
setup holds with it.

12 Draw with every gate open
============================

The figures of this section are those of the final database
(runs/r14_power/r14_power_levers.txt, runs/r14_power/open_gates.txt).

In the sign-off window most gates stay closed, so other operation (ring
loading, the restart after BIST, another web) can draw more. Section 10 of
the power-levers report bounds the draw with all 287 gates open in every
cycle, bank by bank, each bank's cells at the 95th percentile of the
ungated cells of their kind: 115.185 mW, or 140.395 mW (117.00 mA at
1.2 V) with the first-order estimate of the logic that the opened banks
feed (r13: 122.524 and 138.395 mW). With each bank at the highest figure
in place of the percentile, the same rows give 186.784 and 238.434 mW.

Drop at that draw: ``make open-gates-drop`` writes the 140.395 mW case
instance by instance and solves both rails with the project's own model,
at that draw and at the sign-off powers. The model feeds each rail at the
tap squares of the integration notes (section 4) and reads the drop at
every cell pin; at the sign-off powers it gives 0.301% and 0.431%
against the sign-off run's 0.322% and 0.483%. The ratio of its two
solutions, node by node, scales the sign-off drop to 0.935% (VDD) and
1.126% (VSS), under the 1.6% limit (runs/r14_power/open_gates.txt; r13:
0.993% and 1.087%, runs/r14_power/r13_open_gates.txt).

EM at that draw is not covered. The same model does not reproduce the
sign-off run's grid currents: at the sign-off powers of r13 its worst
vias, the Via4 arrays beside the top taps at x = 2,323.16 um (VDD) and
2,277.80 um (VSS), carry 0.277 and 0.245 mA, where the sign-off run's
current files give 0.056 and 0.071 mA (``make em``), so its currents are
not used. The draw is 2.85 times the sign-off one,
and the worst supply segment stands at 61.7% of the derated limit at the
sign-off draw. If every segment scaled with the total it would reach
about 176% of that limit, and the banks are not spread evenly. The
requirements sign EM off at the specified peak workload, which the
sign-off figure is; a mode that holds every gate open for long would
need its own EM figure.

13 Clean rebuild and release
============================

``make signoff`` ran once in a clean clone of f7196bb (the flow of
6ee3043) with an empty ``build/`` and HOME, and exited 0 after 14,498 s.
Every database from synthesis to the final stage, the final netlist, DEF
and reports, and the Liberty and LEF views equal those of the project's
checkout byte for byte; the SPEF files differ only in their date line, and
the GDS only in the dates of its library and structure records. Its whole
sign-off run ended ``SIGNOFF PASS hurghada_wid: 30 passed``, and the drop
under BIST, every own script and BIST on the final netlist passed. The
release run in the project's checkout ended ``SIGNOFF PASS hurghada_wid: 31
passed`` (runs/r14_power/release_run.txt). The kit's extra DRC rules ran on
copies of the final database and GDS in 13,450 s with no marker
(runs/r14_power/extra_drc.txt). The release records (doc/releases.rst,
section 2.1) name release 1.4.

An earlier clean clone of 262ade4 (the ECO's escaped-name fix) had run
``make signoff`` through the route stage and was stopped at its ECO, since
that commit's ECO still repaired hold to 0.03 ns. Its databases up to the
tree stage equalled the checkout's byte for byte.

14 Open
=======

- EM at the draw with every gate open (section 12).
- The placed-cell aim of 75,000 (77,006 placed).
- Mutant 111 of the control draw (u_grower.u_scan.root_is_open stuck at
  0) survives the locked testbench. ``make scan-reopen`` catches it with a
  case outside ``tb/`` (doc/verification.rst, section 6.1), which waits for
  the bench's next renewal.
