.. ---------------------------------------------------------------------------
.. verification.rst: testbench, sign-off checks and own scripts
.. ---------------------------------------------------------------------------

==========================
Hurghada-WID verification
==========================

1 Design
========

Hurghada-WID is verified against its specification and interface
specification at the ports. A bit-accurate reference model
(model/wid_model.py) gives the expected records and counters for a set of
generated cases, and a self-checking top-level testbench plays them
through the block. The ``signoff`` command runs that testbench on the RTL
and on the netlists, measures its coverage and counts the mutants that it
catches. The project's own scripts cover what the command does not
measure: four-state reset behaviour, scan shift, clock insertion delay,
electromigration, TopMetal2 spacing, the clock trunk, and BIST with a
planted memory fault on the final netlist.

The bench, mutant and coverage figures below are for the RTL of 2309f38
(the freeze) with the bench of d0e084e. The layout figures come from run
r13 (release 1.3).

2 Reference model and cases
===========================

The model follows the specification bit for bit, from the column sums to
the packed records. tests/cases/gen_cases.py draws web images with noise
and defects, runs them through the model and writes four files for each
case, listed below. ``make cases`` regenerates them.

==========  ===================================================================
File        Content
==========  ===================================================================
``.cfg``    the 128-bit configuration word
``.beats``  the pixel stream cycle by cycle, with framing flags and idle cycles
``.exp``    the expected records in order, ended by an all-ones word
``.cnt``    ``line_count``, ``framing_errors``, ``label_overflows``,
            ``table_drops`` and ``dropped_records`` at the end of the case
==========  ===================================================================

The cases are listed below with the testbench runs that use them.

==============  ===============================================================  ===================================
Case            Content                                                          Runs
==============  ===============================================================  ===================================
``workload``    defect-dense web at full line rate, with scratches and coating   ``workload``
                streaks on every classified line
``pinholes``    isolated spots of both polarities                                ``pinholes``, ``config``, ``bist``,
                                                                                 ``reset_domains``, ``reset_min``
``textures``    stripes, checkerboards, combs and joining shapes                 ``texture``, ``config``
``labels``      one line takes labels 1 to 165, the next one 166 to 253          ``texture``
``last_label``  a run left unlabelled that ends below a region, with pauses      ``texture``
``framing``     short, long, user-inside and back-to-back lines                  ``framing``
``saturate``    one region of more than 32,767 pixels                            ``backpressure``
``marker``      line numbers across a multiple of 65,536                         ``backpressure``
``marker_gap``  the same wrap with 33-cycle line gaps                            ``backpressure``
``fifo``        more records than the FIFO holds, and a line wrap while it is    ``backpressure``, ``bist``
                full
==============  ===============================================================  ===================================

The generator asserts that the workload case has no table drop and no
label overflow, and that at least half of its classified pixels lie above
the low threshold.

3 Top-level testbench
=====================

3.1 Checks at the ports
-----------------------

tb/hurghada_wid_tb.sv drives the pixel stream, the ring and the record
host, and sees only the ports. Every record that is transferred is compared
with the next expected word, in order. The counters are read over the ring
at the end of each case and compared with the model's. Monitors run
throughout every test and fail the run when

- ``rec_tdata`` or ``rec_tvalid`` changes while a record waits,
- ``pix_tready`` or ``rec_tvalid`` is high in a pixel-domain reset or
  before its synchronizer releases,
- ``pix_tready`` is low outside the 16-cycle window after a line end, or,
  while an enabled case runs, high inside it,
- a record, ``pix_tready`` or ``rec_tvalid`` carries an unknown bit after
  reset,
- ``ring_sdo`` is not low during a ring reset.

A run passes when its last line is ``BENCH PASS``. Each run has a watchdog
of about twice its simulated time. The 40-cycle latency bound of the filter
is an assertion in the RTL, which every run checks.

3.2 Runs
--------

The runs are selected by ``+test`` and listed in design.json. The table
gives what each covers.

====================  =========================================================================
Run                   Content
====================  =========================================================================
``workload``          the workload case with beats offered in every cycle and the host always
                      ready; measures the mean cycles per line and the activity for power
``pinholes``          the pinholes case against a host ready 70% of the cycles
``texture``           the textures, labels and last_label cases against a host ready 60% of
                      the cycles
``framing``           the framing case with the host always ready
``backpressure``      the fifo case with ``rec_tready`` held low while the FIFO fills and the
                      line count wraps (514 records kept, the marker waiting, later records
                      dropped, the marker leaving ahead of the records after it), then the
                      saturate, marker and marker_gap cases against a host ready 40% of the
                      cycles
``ring``              the shift path, the status after reset, capture with shift, update with
                      shift or capture, ``line_load``, a refused second update, two updates
                      while the pixel domain is in reset refused and counted, and the next
                      update after that reset applied
``config``            ``zone_last``, the largest thresholds and ``enable`` at 0 on the
                      pinholes and textures cases
``bist``              BIST without traffic (tag, done, no fail bit, a second request
                      ignored, 71,680 to 72,080 cycles from update to done), BIST with
                      records held and the wrap marker waiting at a full FIFO, and the
                      records after the restart
``reset_domains``     a 4-cycle ring reset, pixel reset and joint reset during BIST, each at
                      a random point of the pinholes case with ring traffic, and an access
                      in the first cycle after each reset
``reset_transfer``    a pixel reset at each of 36 pixel cycles across a configuration
                      transfer, a ring reset at 12 offsets around the line end that takes an
                      update, and each reset after one and after two updates
``reset_min``         three more reset rounds, one of each kind, from other random states
====================  =========================================================================

The group order of BIST and the fail bits are not visible at the ports
with the kit's macro models. The planted-fault BIST run covers them
(section 5.1).

3.3 Figures
-----------

The runs print the figures below, which the sign-off command reads.

================================================  ========  ======================================================
Figure                                            Run       Use
================================================  ========  ======================================================
``line_cycles``                                   workload  mean cycles per line, at most 2,080
``low_share_pct``                                 workload  share of classified pixels above the low threshold,
                                                            at least 50%
``classified_from_ns``, ``classified_to_ns``      workload  power window over the classified lines
``bist_from_ns``, ``bist_to_ns``                  bist      power window of the static drop under BIST activity
================================================  ========  ======================================================

4 Sign-off checks of function
=============================

``signoff run signoff/hurghada_wid.toml`` builds the testbench in
Verilator and runs each of its eleven runs once. Its gate-level simulation
repeats the runs on the synthesized netlist and the final netlist, and its
equivalence checks compare the final netlist with the synthesized one and
with the RTL. The testbench may not reach inside the
design, which is a rule of the command's bench. The test command
(``make ci``) runs the lock, design, bench, mutants and coverage checks.

The results of run r16's whole sign-off run (runs/r16_diodes/record.rst,
section 7), on the RTL of section 4.2 and the renewed locked testbench,
are listed below.

=======================================  ===============================  ========================================
Check                                    Limit                            Measured
=======================================  ===============================  ========================================
function against the reference model     every run passes                 15 of 15 items
gate-level simulation                    every run passes                 22 of 22 items, the ``ring`` run in
line and branch coverage                 90% each                         99.43% of lines, 97.34% of branches
mutants caught                           26 of 30, and 14 of 20 in        26 of 30, and 18 of 20 in control
                                         control
final netlist against synthesized        equivalent                       6 of 6 items
final netlist against RTL                equivalent                       6 of 6 items, 10,887 of 10,887
                                                                          registers' next states
throughput (``line_cycles``)             2,080 cycles a line at most      2,080
peak activity (``low_share_pct``)        at least 50%                     70.24%
=======================================  ===============================  ========================================

The mutants that survive are described in section 6.1.

4.1 Release 1.4 RTL
-------------------

The clock gates of release 1.4 (commit 591faf6) were checked on the RTL
before the clock tree was built. Every gated bank keeps its own load
logic, so the RTL must equal release 1.3's (2309f38) register for register
once each gate is taken as an enable. ``make eqy-gating`` proves that with
EQY, module by module. It reads both designs with ``wid_clock_gate`` as a
black box, moves every register behind a gate onto the gate's clock with
the gate's enable ANDed into its own, holds ``test_mode`` and ``scan_en`` at
0, and leaves the SRAM macros as black boxes. Modules whose ports changed
(a gate's ``test_mode`` input, the free list's early ``wanted``) are
compared inside their parents. ``make eqy-gating-fault`` delays the enable
of ``u_grower.u_work.u_line_gate`` by one flip-flop on a copy of the RTL,
and the check must fail on that bank's registers. The results are listed
below.

=========================================  ==============================  ==========================================
Check                                      Limit                           Measured
=========================================  ==============================  ==========================================
function against the reference model       every run passes                15 of 15 items
mutants caught                             26 of 30, and 14 of 20 in       27 of 30, and 18 of 20 in control (one
                                           control                         equivalent, one set aside); the five
                                                                           survivors are those of section 6.1
line and branch coverage                   90% each                        99.43% of lines, 97.36% of branches
gates as enables, against 2309f38          every partition proved          2,650 of 2,650 partitions in 66 modules
=========================================  ==============================  ==========================================

4.2 RTL after release 1.4
-------------------------

The RTL that mends the faults of section 5.4 (d103ae3, unchanged since)
gives the results below with the sign-off command's function checks
(``make ci-function``, on 4913114 with the locked testbench whose ``ring``
run expects an update during a pixel-domain reset to be refused and
counted).

=======================================  ===============================  ========================================
Check                                    Limit                            Measured
=======================================  ===============================  ========================================
function against the reference model     every run passes                 15 of 15 items
line and branch coverage                 90% each                         99.43% of lines, 97.34% of branches
mutants caught                           26 of 30, and 14 of 20 in        26 of 30, and 18 of 20 in control (one
                                         control                          equivalent in each, one set aside); the
                                                                          six survivors are those of section 6.1
=======================================  ===============================  ========================================

5 Own scripts
=============

5.1 Checks
----------

``make own`` runs the scripts in the order below, and ``make signoff`` runs
them on the final database after the whole sign-off run and the static drop
under BIST activity, followed by the planted-fault BIST run on the final
netlist. A script that stops or runs over 3,600 s (7,200 s for
``antenna-strict``) without printing its own ``FAIL`` line is given one,
so a check that cannot run fails.

==================  ==================================  ==============================================================
Target              Script                              Pass rule
==================  ==================================  ==============================================================
``xprop``           tests/xprop/run_xprop.sh            with every register and memory unknown at the start,
                                                        ``pix_tready``, ``rec_tvalid``, ``ring_sdo`` and ``scan_out``
                                                        are never unknown after their reset is released (Icarus, RTL,
                                                        and the final netlist in ``make signoff``)
``scan-shift``      tests/scan/run_scan_shift.sh        every chain traced in the final netlist, and a pattern
                                                        shifted through all of them with ``test_mode`` and
                                                        ``scan_en`` high (Verilator, cells from the Liberty)
``insertion``       scripts/check_insertion.tcl         ``pix_clk`` insertion delay at most 3.0 ns and macro clock
                                                        lead at least 1.1 ns at the slow corner
``em``              scripts/check_em.py                 every supply segment and via of the sign-off drop run under
                                                        35% of its LEF DC limit. A current row that matches no
                                                        supply shape fails.
``tm2-spacing``     scripts/check_tm2_spacing.py        TopMetal2 lines wider than 5 um that run side by side for
                                                        over 50 um stand at least 5 um apart (TM2.bR)
``taps``            scripts/tap_currents.py             a report, not a check: the current through each supply tap
``bist-mutant``     tests/bist/run_bist_mutant.sh       the planted-fault BIST run fails on its fail bits with
                                                        u_bist.is_write inverted in the read enable
``trunk``           scripts/check_trunk.tcl             every ``pix_clk`` trunk net carries the ``clock_trunk`` rule,
                                                        is at least twice minimum width and keeps C x V x f under
                                                        50% of the LEF DC limit
(``make signoff``)  tests/bist/run_bist_fault.sh -n     BIST through the ring reports the fail bit of the macro
                                                        with the stuck bit and no other, with the groups in order
open-gates-drop     scripts/open_gates_drop.tcl,        a report, not a check: the static drop with every clock gate
                    scripts/open_gates_scale.py         open, the sign-off drop scaled node by node by the project's
                                                        own grid model
scan-reopen         tests/survivors/run_scan_reopen.sh  the top-level testbench passes the scan_reopen case on the
                                                        RTL and fails it with u_grower.u_scan.root_is_open stuck at
                                                        0 (section 6.1); outside ``make own``
``restart``         tests/restart/run_restart.sh        the top-level testbench, with the RTL's assertions on, matches
                                                        the model's records and counters on the restart case at
                                                        ``SCALES`` 2 and 4 (section 5.4)
``ports``           tests/ports/run_ports.sh            the port testbench's record_gap, status_powerup and
                                                        update_in_reset tests pass at ``SCALES`` 2 and 4 (section
                                                        5.4)
``antenna-strict``  scripts/check_antenna_strict.sh     the kit's antenna deck on the final GDS, with each diode and
                                                        driver counted only from the metal that joins it, leaves no
                                                        gate over 220 on a metal step (the limit is 200; the
                                                        sign-off tool's guide lets up to 220 stand for this deck)
                                                        and no marker of another rule
union-valid         tests/union_valid/                  the top-level testbench passes the union_valid case on the
                    run_union_valid.sh                  RTL and fails it with ``union_valid`` set on every valid
                                                        beat (section 5.4); in ``make ci``, outside ``make own``
==================  ==================================  ==============================================================

The insertion-delay script judges the slow corner's own delays and prints
the figure with the 5% late derate beside them. The planted-fault BIST run
replaces every macro with the behavioural model in tests/bist, gives one of
them a stuck bit (by default bit 13 of address 77 in u_label_ram2, stuck at
1) and starts every register from a random value.

5.2 Results
-----------

The results of the own scripts on run r13's final database and netlist
are listed below.

==============================  =============================================================  =========
Script                          Measured                                                       State
==============================  =============================================================  =========
four-state simulation           passes on the RTL and on the final netlist                     passes
scan shift                      8 chains of 1,454 to 1,455 and 356 flip-flops                  passes
insertion delay                 2.485 ns, macro clock lead 1.184 ns                            passes
electromigration                68.4% of the limit at most (a Metal5 strap beside a VSS tap)   passes
TopMetal2 spacing               7.92 um at least                                               passes
supply taps                     56.36 mA on VDD and 56.37 mA on VSS, 29.1% of VSS through      report
                                the busiest tap
read-enable mutant              caught by the planted-fault BIST run                           passes
clock trunk                     914 of 914 trunk nets at twice minimum width, and the          passes
                                highest average current is 15.1% of the derated limit
BIST on the final netlist       fault found alone, groups in order                             passes
static drop under BIST          0.5275% VSS, 0.52008% VDD against 1.6%                         passes
==============================  =============================================================  =========

On run r14's first and second final databases the four-state simulation,
scan shift (the same chain lengths), insertion (2.798 ns, lead 1.136 ns),
EM (66.5%), TopMetal2 spacing (7.92 um), the read-enable mutant, BIST on
the final netlist and the static drop under BIST (0.41% VDD, 0.46% VSS)
pass. The trunk script fails on 1 and then 2 of 979 trunk nets: a leaf
net that the ECO's far-sink buffers turned into a trunk net, and a net
that the reroute stage left with a tapered stub (runs/r14_power/record.rst,
sections 6 and 7). On its third and fourth final databases it fails on 2
and then 1 of 977 nets with stubs left tapered (sections 8 and 9). On the
final database (section 9) every own script passes: four-state
simulation of the RTL and the final netlist, scan shift, insertion (2.709
ns, lead 1.186 ns), EM (61.7%), TopMetal2 spacing, the read-enable
mutant, the tap currents, the trunk script (977 of 977 nets) and the cell
report, BIST on the final netlist, and the static drop under BIST (0.41%
VDD, 0.46% VSS); the whole sign-off run ends ``SIGNOFF PASS``.

On run r15's first final database every own script passed but the trunk
script, which failed on 3 of 972 trunk nets with tapered stubs that the
reroute stage had left; the stub stage cleared them (runs/r15_ports/record.rst,
sections 8 and 9). On its final database every own script passes
(runs/r15_ports/own_scripts.txt): four-state simulation of the RTL and
the final netlist, scan shift (1,471 to 1,472 and 360 flip-flops),
insertion (2.684 ns, lead 1.328 ns), EM (67.4%), TopMetal2 spacing (7.92
um), the read-enable mutant, the tap currents (40.76 mA on VDD), the
trunk script (972 of 972 nets), the cell report, BIST on the final
netlist and the static drop under BIST (0.42% VDD, 0.45% VSS); the whole
sign-off run ends ``SIGNOFF PASS``.

On run r16's final database every own script passes
(runs/r16_diodes/own_scripts.txt): ``antenna-strict`` on the final GDS
(no gate at 200 or over, no marker of another rule), four-state
simulation of the RTL and the final netlist, scan shift (1,471 to 1,472
and 360 flip-flops), insertion (2.717 ns, lead 1.260 ns), EM (66.2%),
TopMetal2 spacing (7.92 um), the read-enable mutant, the tap currents
(40.83 mA on VDD), the trunk script (972 of 972 nets), the cell report,
BIST on the final netlist and the static drop under BIST (0.44% VDD,
0.45% VSS); the whole sign-off run ends ``SIGNOFF PASS``
(runs/r16_diodes/record.rst, sections 6 to 8). ``antenna-strict`` also passed on a GDS streamed from
r16's routed database, before its ECO (section 3). It has not been run
on run r15's final GDS.

Runs r08 to r10 failed the trunk script on 28, 28 and 4 of 940 trunk nets.
Run r11 routes the last four again (runs/r11_reroute/record.rst). The
placement of runs r12 and r13 gives the clock tree 914 trunk nets.

5.3 Planted faults
------------------

``make own-faults`` runs each script on a damaged input in the build
folder (a copy of the synthesized netlist, the clock-tree database or the
RTL, or a missing file) and fails unless the script fails with the expected
line. The faults are listed below.

==================  ==============================================================================
Script              Faults
==================  ==============================================================================
xprop               the flip-flop output of ``pix_tready`` left open in the synthesized netlist
scan shift          a chain cut at one scan input, one flip-flop's scan enable held low, a
                    missing netlist
insertion delay     300 buffer inputs hung on the first clock net behind the port, the same on
                    the first macro clock net, a missing database
electromigration    a TopMetal2 row of 5 A, a garbled row, a row that matches no supply shape
trunk               the ``clock_trunk`` rule taken off the port net, a Metal2 wire of default
                    width beside its pin, a missing database
TopMetal2 spacing   a copy of the widest strap placed 3 um beside it
read-enable mutant  a mutation that leaves the line's function as it was, and one that matches
                    nothing
open-gates-drop     a power map that names an instance the database lacks
                    (``make own-fault-open-gates``, outside ``make own-faults``)
scan_reopen         a rewrite of the mutated line that keeps its function, which the case must
                    let through (``make own-fault-scan-reopen``, outside ``make own-faults``)
restart, ports      the RTL of release 1.4 (f7196bb), on which each test must fail
                    (``make own-fault-restart own-fault-ports``, outside ``make own-faults``)
antenna-strict      a GDS of one gate under a Metal2 plate with no diode, a ratio of 900
union_valid         a rewrite of the mutated line that keeps its function, and a line that the
                    mutation does not match (``make own-fault-union-valid``, outside
                    ``make own-faults``)
==================  ==============================================================================

5.4 Tests at the ports
----------------------

Four faults seen at the ports of release 1.4 each have a test that fails on
that release's RTL and passes on the present one. Each runs with ``SCALES``
at 2 and at 4, set in a copy of the RTL for the top-level testbench and as a
parameter of the port testbench. The tests are listed below.

===================  ===================================  ==============================================================
Test                 Input                                Pass rule
===================  ===================================  ==============================================================
restart              five repetitions of 15 lines after   each dot of line 7 reported once per repetition (area 15 at
                     a restart: dots on lines 7 and 12,   ``SCALES`` 2, 27 at 4), every record and counter equal to the
                     a short line of 1,030 + e beats      model's, no assertion fired; on release 1.4 the grower's
                     (e = 0 to 4), then 14 flat lines     ``retired_label_written`` fires at both ``SCALES``
record_gap           the fifo case's 790 regions with     514 records kept, one record at every edge with
                     ``rec_tready`` low for the whole     ``rec_tready`` high while records wait, order and contents
                     stream, then high; a second drain    equal to an unstalled run; no record is written while the
                     with 2-of-6 and random stalls        FIFO drains. On release 1.4, 514 records took 516 edges
status_powerup       every register random, both resets   every pixel-domain field 0 at captures at the third, fifth
                     low, ``ring_rst_n`` released 2 to    and ninth ring edge and the three after, four seeds, and an
                     4 pixel cycles after ``pix_rst_n``   update at the third ring edge accepted; release 1.4 returned
                                                          random fields
update_in_reset      a word with ``enable``, ``bist``,    the update refused and counted with ``update_pending`` 0;
                     tag 5 and ``line_load`` 4,242,       after the release a written word runs BIST with tag 5, loads
                     updated while ``pix_rst_n`` is low   4,242 and gives the model's records; release 1.4 accepted and
                                                          dropped the word
===================  ===================================  ==============================================================

The union_valid test covers a grower fault that every other test lets
through: ``union_valid`` set on every valid beat instead of on a union
(rtl/wid_grower_scan.sv, line 420). ``make union-valid``, which ``make
ci`` runs, builds the top-level testbench of ``tb/`` with Verilator on the
RTL and on a copy with that line mutated, and runs its pinholes test on
the union_valid case, which tests/union_valid/gen_union_valid.py writes
from the reference model. In that case 255 bright posts at a pitch of 16
pixels hold every label, so a short dash on row 10 between two posts is
never labelled. In its last beat the dash touches the shoulder of the next
post without a union, and a spurious union then renames that shoulder in
the held roots to the open post on its left. The RTL passes the case (12
checks, 285 records); the mutant fails it with three posts reported as one
region from record 38 on. The generator refuses to write a case in which
the model shows fewer than 100 such beats (it finds 186).

The port testbench (tests/ports/tb_ports.sv) starts the two stages of each
reset synchronizer high at time zero, so that a reset pin's first fall
clears the flip-flops behind it as the level-sensitive reset does in
silicon. It reads no other internal state.

6 Surviving mutants and known weaknesses
========================================

6.1 Surviving mutants
---------------------

The sign-off mutant check on the present RTL (section 4.2) leaves six
mutants alive: 6, 10, 15 and 26 of the whole draw and 108 and 111 of the
control draw, as that run numbers them (26 of 30 and 18 of 20 caught).
They are listed below.

=============================================  ===============================================================
Mutant                                         Why it is not seen at the ports
=============================================  ===============================================================
u_bist.is_write inverted in the read enable    BIST issues no read, and every compare matches on fault-free
                                               memories
u_filter's classify held on after a restart    the grower drops the first two class lines after every
                                               restart as well
u_tracker.u_ema's load held                    its result is written only two cycles after a load
u_packer.u_output.from_queue stuck at 0 in     shows only when the host takes the head in the first cycle of
the BIST-start trim (mutant 10)                a BIST start with records queued; ``make packer`` catches it
u_packer.count bit 3 stuck at 0 in the 511     shows only when a record arrives with 511 records in the
term of the full flag (mutant 26)              memory and one in the read-ahead; ``make packer`` catches it
u_grower.u_scan.root_is_open stuck at 0        a run that starts under the region already open on its line
(rtl/wid_grower_scan.sv:312, mutant 111)       queues that region again; the merges of one label add up, so
                                               records change only when the queue fills and runs are dropped
=============================================  ===============================================================

``make packer`` (tests/packer/run_packer.sh) builds a unit testbench of
``wid_packer`` with a scoreboard at its ports on the RTL and on a copy
with each packer mutation, and passes only when the RTL passes and both
mutants fail. Its checks are that every record offered is delivered
once and in order or counted as dropped, that at most 514 records are held,
that the outputs hold while stalled, and that a BIST start keeps the output
buffer's records and counts the rest.

With u_bist.is_write inverted, BIST issues no read, and its collars compare
the data that each macro passes through on a write. The top-level
testbench may not reach inside the design and runs the kit's macro models,
so it cannot plant the memory fault that would show the mutant.
``make bist-mutant`` applies that mutation to a copy of the RTL and runs
the planted-fault BIST bench on it, whose macro model carries a stuck bit in
u_label_ram2 and shows it only on a read. The bench then reads ``BIST done
with tag b`` and ``not ok  fail bits 000000000000: only u_label_ram2``, so
the mutant is caught there. It stays a survivor of the sign-off mutant run,
which runs the top-level testbench alone.

For mutant 111, ``make scan-reopen``
(tests/survivors/run_scan_reopen.sh) builds the top-level testbench of
``tb/`` with Verilator on the RTL and on a copy with that line mutated, and
runs its pinholes test on the scan_reopen case, which
tests/survivors/gen_scan_reopen.py writes from the reference model: a
bright rake of 600 one-pixel teeth at a pitch of two pixels under a
two-line bar, with dark teeth in the gaps. Every bright tooth after the
first starts under the open region. The RTL passes the case (12 checks);
the mutant fails it with record 1 off in one field and ``table_drops`` 2
against 0. The case lives outside ``tb/`` and tests/cases, which stay as
locked, and is meant for the bench's next renewal. Until then the mutant
stays a survivor of the sign-off mutant run, and ``signoff/pending``
names it in a row of the project's own (key ``survivor:mutants:111``),
which the sign-off run does not judge.

6.2 Other weaknesses
--------------------

The other known weaknesses of the verification are listed below.

==============================  ===================================================================
Item                            Weakness
==============================  ===================================================================
record stream while written     A record written into the FIFO memory while the host drains it
                                takes that cycle's read, and no test measures the gap that
                                follows (interface specification, section 4.2).
BIST on the final netlist       The simulation has no delays and is two-state (Verilator with the
                                cells' Liberty functions).
clock trunk                     The trunk script counts every wire segment of a trunk net outside
                                its pins. One trunk net routed again in run r11 has 0.259 ns of
                                slew at the slow corner at the inputs of its leaf buffers.
parasitics                      The fitted layer RC still leaves 0.26 ns of spread between global
                                route and extraction on the worst 200 endpoints.
setup                           Setup closes with 0.069 ns to spare in run r13 (0.038 ns in release
                                1.2), on the grower's paths into ``u_grower.u_scan.held_root``.
timing stage                    Two router markers in run r13's first try stayed through two more
                                routes in the same session while the written database showed no
                                wire of either net at them. The cause was not found. The stage
                                now routes again the nets that cross resized cells, and keeps a
                                cell at its size in a new session if a marker stays beside it.
ECO                             The ECO judges its hold buffers and the new nets of its cuts
                                without wire, and only the final extraction and the sign-off run
                                judge them. The cut nets are untimed in the functional mode or had
                                more than 4.9 ns of slack.
DRC                             The whole sign-off and release runs leave the kit's extra rules
                                out: single-threaded they had not ended after 95 minutes (run
                                r05), and a release leaves them out above 10,000 cells. They
                                ran to the end in a configuration of their own (``make
                                extra-drc``) on release 1.3's layout (4 h 47 min) and on release
                                1.4's (3 h 44 min), 862 rules with no marker each time.
==============================  ===================================================================
