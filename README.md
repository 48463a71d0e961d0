# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

Run 14's routed layout, with the line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, cells in blue and clock trees in red.

## Release

Release 1.0 is the release, the design and flow of commit 003b838, with its figures from run 14, `make signoff SIGNOFF_ARGS=--record` from a fresh clone of that commit with an empty build/, on 12 threads, not touched while it ran (4 h 37 min to the sign-off verdict, 4 h 50 min with the own checks and views). Run 14 ended in SIGNOFF PASS for lens_deconv in both modes at every corner, and every own check passed but the flow figures (runs/signoff_run14.rst, runs/signoff.csv). `signoff run --release` on its database passed every check, the lock and the record among them (SIGNOFF PASS, 30 passed; runs/release_run14.rst). The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants. The design is **not signed off**, because the flow figures missed. Later commits carry release 1.1's changes to the flow, so release 1.0 is rebuilt from a checkout of 003b838.

Release 1.1 was not released. Its final run, run 17 (commit 51b0384), reached SIGNOFF PASS and met the global-route figure, but its rule, read figure by figure, kept release 1.0 because setup at ss fell to +0.101 ns (run 14: +0.361 ns) and hold and clock pin transition read 1 ps and 2 ps worse within their limits (runs/signoff_run17.rst, runs/release_run17.rst).

## Targets and results

| target | limit | run 14 (release 1.0) |
|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 404,686 um2 of cells |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check passes (0 findings) |
| setup, func, every corner | no negative slack | +0.361 ns at ss, +1.904 ns at tt, +2.427 ns at ff |
| hold, every corner and mode | no negative slack | +0.049 ns at ff, func and shift |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.310 ns at ss against 0.5 ns (pix_clk, 0 of 177 over), 0.151 ns against 0.6 ns (hclk) |
| clock pin transition | 150 ps at tt_025C_1v80 | 123.8 ps |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 0 of 10,080 pins over at every corner and mode; worst 0.472 ns at ss, 0.311 ns at tt, 0.231 ns at ff; met |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | met at every corner and mode (0 pins over any limit); worst SRAM output 24.06 fF against 27.56 fF; fanout at most 20 |
| static IR drop | 2% a rail | 0.71% on VDD (12.9 mV), 0.56% on VSS (10.1 mV) |
| power | (reported) | 145.5 mW at tt with the workload's activity, 106.5 mW of it in the SRAMs, 17.8 mW in the clock network |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets |
| antenna | clean | 0 nets over the ratio |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation passes through all 8 chains (5,235 flops) |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) |
| global-route WNS against extraction | within 0.3 ns | -0.102 ns against +0.335 ns on the routed database before its repair, 0.437 ns apart (missed) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 32.9% (436 of 1,325, missed) |
| stage guard bands | final run within each band | held at every stage: no stage lost setup to the routed design (placement +0.194, post-tree +0.052, global route -0.102, routed +0.335 before its repair, final +0.361 ns; runs/margins.rst) |
| hand-off views | built by make views | every view built (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes) |

The SRAM views are typical only, so every timing figure that rests on them is an estimate. The flow figures come from the stage script of commit c51d62d, which reads the parasitics before the SDC as sign-off does (runs/correlation.rst).

## Release 1.2

Release 1.2 registers the fifteen pixel inputs beside their west pins, where the block's worst setup path at ss began on runs 14 and 17 (plan, section Pixel input crossing). The RTL moved after freeze for this at commits 7b0a496 and e334247 and is frozen again at e334247. Its final run has not been made, so it is not released and release 1.0 stays the release.

| figure | before the stage: run 14 (commit 003b838) | release 1.2 so far: trial t20 |
|---|---|---|
| worst setup path at ss | `pix_in_frame_start` to `write_slot[2]`, +0.361 ns at sign-off | a basis convolver's operand register to its first adder row, +0.128 ns on the routed database before its repair |
| pixel input crossing at ss | +0.361 ns at sign-off | pin stage to the frame decode +1.103 ns, to the line-buffer read enables +0.753 ns, on the same database |
| latency | 3 L + 18 | 3 L + 18 (bench: latency excess 18 cycles, as before) |
| cells at synthesis | 44,020 (commit c4bd81a) | 44,151 (commit 7b0a496; e334247 adds six flops) |

The clock that the stage adds is taken back at the end of the pipeline, where the limiter's final addition and clamp share one stage. Behaviour at the pins is that of the design before the stage in every cycle but two register bits: PENDING stays up one or two `hclk` cycles longer, and BUSY differs for single cycles (`make differential`, runs/rtl_verification.rst). The RTL of e334247 passes `signoff run --only lock,design,bench,coverage,mutants` (16 of 16 bench items, coverage, mutants) and the formal proofs. The flow places the stage registers beside their pins (flow/pin_stage.tcl), and the floorplan check holds them within 50 um there and on the routed database (`make pin-stage-check`).

Trial t20 ran `make signoff` on a clean clone with the guard bands of release 1.1, and trials t20b and t20c repeated its tree, global route and routed repair with raised setup margins (runs/pin_stage.rst). On t20 the pixel inputs no longer set the margin: the worst paths are in the basis convolvers, where the window's clock gate is clocked up to 2 ns after the adders it feeds, and on `pix_out_ready` into the output stage. With the margins raised by 0.40 ns, t20b reached +0.455 ns after the tree and +0.287 ns at global route. The routed repair of t20 stopped on a pin without an access point (DRT-1231), and a second detailed route in the same session made no progress. The repair now routes its database again in a session of its own when that happens (flow/eco_reroute.tcl), which on t20 routed all 49,954 nets to no violation in ten iterations; t20's antenna rounds, check and sign-off had not ended when these records were written. The guard bands were derived again from t20's drift, the routed repair's band kept at 0.05 ns because t20's repair did not complete, and committed with a release target of 0.40 ns on top (setup margins 0.50, 0.40, 0.40 and 0.45 ns) before the final run (runs/margins.rst).

Release 1.2 is released if its final run, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of one commit with an empty build/ on 12 threads and the lock compared, reaches SIGNOFF PASS, meets again every target that run 14 met (target by target: a figure that moves by a few picoseconds inside its limit is not a loss and is reported as measured), and reads setup slack at ss above run 14's +0.361 ns. A flow figure that run 14 missed and 1.2 meets is a gain, and one that 1.2 still misses stays in signoff/pending with its figure and cause. Otherwise release 1.0 stays the release.

## What is open

signoff/pending lists three open items: release 1.1, release 1.2 (both above) and the flow figures. Both flow figures missed on run 14. Run 17 met the global-route figure (0.086 ns apart), partly through its loss of setup on the pixel input path, and read 33.7% for the wire delay, which no set of layer values moves past 35.8% (runs/correlation.rst). On trial t20 global route read 0.172 ns from the routed database before its repair (runs/pin_stage.rst).

Known limitations:

- Long nets stay mostly on met1 and met2, and some go round the middle macro row at up to three times their straight length (runs/long_wires.rst).
- Inside `pix_clk` the registers spread over about 4.8 ns of clock latency at ss, which hold buffers absorb. On run 14 the read clocks of bank 0 slices 1 and 2 lead their capture registers by 0.81 and 0.62 ns, which the read data gains in setup and loses in hold. The scan chains carry a few long wires to their ends (runs/clock_tree.rst).
- The basis convolvers' operand registers are clocked up to 2 ns after the adders they feed, because the transition repair adds levels to the window gate's tree alone, and `pix_out_ready` has 3.4 ns from the east pins to the output stage's pointers. Both set the setup margin of release 1.2's trials and are met by repair to raised margins, not at their cause (plan, section Pixel input crossing).
- Two lost-reset mutants survive (active_enable and row_fraction_q), whose proofs were not decided in 30 minutes (runs/rtl_verification.rst).
- The hand-off timing models leave out the inputs' driving cell, so the chip's drivers set the inputs' hold margin (integration manual, section Timing models).
- Detailed route repeats byte for byte at the pinned 12 threads, but databases written in other folders differ from resizing on, so routed figures are those of their run (runs/flow_checks.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (rtl/lens_pkg.sv is generated) |
| tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, the hooks of every stage and the fitted wire RC (flow/wire_rc_fit.csv) |
| scripts/ | technology set-up, lens table generator, checks, reports, the RC fit, the layout picture and the hand-off views (with views.mk) |
| tests/ | scan shift and four-state reset simulations, formal proofs |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | the plan (specification), interface manual, integration manual, design review |
| runs/ | table of runs and their records |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, sby with its solvers, the sky130A kit (`$PDK_ROOT`) and the machine's `signoff` command. Only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/flow |
| `make final` | clock tree, routing, the routed repair (`make eco`) and finish to GDS |
| `make signoff` | `make final`, the sign-off command and the own checks (repair check, scan shift, four-state reset, clock-tree transition, flow figures, floorplan, views); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views in build/views (integration manual) |
| `make place-reports`, `make clock-report` | placed timing and congestion, clock arrival and transition |
| `make flow-figures` | both flow figures and the setup drift by stage |
| `make wire-delay-split`, `make wire-spacing` | the wire-delay figure split by cause, the plan's repeater spacing |
| `make scan-sim`, `make fourstate`, `make formal` | the own netlist simulations, the formal proofs |
| `make picture-routed` | runs/layout.png from the routed database |

`.ci/run` calls `make ci`. build/ may be a link to a folder elsewhere. The technology set-up is generated from the installed kit at every build.

## Bench runs

| run | what it checks |
|---|---|
| test=workload | 1280 x 10 frame with 1600-clock lines and a synthetic scene, printing both figures |
| test=random (five seeds) | random frames, settings, maps, gains and tiles 16, 17, 96, 127, 128 at minimum blanking |
| test=ready | ready drops of 31, 32, 33 and 36 clocks, split drops, 400 clocks across a line end and a frame end |
| test=errors | early frame starts, short, long and extra lines, disabled block, illegal settings |
| test=resets | each reset alone and both, mid-traffic and at minimum length, across both handshakes, first cycles after release |
| test=ahb | registers, errors, wait states, collisions, COMMIT swept across a frame start inside the four-cycle window |
| test=map | strongly striped maps, bank swaps, full grid width and height, a 16 x 8 frame at tile 16 |
| test=crossing | overflow events at many clock phases and close together, a STATUS clear at the edge of its event |

## Run records

runs/runs.csv is the table of every run and trial. Release 1.0's records are runs/signoff_run14.rst and runs/release_run14.rst, and release 1.1's are runs/signoff_run15.rst, runs/signoff_run16.rst, runs/signoff_run17.rst and runs/release_run17.rst. Release 1.1's trials are in runs/long_wires.rst, runs/clock_tree.rst and runs/correlation.rst, the guard bands in runs/margins.rst and the CI dry runs in runs/ci.rst.
