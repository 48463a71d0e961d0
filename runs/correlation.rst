Wire RC correlation on route-8
==============================

The global-route estimate of run route-8 was compared with sign-off's extraction of the same run.
Both come from one netlist, because route-8 has no repair on the routed database. The estimate
reads 5_1_grt.odb and the extraction is OpenRCX on 6_final.odb with the calibre rules (max at
ss_100C_1v60, min at ff_n40C_1v95). Nets are matched by name. Timing is setup at ss_100C_1v60 in the
func mode of the sign-off SDC.

Method
------

scripts/fit_wire_rc.tcl writes the routed length of every signal net on each layer and its via count
on each cut layer. scripts/fit_wire_rc.py fits each net's total SPEF resistance to those lengths and
via counts by least squares, and its total capacitance to the lengths alone, at each corner of the
set-up. The fit took 41,873 signal nets with wires. Clock nets were fitted apart for comparison only.
The result is flow/wire_rc_fit.csv::

   FIT_ODB=6_final.odb FIT_OUT=lengths.txt openroad -exit -no_splash -no_init scripts/fit_wire_rc.tcl
   python3 scripts/fit_wire_rc.py lengths.txt route-8 slow=ss_100C_1v60.spef fast=ff_n40C_1v95.spef \
       > flow/wire_rc_fit.csv

For the flow figures, the timing lines of flow/route_post_grt.tcl were run again on 5_1_grt.odb in
an ORFS ``run`` session with both corners, once with the set-up generated from the committed
scripts/tech_setup.tcl and once with a copy of that script that takes the fitted values for met1 to
met4 and the four vias. The copy kept the rule that the slow corner never goes below the stock
platform's estimate and the fast corner never above it, so the fast corner kept the stock resistance
of met1, met2 and the vias. The extracted side is
scripts/stage_timing.tcl on 6_final.odb with the ss_100C_1v60 SPEF, as ``make flow-figures`` runs
it. The estimate with the committed set-up reproduces the recorded global-route figures of grt-8
(setup WNS -0.305 ns, hold WNS 0.036 ns).

Fit
---

Wire resistance is in ohm/um, capacitance in fF/um and via resistance in ohm a cut.

.. list-table::
   :header-rows: 1

   * - corner
     - layer
     - set-up R
     - fitted R
     - set-up C
     - fitted C
   * - slow
     - met1
     - 1.665
     - 1.665
     - 0.172
     - 0.173
   * - slow
     - met2
     - 1.665
     - 1.666
     - 0.136
     - 0.140
   * - slow
     - met3
     - 0.232
     - 0.231
     - 0.215
     - 0.212
   * - slow
     - met4
     - 0.232
     - 0.230
     - 0.148
     - 0.151
   * - fast
     - met1
     - 0.893
     - 0.937
     - 0.116
     - 0.151
   * - fast
     - met2
     - 0.893
     - 0.937
     - 0.095
     - 0.114
   * - fast
     - met3
     - 0.127
     - 0.127
     - 0.127
     - 0.181
   * - fast
     - met4
     - 0.127
     - 0.126
     - 0.106
     - 0.134

.. list-table::
   :header-rows: 1

   * - via
     - set-up
     - fitted, slow
     - fitted, fast
     - sign-off's cut value
   * - mcon
     - 9.25
     - 9.49
     - 9.41
     - 9.3
   * - via
     - 4.50
     - 4.83
     - 4.69
     - 4.5
   * - via2
     - 3.37
     - 3.59
     - 3.51
     - 3.41
   * - via3
     - 0.38
     - 3.45
     - 3.43
     - 3.41

The median error of the fit is 0.7% on a net's resistance and 15% on its capacitance at the slow
corner. No signal net of route-8 is routed on li1 or met5, so those layers and via4 have no fitted
value. At the slow corner the set-up lies within 0.2% of the fit in resistance and within 3% in
capacitance on every layer. The via3 value is the stock platform's and lies a factor of nine low, but
a net over 300 um has 0.8 such vias on average. At the fast corner the set-up's capacitance is 16 to
30% below the fit.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure (route-8)
     - committed set-up
     - fitted set-up
     - target
   * - global-route setup WNS (ns)
     - -0.305
     - -0.339
     - 
   * - extracted setup WNS (ns)
     - 0.581
     - 0.581
     - 
   * - gap (ns)
     - 0.886
     - 0.920
     - 0.3 at most
   * - global-route hold WNS, both corners (ns)
     - 0.036
     - 0.003
     - 
   * - nets over 300 um with wire delay within 10%
     - 367 of 1,378 (26.6%)
     - 389 of 1,378 (28.2%)
     - 90%
   * - median of estimated over extracted wire delay
     - 0.878
     - 0.895
     - 

Neither figure holds on route-8 with either set-up. The fit gains 22 nets on the wire-delay figure
and widens the WNS gap by 34 ps. The setup WNS of a session with the slow corner alone moves the same
way (-0.105 to -0.138 ns). The set-up takes the fit all the same (scripts/tech_setup.tcl reads flow/wire_rc_fit.csv from
commit after 5e757b5 on), because its fast-corner capacitance was 16 to 30% below this block's
extraction, which hold repair relies on, and the slow corner barely moves. The first run with it is
run 10, whose figures are recorded under Run 10 below.
Sign-off itself gives route-8 +0.275 ns, and that difference from scripts/stage_timing.tcl was not
traced. The WNS figure of eco-8 (within 0.291 ns) compared the estimate of grt-8 with the repaired
database of eco-8, whose setup is 0.6 ns worse than route-8's.

Cause of the wire-delay miss
----------------------------

The layer RC is not the cause, as the fit shows. The global route also assigns the same layers as
the detailed route. Over the 1,378 nets, met1 to met4 carry 45.8, 25.7, 21.6 and 6.9% of the
global-route length and 47.0, 24.6, 21.5 and 6.9% of the routed length. The global-route length is
6% longer at the median. A net's estimated resistance is 4% above extraction at the median (1.02 to
1.17 at the 10th and 90th percentiles) and its capacitance 3% above (0.86 to 1.34).

Two effects of the extraction, which no layer value can follow, cause the spread.

- Coupling depends on each net's neighbours. Even the routed lengths times the fitted capacitance
  put only 43% of these nets within 10% of their extracted capacitance (0.84 to 1.32).
- OpenRCX keeps a straight wire as one resistor and puts each coupling capacitance at one of its two
  ends. Net _01342_ has a 531 ohm resistor on met1 with 20.9 fF of ground capacitance at each end,
  but 0.8 fF of coupling at the driver end and 24.6 fF at the load end. Its extracted wire delay is
  28.8 ps against 19.5 ps estimated. The estimate splits every segment evenly.

With each estimated delay scaled by its net's extracted over estimated resistance and capacitance,
the estimate is still 21% low at the median (0.65 to 0.92), so the position of the capacitance
along the net outweighs the totals. Scaling every estimate by one factor reaches at best 33.2% of
nets within 10% (a factor of 1.145).

The way the figure is computed is not the cause. Both sides are timed at ss_100C_1v60, and the
timer's wire delays follow the Elmore delays of the two RC networks (estimated over extracted 0.62,
0.88 and 1.23 at the 10th, 50th and 90th percentiles, against 0.59, 0.84 and 1.24 for Elmore alone).
The eco-8 figure (332 of 1,363, 24.4%) matched grt-8's estimates against a database that the
routed repair had changed. On route-8 the same netlist gives 26.6%.

Cause of the WNS gap
--------------------

The worst endpoint is u_frame_control.in_flight[3]_reg/D on the pix_in_valid input path in every
analysis. In sessions with the slow corner alone (gap 0.686 ns with the committed set-up), the
estimate puts its arrival 1.17 ns later and its required time 0.48 ns later than extraction does.
Clock latency rises on both sides (0.60 ns at the register that the input delay counts from, 0.49 ns
at the capture register) and leaves 0.11 ns. The data path accounts for 0.57 ns, and 0.29 ns of that
is the nand2_4 behind the 3 mm input net net2966 (497 fF estimated, 397 fF extracted). The flow's
session with both corners puts the arrival a further 0.20 ns later, which was not traced.

The estimated clock latency is high because the clock trunks on met3 and met4 have few neighbours, so their
extracted capacitance is about half the estimate (clknet_4_1_0_pix_clk has 695 um of met3 at 72.2 fF
extracted and 154.5 fF estimated). Clock nets alone fit to 0.172 fF/um on met3 and 0.140 on met4,
against 0.212 and 0.151 for signal nets. The estimate has one capacitance for each layer, for clock
and signal nets alike.

Not checked
-----------

- No flow stage was run with the fitted set-up, so its effect on repair and on the clock tree is
  not known.
- The typical corner was not fitted, and the figures were measured at ss_100C_1v60 only.
- eco-8 was not fitted or measured.
- Nets with vias and no wire (about 6,000) and the 1,923 clock nets are not in the fit.

Run 10
------

Run 10 is the first run whose set-up takes the fit. make flow-figures in that run compared the
global-route estimate of its 5_1_grt.odb with sign-off's ss_100C_1v60 extraction of the same
netlist (the routed database before the repair on the routed database, matched by net name):

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - extracted
     - target
     - met
   * - setup WNS, func at ss_100C_1v60 (ns)
     - -0.076
     - -0.332
     - within 0.3 ns
     - yes (0.256)
   * - nets over 300 um with wire delay within 10%
     - 456 of 1,289
     -
     - 90%
     - no (35.4%)

The wire-delay figure rose from 26.6% (route-8, set-up before the fit) to 35.4%, and stays far from
90% for the reasons above: coupling that depends on each net's neighbours and OpenRCX's placement of
coupling capacitance at one end of a straight wire. That miss stands in signoff/pending.

Run 12
------

make flow-figures in run 12 (runs/signoff_run12.rst) compares the global-route database with the
final database, after the repair on the routed database: setup WNS at ss in func +0.018 ns at global
route against +0.511 ns extracted, 0.493 ns apart (missed), and 413 of 1,320 nets over 300 um with
their wire delay within 10% of extraction (31.3%, missed). The same script on the routed database
before the repair, with the repair's own extraction, reads +0.386 ns, still 0.368 ns from global
route. Global route was pessimistic by that much in run 12, where it was optimistic by 0.26 ns in
run 10. The causes stated above for the wire delay are unchanged.

Run 13
------

make flow-figures in run 13 (runs/signoff_run13.rst): setup WNS at ss in func +0.018 ns at global
route against +0.450 ns on the final database, 0.432 ns apart (missed), and 423 of 1,319 nets over
300 um with their wire delay within 10% of extraction (32.1%, missed). The routed database before
the repair reads +0.386 ns with the repair's own extraction, 0.368 ns from global route, the same as
run 12, whose global route was the same. Both figures stay open in signoff/pending.

Run 13 measured as sign-off times (third attempt)
-------------------------------------------------

The first two attempts changed the wire RC (the stock layer values on route-8, the fit from run 10
on). The third looked at the measurement itself, because scripts/stage_timing.tcl had read +0.450 ns
on run 13's final database where sign-off reads +0.338 ns at ss_100C_1v60 in func, and had read
+0.581 ns on route-8 where sign-off read +0.275 ns.

Cause
~~~~~

The sign-off SDC takes the port budgets from the register nearest the mean clock arrival
(``at_mean_arrival``), and it picks that register when the SDC is read. scripts/stage_timing.tcl
read the SDC before the parasitics, so the register was picked on pin loads alone, and the input
delays of every port path counted from a register that was not near the mean once the wires were
in. The flow's own global-route session reads the SDC after its estimate, but it has both corners
loaded, so the register it picks is the nearest at both corners together. Sign-off loads one corner
and reads the SDC after the parasitics.

Experiments on run 13's databases (work folder x6, ss_100C_1v60 alone, func SDC, 4 threads):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - SDC read before the parasitics
     - SDC read after the parasitics
   * - 5_1_grt.odb, global-route estimate
     - +0.236 ns
     - +0.011 ns (the flow's session with both corners: +0.018 ns)
   * - 5_3_fillcell.odb (routed, before its repair), the repair's first extraction
     - not run
     - +0.277 ns
   * - 6_final.odb, sign-off's extraction
     - +0.450 ns (make flow-figures of run 13)
     - +0.338 ns, equal to sign-off's figure

Read in sign-off's order, the script gives sign-off's figure to the picosecond, so the order was the
cause of the difference that was not traced on route-8. The flow-figures target now times every
stage in sign-off's order with one corner loaded (scripts/stage_timing.tcl, STAGE_GRT for the
global-route estimate), and it compares global route with the routed database before the repair.
These two databases hold one netlist, as the figure asks; the final database holds the repair's
buffers and resized cells as well.

Figures on run 13
~~~~~~~~~~~~~~~~~

make flow-figures with the scripts of commit c51d62d on run 13's build (report folder ff13):

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - extracted
     - target
     - met
   * - setup WNS, func at ss_100C_1v60 (ns)
     - +0.011
     - +0.277 (routed, before the repair)
     - within 0.3 ns
     - yes (0.266 ns)
   * - nets over 300 um with wire delay within 10%
     - 449 of 1,334
     -
     - 90%
     - no (33.7%)

The estimate is still pessimistic. Global route puts the mean clock arrival at 5.81 ns against
5.16 ns extracted (each register's arrival 0.56 to 0.82 ns later at the 10th and 90th percentiles),
because the clock nets have fewer neighbours than the signal nets that the layer values are fitted
to. The input delay counts from the mean and the capture registers rise with it, so most of that
cancels on a path; the worst path of the estimate (pix_in_valid to u_frame_control.last_slot[4])
is 1.1 ns slower in its data than the routed path, of which 0.6 ns lies in the 3 mm input wire into
a nand2_8.

Wire delay
~~~~~~~~~~

On the one netlist the estimate over extraction is 0.94 at the median and 0.71 and 1.26 at the 10th
and 90th percentiles. Scaling every estimate by one factor puts at best 35.8% of the nets within
10% (a factor of 1.095). A set of layer values acts on long nets almost as one factor, so no layer
RC of the set-up can bring this figure near 90%; the causes are those stated for route-8 above
(coupling to each net's neighbours, and OpenRCX's placement of coupling at the ends of straight
wires). After three attempts this figure stays open in signoff/pending with its figure and cause.

Run 14
------

Run 14 (commit 003b838, the flow of run 13 with the tree step of runs/clock_tree.rst) is the first
full run whose flow figures come from the scripts of c51d62d. Global route read -0.102 ns at
ss_100C_1v60 alone and the routed database before its repair +0.335 ns, 0.437 ns apart, so the WNS
figure misses again. Its repair at global route stopped at -0.101 ns on the pixel input path, where
run 13's had reached +0.011 ns.

The path is the same in both databases, pix_in_valid to u_frame_control.last_slot[1]_reg, at
-0.102 ns on the estimate and +0.559 ns extracted. The estimate puts the reference register of the
input delay 0.693 ns later and the capture register 0.697 ns later, which cancels. The data path is
6.018 ns on the estimate and 5.363 ns extracted, and half of that difference lies at the 2 mm input
net net12310, which the detailed router laid on met1 (1,661 um) and met2 (322 um):

.. list-table::
   :header-rows: 1

   * - net12310
     - global route
     - extracted
   * - wire capacitance
     - 0.334 pF
     - 0.212 pF (0.107 fF/um)
   * - delay of its driver, wire12319 (buf_16)
     - 0.607 ns
     - 0.540 ns
   * - delay of its load, _58579_ (nand2_8), wire included
     - 0.930 ns
     - 0.677 ns

The fitted met1 capacitance is 0.173 fF/um, the median of all signal nets. This net runs along the
edge of a macro channel with few neighbours, so its coupling is a third below that, in the same way as
the clock trunks (0.172 against 0.212 fF/um on met3). The figure then depends on which path each
side finds worst: on run 13 the repair at global route had mended this path to +0.011 ns, on run 14
it stopped 0.1 ns short. A fit of long nets alone, or of nets by their neighbours, would be the next
attempt. It changes the estimate of every stage and needs a full run, so it was not tried in this
session.

Run 14: what the extraction's network sets
------------------------------------------

The wire-delay figure compares two RC networks of one netlist: the global-route estimate of run 14's
5_1_grt.odb and the repair's first extraction of its routed database before the repair
(5_3_fillcell.odb, 5_4_eco_before_slow.spef at ss_100C_1v60). make wire-delay-split (commit 85c4837)
measured how much of the miss each network sets on run 14's build and the net files of its make
flow-figures. scripts/wire_delay_split.tcl writes the estimate as
SPEF with the set-up's layer values at the slow corner alone, and the input capacitance of every
Liberty pin at ss_100C_1v60. scripts/wire_delay_split.py takes the 1,325 nets of the figure and
computes the Elmore delay from the driver to the slowest load on five networks. Every network has
each load pin's capacitance at its load node, and coupling capacitance is taken to ground.

.. list-table::
   :header-rows: 1

   * - network
     - resistors
     - wire capacitance
   * - a
     - estimate
     - estimate, as written
   * - b
     - extraction
     - extraction, as written
   * - c
     - extraction
     - the net's total extracted capacitance spread in proportion to resistance
   * - d
     - extraction
     - the net's total extracted capacitance spread as its ground capacitance lies
   * - e
     - extraction
     - extraction, with half of each coupling capacitance moved to the node one resistor nearer
       the driver

Elmore delay on networks a and b reproduces the figure. It puts 424 nets (32.0%) within 10%, where
the timer puts 436 (32.9%), and both put 1,253 of the 1,325 nets on the same side of 10%. The ratio
of estimated over extracted delay is 0.692, 0.925 and 1.240 at the 10th, 50th and 90th percentiles
by Elmore, and 0.709, 0.945 and 1.256 by the timer.

Coupling in the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenRCX splits a wire's ground capacitance evenly between the two nodes of its resistor, but puts
its coupling capacitance at the node away from the driver. On the 697 single wires of these nets (a
resistor over 50 ohm whose two nodes touch no other resistor over 10 ohm), the nodes nearer the
driver hold 7.014 pF to ground and 0.003 pF of coupling, and the far nodes 7.019 pF to ground and
11.339 pF of coupling. Network e undoes exactly that lumping and leaves every capacitance on its own
wire, so it is the reference for the split below.

Split of the miss
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ratio (run 14, 1,325 nets)
     - within 10%
     - 10th percentile
     - median
     - 90th percentile
   * - a/b, estimate over extraction
     - 424 (32.0%)
     - 0.692
     - 0.925
     - 1.240
   * - a/e, estimate over extraction without the lumping
     - 571 (43.1%)
     - 0.867
     - 1.063
     - 1.326
   * - e/b, lumping removed over lumping kept
     - 681 (51.4%)
     - 0.720
     - 0.905
     - 0.982
   * - a/c
     - 471 (35.5%)
     - 0.788
     - 1.053
     - 1.368
   * - c/b
     - 453 (34.2%)
     - 0.701
     - 0.882
     - 1.123
   * - a/d
     - 522 (39.4%)
     - 0.854
     - 1.071
     - 1.351
   * - d/b
     - 578 (43.6%)
     - 0.701
     - 0.887
     - 1.002

The lumping makes the extracted delay longer on 1,307 of the 1,325 nets, by 10.5% at the median (e/b
0.905) and by 39% or more on a tenth of the nets (e/b below 0.720). Against network e the estimate
is 6.3% high at the median, and 571 nets (43.1%) lie within 10%. Removing the lumping brings 348
nets within 10% and moves 201 out, so 147 more nets pass. 223 nets pass against both networks and
553 against neither (counted from the run's nets.txt).

The log of a/b is the sum of the logs of a/e and e/b, and its variance over the nets splits as
follows.

.. list-table::
   :header-rows: 1

   * - term
     - variance
     - share
   * - ln(a/b), whole miss
     - 0.0533
     - 100%
   * - ln(a/e), estimate
     - 0.0311
     - 58%
   * - ln(e/b), lumping of the extraction
     - 0.0152
     - 29%
   * - twice their covariance
     - 0.0070
     - 13%

The estimate therefore sets about three fifths of the spread and the extraction's lumping about
three tenths. The lumping also sets the bias, because the estimate is low at the median against b
and high against e.

Effect of the routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lumping matters on met1 and met2, whose resistance per um is seven times that of met3 and met4
(1.665 against 0.231 ohm/um in the set-up). The nets were grouped by the share of their routed
length on met3 and met4 in 5_3_fillcell.odb (scripts/fit_wire_rc.tcl). Removing the lumping raises
the nets within 10% from 209 to 344 of the 788 nets that stay on met1 and met2, and leaves them at
165 and 166 of the 407 nets with 30% or more on met3 and met4.

.. list-table::
   :header-rows: 1

   * - share on met3 and met4
     - nets
     - a within 10% of b
     - a within 10% of e
     - c within 10% of e
     - c/e, 10th to 90th percentile
   * - under 5%
     - 788
     - 209
     - 344
     - 772
     - 0.951 to 1.046
   * - 5 to 30%
     - 130
     - 50
     - 61
     - 92
     - 0.903 to 1.165
   * - 30% or more
     - 407
     - 165
     - 166
     - 124
     - 0.775 to 1.501

Network c, which spreads the capacitance in proportion to resistance, was the first measure of the
lumping. It follows e on nets that stay on met1 and met2, but on the others it gives met3 and met4 a
seventh of their capacitance per um. That error enters ln(a/c) and ln(c/b) with opposite signs, so
its split reads 0.0478 for the estimate, 0.0353 for the lumping and -0.0298 for twice the
covariance, which describes the spreading rule more than the extraction. Network d keeps the layers
(d/e between 0.900 and 1.111 at the 10th and 90th percentiles of every group) but moves coupling
between the wires of a net, and it gives 522 nets within 10%. The split above rests on e.

Worked nets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - span (um)
     - C estimate / extracted (fF)
     - R estimate / extracted (ohm)
     - a (ps)
     - b (ps)
     - c (ps)
     - d (ps)
     - e (ps)
   * - net12310
     - 1984
     - 332.6 / 211.7
     - 3373 / 3339
     - 617.99
     - 411.86
     - 413.67
     - 404.12
     - 411.30
   * - net10096
     - 921
     - 159.7 / 158.7
     - 1611 / 1567
     - 132.10
     - 191.65
     - 128.26
     - 145.38
     - 128.71
   * - net12097
     - 584
     - 107.5 / 127.0
     - 1109 / 1071
     - 60.61
     - 121.71
     - 69.97
     - 69.83
     - 69.92
   * - net10094
     - 947
     - 178.2 / 143.5
     - 1814 / 1790
     - 164.30
     - 165.32
     - 132.98
     - 136.69
     - 135.07

Every one of these nets has one load, and their coupling and resistors below were read from
5_4_eco_before_slow.spef. net12310, the 2 mm pixel input net, has 4.6 fF of coupling in its 211.7
fF, so the lumping changes its delay by 0.6 ps. Its estimate is 50% long, and nearly all of that
comes from the estimate's capacitance, which is 57% above the extraction's. net10096 has the same
capacitance and resistance in both networks, and the estimate lies within 3% of e. The extraction
puts 98.3 fF of its 102.6 fF of coupling at the far node of a 1,278 ohm resistor, so b is 45% longer
than a. net12097 has 106.5 fF of coupling at the far node of one 973 ohm resistor, over 20.5 fF to
ground, and b is 1.74 times e, the largest effect in the set. net10094 counts as within 10% only
because the two errors cancel: its estimate has 24% more capacitance than the extraction, and the
lumping lengthens the extracted delay by 22%.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Delays are Elmore delays at ss_100C_1v60 on one database. The timer's delays on networks c, d and
  e were not computed, so slew and effective capacitance are not part of the split.
- Coupling is taken to ground with a factor of one, and each load pin has its Liberty capacitance
  at ss_100C_1v60, not its rise or fall value.
- The single wires are chosen by resistance (over 50 ohm, no other resistor over 10 ohm at either
  node), not by layer or shape.
- The other corners, route-8 and runs 10 to 13 were not measured.
- Nothing in the set-up or the flow was changed. Since sign-off times the extraction as written, the
  lumping is part of the reference that the figure asks the estimate to match.

The script stops with status 1 on a missing file, an unparsed SPEF line, a SPEF cut short, a net
missing from either side and an empty net list. Each was tried once on copies of run 14's files
made for the purpose.

Long nets fitted apart (before run 15)
--------------------------------------

scripts/fit_wire_rc.py on run 14's routed database before its repair, with only the 1,782 signal
nets routed over 300 um, gives at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - layer
     - nets over 300 um (fF/um)
     - every net, the set-up (fF/um)
   * - met1
     - 0.157
     - 0.173
   * - met2
     - 0.138
     - 0.140
   * - met3
     - 0.207
     - 0.215 (the fit's 0.212, held at the stock platform's value)
   * - met4
     - 0.159
     - 0.151

Resistance stays within 1.5% of the set-up on every layer. scripts/stage_timing.tcl on run 14's
5_1_grt.odb with these values at the slow corner (a copy of the set-up, outside the project) read
+0.103 ns, 0.232 ns from the routed database before its repair (+0.335 ns), where the set-up reads
-0.102 ns. The wire-delay figure fell from 436 to 428 of 1,325 nets (32.3%). The met1 value lies 9%
below the stock platform's estimate, which the set-up does not go under at the slow corner, and a new
set-up changes every stage, so it needs a full run of its own. Run 15 keeps the set-up of route-8's
fit, and the long-net values stand as the measured candidate for the next set-up.

Wire RC fitted again on trial g15e (item 5 of release 1.1)
----------------------------------------------------------

g15e (commit 8e6d5b4, runs/long_wires.rst) is the trial that takes the flow changes of items 1 to 4.
The committed fit scripts were run on its routed database before its repair (5_route.odb, with the
SPEF files that the repair extracted from it at each corner with the kit's max and min rules)::

   FIT_ODB=5_route.odb FIT_OUT=lengths.txt openroad -exit -no_splash -no_init -threads 2 scripts/fit_wire_rc.tcl
   python3 scripts/fit_wire_rc.py lengths.txt g15e slow=5_4_eco_before_slow.spef fast=5_4_eco_before_fast.spef
   (and again on the lines of lengths.txt whose routed length is over 300 um)

The results are runs/wire_rc_fit_g15e.csv (every signal net, 42,710 nets) and
runs/wire_rc_fit_g15e_long.csv (the 1,782 nets over 300 um, of which 1,576 were fitted), both written
by scripts/fit_wire_rc.py. Capacitance at ss_100C_1v60, in fF/um:

.. list-table::
   :header-rows: 1

   * - layer
     - set-up (route-8 fit)
     - g15e, every net
     - g15e, nets over 300 um
     - run 14, nets over 300 um
   * - met1
     - 0.173
     - 0.160
     - 0.157
     - 0.157
   * - met2
     - 0.140
     - 0.141
     - 0.138
     - 0.138
   * - met3
     - 0.215
     - 0.217
     - 0.208
     - 0.207
   * - met4
     - 0.151
     - 0.155
     - 0.160
     - 0.159

Resistance lies within 1% of the set-up on every layer in both fits (met4 of the long-net fit is the furthest, 1.0% low). The median
capacitance error is 18.1% over every net and 12.4% over long nets (slow corner).

The changed flow moved the fit little: the long-net values of g15e equal run 14's to 0.001 fF/um,
since long nets are still routed on the same layers (75.6% on met1 and met2, runs/long_wires.rst).
The every-net met1 value fell from route-8's 0.173 to 0.160, 7% under the stock platform's value,
which the set-up does not go under at the slow corner. The final run of release 1.1 (run 16) keeps
the set-up of route-8's fit, as run 14 did. A set-up from the long-net fit read the global-route
estimate 0.232 ns from the routed design on run 14 (section above), but it changes every stage and
was not run through a full flow, so it stays the measured candidate.

Run 16 (final run of release 1.1)
---------------------------------

make flow-figures in run 16 (commit 7de934c, runs/signoff_run16.rst) compared global route with the
routed database before its repair, at ss_100C_1v60 in func:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
     - target
   * - setup WNS, global route against extraction
     - -0.102 against +0.335 ns (0.437 apart)
     - -0.102 against +0.350 ns (0.452 apart)
     - within 0.3 ns
   * - nets over 300 um with wire delay within 10%
     - 436 of 1,325 (32.9%)
     - 437 of 1,326 (33.0%)
     - 90%

Both figures still miss. Global route reads as in run 14 (the repair that release 1.1 added after
the antenna repair did not move the worst path, the pixel input), and the routed database reads
0.015 ns better, so the gap widened by that much.

make wire-delay-split on run 16's build (after make signoff) splits the miss as on run 14:

.. list-table::
   :header-rows: 1

   * - term
     - run 14 variance (share)
     - run 16 variance (share)
   * - ln(a/b), whole miss
     - 0.0533 (100%)
     - 0.0511 (100%)
   * - ln(a/e), estimate
     - 0.0311 (58%)
     - 0.0291 (57%)
   * - ln(e/b), lumping of the extraction
     - 0.0152 (29%)
     - 0.0151 (30%)
   * - twice their covariance
     - 0.0070 (13%)
     - 0.0069 (13%)

With the lumping removed (network e), 567 of 1,326 nets (42.8%) lie within 10% of the estimate
(run 14: 43.1%). On the 705 single wires of these nets the far ends hold 10.979 pF of coupling and
the near ends 0.006 pF. The best figure of run 16 is therefore 33.0% as the timer reads it and
42.8% against the extraction without its lumping, both far from 90%; the estimate sets about three
fifths of the spread and the lumping three tenths.

scripts/fit_wire_rc.tcl and scripts/fit_wire_rc.py on run 16's routed database before the repair
(5_3_fillcell.odb, the repair's SPEF files) gave every-net capacitance at the slow corner of 0.160,
0.142, 0.217 and 0.154 fF/um on met1 to met4, and long-net values of 0.157, 0.138, 0.208 and
0.160 fF/um, equal to g15e's within 0.001 fF/um (the fit files were not committed, since they repeat
runs/wire_rc_fit_g15e.csv). The set-up stays route-8's.

Run 17
------

Run 17 (commit 51b0384, runs/signoff_run17.rst) adds the repair on the global-route estimate
(flow/grt_repair.tcl, runs/long_wires.rst) after the global-route stage. make flow-figures in the
run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
     - run 17
     - target
   * - setup WNS, global route against extraction
     - -0.102 against +0.335 ns (0.437 apart)
     - -0.102 against +0.350 ns (0.452 apart)
     - +0.018 against +0.104 ns (0.086 apart, met)
     - within 0.3 ns
   * - nets over 300 um with wire delay within 10%
     - 436 of 1,325 (32.9%)
     - 437 of 1,326 (33.0%)
     - 449 of 1,334 (33.7%)
     - 90%

The global-route figure is met, from both sides. The estimate's side rose by 0.120 ns: the repair
on the estimate mended the slew misses and setup that the stage's last steps had left (-0.101 to
+0.018 ns in the flow's session). The routed side fell by 0.246 ns against run 16, because the
design repair on the estimate buffered the 2 mm pix_in_line_start net for a slew miss that only the
estimate reads, and the buffer made the routed path slower (runs/signoff_run17.rst, Where setup
went). On that path the estimate and the extraction now agree within 0.04 ns (trial d17: +0.06
against +0.10 ns), but the figure is met partly by a loss of routed slack, not by a better estimate
alone. The worst path of the estimate is u_frame_control.in_flight[3]_reg through pix_in_valid.

make wire-delay-split on run 17's build (after make signoff):

.. list-table::
   :header-rows: 1

   * - term
     - run 14 variance (share)
     - run 16 variance (share)
     - run 17 variance (share)
   * - ln(a/b), whole miss
     - 0.0533 (100%)
     - 0.0511 (100%)
     - 0.0526 (100%)
   * - ln(a/e), estimate
     - 0.0311 (58%)
     - 0.0291 (57%)
     - 0.0297 (56%)
   * - ln(e/b), lumping of the extraction
     - 0.0152 (29%)
     - 0.0151 (30%)
     - 0.0157 (30%)
   * - twice their covariance
     - 0.0070 (13%)
     - 0.0069 (13%)
     - 0.0072 (14%)

With the lumping removed (network e), 586 of 1,334 nets (43.9%) lie within 10% of the estimate. On
the 701 single wires of these nets the far ends hold 11.214 pF of coupling and the near ends 0.003
pF. The best figure of run 17 is therefore 33.7% as the timer reads it and 43.9% against the
extraction without its lumping; the estimate sets 56% of the spread and the lumping 30%, as on runs
14 and 16.

scripts/fit_wire_rc.tcl and scripts/fit_wire_rc.py on run 17's routed database before the repair
(runs/wire_rc_fit_run17.csv, runs/wire_rc_fit_run17_long.csv): every-net capacitance at the slow
corner 0.164, 0.141, 0.218 and 0.154 fF/um on met1 to met4, and long-net values 0.161, 0.138,
0.208 and 0.159 fF/um. Against g15e's fit, met1 is 0.004 fF/um higher in both sets and the other
layers are within 0.001 fF/um. The set-up (flow/wire_rc_fit.csv, route-8's fit: met1 0.173 fF/um)
was not changed for run 17, and no run has used a refitted set-up.

Run 18
------

Run 18 (commit 3bfcc47, runs/signoff_run18.rst) is the first final run with the pin stage and the
raised setup margins of release 1.2. make flow-figures in the run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 17
     - run 18
     - target
   * - setup WNS, global route against extraction
     - -0.102 against +0.335 ns (0.437 apart)
     - +0.018 against +0.104 ns (0.086 apart, met)
     - +0.222 against +0.428 ns (0.206 apart, met)
     - within 0.3 ns
   * - nets over 300 um with wire delay within 10%
     - 436 of 1,325 (32.9%)
     - 449 of 1,334 (33.7%)
     - 480 of 1,515 (31.7%)
     - 90%

The global-route figure is met without a loss of routed slack this time. One class sets both sides:
the basis convolvers' operand registers to their first adder row, at +0.222 ns on the estimate and
+0.428 ns on the routed database before the repair (route_classes.txt and grt_classes.txt of make
flow-figures). The second class, ``pix_out_ready`` into the output stage, reads +0.235 and +0.487 ns,
so the estimate is pessimistic by 0.21 to 0.25 ns on both, and no single path makes the gap. The
figure's set holds 1,515 nets over 300 um against run 17's 1,334; which nets were added was not
traced.

make wire-delay-split on run 18's build, after its release run:

.. list-table::
   :header-rows: 1

   * - term
     - run 17 variance (share)
     - run 18 variance (share)
   * - ln(a/b), whole miss
     - 0.0526 (100%)
     - 0.0547 (100%)
   * - ln(a/e), estimate
     - 0.0297 (56%)
     - 0.0298 (54%)
   * - ln(e/b), lumping of the extraction
     - 0.0157 (30%)
     - 0.0150 (27%)
   * - twice their covariance
     - 0.0072 (14%)
     - 0.0100 (18%)

With the lumping removed (network e), 697 of 1,515 nets (46.0%) lie within 10% of the estimate. On
the 777 single wires of these nets the far ends hold 11.896 pF of coupling and the near ends 0.008
pF. The wire-delay figure stays in signoff/pending at 31.7% as the timer reads it, with the same
causes as on runs 14 to 17: the estimate sets a little over half of the spread and the extraction's
lumping of coupling at the far end of each wire over a quarter.

Run 19
------

Run 19 (commit 57ea0be, runs/signoff_run19.rst), the final run of release 1.2 with the clock gate
driver and the margins derived from trial c18. make flow-figures in the run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 18
     - run 19
     - target
   * - setup WNS, global route against extraction
     - -0.102 against +0.335 ns (0.437 apart)
     - +0.222 against +0.428 ns (0.206 apart, met)
     - +0.233 against +0.466 ns (0.233 apart, met)
     - within 0.3 ns
   * - nets over 300 um with wire delay within 10%
     - 436 of 1,325 (32.9%)
     - 480 of 1,515 (31.7%)
     - 512 of 1,516 (33.8%)
     - 90%

On the global-route estimate the basis convolvers' operand registers to their first adder row set
the worst slack (+0.233 ns), with ``pix_out_ready`` into the output stage 7 to 16 ps behind
(+0.240 and +0.249 ns). On the routed database before the repair ``pix_out_ready`` to the write
pointer is worst (+0.466 ns) and the basis class reads +0.546 ns (grt_classes.txt and
route_classes.txt of make flow-figures). Both classes gain 0.22 to 0.31 ns from the estimate to the
extraction. make wire-delay-split was not run on run 19.
