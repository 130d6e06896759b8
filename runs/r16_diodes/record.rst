.. ---------------------------------------------------------------------------
.. record.rst: run r16, diodes at the SRAM pins
.. ---------------------------------------------------------------------------

==========================================
Run r16: diodes at the SRAM pins and loads
==========================================

Run r15's GDS breaks the antenna rule on a net into an SRAM when each
driver and diode counts only from the metal that joins it (the kit's deck
counts a driver that only a higher metal joins). The SRAMs' gates and
their own wire are outside check_antennas' model, so neither the flow nor
the sign-off antenna check sees such a net. Run r16 lays out the RTL of
d103ae3 from synthesis with the flow of ab3610c, which puts a diode
beside every SRAM input pin and every gate that an SRAM drives
(implementation, section 7.4). ``make antenna-strict`` judges the final
GDS with the strict deck.

1 Global route
==============

The stage added 3,450 diodes before the first global route and 674 after
the repairs, for pins and gates that repair_design's buffers had moved
onto new nets. The stage's first two attempts failed its own diode check:
the first measured the distance from each diode to the pins that its net
still served, which a split net leaves far away, and the second keyed the
served pins by name alone, so 50 SRAM pins whose nets a buffer had split
kept no diode. The check now counts, for every pin and gate, the nearest
diode on its present net.

====================================  ============  ============
Figure                                r15           r16
====================================  ============  ============
setup WNS, slow (ns)                  +0.133        +0.067
hold WNS, fast (ns)                   +0.055        +0.060
overflow outside / over the macros    41 / 948      47 / 952
cells                                 77,117        81,319
cell area (um2)                       1,288,512     1,311,626
utilization                           55.6%         56.1%
====================================  ============  ============

The median diode lay 10.0 um from its pin or gate and the farthest
77.4 um; 83 of 3,450 lay over 30 um away. repair_antennas then added 267
diodes in three rounds (208 violations before), against the stage's
report of no violation at its end.

2 Detailed route
================

The route stage took 6,042 s (3,485 s in run r15). Its first detailed
route ended with no marker. Its antenna round found 56 nets (58 pins),
added 88 diodes and routed again to no marker, after which check_antennas
found no violation. The routed database, extracted at the sign-off
corners' RC (5_5_eco_input.txt), is compared below.

=====================  ============  ============
Figure                 r15           r16
=====================  ============  ============
setup WNS, slow (ns)   -0.094        -0.291
setup TNS (ns)         -0.289        -1.393
hold WNS, fast (ns)    +0.023        +0.007
cells                  77,196        81,407
cell area (um2)        1,288,943     1,312,105
=====================  ============  ============

3 Strict antenna deck on the routed database
============================================

The route stage's database was written to DEF and streamed with
flow/stream.py as the final stage streams its own, SRAM and cell layouts
included, and ``scripts/check_antenna_strict.sh`` ran the strict deck on
it at four threads (runs/r16_diodes/antenna_strict_route.txt). The deck
took 2,715 s and reported no gate at or over 200 on any metal step and no
marker of another rule. The layout picture of that GDS is
runs/r16_diodes/5_4_route.png (flow/gds_image.py); it has no top grid,
which the final stage adds::

    antenna_strict: deck took 2715 s
    antenna_strict: 0 gates at or over 200, 0 over 220, 0 markers of other rules
    PASS antenna_strict

This is a probe of the routed database, not of the final GDS. The ECO,
reroute, timing and stub stages route about 900 nets again and add
buffers, some of them behind SRAM outputs, and those buffers get no
diode of their own.

4 ECO and reroute
=================

The ECO stage took 4,282 s (2,752 s in run r15). It changed 360 cells and
routed 879 nets again, and its route ended its 12 passes with 80 markers
and 7 nets over an antenna rule (64 and 10 in r15), which it leaves to the
reroute stage. The reroute stage took 1,837 s (851 s). Its first round
routed those nets again, its antenna round left 2 pins and then none, and
its route ended with no marker; 4 tapered trunk stubs are left for the
stub stage. Its report (5_6_reroute.txt) is compared below.

=====================  ============  ============
Figure                 r15           r16
=====================  ============  ============
setup WNS, slow (ns)   -0.047        +0.084
setup TNS (ns)         -0.047        0.000
hold WNS, fast (ns)    +0.090        +0.089
cells                  77,429        81,720
=====================  ============  ============

5 Timing, stub and final stages
===============================

The timing stage took 1,150 s. On the reroute's extracted wires it
resized 3 buffers one size up and routed 7 nets again, one of them
crossing the resized cells; its route ended with no marker and its
antenna round found no violation (5_7_timing). The stub stage's first
session (687 s) found 4 tapered trunk stubs on two clock nets, routed
those nets and one net in the way again, drew 19 tapered Metal2 wires
and 11 stubs at the trunk rule's width, and ended with no marker, no
tapered stub and no antenna violation; its second session (218 s) found
nothing left to mirror (5_8_stubs_log.txt). The final stage took 353 s
and streaming the GDS 26 s. Its report (6_final.txt) is compared below.

=====================  ============  ============
Figure                 r15           r16
=====================  ============  ============
setup WNS, slow (ns)   +0.108        +0.110
setup TNS (ns)         0.000         0.000
hold WNS, fast (ns)    +0.090        +0.089
cells                  77,435        81,720
cell area (um2)        1,292,814     1,317,278
utilization            55.7%         56.2%
=====================  ============  ============

The final layout (6_final.png) keeps r15's floorplan. ``make handoff``
rebuilt the views: the abstract equals the committed one byte for byte.
The Liberty arcs moved from r15's (median 29 ps; at most 442 ps, on
scan_in[4]'s setup and hold at the slow corner, since the chains were
stitched anew), so the Liberty files were committed again.

6 Strict antenna deck on the final GDS
======================================

``make antenna-strict`` ran the strict copy of the kit's deck on the
final GDS (build/flow/6_final.gds) at 4 threads in 2,624 s. It found no
gate at or over 200 and no marker of another rule, and passed
(antenna_strict_final.txt). The net into A_ADDR[1] of
u_grower.u_region_ram0, at 241 in run r15, is below 200 here, as is every
other net into or out of a macro.

7 Sign-off
==========

The whole sign-off run (``signoff run signoff/hurghada_wid.toml --record
-j 8``, signoff_record.txt) read the final database with the views
committed from it and ended ``SIGNOFF PASS hurghada_wid: 30 passed``
with the lock applying, in 3,243 s; it wrote runs/signoff.csv. Its
figures beside run r15's:

==================================  ==========================  ==========================
Item                                Run r15                     Run r16
==================================  ==========================  ==========================
bench, gate-level simulation        15 of 15; 22 of 22          15 of 15; 22 of 22
coverage                            99.43%, 97.34%              99.43%, 97.34%
mutants                             26 of 30, 18 of 20          26 of 30, 18 of 20
equivalence, RTL                    6 of 6; 6 of 6, 10,887      6 of 6; 6 of 6, 10,887
setup, slow                         +0.1078 ns                  +0.1099 ns
hold                                +0.0905 ns (fast)           +0.0889 ns (fast)
slew, load                          0.4396 ns, 295.5 fF         0.4871 ns, 288.7 fF
clock-pin slew, typical             112.43 ps                   111.16 ps
routing, LVS, parasitics            0 opens; 13 of 13; 0        0 opens; 13 of 13; 0
IR, peak                            0.32133% VDD, 0.47708% VSS  0.32175% VDD, 0.47792% VSS
power                               48.919 mW                   48.995 mW
wire length                         5,633,733 um                5,668,103 um
cell area                           1,292,814 um2               1,317,278 um2
==================================  ==========================  ==========================

The slew limits are 0.5952 ns and the load limit 300 fF at the slow
corner; the worst slew is at A_BIST_DIN[32] of u_intake.u_lb_ram3 and
the worst load at reset_tree_1_299. The drop under BIST activity
(``signoff run signoff/hurghada_wid_bist.toml --only ir``,
signoff_bist.txt) is 0.43825% on VDD and 0.4535% on VSS, against 1.6%.

8 Own scripts
=============

Every own script passed on the final database and netlist
(own_scripts.txt): the strict antenna deck (section 6), four-state
simulation of the RTL and the netlist, scan shift through the eight
chains (1,471 to 1,472 and 360 flip-flops), insertion (2.717 ns without
the derates, macro lead 1.260 ns), EM (66.2% of the derated limit at
most, a 0.26 um Metal1 piece at a supply via), TopMetal2 spacing
(7.92 um), the read-enable mutant, the trunk script (972 of 972 nets at
twice the minimum width, 15.1% of the current limit), the cell report
(81,720 cells, 21,060 added by the flow), the tap report (40.83 mA on
each supply) and BIST with a planted fault on the final netlist.
``make restart``, ``ports`` and ``packer`` passed on the RTL of d103ae3.
The own scripts ran as the targets of ``make own`` one by one, with
``make antenna-strict`` first, from the build folder of this run, and
not as one ``make signoff`` from a clean checkout.

The power-levers report and the drop with every gate open
(power_levers.txt) bound the draw at 142.904 mW with every gate open
and the logic estimate, 2.92 times the sign-off draw, and scale the
sign-off drop to 1.063% on VDD and 1.124% on VSS; this is the project's
own estimate, outside sign-off.

9 Not run
=========

``make signoff`` has not been run from a clean checkout on this run, and
the kit's extra DRC rules (``make extra-drc``) and the power estimate
after the ECO have not been run on it. The
synthetic fault of ``make own-fault-antenna-strict`` (one gate under a
Metal2 plate, ratio 900) is the only input on which the strict check has
been seen to fail; the project has not run it on run r15's GDS, which
no longer exists in the build folder.
