LOBSTER-BIN floorplan
=====================

The block is a 1.6:1 rectangle, long side east-west, with the sixteen SRAMs in two columns along the
west and east edges and the logic in the spine between them. Every SRAM pin edge faces a 170 um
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

The outline was fixed at RTL freeze from the routed database of R6, whose cells and macros cover
3,546,171 um\ :sup:`2`. At 53% that asks for a core of 6.691 mm\ :sup:`2` and a die of about
3,324 x 2,077 um. The specification's limits hold the die area between 6,840,000 and 6,910,000
um\ :sup:`2`, and a height of 2,073 um gives 3,316.8 x 2,073 um, 6,875,726 um\ :sup:`2`, near the
middle of that range. Earlier runs used heights of 1,950 um (up to R1) and 2,050 um (R2 to R6).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,316.80 x 2,073.00 um (1.600:1), 6,875,726 um\ :sup:`2`
   * - Core
     - (20.16, 22.68) to (3,296.64, 2,052.54) um, 3,276.48 x 2,029.86 um, 6.651 mm\ :sup:`2`
   * - Rows
     - 537 rows of CoreSite
   * - Macro area
     - 12 x 784.48 x 118.78 um plus 4 x 702.83 x 136.97 um, 1.503 mm\ :sup:`2`
   * - Cell area at 53%
     - 2.022 mm\ :sup:`2` in this core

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
     - 170 um channel
   * - block1
     - MX
     - up (same channel)
     - 15 um
   * - block2
     - R0
     - down
     - 170 um channel
   * - tail
     - MX
     - up (same channel)
     - 15 um to the next lane

A lane is 3 x 118.78 + 136.97 + 2 x 170 + 15 = 848.31 um tall, and a column of two lanes with 15 um
between them is 1,711.62 um. The west column holds lanes 0 (upper) and 1 against the west and south
core edges. The east column holds lanes 2 (upper) and 3 against the east and north core edges. Each
macro is flush with its outer core edge, so the narrower tail table leaves an 81.65 um notch on its
spine side.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - Spine
     - 3,276.48 - 2 x 784.48 = 1,707.52 um wide
     - parser, setup and walker in the upper part, registers and crossings under the north edge,
       list controller and allocator below, memory port registers on the south edge
   * - Northwest strip
     - 784.48 x 318.24 um above the west column
     - vertex input registers against the west edge
   * - Southeast strip
     - 784.48 x 318.24 um below the east column
     - renderer handoff registers against the east edge
   * - Channel
     - 784.48 x 170 um, eight in all
     - capture flip-flops beside the SRAM pins, lane wires to the spine

Blockages
---------

A channel carries the wires of the two SRAMs that face it, and they leave it only at its spine end:
the SRAMs block Metal2 and Metal3 over their whole area, so the mouth is crossed on Metal3 and
Metal5. The channel height was set from a count of the nets that leave each mouth, made by
``scripts/channel_count.tcl`` on the global-routed database (a net leaves when it has a pin in the
channel, SRAM pins included, and one outside). Usable tracks are those on no supply shape, less the
global-route reserves.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel
     - Nets leaving a mouth
     - Usable tracks at a mouth
     - Mouth load
   * - R6
     - 110 um, logic free to fill it
     - 305 to 433
     - 470 to 472
     - 65 to 92%
   * - R7
     - 170 um, 20% density
     - 283 to 492
     - 727 to 729
     - 39 to 67%

In R6 the placer filled lane 1's first channel to 78% with spine logic, the global route of its
routed repair overflowed there (R5), and SRAM nets were routed round the column through the die
margin. The channels are now 170 um, and a partial blockage keeps the channel behind the mouth to
20% density during global placement, which leaves room for the capture flip-flops, ties and
buffers that serve the SRAM pins. The detailed placer reads a partial blockage as a hard one (it
failed on 1,106 cells in R7), so ``flow/post_global_place.tcl`` removes these blockages once global
placement is done. A soft blockage still covers the last 40 um of every channel at its spine end.

Some SRAM inputs (write data, mask, enables and address) go to block SRAMs in both channels of a
lane, 122 nets in R7. Their route passes the two abutting block SRAMs at whichever end is nearer,
the spine edge or the core edge, and is about 1,000 um long. The routed repair gives each channel
group of such a net its own buffer at the group's middle (``flow/channel_buffers.tcl``), so that the
SRAM pins hang on short wires. The 100 um of spine beside the abutting SRAMs offers 319 to 322 usable
upright tracks on Metal2 and Metal4.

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

Clock tree
----------

The tree is built in three parts. ``flow/clock_tree.tcl`` finds the sinks of each clock by query,
gathers them into taps and builds the levels above the taps itself. The tree builder of the flow
(``clock_tree_synthesis -clk_nets``) then builds only the leaf clusters below each tap. After the
builder, the same script balances the taps with delay buffers at their inputs. ``clk`` and ``hclk``
are built the same way.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Taps
   * - ``clk``
     - 7,687 free registers, 20 SRAM clock pins (``A_CLK`` of the 12 block SRAMs, ``A_CLK`` and
       ``B_CLK`` of the 4 tail tables), 112 clock gates with 7,840 registers (64 or 88 each)
     - 158 register groups and the 112 gates
   * - ``hclk``
     - 430 registers
     - 8 register groups

Taps
~~~~

A free register or an SRAM clock pin belongs to the region it stands in: one of the eight macro
channels, the northwest or southeast strip, or the spine. Inside a region the sinks are split in
two along the longer side of their bounding box until a group holds at most 64, and a tap buffer
(``sg13g2_buf_4``) stands at the group's centroid. A group of 64 needs two builder levels at the
fanout limit of 8 (8 x 8). The SRAM clock pins join the tap of their channel, with the capture
flip-flops in front of their pins.

Each clock gate is a tap of its own and is moved to the centroid of the registers it clocks. A gate
and the builder's tree below it take longer than a tap buffer and its two levels, since the kit's
only clock gate (``sg13g2_slgcp_1``) is a 1x cell and 88 registers need three builder levels. The
free taps therefore hang one level lower: they are split into sets of up to eight, each driven by a
buffer at the set's centroid, and these sets stand in the tree beside the gates.

The builder does not keep to the fanout limit itself: in R13 its root under 57 clock gates and 2
taps drove 16 buffers, which sign-off's fanout check fails. After the builder, every clock net
over a fanout of 8 has its loads split by place into groups of at most 8, each driven by a buffer
of the driver's size at the group's centroid (``lb_ct::split_fanout``), and the taps are balanced
after that, so the extra level is paid for by the delay buffers of the other taps.

Upper levels
~~~~~~~~~~~~

The gates and the sets of free taps are split recursively along the longer side of their bounding
box into at most four parts a level, and eight at the last level, whose wires are short. A designed
net cannot cross a macro column upright, because Metal4 is blocked over the SRAMs and Metal5 runs
east-west, so a tap in a channel is grouped and its parent placed as if it stood 10 um into the
spine at its own y. Its edge then runs along the channel from the spine. Every part
gets a buffer at the centroid of its children, so every tap stands at the same depth. For ``clk``
the 132 items need four levels (4 x 4 x 4 x 8 leaves room for 512). The root buffer stands inside
the core in front of the ``clk`` pin on the north edge (x = 2,501 um) and drives the top level at
the middle of the core, 1,894 um away in R11's placement.

Each buffer is sized by what it drives: the wire to each load, at 0.141 fF/um (the mean of Metal4
and Metal5, x1.12 at slow), and the loads' pin capacitance. The smallest buffer that keeps the slew
at slow within about 0.13 ns is used. From the kit's slow Liberty at 0.15 ns input slew:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input capacitance
     - Largest load
     - Delay at that load
   * - ``sg13g2_buf_4``
     - 3.5 fF
     - 60 fF
     - 0.26 ns
   * - ``sg13g2_buf_8``
     - 8.0 fF
     - 130 fF
     - 0.23 ns
   * - ``sg13g2_buf_16``
     - 15.9 fF
     - 280 fF
     - 0.24 ns

An ``sg13g2_buf_16`` therefore drives up to (280 - 16) / 0.141 = 1,870 um of wire, so a stage may be
about 2,000 um long before it needs a repeater, and every level gets the same number of repeaters on
all of its edges. At R11's placement no edge needs one, and the root edge is the longest.

Layers and routing rule
~~~~~~~~~~~~~~~~~~~~~~~

Global routing keeps every clock net that clocks no register on Metal4 and Metal5
(``set_routing_layers -clock`` in ``flow/routing.tcl``). These are the designed levels and also the
tap nets, the builder's upper nets and the delay chains, about 3,000 nets in T5, most of them short
and each climbing from Metal1. Signal layers stop at Metal5. The grid owns TopMetal1 and takes 4 um of every 30 um of Metal5
over the SRAMs, so the trunk crosses the columns between straps. These nets route at the default
width and spacing. R12 and R13 routed the designed levels under a non-default rule of twice the
width and twice the spacing on Metal4 and Metal5 (``clock_trunk``), which halves their resistance
to about 0.33 ohm/um. The kit's extraction, in the flow and in sign-off alike, left 27 of those 51
nets of R13 with their resistor network in pieces at a branch point of the wide wire, so they were
not annotated and sign-off failed its parasitics check (``runs/r13_release_1_1.rst``); a structure
that cannot be extracted cannot be signed off, and the rule was dropped after R13. The placement
estimate gives these nets the Metal4 and Metal5 mean at default width (0.66 ohm/um,
``flow/clock_wire.tcl``), as they now route. The leaf nets keep the signal layers and the signal
wire values.

Leaf clusters
~~~~~~~~~~~~~

The builder gets the tap nets and the nets below the gates, with clusters of at most 8 sinks within
50 um, buffers every 250 um on its branches, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only (root
``sg13g2_buf_8``), no dummy loads and no routing rule.

Balancing
~~~~~~~~~

After the builder, with placement parasitics and the constraints read again, each tap's registers
are timed at slow and their mean arrival is taken. A tap that lies before the latest gets one
``sg13g2_buf_2`` at its input for each 0.105 ns (its delay at slow in a chain, at 0.04 ns input
slew and 3.5 to 5 fF), and the step runs twice. With a unit of 0.15 ns, T5's first pass added 576
buffers and its second 235.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are sinks of their channel's tap, and in T5 they arrive 0.14 to 0.32 ns before
the registers' mean at slow. Their read data, which leaves
1.36 ns for wire and setup at slow, gains that time. Their inputs lose it: the address had about
5 ns to spare in R9, and the bit mask from the tail's read data (+0.462 ns at worst in R10) is
launched by an SRAM clock pin of the same tree.

Clock report on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both trees were built on the same placement (R11's, rebuilt) and timed by
``scripts/clock_report.tcl`` with placement parasitics, at slow and without derates
(``runs/t1_t9_clock_tree.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's tree (clock tree stage, after its repair)
     - Designed tree (T5)
   * - ``clk`` registers at slow
     - 3.412 to 4.367 ns (0.955 ns)
     - 1.997 to 2.184 ns (0.187 ns)
   * - ``clk`` SRAM clock pins at slow
     - 3.502 to 3.977 ns
     - 1.749 to 1.932 ns
   * - ``hclk`` registers at slow
     - 1.319 to 1.450 ns
     - 1.040 to 1.082 ns
   * - Clock-tree cells (``scripts/cell_kinds.tcl``)
     - 6,570
     - 4,882 (217 designed, 3,854 by the builder, 811 delay buffers)
   * - Clock nets, half-perimeter length (``scripts/clock_nets.tcl``)
     - 5,519 nets, 611,677 um
     - 4,996 nets, 523,472 um

The latest registers are those of the 88-register gates, about 1.4 ns from the pin to the gate
output and 0.8 ns below it. The aim of about 2.0 ns at slow is missed by up to 0.18 ns in the
estimate, which takes the trunk at default width.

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
     - dropped before global routing, the designed levels' too (R12 and R13 kept
       ``clock_trunk`` on them)
     - the router restarts its overflow rounds once per clock net whose rule it drops, which took
       hours in P13 with 359 such nets from the builder; the kit's extraction breaks wide clock
       wires at their branch points (R13)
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
   * - Repair after the tree
     - ``flow/post_cts.tcl`` with ``flow/buffer_chains.tcl``: constraints read again, the taps
       balanced, setup repair,
       rebuffer chains of three or more removed and setup repaired again without new buffers, hold
       repair at a 0.05 ns margin, a last setup pass of sizing and pin swaps
     - on the tree database of P10, chains of up to 26 rebuffer cells held -1.44 ns; without them
       and repaired again it was -0.45 ns
   * - Repair at global routing
     - none
     - the stock repair stopped at DRT-9419 in R2, and an own repair in the hook after global routing
       at EST-0104 (B0, R2)
   * - Tie cells
     - shared after global placement (``flow/tie_sharing.tcl``): loads of each kind grouped in 40 um
       squares, at most 8 to a tie
     - the flow's one tie per load gave 17,305 ties in R6, 16% of the instances; R7 keeps 3,457
   * - Repair on the routed database
     - ``flow/route_eco.tcl`` before the filler cells, in up to three rounds, and two more while a violation stays: extraction of the
       routed database in a session of its own with the kit's rules and sign-off's via resistances,
       capacitance scaled x1.12 (slow) and x0.88 (fast); channel buffers in the first round; in
       every round a buffer beside each group of SRAM inputs whose extracted slew is over 90% of
       its limit, then up to four repair passes. Each pass puts a buffer at the loads of a net still
       over its capacitance limit, a 4x driver at each cell output within 2% of its Liberty limit
       (a 1x or 2x buffer raised in place, another cell a 4x buffer beside it), and gives drive to weak stages of failing paths (a 1x or 2x buffer
       raised to 4x, another cell a 4x buffer beside it, where a stage drives 40 fF or more at over
       0.35 ns), repairs slew, capacitance, fanout (also with ``scan_mode`` free), setup at a 0.05 ns
       margin and hold at 0.08 ns, moves hold buffers beside their loads, and then re-annotates:
       every net whose pins are those of the extraction (or moved only between inputs of the same
       cells) takes its extracted parasitics again, and only new or changed nets keep their
       estimate. The passes stop when the re-annotated timing is clean. Unchanged cells are locked
       while the new ones are legalized; only the nets whose pins changed or moved are routed
       again; antenna repair; the rounds stop when an extraction finds nothing to repair, judged
       as sign-off judges it (each pin against its Liberty limit, fanout with antenna diodes aside)
       with every cell output 2% under its capacitance limit
     - the repair judges unchanged nets on their extracted parasitics; the full new route of R2 to R6
       parted from its own estimate by 0.9 ns (R6). Without the re-annotation and the drive on
       failing paths, a net that routes round an SRAM lost its extraction whenever the resizer
       touched a cell on it, and the round's estimate parted from the next extraction by 0.2 to
       0.27 ns (R7, R8)

The flow stops at the end of global placement when a constraint names nothing, an endpoint is
unconstrained, an input other than ``rst_n`` lacks an input delay, a macro is loose, outside the core,
off the manufacturing grid or overlapping another, or a supply pin or net is not connected
(``flow/setup_checks.tcl``).
