LOBSTER-BIN floorplan
=====================

The block is a 1.6:1 rectangle, long side east-west, with the sixteen SRAMs in two columns along the
west and east edges and the logic in the spine between them. Every SRAM pin edge faces a 110 um
channel, so each lane's capture flip-flops sit beside its pins and its logic at the spine end of its
channels. The floorplan is built by ``flow/floorplan.tcl``, which finds the macros by master and
instance name, and the grid by ``flow/pdn.tcl``. ``scripts/check_floorplan.tcl`` holds a placed
database to the numbers in this document.

Outline
-------

The die height is the one number that sets the outline (``DIE_HEIGHT`` in ``flow/config.mk``). The
width is 1.6 times the height, and the core is inset by about 20 um, snapped to the site grid
(0.48 um sites, 3.78 um rows).

The core must hold the cells and the macros at 53% utilization. With the cell area A after the
tree, hold repair, ties and repair, the die height H follows from

.. math::

   (1.6 H - 40)(H - 40) = (A + 1.503\,\mathrm{mm^2}) / 0.53

The planned A of 0.80 mm\ :sup:`2` gave H of about 1,680 um. The cells came out at about twice the
planned area (see the README), so the height was raised to 1,950 um for the full passes up to run
R1, whose routed cells and macros (3.438 mm\ :sup:`2`) filled 58.6% of that core. From run R2 the
height is 2,050 um, where the same area fills 52.8%. The routed cells and macros of R3 fill 53.9% of it
(3,505,645 um\ :sup:`2`) and those of R4 53.7% (3,493,690 um\ :sup:`2`; 53% would take a die of about
3,300 x 2,062 um), and those of R6, with the slew and capacitance margins, 54.5% (3,546,171 um\ :sup:`2`; about 3,324 x 2,077 um at 53%). The outline is fixed at RTL freeze from the
cell area of the final routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,280.00 x 2,050.00 um (1.600:1)
   * - Core
     - (20.16, 22.68) to (3,259.68, 2,029.86) um, 3,239.52 x 2,007.18 um, 6.502 mm\ :sup:`2`
   * - Rows
     - 531 rows of CoreSite
   * - Macro area
     - 12 x 784.48 x 118.78 um plus 4 x 702.83 x 136.97 um, 1.503 mm\ :sup:`2`
   * - Cell area at 53%
     - 1.943 mm\ :sup:`2` in this core

Macros
------

Lane L has its tail table at ``u_lane<L>.u_tail.u_macro`` (RM_IHPSG13_2P_256x32_c2_bm_bist) and its
block buffers at ``u_lane<L>.u_block<K>.u_macro`` (RM_IHPSG13_1P_256x64_c2_bm_bist). All signal pins
of both SRAMs lie on Metal2 along the bottom edge, so an MX macro has them on top. From the top, a
lane is stacked as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Gap below
   * - block0
     - R0
     - down
     - 110 um channel
   * - block1
     - MX
     - up (same channel)
     - 15 um
   * - block2
     - R0
     - down
     - 110 um channel
   * - tail
     - MX
     - up (same channel)
     - 15 um to the next lane

A lane is 3 x 118.78 + 136.97 + 2 x 110 + 15 = 728.31 um tall, and a column of two lanes with 15 um
between them is 1,471.62 um. The west column holds lanes 0 (upper) and 1 against the west and south
core edges. The east column holds lanes 2 (upper) and 3 against the east and north core edges. Each
macro is flush with its outer core edge, so the narrower tail table leaves an 81.65 um notch on its
spine side.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - Spine
     - 3,079.68 - 2 x 784.48 = 1,510.72 um wide
     - parser, setup and walker in the upper part, registers and crossings under the north edge,
       list controller and allocator below, memory port registers on the south edge
   * - Northwest strip
     - 784.48 x 433.50 um above the west column
     - vertex input registers against the west edge
   * - Southeast strip
     - 784.48 x 433.50 um below the east column
     - renderer handoff registers against the east edge
   * - Channel
     - 784.48 x 110 um, eight in all
     - capture flip-flops beside the SRAM pins, lane wires to the spine

Blockages
---------

A channel carries the wires of the two SRAMs that face it, about 220 nets (64 captured read bits and
the shared pointer, address and mask nets for each). Over 110 um it offers 261 tracks each on Metal3
and Metal5, about 350 of them after the global-route reserves, and the wires leave at the spine end.
A soft placement blockage covers the last 40 um of every channel at that end, so the placer keeps
the spine logic out of the channel mouth while repair buffers may still go there. The wires turning
from the channel onto the vertical layers need about 90 um of Metal2 and Metal4 at those reserves, so
40 um inside the channel plus the spine edge is enough.

The 15 um gaps between abutting macro edges hold no pins, and cells there would be reached only
through the gap's ends. Hard placement blockages keep them empty (six in all). Rows are cut 3 um
around every macro: with 1 um, run R2n had two NWell spacing errors (NW.b1, 1.8 um) where a tie cell
and a buffer stood against block SRAM edges.

Pins
----

Pins are constrained by interface and edge in ``flow/floorplan.tcl`` and placed after the first
global placement, so they sit where their registers are. Every bus is one group in bit order, bit 0
at the lower coordinate. Pins keep 10 um from the ends of their span. The spans below were read from
the placed database of the release run R2.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Pins
     - Layer
   * - Vertex input (``vtx_*``)
     - west, top 200 um of the northwest strip
     - y 1,840.02 to 1,912.26
     - 70
     - Metal3
   * - Memory write (``mem_*``)
     - south, 360 um at the middle of the spine
     - x 1,470.24 to 1,637.28
     - 175
     - Metal2
   * - Renderer handoff (``rnd_*``)
     - east, southeast strip
     - y 359.94 to 538.02
     - 43
     - Metal3
   * - AHB-Lite, ``irq``, scan, clocks and resets
     - north, spine
     - x 815.52 to 2,464.80
     - 109
     - Metal2

The memory pins run address, data bits 0 to 63, ``mem_valid``, ``mem_ready``, ``mem_last``, data bits
64 to 127 and the strobes, so that the ready input sits at the middle of the output registers that
it loads. The vertex pins keep to the top 200 um of the west edge, so that their registers also
stand within reach of the north edge, where the ECO revision moves the pins (above the northwest
strip, x 20.16 to 804.64); the check accepts that edge with ``LB_VTX_EDGE=north``.

Fixed registers
---------------

Before global placement ``flow/register_placement.tcl`` fixes two sets of flip-flops in place:

* each SRAM read-data capture flip-flop in the rows within 20 um in front of its ``A_DOUT`` or
  ``B_DOUT`` pin, nearest the pin's x (892 in all), since the read path leaves 1.36 ns for wire and
  setup at the slow corner and the output pins carry at most 64 fF;
* every register that a ``mem_``, ``rnd_`` or ``vtx_`` port reaches through at most four cells (365 in
  all): memory registers in the 60 um above the south core edge at their pin's x, handoff
  registers against the east core edge and vertex registers against the west core edge, each
  within 60 um of its pin's y.

Each fixed register holds the width of the widest drive strength of its cell, so that repair may size
it up in place. ``scripts/port_registers.tcl`` measures the distance of every port register from its
pin on the final database against the limits of 200 um (memory), 250 um (handoff) and 300 um
(vertex, and for the vertex registers also from the north core edge).

Power grid
----------

The grid has Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps, which are the block's
supply pins. TopMetal2 is left to the chip. ``VDD!`` and ``VDDARRAY!`` of every SRAM join ``VDD``, and
``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Placement
   * - Metal1 rails
     - 0.44
     - 7.56
     - on every row boundary
   * - TopMetal1 straps, vertical
     - 4.0
     - 100.8
     - ``VDD`` centred 25.2 um into the core, ``VSS`` 50.4 um after it, 26 of each
   * - Metal5 straps, horizontal
     - 2.0
     - 30.0
     - over each SRAM only, ``VSS`` 15 um after ``VDD``

The rails reach TopMetal1 through via stacks at every crossing, limited to two cuts across so that
each stack takes about 1 um of Metal2 and Metal4 under a strap. The SRAM supply pins run upright on
Metal4, ``VDD!`` over the lower 38.8 um of a block buffer (47.0 um of a tail table) and ``VDDARRAY!``
over the rest. With a 30 um pitch every such region is crossed by a ``VDD`` strap in R0 and in MX,
and every Metal4 pin is crossed by a ``VSS`` strap. The Metal5 straps take 4 um of every 30 um of
Metal5 over the macros. In the spine Metal5 carries only signals, because horizontal straps there
would meet no vertical layer below TopMetal1.

The static drop is estimated by hand, since the grid is fed along its TopMetal1 pins. With the logic
drawing 50 mA (60 mW) spread over the rows, a rail segment of 100.8 um between two straps drops about
0.1 mV and its via stack as much again. A block buffer that is accessed every cycle draws 7.3 mA (63 pJ a write at 138 MHz
and 1.2 V), and its Metal5 straps drop about 0.15 mV between TopMetal1 feeds. The drop is therefore
under 1 mV a rail, against the 36 mV that 3% of the supply allows, which leaves nearly all of the
limit to the chip's own grid above TopMetal1. These figures are estimates and the sign-off run
measures the drop.

Flow settings
-------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Signal layers
     - Metal2 to Metal5 (Metal1 for pin access)
     - TopMetal1 and TopMetal2 carry supply only
   * - Tracks
     - 0.48 um in x, 0.42 um in y on Metal1 to Metal5
     - the cells' grid, which the platform's tracks miss
   * - Global-route reserve
     - Metal2 0.40, Metal3 0.15, Metal4 and Metal5 0.05, set at the floorplan and again before
       global routing (``flow/pre_global_route.tcl``)
     - the spine holds most of the logic at about 70% local density; 0.25 on Metal3 and 0.10 above
       left 25 to 47 horizontal edges over in the macro channels after timing-driven placement
       (P13, R1)
   * - Clock-net routing rules
     - dropped before global routing
     - the router restarts its overflow rounds once per clock net whose rule it drops, which took
       hours in P13
   * - Placement density
     - 0.60
     - leaves room among the logic for the 15 to 20% of area that the tree and repair add
   * - Timing-driven placement
     - on
     - the clock tree database of P13 reached -0.13 ns against -1.44 ns without it (P10); it starts by
       removing buffers, so the stitch marks its ``scan_out`` buffers not to be touched and joins their
       supply pins itself
   * - Wire parasitics per corner
     - ``flow/parasitics.tcl``: the platform's layer resistance and capacitance, capacitance x1.12 at
       the slow corner and x0.88 at the fast corner
     - the estimates then scale as the sign-off extraction does
   * - Clock leaf wires
     - ``repair_clock_nets -max_wire_length 250`` after the tree, before its repair
     - tree buffers legalized up to 800 um from their sinks left clock pins at up to 0.49 ns of
       slew at slow (B0); with 250 um the worst was 0.18 ns, for about 1,500 more hold buffers
   * - Repair after the tree
     - ``flow/post_cts.tcl`` with ``flow/buffer_chains.tcl``: constraints read again, setup repair,
       rebuffer chains of three or more removed and setup repaired again without new buffers, hold
       repair at a 0.05 ns margin, a last setup pass of sizing and pin swaps
     - on the tree database of P10, chains of up to 26 rebuffer cells held -1.44 ns; without them
       and repaired again it was -0.45 ns
   * - Repair at global routing
     - none
     - the stock repair stopped at DRT-9419 in R2, and an own repair in the hook after global routing
       at EST-0104 (B0, R2)
   * - Repair on the routed database
     - ``flow/route_eco.tcl`` before the filler cells: extraction with the kit's rules scaled per corner,
       the same repair, every signal wire taken out, a new global and detailed route, antenna repair;
       ``ROUTED_REPAIR=0`` finishes without it
     - the last violations are repaired against extracted parasitics, as a scripted stage

The flow stops at the end of global placement when a constraint names nothing, an endpoint is
unconstrained, an input other than ``rst_n`` lacks an input delay, a macro is loose, outside the core,
off the manufacturing grid or overlapping another, or a supply pin or net is not connected
(``flow/setup_checks.tcl``).
