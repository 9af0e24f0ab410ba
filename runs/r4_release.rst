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
6,502,300 um2). At 53% that area takes a die of about 3,302 x 2,064 um at 1.6:1.

Partial sign-off
----------------

There was no time in this session for R4's full sign-off, whose DRC alone took 74 minutes in R3.
The groups below were run on R4's final database in the clone at commit 29685e6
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
