Run 13: make signoff from a clean checkout
==========================================

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit bd58a54 with an empty
build/, 12 threads, started at 13:20 and not touched while it ran. Its only flow change against
run 12 is the repair on the routed database (runs/eco.rst): a repeater where half of the route's
resistance lies on each net whose wire sets the slew, a buffer at each SRAM output above nine tenths
of its capacitance limit, and SRAM outputs counted against their limit on the net's capacitance.

Sign-off ended at 17:09 with SIGNOFF PASS (3 h 49 min). Since two own checks failed on the same
run, the block is not signed off. The project's own checks and make views followed in
the same make, which ended at 17:19 with an error because two own checks failed.

The logs of synthesis, placement, the tree step and global route are the same as run 12's on 8
threads, apart from the thread count, paths and run times. Detailed route on 12 threads gave another
result (setup +0.203 ns against +0.220 ns before the repair, 198 slew misses against 165, 62 antenna
nets against 68), so the router's result depends on its thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis to placement
     - 23 min
     - +0.19
     -
     - the same log as run 12
   * - clock tree
     - 26 min
     - +0.01
     - +0.05
     - the same log as run 12
   * - global route
     - 41 min
     - +0.02
     - -0.04
     - the same log as run 12
   * - detailed route
     - 39 min
     - +0.203
     - +0.010
     - flow SDC on the kit's extraction; 0 router violations, 0 open pins, 62 nets over the antenna ratio, 198 slew, 4 capacitance (4 SRAM outputs) and 23 fanout misses
   * - repair on the routed database
     - 66 min
     - +0.198
     - +0.043
     - taken by its check; 920 cells changed, 1,529 nets routed again, antenna rounds at 22, 1, 1 and 0 nets
   * - finish
     - 3 min
     -
     -
     - GDS with both SRAM layouts
   * - sign-off
     - 31 min
     - +0.338
     - +0.043
     - SIGNOFF PASS

The repair's second design repair found 262 slew and 11 capacitance misses at its 20% margins. It
buffered four SRAM outputs at the pin (u_line_buffer.u_bank0_slice2.u_sram/dout1[8] at 27.64 fF,
dout1[20] at 27.70 fF, u_line_buffer.u_bank2_slice2.u_sram/dout1[10] at 30.15 fF and dout1[19] at
37.36 fF) and put repeaters on five nets whose routes go round the middle macro row (net14430,
net14200, net8294, net14431 and net14414, 1,570 to 2,150 ohm of route each). Its check::

   eco setup_wns           0.203        0.198
   eco setup_tns           0.000        0.000
   eco hold_wns            0.010        0.043
   eco slew                  198            0
   eco capacitance             4            0
   eco macro_capacitance            4            0
   eco fanout                 23            4
   eco antenna                62            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

The stage's fanout class counts every input on a net, diodes included; sign-off's fanout check
passed (worst 20 of 20 at place8174/X).

Sign-off
--------

::

   SIGNOFF PASS lens_deconv: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- slack passed (45 of 45). Setup in func: +0.338 ns at ss (pix_in_valid to
  u_frame_control.top_rows[5]_reg/D), +1.904 ns at tt, +2.427 ns at ff. Hold: +0.043 ns at ff in
  func and shift (basis[0].u_basis_conv.pair[15]_reg/Q to high_b[4]_reg/SCD). Shift setup +4.373 ns
  at ss.
- electrical passed (19 of 19): no pin over its slew, capacitance or fanout limit at any corner or
  mode; worst SRAM output 24.49 fF against 27.56 fF, worst fanout 20 of 20.
- clocks passed (16 of 16): port skew 0.264 ns at ss for pix_clk (mean arrival 5.154 ns, 0 of 177
  port registers over) and 0.161 ns for hclk; clock pins 118.5 ps at tt against 150 ps.
- antenna passed (0 nets); drc passed (0 violations of 236 rules; density not checked); lvs passed
  (487,657 instances, 52,148 nets, 142 ports compared; the SRAMs are black boxes); routing passed
  (0 opens, 0 shorts, 0 router violations, 2,398,512 um of wire on met1 to met4).
- ir passed: 0.71% on VDD (12.8 mV) and 0.56% on VSS (10.0 mV). power: 145.1 mW at tt with the
  workload's activity, 106.5 mW of it in the SRAMs.
- goals passed (die_area_um2 6,990,885 um2, pixel rate 80 Mpixel/s, latency 18 clocks over three
  lines), and so did size (44,010 cells at synthesis), design, structure, equiv, crossings, bench,
  coverage, placement, grid, parasitics, corners, gatesim (24 of 24), macros, power, constrained,
  exceptions, sdc, mutants and rtl. Cell area 405,903 um2.
- lock was not compared: the clone lay where the locked limits could not be found. The release run
  on this database compares it (runs/release_run13.rst).
- record: --record wrote 16 figures to runs/signoff.csv.

Own checks
----------

On the same database, inside the same make:

- the repair's own check passed (repaired database taken);
- scan shift simulation PASS (8 chains, 5,235 flops);
- four-state reset simulation PASS with either reset released first;
- floorplan check PASS (0 findings, 568 SRAM input pins driven from within 30 um, 216 capture
  registers within 40 um of their read ports, chains of 686 to 687 flops on pix_clk and 432 on
  hclk);
- make views built every view (GDS, abstract, netlists with and without supply pins, SPEF and
  Liberty at three corners, port SDC for both modes);
- clock-tree transition FAIL: 64 of 10,076 clock pins over 0.5 ns at ss in both modes, worst
  0.665 ns at clkbuf_4_10__f_u_window.u_window_gate.gclk/A; 0.418 ns at tt and 0.306 ns at ff;
- flow figures FAIL: setup WNS at ss in func +0.018 ns at global route against +0.450 ns
  extracted (0.432 ns apart, target 0.3 ns), and 423 of 1,319 nets over 300 um with their wire
  delay within 10% (32.1%, target 90%).

The drift of each stage stayed within its guard band (runs/margins.rst). make picture-routed on the
run's clone drew runs/layout.png.
