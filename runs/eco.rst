Repair on the routed database
=============================

The repair of eco-8 routed again only the nets on cells that it changed. It left 38 nets open at
diodes that it had added or kept, and traded the open nets of route-8 for 90 slew misses and
-0.302 ns of setup (runs/signoff_eco8.rst). The stage was rewritten to end clean or fail.

How it works now
----------------

- ``make eco`` extracts the routed database with the kit's max rules for the slow corner and its
  min rules for the fast one, each in a session of its own and with the kit's cut resistances, as
  sign-off does (flow/eco_extract.tcl).
- flow/eco.tcl counts the classes on that extraction: setup WNS and TNS at the slow corner, hold WNS
  at the fast one, slew, capacitance and fanout misses, nets over the antenna ratio, nets with a pin
  that their routing does not reach (scripts/open_pins.tcl) and the router's violations. A database
  with none of them is left as it is.
- Otherwise it repairs design rules, setup to the detailed-route guard band and hold, and runs one
  antenna repair. If that repair stops midway (DPL-0036), every diode it added is taken out again.
  Unchanged cells are locked while new and resized cells are legalized. New buffers that
  legalization moves more than 50 um are counted in the log. Taking them out again stopped the
  incremental global route (GRT-0703) in the second trial, so they stay, and the check after
  routing judges the result.
- Every net on a changed cell, every net whose pins changed and every net with a pin that its routing
  does not reach is routed again. The result is written as 5_4_eco.odb.
- That database is extracted again and flow/eco_check.tcl prints each class before and after. It is
  taken as 5_route.odb only if there is no open net and no router violation, no class has more misses
  and setup and hold are no more than 10 ps worse. Otherwise the stage fails, make final goes on with
  the routed database as it was, and make signoff fails its eco-check.

Trial on route-8
----------------

The first version ran on a copy of route-8 (work folder eco9t, 4 threads). Its check refused the
result::

   eco setup_wns           0.000       -3.474
   eco setup_tns           0.000     -308.401
   eco hold_wns            0.000        0.048
   eco slew                  212          101
   eco capacitance             2           11
   eco fanout                 16            9
   eco antenna                64           25
   eco open_nets              64           28
   eco drc                     0            0
   [ERROR FLW-0986] the repaired database is worse in: setup_wns capacitance open_nets

The setup and hold columns before the repair read 0.000 because that version printed the timer's
internal units (seconds) with three decimals, fixed since. The setup miss was a buf_1 that design
repair had put on pix_in_valid's net over a macro. Legalization moved it far off, where it drove
0.253 pF with a 4.66 ns slew. The 28 open nets were diodes of an antenna repair that had stopped on
DPL-0036 and were never placed. In the second trial the failed antenna repair's 210 diodes were
taken out as intended, and the removal of far-moved buffers stopped the stage with GRT-0703. The
new floorplan gives every SRAM input pin a driver at the pin (runs/antenna.rst), which removes the
slew misses that called for those buffers on route-8.

The third trial (commit e615634) again ended refused, with the failed antenna repair's 210 diodes
taken out as intended and 13 new buffers moved over 50 um by legalization (among them wire13815 and
wire13810, which gave setup -3.395 ns)::

   eco setup_wns           0.240       -3.395
   eco hold_wns            0.009        0.046
   eco slew                  212           50
   eco capacitance             2           12
   eco fanout                 16            2
   eco antenna                64           25
   eco open_nets              64           28
   eco drc                     0            0
   [ERROR FLW-0986] the repaired database is worse in: setup_wns capacitance open_nets

The 28 nets still open are route-8's own: diodes that its post-route antenna rounds inserted after
their legalization had failed, which no route can reach. The new flow runs no antenna repair after
detailed routing. The repair on the routed database is therefore not a way to mend route-8, and the
check kept it from handing on a worse database three times out of three.

Run 10
------

In run 10 the routed database had setup -0.587 ns and hold -0.015 ns on the extraction, 90 slew,
5 capacitance and 16 fanout misses and 59 nets over the antenna ratio, with no open net and no router
violation. The repair of commit 01b88f5 was refused::

   eco setup_wns          -0.587       -3.121
   eco capacitance             5           11
   [ERROR FLW-0986] the repaired database is worse in: setup_wns capacitance

No buffer had been moved far this time. Design repair ran on the extraction, where every net that it
splits has no parasitics at all, so it sized a buf_1 for 0.21 pF on pix_in_valid's net (3.87 ns of
slew, setup -3.121 ns). make final went on to the finish with the routed database as it was, and
run 10's sign-off ran on that.

Design repair now works on placement estimates and timing repair on the extraction read again over
them, with new nets estimated (commit 3318e45). Run again on a copy of run 10's routed database
(work folder eco10, 6 threads), the repair was taken::

   eco setup_wns          -0.587        0.263
   eco setup_tns          -9.045        0.000
   eco hold_wns           -0.015        0.051
   eco slew                   90           69
   eco capacitance             5            5
   eco fanout                 16            0
   eco antenna                59            4
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

It inserted 30 buffers in 21 nets, 19 hold buffers and 82 diodes, changed 340 cells and routed
324 nets again; the detailed route took 13 passes to 0 violations. The slew misses that remain are
the ones that the placement estimate does not see (6 found against 90 on the extraction). That
database, eco-10, was finished and signed off (runs/signoff_run10.rst).

Design repair on the extraction and antenna rounds after the route (work folder wB)
----------------------------------------------------------------------------------

eco-10 left 69 slew pins at ss, 5 SRAM read-data pins over their capacitance limit and 4 antenna
nets, all on the extraction. Its design repair ran on placement estimates only, which saw 6 slew
misses where the extraction had 90, and it routed 324 nets again after a single antenna round
before the route. Commit aad03e0 adds a second design repair on the extraction (the nets that it
splits estimated, slew and capacitance margins of 20%), and up to three rounds of antenna repair and
detailed route after the stage's route. Run on a copy of run 10's routed database (work folder wB,
4 threads, the same start as eco-10), the second design repair found 183 slew and 10 capacitance
misses and resized 145 cells; the stage changed 739 cells and routed 1,206 nets again, and the
antenna rounds found 23, 5 and 1 nets. Its check took the result::

   eco setup_wns          -0.587        0.140
   eco setup_tns          -9.045        0.000
   eco hold_wns           -0.015        0.044
   eco slew                   90            0
   eco capacitance             5            5
   eco fanout                 16            1
   eco antenna                59            1
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

The stage took 2 h 4 min on 4 threads against eco-10's 37 min on 6: the antenna repair ahead of
the route spent about 20 minutes in the incremental global route, and each antenna round after it
costs another detailed route of about 10 minutes. The five capacitance misses are the same SRAM
read-data pins as on eco-10: an SRAM output cannot be resized, and the global-route repair had
buffered each of them more than 70 um from the pin, where the placement estimate met the limit and
the extraction (29 to 38 fF against 27.6 fF) did not.

Buffers at SRAM outputs and a second round on wB
------------------------------------------------

The stage now gives each SRAM output that is over its capacitance limit on the extraction a buf_4
of its own at the pin, which takes all of the former loads (FLW-0990, FLW-0991), and it allows up to
five antenna rounds after its route. A second round of the stage on wB's repaired database
(4 threads, 63 min) found 24 slew and 9 capacitance misses at the 20% margins in its second design
repair, buffered the five read-data pins, changed 56 cells, routed 119 nets again and ended its
antenna rounds at 3 and then 0 nets. Its check took the result with every class at zero::

   eco setup_wns           0.140        0.152
   eco setup_tns           0.000        0.000
   eco hold_wns            0.044        0.050
   eco slew                    0            0
   eco capacitance             5            0
   eco fanout                  1            0
   eco antenna                 1            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

These counts are the stage's own, on the kit's extraction with the flow's SDC. wB was not finished
or signed off.

Run 12
------

In run 12 the routed database had setup +0.220 ns and hold +0.010 ns on the extraction, 165 slew,
4 capacitance and 23 fanout misses and 68 nets over the antenna ratio, with no open net and no
router violation. The stage (78 min on 8 threads) changed 956 cells, buffered one SRAM output
(u_line_buffer.u_bank2_slice2.u_sram/dout1[10]), routed 1,590 nets again and ended its antenna rounds
at 24, 1 and 0 nets. Its check took the result (runs/signoff_run12.rst)::

   eco setup_wns           0.220        0.216
   eco hold_wns            0.010        0.036
   eco slew                  165           12
   eco capacitance             4            0
   eco fanout                 23            4
   eco antenna                68            0
   eco open_nets               0            0
   eco drc                     0            0

Sign-off of run 12 then found the 12 slew pins (worst place11512/A at 1.088 ns at ss) and one SRAM
read-data pin at 27.67 fF against 27.56 fF (u_line_buffer.u_bank0_slice2.u_sram/dout1[8]), which the
stage's own extraction had put under the limit.

A second round on run 12's repaired database (work folder eco12b, 8 threads, 24 min) changed 40
cells and routed 101 nets again, and its check took it with fanout at 0 but the same 12 slew
misses::

   eco setup_wns           0.216        0.215
   eco hold_wns            0.036        0.050
   eco slew                   12           12
   eco fanout                  4            0

Its second design repair found 30 slew misses at the 20% margin and inserted 6 buffers, yet the 12
pins were not mended. The four nets are driven by the largest buffers (buf_12 and clkbuf_16 repeaters of the global-route repair: wire14439, wire14209, place8303 and wire14440), so their slew comes from the wire's own resistance, and mending them needs a repeater part way along, which the second design repair did not insert. eco12b was stopped
in its finish and not signed off, since it could not change the verdict.

Repeaters on detoured routes and SRAM outputs near their limit (work folders e13, e14)
-------------------------------------------------------------------------------------

Cause of the last slew pins. Read on eco12b's repaired database with its own slow-corner
extraction, the four nets of run 12's 12 slew pins run from a driver in the channel south of the
middle macro row to loads just north of it (net14430: wire14439 at (1466, 767) to place11512 and
_64465_ at (1389, 1311)). Their routes do not cross the macro: net14430 goes 600 um west on met1 to
the channel between the first two macro columns, north on met2 and back east on met1, 1,308 um on
met1 and 677 um on met2, about three times the straight distance. The extraction gives it 3.4 kOhm
and 0.30 pF; the buf_12 puts out 0.098 ns, and the wire alone takes the far end to 0.919 ns with
0.479 ns of delay. net14200, net8294 and net14431 are alike (1,520 to 2,390 um on met1 and met2).
Design repair sizes and buffers a net by its straight distance, so it saw no need for a repeater.

The SRAM pin. The stage's own extraction of run 12's final database gives
u_line_buffer.u_bank0_slice2.u_sram/dout1[8] 27.67 fF and dout1[20] 27.63 fF against 27.56 fF, as
sign-off does, yet the stage's check counted no capacitance miss: the timer's count and its
violator report pass a pin whose slack is under its rounding (-0.11 fF), while its verbose report
prints the pin as violated. This is a weakness of the check that had stood since run 10.

Fix (commit bd58a54):

- flow/eco_repeaters.tcl walks a net's routed wire as a graph (segments joined where a node lies on
  them, vias where nodes stack), takes each layer's resistance from the technology, and finds the
  point where half of the wire's resistance to the farthest load lies.
- After the second design repair, each net that still has a pin over nine tenths of the design's
  slew limit and a route of over 500 ohm gets a buf_8 at that point, driving the loads beyond it
  (FLW-0996, FLW-0998). Clock nets and nets without a route are left alone (FLW-0997).
- SRAM outputs are taken on the extraction when their net's capacitance is above nine tenths of the
  views' limit, and get the buf_4 at the pin as before (FLW-0990, FLW-0991).
- The stage and its check count SRAM outputs over their limit on the net's capacitance, as the class
  macro_capacitance, beside the timer's count. On run 12's final database it counts 2 where the
  timer counts 0 (session on 5_4_eco.odb with the stage's after-repair extraction).

Trial e13 (first version, 8 threads, 22 min), on a copy of eco12b's repaired database: 5 repeaters
(the four nets and net14414), 8 cells changed, 17 nets routed again, no buffer moved over 50 um, no
antenna net after the route. Its check::

   eco setup_wns           0.215        0.215
   eco hold_wns            0.050        0.051
   eco slew                   12            0
   eco capacitance             0            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

Sign-off of e13 (finished in its work folder, build/signoff/e13) passed slew at every corner and
mode, DRC, LVS, antenna and slack (setup +0.387 ns, hold +0.051 ns), could not run size, equiv,
gatesim and record (the work folder has no synthesis netlist), and failed electrical only on dout1[8]
at 27.67 fF: that version compared the net's capacitance in farads with
the Liberty limit in picofarads and so buffered no SRAM output. The limit is now read with the
views' capacitive_load_unit.

Trial e14 (commit bd58a54, 4 threads, 31 min), on the same start: the same 5 repeaters and buffers at
dout1[8] (27.67 fF) and dout1[20] (27.63 fF). Its check::

   eco setup_wns           0.215        0.215
   eco hold_wns            0.050        0.051
   eco slew                   12            0
   eco capacitance             0            0
   eco macro_capacitance            2            0
   eco antenna                 0            0
   eco open_nets               0            0
   eco drc                     0            0
   [INFO FLW-0987] repaired database taken

After its finish, ``signoff run --only electrical,slack`` on e14 passed both: electrical 19 of 19
items, setup +0.387 ns and hold +0.051 ns. The rest of sign-off was not run on e14. e13 and e14
are work folders on this machine only; the final run makes the same steps from a clean checkout.
