Run 17: the third final run of release 1.1
==========================================

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main with an empty build/, 12
threads, started at 16:28 from commit 8c41e3a. The clone lay beside the locked limits, so the lock
was compared. At 16:35, during placement, the clone was fast-forwarded to 51b0384 (``git merge
--ff-only``). That commit changes flow/route_post_grt.tcl and flow/grt_repair.tcl and adds
flow/grt_common.tcl; the global-route stage is the first to read any of them, and it started at
17:25, so every stage of run 17 is that of a clean run of 51b0384. The Makefile is the same in both
commits. Nothing else touched the clone while it ran.

Its flow is run 16's with the count of 2d692f7 (antenna diodes left out of the fanout class of the
repair's check) and the repair on the global-route estimate of 8c41e3a and 51b0384
(flow/grt_repair.tcl, runs/long_wires.rst): after the global-route stage, in a session of its own,
design repair on the global-route parasitics, setup repair at the stage's band and one antenna
round.

Make signoff ended at 20:53 (4 h 25 min) with **SIGNOFF PASS** from the sign-off command, lock
compared, and exit status 2, because the flow-figures check failed on the wire-delay figure. The
global-route figure is met (0.086 ns apart). The release run followed on the same database
(runs/release_run17.rst).

Stages
------

Times from the files of the run's log folder. Setup and hold: for placement and the tree, make
flow-figures (func at ss_100C_1v60 alone); from global route on, the stage's own log (flow SDC, both
corners); for sign-off, the sign-off command.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis to placement
     - 23 min
     - +0.194
     -
     - global placement and resizing logs equal to run 16's
   * - clock tree
     - 34 min
     - +0.052
     -
     - log equal to run 16's
   * - global route
     - 52 min
     - -0.101
     - -0.004
     - log equal to run 16's but for times, folders and the end-of-stage timing report, which moved
       to the next step
   * - repair on the global-route estimate
     - 2 min
     - +0.018
     - -0.004
     - log equal to trial r17c's: design repair -0.101 to -0.055 ns, slew pins 138 to 0 (31 buffers
       on 25 nets), setup repair to +0.018 ns, one antenna round (5 diodes, 0 nets left); two SRAM
       outputs stay over their capacitance limit on the estimate (0.08 and 0.07 pF)
   * - detailed route
     - 41 min
     - +0.086
     - +0.027
     - 0 router violations, 0 open nets; 20 slew, 0 capacitance, 0 SRAM output, 0 fanout and 65
       antenna misses (run 16: 121, 0, 0, 3 and 71; run 14: 134, 1, 2, 15 and 73)
   * - repair on the routed database
     - 69 min
     - +0.082
     - +0.048
     - 623 cells changed and 1,241 nets routed again (run 16: 741 and 1,380; run 14: 883 and 1,496);
       antenna rounds at 16, 2, 1 and 0 nets; every class at 0; taken by its check
   * - finish
     - 2 min
     -
     -
     -
   * - sign-off
     - 31 min
     - +0.101
     - +0.048
     - SIGNOFF PASS, 29 passed
   * - own checks and views
     - 11 min
     -
     -
     - all pass but the flow figures (wire delay)

Sign-off
--------

::

   SIGNOFF PASS lens_deconv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- slack passed: setup +0.101 ns at ss_100C_1v60 (pix_in_line_start to
  u_frame_control.write_slot[2]_reg), +2.208 ns at tt_025C_1v80, +2.868 ns at ff_n40C_1v95 in func;
  hold +0.048 ns at ff_n40C_1v95 in func and shift (row_select[43]_reg to column[3]_reg). Shift setup
  +4.401 ns at ss.
- electrical passed (19 of 19): 0 pins over any limit; worst SRAM output load 24.2 fF against 27.56
  fF; fanout at most 20.
- antenna passed (0 nets), drc passed, lvs passed (487,538 instances compared, SRAMs as black boxes),
  routing passed (0 router violations, 0 of 51,411 nets open, 2,406,952 um of wire).
- clocks passed: port skew 0.277 ns at ss (pix_clk, 0 of 177 over; u_output_stage.read_pointer[3]_reg)
  and 0.152 ns (hclk); clock pin transition 125.8 ps at tt against 150 ps.
- ir passed: 0.71% on VDD (12.9 mV), 0.56% on VSS (10.1 mV); power 145.5 mW at tt, 106.5 mW of it in
  the SRAMs, 17.8 mW in the clock network.
- lock passed (2 of 2): the project's limits equal the locked ones.
- goals passed (die_area_um2 6,990,885 um2), and so did size (44,010 cells at synthesis), design,
  structure, equiv, crossings, bench, coverage, placement, grid, parasitics, corners, gatesim, macros,
  power, constrained, exceptions, sdc, mutants and rtl.
- record: --record wrote the figures to runs/signoff.csv of the clone; they are committed as
  runs/signoff_run17.csv. runs/signoff.csv stays run 14's, the record of release 1.0, since 1.1 is not
  released (README).

Own checks
----------

On the same database, inside the same make:

- the repair's own check PASS: repaired database taken (setup +0.086 to +0.082 ns, hold +0.027 to
  +0.048 ns, slew 20 to 0, antenna 65 to 0, every other class 0 before and after);
- scan shift simulation PASS (8 chains, 5,235 flops);
- four-state reset simulation PASS with either reset released first;
- clock-tree transition PASS: 0 of 10,079 clock pins over 0.5 ns at every corner and mode, worst
  0.466 ns at ss, 0.301 ns at tt, 0.222 ns at ff (run 14: 0.472, 0.311, 0.231);
- flow figures FAIL on the wire-delay figure alone: setup WNS at ss in func +0.018 ns at global route
  against +0.104 ns on the routed database before its repair, 0.086 ns apart (met; run 14: 0.437,
  run 16: 0.452); 449 of 1,334 nets over 300 um within 10% (33.7%, run 14: 32.9%, run 16: 33.0%);
- floorplan check PASS (0 findings);
- make views built every view.

Drift by stage from make flow-figures (func at ss_100C_1v60 alone): placement +0.194, post-tree
+0.052, global route +0.018, detailed route +0.104, after the repair +0.101 ns (runs/margins.rst).

Where setup went
----------------

The worst path at sign-off, pix_in_line_start to u_frame_control.write_slot[2]_reg, is the one that
trial d17 traced (runs/long_wires.rst): the design repair on the global-route estimate put a buf_16
(wire14649) on the 2 mm pix_in_line_start net for a slew miss of 1.18 ns that only the estimate
sees, since the net has few neighbours and extracts about a third below the fitted capacitance. The
buffer closes the estimate's gap on this path from the routed side, and costs it about 0.25 ns.
Run 16's routed database had the same endpoint at +0.350 ns through pix_in_frame_start. Run 17 is
therefore 0.26 ns short of run 14's setup slack at ss (+0.101 against +0.361 ns), with both above
zero. The repair on the routed database repairs setup only below its band of 0.05 ns, so it left
the path as it was.

Other figures of run 17 that read worse than run 14's, each within its limit: hold +0.048 against
+0.049 ns, clock pin transition 125.8 against 123.8 ps, cell area 405,209 against 404,686 um2.
Better: port skew 0.277 against 0.310 ns, setup at tt +2.208 against +1.904 ns, the global-route
figure (met), the wire-delay figure (33.7% against 32.9%), the misses that reach the routed repair
and the cells it changes (above).

After the run
-------------

make picture-routed drew runs/layout_run17.png from the final database. make wire-delay-split and
the wire RC fit (scripts/fit_wire_rc.tcl and scripts/fit_wire_rc.py on 5_3_fillcell.odb and the
repair's first extraction, all nets and nets over 300 um: runs/wire_rc_fit_run17.csv and
runs/wire_rc_fit_run17_long.csv) were run on the run's build after make signoff
(runs/correlation.rst).
