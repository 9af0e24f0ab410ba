# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design of run R7: macros in two columns, cells in the spine](doc/images/routed_r7.png)

The congestion map of R7 at global route is `doc/images/congestion_r7.png` (drawn by the flow, scaled by `scripts/layout_picture.py`).

**Status: not signed off.** The RTL is complete, meets the throughput and latency goals, passes its testbench, coverage and mutant thresholds, and is **frozen at commit 58ddc1f**. The latest full sign-off, run R7, is a clean clone of commit 27bfbc4 (with 750bdac pulled in before the routed repair) on the locked outline of 3,316.8 x 2,073 um, built and signed off by `make record`: SIGNOFF FAIL, 25 groups passed, failed antenna, clocks and electrical, open slack. The clocks group failed only on two pending rows of R6 that R7 met (port skew, clock-pin slew). DRC (density not checked), LVS, routing, hold in every mode and corner, capacitance, equivalence, gate simulation, crossings, IR drop and power pass, and the own checks pass. Open in R7: setup -0.154 ns on 2 endpoints, slew at 38 SRAM input pins, and one antenna net (`runs/r7_closure.rst`). Run R8 continues R7 from its routed database with commit 2a48853 (a buffer beside every SRAM input group over its slew limit, hold margin 0.08 ns): SIGNOFF FAIL, 27 groups passed, failed electrical, open slack. R8 meets SRAM input slew, antenna, hold, port skew and clock-pin slew, and misses setup by 0.2235 ns on 4 endpoints of the same `u_setup` path and capacitance on one pin (324.5 fF) (`runs/r8_sram_buffers.rst`). The targets below are R7's, from a clean checkout. Records are in `runs/`, and every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | -0.154 ns routed (2 of 33,849 endpoints, TNS -0.235 ns; `u_setup.y[0][29]` to `u_setup.partial[0][94]`); R6 -0.981 ns | R7 sign-off |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.88 ns at detailed placement, -2.87 ns at global placement (R6: -0.24 and -0.98 ns) | R7 flow reports |
| Hold, fast and slow corners | slack >= 0 | met in both modes at every corner (+0.030 ns) | R7 sign-off |
| Clock-pin slew at typical | at most 150 ps | 141.7 ps (`u_lane2.block0_address[6]`) | R7 sign-off |
| Port skew | at most 0.5 ns | 0.314 ns at slow (`u_list_ctrl.rnd_tile[2]`) | R7 sign-off |
| Register clock spread at slow (own aim) | about 0.4 ns | 3.523 to 4.891 ns, 1.368 ns | R7, `scripts/clock_report.tcl` |
| SRAM input slew | at most 0.595 ns at slow | 38 pins over, worst 1.162 ns (lane 1's block2 `A_DIN[31]`); R6 124 pins | R7 sign-off |
| Capacitance | at most 300 fF | met (R6: 16 pins over) | R7 sign-off |
| Antenna | kit rules | 1 net over (ratio 298 against 200, `u_lane2.stage8_pointer[27]`) | R7 sign-off |
| Recovery and removal of `hresetn` | slack >= 0 | recovery +7.676 ns slow, removal +0.630 ns slow and +0.187 ns fast | R7, own session on sign-off's parasitics |
| `mem_ready` to the output stage | inside 2.33 ns | +0.035 ns at slow (R4 -0.085); `rnd_ready` +0.596 ns | R7, own session on sign-off's parasitics |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1) | bench, all runs |
| Cells | about 32,000 | 133,589 cells in sign-off's count of the synthesized netlist; 89,035 routed cells without fillers (40,800 logic, 15,957 flip-flops, 3,457 ties, 12,372 repair and 2,584 hold buffers, 6,570 clock-tree cells) | R7 sign-off, `scripts/cell_kinds.tcl` on R7 |
| SRAM macros | 16 | 16 | R7 |
| Utilization (cells and macros over the core) | 53% | 51.0% routed (3,394,885 um2 over 6,650,796 um2) | R7, own floorplan check |
| Outline | 1.6:1, die 6,840,000 to 6,910,000 um2 | 3,316.8 x 2,073 um, 6,875,726 um2, core inset about 20 um | R7 sign-off (goals) |
| Static IR drop | 3% per rail | 0.550% VDD, 0.408% VSS at 140.4 mW (typical, workload) | R7 sign-off |
| Coverage | 90% of lines and branches | 99.8% lines (1,222 of 1,224), 99.6% branches (513 of 515) | R7 sign-off |
| Mutants | 85% of all, 70% in control | all 29 of 30 (96.7%, 1 set aside by rule); control 19 of 20 (95%); survivors 24 (`u_parser.margin_last[8]` stuck at 0) and 94 (`u_setup.stage_two` stuck at 1), argued equivalent in `tb/equivalent_mutants.rst` | R7 sign-off |
| DRC, LVS | clean | clean (DRC in 4,947 s; density rules not checked) | R7 sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by 31% during the timing work (51,917 at the first synthesis, 67,862 at commit 781c0b0). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,537 cells at commit 781c0b0), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles. In layout, every flip-flop of the kit has a reset pin, so each flip-flop without a reset and each tied macro pin gets a tie cell (17,305 in R3).

The locked `cells` value is 64,000, twice the specification's 32,000, and the sign-off tool allows 1.5 times it, so the size check passes far above the specification's figure. This limit does not state the requirement, and the own figure above is the one reported.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `lobster_bin` |
| `tb/` | self-checking testbench (twelve runs) and `tb/pending` |
| `model/` | Python reference model, Murphi models of the list protocol and the lane pipeline |
| `tests/cases/` | generated vertex streams with the model's expected lists, and their generator; bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the ECO revision's SDC |
| `flow/` | ORFS configuration and hooks: floorplan, power grid, scan, clock tree, routed repair, hand-off views |
| `eco/` | the ECO revision's script and its make rules |
| `scripts/` | own checks: floorplan targets, scan flush, four-state reset, clock report, cell counts, ECO changes, channel count, layout picture |
| `signoff/` | sign-off configurations of both revisions, locked limits, `signoff/pending` |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog 13, KLayout's Python module (`$PYTHON_EXE`) and, for `make model` only, Debian's `rumur`.

## Use

The test command, run by CI, is `make -j 3 ci`: the lock, design, bench, coverage and mutant checks of `signoff`, the four-state reset check, the equivalence proof of the lookahead increment (`scripts/increment_check.sh`, also run on a copy made bad by `tests/cases/lb_increment_bad.sed`, where it must fail), the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the lock check of the ECO revision's configuration.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make increment-check` | the equivalence proof of `rtl/lb_increment.v` against + 1, and its failure on the bad copy |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-finish` | one flow stage each, from the saved database of the stage before |
| `make signoff` | the whole flow to GDS, then `signoff` on the result and the own checks beside the ECO revision (its flow, sign-off and check), each side with half of `THREADS`; the base side's output is in `build/signoff/base.log` |
| `make record` | as `make signoff`, with `--record` for both revisions |
| `make eco` | the ECO revision from the base's final database, as the flow variant `eco` |
| `make eco-signoff` | `make eco`, then `signoff` on `signoff/lobster_bin_eco.toml`, `make check-eco` and `make check-eco-bad` |
| `make views`, `views-base`, `views-eco` | the hand-off views of both revisions, or of one, each in `build/views/REVISION` from its final database: GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and an SDC for each mode (LOBSTER-BIN integration notes, Views) |
| `make model` | the Murphi models (outside CI) |

## ECO revision

After netlist freeze the top level moves the geometry engine, which puts the vertex bus on the north edge and tightens two budgets: the vertex input to 3.6 ns and the renderer handoff to 4.0 ns. The ECO revision `lobster_bin_eco` is a script on the routed base. It moves the 70 `vtx_*` pins to the north edge above the northwest strip, in bus order from the west on Metal2 at the pitch of the other north pins (x 30.24 to 96.48 um), clear of the AHB-Lite, interrupt, scan, clock and reset pins. The outline, every other pin, the clock tree and every flip-flop stay where the base put them, and the vertex registers already stand within reach of the north edge.

`make eco` starts from the base's `6_final.odb`, which `make flow-finish` builds from the frozen RTL and scripts, and runs `eco/eco.tcl` with the constraints of `constraints/lobster_bin_eco.sdc` (the base constraints with the two budgets replaced). The script extracts the base layout as sign-off does, moves the pins, repairs slew, capacitance, setup and hold with flip-flops, macros and the clock tree held, legalises new and resized cells among locked ones, and routes again only the nets whose pins changed or moved, repeating antenna repair and detailed routing until the antenna rules hold. It writes the flow variant `eco` beside `base` and finishes it with the flow's own report and GDS steps, so that `eco/6_final.odb`, `6_final.v`, `6_final.spef` and `6_final.gds` stand as the base's do.

`scripts/check_eco.tcl` compares the ECO's database with the base's. It fails on any clock-tree cell, clock net or flip-flop added, removed, resized or moved, on a clock net whose pins changed, on a moved pin other than `vtx_*`, on a changed outline, and when more than 5% of the other cells are added, removed, resized or moved. The detailed router reworks short pieces of some untouched clock nets where it repairs spacing beside a rerouted net. The check reports how many and their change of length, and does not count them as a change of the tree, since their driver and sinks stay. `make check-eco-bad` moves one flip-flop in a copy (`tests/cases/eco_bad.tcl`) and expects the check to fail. The sign-off configuration `signoff/lobster_bin_eco.toml` has the ECO's locked limits, the base's modes, crossings and exceptions, and a `[frozen]` table that holds the logic, the clock tree, the outline and the pins to the base's final database, with the vertex pins excepted. Its equivalence check proves the ECO's netlist against the frozen RTL.

The ECO was run on R7's final database (`make eco FLOW_THREADS=4`, 21:44 to about 23:10 including its three antenna rounds). Its repair found 7 setup endpoints and 1 hold endpoint and left setup at +0.035 ns and hold at +0.030 ns by its estimate. The vertex inputs had +0.75 ns against 3.6 ns, `vtx_ready` +2.17 ns, and the handoff outputs +1.13 ns against 4.0 ns. These are the repair's own figures, with unchanged nets on extracted parasitics and changed ones estimated. The ECO's full sign-off (`signoff run signoff/lobster_bin_eco.toml -j 4 --out build/signoff/eco`, on that database) passed lock, design, size, structure, crossings, equivalence, bench, grid, placement, coverage, parasitics, corners and frozen (5 of 5: logic, clock tree, outline and pins held, the 70 vertex pins excepted). It failed antenna (one net, `vtx_data[30]` at `hold55887/A`, Metal2 ratio 411.78 against 200, left after the ECO's three antenna rounds), electrical (the 38 SRAM input pins over their slew limit that R7's base has) and slack (-0.134 ns at slow on the base's `u_setup` path; the vertex and handoff budgets are met). The run then stopped without a verdict: the kernel's out-of-memory killer ended one of its processes (a 10 GB `python3`) while R8's sign-off, a third repair round and a CI run shared the machine, so DRC, LVS, clocks, IR drop and the remaining groups of the ECO revision were not judged, and it has no verdict. The ECO was not run on R8's base.

| Figure (R7 ECO, `scripts/check_eco.tcl`) | Value |
|---|---|
| Clock-tree cells, clock nets, flip-flops changed | none (6,683 cells, 5,519 nets, 15,957 flip-flops) |
| Other cells added, resized, moved | 35, 2, 1 (38 of 66,395, 0.06%, limit 5%) |
| Nets routed again | 85, then antenna diodes in three rounds (27, 4, 1) |
| Clock nets reworked in part by the router | 2, +0.00 to +0.96 um |
| Pins moved | the 70 `vtx_*` pins only, outline unchanged |

## Open items

Each miss stands in `signoff/pending` with its figure, from R8's sign-off for the base and from the ECO on R7 for `lobster_bin_eco`.

- Routed setup: -0.2235 ns on 4 endpoints in R8 (-0.154 ns on 2 in R7), `u_setup.y[0][29]` to `u_setup.partial[0][94]`. The routed repair works in incremental rounds on extracted parasitics, and its last extraction equals sign-off's, but its estimate of the nets that it changes parts from the extraction by 0.2 to 0.27 ns (aim 50 ps), because every net of a resized cell is routed again and estimated from placement. A third round gained 0.03 ns (`runs/r8_sram_buffers.rst`).
- Register clock spread of 1.36 ns at slow against the aim of about 0.4 ns. Leaf clusters in the macro channels hang on repeater chains, and three settings of the tree builder did not remove the cause (`doc/floorplan.rst`, Clock tree). It costs the worst path about 0.28 ns. Port skew and clock-pin slew pass.
- One pin at 324.5 fF in R8 (`u_lane1.block2_address[1]`).
- 105 SRAM nets still have a global route in the die margin beside a whole SRAM (R7); their SRAM inputs meet the slew limit in R8 through the buffers beside the pins.
- The tail's read data into the block SRAMs' bit mask (R6's worst path) is no longer among the worst paths in R7 and R8; no register was added at the SRAM pins.
- Placed timing: -0.88 ns at detailed placement against -0.36 ns (R7).
- The ECO revision: run on R7's base only, with R7's misses and one antenna net of its own; its sign-off was stopped by the out-of-memory killer before DRC, LVS, clocks and IR drop ended, and has no verdict. Release 1.0 is not marked, since neither revision signs off.
- Two surviving mutants in R7's draw (24 and 94). Both are argued equivalent, not proved, in `tb/equivalent_mutants.rst`.
- The lock's `cells` value misstates the specification (above).
