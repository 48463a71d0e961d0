# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout of run 22](runs/layout_run22.png)

Run 22's routed layout, release 1.3, with the line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, cells in blue and clock trees in red.

## Release

Release 1.3 is the release, with run 22 as its final run: release 1.3's RTL (3a3f6e3) on the flow of commit 392c2fc, `make signoff SIGNOFF_ARGS=--record` from a fresh clone with an empty build/ on 12 threads, the lock compared (runs/signoff_run22.rst). Run 22 placed at 7a8fb32 and ran from the tree step at 3a1dbdb; its first sign-off failed on one net that the routed repair had routed again over the slew limit, and it was continued from its routed database at adb50f4 and 392c2fc, which change only the routed repair. It ended in **SIGNOFF PASS** for lens_deconv in both modes at every corner (29 passed), with the global-route figure met and every setup guard band held. Every own check passed but the flow figures, which miss the wire-delay figure alone. The design is **not signed off**, because the wire-delay figure is missed (below). Setup at ss is +0.305 ns, below run 21's +0.438 ns and below the release target of 0.40 ns in the guard-band record (runs/margins.rst, Run 22). `signoff run --release` on its database passed every check, the lock and the record among them (SIGNOFF PASS, 30 passed; runs/release_run22.rst).

Run 21 (commit 07ab94d, runs/signoff_run21.rst and runs/release_run21.rst), release 1.3's first final run, passed sign-off too, but missed the global-route figure (0.463 ns apart) and the placement guard band (0.519 ns against 0.15), because the pixel input registers' delay chain from the clock trunk was set on placement parasitics and trimmed only on the routed database. make port-trim, the stage that trimmed it, found nothing over its bound on run 22, and make final no longer runs it; it stays in the tree as `make port-trim` and runs in the build at 07ab94d. Release 1.2 (commit 57ea0be, run 19) and release 1.0 (commit 003b838, run 14) came before; each is rebuilt from a checkout of its commit with `make signoff`. Run 20, the first try at 1.3, failed sign-off (runs/signoff_run20.rst).

## Targets and results

| target | limit | run 21 (release 1.3, commit 07ab94d) | run 22 (release 1.3, commit 392c2fc) |
|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | 1.0 pixel a clock at 12.5 ns (bench, test=workload) |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | 3 lines + 18 clocks |
| size | about 40,000 cells, ten SRAMs | 44,170 cells at synthesis, 431,306 um2 of cells | 44,170 cells at synthesis, 434,302 um2 of cells |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check 0 findings, pin stage within 50 um (worst 32.9 um) | 6,990,885 um2, goal met; floorplan check 0 findings, pin stage within 50 um (worst 32.9 um) |
| setup, func, every corner | no negative slack | +0.438 ns at ss, +2.261 ns at tt, +2.917 ns at ff | +0.305 ns at ss, +2.272 ns at tt, +2.917 ns at ff |
| hold, every corner and mode | no negative slack | +0.050 ns at ff, func and shift | +0.051 ns at ff, func and shift |
| scan enable in shift | settled within the shift period | bounded to 12.5 ns from the port (sign-off); tester window 8 to 10 ns after the edge: setup +25.905 ns, hold +3.524 ns at ss over all 5,315 pins (make scan-en-timing) | bounded to 12.5 ns from the port (sign-off); tester window: setup +25.747 ns, hold +3.478 ns at ss over all 5,315 pins (make scan-en-timing) |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.317 ns at ss (pix_clk, 0 of 61 over), 0.175 ns (hclk) | 0.307 ns at ss (pix_clk, 0 of 61 over), 0.180 ns (hclk) |
| clock pin transition | 150 ps at tt_025C_1v80 | 115.6 ps | 115.0 ps |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 0 of 9,791 pins over; worst 0.469 ns at ss, 0.303 ns at tt, 0.224 ns at ff | 0 of 9,746 pins over; worst 0.473 ns at ss, 0.305 ns at tt, 0.226 ns at ff |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | met at every corner and mode; worst SRAM output 20.9 fF; fanout at most 20 | met at every corner and mode; worst SRAM output 21.2 fF; fanout at most 20 |
| static IR drop | 2% a rail | 0.74% on VDD (13.2 mV), 0.58% on VSS (10.4 mV) | 0.74% on VDD (13.2 mV), 0.58% on VSS (10.4 mV) |
| power | (reported) | 151.3 mW at tt with the workload's activity | 151.6 mW at tt with the workload's activity |
| DRC, LVS | clean | DRC 0, LVS matched, 0 of 52,887 nets open | DRC 0, LVS matched, 0 of 53,178 nets open |
| antenna | clean | 0 nets over the ratio | 0 nets over the ratio |
| scan | eight chains | 683 to 684 flops on pix_clk, 436 on hclk; shift simulation passes through all 8 chains (5,218 flops, 0 misses) | the same chains; shift simulation passes through all 8 (5,218 flops, 0 misses) |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) | passes, either reset released first (make fourstate) |
| global-route WNS against extraction | within 0.3 ns | -0.461 ns against +0.002 ns, 0.463 ns apart (**missed**) | +0.188 ns against +0.337 ns, 0.149 ns apart (met) |
| setup guard bands (placement, post-tree, global route, routed repair) | set from earlier runs' drift and frozen before the final run; the final run's drift within each band | bands 0.15, 0.10, 0.00, 0.05 ns; losses to the routed design 0.519, -0.090, -0.463 ns (placement **missed**); repair pessimistic | bands 0.50, 0.35, 0.20, 0.05 ns (committed in b5725f8 before the run); losses 0.184, 0.165, -0.149 ns, repair 0.002 ns pessimistic (held) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 33.9% (679 of 2,003, **missed**) | 33.7% (675 of 2,001, **missed**) |
| hand-off views | built by make views | every view built (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes) | every view built (the same set) |

Run 22's figures are from runs/signoff_run22.rst and run 21's from runs/signoff_run21.rst; the bands and losses are in runs/margins.rst. The SRAM views are typical only, so every timing figure that rests on them is an estimate. The flow figures come from the stage script, which reads the parasitics before the SDC as sign-off does (runs/correlation.rst). On run 22 the stage script timed setup at placement, post-tree, global route, detailed route and after the repair at +0.521, +0.502, +0.188, +0.337 and +0.305 ns (func, ss). Each pix_clk port register's clock arrival against the mean after the tree now lies within -0.24 to +0.11 ns of its arrival on the routed design (make port-arrival; run 22 ends at +0.307 ns at sign-off), where on run 21 those registers read up to +1.05 ns after the tree, at global route and routed, and +0.317 ns only after make port-trim.

## Release 1.3

Release 1.3 mends the three RTL faults of issue 30 after freeze, at 3a3f6e3, with throughput and latency unchanged. BUSY keeps its value through the first clock of a frame start that ends a running frame. The commit side takes `hresetn` as a synchronous clear from a two-stage sample (write decode, staged settings, coefficient port 0, snapshot clear), the commit request takes the pixel reset from a register, and the snapshot is cleared for both resets only when both were seen at two edges. The frame events pass a register on `pix_clk` before the status flags. The bench tests busy, reset_release, commit_reset and event_reset fail on 275bec6 and pass on 3a3f6e3 (runs/rtl_verification.rst).

`scan_en` is now bounded in `shift` by 12.5 ns from its port, and its tester window by make scan-en-timing (integration manual, Test). The flow builds a scan enable tree before the placement repair (546 buffers in 3 levels to 5,315 pins), drives port registers that the tree leaves late from the clock trunk through delay chains that it settles on the legal placement with a clock wire fitted to routed clock nets, repairs clock nets on the routed database, repairs the routed database in up to two passes (a second whenever the first leaves pins that sign-off counts), and ends with the stage antenna-gates (plan, Clock trees).

| figure | release 1.2: run 19 (commit 57ea0be) | release 1.3: run 21 (commit 07ab94d) | release 1.3: run 22 (commit 392c2fc) |
|---|---|---|---|
| worst setup path at ss | `pix_out_ready` to `write_pointer[5]`, +0.470 ns | a basis convolver operand to its adder tree, +0.438 ns | bank 1 slice 2's read data to its capture register, +0.305 ns |
| cells at synthesis | 44,148 | 44,170 | 44,170 |
| routed repair | one pass, 816 cells | two passes, 1,169 and 51 cells; antenna-gates 1 gate, port-trim 26 chain buffers | two passes, 1,601 and 444 cells; antenna-gates 1 gate; port-trim changed nothing |

### Release 1.2

Release 1.2 moved the RTL after freeze at commits 7b0a496 and e334247 to register the pixel inputs at the pins, and is frozen again at e334247. The clock that the stage adds is taken back at the end of the pipeline, where the limiter's final addition and clamp share one stage. Behaviour at the pins is that of the design before the stage in every cycle but two register bits: PENDING stays up to three `hclk` cycles longer, and BUSY differs for single cycles (`make differential`, runs/rtl_verification.rst). The flow places the stage registers beside their pins (flow/pin_stage.tcl), and the floorplan check holds them within 50 um there and on the routed database (`make pin-stage-check`).

| figure | before the stage: run 14 (commit 003b838) | release 1.2: run 19 (commit 57ea0be) |
|---|---|---|
| worst setup path at ss | `pix_in_frame_start` to `write_slot[2]`, +0.361 ns | `pix_out_ready` to `write_pointer[5]`, +0.470 ns |
| pixel input crossing at ss | +0.361 ns | pin stage to the frame decode +1.080 ns |
| latency | 3 L + 18 | 3 L + 18 (bench: latency excess 18 cycles) |
| cells at synthesis | 44,010 | 44,148 |

Run 18, the first final run of 1.2, failed on one net: the line buffer's third capture gate, a sdlclkp_4, drove the root of its tree 432 um away at 1.03 ns after extraction. Three changes were made before run 19 and run with it:

- The tree step gives each clock gate whose output runs over 200 um a clkbuf_16 beside it (FLW-0949). On run 19 it buffered that one gate (438 um), and the net from the new buffer to the root reads 0.144, 0.489, 0.360 and 0.350 ns at ss after the tree, at global route, routed and at sign-off (`make clock-by-stage`), against run 18's 0.361, 1.45, 1.06 and 1.030 ns. The plan's clock section names the other remedy, the gate moved to its registers' centre, and why the driver was taken.
- The repair on the routed database refuses a database with any clock pin over 0.5 ns at ss on its own extraction, and names the pins. On run 18's repaired database it fails on the three pins of that net; on run 19 it counted 0 before and after.
- Trial c18's DRC and LVS failures were traced to its copied build folder: the copied klayout.lyt names the cell LEF relative to the folder it was written in, and from c18's deeper folder the path did not exist, so the layout merge made empty stand-ins for every cell. With the file and the GDS made again in place, c18's layout passed lvs and drc. `make final` now fails when the merge log shows a cell without its LEF (`make gds-merge-check`), which it does on c18's log. The run record gives the evidence (runs/signoff_run19.rst).

The guard bands were compared with trial c18's drift before run 19: placement lost 0.147 ns and the tree 0.057 ns to c18's routed design, outside their bands, so those bands were derived again from c18 (0.15 and 0.10 ns) and committed with the margins (placement 0.55, post-tree 0.50, global route 0.40, routed repair 0.45 ns) in 57ea0be before the run. Run 19 held every band (runs/margins.rst).

## What is open

signoff/pending lists one open item, the wire-delay flow figure: on run 22, 675 of 2,001 nets over 300 um (33.7%) have their global-route wire delay within 10% of extraction, against 90%. It is missed on every final run, and no set of layer values moves it past 35.8%; on run 17 the estimate set 56% of its spread and the extraction's lumping of coupling 30% (runs/correlation.rst). The global-route figure and the guard bands, missed on run 21, are met on run 22.

Known limitations:

- Setup at ss is +0.305 ns on run 22, below run 21's +0.438 ns and the guard-band record's release target of 0.40 ns. The worst paths are the line buffer's SRAM read paths (+0.584 ns on the routed database before the repair). The routed repair's setup repair made no move on any path that sign-off times: in its debug output it ended at the first such endpoint with "meets slack margin, done", printing the flow SDC's worst slack (-0.472 ns, on the `hresetn` bypass paths below). Why it did lift run 21's design (+0.002 to +0.438 ns) was not traced (runs/margins.rst, Run 22). One SRAM output (bank 2 slice 2's dout1[11]) got 18 diodes at global route, and the repair then put a buffer at that pin.
- `scan_en`'s hold is not timed by sign-off (set_false_path -hold from the port, as for the resets); the project's own check times it against the tester's 8 to 10 ns window at each corner. The tester must keep that window.
- The routed repair routes nets again after it has judged their slew: run 22's first pass routed one net again at 2.4 kohm against 0.7 kohm (7 pins over the slew limit), and run 21's first pass loaded two long nets with diodes (20 pins). A first pass that leaves such pins goes to a second pass, which mended both; a second pass that is refused falls back to the first, which sign-off then judges. The second pass removes no buffer, since its incremental global route stopped on that move on run 22 (GRT-0703).
- In the flow SDC, `hresetn` reaches the registered frame events and the status flags through the test_mode bypass as a bus input, and the repairs at the tree and global route stop at -0.60 and -0.68 ns there (runs 20 and 21). Neither sign-off mode has these paths.
- test=event_reset checks when a frame event is taken against a pixel reset, not the glitch that the event register removes, which zero-delay simulation cannot show; test=commit_reset reaches the hazard only in the same simulation step as the edge. No check times a reset against the setup window of a flop inside the design. The bench's own windows for events after `hresetn` may be one `pix_clk` edge off the plan (found by the helper that wrote event_reset, unconfirmed). The interface manual now has the collision row for `pix_rst_n` at a frame event.

- Long nets stay mostly on met1 and met2, and some go round the middle macro row at up to three times their straight length (runs/long_wires.rst).
- Inside `pix_clk` the registers spread over about 4.8 ns of clock latency at ss, which hold buffers absorb. On run 14 the read clocks of bank 0 slices 1 and 2 lead their capture registers by 0.81 and 0.62 ns, which the read data gains in setup and loses in hold. The scan chains carry a few long wires to their ends (runs/clock_tree.rst).
- The basis convolvers' operand registers are clocked up to 2 ns after the adders they feed, because the transition repair adds levels to the window gate's tree alone, and `pix_out_ready` has 3.4 ns from the east pins to the output stage's pointers. On run 19 they read +0.520 and +0.470 ns at ss, met by repair to raised margins, not at their cause (plan, section Pixel input crossing).
- The clock gate driver is a remedy at the tree. A gate still stands by its enable logic, away from its registers; moving gates to their registers was not tried (plan, section Clock trees).
- On the global-route estimate one pin of run 19's tree (a quadrant buffer's input) reads 0.609 ns at ss; the worst clock pin of the routed design reads 0.451 ns and of the final one 0.455 ns at sign-off's extraction. No stage before the routed repair holds the tree to 0.5 ns on that estimate.
- The routed repair's detailed route can stop on a pin without an access point (DRT-1231). On trial t20 a met1 segment of the pin's own net, kept from the routed database, began on the pin at an edge of the router's first-iteration regions. The repair then routes its database again from scratch in a session of its own, which costs about 45 minutes. Runs 18 and 19 did not meet it (runs/pin_stage.rst).
- Two lost-reset mutants survive (active_enable and row_fraction_q), whose proofs were not decided in 30 minutes (runs/rtl_verification.rst).
- test=busy_reset leaves BUSY unchecked for the first 97.5 ns after `pix_rst_n` falls, taking the interface manual's three `pix_clk` and three `hclk` cycles as a time, and at the minimum reset length it sees a BUSY that is not reset in only 3 to 5 reads a case (runs/rtl_verification.rst).
- The RTL's own assertions fail before reset when the bench starts from a random state (`count_limit` in the output stage at 6 ns), so RTL runs from random starts need `+verilator+noassert`. Sign-off's gate simulations and mutant runs carry no assertions.
- The hand-off timing models leave out the inputs' driving cell, so the chip's drivers set the inputs' hold margin (integration manual, section Timing models).
- Detailed route repeats byte for byte at the pinned 12 threads, but databases written in other folders differ from resizing on, so routed figures are those of their run (runs/flow_checks.rst).
- A build folder copied to another path keeps ORFS's klayout.lyt with LEF paths relative to its first place; the merge check stops such a build, but a copy must be given a new klayout.lyt by hand.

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
| `make final` | clock tree, routing, the routed repair (`make eco`, up to two passes), `make antenna-gates`, finish to GDS and the merge check (`make gds-merge-check`) |
| `make port-trim` | outside the build: shortens the port registers' delay chains on the repaired database (run 21's layout needed it; on run 22 it changed nothing) |
| `make signoff` | `make final`, the sign-off command and the own checks (repair check, scan shift, four-state reset, clock-tree transition, scan enable window, flow figures, port arrival, floorplan, pin stage, views); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views in build/views (integration manual) |
| `make place-reports`, `make clock-report` | placed timing and congestion, clock arrival and transition |
| `make flow-figures` | both flow figures and the setup drift by stage |
| `make port-arrival` | the port registers' clock arrival against the mean after the tree, at global route, routed and final |
| `make clock-by-stage` | transition at every clock pin after the tree, at global route, routed and final |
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
| test=busy | STATUS read at every `hclk` cycle across a frame start that ends a running frame, at five `hclk` phases |
| test=reset_release | `hresetn` alone 0 to 80 ns after a pixel reset's release, the next frame's pixels and gains checked, and both resets |
| test=commit_reset | `hresetn` in the same step as each edge of a COMMIT write: the commit taken with the staged settings or refused |
| test=event_reset | `pix_rst_n` around the edges at which a frame done, a frame error and an overflow are taken: only events that frames caused are reported |
| test=busy_reset | STATUS read at every `hclk` cycle across a mid-frame pixel reset of 4 and 20 `hclk` cycles and across both resets: BUSY reads 0 from three `pix_clk` and three `hclk` cycles after `pix_rst_n` falls |

## Run records

runs/runs.csv is the table of every run and trial. Release 1.3's records are runs/signoff_run22.rst, runs/release_run22.rst and runs/signoff.csv (run 22's record; runs/signoff_run22.csv is the same) for its final run, runs/signoff_run21.rst, runs/release_run21.rst and runs/signoff_run21.csv for run 21, and runs/signoff_run20.rst for run 20. Release 1.2's records are runs/signoff_run19.rst, runs/release_run19.rst and runs/signoff_run19.csv. Release 1.0's are runs/signoff_run14.rst, runs/release_run14.rst and runs/signoff_run14.csv. Run 18, the first final run of 1.2, and trial c18 are in runs/signoff_run18.rst and runs/release_run18.rst, and release 1.1's runs in runs/signoff_run15.rst, runs/signoff_run16.rst, runs/signoff_run17.rst and runs/release_run17.rst. The trials are in runs/long_wires.rst, runs/clock_tree.rst, runs/pin_stage.rst and runs/correlation.rst, the guard bands in runs/margins.rst and the CI dry runs in runs/ci.rst.
