# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

The routed layout of run 12: the nine line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, the placed cells (blue) and the wires of the clock trees (red).

The design is **not signed off**. The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants. Run 12, `make signoff` from a clean checkout with the flow of commit e4c9a67, routed the full-size design with setup and hold met at every corner in both modes, no antenna, DRC 0, LVS matched and port skew within its limit. Sign-off failed on one check, electrical: 12 pins over the 1.0 ns slew limit at ss (worst 1.088 ns) and one SRAM read-data pin 0.11 fF over its capacitance limit. signoff/pending lists what is open with its figure.

## Targets and results

Run 12 is `make signoff SIGNOFF_ARGS=--record` from a fresh clone with an empty build/ (4 h 53 min on 8 threads, runs/signoff.csv). It started on commit aad03e0, and during its detailed route the clone was fast-forwarded to e4c9a67, whose only changes are the repair on the routed database (flow/eco.tcl) and signoff/pending, which no earlier stage reads (runs/signoff_run12.rst). Run 10 (commit 01b88f5) is the previous clean run; eco-10 is its routed database after the repair of commit 3318e45.

| target | specification | run 12 (flow of commit e4c9a67) | run 10 (commit 01b88f5) and eco-10 |
|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | same |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | same |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 405,852 um2 of cells | 44,010 cells, 402,710 um2 (eco-10) |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check passes (0 findings) | 6,990,885 um2 |
| setup, func, every corner | no negative slack | +0.401 ns at ss, +1.903 ns at tt, +2.425 ns at ff | run 10 -0.584 ns at ss; eco-10 +0.343 ns |
| hold, every corner and mode | no negative slack | +0.036 ns at ff, func and shift | run 10 -0.018 ns; eco-10 +0.051 ns |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.281 ns at ss against 0.5 ns (sign-off); 0 of 177 pix_clk port registers over 0.3 ns after the tree | 0.750 ns (run 10), 0.780 ns (eco-10) |
| clock pin transition | 150 ps at tt_025C_1v80 | met | met |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 64 pins over at ss, worst 0.666 ns at clkbuf_4_10__f_u_window.u_window_gate.gclk/A; none at tt and ff | 57 pins over at ss (eco-10) |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | 12 pins over 1.0 ns at ss (worst 1.088 ns at place11512/A), 1 over capacitance (dout1[8] of bank 0 slice 2, 27.67 fF against 27.56 fF), fanout met | eco-10: 69 slew, 5 capacitance |
| static IR drop | 2% a rail | 0.71% on VDD (12.8 mV), 0.56% on VSS (10.0 mV) | 0.72%, 0.56% (eco-10) |
| power | (reported) | 145.1 mW at tt with the workload's activity | 145.8 mW (eco-10) |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets | clean (eco-10) |
| antenna | clean | 0 nets over the ratio | 59 (run 10), 4 (eco-10) |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation passes through all 8 chains (5,235 flops) | eco-10: shift simulation passes |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) | passes |
| global-route WNS against extraction | within 0.3 ns | +0.018 against +0.511 ns after the repair on the routed database, 0.493 ns apart (missed) | within 0.256 ns (run 10) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 31.3% (413 of 1,320, missed) | 35.4% (run 10) |
| stage guard bands | final run within each band | held at every stage: no stage lost setup to the routed design (placement +0.194, post-tree +0.310, global route +0.018, routed +0.386 before its repair, final +0.511 ns; runs/margins.rst) | missed at every stage (run 10) |
| hand-off views | built by make views | every view built | every view built (run 10, eco-10) |

The SRAM views are typical only, so every timing figure that rests on them is an estimate.

## Release 1.0

Release 1.0 is the state of this repository at the commit that carries this README. It is **not signed off**. Its figures come from run 12, whose flow is that of commit e4c9a67; the commits after e4c9a67 change records, documents and the pending list only. Run 12 is not a clean `make signoff` of the release commit itself: it started on aad03e0 and was fast-forwarded as above, so the release commit has had no clean run of its own. `signoff run signoff/lens_deconv.toml --release` on run 12's database failed on electrical alone, with 29 checks passing, the lock and the record among them (runs/release_run12.rst).

## What is open

signoff/pending lists what is open on run 12, each with its figure:

- Electrical: 12 pins over the 1.0 ns slew limit at ss on four nets (worst place11512/A at 1.088 ns) and one SRAM read-data pin at 27.67 fF against 27.56 fF. The repair on the routed database took slew from 165 to 12 pins and its own extraction saw the SRAM pin under its limit. A second round of the repair on run 12's database (eco12b, runs/eco.rst) left the same 12 pins. Their four nets are already driven by buf_12 and clkbuf_16 repeaters, so the slew comes from the wire itself and needs a repeater part way along, which design repair did not insert.
- Clock tree transition: the tree's own buffers reach 0.666 ns (64 pins over 0.5 ns) at ss, because the trees that met 0.5 ns lost setup (runs/clock_tree.rst).
- Flow figures: the wire delay of long nets follows neither layer RC nor its fit (31.3% within 10% on run 12), and global-route WNS was 0.493 ns from the extracted WNS of the final database, which the repair on the routed database had moved (runs/correlation.rst, runs/margins.rst).

Known weaknesses:

- Inside ``pix_clk`` the registers spread over 4.5 ns of clock latency at ss, between the gated branches and the free registers, which 561 hold buffers absorb.
- The scan chains now start and end on registers with no clock gate ahead of them. In chains 1 to 6 the new ends lie 400 to 600 um south of where those chains used to start and end, so the chains carry a few long scan wires.
- The repair on the routed database took 78 minutes in run 12, most of it in the antenna repair's incremental global route and the detailed routes of its antenna rounds. It counts, but cannot remove, buffers that legalization moves far (removal stopped the incremental global route).
- Two lost-reset mutants survive, active_enable and row_fraction_q: their proofs were not decided within 30 minutes. generated_valid and win_line_first are proved harmless on their units (make formal, runs/rtl_verification.rst); sign-off still counts all four, since its own check is bounded.
- The hand-off timing models, which leave out the inputs' driving cell, read hold at ff_n40C_1v95 only +0.016 ns from ``hwdata[25]`` (sign-off, with its buf_2 driving cell, +0.056 ns), so the chip's driver on that input sets its hold margin (doc/integration.rst).
- After a frame with illegal settings the next frame is also undefined (the plan says so). `scan_out` is not defined in functional use.
- The full flow takes about 4 h 50 min on 8 threads on a shared machine (run 12: placement 26 min, clock tree 36, global route 44, detailed route 60, repair 78, finish 4, sign-off and own checks 45).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/lens_pkg.sv is generated by scripts/gen_lens_pkg.py |
| tb/ | reference model (package) and self-checking testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | ORFS configuration and hooks: synthesis, macros, SRAM input drivers, pins, power grid, scan, placement repair, clock tree, routing, antenna repair and the repair on the routed database; flow/wire_rc_fit.csv is the wire RC fitted to this block's extraction (generated by scripts/fit_wire_rc.py) |
| views.mk, scripts/views/ | make views: the hand-off views and their checks |
| scripts/ | technology set-up, lens table generator, flow, floorplan and open-pin checks, reports, the RC fit, the layout picture, the hand-off views (scripts/views/) |
| tests/ | the project's own netlist checks (scan shift simulation, four-state reset simulation) and formal proofs (tests/formal/) |
| signoff/ | sign-off configuration, the locked limits, open items |
| doc/ | the plan (specification), the interface manual, the integration manual and the design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, sby with its solvers, the sky130A kit (`$PDK_ROOT`) and the machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database (CI dry runs on clean clones with an empty HOME: 19.4 min at 01b88f5 (floorplan check failed at 20 um), 22 min at 1e44547, 28 min at 3318e45 on a loaded machine and 22 min at b441ab1 and 27 min at 6598713 beside other runs, the last four passing) |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/flow |
| `make final` | the clock tree, routing, the repair on the routed database (`make eco`) and the finish to GDS |
| `make signoff` | `make final`, then the sign-off command and the project's own checks: the repair's own check, scan shift simulation, four-state reset simulation, clock-tree transition, both flow figures, the floorplan check and the hand-off views (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views of the routed block in build/views (doc/integration.rst) |
| `make place-reports`, `make clock-report` | timing and congestion of the placed design; clock arrival against the mean and transition at every clock and tree pin after the tree |
| `make flow-figures` | global route against extraction and the setup drift by stage |
| `make scan-sim`, `make fourstate`, `make formal` | scan shift simulation of every chain, four-state reset simulation of the netlist, the formal proofs of tests/formal |
| `make picture-routed` | runs/layout.png from the routed database |

`.ci/run` calls `make ci`. build/ may be a link to a folder elsewhere. The technology set-up is generated from the installed kit at every build.

## Bench runs

| run | what it checks |
|---|---|
| test=workload | 1280 x 10 frame with 1600-clock lines and a synthetic scene; prints both figures |
| test=random (five seeds) | random frames, settings, maps, gains and tiles 16, 17, 96, 127, 128 at minimum blanking |
| test=ready | ready drops of 31, 32, 33 and 36 clocks, split drops, 400 clocks across a line end and a frame end |
| test=errors | early frame starts, short and long lines, lines after the last, disabled block, illegal settings |
| test=resets | each reset alone and both, mid-traffic and at minimum length, across both handshakes, first cycles after release |
| test=ahb | registers, errors, wait states and collisions of the interface manual, COMMIT swept across a frame start inside the four-cycle window |
| test=map | strongly striped maps, bank swaps, full grid width and height, a 16 x 8 frame at tile 16 |
| test=crossing | overflow events at many phases between the clocks, events close together, a STATUS clear at the edge of its event |
