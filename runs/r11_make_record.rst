R11: make record in one piece
=============================

R11 is R10 again at the default thread count of ``make record``: a clean clone of commit 027e272
with an empty build folder, then ``make record`` alone (``THREADS=8``, so the flow ran at 8
threads and each side of the sign-off at 4). The target rebuilt the flow to GDS, then ran the
base's sign-off and own checks beside the ECO revision's flow, sign-off and own checks. The
release runs and the hand-off views were run on the same build beside it, at lower priority for
the out-of-memory killer, so that they and not the record would be stopped if memory ran out.

Flow
----

``make record`` started at 15:11 UTC and the flow ended at 18:50. The flow's logs add up to
13,105 s, against R10's 10,812 s, since the machine also ran the mutant proofs and a bench run for
part of that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - Peak memory (MB)
   * - synthesis
     - 65
     - 472
   * - floorplan, macros, taps, power grid
     - 49
     - 725
   * - global placement (I/O-free, pins, timing- and routability-driven)
     - 1,377
     - 1,734
   * - resizing, detailed placement
     - 467
     - 899
   * - clock tree and its repair
     - 479
     - 1,303
   * - global route
     - 597
     - 2,571
   * - detailed route
     - 3,695
     - 6,760
   * - routed repair (``flow/route_eco.tcl``, three rounds, within the fill-cell step)
     - 5,949
     - 12,741
   * - fill, GDS merge, final report
     - 427
     - 3,029

The databases are R9's and R10's byte for byte. ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_5_place_dp.odb``, ``4_1_cts.odb``, ``route.guide``, ``5_2_route.odb``, ``5_2_route_eco.odb``,
``6_final.odb`` and ``6_final.v`` have R10's MD5 sums. The ECO revision's database, built by
``make eco`` inside the target at 4 threads (R10 used 8), also equals R10's (``eco/6_final.odb``
and ``6_final.v``). Every figure measured on R9's databases therefore holds for R11.

Sign-off of the base
--------------------

``signoff run signoff/lobster_bin.toml -j 4 --out build/signoff/full --record``, 18:50 to 20:09
(DRC 4,672 s)::

    SIGNOFF PASS lobster_bin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record left ``runs/signoff.csv`` unchanged. The excerpt ``runs/r11_signoff_excerpt.txt``
(``scripts/signoff_excerpt.py``) equals R10's apart from the run's name.

The own checks that follow in the same target all passed, with R10's figures: floorplan and
scan targets 7 of 7 (51.2%), port registers (``mem`` 164.1 um, ``rnd`` 107.8 um, ``vtx`` 114.8 um,
``vtx_north`` 224.9 um), the clock report (``clk`` registers 3.528 to 4.894 ns at slow), scan
flush and the four-state reset check.

Sign-off of the ECO revision
----------------------------

``make eco`` ran inside the target from 18:50 to about 20:09 at 4 threads, with three antenna
rounds as in R10. Its sign-off, ``signoff run signoff/lobster_bin_eco.toml -j 4 --out
build/signoff/eco --record``, ran from 20:09 to 21:47 (DRC 5,888 s)::

    SIGNOFF PASS lobster_bin_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its record also left ``runs/signoff.csv`` unchanged, and its excerpt
``runs/r11_eco_signoff_excerpt.txt`` equals R10's apart from the run's name. The ECO's own checks
gave R10's results: ``check-eco`` PASS (36 of 67,129 other cells, 0.05%, and no clock-tree cell,
clock net or flip-flop changed), ``check-eco-bad`` failing as it must, the floorplan check 7 of 7
with the vertex pins north, and the port-register check failing rule ``vtx`` (``vtx_list[1]``
310.8 um against 300 um, ``vtx_north`` 224.9 um passing). ``make record`` ended at 21:48 with exit
status 2 because of that one own check. Both revisions thus gave SIGNOFF PASS with ``--record``
in one ``make record`` from a clean checkout.

Release runs
------------

- ``signoff run signoff/lobster_bin.toml --release -j 2 --out build/signoff/release_base``,
  18:50 to 19:49, beside the base's record and the ECO flow (DRC 2,795 s)::

      SIGNOFF PASS lobster_bin: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/lobster_bin_eco.toml --release -j 2 --out build/signoff/release_eco``,
  20:09 to 21:19, beside the ECO's record (DRC 2,663 s)::

      SIGNOFF PASS lobster_bin_eco: 31 passed; not applicable: rebuilt, levels, faults


Both release runs compare their figures with ``runs/signoff.csv`` (record 18 of 18 items passed).

Views
-----

``make views-base views-ports-base`` ran from 18:50 (10 min 24 s) and ``make views-eco
views-ports-eco`` from 20:09 (11 min 35 s). For both revisions the LEF abstract, the three Liberty
models, the two SDC files and the netlist have the MD5 sums of R9's views. The port comparison
passed at both corners for both revisions:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Setup ports, largest difference (ns)
     - Hold ports, largest difference (ns)
   * - base, slow
     - 382, 0.0017 (``rnd_ready``)
     - 381, 0.0015 (``mem_ready``)
   * - base, fast
     - 382, 0.0012 (``scan_in[5]``)
     - 381, 0.0011 (``mem_ready``)
   * - ECO, slow
     - 382, 0.0017 (``rnd_ready``)
     - 381, 0.0015 (``mem_ready``)
   * - ECO, fast
     - 382, 0.0012 (``scan_in[4]``)
     - 381, 0.0011 (``mem_ready``)

Memory
------

The lowest free memory sampled once a minute was 5,893 MB available at 19:25, while the base's DRC, the base's release
run and the ECO's detailed route ran together. No process was stopped by the
out-of-memory killer.
