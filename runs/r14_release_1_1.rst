R14: release 1.1 with the repaired RTL, from a clean checkout
===========================================================

R14 is ``make record FLOW_THREADS=12 THREADS=8`` in a clean clone of commit b6e9c5a beside the
working tree, with ``build`` a link to an empty folder. The target started at 01:17 UTC. It is the
first full run of the flow after R13: the upper clock levels routed at default width (no
``clock_trunk`` rule), every clock net over a fanout of 8 split after the tree builder, and a routed
repair that counts fanout as sign-off does and stops with an error when its final extraction still
shows a violation. It is also the first layout of the RTL frozen at b6e9c5a: an off-screen
completing vertex waits for an output-queue entry to spare in every lane, and the staged bundle
after ``hresetn`` is the defaults. Its constraints time ``hresetn`` with the AHB-Lite budget of
7.6 ns and ``scan_en`` in the ``shift`` mode.

At 01:45, during detailed placement, the clone was moved on to commit 9931a29, which adds the bench
phases, the two-tile run, the mutant proof list and the documents. No input of the flow changed
between the two commits (``git diff --stat b6e9c5a 9931a29`` names no file under ``rtl/``,
``flow/``, ``constraints/``, ``eco/`` or ``signoff/``), so the sign-off of R14 judges the testbench
of 9931a29.

Placement
---------

Global placement took 1,194 s at 12 threads (R13: 2,217 s). ``scripts/port_registers.tcl`` on
``3_place.odb`` passes all four rules: ``vtx`` farthest 195.5 um from its west pin (limit 300),
160.6 um at most from the north core edge (``vtx_data[11]``), ``mem`` 164.1 um, ``rnd`` 115.4 um.

.. list-table::
   :header-rows: 1

   * - Flow's metrics, slow, ideal clocks
     - R13
     - R14
   * - Global placement WNS, TNS
     - -4.091 ns, -1,416.5 ns
     - -1.333 ns, -40.8 ns
   * - Detailed placement WNS, TNS
     - -1.191 ns, -45.4 ns
     - -0.757 ns, -1.77 ns

The aim of -0.36 ns at detailed placement is not met. The difference from R13 in global placement
is not traced to one cause: the RTL change adds a constant load to the staged bundle and a term to
the parser's acceptance, and the placement starts from another netlist.

Clock tree
----------

The script's log::

    [INFO FLW-0956] clk: longest edge of each level 642/651/357/595 um
    [INFO FLW-0952] clk: 7707 sinks in 161 groups, 112 clock gates; 4 levels of fanout 4/4/4/8 above the taps, repeaters per level 0/0/0/0, 0 on the root edge of 1884 um
    [INFO FLW-0953] 221 clock buffers placed above the taps and at them, 169 tap nets and 112 gate nets left to the tree builder
    [INFO FLW-0957] clock nets over a fanout of 8 split: 65 nets, 130 buffers added
    [INFO FLW-0954] clk: 273 taps, mean register arrival 1.786 to 2.262 ns at slow, 850 delay buffers added
    [INFO FLW-0954] clk: 273 taps, mean register arrival 2.175 to 2.307 ns at slow, 163 delay buffers added
    [INFO FLW-0954] hclk: 8 taps, mean register arrival 1.079 to 1.086 ns at slow, 0 delay buffers added

The stage's repair ended at +0.014 ns of setup with 7 buffers and 30 resized cells, and added 148
hold buffers. After the stage (``4_1_cts.odb``, placement parasitics, ``scripts/clock_report.tcl``,
``scripts/cell_kinds.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - R13
     - R14
   * - ``clk`` registers at slow
     - 2.001 to 2.212 ns (0.211)
     - 2.051 to 2.301 ns (0.250)
   * - ``clk`` registers at fast
     - not recorded
     - 0.965 to 1.143 ns (0.178)
   * - ``clk`` SRAM pins at slow
     - 1.744 to 1.902 ns
     - 1.889 to 1.967 ns
   * - ``hclk`` registers at slow
     - 1.044 to 1.070 ns
     - 0.995 to 1.008 ns
   * - clock-tree cells
     - 4,935
     - 5,073
   * - hold buffers
     - 125
     - 148 (2,417 um2; 25 within 25 um of their load, median 55 um)
   * - repair buffers
     - 12,108
     - 12,332
   * - clock nets over a fanout of 8
     - 59
     - 0 (65 split)

Global route
------------

Global routing took 378 s with no overflow (Metal2 33.1%, Metal3 38.0%, Metal4 10.4%, Metal5
7.9%) and 9,906,292 um of wire. The flow's metrics at global route read -0.702 ns setup (TNS
-16.8 ns) and -0.053 ns hold, with 410 slew and 3 capacitance violations for the routed repair.

Detailed route and routed repair
--------------------------------

Detailed routing and its antenna rounds took 2,656 s (``5_2_route``), with 0 violations at the end
of each round. The routed repair (``5_3_fillcell``, 2,922 s, 8 threads in the router) started
from -0.255 ns of setup and -0.054 ns of hold on the flow's extraction. Round 1 put 22 buffers
beside SRAM inputs, 1 at the loads of a net over its capacitance limit, raised 16 buffers and put
33 beside weak drivers, inserted 187 hold buffers and moved 312 to their loads, and routed 1,939
nets again. Round 2 routed 255 nets again, and round 3 found nothing to repair::

    routed timing, extracted, final:
    worst slack max 0.060
    worst slack min 0.042
    tns max 0.00

The final check lists six clock nets over a fanout of 8 (9 to 11 loads). Each of them drives 8 or
fewer buffers and one to four antenna diodes (``sg13g2_antennanp``), which the limit leaves aside,
so the routed repair's own count (diodes aside) was clean and it ended without error.

Final database
--------------

``6_final.odb`` (``scripts/cell_kinds.tcl``, ``scripts/clock_nets.tcl``, and
``scripts/clock_report.tcl`` with ``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - routed cells without fillers
     - 85,011
     - 85,890
   * - clock-tree cells
     - 4,935
     - 5,073
   * - hold buffers
     - 367 (202 within 25 um of their load)
     - 495 (8,083 um2; 335 within 25 um, median 9.4 um)
   * - repair buffers
     - 12,369
     - 12,619 (port 371, SRAM 1,340, setup split 270, long net 3,966, fanout 5,851, other 821)
   * - antenna diodes
     - 887
     - 1,117
   * - cell and macro area
     - 3,201,764 um2 (48.1%)
     - 3,209,275 um2 (48%, the flow's report)
   * - wire
     - 8,106,796 um
     - 8,209,009 um, of which clock nets 635,764 um (Metal2 197,430, Metal3 214,126, Metal4
       111,405, Metal5 112,804)
   * - ``clk`` registers at slow
     - 1.712 to 2.044 ns (27 nets unannotated); 1.902 to 2.169 ns rerouted (T11)
     - 1.982 to 2.317 ns (0.335)
   * - ``clk`` registers at fast
     - 0.918 to 1.068 ns (T11)
     - 0.967 to 1.175 ns (0.208)
   * - ``clk`` SRAM pins at slow
     - 1.615 to 1.839 ns (T11)
     - 1.828 to 1.971 ns
   * - ``hclk`` registers at slow
     - 1.006 to 1.050 ns (T11)
     - 0.979 to 0.996 ns

The flow ended at about 03:35, 2 h 18 min after the start (R13: 4 h 38 min).

Base sign-off
-------------

``signoff run signoff/lobster_bin.toml -j 4 --out build/signoff/full --record`` from 03:35 to
05:03 (DRC 5,280 s)::

    FAIL  electrical   17 of 19 items passed, 582 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _117655_/Y 300.8 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _117655_/Y 300.8 fF (at most 300)
    FAIL  slack        40 of 42 items passed, 585 s
            fail setup/shift/slow_1p08V_125C: -19.311 ns (at least 0), scan_en to u_lane1.u_block2.dout[0]$_DFF_P_/SCE; 6461 of 49920 endpoints miss, by 3.171e+04 ns in all
            fail setup/shift/typ_1p20V_25C: -3.4814 ns (at least 0), scan_en to u_lane1.u_block2.dout[0]$_DFF_P_/SCE; 112 of 49920 endpoints miss, by 216.8 ns in all
    FAIL  sdc          22 of 23 items passed, 1549 s
            fail limits/shift: set_max_delay: 40 (at most 7.25)
    SIGNOFF FAIL lobster_bin (not signed off): 26 passed; failed: slack, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, LVS, DRC, routing, antenna, parasitics, clocks and power among them. The
excerpt is ``runs/r14_signoff_excerpt.txt`` (``scripts/signoff_excerpt.py``).

Causes:

- ``scan_en`` in the shift mode, timed for the first time. The placer's ``repair_design`` fixed the
  fanout of its 16,089 loads as a chain: each ``sg13g2_buf_1`` drives seven loads and the next
  buffer, about 90 deep to the farthest scan flip-flops, 23 ns and more from the port. The flow sets
  no setup on ``scan_en``, so nothing in it saw the chain. 2,453 buffers served the net.
- The constraints bound ``scan_en`` towards the ``hclk`` chain by a ``set_max_delay`` of 40 ns, the
  shift period, and the locked limits allow no ``set_max_delay`` over 7.25 ns.
- ``_117655_/Y`` reads 300.8 fF in sign-off's extraction and under 300 fF in the routed repair's.

Fixes, after R14 and not in it: ``flow/scan_enable_tree.tcl`` takes the chain out before the clock
tree and groups the loads by place into a tree of ``sg13g2_buf_8``, at most eight loads to a
buffer (on R14's ``3_place.odb`` in a scratch session: 2,340 buffers in four levels, 4 repeaters
on the port's wire, worst ``scan_en`` endpoint in the shift mode at slow from -15.21 ns to
+18.94 ns with placement parasitics). The constraints give ``scan_en`` the 16 ns test budget
against ``hclk`` as well and cut each clock's budget at the other clock's endpoints (checked in
sta on R14's placement). The routed repair aims at 294 fF.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0 (R9, R11)
     - R14
   * - setup, func, slow
     - +0.0677 ns
     - +0.0253 ns (``mem_ready`` to ``u_mem_port.mem_data[5]``)
   * - hold, fast / slow
     - +0.052 / +0.256 ns
     - +0.0415 / +0.2297 ns
   * - setup, shift, slow / typical
     - not timed from ``scan_en``
     - -19.311 / -3.481 ns
   * - clock-pin slew, typical
     - 141.77 ps
     - 118.85 ps
   * - port skew
     - 0.309 ns
     - 0.211 ns
   * - ``clk`` mean arrival, slow
     - not recorded
     - 2.211 ns
   * - power, typical, workload
     - 140.4 mW, clock 76.8 mW
     - 99.2 mW, clock 36.0 mW (36.3%)
   * - static IR drop
     - 0.552% VDD, 0.408% VSS
     - 0.363% VDD, 0.348% VSS
   * - utilization
     - 51.2%
     - 48.3%
   * - wire
     - 8.31 m
     - 8.21 m, 674,079 vias

The recovery and removal of ``hresetn``, now with its 7.6 ns budget, read +0.756 ns of removal at
slow and +0.229 ns at fast; recovery's worst path at slow starts at ``unit_released[6]`` (+2.446 ns).

Own checks and views
--------------------

The base's own checks in the target: scan flush PASS (eight chains, 4,454 shift cycles at 40 ns),
four-state reset PASS, port registers PASS, clock report as above, and the floorplan check 6 of 7
(utilization 48.3% against its 50 to 56% band).

The ECO revision's flow ran from R14's final database beside the base's sign-off, and its sign-off
ended before 06:39 with the base's three failures, the frozen check passing::

    SIGNOFF FAIL lobster_bin_eco (not signed off): 27 passed; failed: slack, electrical, sdc; not applicable: rebuilt, levels, faults, record

``scripts/check_eco.tcl`` passes (no clock-tree cell, clock net or flip-flop changed; 6 clock nets
reworked in part by the router, -2.07 to +5.28 um; the 70 vertex pins moved and no other; 44 of
64,734 other cells changed, 0.07%), and the check made bad fails as it must. ``make record`` ended
with exit status 2.

``scripts/port_registers.tcl`` on the ECO revision's ``6_final.odb`` (run by hand as soon as the
ECO flow wrote it, and again in the target) passes all four rules: ``vtx`` 218.4 um from its pin on the north edge, 160.6 um
from the north core edge, ``mem`` 164.1 um, ``rnd`` 115.4 um. This is the first ECO database on
which the check passes (R9's ECO: 310.8 um).

``make views-base views-ports-base`` and ``make views-eco views-ports-eco`` (``FLOW_THREADS=2``,
in the clone, beside the sign-offs) passed: every port within 2 ps between the views' ``func`` SDC
and the project's constraints at slow and fast, for both revisions. The views carry R14's
constraints, with the 40 ns ``set_max_delay`` in the ``shift`` SDC.
