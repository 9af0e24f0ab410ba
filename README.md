# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design: macros in two columns, cells in the spine](doc/images/routed_cells.png)

**Status: not signed off.** The RTL is complete, meets the throughput and latency goals and passes its testbench, coverage and mutants. Release run R3 (RTL commit 781c0b0: one clock gate per block SRAM's part of each output-queue entry, and copies of the head select) was built from a clean clone on the 3,280 x 2,050 um outline, repaired on its routed database and signed off in full: SIGNOFF FAIL. Against R2n, routed setup went from -1.224 to -0.185 ns and hold from -1.720 to -0.111 ns, the gated slot clocks no longer arrive late, the NWell spacing errors at SRAM edges are gone, and LVS, equivalence, gate simulation, crossings, IR drop and power pass. What fails in R3: 91 setup endpoints (SRAM tail read data into the parser and the memory port), a few hold endpoints at SRAM inputs, SRAM input slew on 394 pins, one antenna net, two port registers' skew, one clock pin's slew, and some 97,000 minimum-area errors (routing and DRC) that the routed repair made by extracting parasitics after its route, which drops the router's patches; that step is removed from commit 29685e6. RTL commit 58ddc1f then replaced two ripple increments of the parser by a lookahead (the worst path at global route in R3c); run R4 built it with the corrected flow to a final database, on which a partial sign-off (no DRC, IR or power) found LVS, routing, antenna, equivalence and crossings passing, clock-pin slew met, setup -0.476 ns on 40 endpoints, hold -0.054 ns at the fast corner, port skew 0.896 ns and the SRAM input slew still open (`runs/r4_release.rst`). The RTL is not frozen. Records are in `runs/`, and every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | -0.185 ns routed (91 of 33,850 endpoints, TNS -3.10 ns; lane 2's tail read data into the parser); -0.310 ns after the tree's repair (R3), met after the tree's repair in R4 | R3 sign-off, R3 and R4 tree databases |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.98 ns at global placement and -0.58 ns at detailed placement, from the vertex head register at the west edge; not met (`runs/b0_tree.rst`) | R4 |
| Hold, fast and slow corners | slack >= 0 | -0.074 ns slow (6 endpoints), -0.111 ns fast (38 endpoints), at SRAM data inputs; -0.041 ns in the shift mode | R3 sign-off |
| Clock-pin slew at typical | at most 150 ps | 191 ps on 1 of 15,957 pins (327 ps on 13 pins in R2n); met in R4 | R3 sign-off, R4 partial sign-off |
| Recovery and removal of `hresetn` | slack >= 0 | recovery +7.959 ns slow, removal +0.826 ns slow and +0.241 ns fast | R3, own session |
| `mem_ready` to the output stage | inside 2.33 ns | -0.090 ns at slow (R2n -0.222); `rnd_ready` +0.081 ns | R3, own session |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1) | bench, all runs |
| Cells | about 32,000 | 67,862 mapped at commit 781c0b0, 1,857 buffers aside; 103,347 routed cells without fillers (40,725 logic, 15,957 flip-flops, 17,305 ties) | `scripts/unit_cells.sh`, `scripts/cell_kinds.tcl` on R3 |
| SRAM macros | 16 | 16 | R3 |
| Utilization (cells and macros over the core) | 53% | 53.9% routed (3,505,645 um2 over 6,502,300 um2) | R3, own floorplan check |
| Outline | 1.6:1, long side east-west | 3,280 x 2,050 um die, core inset 20 um; 53% gives a die of about 3,308 x 2,067 um at R3's area | R3 |
| Static IR drop | 3% per rail | 0.54% VDD, 0.42% VSS at 137.9 mW (typical, workload) | R3 sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | R3 sign-off |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; the two survivors are argued equivalent in `tb/equivalent_mutants.rst` | R3 sign-off |
| DRC, LVS | clean | LVS clean; DRC 67,384 M2.d, 8,432 M3.d and 2,862 M4.d minimum-area errors from the patches that the routed repair's extraction dropped, and 8 M2.a and 13 M2.b (Metal2 width and spacing) not yet traced; NW.b1 gone | R3 sign-off |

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

Each stands in `signoff/pending` with its figure from R3 (`runs/r3_release.rst`); R4's figures are in `runs/r4_release.rst`.

- Minimum-area and a few Metal2 width and spacing errors (routing and DRC): R3's routed repair extracted parasitics after its new route, and the extraction drops the router's patches from the wires. The extraction is removed from commit 29685e6, and R4's routing check passes; R4's DRC has not been run.
- Routed setup of -0.185 ns on 91 endpoints (tail SRAM read data into the parser, the memory port's output registers) and hold of -0.111 ns at SRAM data inputs: what the routed repair leaves, since it judges its new nets by their placement estimate.
- SRAM input slew (394 pins, 1.48 ns on a block SRAM's `A_WEN` against 0.595 ns at slow) and 7 pins over 300 fF: the same estimate misses the routed length of the nets to the SRAM pins.
- Port skew of two of the 373 port registers (1.18 ns against 0.5 ns at slow on the SRAM capture register `u_lane2.u_block0.dout[57]`) and one clock pin at 191 ps: single late leaves, which the raised clock buffers of R4 address (at global route, R4's SRAM capture registers arrive by 5.38 ns against R3's 6.06).
- One antenna net (ratio 214.9 against 200) after three rounds of the routed repair's antenna repair; from commit 98f67b2 the routed repair repairs antennas on its new global route too.
- The shift mode's fanout of 13 on one net.
- Placed timing of the vertex head (-0.98 ns against -0.36 ns in R4): a register stage between the port and the parser's decode was worked through and dropped, since the launch-to-acceptance loop has no spare cycle at three cycles per triangle (`runs/b0_tree.rst`).
- The RTL is not frozen: R4, with the lookahead increments, has had only a partial sign-off. Its full sign-off would freeze it at 58ddc1f and fix the outline from R4's routed area (53.7% on the present outline; 53% gives about 3,302 x 2,064 um).
- The lock's `cells` value misstates the specification (above).
