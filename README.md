# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

The routed layout of run 13: the nine line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, the placed cells (blue) and the wires of the clock trees (red).

The design is **not signed off**. Run 13, `make signoff` from a clean checkout of commit bd58a54, ended in SIGNOFF PASS from the sign-off command for lens_deconv in both modes at every corner, but two of the project's own checks failed on the same run: the clock-tree transition of 0.5 ns at ss (64 tree pins over) and both flow figures. The block counts as signed off only when both pass as well. They stand in signoff/pending with their figures. The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants.

## Targets and results

Run 13 is `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit bd58a54 with an empty build/, on 12 threads, not touched while it ran (3 h 49 min to the sign-off verdict, runs/signoff_run13.rst, runs/signoff.csv). Run 12 (flow of commit e4c9a67, fast-forwarded during its detailed route) is the previous full run; it failed sign-off on electrical alone.

| target | specification | run 13 (commit bd58a54) | run 12 (flow of commit e4c9a67) |
|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | same |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | same |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 405,903 um2 of cells | 44,010 cells, 405,852 um2 |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check passes (0 findings) | same |
| setup, func, every corner | no negative slack | +0.338 ns at ss, +1.904 ns at tt, +2.427 ns at ff | +0.401, +1.903, +2.425 ns |
| hold, every corner and mode | no negative slack | +0.043 ns at ff, func and shift | +0.036 ns |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.264 ns at ss against 0.5 ns (pix_clk, 0 of 177 over), 0.161 ns against 0.6 ns (hclk) | 0.281 ns |
| clock pin transition | 150 ps at tt_025C_1v80 | 118.5 ps | met |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 64 pins over at ss, worst 0.665 ns at clkbuf_4_10__f_u_window.u_window_gate.gclk/A; none at tt (worst 0.418 ns) or ff (0.306 ns); missed | 64 pins over at ss, worst 0.666 ns |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | met at every corner and mode (0 pins over any limit); worst SRAM output 24.49 fF against 27.56 fF; fanout at most 20 | 12 slew pins up to 1.088 ns, 1 SRAM pin 0.11 fF over |
| static IR drop | 2% a rail | 0.71% on VDD (12.8 mV), 0.56% on VSS (10.0 mV) | same |
| power | (reported) | 145.1 mW at tt with the workload's activity, 106.5 mW of it in the SRAMs | 145.1 mW |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets | same |
| antenna | clean | 0 nets over the ratio | 0 |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation passes through all 8 chains (5,235 flops) | same |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) | passes |
| global-route WNS against extraction | within 0.3 ns | +0.018 against +0.450 ns on the final database, 0.432 ns apart (missed) | 0.493 ns apart (missed) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 32.1% (423 of 1,319, missed) | 31.3% |
| stage guard bands | final run within each band | held at every stage: no stage lost setup to the routed design (placement +0.194, post-tree +0.310, global route +0.018, routed +0.386 before its repair, final +0.450 ns; runs/margins.rst) | held |
| hand-off views | built by make views | every view built (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes) | every view built |

The SRAM views are typical only, so every timing figure that rests on them is an estimate.

## Release 1.0

Release 1.0 is the flow and design of commit bd58a54, and its figures come from run 13. It is **not signed off**, for the two own checks above. The commits after it change README.md, doc/integration.rst, files in runs/ (runs/signoff.csv is the record that run 13 wrote) and the figures of the two rows of signoff/pending, whose items stay the same. No stage of the flow reads any of them. `signoff run signoff/lens_deconv.toml --release` on run 13's database, from this checkout, passed every check of the sign-off command, the lock and the record among them (SIGNOFF PASS, 30 passed; runs/release_run13.rst). The release is still not signed off, because the two own checks failed on run 13.

## What is open

signoff/pending lists what is open on run 13, each with its figure:

- Clock tree transition: the tree's own buffers reach 0.665 ns (64 pins over 0.5 ns) at ss, on the branch behind the window's clock gate. Three tree attempts are recorded; the trees that met 0.5 ns lost setup (runs/clock_tree.rst).
- Flow figures: global-route WNS is 0.432 ns from the extracted WNS of the final database, which the repair on the routed database moves, and the wire delay of long nets follows neither the stock layer RC (route-8) nor the fit to this block's extraction (runs 10, 12 and 13: 32.1% within 10% on run 13). No third set-up was tried (runs/correlation.rst, runs/margins.rst).

Known weaknesses:

- Inside ``pix_clk`` the registers spread over 4.2 ns of clock latency at ss, between the gated branches and the free registers, which hold buffers absorb.
- The scan chains start and end on registers with no clock gate ahead of them. In chains 1 to 6 the ends lie 400 to 600 um south of where those chains used to start and end, so the chains carry a few long scan wires.
- Some nets route round the middle macro row on met1 and met2, up to three times their straight length. The repair on the routed database puts a repeater part way along each of them that misses the slew limit (five in run 13). The repair also counts, but cannot remove, buffers that legalization moves far.
- Detailed routing gives another result at another thread count (run 13 on 12 threads against run 12 on 8), while the stages before it repeat exactly. The thread count is pinned at 12 in flow/config.mk.
- Two lost-reset mutants survive, active_enable and row_fraction_q: their proofs were not decided within 30 minutes. generated_valid and win_line_first are proved harmless on their units (make formal, runs/rtl_verification.rst); sign-off still counts all four, since its own check is bounded.
- The hand-off timing models, which leave out the inputs' driving cell, read hold at ff_n40C_1v95 only +0.017 ns from ``hwdata[25]`` (sign-off, with its buf_2 driving cell, +0.056 ns), so the chip's driver on that input sets its hold margin (doc/integration.rst).
- After a frame with illegal settings the next frame is also undefined (the plan says so). `scan_out` is not defined in functional use.
- The full flow takes about 4 h on 12 threads (run 13: placement 23 min, clock tree 26, global route 41, detailed route 39, repair 66, finish 3, sign-off 31, own checks and views 11).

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database (CI dry runs on clean clones with an empty HOME: 19.4 min at 01b88f5 (floorplan check failed at 20 um), 22 min at 1e44547, 28 min at 3318e45 on a loaded machine and 22 min at b441ab1, 27 min at 6598713 and 31 min at 35ccd4c beside other runs, and 24 min at 146b888, the last six passing) |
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
