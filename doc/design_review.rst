.. ---------------------------------------------------------------------------
.. design_review.rst: design review findings and fixes
.. ---------------------------------------------------------------------------

===========================
Hurghada-WID design review
===========================

1 Findings
==========

The plan was reviewed against the requirements and changed as listed below.
Items 1 to 12 come from the review of the first plan, items 13 to 18 from
the review of the changed plan, item 20 from the review of the
floorplan change that followed run r03, and items 21 to 25 from the review
of the power recovery plan of release 1.4. Where a later item replaced an earlier fix,
the fix column gives the one now specified. Bench runs are named by the
top-level testbench's ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After one configuration update the ring's toggle and the pixel side's
       copy both read 1. A ring reset alone cleared the toggle, so the pixel
       side applied the reset shadow (enable 0) as new, and a pixel reset
       alone cleared the copy, so the old word was applied again with its
       BIST start.
     - serious
     - Configuration crosses under a four-phase handshake of levels. A reset
       drops its own side's level and the other side takes that as an
       abandoned transfer (specification, section 6, and interface
       specification, section 6.1).
     - ``+test=reset_transfer``, ``+test=reset_domains``
   * - 2
     - The pixel side takes the shadow registers up to a line period
       (17.9 us) after an update, while a new word shifts in within 6.4 us,
       so a second ``ring_update`` could land on the sampling edge and mix
       two configurations.
     - serious
     - While a transfer is open the shadow registers hold, a further
       ``ring_update`` is refused and counted, and ``update_pending`` is high
       (interface specification, section 5.1).
     - ``+test=ring``, clock-domain crossing check of sign-off
   * - 3
     - A BIST start at power-up with no pixel stream waited for a line start
       that never came, and with ``rec_tready`` held low it waited for the
       output buffer to drain.
     - serious
     - BIST starts at once when no line is in progress. The output buffer
       uses no macro and keeps its records and handshake through BIST
       (interface specification, section 7).
     - ``+test=bist``
   * - 4
     - Line 4 after a restart was both the first classified line and the
       line that loaded the zones, so its thresholds came from memory that
       was never written (random at power-up, a March background after
       BIST).
     - serious
     - No line is classified before line 6 after a restart (item 13,
       interface specification, section 2.3).
     - ``+test=reset_domains``, ``+test=reset_min``, ``+test=bist``,
       four-state reset simulation
   * - 5
     - A short line (``pix_tlast`` on beat 999) left words 250 to 511 of
       every line buffer and the old labels in use. A line without
       ``pix_tlast`` followed at once by ``pix_tuser`` left no cycles for the
       word-0 reads and the padding beats.
     - serious
     - A line ends at its 2,048th beat or at ``pix_tlast``. Beats are then
       discarded until the next ``pix_tuser``, ``pix_tready`` is low for 16
       cycles, and a framing error is counted and restarts the pipeline
       (interface specification, sections 2.1 to 2.3).
     - ``+test=framing``
   * - 6
     - Regions of opposite polarity can touch. Columns alternating 140 and
       100 make every column its own region, which asks for 255 table reads
       and 254 writes in 128 beats and for two new labels or two unions in
       one cycle.
     - serious
     - Each polarity has its own open region, with at most one new label and
       one union per polarity in a beat. A run that would meet a full
       region-table queue is left unlabelled and counted, so the input never
       stalls (specification, sections 4.3 to 4.6).
     - ``+test=texture``, ``+test=workload`` (no drop)
   * - 7
     - A pinhole of 200 grey levels gives +22.2 at its core and -12.5 in its
       surround, so with a high threshold low enough for faint pinholes every
       larger one also gave a dark record that does not exist.
     - serious
     - A candidate's center mean must also lie beyond the zone mean, by the
       configured margin, in the direction of its contrast (specification,
       section 3.3).
     - ``+test=pinholes``
   * - 8
     - March C- on all twelve macros at once drew about 685 pJ a cycle in the
       macros against about 330 pJ in function (typical Liberty), beyond the
       1.25 times headroom of the IR-drop limit.
     - serious
     - BIST runs in seven groups, one after another (item 18,
       specification, section 7). At one access a cycle the largest group
       draws 230.7 pJ a cycle at the macro clock pins and at most 321 pJ with
       the BIST write-data bus, against 311.9 pJ in function without the FIFO
       and 391.9 pJ with it (implementation plan, section 5.2).
     - ``+test=bist``, ``tests/bist/run_bist_fault.sh``, power run on the
       final netlist
   * - 9
     - The grower's alias file (2,040 flip-flops), its same-cycle rewrite
       (about 4,800 cells) and its live-value, pending and free-list state
       (766 flip-flops) used most of its 9,000 cells before the read ports,
       queue, datapath and retire engine.
     - serious
     - The grower was budgeted at 12,000 cells and the block at about 35,000
       placed cells. The first synthesis (run r01, ``SCALES`` = 3) gave the
       block 81,809 placed cells and the grower 44,441 cells, because its
       alias file rewrites both polarities' unions in one cycle and has three
       255-way read ports (about 18,700 cells). ``SCALES`` is set to 2, and
       run r02 places 77,904 cells, about 2.4 times the planned 32,000
       (implementation plan, sections 6 and 7.1). The size stayed open
       until the sign-off size check, which run r11 passes with 60,379
       synthesized cells against 96,000.
     - runs r01 and r02
   * - 10
     - The macro enables need up to 0.85 ns of setup and the write data
       0.93 to 1.05 ns of hold, so an early tap of about 1 ns left about
       0.15 ns of hold margin at the slow corner and less at the fast one.
     - minor
     - The macro clock tap is at least 1.1 ns ahead of the registers at the
       slow corner, and write-data hold is checked at both corners
       (implementation plan, section 3.2).
     - sign-off timing, slow and fast corners
   * - 11
     - Area was 16 bits in the table and 15 in the record, and the 16-bit
       line field wraps every 1.17 s, so a record that follows a quiet second
       cannot be placed.
     - minor
     - Area is 15 bits, saturating at 32,767, in both. A marker record with
       area 0 is sent when the line number enters a new range of 65,536 lines
       (item 14, interface specification, section 3).
     - ``+test=backpressure`` (its saturate case for the saturating region
       and its marker case across a wrap)
   * - 12
     - Chain 7 holds only the few hundred ``ring_clk`` flip-flops while
       chains 0 to 6 share several thousand ``pix_clk`` ones, so the eight
       chains cannot be balanced within 10%.
     - minor
     - The 10% rule applies to chains 0 to 6. Chain 7 holds the ring domain,
       and no chain crosses between the clocks (specification, section 8).
     - floorplan and scan check, scan shift simulation
   * - 13
     - With the mean loaded on line 4, the same line's deviation was taken
       against the stored mean that line 4 was replacing, so the first spread,
       and with it the first thresholds, came from unwritten memory.
     - serious
     - Line 4 loads each zone's mean, line 5 loads the spread against that
       mean, and classification starts on line 6 (specification, section
       3.4, and interface specification, section 2.3).
     - ``+test=reset_domains``, ``+test=reset_min``, ``+test=bist``,
       four-state reset simulation
   * - 14
     - A line-wrap marker that met a full FIFO or a BIST start was dropped
       like a record, and records of its line could leave ahead of it, so
       the host lost a wrap and misplaced every later record by 65,536 lines.
     - serious
     - The marker carries bits 31:16 of the line number in its column fields.
       It is never dropped, waits through a full FIFO or BIST while later
       records are dropped and counted, and is queued ahead of the records of
       its completion line (interface specification, section 3).
     - ``+test=backpressure`` (marker case, line counter loaded 12 lines
       before a wrap, and fifo case, in which the line count wraps while
       ``rec_tready`` is held low at a full FIFO and rises while the stream
       goes on, so that the marker leaves after the first 514 records and
       ahead of the later ones), ``+test=bist`` (BIST started while the
       fifo case's marker waits at the full FIFO, then another case queued
       behind it)
   * - 15
     - A ring reset during a transfer cleared the shadow registers while the
       pixel domain was loading them, or let them change under the open
       handshake, so the pixel domain applied a cleared or half-changed
       configuration.
     - serious
     - The shadow registers have no reset and change only while both
       handshake levels are low. The snapshot changes only then or in a
       pixel-domain reset, which clears the ring's copy as well. A pixel
       domain that leaves reset with a request open acknowledges it without
       applying it (specification, section 6, and interface specification,
       section 6).
     - ``+test=reset_transfer`` (each reset in each phase of a transfer),
       clock-domain crossing check of sign-off
   * - 16
     - With every port going straight into a flip-flop, the record output saw
       ``rec_tready`` a cycle late and either sent a record twice or moved on
       without knowing it was taken. A registered ``pix_tready`` cannot fall
       in the cycle after a line end, so the beat accepted then was lost.
     - serious
     - ``rec_tready`` also drives the load enables of the two-entry output
       buffer (interface specification, sections 1 and 4.2). The intake holds
       the beat accepted in the cycle after a line end and uses it after the
       16-cycle window (interface specification, section 2.2).
     - ``+test=backpressure``, ``+test=framing``, sign-off timing of the
       ``rec_t*`` port budget
   * - 17
     - A host that started BIST a second time and polled the status saw the
       done and fail bits of the earlier run before the new one had started,
       and took the new run as passed.
     - serious
     - The status returns the run's tag with ``bist_done`` and the fail bits,
       so the host waits for done with its own tag (interface specification,
       section 5.3).
     - ``+test=bist`` (two runs with different tags)
   * - 18
     - The three-group plan ran the four line buffers, and then the four label
       banks, at once and faster than in function. The total stayed under the
       functional figure, but the current drawn near those macros was at
       least twice the functional current.
     - serious
     - BIST runs in seven groups, with at most two line buffers and one label
       bank at a time, and accesses each macro once a cycle. Each group keeps
       the access rate of its place on the die at or below the functional
       rate, the zone memory apart (specification, section 7). The IR drop is
       also run with BIST activity (implementation plan, section 8.2).
     - ``tests/bist/run_bist_fault.sh`` (group order), and the static drop
       with BIST activity, ``signoff run signoff/hurghada_wid_bist.toml
       --only ir`` (part of ``make signoff``)
   * - 19
     - Removing the BIST pacing to shorten the run makes a line buffer draw
       twice its functional current and a label bank four times, although
       each group's corner stays at its functional total. A drop limit held
       only with the functional workload could miss a local drop under BIST.
     - minor
     - Kept, with the IR drop to be run with BIST activity as well as with the
       workload. Holding the BIST write-data bus during read cycles would
       lower group 2's data-bus power and is not yet done.
     - ``signoff run signoff/hurghada_wid_bist.toml --only ir``, the
       static drop over the testbench's BIST run (``+test=bist``, FIGUREs
       ``bist_from_ns`` and ``bist_to_ns``) against the same 1.6%
   * - 20
     - A line-buffer pair has about 440 signals along its 784 um pin edges,
       and each must run down its channel to the logic band, since the
       macros block Metal2 and Metal4. A 100.8 um channel gives about 290
       vertical tracks, and global routing overflowed by 19,000 to 57,000
       (run r03). The full via arrays joining the macros' Metal4 supply pins
       to TopMetal1 also blocked most of Metal5 over the macros.
     - serious
     - The word, pair and write-word registers of each line buffer stand in
       its channel, so only 16-bit pixel pairs leave it, and every macro's
       read register, collar and tie cells are fenced into its channel
       (implementation plan, section 7.2.1). The macro via stacks are one
       row of cuts (section 8.1). The port-level behaviour is unchanged.
     - bench, all runs; global route of run r04
   * - 21
     - A bank of about 250 idle registers gets a gate at its centre with a
       subtree of its own. Its registers are clocked a gate and two or three
       buffer levels after the ungated registers beside them, so setup into
       those registers and the gate's own enable check lose that skew
       against 0.069 ns of margin, and a spread bank passes the 3.0 ns
       insertion limit (3.41 ns was seen for spread gated groups).
     - serious
     - Leaf-level gates were tried first: each gate's registers in groups
       of four, each group behind a copy of the gate on a leaf buffer's
       input net. Old gates' registers fill most of the grower's area, so
       the nearest such net was 142 um away from a copy on average, and
       the copies cost more clock wire and power than they saved. Every
       gate therefore keeps a subtree of its own, and the tree builder
       takes its clock pin as a sink of its tap's tree, above the level
       of the leaf buffers, so that the gate and its subtree take the
       place of the levels it skips (implementation plan, section 10.3).
     - ``make insertion`` (insertion and macro lead), the tree stage's
       clock figures, and setup at the slow corner with the clock-gate
       checks in the sign-off timing check
   * - 22
     - The FIFO and region-table read registers almost never change in the
       workload and look like held banks. Gated on the functional read,
       they would never load in BIST, where the functional read is held
       off, and the collars would compare a stale word so that a good
       macro fails.
     - serious
     - No register that reads a macro output is gated (the line-buffer,
       label, region, FIFO and zone read registers stay on the ungated
       tree).
     - ``tests/bist/run_bist_fault.sh`` on the final netlist (every macro
       passes with no fault, the planted fault is found alone)
   * - 23
     - A leaf driver sized to ``sg13g2_buf_2`` meets 150 ps at the typical
       corner but passes 0.18 ns at the slow corner on its far pins. The
       ECO then gives each such register its own ``sg13g2_buf_8``, and the
       tree's fanout splits add more, after the power estimate was taken.
     - serious
     - Leaf drivers are sized for 0.15 ns at the slow corner on the
       placement estimate, upper levels for 0.12 ns, and the fanout-split
       and far-sink buffers take the smallest size that meets the same
       limits. A far sink's leaf driver is raised a size in the ECO before
       any pin gets a buffer of its own. The power estimate is taken on
       the database after the ECO.
     - the clock network by level and cell from the final database
       (``make power-levers``), beside the estimate in the run record
   * - 24
     - Ring loading, the restart after BIST or another web turn on banks
       that are idle in the sign-off window. Drop, EM and the supply
       current in the integration notes then all come from a window whose
       draw other operation exceeds.
     - serious
     - The sign-off figure stays the specified peak workload's. The run
       record and the integration notes also give the draw with every gate
       enabled, bounded bank by bank, and state how drop and EM at that
       draw are covered.
     - the bound in the run record beside the sign-off power, drop and EM
   * - 25
     - A bank gated a cycle late shows only after a mid-line ring update,
       the end of BIST or a framing error. It passes the fifteen bench runs
       and the sign-off equivalence, which compares the final netlist with
       the new RTL only, and the mutant bar has one to spare.
     - serious
     - The new RTL is proved equal to release 1.3's module by module with
       EQY, every gate modelled as a register enable and ``test_mode`` held
       at 0. The mutant and coverage checks run on the new RTL before the
       clock tree is built, and a surviving mutant gets a better test,
       never a change to the design.
     - ``make eqy-gating``, seen to fail on a bank enabled a cycle late
       (``make eqy-gating-fault``), and ``make mutants`` on the new RTL
