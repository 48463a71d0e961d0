Pin stage on the pixel inputs (release 1.2)
============================================

On run 14 and run 17 the block's worst setup path at ss_100C_1v60 ran from the west pins to the
frame decode and back to the line-slot registers (+0.361 and +0.101 ns at sign-off). The plan named
a register stage at the pins as its remedy. Release 1.2 builds it.

RTL
---

Commit 7b0a496 registers the fifteen pixel inputs in frame_control (``pin_valid``, ``pin_data``,
``pin_frame_start``, ``pin_line_start``). The valid is gated by ``input_open`` ahead of its register,
so a frame start at ``e1`` to ``e3`` after the pixel reset is still dropped. The clock that the stage
adds is taken back at the end of the pipeline, where the limiter's final addition and clamp now share
stage 12. An endpoint report of run 17's final database on sign-off's ss extraction (all ``pix_clk``
endpoints, ``report_checks -format end``, made for this change) gave the old stage 12 (``level_12``)
+5.73 ns and the old stage 13 (``limited_data``) +4.69 ns, so one period holds both. The commit request
is taken one ``pix_clk`` later on the pixel side, and the frame events leave frame_control without a
register, so that the COMMIT frame and the status events keep their clocks at the pins.

The review of 7b0a496 (design review, rows 17 to 23) ran the RTL against c0466e2 in a differential
simulation and found end-of-frame lines paced by the buffer one clock early, with frame done raised a
clock early. Commit e334247 takes the buffer count through one more register and puts the in-flight
window back at 15 edges, so that the room check equals the old one at every clock. The check is now
``make differential`` (runs/rtl_verification.rst): 0 pixel, event and other differences, with BUSY
and PENDING differing as the plan's Crossings section allows.

RTL checks of e334247, ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on a clone
beside the lock (9 min 16 s), and ``make formal formal-fault``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 554 s
   formal: frame_count PASS
   formal-fault: the lost reset of input_open was found as expected

The bench reports a latency excess of 18 cycles, as before, so the latency at the pins stays
``3 L + 18``. The four surviving mutants are the lost resets listed since RTL freeze.

Synthesis of 7b0a496 gave 44,151 cells and 3,039,750 um2 (c4bd81a: 44,020 cells, 3,039,571 um2).
The outline stays as frozen.

Placement
---------

flow/pin_stage.tcl runs before resizing at placement. It follows each register's D pin back to its
port, takes out the repeaters that timing-driven global placement had put on the long wire, and
moves the register, the port buffer and the valid's gate beside the pin.

Trial t20 started from a clean clone of 7b0a496 and stopped at 3_4 on FLW-0930: the database keeps
the data registers as ``u_frame_control.pin_data\[0\]_reg``. Commit fdc6ead looks the names up as
the database keeps them and takes out the repeaters (28 on t20, up to eight a port). The trial was
resumed in its clone at fdc6ead from its global placement, so t20's synthesis and global placement are
of 7b0a496 and everything after of fdc6ead. The RTL of e334247 adds six flops to frame_control that
t20 does not have.

::

   [INFO FLW-0933] 15 pin-stage registers and 17 cells on their port side moved beside their pins, 28 repeaters taken out

The floorplan check found the fifteen registers within 32.3 um of their pins on t20's 3_place.odb
(runs/flow_checks.rst), and ``make pin-stage-check`` found the same on t20's routed database
(5_route.odb, before its repair)::

   ok   15 pin-stage registers within 50 um of their pins, worst 32.3 um (u_frame_control.pin_data[4]_reg)
   pin-stage check: 0 findings

Before the step they stood 847 to 2,504 um away.

Trials
------

Trial t20 is ``make signoff`` of a clean clone beside the lock at 12 threads, resumed as above, with
the bands of release 1.1. Trial t20b takes t20's 3_place.odb and runs the tree and global route at 3
threads with the setup margins raised by 0.40 ns (SETUP_MARGIN_CTS 0.45, SETUP_MARGIN_GRT 0.40 on the
make command line). Trial t20c takes t20's routed database and runs the repair on it with
SETUP_MARGIN_DRT 0.45 at 4 threads. Each stage is timed by scripts/stage_timing.tcl in func at
ss_100C_1v60 with the worst paths by class (STAGE_CLASSES), on placement parasitics, the built tree,
the global-route estimate, or the repair's own extraction of the routed database before its repair.

.. list-table::
   :header-rows: 1

   * - stage
     - t20 (ns)
     - t20b (ns)
     - worst class on t20
   * - placement
     - +0.187
     - (t20's)
     - ``pix_out_ready`` to ``u_output_stage.write_pointer[2]``
   * - post-tree
     - +0.118
     - +0.455
     - basis convolver, ``operand[1347]`` to ``compress[7].adder[0].a[7]``
   * - global route
     - -0.044
     - +0.287
     - the same basis path
   * - routed, before repair
     - +0.128
     -
     - the same basis path

Worst path of each class on t20 (slack in ns)::

   class                                   placement  post-tree  global route  routed
   basis convolver to basis convolver         +1.677     +0.118        -0.044  +0.128
   pix_out_ready to the output stage          +0.187     +0.171        +0.032  +0.266
   pin stage to the line-buffer read enables  +1.123     +0.194        +0.061  +0.753
   pin stage to the frame decode              +0.802     +0.175        +0.230  +1.103
   pixel input pins to the pin stage          +6.028     +4.149        +4.126  +4.114

On t20b at global route the same classes read +0.293, +0.287, +0.292 and +0.371 ns.

At placement the pin stage moved the worst path away from the pixel inputs (run 17 at placement:
``pix_in_valid`` to ``write_slot[1]``, +0.194 ns). The path from ``pin_frame_start`` to
``top_rows[2]`` had a full period and still arrived at 10.89 ns with ideal clocks: no longer
critical, its decode was spread, and the path crossed 2 mm three times through repeaters
(``wire12436`` to ``wire12433``, ``wire12584``, ``wire12581``). After the tree the basis convolvers
lead: the operand registers hang behind the window's clock gate, whose tree the transition repair
split twice in quadrants (FLW-0953 on ``clknet_0_u_window.u_window_gate.gclk`` and a leaf net), and
they are clocked at 7.75 ns against 5.75 ns at the adders they feed. The post-tree repair at the
margin of 0.05 ns left +0.118 ns there; at 0.45 ns (t20b) it reached +0.455 ns.

The 15 stage registers were clocked within the port window of the tree step (0.15 ns, flow/clock_balance.tcl):
scripts/clock_report.tcl on t20's 4_cts.odb at ss counts 61 ``pix_clk`` port registers, the stage
registers among them, the farthest -0.117 ns from the mean arrival (``u_coef_interp.weight[17]``).

Repair on the global-route estimate (flow/grt_repair.tcl), flow SDC at both corners::

   t20  (band 0.00):  before repair: setup_wns -1.502 slew 197 capacitance 6
                      after design repair: setup_wns -0.506 slew 0 capacitance 5
                      after setup repair: setup_wns -0.044 slew 0 capacitance 5
                      after antenna repair: setup_wns -0.044 slew 0 capacitance 4
   t20b (margin 0.40): before repair: setup_wns -0.419 slew 218 capacitance 5
                      after design repair: setup_wns 0.196 slew 0 capacitance 4
                      after setup repair: setup_wns 0.258 slew 0 capacitance 4
                      after antenna repair: setup_wns 0.258 slew 0 capacitance 4

The repair met every slew miss of the estimate (197 and 218 pins) and left four SRAM outputs over
their capacitance limit on the estimate, which the repair on the routed database takes on extraction.
It repairs setup on a fifth of the violating endpoints (TNS_END_PERCENT 20), so on t20 it stopped at
-0.044 ns. Global route overflowed on no layer. On t20 seven buffered SRAM outputs have guides that
reach 60 um or more past their pins. Routed anew in a session of their own on t20's 5_1_grt.odb, with
each net recreated inside an incremental route, they got routes of the same extent, so they are not
stale guides (plan, section Repair before detailed routing).

Routed repair
-------------

t20's repair on its routed database (flow/eco.tcl, margin 0.05 ns) changed 717 cells and set 1,302
nets to be routed again, and its detailed route stopped::

   [INFO FLW-0980] before repair: setup_wns 0.128 setup_tns 0.000 hold_wns -0.039 slew 20 capacitance 0 macro_capacitance 0 fanout 0 antenna 55 open_nets 0 drc 0
   [ERROR DRT-1231] Pin u_ahb_regs.gen_gain\[2\].gain_word_q\[9\]_reg/RESET_B does not have access point

The run went on to finish and sign-off on the unrepaired database, and was stopped there. t20c, the
same routed database repaired at a margin of 0.45 ns (795 cells, 1,393 nets), stopped on the same pin.
So the pin does not depend on which cells the repair changes. It is a met1 pin in the middle of an
unchanged sdfrtp_1 with free sites on both sides, on the bus reset net (``net12122``, 21 pins), which
both repairs routed again. The full detailed route had reached the pin; in the repair's route, with
the wires of every other net in place, it had no access point. A one-site padding of the new cells was tried first and dropped before its run ended,
once t20c had shown that the cells the repair moves are not the cause.

flow/eco.tcl now catches DRT-1231 from the detailed route, takes out the wires of every signal net and
routes them all again on the guides that they keep. t20 was resumed a third time with that script::

   [WARNING FLW-0979] detailed route stopped on a pin without an access point, all 49954 wires taken out and routed again

The retry in the same session made no progress. Its detailed route ran 64 iterations at 5,413
violations with the wire length unchanged (2,472,244 um), and the run was stopped, since the check
would have refused a database with those violations. flow/eco.tcl now writes the repaired, legalized
database before its detailed route (5_4_eco_placed.odb) and stops on DRT-1231 with FLW-0979, and the
recipe routes that database again in a session of its own (flow/eco_reroute.tcl), every signal wire
taken out. That path was tested on t20's routed database from 03:27: the repair again changed 717 cells and
stopped on the same pin, and the session of its own took out 49,954 wires and routed them in ten
iterations to no violation, about 44 minutes at 12 threads (04:05 to 04:49)::

   [WARNING FLW-0979] detailed route stopped on a pin without an access point, left to flow/eco_reroute.tcl
   [INFO FLW-0978] 49954 wires taken out of the repaired database
   violations by iteration: 26751 14946 14418 2745 374 64 6 1 1 0
   [INFO FLW-0988] antenna round 1: 30 nets over the ratio

The cause was traced afterwards on t20's databases, with the installed router run on cut-down copies
held in memory (about 15 s each) and no full detailed route. Nothing near the register changed: the
cell is unmoved, no repair buffer stands within 10 um, and the rails and blockages are those of the
routed database. The bus reset net keeps one met1 segment from the routed database that begins on the
pin exactly at x = 2559.9 um, which is a gcell edge and an edge of the router's work regions in its
first iterations (7 gcells, 48.3 um). Every access point of the pin lies left of that edge. With some
nets routed, those iterations take a routed net's terminals from its wire ends, so the region right of
the edge is given the pin without any of its access points, and the router stops. Kept on a copy of
the unrepaired routed database, that one wire gave the same error at 90% of the first iteration;
taken out, or with the gcell grid shifted off 2559.9 um, the error did not occur. A scan of the
1,553 cut wire ends of the repaired database found no other on a pin of its own net at a region edge.
A session that routes every net anew starts from the global-route pin locations, so it does not meet
the segment. The same-session retry read exactly 5,413 violations above the fresh session in each of
its first six iterations, which suggests that the failed route's markers stay in memory; that was
inferred from the counts and not checked in the router. Routing only that net again inside the repair
would be the smaller remedy. It was not tried on the full design, so the final run keeps the session
of its own.

The antenna rounds, the extraction after the repair and its check were still running when the
session stopped, so t20 has no accepted repair, no final database and no sign-off, and the session of
its own was not followed to its end. Run 18, the final run, did not meet DRT-1231: its routed repair
(780 cells, 1,457 nets) routed to no violation in its first detailed route, and its band held
(runs/signoff_run18.rst, runs/margins.rst). On run 18 all fifteen stage registers
lay within the 50 um bound, worst 32.7 um (u_frame_control.pin_data[5]_reg), on the placed and on
the routed database (floorplan check and make pin-stage-check, 0 findings).
