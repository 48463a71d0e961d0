run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,gr_overflow,drc,cell_area_um2,utilization_pct,record,note
bring-up,stand-in with the ten macros,placement,-0.01,-0.02,,0,,12914,45.1,floorplan_bring_up.rst,flow SDC with scan_en free; proves the outline grid pins and chains only
basis-2,BASIS_COUNT 2,synthesis,,,,,,234571,,basis_count.rst,34936 cells
basis-3,BASIS_COUNT 3,synthesis,,,,,,286974,,basis_count.rst,43914 cells; chosen
basis-4,BASIS_COUNT 4,synthesis,,,,,,338870,,basis_count.rst,52262 cells
place-1,BASIS_COUNT 3,placement,0.087,0.0,,343,,350973,47,placement.rst,setup at ss_100C_1v60 in func with placement parasitics and ideal clocks; logic in the channels beside the macros
place-2,BASIS_COUNT 3,placement,0.037,0.0,,0,,352656,47,placement.rst,soft blockages over the channels beside the macros; design repair after legalization
place-3,BASIS_COUNT 3,placement,0.037,0.0,,0,,352656,47,placement.rst,inclusive regions for the capture registers had no effect
place-4,BASIS_COUNT 3,placement,0.207,0.0,,,,350889,47,placement.rst,153 of 216 capture registers moved to their read ports
place-5,BASIS_COUNT 3,placement,0.047,0.0,,0,,348135,47,placement.rst,all 216 capture registers at their read ports with the read-data buffers taken out
place-6,BASIS_COUNT 3,placement,0.321,0.0,,0,,348523,47,placement.rst,flow SDC without setup repair from the test ports; repeaters on nets over 1 mm; clean rebuild
place-7,commit c4bd81a,placement,0.194,0.0,,0,,,45.1,clock_tree.rst,setup at ss_100C_1v60 in func with ideal clocks; 44020 cells at synthesis; north row by its read edge; die 3238.26 x 2158.84 um
cts-7,commit c4bd81a,clock tree,0.04,0.0,0.05,,,,,clock_tree.rst,flow SDC both corners after repair and 508 hold buffers; port registers within 0.16 ns of the mean at ss
grt-7,commit c4bd81a,global route,-2.57,-19.32,-1.31,0,,,,route.rst,func SDC on global-route parasitics after repair; nets detoured round the east bank; clock trunk on met1-met2
place-8,commit c4bd81a,placement,0.005,0.0,,,,,45.1,route.rst,setup at ss_100C_1v60 in func with ideal clocks; channel ends beside the east bank free of cells; logic east of the macro field
cts-8,commit c4bd81a,clock tree,0.01,0.0,0.05,,,,,clock_tree.rst,flow SDC both corners after repair and 385 hold buffers; port registers within +0.265 ns of the mean at ss; read clocks balanced to their capture registers
grt-8,commit c4bd81a,global route,-0.305,-2.03,0.036,0,,,,route.rst,func SDC on global-route parasitics after repair and antenna diodes; 5 slew misses on diode nets
route-8,commit c4bd81a,detailed route + sign-off,0.275,0.0,0.009,0,0,396110,,signoff_route8.rst,sign-off run before the routed-database repair; func setup at ss and hold at ff on extracted parasitics; 64 open antenna diode nets; shift recovery -0.749 ns
eco-8,commit c4bd81a,routed repair + sign-off,-0.302,,0.0,0,,,,signoff_eco8.rst,repair on the routed database of route-8; 38 open diode nets; 83 antenna nets; 90 slew pins
place-9,commit 6364cd1,placement,0.13,0.0,,,,,45.1,antenna.rst,flow SDC at both corners after repair with the 0.15 ns guard band; 483 SRAM input pins buffered at their edges and 85 tie cells moved; north and south rows 34.5 um off the core edge
cts-9,commit 6364cd1,clock tree,-0.13,,0.05,,,,,antenna.rst,flow SDC both corners after repair and 440 hold buffers; commit c0abec7 balancing (scan ports and 0.17 ns clock pins) run for the first time; worst path pix_in_valid to read_enable_reg
cts-9a,commit c4bd81a,clock tree,-0.61,-8.48,0.05,,,,,clock_tree.rst,place-8; gate trees counted and levels balanced with branch buffers; 776 hold buffers; read clocks up to 3.0 ns late; dropped
cts-9c,commit c4bd81a,clock tree,-0.28,-2.97,0.05,,,,,clock_tree.rst,place-8; cts-8 settings with wide tree nets split in quadrants; 414 hold buffers; 20 tree pins over 0.5 ns; not adopted
grt-9,commit 6364cd1,global route,-0.34,-4.27,0.05,0,,,,antenna.rst,func on global-route parasitics after repair with a 0 ns guard band; antenna repair stopped on a diode for a kept SRAM pin net (ODB-0373) with 190 nets over the ratio; with those nets freed (commit 5a4da6c) the same database repaired to 0 with 1254 diodes
eco9t,commit 12412a0,routed repair trial,,,,,,,,eco.rst,repair on a copy of route-8 refused by its own check: setup -3.47 ns from a far-moved buffer and 28 open nets from a failed antenna repair
place-10,commit 01b88f5,placement,0.151,0.0,-0.029,,,,45.1,signoff_run10.rst,make signoff from a clean checkout; func at ss with ideal clocks (make flow-figures); 483 SRAM input pins buffered and 85 tie cells moved
cts-10,commit 01b88f5,clock tree,0.285,0.0,0.171,,,,,signoff_run10.rst,func at ss after repair to the 0.05 ns band; 395 hold buffers; pix_clk 4.04 to 8.25 ns at ss (mean 5.61); 28 tree pins over 0.5 ns at ss; clock pins 0.114 ns at tt
grt-10,commit 01b88f5,global route,-0.076,-0.176,-0.530,0,,,,signoff_run10.rst,func on global-route parasitics; antenna repair ended at 0 nets; hold miss on a scan path between capture registers of two banks made after the stage's hold repair
route-10,commit 01b88f5,detailed route + sign-off,-0.584,,-0.018,0,0,401982,,signoff_run10.rst,SIGNOFF FAIL; 0 open nets and LVS matched; 59 antenna nets; 90 slew pins; seven checks could not read the netlist (sram_in_N named twice); repair on the routed database refused
eco-10,commit 3318e45,routed repair + sign-off,,,,0,,,,signoff_run10.rst,repair on route-10 taken by its check: setup +0.263 and hold +0.051 in the flow SDC on the kit's extraction; 69 slew pins; 4 antenna nets; 0 open nets
cts-11s,commit d065b26 with the scan ends of the next commit,clock tree,0.01,,0.05,,,,,clock_tree.rst,run 10's floorplan placed again at 4 threads with chains started and ended on free registers; pix_clk port registers -0.146 to +0.047 ns of the mean after balancing (run 10: +0.723); 561 hold buffers; 50 tree pins over 0.5 ns at ss
place-12,commit e4c9a67,placement,0.19,,,,,,,signoff_run12.rst,flow SDC at both corners after repair to the 0.15 ns band; chains started and ended on free registers; 483 SRAM pins buffered
cts-12,commit e4c9a67,clock tree,0.01,,0.05,,,,,signoff_run12.rst,flow SDC after repair to the 0.05 ns band; 561 hold buffers; pix_clk port registers -0.146 to +0.047 ns of the mean after balancing; 50 tree pins over 0.5 ns at ss (clock report); clock pins 0.112 ns at tt
grt-12,commit e4c9a67,global route,0.02,,-0.04,0,,,,signoff_run12.rst,flow SDC on global-route parasitics after the stage's repair and antenna rounds (1392 to 10 diodes)
eco-wB1,commit aad03e0,routed repair,0.140,0.0,0.044,,0,,,eco.rst,repair on a copy of route-10 with the second design repair on the extraction and three antenna rounds after the route; taken; slew 90 to 0; capacitance 5 to 5; antenna 59 to 1; 2 h 4 min on 4 threads
eco-wB2,commit 6598713,routed repair,0.152,0.0,0.050,,0,,,eco.rst,second round on eco-wB1 with buffers at SRAM outputs over capacitance; taken with every class at zero; 63 min on 4 threads
route-12,commit e4c9a67,detailed route,0.386,0.0,0.185,0,0,,,signoff_run12.rst,func at ss on the repair's extraction (kit max rules) before the repair; 68 antenna nets; 165 slew and 4 capacitance misses in the flow SDC; 0 open nets
eco-12,commit e4c9a67,routed repair + sign-off,0.401,,0.036,0,0,405852,47.7,signoff_run12.rst,SIGNOFF FAIL on electrical only (12 slew pins at ss up to 1.088 ns; one SRAM pin 0.11 fF over); 27 checks pass; antenna 0; port skew 0.281 ns; IR 0.71%; power 145.1 mW; clock-slew 64 pins; flow figures missed; guard bands held
eco12b,commit e4c9a67,routed repair,0.215,0.0,0.050,,0,,,eco.rst,second round on run 12's repaired database; fanout 4 to 0; slew 12 to 12; stopped in finish and not signed off
e13,commit c1aed5c + repeaters (first version),routed repair + sign-off,0.387,,0.051,,0,406290,,eco.rst,second round on eco12b with repeaters at half the route resistance; slew 12 to 0; sign-off failed electrical only on dout1[8] 27.67 fF (that version buffered no SRAM output: units); 22 min on 8 threads
e14,commit bd58a54,routed repair + electrical and slack,0.387,,0.051,,0,,,eco.rst,same start as e13; 5 repeaters and buffers at dout1[8] and dout1[20]; slew 12 to 0 and SRAM output capacitance 2 to 0; signoff --only electrical slack passed; 31 min on 4 threads
route-13,commit bd58a54,detailed route,0.386,0.0,0.186,0,0,,,signoff_run13.rst,12 threads; func at ss on the repair's extraction before the repair (stage script); the repair's own count read +0.203 ns with 198 slew and 4 capacitance misses and 62 antenna nets; 0 open nets; placement to global route repeat run 12
eco-13,commit bd58a54,routed repair + sign-off,0.338,,0.043,0,0,405903,,signoff_run13.rst,SIGNOFF PASS in both modes at every corner (28 passed); 5 repeaters and 4 SRAM output buffers; slew and capacitance 0; antenna 0; port skew 0.264 ns; IR 0.71%; power 145.1 mW; clock-slew 64 pins and both flow figures missed; guard bands held; 3 h 49 min to the verdict on 12 threads
x6,commit c51d62d scripts on run 13's databases,flow figures measured again,0.277,0.0,0.186,,,,,correlation.rst,ss alone and parasitics read before the SDC as sign-off does; global route +0.011 against routed before its repair +0.277 (0.266 apart; met); final database +0.338 equal to sign-off; wire delay within 10% on 449 of 1334 nets (33.7%; missed; best single factor 35.8%)
t14,commit 003b838 on run 13's placed database,post-tree,0.06,0.0,0.03,,,,,clock_tree.rst,tree step alone; tree transition step upsized 4 clkbuf_8 and split 9 nets; 0 tree pins over 0.5 ns at ss on placement parasitics (worst 0.434; run 13 50 and 0.665); port registers within +0.160 ns; 425 hold buffers (561); read clocks of bank 0 slices 1 and 2 at -0.812 and -0.623 ns from their capture registers; flow SDC both corners
route-14,commit 003b838,detailed route,0.335,0.0,0.233,0,0,,,signoff_run14.rst,12 threads; func at ss on the repair's first extraction (stage script in sign-off's order); global route -0.102 (0.437 apart); the repair's own count read +0.207 with 134 slew and 1 capacitance and 2 SRAM output misses and 73 antenna nets; 0 open nets; placement repeats run 13
eco-14,commit 003b838,routed repair + sign-off,0.361,,0.049,0,0,404686,,signoff_run14.rst,SIGNOFF PASS in both modes at every corner (28 passed); 4 repeaters and 3 SRAM output buffers; antenna 0; port skew 0.310 ns; IR 0.71%; power 145.5 mW; clock-slew passed (0 tree pins over 0.5 ns; worst 0.472 at ss); flow figures missed (0.437 ns and 32.9%); guard bands held
d15,run 14's 5_1_grt.odb (commit 003b838),detailed route repeated,,,,,0,,,flow_checks.rst,12 threads on this machine under another load; 5_2_route.odb byte for byte equal to run 14's (sha1 21bf2eea); violations equal at every iteration
g15a,commit 85c4837 with ENABLE_RESISTANCE_AWARE on run 14's tree,global route,,,,0,,,,long_wires.rst,resistance-aware first route moved no wire (met3 10.16% and met4 3.71% of tracks against 10.23% and 3.79%); stopped on a fault of the new layer report
c15,run 14's placed database with the clock nets' own fit as clock wire RC,post-tree,,,,,,,,clock_tree.rst,tree step split 4 nets (run 14: 4 upsized and 11 split); worst tree pin 0.511 ns with 18 over 0.5 ns on the set-up's placement estimate (run 14's tree 0.434); rejected and stopped in global route
g15b,commit 85c4837 on run 14's tree,global route (stopped in repair),,,,0,,,,long_wires.rst,incremental route of 1386 long nets on met3-met4 kept all 727673 um of met1 and met2; setup repair stopped on EST-0104; spacing read 1590 um from the LEF's layer values with two corners loaded
g15c,commit 50b06d6 on run 14's tree,global route (stopped),,,,,,,,long_wires.rst,started with the long-net layer rule at the corrected spacing; stopped in its first route when the rule was taken out
g15d,commit c0c355c on run 14's tree,global route (stopped in repair),-0.037,,,0,,,,long_wires.rst,826 um repeater spacing: 579 buffers on 348 nets (run 14: 391 on 171); setup repair -0.830 to -0.037 in the flow's session (run 14: -0.463 to +0.009); 1887 diodes; second design repair stopped on EST-0104 on global-route parasitics
run-15,commit c0c355c fast-forwarded to 4d9eb79 before the global-route hook,global route (crashed),0.009,,,0,,,,signoff_run15.rst,make signoff from a fresh clone; placement and tree logs equal to run 14's; signal 11 in grt addDirtyNet when legalizing after the second design repair on placement estimates (2 slew 15 fanout 2 capacitance misses; 21 buffers on 17 nets); mended in 0b4045c and 8e6d5b4
g15e,commit 8e6d5b4 on run 15's tree (log equal to run 14's),global and detailed route,-0.101,-0.388,-0.004,0,,,,long_wires.rst,second design repair on placement estimates inside an incremental route (21 buffers on 17 nets); 25 SRAM outputs buffered; 139 more diodes; end-of-stage report 138 slew 3 fanout 4 capacitance misses (run 14: 200 15 14); 58 min; detailed route 43 min at 12 threads with 0 violations; routed before repair +0.225 setup +0.025 hold with 121 slew 0 capacitance 0 SRAM output 3 fanout 66 antenna (run 14: 134 1 2 15 73); the routed repair changed 736 cells and routed 1398 nets again (run 14: 883 and 1496); stopped there
run-16,commit 7de934c,signoff (routed repair refused),0.350,0.000,0.025,0,0,402808,47.7,signoff_run16.rst,make signoff from a fresh clone with the lock compared; logs equal to run 14's through the tree and to g15e's through global route; detailed route 41 min: 121 slew 3 fanout 71 antenna before repair; the routed repair (741 cells 1380 nets; slew and antenna to 0) was refused by its check for fanout 3 to 4 counted with diodes; SIGNOFF FAIL on antenna and electrical; flow figures 0.452 ns apart and 33.0%
run-16r,commit 2d692f7 on run 16's build,routed repair check and finish again,0.371,0.000,0.050,0,0,405147,47.7,signoff_run16.rst,not a clean run: run 16's repaired database taken by the check with fanout counted as sign-off counts it; sign-off passed every check but record (compared with run 14's figures: excepted endpoints 2336 against 2338); lock not compared; own checks pass but the flow figures (0.452 ns apart and 33.0%)
r17b,commit 8c41e3a on run 16's 5_1_grt.odb,repair on the global-route estimate,0.018,0.000,,0,,,,long_wires.rst,flow/grt_repair.tcl in a session of its own: design repair on global-route parasitics (31 buffers on 25 nets; slew pins 138 to 0; setup -0.101 to -0.055) then setup repair at the band (+0.018) and one antenna round (5 diodes; 0 nets left); func at ss alone +0.018 (make flow-figures' script); 2 min at 12 threads; r17c (commit 51b0384) gave the same log
d17,r17b's 5_1_grt.odb (commit 8c41e3a),detailed route,0.100,0.000,0.254,0,0,,,long_wires.rst,ORFS detailed route and fill at 4 threads beside run 17 (72 min of detailed route; 0 violations); extracted at ss by flow/eco_extract.tcl and timed by scripts/stage_timing.tcl: +0.100 ns before the repair against +0.018 at global route (0.082 apart; run 16: 0.452); worst path pix_in_line_start to write_slot[2] through the design repair's buffer wire14649 on the 2 mm input net (run 16: +0.350 through pix_in_frame_start)
run-17,commit 8c41e3a fast-forwarded to 51b0384 during placement,signoff,0.101,0.000,0.048,0,0,405209,47.7,signoff_run17.rst,make signoff from a fresh clone with the lock compared; SIGNOFF PASS (29 passed); logs equal to run 16's through global route and to r17c's in the repair on the global-route estimate; detailed route 41 min: 20 slew 0 fanout 65 antenna before repair; routed repair 623 cells 1241 nets; flow figures: global route 0.086 ns apart (met) and 33.7% (missed); setup at ss +0.101 against run 14's +0.361 so 1.1 is not released
t20,commit 7b0a496 to 3_3 then fdc6ead,placement,0.187,0.000,-0.189,,,,,pin_stage.rst,make signoff of a clean clone beside the lock at 12 threads; stopped first at 3_4 on FLW-0930 (escaped register names) and resumed in its clone at fdc6ead from its global placement; worst path pix_out_ready to write_pointer; pin stage 15 registers within 32.3 um of their pins
t20,same,post-tree,0.118,0.000,0.087,,,,,pin_stage.rst,worst path a basis convolver operand to its first adder row (window gate tree 2 ns late)
t20,same,global route,-0.044,-0.044,0.100,0,,,,pin_stage.rst,after flow/grt_repair.tcl; slew pins 197 to 0; 0.172 ns below the routed database before repair
t20,same,detailed route (before repair),0.128,0.000,0.100,0,0,,,pin_stage.rst,extraction of the routed repair; its repair stopped in detailed route on DRT-1231 (u_ahb_regs.gen_gain[2].gain_word_q[9]_reg/RESET_B)
t20b,t20's 3_place.odb (fdc6ead),post-tree,0.455,0.000,0.185,,,,,pin_stage.rst,SETUP_MARGIN_CTS 0.45 at 3 threads
t20b,same,global route,0.287,0.000,0.151,0,,,,pin_stage.rst,SETUP_MARGIN_GRT 0.40; repair on the estimate -0.419 to +0.258 in the flow SDC
t20c,t20's routed database (fdc6ead),routed repair,,,,,,,,pin_stage.rst,SETUP_MARGIN_DRT 0.45 at 4 threads; repair reached +0.313 in the flow SDC (RSZ-0062) and its detailed route stopped on DRT-1231 at the same pin as t20
run-18,commit 3bfcc47 (RTL e334247),signoff,0.456,0.000,0.038,0,0,409522,48,signoff_run18.rst,make signoff from a fresh clone with the lock compared; SIGNOFF FAIL (28 passed; electrical: 3 pins at 1.03 ns on u_line_buffer.u_capture_gate2.gclk at ss); routed repair converged in its own session's first route (no DRT-1231); 780 cells 1457 nets; flow figures: global route 0.206 ns apart (met) and 31.7% (missed); own clock-tree transition failed on the same net
c18,run 18's 3_place.odb (flow/cts_post.tcl with the clock gate buffer),post-tree,0.426,0.000,0.165,,,,,signoff_run18.rst,tree step at 8 threads; FLW-0949 put a clkbuf_16 beside u_line_buffer.u_capture_gate2 (438 um to its root)
c18,same,global route,0.233,0.000,0.133,0,,,,signoff_run18.rst,after flow/grt_repair.tcl at 8 threads: slew pins 134 to 0 (run 18: 98 to 3); the gate's far net 0.489 ns at ss on the estimate (run 18: 1.45)
c18,same,routed repair,0.396,0.000,0.048,,0,,,signoff_run18.rst,detailed route 44 min and routed repair 53 min at 12 threads; repair check: setup 0.369 to 0.396 and hold -0.020 to 0.048 in the flow SDC; slew 16 to 0 (run 18: 42 to 3); antenna 77 to 0; taken
c18,same,signoff (trial),,,,,,,,signoff_run18.rst,signoff run on c18's final database (lock not applicable outside the checkout beside the limits): electrical passed 19 of 19 and slack and clocks passed; drc and lvs failed, lvs on a GDS that did not match the database in the trial's copied build folder (not traced), and record failed as a trial has no record
c18,same,signoff lvs and drc (trace),,,,,0,,,signoff_run19.rst,"trace of c18's failures: the copied klayout.lyt named the cell LEF nine folders up, which from c18's deeper results folder is /var/opt (149 cells merged without LEF in 6_1_merge.log, none in run 18's); klayout.lyt and the GDS made again in place (0 cells without LEF), then signoff run --only lvs,drc: lvs 11 of 11 and drc 3 of 3 passed"
run-19,commit 57ea0be (RTL e334247),signoff,0.470,0.000,0.047,0,0,409720,48,signoff_run19.rst,make signoff from a fresh clone with the lock compared; SIGNOFF PASS (29 passed); one clock gate buffered (u_line_buffer.u_capture_gate2; 438 um); its far net 0.350 ns at ss at sign-off (run 18: 1.030); routed repair 816 cells 1479 nets in one route (no DRT-1231); clock class 0 before and after; flow figures: global route 0.233 ns apart (met) and 33.8% (missed); own clock-tree transition passed (worst 0.455 ns at ss); margins 0.55 0.50 0.40 0.45
release-19,commit 57ea0be (RTL e334247),signoff --release,0.470,0.000,0.047,0,0,409720,48,release_run19.rst,signoff run --release on run 19's database in its clone; SIGNOFF PASS (30 passed; lock and record passed); 19:02 to 19:44
run-20a,commit 0d229b9 (RTL 3a3f6e3),clock tree (stopped),,,,,,,,signoff_run20.rst,first try of issue 30's final run; stopped in the tree step: placement had strung scan_en through about 100 buffers (about 80 ns at ss) which shift timing from the port misses by some 50 ns
run-20,commit 2de0905 (RTL 3a3f6e3),signoff,0.206,,-0.217,0,0,426370,,signoff_run20.rst,make signoff from a fresh clone; SIGNOFF FAIL (16 passed): scan enable buffers and nets of one name (netlist unreadable; 546 nets partly annotated); routed repair refused on 6 clock pins at 0.52-0.54 ns (80 antenna nets and 4 slew pins left); func port skew 0.906 ns; shift port skew 3.0 ns and hold -0.217 ns from scan_en as a port; set_max_delay 40 over the 12.5 limit
d2,run 20's database,signoff (trial),,,,,,,,signoff_run20.rst,"signoff run --only clocks,constrained,sdc,slack,exceptions with scan_en bounded by set_max_delay 12.5 from its port: slack, sdc and constrained passed, clocks failed on func port skew alone; exceptions void (shift.sdc changed in that clone during the run)"
eco20,run 20's routed database,routed repair (trial),-0.436,-2.999,-0.012,,0,,,signoff_run20.rst,the routed repair with the clock repeaters: pass 1 clock pins 6 to 0 and antennas 80 to 0 but slew 4 to 5 (refused); pass 2 from its database slew 0 (taken)
run-21,commit 07ab94d (RTL 3a3f6e3; started at e1b802a),signoff,0.438,0.000,0.050,0,0,431306,,signoff_run21.rst,"make signoff from a fresh clone with the lock compared, restarted from the routed database at 5fc17ca (two-pass routed repair) and 07ab94d (antenna-gates, port-trim, shift reset crossings); SIGNOFF PASS (29 passed); port tap: 15 registers, 7 buffers; routed repair pass 1 refused (clock pins 7, slew 20), pass 2 taken (slew 0, clock pins 0); antenna-gates 1 gate; port-trim 26 buffers; port skew 0.317 ns at ss; scan_en window setup +25.905 and hold +3.524 ns at ss; flow figures: global route 0.463 ns apart (missed) and 33.9% (missed)"
release-21,commit 07ab94d (RTL 3a3f6e3),signoff --release,0.438,0.000,0.050,0,0,431306,,release_run21.rst,signoff run --release on run 21's database in its clone; SIGNOFF PASS (30 passed; lock and record passed); 21:05 to 21:42
run-22a,commit 3a1dbdb (RTL 3a3f6e3; placement at 7a8fb32),signoff,0.200,0.000,0.036,0,0,433710,,signoff_run22.rst,"make signoff from a fresh clone with the lock compared; SIGNOFF FAIL (28 passed), electrical: 7 pins on net12722 at 1.169 ns at ss, a net that the routed repair's first pass routed again at 2415 ohm against 692; that pass was taken with slew 22 to 7 (no class worse); global route +0.188 against +0.337 ns routed (0.149 apart, met); port registers after the tree -0.111 to +0.143 ns of the mean"
eco22-diag,run 22's first repair pass,routed repair (trial),,,,,,,,signoff_run22.rst,"second pass on a copy of the first pass's database with the setup repair's debug output, 3 threads: stopped with GRT-0703 at the end of its setup repair as the pass in the run had; the debug output shows no move on any endpoint that the sign-off SDC has (meets slack margin, done, at the flow SDC's -0.472 ns)"
run-22,commit 392c2fc (RTL 3a3f6e3; run-22a's database from detailed route on),signoff,0.305,0.000,0.051,0,0,434302,,signoff_run22.rst,"run-22a continued at adb50f4 and 392c2fc, which change only the routed repair: its first pass refused by the new rule (slew 7, antenna 1 left), second pass without buffer removal taken (slew 0, clock pins 0, antennas 76 to 1); SIGNOFF PASS (29 passed); port-trim nothing changed; port skew 0.307 ns at ss; flow figures: global route 0.149 ns apart (met), wire delay 33.7% (missed); every guard band held; release target 0.40 ns missed (+0.305)"
release-22,commit 30da64a (RTL 3a3f6e3; run-22's database),signoff --release,0.305,0.000,0.051,0,0,434302,,release_run22.rst,"signoff run --release on run 22's database in its clone; SIGNOFF PASS (30 passed; lock and record passed); 18:48 to 19:10"
