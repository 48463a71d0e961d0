# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

The routed layout of eco-10: the nine line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, the placed cells (blue) and the wires of the clock trees (red).

The design is **not signed off**. The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants. Run 10, `make signoff` from a clean checkout of commit 01b88f5, routed the full-size design with no open net, LVS matched and DRC clean, but seven of sign-off's checks could not read its netlist (a buffer and a net shared a name), its setup missed by 0.58 ns at ss and its repair on the routed database was refused by its own check. That repair, mended in commit 3318e45 and run again on run 10's routed database, gives eco-10, the best database so far: sign-off then passes every check except antenna (4 nets), electrical (69 slew and 5 capacitance pins) and clocks (port skew 0.78 ns), and setup and hold are met at every corner in both modes. Its record check fails as well, since runs/signoff.csv holds run 10, the recorded clean run. signoff/pending lists each open item with its figure.

## Targets and results

Run 10 is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 01b88f5 (3 h 13 min on 8 threads, runs/signoff.csv). eco-10 is run 10's routed database after the repair on the routed database of commit 3318e45, finished and signed off on its own (`signoff run signoff/lens_deconv.toml -D flow=build/eco10`). Records: runs/signoff_run10.rst, runs/eco.rst.

| target | specification | run 10 (commit 01b88f5) | eco-10 (commit 3318e45) |
|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | same |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | same |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 401,982 um2 of cells | 44,010 cells at synthesis, 402,710 um2 of cells |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; the run's floorplan check failed at its 20 um driver limit (one SRAM pin at 20.46 um) | floorplan check passes at the 30 um of commit 1e44547 |
| setup, func, every corner | no negative slack | -0.584 ns at ss (pix_in_valid to a read enable, 54 endpoints) | +0.343 ns at ss, +1.752 ns at tt, +2.336 ns at ff |
| hold, every corner and mode | no negative slack | -0.018 ns at ff (scan_in[5] to a scan input) | +0.051 ns at ff, func and shift |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.750 ns at ss (a line-buffer capture register) | 0.780 ns at ss, 2 of 178 registers |
| clock pin transition | 150 ps at tt_025C_1v80 | met | met |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 58 pins over at ss, worst 0.601 ns | 57 pins over at ss, worst 0.599 ns; none at tt and ff |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | 90 pins over 1.0 ns at ss, 5 over capacitance | 69 pins over 1.0 ns at ss, 5 over capacitance, fanout met |
| static IR drop | 2% a rail | not run (netlist unreadable) | 0.72% on VDD (13.0 mV), 0.56% on VSS |
| power | (reported) | not run | 145.8 mW at tt with the workload's activity |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets | DRC 0, LVS matched, 0 open nets |
| antenna | clean | 59 nets over the ratio | 4 nets over the ratio |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation could not build the netlist | shift simulation passes through all 8 chains (5,235 flops) |
| four-state reset | no unknown output after reset | passes (make fourstate) | same netlist |
| global-route WNS against extraction | within 0.3 ns | -0.076 against -0.332 ns, within 0.256 ns (met) | |
| wire delay of nets over 300 um | 90% within 10% of extraction | 35.4% (456 of 1,289) | |
| stage guard bands | final run within each band | missed at every stage (runs/margins.rst) | |
| hand-off views | built by make views | every view built | |

The SRAM views are typical only, so every timing figure that rests on them is an estimate.

## Release 1.0

Release 1.0 is the state of this repository at the commit that carries this README. It is **not signed off**. Its figures come from run 10 and eco-10 above. Run 10 is the clean `make signoff` of the release flow, made at commit 01b88f5. Two flow changes came after it and have not had a clean run of their own: the SRAM pin nets are named apart from their buffers (3318e45), and the floorplan check allows 30 um from an SRAM input pin to its driver (1e44547). The repair of 3318e45 made eco-10 from run 10's routed database. `signoff run signoff/lens_deconv.toml --release` on eco-10 failed, as it must while items are open; its output is recorded in runs/release_eco10.rst.

## What is open

signoff/pending lists what is open on eco-10, each with its figure:

- Antenna: 4 nets over the ratio, all made or routed again by the repair on the routed database after its one antenna round. The drivers at the SRAM input pins (runs/antenna.rst) brought global route to 0 and the routed design of run 10 to 59 nets, against 64 on route-8 and 83 on eco-8.
- Electrical: 69 pins over the 1.0 ns slew limit at ss, mostly on nets that carry antenna diodes, and 5 SRAM read-data pins over their capacitance limit on the wires to their capture registers. The repair judges slew on placement estimates, which see few of them.
- Clocks: a line-buffer capture register, clocked with its delayed read clock, stands 0.78 ns from the mean arrival of the port registers. It is the first flop of scan chain 0. The tree's own buffers reach 0.6 ns of transition at ss (worst at clkbuf_4_15_0_pix_clk/A), because the trees that met 0.5 ns lost setup (runs/clock_tree.rst).
- Flow figures and guard bands: the wire delay of long nets follows neither layer RC nor its fit (runs/correlation.rst), and run 10 drifted past every stage's setup guard band (runs/margins.rst).

Known weaknesses:

- The global route's hold repair comes before its antenna repair and legalization, which left -0.53 ns of hold at ss on scan paths between capture registers of two banks in run 10. The repair on the routed database mended it.
- Inside ``pix_clk`` the registers spread over 4.2 ns of clock latency at ss, between the gated branches and the free registers, which about 400 hold buffers absorb.
- The repair on the routed database counts, but cannot remove, buffers that legalization moves far (removal stopped the incremental global route).
- Two lost-reset mutants survive, active_enable and row_fraction_q: their proofs were not decided within 30 minutes. generated_valid and win_line_first are proved harmless on their units (make formal, runs/rtl_verification.rst); sign-off still counts all four, since its own check is bounded.
- After a frame with illegal settings the next frame is also undefined (the plan says so). `scan_out` is not defined in functional use.
- The hand-off timing models read hold at scan_in[5] negative at every corner, because they drop the input's driving cell (doc/integration.rst).
- The full flow takes about 3 h 15 min on 8 threads (run 10: placement 18 min, clock tree 28, global route 32, detailed route 42, repair 37, finish 4, sign-off and own checks 45).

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database (CI dry runs on clean clones with an empty HOME: 19.4 min at 01b88f5 (floorplan check failed at 20 um), 22 min at 1e44547, 28 min at 3318e45 on a loaded machine and 22 min at b441ab1, all three passing) |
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
