Release run on run 21
=====================

``signoff run signoff/lens_deconv.toml -D flow=/work/f21_lens/build/flow --release --out
build/signoff/release21`` in run 21's clone (commit 07ab94d, runs/signoff_run21.rst), started at 21:05
after make signoff's sign-off command had passed, on run 21's finished database, while its own
checks were still running. runs/signoff.csv of the clone held run 21's record, which make signoff
had just written with --record, so the record check compared the database with its own run's
figures. The clone lay beside the locked limits, and the lock was compared and passed. Its summary
lines as printed:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  crossings    9 of 9 items passed, 209 s
   PASS  grid         7 of 7 items passed, 212 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  antenna      1 of 1 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  corners      12 of 12 items passed, 292 s
   PASS  slack        45 of 45 items passed, 293 s
   PASS  macros       11 of 11 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 389 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  exceptions   3 of 3 items passed, 436 s
   PASS  sdc          23 of 23 items passed, 436 s
   PASS  routing      6 of 6 items passed, 474 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  rtl          6 of 6 items passed, 628 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  lvs          11 of 11 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 2208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18 synth_cells=44170 die_area_um2=6.9909e+06 core_area_um2=6.7392e+06 cell_area_um2=4.3131e+05 wire_length_um=2.9437e+06 power_mw=151.34 period_ns=12.5 setup_slack_ns=0.43812 hold_slack_ns=0.049751 timed_endpoints=28255 exceptions=17 excepted_endpoints=13047 max_delays_ns=12.5 pixel_rate_mpix_s=80
   SIGNOFF PASS lens_deconv: 30 passed; not applicable: frozen, rebuilt, levels, faults
