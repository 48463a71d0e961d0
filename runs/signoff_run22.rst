Run 22: the final run of issue 34
=================================

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main (/work/f22_lens) with an
empty build/, 12 threads. Its RTL is that of 3a3f6e3, as in run 21. It ran in two parts:

- 03:02 to 08:14 on 2026-12-30: ``make place`` at 7a8fb32, then, with the clone fast-forwarded to
  3a1dbdb (commits that change only the tree step and later stages, their records and the
  documents), ``make signoff`` from the tree step on. Its 3_place.odb has the same md5 as run 21's.
  It ended in SIGNOFF FAIL on one check, electrical (below).
- 14:59 to 17:59 on 2026-12-30: the clone was laid anew at adb50f4 over the same build folder,
  with its files dated before the build's results so that no stage before the routed repair ran
  again. adb50f4 changes only the routed repair's rules (Makefile and flow/eco_check.tcl). The
  repair's check was run with the new rule on the first pass's database, which it now refuses
  (FLW-1022, below), and the Makefile's steps after a refused first pass were then taken by hand:
  the routed database put back, the first pass's database and extraction kept as pass 1, and
  ``make eco-pass-2``. That second pass stopped in its setup repair (GRT-0703, below), so
  flow/eco.tcl was given 392c2fc's rule (no buffer removal in the second pass; the clone ran that
  code with an earlier wording of its comment), and from 15:58 ``make eco-pass-2`` and ``make
  signoff SIGNOFF_ARGS=--record`` ran from the first pass's database on. The first pass itself was
  not run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - notes
   * - placement
     - 03:02 to 03:23; 3_place.odb the same as run 21's (md5); 44,170 cells at synthesis, scan
       enable tree 546 buffers in 3 levels to 5,315 pins
   * - clock tree
     - 03:26 to 03:58; balancing: pix_clk port registers -0.149 to +0.912 ns of the mean at ss,
       15 of them driven from the trunk by 7 buffers (FLW-1009) and delayed to -0.148 to -0.002 ns
       on stacked placement; the chains then settled on the legal placement in 4 rounds (15 delay
       buffers taken out, FLW-1020) to -0.111 to +0.143 ns (FLW-0971); hclk -0.149 to +0.170 ns,
       six snapshot_clk leaf groups left at +0.15 to +0.17 ns (FLW-1021); setup +0.502 ns
   * - global route
     - to 04:46; 0 overflow; repair on its estimate: flow SDC -1.832 to -0.679 ns (the hresetn
       bypass paths that only the flow SDC has); one SRAM output (bank 2 slice 2's dout1[11]) got
       18 diodes; setup +0.188 ns
   * - detailed route
     - to 05:21; 0 violations; setup +0.337 ns as extracted
   * - routed repair, pass 1
     - 05:21 to 06:52; 9 SRAM outputs buffered at the pin, 4 clock repeaters, 1,601 cells changed,
       1,842 nets routed again; classes: slew 22 to 7, antennas 76 to 1, clock pins 9 to 0,
       capacitance 6 to 0; first taken (the old rule: no class worse), then refused by the new
       rule: "no worse but leaves slew 7, antenna 1" (FLW-1022)
   * - routed repair, pass 2 (first try)
     - stopped after 80 iterations of setup repair: GRT-0703, no route segment at a pin position;
       the Makefile's fall-back took pass 1 and went on, and was stopped by hand during sign-off,
       since its database was the one that had failed
   * - routed repair, pass 2
     - 15:58 to 16:47, without buffer removal; 2 clock repeaters, 43 cells sized up, 1 buffer and
       7 hold buffers, 444 cells changed, 395 nets routed again, 5 diode rounds (1 net left);
       taken: slew 22 to 0, capacitance 6 to 0, SRAM outputs 7 to 0, clock pins 9 to 0, antennas
       76 to 1, hold +0.021 to +0.050 ns and setup -0.454 to -0.449 ns (flow SDC)
   * - antenna-gates
     - place9293 (buf_1) on net _21447_ made buf_4; 0 nets over the ratio
   * - port-trim
     - no port register over +0.25 ns of the mean at ss as extracted, nothing changed (FLW-1017)
   * - sign-off
     - 16:58 to 17:59 with the own checks; **SIGNOFF PASS**, 29 passed, lock compared; setup
       +0.305 ns at ss, hold +0.051 ns at ff

The first part's sign-off
-------------------------

The sign-off command ran at 07:10 on the database of pass 1 and the two later stages. Its verdict
was SIGNOFF FAIL, 28 passed, failed: electrical. Seven pins were over the 1 ns transition limit at
ss in both modes, all on one net, net12722 (place12731, a buf_4, to sram_in_277 and two buffers,
with three diodes), at 1.169 ns. Setup read +0.200 ns at ss, on bank 2 slice 2's dout1[11] through
the buffer that pass 1 put at that pin.

Cause: the net was the same in the routed database and after pass 1 (the same cells and diodes),
but pass 1 routed it again, and its extraction went from 692 ohm and 0.172 pF to 2,415 ohm and
0.230 pF. The repair judges slew before it routes again, so its own check was the first to see
the net, and that check took any database with no class worse than the routed one: 7 slew pins
against 22. Mend (adb50f4): a first pass that leaves pins that sign-off counts (slew,
capacitance, SRAM output capacitance, fanout or antenna) goes to a second pass, which the check
judges against the routed database again; a refused second pass falls back to the first.

The second pass then stopped in its setup repair with GRT-0703. A trial on a copy of the first
pass's database, with the setup repair's debug output and 3 threads, stopped at the same place,
after its last endpoint; the same pass with buffer removal left out went on. Removing a buffer is
the repair's move that merges two routed nets, and the repair's legalization already records that
taking buffers out stops this route with the same message. Mend (392c2fc): no buffer removal in the
second pass. The debug output also showed why the routed repair did not lift the SRAM read path:
at the first endpoint that the sign-off SDC also has it printed "Endpoint slack -0.472 meets slack
margin 0.450, done" (the flow SDC's worst slack) and made no move there or after (runs/margins.rst,
Run 22).

Result
------

The finish and make signoff's sign-off command ran on the database of pass 2 and the two later
stages. Its verdict was **SIGNOFF PASS** for lens_deconv, 29 passed, with the lock compared, in
both modes at every corner. Its figures line::

   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18 synth_cells=44170
   die_area_um2=6.9909e+06 core_area_um2=6.7392e+06 cell_area_um2=4.343e+05
   wire_length_um=2.946e+06 power_mw=151.57 period_ns=12.5 setup_slack_ns=0.30481
   hold_slack_ns=0.050788 timed_endpoints=28265 exceptions=17 excepted_endpoints=13067
   max_delays_ns=12.5 pixel_rate_mpix_s=80

runs/signoff.csv holds these figures (the same as runs/signoff_run22.csv). A second run of the
command with -v and --only slack, clocks, electrical, ir, power, antenna and routing on the same
database, started while the first was in lvs and drc (its own --out, /var/cache/s15/detail22),
printed the passed items:

- slack: setup +0.305 ns at ss (bank 1 slice 2's dout1[23] to bank1_captured[0][67]), +2.272 ns
  at tt and +2.917 ns at ff in func; hold +0.051 ns at ff in func and shift; in shift setup
  +3.885 ns at ss, on pix_rst_n's 12.5 ns bound.
- clocks: port skew 0.307 ns at ss (pix_clk, 0 of 61 over, u_line_buffer.u_bank2_slice0.
  write_enable_reg at 5.470 against a mean of 5.163 ns), 0.174 ns at tt, 0.111 ns at ff; hclk
  0.180 ns at ss; clock pin transition 115.0 ps at tt against 150 ps (0 of 5,218 over).
- electrical: 0 pins over any limit at every corner and mode; worst SRAM output 21.2 fF against
  27.56 fF at ss.
- ir: 0.74% on VDD (13.2 mV), 0.58% on VSS (10.4 mV); power 151.6 mW at tt with the workload.
- antenna 0 nets; routing 0 violations, 0 of 53,178 nets open, 2,946,000 um of wire.

Own checks on the same database, run by make signoff: the repair check (both passes' classes
above), scan shift through 8 chains (5,218 flops, 0 misses), four-state reset with either reset
first, clock-tree transition (0 of 9,746 pins over 0.5 ns; worst 0.473 ns at ss, 0.305 at tt,
0.226 at ff), scan enable window (setup +25.747 ns, hold +3.478 ns at ss over 5,315 pins), floorplan
check and pin-stage check (worst 32.9 um), and make views (every view built) passed. make
flow-figures failed on the wire-delay figure alone, as on every final run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - global-route WNS against extraction (within 0.3 ns)
     - -0.461 against +0.002 ns, 0.463 apart (missed)
     - +0.188 against +0.337 ns, 0.149 apart (met)
   * - wire delay within 10% on nets over 300 um (90%)
     - 679 of 2,003 (33.9%, missed)
     - 675 of 2,001 (33.7%, missed)
   * - setup by stage: placement, post-tree, global route, routed, after repair (ns)
     - +0.521, -0.088, -0.461, +0.002, +0.438
     - +0.521, +0.502, +0.188, +0.337, +0.305
   * - pix_clk port registers against the mean at ss: tree, global route, routed, final (ns)
     - up to +1.052, +1.081, +1.060, +0.317 (scripts/port_arrival.tcl run on run 21's databases after that run)
     - -0.111 to +0.143, -0.234 to +0.176, -0.197 to +0.252, -0.209 to +0.307
   * - port-trim
     - 26 chain buffers taken out
     - nothing changed

Every guard band held (runs/margins.rst, Run 22): placement lost 0.184 ns to the routed design
against 0.50, the tree 0.165 against 0.35, global route gained 0.149 against a band of 0.20, and the
routed repair read 0.002 ns below sign-off against 0.05. Each pix_clk port register's arrival against
the mean after the tree lies within -0.241 to +0.110 ns of its arrival on the routed database
before repair (global route -0.334 to +0.139 ns), where run 21's trunk-driven registers read 0.74
to 1.06 ns late as extracted; no stage from the tree on repairs paths from those registers that the
routed design does not have; the tree step's settling of the delay chains on the
legal placement and its fitted clock wire (7796350) made that.

After the run, 51438ba took port-trim out of make final, since on run 22 it changed nothing and
wrote no database; make final now builds run 22's final database from the same repaired one. The
stage stays as make port-trim. signoff run --release on run 22's database then passed, 30 checks
with the lock and the record among them (runs/release_run22.rst).

Not met or not done
-------------------

- The wire-delay figure (33.7% against 90%), as on every final run; signoff/pending keeps it.
- The release target of 0.40 ns at sign-off (+0.305 ns; run 21 +0.438 ns): the routed repair made
  no move on the SRAM read paths (runs/margins.rst, Run 22).
- The first part's pass 1 was not run again with the new rule; the rule was applied to its
  database by hand, as the record says above. The second pass's first try and the trial were not
  repeated with buffer removal on.
