P10 to P13: fixed port registers, timing-driven placement and repair without buffer chains
=========================================================================================

Runs P10 to P13 took the RTL of commit 20f685c (unchanged since run P9) through placement and the
clock tree with the flow changes listed below. Slacks are at the slow corner with the 5% derates and
the setup uncertainty of the specification, read with ``report_worst_slack`` and
``find_timing_paths`` on the saved databases, with the constraints read again as after the tree and
placement parasitics scaled per corner as in ``flow/parasitics.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
   * - P10
     - commit a815889's flow without the fixed registers (old pin spans), timing-driven placement
       off, 8 threads
     - tree database: -1.443 ns, TNS -508.4 ns; 54% utilization placed, 58% after the tree
   * - P11
     - commit bb7516c: SRAM capture and port registers fixed, new pin spans, 7 threads, die height
       2,050 um
     - stopped at detailed placement: 33 overlaps between fixed registers (DPL-0033)
   * - P12
     - P11 with timing-driven placement, 4 threads
     - stopped at detailed placement on the same overlaps
   * - P13
     - commit ae22404 (fixed registers reserve the width of their widest drive strength, scan_out
       buffers kept from buffer removal with their supply pins joined) with timing-driven
       placement, 4 threads to the tree, 7 threads on
     - placed (before repair): -0.634 ns, TNS -58.5 ns; tree database after repair: -0.134 ns,
       TNS -0.2 ns; global routing did not end (see below)

What each run showed
--------------------

**P10, the tree database.** The worst paths of ``4_cts.odb`` ran from
``u_setup.setup_box_unknown`` to 223 parser endpoints (-1.44 ns), then output-queue, allocator and
walker paths near -0.9 ns, and ``mem_ready`` to the memory port's output stage at -0.81 ns. The
worst path held a chain of 26 ``rebuffer`` cells (``buf_1``, each driving only the next, 2.2 ns in
all) and a ``nand4_1`` driving 106 fF with a 1.9 ns slew. The repair log shows setup repair ending at
-0.945 ns and the hold repair after it (2,145 buffers, mostly on SRAM inputs and scan data pins)
leaving -1.443 ns.

An experiment on that database, in a scratch session: removing the 60 ``rebuffer`` cells in chains
of three or more alone made it worse (-1.689 ns, TNS -738.6 ns, worst path from
``setup_box_unknown`` to the parser's input FIFO), and a setup repair after it with buffer removal,
sizing, pin swaps and cloning but no new buffers reached -0.453 ns, TNS -17.1 ns, with hold at
-0.011 ns. That sequence is now the repair after the tree (``flow/buffer_chains.tcl``), followed by
the hold repair and a last pass of sizing and pin swaps that cannot undo it.

**P11 and P12.** ``flow/register_placement.tcl`` fixed 892 SRAM capture flip-flops and 365 port
registers before global placement. Repair then sized some of them up in place (``sdfrbpq_1`` to
``sdfrbpq_2``, 0.48 um wider), and detailed placement failed on 33 overlaps between neighbours. Each
fixed register now holds the width of its cell's widest drive strength.

**P13.** With timing-driven global placement and the fixed registers, the placed database before
any repair was at -0.634 ns (TNS -58.5 ns), every failing path starting at the vertex input
registers, which stand against the west edge for both pin revisions: to ``u_regs.cfg_pending``
(-0.63 ns), setup (-0.62 ns), the vertex input head (-0.43 ns) and 236 parser endpoints
(-0.36 ns). After the tree, 565 endpoints failed (-1.074 ns) once the constraints were read again
with the built tree; the repair left -0.215 ns, and after 2,289 hold buffers the database read
-0.134 ns (TNS -0.2 ns), from ``mem_ready`` to the memory port's output stage and from the vertex
head to ``cfg_pending``. Utilization (cells and macros over the core) was 54% placed and 58% after
the tree.

Global routing of P13 (7 threads) ended its 30 overflow rounds with 25 horizontal edges over by one
or two tracks, in the channels between the macros of lane 0 (x 698 to 806 um, y 936 to 1,383 um)
and at the west edge of the east column near lane 3, among output-queue slot clocks and lane read
data. The router then dropped the non-default rule of one clock net at a time and ran its 30 rounds
again after each. P13 was stopped after four such restarts. The same happened in the release run R1
(34 edges over after 25 rounds). A lower Metal3 reserve in ``flow/routing.tcl`` did not reach R1,
because the reserves are stored in the database at the floorplan. The flow now drops the clock
nets' non-default rules before global routing (``flow/pre_global_route.tcl``): R1 then ended its
rounds at 47 edges over (15 on Metal3, 27 on Metal5, at most 6 tracks on one edge) while using
26.9% of the routing resources, and stopped with GRT-0116. The same hook now sets the layer
reserves again, with Metal3 at 0.15 and Metal4 and Metal5 at 0.05.

Tool lines
----------

From the P13 tree stage (``4_1_cts.log``, the repair in ``flow/post_cts.tcl``)::

    [INFO RSZ-0094] Found 565 endpoints with setup violations.
        final |       1 |      48 |        6 |      0 |     3 |    +0.0% |   -0.215 |      -15.7 |       -0.6 |     10 | u_mem_port.mem_data\[49\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 2289 hold buffers.

From the release run R1 (commit 11ddba7, 8 threads to the tree), with the chain removal and the
last sizing pass::

        final |       1 |      58 |       10 |      0 |     3 |    +0.0% |   -0.063 |      -15.5 |       -0.1 |      1 | u_regs.cfg_pending$_DFF_PN0_/D
    [INFO FLW-0930] 0 rebuffer cells in chains of three or more removed
    [INFO RSZ-0032] Inserted 2289 hold buffers.
        final |       1 |       1 |       10 |      0 |     3 |    +0.0% |    0.008 |      -15.4 |        0.0 |      0 | u_mem_port.mem_data\[13\]$_DFFE_PP_/D

So with timing-driven placement the tree database of R1 meets setup at the slow corner by the
repair's own reading (+0.008 ns) with hold repaired to its 0.05 ns margin.
