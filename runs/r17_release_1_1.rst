R17: release 1.1 candidate from a clean checkout, routed repair choosing the reference pins on each extraction
=============================================================================================================

R17 is ``make record FLOW_THREADS=14 THREADS=12`` in a clean clone of commit 376a7ce beside the
working tree, with ``build`` a link to an empty folder under ``/var/cache``, started at 13:15 UTC on
26 December. Against R16 it carries e41eb42: the routed repair reads the SDC again after each
extraction, so that the port budgets' reference pins are chosen on the extracted clock tree as
sign-off chooses them. The RTL is R14's (frozen at b6e9c5a).

While the base flow ran, the clone was moved on to 7bca119 (the ECO's design-rule repair held to the
vertex pins' nets and its SDC read again on the base extraction, from the trace of R16's ECO miss in
``runs/r16_release_1_1.rst``), then to a35e851 (the setup row of ``signoff/pending`` removed). Neither
commit changes an input of the base flow; the ECO revision's flow started after both.

Placement, clock tree, routing
------------------------------

Every figure up to detailed routing equals R16's (same netlist, constraints and flow):
-1.333 ns at global placement (1,452 s at 14 threads), -0.757 ns (TNS -1.77 ns) at detailed
placement, the clock tree of R16 (273 ``clk`` taps at 2.179 to 2.302 ns mean register arrival at
slow after 145 delay buffers, the ``scan_en`` tree of 2,340 buffers, 65 clock nets split), no
overflow at global routing (-0.701 ns, hold -0.146 ns), detailed routing 2,169 s at 14 threads with
0 violations.

Routed repair
-------------

2,728 s at 14 threads, three rounds (``5_3_fillcell.log``)::

    routed timing, extracted, round1:   setup -0.470 ns (TNS -11.73 ns), hold -0.095 ns
    [INFO FLW-0964] routed repair, round 1: 3 cell outputs within 2% of their capacitance limit or over it
    [INFO FLW-0949] routed repair, round 1: 22 buffers beside SRAM inputs over 0.536 ns
    [INFO FLW-0956] routed repair, round 1, pass 1: 34 buffers raised to 4x and 37 4x buffers put beside weak drivers on failing paths
    [INFO FLW-0947] routed repair, round 1: 235 hold buffers moved to their loads
    [INFO FLW-0941] routed repair, round 1: 1691 nets routed again
    routed timing, extracted, round2:   setup -0.046 ns (TNS -0.11 ns), hold +0.028 ns
    [INFO FLW-0949] routed repair, round 2: 38 buffers beside SRAM inputs over 0.536 ns
    [INFO FLW-0956] routed repair, round 2, pass 2: 2 buffers raised to 4x and 2 4x buffers put beside weak drivers on failing paths
    [INFO FLW-0941] routed repair, round 2: 215 nets routed again
    routed timing, extracted, round3:   setup +0.056 ns, hold +0.029 ns
    [INFO FLW-0964] routed repair, round 3: 0 cell outputs within 2% of their capacitance limit or over it
    [INFO FLW-0946] routed repair: round 3 found nothing to repair

Round 1 is R16's round 1. Round 2's extraction reads -0.046 ns where R16's read +0.008 ns: with the
SDC read again on the extraction, the ``mem_ready`` budget refers to the clock pin that sign-off
takes, and the round repairs it. The flow ended at 15:31 (2 h 16 min after the start); the flow's
report reads 3,244,449 um2 of cells and macros (49% utilization).

Final database
--------------

Own sessions on ``6_final.odb`` (``scripts/cell_kinds.tcl``, ``scripts/clock_nets.tcl``,
``scripts/clock_report.tcl`` with ``6_final.spef``), run by hand beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - logic, inverters, buffers, flip-flops, clock gates, ties
     - 40,864, 6,100, 2,423, 15,957, 112, 3,430
     - 40,864, 6,100, 2,424, 15,957, 112, 3,430
   * - clock-tree cells
     - 5,054
     - 5,054
   * - hold buffers
     - 404 (236 within 25 um of their load)
     - 402 (6,564.5 um2; 234 within 25 um, median 11.5 um)
   * - repair buffers
     - 10,164
     - 10,170 (port 371, SRAM 1,342, setup split 271, long net 3,905, fanout 3,457, other 824)
   * - antenna diodes
     - 1,022
     - 1,025
   * - clock nets
     - 635,653 um
     - 635,660 um routed (half-perimeter 536,386 um)
   * - ``clk`` registers at slow
     - 1.985 to 2.328 ns (0.343)
     - 1.985 to 2.329 ns (0.343, mean 2.160)
   * - ``clk`` registers at fast
     - 0.976 to 1.207 ns
     - 0.976 to 1.205 ns (0.229)
   * - ``clk`` SRAM pins at slow
     - 1.775 to 2.022 ns
     - 1.775 to 2.022 ns
   * - ``hclk`` registers at slow
     - 0.980 to 1.002 ns
     - 0.980 to 1.003 ns

Layout picture ``doc/images/routed_r17.png`` (``scripts/layout_picture.py`` on ``6_final.odb``).

Base sign-off
-------------

``make record`` started ``signoff run signoff/lobster_bin.toml -j 6 --out build/signoff/full
--record`` at 15:31 with the ECO revision's flow beside it. That first run had the setup row of
``signoff/pending`` of 852b894 in the clone and judged slack at 298 s::

    FAIL  slack        42 of 43 items passed, 298 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row lobster_bin*:slack:setup/func/slow_1p08V_125C: remove the row

Every timing item passed; the one failure was the stale row. The row was removed on ``main``
(a35e851), the clone moved to it, and that run stopped at 15:39 after 18 groups had passed (its
printed lines ended with ``antenna``), so ``make record`` cannot exit 0 for R17. The base's sign-off
was started again by hand on the same build, ``signoff run signoff/lobster_bin.toml -j 6 --out
build/signoff/full --record`` from 15:39, and beside it ``signoff run signoff/lobster_bin.toml
--release -j 3 --out build/signoff/release_base``.

Worst paths from the sign-off's reports (``build/signoff/full/timing``), all groups:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, slow
     - +0.0559 (``mem_ready`` to ``u_mem_port.mem_data[127]``)
     - +0.2332
   * - ``func``, typical
     - +0.9328
     - +0.0947
   * - ``func``, fast
     - +1.4359
     - +0.0287
   * - ``shift``, slow
     - +2.8085
     - +0.2332
   * - ``shift``, typical
     - +4.5836
     - +0.0946
   * - ``shift``, fast
     - +5.6006
     - +0.0286

Views
-----

``make views-base views-ports-base FLOW_THREADS=2`` from 15:31 (after the flow's GDS) and ``make
views-eco views-ports-eco FLOW_THREADS=2`` from 16:15 (after the ECO revision's flow), in the clone
on R17's two final databases; both exited 0. The port comparison of each view's ``func`` SDC with
the project's constraints (``scripts/port_slack_compare.awk``, tolerance 2 ps)::

    lobster_bin slow: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0009 ns (mem_ready 0.0559 against 0.0568)
    lobster_bin slow: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0009 ns (mem_ready 0.8461 against 0.8452)
    lobster_bin fast: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0005 ns (mem_ready 1.4359 against 1.4364)
    lobster_bin fast: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0004 ns (scan_in[0] 0.1306 against 0.1302)
    lobster_bin_eco slow: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0004 ns (vtx_data[62] 1.3816 against 1.3812)
    lobster_bin_eco slow: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0003 ns (mem_ready 0.8461 against 0.8464)
    lobster_bin_eco fast: setup 382 ports timed, 0 more than 0.002 ns apart, largest 0.0006 ns (mem_ready 1.4359 against 1.4365)
    lobster_bin_eco fast: hold 381 ports timed, 0 more than 0.002 ns apart, largest 0.0006 ns (mem_ready 0.2708 against 0.2702)

Insertion delay in the timing models (``min_clock_tree_path`` and ``max_clock_tree_path``, rising
edge, 5% derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, base
     - ``clk``, ECO
     - ``hclk``, both
   * - slow
     - 1.795 to 2.380 ns
     - 1.795 to 2.382 ns
     - 0.953 to 0.977 ns
   * - typical
     - 1.179 to 1.586 ns
     - 1.179 to 1.588 ns
     - 0.616 to 0.635 ns
   * - fast
     - 0.826 to 1.124 ns
     - 0.826 to 1.125 ns
     - 0.423 to 0.439 ns

The base sign-off run again by hand (15:39 to 17:02, ``-j 6 --record``, with the ECO revision's
flow and sign-off beside it) ended::

    PASS  drc          3 of 3 items passed, 4916 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_triangle=3 bench_vertex_to_block_cycles=6 bench_offscreen_vertex_to_block_cycles=1 synth_cells=1.3356e+05 die_area_um2=6.8757e+06 core_area_um2=6.6508e+06 cell_area_um2=1.7412e+06 wire_length_um=8.3074e+06 power_mw=99.185 period_ns=7.25 setup_slack_ns=0.055895 hold_slack_ns=0.028627 timed_endpoints=87133 exceptions=8 excepted_endpoints=19051 max_delays_ns=7.25
    SIGNOFF PASS lobster_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its slack per check, mode and corner and the worst paths are in ``runs/r17_signoff_excerpt.txt``
(``scripts/signoff_excerpt.py`` on its output folder); ``runs/signoff.csv`` takes its 16 figures.
From its ``report.json``: clock-pin slew at typical 125.29 ps (``u_lane0.oq_data[7]``, limit 150
ps), port skew 0.174 ns at slow for ``clk`` (limit 0.5 ns) and 0.014 ns for ``hclk``, power 99.19
mW at typical on the workload, of which the clock network 35.96 mW (36.3%), static IR drop 0.268% on
``VDD`` and 0.271% on ``VSS``.

A first ``--release`` run of the base (``-j 2``, then ``-j 3``, from 15:39) was stopped at 16:09
with 8 groups passed, when the four sign-off runs beside the ECO's flow left 2 GB of the machine's
47 GB free; an ECO ``--release`` run started at 16:08 was stopped with it. Both ``--release`` runs
started again at 17:02, when the base's ``--record`` run had ended.

The own checks that ``make record`` ran after its first base sign-off had stopped (in
``build/signoff/base.log``): the floorplan check passes 6 of 7 and fails utilization (48.8% against
the band of 50 to 56%), the port registers pass all four rules (``vtx`` 195.5 um from its west pin,
160.6 um from the north core edge; ``mem`` 164.1 um; ``rnd`` 115.4 um), scan flush passes (4,454
shift cycles) and the four-state reset check passes.

ECO revision
------------

``make eco-signoff`` (from ``make record``, ``FLOW_THREADS=6``) ran ``eco/eco.tcl`` of 7bca119 on
R17's base from 15:31 to 15:57, then the flow's report and GDS steps (8 min 31 s). On the base's
extraction, with the ECO revision's SDC read again on it, the ECO's timing read +0.042 ns setup and
+0.029 ns hold (the vertex inputs +0.92 ns against 3.6 ns before the pins moved, +0.97 ns after).
Its repair::

    [INFO FLW-0969] design-rule repair on 70 vertex pin nets, 80300 other nets held
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0962] 1 new or resized cells legalised with 1 neighbours free, 84321 cells locked
    [INFO FLW-0963] 72 nets routed again

+0.042 ns setup and +0.043 ns hold after it on the estimate (vertex inputs +0.87 ns); detailed
routing ended with 0 violations, one antenna round repaired 20 nets, and the next found none.

Own checks from ``make eco-signoff``: ``make check-eco`` PASS (24 of 64,426 other cells added, no
clock-tree cell, clock net or flip-flop changed, 1 clock net rerouted in part by up to +3.95 um, the
70 ``vtx_*`` pins moved and no other pin); ``make check-eco-bad`` fails the moved flip-flop as it
must; the floorplan check with the vertex pins north passes 6 of 7 and fails utilization (48.8%);
the port registers pass (``vtx`` 218.4 um from its north pin, 160.6 um from the north core edge).

The ECO's sign-off from ``make record`` (``-j 6 --record``, from 16:06) passed 23 groups (lock,
design, size, structure, placement, antenna, bench, grid, equiv, crossings, macros, coverage,
parasitics, electrical 19 of 19, slack 42 of 42, corners, frozen 5 of 5, power, exceptions, clocks
16 of 16, constrained 19 of 19, sdc 23 of 23, routing) and was then ended by the machine's
out-of-memory killer during its DRC (the kernel's log: ``Out of memory: Killed process 29890
(python3)``, 9.55 GB resident, at 16:21:51; ``Killed`` in ``make record``'s output, which ended at
16:22). Beside it ran the base's ``--record`` run in its DRC, ``make views-eco`` (started at 16:15)
and probably the KLayout DRC process of the base's ``--release`` run stopped at 16:09 with
SIGTERM, which a KLayout process does not end on (seen at 17:17, below); it was not looked for
at the time. Its timing reports, read before it was ended:
``func`` setup +0.0420 ns at slow (``rnd_ready`` to ``u_list_ctrl.rnd_head[9]``), +0.9327 ns
typical, +1.4359 ns fast; hold +0.2332 ns slow, +0.0428 ns fast. The lane 2 paths of R16's ECO are
not among its misses.

The ECO's ``--release`` run started at 17:02 had passed 22 groups when it was stopped at 17:17,
since its record check would compare with the release 1.0 row of ``runs/signoff.csv`` and its
memory was needed. Four KLayout processes were then found without a parent, two of the killed ECO
sign-off and two of that ``--release`` run (1.5 to 4.7 GB each); SIGTERM left them running, and
they were ended with SIGKILL. The ECO's
sign-off was started again by hand at 17:17: ``signoff run signoff/lobster_bin_eco.toml -j 6 --out
build/signoff/eco --record``, beside the base's ``--release`` run.

``make record`` therefore exited with an error (``Makefile:110: record``).

Base release run
----------------

``signoff run signoff/lobster_bin.toml --release -j 6 --out build/signoff/release_base`` on R17's
build, 17:02 to 17:27, beside the ECO's sign-off::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_triangle=3 bench_vertex_to_block_cycles=6 bench_offscreen_vertex_to_block_cycles=1 synth_cells=1.3356e+05 die_area_um2=6.8757e+06 core_area_um2=6.6508e+06 cell_area_um2=1.7412e+06 wire_length_um=8.3074e+06 power_mw=99.185 period_ns=7.25 setup_slack_ns=0.055895 hold_slack_ns=0.028627 timed_endpoints=87133 exceptions=8 excepted_endpoints=19051 max_delays_ns=7.25
    SIGNOFF PASS lobster_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults


Its DRC took 1,376 s against the ``--record`` run's 4,916 s; its note reads "the kit's extra rules
were not run: this is a release of over 10,000 cells", which the ``--record`` run ran and passed.
Both leave density unchecked and the SRAM macros as black boxes (their notes).

ECO release runs
----------------

``signoff run signoff/lobster_bin_eco.toml --release -j 6 --out build/signoff/release_eco`` on
R17's build, 17:28 to 17:59, beside the ECO's ``--record`` run, before that run had written the
ECO's figures::

    FAIL  record       14 of 18 items passed, 0 s
            fail cell_area_um2: 1.7414e+06, recorded as 1.9033e+06 (within 3.81e+04)
            fail excepted_endpoints: 19051, recorded as 3184 (within 0.02)
            fail power_mw: 99.188, recorded as 140.44 (within 2.81)
            fail timed_endpoints: 87133, recorded as 69237 (within 1.38e+03)
    figures: bench_cycles_per_triangle=3 bench_vertex_to_block_cycles=6 bench_offscreen_vertex_to_block_cycles=1 synth_cells=1.3356e+05 die_area_um2=6.8757e+06 core_area_um2=6.6508e+06 cell_area_um2=1.7414e+06 wire_length_um=8.3142e+06 power_mw=99.188 period_ns=7.25 setup_slack_ns=0.04197 hold_slack_ns=0.042794 timed_endpoints=87133 exceptions=8 excepted_endpoints=19051 max_delays_ns=7.25
    SIGNOFF FAIL lobster_bin_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other group passed (DRC without the kit's extra rules, as in the base's release run); the
record row it compared with is release 1.0's. The groups that make the recorded figures (bench,
size, placement, routing, power, slack, constrained, exceptions) were then run with ``--only ...
--record`` into ``build/signoff/eco_figures`` to renew the ECO row of ``runs/signoff.csv`` on
R17's build, and the release run started again after it.

``signoff run signoff/lobster_bin_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 6 --out build/signoff/eco_figures``,
17:59 to 18:09, passed those 8 groups and wrote the ECO's 16 figures::

    figures: bench_cycles_per_triangle=3 bench_vertex_to_block_cycles=6 bench_offscreen_vertex_to_block_cycles=1 synth_cells=1.3356e+05 die_area_um2=6.8757e+06 core_area_um2=6.6508e+06 cell_area_um2=1.7414e+06 wire_length_um=8.3142e+06 power_mw=99.188 period_ns=7.25 setup_slack_ns=0.04197 hold_slack_ns=0.042794 timed_endpoints=87133 exceptions=8 excepted_endpoints=19051 max_delays_ns=7.25
    SIGNOFF PARTIAL lobster_bin_eco (not signed off): 8 passed; not applicable: record; not run: ...

The ECO's release run was started again at 18:09.

The second ECO release run, 18:09 to 18:39, beside the ECO's ``--record`` run::

    PASS  slack        42 of 42 items passed, 351 s
    PASS  frozen       5 of 5 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lobster_bin_eco: 31 passed; not applicable: rebuilt, levels, faults

Its DRC, as the base's release run's, left out the kit's extra rules (its note).

The ECO's sign-off run again by hand (``-j 6 --out build/signoff/eco --record``, 17:17 to 18:42,
beside the release runs) ended::

    PASS  drc          3 of 3 items passed, 5097 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_triangle=3 bench_vertex_to_block_cycles=6 bench_offscreen_vertex_to_block_cycles=1 synth_cells=1.3356e+05 die_area_um2=6.8757e+06 core_area_um2=6.6508e+06 cell_area_um2=1.7414e+06 wire_length_um=8.3142e+06 power_mw=99.188 period_ns=7.25 setup_slack_ns=0.04197 hold_slack_ns=0.042794 timed_endpoints=87133 exceptions=8 excepted_endpoints=19051 max_delays_ns=7.25
    SIGNOFF PASS lobster_bin_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its DRC ran the kit's extra rules. The figures it wrote equal those of the ``--only`` run, so
``runs/signoff.csv`` did not change. Excerpt: ``runs/r17_eco_signoff_excerpt.txt``.

Summary
-------

On R17's build both revisions pass sign-off, each in a ``--record`` run and a ``--release`` run:
SIGNOFF PASS lobster_bin (29 passed, and 30 in its release run) and SIGNOFF PASS lobster_bin_eco
(30 passed, and 31 in its release run). ``make record`` itself exited with an error, for the
reasons above, and the own floorplan check fails utilization (48.8%) in both revisions; every other
own check passes.
