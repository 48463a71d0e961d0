Run 19: the final run of release 1.2 with the clock gate driver
===============================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main with an empty build/, 12
threads, started at 15:10 from commit 57ea0be and not touched while it runs. The clone lies beside
the locked limits, so the lock is compared. Its design is the RTL of e334247 with the pin stage. Its
flow is run 18's with three changes made before it started: the clock gate driver
(flow/cts_post.tcl, commit 3bf0933), the routed repair's clock class (below) and the merge check
(below), with the margins derived from trial c18 (placement 0.55, post-tree 0.50, global route
0.40, routed repair 0.45 ns; runs/margins.rst). The release run follows on the same database.

This record is written while the run is going. Its verdict and figures are added when it ends.

Trial c18's DRC and LVS failures, traced
----------------------------------------

Trial c18 (runs/signoff_run18.rst, runs/runs.csv) ran the flow with the clock gate driver in a copy
of run 18's build folder, /var/cache/c18/repo/build, made with ``cp -a`` from /var/cache/f9/build.
Its sign-off run failed drc and lvs: gds/cells found 483,618 cells of the database not at their
place in the GDS, and the kit's deck found 0.3 million li, licon and mcon spacing errors.

What was read:

- c18's merge log (logs/.../6_1_merge.log) has 149 lines ``Macro not found in LEF file:
  sky130_fd_sc_hd__... - creating dummy macro``, one for each standard cell type; run 18's has none.
- The copied objects/.../klayout.lyt is run 18's, byte for byte. It names the cell library's LEF
  relative to the results folder, nine folders up (``../`` nine times, then
  opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef). From run 18's results folder,
  eight folders deep, that is the library's LEF. From c18's, ten folders deep, it is
  /var/opt/orfs/..., which does not exist. The SRAM and technology LEFs are named within build/ and
  were found.
- ORFS makes klayout.lyt from the platform's template and klayout_tech.lef only, so a copied build
  folder keeps the file written for its first place.
- Without the cells' LEF, klayout had no cell sizes to place the DEF's flipped cells by. That
  flipped cells then land off their places and overlap their neighbours is an inference from this,
  not checked cell by cell; the check below shows that the LEF alone decides both failures.
- Every stage after the routed repair did its work again in c18: 6_1_fill.odb, 6_final.odb,
  6_final.def and the merged GDS are all newer than c18's 5_route.odb, and the finish log streams
  c18's own 6_final.def. No stage was kept as up to date after its input changed.

Check of the finding, on c18's folder: klayout.lyt was deleted and made again in place by ORFS, with
ten ``../``; the GDS was streamed again from the same 6_final.def (0 cells without LEF in the merge
log); ``signoff run --only lvs,drc`` on that GDS, with its own output folder, then passed lvs (11 of
11 items) and drc (3 of 3 items, with the note that density was not checked).

The cause is the copy alone. A fresh clone, as every final run uses, makes klayout.lyt in its own
folder. The flow now refuses a merge whose log shows a cell without its LEF (``make
gds-merge-check``, run by ``make final`` after finish): on c18's merge log it fails ("149 cells
merged without their LEF"), on run 18's it passes, and with no log it fails.

The routed repair's clock class
-------------------------------

Run 18's routed repair took a database with three clock pins at 1.03 ns, because its check counted
them only among the slew class, which fell from 42 to 3. The check (flow/eco_check.tcl) now counts
the pins of the clock network (scripts/clock_pins.tcl, the same walk as the clock-tree transition
check) over 0.5 ns at the slow corner on the repair's own extraction as a class of its own,
``clock_slew``, which must be zero whatever the database before held. A database that misses it is
refused, and the error names the pins. Run on run 18's repaired database and extraction in a
scratch folder (make's ``run`` target with RUN_SCRIPT=flow/eco_check.tcl), it failed::

   eco clock_slew              -            3
   [ERROR FLW-0986] the repaired database is worse in: clock_slew; clock pins over 0.5 ns:
   clkbuf_0_u_line_buffer.u_capture_gate2.gclk/A 1.030 ns, ANTENNA_643/DIODE 1.030 ns,
   u_line_buffer.u_capture_gate2.u_cell/GCLK 1.025 ns

Run 18's record of the database before the repair has no value for the new class, shown as ``-``.
The clock-tree transition check, now on the shared walk, reads run 18's final database as before:
9,032 pins, worst 1.030 ns at ss, 3 over 0.5 ns.

The capture gate's net by stage on trial c18
--------------------------------------------

``make clock-by-stage`` (the stage script, func at ss_100C_1v60 alone) on c18's databases, after
the tree and at global route on the set-up's wire RC, the routed database before its repair on the
repair's first extraction, and the final database on c18's sign-off extraction. The driver is
u_line_buffer.u_capture_gate2.gclk_driver12554, and the 438 um net runs from it to the tree's root:

.. list-table::
   :header-rows: 1

   * - stage
     - gate output GCLK (ns)
     - root buffer clkbuf_0 input (ns)
     - worst clock pin of the block (ns)
   * - after the tree
     - 0.085
     - 0.144
     - 0.437
   * - global route
     - 0.086
     - 0.489
     - 0.609 (tree_transition_buffer_1_1412619/A, on the estimate)
   * - detailed route
     - 0.084
     - 0.360
     - 0.450
   * - final (c18's sign-off extraction)
     - 0.084
     - 0.348
     - 0.455

Run 18's net read 0.361, 1.45, 1.06 and 1.030 ns at the same stages (runs/signoff_run18.rst).
