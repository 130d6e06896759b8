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
``clock_macro_arm2``. A second repair round (4 violations, then 0) was
routing when this record was written. Two trunk nets lost their
non-default rule in the stopped repair and one in the new one. Whether the
rule is back on that net by the final stage is judged by the trunk script
on the final database, which fails on any trunk net below twice the
minimum width.

4 Not yet run
=============

The ECO, reroute, timing and final stages, the hand-off views, the whole
sign-off run, the own scripts, the power estimate after the ECO and the
power-levers report of r14 have not run on this run yet, so the power,
area, timing, drop and EM aims of release 1.4 are not yet judged.
