R15: the scan_en tree and the sign-off fixes of R14
===================================================

R15 is ``make record FLOW_THREADS=8 THREADS=12`` in a clean clone of commit 43f5d9c with an empty
build folder, started at 04:09 UTC. It carries R14's RTL (b6e9c5a) and three fixes of R14's
sign-off failures: the ``scan_en`` tree (``flow/scan_enable_tree.tcl``), the constraints' input
delay on ``hclk`` for ``scan_en`` in the shift mode in place of the 40 ns ``set_max_delay``, and a
routed repair that aimed at 294 fF.

Flow to detailed route
----------------------

Placement repeats R14's: global placement at 8 threads (1,468 s) gave the same figures as R14's at
12 (detailed placement -0.757 ns, TNS -1.77 ns), and the ``scan_en`` step found the same chain::

    [INFO FLW-0961] scan_en: 2452 placed buffers removed, 2340 buffers in 4 levels, at most 8 loads each
    [INFO FLW-0957] clock nets over a fanout of 8 split: 65 nets, 130 buffers added

The clock-tree stage took 416 s and global routing 600 s, with no overflow and 10,016,251 um of
wire (R14: 9,906,292 um; the tree's buffers sit at its groups' centres). Detailed routing and its
antenna rounds took 3,866 s at 8 threads, with 0 violations. The routed repair started from
-0.470 ns of setup and -0.095 ns of hold on the flow's extraction (R14: -0.255 and -0.054).

The routed repair stops
-----------------------

Three minutes into the routed repair the flow stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_3/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gated_3
    Error: fillcell.tcl, 16 RSZ-3006

The design's capacitance limit, lowered to 294 fF for the whole stage, made ``scan_out_gated_3``
a violation for the second ``repair_design`` of the first pass (the one with ``scan_mode`` free),
and its only load, the chain's output buffer, may not be touched. Commit e7faeb6 keeps the
library's limits for the repair and uses the 294 fF limit only to decide whether a round has
anything to repair; the final check counts against 300 fF on every pin, as sign-off does.

R15 resumed
-----------

At 06:19 the clone was moved on to e7faeb6, which changes ``flow/route_eco.tcl`` alone against
43f5d9c, and ``make record FLOW_THREADS=8 THREADS=12`` ran again in it, so the flow started
again at the routed repair from R15's ``5_2_route.odb``. It stopped at the same place with the
same RSZ-3006, so the lowered limit had not been the cause: the second ``repair_design`` of the
pass, with ``scan_mode`` free, would buffer ``scan_out_gated_3`` whatever the limit, and in R14 it
had not. Why R15's net differs from R14's was not traced.

Commit 1ed350f leaves the nets between the chains' output gates and their ``dont_touch`` buffers
as built (``set_dont_touch`` on ``scan_out_gated_*``; the gates may still be resized). At 06:23
the clone was moved on to 1ed350f and the target ran again from the routed repair; its first
round passed the point of both stops (146 hold buffers, 235 moved to their loads). The clone's
``signoff/pending`` was emptied before each resumption, so that the sign-off verdict is the
run's own and no row stands over a check that the fixes may have cleared.

R15's end
---------

The session that ran R15 stopped at about 06:40, which ended the run during the first round's
detailed routing of the repaired nets (``5_3_fillcell.tmp.log``: round 1 had placed 591 new or
resized cells and was routing 1,701 nets again; estimated worst slack +0.057 ns setup and
+0.026 ns hold after re-annotation). Its routed repair counted three capacitance violations left
at the end of each pass of ``repair_design`` with ``scan_mode`` free, which were not identified.
R15 was not resumed: the next full run, R16, starts from a clean checkout of 4a2514b, whose
constraints also change (clk and hclk taken as one shift clock in the ``shift`` mode).
