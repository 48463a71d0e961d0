Run 18: the final run of release 1.2
====================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main with an empty build/, 12
threads, started at 05:27 from commit 3bfcc47 and not touched while it ran. The clone lay beside the
locked limits, so the lock was compared. Its design is the RTL of e334247 with the pin stage, and its
flow that of 24a3472 with the margins of 9e5f548 (placement 0.50, post-tree 0.40, global route 0.40,
routed repair 0.45 ns; runs/margins.rst). Later commits up to 3bfcc47 change only records and the
README.

Make signoff ended at 09:26 (3 h 59 min) with **SIGNOFF FAIL** from the sign-off command, lock
compared, and exit status 2. Every check passed but electrical, which found three pins over the 1 ns
transition limit at ss on one clock net. The own clock-tree transition check failed on the same net,
and the flow figures failed on the wire-delay figure alone. Setup at ss reads +0.456 ns, above run
14's +0.361 ns. The release run followed on the same database (runs/release_run18.rst).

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
     - +0.516
     -
     - 44,148 cells at synthesis; the 15 pin-stage registers and 17 port-side cells moved beside
       their pins, 29 repeaters taken out (FLW-0914)
   * - clock tree
     - 27 min
     - +0.426
     -
     - 9 tree nets split in quadrants; registers on port paths within 0.15 ns of the mean
   * - global route
     - 32 min
     - +0.222
     - -0.299
     - the hold figure is a scan shift path into the bank 2 capture registers at ss, repaired on
       the routed database
   * - repair on the global-route estimate
     - 2 min
     - +0.222
     -
     - slew pins 98 to 3, capacitance 4 to 2; setup repair stopped at +0.191 ns in the flow SDC
   * - detailed route
     - 41 min
     - +0.396
     - -0.002
     - 0 router violations; 42 slew, 0 capacitance, 0 fanout and 77 antenna misses
   * - repair on the routed database
     - 60 min
     - +0.396
     - +0.038
     - 780 cells changed and 1,457 nets routed again; its detailed route converged in the same
       session (no DRT-1231); antenna rounds at 23, 1 and 0 nets; slew 42 to 3; taken by its check
   * - finish
     - 3 min
     -
     -
     -
   * - sign-off
     - 39 min
     - +0.456
     - +0.038
     - SIGNOFF FAIL, 28 passed, electrical failed
   * - own checks and views
     - 14 min
     -
     -
     - clock-tree transition and flow figures failed, the rest passed

Sign-off
--------

::

   SIGNOFF FAIL lens_deconv (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 294 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.03 ns (at most 1), ANTENNA_643/DIODE 1.03 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.03 ns (at most 1), ANTENNA_643/DIODE 1.03 ns (at most 1)

- slack passed: setup +0.456 ns at ss_100C_1v60 (pix_out_ready to
  u_output_stage.write_pointer[5]_reg), +2.168 ns at tt_025C_1v80, +2.876 ns at ff_n40C_1v95 in func;
  recovery +0.489 ns at ss (hresetn to its synchronizer); hold +0.038 ns at
  ff_n40C_1v95 in func and shift.
- electrical failed at ss in both modes on the three pins of the net
  u_line_buffer.u_capture_gate2.gclk (below). Capacitance and fanout passed at every corner: worst
  SRAM output 24.05 fF against 27.56 fF, fanout at most 20.
- antenna passed (0 nets), drc passed (0 violations), lvs passed (487,700 instances compared, SRAMs
  as black boxes), routing passed (0 router violations, 0 of 51,382 nets open, 2,508,292 um of wire).
- clocks passed: port skew 0.332 ns at ss (pix_clk, 0 of 62 port registers over;
  u_frame_control.pin_data[5]_reg) and 0.153 ns (hclk); clock pin transition 112.2 ps at tt against
  150 ps.
- ir passed: 0.72% on VDD (12.9 mV), 0.56% on VSS (10.0 mV); power 145.6 mW at tt, 106.5 mW of it in
  the SRAMs, 16.9 mW in the clock network.
- lock passed (3 of 3), goals passed (die_area_um2 6,990,885 um2, latency excess 18 cycles), and so
  did size, design, structure, equiv, crossings, bench, coverage, placement, grid, parasitics,
  corners, gatesim, macros, power, constrained, exceptions, sdc, mutants and rtl.
- record: --record wrote the figures to runs/signoff.csv of the clone; they are committed as
  runs/signoff_run18.csv. runs/signoff.csv stays run 14's, the record of release 1.0.

Own checks
----------

On the same database, inside the same make:

- the repair's own check PASS: repaired database taken (setup +0.396 to +0.396 ns, hold -0.002 to
  +0.038 ns, slew 42 to 3, antenna 77 to 0, every other class 0 before and after);
- scan shift simulation PASS (8 chains, 5,211 flops);
- four-state reset simulation PASS with either reset released first;
- clock-tree transition FAIL: 3 of 9,032 clock pins over 0.5 ns at ss (1.030 ns) and at tt (0.616
  ns), all on u_line_buffer.u_capture_gate2.gclk; 0 over at ff (0.436 ns);
- flow figures FAIL on the wire-delay figure alone: setup WNS at ss in func +0.222 ns at global route
  against +0.428 ns on the routed database before its repair, 0.206 ns apart (met); 480 of 1,515 nets
  over 300 um within 10% (31.7%);
- floorplan check PASS (0 findings), pin-stage check PASS on the routed database (0 findings);
- make views built every view.

Drift by stage from make flow-figures (func at ss_100C_1v60 alone): placement +0.516, post-tree
+0.426, global route +0.222, detailed route +0.428, after the repair +0.456 ns (runs/margins.rst).

The failing net
---------------

The line buffer's third capture gate, u_line_buffer.u_capture_gate2.u_cell (sdlclkp_4 at 1864.8,
859.5 um), drives one load, the root buffer of its tree, which the tree builder put at the centre of
the gate's 72 registers at (1866.7, 1292.0) um, 432 um away. The flow's checks of clock transition
all judged this net on estimates:

.. list-table::
   :header-rows: 1

   * - stage
     - transition at clkbuf_0/A, ss (ns)
     - source
   * - after the tree
     - 0.361
     - placement estimate with the clock wire RC (met3 and met4), 0.074 pF
   * - global route
     - 1.45
     - global-route estimate, in the repair's report
   * - detailed route
     - 1.06
     - the routed repair's first extraction
   * - sign-off
     - 1.030
     - sign-off's extraction, 0.217 pF and 480 ohm

The tree step's transition repair (flow/tree_transition.tcl) acts on nets over 0.45 ns, so it left
the net alone. Design repair does not touch clock nets, and the routed repair's repeater step skips
them by design ("clock net, no repeater" in its log). The routed repair's check takes a database
whose classes are no worse than before, so 42 slew pins going to 3 was taken. The antenna diode on
the net (ANTENNA_643, beside the root buffer) adds about 1 fF and is not the cause.

The fix, in flow/cts_post.tcl after run 18: a clock gate whose output runs over 200 um to a load
gets a clkbuf_16 beside it, before the long clock wires are repaired and the tree is balanced.
Trial c18 ran the tree step with it on run 18's placement, then global route and its repair, at 8
threads. The tree step put one buffer in, on this net alone::

   [INFO FLW-0949] u_line_buffer.u_capture_gate2.gclk: 438 um to its farthest load, clkbuf_16 beside the gate

On c18's global-route estimate the gate's output reads 0.086 ns and the new buffer's 438 um net
0.489 ns at ss, where run 18's estimate read 1.45 ns. The repair on the estimate left 0 slew pins
(run 18: 3), and make flow-figures' stage script read setup +0.233 ns and hold +0.133 ns at global
route (run 18: +0.222 and -0.299 ns). The routed figure of the new net was not yet measured when this
record was written; the next final run must show it below 0.5 ns.

Worst paths at ss
-----------------

The worst setup path at sign-off is pix_out_ready into the output stage's write pointer. The input
delay counts from the mean clock arrival (5.26 ns at ss), and the path spends 2.37 ns in six cells
from the east pin::

   8.1000   13.3589 ^ input external delay
   0.0342   13.3931 ^ pix_out_ready (in)
   0.2483   13.6414 ^ input166/X (sky130_fd_sc_hd__clkbuf_4)
   0.4414   14.0828 ^ place12004/X (sky130_fd_sc_hd__buf_12)
   0.3428   14.4256 v _66824_/Y (sky130_fd_sc_hd__inv_2)
   0.6507   15.0762 ^ _66842_/Y (sky130_fd_sc_hd__o21ai_4)
   0.4781   15.5543 ^ place8719/X (sky130_fd_sc_hd__buf_12)
   0.1785   15.7329 v _55067_/Y (sky130_fd_sc_hd__o21ai_1)
            15.7330   data arrival time
            0.456    slack (MET)

Worst path of each class on the final database (make flow-figures, final_classes.txt):

::

   0.456     12  port pix_out_ready to u_output_stage     pix_out_ready -> u_output_stage.write_pointer[5]_reg/D
   0.489      2  port hresetn to u_hresetn_pix            hresetn -> u_hresetn_pix.stage2_q_reg/RESET_B
   0.572    542  basis[] to basis[]                       basis[0].u_basis_conv.operand[1305]_reg/Q -> basis[0].u_basis_conv.u_tree.compress[7].adder[0].a[6]_reg/D
   0.592     12  port pix_out_ready to pix_out_data       pix_out_ready -> pix_out_data[2]_reg/D
   1.012    127  pin stage to u_frame_control             u_frame_control.pin_frame_start_reg/Q -> u_frame_control.top_rows[3]_reg/D

The pixel input crossing, the worst path of runs 14 and 17, now reads +1.012 ns from the pin stage
to the frame decode.

Against run 14
--------------

Worse within the limit: hold +0.038 against +0.049 ns, port skew 0.332 against 0.310 ns, cell area
409,522 against 404,686 um2. Better: setup at ss +0.456 against +0.361 ns, clock pin transition
112.2 against 123.8 ps, the global-route figure (met, 0.206 ns apart, against 0.437), the wire-delay
figure 31.7% against 32.9% (both missed). Lost: the transition limit at ss on three pins (electrical)
and the clock-tree transition check, both on the net above, which run 14 met.

After the run
-------------

After the release run, make picture-routed drew runs/layout_run18.png from the final database, and
make wire-delay-split ran on the run's build (runs/correlation.rst). Both read the clone's build
only.
