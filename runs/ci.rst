CI dry runs
===========

``.ci/run`` calls ``make ci``, which runs ``signoff run --only lock,design,bench,coverage,mutants``
beside the flow through placement and its checks and ``signoff run --early`` on the placed
database (runs/flow_checks.rst). CI aims at 20 minutes. Each dry run below ran on a clean clone
with an empty HOME, at the commit named. The dates of the dry runs were not recorded, and none of
them has a row in runs/runs.csv.

.. list-table::
   :header-rows: 1

   * - commit
     - minutes
     - result
     - machine
   * - 01b88f5
     - 19.4
     - failed (floorplan check failed at 20 um)
     -
   * - 1e44547
     - 22
     - passed
     -
   * - 3318e45
     - 28
     - passed
     - loaded
   * - b441ab1
     - 22
     - passed
     -
   * - 6598713
     - 27
     - passed
     - beside other runs
   * - 35ccd4c
     - 31
     - passed
     - beside other runs
   * - 146b888
     - 24
     - passed
     -
   * - c1b4da9
     - 27
     - passed
     - beside a release run
   * - 86780cb
     - 28
     - passed
     - beside a flow run
   * - 4a89589
     - 30
     - passed
     - beside a trial
   * - ed86453
     - 32
     - passed
     - beside run 16's global route
   * - 3d859bf
     - 27
     - passed
     -
   * - 2299890
     - 24
     - passed
     - beside run 17
   * - 38e9d0e
     - 20
     - passed
     -
   * - 6adcc9e
     - 26
     - passed
     - beside trials t20 and t20c; the pin stage's first CI placement (15 registers within 32.7 um)
   * - 9e5f548
     - 31
     - passed
     - beside trial t20's routed repair; placement margin of 0.50 ns
   * - 6aa66d4
     - 27
     - passed
     - at nice 19 beside the final run of release 1.2 (run 18) at 12 threads; the lock is not applicable in a clone without the locked limits beside it
   * - 2165ca4
     - 24
     - passed
     - at nice 19 beside trial c18 at 12 threads
   * - a6567fe
     - 27
     - passed
     - at nice 19 beside run 19 at 12 threads; placement margin of 0.55 ns, the routed repair's clock class
   * - e004111
     - 30
     - passed
     - the release commit of 1.2's records; the commits after it change only the integration manual and this record
   * - 5fc17ca
     - 26
     - passed
     - at nice 19 beside run 21's routed repair; shift.sdc with scan_en bounded from its port, and the flow check passing endpoints reached only from bounded ports, which failed the landing after 275bec6 (2 reset-bypass data pins in shift)
   * - 4005b8c
     - 22
     - passed
     - the stages after the routed repair and the shift crossings of the resets; the commit after it changes only records and the README
   * - 30da64a
     - 28
     - passed
     - beside the release run on run 22's database; the routed repair's two-pass rule and make final without port-trim (stages after placement, which CI does not run)
   * - 96b751f
     - 25.8
     - passed
     - alone; the bench test busy_reset in the bench's last run (bench 313 s, coverage 327 s, mutants 599 s)

The dry run at 01b88f5 failed in the floorplan check, and the 23 from 1e44547 on passed.
The CI of the landing after 275bec6 failed in the flow check on shift.sdc, where no dry run had been
made; the dry run at 5fc17ca passed.
Only the one at 38e9d0e passed within the 20-minute aim. An empty machine entry means that no
other load was noted with the time.
