R9: routed repair on re-annotated parasitics
============================================

R9 continues R7 from its routed database, ``5_2_route.odb``, with the routed repair of commit 58b127e
(``flow/route_eco.tcl``). The stages up to detailed routing are R7's (as in R8), copied into a clean
clone of 58b127e with one time stamp; ``make flow-finish`` (8 threads) ran the rest.

Cause
-----

R8's routed repair ended at +0.051 ns by its estimate and sign-off read -0.2235 ns on the same
database. Measured on R8's final database against sign-off's extraction, the placement estimate of
a net's wire capacitance is right on average: over 1,663 sampled signal nets, extracted over
estimated is 1.02 in sum and 1.09 at the median (1.51 at the 99th percentile). It is wrong on nets
that the router takes round a macro. On R8's worst path, ``_222692_`` (``sg13g2_a22oi_1``, the
kit's only size) stands north of lane 0's block0 SRAM and its load ``_222694_`` in the channel south
of it, 192 um apart; the route goes round the SRAM's east end, and the net reads 98.6 fF extracted
(104 fF after the next round) against 39.3 fF estimated. The stage takes 1.17 ns at 1.36 ns of slew.
When the resizer changes a cell on a net, that net's extraction is replaced by the estimate, so a
resize anywhere on the path made it read met.

Changes
-------

Three changes to the repair passes of each round, each tried on R8's repaired database (R8's
``5_2_route_eco.odb``, one round, 3 threads, in scratch folders):

.. list-table::
   :header-rows: 1

   * - Change
     - Trial on R8's repaired database
   * - Re-annotation after each pass: every net whose pins are those of the extraction takes its
       extracted parasitics again, and only new or changed nets are estimated
       (``eco_reannotate``). A first form matched the extraction's names with their escapes and
       estimated 17,702 nets; names are now compared without escapes (40 estimated).
     - passes read +0.042 to +0.046 ns re-annotated; the extraction after the route read
       -0.184 ns on the same path (0.23 ns apart)
   * - Nets whose pins moved only between inputs of the same cells, by the resizer's pin swaps, keep
       their extraction with the pin names changed (``eco_swapped_chunk``). The load of the net
       above had been swapped.
     - the re-annotated passes now read -0.19 ns, as the extraction does; the resizer's moves
       still read met (+0.05 ns) within the pass and did not close the path; stopped
   * - Drive on failing paths at the start of each pass, on the re-annotated timing: where a
       stage drives 40 fF or more at over 0.35 ns of slew, a 1x or 2x buffer is raised to 4x in
       place and any other cell gets a 4x buffer beside it that takes its loads
       (``eco_drive_buffers``); and a buffer at the loads of a net still over its capacitance
       limit (``eco_cap_buffers``), since ``repair_design`` inserted nothing on
       ``u_lane1.block2_address[1]`` (0.32 pF to two loads about 550 um away)
     - one buffer at loads, one buffer raised, two inserted; re-annotated +0.043 ns, and the
       extraction after the route +0.039 ns setup, +0.049 ns hold, no slew, capacitance or
       fanout violation (26 cells changed, 97 nets routed again, 24 minutes)

Routed repair of R9
-------------------

From the database where R7 and R8 began their repair (setup -0.564 ns, hold -0.605 ns extracted).
Each row gives the last pass's re-annotated timing and the extraction that the next round made of
the routed result; the difference is the part of the estimate that the re-annotation cannot hold
(new nets, moved hold buffers, and the route of the changed nets).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Last pass, re-annotated (setup, hold)
     - Next extraction (setup, hold)
   * - 1
     - 134 channel buffers, 40 buffers beside SRAM inputs, 1 buffer at loads, 25 buffers raised
       and 26 put beside weak drivers; two passes (the first re-annotated -0.044 ns); 1,001 hold
       buffers moved beside their loads; 1,398 cells changed, 4,474 nets routed again
     - +0.028 ns, +0.047 ns (2,496 nets estimated)
     - +0.009 ns, -0.059 ns; SRAM inputs over the slew limit
   * - 2
     - 28 buffers beside SRAM inputs; one pass; 99 cells changed, 339 nets routed again
     - +0.027 ns, +0.049 ns (190 nets estimated)
     - +0.036 ns, +0.015 ns; two SRAM inputs at 0.60 ns against 0.5952 ns
   * - 3
     - 1 buffer beside SRAM inputs; one pass; 42 nets routed again; antenna repair left none
     - +0.041 ns, +0.052 ns
     - final: +0.033 ns, +0.052 ns, TNS 0, no slew, capacitance or fanout violation

Setup stayed within 19 ps of the next extraction in every round (R8: 0.25 to 0.27 ns). Hold parted
by 106 ps in the first round, where 1,001 moved hold buffers and their nets were estimated, and by
34 ps and 0 ps after. The stage took 5,599 s (93 minutes) at 8 threads, the whole restart from
detailed routing to GDS 11,600 s.

A fourth trial, before R9
-------------------------

The trial database of the third change (R8's repaired database with one round of 58b127e) was
finished to GDS in a scratch clone and signed off there, with the two base rows of
``signoff/pending`` that it met taken out in the scratch copy only
(``signoff run signoff/lobster_bin.toml -j 4``): 29 groups passed, slack and electrical among them;
only the record group failed, since that run had no ``--record`` and its figures were not R8's.
It is not a record: the database came from two repairs of different commits.

Sign-off of R9
--------------

In the clone, with commit 3155727 pulled in before the sign-off (it changes only
``signoff/pending``: the base's setup and capacitance rows out, after the flow's last extraction):
``signoff run signoff/lobster_bin.toml -j 4 --out build/signoff/full --record`` (5,380 s, DRC the
last) and then ``make -k own-checks``::

    SIGNOFF PASS lobster_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - R9
     - R8
   * - setup, ``func``
     - +0.0677 ns slow (``u_walker.sent_last[1]`` to ``u_walker.walk_pending[1]``), +0.958 ns
       typical, +1.422 ns fast; the flow's last extraction read +0.033 ns
     - -0.2235 ns slow
   * - hold, ``func``
     - +0.2555 ns slow, +0.1325 ns typical, +0.0522 ns fast (the flow's last extraction: +0.052 ns)
     - +0.0028 ns fast
   * - recovery and removal of the resets
     - recovery +2.392 ns slow; removal +0.636 ns slow, +0.191 ns fast
     - recovery +2.388 ns
   * - outputs
     - setup +1.042 ns, hold +0.433 ns slow (``mem_addr``)
     - similar
   * - SRAM input slew at slow
     - met, worst 0.5304 ns against 0.5952 ns (``u_lane3.u_block2`` ``A_DIN[4]``)
     - met
   * - capacitance
     - met, worst 288.7 fF (``place50347/X``)
     - 324.5 fF on one pin
   * - fanout
     - met, worst 8
     - met
   * - clock-pin slew at typical; port skew
     - 141.77 ps; ``clk`` 0.309 ns slow, ``hclk`` 0.129 ns
     - 141.8 ps; 0.310 ns
   * - antenna
     - 0 nets
     - 0 nets
   * - IR drop at 140.4 mW
     - 0.552% VDD, 0.408% VSS
     - 0.551%, 0.408%
   * - DRC (862 KLayout rules, density not checked), LVS (354,712 instances, 89,957 nets),
       routing, equivalence, gate simulation, crossings, coverage (99.8% lines, 99.6% branches),
       mutants (96.7%, control 95%), goals
     - pass
     - pass
   * - cells
     - 89,753 placed without fillers: 40,800 logic, 6,040 inverters, 15,957 flip-flops, 3,457
       ties, 12,366 repair and 3,172 hold buffers, 6,570 clock-tree cells, 959 antenna diodes
       (``scripts/cell_kinds.tcl``); utilization 51.2%; wire 8.31 m
     - 51.2%

Own checks of ``make -k own-checks``: floorplan check 7 of 7 at 51.2%, port registers (``vtx`` 114.8 um
from its pin, ``vtx_north`` 224.9 um from the north core edge), scan flush and the four-state reset
check pass. The clock report reads ``clk`` registers at 3.528 to 4.894 ns at slow (1.365 ns), SRAM
clock pins 3.615 to 4.246 ns; the tree is R7's.

ECO budgets on the routed base
------------------------------

From the start of ``make eco`` on R9's final database (its extraction, the ECO revision's SDC), with
the base's pins: vertex inputs +0.84 ns against 3.6 ns, ``vtx_ready`` +2.08 ns, handoff outputs
+1.13 ns against 4.0 ns, and ``rnd_ready`` into ``u_list_ctrl.rnd_tile[0]`` -0.11 ns (TNS -0.28 ns),
which the ECO's repair closed with two resized cells. With the vertex pins on the north edge the
vertex inputs read +0.88 ns and ``vtx_ready`` +2.17 ns before the ECO's repair.

The ECO revision on R9
----------------------

``make eco FLOW_THREADS=8`` on R9's final database, at commit a096f8d (two changes to
``eco/eco.tcl`` made on this database: the estimate's source set to the placement once the
incremental global route starts, and the second ``repair_design`` reported and passed over when
it stops at RSZ-0074, which it did on ``net53530``, a net whose global route reached 1 of its 8
pins; the first form of the ECO stopped there). The repair resized two cells (setup +0.033 ns,
hold +0.052 ns by its estimate); 79 nets were routed again and three antenna rounds left none
(22, 3, 2, then 0 nets). ``scripts/check_eco.tcl``: PASS, 36 of 67,129 other cells changed
(0.05%), no clock-tree cell, clock net or flip-flop changed, 3 clock nets reworked in part by the
router (+0.00 to +2.25 um). An extraction of the ECO's database in an own session read +0.0328 ns
setup and +0.0522 ns hold, no slew, capacitance or fanout violation, after which the ECO's setup
row left ``signoff/pending`` (commit 5c46960).

Sign-off, ``signoff run signoff/lobster_bin_eco.toml -j 6 --out build/signoff/eco --record``::

    SIGNOFF PASS lobster_bin_eco: 30 passed; not applicable: rebuilt, levels, faults, record

DRC took 5,290 s. The groups passed: lock, design, size, structure, placement, bench, antenna (0 nets),
grid, crossings, coverage, equivalence, parasitics, electrical (19 of 19), macros, slack (42 of
42; setup +0.0677 ns slow, +1.422 ns fast; hold +0.2555 ns slow, +0.0522 ns fast), corners,
frozen (5 of 5), exceptions, constraints, clocks, SDC, power, routing, IR drop, gate simulation,
LVS, mutants, RTL, DRC and goals. Excerpts of R11's sign-offs, which carry the same figures: ``runs/r11_signoff_excerpt.txt`` and
``runs/r11_eco_signoff_excerpt.txt`` (``scripts/signoff_excerpt.py``).

Own checks of the ECO database (the commands of ``make eco-signoff`` after the sign-off, run by
hand): ``check-eco`` PASS; ``check-eco-bad`` fails as it must; floorplan check 7 of 7 with the vertex
pins on the north edge; port registers fail one rule, ``vtx`` at 310.8 um from the moved
``vtx_list[1]`` pin against 300 um (``vtx_north`` 224.9 um passes).
