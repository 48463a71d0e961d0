Release run on run 22
=====================

``signoff run signoff/lens_deconv.toml -D flow=/work/f22_lens/build/flow --release --out
/var/cache/s15/release22`` in run 22's clone, fast-forwarded to 30da64a (the commits after the
run change only the routed repair's comment, make final's port-trim step, which changed nothing on
run 22, and records), started at 18:48 on run 22's finished database (runs/signoff_run22.rst).
runs/signoff.csv of the clone held run 22's record, which make signoff had written with --record,
so the record check compared the database with its own run's figures. The clone lay beside the
locked limits, and the lock was compared and passed. Its summary lines as printed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 21 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  crossings    9 of 9 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  placement    4 of 4 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  antenna      1 of 1 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  electrical   19 of 19 items passed, 364 s
   PASS  corners      12 of 12 items passed, 367 s
   PASS  slack        45 of 45 items passed, 367 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  macros       11 of 11 items passed, 492 s
   PASS  power        4 of 4 items passed, 541 s
   PASS  clocks       16 of 16 items passed, 547 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  sdc          23 of 23 items passed, 548 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 661 s
   PASS  constrained  19 of 19 items passed, 669 s
   PASS  rtl          6 of 6 items passed, 799 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  lvs          11 of 11 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 2269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18 synth_cells=44170 die_area_um2=6.9909e+06 core_area_um2=6.7392e+06 cell_area_um2=4.343e+05 wire_length_um=2.946e+06 power_mw=151.57 period_ns=12.5 setup_slack_ns=0.30481 hold_slack_ns=0.050788 timed_endpoints=28265 exceptions=17 excepted_endpoints=13067 max_delays_ns=12.5 pixel_rate_mpix_s=80
   SIGNOFF PASS lens_deconv: 30 passed; not applicable: frozen, rebuilt, levels, faults
