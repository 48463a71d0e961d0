Run 10: make signoff from a clean checkout
==========================================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 01b88f5 with an empty
build/ (8 threads), started at 23:49 and ended at 03:01 (3 h 13 min, sign-off and own checks included). It is the first full run with the outline
fixed as numbers, a driver at every SRAM input pin, the north and south macro rows off the core
edge, the wire RC fitted to route-8's extraction, the stage guard bands of runs/margins.rst, the
balancing of commit c0abec7 (scan ports, clock pins to 0.17 ns) and the new repair on the routed
database.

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
     - 18 min
     - +0.15
     -
     - flow SDC at both corners after repair to the 0.15 ns band; 483 pins buffered, 85 tie cells moved
   * - clock tree
     - 28 min
     - +0.08
     - +0.05
     - flow SDC after repair to the 0.05 ns band; 395 hold buffers
   * - global route
     - 32 min
     - -0.076
     - -0.530
     - func on global-route parasitics; antenna repair ended at 0 nets; the hold miss is a scan path between capture registers of two banks at ss, made after the stage's own hold repair by its antenna repair and legalization
   * - detailed route
     - 42 min
     - -0.587
     - -0.015
     - flow SDC on the kit's extraction; 0 router violations, 0 open pins, 59 nets over the antenna ratio, 90 slew misses
   * - repair on the routed database
     - 37 min
     - -3.121
     - +0.050
     - refused by its own check (see runs/eco.rst); the finish took the routed database as it was

Sign-off
--------

The whole sign-off command ran on the routed database without the repair::

   SIGNOFF FAIL lens_deconv (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, power, ir, lvs, parasitics; open: antenna, slack, clocks, electrical

- rtl, structure, crossings, equiv, gatesim, power and ir could not run. The flow named each SRAM pin
  buffer and its output net alike (sram_in_N), and Yosys stopped on the written netlist::

     final.v:201305: ERROR: Failed to detect width for identifier \sram_in_32!

  The own scan shift simulation failed on the same netlist (``'sram_in_99' has already been declared
  in this scope``). Fixed in commit 3318e45 (nets named sram_pin_N); the repair on the routed
  database renames them in older databases.
- routing, lvs and parasitics failed only because their pending rows no longer hold: no net is
  open, LVS matches and every net is extracted.
- drc passed (3 of 3), and so did goals (die_area_um2 6,990,885 um2), placement, macros, grid,
  corners, sdc, constrained, exceptions, size, bench, coverage and mutants.
- antenna: 59 nets over the ratio, all at standard-cell inputs (for example _01348_ on met1 at
  place10572/A, 645 against 400). Global route had left none; the detailed router's detours made
  them.
- slack: setup in func at ss -0.584 ns, pix_in_valid to u_line_buffer.u_bank0_slice0.read_enable_reg
  (54 endpoints); hold at ff -0.018 ns, scan_in[5] to u_limiter.neighbour_4[0][25]_reg/SCD.
- electrical: 90 pins over 1.0 ns at ss, worst _58579_/A at 3.54 ns on pix_in_valid's net, and
  5 SRAM read-data pins over their capacitance (dout1[21] of bank 1 slice 2, 38.0 fF against
  27.6 fF).
- clocks: port skew 0.750 ns at ss (u_line_buffer.bank0_captured[0][22]_reg 5.891 ns against a mean
  of 5.141 ns); 2 of 178 port registers over. Clock pins at tt meet 150 ps.

Own checks on the same database: four-state reset simulation PASS; scan shift simulation could not
build the netlist (above); clock-tree transition FAIL (58 tree pins over 0.5 ns at ss,
worst 0.601 ns at clkbuf_4_15_0_pix_clk/A; none at tt and ff); flow figures: global-route WNS within
0.256 ns of extraction (met), wire delay of nets over 300 um 456 of 1,289 within 10% (35.4%, missed);
floorplan check FAIL at that commit's 20 um (din0[7] of the coefficient macro at 20.46 um, within the
30 um of commit 1e44547); make views built every view; the repair's own check failed (refused).

eco-10
------

eco-10 is run 10's routed database after the repair of commit 3318e45 (runs/eco.rst), finished to
GDS in the same work folder and signed off with ``signoff run signoff/lens_deconv.toml -D
flow=build/eco10`` (pending list of run 10's commit)::

   SIGNOFF FAIL lens_deconv (not signed off): 22 passed; failed: routing, lvs, parasitics, slack,
   record; open: antenna, clocks, electrical

- routing, lvs, parasitics and slack failed only on their pending rows, which no longer hold. With
  the rows taken out (commit c5f613e), ``--only parasitics,slack,routing,antenna,electrical,clocks``
  passed parasitics, slack (45 of 45) and routing; lvs was not run again.
- record failed because runs/signoff.csv holds the figures of run 10, the recorded clean run.
- slack: setup +0.343 ns at ss, +1.752 ns at tt, +2.336 ns at ff in func; hold +0.051 ns at ff in
  func and shift.
- drc 3 of 3, ir 0.72% on VDD (13.0 mV) and 0.56% on VSS, power 145.8 mW, cell area 402,710 um2,
  equiv, rtl, structure, crossings and gatesim (24 of 24) all passed.
- antenna: 4 nets. electrical: 69 slew pins at ss (worst ANTENNA_1468/DIODE 1.705 ns), 16 at tt, 5 SRAM
  read-data pins over capacitance. clocks: port skew 0.780 ns (u_line_buffer.bank0_captured[0][22]_reg).

Own checks on eco-10: scan shift simulation PASS (8 chains, 5,235 flops); floorplan check PASS (0
findings at 30 um); clock-tree transition FAIL (57 tree pins over 0.5 ns at ss, worst 0.599 ns at
clkbuf_4_15_0_pix_clk/A, none at tt and ff); make views built every view (VIEWS_ODB of eco-10). The
four-state reset simulation runs on the synthesized netlist, the same as run 10's (PASS).
