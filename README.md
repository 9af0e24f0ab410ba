# LOBSTER-BIN

LOBSTER-BIN is the polygon-list tile binner of a tile-based deferred display GPU on IHP SG13G2. It takes triangle strips on a 64-bit vertex stream, stores the vertices in the parameter buffer, and appends a pointer to every triangle to the list of each 32x32-pixel tile that it may cover, through four append lanes with 16 SRAM macros. Lists leave on a 128-bit burst write port, tile heads go to the renderer at the end of each list, and the registers sit behind AHB-Lite. The block is one flat level, `lobster_bin`, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design: macros in two columns, cells in the spine](doc/images/routed_cells.png)

**Status: not signed off.** The RTL is complete, meets the throughput and latency goals and passes its testbench, coverage and mutants. The first full pass to GDS (run P5) routed with no router violations and passed DRC, LVS, equivalence, crossings, antenna, grid, power and IR drop, with setup missed by 5.31 ns; P9 routed the latest RTL at -3.64 ns. With the port registers fixed at their pins, timing-driven placement and a repair that removes rebuffer chains (runs P10 to P13), the release run R1 on the same RTL met setup after the clock tree (-0.007 ns on one endpoint, TNS 0.0 ns) and routed globally with no overflow. Detailed routing of R1 ended with no violations, at -1.025 ns setup and -0.911 ns hold against extracted parasitics before the routed repair; that repair's incremental global routing had not ended at the session's landing time, so the whole-run `make record` was finished on R1's routed database without it (R1n, `runs/r1_release.rst`). The RTL is not frozen, so the outline is not yet locked. The open items stand in `signoff/pending` with their figures; records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 7.25 ns | slack >= 0 | -1.025 ns routed, extracted, before the routed repair (TNS -5.3 ns); -0.007 ns after the tree's repair (TNS 0.0 ns) | R1 |
| | | -3.64 ns at sign-off on the routed P9 | P9 routed |
| Placed timing | slack >= -0.36 ns (5% of the period) | -0.634 ns placed before any timing repair (TNS -58.5 ns, all from the vertex input registers at the west edge); -0.134 ns after the tree's repair | P13 |
| Hold, fast and slow corners | slack >= 0 | -0.911 ns routed, extracted, before the routed repair; repaired to the 0.05 ns margin after the tree (2,289 hold buffers) | R1 |
| Recovery of the core reset | slack >= 0 | met | R1n sign-off |
| `mem_ready` to the output stage | inside 2.33 ns | -0.13 ns before the last repair, met after it | P13, R1 tree database |
| Throughput within strips | at most 3.0 cycles per triangle | 3.000 | bench `test=workload` |
| Completing vertex to block buffer | at most 12 cycles | 6 (off-screen vertex 1) | bench, all runs |
| Cells | about 32,000 | 64,960 mapped at commit 20f685c, 1,844 buffers aside; 88,822 placed cells after routing in P5 | `scripts/unit_cells.sh`, P5 |
| SRAM macros | 16 | 16 | P5, R1 |
| Utilization (cells and macros over the core) | 53% | 54% placed, 58% after the tree, 59% at global route (3,434,974 um2 over 5.867 mm2) | R1 |
| Outline | 1.6:1, long side east-west | 3,120 x 1,950 um die, core inset 20 um | R1 |
| Static IR drop | 3% per rail | 0.29% VDD, 0.30% VSS at 117 mW (typical, workload) | P5 sign-off |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | P5 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passed, three survivors listed by the tool | R1n sign-off |
| DRC, LVS | clean | DRC and LVS clean | R1n sign-off |

The design is flat, so the flat timing across levels that the requirements ask of a hierarchy has nothing to judge.

The mapped cell count is about twice the specification's 32,000, and it grew by a fifth during the timing work (51,917 at the first synthesis). `TILES` changes it by 13 cells, because the window tests are a small part of the walker, so it stays at 4. Two functions account for most of the excess: setup's cross products and their carry-save pipeline in a kit without a full-adder cell (19,308 cells), and each lane's six-entry output queue with its head register (about 2,600 flip-flops and 7,000 cells a lane), which is what lets the acceptance rule guarantee the 12-cycle bound while the memory port stalls and still take one triangle every three cycles.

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

The test command, run by CI, is `make ci`: the lock, design, bench, coverage and mutant checks of `signoff`, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-finish` | one flow stage each, from the saved database of the stage before |
| `make signoff` | the whole flow to GDS, then `signoff` on the result |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views`, from the routed database |
| `make model` | the Murphi models (outside CI) |

## Open items

What is open stands in `signoff/pending`, each row with its figure from R1n, the whole-run sign-off of R1's routed database before the routed repair (`runs/r1_release.rst`): setup -1.025 ns at the slow corner (110 endpoints), hold -0.911 ns at slow and -0.384 ns at fast into the gated output-queue slot registers, whose clock pins see 700 ps of slew at typical; SRAM data-input slew and 45 outputs over 300 fF; one shift-mode fanout of 13; and the reset crossing, where each per-unit reset register is reset by `rst_n` directly and feeds its unit (an RTL change). The whole run ended SIGNOFF FAIL: 24 groups passed (DRC and LVS among them), crossings and electrical failed, slack and clocks open. The own checks fail utilization (58.6% routed against 50 to 56%) and the register depth behind `mem_ready`. The routed repair stage (`flow/route_eco.tcl`) did not finish its incremental global routing within the session. Placed timing before any repair misses the trial-netlist target (-0.634 ns against -0.36 ns) on the paths from the vertex input registers, which stand at the west edge for both pin revisions. The utilization at global routing (58.5%) is above the 53% target, so the outline must grow before it is fixed. The RTL is not frozen.
