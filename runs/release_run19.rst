Release run on run 19
=====================

``signoff run signoff/lens_deconv.toml -D flow=build/flow --out build/signoff/release --release`` in
run 19's clone (commit 57ea0be, runs/signoff_run19.rst), started by the same script right after make
signoff ended at 19:02, on run 19's finished database in build/flow. runs/signoff.csv of the clone
held run 19's record, which make signoff had just written with --record, so the record check
compared the database with its own run's figures; the checkout's runs/signoff.csv is now that
record, since 1.2 is released. The clone lay beside the locked limits, and the lock was compared and
passed. The run ended at 19:44 with exit status 0. Its summary lines as printed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 17 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  gatesim      24 of 24 items passed, 272 s
   PASS  slack        45 of 45 items passed, 272 s
   PASS  corners      12 of 12 items passed, 273 s
   PASS  grid         7 of 7 items passed, 288 s
   PASS  antenna      1 of 1 items passed, 303 s
   PASS  macros       11 of 11 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  clocks       16 of 16 items passed, 400 s
   PASS  sdc          23 of 23 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 459 s
   PASS  power        4 of 4 items passed, 470 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  rtl          6 of 6 items passed, 767 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  lvs          11 of 11 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 2553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lens_deconv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the lock and the record among them. Release 1.2 is the release (README).
