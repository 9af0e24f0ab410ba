LOBSTER-BIN interface
=====================

This document gives what is seen at the ports and registers of
``lobster_bin``, fully enough to verify the block from its ports. The
organisation behind it is in LOBSTER-BIN specification.

Ports
-----

All ``clk`` ports are sampled and driven on the rising edge of ``clk``, all
``hclk`` ports on the rising edge of ``hclk``. Budgets are external delays,
counted from the mean clock arrival at the port registers.

Vertex input
~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``vtx_valid``      in     1      a beat is offered
``vtx_ready``      out    1      the beat is taken at this edge if valid
``vtx_data``       in     64     beat data
``vtx_list``       in     2      list type: 0 opaque, 1 punch-through,
                                 2 translucent (3 is a protocol error)
``vtx_eos``        in     1      on the last beat of a vertex: ends the strip
``vtx_eol``        in     1      end-of-list beat (data ignored)
=================  =====  =====  ==============================================

Clock ``clk``, west edge (north in the ECO revision), budget 2.9 ns (3.6 ns in
the ECO revision) in and out. A beat is transferred at a rising edge where
``vtx_valid`` and ``vtx_ready`` are both high. The source holds the beat until
it is transferred. ``vtx_ready`` is a flip-flop output and may rise while
``vtx_valid`` is low.

Memory write
~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``mem_valid``      out    1      a beat is offered
``mem_ready``      in     1      the beat is taken at this edge if valid
``mem_addr``       out    28     address bits 31:4 of the beat (``[31:4]``)
``mem_data``       out    128    data, byte ``k`` in bits ``8k+7:8k``
``mem_strb``       out    16     byte strobes, bit ``k`` for byte ``k``
``mem_last``       out    1      last beat of a burst
=================  =====  =====  ==============================================

Clock ``clk``, south edge, budget 4.7 ns in and out. Once offered, a beat and
``mem_valid`` stay unchanged until the beat is transferred or ``rst_n`` falls.
Every beat carries its own address. A burst is one beat (parameter data) or two
beats at consecutive addresses (a list block), and the beats of a burst are
never separated by other beats. ``rst_n`` can end a burst after its first
beat.

Renderer handoff
~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``rnd_valid``      out    1      a record is offered
``rnd_ready``      in     1      the record is taken at this edge if valid
``rnd_tile``       out    10     tile number ``ty * 32 + tx``
``rnd_list``       out    2      list type
``rnd_head``       out    27     address bits 31:5 of the tile's head block (``[31:5]``)
``rnd_empty``      out    1      the tile received no pointer in this list
``rnd_last``       out    1      last record of the list
=================  =====  =====  ==============================================

Clock ``clk``, east edge, budget 3.3 ns (4.0 ns in the ECO revision) in and
out. The handshake is that of the memory port.

Registers, interrupt, scan, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ============================================
Port                 Dir    Width  Meaning
===================  =====  =====  ============================================
``ahb_hsel``         in     1      AHB-Lite slave select
``ahb_haddr``        in     12     byte address
``ahb_htrans``       in     2      transfer type
``ahb_hwrite``       in     1      write
``ahb_hsize``        in     3      size (0 byte, 1 halfword, 2 word)
``ahb_hwdata``       in     32     write data
``ahb_hready``       in     1      previous transfer complete
``ahb_hreadyout``    out    1      always high (no wait states)
``ahb_hrdata``       out    32     read data
``ahb_hresp``        out    1      always low (OKAY)
``irq``              out    1      interrupt, high while an enabled event is
                                   pending
``scan_en``          in     1      scan shift enable
``scan_mode``        in     1      scan mode: reset pins act directly
``scan_in``          in     8      scan chain inputs
``scan_out``         out    8      scan chain outputs (low in functional mode)
``clk``              in     1      core clock, 138 MHz
``rst_n``            in     1      core reset, active low, asynchronous assert
``hclk``             in     1      fabric clock, 66 MHz
``hresetn``          in     1      fabric reset, active low, released
                                   synchronously to ``hclk``
===================  =====  =====  ============================================

The AHB-Lite ports, ``hresetn`` and ``irq`` are on ``hclk`` with a budget of
7.6 ns. They, the scan ports and the clocks and resets are on the north edge.
In the shift mode every port has a budget of 16 ns of the 40 ns shift period.

Vertex stream
-------------

A vertex is three beats. Beat 0 holds X in bits 15:0 and Y in bits 31:16, as
signed fixed point with four fraction bits, and Z in bits 63:32. Beats 1 and 2
are attributes that the binner only stores. ``vtx_eos`` on beat 2 ends the
strip. In a strip, every vertex from the third on completes a triangle with
the two vertices before it. Triangle ``k`` of a strip (``k`` from 0) is
completed by vertex ``k + 2`` and has winding ``k[0]``.

An end of list is one beat with ``vtx_eol`` high, sent in place of beat 0 of a
vertex. It also ends the strip. ``vtx_eos`` on an end-of-list beat is ignored
and is not a protocol error. ``vtx_list`` is taken from the first beat of a
list and must stay the same up to and including its end-of-list beat.

Protocol errors raise the protocol-error event and are otherwise handled as
follows:

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
``vtx_list`` changes within a list       the list keeps its first type
``vtx_list`` of 3 on a list's first      the list is taken as translucent (2)
beat
``vtx_eos`` on beat 0 or 1               ignored
``vtx_eol`` on beat 1 or 2               the partial vertex is dropped (its
                                         beats already taken are written, and
                                         its triangle may have been binned), and
                                         the list ends
=======================================  ======================================

Parameter records
-----------------

Each vertex of a list has a 24-byte record, its three beats in order. Records
are packed one after another from a parameter pointer, which is loaded from
``PARAM_BASE`` when a configuration is copied and otherwise runs on from list
to list. At the end of a list the partly filled last beat, if any, is written
with the strobes of its filled half only, and the pointer moves up to the next
16-byte boundary. Every parameter beat is a one-beat burst with all strobes set,
apart from that last beat.

Object pointer
--------------

=======  =========================================================
Bits     Field
=======  =========================================================
31:3     address bits 31:3 of the completing vertex's record
2:1      zero
0        winding of the triangle in its strip
=======  =========================================================

Lists
-----

A list is a chain of 32-byte blocks. Words 0 to 6 of a block are pointer slots
and word 7 is the link word. Word ``w`` is in bytes ``4w`` to ``4w + 3``, so a
block is written as two beats: words 0 to 3, then words 4 to 7. Both beats of
a block are written with all strobes set.

=======  =========================================================
Bits     Link word field
=======  =========================================================
31:5     address bits 31:5 of the next block (zero at the end)
4        zero
3        end mark: no next block
2:0      count of valid pointers in this block (0 to 7)
=======  =========================================================

Slots at and beyond the count hold stale data and are never read. A block
that links to a next block always has count 7. The head block of tile ``t`` in
list type ``L`` is at ``LIST_BASE + (L * 1024 + t) * 32``. Further blocks come
from the allocator, in the range from ``ALLOC_BASE`` up to ``ALLOC_LIMIT``.
Which allocated block goes to which tile depends on timing and is free. Every
pointer of a tile's list is in the chain from its head in submission order.

At the end of a list every tile that received a pointer has its last block
written with the end mark. A tile that received none has no block written and
is reported empty in the handoff.

Handoff records
---------------

After every block of the list and the last parameter beat have been accepted
by the memory port, one record is sent for every tile of the screen in raster
order (``ty`` from 0, ``tx`` from 0 within a row). ``rnd_head`` is the head
block address, also for an empty tile. ``rnd_last`` marks the record of the
last tile. The list-done event follows the acceptance of that record.

Triangle binning
----------------

A triangle is binned into every tile of the screen that passes the coverage
test of LOBSTER-BIN specification (Edge functions), within its bounding box
clamped to the screen. A triangle with zero area, or with a box entirely off
the screen, is binned nowhere.

Timing at the ports
-------------------

============================================  ===============================
Figure                                        Bound
============================================  ===============================
cycles per triangle from the sixth triangle   at most 3.0
of a strip to its last, in strips of at
least 64 vertices whose tiles no earlier
strip of the list has written, triangles of
up to four tiles whose completing vertices
lie on the screen, memory port always ready
acceptance of a completing beat to the        at most 12 cycles
block-buffer write of its first tile
============================================  ===============================

The first tile is the tile of the completing vertex, clamped to the screen. For
a completing vertex off the screen it is the first covered tile in walk order,
and the beat is accepted only once that tile's append is in its lane and every
lane has an output-queue entry to spare beyond its appends that may fill, or
the append has been written, so the same bound holds. The latency is measured by the design's latency monitor and
read in ``SNAP_LATENCY``.

``vtx_ready`` is low for the last beat of a completing vertex until the block
can meet that bound, and while the core is in reset, initialising, closing a
list, or waiting to copy a configuration before the next list.

Reset release
-------------

The rising edges of ``clk`` are counted from the first one after ``rst_n``
rises, which is edge 1. With ``scan_mode`` low the core leaves reset at edge 3,
after the two synchronizer stages and the unit reset registers. Each lane then
writes zero to one tail-table entry at each of edges 4 to 259, and
``vtx_ready`` first rises at edge 260. This holds when ``hresetn`` is high by
edge 150, because the port also waits for the fabric to apply its staged bundle
again, and that copy then ends during the clear. Otherwise ``vtx_ready`` rises
after the copy.

The core reports itself out of reset to the fabric at edge 11, eight cycles
after it leaves reset. The fabric takes the report through a two-stage
synchronizer into ``hclk`` and clears ``STATUS.CORE_IN_RESET`` after four
consecutive samples of it. With ``hresetn`` high and the first rising edge of
``hclk`` after ``clk`` edge 11 counted as ``hclk`` edge 1,
``CORE_IN_RESET`` reads 1 in every data phase that ends at or before ``hclk``
edge 6 and 0 in every data phase that ends at or after edge 8. The data phase
that ends at edge 7 can give either value, because the first synchronizer stage
can resolve either way when the two clock edges are close.

Registers
---------

Word registers at byte offsets of ``ahb_haddr``. Byte and halfword writes
change only their bytes. Reads of other offsets return zero, and writes to them
are ignored. A transfer is taken in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. Write data is taken in the
following data phase. Read data is given in the data phase. Every transfer
completes with no wait state and an OKAY response.

======  ====================  ======  ============  ========================================
Offset  Name                  Access  Reset         Fields
======  ====================  ======  ============  ========================================
0x000   ``ID``                RO      0x4C420001    identification
0x004   ``CONTROL``           WO      0             bit 0 ``APPLY``, bit 1 ``SNAPSHOT``
                                                    (write 1 to start, read as 0)
0x008   ``STATUS``            RO      see below     bit 0 ``APPLY_PENDING``, bit 1
                                                    ``SNAPSHOT_BUSY``, bit 2 ``CORE_IN_RESET``
0x00C   ``IRQ_STATUS``        RW1C    0             bit 0 list done, bit 1 allocator
                                                    overflow, bit 2 protocol error,
                                                    bit 3 core reset (set when the
                                                    fabric sees the core enter reset,
                                                    so not at power-up)
0x010   ``IRQ_ENABLE``        RW      0             bits 3:0, as ``IRQ_STATUS``
0x020   ``PARAM_BASE``        RW      0x00000000    bits 31:4
0x024   ``LIST_BASE``         RW      0x01000000    bits 31:5
0x028   ``ALLOC_BASE``        RW      0x01020000    bits 31:5
0x02C   ``ALLOC_LIMIT``       RW      0x01100000    bits 31:5
0x030   ``SCREEN``            RW      0x00001F17    bits 12:8 ``tiles_x - 1``, bits 4:0
                                                    ``tiles_y - 1`` (24 to 31 are used
                                                    as 23)
0x040   ``SNAP_TRIANGLES``    RO      0             triangles launched
0x044   ``SNAP_LISTS``        RO      0             bits 15:0 lists completed
0x048   ``SNAP_ALLOC``        RO      0             bits 31:5 next block of the allocator
0x04C   ``SNAP_DROPPED``      RO      0             bits 15:0 pointers dropped at
                                                    allocator overflow
0x050   ``SNAP_LATENCY``      RO      0             bits 7:0 largest latency since the
                                                    previous snapshot, in cycles
======  ====================  ======  ============  ========================================

Unused bits read as zero. ``STATUS.CORE_IN_RESET`` is 1 from the fabric's reset
until the fabric has seen the core out of reset. When the core has reported
itself out of reset before ``hresetn`` rises, and the first rising edge of
``hclk`` with ``hresetn`` high is counted as edge 1, it reads 1 in every data
phase that ends at or before edge 6 and 0 from the data phase that ends at edge
7. After a release of ``rst_n`` it follows Reset release above. It also reads 1
while ``rst_n`` alone is low.
``CONTROL.SNAPSHOT`` is ignored while ``CORE_IN_RESET`` is 1. The snapshot counters wrap.
``SNAP_TRIANGLES``, ``SNAP_LISTS`` and ``SNAP_DROPPED`` count from the release
of ``rst_n``.
``SNAP_ALLOC`` counts the lanes' prefetched blocks as handed out, so once the
allocator is exhausted it can read up to four blocks beyond ``ALLOC_LIMIT``.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is driven
from a flip-flop.

Configuration
~~~~~~~~~~~~~

``PARAM_BASE``, ``LIST_BASE``, ``ALLOC_BASE``, ``ALLOC_LIMIT`` and ``SCREEN``
reach the core only through an apply. Writing 1 to ``CONTROL.APPLY`` copies them
into the staged bundle and sets ``APPLY_PENDING``. The core copies the bundle
when no list is open, before it takes the first beat of the next list, and
``APPLY_PENDING`` then clears. At the copy the parameter pointer is loaded from
the new ``PARAM_BASE`` and the allocator restarts at the new ``ALLOC_BASE``.
Register writes after an apply never reach the core until the next apply.

When the core leaves reset, the fabric applies its staged bundle again by
itself and sets ``APPLY_PENDING`` for it. After ``hresetn`` the staged bundle
holds the register defaults. Software must wait for ``APPLY_PENDING`` to clear
before it writes ``APPLY``, because a write while it is set is ignored.

After a release of ``rst_n``, software writes ``APPLY`` only after a read of
``STATUS`` that shows both ``CORE_IN_RESET`` and ``APPLY_PENDING`` at 0. The
fabric sets ``APPLY_PENDING`` for its own apply in the cycle in which
``CORE_IN_RESET`` clears, and a read of ``STATUS`` takes both bits from one
cycle. An ``APPLY`` written after a read that shows ``CORE_IN_RESET`` at 1 can
reach the fabric after its own apply has started, and is then ignored.

Snapshot
~~~~~~~~

Writing 1 to ``CONTROL.SNAPSHOT`` sets ``SNAPSHOT_BUSY`` and captures the
counters in the core. When ``SNAPSHOT_BUSY`` clears, the five ``SNAP_``
registers hold values from one cycle of the core. The latency maximum restarts
from zero at each capture.

Collisions and their outcomes
-----------------------------

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Appends to one tile in consecutive cycles              both stored, in order; one a cycle
Two fills in one lane in consecutive cycles            both blocks written, each linked to its
                                                       own new block; order of the memory writes
                                                       free
Fill and parameter beat ready together                 parameter beat first; the order of the
                                                       lanes' blocks is free
Closing against late appends                           never: closing starts after every append
                                                       of the list is written
Next list's vertices during closing or handoff         at most the two beats of the skid buffer
                                                       are taken; the rest wait until the handoff
                                                       ends
Allocator at its limit                                 full block written with end mark and count
                                                       7; later pointers to that tile dropped and
                                                       counted; overflow event; list closes
``CONTROL.APPLY`` while ``APPLY_PENDING``              ignored
``CONTROL.SNAPSHOT`` while ``SNAPSHOT_BUSY``           ignored
Read right after a write to the same register          the read returns the written value
``SNAP_`` read in the cycle the snapshot completes     the values before the snapshot
Event and W1C of its ``IRQ_STATUS`` bit in one cycle   the bit stays set
Configuration write during a list after an apply       does not reach the core
``rst_n`` alone, in mid-list                           list abandoned, core-reset event, registers
                                                       kept, staged bundle applied again at
                                                       release, tail tables cleared; ports idle
                                                       until both are done. ``mem_valid``,
                                                       ``rnd_valid`` and ``vtx_ready`` fall at
                                                       once, so an offered beat can be withdrawn,
                                                       a block's burst can end after its first
                                                       beat, the handoff can end without its
                                                       ``rnd_last`` record, and the geometry
                                                       engine can be left holding beat 1 or 2 of
                                                       a vertex while the vertex port starts
                                                       again at beat 0
``rst_n`` alone during a pending snapshot              snapshot cancelled, ``SNAPSHOT_BUSY``
                                                       clears; the next snapshot completes
``rst_n`` alone after a completed list                 no list-done event is invented
``rst_n`` alone while an event crosses to the fabric   the event may be lost
``hresetn`` alone                                      registers to defaults, ``irq`` low; core
                                                       keeps its configuration and work; events
                                                       during the reset, and in the few cycles
                                                       after its release before the core is
                                                       seen, are lost
``hresetn`` alone after an apply                       the core keeps the applied configuration;
                                                       an apply not yet copied is discarded
AHB transfer in the first cycle after ``hresetn``      taken normally
=====================================================  ==========================================
