LOBSTER-BIN runs
================

Every layout run that decided something is listed here, failed ones too, with
its record. Slacks are at the slow corner (1.08 V, 125 C) with 5% derates and
the setup uncertainty of the specification, from the flow's own reports unless
the record says otherwise. Utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells (placed)
     - Utilization
     - Record
   * - P1
     - e8bbf82
     - detailed placement
     - -11.77
     - -29,266
     - not timed
     - not routed
     - not routed
     - 70,595
     - 64%
     - P1: first placement of the full design
   * - P1r
     - e8bbf82
     - P1 with 30 passes of ``repair_timing`` in a scratch session
     - -5.58
     - -5,110
     - not timed
     - not routed
     - not routed
     - 70,595 (646 resized)
     - 64%
     - P1: first placement of the full design
   * - P2
     - c72ced8
     - detailed placement
     - -15.42
     - -19,297
     - not timed
     - not routed
     - not routed
     - 83,339
     - 70%
     - P2: placement after the throughput closure
   * - P2r
     - c72ced8
     - P2 with 30 passes of ``repair_timing`` in a scratch session
     - -9.74
     - -8,191
     - not timed
     - not routed
     - not routed
     - 83,339 (1,065 resized)
     - 70%
     - P2: placement after the throughput closure
   * - P3
     - cb2b9c9
     - global routing, stopped (no convergence), outline 3,120 x 1,950 um
     - -2.87 after the tree's repair (-12.74 at placement)
     - -4,040
     - +0.05 margin met (2,190 buffers)
     - not converged after 3 x 30 rounds
     - not routed
     - 92,590
     - 51.4% at placement
     - P3: first full pass, stopped in global routing
   * - P4
     - 76fb8b1
     - clock tree
     - -1.86 after the tree's repair (-15.22 at placement)
     - -2,230
     - +0.05 margin met (1,862 resized)
     - not routed
     - not routed
     - see P4 record
     - about 52%
     - P4: clock tree after the lane and memory port rework
   * - P5
     - 451588f
     - GDS and sign-off (in four groups)
     - -5.31 at sign-off (-2.53 after the tree's repair)
     - -4,370
     - -0.16 at slow, -0.11 at fast (SRAM inputs)
     - 0 (9 extra rounds)
     - 0 (router and the kit's deck)
     - 88,822
     - 55.1%
     - P5: first full pass to GDS and sign-off
   * - P6
     - fef6231
     - clock tree
     - -2.58 after the tree's repair
     - -2,592
     - +0.05 margin met
     - not routed
     - not routed
     - see record
     - about 52%
     - P6 to P9: clock tree after each RTL timing pass
   * - P7
     - 16e1b27
     - clock tree
     - -1.48 after the tree's repair
     - -1,606
     - +0.05 margin met
     - not routed
     - not routed
     - see record
     - about 52%
     - P6 to P9: clock tree after each RTL timing pass
   * - P8
     - b143ddb
     - clock tree
     - -1.96 after the tree's repair
     - -1,072
     - +0.05 margin met
     - not routed
     - not routed
     - see record
     - about 53%
     - P6 to P9: clock tree after each RTL timing pass
   * - P9
     - 20f685c
     - clock tree
     - -1.36 after the tree's repair
     - -473
     - +0.05 margin met (2,526 resized)
     - not routed
     - not routed
     - see record
     - about 53%
     - P6 to P9: clock tree after each RTL timing pass
   * - P9 routed
     - 20f685c
     - GDS; sign-off of the timing group only
     - -3.64 at sign-off
     - -1,237
     - -0.26 at slow, -0.16 at fast (SRAM inputs)
     - 0
     - 0 (router)
     - 99,611
     - 58.6%
     - P9 routed: second full pass on the latest RTL
   * - P10
     - 20f685c
     - clock tree (flow of a815889 without fixed registers)
     - -1.44 after the tree's repair
     - -508
     - +0.05 margin met (2,145 hold buffers)
     - not routed
     - not routed
     - see record
     - 58% after the tree
     - P10 to P13: fixed port registers, timing-driven placement and repair without buffer chains
   * - P11
     - 20f685c
     - failed at detailed placement: 33 overlaps of fixed registers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see record
     - not measured
     - P10 to P13
   * - P12
     - 20f685c
     - failed at detailed placement, as P11, with timing-driven placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see record
     - not measured
     - P10 to P13
   * - P13
     - 20f685c
     - clock tree; global routing stopped in overflow rounds
     - -0.63 placed before repair; -0.13 after the tree's repair
     - -58.5 placed; -0.2 after the tree
     - +0.05 margin met (2,289 hold buffers)
     - 25 edges after 30 rounds
     - not routed
     - see record
     - 54% placed, 58% after the tree
     - P10 to P13
   * - R1
     - 20f685c
     - release run: routed with no violations; repair on the routed database still in global routing
       at the session's end
     - -0.007 after the tree; -0.808 at global route; -1.025 routed (extracted)
     - 0.0 after the tree; -11.9 at global route; -5.3 routed
     - margin met after the tree; -0.572 at global route; -0.911 routed
     - 0
     - 0 (router)
     - see record
     - 58.5% at global route
     - R1: release run
   * - R1n
     - 20f685c
     - R1's routed database finished without the routed repair, then ``signoff`` in full
     - -1.025 routed (extracted, before sign-off)
     - -5.3
     - -0.911
     - 0
     - 0 (router)
     - see record
     - 58.5% at global route
     - R1: release run
   * - B0
     - 20f685c
     - global route (1,950 um outline); tree rebuilt with 250 um leaf wires, global route stopped
       at 6 overflowing edges
     - -0.935 at global placement; -0.579 at global route
     - -59.1; -12.7
     - -0.960 at global route
     - 0, then 6
     - not routed
     - 2,560 hold buffers, then 4,090
     - not measured
     - B0: clock-tree slew, global-route repair and the vertex head
   * - R2
     - 90c78bd
     - routed with no router violations; the routed repair's new global route stopped at 670
       overflowing edges
     - -0.076 after the tree; -0.631 at global route; -1.224 routed (extracted)
     - -1.5; -41.4; -24.6
     - -2.159 at global route; -1.720 routed
     - 0 at global route
     - 0 (router)
     - 3,000 hold buffers after the tree
     - 53% at global route
     - R2: release run on the 2,050 um outline
   * - R2n
     - 90c78bd
     - R2's routed database finished without the routed repair, then ``signoff`` in full
     - -1.224 at sign-off
     - -25.75
     - -1.720 slow, -0.818 fast
     - 0
     - 2 (NW.b1, sign-off)
     - 101,692 without fillers
     - 53.2% routed
     - R2: release run on the 2,050 um outline
   * - E1
     - 90c78bd
     - trials of the routed repair on R2's routed database: locked placement, incremental and full
       new global routes
     - not routed to the end
     - not timed
     - 0.000 after repair (estimate)
     - 88 and 119 (full routes); incremental routes stopped
     - not routed
     - 1,309 new or resized cells
     - not measured
     - R3: release run with split slot clock gates, copies of the head select and the routed repair
   * - R3
     - 781c0b0
     - clean clone to the routed database, routed repair and finish at 44e29e6, then ``signoff`` in
       full
     - -0.310 after the tree; -0.676 at global route; -1.222 routed before the repair; -0.185 at
       sign-off
     - -23.6; -83.6; -22.5; -3.10
     - -0.741 at global route; -0.954 before the repair; -0.074 slow, -0.111 fast at sign-off
     - 0 at global route and in the repair's new route
     - 0 (router); see the record for sign-off
     - 92,137 placed; 103,347 routed without fillers
     - see the record
     - R3: release run with split slot clock gates, copies of the head select and the routed repair
   * - R3c
     - 781c0b0
     - R3's placement, tree again with the clock buffers raised (44e29e6); stopped in detailed
       routing
     - -0.453 after the tree; -1.011 at global route (parameter address increment)
     - -1.5; -49.4
     - -0.330 at global route
     - 0
     - not routed
     - 2,209 hold buffers after the tree
     - not measured
     - R3: release run with split slot clock gates, copies of the head select and the routed repair
   * - R4
     - 58ddc1f
     - clean clone to the final database (routed repair at 29685e6), then ``signoff`` in full
       (``--record``)
     - met after the tree; -1.037 at global route; -1.118 routed before the repair; -0.476 at
       sign-off
     - -67.6; -27.8; -3.28
     - -0.277 at global route; -0.236 before the repair; -0.054 fast at sign-off, met at slow
     - 0 at global route and in the repair's new route
     - 0 (router); sign-off routing, antenna and DRC clean
     - 102,770 routed without fillers
     - 53.7% routed
     - R4: the lookahead increments and the raised clock buffers
   * - R5
     - 58ddc1f
     - R4's routed database, routed repair with margins (85173dd); stopped at GRT-0232 in the
       antenna repair on its new global route; again with f3ea22d (R5b) stopped at DRT-0352 in an
       antenna round
     - -1.118 routed before the repair; -0.035 by the repair's estimate
     - -27.8
     - +0.120 by the repair's estimate
     - 63 (R5b 65) in the repair's new route, at lane 1's first channel
     - 0 (router, R5b before its antenna round)
     - 3,692 new or resized cells
     - not measured
     - R5 and R6: repair to margins
   * - R6
     - 58ddc1f
     - clean clone of 85173dd to the final database (routed repair at f3ea22d), then ``signoff``
       in full (``--record``)
     - -0.98 at global placement; -0.24 at detailed placement; -0.837 at global route; -1.148
       routed before the repair; -0.981 at sign-off
     - -83.5 at global route; -38.5 before the repair; -15.81 at sign-off
     - -0.594 at global route; -0.234 before the repair; met at sign-off (+0.022 fast)
     - 0 at global route and in the repair's new route
     - 0 (router); sign-off DRC, routing and antenna clean
     - 106,025 routed without fillers
     - 54.5% routed
     - R5 and R6: repair to margins
   * - R7
     - 58ddc1f
     - clean clone of 27bfbc4 (750bdac pulled in before the routed repair) on the locked outline,
       to the final database, then ``signoff`` in full (``--record``)
     - -2.87 at global placement; -0.88 at detailed placement; -0.677 at global route; -0.564
       routed before the repair; -0.209 after round 1; -0.154 at sign-off
     - -56.2 at global route; -18.26 before the repair; -0.235 at sign-off
     - -0.672 at global route; -0.605 before the repair; -0.050 after round 1; met at sign-off
     - 0 at global route and in both rounds' incremental routes
     - 0 (router); sign-off DRC (density not checked), LVS and routing clean, antenna 1 net
     - 89,035 routed without fillers
     - 51.0% routed
     - R7: closure run on the locked outline
   * - R8
     - 58ddc1f
     - R7's stages to detailed routing, then the routed repair of 2a48853 (SRAM input buffers,
       hold margin 0.08 ns), final database and ``signoff`` in full (``--record``)
     - -0.564 before the repair; -0.177 after round 1; -0.223 by the last extraction; -0.2235 at
       sign-off (-0.197 after a third round in a scratch folder)
     - -0.42 at sign-off
     - met at sign-off (+0.003 fast)
     - 0 in both rounds' incremental routes
     - 0 (router); sign-off DRC (density not checked), LVS, routing and antenna clean
     - see record
     - 51.2% routed
     - R8: buffers beside the SRAM inputs
   * - R9
     - 58ddc1f
     - R7's stages to detailed routing, then the routed repair of 58b127e (re-annotation after
       each pass, drive on failing paths, buffers at the loads of nets over their capacitance
       limit), final database and ``signoff`` in full (``--record``)
     - -0.564 before the repair; +0.009 after round 1; +0.036 after round 2; +0.033 by the last
       extraction; +0.0677 at sign-off
     - 0 at sign-off
     - -0.059 after round 1; +0.015 after round 2; met at sign-off (+0.052 fast)
     - 0 in the three rounds' incremental routes
     - 0 (router); sign-off DRC (density not checked), LVS, routing and antenna clean
     - 89,753 routed without fillers
     - 51.2% routed
     - R9: routed repair on re-annotated parasitics
   * - R9 ECO
     - 58ddc1f
     - ``make eco`` (a096f8d) on R9's final database: vertex pins to the north edge, repair with
       registers and clock tree held, then ``signoff run signoff/lobster_bin_eco.toml``
       (``--record``)
     - -0.11 at the start under the ECO's budgets (``rnd_ready``); +0.033 by its estimate;
       +0.0328 by an own extraction; +0.0677 at sign-off
     - 0
     - +0.052 by an own extraction
     - 0 in the incremental routes
     - three antenna rounds to 0 nets; sign-off DRC (density not checked), LVS, routing and antenna clean; SIGNOFF PASS
     - 36 of 67,129 other cells changed
     - 51.2% routed
     - R9: routed repair on re-annotated parasitics
   * - R10
     - 58ddc1f
     - clean checkout of 71d5dd3: ``make flow-finish`` (8 threads, 10,812 s), ``make record
       THREADS=16`` (base sign-off and own checks; the ECO's sign-off killed by the out-of-memory
       killer and run again alone with ``--record``), then ``--release`` for both revisions
     - +0.0677 at sign-off (databases equal to R9's)
     - 0 at sign-off
     - met at sign-off (+0.052 fast)
     - 0
     - sign-off DRC, LVS, routing and antenna clean; SIGNOFF PASS for both revisions, with and
       without ``--release``
     - 89,753 routed without fillers
     - 51.2% routed
     - R10: both revisions from a clean checkout, and the release runs
   * - R11
     - 58ddc1f
     - clean checkout of 027e272: ``make record`` at its default ``THREADS=8`` (flow 13,105 s,
       then both revisions' sign-off and own checks side by side), ``--release`` for both revisions
       and both revisions' views beside it
     - +0.0677 at sign-off (databases equal to R10's)
     - 0 at sign-off
     - met at sign-off (+0.052 fast)
     - 0
     - sign-off DRC, LVS, routing and antenna clean; SIGNOFF PASS for both revisions in one
       ``make record``, and with ``--release``
     - 89,753 routed without fillers
     - 51.2% routed
     - R11: make record in one piece
   * - C1
     - 58ddc1f
     - ``make early FLOW_THREADS=4`` at f70b8b2 (2,601 s, global placement 2,002 s), then global
       placement again with the scan enables off ``scan_en`` during placement and joined after it
       through a tree (648 s)
     - -2.726 at global placement (-2.874 before)
     - -428.3 at global placement (-970.7 before)
     - not timed
     - global route estimate at placement 1,360 edges (592 before)
     - not routed
     - 89,812 and 2,298 tree buffers (92,305 before)
     - 46.4% placed (46.3% before)
     - C1: global placement time in CI
   * - T1 to T9
     - 58ddc1f
     - the designed clock tree in scratch sessions of the flow on R11's placement (T9 on R12's),
       clock-tree stage only, 4 threads
     - T9 after the stage's repair -0.490 (R12 -0.515)
     - T9 -6.9 endpoint TNS
     - not timed
     - not routed
     - not routed
     - T5: 4,882 clock-tree cells (1.0's tree 6,570)
     - not read
     - T1 to T9: trials of the designed clock tree
   * - R12
     - 58ddc1f
     - the flow of 2a72b39 from global placement at 8 threads: placement, designed clock tree,
       global and detailed route, antenna rounds; the routed repair was still running when read
     - -1.826 at detailed placement, -0.515 after the clock-tree stage, -0.63 at global route,
       -0.429 extracted before the routed repair, +0.065 by the repair's estimate after its first
       pass
     - -352.4 at detailed placement, -65.9 at global route
     - -0.025 extracted before the routed repair, +0.080 by the repair's estimate
     - 0
     - 0 after detailed routing and each antenna round
     - 84,582 without fillers at detailed routing (5,024 clock-tree cells, 112 hold buffers)
     - not read
     - R12: the first full run with the designed clock tree
   * - R13
     - 58ddc1f
     - clean checkout of ae31955: ``make record FLOW_THREADS=12 THREADS=8`` (flow 11:10 to 15:48),
       both revisions' sign-off beside each other; base sign-off read to its LVS group
     - -1.191 at detailed placement, -0.137 after the clock-tree stage, -0.633 at global route,
       -0.428 extracted before the routed repair, +0.073 after it; setup passes at sign-off
     - -45.4 at detailed placement, -38.7 at global route, 0 after the routed repair
     - +0.080 after the routed repair; hold passes at sign-off
     - 0
     - 0 after detailed routing and each antenna round; sign-off fails parasitics (27 clock nets
       unannotated), electrical (59 clock nets over a fanout of 8, one net at 426.9 fF) and one LVS
       item
     - 85,011 routed without fillers (4,935 clock-tree cells, 367 hold, 12,369 repair buffers)
     - not read
     - R13: release 1.1 from a clean checkout
   * - T10
     - 58ddc1f
     - the clock-tree stage of the flow after R13 on R13's placement, 4 threads
     - -0.165 after the clock-tree stage
     - -0.4 after the clock-tree stage
     - not read
     - not routed
     - not routed
     - 5,130 clock-tree cells, 101 hold buffers, no clock net over a fanout of 8
     - not read
     - R13: release 1.1 from a clean checkout (T10)
   * - T11
     - 58ddc1f
     - R13's 51 ``clock_trunk`` nets routed again at the default width on its database after the
       routed repair, extracted at nominal, scratch session at 6 threads
     - not read
     - not read
     - not read
     - not read
     - 0 after detailed routing; no net in pieces in the extraction (27 in R13)
     - R13's cells; ``clk`` registers 1.902 to 2.169 ns at slow, 0.266 ns of spread
     - not read
     - R13: release 1.1 from a clean checkout (T11)
   * - R14
     - b6e9c5a
     - clean checkout of b6e9c5a: ``make record FLOW_THREADS=12 THREADS=8`` (flow 01:17 to 03:35),
       base sign-off to its end, ECO revision's flow and sign-off beside it
     - -0.757 at detailed placement, +0.014 after the clock-tree stage, -0.702 at global route,
       -0.255 extracted before the routed repair, +0.060 after it; sign-off +0.025 in ``func``,
       -19.311 in ``shift`` (``scan_en``)
     - -1.77 at detailed placement, -16.8 at global route, 0 after the routed repair
     - +0.042 after the routed repair; +0.042 fast at sign-off
     - 0
     - 0 after detailed routing and each antenna round; sign-off clean (DRC, LVS, routing);
       fails slack (shift), electrical (one pin at 300.8 fF) and sdc (a 40 ns ``set_max_delay``)
     - 85,890 routed without fillers (5,073 clock-tree cells, 495 hold, 12,619 repair buffers)
     - 48.3%
     - R14: release 1.1 with the repaired RTL, from a clean checkout
   * - T12
     - b6e9c5a
     - ``flow/scan_enable_tree.tcl`` on R14's ``3_place.odb``, scratch session at 4 threads, shift
       mode with placement parasitics
     - ``scan_en`` worst endpoint -15.21 before, +18.94 after
     - not read
     - not read
     - not routed
     - not routed
     - 2,452 chain buffers removed, 2,340 tree buffers in 4 levels, 4 repeaters
     - not read
     - R14: release 1.1 with the repaired RTL, from a clean checkout (fixes)
   * - R15
     - b6e9c5a
     - clean checkout of 43f5d9c: ``make record FLOW_THREADS=8 THREADS=12``, stopped in the routed
       repair (RSZ-3006); resumed from its ``5_2_route.odb`` on e7faeb6 (stopped the same way) and
       at 06:23 on 1ed350f; ended in that round's routing by the session's stop at about 06:40
     - -0.757 at detailed placement, -0.701 at global route, -0.470 extracted before the routed
       repair
     - -1.77 at detailed placement
     - -0.146 at global route, -0.095 extracted before the routed repair
     - 0
     - 0 after detailed routing and each antenna round
     - R14's placement with the ``scan_en`` tree (2,340 buffers in 4 levels)
     - not read
     - R15: the scan_en tree and the sign-off fixes of R14
   * - R16
     - b6e9c5a
     - clean checkout of 4a2514b: ``make record FLOW_THREADS=14 THREADS=12``; routed repair run
       again from R16's ``5_2_route.odb`` on da06b4b, f7574bf, c94c6d1 and 3facb5d (last, clean in
       three rounds); base sign-off cut with 26 groups passed and slack failed; ECO sign-off cut
       with 22 passed and slack failed (-0.365 ns in lane 2, traced to the ECO's whole-design
       ``repair_design``; the ECO run again on R16's base with 7bca119 misses on ``mem_ready`` alone)
     - -0.757 at detailed placement, +0.007 extracted after the routed repair, -0.0202 at sign-off
       (slow, one endpoint)
     - -1.77 at detailed placement
     - +0.028 extracted after the routed repair, +0.0281 at sign-off (fast)
     - 0
     - 0 after detailed routing and each antenna round; sign-off DRC not ended
     - 85,546 routed without fillers
     - 48.8% (own floorplan check)
     - R16: release 1.1 candidate with R14's sign-off fixes
   * - R17
     - b6e9c5a
     - clean checkout of 376a7ce: ``make record FLOW_THREADS=14 THREADS=12`` (the clone moved to
       7bca119 and a35e851 before the ECO's flow and sign-off); base sign-off run again by hand after
       the stale pending row, SIGNOFF PASS lobster_bin (29 passed) and lobster_bin_eco (30 passed),
       both also in their release runs
     - -0.757 at detailed placement, +0.056 extracted after the routed repair, +0.0559 at sign-off
       (slow)
     - -1.77 at detailed placement
     - +0.029 extracted after the routed repair, +0.0287 at sign-off (fast)
     - 0
     - 0 after detailed routing and each antenna round; sign-off DRC clean
     - 85,554 routed without fillers
     - 48.8% (own floorplan check)
     - R17: release 1.1 candidate, routed repair choosing the reference pins on each extraction
   * - R18
     - b6e9c5a
     - clean checkout of e2ea1ea: ``make record FLOW_THREADS=14 THREADS=8``, nothing run by hand;
       SIGNOFF PASS lobster_bin (29 passed) and lobster_bin_eco (30 passed), both also in their
       release runs; exit 2 on the own floorplan check's utilization alone; release 1.1
     - -0.757 at detailed placement, +0.056 extracted after the routed repair, +0.0559 at sign-off
       (slow)
     - -1.77 at detailed placement
     - +0.029 extracted after the routed repair, +0.0287 at sign-off (fast)
     - 0
     - 0 after detailed routing and each antenna round; sign-off DRC clean
     - 85,554 routed without fillers (R17's netlist)
     - 48.8% (own floorplan check)
     - R18: release 1.1 from one make record
   * - R19
     - b6e9c5a
     - clean checkout of 0649f47 (the bench's held last record and the fault bench; no input of the
       flow changed): ``make signoff FLOW_THREADS=14 THREADS=8``, nothing run by hand; SIGNOFF PASS
       lobster_bin (30 passed) and lobster_bin_eco (31 passed), gate-level runs of the new bench on
       both netlists among them; exit 2 on the own floorplan check's utilization alone
     - +0.0559 at sign-off (slow), as R18
     - as R18
     - +0.0287 at sign-off (fast), as R18
     - 0
     - sign-off DRC clean
     - 85,554 routed without fillers (as R18)
     - 48.8% (own floorplan check)
     - R19: sign-off with the bench of 0649f47; ``runs/r19_signoff_excerpt.txt``,
       ``runs/r19_eco_signoff_excerpt.txt``
