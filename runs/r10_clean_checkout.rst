R10: both revisions from a clean checkout, and the release runs
================================================================

R10 is the proof run of the base closure and of release 1.0: a clean clone of commit 71d5dd3
with an empty build folder, ``make flow-finish FLOW_THREADS=8``, then ``make record THREADS=16``
(the base's sign-off and own checks beside the ECO revision's flow, sign-off and checks, 8
threads each), then ``signoff run ... --release`` for each revision on the same build.

Flow
----

``make flow-finish FLOW_THREADS=8``, 07:08 to 10:09 UTC, 10,812 s by the flow's own table:

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - Peak memory (MB)
   * - synthesis (``1_2_yosys``, ``1_synth``)
     - 56
     - 472
   * - floorplan, macros, taps, power grid
     - 41
     - 725
   * - global placement (I/O-free, pins, timing- and routability-driven)
     - 1,064
     - 1,733
   * - resizing, detailed placement
     - 291
     - 899
   * - clock tree and its repair
     - 349
     - 1,299
   * - global route
     - 492
     - 2,567
   * - detailed route
     - 2,934
     - 6,685
   * - routed repair (``flow/route_eco.tcl``, three rounds, within the fill-cell step)
     - 5,193
     - 12,689
   * - fill, GDS merge, final report
     - 392
     - 3,023

The databases are those of R9, byte for byte: the MD5 sums of ``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_5_place_dp.odb``, ``4_1_cts.odb``, ``route.guide``, ``5_2_route.odb``,
``5_2_route_eco.odb``, ``6_final.odb`` and ``6_final.v`` equal R9's, and ``6_final.def`` and
``6_final.spef`` differ from R9's only in their date lines. ``6_final.gds`` has the same size and
differs in 2,010 bytes from its first record on, where GDS keeps its time stamps; it was not
compared shape by shape. Two files differ beyond dates: ``1_2_yosys.v`` names two increment groups
of ``u_parser`` the other way round in 9 lines, and ``5_1_grt.odb`` differs in 1,801 bytes of the
same size; the floorplan database built from that netlist and the route guides written with that
global route are R9's, byte for byte. So R9's figures, and every record of R9 taken from its
final database, are R10's.

The ECO revision's database, built in ``make record`` by ``make eco`` with 8 threads, is also
R9's ECO database byte for byte (``eco/6_final.odb``, ``6_final.v``; ``6_final.def`` apart from
its date).

Sign-off of the base
--------------------

``make record THREADS=16`` ran ``signoff run signoff/lobster_bin.toml -j 8 --out build/signoff/full
--record`` from 10:09 (DRC 4,405 s)::

    SIGNOFF PASS lobster_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record left ``runs/signoff.csv`` unchanged: every figure equals R9's. Its excerpt,
made by ``scripts/signoff_excerpt.py``, equalled R9's but for the run's
name. Setup +0.0677 ns slow, +0.958 ns typical, +1.422 ns fast; hold +0.052 ns fast, +0.256 ns
slow; IR drop 0.552% on ``VDD`` and 0.408% on ``VSS`` at 140.4 mW.

The own checks that followed in the same target all passed: floorplan and scan targets 7 of 7
(51.2%), port registers (``mem`` 164.1 um, ``rnd`` 107.8 um, ``vtx`` 114.8 um, ``vtx_north``
224.9 um), the clock report (``clk`` registers 3.528 to 4.894 ns at slow, 1.365 ns; SRAM clock
pins 3.615 to 4.246 ns), scan flush (4,454 shift cycles, eight chains) and the four-state reset
check.

The ECO side of ``make record``
-------------------------------

``make eco`` ended at 10:56, and its sign-off (``-j 8 --record``) was stopped at 11:08 by the kernel's out-of-memory killer (``Killed`` in the make log; the sign-off's Python
process had 9.6 GB), while the base's sign-off ran its DRC decks side by side at ``-j 8`` and a
first base release run, started beside them, had been killed in the same way at 11:03. The
machine has 47 GB; the free memory sampled every 30 s fell to 176 MB at 11:03. ``make record``
therefore ended with an error. The ECO's own checks after it ran and gave what R9's ECO gave:
``check-eco`` PASS (36 of 67,129 other cells, 0.05%; no clock-tree cell, clock net or flip-flop
changed; 3 clock nets reworked in part, +0.00 to +2.25 um), ``check-eco-bad`` failing as it must,
the floorplan check 7 of 7 with the vertex pins north, and the port-register check failing rule
``vtx`` (``vtx_list[1]`` 310.8 um against 300 um; ``vtx_north`` 224.9 um passes).

With ``THREADS=16`` the two sign-offs together do not fit this machine. ``make record`` at its
default ``THREADS=8`` (``-j 4`` each side) has not been run end to end.

Sign-off of the ECO revision
----------------------------

The killed sign-off was run again by its own command on the same clean build, alone beside the
release runs, from 11:44 to 12:55: ``signoff run signoff/lobster_bin_eco.toml -j 4 --out
build/signoff/eco --record`` (DRC 4,292 s)::

    SIGNOFF PASS lobster_bin_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its record also left ``runs/signoff.csv`` unchanged. R11's excerpts, which equal R10's but for the run's name, replace them in ``runs/``.
The excerpts of R9's two sign-offs were removed, since R10's carry the same lines. So both
revisions signed off from one clean checkout, but not within one ``make record``: the ECO side's
sign-off is a second command.

Release runs
------------

On the same build, after the records:

- ``signoff run signoff/lobster_bin_eco.toml --release -j 4 --out build/signoff/release_eco``,
  11:23 to 11:54 (DRC without the kit's extra rules, as a release of over 10,000 cells runs it,
  1,748 s)::

      SIGNOFF PASS lobster_bin_eco: 31 passed; not applicable: rebuilt, levels, faults

- ``signoff run signoff/lobster_bin.toml --release -j 2 --out build/signoff/release_base``,
  11:54 to 12:49 (DRC 2,701 s)::

      SIGNOFF PASS lobster_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both compare their figures with ``runs/signoff.csv`` (record 18 of 18 items passed). A first
base release run, started at 10:10 beside both records, was killed by the out-of-memory killer
at 11:03 and gave no verdict.

Earlier, from 07:10 to 07:46, both release runs were tried on R9's databases with the sources of
71d5dd3 (a clone with R9's build folder copied in): SIGNOFF PASS lobster_bin, 30 passed, and
SIGNOFF PASS lobster_bin_eco, 31 passed. Since R10's databases are R9's, those runs judged the
same layout.
