# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

Run 14's routed layout, with the line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, cells in blue and clock trees in red.

## Release

Release 1.0 is the release, the design and flow of commit 003b838, with its figures from run 14, `make signoff SIGNOFF_ARGS=--record` from a fresh clone of that commit with an empty build/, on 12 threads, not touched while it ran (4 h 37 min to the sign-off verdict, 4 h 50 min with the own checks and views). Run 14 ended in SIGNOFF PASS for lens_deconv in both modes at every corner, and every own check passed but the flow figures (runs/signoff_run14.rst, runs/signoff.csv). `signoff run --release` on its database passed every check, the lock and the record among them (SIGNOFF PASS, 30 passed; runs/release_run14.rst). The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants. The design is **not signed off**, because the flow figures missed. Later commits carry release 1.1's changes to the flow, so release 1.0 is rebuilt from a checkout of 003b838.

Release 1.1 was not released. Its final run, run 17 (commit 51b0384), reached SIGNOFF PASS and met the global-route figure, but its rule, read figure by figure, kept release 1.0 because setup at ss fell to +0.101 ns (run 14: +0.361 ns) and hold and clock pin transition read 1 ps and 2 ps worse within their limits (runs/signoff_run17.rst, runs/release_run17.rst).

Release 1.2 is not released. Its final run, run 18 (commit 3bfcc47), raised setup at ss to +0.456 ns, but ended in SIGNOFF FAIL on three pins of one clock net at 1.03 ns against the 1 ns transition limit at ss, which the own clock-tree transition check also failed (section Release 1.2).

## Targets and results

| target | limit | run 14 (release 1.0, commit 003b838) | run 18 (release 1.2, commit 3bfcc47) |
|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | 1.0 pixel a clock (bench, test=workload) |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | 3 lines + 18 clocks |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 404,686 um2 of cells | 44,148 cells at synthesis, 409,522 um2 of cells |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check passes (0 findings) | 6,990,885 um2, goal met; floorplan check passes (0 findings), pin stage within 50 um (0 findings) |
| setup, func, every corner | no negative slack | +0.361 ns at ss, +1.904 ns at tt, +2.427 ns at ff | +0.456 ns at ss, +2.168 ns at tt, +2.876 ns at ff |
| hold, every corner and mode | no negative slack | +0.049 ns at ff, func and shift | +0.038 ns at ff, func and shift |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.310 ns at ss against 0.5 ns (pix_clk, 0 of 177 over), 0.151 ns against 0.6 ns (hclk) | 0.332 ns at ss (pix_clk, 0 of 62 over), 0.153 ns (hclk) |
| clock pin transition | 150 ps at tt_025C_1v80 | 123.8 ps | 112.2 ps |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 0 of 10,080 pins over at every corner and mode; worst 0.472 ns at ss, 0.311 ns at tt, 0.231 ns at ff; met | 3 of 9,032 pins over at ss (1.030 ns) and tt (0.616 ns), on one net; **missed** |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | met at every corner and mode (0 pins over any limit); worst SRAM output 24.06 fF against 27.56 fF; fanout at most 20 | transition **missed** at ss: 3 pins of one clock net at 1.03 ns; capacitance and fanout met, worst SRAM output 24.05 fF |
| static IR drop | 2% a rail | 0.71% on VDD (12.9 mV), 0.56% on VSS (10.1 mV) | 0.72% on VDD (12.9 mV), 0.56% on VSS (10.0 mV) |
| power | (reported) | 145.5 mW at tt with the workload's activity, 106.5 mW of it in the SRAMs, 17.8 mW in the clock network | 145.6 mW at tt, 106.5 mW of it in the SRAMs, 16.9 mW in the clock network |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets | DRC 0, LVS matched, 0 open nets |
| antenna | clean | 0 nets over the ratio | 0 nets over the ratio |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation passes through all 8 chains (5,235 flops) | 683 to 682 flops on pix_clk, 432 on hclk; shift simulation passes (5,211 flops) |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) | passes, either reset released first |
| global-route WNS against extraction | within 0.3 ns | -0.102 ns against +0.335 ns on the routed database before its repair, 0.437 ns apart (missed) | +0.222 ns against +0.428 ns, 0.206 ns apart (met) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 32.9% (436 of 1,325, missed) | 31.7% (480 of 1,515, missed) |
| stage guard bands | final run within each band | held at every stage: no stage lost setup to the routed design (placement +0.194, post-tree +0.052, global route -0.102, routed +0.335 before its repair, final +0.361 ns; runs/margins.rst) | held at every stage (placement +0.516, post-tree +0.426, global route +0.222, routed +0.428 before its repair, final +0.456 ns) |
| hand-off views | built by make views | every view built (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes) | every view built |

Run 18's figures are from runs/signoff_run18.rst and run 14's from runs/signoff_run14.rst. The SRAM views are typical only, so every timing figure that rests on them is an estimate. The flow figures come from the stage script, which reads the parasitics before the SDC as sign-off does (runs/correlation.rst).

## Release 1.2

Release 1.2 registers the fifteen pixel inputs beside their west pins, where the block's worst setup path at ss began on runs 14 and 17 (plan, section Pixel input crossing). The RTL moved after freeze for this at commits 7b0a496 and e334247 and is frozen again at e334247.

![routed layout of run 18](runs/layout_run18.png)

Run 18's routed layout, the final run of release 1.2.

| figure | before the stage: run 14 (commit 003b838) | after the stage: run 18 (commit 3bfcc47) |
|---|---|---|
| worst setup path at ss | `pix_in_frame_start` to `write_slot[2]`, +0.361 ns | `pix_out_ready` to `write_pointer[5]`, +0.456 ns |
| pixel input crossing at ss | +0.361 ns | pin stage to the frame decode +1.012 ns |
| latency | 3 L + 18 | 3 L + 18 (bench: latency excess 18 cycles) |
| cells at synthesis | 44,010 | 44,148 |

The clock that the stage adds is taken back at the end of the pipeline, where the limiter's final addition and clamp share one stage. Behaviour at the pins is that of the design before the stage in every cycle but two register bits: PENDING stays up to three `hclk` cycles longer, and BUSY differs for single cycles (`make differential`, runs/rtl_verification.rst). The flow places the stage registers beside their pins (flow/pin_stage.tcl), and the floorplan check holds them within 50 um there and on the routed database (`make pin-stage-check`).

Run 18 is `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 3bfcc47 with an empty build/ on 12 threads, with the lock compared and nothing changed in the clone while it ran (3 h 59 min, runs/signoff_run18.rst). It ended in **SIGNOFF FAIL**: 28 checks passed and electrical failed on three pins of the net from the line buffer's third capture gate to the root of its tree, at 1.03 ns against the 1 ns limit at ss. The tree builder put that root 432 um from the gate, a sdlclkp_4, and every transition repair of the flow either judged the net on an estimate (0.36 ns after the tree) or leaves clock nets alone. The own clock-tree transition check failed on the same net (1.030 ns at ss, 0.616 ns at tt, against 0.5 ns). The release run on the same database also ended in SIGNOFF FAIL (runs/release_run18.rst).

By the release rule below, 1.2 is not released: the run did not reach SIGNOFF PASS, and it misses two targets that run 14 met (transition at ss and the clock-tree transition check), though its setup slack at ss, +0.456 ns, is above run 14's +0.361 ns. Every other target is met again, as the table above gives, with hold at +0.038 against +0.049 ns and port skew at 0.332 against 0.310 ns within their limits. The global-route figure is met for the first time in a final run (0.206 ns apart), and the wire-delay figure stays missed at 31.7%.

The guard bands derived from trial t20 and the margins on top of them (placement 0.50, post-tree 0.40, global route 0.40 and routed repair 0.45 ns) were committed in 9e5f548 before run 18 and held: no stage lost more setup to the routed design than its band (runs/margins.rst). After run 18, flow/cts_post.tcl gives each clock gate whose output runs over 200 um a clkbuf_16 beside it, which trial c18 ran on run 18's placement (runs/signoff_run18.rst). That change needs a final run of its own.

Release 1.2 is released if its final run, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of one commit with an empty build/ on 12 threads and the lock compared, reaches SIGNOFF PASS, meets again every target that run 14 met (target by target: a figure that moves by a few picoseconds inside its limit is not a loss and is reported as measured), and reads setup slack at ss above run 14's +0.361 ns. A flow figure that run 14 missed and 1.2 meets is a gain, and one that 1.2 still misses stays in signoff/pending with its figure and cause. Otherwise release 1.0 stays the release.

## What is open

signoff/pending lists four open items: release 1.1, release 1.2 (both above), the clock-tree transition on run 18 and the flow figures. Both flow figures missed on run 14. Run 17 and run 18 met the global-route figure (0.086 and 0.206 ns apart), and the wire delay read 33.7% and 31.7%, which no set of layer values moves past 35.8% (runs/correlation.rst).

Known limitations:

- Long nets stay mostly on met1 and met2, and some go round the middle macro row at up to three times their straight length (runs/long_wires.rst).
- Inside `pix_clk` the registers spread over about 4.8 ns of clock latency at ss, which hold buffers absorb. On run 14 the read clocks of bank 0 slices 1 and 2 lead their capture registers by 0.81 and 0.62 ns, which the read data gains in setup and loses in hold. The scan chains carry a few long wires to their ends (runs/clock_tree.rst).
- The basis convolvers' operand registers are clocked up to 2 ns after the adders they feed, because the transition repair adds levels to the window gate's tree alone, and `pix_out_ready` has 3.4 ns from the east pins to the output stage's pointers. On run 18 they read +0.456 and +0.572 ns at ss, met by repair to raised margins, not at their cause (plan, section Pixel input crossing).
- The routed repair's detailed route can stop on a pin without an access point (DRT-1231). On trial t20 a met1 segment of the pin's own net, kept from the routed database, began on the pin at an edge of the router's first-iteration regions. The repair then routes its database again from scratch in a session of its own, which costs about 45 minutes. Run 18 did not meet it (runs/pin_stage.rst).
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

runs/runs.csv is the table of every run and trial. Release 1.0's records are runs/signoff_run14.rst and runs/release_run14.rst, release 1.2's final run is in runs/signoff_run18.rst and runs/release_run18.rst, and release 1.1's are runs/signoff_run15.rst, runs/signoff_run16.rst, runs/signoff_run17.rst and runs/release_run17.rst. Release 1.1's trials are in runs/long_wires.rst, runs/clock_tree.rst and runs/correlation.rst, the guard bands in runs/margins.rst and the CI dry runs in runs/ci.rst.
