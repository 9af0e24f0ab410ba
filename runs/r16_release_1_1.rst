R16: release 1.1 candidate with the sign-off fixes of R14, from a clean checkout
===============================================================================

R16 is ``make record FLOW_THREADS=14 THREADS=12`` in a clean clone of commit 4a2514b beside the
working tree, with ``build`` a link to an empty folder under ``/var/cache``. The target started at
07:16 UTC on 26 December. Against R14 it carries the ``scan_en`` tree (``flow/scan_enable_tree.tcl``),
the routed repair's capacitance margin and its ``dont_touch`` on the nets into the ``scan_out``
buffers, and constraints that take ``clk`` and ``hclk`` as one 40 ns shift clock in the ``shift``
mode, with the 7.25 ns crossing bounds in ``func`` only (4a2514b; the false paths of 5830425 left
the shift mode's crossings without a bound, which CI's early check failed). An early run of those
constraints on R14's ``3_3_place_gp.odb`` passed ``exceptions``, ``constrained`` and ``sdc``
before the run started. The RTL is R14's (frozen at b6e9c5a).

The routed repair was changed three times during the run, each time on ``main`` with the clone
moved on to that commit and the target run again, which restarts the flow at the routed repair from
R16's ``5_2_route.odb`` (no other input of the flow changed): da06b4b, f7574bf and c94c6d1, below.
The sign-off therefore judges the flow of c94c6d1 on the placement and routing of 4a2514b, which
c94c6d1 would rebuild the same way.

Placement, clock tree, routing
------------------------------

The placement equals R14's and R15's (same netlist and constraints in ``func``): the flow's
metrics read -1.333 ns (TNS -40.8 ns) at global placement and -0.757 ns (TNS -1.77 ns) at
detailed placement, against the aim of -0.36 ns. Global placement took 1,413 s at 14 threads.

The clock tree is R15's::

    [INFO FLW-0952] clk: 7707 sinks in 161 groups, 112 clock gates; 4 levels of fanout 4/4/4/8 above the taps, repeaters per level 0/0/0/0, 0 on the root edge of 1884 um
    [INFO FLW-0953] 221 clock buffers placed above the taps and at them, 169 tap nets and 112 gate nets left to the tree builder
    [INFO FLW-0961] scan_en: 2452 placed buffers removed, 2340 buffers in 4 levels, at most 8 loads each
    [INFO FLW-0957] clock nets over a fanout of 8 split: 65 nets, 130 buffers added
    [INFO FLW-0954] clk: 273 taps, mean register arrival 2.179 to 2.302 ns at slow, 145 delay buffers added
    [INFO FLW-0954] hclk: 8 taps, mean register arrival 1.079 to 1.086 ns at slow, 0 delay buffers added

Global routing (405 s including its repair) had no overflow and 10,016,251 um of wire; the flow's metrics there read
-0.701 ns setup (TNS -24.0 ns) and -0.146 ns hold. Detailed routing and its antenna rounds took
1,972 s at 14 threads (``5_2_route``) and ended with 0 violations and 0 antenna violations.

Routed repair
-------------

First try (4a2514b's ``flow/route_eco.tcl``, 1 h 9 min): round 1 extracted -0.470 ns setup and
-0.095 ns hold and repaired them (+0.057 ns, +0.026 ns after re-annotation). Rounds 2, 3 and 4
followed although each started with setup, hold, slew, fanout (antenna diodes aside) and 300 fF
clean, because a round was judged at 294 fF and some output between 294 and 300 fF was left by a
repair that worked to the library's limits. Round 4 (+0.062 ns, +0.028 ns extracted) stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place43270/X' and net 'net43269' at grid (1825200, 385200): found route to 1 pins, expected 3

in the ``repair_design`` after a hold buffer had been moved to its loads.

Second try (da06b4b): the capacitance buffers at the loads went in at 294 fF: 74 in the first pass
and 23 in each pass after on the same drivers (a buffer at the loads leaves the driver its long
wire), and round 1 ended at -0.131 ns of setup after re-annotation. Stopped by hand in round 1's
routing.

Third try (f7574bf): ``repair_design`` worked to 294 fF without its further 10% margin and the
buffers at the loads went back to the library's limits. The first ``repair_design`` found 75
capacitance violations and left 45, so a round judged at 294 fF would have run every round with
nothing to repair. Stopped by hand in round 1.

Fourth try (c94c6d1, 10:07 to 11:03): the repair works to 294 fF, a round is judged at 300 fF on
every pin, the number of cell outputs over 294 fF is logged (``FLW-0964``), and RSZ-0074 in a
pass's ``repair_design`` skips that call with a warning (``FLW-0963``). Round 2 started at
-0.001 ns of setup with 60 outputs over 294 fF, round 3 at +0.067 ns and +0.029 ns with 46, which
``repair_design`` took as violations and left (4 buffers in 47 nets). Stopped by hand in round 3.

Cause of the last three tries: sign-off holds each pin to its Liberty limit, which is 300 fF for
the 1x cells and 0.6 to 4.8 pF for the larger ones (the SDC sets none); the flat 300 fF of e7faeb6
was stricter than sign-off. An extraction of R16's ``5_2_route.odb`` in a scratch session, by the
flow's ``flow/extract.tcl`` with the slow corner's scale of 1.12, gives 77 outputs over a flat
300 fF, among them ``se_tree_b2561/X`` (``sg13g2_buf_8``, limit 2.4 pF) at 567.5 fF and the clock
buffer ``ctree_clk_b176/X`` at 362.0 fF, which the routed repair does not touch, so FLW-0958 would
have stopped the flow at its end. Against each pin's Liberty limit the same extraction has 2
outputs over it (``place50752/X`` at 369.3 fF, ``u_vtx_in.head_entry[37]$_DFFE_PP_/Q`` at
328.2 fF) and one more within 2% of it (``_118640_/Y``).

Fifth try (3facb5d, from 11:05): the flow judges slew, capacitance and fanout as sign-off does,
against each pin's Liberty limit; a round is judged with every cell output 2% under its limit, and
an output within that margin gets a 4x driver (a 1x or 2x buffer raised in place, any other cell a
``sg13g2_buf_4`` beside it taking its loads); the final check stops the flow as before on a
violation and warns (``FLW-0968``) on outputs left within the margin.

The fifth try took 2,351 s (``5_3_fillcell``, 14 threads) and ended clean in three rounds::

    [INFO FLW-0964] routed repair, round 1: 3 cell outputs within 2% of their capacitance limit or over it
    [INFO FLW-0967] routed repair, round 1, pass 1: 0 buffers raised to 4x and 1 4x buffers put beside drivers within 2% of their capacitance limit
    [INFO FLW-0941] routed repair, round 1: 1691 nets routed again
    routed timing, extracted, round2:  setup +0.008 ns, hold +0.028 ns
    [INFO FLW-0964] routed repair, round 2: 2 cell outputs within 2% of their capacitance limit or over it
    [INFO FLW-0949] routed repair, round 2: 34 buffers beside SRAM inputs over 0.536 ns
    [INFO FLW-0941] routed repair, round 2: 190 nets routed again
    [INFO FLW-0964] routed repair, round 3: 0 cell outputs within 2% of their capacitance limit or over it
    [INFO FLW-0946] routed repair: round 3 found nothing to repair
    routed timing, extracted, final:  setup +0.007 ns, hold +0.028 ns

Round 1 started from -0.470 ns of setup and -0.095 ns of hold, put 22 buffers beside SRAM inputs,
2 at the loads of nets over their limit, 1 beside a driver within the margin, raised 34 buffers
and put 37 beside weak drivers, and moved 235 hold buffers to their loads. The flow's report after
the stage reads 3,244,355 um2 of cells and macros (49% utilization).

The flow ended at about 11:53 (4 h 37 min after the start, with the four stopped tries of the
routed repair). Layout picture ``doc/images/routed_r16.png``; congestion at global route
``doc/images/congestion_r16.png``.

Final database
--------------

``6_final.odb`` in own sessions (``scripts/cell_kinds.tcl``, ``scripts/clock_nets.tcl``,
``scripts/clock_report.tcl`` with ``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R16
   * - routed cells without fillers
     - 85,890
     - 85,546 (logic 40,864, inverters 6,100, buffers 2,423, flip-flops 15,957, clock gates 112,
       ties 3,430)
   * - clock-tree cells
     - 5,073
     - 5,054
   * - hold buffers
     - 495 (335 within 25 um of their load)
     - 404 (6,597 um2; 236 within 25 um, median 11.4 um)
   * - repair buffers
     - 12,619
     - 10,164 (port 371, SRAM 1,338, setup split 271, long net 3,904, fanout 3,457, other 823); the
       placer's 2,452 ``scan_en`` buffers are gone and the ``scan_en`` tree's 2,340 are counted
       among the 2,423 other buffers
   * - antenna diodes
     - 1,117
     - 1,022
   * - cell and macro area
     - 3,209,275 um2 (48.3%)
     - 3,244,355 um2 (49%, the flow's report; 48.8% by the own floorplan check)
   * - wire
     - 8,209,009 um, clock nets 635,764 um
     - 8,306,656 um (the routed repair's last route), clock nets 635,653 um
   * - ``clk`` registers at slow
     - 1.982 to 2.317 ns (0.335)
     - 1.985 to 2.328 ns (0.343)
   * - ``clk`` registers at fast
     - 0.967 to 1.175 ns (0.208)
     - 0.976 to 1.207 ns (0.231)
   * - ``clk`` SRAM pins at slow
     - 1.828 to 1.971 ns
     - 1.775 to 2.022 ns
   * - ``hclk`` registers at slow
     - 0.979 to 0.996 ns
     - 0.980 to 1.002 ns

Own checks of the final database, run by hand beside the sign-off: ``scripts/port_registers.tcl``
passes all four rules (``vtx`` 195.5 um from its west pin and 160.6 um from the north core edge,
``mem`` 164.1 um, ``rnd`` 115.4 um); ``make check-floorplan`` passes 6 of 7 and fails utilization
(48.8% against the band of 50 to 56%). ``scripts/scan_flush.tcl`` on ``6_final.v`` passes (4,454
shift cycles at 40 ns through the eight chains).

Base sign-off, cut
------------------

``make record`` started ``signoff run signoff/lobster_bin.toml -j 6 --out build/signoff/full
--record`` at about 11:53, with the ECO revision's flow beside it. The groups that had ended when
this record was written are in ``runs/r16_signoff_partial.txt``: 26 passed (lock, design, size,
structure, placement, antenna, grid, equiv, bench, coverage, crossings, parasitics, electrical 19
of 19, corners, macros, exceptions, clocks 16 of 16, constrained 19 of 19, sdc 23 of 23, routing,
power, ir, lvs 11 of 11, gatesim 24 of 24, rtl, mutants) and one failed::

    FAIL  slack        41 of 42 items passed, 335 s
            fail setup/func/slow_1p08V_125C: -0.020191 ns (at least 0), mem_ready to u_mem_port.mem_data[3]$_DFFE_PP_/D; 1 of 33850 endpoints miss, by 0.02019 ns in all

The path: ``mem_ready`` with its 4.7 ns budget, referred to the clock pin of
``u_lane3.entry[0].slots[2]`` (2.352 ns), through ``input17366`` (``sg13g2_buf_1``), ``_160510_``
(``nand2b_1``), ``rebuffer55685``, ``place47908`` and ``place47906`` (both ``sg13g2_buf_1``, 6 loads
each; the second 0.365 ns into 46.2 fF) and ``_177313_`` (``mux2_1``, 0.470 ns). The routed repair
read +0.007 ns as its worst slack on its own extraction. Traced after the run in a scratch session
on R16's ``6_final.odb`` with the flow's extraction (slow scale 1.12): with the flow's written SDC,
whose ``mem_ready`` budget refers to ``u_lane1.oq_addr[26]/CLK`` (chosen when the routed repair
read the SDC at its start, before any extraction), the path reads +0.0251 ns; that pin's arrival is
2.306 ns against 2.352 ns at sign-off's pin ``u_lane3.entry[0].slots[2]/CLK``, and every data and
required figure of the path equals sign-off's. Reading ``constraints/lobster_bin.sdc`` again on the
extraction chose sign-off's pin and read -0.0202 ns, sign-off's figure.
Worst paths from the sign-off's reports: ``func`` hold +0.2331 ns at slow and +0.0281 ns at fast;
``shift`` setup +2.812 ns at slow (``rst_n``'s bound), ``scan_en`` at worst +18.533 ns (slow),
+20.535 ns (typical), +21.649 ns (fast).

The IR-drop logs read 0.27% on ``VDD`` and on ``VSS``. DRC, goals and the record had not ended, nor had the ECO revision's flow and sign-off; the run was cut when this record was landed,
so R16 has no verdict, no views and no ``runs/signoff.csv`` row.

After R16, ``flow/route_eco.tcl`` reads the SDC again after each extraction, so that the reference
pins are chosen on the extracted clock tree as sign-off chooses them; not yet through a full run.
Next: a full ``make record`` with it, then the ECO revision, ``--release`` and the views.

ECO revision
------------

``make eco-signoff`` ran beside the base's sign-off; the ECO flow ended at 12:22. By hand on its
``6_final.odb``: ``make check-eco`` PASS (36 of 64,418 other cells added or resized, no clock-tree
cell, clock net or flip-flop changed, 6 clock nets rerouted in part by -1.88 to +0.97 um, the 70
``vtx_*`` pins moved and no other pin), ``scripts/port_registers.tcl`` PASS (``vtx`` 218.4 um from
its north pin). Its sign-off (``-j 6 --out build/signoff/eco --record``), cut by the landing, had
passed 22 groups (lock, design, size, structure, bench, antenna, coverage, crossings, grid, equiv,
placement, parasitics, electrical 19 of 19, corners, frozen 5 of 5, exceptions, constrained,
clocks, sdc, routing, power, macros) and failed one::

    FAIL  slack        41 of 42 items passed, 354 s
            fail setup/func/slow_1p08V_125C: -0.36499 ns (at least 0), u_lane2.oq_after_part[34]$_DFFE_PN0P_/Q to u_lane2.oq_data[94]$_DFF_P_/D; 4 of 33850 endpoints miss, by 0.5074 ns in all

The path is inside lane 2 and does not fail in the base.

Traced after the run, in a scratch STA session of sign-off's final databases and slow SPEF of both
revisions with their SDCs: in the base the path runs ``place51148`` (``buf_2``), ``fanout55632``
and ``fanout55961`` (both ``buf_1``, the second with 10 loads, over the cells' fanout limit of 8,
which sign-off lists in ``max_fanout.rpt`` and does not hold to) and ends +0.468 ns. In the ECO
revision ``fanout55961`` carries 3 loads and a new ``fanout55987`` (``buf_1``) the 10, at 250.4 fF
and a 1.578 ns slew; ``fanout55632`` became a ``buf_2``. The ECO's log shows why: its
``repair_design``, run on the whole design with 10% slew and capacitance margins, found 5 slew, 2
fanout and 3 capacitance violations on nets the ECO had not touched and put in 2 buffers; its setup
repair then read -0.533 ns at ``u_lane2.oq_data[94]`` and raised ``fanout55632`` to +0.007 ns on
the placement estimate of the new nets, which the routed wire of the new buffer did not keep.

7bca119 holds every signal net but the vertex pins' during the ECO's ``repair_design``
(``FLW-0969``), since the base was repaired as routed, and reads the SDC again on the base
extraction. The ECO was run again on R16's ``6_final.odb`` in R16's clone with that repair (the
SDC read not yet in it), ``make eco FLOW_THREADS=2``, 13:17 to 14:45 (three antenna rounds)::

    [INFO FLW-0969] design-rule repair on 70 vertex pin nets, 80295 other nets held
    repair_design: 0 buffers, 0 nets repaired; repair_timing: no setup violations found;
    1 hold buffer (u_lane3.u_tail.u_macro/A_ADDR[2], +0.028 to +0.043 ns on the estimate)

``make check-eco`` on it: PASS, 21 of 64,418 other cells changed, 1 clock net rerouted in part
(-0.59 um). ``signoff run signoff/lobster_bin_eco.toml --only slack -j 1`` (670 s)::

    FAIL  slack        41 of 42 items passed, 670 s
            fail setup/func/slow_1p08V_125C: -0.020286 ns (at least 0), mem_ready to u_mem_port.mem_data[3]$_DFFE_PP_/D; 1 of 33850 endpoints miss, by 0.02029 ns in all
    figures: period_ns=7.25 setup_slack_ns=-0.020286 hold_slack_ns=0.042751

The lane 2 paths pass; the one miss left is the base's ``mem_ready`` path, which the ECO does not
touch.
