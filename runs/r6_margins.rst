R5 and R6: repair to margins
============================

R4's full sign-off (``runs/r4_release.rst``) left 376 SRAM input pins over their slew limit, 8 pins
over 300 fF, setup -0.476 ns and hold -0.054 ns, all where the repair judged a net by its placement
estimate and sign-off by its extraction (lane 1's ``A_DIN[41]``: 0.39 ns estimated, 1.67 ns
extracted, on a route of 1,587 um round the west column). Commit 85173dd therefore repairs to
margins: slew 40% and capacitance 30% from placement on (``SLEW_MARGIN``, ``CAP_MARGIN``), and in
the routed repair the same two margins, setup +0.30 ns, hold +0.12 ns, and one more
``repair_design`` with ``scan_mode`` free for the shift mode's fanout. Both runs kept the RTL frozen
at 58ddc1f and the 3,280 x 2,050 um outline. Slacks are at the slow corner with the 5% derates and
the specification's uncertainty.

R5: the routed repair alone, on R4's routed database
----------------------------------------------------

R4's ``5_2_route.odb`` with the routed repair of 85173dd, 7 threads. Before the repair: -1.118 ns
setup, -0.236 ns hold (as R4). The repair found 464 slew, 22 fanout and 55 capacitance violations
and inserted 452 buffers; its pass with ``scan_mode`` free 7 more; setup repair worked on 411
endpoints and hold repair on 4,088 (264 hold buffers); it ended at -0.035 ns setup and +0.120 ns
hold by its estimate, with 3,692 new or resized cells, 9,370 unchanged cells freed around them and
13,446 touched nets. Its new global route ended at 63 overflowing edges (21.83%), all at lane 1's
first channel mouth (x 650 to 760 um, y 520 to 630 um), and the antenna repair's own reroute then
stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit f3ea22d catches that stop, routes globally again and leaves the antennas to the rounds
after the detailed route. Run again (R5b), the catch worked (FLW-0945) and the global route ended
at 65 edges over; the detailed route reached no violations, but an antenna round stopped it::

    [ERROR DRT-0352] Input route guides are congested.

R5b was not carried further. Overflow in the repair's new route is what stops this stage, so on a
congested database the margins cost more than they gain.

R6: a clean clone of f3ea22d
----------------------------

A clean clone of 85173dd, ``make flow-finish FLOW_THREADS=8``, with f3ea22d pulled in before the
routed repair ran (the only change is the catch above, which R6 did not need). Flow times: global
placement 12 minutes, detailed routing 44, routed repair 62.

.. list-table::
   :header-rows: 1

   * - Stage
     - R6
     - R4
   * - global placement, setup
     - -0.98 ns
     - -0.98 ns
   * - detailed placement, setup
     - -0.24 ns
     - -0.58 ns
   * - placement repair
     - 218 buffers for 204 slew and 20 capacitance violations
     - (no margins)
   * - global route
     - 0 overflow, 21.18%; -0.837 ns setup (TNS -83.5 ns), -0.594 ns hold
     - 0 overflow, 21.17%; -1.037 ns, -0.277 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - routed database, before the repair
     - -1.148 ns setup (TNS -38.5 ns), -0.234 ns hold; 393 slew, 28 fanout, 53 capacitance
       violations
     - -1.118 ns, -0.236 ns; 208, 22, 10
   * - routed repair
     - 314 + 5 buffers, 189 hold buffers; -0.054 ns and +0.108 ns by its estimate; 3,700 new or
       resized cells, 9,505 freed, 13,219 touched nets; new route 0 overflow (21.71%); antennas 541
       on the new global route to 0, then 212, 21 and 1 after detailed routes, each rerouted to 0
       violations
     - 80 buffers, 209 hold buffers; -0.070 ns and 0.000 ns; 395 cells, 1,570 nets

The placement margins met the placed-timing target at detailed placement (-0.24 ns against
-0.36 ns), though not at global placement.

Sign-off of R6
--------------

``signoff run signoff/lobster_bin.toml -j 8 --out build/signoff/full --record`` from the project's
checkout with ``build`` linked to R6's folder (DRC 4,068 s)::

    SIGNOFF FAIL lobster_bin (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - R6
     - R4
   * - setup at slow
     - -0.981 ns, 30 of 33,850 endpoints, TNS -15.81 ns; ``u_lane1.u_tail.rd_data[0]`` to
       ``u_lane1.u_block1`` ``A_BM[46]``
     - -0.476 ns, 40 endpoints, TNS -3.28 ns
   * - hold
     - met in every mode and corner (+0.022 ns fast, +0.033 ns shift fast)
     - -0.054 ns fast, 26 endpoints
   * - clock-pin slew at typical
     - 247 ps on ``u_lane3.oq_after_part[17]``, 1 of 15,957 pins
     - met
   * - port skew
     - 0.728 ns at slow on ``u_lane0.u_block2.dout[4]``, 2 of 374; met at typical and fast
     - 0.896 ns at slow, 0.591 ns at typical
   * - SRAM input slew at slow
     - 124 pins, worst 1.110 ns (lane 1's ``A_DIN[35]``)
     - 376 pins, worst 1.670 ns
   * - capacitance
     - 16 pins, worst 410.8 fF (``hold55191/X``)
     - 8 pins, worst 370.4 fF
   * - fanout in the shift mode
     - met
     - 13
   * - DRC, LVS, routing, antenna
     - clean
     - clean
   * - IR drop, power
     - 0.369% VDD, 0.350% VSS; 137.2 mW
     - 0.444%, 0.437%; 137.6 mW

The electrical and hold misses fell, the fanout and antenna ones are gone, and setup doubled: the
repair's setup margin met its own estimate, but it changed 3,700 cells and the new route of every
net put lane 1's tail read data onto longer wires. One clock pin behind the output queue's head
select copies now has a late, slow leaf. The pending rows are R6's.

Own checks on R6's final database (the commands of ``make own-checks``): floorplan check 7 of 7,
utilization 54.5% (cells 2,042,938 um2, macros 1,503,233 um2, core 6,502,300 um2); port registers
pass (mem 164.1 um, rnd 132.8 um, vtx 115.0 um, north edge 224.9 um); scan flush passes (8 chains,
4,454 shift cycles); clock report at slow: registers 3.530 to 4.596 ns (mean 3.831), SRAM clock pins
3.657 to 4.229 ns. Cells by kind (``scripts/cell_kinds.tcl``): 40,800 logic, 6,040 inverters,
15,957 flip-flops, 112 clock gates, 6,674 clock-tree cells, 12,440 repair and 5,312 hold buffers,
17,305 ties, 1,300 antenna cells, 16 macros; 106,025 without the 248,023 fillers. At 53%, R6's area
would take a die of about 3,324 x 2,077 um at 1.6:1.

What was not done
-----------------

- No further run: the setup that the routed repair's full reroute leaves is the next item. Two
  ways are open: a second repair round on the extracted parasitics of the repaired database, and
  routing only the touched nets again (which did not end in R1 and R2, see ``flow/route_eco.tcl``).
- The routes of lane 1's SRAM data round the west column come from a full spine edge between its
  two channels; the floorplan was not changed for it.
