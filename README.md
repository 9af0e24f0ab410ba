# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design: macros in two columns, cells in the spine](doc/images/routed_cells.png)

**Status: not signed off.** The RTL is complete, meets the throughput and latency goals, passes its testbench, coverage and mutants, and is **frozen at commit 58ddc1f**; later RTL changes need a reason from a report, a review finding or a failing test. Release run R4 (that RTL, built from a clean clone on the 3,280 x 2,050 um outline, repaired on its routed database at commit 29685e6) was signed off in full: SIGNOFF FAIL, with 23 groups passed. DRC (every rule checked, density not checked), LVS, routing, antenna, equivalence, gate simulation, crossings, IR drop and power pass; the groups that fail besides slack, clocks and electrical fail only on rows of `signoff/pending` that R3 needed and R4 no longer does (removed since). What stays open in R4: setup -0.476 ns on 40 endpoints, hold -0.054 ns at the fast corner on 26 endpoints at SRAM inputs, the port skew of one SRAM capture register, slew at 376 SRAM input pins, 8 pins over 300 fF and one fanout of 13 in the shift mode (`runs/r4_release.rst`). The slew comes from routes that run round the west macro column where the repair's estimate sees a short net; the flow from commit 85173dd repairs to margins against that. Records are in `runs/`, and every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | -0.476 ns routed (40 of 33,850 endpoints, TNS -3.28 ns; `u_walker.request_lanes[0]` to `u_lane1.stage7_valid`); met after the tree's repair; -1.118 ns on the routed database before the routed repair | R4 sign-off, R4 tree database |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.98 ns at global placement and -0.58 ns at detailed placement, from the vertex head register at the west edge; not met (`runs/b0_tree.rst`) | R4 |
| Hold, fast and slow corners | slack >= 0 | met at slow; -0.022 ns typical (1 endpoint), -0.054 ns fast (26 endpoints) at tail SRAM inputs; -0.039 ns fast in the shift mode | R4 sign-off |
| Clock-pin slew at typical | at most 150 ps | met | R4 sign-off |
| Recovery and removal of `hresetn` | slack >= 0 | recovery +7.438 ns slow, removal +0.766 ns slow and +0.216 ns fast | R4, own session on sign-off's parasitics |
| `mem_ready` to the output stage | inside 2.33 ns | -0.085 ns at slow (R3 -0.090, R2n -0.222); `rnd_ready` +0.829 ns | R4, own session on sign-off's parasitics |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1) | bench, all runs |
| Cells | about 32,000 | 67,862 mapped at commit 781c0b0, 1,857 buffers aside (the RTL of 58ddc1f differs by the two lookahead increments); 102,770 routed cells without fillers | `scripts/unit_cells.sh` on 781c0b0, `scripts/cell_kinds.tcl` on R4 |
| SRAM macros | 16 | 16 | R4 |
| Utilization (cells and macros over the core) | 53% | 53.7% routed (3,493,690 um2 over 6,502,300 um2) | R4, own floorplan check |
| Outline | 1.6:1, long side east-west | 3,280 x 2,050 um die, core inset 20 um; at 53% R4's routed area gives a die of about 3,300 x 2,062 um (core 3,260 x 2,022 um, 6.59 mm2), the outline to lock at RTL freeze | R4 |
| Static IR drop | 3% per rail | 0.444% VDD, 0.437% VSS at 137.6 mW (typical, workload) | R4 sign-off |
| Coverage | 90% of lines and branches | 99.8% lines (1,222 of 1,224), 99.6% branches (513 of 515) | R4 sign-off |
| Mutants | 85% of all, 70% in control | all 30 of 30 (1 more proved equivalent by the tool, 1 set aside by rule); control 19 of 20, the survivor argued equivalent in `tb/equivalent_mutants.rst` | R4 sign-off |
| DRC, LVS | clean | clean (DRC in 3,988 s; density rules not checked) | R4 sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by 31% during the timing work (51,917 at the first synthesis, 67,862 at commit 781c0b0). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,537 cells at commit 781c0b0), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles. In layout, every flip-flop of the kit has a reset pin, so each flip-flop without a reset and each tied macro pin gets a tie cell (17,305 in R3).

The locked `cells` value is 64,000, twice the specification's 32,000, and the sign-off tool allows 1.5 times it, so the size check passes far above the specification's figure. This limit does not state the requirement, and the own figure above is the one reported.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `lobster_bin` |
| `tb/` | self-checking testbench (twelve runs) and `tb/pending` |
| `model/` | Python reference model, Murphi models of the list protocol and the lane pipeline |
| `tests/cases/` | generated vertex streams with the model's expected lists, and their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks: floorplan, power grid, scan, clock tree |
| `scripts/` | own checks: floorplan targets, scan flush, four-state reset, clock report, cell counts, layout picture |
| `signoff/` | sign-off configuration, locked limits, `signoff/pending` |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog 13, KLayout's Python module (`$PYTHON_EXE`) and, for `make model` only, Debian's `rumur`.

## Use

The test command, run by CI, is `make ci`: the lock, design, bench, coverage and mutant checks of `signoff`, the four-state reset check, the equivalence proof of the lookahead increment (`scripts/increment_check.sh`, also run on a copy made bad by `tests/cases/lb_increment_bad.sed`, where it must fail), the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make increment-check` | the equivalence proof of `rtl/lb_increment.v` against + 1, and its failure on the bad copy |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-finish` | one flow stage each, from the saved database of the stage before |
| `make signoff` | the whole flow to GDS, then `signoff` on the result |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views`, from the routed database |
| `make model` | the Murphi models (outside CI) |

## Open items

Each stands in `signoff/pending` with its figure from R4's full sign-off (`runs/r4_release.rst`).

- Routed setup of -0.476 ns on 40 endpoints (walker to lane 1's stage 7) and hold of -0.054 ns at the fast corner on 26 endpoints at tail SRAM inputs (-0.039 ns in the shift mode): what the routed repair leaves, since it judges its new nets by their placement estimate and then routes every net again.
- Slew at 376 SRAM input pins (1.670 ns on lane 1's block SRAM `A_DIN[41]` against 0.595 ns at slow) and 8 pins over 300 fF: routes that run round the west macro column, 1,587 um for the worst net, where the estimate sees 0.39 ns. From commit 85173dd the flow repairs slew to a 40% margin and capacitance to 30%.
- The shift mode's fanout of 13 on one NAND2 of the test logic, which the flow's `scan_mode = 0` leaves constant; from commit 85173dd the routed repair has a pass with `scan_mode` free.
- Port skew of one SRAM capture register (0.896 ns against 0.5 ns at slow on `u_lane2.u_block0.dout[48]`, 2 of 374 port registers): a late leaf of the tree.
- Placed timing of the vertex head (-0.98 ns against -0.36 ns in R4): a register stage between the port and the parser's decode was worked through and dropped, since the launch-to-acceptance loop has no spare cycle at three cycles per triangle (`runs/b0_tree.rst`).
- The outline of about 3,300 x 2,062 um that 53% gives at R4's routed area is reported, not yet built: the runs keep the 3,280 x 2,050 um outline (53.7%).
- The lock's `cells` value misstates the specification (above).
