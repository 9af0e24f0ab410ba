B0: clock-tree slew, global-route repair and the vertex head
============================================================

Run B0 took commit c97ab21 (RTL 20f685c, the RTL of R1) from a clean build to global routing on
8 threads, with the 1,950 um outline, to find the flow changes for the next release run. Synthesis
to the tree database took 30 minutes. Slacks are at the slow corner with the 5% derates and the
setup uncertainty, read on the saved databases with the constraints as after the tree and the
placement parasitics scaled per corner as in ``flow/parasitics.tcl``.

Vertex head at placement
------------------------

On ``3_3_place_gp.odb`` the worst setup slack was -0.935 ns (TNS -59.1 ns). Every failing path
starts at ``u_vtx_in.head_entry``, the head register of the vertex port, which stands with the
other vertex port registers at the top of the west edge, about 1,400 um from the parser, setup and
register units::

    -0.935     1 u_vtx_in.head_entry -> u_regs.cfg_pending
    -0.824     1 u_vtx_in.head_entry -> u_regs.apply_seen
    -0.621    68 u_vtx_in.head_entry -> u_vtx_in.head_entry
    -0.507     1 u_vtx_in.head_entry -> u_parser.tri_x1
    -0.504    11 u_vtx_in.head_entry -> u_setup.setup_pointer

A register stage between the port and the parser's decode was worked through on the RTL and
dropped. Within a strip the port takes the three beats of each vertex on consecutive edges, a lone
triangle's latency is exactly 6 cycles (the bench requires it), and the launch of one triangle needs
the window count of the one before, which reaches the parser two edges after its launch. The loop
from launch to the acceptance of the next completing beat therefore has no spare cycle at three
cycles per triangle. A parser-side beat register costs one cycle in that loop, and reading only
registered parser signals in the vertex port costs another, so the retimed design would either
drop to four cycles per triangle or need the launch terms two cycles earlier, which is a change of
the acceptance architecture. The placed-timing target of -0.36 ns is therefore not met at placement.
The repair after the tree closes these paths (R1: -0.007 ns on one of them), and they did not
appear among the routed misses of R1.

Clock-pin slew after the tree
-----------------------------

On the tree database ten register clock pins had more than 250 ps of slew at slow and 27 more than
200 ps. The worst, 0.493 ns on ``u_lane0.u_tail.rd_data[6]``, is driven by an H-tree buffer that
stands 804 um from its loads: where a branch point falls into a macro column or a sparse region, the
buffer is legalized far from its sinks. The head slot registers of lane 0 read 0.265 ns behind a
level-5 buffer 748 um away. ``repair_clock_nets -max_wire_length 250`` on the same database left a
worst of 0.182 ns (8 pins over 150 ps at slow), and 150 um gave 0.231 ns.

The long-wire buffers sit on some branches only, so they add skew. Clock arrivals at slow:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree only (ns)
     - With 250 um leaf wires (ns)
   * - output-queue slot registers
     - 3.30 to 3.88
     - 3.63 to 5.01
   * - SRAM capture registers
     - 3.38 to 4.23
     - 3.60 to 4.88
   * - SRAM clock pins
     - 3.49 to 3.78
     - 3.81 to 4.37

Hold repair after the tree grew from 2,927 endpoints and 2,560 buffers to 5,154 endpoints and
4,090 buffers. The clock-slew target is a sign-off check and the hold buffers are not, so the leaf
wires are buffered (``flow/post_cts.tcl``). ``clock_tree_synthesis -balance_levels`` gave the same
arrivals as without it. Of the insertion delay, 1.1 ns is the chain of seven buffers from the
``clk`` pin on the north edge to the root at the middle of the core, which all sinks share.

Repair at global routing
------------------------

The first global route of B0 (before the leaf-wire buffers) ended with no overflow after 15 extra
rounds, 24.5% of the resources, and read -0.579 ns setup, -0.960 ns hold and TNS -12.7 ns at
global-route parasitics. The new repair at that point (``flow/post_global_route.tcl``) stopped at
once::

    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

because it ran inside the router's incremental window. The stock flow repairs outside the window
and opens it only around legalization; the hook now does the same.

With the leaf-wire buffers and their 1,530 extra hold buffers, the second global route of B0 ended
its 30 rounds with 6 overflowing edges (5 on Metal3, 1 on Metal5) and stopped (GRT-0116). The
release run after B0 uses the outline of 2,050 um, whose core is 11% larger.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - global placement
     - -0.935 (TNS -59.1)
     - not timed
     - vertex head paths only
   * - tree, first build
     - 675 endpoints before repair
     - 2,927 endpoints, 2,560 buffers
     - no rebuffer chains
   * - tree, with 250 um leaf wires
     - 784 endpoints before repair
     - 5,154 endpoints, 4,090 buffers
     - 24 rebuffer cells removed
   * - global route, first build
     - -0.579 (TNS -12.7)
     - -0.960
     - 0 overflow; repair stopped at EST-0104
   * - global route, with 250 um leaf wires
     - not reached
     - not reached
     - 6 overflowing edges, GRT-0116

Not run: detailed routing, extraction and sign-off of B0.
