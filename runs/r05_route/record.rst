.. ---------------------------------------------------------------------------
.. record.rst: run r05, global and detailed route to the final layout
.. ---------------------------------------------------------------------------

=====================================================
Run r05: global and detailed route to the final layout
=====================================================

Run r04 left a clock-tree database whose global route, at a flat layer
adjustment of 0.2, ended with 268 overflow, -1.489 ns of setup and -0.046 ns
of hold, and whose detailed route had 37,454 router violations after three
passes, nearly all Metal2 shorts and spacing. This run takes the same
clock-tree database (5_2_cts.odb of commit aad8165; placement, scan and tree
unchanged) through global route, detailed route, the ECO stage and the final
views.

Global route
============

Changes (flow/flow.mk, flow/groute.tcl):

- Layer adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4
  and Metal5, in place of 0.20 on all four. Run r04's global route had
  left Metal2 37% used against 11 to 13% on Metal4 and Metal5.
- Repair with global-route parasitics: slew and load, then setup (margin
  0.05 ns) and hold (margin 0.05 ns), each followed by legalization and an
  incremental route.
- Antenna repair with the congestion allowed (``repair_antennas
  -allow_congestion``); run r04 skipped it, since the incremental router
  stopped on the overflow (GRT-0232).
- The trunk's non-default rule off during global routing. With it on, the
  router relaxed the rule on one congested trunk net at a time and routed
  everything again after each (GRT-0273): the first try of this run did so
  for 20 nets, about a minute each, and was stopped after 35 minutes. With
  the rule off, global routing took 86 s. The rule goes back on all 1,018
  nets before the database is written, so the detailed router draws the
  trunk at twice the width.

The first global route (tool's report, build/flow/logs/5_3_grt.log;
5_3_grt_congestion.txt here):

==========  ========  ======  ============
Layer       Usage     Max H   Overflow
==========  ========  ======  ============
Metal2      48.19%    0       1
Metal3      43.99%    1       3
Metal4      27.69%    0       7
Metal5      19.57%    5       591
Total       30.60%    6       602
==========  ========  ======  ============

The congestion report lists 606 overflow in 342 gcells: 599 of it lies over
the macros, where global routing gives Metal5 no capacity in single gcells
beside the grid's via stacks (236 gcells at zero capacity), and 7 outside.
The macros obstruct Metal1 to Metal4 only, and the via stacks leave most of
each such gcell's Metal5 tracks free, so the detailed router was allowed to
start: the guard in flow/droute.tcl now counts the overflow over the macros
(accepted 1,000) apart from the rest (accepted 50).

Repair at global route:

==================================  ==================================
Step                                Result
==================================  ==================================
before repair                       setup -0.578 ns (slow), hold -0.181 ns (fast)
slew and load                       43 slew, 5 load misses: 49 buffers, 2 resized
setup, margin 0.05 ns               -0.634 to +0.054 ns: 13 buffers, 9 resized, 7 pin swaps
hold, margin 0.05 ns                136 endpoints: 86 buffers
antennas                            254 nets to 2: 366 diodes, 58 jumpers in five rounds
after the stage                     setup +0.039 ns (slow), hold +0.025 ns (fast), 81,576 cells
==================================  ==================================

The stage took 1,039 s on four threads.

Detailed route
==============

The detailed router (eight threads) started from this global route with
the trunk rule back on. Router violations after each pass (tool's lines
DRT-0199 in build/flow/logs/5_4_route.log):

=====  ==========  =========  ====================
Pass   Violations  Minutes    Run r04 (flat 0.20)
=====  ==========  =========  ====================
0      28,825      9.0        73,780 (25 min)
1      6,692       7.7        39,940
2      5,853       7.3        37,454
3      114         3.6        (stopped)
4      3           0.3
5      0           0.0
=====  ==========  =========  ====================

Pass 0 still had 6,387 Metal2 spacing and 3,745 Metal2 short markers; the
later passes cleared them. After the route 39 nets broke the antenna rule.
Three rounds of diode insertion with the router after each left 6, then 1,
then none, each round ending with zero router violations. The whole stage
took 4,550 s. Signal wire length 5,450,185 um, 651,025 vias.

ECO on the routed database
==========================

The routed database misses setup at the slow corner with the extracted
parasitics (flow/extract.tcl, then flow/eco.tcl; report
build/flow/reports/5_5_eco_input.txt): -1.146 ns, -13.294 ns in total, on
36 endpoints, and holds +0.027 ns at the fast corner. The worst path has a
nor4_1 that drives 0.107 pF with a 2.79 ns slew (2.23 ns of delay), on a net
that global routing had estimated shorter.

Two faults of the first ECO script showed on this database and are mended
in the flow:

- An estimate from placement ahead of ``read_spef`` stopped
  ``repair_timing`` (EST-0104). On a routed database the resizer takes the
  extracted parasitics as they stand and estimates only the nets that it
  changes, from the global route.
- Extraction in the ECO session edited the routed wires, and the ECO's
  detailed route then stopped on 87 non-orthogonal wires (DRT-1010) on
  nets that the ECO had not touched. Extraction now runs in a session of
  its own.

First round (5_5_eco): slew, fanout and load repair found 26 slew, 28
fanout and 2 load misses (52 buffers, 4 cells resized); setup repair
resized 45 cells and swapped pins on 5, to an estimated +0.029 ns; hold
repair added one buffer. 102 cells changed and 277 nets were routed again
(router at zero violations); three nets then broke the antenna rule and
one round of diodes cleared them. The stage took 1,749 s.

The final views of that round (6_final.txt) read -1.604 ns of setup at the
slow corner (-42.876 ns in total) and +0.001 ns of hold at the fast corner.
The worst path now runs through a new buf_1 (``fanout39756``) that drives
0.295 pF with a 1.85 ns slew: the estimate that the first round judged it
by was far from its routed wire. A second round on the first one's result
(5_6_eco) judges those cells from their routed wires.

Final views and the whole sign-off run
======================================

The first round's result went through the final stage (6_final.txt here:
-1.604 ns setup at the slow corner with the flow's nominal extraction,
+0.001 ns hold at the fast corner, 81,711 cells, 56.5% utilization), was
streamed to GDS (0 stream errors; 6_final.png here) and judged by the whole
``signoff run`` (``-j 8``, the tool's lines quoted):

- Passed: lock, design, size, bench (15 of 15), equiv, crossings,
  coverage, mutants, placement, antenna, grid, power, gatesim, macros,
  corners, exceptions, constrained. Rows of signoff/pending that no longer
  cover a failure were removed.
- routing: "27 of 81652 signal nets open", and Metal2 1,173, Metal3 177,
  Metal4 266 and Metal5 39 spacing markers with 42 minimum-area markers.
  Of the 1,697 lines of the check's violations list, 1,696 name a clock net
  with the trunk rule. The tool notes that "nets with a non-default rule
  were held to the LEF's spacing, not to that rule's".
- lvs: the same 27 nets, "clock_split7 is in 3 pieces", and so on.
- parasitics: the same 27 nets have "no or partial parasitics".
- slack: setup -2.2834 ns at slow_1p08V_125C, "93 of 22712 endpoints miss,
  by 79.3 ns in all"; removal -0.029 ns from pix_rst_n in shift and capture
  at the fast corner. Sign-off scales the kit's nominal rules by 1.12 for
  the slow corner, the flow's report used the platform's nominal rules.
- clocks: clock-pin slew 162.46 ps at the typical corner on one register
  (limit 150 ps).
- electrical: 104 slew misses at the slow corner (worst 3.6 ns against
  2.507), load misses on ECO buffers (398 fF against 300), and SRAM inputs
  over the typical view's 0.476 ns slew limit.
- ir: 2.20% on VSS and 2.14% on VDD against 1.6%, at the upper right of the
  line-buffer macros.
- sdc: the scan ports' functional budgets had no [[timing.port]] entry. The
  entry is now in the configuration, and ``--only sdc`` on the same
  database passes 30 of 30 items.
- drc (deck reports read while the check was still running, 75 minutes
  in): the back-end deck lists 1,981 markers, M2.b 976, M2.e 341, M4.b 225,
  M3.b 160, M4.e 128, M3.e 102, M5.b 25, M5.e 24, and a further deck 42
  minimum-area markers (M2.d to M5.d); the front-end and well decks list
  none. These are the same spacing and minimum-area faults as in the
  routing check.
- rtl: 372 of 10,701 registers' next states and 9 macro BIST-enable inputs
  differ from the RTL, while equiv (final against synthesized netlist)
  passes. The cause is not found.

Diagnosis of the routing failure: the trunk rule set twice the width and
left the spacing at the layer's minimum. The detailed router spaced other
wires at that minimum beside the 0.4 um wires, where the technology LEF's
width-dependent spacing asks for more, and the same nets carry the opens.
The rule is now twice the width and twice the spacing (flow/cts.tcl); since
global routing no longer sees the rule, the doubled spacing cannot congest
it as it did in run r03. The clock tree, global route and detailed route
are being redone with it; the clock tree came out as before (insertion
2.904 ns, 1,017 trunk nets) and global route gave the same figures.

Timing: the first ECO round judged its new cells by global-route
estimates, and the extraction that judged it was nominal. flow/rcx.tcl now
extracts with the kit's rules and cut resistances and writes the slow and
fast corners at 1.12 and 0.88 times the capacitance, and a second ECO round
starts from the first one's routed wires. Neither has run on a routed
database yet.

The project's own scripts on the same final views (``make own``):

==================  ======================================================
Script              Result
==================  ======================================================
scan shift          PASS: 8 chains, 1,444 to 1,445 flip-flops and 356
insertion           PASS: 2.589 ns at most (2.719 ns with the late derate)
TopMetal2 spacing   PASS: 7.920 um minimum
four-state reset    RTL PASS; final netlist FAIL: scan_out unknown in
                    functional mode, where the chains end on flip-flops
                    without a reset
electromigration    FAIL: Metal1 rail segments up to 169.6% of the derated
                    limit; 306 VSS rows match no supply shape
trunk               FAIL: 35 of 980 routed trunk nets have segments at the
                    minimum width of 0.200 um
BIST, final netlist stopped: Icarus annotates no interconnect delay to the
                    flat escaped names (SDF ERROR on each); not completed
==================  ======================================================

Route again with the doubled trunk spacing
==========================================

With the trunk rule at twice the width and twice the spacing (commit
e6db345) the clock tree came out as before (insertion 2.904 ns at the slow
corner, 1,017 trunk nets, setup +0.111 ns) and global route gave the same
figures (+0.039 ns, 602 overflow, 7 outside the macros). The detailed
router's violations after each pass were 29,182, 6,761, 5,901, 267, 6, 1, 1
and 0; 42 nets then broke the antenna rule, 2 after the first round of
diodes and none after the second. The stage took 4,341 s; signal wire
length 5,454,809 um, 652,578 vias.

The sign-off routing check alone on this routed database (``signoff run
--only routing`` with files.odb set to 5_4_route.odb):

    PASS  routing      6 of 6 items passed, 396 s

No open and no marker: the trunk rule's spacing was the cause of both. This
database has not yet been through the ECO rounds, the final stage or the
whole sign-off run.
