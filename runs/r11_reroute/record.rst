.. ---------------------------------------------------------------------------
.. record.rst: run r11, trunk nets with tapered stubs routed again
.. ---------------------------------------------------------------------------

==========================================================
Run r11: the last tapered trunk nets routed again
==========================================================

Run r10 passed every check of the sign-off command, and the trunk script
failed on 4 of 940 trunk nets, which kept 7 tapered Metal2 stubs of 0.20 um.
Run r11 takes r10's ECO database (5_5_eco, unchanged) through a new reroute
stage ahead of the final stage. Flow of commit 9235f22, views of 35bbabf.

Cause
=====

The stubs were read from r10's final database. Every cell named below was
placed on its site by the clock-tree stage (5_2_cts) and stayed there
through the ECO. The global-route stage's legalization flipped
``clkbuf_4_15__f_clock_register_tap5_0_regs`` from MY to R0, its dummy load
``clkload71`` and ``clkbuf_leaf_35_clock_register_tap3_0_regs`` from R180 to
MX, which set where their pins lie. The ECO neither moved nor resized any of
them.

The table gives each stub's net, the pin it serves, the cell's site and
what stands in the way.

======================================================  ======================================================  ============================  ===========================================
Net (stubs)                                             Pin the stub serves                                     Site                          In the way of a 0.40 um stub
======================================================  ======================================================  ============================  ===========================================
``clock_register_tap4_0_regs`` (2)                      ``clkbuf_0_clock_register_tap4_0_regs/A``,              ROW_330_3, site 2001, R0      VSS via-stack landing (1309.20, 1254.815)
                                                        sg13g2_buf_8, load; driver ``clkbuf_regs_0_``                                         to (1311.04, 1255.105): the jog across
                                                        (ROW_329_3, site 1988, MX)                                                            the rail at y 1255.38 comes 0.04 um (x)
                                                                                                                                              and 0.075 um (y) from its corner
``clknet_4_15__leaf_clock_register_tap5_0_regs`` (2)    ``clkbuf_4_15__f_clock_register_tap5_0_regs/X``,        ROW_354_3, site 1744, R0      VSS via-stack landing (1188.24, 1345.535)
                                                        sg13g2_buf_8, driver                                                                  to (1190.08, 1345.825): the jog at
                                                                                                                                              y 1346.10 comes 0.04 um (x) and
                                                                                                                                              0.075 um (y) from its corner
``clknet_0_clock_register_tap4_0_regs`` (2)             ``clkbuf_2_1_0_clock_register_tap4_0_regs/A``,          ROW_278_2, site 2318, R0      its own wide wire and each other: the two
                                                        sg13g2_buf_8, load                                                                    stubs meet the wire 0.02 um apart at a
                                                                                                                                              corner
``clknet_4_14__leaf_clock_register_tap3_0_regs`` (1)    ``clkbuf_leaf_35_clock_register_tap3_0_regs/A``,        ROW_433_6, site 166, MX       ``_069923_`` 0.18 um to its left, its own
                                                        sg13g2_buf_8, load                                                                    wide wire's corner 0.08 um (x) and
                                                                                                                                              0.02 um (y) to its right
======================================================  ======================================================  ============================  ===========================================

A wide stub needs 0.20 + 0.24 = 0.44 um from its centre line to a landing
over a parallel run of 1 um or more, and in both VSS cases the jog ran less
than 0.44 um above the landing. The pins themselves had room: the X pin of
``clkbuf_4_15__f_clock_register_tap5_0_regs`` lies 0.465 um above its
landing and reaches 1.47 um to the right of it, and the A pin of
``clkbuf_0_clock_register_tap4_0_regs`` lies 1.355 um above its landing.
Pins as close to a landing are common and route clear.
scripts/report_trunk_pins.tcl counts them on r10's final database:

.. code-block:: text

   trunk_pins: 940 trunk nets, 3539 pins
   trunk_pins: 953 pins within 0.44 um of a supply via stack on a rail of their row, 736 of them over one
   trunk_pins: 620 nets hold such a pin, 3 of them with a Metal2 wire under twice the minimum width
   trunk_pins: 4 trunk nets with a Metal2 wire under twice the minimum width

So the stubs come from the path that the route stage's router took to
these pins among all the other nets, not from the pins' places.

Fix
===

flow/trunk_reroute.tcl (stage 5_6_reroute) draws the final stage's shapes
on the ECO's database, finds the trunk nets that still keep a tapered stub,
and routes them again with their rule. Every other routed net is held as
special wiring (flow/held_wires.tcl, the ECO's procedures), so global and
detailed routing take up only those nets and no other wire changes. The
rules come off for global routing alone, as in the global-route stage. New
stubs are widened as in the ECO and the final stage. The stage fails if a
net routed again has no guide, misses one of its pins, or the router leaves
a marker, then extracts the result and reports the nets routed again.

Three forms were tried on scratch copies of r10's final database:

* Incremental global routing, as in the ECO, gave a guide to one of five
  nets with two cells moved and to none without a move (GRT-0009,
  rerouting 0 nets). The detailed router left the nets without a guide
  unrouted, with no error, and the stage's stub count read zero. The guide
  check was added for this case and stopped the next trial of it
  (``global routing gave clknet_0_clock_register_tap4_0_regs no guide``).
* With the whole-design global route, moving
  ``clkbuf_4_15__f_clock_register_tap5_0_regs`` one site left and
  ``clkbuf_0_clock_register_tap4_0_regs`` one site right cleared their
  stubs, but ``clknet_0_clock_register_tap4_0_regs``, driven by the moved
  buffer, came back with a new tapered stub at (1316.16, 1255.80).
* Routing the four nets again without a move cleared every stub, as the
  committed stage does.

No cell is therefore moved.

Reroute stage (build/flow/logs/5_6_reroute.log)
===============================================

The stage took 592 s. Its log reads:

.. code-block:: text

   flow: 34 router markers, 30 trunk stubs back at the tapered width
   flow: 46 tapered Metal2 stubs of ruled nets drawn at the rule's width, 9 left tapered
   flow: 2 tapered Metal2 stubs of ruled nets drawn at the rule's width, 7 left tapered
   flow: 7 tapered trunk stubs before the route
   flow: 82192 nets held as special wires
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   flow: 14 tapered Metal2 wires of 966 ruled nets drawn at the rule's width (2 gaps to their own net filled), 3 left tapered, 0 other nets to route again
   flow: 3 tapered Metal2 stubs of ruled nets drawn at the rule's width, 0 left tapered
   flow: 0 tapered trunk stubs after the route
   [INFO ANT-0002] Found 0 net violations.

The nets routed again, on extracted wires at the slow corner (slew and
wire load) and at both corners (slack through their pins), read as
follows in r10's final database and in r11's:

================================================  ================  ================  ===============  ===============
Net                                               Slew r10 / r11    Wire r10 / r11    Setup r10 / r11  Hold r10 / r11
                                                  (ns)              (pF)              (ns)             (ns)
================================================  ================  ================  ===============  ===============
clock_register_tap4_0_regs                        0.031 / 0.031     0.001 / 0.001     0.663 / 0.649    0.054 / 0.060
clknet_0_clock_register_tap4_0_regs               0.091 / 0.100     0.058 / 0.068     0.663 / 0.649    0.054 / 0.060
clknet_4_14__leaf_clock_register_tap3_0_regs      0.060 / 0.061     0.021 / 0.021     5.517 / 5.517    0.163 / 0.165
clknet_4_15__leaf_clock_register_tap5_0_regs      0.176 / 0.259     0.128 / 0.131     4.914 / 4.861    0.092 / 0.150
================================================  ================  ================  ===============  ===============

``clknet_4_15__leaf_clock_register_tap5_0_regs`` runs 1 mm from its buffer
to three leaf buffers. Its new wire runs 349 um on Metal2 and Metal3 and
passes 52 vias, against 34 um and 19 vias before (the rest on Metal4 and
Metal5), so the slew at those leaf buffers' inputs rose to 0.259 ns at the
slow corner, far inside their Liberty limit. These are buffer inputs,
not register clock pins, whose slew the sign-off run holds to 150 ps at
typical. No pin in the design misses a slew or load limit.

Final stage
===========

The final stage reads 5_6_reroute and the reroute's own marker report,
which is empty, so it narrows no stub and finds none to widen:

.. code-block:: text

   flow: 0 router markers, 0 trunk stubs back at the tapered width
   flow: 0 tapered Metal2 stubs of ruled nets drawn at the rule's width, 0 left tapered

Its report (6_final.txt) reads setup +0.038 ns at the slow corner and hold
+0.059 ns at the fast corner, with 82,270 cells and 56.7% utilization.

Whole sign-off run
==================

``make signoff`` ran the whole run (``signoff run
signoff/hurghada_wid.toml -j 8``), which ended ``SIGNOFF FAIL hurghada_wid
(not signed off): 30 passed; failed: rebuilt``. The rebuilt check runs
first and compared the committed Liberty views, still r10's, with those
that ``make handoff`` had just built from r11's database: four
``ring_sdi`` constraint entries had moved by up to 8.8 ps. The views were committed from that build (35bbabf), and
``signoff run --only rebuilt`` then passed 3 of 3. Every other check passed
with these figures:

===========================  ==============================  ==============================
Item                         Run r10                         Run r11
===========================  ==============================  ==============================
setup/func/slow_1p08V_125C   +0.038356 ns                    +0.038355 ns
hold, fast                   +0.053971 ns                    +0.058764 ns
routing                      6 of 6, 0 violations, 0 opens   6 of 6
drc (main decks)             3 of 3                          3 of 3
lvs                          13 of 13                        13 of 13
ir                           0.39383% VDD, 0.57092% VSS      0.39383% VDD, 0.57092% VSS
power                        68.08 mW                        68.09 mW
wire length                  5,598,219 um                    5,598,288 um
clock-pin slew, typical      106.2 ps                        106.2 ps
record                       25 of 25                        25 of 25
===========================  ==============================  ==============================

Own scripts
===========

Every own script passed on r11's final database, the trunk script with
it:

.. code-block:: text

   PASS xprop: RTL
   PASS xprop: netlist /var/cache/hurghada/build/flow/6_final.v
   PASS scan: 8 chains shifted in /var/cache/hurghada/build/flow/6_final.v, lengths 1454 1454 1454 1455 1454 1454 1454 356
   PASS insertion: pix_clk insertion delay 2.696 ns at most, limit 3.000 ns; macro lead 1.165 ns, at least 1.100 ns
   PASS em: every supply segment and via under 35% of the LEF limit
   PASS tm2_spacing: every wide TopMetal2 pair at least 5 um apart
   PASS bist_mutant: caught, BIST reports no fail bit for the planted fault
   PASS trunk: 940 nets with the clock_trunk rule, at twice minimum width, worst 15.1% of the current limit
   PASS: BIST fault test

The drop under BIST activity is 0.53267% on VSS and 0.53033% on VDD, as in
r10. The tap report gives 56.73 mA on VDD and 56.74 mA on VSS, 29.0% of VSS through the busiest
tap. runs/r11_reroute/ir_em.txt holds the excerpts, and
runs/r11_reroute/trunk_pins.txt the pin counts of both runs.

Trunk attempts
==============

=====  ==============================================================  ==========================
Run    Attempt                                                         Trunk nets under 2x width
=====  ==============================================================  ==========================
r06    the rule on every trunk net at route                            981 of 981
r08    the ECO redraws the stubs and routes their neighbours again     28 of 940
r09    the same ECO on extracted wires                                 28 of 940
r10    the final stage's end-extension and sideways shapes             4 of 940
r11    the nets left routed again alone, every other net held          0 of 940
=====  ==============================================================  ==========================

The trunk row leaves signoff/pending.

Clean rebuild
=============

``make signoff`` in a clean clone of 35bbabf with an empty build folder and
HOME rebuilt every stage from synthesis in 258 minutes and exited 0. Its
route marker report, ECO marker report and reroute log, and its final
report, final netlist, final DEF and Liberty views, equal this run's; the
GDS differs only in its header date. The clone ran the ECO from the
committed flow/eco.tcl and flow/held_wires.tcl, and its ECO marker report
equals that of the ECO database that r10 and r11 start from. Its whole run ended
``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock, frozen,
levels, faults`` with setup +0.038355 ns, hold +0.058764 ns and record 25
of 25. The BIST-activity drop (0.53267% VSS, 0.53033% VDD), every own
script, the trunk script with it, and BIST on the final netlist passed.

Release run
===========

``signoff run signoff/hurghada_wid.toml --release -j 6 --out
build/signoff/release_r11`` on this run's database and the views of
35bbabf took about 2,540 s, beside the clean rebuild's route, and ended
``SIGNOFF PASS hurghada_wid: 31 passed; not applicable: frozen, levels,
faults``, with rebuilt 3 of 3, record 25 of 25, setup +0.038355 ns and hold
+0.058764 ns. Its DRC ran the kit's main decks and noted that the kit's
extra rules were not run, since this is a release of over 10,000 cells.
