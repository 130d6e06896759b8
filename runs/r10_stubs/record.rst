.. ---------------------------------------------------------------------------
.. record.rst: run r10, trunk stubs widened in the final stage
.. ---------------------------------------------------------------------------

=============================================================
Run r10: tapered trunk stubs widened where they have room
=============================================================

Run r09 passed every check of the sign-off command, and the trunk script
failed on 28 of 940 trunk nets, which kept 55 tapered Metal2 pin stubs of
0.20 um. Run r10 takes r09's ECO database (5_5_eco, unchanged) through a new
final stage. Flow of commit d47e43f.

Cause
=====

The route stage's router tapers a ruled net to the minimum width where it
meets a pin. The ECO redraws each stub at the rule's 0.40 um about its own
centre line, and routes again the signal nets that come closer than 0.24 um
(flow/trunk_stubs.tcl). Of r09's 55 tapered stubs, 25 were left by the ECO
because a macro, a supply shape or another trunk net stood in the way, and
30 were returned to the taper by the final stage at the 34 Metal2 spacing
markers of the ECO's last detailed route. Those markers are 0.18 um gaps
(for example 1,335.56 to 1,335.74 um beside
``clknet_0_u_grower.u_alias.g_entry[182].gated_clk``), which is exactly the
gap between a 0.40 um wire centred on a track and a 0.20 um wire on the next
track at the 0.48 um pitch. The rerouted neighbours came back to the next
track, and a centred wide wire cannot keep its spacing to either neighbour.

Metal2's spacing table asks 0.24 um beside a wire of 0.39 um or more only
over a parallel run of 1 um or more, and 0.21 um elsewhere. Two other shapes
of the wide wire keep the tapered stub and its vias covered: the tapered
stub's own end extensions (0.10 um instead of 0.20 um), so that the wide
wire ends where the stub ended, or the centre line moved sideways by up to
0.10 um, so that only one side needs room. A probe on r09's final database
(scratch script, not committed) found the sideways shape clear for 37 of the
55 stubs in one pass and the end-extension shape clear for 9 of the 18 left.

Fix
===

flow/trunk_sides.tcl, sourced by flow/final.tcl after the stubs at the
ECO's markers are narrowed, tries each tapered Metal2 stub of a ruled net
in the centred shape with full and with the stub's own end extensions
(only where the wire stays at least 0.40 um long), then moved sideways in
steps of 5 nm up to 0.10 um. It takes the first shape that keeps the
spacing table to every shape of another net on Metal2 (wires, vias, the
router's patches, supply wires and macro outlines), and fills the gaps to
shapes of its own net as the ECO does. A moved stub keeps its end points,
joined to the moved centre line by two short jogs whose outer extensions end
flush with the wide wire, so each shape is 0.40 um wide and the wire keeps
its topology. The passes repeat while they widen any stub, since a widened
stub can free its neighbour. The ECO is unchanged.

Final stage (build/flow/logs/6_final.log)
=========================================

The stage took 367 s, against 144 s in r09, most of it in indexing Metal2
once a pass.

==========================================  =================================
Step                                        Result
==========================================  =================================
stubs at the ECO's 34 markers               30 returned to the taper (as r09)
first pass                                  46 stubs widened, 9 left
second pass                                 2 widened, 7 left
third pass                                  none widened
==========================================  =================================

The flow's final report (6_final.txt) equals r09's: setup +0.038 ns at the
slow corner, hold +0.054 ns at the fast corner, 82,270 cells, 56.7%
utilization.

Whole sign-off run
==================

An earlier form of the stage, with the sideways shape alone, widened 39
stubs and left 11 trunk nets tapered; its whole sign-off run ended
``SIGNOFF PASS hurghada_wid: 31 passed`` (routing 6 of 6, drc 3 of 3), so
the jogs break no rule. The stage as committed then went through
``make signoff``. Its whole run (``signoff run signoff/hurghada_wid.toml -j
8``, 2,399 s to the DRC) ended ``SIGNOFF PASS hurghada_wid: 31 passed; not
applicable: frozen, levels, faults``, with every figure of r09:

===========================  ==============================  ==============================
Item                         Run r09                         Run r10
===========================  ==============================  ==============================
setup/func/slow_1p08V_125C   +0.038356 ns                    +0.038356 ns
hold, fast                   +0.053971 ns                    +0.053971 ns
routing                      6 of 6, 0 violations            6 of 6, 0 violations, 0 opens
drc (main decks)             3 of 3                          3 of 3, 590 rules, no marker
lvs                          13 of 13                        13 of 13
ir                           0.39383% VDD, 0.57092% VSS      0.39383% VDD, 0.57092% VSS
wire length                  5.59822e+06 um (record)         5,598,219 um
record                       25 of 25                        25 of 25
===========================  ==============================  ==============================

The widened stubs add so little metal that extraction, timing and power
read the same figures to the digits that the tool prints.

Own scripts
===========

The BIST-activity drop (0.53267% VSS, 0.53033% VDD), four-state simulation
on the RTL and the final netlist, scan shift (8 chains, 1,454 to 1,455 and
356), insertion delay (2.696 ns, lead 1.165 ns), electromigration (every
segment and via under 35% of the LEF limit), TopMetal2 spacing (7.92 um),
the tap report (56.73 mA a rail, 29.0% of VSS through the busiest tap), the
read-enable mutant against the planted-fault BIST run and BIST on the final
netlist passed. The trunk script failed on 4 of 940 trunk nets:

====================================================  =====  ===================================================
Net                                                   Stubs  What stands in the way of every shape
====================================================  =====  ===================================================
``clock_register_tap4_0_regs``                        2      Metal2 of a VSS via stack, 0.075 um off
``clknet_4_15__leaf_clock_register_tap5_0_regs``      2      Metal2 of a VSS via stack, 0.04 to 0.075 um off
``clknet_0_clock_register_tap4_0_regs``               2      a corner of its own net, which no fill can join
``clknet_4_14__leaf_clock_register_tap3_0_regs``      1      ``_069923_`` on one side, its own corner on the other
====================================================  =====  ===================================================

The table comes from a probe of every shape (scratch script, not
committed). No shape within the stub's own footprint can clear a supply via
stack beside the pin, so these need a cell moved or a net routed again.
The highest average current on the trunk stays at 15.1% of the derated
limit (``clock_trunk_root``). runs/r10_stubs/ir_em.txt holds the excerpts.

Trunk attempts
==============

=====  ==============================================================  ==========================
Run    Attempt                                                         Trunk nets under 2x width
=====  ==============================================================  ==========================
r06    the rule on every trunk net at route                            981 of 981
r08    the ECO redraws the stubs and routes their neighbours again     28 of 940
r09    the same ECO on extracted wires                                 28 of 940
r10    the final stage's end-extension and sideways shapes             4 of 940
=====  ==============================================================  ==========================

Three different attempts leave the four nets, so the trunk row stays in
signoff/pending with this run's figure and cause, and the design is not
signed off.

Clean rebuild
=============

``make signoff`` in a clean clone with an empty build folder and HOME
rebuilt every stage from synthesis. The clone was checked out at c025f40 and
fast-forwarded to d47e43f and then 4b52914 while its ECO ran; the commits
between change no file that a stage up to the ECO reads. Its global-route
report and ECO log, and its final report, final netlist and final DEF,
equal this run's; the GDS differs only in its header date. Its whole run
ended ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock, frozen,
levels, faults`` with record 25 of 25, the BIST-activity drop and every own
script passed except trunk (4 nets), and the planted-fault BIST run on the
final netlist passed. The route took 4,760 s and the ECO 4,613 s there, with
this run's sign-off and the test command beside them.

Release run
===========

``signoff run signoff/hurghada_wid.toml --release -j 6`` on this run's
views took 2,526 s and ended ``SIGNOFF PASS hurghada_wid: 31 passed; not
applicable: frozen, levels, faults``, with record 25 of 25. Its DRC ran the
kit's main decks and noted that the kit's extra rules were not run, since
this is a release of over 10,000 cells.
