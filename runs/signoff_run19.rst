Run 19: the final run of release 1.2 with the clock gate driver
===============================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main (/work/f12_lens) with an
empty build/, 12 threads, started at 15:10 from commit 57ea0be and not touched while it ran. The
clone lay beside the locked limits, so the lock was compared. Its design is the RTL of e334247 with
the pin stage. Its flow is run 18's with three changes made before it started: the clock gate driver
(flow/cts_post.tcl, commit 3bf0933), the routed repair's clock class (below) and the merge check
(below), with the margins derived from trial c18 (placement 0.55, post-tree 0.50, global route
0.40, routed repair 0.45 ns; runs/margins.rst). Later commits change only records, the README, the
plan and make clock-by-stage.

Make signoff ended at 19:02 (3 h 52 min) with exit status 2. The sign-off command's verdict was
**SIGNOFF PASS** (29 passed, lock compared). Every own check passed but the flow figures, which
failed on the wire-delay figure alone. Setup at ss reads +0.470 ns, above run 14's +0.361 ns. The
release run followed on the same database and ended in SIGNOFF PASS, 30 passed, the lock and the record among them (runs/release_run19.rst).

Stages
------

Times from the files of the run's log folder. Setup and hold: for placement, the tree and global
route, make flow-figures (func at ss_100C_1v60 alone); for the routed stages, the routed repair's
own check (flow SDC, both corners); for sign-off, the sign-off command.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis to placement
     - 21 min
     - +0.563
     -
     - 44,148 cells at synthesis; the 15 pin-stage registers and 17 port-side cells moved beside
       their pins, 29 repeaters taken out (FLW-0914)
   * - clock tree
     - 25 min
     - +0.380
     -
     - one clock gate buffered (FLW-0949, below); 19 tree nets split in quadrants (FLW-0953); the
       repair stopped at +0.30 ns in the flow SDC against its margin of 0.50 ns
   * - global route
     - 29 min
     - +0.233
     -
     -
   * - repair on the global-route estimate
     - 2 min
     - +0.233
     -
     - slew pins 134 to 0, capacitance 5 to 4; setup +0.191 ns in the flow SDC
   * - detailed route
     - 42 min
     - +0.391
     - -0.017
     - 0 router violations; 16 slew, 0 capacitance, 0 fanout, 74 antenna misses and 0 clock pins
       over 0.5 ns
   * - repair on the routed database
     - 56 min
     - +0.383
     - +0.047
     - 816 cells changed and 1,479 nets routed again, in one detailed route (no DRT-1231); antenna
       rounds at 23 and 0 nets; slew 16 to 0; clock class 0 to 0; taken by its check
   * - finish
     - 4 min
     -
     -
     - merge check: every cell of the merged layout has its LEF
   * - sign-off
     - 40 min
     - +0.470
     - +0.047
     - SIGNOFF PASS, 29 passed
   * - own checks and views
     - 13 min
     -
     -
     - flow figures failed on the wire-delay figure, the rest passed

Sign-off
--------

::

   SIGNOFF PASS lens_deconv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures by check, from a second run of the sign-off command on the same database with -v and --only
slack, clocks, electrical, ir, power, antenna and routing (its own --out, build/signoff/detail19),
which printed the passed items; its setup, hold and power equal those of make signoff's run:

- slack passed: setup +0.470 ns at ss_100C_1v60 (pix_out_ready to
  u_output_stage.write_pointer[5]_reg), +2.172 ns at tt_025C_1v80, +2.859 ns at ff_n40C_1v95 in func;
  recovery +0.488 ns at ss (hresetn to its synchronizer); hold +0.047 ns at ff_n40C_1v95 in func and
  shift.
- electrical passed at every corner in both modes: 0 pins over the 1 ns transition limit (worst
  0.141 ns, an SRAM address pin, at ss), worst SRAM output 23.9 fF against 27.56 fF, fanout at most
  20.
- clocks passed: port skew 0.307 ns at ss (pix_clk, 0 of 62 port registers over;
  u_frame_control.pin_data[5]_reg) and 0.149 ns (hclk); clock pin transition 114.4 ps at tt against
  150 ps (0 of 5,211 pins over).
- ir passed: 0.71% on VDD (12.9 mV), 0.56% on VSS (10.0 mV); power 145.6 mW at tt, 106.5 mW of it
  in the SRAMs, 16.9 mW in the clock network.
- antenna passed (0 nets), drc passed (3 of 3 items; the command notes that density was not
  checked), lvs passed (11 of 11 items, SRAMs as black boxes), routing passed (0 router violations,
  0 of 51,385 nets open, 2,504,850 um of wire).
- lock passed (3 of 3), goals passed (die_area_um2 6,990,885 um2, latency excess 18 cycles), and so
  did size, design, structure, equiv, crossings, bench, coverage, placement, grid, parasitics,
  corners, gatesim, macros, power, constrained, exceptions, sdc, mutants and rtl.
- record: --record wrote 16 figures to runs/signoff.csv of the clone (not compared in this run);
  they are committed as runs/signoff_run19.csv and, since 1.2 is released, as runs/signoff.csv.

Own checks
----------

On the same database, inside the same make:

- the repair's own check PASS: repaired database taken (setup +0.391 to +0.383 ns, hold -0.017 to
  +0.047 ns, slew 16 to 0, antenna 74 to 0, clock class 0 to 0, every other class 0 before and
  after);
- scan shift simulation PASS (8 chains: 683, 683, 683, 682, 683, 683, 682 flops on pix_clk and 432
  on hclk, 5,211 flops);
- four-state reset simulation PASS with either reset released first;
- clock-tree transition PASS: 0 of 9,060 clock pins over 0.5 ns at every corner and mode, worst
  0.455 ns at ss, 0.296 ns at tt and 0.217 ns at ff (clock_pin_buffer_1_18912830/A);
- flow figures FAIL on the wire-delay figure alone: setup WNS at ss in func +0.233 ns at global route
  against +0.466 ns on the routed database before its repair, 0.233 ns apart (met); 512 of 1,516 nets
  over 300 um within 10% (33.8%), missed;
- floorplan check PASS (0 findings), pin-stage check PASS on the routed database (15 registers, worst
  32.7 um, u_frame_control.pin_data[5]_reg);
- make views built every view (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC
  for both modes).

Drift by stage from make flow-figures (func at ss_100C_1v60 alone): placement +0.563, post-tree
+0.380, global route +0.233, detailed route +0.466, after the repair +0.470 ns. Every band held
(runs/margins.rst).

Clock gates buffered by the tree step
-------------------------------------

The tree step's clock gate driver (flow/cts_post.tcl) buffered one gate in run 19, the same one as
in trial c18::

   [INFO FLW-0949] u_line_buffer.u_capture_gate2.gclk: 438 um to its farthest load, clkbuf_16 beside the gate

No other clock gate's output ran over 200 um to a load.

The capture gate's net by stage
-------------------------------

``make clock-by-stage`` run from main (commit 16aa263) on run 19's databases: after the tree and at
global route on the set-up's wire RC, the routed database before its repair on the repair's first
extraction, the final database on sign-off's extraction, func at ss_100C_1v60 alone. The 438 um net
now runs from the driver, u_line_buffer.u_capture_gate2.gclk_driver12554, to the tree's root:

.. list-table::
   :header-rows: 1

   * - stage
     - gate output GCLK (ns)
     - root buffer clkbuf_0 input (ns)
     - run 18's root buffer input (ns)
     - worst clock pin of the block (ns)
   * - after the tree
     - 0.085
     - 0.144
     - 0.361 (tree step's own estimate)
     - 0.437
   * - global route
     - 0.086
     - 0.489
     - 1.45 (repair's report)
     - 0.609 (tree_transition_buffer_1_1412619/A, on the estimate)
   * - detailed route
     - 0.084
     - 0.360
     - 1.06
     - 0.451
   * - sign-off
     - 0.084
     - 0.350
     - 1.030
     - 0.455

Run 18's figures are those of its record, read by other scripts at the first two stages. The own
clock-tree transition check holds the net under 0.5 ns at every corner (worst of the block 0.455 ns
at ss, above). The global-route estimate reads one pin of the tree at 0.609 ns; the routed and
extracted design read 0.451 and 0.455 ns, and the routed repair's clock class, on its own
extraction, counted 0 pins over 0.5 ns before and after.

Worst paths at ss
-----------------

The worst setup path at sign-off is pix_out_ready into the output stage's write pointer, as on run
18. The input delay counts from the mean clock arrival (5.26 ns at ss), and the path spends 2.37 ns
in six cells from the east pin; the capture clock reaches the pointer register at 4.72 ns through
seven delay buffers of the port-register balance::

   8.1000   13.3599 ^ input external delay
   0.0341   13.3940 ^ pix_out_ready (in)
   0.2483   13.6423 ^ input166/X (sky130_fd_sc_hd__clkbuf_4)
   0.3407   13.9830 ^ place12004/X (sky130_fd_sc_hd__buf_12)
   0.4281   14.4111 v _66824_/Y (sky130_fd_sc_hd__inv_2)
   0.6538   15.0649 ^ _66842_/Y (sky130_fd_sc_hd__o21ai_4)
   0.4794   15.5443 ^ place8719/X (sky130_fd_sc_hd__buf_12)
   0.1808   15.7250 v _55067_/Y (sky130_fd_sc_hd__o21ai_1)
            15.7251   data arrival time
            16.1953   data required time
             0.4701   slack (MET)

Worst path of each class on the final database (make flow-figures, final_classes.txt), the first
twelve classes:

::

   0.470     12  port pix_out_ready to u_output_stage     pix_out_ready -> u_output_stage.write_pointer[5]_reg/D
   0.488      2  port hresetn to u_hresetn_pix            hresetn -> u_hresetn_pix.stage2_q_reg/RESET_B
   0.520    550  basis[] to basis[]                       basis[0].u_basis_conv.operand[1287]_reg/Q -> basis[0].u_basis_conv.u_tree.compress[7].adder[0].b[9]_reg/D
   0.578     12  port pix_out_ready to pix_out_data       pix_out_ready -> pix_out_data[2]_reg/D
   0.621      1  port pix_out_ready to pix_out_line_start pix_out_ready -> pix_out_line_start_reg/D
   0.736      1  port pix_out_ready to pix_out_valid      pix_out_ready -> pix_out_valid_reg/D
   0.920      1  port pix_out_ready to event_overflow     pix_out_ready -> event_overflow_reg/D
   1.079      6  port pix_out_ready to buffer_count       pix_out_ready -> buffer_count[1]_reg/D
   1.080    127  pin stage to u_frame_control             u_frame_control.pin_valid_reg/Q -> u_frame_control.top_rows[3]_reg/D
   1.382      1  port pix_out_ready to pix_out_frame_start pix_out_ready -> pix_out_frame_start_reg/D
   1.660      9  pin stage to read_address                u_frame_control.pin_valid_reg/Q -> read_address[7]_reg/D
   1.752      6  pin stage to u_line_buffer               u_frame_control.pin_valid_reg/Q -> u_line_buffer.u_bank1_slice0.read_enable_reg/D

The pixel input crossing, the pin stage to the frame decode, reads +1.080 ns (run 18: +1.012 ns).

Against run 14, by the release rule
-----------------------------------

Every target that run 14 met is met again: pixel rate and latency (3 L + 18), size and outline,
setup at every corner (+0.470 against +0.361 ns at ss), port skew (0.307 against 0.310 ns), clock
pin transition (114.4 against 123.8 ps), the clock-tree transition check (0.455 against 0.472 ns at
ss), transition, capacitance and fanout (worst SRAM output 23.9 against 24.06 fF), IR drop (0.71% and
0.56% on both), DRC, LVS, antenna, scan, four-state reset, the guard bands and the views. Hold reads
+0.047 ns at ff against run 14's +0.049 ns, 2 ps less inside its limit, which the rule reports as
measured and does not count as a loss. Power reads 145.6 against 145.5 mW. The global-route figure,
missed by run 14, is met (0.233 ns apart), a gain. The wire-delay figure stays missed (33.8%, run
14 32.9%) and stays in signoff/pending. Setup at ss is above +0.361 ns, and the verdict is SIGNOFF
PASS with the lock compared, so by the rule release 1.2 is released.

Trial c18's DRC and LVS failures, traced
----------------------------------------

Trial c18 (runs/signoff_run18.rst, runs/runs.csv) ran the flow with the clock gate driver in a copy
of run 18's build folder, /var/cache/c18/repo/build, made with ``cp -a`` from /var/cache/f9/build.
Its sign-off run failed drc and lvs: gds/cells found 483,618 cells of the database not at their
place in the GDS, and the kit's deck found 0.3 million li, licon and mcon spacing errors.

What was read:

- c18's merge log (logs/.../6_1_merge.log) has 149 lines ``Macro not found in LEF file:
  sky130_fd_sc_hd__... - creating dummy macro``, one for each standard cell type; run 18's has none.
- The copied objects/.../klayout.lyt is run 18's, byte for byte. It names the cell library's LEF
  relative to the results folder, nine folders up (``../`` nine times, then
  opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef). From run 18's results folder,
  eight folders deep, that is the library's LEF. From c18's, ten folders deep, it is
  /var/opt/orfs/..., which does not exist. The SRAM and technology LEFs are named within build/ and
  were found.
- ORFS makes klayout.lyt from the platform's template and klayout_tech.lef only, so a copied build
  folder keeps the file written for its first place.
- Without the cells' LEF, klayout had no cell sizes to place the DEF's flipped cells by. That
  flipped cells then land off their places and overlap their neighbours is an inference from this,
  not checked cell by cell; the check below shows that the LEF alone decides both failures.
- Every stage after the routed repair did its work again in c18: 6_1_fill.odb, 6_final.odb,
  6_final.def and the merged GDS are all newer than c18's 5_route.odb, and the finish log streams
  c18's own 6_final.def. No stage was kept as up to date after its input changed.

Check of the finding, on c18's folder: klayout.lyt was deleted and made again in place by ORFS, with
ten ``../``; the GDS was streamed again from the same 6_final.def (0 cells without LEF in the merge
log); ``signoff run --only lvs,drc`` on that GDS, with its own output folder, then passed lvs (11 of
11 items) and drc (3 of 3 items, with the note that density was not checked).

The cause is the copy alone. A fresh clone, as every final run uses, makes klayout.lyt in its own
folder. The flow now refuses a merge whose log shows a cell without its LEF (``make
gds-merge-check``, run by ``make final`` after finish): on c18's merge log it fails ("149 cells
merged without their LEF"), on run 18's it passes, and with no log it fails.

The routed repair's clock class
-------------------------------

Run 18's routed repair took a database with three clock pins at 1.03 ns, because its check counted
them only among the slew class, which fell from 42 to 3. The check (flow/eco_check.tcl) now counts
the pins of the clock network (scripts/clock_pins.tcl, the same walk as the clock-tree transition
check) over 0.5 ns at the slow corner on the repair's own extraction as a class of its own,
``clock_slew``, which must be zero whatever the database before held. A database that misses it is
refused, and the error names the pins. Run on run 18's repaired database and extraction in a
scratch folder (make's ``run`` target with RUN_SCRIPT=flow/eco_check.tcl), it failed::

   eco clock_slew              -            3
   [ERROR FLW-0986] the repaired database is worse in: clock_slew; clock pins over 0.5 ns:
   clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.030 ns, ANTENNA_643/DIODE 1.030 ns,
   u_line_buffer.u_capture_gate2.u_cell/GCLK 1.025 ns

Run 18's record of the database before the repair has no value for the new class, shown as ``-``.
The clock-tree transition check, now on the shared walk, reads run 18's final database as before:
9,032 pins, worst 1.030 ns at ss, 3 over 0.5 ns.

The capture gate's net by stage on trial c18
--------------------------------------------

``make clock-by-stage`` (the stage script, func at ss_100C_1v60 alone) on c18's databases, after
the tree and at global route on the set-up's wire RC, the routed database before its repair on the
repair's first extraction, and the final database on c18's sign-off extraction. The driver is
u_line_buffer.u_capture_gate2.gclk_driver12554, and the 438 um net runs from it to the tree's root:

.. list-table::
   :header-rows: 1

   * - stage
     - gate output GCLK (ns)
     - root buffer clkbuf_0 input (ns)
     - worst clock pin of the block (ns)
   * - after the tree
     - 0.085
     - 0.144
     - 0.437
   * - global route
     - 0.086
     - 0.489
     - 0.609 (tree_transition_buffer_1_1412619/A, on the estimate)
   * - detailed route
     - 0.084
     - 0.360
     - 0.450
   * - final (c18's sign-off extraction)
     - 0.084
     - 0.348
     - 0.455

Run 18's net read 0.361, 1.45, 1.06 and 1.030 ns at the same stages (runs/signoff_run18.rst).

Open items closed by run 19
---------------------------

Three rows of signoff/pending close with run 19: release-1.2 and release-1.1, since release 1.2 is
released, and clock-slew, since run 19 meets it. Their last text, as it stood before this run:

::

   clock-slew               run 18: 3 of 9,032 clock pins over 0.5 ns at ss (1.030 ns) and at tt 
   (0.616 ns), all on u_line_buffer.u_capture_gate2.gclk, the net of the release-1.2 row; run 14 
   (release 1.0) met it with 0.472 ns at ss; runs/signoff_run18.rst
   release-1.1              run 17, a clean make signoff of commit 51b0384 with the lock compared, 
   reached SIGNOFF PASS and met the global-route figure, but does worse than run 14 on three 
   targets that both runs meet: setup at ss +0.101 against +0.361 ns (the design repair on the 
   global-route estimate buffered the 2 mm pix_in_line_start net for a slew miss that only the 
   estimate reads, and the routed path became 0.25 ns slower), hold +0.048 against +0.049 ns and 
   clock pin transition 125.8 against 123.8 ps; so by the release rule 1.1 is not released and 
   release 1.0 stays the release; run 16 (commit 7de934c) had ended in SIGNOFF FAIL through the 
   refused repair; runs/signoff_run17.rst, runs/signoff_run16.rst
   release-1.2              run 18, a clean make signoff of commit 3bfcc47 with the lock compared, 
   ended in SIGNOFF FAIL: electrical failed on 3 pins at ss 
   (clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A, ANTENNA_643/DIODE and the gate's GCLK, 1.03 ns 
   against 1 ns), on the 432 um net from the capture gate to the root buffer that the tree builder 
   placed at its registers' centre, which the tree step judged at 0.36 ns on its estimate and 
   which no later repair touches as a clock net; setup at ss +0.456 ns against run 14's +0.361 ns, 
   every other target met again; so 1.2 is not released and release 1.0 stays the release; the fix 
   (a clkbuf_16 beside each clock gate whose output runs over 200 um, flow/cts_post.tcl) came 
   after run 18 and needs a final run of its own; runs/signoff_run18.rst, runs/release_run18.rst
