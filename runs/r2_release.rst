R2: release run on the 2,050 um outline
=======================================

Run R2 is the release run of this RTL (commit 90c78bd, whose only change over R1's 20f685c clears
the per-unit reset copies from the synchronised core reset). It was built from a clean clone of the
repository on 8 threads to the clock tree at commit 3e09bd1, and from global routing on 12 threads
at commit cc31891; the files changed between the two act only from global routing on. Slacks are at
the slow corner with the 5% derates and the setup uncertainty of the specification.

Clock tree
----------

The tree database read -0.076 ns setup (TNS -1.5 ns) after its repair, on the paths from
``mem_ready`` into the memory port's output registers (``u_mem_port.mem_data``, ``mem_strb`` and
``mem_addr``). The repair found 745 failing setup endpoints, no rebuffer chains, and 3,692 hold
endpoints, for which it inserted 3,000 hold buffers. The leaf wires of the tree were buffered to
250 um first (run B0).

Global routing
--------------

The first global route stopped in the new repair of the hook after global routing::

    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

as in B0, although the resizer now ran outside the router's incremental window. The stock repair at
global routing took its place (``SKIP_INCREMENTAL_REPAIR = 0``). Its design repair took 14 minutes
and its timing repair stopped after 8 more::

    [ERROR DRT-9419] Inst rebuffer58266 not found in insts_set_
    [WARNING EST-0165] Exception during parasitic update: DRT-9419.

which is the failure that had made the flow skip this repair before. Global routing now runs
without repair, and the routed repair takes every signal wire out after its own repair and routes
the design again (``flow/route_eco.tcl``).

The third global route ended with no overflow, 22.2% of the resources, at -0.631 ns setup,
-2.159 ns hold and TNS -41.4 ns with global-route parasitics. The hold misses all end at
output-queue registers behind the slot clock gates::

    -2.159     1 u_mem_port.pre_data -> u_lane*.entry[*].slots
    -1.754    81 u_lane*.u_block2.dout -> u_lane*.entry[*].slots
    -1.310   119 u_lane*.entry[*].slots -> u_lane*.entry[*].slots
    -0.718    83 u_lane*.u_block1.dout -> u_lane*.entry[*].slots

On the worst of them the slot clock reaches its register 2.87 ns after the launching SRAM capture
register's clock. The gate ``u_lane0.entry[3].u_slot_gate`` drives 156 fF with 0.99 ns of slew,
and the last branch of its tree carries 505 fF, so its long-wire buffer alone takes 1.40 ns. Clock
arrivals at slow, from the tree database and at global routing:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Tree (ns)
     - Global route (ns)
   * - output-queue slot registers
     - 4.03 to 5.11
     - 4.10 to 6.99
   * - SRAM capture registers
     - 4.02 to 4.76
     - 4.09 to 5.36
   * - SRAM clock pins
     - 4.13 to 4.53
     - 4.24 to 4.76

The routed lengths of a few gated branches are far longer than the tree builder's estimate, which
comes from the spread of each slot's 192 registers over about 1 mm by 0.44 mm and the routes
around the macro columns. That is the work of closure left for the clock tree.

Detailed routing ended with no violations after 20 minutes on 12 threads, and the antenna repair
that follows took two more rounds (180 and then 16 nets).

Routed repair
-------------

Against the kit's extraction scaled to the corners, the routed database read -1.224 ns setup,
-1.720 ns hold and TNS -24.6 ns. ``flow/route_eco.tcl`` repaired 200 slew, 33 fanout and 34
capacitance violations (115 buffers), found no rebuffer chains, inserted 1,109 hold buffers and
touched 8,310 nets. It then took out all 100,874 signal wires and routed again, and the new global
route stopped after its 30 rounds::

    Metal2   ...  0 /  1 / 80
    Metal4   ...  0 /  1 / 560
    Total         2 /  2 / 670
    [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the same placement had no overflow, with the same routing resources per
layer (read from both logs). The new route is 3.7% longer (10.70 against 10.32 m), and the
overflowing edges of ``congestion_eco.rpt`` lie in lane 0's output queue east of the west macro
column (x 550 to 810 um, y 1,280 to 1,390 um), where the slot registers, their stretched gated clock
branches and most of the new hold buffers (nets ``net5xxxx``) meet. The hold buffers answer the
late slot clocks, so the clock tree is the fix, not more routing room. R2 therefore has no repaired
database.

R2n: the routed database without the routed repair
--------------------------------------------------

R2n is R2's ``5_2_route.odb`` finished with ``ROUTED_REPAIR=0`` in a clean clone of commit cc31891
(``make record ROUTED_REPAIR=0 THREADS=5 FLOW_THREADS=4``), as R1n was for R1. Its sign-off::

    SIGNOFF FAIL lobster_bin (not signed off): 23 passed; failed: crossings, drc, clocks;
    open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - R1n
     - R2n
   * - crossings
     - fail: per-unit reset registers reset by ``rst_n``
     - the reset scheme passes; fails only because the pending row for it has nothing under it
       (removed since)
   * - slack, setup at slow
     - -1.025 ns, 110 endpoints
     - -1.224 ns, 193 endpoints (TNS -25.75 ns), ``u_lane0.oq_after`` to ``u_lane0.head_slots``
   * - slack, hold
     - -0.911 ns slow, -0.384 ns fast, 833 endpoints
     - -1.720 ns slow, -0.818 ns fast, 856 endpoints at slow, into the slot registers
   * - clocks, clock-pin slew at typical
     - 700 ps, 475 pins
     - 327 ps, 13 pins
   * - clocks, port skew
     - passed
     - 0.675 ns against 0.5 ns on one of 374 port registers (``u_lane2.u_block0.dout[63]``)
   * - electrical
     - slew 2.42 ns, 510 pins; 45 pins over 300 fF; fanout 13
     - slew 2.26 ns on an SRAM ``A_DIN``, 482 pins; 34 pins over 300 fF; fanout 13
   * - drc
     - passed
     - 2 errors of NW.b1 where a tie cell and a clock buffer stand against block SRAM edges
   * - IR drop, power
     - passed
     - 0.42% VSS and 0.41% VDD; 132.4 mW (typical, workload)
   * - coverage, mutants
     - passed
     - 99.8% lines, 99.6% branches; 29 of 30 and 19 of 20 caught, the two survivors argued
       equivalent in ``tb/equivalent_mutants.rst``

DRC took 4,458 s. The own checks on R2n's final database: floorplan check passed in full
(utilization 53.2%: cells 1,956,126 um2 and macros 1,503,233 um2 over a core of 6,502,300 um2),
port registers passed (mem 164.1 um, rnd 160.5 um, vtx 114.8 um, 224.9 um from the north edge),
the scan flush passed (eight chains, 4,398 shift cycles, every flip-flop checked) and the four-state
reset check passed on the RTL. The own clock report (the flow's extracted parasitics, one corner per
session)::

    clock sinks     corner  count    min_ns   mean_ns    max_ns  skew_ns
    clk   registers slow   15335     3.424     3.833     6.025    2.601
    clk   registers fast   15335     1.561     1.737     2.838    1.278
    clk   sram      slow      20     3.739     3.967     4.328    0.589
    clk   sram      fast      20     1.682     1.792     2.005    0.323
    hclk  registers slow     430     1.119     1.133     1.143    0.024

The SRAM clock pins arrive 0.13 ns after the registers' mean at slow, and the 2.6 ns of register
skew is the long gated slot branches described above. The target ``make record`` exited with 1, as
it must on a failed sign-off.

Not run on R2: sign-off and own checks, since it has no repaired database.
