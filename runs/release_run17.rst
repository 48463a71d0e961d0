Release run on run 17
=====================

``signoff run signoff/lens_deconv.toml -D flow=build/flow --out build/signoff/release --release`` in
run 17's clone (commit 51b0384, runs/signoff_run17.rst), started by the same script right after make
signoff ended at 20:53, on run 17's finished database in build/flow. runs/signoff.csv of the clone
held run 17's record, which make signoff had just written with --record, so the record check
compared the database with its own run's figures; the checkout's runs/signoff.csv stays run 14's,
since 1.1 is not released. The clone lay beside the locked limits, and the lock was compared and
passed. The run ended at 21:21 with exit status 0. This is the sign-off command's verdict on run 17's
database; it does not release 1.1, which stays unreleased by its release rule (README). Its summary
lines as printed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  slack        45 of 45 items passed, 237 s
   PASS  macros       11 of 11 items passed, 246 s
   PASS  gatesim      24 of 24 items passed, 261 s
   PASS  power        4 of 4 items passed, 306 s
   PASS  constrained  19 of 19 items passed, 336 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  sdc          23 of 23 items passed, 337 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  rtl          6 of 6 items passed, 552 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  lvs          11 of 11 items passed, 933 s
   PASS  drc          3 of 3 items passed, 1710 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lens_deconv: 30 passed; not applicable: frozen, rebuilt, levels, faults
