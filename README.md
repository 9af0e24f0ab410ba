# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design: macros in two columns, cells in the spine](doc/images/routed_cells.png)

**Status: not signed off.** The RTL is complete, meets the throughput and latency goals and passes its testbench, coverage and mutants. The release run R2 (RTL commit 90c78bd) was built from a clean clone on the 3,280 x 2,050 um outline, routed with no router violations and finished without the routed repair as R2n, whose whole sign-off ended SIGNOFF FAIL with 23 groups passed (LVS, equivalence, gate simulation, structure, antenna, routing, grid, IR drop, power, coverage and mutants among them). The reset crossing now passes. What fails is the hold and setup of the output-queue slot registers behind their clock gates, SRAM data-input slew, 13 clock pins over the slew limit, one port register's skew and two NWell spacing errors at SRAM edges; the routed repair of R2 stopped in its new global route (670 overflowing edges), and the repair at global routing stops in the tool (DRT-9419, EST-0104). The RTL is not frozen. Records are in `runs/`, and every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | -1.224 ns routed (193 endpoints, TNS -25.75 ns, output-queue select into the head register); -0.076 ns after the tree's repair (TNS -1.5 ns) | R2n sign-off, R2 tree database |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.935 ns at global placement, all from the vertex head register at the west edge; not met (`runs/b0_tree.rst`) | B0 |
| Hold, fast and slow corners | slack >= 0 | -1.720 ns slow, -0.818 ns fast, 856 endpoints into the gated slot registers | R2n sign-off |
| Clock-pin slew at typical | at most 150 ps | 327 ps on 13 of 15,765 pins (700 ps on 475 pins in R1n) | R2n sign-off |
| Recovery and removal of `hresetn` | slack >= 0 | recovery +7.183 ns slow, removal +0.573 ns slow and +0.162 ns fast | R2n, own session |
| `mem_ready` to the output stage | inside 2.33 ns | -0.222 ns at slow; `rnd_ready` +0.432 ns | R2n, own session |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1) | bench, all runs |
| Cells | about 32,000 | 64,960 mapped at commit 20f685c, 1,844 buffers aside; 101,692 routed cells without fillers (40,176 logic, 15,765 flip-flops, 17,305 ties) | `scripts/unit_cells.sh`, `scripts/cell_kinds.tcl` on R2n |
| SRAM macros | 16 | 16 | R2n |
| Utilization (cells and macros over the core) | 53% | 53.2% routed (3,459,359 um2 over 6,502,300 um2) | R2n, own floorplan check |
| Outline | 1.6:1, long side east-west | 3,280 x 2,050 um die, core inset 20 um; 53% gives a die height of 2,052 um (3,284 x 2,052 um) at R2n's area | R2n |
| Static IR drop | 3% per rail | 0.41% VDD, 0.42% VSS at 132.4 mW (typical, workload) | R2n sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | R2n sign-off |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; the two survivors are argued equivalent in `tb/equivalent_mutants.rst` | R2n sign-off |
| DRC, LVS | clean | LVS clean; DRC 2 errors of NW.b1 at SRAM edges | R2n sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by a fifth during the timing work (51,917 at the first synthesis). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,308 cells), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles. In layout, every flip-flop of the kit has a reset pin, so each flip-flop without a reset and each tied macro pin gets a tie cell (17,305 in R2n).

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
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-finish` | one flow stage each, from the saved database of the stage before |
| `make signoff` | the whole flow to GDS, then `signoff` on the result |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views`, from the routed database |
| `make model` | the Murphi models (outside CI) |

## Open items

Each stands in `signoff/pending` with its figure from R2n (`runs/r2_release.rst`).

- The gated output-queue slot clocks: a few gated branches route far longer than the tree builder estimates, so their registers are clocked up to 2.9 ns after the SRAM capture registers that feed them, which gives the hold misses (-1.720 ns) and the remaining clock-pin slew. The slot registers of one entry spread over about 1 mm, and the tree below each gate needs to be built from the routed picture (gate placement, a bound on each entry's spread).
- Routed setup of -1.224 ns on the output-queue select (`oq_after` to `head_slots`), and SRAM data-input slew: nothing repairs after global routing, because the stock repair there stops at DRT-9419, an own repair in the hook after global routing at EST-0104, and the routed repair's new global route overflowed. The select may call for an RTL change (a copy of `oq_after` per part of the head register), so the RTL is not frozen.
- Two NWell spacing errors where cells stand against block SRAM edges: the floorplan needs a cell-free ring around the macros.
- One port register (`u_lane2.u_block0.dout[63]`) 0.675 ns from the mean clock arrival against 0.5 ns.
- Placed timing of the vertex head (-0.935 ns against -0.36 ns): a register stage between the port and the parser's decode was worked through and dropped, since the launch-to-acceptance loop has no spare cycle at three cycles per triangle (`runs/b0_tree.rst`).
- The lock's `cells` value misstates the specification (above).
