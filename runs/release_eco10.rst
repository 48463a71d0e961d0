Release run on eco-10
=====================

``signoff run signoff/lens_deconv.toml -D flow=build/eco10 --release --out build/signoff/eco10_release``
on eco-10, run 10's routed database after the repair of commit 3318e45. In a release run nothing may
be open, so every pending item counts as a failure. It ran with the pending list of run 10's commit,
whose routing, lvs, parasitics and slack rows no longer hold on eco-10 and were removed afterwards
(commit c5f613e). Its summary lines as printed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 13 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  bench        16 of 16 items passed, 179 s
   FAIL  antenna      0 of 1 items passed, 259 s
   PASS  placement    4 of 4 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  grid         7 of 7 items passed, 315 s
   FAIL  parasitics   3 of 4 items passed, 386 s
   FAIL  electrical   9 of 19 items passed, 387 s
   PASS  corners      12 of 12 items passed, 387 s
   FAIL  slack        45 of 46 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  macros       11 of 11 items passed, 437 s
   PASS  power        4 of 4 items passed, 497 s
   FAIL  clocks       15 of 16 items passed, 497 s
   PASS  constrained  19 of 19 items passed, 497 s
   PASS  exceptions   3 of 3 items passed, 497 s
   PASS  sdc          23 of 23 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 531 s
   FAIL  routing      6 of 7 items passed, 535 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  ir           2 of 2 items passed, 779 s
   FAIL  lvs          11 of 12 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL lens_deconv (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The release is not signed off. The failures that stand on eco-10 are antenna (4 nets), electrical
(69 slew and 5 capacitance pins), clocks (port skew 0.780 ns) and record (runs/signoff.csv holds run
10's figures); the routing, lvs, parasitics and slack failures were pending rows only.
