LOBSTER-BIN integration notes
=============================

LOBSTER-BIN is delivered to the top level as one hard block, the module
``lobster_bin``, in two revisions. The base revision has the vertex input on
the west edge. The ECO revision moves the vertex pins to the north edge and
tightens the vertex input and renderer handoff budgets, and keeps the outline,
the other pins, the clock tree and the function. Both are delivered because
the top-level floorplan that needs the ECO revision is still open. Signal
meanings, formats and registers are given in LOBSTER-BIN interface, and the
floorplan is derived in LOBSTER-BIN floorplan.

Outline and pins
----------------

The die is 3,316.8 x 2,073 um in both revisions, with the core at (20.16,
22.68) to (3,296.64, 2,052.54) um. Pins sit on the die edge, on Metal2 along
the north and south edges and on Metal3 along the west and east edges. Every
bus is placed as one group in bit order, bit 0 at the lower coordinate (the
west end of a north or south edge, the south end of a west or east edge).
Single-bit ports and the order of the groups within an edge follow the
placement of their registers. The exact positions are in the abstract LEF of
each revision. The table gives the span that the floorplan allows each
interface, in um from the die origin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Base revision
     - ECO revision
   * - Vertex input (``vtx_*``)
     - 70
     - west edge, y 1,862.54 to 2,042.54
     - north edge above the northwest strip, x 20.16 to 804.64
   * - Memory write (``mem_*``)
     - 175
     - south edge, x 1,488.40 to 1,828.40
     - as base
   * - Renderer handoff (``rnd_*``)
     - 43
     - east edge, y 32.68 to 330.92
     - as base
   * - AHB-Lite, ``irq``, scan, clocks and resets
     - 109
     - north edge, x 814.64 to 2,502.16
     - as base

The memory pins run from west to east as ``mem_addr``, ``mem_data[63:0]``,
``mem_valid``, ``mem_ready``, ``mem_last``, ``mem_data[127:64]`` and
``mem_strb``, so that the ready input stands at the middle of the output
registers that it loads. In the final database of R7 the pins lie within
x 1,488.48 to 1,655.52 (memory), y 1,862.70 to 1,934.94 (vertex), y 251.58 to
330.54 (handoff) and x 815.52 to 2,501.28 (north edge).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``, mode ``func``
     - 7.25 ns
     - 0.22 ns
     - 0.05 ns
   * - ``hclk``, mode ``func``
     - 15.15 ns
     - 0.45 ns
     - 0.05 ns
   * - ``clk`` and ``hclk``, mode ``shift``
     - 40 ns
     - 0.45 ns
     - 0.05 ns

In the ``func`` mode ``clk`` and ``hclk`` are asynchronous to each other.
Every crossing between them enters a synchronizer or a bundle qualified by
one, so the constraints bound the wire delay of each direction to 7.25 ns and
set no hold relation. In the ``shift`` mode the tester must drive both clocks
from one 40 ns shift clock on the same edge: the constraints time the paths
between them for setup as synchronous paths of that period, which is how
``scan_en``, with its 16 ns budget against each clock, is timed into both
domains. No scan chain crosses between the domains, so no hold relation is
set between them in either mode.
The crossings need ``hclk`` between 0.2 and 2 times the frequency of ``clk``.
With ``hclk`` faster the core may not come up after ``rst_n``, and with
``hclk`` slower a protocol-error event can be lost.
Each clock enters at its north pin and is distributed by the block's own tree.
The timing models carry the insertion delay of that tree, from the pin to the
earliest and the latest register or SRAM clock pin with the 5% derates. Release
1.1 changes it, since its tree is designed from the floorplan (LOBSTER-BIN
floorplan, Clock tree): the top level must balance its own clocks to these
figures, not to release 1.0's. In R17's models of the base revision, built by
``make views-base`` from R17's final database (``runs/r17_release_1_1.rst``),
it is as follows for a rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, release 1.1 (R17)
     - ``hclk``, release 1.1 (R17)
     - ``clk``, release 1.0 (R9)
     - ``hclk``, release 1.0 (R9)
   * - ``slow``
     - 1.79 to 2.38 ns
     - 0.95 to 0.98 ns
     - 3.51 to 4.95 ns
     - 1.30 to 1.45 ns
   * - ``typ``
     - 1.18 to 1.59 ns
     - 0.62 to 0.64 ns
     - 2.23 to 3.15 ns
     - 0.83 to 0.92 ns
   * - ``fast``
     - 0.83 to 1.12 ns
     - 0.42 to 0.44 ns
     - 1.54 to 2.17 ns
     - 0.57 to 0.64 ns

The earliest ``clk`` figure is an SRAM clock pin's: the SRAMs are clocked up to
about 0.2 ns before the registers around them, which their read path uses. The
registers alone read 1.985 to 2.329 ns at slow without derates in
``scripts/clock_report.tcl`` on R17's final database and its extraction.

``rst_n`` may be asserted at any time. It is released through a two-flop
synchronizer on ``clk``, so it has no input delay, a bound of 7.25 ns on its
wire delay and no hold check. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite's HRESETn is, because it drives the fabric flip-flops
directly. It is timed as a data input on ``hclk`` for recovery and removal.
With ``scan_mode`` high both reset pins act directly on their flip-flops.

The memory arbiter's port, the renderer's input and the geometry engine's
output must be reset with ``rst_n``, because ``rst_n`` withdraws
``mem_valid``, ``rnd_valid`` and ``vtx_ready`` at once and the vertex port
starts again at beat 0.

Port budgets
------------

A budget is the external delay of a port, counted from the mean arrival of its
clock at the block's port registers. The constraints name, for each clock, the
register clock pin nearest that mean at every corner as the reference pin of
the port delays, so the budgets follow the block's own tree. The top level
meets them when its registers on the far side are clocked at the same time as
the block's port registers. Every minimum delay is 0 ns. Inputs are driven by
an sg13g2_buf_4 and outputs carry 20 fF. In the ``shift`` mode every port has
a budget of 16 ns in and out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - ECO revision
   * - ``vtx_*``
     - ``clk``
     - 2.9 ns in and out
     - 3.6 ns in and out
   * - ``mem_*``
     - ``clk``
     - 4.7 ns in and out
     - 4.7 ns in and out
   * - ``rnd_*``
     - ``clk``
     - 3.3 ns in and out
     - 4.0 ns in and out
   * - ``ahb_*``
     - ``hclk``
     - 7.6 ns in and out
     - 7.6 ns in and out
   * - ``irq``
     - ``hclk``
     - 7.6 ns out
     - 7.6 ns out
   * - ``hresetn``
     - ``hclk``
     - 7.6 ns in
     - 7.6 ns in
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 2.9 ns
     - 2.9 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - held low
     - held low

``hresetn`` is the AHB-Lite HRESETn and has the AHB-Lite budget. The scan
chain ports have the specification's default for ports outside the named
interfaces. In the ``func`` mode ``scan_en`` and ``scan_mode`` are held low by
case analysis. In the ``shift`` mode ``scan_mode`` is held high, and
``scan_en`` is left free, so that its transitions are timed against the 40 ns
shift clock with the 16 ns budget at every scan flip-flop, clock gate and SRAM
enable gate. The layout flow times the functional clocks with ``scan_en`` left
free, so that its hold is repaired, and does not time its setup.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. The SRAMs' ``VDD!``
and ``VDDARRAY!`` join ``VDD`` inside the block. The supply pins are the
vertical TopMetal1 straps of the block's grid, 4.0 um wide and 2,030 um long
over the core, every 100.8 um for each net. The first ``VDD`` strap is centred
at x 45.36 um, and each ``VSS`` strap 50.4 um east of a ``VDD`` strap, which
gives 33 ``VDD`` and 32 ``VSS`` straps. Below them the grid has Metal1 rails on
every row and horizontal Metal5 straps over the SRAMs only. TopMetal2 is left
to the chip, whose grid joins the TopMetal1 straps through TopVia2. Signals of
the block use Metal1 to Metal5, and TopMetal1 carries supply only.

Static IR drop must stay within 3% of the supply on each rail, counted from the
chip's supply to every cell. The drop of this level is measured by the block's
sign-off with each net fed at its TopMetal1 pins, and is given in the record of
that run. Release 1.1 reads 0.268% on ``VDD`` and 0.271% on ``VSS`` at 99.19 mW
in the workload at the typical corner (R17, which R18 repeats), and release 1.0
read 0.552% and 0.408% at 140.4 mW (R9). The chip's grid from its pads to those
pins takes the rest of the 3%, about 2.7%, since the two drops add.

Test
----

Eight scan chains are stitched by placement: ``scan_in[0]`` to ``scan_in[6]``
on ``clk`` and ``scan_in[7]`` on ``hclk``, each ending at the ``scan_out`` of
the same index through a gate that ``scan_mode`` opens. The flow writes the
chain order to ``scan_chains.tsv`` beside the routed database. Shift at 25 MHz
with ``scan_en`` and ``scan_mode`` high. ``scan_en`` forces every SRAM's enable
low, so shifting never writes or reads a memory. The SRAMs' BIST ports are tied
off and not brought out.

Views
-----

``make views`` builds the views of both revisions, and ``make views-base`` or
``make views-eco`` those of one. Each revision is built from the final
database of its flow variant (``base``, or ``eco`` from ``make eco``) into a
folder of its own. A revision whose final database, GDS or netlist is missing
stops its target with the name of the missing file. Both revisions hold the
module ``lobster_bin``, so their files have the same names and differ by
folder.

.. list-table::
   :header-rows: 1

   * - File in ``build/views/lobster_bin`` and ``build/views/lobster_bin_eco``
     - Contents
   * - ``lobster_bin.gds``
     - layout, with the kit's SRAM macros merged
   * - ``lobster_bin.lef``
     - abstract: outline, pins, and obstructions over the whole outline on
       Metal1 to TopMetal1
   * - ``lobster_bin.v``
     - final netlist, with scan
   * - ``lobster_bin_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ``func`` mode at each corner
   * - ``lobster_bin_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at each corner
   * - ``lobster_bin_func.sdc``, ``lobster_bin_shift.sdc``
     - the block's constraints for each mode

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - x1.12
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - x1.00
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - x0.88

The kit characterises its SRAMs' fast view at -55 C, so the fast corner mixes
the two temperatures. Parasitics are extracted once with the kit's OpenRCX
rules at nominal and sign-off's via resistances, and capacitance is scaled for
each corner as sign-off scales it.

Each SDC is expanded from the project's constraints in a session with the
routed database and all three corners loaded, and written out whole. It
sources no other file, and its port delays name their reference pins, which
are register clock pins inside the block. Loaded with one corner and its
parasitics, as sign-off times the block, R7's ``func`` SDC gave the port paths
within 2 ps of the project's constraints at the slow and fast corners. The
ECO revision's views were built in the same way from the ECO on R7's final
database, and its ``func`` SDC carries the 3.6 ns vertex and 4.0 ns handoff
budgets of ``constraints/lobster_bin_eco.sdc``. ``make views FLOW_THREADS=3``
built both revisions' views again from R9's final database and R9's ECO (eleven
files each, 14.6 minutes). ``make views-ports`` repeats the comparison on them:
for each revision and for the ``slow`` and ``fast`` corners it times every port
under the project's constraints and under the view's ``func`` SDC, each in a
session with that corner's parasitics loaded before the SDC, and fails on a port
more than 2 ps apart or timed under one only. On R9's views all 382 timed ports
(setup) and 381 (hold) of each revision lie within 1.7 ps at slow and 1.2 ps at
fast. R11, the release run, built both revisions' views again from a clean
checkout, and every file but the GDS and parasitics was compared with R9's and
found equal, with the same port comparison. ``make port-compare-check``, part of CI, shows the comparison failing on a
list with one port 5 ps apart and a hold check on one side only. On a real
bad input, the base's views checked against the ECO revision's constraints at
slow, it fails with 113 ports more than 2 ps apart (``rnd_ready`` 0.70 ns). Each Liberty model is written in a
session with only its own corner loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output and hides hold misses
at the top level. The models are written from the ``func`` constraints
without ``set_driving_cell``, because ``write_timing_model`` counts the
driving cell into every arc, and with the source latency at zero. They include
the block's 5% OCV derates, so a derate that the top level applies to the
block's arcs counts twice. ``scan_en``, ``scan_mode`` and ``scan_out`` have no
arcs in the models, since ``scan_en`` and ``scan_mode`` are held low in the
``func`` mode.

What changed since release 1.0
------------------------------

- The RTL (frozen at b6e9c5a): the last beat of an off-screen completing
  vertex waits for an output-queue entry to spare in every lane, and the
  staged bundle after ``hresetn`` is the defaults.
- The constraints: ``hresetn`` has the AHB-Lite budget of 7.6 ns, and
  ``scan_en`` is timed in the ``shift`` mode against both clocks with the
  16 ns test budget, the two clocks being taken as one shift clock in that
  mode (above). The ``shift`` view's SDC carries both.
- The clock tree: the levels above 273 taps placed and sized by the project's
  own script on Metal4 and Metal5, the tree builder for the leaf clusters
  only, every clock net over a fanout of 8 split by place, taps balanced by
  delay buffers. The insertion delays above drop by about 2.6 ns for ``clk``
  at slow, and the port budgets' reference pins (the register clock pin
  nearest the mean arrival) move with the tree.
- The vertex input registers stand within 60 um of their west pin and no lower
  than 160 um under the core's top edge, so that the ECO revision's north pins
  reach them too.
- Not changed: the outline, the edge and span of each interface's pins, the
  power grid and its pins, the other budgets and the views' file set. The
  pins' exact positions of R14 were not compared with release 1.0's.

State of the views
------------------

The views of release 1.0 (R9's databases, rebuilt in R11) describe a design
signed off by both revisions' sign-off. The views of release 1.1 are R18's,
built by ``make views-base views-ports-base`` and ``make views-eco
views-ports-eco`` from R18's two final databases (``runs/r18_make_record.rst``),
and equal R17's. Each port's setup and hold slack under each view's ``func``
SDC lies within 1 ps of the project's constraints at slow and fast. Both
revisions are signed off on R18's build (SIGNOFF PASS of each in ``make
record`` and in a ``--release`` run).
