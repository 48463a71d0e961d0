Run 21: the final run of issue 30
=================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main (/work/f21_lens) with an
empty build/, 12 threads, started at 15:07 on 2026-12-29 from commit e1b802a (run 20's mends). Its
RTL is that of 3a3f6e3. It was restarted twice from the routed database, each time after the
clone was fast-forwarded to a commit that changes only the stages after detailed route, their
records and the documents:

- 17:38, to 5fc17ca: the routed repair had started at 17:14 with e1b802a's scripts, whose clock
  step could not read the capture gate's leaf net (found in a trial on run 20's database at the
  same time). It was stopped and run again from the routed database with the two-pass repair.
- 19:59, to 07ab94d: the sign-off command, stopped during lvs and drc, had failed on three checks
  (below). The stages antenna-gates and port-trim were added after the repair and run from its
  database, followed by the finish and sign-off.

Placement and the tree step repeated run 20's to the figure (the same FLW-0971 ranges before the
new step), so the scan enable names changed nothing upstream.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - notes
   * - placement
     - 44,170 cells at synthesis (sign-off size figure); scan enable tree 546 buffers in 3 levels
       to 5,315 pins, 361 strung buffers taken out (FLW-1003)
   * - clock tree
     - pix_clk port registers -0.147 to +0.996 ns of the mean at ss after the balancing; 15 of them
       driven from the trunk by 7 buffers (FLW-1009) and delayed, ending at -0.145 to +0.002 ns
       (placement parasitics)
   * - global route
     - flow SDC -0.68 ns on the test_mode bypass paths of hresetn (run 20's flow-SDC artifact)
   * - detailed route
     - 29 min
   * - routed repair, pass 1
     - clock repeaters on 5 of 6 nets over 0.45 ns; 1,169 cells changed, 1,442 nets routed again;
       refused: clock pins 7 to 7 (a basis convolver gate's root net at 0.535 ns, loaded by the
       pass's own changes), slew pins 25 to 20 (two 1 mm nets that the diode rounds gave 5 and 7
       diodes), antennas 76 to 1
   * - routed repair, pass 2
     - from pass 1's database: one clock repeater, 51 cells changed, 120 nets routed again; taken:
       setup -0.454 to -0.455 ns and hold +0.045 to +0.050 ns (flow SDC, both corners), slew 25 to
       0, clock pins 7 to 0, antennas 76 to 1
   * - antenna-gates
     - place9293 (buf_1) on net _21447_, 545.6 against 400 on met1, made buf_4; 0 nets over
   * - port-trim
     - 15 pixel input registers at +0.74 to +1.06 ns and one line-buffer write enable at +0.34 ns
       of the mean at ss as extracted; 26 chain buffers taken out (3 or 4 a group), 0 nets over
       the antenna ratio, 0 open pins, 0 router violations (FLW-1018)
   * - sign-off
     - **SIGNOFF PASS**, 29 passed, lock compared; setup +0.438 ns at ss, hold +0.050 ns at ff

Sign-off on the repaired database before the last two stages
------------------------------------------------------------

The sign-off command ran from 19:27 on the database of pass 2 and was stopped during lvs and drc.
Every check that had ended passed (lock, size, design, structure, equiv, bench, grid, coverage,
placement, macros, parasitics, electrical, corners, slack, gatesim, exceptions, sdc, power,
routing, constrained, mutants, rtl, ir) but three:

- crossings: in shift, hresetn and pix_rst_n reach the bus reset sample, the staged registers'
  clear and the reset synchronizers' second stages through the test_mode bypass, which run 20
  never judged (its netlist could not be read). They are listed as crossings of scheme other in
  shift, with the reason.
- antenna: one net, _21447_ at place9293/A, 545.64 against 400 on met1. The repair's diode rounds
  had put eleven diodes beside the buffer and one beside the other load, none on the met1 piece
  that breaks the rule.
- clocks: port skew 1.055 ns at ss (15 of 61 over; u_frame_control.pin_line_start_reg at 6.301
  against a mean of 5.246 ns). The 15 pixel input registers driven from the trunk reached the mean
  on placement parasitics through 31 clkbuf_2, but the chain is cells and the tree mostly wire:
  as extracted they read +0.74 to +1.06 ns at ss, +0.28 to +0.46 ns at tt and +0.16 to +0.28 ns at
  ff.

Result
------

The finish and make signoff's sign-off command ran on the database of the two added stages (6_final
at 20:23). Its verdict was **SIGNOFF PASS** for lens_deconv, 29 passed, with the lock compared, in
both modes at every corner. Its figures line::

   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18 synth_cells=44170
   die_area_um2=6.9909e+06 core_area_um2=6.7392e+06 cell_area_um2=4.3131e+05
   wire_length_um=2.9437e+06 power_mw=151.34 period_ns=12.5 setup_slack_ns=0.43812
   hold_slack_ns=0.049751 timed_endpoints=28255 exceptions=17 excepted_endpoints=13047
   max_delays_ns=12.5 pixel_rate_mpix_s=80

A second run of the command with -v and --only slack, clocks, electrical, ir, power, antenna and
routing on the same database (its own --out, build/signoff/detail21) printed the passed items:

- slack: setup +0.438 ns at ss (a basis convolver operand register to its adder tree), +2.261 ns
  at tt and +2.917 ns at ff in func; hold +0.050 ns at ff in func and shift; in shift setup
  +3.632 ns at ss, on pix_rst_n's 12.5 ns bound.
- clocks: port skew 0.317 ns at ss (pix_clk, 0 of 61 over, u_frame_control.pin_frame_start_reg at
  5.561 against a mean of 5.244 ns), 0.102 ns at tt, 0.064 ns at ff; hclk 0.175 ns at ss; shift
  0.317 ns against 1.2 ns (61 pix_clk port registers, since scan_en has no port budget); clock pin
  transition 115.6 ps at tt against 150 ps (0 of 5,218 over).
- electrical: 0 pins over any limit at every corner and mode; worst SRAM output 20.9 fF against
  27.56 fF at ss.
- ir: 0.74% on VDD (13.2 mV), 0.58% on VSS (10.4 mV); power 151.3 mW at tt with the workload.
- antenna 0 nets; routing 0 violations, 0 of 52,887 nets open, 2,943,700 um of wire.

Not run in this session: trials of the port tap's corner tracking before the run (the trim stage
mends it on the routed database); the 12.5 ns bound on scan_en was timed by sign-off, and its
tester window by make scan-en-timing (below).
