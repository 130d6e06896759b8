.. ---------------------------------------------------------------------------
.. record.rst: run r09, the ECO on extracted wires over run r08's route
.. ---------------------------------------------------------------------------

==============================================================
Run r09: ECO on the extracted wires of run r08's routed database
==============================================================

Run r08 ended with setup at -0.503 ns and 73 pins over the slow corner's
slew limit, while its ECO had reported +0.034 ns and found only 6 slew
misses. Run r09 takes r08's routed database (5_4_route, unchanged: every
stage up to the route has the same inputs) through an ECO that repairs on
the extracted wires, then the final stage. Flow of commit d3d27e7.

Cause
=====

Trials on r08's routed database with its slow and fast extraction loaded
(scripts in a scratch folder, not committed; each printed the figures
below):

=======================================================  =================  ==========================
State of the session                                     Slew of _167176_/Y  Pins over the slew limit
=======================================================  =================  ==========================
extraction read                                          3.331 ns            73
placement estimate (``estimate_parasitics -placement``)  1.369 ns            0
estimate, then extraction read over it (r08's ECO)       3.331 ns            73 (timing reports)
``repair_design`` in that state                          --                  "Found 6 slew violations"
=======================================================  =================  ==========================

The timing reports read the extraction, but the resizer judged every net
by its own estimate: ``repair_design`` counted 6 slew misses where the
reports had 73, and after it the 73 were still there (75). The estimate
draws each net as a Steiner tree over its pins. The nets that miss run
between the channels of the label and region macros, and the router takes
them round the macros' lower edge: ``_069993_`` (a ``nand2_1`` at x =
1,345 um driving four ``o21ai_1`` at x = 637 and 1,137 um, y = 1,807 um,
beside ``u_label_ram2`` and ``u_label_ram0``) is estimated at 0.146 pF and
extracts at 0.361 pF, with 2,063 um of wire (925 um of Metal4, 910 um of
Metal5) going down to y = 1,454 to 1,518 um under the macros and back up.
The macros block Metal1 to Metal4, and Metal5 over them carries the macro
grid's straps (global routing gives it no capacity there), so global
routing, which left 787 overflow over the macros, predicted the same
straight lines as the placement estimate. The setup repair of r08's ECO judged the same way; the buffers
that it added (``fanout41235``, a ``buf_1`` before 0.126 pF) are the worst
path of r08.

With the extraction alone and no estimate, ``repair_timing -setup`` with
buffering, cloning and buffer removal left out (resizing and pin swaps
only, so that no net changes its pins) took the same database from
-0.223 to +0.046 ns by resizing 11 cells. ``repair_design`` in that state
stopped on RSZ-0074 (no global-route tree for a net).

Fix
===

flow/eco.tcl no longer loads the estimate. flow/long_nets.tcl reads the
misses from the timing reports with the extraction loaded: slew against
2.10 ns (Liberty's default limit is 2.507 ns and no pin of the library
sets its own) and 0.45 ns on SRAM inputs (under the typical view's
0.476 ns), load against each pin's own limit. A net with more than
0.22 pF of extracted wire is cut along its routed wire: the wire becomes a
tree from the driver, and cuts go at the nodes that split the longest part
most evenly, outside the macros, until no part holds more than 0.15 pF of
it; a ``buf_4`` (``buf_8`` before an SRAM pin) stands at each cut. A
lighter net gets a stronger driver of the same function, tried size by
size on its extracted load. Setup is then repaired by resizing only, and
hold as before.

The ECO (build/flow/logs/5_5_eco.log)
====================================

==================================  ==========================================
Step                                Result
==================================  ==========================================
routed database, extracted          setup -0.223 ns (slow), hold +0.055 ns (fast)
trunk stubs                         2,338 tapered Metal2 wires of 966 ruled nets widened, 547 gaps filled, 25 left tapered, 111 signal nets to route again
edits                               8 scan-out gates, 1 reset delay cell; no far clock sink
slew and load (long_nets.tcl)       125 pins over the targets on 44 nets: 28 nets of 0.222 to 0.360 pF cut with 49 buffers, 16 drivers sized up (15 buffers and 1 flip-flop, one size each)
setup, margin 0.1 ns, resize only   -0.223 to +0.046 ns on the extraction: 11 cells resized
hold, margin 0.03 ns, scan_en free  no miss found
legalization and route              85 cells changed, 287 nets routed again, 966 trunk nets held; 34 router markers after 12 passes
antennas                            3 diodes, one round; none left
==================================  ==========================================

The session took 3,193 s. Of the 28 cut nets, 22 have drivers on no
constrained path of the functional mode and the other 6 had 4.96 to
5.89 ns of setup slack on r08's final database, so the buffers on them
cost no critical path. The final stage returned 30
widened trunk stubs at the router's 34 markers to the tapered width.

Final stage (build/flow/reports/6_final.txt)
============================================

==================  =========  =========
Figure              r08        r09
==================  =========  =========
setup, slow         -0.503 ns  +0.038 ns
setup TNS           -7.696 ns  0.000 ns
hold, fast          +0.054 ns  +0.054 ns
cells               82,277     82,270
utilization         56.7%      56.7%
==================  =========  =========

The flow's own extraction of the final database gives these figures; the
sign-off run's extraction follows.

Whole sign-off run
==================

``make signoff`` on the final views of commit 515654e ran the whole
``signoff run signoff/hurghada_wid.toml -j 8`` in 2,130 s. It passed 28
checks and failed three, each for a reason outside the design:

- slack (63 of 64 items) and electrical (28 of 29): every timing and
  electrical item passed, and the one failure of each was
  ``fail pending/*: nothing fails under the pending row``. The two rows of
  run r08 are removed.
- record (24 of 25): ``fail setup_slack_ns: 0.038356, recorded as -0.50251
  (within 0.172)``. runs/signoff.csv held run r08's figures; a run with
  ``--record`` renews it.

Lines of the tool for the classes that r08 left open:

===============================  =======================================  =====================================================
Item                             Run r08                                  Run r09
===============================  =======================================  =====================================================
setup/func/slow_1p08V_125C       -0.50251 ns                              +0.038356 ns, u_grower.lookup_a[3] to u_scan.held_root[23]
hold/func/fast_1p32V_m40C        +0.054 ns                                +0.053974 ns
slew/func/slow_1p08V_125C        73 pins over, worst 3.349 ns             0 pins over; worst u_region_ram0 A_DIN[34] 0.4611 ns (at most 0.5952)
slew/func/typ_1p20V_25C          5 pins over, worst 0.6551 ns             0 pins over
slew/func/fast_1p32V_m40C        5 pins over, worst 0.5092 ns             0 pins over; worst u_region_ram0 A_ADDR[1] 0.2779 ns (at most 0.38)
capacitance/func/slow_1p08V_125C 1 pin over, 300.6 fF                     0 pins over; worst u_grower.region_rdata[81] 275.1 fF (at most 300)
capacitance/shift/slow_1p08V_125C 8 pins over, worst 361.5 fF             0 pins over
fanout, every mode and corner    passes                                   passes; worst place35697/X 7 (at most 8)
===============================  =======================================  =====================================================

The other checks held: routing 6 of 6, lvs 13 of 13, parasitics 3 of 3,
drc 3 of 3 (main decks), ir 0.39383% VDD and 0.57092% VSS, power 68.08 mW,
clocks 24 of 24, goals 3 of 3.

With the two rows removed, ``signoff run signoff/hurghada_wid.toml -j 4
--record`` on the same views took 2,708 s and ended ``SIGNOFF PASS
hurghada_wid: 30 passed; not applicable: frozen, levels, faults, record``.
It renewed runs/signoff.csv (setup_slack_ns -0.502508 to 0.038356,
hold_slack_ns 0.053777 to 0.053971, wire_length_um 5.6157e+06 to
5.59822e+06, power_mw 68.0849 to 68.0839).

Own scripts
===========

``make signoff`` then ran the BIST-activity drop (0.53267% VSS, 0.53033%
VDD against 1.6%), the own scripts and BIST on the final netlist. Four-state
simulation (RTL and final netlist), scan shift (8 chains, 1,454 to 1,455 and
356 flip-flops), insertion delay (2.696 ns, lead 1.165 ns), electromigration
(68.9% of the derated limit at most), TopMetal2 spacing (7.92 um at least)
and the planted-fault BIST run passed. The trunk script failed as in r08:
28 of 940 trunk nets keep a tapered Metal2 stub. runs/r09_eco/ir_em.txt
holds the drop, electromigration per layer, tap and trunk excerpts.

The trunk check stopped ``make own`` before the TopMetal2 spacing and tap
reports in this run; they were run by hand on the same database and the own
scripts now run the trunk check last.

Release run
===========

``signoff run signoff/hurghada_wid.toml --release -j 6`` on the same views
(commit 3ebfde7) took about 1,830 s and ended ``SIGNOFF PASS hurghada_wid:
31 passed; not applicable: frozen, levels, faults``, with record 25 of 25
against the renewed runs/signoff.csv. Its DRC ran the kit's main decks and
noted ``the kit's extra rules were not run: this is a release of over
10,000 cells``.

Clean rebuild
=============

``make signoff`` in a clean clone with an empty build folder and HOME
rebuilt every stage from synthesis. The clone was checked out at bdb0246
and fast-forwarded to 3ebfde7 during its flow; the commits between change
no file that a flow stage reads. Its global-route report, the ECO's input
report, the final report and the final netlist equal this run's; the GDS
differs only in its header date. Its whole run ended ``SIGNOFF PASS
hurghada_wid: 30 passed; not applicable: lock, frozen, levels, faults``
with record 25 of 25, the BIST-activity drop and every own script passed
except trunk (28 nets), and the planted-fault BIST run passed. The detailed
route took 4,477 s there against 3,818 s here, with other runs beside it.
