.. ---------------------------------------------------------------------------
.. releases.rst: release records of the block
.. ---------------------------------------------------------------------------

=============================
Hurghada-WID release records
=============================

1 Releases
==========

A release of Hurghada-WID is one commit of the repository, with the flow
commit and the run whose final database it hands over. Each release is
judged by two runs:

- ``make signoff`` once in a clean clone, with an empty ``build/`` and an
  empty HOME, which rebuilds every stage from synthesis and runs the whole
  sign-off run, the static drop under BIST activity, the project's own
  scripts and BIST on the final netlist,
- ``signoff run signoff/hurghada_wid.toml --release`` on the release's views
  in the project's checkout.

The releases so far are listed below, newest first.

=======  =======  =======  ===  ===============================  ========================  ==========
Release  Commit   Flow     Run  Clean rebuild                    Release run               Signed off
=======  =======  =======  ===  ===============================  ========================  ==========
1.4      f7196bb  6ee3043  r14  SIGNOFF PASS (30 checks), every  SIGNOFF PASS (31 checks)  yes
                                own script passes
1.3      33fb97b  7c70f43  r13  SIGNOFF PASS (30 checks), every  SIGNOFF PASS (31 checks)  yes
                                own script passes
1.2      35bbabf  9235f22  r11  SIGNOFF PASS (30 checks), every  SIGNOFF PASS (31 checks)  yes
                                own script passes
1.1      4b52914  d47e43f  r10  SIGNOFF PASS (30 checks), trunk  SIGNOFF PASS (31 checks)  no
                                fails on 4 of 940 nets
1.0      3ebfde7  d3d27e7  r09  SIGNOFF PASS (30 checks), trunk  SIGNOFF PASS (31 checks)  no
                                fails on 28 of 940 nets
=======  =======  =======  ===  ===============================  ========================  ==========

Releases 1.4, 1.3 and 1.2 are signed off. Releases 1.1 and 1.0 are not,
because the trunk script fails in both. The release runs of all five leave
the kit's extra DRC rules out, as the tool does above 10,000 cells, and the
sign-off configuration leaves them out of every other run too
(``extra_rules = false``), because one run of them had not ended after 95
minutes at run r05. A configuration of their own ran them to the end on
release 1.3's layout (section 2.2.4) and on release 1.4's (section 2.1.4),
with no marker on either.

2 Release records
=================

The records below are kept newest first. The section of a new release is
added at the top of this section, ahead of the one it follows.

2.1 Release 1.4
---------------

Release 1.4 is commit f7196bb, with the flow of 6ee3043, the design of run
r14 and the views of f9fd2d9. It keeps release 1.3's die, pins, macro
places, grid and clock trunk and recovers power at the same workload: its
RTL gates 16 idle register banks through the clock-gate wrapper, with the
test enable kept for full scan, and its clock tree takes leaf drivers and
upper levels sized to their loads (runs/r14_power/record.rst). Over the
sign-off workload it draws 49.184 mW against release 1.3's 67.649 mW, and
it has 77,006 placed cells in 1,281,580 um2, against 76,421 in 1,300,364
um2; the aim of 75,000 cells is still missed.

2.1.1 Clean rebuild
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a clean clone of f7196bb with an empty
``build/`` and an empty HOME, and rebuilt every stage from synthesis
without a stop; it exited 0 after 14,498 s (4 h 2 min). The clone's
synthesized netlist and its floorplan, grid, placement, scan, tree,
global-route, route, ECO, reroute, timing and final databases equal those
of the project's checkout byte for byte, and so do its final netlist,
final DEF and the Liberty and LEF views, which also equal those in
``views/``. Its SPEF files differ only in their ``*DATE`` line, and its
GDS only in the dates of its library and structure records. Of the 126
figures of the whole sign-off run, only the bench's simulation time
differs from the release run's. The route took 4,552 s and the ECO 3,878 s
there, with the extra DRC run and the release run beside them.

The results of the clean rebuild are listed below.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
whole sign-off run                    ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock,
                                      frozen, levels, faults``
setup, slow corner                    +0.11608 ns
hold, fast corner                     +0.078003 ns
power                                 49.184 mW
record                                25 of 25
final report, netlist, DEF, views     equal to the project's checkout's, byte for byte
SPEF, GDS                             differ from the checkout's only in their dates
static drop under BIST activity       passes, 0.463% VSS, 0.41417% VDD
own scripts                           pass, the trunk script on all 977 trunk nets
BIST on the final netlist             passes
====================================  ==============================================================

The own scripts are the four-state simulation, scan shift, insertion delay,
electromigration, TopMetal2 spacing, the tap report, the read-enable mutant
against the planted-fault BIST run, the trunk script and the cell report.
The lock check does not apply in the clone, which stands outside the
project's working folder. In the project's checkout it passes.

2.1.2 Release run
~~~~~~~~~~~~~~~~~

``signoff run signoff/hurghada_wid.toml --release -j 6 --out
build/signoff/release_r14`` on run r14's database and views in the
project's checkout at f7196bb took 1,733 s and ended ``SIGNOFF PASS
hurghada_wid: 31 passed; not applicable: frozen, levels, faults``, with
lock 3 of 3, rebuilt 3 of 3 and record 25 of 25, setup +0.11608 ns, hold
+0.078003 ns and 49.184 mW. Its DRC ran the kit's main decks; the tool
leaves the extra rules out of a release above 10,000 cells.
runs/r14_power/release_run.txt holds its check lines.

2.1.3 State
~~~~~~~~~~~

Release 1.4 is signed off. Every check of the release run passes, every own
script passes on run r14's final database, and ``signoff/pending`` is
empty at f7196bb. Mutant 111 of the control draw, new with release 1.4's
RTL, survives the locked testbench; a case outside ``tb/`` that catches it
was written after the release, and a later commit names it in a row of
the project's own in ``signoff/pending`` (verification, section 6.1). A
second ``--release`` run of the checkout at 04d9de9, with that row, ended
``SIGNOFF PASS hurghada_wid: 31 passed`` in 2,126 s. The power aim (at most 54.0 mW) is met; setup, hold, cell area,
drop and EM are no worse than release 1.3's, and insertion (2.709 ns) and
the macro clock lead (1.186 ns) stay within their limits.
The placed-cell aim is missed by 2,006 cells. Electromigration at the draw
with every clock gate open is not covered (runs/r14_power/record.rst,
section 12).

2.1.4 Extra DRC rules
~~~~~~~~~~~~~~~~~~~~~

The kit's extra rules ran on copies of run r14's final database and GDS
(``make extra-drc``'s configuration, ``signoff/hurghada_wid_extra.toml``,
with a time-out factor of 24), beside the clean rebuild. The run took
13,450 s (3 h 44 min) of wall time, most of it in two of the six extra
decks (6,675 s and 12,838 s, one thread each), and ended ``PASS drc 3 of
3 items passed``: 862 rules with no marker, the GDS equal to the database.
Density was not checked, and the macros are the kit's black boxes. No rule
was broken, so nothing in the flow was changed for them.
runs/r14_power/extra_drc.txt holds the excerpt.

2.2 Release 1.3
---------------

Release 1.3 is commit 33fb97b, with the flow of 7c70f43, the design of run
r13 and the views of ff86532. It keeps release 1.2's RTL, die, pins, macro
places, grid and clock trunk and recovers 3.25% of the cell area: run r12
shares tie cells, plans the reset tree and takes placement buffers off
small nets (runs/r12_area/record.rst), and run r13 mends the ECO's
long-net repair and the timing stage (runs/r13_signoff/record.rst). It has
76,421 placed cells in 1,300,364 um2, against release 1.2's 82,270 in
1,344,048 um2, and misses the aim of 75,000 cells.

2.2.1 Clean rebuild
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a clean clone of b6f663a with an empty ``build/``
and an empty HOME, and rebuilt every stage from synthesis. Its timing
stage stopped on two router markers, as the same commit's did in the
project's checkout. The clone was then fast-forwarded to ff86532, which
holds the timing stage of 7c70f43 and the views of run r13, and ``make
signoff`` ran again in it. The stage stamps hash each stage's inputs, and
no input of a stage before the timing stage changed, so the second run
started at the timing stage. Commit 33fb97b (runs/signoff.csv alone) was
fast-forwarded into the clone while its whole sign-off run ran, before
that run's record check. The clone's synthesized netlist and its
placement, route, ECO, reroute and timing databases, final report, final
netlist, final DEF and Liberty and LEF views equal those of the project's
checkout byte for byte. The route took 4,603 s and the ECO 2,813 s there,
with the project's own runs beside it.

The results of the clean rebuild are listed below.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
whole sign-off run                    ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock,
                                      frozen, levels, faults``
setup, slow corner                    +0.068616 ns
hold, fast corner                     +0.063376 ns
power                                 67.649 mW
record                                25 of 25
rebuilt views                         3 of 3
final report, netlist, DEF, views     equal to the project's checkout's, byte for byte
GDS                                   differs from the checkout's only in its header date
static drop under BIST activity       passes, 0.5275% VSS, 0.52008% VDD
own scripts                           pass, the trunk script on all 914 trunk nets
BIST on the final netlist             passes
====================================  ==============================================================

The own scripts are the four-state simulation, scan shift, insertion delay,
electromigration, TopMetal2 spacing, the tap report, the read-enable mutant
against the planted-fault BIST run, the trunk script and the cell report.
The first ``make signoff`` exited 2 at the timing stage after 181 minutes,
and the second exited 0 after 79 minutes. The lock check does not apply in
the clone, which stands outside the project's working folder. In the
project's checkout it passes.

2.2.2 Release run
~~~~~~~~~~~~~~~~~

``signoff run signoff/hurghada_wid.toml --release -j 6 --out
build/signoff/release_r13`` on run r13's database and views in the
project's checkout took about 2,110 s and ended ``SIGNOFF PASS
hurghada_wid: 31 passed; not applicable: frozen, levels, faults``, with
lock 3 of 3, rebuilt 3 of 3 and record 25 of 25. Its DRC ran the kit's
main decks. The tool leaves the extra rules out of a release above 10,000
cells, and the configuration left them out of the whole run.

2.2.3 State
~~~~~~~~~~~

Release 1.3 is signed off. Every check of the release run passes, every own
script passes on run r13's final database, and ``signoff/pending`` is
empty. Of the area aims, the cell area, power, setup and hold aims are met
and the placed-cell aim is missed by 1,421 cells.

2.2.4 Extra DRC rules
~~~~~~~~~~~~~~~~~~~~~

The kit's extra rules ran after the release, on copies of run r13's final
database and GDS, in a configuration of their own
(``signoff/hurghada_wid_extra.toml``, ``make extra-drc``) with a time-out
factor of 24. The run took 4 h 47 min of wall time, most of it in two of
the six extra decks (8,431 s and 16,388 s, one thread each), and ended
``PASS drc 3 of 3 items passed``: 862 rules with no marker, the GDS equal to
the database. Density was not checked, and the macros are the kit's black
boxes. runs/r13_signoff/extra_drc.txt holds the excerpt.

2.3 Release 1.2
---------------

Release 1.2 is commit 35bbabf, with the flow of 9235f22, the design of run
r11 and the views of 35bbabf. Run r11 takes run r10's ECO database through
a reroute stage, which routes again the four trunk nets that kept a tapered
stub (runs/r11_reroute/record.rst).

2.3.1 Clean rebuild
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a clean clone of 35bbabf with an empty
``build/`` and an empty HOME, and rebuilt every stage from synthesis. The
clone's route report, ECO marker report and reroute log equal those of the
project's checkout, and its final report, final netlist, final DEF and
Liberty views equal run r11's byte for byte. The route took 4,781 s, the ECO
3,759 s and the reroute 517 s there, with the release run and the test
command beside the route.

The results of the clean rebuild are listed below.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
whole sign-off run                    ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock,
                                      frozen, levels, faults``
setup, slow corner                    +0.038355 ns
hold, fast corner                     +0.058764 ns
power                                 68.086 mW
record                                25 of 25
rebuilt views                         3 of 3
final report, netlist, DEF, views     equal to run r11's, byte for byte
GDS                                   differs from run r11's only in its header date
static drop under BIST activity       passes, 0.53267% VSS, 0.53033% VDD
own scripts                           pass, the trunk script on all 940 trunk nets
BIST on the final netlist             passes
====================================  ==============================================================

The own scripts are the four-state simulation, scan shift, insertion delay,
electromigration, TopMetal2 spacing, the tap report, the read-enable mutant
against the planted-fault BIST run and the trunk script. ``make signoff``
exited 0 after 258 minutes. The lock check does not apply in the clone,
which stands outside the project's working folder. In the project's
checkout it passes.

2.3.2 Release run
~~~~~~~~~~~~~~~~~

``signoff run signoff/hurghada_wid.toml --release -j 6`` on run r11's
database and views in the project's checkout took about 2,540 s and ended
``SIGNOFF PASS hurghada_wid: 31 passed; not applicable: frozen, levels,
faults``, with rebuilt 3 of 3, record 25 of 25, setup +0.038355 ns and hold
+0.058764 ns. Its DRC ran the kit's main decks. The tool leaves the extra
rules out of a release above 10,000 cells.

2.3.3 State
~~~~~~~~~~~

Release 1.2 is signed off. Every check of the release run passes, every own
script passes on run r11's final database, and ``signoff/pending`` is
empty. The kit's extra DRC rules are not run.

2.4 Release 1.1
---------------

Release 1.1 is commit 4b52914, with the flow of d47e43f, the design of run
r10 and the views of c410800.

2.4.1 Clean rebuild
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a clean clone with an empty ``build/`` and an
empty HOME. The clone was checked out at c025f40 and fast-forwarded, while
its ECO ran, to d47e43f and then to 4b52914. The commits between c025f40
and d47e43f change the final stage (flow/final.tcl, flow/trunk_sides.tcl and
its stamp in flow/flow.mk) and add the read-enable mutant script, which no
stage up to the ECO reads. Those after d47e43f change only ``views/``,
``runs/``, ``signoff/pending`` and the documents. The clone's global-route
report and ECO log equal those of the project's checkout, and its results
equal the figures of run r10.

The results of the clean rebuild are listed below.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
whole sign-off run                    ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock,
                                      frozen, levels, faults``
setup, slow corner                    +0.038356 ns
hold, fast corner                     +0.053971 ns
power                                 68.084 mW
record                                25 of 25
final report, netlist and DEF         equal to run r10's, byte for byte
GDS                                   differs from run r10's only in its header date
static drop under BIST activity       passes, 0.53267% VSS, 0.53033% VDD
own scripts                           pass, except trunk
BIST on the final netlist             passes
trunk script                          fails on 4 of 940 trunk nets
====================================  ==============================================================

The own scripts that passed are the four-state simulation, scan shift,
insertion delay, electromigration, TopMetal2 spacing, the tap report and
the read-enable mutant against the planted-fault BIST run. Because the
trunk script failed, ``make signoff`` exits with an error. The lock check
does not apply in the clone, which stands outside the project's working
folder. In the project's checkout it passes.

2.4.2 Release run
~~~~~~~~~~~~~~~~~

``signoff run signoff/hurghada_wid.toml --release -j 6`` on run r10's views
in the project's checkout took 2,526 s and ended ``SIGNOFF PASS
hurghada_wid: 31 passed; not applicable: frozen, levels, faults``. Its DRC
ran the kit's main decks. The tool leaves the extra rules out of a release
above 10,000 cells.

2.4.3 State
~~~~~~~~~~~

Release 1.1 is not signed off. The trunk script is the one miss, and it
stands in ``signoff/pending`` with its figure. After three attempts, 4 of
940 trunk nets keep a tapered Metal2 pin stub beside a VSS via stack or a
corner of their own net. The kit's extra DRC rules are not run.

2.5 Release 1.0
---------------

Release 1.0 is commit 3ebfde7, with the flow of d3d27e7 and the design of
run r09.

2.5.1 Clean rebuild
~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a clean clone with an empty ``build/`` and an
empty HOME. The clone was checked out at bdb0246 and fast-forwarded to
3ebfde7 while its flow ran. The commits between them change only
``views/``, ``signoff/pending``, ``runs/``, the documents and the order of
the own scripts, which no flow stage reads. Its results equal the figures
of run r09.

The results of the clean rebuild are listed below.

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
whole sign-off run                    ``SIGNOFF PASS hurghada_wid: 30 passed; not applicable: lock,
                                      frozen, levels, faults``
setup, slow corner                    +0.038356 ns, as run r09
hold, fast corner                     +0.053971 ns, as run r09
power                                 68.084 mW, as run r09
record                                25 of 25
final report and netlist              equal to run r09's, byte for byte
GDS                                   differs from run r09's only in its header date
static drop under BIST activity       passes, 0.53267% VSS, 0.53033% VDD
own scripts                           pass, except trunk
BIST on the final netlist             passes
trunk script                          fails on 28 of 940 trunk nets
====================================  ==============================================================

The own scripts that passed are the four-state simulation, scan shift,
insertion delay, electromigration, TopMetal2 spacing and the tap report.
Because the trunk script failed, ``make signoff`` exits with an error. The
lock check does not apply in the clone, which stands outside the project's
working folder. In the project's checkout it passes.

2.5.2 Release run
~~~~~~~~~~~~~~~~~

``signoff run signoff/hurghada_wid.toml --release`` on the same views in
the project's checkout ended ``SIGNOFF PASS hurghada_wid: 31 passed; not
applicable: frozen, levels, faults``. Its DRC ran the kit's main decks. The
tool leaves the extra rules out of a release above 10,000 cells.

2.5.3 State
~~~~~~~~~~~

Release 1.0 is not signed off, and the trunk script is the one miss. The
trunk row stands in ``signoff/pending`` (28 of 940 trunk nets keep a
tapered Metal2 pin stub under twice the minimum width). Two more items are
open. The top-level testbench has no case that forces a macro's read data,
which it would need to catch the u_bist.is_write survivor (the
planted-fault BIST script catches it), and the kit's extra DRC rules are
not run.
