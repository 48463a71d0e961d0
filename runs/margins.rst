Setup guard bands by stage
==========================

Each stage repairs setup to a margin above zero, its guard band, so that the slack it leaves
covers what the next stages lose. A band is taken as the largest loss of setup slack seen from that
stage to the extracted, routed design on the runs so far, rounded up to 0.05 ns. The bands are set
as SETUP_MARGIN_PLACE, SETUP_MARGIN_CTS, SETUP_MARGIN_GRT and SETUP_MARGIN_DRT in flow/config.mk and
applied by the stage's own repair (flow/place_repair.tcl, flow/cts_post.tcl, flow/route_post_grt.tcl
and flow/eco.tcl). They were committed before the final run and are not changed after it.

Drift of the runs that set them
-------------------------------

Worst setup slack in func at ss_100C_1v60 after each stage's repair, from runs/runs.csv and the
drift table of runs/flow_figures.rst. Placement is timed with ideal clocks, the later stages with
the built tree. Global route is timed on the global router's parasitics, detailed route on
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - placement (ns)
     - post-tree (ns)
     - global route (ns)
     - detailed route (ns)
   * - place-7, cts-7, grt-7
     - +0.194
     - +0.040
     - -2.57
     - not routed
   * - place-8, cts-8, grt-8, route-8
     - +0.005
     - +0.217
     - -0.305
     - +0.275

Run grt-7 is left out of the global-route band. Its nets were detoured 2 mm round the east bank by
a floorplan fault that was mended in place-8 (runs/route.rst), so its loss says nothing of the
estimate.

Bands
-----

.. list-table::
   :header-rows: 1

   * - stage
     - band (ns)
     - reason
   * - placement
     - 0.15
     - the clock tree cost place-7 0.154 ns (place-8 gained 0.21 ns)
   * - post-tree
     - 0.05
     - from the tree to the extracted design run 8 gained 0.058 ns; the band covers a loss of that size
   * - global route
     - 0.00
     - the global router's estimate was 0.58 ns pessimistic on run 8 (and 0.29 ns against eco-8's extraction), but that was with the set-up's RC before it was fitted to this block, which narrows the gap by an amount not yet measured, so the stage repairs to zero and not below
   * - detailed route
     - 0.05
     - the repair on the routed database times the kit's extraction as sign-off does; the band covers the difference between the two tools' delay calculation

Final run
---------

Run 10 (``make signoff`` from a clean checkout of commit 01b88f5, after the bands were committed in
e39bc9a and 5c25b63) drifted past every band. Its figures are those of make flow-figures in that run
(func at ss_100C_1v60, detailed route on sign-off's extraction before the repair on the routed
database):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design (ns)
     - band (ns)
     - within
   * - placement
     - +0.151
     - 0.483
     - 0.15
     - no
   * - post-tree
     - +0.285
     - 0.617
     - 0.05
     - no
   * - global route
     - -0.076
     - 0.256
     - 0.00
     - no
   * - detailed route
     - -0.332
     -
     - 0.05
     - the repair on the routed database reached +0.263 ns in the flow's SDC (eco-10)

Run 8 gained 0.58 ns from global route to extraction; run 10 lost 0.26 ns. Two things changed
between them. The set-up now takes the fitted wire RC, whose fast-corner capacitance is 16 to 30%
higher, and the worst path is now the pixel input into the line-buffer read enables, whose net the
detailed router ran with 3.5 ns of slew at _58579_/A (sign-off of run 10) where global route
estimated a normal wire. One run with the new floorplan does not give a band. The bands stay as
committed, and the final run's drift is recorded here as a miss of each band.

Run 12
------

Run 12 (runs/signoff_run12.rst), with the bands unchanged since e39bc9a and 5c25b63, stayed within
every band. Its figures are those of make flow-figures in that run (func at ss_100C_1v60), and the
routed design before its repair was measured with the same script (scripts/stage_timing.tcl) on its
routed database and the repair's own extraction with the kit's max rules:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - loss to the final database (ns)
     - band (ns)
     - within
   * - placement
     - +0.194
     - -0.192
     - -0.317
     - 0.15
     - yes
   * - post-tree
     - +0.310
     - -0.076
     - -0.201
     - 0.05
     - yes
   * - global route
     - +0.018
     - -0.368
     - -0.493
     - 0.00
     - yes
   * - detailed route
     - +0.386
     -
     - -0.125
     - 0.05
     - yes

A negative loss is a gain: every stage of run 12 ended with less setup slack than the routed design
had. Run 10 lost 0.26 to 0.62 ns from each stage; run 12 gained 0.08 to 0.37 ns. One run within the
bands and one past all of them do not show that the bands are right, only that this run held them.

Run 13
------

Run 13 (commit bd58a54, runs/signoff_run13.rst) repeated run 12's placement, tree and global-route
steps, and so their slack. The routed database before its repair reads +0.386 ns with the same
script and the repair's own extraction (kit max rules), and the final database +0.450 ns on
sign-off's extraction (make flow-figures). The bands were not changed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - loss to the final database (ns)
     - band (ns)
     - within
   * - placement
     - +0.194
     - -0.192
     - -0.256
     - 0.15
     - yes
   * - post-tree
     - +0.310
     - -0.076
     - -0.140
     - 0.05
     - yes
   * - global route
     - +0.018
     - -0.368
     - -0.432
     - 0.00
     - yes
   * - detailed route
     - +0.386
     -
     - -0.064
     - 0.05
     - yes

As in run 12, every stage ended with less setup slack than the routed design had, so run 13 held
every band. Sign-off's own setup WNS on the final database is +0.338 ns, 0.112 ns below this
script's figure on the same extraction; the difference was not traced.

Run 14
------

Run 14 (commit 003b838, runs/signoff_run14.rst) is timed by the stage script of c51d62d, which reads
the parasitics before the SDC as sign-off does and compares global route with the routed database
before its repair. That difference of method is the one that the run 13 section above left
untraced: the same script now reads +0.361 ns on the final database, equal to sign-off. The bands
were not changed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - loss to the final database (ns)
     - band (ns)
     - within
   * - placement
     - +0.194
     - -0.141
     - -0.167
     - 0.15
     - yes
   * - post-tree
     - +0.052
     - -0.283
     - -0.309
     - 0.05
     - yes
   * - global route
     - -0.102
     - -0.437
     - -0.463
     - 0.00
     - yes
   * - detailed route
     - +0.335
     -
     - -0.026
     - 0.05
     - yes

Every stage again ended with less setup slack than the routed design had. Global route ended below
zero, because its repair stopped at -0.101 ns on the pixel input path that its estimate puts 0.66 ns
slower than extraction (runs/correlation.rst); the band is a floor for the repair's aim, not a
limit on what the estimate reads.

Release 1.1
-----------

The bands were derived again for release 1.1 from the one trial of the changed flow that reached
the routed database, g15e (commit 8e6d5b4, runs/long_wires.rst), by the rule at the top of this
record. g15e started from run 14's tree database (run 15's tree log equals run 14's), so placement
and the tree are run 14's; global route and detailed route are the changed flow's. Its routed
database before the repair was timed by the repair's own count (flow/eco.tcl, kit max rules, flow
SDC), so run 14 is given by the same count beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - run 14 setup WNS (ns)
     - g15e setup WNS (ns)
     - g15e loss to its routed design before repair (ns)
     - band (ns)
   * - placement
     - +0.194
     - +0.194 (run 14's)
     - -0.031
     - 0.15
   * - post-tree
     - +0.052
     - +0.052 (run 14's)
     - -0.173
     - 0.05
   * - global route
     - -0.102
     - -0.101
     - -0.326
     - 0.00
   * - routed before repair, repair's count
     - +0.207
     - +0.225
     -
     - 0.05

No stage of g15e lost setup to its routed design, so its drift asks for no wider band, and the
bands stay at the values committed for run 10 (flow/config.mk). The detailed-route band could not
be derived from g15e: the trial was stopped before its repair ended, so no final database exists
for it. One trial is a small sample; run 10 lost up to 0.62 ns from the tree with the earlier
floorplan, and that loss is not in this derivation because it came from a fault mended since.
The bands were committed before run 16, the final run of release 1.1, and are not changed after it.

Run 16
------

Run 16 (commit 7de934c, runs/signoff_run16.rst), with the bands as derived again above and
committed before it, gave in make flow-figures (func at ss_100C_1v60, the stage script of c51d62d):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - band (ns)
     - within
   * - placement
     - +0.194
     - -0.156
     - 0.15
     - yes
   * - post-tree
     - +0.052
     - -0.298
     - 0.05
     - yes
   * - global route
     - -0.102
     - -0.452
     - 0.00
     - yes
   * - detailed route
     - +0.350
     -
     - 0.05
     - yes

No stage lost setup to the routed design, so run 16 held every band. Its repair on the routed
database was refused (runs/signoff_run16.rst), so its final database is the routed database before
the repair and the "loss to the final database" column of the earlier runs equals the one shown.
The repair's own count read +0.223 ns before and +0.209 ns after the repair in the flow SDC, a loss
of 0.014 ns, within the detailed-route band of 0.05 ns.

Run 17
------

The bands were not derived again before run 17. Its flow adds the repair on the global-route estimate
(flow/grt_repair.tcl) to run 16's; the one trial of that step that reached the routed database,
d17 (runs/long_wires.rst), finished during run 17's global route, and its drift from global route
to the routed database before the repair was a gain (+0.018 to +0.100 ns), so it asks for no wider
band. The bands stayed as committed in flow/config.mk (0.15, 0.05, 0.00 and 0.05 ns) and were not
changed during or after the run.

Run 17 (commits 8c41e3a and 51b0384, runs/signoff_run17.rst), in make flow-figures (func at
ss_100C_1v60, the stage script of c51d62d):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - loss to the final database (ns)
     - band (ns)
     - within
   * - placement
     - +0.194
     - 0.090
     - 0.093
     - 0.15
     - yes
   * - post-tree
     - +0.052
     - -0.052
     - -0.049
     - 0.05
     - yes
   * - global route
     - +0.018
     - -0.086
     - -0.083
     - 0.00
     - yes
   * - detailed route
     - +0.104
     -
     - 0.003
     - 0.05
     - yes

Run 17 held every band. It is the first run of release 1.1 in which a stage lost setup to the routed
design: placement lost 0.090 ns, within its band of 0.15 ns. The loss is the path that the repair on
the global-route estimate made slower (runs/signoff_run17.rst, Where setup went), so it comes from a
repair after placement and not from the placement estimate. The repair's own count read +0.086 ns
before and +0.082 ns after the repair on the routed database in the flow SDC, a loss of 0.004 ns.

Release 1.2
-----------

The pin stage changed the design, and with it the paths that set the margin, so the bands were
derived again before release 1.2's final run, from trial t20 (runs/pin_stage.rst). t20 ran the flow
of release 1.2 with the bands of release 1.1 (0.15, 0.05, 0.00 and 0.05 ns). Its figures are those of
scripts/stage_timing.tcl in func at ss_100C_1v60, the routed design before its repair on the repair's
own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design before repair (ns)
     - band (ns)
   * - placement
     - +0.187
     - 0.059
     - 0.10
   * - post-tree
     - +0.118
     - -0.010
     - 0.00
   * - global route
     - -0.044
     - -0.172
     - 0.00
   * - detailed route
     - +0.128
     -
     - 0.05

The bands follow the rule above: the loss from each stage to the routed design, rounded up to
0.05 ns, and none where the stage gained. The band of the routed repair covers the difference
between the repair's own reading and sign-off's. It was not derived again: t20's routed repair
stopped in its detailed route on a pin without an access point (DRT-1231, runs/pin_stage.rst) and
had not ended on the flow that mends it when the bands were committed, so t20 has no repaired
database and no sign-off. The band keeps release 1.1's 0.05 ns, against which run 17 lost 0.003 ns.

Release target
~~~~~~~~~~~~~~

Release 1.2 is released only with setup slack at ss above run 14's +0.361 ns. The bands alone aim the
design at zero slack, and t20 shows where that leaves it: every stage repaired to about its band,
and the routed database before its repair read +0.128 ns. Each stage therefore repairs to its band
plus 0.40 ns, the target at sign-off, which clears +0.361 ns by 0.04 ns. The trials of the raised
margins, on t20's databases:

.. list-table::
   :header-rows: 1

   * - trial
     - stage and margin (ns)
     - reached (ns)
   * - t20b
     - post-tree, 0.45
     - +0.455 (t20 at 0.05: +0.118)
   * - t20b
     - global route, 0.40
     - +0.287 on the estimate (t20 at 0.00: -0.044)
   * - t20c
     - routed repair, 0.45, from t20's routed database at +0.128
     - +0.313 in the flow SDC, where the repair stopped (RSZ-0062)

The tree and global route reach the raised margins or come within the estimate's pessimism of them
(t20 gained 0.172 ns from global route to the routed design). The routed repair alone could not lift
a database that arrived at +0.128 ns to 0.45, so the target rests on the earlier stages. The
committed margins in flow/config.mk, set before the final run and not to be changed after it:

.. list-table::
   :header-rows: 1

   * - stage
     - band (ns)
     - margin (ns)
   * - placement
     - 0.10
     - 0.50
   * - post-tree
     - 0.00
     - 0.40
   * - global route
     - 0.00
     - 0.40
   * - detailed route
     - 0.05
     - 0.45

Run 18
~~~~~~

Run 18, the final run of release 1.2 (runs/signoff_run18.rst), ran with these margins unchanged.
Its figures from make flow-figures, func at ss_100C_1v60 alone, with the loss from each stage to the
routed design before its repair:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design (ns)
     - band (ns)
     - held
   * - placement
     - +0.516
     - 0.088
     - 0.10
     - yes
   * - post-tree
     - +0.426
     - -0.002
     - 0.00
     - yes
   * - global route
     - +0.222
     - -0.206
     - 0.00
     - yes
   * - detailed route
     - +0.428
     -
     - 0.05
     - yes
   * - after the repair (sign-off)
     - +0.456
     -
     -
     -

The routed repair's band covers the difference between its own reading and sign-off's. The repair
read +0.396 ns in the flow SDC at both corners, and sign-off read +0.456 ns, so the repair was
pessimistic by 0.060 ns and its band held. Every band held, and the release target of 0.40 ns at
sign-off was met (+0.456 ns). The tree reached its margin (+0.426 against 0.40 ns). Global route
stopped at +0.222 ns against its margin of 0.40 ns, because its repair works on a fifth of the
violating endpoints (TNS_END_PERCENT 20), and the routed design read 0.206 ns higher.

Trial c18, before run 19
~~~~~~~~~~~~~~~~~~~~~~~~

Trial c18 ran the flow with the clock gate driver (flow/cts_post.tcl, FLW-0949) from run 18's
placement, with run 18's margins. Its figures are those of make flow-figures run on c18's folder
after its end (func at ss_100C_1v60 alone; the routed design before its repair on the repair's own
extraction, the final database on the extraction of c18's sign-off run):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design (ns)
     - band of 9e5f548 (ns)
     - held
     - band derived (ns)
   * - placement
     - +0.516
     - 0.147
     - 0.10
     - no
     - 0.15
   * - post-tree
     - +0.426
     - 0.057
     - 0.00
     - no
     - 0.10
   * - global route
     - +0.233
     - -0.136
     - 0.00
     - yes
     - 0.00
   * - detailed route
     - +0.369
     -
     - 0.05
     - yes
     - 0.05
   * - after the repair
     - +0.471
     -
     -
     -
     -

c18's routed design before its repair read +0.369 ns, 0.059 ns under run 18's +0.428, on a basis
convolver path (operand[1287] to the first adder row of compress[7]); after the tree the worst path
of that class read +0.602 ns. The placement and post-tree stages therefore lost more than their bands, and by the rule
above (the largest loss seen, rounded up to 0.05 ns) their bands are derived again from c18: 0.15 and
0.10 ns. Global route gained, so its band stays at zero. The routed repair read +0.396 ns in the
flow SDC and c18's sign-off extraction +0.471 ns, so its band of 0.05 ns held. With the release
target of 0.40 ns on top, the margins committed for run 19 in flow/config.mk, not to be changed
after it starts:

.. list-table::
   :header-rows: 1

   * - stage
     - band (ns)
     - margin (ns)
   * - placement
     - 0.15
     - 0.55
   * - post-tree
     - 0.10
     - 0.50
   * - global route
     - 0.00
     - 0.40
   * - detailed route
     - 0.05
     - 0.45

Run 19
~~~~~~

Run 19, the final run of release 1.2 with the clock gate driver (runs/signoff_run19.rst), ran with
the margins above unchanged. Its figures from make flow-figures, func at ss_100C_1v60 alone, with
the loss from each stage to the routed design before its repair (+0.466 ns):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss to the routed design (ns)
     - band (ns)
     - held
   * - placement
     - +0.563
     - 0.097
     - 0.15
     - yes
   * - post-tree
     - +0.380
     - -0.086
     - 0.10
     - yes
   * - global route
     - +0.233
     - -0.233
     - 0.00
     - yes
   * - detailed route
     - +0.466
     -
     - 0.05
     - yes
   * - after the repair (sign-off)
     - +0.470
     -
     -
     -

The routed repair read +0.383 ns in the flow SDC and sign-off +0.470 ns, so the repair was
pessimistic by 0.087 ns and its band held. Every band held, and the release target of 0.40 ns at
sign-off was met (+0.470 ns). Placement reached its margin (+0.563 against 0.55 ns). The tree's
repair stopped at +0.30 ns in the flow SDC (+0.380 ns in the stage script) against its margin of
0.50 ns, and global route at +0.233 ns against 0.40 ns, as on run 18.

Release 1.3
-----------

Runs 20 and 21 ran with the bands and margins above. Their figures from make flow-figures (func at
ss_100C_1v60 alone), with the loss from each stage to the routed design before its repair:

.. list-table::
   :header-rows: 1

   * - stage
     - run 20 WNS (ns)
     - run 20 loss (ns)
     - run 21 WNS (ns)
     - run 21 loss (ns)
     - band (ns)
   * - placement
     - +0.521
     - 0.315
     - +0.521
     - 0.519
     - 0.15
   * - post-tree
     - +0.463
     - 0.257
     - -0.088
     - -0.090
     - 0.10
   * - global route
     - +0.197
     - -0.009
     - -0.461
     - -0.463
     - 0.00
   * - detailed route
     - +0.206
     -
     - +0.002
     -
     - 0.05

Both runs missed the placement band, and run 20 the post-tree band. Their worst paths after the
tree are the pixel input registers' paths, whose launch clock each run placed wrongly: run 20's tree
hung those registers on a far branch, and run 21's delay chain from the trunk was set on stacked
buffers and the set-up's clock wire (runs/signoff_run21.rst). The flow of 7796350 sets that chain on
the legal placement and a clock wire fitted to the routed tree, so those paths' losses say nothing
of the estimates, as with grt-7 and run 10 above. The bands are therefore derived again from the
class that sets both runs' routed WNS once those paths are left out, the basis convolvers' adder
tree (basis[] to basis[] in make flow-figures):

.. list-table::
   :header-rows: 1

   * - stage
     - run 20 basis WNS (ns)
     - run 20 loss (ns)
     - run 21 basis WNS (ns)
     - run 21 loss (ns)
     - band (ns)
   * - placement
     - +0.652
     - 0.446
     - +0.652
     - 0.488
     - 0.50
   * - post-tree
     - +0.495
     - 0.289
     - +0.495
     - 0.331
     - 0.35
   * - global route
     - +0.372
     - 0.166
     - +0.326
     - 0.162
     - 0.20
   * - routed before repair
     - +0.206
     -
     - +0.164
     -
     - 0.05

The routed repair's band covers the difference between its own reading and sign-off's. On run 21 the
repair read -0.455 ns in the flow SDC, on the hresetn paths through the test_mode bypass that only
the flow SDC has, and sign-off +0.438 ns, so the repair was pessimistic and its band stays 0.05 ns.

The basis class loses more than the earlier runs' worst paths did (run 19 lost 0.097 ns from
placement). Its worst path is launched through the window gate's tree and captured through its
basis gate's tree, which on run 21 reached the capture register 0.68 ns before the launch after the
tree and at global route, and 1.22 ns before it on the routed database. As extracted, the capture
branch came out 0.35 ns faster and the launch branch 0.20 ns slower than after the tree. The fitted clock wire of the tree
step (flow/clock_wire_rc.tcl) acts on that difference after the tree; global route keeps its own
estimate. The margins stay as committed in flow/config.mk
(0.55, 0.50, 0.40 and 0.45 ns), so the earlier stages now repair to their bands plus 0.05, 0.15 and
0.20 ns, and the release target of 0.40 ns at sign-off rests on the routed repair, which took run
21 from +0.002 to +0.438 ns. These bands were committed before the final run of release 1.3 and are
not changed after it.

Run 22
~~~~~~

Run 22, the final run of issue 34 (runs/signoff_run22.rst), ran with the bands above, committed in
b5725f8 before it, and the margins of flow/config.mk unchanged. Its figures from make flow-figures,
func at ss_100C_1v60 alone, with the loss from each stage to the routed design before its repair
(+0.337 ns), for the worst path and for the basis class on which the bands were derived:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - loss (ns)
     - basis WNS (ns)
     - basis loss (ns)
     - band (ns)
     - held
   * - placement
     - +0.521
     - 0.184
     - +0.652
     - 0.315
     - 0.50
     - yes
   * - post-tree
     - +0.502
     - 0.165
     - +0.508
     - 0.171
     - 0.35
     - yes
   * - global route
     - +0.188
     - -0.149
     - +0.251
     - -0.086
     - 0.20
     - yes
   * - routed before repair
     - +0.337
     -
     - +0.337
     -
     -
     -
   * - after the repair (sign-off)
     - +0.305
     -
     - +0.355
     -
     -
     -

The routed repair's band covers the difference between its own reading and sign-off's. Its two
passes read -0.449 ns in the flow SDC, on the hresetn paths through the test_mode bypass that only
the flow SDC has. The stage script (scripts/stage_timing.tcl), run by hand after the run on the
second pass's database and its own extraction with the sign-off SDC (func, ss), read +0.303 ns, and sign-off +0.305 ns, so the repair was 0.002 ns
pessimistic and its band of 0.05 ns held. Every band held.

The release target of 0.40 ns at sign-off was not met: sign-off read +0.305 ns, on an SRAM read
path of the line buffer (bank 1 slice 2's dout1[23] to its capture register), a class that read
+0.584 ns on the routed database before the repair. The routed repair, which was to lift the design
from the routed +0.337 ns to the target, lost 0.032 ns instead and did not work on that path:
its setup repair takes the endpoints below its 0.45 ns margin in order of slack, and in the debug
output of a trial on the first pass's database it printed "Endpoint slack -0.472 meets slack
margin 0.450, done" at the first endpoint that the sign-off SDC also has (bank 2 slice 2's read
path, whose own slack was +0.200 ns there) and made no move on it or on any endpoint after it;
-0.472 ns was the flow SDC's worst slack at that point. Run 21's repair lifted its routed
+0.002 ns to +0.438 ns; why the same step ended here was not traced further.
