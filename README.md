# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design of run R17 (release 1.1): macros in two columns, cells in the spine, clock cells in red](doc/images/routed_r17.png)

Release 1.0's routed design (R9) is `doc/images/routed_r9.png`, R14's `doc/images/routed_r14.png`, R16's `doc/images/routed_r16.png`.

The congestion map at global route is `doc/images/congestion_r16.png` for R16 (R17's global route gave R16's figures: no overflow, 10,016,251 um, -0.701 ns), `doc/images/congestion_r14.png` for R14, `doc/images/congestion_r13.png` for R13 and `doc/images/congestion_r7.png` for release 1.0 (drawn by the flow, scaled by `scripts/layout_picture.py`); R9 shares R7's stages up to detailed routing, so its global route is R7's.

**Status: release 1.0 is signed off at commit 027e272, run R11.** One `make record` from a clean checkout of 027e272 with an empty build folder, at its default `THREADS=8` (`runs/r11_make_record.rst`), rebuilt both revisions to GDS and gave **SIGNOFF PASS lobster_bin: 29 passed** and **SIGNOFF PASS lobster_bin_eco: 30 passed**, with both records leaving `runs/signoff.csv` unchanged. Every own check of the base passed, and so did the ECO's change check; the ECO database's port-register check missed (310.8 um against 300 um). The release runs on that build gave **SIGNOFF PASS lobster_bin: 30 passed** and **SIGNOFF PASS lobster_bin_eco: 31 passed** (`--release`). R11's databases are R9's byte for byte, so the figures of release 1.0 below, measured on R9, are R11's. Release 1.0's RTL is frozen at commit 58ddc1f, and 1.0 remains buildable from 027e272. Release 1.0 did not time `scan_en` in the shift mode, gave `hresetn` the 2.9 ns default budget, and has the two design bugs below.

**Release 1.1: both revisions pass sign-off on R17 (SIGNOFF PASS in their `--record` and `--release` runs), though not from one `make record`.** Its RTL is **frozen at commit b6e9c5a**, which mends two bugs of 1.0's RTL: an off-screen completing vertex could wait far more than 12 cycles for its first append behind a full output queue (the parser now waits for an output-queue entry to spare in every lane), and after `hresetn` alone a core reset applied the registers written since instead of the defaults. Its constraints time `scan_en` in the `shift` mode with the 16 ns test budget against both clocks, which are taken as one 40 ns shift clock in that mode, and `hresetn` with the AHB-Lite budget of 7.6 ns. Its clock tree is designed from the floorplan (`flow/clock_tree.tcl`, LOBSTER-BIN floorplan, Clock tree): the levels above 273 taps are placed and sized by the project's own Tcl on Metal4 and Metal5, the tree builder builds only the leaf clusters, every clock net over a fanout of 8 is split by place, and the taps are balanced by delay buffers; `scan_en` gets a tree of its own grouped by place (`flow/scan_enable_tree.tcl`). No ECO or metal-change patch was written for these repairs: the base was laid out again. **R17** (`runs/r17_release_1_1.rst`) is `make record FLOW_THREADS=14 THREADS=12` from a clean checkout of 376a7ce with an empty build folder, started at 13:15 on 26 December; the clone was moved to 7bca119 (the ECO's design-rule repair held to the vertex pins' nets) and a35e851 (the setup row of `signoff/pending` removed) before the stages that read them. The flow ended at 15:31 with +0.056 ns setup and +0.029 ns hold on its own extraction, the routed repair now choosing the port budgets' reference pins on each extraction as sign-off does. `make record`'s first base sign-off judged every timing item as passing and failed slack on the stale pending row alone ("nothing fails under the pending row: remove the row"); it was stopped, the row removed, and the base's sign-off run again by hand on the same build with `--record`: **SIGNOFF PASS lobster_bin: 29 passed** (not applicable: frozen, rebuilt, levels, faults, record), setup +0.0559 ns at slow, hold +0.0286 ns at fast, DRC in 4,916 s, its 16 figures in `runs/signoff.csv` (`runs/r17_signoff_excerpt.txt`). `make record` exited with an error: the stopped base sign-off, the own floorplan check's utilization (48.8% against its band of 50 to 56%), and the ECO revision's sign-off, which the machine's out-of-memory killer ended at 16:21 after 23 groups had passed (slack 42 of 42, frozen 5 of 5, electrical 19 of 19 among them), with the base's sign-off and a views build beside it (and probably a KLayout process that a stopped `--release` run had left). On R17's build the ECO revision's release run (`signoff run signoff/lobster_bin_eco.toml --release -j 6`, 18:09 to 18:39) gave **SIGNOFF PASS lobster_bin_eco: 31 passed** (not applicable: rebuilt, levels, faults; record 18 of 18, frozen 5 of 5, setup +0.0420 ns at slow, hold +0.0428 ns at fast), after its figures were recorded by `--only bench,size,placement,routing,power,slack,constrained,exceptions --record` (a first release run had failed its record check alone against release 1.0's row). Both release runs' DRC leaves out the kit's extra rules, which the base's `--record` run ran and passed; the ECO's full `--record` run, which runs them (17:17 to 18:42), gave **SIGNOFF PASS lobster_bin_eco: 30 passed** with the same figures (`runs/r17_eco_signoff_excerpt.txt`). The ECO's change check passes (24 of 64,426 other cells, no clock-tree cell, clock net or flip-flop changed) and so do its port registers (`vtx` 218.4 um from its north pin). The views of both revisions were built from R17 (`make views-base views-ports-base`, `make views-eco views-ports-eco`, each port within 1 ps of the project's constraints). The release run of the base on that build (`signoff run signoff/lobster_bin.toml --release -j 6`, 17:02 to 17:27) gave **SIGNOFF PASS lobster_bin: 30 passed** (not applicable: frozen, rebuilt, levels, faults; record 18 of 18 within 2% of `runs/signoff.csv`).

Release 1.0 against R14 (a release 1.1 candidate whose sign-off failed) and R17 (release 1.1's base, SIGNOFF PASS, above). The own figures come from `scripts/clock_report.tcl` with the final SPEF, `scripts/cell_kinds.tcl` and `scripts/clock_nets.tcl` on each final database, and the rest from the base sign-off (`runs/r14_release_1_1.rst` with `runs/r14_signoff_excerpt.txt`; `runs/r17_release_1_1.rst` with `runs/r17_signoff_excerpt.txt` and the run's `report.json`). R16's figures, within a few cells and picoseconds of R17's, are in `runs/r16_release_1_1.rst`.

| Figure | Release 1.0 (R9, R11) | R14 | R17 |
|---|---|---|---|
| `clk` registers at slow, insertion and spread (own clock report) | 3.528 to 4.894 ns, 1.365 ns | 1.982 to 2.317 ns, 0.335 ns | 1.985 to 2.329 ns, 0.343 ns |
| `clk` registers at fast (own clock report) | not recorded | 0.967 to 1.175 ns, 0.208 ns | 0.976 to 1.205 ns, 0.229 ns |
| `clk` insertion in the timing model at slow, earliest to latest pin | 3.51 to 4.95 ns | 1.85 to 2.37 ns | 1.79 to 2.38 ns |
| Clock-tree cells | 6,570 | 5,073 | 5,054 |
| Hold buffers | 3,172 | 495 (335 within 25 um of their load) | 402 (234 within 25 um of their load) |
| Repair buffers | 12,366 | 12,619 | 10,170, and 2,424 other buffers (the `scan_en` tree's 2,340 among them) |
| Routed cells without fillers, macros counted | 89,753 | 85,890 | 85,554 |
| Cell and macro area, utilization | 3,406,310 um2, 51.2% | 3,209,275 um2, 48.3% | 3,244,449 um2, 48.8% |
| Setup and hold slack in `func` (sign-off) | +0.0677 ns setup and +0.256 ns hold at slow, +0.052 ns hold at fast | +0.0253 ns setup and +0.230 ns hold at slow, +0.0415 ns hold at fast | +0.0559 ns setup and +0.2332 ns hold at slow, +0.0287 ns hold at fast |
| Setup in `shift` from `scan_en` (sign-off reports) | not timed | -19.311 ns at slow, -3.481 ns at typical, +5.575 ns at fast | +18.733 ns at slow, +20.649 ns at typical, +21.714 ns at fast |
| Clock-pin slew at typical | 141.77 ps (limit 150 ps) | 118.85 ps | 125.29 ps (`u_lane0.oq_data[7]`) |
| Port skew at slow | 0.309 ns | 0.211 ns | 0.174 ns (`clk`), 0.014 ns (`hclk`) |
| Power, typical, workload | 140.4 mW, clock 76.8 mW (55%) | 99.2 mW, clock group 36.0 mW (36.3%) | 99.19 mW, clock group 35.96 mW (36.3%) |
| Static IR drop | 0.552% `VDD`, 0.408% `VSS` | 0.363% `VDD`, 0.348% `VSS` | 0.268% `VDD`, 0.271% `VSS` |
| Wire length | 8.31 m | 8.21 m, of which clock nets 635,764 um | 8.31 m, of which clock nets 635,660 um |
| Sign-off | SIGNOFF PASS, both revisions | SIGNOFF FAIL lobster_bin (26 passed; slack, electrical, sdc failed) | SIGNOFF PASS lobster_bin (29 passed; 30 in its release run); SIGNOFF PASS lobster_bin_eco (30 passed; 31 in its release run) |

The targets below carry release 1.0's figures (R9 to R11), and R14's where the row says so.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | +0.0677 ns routed (`u_walker.sent_last[1]` to `u_walker.walk_pending[1]`); +0.958 ns typical, +1.422 ns fast; R8 -0.2235 ns; R17 +0.0559 ns (base, `mem_ready` to `u_mem_port.mem_data[127]`) and +0.0420 ns (ECO, `rnd_ready` to `u_list_ctrl.rnd_head[9]`) | R9 to R11 sign-off; R17 sign-off |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.88 ns at detailed placement, -2.87 ns at global placement (R7's stages) | R7 flow reports |
| Hold, fast and slow corners | slack >= 0 | met in both modes at every corner (+0.052 ns fast, +0.256 ns slow) | R9 to R11 sign-off |
| Clock-pin slew at typical | at most 150 ps | 141.77 ps (`u_lane2.block0_address[6]`) | R9 to R11 sign-off |
| Port skew | at most 0.5 ns | 0.309 ns at slow (`u_list_ctrl.rnd_tile[2]`) | R9 to R11 sign-off |
| Register clock spread at slow (own aim) | about 0.4 ns | 3.528 to 4.894 ns, 1.365 ns | R9, `scripts/clock_report.tcl` |
| SRAM input slew | at most 0.595 ns at slow | met, worst 0.530 ns (`u_lane3.u_block2` `A_DIN[4]`); R7 38 pins over | R9 to R11 sign-off |
| Capacitance | each pin's Liberty limit (300 fF for the 1x cells) | met, worst 288.7 fF; R14 one pin at 300.8 fF; R16 and R17 met (electrical 19 of 19) | R9 to R11 sign-off; R14, R16, R17 sign-off |
| Antenna | kit rules | 0 nets | R9 to R11 sign-off |
| Recovery and removal of the resets | slack >= 0 | recovery +2.392 ns slow; removal +0.636 ns slow, +0.191 ns fast | R9 to R11 sign-off |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 (from the sixth triangle, in strips on tiles that no earlier strip of the list has written, with completing vertices on the screen; 5.5 with every other completing vertex off the screen and up to 3.098 over partly overlapping strips, below) | bench `test=workload`, R14's sign-off |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1; behind a full lane 0 output queue 6; screen-covering triangles with `TILES` of 2 and `mem_ready` at 70%, 1) | bench, all runs, R14's sign-off; `make bench-tiles2` at fb0c0a9 |
| Cells | about 32,000 | 133,589 cells in sign-off's count of the synthesized netlist; 89,753 routed cells without fillers (40,800 logic, 6,040 inverters, 15,957 flip-flops, 3,457 ties, 12,366 repair and 3,172 hold buffers, 6,570 clock-tree cells, 959 antenna diodes) | R9 sign-off, `scripts/cell_kinds.tcl` on R9 |
| SRAM macros | 16 | 16 | R9 |
| Utilization (cells and macros over the core) | 53% | 51.2% routed (3,406,310 um2 over 6,650,796 um2) | R9, own floorplan check |
| Outline | 1.6:1, die 6,840,000 to 6,910,000 um2 | 3,316.8 x 2,073 um, 6,875,726 um2, core inset about 20 um | R9 sign-off (goals) |
| Static IR drop | 3% per rail | 0.552% VDD, 0.408% VSS at 140.4 mW (typical, workload) | R9 to R11 sign-off |
| Coverage | 90% of lines and branches | 99.8% lines (1,222 of 1,224), 99.6% branches (513 of 515) | R9 to R11 sign-off |
| Mutants | 85% of all, 70% in control | all 100% (5 set aside by rule and redrawn); control 95%; survivor 94 (`u_setup.stage_two` stuck at 1), proved equivalent to the design (`tb/equivalent_mutants.rst`) | R14 sign-off; `make mutant-proofs` at b6e9c5a |
| DRC, LVS | clean | clean (DRC in 5,380 s; density rules not checked) | R9 to R11 sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by 31% during the timing work (51,917 at the first synthesis, 67,862 at commit 781c0b0). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,537 cells at commit 781c0b0), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles. In layout, every flip-flop of the kit has a reset pin, so each flip-flop without a reset and each tied macro pin gets a tie cell (17,305 in R3).

The locked `cells` value is 64,000, twice the specification's 32,000, and the sign-off tool allows 1.5 times it, so the size check passes far above the specification's figure. This limit does not state the requirement, and the own figure above is the one reported.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `lobster_bin` |
| `tb/` | self-checking testbench (twelve runs in the sign-off bench, and the two-tile run of `scripts/two_tile_bench.tcl`), and the setup probe and reasoning of the mutant proofs |
| `model/` | Python reference model, Murphi models of the list protocol and the lane pipeline |
| `tests/cases/` | generated vertex streams with the model's expected lists, and their generator; bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the ECO revision's SDC |
| `flow/` | ORFS configuration and hooks: floorplan, power grid, scan, clock tree, routed repair, hand-off views |
| `eco/` | the ECO revision's script and its make rules |
| `scripts/` | own checks: floorplan targets, scan flush, four-state reset, clock report, cell counts and repair causes, clock-net lengths, ECO changes, channel count, port-slack comparison of the views, mutant proofs, layout picture |
| `signoff/` | sign-off configurations of both revisions, locked limits, `signoff/pending` |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog 13, Tcl with tcllib (the two-tile bench reads `design.json`), KLayout's Python module (`$PYTHON_EXE`) and, for `make model` only, Debian's `rumur`.

## Use

The test command, run by CI, is `make -j 3 ci`: the lock, design, bench, coverage and mutant checks of `signoff`, the bench's screen-covering run with `TILES` of 2 (`make bench-tiles2`), the four-state reset check, the equivalence proof of the lookahead increment (`scripts/increment_check.sh`, also run on a copy made bad by `tests/cases/lb_increment_bad.sed`, where it must fail), the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, the port-slack comparison on its short test lists (`make port-compare-check`, which must fail on the bad list), the lock check of the ECO revision's configuration, and the equivalence proof of the surviving mutant (`make mutant-proofs`, also run on a bad mutation from `tests/cases/`, where it must fail).

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-tiles2` | the testbench's `test=screen_cover` with `TILES` of 2, which the sign-off bench cannot build, for seeds 1 to 3 (`scripts/two_tile_bench.tcl`, about 80 s) |
| `make increment-check` | the equivalence proof of `rtl/lb_increment.v` against + 1, and its failure on the bad copy |
| `make mutant-proofs` | the proof that mutant 94 is equivalent to the design (`scripts/mutant_proofs.tcl`; with its bad case 26 s with `-j2` at b6e9c5a) |
| `make mutant-proofs-bad` | the same proof on the bad mutation in `tests/cases/`, which must leave points unproven |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-finish` | one flow stage each, from the saved database of the stage before |
| `make signoff` | the whole flow to GDS, then `signoff` on the result and the own checks beside the ECO revision (its flow, sign-off and check), each side with half of `THREADS`; the base side's output is in `build/signoff/base.log` |
| `make record` | as `make signoff`, with `--record` for both revisions |
| `make eco` | the ECO revision from the base's final database, as the flow variant `eco` |
| `make eco-signoff` | `make eco`, then `signoff` on `signoff/lobster_bin_eco.toml`, `make check-eco` and `make check-eco-bad` |
| `make views`, `views-base`, `views-eco` | the hand-off views of both revisions, or of one, each in `build/views/REVISION` from its final database: GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and an SDC for each mode (LOBSTER-BIN integration notes, Views) |
| `make views-ports`, `views-ports-base`, `views-ports-eco` | each port's worst setup and hold slack at slow and fast under the project's constraints and under the view's `func` SDC, with one corner loaded as sign-off times the block; fails on a port more than 2 ps apart |
| `make port-compare-check` | that comparison on the short lists in `tests/cases/`, passing on the good one and failing on the bad one |
| `make model` | the Murphi models (outside CI) |

## ECO revision

After netlist freeze the top level moves the geometry engine, which puts the vertex bus on the north edge and tightens two budgets: the vertex input to 3.6 ns and the renderer handoff to 4.0 ns. The ECO revision `lobster_bin_eco` is a script on the routed base. It moves the 70 `vtx_*` pins to the north edge above the northwest strip, in bus order from the west on Metal2 at the pitch of the other north pins (x 30.24 to 96.48 um), clear of the AHB-Lite, interrupt, scan, clock and reset pins. The outline, every other pin, the clock tree and every flip-flop stay where the base put them, and the vertex registers already stand within reach of the north edge.

`make eco` starts from the base's `6_final.odb`, which `make flow-finish` builds from the frozen RTL and scripts, and runs `eco/eco.tcl` with the constraints of `constraints/lobster_bin_eco.sdc` (the base constraints with the two budgets replaced). The script extracts the base layout as sign-off does, moves the pins, repairs slew and capacitance on the vertex pins' nets alone (every other signal net is held as the base's routed repair left it) and setup and hold with flip-flops, macros and the clock tree held, legalises new and resized cells among locked ones, and routes again only the nets whose pins changed or moved, repeating antenna repair and detailed routing until the antenna rules hold. It writes the flow variant `eco` beside `base` and finishes it with the flow's own report and GDS steps, so that `eco/6_final.odb`, `6_final.v`, `6_final.spef` and `6_final.gds` stand as the base's do.

`scripts/check_eco.tcl` compares the ECO's database with the base's. It fails on any clock-tree cell, clock net or flip-flop added, removed, resized or moved, on a clock net whose pins changed, on a moved pin other than `vtx_*`, on a changed outline, and when more than 5% of the other cells are added, removed, resized or moved. The detailed router reworks short pieces of some untouched clock nets where it repairs spacing beside a rerouted net. The check reports how many and their change of length, and does not count them as a change of the tree, since their driver and sinks stay. `make check-eco-bad` moves one flip-flop in a copy (`tests/cases/eco_bad.tcl`) and expects the check to fail. The sign-off configuration `signoff/lobster_bin_eco.toml` has the ECO's locked limits, the base's modes, crossings and exceptions, and a `[frozen]` table that holds the logic, the clock tree, the outline and the pins to the base's final database, with the vertex pins excepted. Its equivalence check proves the ECO's netlist against the frozen RTL.

On R17's base (`runs/r17_release_1_1.rst`, `make eco` from `make record` at `FLOW_THREADS=6`, 15:31 to 15:57 with one antenna round) the repair held 80,300 nets, found no setup violation and put in one hold buffer, 72 nets were routed again, and the ECO's timing read +0.042 ns setup and +0.043 ns hold on its estimate (vertex inputs +0.87 ns against 3.6 ns). `make check-eco` passes (24 of 64,426 other cells added, no clock-tree cell, clock net or flip-flop changed, one clock net rerouted in part by up to +3.95 um), `make check-eco-bad` fails as it must, the port registers pass (`vtx` 218.4 um from its north pin), and the floorplan check fails utilization alone (48.8%). Its release run gave SIGNOFF PASS lobster_bin_eco: 31 passed. On R16's base a repair of the whole design had buffered a net outside the ECO and cost lane 2 0.365 ns at sign-off (`runs/r16_release_1_1.rst`).

Release 1.0's ECO ran on R9's final database (`make eco FLOW_THREADS=8` at commit a096f8d, 04:20 to 05:13 including three antenna rounds, 22, 3 and 2 nets, then none). At its start, on the base's layout with the ECO revision's SDC, the vertex inputs had +0.84 ns against 3.6 ns, `vtx_ready` +2.08 ns, the handoff outputs +1.13 ns against 4.0 ns, and `rnd_ready` into `u_list_ctrl.rnd_tile[0]` -0.11 ns; with the vertex pins on the north edge the vertex inputs had +0.88 ns. Its repair resized two cells and left +0.033 ns setup and +0.052 ns hold by its estimate (vertex inputs +0.76 ns, handoff outputs +1.13 ns). An extraction of the ECO's final database in an own session (the flow's extraction script, capacitance scaled as sign-off scales it, the ECO's SDC) read +0.0328 ns setup and +0.0522 ns hold with no slew, capacitance or fanout violation. The second `repair_design` of the ECO stopped at RSZ-0074 on a net whose global route reached 1 of its 8 pins; the script reports that and goes on, and nothing stood over a limit after it. The ECO's sign-off (`signoff run signoff/lobster_bin_eco.toml -j 6 --out build/signoff/eco --record`) gave SIGNOFF PASS lobster_bin_eco: 30 passed (not applicable: rebuilt, levels, faults, record; DRC in 5,290 s): lock, design, size, structure, placement, bench, antenna (0 nets), grid, crossings, coverage, equivalence, parasitics, electrical (19 of 19), macros, slack (42 of 42: setup +0.0677 ns slow and +1.422 ns fast, hold +0.2555 ns slow and +0.0522 ns fast), corners, frozen (5 of 5), exceptions, constraints, clocks, SDC, power, routing, IR drop, gate simulation, LVS, mutants, RTL, DRC and goals. The excerpt of R11's ECO sign-off, which carries the same figures, is `runs/r11_eco_signoff_excerpt.txt`.

| Figure (R9 ECO, `scripts/check_eco.tcl`) | Value |
|---|---|
| Clock-tree cells, clock nets, flip-flops changed | none (6,683 cells, 5,519 nets, 15,957 flip-flops) |
| Other cells added, resized, moved | 33, 2, 1 (36 of 67,129, 0.05%, limit 5%) |
| Nets routed again | 79, then antenna diodes in three rounds |
| Clock nets reworked in part by the router | 3, +0.00 to +2.25 um |
| Pins moved | the 70 `vtx_*` pins only, outline unchanged |

Own checks of release 1.0's ECO database: `check-eco` PASS, `check-eco-bad` fails as it must ("FAIL: flip-flops: 1 moved"), the floorplan check with the vertex pins on the north edge passes 7 of 7 (51.2%). The port-register check fails one rule: `vtx_list[1]`'s two registers stand 310.8 um from their moved pin against its 300 um (the rule for the north core edge passes at 224.9 um). The ECO may not move registers, and sign-off's vertex budget of 3.6 ns is met with +0.76 ns, so the miss stands as an open item of the own check.

Earlier ECO runs: on R7's base (sign-off stopped by the out-of-memory killer, no verdict) and on R8's base (`signoff run signoff/lobster_bin_eco.toml -j 4`: SIGNOFF FAIL, 27 groups passed; DRC, LVS, IR drop, clocks, frozen and equivalence passed; it failed on R8's capacitance pin, on two pending rows under which nothing failed, and on the record group, since no ECO row was recorded yet).

## Open items

`signoff/pending` is empty: R17's base sign-off passes every check. The items below are what is still open, the project's own aims and what a probe showed.

- Release 1.1 in one run: R17's `make record` exited with an error (its first base sign-off met the
  stale pending row, the ECO's sign-off was ended by the out-of-memory killer, the floorplan check's
  utilization fails), so the verdicts above come from sign-off runs made by hand on R17's build.
  Both revisions' release runs passed on R17's build, but not from one `make record`.
- Memory: a sign-off process holds up to 9.5 GB while its DRC runs up to five KLayout processes of
  1.5 to 4.7 GB each (R17), and a KLayout process outlives its sign-off run when that run is
  stopped with SIGTERM or killed. Two full sign-off runs beside other jobs filled the machine's
  47 GB in R17.
- `make record` takes about 5 hours with the flow at 14 threads (R17: flow 2 h 16 min, base
  sign-off 1 h 23 min at 6 threads with the ECO revision's flow and sign-off beside it). With
  `THREADS=16` the two sign-offs together do not fit in the machine's 47 GB (R10).
- Clock tree: release 1.1's register spread is 0.343 ns at slow (R17, aim about 0.4 ns; 1.0: 1.365
  ns), but its insertion delay of 1.985 to 2.329 ns at slow misses the aim of about 2.0 ns, set by the
  1,884 um from the `clk` pin to the top level and by the three builder levels under the
  88-register clock gates. The review's findings C1 (pin position), C3 (no balancing after
  routing), C5 (stage sizing without wire resistance) and C7 (root buffers larger than their
  loads) are open (`doc/design_review.rst`). The clock-pin slew at typical rose from R13's 93.3 ps to
  118.85 ps in R14 and 125.29 ps in R17 and was not traced; it is within the 150 ps limit.
- Utilization: R14 reads 48.3% and R16 and R17 48.8% (cells and macros over the core) against the specification's 53% and
  the own floorplan check's 50 to 56% band, since the designed tree and its few hold buffers took
  about 3,900 cells off R9's 89,753 and the outline is fixed by the specification. No change was
  made to the check or to the design to raise the figure.
- 105 SRAM nets have a global route in the die margin beside a whole SRAM (R7's global route, which
  R9 shares); their SRAM inputs meet the slew limit after the routed repair's buffers beside the
  pins (R9 worst 0.530 ns against 0.595 ns).
- The tail's read data into the block SRAMs' bit mask (R6's worst path) is no longer among the worst
  paths (an own session on R10's database with the release run's slow parasitics: `rd_data` registers to `A_BM` +1.240 ns in lane 1, +0.462 ns at worst in lane 3; the worst `A_BM` pin of all, +0.147 ns in lane 2, starts at `u_lane2.append_older`); no register was added at the SRAM pins, and no review of such a change was made.
- Placed timing: -0.757 ns at detailed placement (TNS -1.77 ns) against -0.36 ns in R14 to R17 (release 1.0:
  -0.88 ns, R7's stages; R13 -1.191 ns).
- Logic of `u_setup` stands on both sides of lane 0's block0 SRAM, and nets between the two parts
  route round the SRAM's east end (R8's worst path, 98.6 fF against 39.3 fF estimated). The routed
  repair now gives such stages drive; the placement itself was not changed. A placement region for
  `u_setup` was not tried: flat synthesis keeps the module's name on its 1,864 registers and
  gates only, so a fence of those cells would hold setup's unnamed logic outside it.
- Repair buffers by cause (`scripts/cell_kinds.tcl`, `runs/repair_causes.rst`): of 12,347 at the
  clock-tree stage of 1.0's flow, 5,869 serve fanout (2,454 of them on `scan_en`'s 16,089 loads),
  3,899 long nets, 1,097 SRAM inputs, 362 the two parts of `u_setup` and 341 ports. None of the
  causes has been fixed where it arises yet (R12: 12,346).
- The routed repair's hold estimate parted from the next extraction by 106 ps in R9's first round
  (setup within 19 ps in every round); later rounds closed it.
- The surviving mutant (94) is proved equivalent to the design from a common first cycle with
  reset asserted or all registers at zero, which the proof takes as given, and with the kit's SRAM
  and clock-gate cells as black boxes (`tb/equivalent_mutants.rst`).
- Throughput in strips over part of an earlier strip's tiles: a lane's record of a tile's last fill
  counts the appends to the lane's other tile as its own, so the sixth append after a fill counts as
  one that may fill and takes an output-queue credit. Four strips of 4x1-tile triangles, each two
  tiles right of the one before, took up to 3.098 cycles per triangle over a strip in a simulation
  outside the testbench (a copy of the bench with a strip generator of its own, not committed); boxes
  of up to 2x2 tiles and strips on fresh tiles ran at 3.000. The interface states the figure for strips
  whose tiles no earlier strip of the list has written; the RTL was not changed for it.
- Throughput with completing vertices off the screen: the last beat of such a vertex is held until
  the append of its first covered tile is in its lane, which keeps the 12-cycle bound and costs five
  cycles when the clamped tile is covered. A strip of 80 vertices whose x alternate between tiles -2
  and 1 of one tile row (every other completing vertex left of the screen), and the same strip across
  the top edge, took 5.500 cycles per triangle from the sixth triangle, accepted 8 and 3 cycles apart,
  with `TILES` of 2, 3 and 4, and a largest latency of 6; a strip on the screen with the same boxes
  took 3.000 (a harness of its own around the RTL of commit e2ea1ea in Icarus, run on 26 December; it is not committed, so this figure does not rebuild from the repository). The interface states the
  throughput figure for completing vertices on the screen.
- The lock's `cells` value misstates the specification (above).
- The ECO database's port-register check passed for the first time on R14's ECO (`vtx` 218.4 um from
  its pin on the north edge; R9's ECO 310.8 um against 300 um), by hand and in the record's own
  checks.
- CI took 2,341 s at the landing of 3fcd314 (1,698 s at 027e272), about 39 minutes against the
  aim of about 20, and the two-tile bench run adds about 80 s beside the other targets; global placement with its timing-driven mode is most of it (921 s of
  `global_placement` in R10's flow, 907 to 1,264 s in own timings of `make ci` beside other runs). A CI placement without the
  routability-driven mode was tried and took 1,234 s of placement at 2 threads; without the
  timing-driven mode too it took 151 s but gave 44.8% utilization at global placement, under the
  floorplan check's 45%, so neither was taken. The mutant proofs, added to CI later, took 44 s
  alone with `make -j2 mutant-proofs mutant-proofs-bad` at 154fce8; CI with them has not been timed.
  Most of the placement time is the placer's first timing-driven `repair_design` buffering the
  16,089 loads of `scan_en` (23.6 of 33 minutes at 4 threads, run C1). With the scan enables off
  the net during placement and joined after it through a tree, global placement took 648 s
  instead of 2,002 s with better placed timing, but the global route estimate at placement rose
  from 592 to 1,360 overflowing edges, so that change is not yet fit for the release flow
  (`runs/ci_placement.rst`).
