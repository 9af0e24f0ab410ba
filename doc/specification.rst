LOBSTER-BIN specification
=========================

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display
GPU, built on IHP SG13G2. It takes triangle strips from the geometry engine,
stores every vertex in the parameter buffer in memory, and appends a pointer to
each triangle to the object list of every 32x32-pixel tile that the triangle
may cover. Lists are chains of 32-byte blocks written over a 128-bit burst
write port. At the end of a list the binner closes every open block, passes the
head of every tile's list to the renderer and raises an interrupt.

The block is one flat level, ``lobster_bin``, with two clocks: ``clk`` for the
binning core (138 MHz) and ``hclk`` for the AHB-Lite register slave (66 MHz),
asynchronous to each other. Ports, data formats, registers and the outcome of
every collision of requests are given in the interface document (LOBSTER-BIN
interface). This document gives the organisation that produces them, the
pipeline and its timing, the memories, the resets and crossings, and the
physical plan. The floorplan is derived in LOBSTER-BIN floorplan.

Targets
-------

======================================  ==========================================
Item                                    Target
======================================  ==========================================
Core clock ``clk``                      138 MHz (7.25 ns) at the slow corner
Fabric clock ``hclk``                   66 MHz (15.15 ns), asynchronous
Scan shift                              25 MHz (40 ns), both clocks
Corners                                 slow 1.08 V 125 C with 5% OCV (setup),
                                        fast 1.32 V -40 C (hold, also slow)
Setup uncertainty                       0.22 ns ``clk``, 0.45 ns ``hclk``
Hold uncertainty                        0.05 ns
Throughput                              one triangle per 3 cycles within strips,
                                        triangles of up to four tiles
Vertex to block buffer                  at most 12 cycles
Size                                    about 32,000 cells, 16 SRAM macros
Utilization                             53% (cells and macros over core area)
Outline                                 1.6:1, long side east-west
Static IR drop                          3% of the supply on each rail
======================================  ==========================================

Port budgets are the external delays of the interface document. They are
counted from the mean clock arrival at the port registers.

Organisation
------------

============================  ====================================================
Module                        Function
============================  ====================================================
``lobster_bin``               top level, wiring only
``lb_vtx_in``                 vertex port: ``vtx_ready`` flip-flop, two-entry skid
                              buffer with its head beat in a register,
                              completing-beat hold
``lb_parser``                 vertex assembly, strip window, parameter writer,
                              triangle launch (acceptance rule), latency monitor
``lb_setup``                  three-stage setup: deltas, box, area, edge values
                              at the first window
``lb_walker``                 walks 2x2 windows of tiles, ``TILES`` tests a cycle,
                              append requests to the four lanes
``lb_lane`` (x4)              request queue, tail table, forwarding, slot write,
                              fill, close walk, output queue
``lb_sram_tail``              wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
``lb_sram_block``             wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``lb_alloc``                  block allocator, one prefetched block per lane
``lb_list_ctrl``              end-of-list sequence, used-tile map, handoff port
``lb_mem_port``               burst arbiter and two-entry output stage at the pins
``lb_regs``                   AHB-Lite registers, configuration bundle, events,
                              status snapshot (both clock domains)
``lb_sync``                   two-flop synchronizer
``lb_reset_sync``             reset synchronizer with scan bypass
``lb_clock_gate``             wrapper of sg13g2_slgcp_1
============================  ====================================================

Each SRAM, clock gate and synchronizer is instantiated only through its wrapper.

Data path
---------

A vertex enters as three 64-bit beats. The parser gives it a 24-byte record in
the parameter buffer and passes its three beats to the parameter writer, which
packs them into 128-bit memory beats. Every vertex from the third of a strip on
completes a triangle with the two vertices before it. The geometry of the
triangle depends only on beat 0 (X and Y) of its three vertices, so the parser
launches the triangle into setup when it takes beat 0 of the completing vertex.
Beats 1 and 2 of that vertex go on to the parameter writer while the triangle
is set up.

Setup computes the bounding box in tiles, clamps it to the screen, drops the
triangle if its area is zero or its box lies off the screen, orients the three
edge functions so that the inside is positive, and evaluates them at the corner
of the first window. The walker then tests the tiles of the box, a 2x2 window at
a time, and sends one append request per covered tile to the lane that owns the
tile. The lane appends the triangle's pointer to the tile's open block.

Tiles and lanes
~~~~~~~~~~~~~~~

A tile is 32x32 pixels, 512 units of the 12.4 fixed-point coordinates, so tile
``tx`` is ``X >> 9`` and ``ty`` is ``Y >> 9`` with an arithmetic shift. The
screen has ``tiles_x`` (1 to 32) by ``tiles_y`` (1 to 24) tiles, from the
``SCREEN`` register. Tile ``t`` is ``ty * 32 + tx``.

Lane ``{ty[0], tx[0]}`` owns the tile, at entry ``{ty[4:1], tx[4:1]}`` of its
tables. The screen uses entries 0 to 191 of each lane. Any 2x2 window of tiles,
aligned or not, holds exactly one tile of each lane, so a walker cycle gives a
lane at most one append.

Edge functions
~~~~~~~~~~~~~~

For the edge from vertex ``i`` to vertex ``j`` (edges 0-1, 1-2 and 2-0), with
``A = Yi - Yj`` and ``B = Xj - Xi`` (17 bits), the edge function at a point
``(x, y)`` is ``E = A * (x - Xi) + B * (y - Yi)`` (34 bits). Twice the signed
area is ``E01`` at vertex 2. A triangle with zero area is dropped. A triangle
with negative area has all three ``A`` and ``B`` negated, so that the inside is
``E >= 0`` for every edge.

A tile whose lower corner is ``(x0, y0)`` is covered when, for every edge,
``E(x0, y0) + max(A, 0) * 512 + max(B, 0) * 512 >= 0``, that is, when the
corner of the tile that lies furthest inside the edge is not outside it. The
test is conservative (a tile near a vertex may pass without holding any pixel
of the triangle) and is exact on the edge itself: a triangle that touches a tile
boundary covers the tile on both sides. Only tiles inside the clamped box are
tested.

Setup evaluates ``E`` at the lower corner of the first window as
``Xi * Yj - Xj * Yi + 512 * (A * tx + B * ty)``, where ``(tx, ty)`` is the
lower left tile of that window. The six 16x16 products are formed as radix-4
Booth rows, and each edge value is summed in carry-save form over two stages,
so that no path crosses more than one carry chain. Because the ``A`` and
``B`` of the three edges sum to zero, twice the area is the sum of the three
edge values at that corner. It is resolved in the last stage of setup for its sign and zero
flags. In the same stage each edge value is converted to tile units twice,
with the orientation constant of either sign, and the walker takes the one
that the sign selects.

The walker moves from window to window by adding multiples of ``A * 512``
and ``B * 512``, and needs no multiplier. It holds each edge value as a 26-bit
binary part and a carry into bit 13. A step adds the two 13-bit halves
separately and keeps the carry out of the low half for the next step, and the
tile tests add that carry back.

Walk order
~~~~~~~~~~

The first tile of a triangle is the tile that holds its completing vertex,
clamped to the screen. Windows are 2x2 tiles with their lower corner at
``(tx_min + 2i, ty_min + 2j)``. The walk begins with the window that holds the
first tile and then visits the other windows of the box in this order:

* the windows to its left in its row, from right to left
* the rows below it, nearest first, the first of them from left to right and
  each next one in the other direction
* the windows to its right in its row, from left to right
* the rows above it, nearest first, the first of them from right to left and
  each next one in the other direction

With ``TILES`` of 4 a window takes one cycle.
With ``TILES`` of 2 or 3, a window with ``k`` tiles inside the box takes
``ceil(k / TILES)`` cycles. A box of up to four tiles takes at most two walker
cycles for every ``TILES`` from 2 to 4.

A completing vertex that lies on the screen is inside its own tile, so the
first tile is covered and its append is in the first walker cycle. A completing
vertex off the screen may leave its clamped tile uncovered. The first covered
tile is then found later in the walk, and the acceptance of the vertex waits
for it (see Acceptance).

Pipeline and latency
--------------------

The clock edges below count from the edge that launches the triangle, at which
the parser takes beat 0 of the completing vertex. When the stream runs without
gaps, the last beat of that vertex is accepted at the port at edge 1.

======  ============================================================
Edge    Stage
======  ============================================================
0       launch: beat 0 taken by the parser; setup 1 registers the
        deltas, box and first tile from the beat and the strip window
1       setup 2: window counts; Booth rows of the products and the
        corner terms reduced to four carry-save rows for each edge;
        last beat accepted at the earliest
2       setup 3: edge values at the first window as two rows, area
        summed from them (sign and zero), edge values in tile units
        with either orientation constant, in 13-bit halves
3       walker 1: triangle taken with the edge values of its
        orientation
4       walker 2: coverage of the window, append requests registered
5       request enters the lane; into an empty request queue it
        issues at once (tail table port B samples)
6       tail data registered beside the macro
7       forwarding, count, increment, full detect; slot written
        (block SRAM samples) or fill read started
======  ============================================================

From the acceptance of the completing beat at edge 1 to the slot write at edge
7 there are 6 edges, against the limit of 12. The rest absorbs the waits that
the acceptance rule allows. A request can find at most three appends ahead of
it in its lane's request queue, and the lane issues one append a cycle because
its credits are reserved, so the first append is issued by edge 8 and written
by edge 10, nine edges after the earliest acceptance.

Forwarding
~~~~~~~~~~

The tail read of an append is sampled at the edge that issues it and misses
the tail writes of the two appends ahead of it in the lane (written at that
edge and the next). The first of those writes lands on the edge of the read,
for which the two-port macro gives undefined data, so the forwarded value
always replaces the read. The lane compares the entry of each append with the
entries of the two appends ahead one stage before it is needed, and takes the
count, block address and used flag from the newest matching append.
Back-to-back appends to one tile therefore run at one a cycle. The loop from
count through increment and full detect back to count is one cycle. Appends to
one tile keep their order through the queue and the pipeline, which keeps the
submission order of translucent pointers within every tile.

Fill
~~~~

The tail entry holds the open block's address, the count of pointers in it
(0 to 6) and a used flag. The three block SRAMs hold the six pointer slots of
the open block of every tile. Slot ``k`` is the low (``k`` even) or high half of
block SRAM ``k / 2``. An append to a tile that is not used yet starts the
tile's head block at slot 0. An append with a count below 6 writes slot
``count`` with a 32-bit masked write. The seventh pointer is never stored. Its
append reads the six slots from the three block SRAMs instead, and the full
block (six slots read, the seventh pointer and the link word) goes to the
lane's output queue, linked to the lane's prefetched block, which becomes the
tile's open block with count 0. A lane thus makes at most one access to each
block SRAM a cycle, and sustains one append a cycle.

The block SRAM enables, write enable and slot mask are decoded from each of the
three tail values (read, newest append, older append) before the forwarding
select, the older append's a cycle early from the newest append's. The lane
selects them with its own registered selects, split into append and close, so
that only a three-way select stands in front of the macro pins. The slot mask
is driven only for a write.

The head block address is formed while the tail table is read. Each lane
keeps the list base plus 1024 blocks times the list type in registers, split
at bit 10 of the block address, with the upper part also kept incremented by
one. The tile number is added to the lower 10 bits, and the carry selects the
upper part. The list base and the list type change only between lists, and
these registers load them in every cycle in which the lane is idle, so they
hold their values while the lane works. Each block SRAM of a lane has its own
address register, which holds the entry of the operation in stage 8.

When the allocator has no block left, the full block is written with the end
mark and count 7, the tail entry takes count 7 (chain ended), the allocator
overflow event is raised, and every later pointer to that tile in the list is
dropped and counted. The list still closes normally.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an output queue of ``OQ_DEPTH`` full blocks (256 data bits and a
27-bit address each), six by default. The memory port drains the queues. An
append fills a block only when its tile already holds six pointers, which is
known two edges after the append issues, so a lane reserves an output queue
entry for every append that may still fill. It issues an append only when its
free entries outnumber the issued appends that hold a reservation. An entry
that the memory port empties in the same cycle counts as free. Once issued, an
append is written within two cycles, whatever the memory port does.

The memory port reads the queue's head block from a register of its own. A pop
loads it with the entry behind the head. A link half or slot half written into
the entry that is or becomes the head is loaded at the same edge as the entry,
so a block is offered in the cycle after its slots are written, as from the
queue itself. The head position is written only while the queue is empty, so
the pop from the memory port drives just the clock gates of this register.

After a fill, the next six appends to the tile cannot fill. Each lane keeps the
entries of its two latest fills, and with each a count that starts at the number
of appends behind the fill in the lane (the request arriving in that cycle
included, whatever their tiles) and grows by one for every later request to
the tile. A request to such a tile while the count is at most 5, or to the tile
that fills in the same cycle, cannot fill and takes no reservation. The lane
reports the appends that may fill as ``ahead``, a request that may fill
included from the cycle in which it arrives. Every step of the end-of-list
walk takes a reservation in the same way, since it may queue a closing block. An RTL assertion fails the
simulation if an append counted as unable to fill does fill.

Six entries let a strip whose triangles give a lane two appends each (boxes of
1x3, 1x4, 3x1 and 4x1 tiles) run at full rate on tiles that no earlier strip
of the list has written. At a launch, the three windows
still to come from the two triangles ahead, the first append of the new
triangle, and the two blocks that the lane fills together once in seven
triangles take six entries, while the appends already in the lane follow the
fill and need none. In the workload run (seed 1) such strips take about 3.16
cycles per triangle with five entries and 3.75 with four.

Acceptance
~~~~~~~~~~

The parser launches a triangle only when all of the following hold, so that
its first append is written within the limit whatever happens later (a stalled
memory port, a large triangle behind it, an end of list):

* the walker will be free when the triangle reaches it at edge 3. A triangle
  that waits in setup must be taken by the walker in the launch cycle, the
  walker being idle or in its last cycle with no request waiting, and must
  walk for at most three cycles. With setup empty, the walker must have at
  most four cycles left;
* the windows still to come from the triangles in setup and in the walker are
  at most three, and every lane's request queue has room for them and the new
  triangle's first window;
* in the lane of the first tile, the output queue has more free entries than
  the appends ahead that may fill plus the windows still to come;
* the list is open, the core is initialised and no configuration copy is
  pending.

A triangle's window count is known one cycle after its launch, and launches
are at least three cycles apart because a vertex has three beats. The walker
terms use only registers, so the launch decision does not wait for the request
handshake between the walker and the lanes. The walker computes its two terms
a cycle ahead from its own next state and that of the triangle in setup, and
registers them. The figures are exact in every cycle in which a launch can
occur.

The walker takes each lane's free queue entries from a register, one cycle
old, and counts the request that it sent to the lane in that cycle as taking
an entry. The figure it uses can therefore be lower than the lane's own but
never higher, and it is never lower than the free entries at the launch less
the requests sent since, which is what the queue term above provides for.

The parser takes the output-queue terms from a register as well. It registers
each lane's free output-queue entries less its appends that may fill, one
cycle old. To keep that difference a lower bound, the lane counts a request
that may fill in ``ahead`` in the cycle in which it arrives, and leaves out of
``oq_free`` the entry that the memory port empties in the same cycle. A fill
takes an entry and ends its append's reservation in the same edge, so it
leaves the difference unchanged. The request queue term uses the lane's free
queue entries directly, which come from a flip-flop in the lane.

The last beat of the completing vertex is accepted at the port only after its
triangle has been launched. For a completing vertex off the screen it is also
held until the walk has finished without a covered tile, until the append of
the first covered tile has been written, or until that append is in its lane
and every lane has more free output-queue entries than appends that may fill.
That last condition is checked in the cycle in which the request enters the
lane and in every later cycle. Every lane needs the entry to spare, because a
lane issues no append, not even one that cannot fill, without a free entry
beyond its reservations. The ``vtx_ready`` flip-flop is computed one cycle
ahead from these conditions, so that a beat that completes a vertex never
waits in the skid buffer.

With the memory port always ready, the hold costs a completing vertex off the
screen five cycles when its clamped tile is covered, for every ``TILES`` from 2
to 4. The first append request enters its lane in the cycle that ends at edge
5, ``vtx_ready`` rises at edge 5, and the last beat is accepted at edge 6
instead of edge 1. The triangle's completing beat is then accepted 8 cycles
after the previous triangle's instead of 3, and a strip in which every other
completing vertex lies off the screen takes 5.5 cycles per triangle. When the
clamped tile is not covered, each walker cycle before the first covered tile
adds one cycle more.

In a strip whose tiles no earlier strip of the list has written, with the
memory port always ready and triangles of up to four tiles whose completing
vertices lie on the screen, every condition holds at each launch from the
sixth triangle to the last, and the binner takes one triangle every three
cycles. Strip starts (two vertices that complete nothing) and ends of list
cost extra cycles and are reported apart. Before the sixth triangle a launch
can wait up to three cycles while a block of the previous strip holds an
output-queue entry, because every append to a tile that has not yet filled in
the strip counts as one that may fill. A strip that covers part of an earlier
strip's tiles, in boxes that give a lane two appends, can lose single cycles
anywhere in the strip. A lane's fill record counts the appends to the lane's
other tile as its own, so the sixth append after a fill counts as one that may
fill.

The parameter writer's two-beat buffer holds out against the blocks of four
lanes that fill together only because the memory port serves the parameter
writer ahead of the lanes.

Latency monitor
~~~~~~~~~~~~~~~

The parser gives each launched triangle a two-bit tag and stamps the cycle in
which its completing beat is accepted. The acceptance at the port is
registered before it reaches the count, which therefore starts at one. The
lane that writes the append marked as the triangle's first reports the tag,
and the parser takes the difference. The largest difference since the
previous snapshot is read back in ``SNAP_LATENCY``. A triangle that covers no
tile gives no sample. An RTL assertion in the parser fails the simulation when
a sample exceeds 12.

Memory port
-----------

The memory port takes parameter beats from the parser and full blocks from the
four lane output queues. It serves the parameter writer first and the lanes
round-robin, a block as a two-beat burst whose beats are never separated. A
parameter beat is a one-beat burst. The round-robin choice among the lanes is
registered from the lanes' valid flags of the previous cycle, and a lane
whose block has just been taken sits out one cycle, because the port cannot
yet see whether its queue holds another block. The parameter writer's valid
flag is used in the cycle it is seen. Every source select of the port
therefore comes from a flip-flop or is one gate from one. The selected beat
is registered once before the output stage, so that no source multiplexer
stands in front of the pin registers.
The port's two-entry output stage has its registers at the pins. ``mem_ready``
drives the load enables of that stage directly in the cycle it is sampled,
because a registered ready would repeat or drop every other beat and halve the
port. The stage's 175 bits are driven through three levels of fanout-8
buffering, about 1.8 ns of the 2.33 ns that the port budget leaves inside the
block.

At the rate of one triangle per three cycles, parameter records take 0.5 beat a
cycle and list blocks at most 0.38 with triangles of up to four tiles, so the
port is at most 88% busy.

The handoff port has the same structure, with ``rnd_ready`` acting on a
two-entry output stage at the pins.

End of list
-----------

An end-of-list beat closes the list. The parser flushes the parameter
writer's partly filled beat, then tells the list controller, which:

1. waits until setup, the walker and every lane are idle;
2. starts the close walk in all four lanes at once: each lane reads the tail
   entry of each of its 192 entries, and for a used entry with a count below 7
   reads the three block SRAMs and queues the block with the end mark and its
   count, then writes the entry to zero; the used flags go to a 768-bit map in
   the list controller;
3. waits until every output queue and the memory port are empty and the
   flushed parameter beat has been accepted;
4. sends one handoff record for every tile of the screen in raster order, the
   last with ``rnd_last``;
5. raises the list-done event and returns to idle.

The walk takes 192 cycles when no block is open and is otherwise paced by the
memory port, at two beats a block (up to 1,536 beats). The handoff takes 768
cycles at full screen. The parser takes no beat of the next list until step 5
is complete and any pending configuration has been copied.

Allocator
---------

The allocator hands out 32-byte blocks from ``ALLOC_BASE`` up to, and not
including, ``ALLOC_LIMIT``. Each lane holds one prefetched block. When lanes
use their blocks in a cycle, the central pointer advances by one block for each
of them and their new prefetched blocks are valid in the next cycle. A lane
whose prefetched block is not valid is out of blocks. When a configuration is
copied, the pointer restarts at the new base, every prefetched block is
discarded, and the lanes are refilled from the new base, so that the blocks of
a list always come from the configuration in force for it.

Memories
--------

============================  ===============================  =====  =====================================
Use                           Macro                            Count  Access
============================  ===============================  =====  =====================================
Tail table, one per lane      RM_IHPSG13_2P_256x32_c2_bm_bist  4      read on port B, write on port A
Block buffer, three per lane  RM_IHPSG13_1P_256x64_c2_bm_bist  12     one masked 32-bit write, or a read
                                                                      of all three when a block fills
============================  ===============================  =====  =====================================

From the slow-corner Liberty the SRAM clock-to-output is 5.15 to 5.40 ns, 0.7
of the period. Every SRAM output is registered inside the wrapper, beside the
macro pins, with no logic ahead of the flip-flop. Input hold at the SRAM is
1.05 ns on DIN and BM at the slow corner and 0.41 ns at the fast corner, which
the layout meets with delay cells ahead of the fanout of the shared nets.

Tie-offs per macro type:

* both: ``A_DLY`` (and ``B_DLY`` on the 2P macro) tied to 1, the BIST ports
  tied off with ``*_BIST_EN`` low;
* tail macro: ``A_REN``, ``B_WEN``, ``B_DIN`` and ``B_BM`` tied inactive,
  ``A_BM`` tied high;
* ``scan_en`` forces every ``*_MEN`` low, so that shifting never writes or
  reads an SRAM.

At the release of ``rst_n`` every lane writes zero to all 256 entries of its
tail table (256 cycles). The block SRAMs are never cleared, because the count
in the tail entry and in every link word says which slots are valid.

Clocks, resets and crossings
----------------------------

``rst_n`` is asserted asynchronously and released through ``lb_reset_sync`` in
the ``clk`` domain. ``hresetn`` is the AHB-Lite HRESETn, which the system
releases synchronously to ``hclk``, so it drives the fabric flip-flops directly
and is timed for recovery and removal against ``hclk``. An extra synchronizer
would keep the slave in reset during the master's first address phase.

The synchronized core reset is distributed through one register per unit
(vertex port, parser, setup, walker, each lane, allocator, list controller,
memory port and the core side of the registers). Each of these registers is
cleared asynchronously by the synchronizer's output, which follows ``rst_n``
low at once, and set one cycle after the synchronizer releases, so every unit
leaves reset in the same cycle, three ``clk`` edges after ``rst_n`` rises. The
raw ``rst_n`` reaches only the synchronizer's two stages. With ``scan_mode`` high, ``rst_n`` bypasses both the
synchronizer and these registers, and ``hresetn`` drives the fabric
flip-flops, so both reset pins drive their flip-flops directly.

The crossings are:

* the configuration bundle, fabric to core: ``APPLY`` copies the registers into
  a staged bundle and toggles an apply signal. The core copies the staged
  bundle when it is idle between lists and returns the toggle, which clears
  ``APPLY_PENDING``. The bundle is held stable from the toggle to its return, so
  it is a qualified crossing;
* events, core to fabric: list done, allocator overflow and protocol error,
  each a toggle;
* the status snapshot: a request toggle from the fabric, a capture into a
  holding register in the core and an acknowledge toggle back, after which the
  fabric copies the held values;
* each domain's reset state, synchronized into the other.

A receiver acts on a toggle only after two further cycles of its own in which
the far side is seen out of reset. The reset state and a toggle cross through
separate synchronizers and can arrive a cycle apart, so without this wait the
return of a toggle to its reset value could be taken as a transfer. While the
far side is in reset, every receiver takes the synchronized toggle level as its
reference without acting on it. A snapshot request that is pending when the
core enters reset is cancelled, and an apply that the core has seen but not yet
copied is discarded when the fabric enters reset.

With ``rst_n`` alone, lists in progress are abandoned, and the fabric records
the core-reset event and keeps its registers. At the release the core clears
its tail tables and the fabric applies its staged bundle again. ``vtx_ready``,
``mem_valid`` and ``rnd_valid`` stay low until both are done.

With ``hresetn`` alone, the registers return to their defaults and ``irq``
falls. The core keeps its configuration and its work. Events that occur while
the fabric is in reset are lost.

Scan
----

The RTL carries the scan ports. ``scan_out`` is driven low in the RTL, and the
flow replaces the flip-flops with scan flip-flops and stitches eight chains by
placement, seven on ``clk`` and one on ``hclk``, none ending on the first stage
of a synchronizer. Clock gates take ``scan_en`` as their test enable.

Verification
------------

The reference model (Python, ``model/``) computes, from a vertex stream and the
configuration, the parameter records and the list of every tile in order. The
testbench follows each tile's chain in its memory model from the head address
given in the handoff and compares it with its own scoreboard, written from this
specification and the interface document. The list protocol and the lane
pipeline are model-checked in Murphi. The models, their sizes, what they leave
out and the rules they settled are in LOBSTER-BIN protocol models.
