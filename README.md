# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design of release 1.1 (R17, which R18 repeats): macros in two columns, cells in the spine, clock cells in red](doc/images/routed_r17.png)

Release 1.0's routed design is `doc/images/routed_r9.png`. The congestion maps at global route are `doc/images/congestion_r16.png` for release 1.1's placement (R16, whose global route R17 and R18 repeat: no overflow, -0.701 ns) and `doc/images/congestion_r7.png` for release 1.0's, drawn by the flow and scaled by `scripts/layout_picture.py`.

## Status

**Release 1.1 is commit e2ea1ea, built by run R18.** `make record FLOW_THREADS=14 THREADS=8` from a clean checkout of e2ea1ea with an empty build folder (`runs/r18_make_record.rst`) rebuilt both revisions to GDS and gave **SIGNOFF PASS lobster_bin: 29 passed** and **SIGNOFF PASS lobster_bin_eco: 30 passed**. Every own check passed except the floorplan check's utilization (48.8% against 50 to 56%, below), so `make record` exited with an error. The release runs on that build gave **SIGNOFF PASS lobster_bin: 30 passed** and **SIGNOFF PASS lobster_bin_eco: 31 passed** (`--release`). R18's final netlist, DEF and timing models equal R17's byte for byte (`runs/r17_release_1_1.rst`), so the figures below measured on R17 are R18's. The documents after e2ea1ea change no input of the flow. Commit 0649f47 adds a bench test (`test=protocol` holds the `rnd_last` record for 60 cycles and fails if `irq` rises before it is taken) and the fault bench (`make bench-faults`); run R19, `make signoff FLOW_THREADS=14 THREADS=8` from a clean checkout of 0649f47 with an empty build folder, nothing run by hand, gave **SIGNOFF PASS lobster_bin: 30 passed** and **SIGNOFF PASS lobster_bin_eco: 31 passed** with that bench, gate-level runs on both netlists included, and sign-off excerpts equal to R18's apart from the run's name (`runs/r19_signoff_excerpt.txt`, `runs/r19_eco_signoff_excerpt.txt`); its own checks gave R18's results, utilization failing alone. R19 was neither a record nor a release run.

Release 1.1's RTL is frozen at commit b6e9c5a, which mends two bugs of 1.0's RTL: an off-screen completing vertex could wait far more than 12 cycles for its first append behind a full output queue (the parser now waits for an output-queue entry to spare in every lane), and after `hresetn` alone a core reset applied the registers written since instead of the defaults. Its constraints time `scan_en` in the `shift` mode with the 16 ns test budget against both clocks, which are taken as one 40 ns shift clock in that mode, and `hresetn` with the AHB-Lite budget of 7.6 ns. Its clock tree is designed from the floorplan (`flow/clock_tree.tcl`, LOBSTER-BIN floorplan, Clock tree): the levels above 273 taps are placed and sized by the project's own Tcl on Metal4 and Metal5, the tree builder builds only the leaf clusters, every clock net over a fanout of 8 is split by place, and the taps are balanced by delay buffers. `scan_en` gets a tree of its own grouped by place (`flow/scan_enable_tree.tcl`).

**Release 1.0 is commit 027e272, built by run R11** (`runs/r11_make_record.rst`): SIGNOFF PASS for both revisions in its `make record` and in its release runs, every own check of the base passing, and the ECO database's port-register check missing (310.8 um against 300 um). Its RTL is frozen at commit 58ddc1f, and it remains buildable from 027e272. R11's databases are R9's byte for byte, so release 1.0's figures below, measured on R9, are R11's.

## Release 1.1 against release 1.0

The own figures come from `scripts/clock_report.tcl` with the final SPEF, `scripts/cell_kinds.tcl` and `scripts/clock_nets.tcl` on each final database, and the rest from the base's sign-off (`runs/r17_release_1_1.rst`, `runs/r17_signoff_excerpt.txt`, `runs/r18_make_record.rst`).

| Figure | Release 1.0 (R9, R11) | Release 1.1 (R17, R18) |
|---|---|---|
| `clk` registers at slow, insertion and spread (own clock report) | 3.528 to 4.894 ns, 1.365 ns | 1.985 to 2.329 ns, 0.343 ns |
| `clk` registers at fast (own clock report) | not recorded | 0.976 to 1.205 ns, 0.229 ns |
| `clk` insertion in the timing model at slow, earliest to latest pin | 3.51 to 4.95 ns | 1.79 to 2.38 ns |
| Clock-tree cells | 6,570 | 5,054 |
| Hold buffers | 3,172 | 402 (234 within 25 um of their load) |
| Repair buffers | 12,366 | 10,170, and 2,424 other buffers (the `scan_en` tree's 2,340 among them) |
| Routed cells without fillers, macros counted | 89,753 | 85,554 |
| Cell and macro area, utilization | 3,406,310 um2, 51.2% | 3,244,449 um2, 48.8% |
| Setup and hold slack in `func` (sign-off) | +0.0677 ns setup and +0.256 ns hold at slow, +0.052 ns hold at fast | +0.0559 ns setup and +0.2332 ns hold at slow, +0.0287 ns hold at fast |
| Setup in `shift` from `scan_en` (sign-off reports) | not timed | +18.733 ns at slow, +20.649 ns at typical, +21.714 ns at fast |
| Clock-pin slew at typical | 141.77 ps (limit 150 ps) | 125.29 ps (`u_lane0.oq_data[7]`) |
| Port skew at slow | 0.309 ns | 0.174 ns (`clk`), 0.014 ns (`hclk`) |
| Power, typical, workload | 140.4 mW, clock 76.8 mW (55%) | 99.19 mW, clock group 35.96 mW (36.3%) |
| Static IR drop | 0.552% `VDD`, 0.408% `VSS` | 0.268% `VDD`, 0.271% `VSS` |
| Wire length | 8.31 m | 8.31 m, of which clock nets 635,660 um |

## Targets

Release 1.1's figures are R17's, which R18 repeats, from the base's sign-off unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | +0.0559 ns (`mem_ready` to `u_mem_port.mem_data[127]`); +0.933 ns typical, +1.436 ns fast; ECO revision +0.0420 ns (`rnd_ready` to `u_list_ctrl.rnd_head[9]`) | sign-off |
| Placed timing | slack >= -0.36 ns (5% of the period) | **missed**: -0.757 ns (TNS -1.77 ns) at detailed placement, -1.333 ns at global placement | flow reports |
| Hold, fast and slow corners | slack >= 0 | +0.0287 ns fast (`u_lane1.stage8_pointer[3]` to `u_lane1.u_block0` `A_DIN[35]`), +0.233 ns slow; ECO revision +0.0428 ns fast | sign-off |
| Clock-pin slew at typical | at most 150 ps | 125.29 ps (`u_lane0.oq_data[7]`) | sign-off |
| Port skew | at most 0.5 ns | 0.174 ns at slow (`clk` in `func`) | sign-off |
| `clk` insertion delay at slow (own aim) | about 2.0 ns | **missed**: 1.985 to 2.329 ns to the registers | `scripts/clock_report.tcl` |
| Register clock spread at slow (own aim) | about 0.4 ns | 0.343 ns | `scripts/clock_report.tcl` |
| SRAM input slew | at most 0.595 ns at slow | 0.5235 ns (`u_lane3.u_block2` `A_WEN`) | sign-off |
| Capacitance | each pin's Liberty limit (300 fF for the 1x cells) | 285.8 fF at worst (`scan_out_gate_3` in `shift`), 282.8 fF in `func` | sign-off |
| Antenna | kit rules | 0 nets | sign-off |
| Recovery and removal of the resets | slack >= 0 | recovery +2.597 ns slow; removal +0.751 ns slow, +0.229 ns fast | sign-off |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 (from the sixth triangle, in strips on tiles that no earlier strip of the list has written, with completing vertices on the screen; 5.5 with every other completing vertex off the screen and up to 3.098 over partly overlapping strips, below) | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1; behind a full lane 0 output queue 6; screen-covering triangles with `TILES` of 2 and `mem_ready` at 70%, 1) | bench; `make bench-tiles2` at fb0c0a9 |
| Cells | about 32,000 | 133,563 cells in sign-off's count of the synthesized netlist; 85,554 routed cells without fillers | sign-off, `scripts/cell_kinds.tcl` |
| SRAM macros | 16 | 16 | sign-off |
| Utilization (cells and macros over the core) | 53% | **missed**: 48.8% routed (3,244,449 um2 over 6,650,796 um2) | own floorplan check |
| Outline | 1.6:1, die 6,840,000 to 6,910,000 um2 | 3,316.8 x 2,073 um, 6,875,726 um2 | sign-off (goals) |
| Static IR drop | 3% per rail | 0.268% VDD, 0.271% VSS at 99.19 mW (typical, workload) | sign-off |
| Coverage | 90% of lines and branches | 99.84% lines, 99.62% branches | sign-off |
| Mutants | 85% of all, 70% in control | 100% of all, 95% in control; survivor 94 proved equivalent to the design (`tb/equivalent_mutants.rst`) | sign-off; `make mutant-proofs` |
| DRC, LVS | clean | clean (DRC in 4,916 s with the kit's extra rules) | sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by 31% during the timing work (51,917 at the first synthesis, 67,862 at commit 781c0b0). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,537 cells at commit 781c0b0), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles. In layout, every flip-flop of the kit has a reset pin, so each flip-flop without a reset and each tied macro pin gets a tie cell (17,305 in R3).

The locked `cells` value is 64,000, twice the specification's 32,000, and the sign-off tool allows 1.5 times it, so the size check passes far above the specification's figure. This limit does not state the requirement, and the own figure above is the one reported.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `lobster_bin` |
| `tb/` | self-checking testbench (twelve runs in the sign-off bench, the two-tile run of `scripts/two_tile_bench.tcl`, and `test=protocol` on a copy of the RTL with a fault in `scripts/fault_bench.tcl`), and the setup probe and reasoning of the mutant proofs |
| `model/` | Python reference model, Murphi models of the list protocol and the lane pipeline |
| `tests/cases/` | generated vertex streams with the model's expected lists, and their generator; bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the ECO revision's SDC |
| `flow/` | ORFS configuration and hooks: floorplan, power grid, scan, clock tree, routed repair, hand-off views |
| `eco/` | the ECO revision's script and its make rules |
| `scripts/` | own checks: the bench builds outside the sign-off (two-tile run, fault bench), floorplan targets, scan flush, four-state reset, clock report, cell counts and repair causes, clock-net lengths, ECO changes, channel count, port-slack comparison of the views, mutant proofs, layout picture |
| `signoff/` | sign-off configurations of both revisions, locked limits, `signoff/pending` |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog 13, Tcl with tcllib (the two-tile bench reads `design.json`), KLayout's Python module (`$PYTHON_EXE`) and, for `make model` only, Debian's `rumur`.

## Use

The test command, run by CI, is `make -j 3 ci`: the lock, design, bench, coverage and mutant checks of `signoff`, the bench's screen-covering run with `TILES` of 2 (`make bench-tiles2`), the bench's `test=protocol` on a copy of the RTL given a fault by `tests/cases/lb_list_ctrl_finish_bad.sed` (the list controller ending the handoff in a cycle in which the `rnd_last` record is not taken), where it must fail with irq high while that record is held (`make bench-faults`), the four-state reset check, the equivalence proof of the lookahead increment (`scripts/increment_check.sh`, also run on a copy made bad by `tests/cases/lb_increment_bad.sed`, where it must fail), the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, the port-slack comparison on its short test lists (`make port-compare-check`, which must fail on the bad list), the lock check of the ECO revision's configuration, and the equivalence proof of the surviving mutant (`make mutant-proofs`, also run on a bad mutation from `tests/cases/`, where it must fail).

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-tiles2` | the testbench's `test=screen_cover` with `TILES` of 2, which the sign-off bench cannot build, for seeds 1 to 3 (`scripts/two_tile_bench.tcl`, about 80 s) |
| `make bench-faults` | the fault bench (`scripts/fault_bench.tcl`): each fault of `tests/cases/` named in the Makefile put into a copy of the RTL, the bench built on it and the run that holds its test seen to fail with its message; fails if the fault changes nothing, the run passes or fails otherwise (55 s at 0649f47, beside a flow run) |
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

On R18's base (`runs/r18_make_record.rst`, `make eco` from `make record` at `FLOW_THREADS=4`, 22:05 to 22:35, as on R17's base) the repair held 80,300 nets, found no setup violation and put in one hold buffer, 72 nets were routed again, and the ECO's timing read +0.042 ns setup and +0.043 ns hold on its estimate (vertex inputs +0.87 ns against 3.6 ns). `make check-eco` passes (24 of 64,426 other cells added, no clock-tree cell, clock net or flip-flop changed, one clock net rerouted in part by up to +3.95 um), `make check-eco-bad` fails as it must, the port registers pass (`vtx` 218.4 um from its north pin), and the floorplan check fails utilization alone (48.8%). Its sign-off gave SIGNOFF PASS lobster_bin_eco: 30 passed (setup +0.0420 ns at slow, hold +0.0428 ns at fast, frozen 5 of 5, DRC with the kit's extra rules in 5,300 s; `runs/r18_eco_signoff_excerpt.txt`), and its release run SIGNOFF PASS lobster_bin_eco: 31 passed (record 18 of 18). On R16's base a repair of the whole design had buffered a net outside the ECO and cost lane 2 0.365 ns at sign-off (`runs/r16_release_1_1.rst`), which is why the design-rule repair is held to the vertex pins' nets.

| Figure (R18 ECO, `scripts/check_eco.tcl`) | Value |
|---|---|
| Clock-tree cells, clock nets, flip-flops changed | none (5,171 cells, 5,168 nets, 15,957 flip-flops) |
| Other cells added, resized, moved | 24, 0, 0 (24 of 64,426, 0.04%, limit 5%) |
| Nets routed again | 72, no antenna violation after them |
| Clock nets reworked in part by the router | 1, +0.00 to +3.95 um |
| Pins moved | the 70 `vtx_*` pins only, outline unchanged |

Release 1.0's ECO ran on R9's final database and signed off in R11 (SIGNOFF PASS lobster_bin_eco: 30 passed, and 31 in its release run; `runs/r11_make_record.rst`, `runs/r11_eco_signoff_excerpt.txt`): 36 of 67,129 other cells changed, +0.0677 ns setup and +0.0522 ns hold at sign-off. Its port-register check missed (`vtx_list[1]`'s registers 310.8 um from their north pin against 300 um), which release 1.1 mends in the base's placement of the vertex input registers.

## Open items

`signoff/pending` is empty: both revisions' sign-off passes every check. The items below are the project's own aims that are still missed, and what probes and reasoning showed.

- `make record` exits with an error on one own check: the floorplan check's utilization reads 48.8% (cells and macros over the core) in both revisions against the specification's 53% and the check's band of 50 to 56% for a routed database. The die area is locked at RTL freeze (6,840,000 to 6,910,000 um2, in which release 1.0 read 51.2% routed in R9) and the ECO revision must keep the outline, while release 1.1's tree, hold buffers and repair took about 4,200 cells off R9's 89,753. Neither the check nor the design was changed to raise the figure.
- Clock tree: release 1.1's register spread is 0.343 ns at slow (aim about 0.4 ns; 1.0: 1.365 ns), but its insertion delay of 1.985 to 2.329 ns at slow misses the aim of about 2.0 ns. The delay is set by the 1,884 um from the `clk` pin to the top level and by the three builder levels under the 88-register clock gates. The review's findings C1 (pin position), C3 (no balancing after routing), C5 (stage sizing without wire resistance) and C7 (root buffers larger than their loads) are open (`doc/design_review.rst`). The clock-pin slew at typical rose from R13's 93.3 ps to 118.85 ps in R14 and 125.29 ps in R17 and was not traced; it is within the 150 ps limit.
- Placed timing: -0.757 ns at detailed placement (TNS -1.77 ns) in R14 to R18 against -0.36 ns (release 1.0: -0.88 ns, R7's stages; R13 -1.191 ns).
- Repair buffers by cause (`scripts/cell_kinds.tcl` on R17's final database): 10,170, of which 3,905 on long nets, 3,457 for fanout, 1,342 at SRAM inputs, 371 at ports, 271 between the two parts of `u_setup` and 824 other (release 1.0's clock-tree stage: 12,347, `runs/repair_causes.rst`). The `scan_en` tree replaced the fanout repair on its 16,089 loads; the other causes are not fixed where they arise.
- Logic of `u_setup` stands on both sides of lane 0's block0 SRAM, and nets between the two parts route round the SRAM's east end (R8's worst path, 98.6 fF against 39.3 fF estimated). The routed repair gives such stages drive; the placement itself was not changed. A placement region for `u_setup` was not tried: flat synthesis keeps the module's name on its 1,864 registers and gates only, so a fence of those cells would hold setup's unnamed logic outside it.
- 105 SRAM nets have a global route in the die margin beside a whole SRAM (R7's global route, which R9 shares; not counted again since); their SRAM inputs meet the slew limit after the routed repair's buffers beside the pins (R17 worst 0.5235 ns against 0.595 ns).
- Throughput in strips over part of an earlier strip's tiles: a lane's record of a tile's last fill counts the appends to the lane's other tile as its own, so the sixth append after a fill counts as one that may fill and takes an output-queue credit. Four strips of 4x1-tile triangles, each two tiles right of the one before, took up to 3.098 cycles per triangle over a strip in a simulation outside the testbench (a copy of the bench with a strip generator of its own, not committed); boxes of up to 2x2 tiles and strips on fresh tiles ran at 3.000. The interface states the figure for strips whose tiles no earlier strip of the list has written; the RTL was not changed for it.
- Throughput with completing vertices off the screen: the last beat of such a vertex is held until the append of its first covered tile is in its lane, which keeps the 12-cycle bound and costs five cycles when the clamped tile is covered. A strip of 80 vertices whose x alternate between tiles -2 and 1 of one tile row (every other completing vertex left of the screen), and the same strip across the top edge, took 5.500 cycles per triangle from the sixth triangle, accepted 8 and 3 cycles apart, with `TILES` of 2, 3 and 4, and a largest latency of 6; a strip on the screen with the same boxes took 3.000. These come from a harness of its own around the RTL of commit e2ea1ea in Icarus, run on 26 December, which is not committed, so the figures do not rebuild from the repository. The interface states the throughput figure for completing vertices on the screen.
- The surviving mutant (94) is proved equivalent to the design from a common first cycle with reset asserted or all registers at zero, which the proof takes as given, and with the kit's SRAM and clock-gate cells as black boxes (`tb/equivalent_mutants.rst`).
- The lock's `cells` value misstates the specification (above).
- CI took 1,879 s at the landing of e2ea1ea and 1,742 s at 376a7ce (1,698 s at 027e272) against the aim of about 20 minutes. Most of it is `make early`'s global placement, whose first timing-driven `repair_design` buffers the 16,089 loads of `scan_en` (23.6 of 33 minutes at 4 threads, run C1). Three changes were tried (`runs/ci_placement.rst`): placement without the routability-driven mode took 1,234 s at 2 threads; without the timing-driven mode too it took 151 s but gave 44.8% utilization at global placement, under the floorplan check's 45%; and with the scan enables off the net during placement and joined after it through a tree, global placement took 648 s instead of 2,002 s, but the global route estimate at placement rose from 592 to 1,360 overflowing edges. None was taken into the flow.
- Memory: a sign-off process holds up to 9.5 GB while its DRC runs up to five KLayout processes of 1.5 to 4.7 GB each (R17), and a KLayout process outlives its sign-off run when that run is stopped with SIGTERM or killed. Two full sign-off runs at 6 threads each beside other jobs filled the machine's 47 GB in R17; at 4 threads each they ran side by side in R14 and R18.
- `make record` takes about 4.5 hours with the flow at 14 threads (R18: 4 h 29 min; flow and GDS 2 h 22 min, base sign-off 1 h 35 min at 4 threads and its own checks 18 min, beside the ECO revision's flow of 37 min and sign-off of 1 h 28 min). The release runs took 36 and 25 minutes (R18).
