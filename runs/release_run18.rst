Release run on run 18
=====================

``signoff run signoff/lens_deconv.toml -D flow=build/flow --out build/signoff/release --release`` in
run 18's clone (commit 3bfcc47, runs/signoff_run18.rst), started by the same script right after make
signoff ended at 09:26, on run 18's finished database in build/flow. runs/signoff.csv of the clone
held run 18's record, which make signoff had just written with --record, so the record check
compared the database with its own run's figures; the checkout's runs/signoff.csv stays run 14's,
since 1.2 is not released. The clone lay beside the locked limits, and the lock was compared and
passed. The run ended at 10:09 with exit status 1. Its summary lines as printed:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  crossings    6 of 6 items passed, 130 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  placement    4 of 4 items passed, 277 s
   PASS  antenna      1 of 1 items passed, 355 s
   PASS  grid         7 of 7 items passed, 441 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  parasitics   3 of 3 items passed, 494 s
   FAIL  electrical   17 of 19 items passed, 494 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.03 ns (at most 1), ANTENNA_643/DIODE 1.03 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.03 ns (at most 1), ANTENNA_643/DIODE 1.03 ns (at most 1)
   PASS  slack        45 of 45 items passed, 498 s
   PASS  corners      12 of 12 items passed, 498 s
   PASS  power        4 of 4 items passed, 506 s
   PASS  macros       11 of 11 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 601 s
   PASS  constrained  19 of 19 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 633 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 657 s
   PASS  sdc          23 of 23 items passed, 691 s
   PASS  rtl          6 of 6 items passed, 863 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  lvs          11 of 11 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 2614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lens_deconv (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The one failure is the transition miss of make signoff's own sign-off, on the same three pins. Run 18
is not signed off, and release 1.0 stays the release (README).
