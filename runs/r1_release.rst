R1: release run, ``make record`` from a clean clone
==================================================

Run R1 is the first whole-run ``make record``: a clean clone of the repository with ``build/``
linked to an empty folder, the flow from synthesis to GDS, then ``signoff run`` over every group with
``--record`` and the own checks. It ran on the RTL of commit 20f685c.

The run was restarted from a saved stage four times, each after a fix committed for the stage that
stopped it; the clone was moved to the fixing commit and the make went on from the last good
database. No stage before the restarted one reads a file that the fix changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Threads
     - Outcome
   * - 0da1176
     - synthesis to global placement
     - 8
     - stopped by the setup check: the 16 supply pins of the ``scan_out`` buffers on no net
       (``global_connect`` passes over cells marked not to be touched)
   * - ae22404
     - floorplan result kept; global placement
     - 8
     - stopped: a placement step of the run killed before it had finished its log in the same folder
   * - 11ddba7
     - from a new clean clone: synthesis to the clock tree
     - 8
     - tree database -0.007 ns on one endpoint, TNS 0.0 ns, hold repaired to its 0.05 ns margin;
       global routing went into restart rounds (34 edges over)
   * - b2dc139
     - global routing with the clock-net rules dropped
     - 12
     - 47 edges over, GRT-0116 (the layer reserves of the floorplan were still in force)
   * - 32050ec
     - global routing with the reserves set again
     - 12
     - no overflow; the congestion picture named a heat map that does not exist, which stopped the
       stage
   * - 77c80c8
     - global routing, detailed routing, routed repair, fillers, GDS, sign-off, own checks
     - 12 for the flow, 8 for ``signoff``
     - see below

Global routing
--------------

No overflow, 24.6% of the resources used (``5_1_grt.log``)::

    Total          4586043       1129640           24.63%             0 /  0 /  0

Timing as global routing leaves it (``flow/post_global_route.tcl``, global-route parasitics)::

    worst slack max -0.808
    worst slack min -0.572
    tns max -11.9

Read on the same database with placement parasitics, setup is -0.001 ns and hold +0.021 ns, so
the global-route estimate adds about 0.8 ns of setup and 0.6 ns of hold miss. The repair on the
routed database (``flow/route_eco.tcl``) works against extracted parasitics.

.. image:: ../doc/images/congestion_r1.png

Utilization (cells and macros over the core) at global routing: 3,434,974 um\ :sup:`2` over
5.867 mm\ :sup:`2`, 58.5%.

Detailed routing
----------------

Detailed routing on 12 threads took 33.5 minutes and ended with no violations
(``5_2_route.log``: ``Number of violations = 0``). Timing of the routed database read by
``flow/route_eco.tcl`` before its repair, against the kit's extraction rules with capacitance scaled
x1.12 at the slow corner and x0.88 at the fast corner::

    routed timing, route:
    worst slack max -1.025
    worst slack min -0.911
    tns max -5.3

and slew over the macros' 0.60 ns limit on block SRAM data, read-enable and write-enable pins (worst
2.42 ns on ``u_lane1.u_block2.u_macro/A_DIN[41]``) and over 2.51 ns on some output-queue head
register inputs and slot clock-gate enables (worst 3.64 ns).

Repair on the routed database
-----------------------------

``flow/route_eco.tcl`` then repaired design rules (105 buffers, 290 resized), setup (21 resized,
its own reading +0.001 ns), found no rebuffer chains and inserted 571 hold buffers, legalized, and
released 4,653 nets for routing again. ``global_route -end_incremental`` on those nets then ran for
more than 40 minutes on one thread inside the router's maze rounds (read with a stack trace of the
running process) with no output, past the session's landing time. The repaired database therefore
has no routed timing yet, and the sign-off of R1 with this stage waits on it.

R1n: the same routed database without the repair stage
------------------------------------------------------

To get a whole-run verdict in the same session, the saved R1 databases up to ``5_2_route.odb`` were
copied to a second clean clone of commit 77c80c8, and ``make record THREADS=6 FLOW_THREADS=6
PRE_FILLCELL_TCL=`` finished them there: filler cells, GDS, ``signoff run --record`` and the own
checks, on the routed database before any routed repair (setup -1.025 ns, hold -0.911 ns by the
figures above).

Sign-off of R1n
---------------

``signoff run signoff/lobster_bin.toml -j 6 --out build/signoff/full --record`` on R1n's
``6_final.odb`` and GDS, every group, both modes, slow, typical and fast corners. Results as the
tool printed them (the pending rows in force were still those of P9):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench, structure, placement, antenna, equiv, coverage, parasitics, corners,
       grid, exceptions, constrained, sdc, macros, power, routing, ir, lvs, gatesim, rtl, mutants
     - pass
   * - crossings
     - fail, 7 of 8: ``reset/rst_n``, each per-unit reset register ``unit_released[N]`` is reset by
       ``rst_n`` directly and feeds its unit's flip-flops, which the reset scheme reads as a first
       synchroniser stage with fanout
   * - electrical
     - fail, 4 of 20: the ``port_buffers`` pending row has nothing under it any more (the
       ``scan_out`` buffers closed it); slew 2.42 ns on a block SRAM's ``A_DIN`` against 0.595 ns at
       slow (510 pins); capacitance 422 fF against 300 fF (45 pins); fanout 13 against 8 on one
       shift-mode net
   * - slack
     - open, 35 of 42: setup -1.025 ns at slow (110 of 33,410 endpoints, TNS -10.7 ns,
       ``u_lane1.oq_after[4]`` to ``u_lane1.head_slots[95]``); hold -0.911 ns slow, -0.571 ns
       typical, -0.384 ns fast (833 endpoints at slow, into the gated output-queue slot registers)
   * - clocks
     - open, 14 of 16: clock-pin slew 700 ps at typical against 150 ps on the gated slot registers
       (475 of 15,765 pins)

The setup figure is the same as the repair stage's own reading before its repair. The mutant
survivors are those listed in the README's open items. ``signoff/pending`` now carries the R1n
figures, drops the ``port_buffers`` row and adds the crossing row.

The hold misses and the clock-pin slew come from one cause: the gated clocks of the output-queue
slot registers reach their flip-flops with up to 700 ps of slew at typical, so the slot registers
capture late and every short path into them (SRAM read data, scan data) misses hold. The tree
builder does not hold the slew of nets behind the clock gates; this is the first thing to fix
before the routed repair, which inserted 571 hold buffers against the same misses.

The tool's verdict line::

    SIGNOFF FAIL lobster_bin (not signed off): 24 passed; failed: crossings, electrical; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC passed (3 of 3, 4,406 s). The figures of the run are in ``runs/signoff.csv`` (``--record``).

Own checks after it (``make record`` runs them whatever the verdict): the floorplan and scan
target check passed outline, macros, channels, pins, layers and scan (8 chains: seven of 2,190 or
2,191 flip-flops on ``clk``, one of 430 on ``hclk``) and failed utilization, 58.6% on the routed
database against 50 to 56%. That failure stopped the recipe, so the port-register, clock-report,
scan-flush and four-state checks did not run in R1n.

The port-register check was then run by hand on R1n's ``6_final.odb``
(``scripts/port_registers.tcl``): memory registers at most 96.5 um from their pins, handoff 66.8 um,
vertex 113.0 um and 224.9 um from the north core edge, all within their limits, but it failed on
``mem_ready``: no register within four cells of the pin, since the repairs put more cells between
the pin and its output-stage registers. The scan flush was started by hand and had not ended when
this record was written.
