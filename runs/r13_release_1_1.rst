R13: release 1.1 from a clean checkout
======================================

R13 is the release run of 1.1: a clean clone of commit ae31955 (RTL 58ddc1f) beside the working
tree, with ``build`` a link to an empty folder, then ``make record FLOW_THREADS=12 THREADS=8`` alone.
The flow ran at 12 threads and each side of the sign-off at 4 (``THREADS=8``). It is the first full
run of the flow after R12: the vertex registers within 60 um of their west pin and no lower than
160 um under the core's top edge, and the channel taps joined to the tree at the channel's spine end
(review finding C2). The target started at 11:10 UTC.

Placement
---------

Global placement took 2,217 s (36 min 57 s) at 12 threads; its figures equal those of CI's flow at
6 threads on commit 37df183 (WNS -4.091 ns, TNS -1,416.5 ns, utilization 47.8%), so the stage
repeats across the thread count. ``scripts/port_registers.tcl`` on ``3_place.odb`` passes all four
rules: ``vtx`` farthest 195.5 um from its west pin (limit 300), 160.6 um at most from the north
core edge (``vtx_data[11]``), ``mem`` 164.1 um, ``rnd`` 107.8 um.

.. list-table::
   :header-rows: 1

   * - Detailed placement (flow's metrics, slow, ideal clocks)
     - Release 1.0's flow, rebuilt (T1 to T7's placement)
     - R12
     - R13
   * - WNS
     - -0.879 ns
     - -1.826 ns
     - -1.191 ns
   * - TNS
     - -97.2 ns
     - -352.4 ns
     - -45.4 ns
   * - failing endpoints
     - 447
     - 736
     - 145

The aim of -0.36 ns at detailed placement is not met. The worst path is R12's, shorter:
``u_vtx_in.head_entry[30]`` to ``u_list_ctrl.front_done``, 26 cells and 7.88 ns at slow with
placement parasitics, from the top rows of the northwest strip to the south of the spine, where an
``sg13g2_inv_1`` drives 108 fF (0.53 ns) and an ``sg13g2_nand3_1`` takes 0.99 ns before the
clock-tree stage's repair sizes them.

Clock tree
----------

The script's log::

    [INFO FLW-0956] clk: longest edge of each level 650/605/319/604 um
    [INFO FLW-0952] clk: 7707 sinks in 158 groups, 112 clock gates; 4 levels of fanout 4/4/4/8 above the taps, repeaters per level 0/0/0/0, 0 on the root edge of 1890 um
    [INFO FLW-0953] 217 clock buffers placed above the taps and at them, 166 tap nets and 112 gate nets left to the tree builder
    [INFO FLW-0954] clk: 270 taps, mean register arrival 1.826 to 2.223 ns at slow, 759 delay buffers added
    [INFO FLW-0954] clk: 270 taps, mean register arrival 2.138 to 2.262 ns at slow, 142 delay buffers added
    [INFO FLW-0954] hclk: 8 taps, mean register arrival 1.137 to 1.149 ns at slow, 0 delay buffers added

After the repair of the clock-tree stage (``4_cts.odb``, placement parasitics,
``scripts/clock_report.tcl``, ``scripts/cell_kinds.tcl`` and ``scripts/clock_nets.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's flow at this stage (T1 to T7's placement)
     - R12
     - R13
   * - ``clk`` registers, slow
     - 3.412 to 4.367 ns (0.955)
     - 2.038 to 2.211 ns (0.173)
     - 2.001 to 2.212 ns (0.211)
   * - ``clk`` registers, fast
     - not read
     - 0.964 to 1.054 ns (0.090)
     - 0.955 to 1.060 ns (0.105)
   * - ``clk`` SRAM clock pins, slow
     - 3.502 to 3.977 ns
     - 1.867 to 1.928 ns
     - 1.744 to 1.902 ns
   * - ``hclk`` registers, slow
     - 1.319 to 1.450 ns
     - 1.039 to 1.080 ns
     - 1.044 to 1.070 ns
   * - clock-tree cells
     - 6,570
     - 5,024
     - 4,935
   * - hold buffers
     - 2,105
     - 112
     - 125
   * - repair buffers
     - 12,347
     - 12,346
     - 12,108
   * - clock nets, half-perimeter
     - 5,519 nets, 611,677 um
     - 5,138 nets, 525,860 um
     - 5,049 nets, 521,776 um
   * - setup after the stage's repair
     - +0.005 ns (margin 0)
     - -0.515 ns (``u_regs.cfg_pending``)
     - -0.137 ns, TNS -0.6 ns, 7 endpoints (``u_regs.cfg_pending``)

The channel taps joined at the spine end (C2) lowered the SRAM clock pins by up to 0.12 ns against
R12 and widened the register spread by 0.04 ns. The clock-tree stage's 125 hold buffers stand a
median 58.7 um from their nearest load (15 within 25 um, the farthest 652 um); the routed repair
moves its own hold buffers to their loads, but not these. In a trial on R12's clock-tree database
(``4_cts.odb``, slow corner, placement parasitics), moving R12's 112 such buffers to the middle of
their loads and legalizing left setup at -0.128 ns before and after, and hold at +0.124 ns before and
+0.126 ns after; the flow of this release does not move them.

Routing
-------

Global routing took 902 s with no overflow (Metal2 32.9%, Metal3 38.2%, Metal4 10.1%, Metal5 8.0% of
resources, 9.86 m), and its antenna repair went from 648 violations to none. The flow's estimate
after global routing read -0.633 ns of setup (TNS -38.7 ns) and -0.060 ns of hold.

Detailed routing converged to no violation in its sixth iteration (43,274 after the first pass,
15,361 after the second), with 8,106,796 um of wire (Metal2 2.13 m, Metal3 3.97 m, Metal4 1.08 m,
Metal5 0.93 m; R9 8.31 m) and 663,167 vias. Three rounds of antenna repair followed (221, 16 and 1
violations; 397, 21 and 4 diodes), each with a detailed route again that ended without violation;
the stage took 1 h 7 min at 12 threads (R12 1 h 48 min at 8).

Routed repair
-------------

The routed repair (``flow/route_eco.tcl``, three rounds, 7,063 s) read its first extraction at
-0.428 ns of setup (TNS -6.19 ns) and -0.065 ns of hold at slow, with slew over the limit at SRAM
inputs and at the slot clock gates' enables before its first pass. After the first round's passes
it read +0.054 / +0.080 ns by its estimate; the second round's extraction read +0.073 / +0.036 ns,
the third +0.073 / +0.079 ns, and the final extraction::

    routed timing, extracted, final:
    worst slack max 0.073
    worst slack min 0.080

It moved 171, then 5 and 5 of its hold buffers to their loads and routed 1,415, 251 and 23 nets
again in its three rounds.

Final database
--------------

``scripts/cell_kinds.tcl`` and ``scripts/clock_nets.tcl`` on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R9, R11)
     - R13
   * - routed cells without fillers
     - 89,753
     - 85,011
   * - clock-tree cells
     - 6,570
     - 4,935
   * - hold buffers
     - 3,172
     - 367 (5,993 um2)
   * - repair buffers
     - 12,366
     - 12,369 (106,990 um2)
   * - antenna diodes
     - 959
     - 887
   * - clock nets, routed length
     - not measured
     - 5,049 nets, 621,875 um: Metal2 198,031, Metal3 211,870, Metal4 107,424, Metal5 104,551

Repair buffers by cause (R13 final against the clock-tree stage of release 1.0's flow, from
``runs/repair_causes.rst``), cells and area in um2: port 335 and 2,435 (341); SRAM 1,285 and
15,464 (1,097); ``u_setup`` split 335 and 3,266 (362); long net 3,905 and 36,252 (3,899); fanout
5,873 and 43,333 (5,869); other 636 and 6,240 (779). The tree took back the hold buffers but not
the repair buffers: none of their causes depends on the clock tree, and no cause was changed in
this release.

Of the 367 hold buffers, 202 stand within 25 um of their nearest load (median 17.6 um); the
farthest are the clock-tree stage's, which the flow does not move (above).

``scripts/clock_report.tcl`` on ``6_final.odb`` with the flow's extraction (``6_final.spef``), one
corner a session, without derates, as the own checks read it:

.. list-table::
   :header-rows: 1

   * - Sinks, corner
     - Release 1.0 (R9's own clock report)
     - R13
   * - ``clk`` registers, slow
     - 3.528 to 4.894 ns (1.365)
     - 1.712 to 2.044 ns (0.332)
   * - ``clk`` registers, fast
     - not recorded
     - 0.804 to 0.996 ns (0.192)
   * - ``clk`` SRAM clock pins, slow
     - 3.615 to 4.246 ns
     - 1.484 to 1.747 ns
   * - ``hclk`` registers, slow and fast
     - not recorded
     - 0.829 to 0.866 ns, 0.350 to 0.377 ns

These figures are low: 27 upper nets of the tree are not annotated in ``6_final.spef`` (sign-off,
below), so the report timed them without their wire. T11 (below) gives the tree's routed figures
with every net annotated: 1.902 to 2.169 ns at slow (0.266 ns of spread).
The base revision's timing models (``make views-base`` on R13's final database, 5% derates, rising
edge) give ``clk`` 1.48 to 2.06 ns at slow, 0.97 to 1.32 ns at typical and 0.67 to 0.94 ns at
fast, and ``hclk`` 0.78 to 0.82, 0.49 to 0.52 and 0.33 to 0.35 ns; they are low for the same
reason, since the views' parasitics come from the same extraction.

Sign-off of the base revision
-----------------------------

``make record`` started the base's sign-off (``signoff run signoff/lobster_bin.toml -j 4 --record``)
at 15:48 beside the ECO revision's flow. Its groups as printed by 16:25 (``build/signoff/base.log``)::

    PASS  lock, design, size, structure, bench, antenna, crossings, grid, equiv, placement
    FAIL  parasitics   0 of 3 items passed, 490 s
    FAIL  electrical   5 of 19 items passed, 490 s
    PASS  slack        42 of 42 items passed, 495 s
    PASS  corners, coverage, macros, exceptions, constrained, clocks, sdc
    FAIL  lvs          10 of 11 items passed, 1701 s

Setup and hold pass at every corner and mode (``slack``, 42 of 42). The failures have three causes,
read from sign-off's reports and checked on the databases:

- **Parasitics.** 27 nets are not annotated at any corner: 25 ``ctree_clk_n*`` and 2
  ``ctree_hclk_n*``, all of them upper nets of the designed tree that routed under the double-width
  rule ``clock_trunk``. Their nets are in sign-off's SPEF, but the resistor network of each falls
  into pieces at a branch point of the wide wire: in ``ctree_clk_n203`` the driver reaches one of
  its three loads, and the other two hang on islands with no resistor to it. An own connectivity
  count of every net in the SPEF files finds the same 27 nets, and no other, in pieces both in
  sign-off's extraction and in the flow's own (``6_final.spef``), so the routed repair and the own
  clock report timed those 27 nets without their wire. The clock figures above, taken from
  ``6_final.spef``, are optimistic below those nets by an amount not measured.
- **Electrical, fanout.** 59 clock nets drive more than 8 loads, the cells' fanout limit, which
  sign-off holds on clocks too: the tree builder's root under 2 taps and 57 clock gates drives 16
  buffers (``clkbuf_0_*``). They stand so at the clock-tree stage already; release 1.0's tree,
  with a buffer every 100 um, had no such net. (``ctree_clk_b165`` shows 25 loads, 17 of them
  antenna diodes, which sign-off does not count as fanout.)
- **Electrical, slew and capacitance.** One net, driven by ``fanout55747`` (a buffer of
  ``scan_en``'s tree), carries 426.9 fF against the 300 fF limit, and its loads see up to
  2.682 ns of slew against 2.507 ns at slow. The routed repair's last round added antenna diodes
  to it after its last timing pass, and its final extraction printed the violation without
  failing the flow.
- **LVS**: one item of 11 failed (opens, below).

Later groups, read at 17:35::

    PASS  power        4 of 4 items passed, 2980 s
    FAIL  routing      4 of 7 items passed, 4505 s
    PASS  ir           2 of 2 items passed, 4925 s
    PASS  rtl          6 of 6 items passed, 5715 s

The routing check's 61 violations (``routing/violations.txt``) are all Min Area on Metal4 (30) and
Metal5 (31) on the ``ctree_clk_n*`` and ``ctree_hclk_n*`` nets of the wide rule. Sign-off's power
run gives 98.1 mW in all (R9 140.4 mW), of which its ``clock`` group of 5,047 instances takes
34.9 mW (35.6%; 1.0: 76.8 mW, 55%), summed from ``power/instances.tsv`` over the instances that
``power/clocks.log`` lists; its static IR drop is 0.33% on ``VDD`` and 0.32% on ``VSS`` (R9 0.552%
and 0.408%).

The run had ended when its log was read at 17:54::

    SIGNOFF FAIL lobster_bin (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its final report (excerpt in ``runs/r13_signoff_excerpt.txt``, written by
``scripts/signoff_excerpt.py``) gives each failed item:

- ``lvs/opens``: 27 opens, the same 27 wide-rule nets, each in 2 to 5 pieces (``ctree_hclk_n215``
  in 5); ``routing/opens``: the same 27 nets, for example ``ctree_clk_b202/A`` does not reach
  ``ctree_clk_b203/X`` on ``ctree_clk_n203``. The wide wires are open at branch points in the
  layout, not only in the extraction.
- ``drc``: 30 ``M4.d`` and 31 ``M5.d`` (minimum metal area 0.144 um2), all on those nets, and
  ``routing/rules`` the same 61 as Min Area.
- ``parasitics``: the 27 nets at each corner.
- ``electrical``: fanout, 59 pins over at every corner and mode; capacitance, ``fanout55747/X``
  426.9 fF at slow, 383.4 fF at typical, 340 fF at fast; slew, 8 pins up to 2.682 ns at slow.

Passing figures: setup +0.073 ns at slow (worst path ``u_vtx_in.head_entry[1]`` to
``u_setup.b[0][48]``), hold +0.080 ns at fast and +0.210 ns at slow; clock-pin slew at typical
93.3 ps against 150 ps (R9 141.77 ps); port skew 0.114 ns; sign-off's mean ``clk`` arrival 1.946 ns
at slow and its clock skew 0.357 ns (both with the 27 nets unannotated); 84,995 placed cells,
1,698,531 um2 of cells, 48.1% utilization; 8,135,351 um of wire; power 98.1 mW; IR drop 0.328%.

With ``--record`` the run wrote its figures (power 98.063 mW, setup +0.073253 ns, hold
+0.08019 ns, wire 8.13535e+06 um, cell area 1.69853e+06 um2) into the clone's ``runs/signoff.csv``;
they were not carried into the project, whose record stays release 1.0's, since the run did not
sign off.

The own checks of the base after sign-off: scan flush passes (8 chains, 4,454 shift cycles at
40 ns), the four-state reset check passes, port registers pass all four rules (``vtx`` 195.5 um),
the clock report as above, and the floorplan check fails one of seven: utilization 48.1% outside
the check's 50 to 56% band around the specification's 53%. The designed tree and fewer hold buffers
took 4,742 cells off R9's count, the outline is fixed, and no cells were added to make up the
figure.

The ECO revision's flow (``make eco`` inside the target, from the base's final database) stopped in
its detailed route with ``DRT-0206 checkConnectivity error``: the router found a break in 25
``ctree_clk_n*`` and 2 ``ctree_hclk_n*`` nets, the same 27 nets whose extraction fell into pieces,
and ``eco/eco.tcl`` gave up after its attempts (``detailed route failed: DRT-0206``). So the wide
wires of these nets are open at their branch points in the final database as the router reads it,
not only in the extraction, and sign-off's LVS and routing checks find the same opens (above).
``make record`` therefore ran no ECO sign-off; it ended at 18:13 with exit status 2. The base's
detailed route of R13 had ended without violation, so the breaks either formed after it (antenna
rounds, routed repair, fill) or were not seen by its check; which, was not found.

So R13 cannot sign off, and release 1.1 is not released from it. The flow after R13 drops the
``clock_trunk`` rule (the upper levels stay on Metal4 and Metal5 at the default width) and splits
every clock net over a fanout of 8 after the tree builder (``lb_ct::split_fanout`` in
``flow/post_cts.tcl``), before the taps are balanced.

T10: the clock-tree stage again with the fixes
-----------------------------------------------

The clock-tree stage of the flow after R13 (no ``clock_trunk`` rule, ``lb_ct::split_fanout 8``
before the balancing) was run again on R13's placement (``3_place.odb``) at 4 threads, in a scratch
folder, with ORFS's ``cts.tcl`` through the flow's ``run`` target::

    [INFO FLW-0957] clock nets over a fanout of 8 split: 59 nets, 118 buffers added
    [INFO FLW-0954] clk: 270 taps, mean register arrival 1.826 to 2.244 ns at slow, 787 delay buffers added
    [INFO FLW-0954] clk: 270 taps, mean register arrival 2.164 to 2.283 ns at slow, 191 delay buffers added

.. list-table::
   :header-rows: 1

   * - Clock-tree stage (placement parasitics)
     - R13
     - T10
   * - clock nets with more than 8 loads
     - 59
     - 0
   * - ``clk`` registers, slow
     - 2.001 to 2.212 ns (0.211)
     - 2.034 to 2.212 ns (0.177)
   * - ``clk`` registers, fast
     - 0.955 to 1.060 ns (0.105)
     - 0.970 to 1.060 ns (0.090)
   * - ``clk`` SRAM clock pins, slow
     - 1.744 to 1.902 ns
     - 1.744 to 1.942 ns
   * - clock-tree cells
     - 4,935
     - 5,130
   * - hold buffers
     - 125
     - 101
   * - setup after the stage's repair
     - -0.137 ns
     - -0.165 ns (``u_regs.cfg_pending``, TNS -0.4 ns)

T10 did not route, so the extraction of the upper nets at default width, the routed spread and
sign-off were not reached. ``flow/route_eco.tcl`` after R13 also counts fanout as sign-off does
(antenna diodes aside), runs up to two more rounds while the extraction shows a violation, and
stops the flow with an error when its final extraction still shows one; that change has not run.

T11: the trunk routed again at the default width
------------------------------------------------

In a scratch session on R13's database after the routed repair (``5_route.odb``), the 51 nets of
the ``clock_trunk`` rule lost the rule and their wires, and were routed again by the incremental
global route and the detailed router at 6 threads (0 violations after four iterations, no
connectivity error, 8,138,832 um of wire in all). ``flow/extract.tcl`` then extracted the database
at nominal, and the own connectivity count of the SPEF found no net in pieces (85,136 nets; 27 in
R13's). ``scripts/clock_report.tcl`` on it:

.. list-table::
   :header-rows: 1

   * - Sinks, corner
     - R13, ``6_final.spef`` (27 nets unannotated)
     - T11, every net annotated
   * - ``clk`` registers, slow
     - 1.712 to 2.044 ns (0.332)
     - 1.902 to 2.169 ns (0.266)
   * - ``clk`` registers, fast
     - 0.804 to 0.996 ns (0.192)
     - 0.918 to 1.068 ns (0.150)
   * - ``clk`` SRAM clock pins, slow
     - 1.484 to 1.747 ns
     - 1.615 to 1.839 ns
   * - ``hclk`` registers, slow
     - 0.829 to 0.866 ns
     - 1.006 to 1.050 ns

So the tree of R13, routed at the default width and fully extracted, reaches its registers at
1.902 to 2.169 ns at slow: a spread of 0.266 ns within the aim of about 0.4 ns, and an insertion
0.17 ns over the aim of about 2.0 ns. T11 was not repaired, filled or signed off.
