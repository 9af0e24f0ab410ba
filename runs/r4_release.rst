R4: the lookahead increments and the raised clock buffers
==========================================================

Run R4 builds RTL commit 58ddc1f, whose only change over R3's 781c0b0 puts the parser's two address
increments through ``rtl/lb_increment.v``, with the flow of that commit, which raises the tree's
buffers below 8x to ``sg13g2_buf_8`` (R3c). It was started from a clean clone on 7 threads with
``make flow-finish``; commit 98f67b2 (the routed repair's antenna step) was pulled into the clone
while it routed, before the routed repair ran. Slacks are at the slow corner with the 5% derates and
the specification's uncertainty.

Placement
---------

Global placement read -0.98 ns (TNS -142 ns) and detailed placement -0.58 ns (TNS -21.4 ns)
(R3: -2.00 and -1.48 ns, TNS -1,141 and -685 ns). The worst path at both is still the vertex head
loop (``u_vtx_in.head_entry[11]`` to ``u_regs.cfg_pending``), and the next one a block SRAM's
address (-0.42 ns). The placed target of -0.36 ns is not met.

Clock tree
----------

53 buffers below 8x were raised. The repair after the tree met setup on every endpoint (1,025 had
failed before it; 19 rebuffer cells in chains removed) and inserted 2,387 hold buffers for 2,546
endpoints (R3: -0.310 ns on 199 endpoints and 2,301 hold buffers).

Global routing
--------------

No overflow, 21.17% of the resources. With global-route parasitics: -1.037 ns setup (TNS -67.6 ns)
and -0.277 ns hold (R3: -0.676, -83.6 and -0.741 ns). The parameter address increment is gone from
the worst paths. The worst setup groups (own session)::

    -1.037    23 u_lane0.u_tail.rd_data[*] -> u_lane0.u_block0.u_macro/A_BM[*]
    -0.672     3 u_mem_port.held_valid -> u_lane2.queue_count[*]
    -0.606    36 u_lane1.pending_valid -> u_lane1.head_link[*]
    -0.554     1 u_setup.partial[*][*] -> u_setup.setup_zero

Clock arrivals at slow at global route (own session), against R3's:

.. list-table::
   :header-rows: 1

   * - Sinks
     - R4 (ns)
     - R3 (ns)
   * - output-queue slot registers
     - 4.08 to 4.74
     - 4.08 to 5.35
   * - SRAM capture registers
     - 4.24 to 5.38
     - 4.38 to 6.06
   * - SRAM clock pins
     - 4.15 to 4.80
     - 4.16 to 5.46
   * - other registers of ``clk``
     - up to 5.09
     - up to 5.98

No register clock pin is over 200 ps of slew at slow. The hold misses are small and at SRAM ports::

    -0.277     9 u_lane*.walk_entry[*] -> u_lane*.u_tail.u_macro/B_ADDR[*]
    -0.245     4 u_lane*.oq_data[*] -> u_lane*.u_tail.rd_data[*]
    -0.242    18 u_lane*.entry[*].slots[*] -> u_lane*.u_block2.dout[*]

Detailed routing
----------------

No violations; the antenna repair that follows began with 189 nets.

Routed repair
-------------

Against the kit's extraction scaled to the corners, the routed database read -1.118 ns setup (TNS
-27.8 ns) and -0.236 ns hold. The routed repair inserted 80 buffers for 208 slew, 22 fanout and 10
capacitance violations, met setup on its parasitics but for -0.070 ns on 10 endpoints at the memory
port's output registers, and inserted 209 hold buffers for 273 endpoints. Of 395 new or resized
cells it placed around 99,437 locked ones, freeing the 1,155 that they overlapped; 1,570 nets were
touched. Its new global route ended with no overflow at 21.24%, and the antenna repair on it took
54 nets to none. Its detailed route still met 224 antenna nets, which two antenna rounds took to 17
and none. The final database holds 102,770 cells without the 251,510 fillers (2,596 hold buffers,
12,025 repair buffers, 6,690 clock-tree cells, 1,193 antenna cells; ``scripts/cell_kinds.tcl``), and
the own floorplan check reads 53.7% utilization (cells 1,990,457 um2 and macros 1,503,233 um2 over
6,502,300 um2). At 53% that area takes a die of about 3,300 x 2,062 um at 1.6:1 (core 3,260 x 2,022 um).

Partial sign-off
----------------

The groups below were first run on R4's final database in the clone at commit 29685e6
(``signoff run signoff/lobster_bin.toml --only slack,clocks,electrical,antenna,routing,lvs,equiv,crossings
-j 8``), whose verdict was::

    SIGNOFF FAIL lobster_bin (not signed off): 5 passed; failed: clocks; open: slack, electrical

The verdicts name the pending rows of that commit, which are R2n's. Not run: DRC, IR drop,
power, gate simulation, structure, the function groups and the rest.

.. list-table::
   :header-rows: 1

   * - Group
     - R3
     - R4
   * - slack, setup at slow
     - -0.185 ns, 91 endpoints, TNS -3.10 ns
     - -0.476 ns, 40 of 33,850 endpoints, TNS -3.28 ns; ``u_walker.request_lanes[0]`` to
       ``u_lane1.stage7_valid``
   * - slack, hold
     - -0.074 ns slow, -0.111 ns fast (38 endpoints)
     - met at slow; -0.022 ns typical (1 endpoint), -0.054 ns fast (26 endpoints) at tail SRAM
       inputs; shift mode -0.039 ns fast
   * - clocks
     - slew 191 ps on 1 pin; port skew 1.180 ns, 2 registers
     - slew met (the group fails also on the pending slew row, which has nothing under it); port
       skew 0.896 ns at slow on ``u_lane2.u_block0.dout[48]``, 2 of 374
   * - electrical
     - slew 1.477 ns, 394 pins; 7 pins over 300 fF; fanout 13
     - slew 1.670 ns on a block SRAM ``A_DIN``, 376 pins; 8 pins over 300 fF; fanout 13 (shift)
   * - antenna
     - 1 net
     - passed
   * - routing
     - about 19,400 minimum-area errors and 17 others
     - passed
   * - equivalence, crossings
     - passed
     - passed
   * - LVS
     - passed
     - passed

The routed repair's removal of its extraction (29685e6) cleared the routing errors, and its antenna
step (98f67b2) the antenna net. The raised clock buffers cleared the clock-pin slew, and port skew
fell from 1.18 to 0.90 ns. The SRAM input slew and the setup that the repair leaves are still open:
the repair judges its new nets by their placement estimate.

Full sign-off
-------------

``signoff run signoff/lobster_bin.toml -j 8 --out build/signoff/full --record`` was then run on
R4's final database from the project's checkout at commit 85173dd, whose flow files differ from
29685e6 only in settings that act before the final database, with the pending rows of R3. A first
attempt lost its verdict when its output pipe closed after DRC; the second ran to the end (DRC
3,988 s)::

    SIGNOFF FAIL lobster_bin (not signed off): 23 passed; failed: routing, antenna, drc, clocks;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, antenna and DRC fail only on R3's pending rows, under which nothing fails any more: R4's
DRC has no error in any rule checked (the density rules are not checked), its routing check and
its antenna check pass. ``runs/signoff.csv`` holds this run's figures. The misses:

- setup -0.476 ns at slow on 40 of 33,850 endpoints (TNS -3.28 ns), ``u_walker.request_lanes[0]``
  to ``u_lane1.stage7_valid``;
- hold -0.022 ns at typical (1 endpoint), -0.054 ns at fast (26 endpoints, ``u_alloc.lane_block[15]``
  to lane 0's tail SRAM ``A_DIN[20]``), -0.039 ns at fast in the shift mode (8 endpoints);
- port skew 0.896 ns at slow (0.591 ns at typical) on ``u_lane2.u_block0.dout[48]``, against 0.5;
- slew on 376 SRAM input pins at slow (1.670 ns on lane 1's ``u_block2`` ``A_DIN[41]``, against
  0.595), 8 pins over 300 fF, and fanout 13 on ``_158218_/Y`` in the shift mode.

Passing: LVS, equivalence, gate simulation, crossings, structure, placement, grid, IR drop, power
(137.6 mW), coverage, mutants, constraints and corners. signoff/pending now holds R4's rows.

The own checks on R4's final database (run by hand with the commands of ``make own-checks``, since
the checkout's flow settings were newer than R4's database): floorplan check 7 of 7 (utilization
53.7%), port registers (mem 164.1 um, rnd 132.8 um, vtx 115.0 um, north edge 224.9 um), scan flush
(8 chains, 4,454 shift cycles), clock report::

    clock sinks     corner  count    min_ns   mean_ns    max_ns  skew_ns
    clk   registers slow   15527     3.577     3.856     4.708    1.131
    clk   registers fast   15527     1.629     1.744     2.198    0.569
    clk   sram      slow      20     3.677     3.967     4.219    0.542
    clk   sram      fast      20     1.660     1.793     1.930    0.271
    hclk  registers slow     430     1.153     1.160     1.166    0.013

Why the SRAM input slew stays
-----------------------------

An own session on R4's final database with sign-off's slow extraction against the placement
estimate, on the worst pin: the net from ``place50347`` (``sg13g2_buf_2``, at 575, 558 um) to lane
1's three ``A_DIN[41]`` pins (block0 at y 632, block1 at 522, block2 at 270 um) reads 0.29 ns at the
driver and 0.39 ns at block2's pin by the estimate, and 1.17 and 1.67 ns extracted (317 fF of net
capacitance). Its route in the DEF is 1,587 um long (678 um Metal3, 444 Metal5, 377 Metal2, 87
Metal4): from lane 1's first channel it runs west to x = 4.8 um, down the die's margin outside the
core and back east through the second channel, because the spine's edge between the two channels
is full. The routed repair's ``repair_design`` saw the violation on the extracted net but rebuffers
by the estimate, which finds nothing to do. Commit 85173dd therefore repairs slew to a 40% margin
and capacitance to 30% from placement on, and the routed repair to setup +0.30 ns and hold
+0.12 ns (runs R5 and R6).
