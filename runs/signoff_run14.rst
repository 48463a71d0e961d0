Run 14: make signoff from a clean checkout
==========================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 003b838 with an empty
build/, 12 threads, started at 19:14 and not touched while it ran. Its flow change against run 13 is
the tree step of runs/clock_tree.rst: clock nets over 0.45 ns at ss on placement parasitics get a
clkbuf_16 driver or have their loads split in quadrants, before the balancing. The flow-figures
target and its stage script also changed (commit c51d62d, runs/correlation.rst). Trial t14 (the
tree step and global route on run 13's placed database) ran beside it on 3 threads until 20:35.

Sign-off ended at about 23:50 with SIGNOFF PASS. The clock-tree transition check passed for the
first time. The flow figures failed on the same run, so the block is not signed off.

Synthesis and placement gave the same log as run 13 (final and legalized HPWL equal). The tree step
and global route gave the same figures as trial t14.

Stages
------

Wall times are from the logs' dates and include the time that trial t14 shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis to placement
     - 24 min
     - +0.19
     -
     - the same log as run 13
   * - clock tree
     - 25 min
     - +0.06
     - +0.03
     - 11 nets upsized or split in the first round, 0 clock nets over 0.45 ns after the balancing, 425 hold buffers (run 13: 561)
   * - global route
     - 52 min
     - -0.10
     - -0.004
     - repair stopped at -0.101 ns on the pixel input path (run 13: +0.018 ns)
   * - detailed route
     - 58 min
     - +0.207
     - +0.028
     - flow SDC on the kit's extraction; 0 router violations, 0 open pins, 73 nets over the antenna ratio, 134 slew, 1 capacitance, 2 SRAM output and 15 fanout misses
   * - repair on the routed database
     - 77 min
     - +0.210
     - +0.049
     - taken by its check; 883 cells changed, 1,496 nets routed again, antenna rounds at 17, 2 and 0 nets
   * - finish
     - 6 min
     -
     -
     - GDS with both SRAM layouts
   * - sign-off
     - 34 min
     - +0.361
     - +0.049
     - SIGNOFF PASS

The repair buffered three SRAM outputs at the pin (u_line_buffer.u_bank0_slice2.u_sram/dout1[20] at
31.45 fF, u_line_buffer.u_bank1_slice2.u_sram/dout1[5] at 25.46 fF and
u_line_buffer.u_bank2_slice2.u_sram/dout1[21] at 27.80 fF) and put repeaters on four nets whose
routes go round the middle macro row (1,815 to 2,527 ohm of route each). Its check::

   eco setup_wns           0.207        0.210
   eco setup_tns           0.000        0.000
   eco hold_wns            0.028        0.049
   eco slew                  134            0
   eco capacitance             1            0
   eco macro_capacitance            2            0
   eco fanout                 15            1
   eco antenna                73            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

The stage's fanout class counts every input on a net, diodes included; sign-off's fanout check
passed (worst 20 of 20 at _59465_/Y).

Sign-off
--------

::

   SIGNOFF PASS lens_deconv: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- slack passed (45 of 45). Setup in func: +0.361 ns at ss (pix_in_frame_start to
  u_frame_control.write_slot[2]_reg/D), +1.904 ns at tt, +2.427 ns at ff. Hold: +0.049 ns at ff in
  func and shift (u_coef_interp.vertical_high_q[0][16]_reg/Q to
  u_coef_interp.gen_set[0].gen_column[5].value_q[0][23]_reg/D). Shift setup +4.424 ns at ss.
- electrical passed (19 of 19): no pin over its slew, capacitance or fanout limit at any corner or
  mode; worst SRAM output 24.06 fF against 27.56 fF, worst fanout 20 of 20.
- clocks passed (16 of 16): port skew 0.310 ns at ss for pix_clk (u_output_stage.read_pointer[3]_reg
  at 5.232 ns, mean 4.922 ns, 0 of 177 port registers over) and 0.151 ns for hclk; clock pins
  123.8 ps at tt against 150 ps.
- antenna passed (0 nets); drc passed (0 violations of 236 rules; density not checked); lvs passed
  (487,434 instances, 52,019 nets, 142 ports compared; the SRAMs are black boxes); routing passed
  (0 of 51,376 signal nets open, 0 shorts, 0 router violations, 2,399,596 um of wire on met1 to met4).
- ir passed: 0.71% on VDD (12.9 mV) and 0.56% on VSS (10.1 mV). power: 145.5 mW at tt with the
  workload's activity, 106.5 mW of it in the SRAMs and 17.8 mW in the clock network.
- goals passed (die_area_um2 6,990,885 um2, pixel rate 80 Mpixel/s, latency 18 clocks over three
  lines), and so did size (44,010 cells at synthesis), design, structure, equiv, crossings, bench,
  coverage, placement, grid, parasitics, corners, gatesim (24 of 24), macros, power, constrained,
  exceptions, sdc, mutants and rtl. Cell area 404,686 um2.
- lock was not compared: the clone lay where the locked limits could not be found. The release run
  on this database compares it (runs/release_run14.rst).
- record: --record wrote runs/signoff.csv. Since release 1.2 that file holds run 19's record, and run 14's
  is kept as runs/signoff_run14.csv.

Own checks
----------

On the same database, inside the same make:

- the repair's own check passed (repaired database taken);
- scan shift simulation PASS (8 chains, 5,235 flops);
- four-state reset simulation PASS with either reset released first;
- clock-tree transition PASS: 0 of 10,080 clock pins over 0.5 ns in both modes at every corner,
  worst 0.472 ns at clkbuf_leaf_104_pix_clk/A at ss, 0.311 ns at tt and 0.231 ns at ff (run 13: 64
  pins over at ss, worst 0.665 ns);
- floorplan check PASS (0 findings, 568 SRAM input pins driven from within 30 um, 216 capture
  registers within 40 um of their read ports);
- flow figures FAIL: setup WNS at ss in func -0.102 ns at global route against +0.335 ns on the
  routed database before its repair (0.437 ns apart, target 0.3 ns), and 436 of 1,325 nets over
  300 um with their wire delay within 10% (32.9%, target 90%). The cause is in runs/correlation.rst.

The drift of each stage stayed within its guard band (runs/margins.rst). make picture-routed on the
run's clone drew runs/layout.png.
