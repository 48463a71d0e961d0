# lens_deconv

`lens_deconv` is a lens-aberration deconvolution engine for the pixel pipeline of a machine-vision image processor. It sharpens a 12-bit monochrome stream of 1280 x 800 at 60 frames/s, one pixel per clock at 80 MHz, with three field-varying 7 x 7 correction kernels, a noise-scaled gain and a clamp to the local range. Settings and an 11 x 8 coefficient map are written over AHB-Lite. It is built on sky130_fd_sc_hd with OpenROAD-flow-scripts and the project's own hooks, with ten SRAM macros and about 44,000 cells.

![routed layout](runs/layout.png)

The routed layout of run 14: the nine line-buffer SRAMs in three rows of three, the coefficient SRAM in the south-east, the placed cells (blue) and the wires of the clock trees (red).

Release 1.0 is the release. Release 1.1, which set out to fix long wires and clock routing at their cause and to try the flow figures a fourth time, is not released. Its last final run, run 17 (commit 51b0384), reached SIGNOFF PASS with the lock compared and met the global-route flow figure, but its setup slack at ss is +0.101 ns against run 14's +0.361 ns, and its hold and clock pin transition read 1 ps and 2 ps worse, all within their limits; by the release rule of 1.1 it is therefore not released (see Release 1.1 below).

The design is **not signed off**. Run 14, `make signoff` from a clean checkout of commit 003b838, ended in SIGNOFF PASS from the sign-off command for lens_deconv in both modes at every corner, and every own check passed on the same run but one: both flow figures missed. The block counts as signed off only when that check passes as well. It stands in signoff/pending with its figures and cause. The RTL is frozen at commit c4bd81a and passes its bench, coverage and mutants.

## Targets and results

Run 14 is `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 003b838 with an empty build/, on 12 threads, not touched while it ran (4 h 37 min to the sign-off verdict, 4 h 50 min with the own checks and views; runs/signoff_run14.rst, runs/signoff.csv). Its flow differs from run 13's in the clock-tree step only, which now finishes the trees to 0.45 ns at ss before it balances them (runs/clock_tree.rst). Run 13 (commit bd58a54) is the previous full run.

| target | specification | run 14 (commit 003b838) | run 17 (commit 51b0384, release 1.1, not released) | run 16 (commit 7de934c, release 1.1, not released) |
|---|---|---|---|---|
| pixel rate | 80 Mpixel/s, one pixel a clock | 1.0 pixel a clock at 12.5 ns (bench, test=workload) | same (bench) | same (bench) |
| latency | at most 3 lines + 24 clocks | 3 lines + 18 clocks | same | same |
| size | about 40,000 cells, ten SRAMs | 44,010 cells at synthesis, 404,686 um2 of cells | 44,010 cells, 405,209 um2 | 44,010 cells, 402,808 um2 |
| outline | fixed at RTL freeze: 3238.26 x 2158.84 um | 6,990,885 um2, goal met; floorplan check passes (0 findings) | same, goal met; floorplan check passes | same, goal met; floorplan check passes |
| setup, func, every corner | no negative slack | +0.361 ns at ss, +1.904 ns at tt, +2.427 ns at ff | +0.101 ns at ss (pixel input path), +2.208 ns at tt, +2.868 ns at ff | +0.350, +1.900, +2.424 ns |
| hold, every corner and mode | no negative slack | +0.049 ns at ff, func and shift | +0.048 ns at ff, func and shift | +0.025 ns at ff (routed database before its repair) |
| registers on port paths | within the port skew limit of the mean clock arrival | 0.310 ns at ss against 0.5 ns (pix_clk, 0 of 177 over), 0.151 ns against 0.6 ns (hclk) | 0.277 ns (pix_clk, 0 of 177 over), 0.152 ns (hclk) | port skew 0.273 ns (clocks check passed) |
| clock pin transition | 150 ps at tt_025C_1v80 | 123.8 ps | 125.8 ps | 124.7 ps |
| clock tree transition (own check) | 0.5 ns at every pin of the tree | 0 of 10,080 pins over at every corner and mode; worst 0.472 ns at ss, 0.311 ns at tt, 0.231 ns at ff; met | 0 of 10,079 pins over; worst 0.466 ns at ss, 0.301 ns at tt, 0.222 ns at ff; met | 0 of 10,076 pins over; worst 0.468 ns at ss; met |
| transition, capacitance, fanout | 1.0 ns, Liberty capacitance, 20 | met at every corner and mode (0 pins over any limit); worst SRAM output 24.06 fF against 27.56 fF; fanout at most 20 | met (0 pins over any limit); worst SRAM output 24.2 fF; fanout at most 20 | **missed**: 121 pins over 1 ns at ss and 14 at tt (repair refused); capacitance and fanout met |
| static IR drop | 2% a rail | 0.71% on VDD (12.9 mV), 0.56% on VSS (10.1 mV) | same | 0.71% (12.9 mV) |
| power | (reported) | 145.5 mW at tt with the workload's activity, 106.5 mW of it in the SRAMs, 17.8 mW in the clock network | 145.5 mW, 106.5 mW in the SRAMs, 17.8 mW in the clock network | 145.5 mW |
| DRC, LVS | clean | DRC 0, LVS matched, 0 open nets | DRC 0, LVS matched, 0 open nets | DRC 0, LVS matched |
| antenna | clean | 0 nets over the ratio | 0 | **missed**: 71 nets over the ratio (repair refused) |
| scan | eight chains | 686 to 687 flops on pix_clk, 432 on hclk; shift simulation passes through all 8 chains (5,235 flops) | shift simulation passes (8 chains, 5,235 flops) | shift simulation passes (8 chains, 5,235 flops) |
| four-state reset | no unknown output after reset | passes, either reset released first (make fourstate) | passes | passes |
| global-route WNS against extraction | within 0.3 ns | -0.102 ns against +0.335 ns on the routed database before its repair, 0.437 ns apart (missed) | +0.018 against +0.104 ns, 0.086 ns apart (**met**) | -0.102 against +0.350 ns, 0.452 ns apart (missed) |
| wire delay of nets over 300 um | 90% within 10% of extraction | 32.9% (436 of 1,325, missed) | 33.7% (449 of 1,334, missed) | 33.0% (437 of 1,326, missed) |
| stage guard bands | final run within each band | held at every stage: no stage lost setup to the routed design (placement +0.194, post-tree +0.052, global route -0.102, routed +0.335 before its repair, final +0.361 ns; runs/margins.rst) | held at every stage (placement +0.194, post-tree +0.052, global route +0.018, routed +0.104 before its repair, final +0.101 ns; placement lost 0.093 ns against its band of 0.15) | held at every stage |
| hand-off views | built by make views | every view built (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes) | every view built | every view built |

The SRAM views are typical only, so every timing figure that rests on them is an estimate. The flow figures of every run in the table come from the stage script of commit c51d62d, which times every stage with one corner loaded and reads the parasitics before the SDC, as sign-off does (runs/correlation.rst). Run 13 (commit bd58a54), the run before run 14, is in runs/signoff_run13.rst. Run 17 is recorded in runs/signoff_run17.rst and runs/signoff_run17.csv, its routed picture is runs/layout_run17.png.

## Release 1.0

Release 1.0 is the flow and design of commit 003b838, and its figures come from run 14. It is **not signed off**, because the flow figures failed on run 14. The commits after it change README.md, doc/, files in runs/ (runs/signoff.csv is the record that run 14 wrote) and signoff/pending. No stage of the flow reads any of them. `signoff run signoff/lens_deconv.toml --release` on run 14's database, from this checkout, passed every check of the sign-off command, the lock and the record among them (SIGNOFF PASS, 30 passed; runs/release_run14.rst). The release is still not signed off, because the flow figures failed on run 14.

## Release 1.1 (not released)

Release 1.1 was to fix long wires and clock routing at their cause and to try both flow figures a fourth time, with the RTL frozen at c4bd81a and the locked outline. Its first final run, run 15, stopped in global route on a crash of the new repair step (runs/signoff_run15.rst). Its second, run 16 (commit 7de934c; runs/signoff_run16.rst), ended in SIGNOFF FAIL on antenna and electrical, because the project's own check refused the repair on the routed database for a fanout count that included antenna diodes; commit 2d692f7 counts fanout as sign-off does.

Its third, run 17, is `make signoff SIGNOFF_ARGS=--record` of a fresh clone of commit 8c41e3a, fast-forwarded during placement to 51b0384 (the commits between change only files that global route reads first), lock compared, 12 threads, 4 h 25 min (runs/signoff_run17.rst). Its flow adds a repair on the global-route estimate in a session of its own (flow/grt_repair.tcl): design repair on the global-route parasitics, setup repair at the stage's band and one antenna round, because the stage's last steps had taken setup from +0.009 back to -0.101 ns and left 138 slew pins over the limit on its own estimate. Run 17 ended in **SIGNOFF PASS** (29 passed, lock included), and every own check passed but the wire-delay flow figure. It met the global-route figure (0.086 ns apart; run 14: 0.437), the wire-delay figure rose to 33.7% (run 14: 32.9%), 20 slew misses reached the routed repair where run 14 had 134, and the repair changed 623 cells where run 14's changed 883. `signoff run --release` on run 17's database, in its clone, passed as well (SIGNOFF PASS, 30 passed, lock and record included; runs/release_run17.rst).

1.1 is still not released. Its release rule keeps release 1.0 if the final run of 1.1 does worse than run 14 on any target, and run 17 does worse on three targets that both runs meet: setup at ss +0.101 against +0.361 ns, hold +0.048 against +0.049 ns, and clock pin transition 125.8 against 123.8 ps. The setup loss has a cause: the design repair on the estimate put a buffer on the 2 mm pix_in_line_start net for a slew miss that only the estimate reads (the net has few neighbours and extracts a third below the fitted capacitance), and the routed path became about 0.25 ns slower. The global-route figure is met partly through that loss, not through a better estimate alone (runs/correlation.rst). The hold and clock pin differences are 1 and 2 ps. Read as "a target missed that run 14 met, or missed by more", run 17 would release; the rule was read figure by figure here, and signoff/pending lists release 1.1 with these figures.

What each item reached, from trials on run 14's placed or tree database, on run 16's global-route database, and from runs 16 and 17 (runs/runs.csv):

| item | before (run 14) | after | record |
|---|---|---|---|
| long nets on met3 and met4 | 75% of the length of nets over 300 um on met1 and met2 | unchanged: the router's resistance-aware mode (g15a) and an incremental route of 1,386 long nets on met3 and met4 (g15b) moved no wire; the derived repeater spacing (826 um for a buf_8 on met3) made the global-route repair end 0.05 ns worse with the nets left low (g15d) and was taken out | runs/long_wires.rst, plan: routing |
| pixel input path | worst setup path, +0.361 ns at ss | measured and stated in the plan: the first registers stand 1.3 to 3.2 mm east of the pins behind a decode in the south-east; the path meets timing, so no register stage was added | plan: pixel input crossing |
| clock routing in the estimate | clock trunks extract about a quarter below the layer values | clock nets fitted alone (0.162 and 0.126 fF/um on met3 and met4); used for the tree it left 18 tree pins over 0.5 ns (c15) and was rejected; the global-route estimate has one capacitance a layer, so neither a clock fit nor a spacing rule reaches it; 1.0's clock set-up stays | runs/clock_tree.rst, plan: clock wires |
| repair before routing | diodes added after the design repair left 210 slew, 15 fanout and 5 SRAM output misses at global route; the routed repair changed 883 cells | a second design repair after the antenna repair, SRAM output buffers and a second antenna round (commit 8e6d5b4): at the end of global route trial g15e left 138 slew, 3 fanout and 4 capacitance misses with setup unchanged (-0.101 ns), and run 16's routed repair met 121 slew, 3 fanout and 71 antenna misses and changed 741 cells; traced on g15e, the slew misses are diodes of the last antenna round and six 2.0 to 2.8 mm nets wholly on met1 and met2, and the antenna misses are the detailed router's own met1 and met3 use. Then the repair on the global-route estimate in a session of its own (commit 8c41e3a, flow/grt_repair.tcl), where the stage's own session had stopped on EST-0104: on run 17 slew pins at the end of global route 138 to 0 and setup -0.101 to +0.018 ns; the routed database before its repair had 20 slew, 0 capacitance, 0 SRAM output, 0 fanout and 65 antenna misses where run 14's had 134, 1, 2, 15 and 73, and the repair changed 623 cells and routed 1,241 nets again (run 14: 883 and 1,496). Its cost: the buffer on the pix_in_line_start net (above) | runs/long_wires.rst, runs/signoff_run17.rst |
| wire RC fitted again | set-up from route-8's fit | fitted again by the committed scripts on g15e's routed database (runs/wire_rc_fit_g15e.csv: every net met1 0.160, met3 0.217 fF/um, long nets equal to run 14's to 0.001 fF/um), on run 16's (g15e's values within 0.001 fF/um) and on run 17's (runs/wire_rc_fit_run17.csv and runs/wire_rc_fit_run17_long.csv: met1 0.164 and 0.161 fF/um, other layers within 0.001 fF/um of g15e's). Every run keeps route-8's set-up (met1 0.173 fF/um). A fit of nets over 300 um on run 14 reads global route 0.232 ns from the routed database but 32.3% of nets within 10%; its met1 value lies 9% under the stock estimate, so it stands as a candidate set-up and was not used | runs/correlation.rst |
| wire-delay figure, split | 32.9% | run 17: 33.7% (449 of 1,334 nets), missed; the estimate sets 56% of the spread and the extraction's lumping of coupling at the far end of each wire 30% (make wire-delay-split; run 14: 58% and 29%, run 16: 57% and 30%); with the lumping removed 43.9% of nets lie within 10% | runs/correlation.rst |
| global-route figure | 0.437 ns apart | run 16: 0.452 ns apart (missed); run 17: +0.018 ns at global route against +0.104 ns on the routed database before its repair, 0.086 ns apart (met), with the routed side 0.246 ns lower than run 16's | runs/correlation.rst |
| guard bands | held on run 14 | derived again from trial g15e before run 16 (no stage lost setup, so the bands stay as committed); not derived again before run 17, whose new step's trial d17 finished during run 17's global route with a gain from global route to the routed design; run 16 and run 17 held every band (run 17: placement lost 0.093 ns against 0.15) | runs/margins.rst |

The review findings of 1.0 are mended: detailed route repeats byte for byte at 12 threads on this machine (trial d15, runs/flow_checks.rst), and the run records name what was run and give folders relative to build/.

## What is open

signoff/pending lists what is open on run 14, with the figures of run 17, and release 1.1:

- Flow figures. On run 14 global route read -0.102 ns where the routed database before its repair read +0.335 ns, and the wire delay of long nets was within 10% of extraction on 32.9% of them. On run 17 the global-route figure is met (+0.018 against +0.104 ns, 0.086 ns apart), partly through the loss of routed setup on the pixel input path (Release 1.1), and the wire-delay figure reads 33.7%. No set of layer values can move the wire-delay figure past 35.8%, the best that a single factor on every estimate reaches; on run 17 the estimate sets 56% of its spread and the extraction's lumping of coupling at the far end of each wire 30%, and with the lumping removed 43.9% of nets lie within 10% (runs/correlation.rst). Attempts so far: the stock layer RC (route-8), the layer RC fitted to this block's extraction (runs 10 to 17), the measurement in sign-off's own order, and the repair on the global-route estimate (run 17); a fit of long nets alone was measured on run 14 only.
- Release 1.1. Run 17 reached SIGNOFF PASS and met the global-route figure, but reads worse than run 14 on setup at ss (+0.101 against +0.361 ns), hold (1 ps) and clock pin transition (2 ps), so 1.1 is not released (runs/signoff_run17.rst).

Known weaknesses:

- Inside ``pix_clk`` the registers spread over about 4.8 ns of clock latency at ss, between the gated branches and the free registers, which hold buffers absorb.
- The tree step's quadrant split puts one more stage in front of both capture gates, so the read clocks of bank 0 slices 1 and 2 stay 0.81 and 0.62 ns ahead of their capture registers after the 14 buffers that the read-clock step allows (run 13: 0.45 and 0.31 ns). The read data gains that much setup time and loses it from hold.
- The scan chains start and end on registers with no clock gate ahead of them. In chains 1 to 6 the ends lie 400 to 600 um south of where those chains used to start and end, so the chains carry a few long scan wires.
- Some nets route round the middle macro row on met1 and met2, up to three times their straight length, and the pixel input nets run up to 2 mm on met1. The router's resistance-aware mode and an incremental route on met3 and met4 both left long nets where they were (runs/long_wires.rst).
- The pixel input path is the block's worst setup path at ss (+0.361 ns on run 14; +0.101 ns on run 17, where the repair on the global-route estimate put a buffer on the 2 mm pix_in_line_start net that makes the routed path about 0.25 ns slower). Half of its data path is the trip from the west-edge pins to the decode in the south-east and back to the slot registers in the first channel. A register stage at the pins is the remedy if a later floorplan moves the decode farther east (plan, pixel input crossing). The repair on the routed database puts a repeater part way along each net that misses the slew limit (four in run 14). The repair also counts, but cannot remove, buffers that legalization moves far.
- At a fixed thread count the flow repeats on this machine: detailed route of run 14's global route at 12 threads gave a database equal to run 14's byte for byte (trial d15), and run 15 gave run 14's logs to global route. From resizing in placement on, databases written in clones in different folders differ in their bytes while their logs are equal. A run on another machine of the same kind found other counts at the routed repair (136 slew against 134), and run 16, whose global-route log equals trial g15e's, routed differently from g15e on this machine at 12 threads (71 antenna misses against 66, setup +0.223 against +0.225 ns before the repair), since the two global-route databases differ in their bytes; so figures from detailed route on are given as of their run. Run 17's placement, tree and global-route logs equal run 16's, and its repair on the global-route estimate gave the log of trial r17c. Detailed routing at another thread count gives another result (run 13 on 12 threads against run 12 on 8). The thread count is pinned at 12 in flow/config.mk.
- Two lost-reset mutants survive, active_enable and row_fraction_q: their proofs were not decided within 30 minutes. generated_valid and win_line_first are proved harmless on their units (make formal, runs/rtl_verification.rst); sign-off still counts all four, since its own check is bounded.
- The hand-off timing models leave out the inputs' driving cell, so the chip's driver on each input sets its hold margin (doc/integration.rst).
- After a frame with illegal settings the next frame is also undefined (the plan says so). `scan_out` is not defined in functional use.
- The full flow takes about 4 h 25 min on 12 threads (run 17: placement 23 min, clock tree 34, global route 52, repair on its estimate 2, detailed route 41, repair 69, finish 2, sign-off 31, own checks and views 11; trials and a CI dry run shared the machine for its first two hours). Run 16 took 4 h 48 min (placement 23 min, clock tree 27, global route 60, detailed route 41, repair 79, finish 5, sign-off 40) and run 14 4 h 50 min with its own checks (placement 24 min, clock tree 25, global route 52, detailed route 58, repair 77, finish 6, sign-off 34, own checks and views 14).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/lens_pkg.sv is generated by scripts/gen_lens_pkg.py |
| tb/ | reference model (package) and self-checking testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | ORFS configuration and hooks: synthesis, macros, SRAM input drivers, pins, power grid, scan, placement repair, clock tree, routing, antenna repair, the repair on the global-route estimate (flow/grt_repair.tcl) and the repair on the routed database; flow/wire_rc_fit.csv is the wire RC fitted to this block's extraction (generated by scripts/fit_wire_rc.py) |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed database (CI dry runs on clean clones with an empty HOME: 19.4 min at 01b88f5 (floorplan check failed at 20 um), 22 min at 1e44547, 28 min at 3318e45 on a loaded machine and 22 min at b441ab1, 27 min at 6598713 and 31 min at 35ccd4c beside other runs, 24 min at 146b888, 27 min at c1b4da9 beside a release run, 28 min at 86780cb beside a flow run, 30 min at 4a89589 beside a trial, 32 min at ed86453 beside run 16's global route, 27 min at 3d859bf, 24 min at 2299890 beside run 17 and 20 min at 38e9d0e, the last thirteen passing) |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/flow |
| `make final` | the clock tree, routing, the repair on the routed database (`make eco`) and the finish to GDS |
| `make signoff` | `make final`, then the sign-off command and the project's own checks: the repair's own check, scan shift simulation, four-state reset simulation, clock-tree transition, both flow figures, the floorplan check and the hand-off views (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views of the routed block in build/views (doc/integration.rst) |
| `make place-reports`, `make clock-report` | timing and congestion of the placed design; clock arrival against the mean and transition at every clock and tree pin after the tree |
| `make flow-figures` | global route against extraction and the setup drift by stage |
| `make wire-delay-split`, `make wire-spacing` | the wire-delay figure split between the estimate and the extraction's lumping (after flow-figures); the plan's repeater spacing and upper-layer lengths |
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
