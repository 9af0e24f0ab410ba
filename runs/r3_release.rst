R3: release run with split slot clock gates, copies of the head select and the routed repair
==========================================================================================

Run R3 is the release run of RTL commit 781c0b0, which gives every output-queue entry and the head
one clock gate per block SRAM's 64 bits (three in place of one), and the head select eight kept
copies of ``oq_after``, one per 32-bit part; the floorplan of that commit cuts the rows 3 um around
the macros. It was built from a clean clone on 8 threads to the routed database
(``5_2_route.odb``), then finished at commit 44e29e6 in the same clone with ``make flow-finish``
and signed off with ``make record``; between the two commits only ``flow/post_cts.tcl`` (not
rerun, since the tree was built) and ``flow/route_eco.tcl`` (the routed repair) changed. Slacks are
at the slow corner with the 5% derates and the specification's uncertainty. Timing at placement and
global route is from the flow's reports and an own session on the saved database.

Placement
---------

Synthesis mapped 67,862 cells, 1,857 of them buffers, and 16,240 flip-flops
(``scripts/unit_cells.sh 4`` at commit 781c0b0; 64,960 at 20f685c). Global placement read -2.00 ns
(TNS -1,141 ns) and detailed placement -1.48 ns (TNS -685 ns), both on the vertex head loop from
``u_vtx_in.head_entry`` through the parser's decode and back (R2: -1.35 and -0.80 ns). The placed
target of -0.36 ns is not met (``runs/b0_tree.rst``).

Clock tree
----------

The leaf wires were buffered to 250 um (297 buffers on 177 nets). The repair after the tree found
1,143 failing setup endpoints, removed 14 rebuffer cells in chains, and left -0.310 ns on 199
endpoints (TNS -23.6 ns), all on the vertex head loop into ``u_regs.cfg_pending`` and the parser;
it inserted 2,301 hold buffers for 2,253 endpoints (R2: 3,000). Clock arrivals at slow from the
tree database (placement parasitics) and at global route (own session):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree (ns)
     - Global route (ns)
     - R2 at global route (ns)
   * - output-queue slot registers (4,608)
     - 3.95 to 4.87
     - 4.08 to 5.35
     - 4.10 to 6.99
   * - link and address registers of the entries (1,636)
     - 4.06 to 4.79
     - 4.22 to 5.02
     -
   * - SRAM capture registers (892)
     - 4.26 to 5.62
     - 4.38 to 6.06
     - 4.09 to 5.36
   * - SRAM clock pins (20)
     - 4.00 to 4.59
     - 4.16 to 5.46
     - 4.24 to 4.76
   * - clock gates (112)
     - 2.86 to 3.98
     - 3.00 to 4.25
     -

With one gate per SRAM part, the slot registers' lateness at global route fell from 2.9 ns to under
1 ns, and one register clock pin was over 200 ps of slew at slow (own session). The late SRAM pin
is ``u_lane2.u_tail.u_macro`` (5.458 ns, 1.0 ns after the other SRAMs): its leaf net ends in a
2x wire buffer (``max_length54232``, from the leaf-wire buffering) that drives 210 fF with 0.66 ns
of slew, and the 4x buffer after it takes 0.61 ns. Raising the tree's 86 buffers below 8x to
``sg13g2_buf_8`` on R3's tree database (own session, global route of 30 rounds) took that pin to
4.911 ns and the SRAM pins' spread from 1.30 to 0.85 ns, at -0.675 ns setup and -0.719 ns hold;
that step is in ``flow/post_cts.tcl`` from commit 44e29e6 (run R3c below).

Global routing
--------------

No overflow, 21.11% of the resources (R2: 22.2%), 9.89 m of wire. With global-route parasitics:
-0.676 ns setup (TNS -83.6 ns) and -0.741 ns hold (R2: -0.631, -41.4 and -2.159 ns). The worst
setup groups (own session)::

    -0.676     1 u_setup.partial[*][*] -> u_setup.setup_zero
    -0.633    15 u_lane2.u_tail.rd_data[*] -> u_lane2.u_block1.u_macro/A_BM[*]
    -0.556     3 u_alloc.served[*] -> u_lane3.u_tail.u_macro/A_DIN[*]
    -0.519     5 u_parser.pw_addr[*] -> u_parser.pw_addr[*]
    -0.484    19 u_walker.sent_last[*] -> u_walker.first_value[*][*]

The output-queue select (``oq_after`` to ``head_slots``), R2's worst routed path, is no longer
among them. The hold misses now end mostly at SRAM inputs, most of them at the late tail SRAM of
lane 2::

    -0.741     9 u_lane*.walk_entry[*] -> u_lane*.u_tail.u_macro/B_ADDR[*]
    -0.706     7 u_lane*.clear_address[*] -> u_lane*.u_tail.u_macro/A_ADDR[*]
    -0.552    35 u_lane*.stage8_pointer[*] -> u_lane*.u_block0.u_macro/A_DIN[*]

Detailed routing
----------------

No violations, then three antenna rounds (163, 13 and 2 nets); 58 minutes in all on 8 threads.

Routed repair
-------------

Against the kit's extraction scaled to the corners, the routed database read -1.222 ns setup (TNS
-22.5 ns) and -0.954 ns hold, with slew up to 5.65 ns on the enables of the slot clock gates (a
long net from the lane's write-position decode to three gates per entry). ``flow/route_eco.tcl``
repaired 221 slew, 16 fanout and 9 capacitance violations (81 buffers, 22 cells resized), closed
setup on its parasitics (+0.003 ns; 26 buffers, 25 cells resized) and hold on 281 endpoints.
Of 437 new or resized cells it placed around 99,512 locked ones, freeing the 1,105 cells that they
overlapped; 1,514 nets were touched (R2: 8,310). The new global route of the whole design ended
with no overflow after 6 rounds, at 21.18% of the resources.

Detailed routing of the new route ended with no violations, but with 521 antenna nets: the first
route's layer jumpers went with its wires, and the routed repair had no antenna step on its global
route. Three antenna rounds took them to 59, 4 and 1 (a detailed route each); the routed repair
took 73 minutes on 8 threads in all. Its extraction after the new route read -0.185 ns setup (TNS
-3.1 ns), -0.111 ns hold, and slew up to 1.48 ns on block SRAM write enables (``A_WEN``) and data
inputs, whose nets the repair had judged by their placement estimate. That extraction also dropped
the router's patches from the wires before the databases were saved (see sign-off).

Sign-off
--------

``make record THREADS=8 FLOW_THREADS=8`` in the same clone at commit 44e29e6::

    SIGNOFF FAIL lobster_bin (not signed off): 22 passed; failed: routing, antenna, drc;
    open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone stands outside the project's folder, where the
locked limits are not found.

.. list-table::
   :header-rows: 1

   * - Group
     - R2n
     - R3
   * - slack, setup at slow
     - -1.224 ns, 193 endpoints, TNS -25.75 ns
     - -0.185 ns, 91 of 33,850 endpoints, TNS -3.10 ns; ``u_lane2.u_tail.rd_data[3]`` to
       ``u_parser.margin_last[10]``
   * - slack, hold
     - -1.720 ns slow, -0.818 ns fast, 856 endpoints
     - -0.074 ns slow (6 endpoints), -0.104 ns typical, -0.111 ns fast (38 endpoints), at SRAM
       data inputs (``u_lane2.stage8_pointer[0]`` to ``u_lane2.u_block0`` ``A_DIN[0]``); shift
       mode -0.041 ns slow
   * - clocks, clock-pin slew at typical
     - 327 ps, 13 pins
     - 191 ps, 1 pin (``u_lane0.entry[4].slots[94]``)
   * - clocks, port skew
     - 0.675 ns, 1 of 374
     - 1.180 ns at slow, 2 of 373 (``u_lane2.u_block0.dout[57]`` at 5.168 ns against a mean of
       3.989 ns)
   * - electrical
     - slew 2.26 ns, 482 pins; 34 pins over 300 fF; fanout 13
     - slew 1.477 ns on a block SRAM ``A_WEN``, 394 pins at slow; 7 pins over 300 fF (360.6 fF);
       fanout 13 in the shift mode
   * - antenna
     - passed
     - 1 net, ratio 214.9 against 200, on Metal2 at ``u_lane2.oq_data[143]``
   * - routing
     - passed
     - 15,604 Metal2, 2,622 Metal3 and 1,160 Metal4 minimum-area errors, 16 Metal2 spacing, 1
       NS_Metal; sign-off notes that no wire has a patch
   * - drc
     - 2 NW.b1
     - no NW.b1; 67,384 M2.d, 8,432 M3.d, 2,862 M4.d (minimum area), 8 M2.a and 13 M2.b; DRC took
       4,445 s
   * - IR drop, power
     - 0.41% VDD, 0.42% VSS; 132.4 mW
     - 0.54% VDD, 0.42% VSS; 137.9 mW (typical, workload)
   * - LVS, equivalence, gate simulation, crossings
     - passed
     - passed
   * - coverage, mutants
     - 99.8% and 99.6%; 29 of 30 and 19 of 20
     - the same

The minimum-area errors follow from the routed repair's extraction after its new route:
``extract_parasitics`` drops the router's patches, and the session then saved
``5_2_route_eco.odb`` and, after the filler cells, the databases that the GDS is written from.
From commit 29685e6 the routed repair no longer extracts after its route, and from 98f67b2 it
repairs antennas on its new global route. The Metal2 width and spacing errors lie near the west
macro column and were not traced; whether they share the cause is not known.

Own checks on R3's final database (``make record``): floorplan check passed (utilization 53.9%:
cells 2,002,412 um2 and macros 1,503,233 um2 over 6,502,300 um2; eight scan chains), port registers
passed (mem 164.1 um, rnd 135.3 um, vtx 114.8 um, 224.9 um from the north edge), and the clock
report, from the flow's final SPEF::

    clock sinks     corner  count    min_ns   mean_ns    max_ns  skew_ns
    clk   registers slow   15527     3.545     3.903     5.443    1.898
    clk   registers fast   15527     1.585     1.752     2.512    0.926
    clk   sram      slow      20     3.636     4.044     4.792    1.156
    clk   sram      fast      20     1.626     1.819     2.144    0.519
    hclk  registers slow     430     1.006     1.126     1.136    0.130
    hclk  registers fast     430     0.454     0.506     0.515    0.061

The scan flush passed (eight chains, 4,454 shift cycles, every flip-flop checked in every cycle
after its chain filled) and the four-state reset check passed on the RTL. The target
``make record`` exited with 1, as it must on a failed sign-off.

At 53% the cells and macros of R3 (3,505,645 um2) would take a core of 6.614 mm2, a die of about
3,308 x 2,067 um at 1.6:1; the present outline gives 53.9%. The outline is not locked, since the
RTL is not frozen (run R4).

E1: trials of the routed repair on R2's routed database
-------------------------------------------------------

Before R3 reached routing, the routed repair was tried on R2's ``5_2_route.odb`` in a work folder of
its own (``do-5_3_fillcell`` with the working copy's ``flow/route_eco.tcl``, 6 threads). Each trial
repaired the extracted database (repair_design, setup, hold; the first two with the removal of
rebuffer chains, the first inserting 1,109 hold buffers) and then differed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - every unchanged cell locked in the detailed placement
     - stopped at DPL-0033: a resized flip-flop (``u_lane0.u_block2.dout[13]``, to
       ``sg13g2_sdfrbpq_2``) was left overlapping the tie cell beside it
   * - cells within 4 um of a change freed, incremental global route of the touched nets, changed
       nets estimated from the global route
     - 882 setup endpoints failing against 188 with the placement estimate; then GRT-0229 (an
       edge's usage below zero) after the removal of 12 rebuffer cells in chains
   * - the same without buffer removal, placement estimate
     - 216 hold buffers, 1,309 new or resized cells, 8,153 cells freed, 6,564 touched nets; the
       incremental global route ran over 15 minutes in ``FastRouteCore::mazeRouteMSMD`` under
       ``GlobalRouter::updateDirtyRoutes`` (gdb) and was stopped
   * - only the cells that new or resized ones overlap freed (3,272), incremental route
     - 4,536 touched nets; the incremental route did not end either, and was stopped
   * - the same placement, every signal wire out, full global route of 30 rounds
     - 88 overflowing edges (R2's own routed repair, with a free placement: 670)
   * - the same with 100 rounds and the overflow passed on
     - 119 overflowing edges after 100 rounds; the detailed route had 26,687 violations at 90% of its
       first pass and was stopped

The form kept for R3 is the last but with the placement locked as in the fourth trial: only the
overlapped cells move, the whole design is routed again, and the global route gets 100 rounds. R2's
database needed 1,109 to 1,184 hold endpoints repaired because of its late slot clocks, which R3 no
longer has.

R3c: the tree again with the clock buffers raised
-------------------------------------------------

R3c took R3's placement (results copied into a clean clone of commit 44e29e6) and built the tree
again with the buffers below 8x raised (86 of them). Its repair after the tree left -0.453 ns on 8
endpoints (TNS -1.5 ns) and inserted 2,209 hold buffers. Global routing: no overflow, 21.10%,
-1.011 ns setup (TNS -49.4 ns) and -0.330 ns hold. The worst setup path was the parser's parameter
write address increment, ``u_parser.pw_addr[2]`` to ``pw_addr[27]``: a ripple of 27 gates
(alternating ``nor2`` and ``inv``) that area mapping made of ``+ 1``, 4.7 ns of logic. On R3's
synthesized netlist (no wires) the same increment reached the top bit at 8.79 ns, and the address
of the vertex beats, also ``+ 1``, missed by 1.27 ns there. R3c was stopped in its detailed routing
when these called for the RTL change of commit 58ddc1f (both increments through
``rtl/lb_increment.v``, a lookahead over groups of four bits: 4.18 ns on the synthesized netlist),
which run R4 builds.
