R18: release 1.1 from one make record
=====================================

R18 is ``make record FLOW_THREADS=14 THREADS=8`` in a clean clone of commit e2ea1ea beside the
working tree, with ``build`` a link to an empty folder under ``/var/cache``, started at 19:43 UTC on
26 December with no other run on the machine. The flow ran at 14 threads as in R17, and
each side of the sign-off at 4 threads, as in R14, whose two sign-offs had run side by side without
running out of memory. Against R17 the clone carries the ECO script of 7bca119 and the empty
``signoff/pending`` of a35e851 from the start; the later commits change documents only. The RTL is
frozen at b6e9c5a.

The hand-off views of both revisions were built in the same clone beside the sign-off, with the
process's ``oom_score_adj`` at 1000, so that the out-of-memory killer would stop them first.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory (MB)
   * - synthesis
     - 1 min 36 s
     - 481
   * - floorplan, macros, taps, power grid
     - 56 s
     - 743
   * - global placement (I/O-free, pins, timing- and routability-driven)
     - 25 min 10 s
     - 1,778
   * - resizing, detailed placement
     - 6 min 6 s
     - 923
   * - clock tree
     - 5 min 58 s
     - 1,326
   * - global routing
     - 5 min 49 s
     - 2,526
   * - detailed routing
     - 40 min 24 s
     - 8,097
   * - routed repair, fillers
     - 47 min 58 s
     - 13,867
   * - report, GDS
     - 7 min 15 s
     - 2,984

The flow's final netlist and DEF are R17's byte for byte (``md5sum`` of ``6_final.v``
and ``6_final.def`` in both builds), and its SPEF differs from R17's in the ``*DATE`` line alone, so
every figure of R17's flow holds for R18: -1.333 ns at global placement, -0.757 ns (TNS -1.77 ns) at
detailed placement, no overflow at global routing (-0.701 ns), 0 violations after detailed routing,
and the routed repair's three rounds::

    routed timing, extracted, round1:   worst slack max -0.470
    routed timing, extracted, round2:   worst slack max -0.046
    routed timing, extracted, round3:   worst slack max 0.056
    [INFO FLW-0946] routed repair: round 3 found nothing to repair

The figures measured on R17's final database (``runs/r17_release_1_1.rst``: cell kinds, clock nets,
clock report) are therefore R18's. The flow ended at 21:57 and its GDS at 22:05, 2 h 22 min after
the start.

ECO revision
------------

``make eco-signoff`` (``FLOW_THREADS=4``) ran ``eco/eco.tcl`` on R18's base from 22:05 to 22:35 and
the flow's report and GDS steps to 22:42. Its repair gave R17's lines::

    [INFO FLW-0969] design-rule repair on 70 vertex pin nets, 80300 other nets held
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0962] 1 new or resized cells legalised with 1 neighbours free, 84321 cells locked
    [INFO FLW-0963] 72 nets routed again

with +0.042 ns setup and +0.043 ns hold on its estimate after the repair (vertex inputs +0.92 ns
against 3.6 ns before the pins moved), and detailed routing ended with 0 violations and no antenna
violation. The ECO's log equals R17's line for line apart from times and memory, and its
``6_final.def`` equals R17's byte for byte.

Base sign-off and own checks
----------------------------

``signoff run signoff/lobster_bin.toml -j 4 --out build/signoff/full --record``, 22:05 to 23:40,
beside the ECO revision's flow and sign-off::

    PASS  slack        42 of 42 items passed, 530 s
    PASS  lvs          11 of 11 items passed, 1357 s
    PASS  gatesim      24 of 24 items passed, 4030 s
    PASS  ir           2 of 2 items passed, 4046 s
    PASS  drc          3 of 3 items passed, 5731 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lobster_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC ran the kit's extra rules. The 16 figures it wrote equal R17's, so ``runs/signoff.csv`` did
not change (``git status`` of the clone clean after the run). Setup +0.0559 ns at slow (``mem_ready``
to ``u_mem_port.mem_data[127]``), hold +0.0287 ns at fast; every slack, IR and electrical line of
``runs/r18_signoff_excerpt.txt`` equals R17's excerpt.

The own checks that followed it (23:40 to 23:58, ``build/own``)::

    PASS outline: die 3316.8 x 2073.0 um, 1.600:1
    FAIL utilization: 48.8% outside 50 to 56% (53% on the routed database)
    PASS macros: 16 macros in two columns, orientation by lane role
    PASS channels: 8 channels, each with a soft blockage at its spine end
    PASS pins: 397 signal pins on their interface edges, 15 buses in bit order
    PASS layers: signals on Metal2 to Metal5, supply pins on TopMetal1
    PASS scan: 8 chains (0:2219:clk 1:2218:clk 2:2218:clk 3:2218:clk 4:2218:clk 5:2218:clk 6:2218:clk 7:430:hclk)
    PASS vtx: farthest port register 195.5 um from its pin (vtx_valid, 8 registers), limit 300 um
    PASS vtx_north: farthest port register 160.6 um from the north core edge (vtx_data[11], 2 registers), limit 300 um
    scan_flush: PASS, 4454 shift cycles at 40 ns, every flop checked in every cycle after its chain filled
    reset_xcheck: PASS, 9 control outputs known in each of 2000 core cycles after both resets (the RTL of lobster_bin)

The clock report gives R17's figures: ``clk`` registers 1.985 to 2.329 ns at slow (spread 0.343
ns), 0.976 to 1.205 ns at fast, SRAM clock pins 1.775 to 2.022 ns at slow, ``hclk`` registers 0.980
to 1.003 ns.

ECO sign-off and own checks
---------------------------

``signoff run signoff/lobster_bin_eco.toml -j 4 --out build/signoff/eco --record``, 22:42 to 00:10::

    PASS  slack        42 of 42 items passed, 420 s
    PASS  frozen       5 of 5 items passed, 483 s
    PASS  drc          3 of 3 items passed, 5300 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lobster_bin_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its DRC ran the kit's extra rules, and its figures equal R17's ECO row (setup +0.0420 ns at slow,
``rnd_ready`` to ``u_list_ctrl.rnd_head[9]``; hold +0.0428 ns at fast), so ``runs/signoff.csv`` did
not change. Excerpt: ``runs/r18_eco_signoff_excerpt.txt``. Then ``make check-eco`` PASS (24 of
64,426 other cells added, no clock-tree cell, clock net or flip-flop changed, one clock net rerouted
in part by up to +3.95 um, only the 70 ``vtx_*`` pins moved), ``make check-eco-bad`` failed the
moved flip-flop as it must, the floorplan check with the vertex pins north passed 6 of 7 and failed
utilization (48.8%), and the port registers passed (``vtx`` 218.4 um from its north pin).

``make record`` ended at 00:12, 4 h 29 min after its start, with ``make: *** [Makefile:110:
record] Error 1``: both sign-offs passed and the one failure was the floorplan check's utilization
in each revision. No run was stopped, started again or run by hand in it, and the machine did not
run out of memory (at most 32 GB of 47 GB in use when sampled).

Release runs
------------

``signoff run signoff/lobster_bin.toml --release -j 4 --out build/signoff/release_base`` on R18's
build, 23:44 to 00:20, beside the ECO's sign-off::

    PASS  drc          3 of 3 items passed, 1925 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lobster_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/lobster_bin_eco.toml --release -j 8 --out build/signoff/release_eco`` on
R18's build, 00:20 to 00:45, after ``make record`` had ended::

    PASS  drc          3 of 3 items passed, 1462 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lobster_bin_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs' DRC leaves out the kit's extra rules (their note), which both ``--record`` runs
of ``make record`` ran and passed.

Views
-----

``make views-base views-ports-base FLOW_THREADS=2`` (22:05 to 22:17) and ``make views-eco
views-ports-eco FLOW_THREADS=2`` (22:43 to 22:55) in the clone; both exited 0. The port comparison
of each view's ``func`` SDC with the project's constraints (tolerance 2 ps) gives R17's lines::

    lobster_bin slow: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0009 ns (mem_ready 0.0559 against 0.0568)
    lobster_bin slow: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0009 ns (mem_ready 0.8461 against 0.8452)
    lobster_bin fast: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0005 ns (mem_ready 1.4359 against 1.4364)
    lobster_bin fast: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0004 ns (scan_in[0] 0.1306 against 0.1302)
    lobster_bin_eco slow: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0004 ns (vtx_data[62] 1.3816 against 1.3812)
    lobster_bin_eco slow: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0003 ns (mem_ready 0.8461 against 0.8464)
    lobster_bin_eco fast: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0006 ns (mem_ready 1.4359 against 1.4365)
    lobster_bin_eco fast: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0006 ns (mem_ready 0.2708 against 0.2702)

Each timing model is written in a session of its own with one corner loaded
(``flow/view_model.tcl``). The base's latest ``clk`` insertion (``max_clock_tree_path``) reads
2.380 ns in the slow model, 1.586 ns in the typical and 1.124 ns in the fast, and the three Liberty
files equal R17's byte for byte.

Summary
-------

One ``make record`` from a clean checkout of e2ea1ea, with nothing run by hand, gave SIGNOFF PASS
for both revisions, and each revision's release run on its build passed. The target exited with an
error on the own floorplan check's utilization alone (48.8% against the band of 50 to 56% for a
routed database, 53% in the specification), which the locked die area and the ECO's kept outline
leave no room to raise without adding cells. R18's netlists, DEFs and views equal R17's, so R17's
figures stand for release 1.1.
