Run 12: make signoff from a clean checkout
==========================================

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty build/ (8 threads),
started at 06:27 on commit aad03e0. During its detailed route the clone was fast-forwarded twice,
to 6598713, which changes only flow/eco.tcl, and to e4c9a67, which changes only signoff/pending.
The repair on the routed database is the first stage to read flow/eco.tcl and sign-off the first to
read the pending list, so every stage ran the flow of commit e4c9a67. A clean run started on
e4c9a67 itself was not made. The flow gives the same figures from run to run: run 11, a clean run of commit d065b26 that
was stopped in detailed route, repeated run 10's tree step to the picosecond, and run 12's tree
and global-route steps on 8 threads gave the same figures as the work folder wA on 4.

It ended at 11:19 (4 h 53 min), make exiting with an error because sign-off and two own checks failed.

It is the first full run with the scan chains started and ended on free registers (commit ad4cbe3,
runs/clock_tree.rst) and with the repair on the routed database of runs/eco.rst (design repair on
the extraction, buffers at SRAM outputs, antenna rounds after its route).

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
     - 26 min
     - +0.19
     -
     - flow SDC at both corners after repair to the 0.15 ns band; 483 SRAM pins buffered, 85 tie cells moved
   * - clock tree
     - 36 min
     - +0.01
     - +0.05
     - flow SDC after repair to the 0.05 ns band; 561 hold buffers; pix_clk port registers -0.146 to +0.047 ns of the mean
   * - global route
     - 44 min
     - +0.02
     - -0.04
     - flow SDC on global-route parasitics, 0 overflow; antenna rounds inserted 1,392 to 10 diodes
   * - detailed route
     - 60 min
     - +0.220
     - +0.010
     - flow SDC on the kit's extraction; 0 router violations, 0 open pins, 68 nets over the antenna ratio, 165 slew, 4 capacitance and 23 fanout misses
   * - repair on the routed database
     - 78 min
     - +0.216
     - +0.036
     - taken by its check; 956 cells changed, 1,590 nets routed again, antenna rounds at 24, 1 and 0 nets; 12 slew and 4 fanout misses left

The detailed route and the repair ran beside other jobs on the machine (a CI dry run, the trials of
wB and a clean run of d065b26 that was stopped), so their wall times are longer than on a quiet
machine. The check of the repair::

   eco setup_wns           0.220        0.216
   eco setup_tns           0.000        0.000
   eco hold_wns            0.010        0.036
   eco slew                  165           12
   eco capacitance             4            0
   eco fanout                 23            4
   eco antenna                68            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

Sign-off
--------

The sign-off command ran on the finished database inside make signoff (35 min)::

   SIGNOFF FAIL lens_deconv (not signed off): 27 passed; failed: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

- slack passed (45 of 45): setup in func +0.401 ns at ss, +1.903 ns at tt, +2.425 ns at ff; hold
  +0.036 ns at ff in func and shift. Shift setup is +4.350 ns at ss.
- antenna passed (0 nets), and so did drc (3 of 3), lvs (11 of 11), routing and parasitics.
- clocks passed (16 of 16): port skew 0.281 ns against 0.5 ns. Clock pins meet 150 ps at tt
  (worst 0.119 ns).
- ir passed: 0.71% on VDD (12.8 mV) and 0.56% on VSS (10.0 mV). power: 145.1 mW at tt with the
  workload's activity, 106.5 mW of it in the SRAMs.
- goals passed (die_area_um2 6,990,885 um2), and so did rtl, structure, crossings, equiv, gatesim
  (24 of 24), bench, coverage, mutants, placement, macros, grid, corners, sdc, constrained,
  exceptions and size. Cell area 405,852 um2 (53,517 cells placed).
- electrical failed: 12 pins over 1.0 ns at ss in func and shift, on four nets (worst place11512/A
  and _64465_/A at 1.088 ns, _65150_/B at 1.082 ns, _54435_/A and three diodes at 1.069 ns), and one
  SRAM read-data pin over its capacitance (u_line_buffer.u_bank0_slice2.u_sram/dout1[8], 27.67 fF
  against 27.56 fF). tt and ff pass.
- record: --record wrote 16 figures to runs/signoff.csv.

Own checks on the same database: the repair's own check passed (taken); scan shift simulation PASS
(8 chains, 5,235 flops, 0 misses); four-state reset simulation PASS with either reset first;
floorplan check PASS (0 findings, 568 SRAM input pins driven from within 30 um); clock-tree transition
FAIL (64 tree pins over 0.5 ns at ss, worst 0.666 ns at clkbuf_4_10__f_u_window.u_window_gate.gclk/A;
none at tt and ff); flow figures FAIL (global-route WNS +0.018 ns against +0.511 ns extracted,
0.493 ns apart; wire delay within 10% on 413 of 1,320 long nets, 31.3%); make views built every view (GDS, abstract, netlists, SPEF and Liberty at three corners, port SDC for both modes).
The stage guard bands held (runs/margins.rst).
