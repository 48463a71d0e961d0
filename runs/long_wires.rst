Long wires and the repair before routing (release 1.1)
=======================================================

Run 14 left two faults of the layout that its records traced to long wires. The global router put
75% of the length of nets over 300 um on met1 and met2, with nets of up to 2.9 mm there, and the
pixel input path, whose 2 mm input net ran on met1, was where the repair at global route stopped at
-0.101 ns. The repair on the routed database then changed 883 cells and routed 1,496 nets again for
134 slew, 73 antenna and 15 fanout misses that the repair at global route had left. The trials
below start from run 14's tree database (4_cts.odb) and are judged at global route, with the flow
of the commit named and 4 threads.

Long nets by layer
------------------

scripts/net_layers.tcl measures the global route of every signal net over 300 um by layer. The
derivation of the repeater spacing and of the length beyond which met3 is faster than met1 is in
the plan (routing, long wires).

.. list-table::
   :header-rows: 1

   * - database
     - nets over 300 um
     - met1
     - met2
     - met3
     - met4
   * - run 14, 5_1_grt.odb (after its repair)
     - 1,924
     - 48.3%
     - 27.2%
     - 18.2%
     - 6.3%
   * - g15b, first global route, before any repair
     - 1,974
     - 47.5%
     - 26.4%
     - 19.7%
     - 6.4%

Two ways of moving long nets up were tried, and neither moved wire:

- g15a (commit 85c4837 with ENABLE_RESISTANCE_AWARE): the router's resistance-aware mode. The first
  route used met1 to met4 at 20.31, 13.45, 10.16 and 3.71% of their tracks, against 20.27, 13.44,
  10.23 and 3.79% in run 14. The mode weighs layer resistance only for nets that it finds critical
  by slack, and after the tree step's repair no net had negative slack. The trial stopped on a fault
  of the new layer report (a cut layer's via count read as a length), mended before g15b.
- g15b (commit 85c4837): each signal net over 300 um whose route was mostly on met1 and met2 and
  longer than its own upper-layer length was routed again incrementally with the signal layers set
  to met3 and met4. The 1,386 nets so chosen kept all of their 727,673 um of met1 and met2. The
  incremental route evidently keeps each net's layer range from the first route; that was not
  traced in the router's source. The OpenROAD issue "GRT: avoid rerouting nets that were changed,
  but still covered by the guides" describes an incremental route that keeps a net's old guides
  while they cover its pins; in g15b no pin of the chosen nets had changed, which fits, but it was
  not confirmed (the same behaviour is traced on one SRAM output below). Touching a pin of each net to mark it for the new route left the
  parasitics inconsistent, and the setup repair stopped on EST-0104. In the same session the
  spacing read 1,590 um and the upper-layer length a negative value, because with two corners
  loaded set_wire_rc without -corner took the technology LEF's layer values (mended in 50b06d6).

The layer rule was taken out (c0c355c), and g15c, started with it, was stopped before its repair.

Repeater spacing
----------------

Trial g15d (commit c0c355c) let the design repair at global route buffer every net over 826 um, the
spacing with the least delay per length for a buf_8 on met3, with the nets on the layers that the
router gave them. Figures of the flow's session (both corners, flow SDC):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - g15d
   * - design repair
     - 391 buffers on 171 nets
     - 579 buffers on 348 nets, 213 nets over 826 um
   * - setup repair, worst slack before and after (ns)
     - -0.463 to +0.009
     - -0.830 to -0.037
   * - diodes of the antenna repair
     - 1,837
     - 1,887

On met1 the spacing with the least delay is 344 um, so repeaters every 826 um there add their own
delay for little gain, and the pixel input path came out 0.05 ns worse. The spacing was taken out
again (4d9eb79), and the first design repair is run 14's. g15d then stopped on EST-0104 in the
second design repair, which ran on global-route parasitics after the diodes were in; that repair
now runs on placement estimates (ee83c10).

Run 15 and trial g15e
---------------------

Run 15, the final run of release 1.1, had run 14's repair at global route followed by the second
design repair, the SRAM output buffers and the second antenna round. On placement estimates the
second design repair found 2 slew, 15 fanout and 2 capacitance misses and no SRAM output near its
limit, inserted 21 buffers on 17 nets, and the legalization after it crashed
(runs/signoff_run15.rst). Trial g15e ran the mended stage (commit 8e6d5b4) on run 15's tree
database, whose log equals run 14's, in 58 minutes. The misses below are those of the stage's own
report at its end (flow SDC, both corners, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - figure at the end of global route
     - run 14
     - g15e
   * - slew misses
     - 200
     - 138
   * - fanout misses
     - 15
     - 3
   * - capacitance misses (SRAM outputs among them)
     - 14 (5)
     - 4 (2)
   * - buffers of the second design repair
     -
     - 21 on 17 nets, 4 cells resized
   * - SRAM outputs buffered at the pin
     -
     - 25
   * - diodes of the second antenna round
     -
     - 139
   * - setup and hold WNS, func at ss (ns)
     - -0.101 and -0.004
     - -0.101 and -0.004
   * - long nets on met1 and met2
     - 75.5%
     - 75.6%

Two SRAM outputs stay over their limit in the report. u_line_buffer.u_bank2_slice2.u_sram/dout1[1]
reads 0.11 pF, although its new buffer (a buf_4, which the tool named grt_macro_out_buffer_2214618 by
appending a number to the name given) stands 6 um from the pin, so the figure is not
that of the wire to it. Whether the global route of that net was renewed after the buffer went in was
not traced. 138 slew misses remain.
The design repair on placement estimates sees less wire than global route does, so it leaves part
of what the global-route report counts.

Detailed route of g15e (ORFS's stage at 12 threads) took 43 minutes and ended with 0 violations.
The repair on the routed database then counted, on the kit's extraction, before repairing:

.. list-table::
   :header-rows: 1

   * - routed database before its repair
     - run 14
     - g15e
   * - setup and hold WNS, flow SDC (ns)
     - +0.207 and +0.028
     - +0.225 and +0.025
   * - slew misses
     - 134
     - 121
   * - capacitance misses, SRAM outputs
     - 1 and 2
     - 0 and 0
   * - fanout misses
     - 15
     - 3
   * - nets over the antenna ratio
     - 73
     - 66
   * - open nets, router violations
     - 0 and 0
     - 0 and 0

The repair then changed 736 cells and routed 1,398 nets again (run 14: 883 and 1,496), with 4
repeaters on routed nets and 155 diodes. The trial was stopped at that point, before its antenna
rounds and detailed route, so its final figures are not known.

Fanout and capacitance misses no longer reach the routed database. Slew and antenna misses still
do, in about the same number.

What reaches detailed route, traced on g15e
-------------------------------------------

Traced after run 16 had started, by OpenROAD sessions on g15e's 5_1_grt.odb and 5_route.odb and by
reading the repair's log (5_4_eco.log) and the detailed route's antenna report; nothing in the flow
was changed by it.

Slew. The 121 pins over the limit lie on 19 nets:

- 41 of the pins are diodes, and 9 of the 19 nets carry diodes (1 to 12 each). The second antenna
  round at global route comes after the second design repair, so its 139 diodes load nets that no
  design repair sees again before detailed route. The flow's order sets this class.
- Six nets (net10827, net9160, net14070, net14083, net14315, net14316) are 2.0 to 2.8 mm long and
  routed wholly on met1 and met2, each driven by one buf_4, buf_12 or clkbuf_16 (two of them,
  place9169 and place10836, are also the two capacitance misses of the global-route report). They
  are the long nets that stay low (item 1 above): at about 1.7 ohm/um their far ends see the
  extraction's resistance with its coupling lumped at the far end (runs/correlation.rst), which the
  global-route estimate does not model. The repair at global route had them within its limit.
- The other four nets without diodes are short (under 320 um) and miss by 0.01 to 0.05 ns.

Antenna. The 66 nets over the ratio after detailed route break the side-area rule on met1 (36
nets), met3 (24) and met2 (6). The ratio over the limit has a median of 1.44 and a maximum of 5.7,
and only 20 of the 66 lie within the 30% margin that the repair at global route keeps. The
global-route check ended at 2 nets, so the difference is the detailed router's own layer use,
chiefly met1 runs that the guides did not give; a larger margin at global route would not have
caught most of them. Not traced further: which part of each net's met1 comes from pin access and
which from detours.

SRAM output read at 0.11 pF. u_line_buffer.u_bank2_slice2.u_sram/dout1[1] has one load, its new
buffer 7.5 um from the pin, and insert_buffer warned that it ignores -net for one load pin
(RSZ-0069). The net's 17 route guides in g15e's 5_1_grt.odb equal, box for box, those of the same
net in run 14's 5_1_grt.odb, where the net still ran to the old repeater 200 um away: the incremental
global route did not route this net again, so the estimate reads the old wire. Detailed route wired
it in 7.85 um. A second buffered output, u_bank0_slice2 dout1[3] (three pins), was routed again but
over a 241 um span, and the second antenna round put a diode (ANTENNA_1904) on it, though its routed
wire is 8.9 um. Of the 25 buffered outputs, 5 have guides spanning over 60 um. The OpenROAD issue
"GRT: avoid rerouting nets that were changed, but still covered by the guides" describes the
behaviour: in an incremental route, a net whose pins are still covered by its old guides keeps them,
segments to removed pins included. Here the SRAM pin stayed and the buffer went in beside it, inside
the old guides. The effect is a pessimistic estimate on these nets and one diode that was not
needed. Taking the guides off such a net before the incremental route ends would make it routed
again; that was not tried, so the flow of release 1.1 keeps the behaviour.


Repair on the estimate after the antenna rounds (trials r17a to r17c, h17)
--------------------------------------------------------------------------

Read on run 16's 5_1_grt.odb and its stage log. The stage's setup repair reached +0.009 ns in the
flow's session (both corners, flow SDC), but the database that the stage wrote read -0.101 ns: the
diodes of the antenna rounds, the second design repair (on placement estimates) and the SRAM output
buffers came after the setup repair, and nothing repaired setup after them. The stage's end report
also listed 138 pins over the slew limit on its own estimate, among them:

- net9160 (driver place9169, buf_4, 7 loads) and net10827 (place10836, buf_4, 3 loads): bounding
  boxes of 64 x 713 um and 145 x 800 um, route guides of 2,767 and 2,636 um, slews of 2.16 and
  2.09 ns. net14070 and net14083 (clkbuf_16 drivers) are of the same kind, 2,712 and 2,622 um of
  guides for spans of 124 x 457 and 48 x 664 um. These are the detours round the middle macro row.
  The second design repair runs on placement estimates, which see the span and not the detour.
- the 2 mm pixel input nets, driven by the buf_16 repeaters wire12319 (pix_in_valid, 0.350 pF,
  1.12 ns at _58579_/B) and wire12323 (pix_in_line_start, 0.354 pF, 1.18 ns at _58583_/A).

On run 16's routed database before its repair the worst path is pix_in_frame_start to
u_frame_control.write_slot[2]_reg at +0.350 ns. On the global-route estimate that endpoint read
+0.025 ns through pix_in_line_start and its 1.18 ns input slew, and the worst endpoint,
last_slot[1]_reg, read -0.102 ns through pix_in_valid, where the routed database reads +0.515 ns.

Trials on copies of run 16's 5_1_grt.odb, each a session of its own (OpenROAD through ORFS's run
target, figures of the flow's session unless func is named):

.. list-table::
   :header-rows: 1

   * - trial
     - steps
     - setup before and after (ns)
     - result
   * - r17a, margin 0.0
     - setup repair at the stage's band
     - -0.101 to +0.018; func +0.027
     - 2 buffers, 3 resized; the 138 slew pins stay
   * - r17a, margin 0.1
     - setup repair at 0.1 ns
     - -0.101 to +0.027; func +0.027
     - stopped on write_slot[2]_reg behind the 1.18 ns input slew; not taken, since the band of the
       stage is 0.00 ns (runs/margins.rst)
   * - r17b (commit 8c41e3a)
     - flow/grt_repair.tcl: design repair on the global-route estimate, setup repair at the band,
       one antenna round
     - -0.101 to -0.055 after the design repair, +0.018 after the setup repair and the antenna
       round; func +0.019
     - design repair: 28 slew, 3 fanout and 2 capacitance misses (nets), 31 buffers on 25 nets, 20
       cells resized; slew pins 138 to 0; setup repair: 5 cells resized, 1 pin swap; antenna round:
       11 nets, 14 jumpers and 5 diodes, 0 nets left; two SRAM outputs stay over their capacitance
       limit on the estimate (0.08 and 0.07 pF), the two with stale guides (section above)
   * - r17c (commit 51b0384)
     - r17b with the procedures shared with the hook (flow/grt_common.tcl)
     - as r17b
     - log equal to r17b's but for times and paths; same figures
   * - h17 (commit 51b0384)
     - the stage's hook itself, sourced on run 16's 5_1_grt.odb, to run the shared procedures once
     - not a figure: the database had been repaired once already
     - ran to its end and wrote its database

The design repair on global-route parasitics ran in these sessions, where in the stage's own
session it had stopped on EST-0104 (inconsistent parasitics state) once the diodes were in (trial
g15d): a session that reads the stage's database starts with the global route and its parasitics
consistent. The antenna round comes last, after both repairs. make flow-figures' own script
(scripts/stage_timing.tcl) read r17b's database at +0.018 ns in func at ss_100C_1v60 alone, worst
endpoint u_frame_control.in_flight[3]_reg through pix_in_valid. Against run 16's routed +0.350 ns
that would be 0.332 ns apart (run 14: 0.437), if the routed database kept its worst path; the routed
figure comes from a detailed route of this database (below) and from the final run.

Trial d17 routed r17b's database (ORFS detailed route and fill at 4 threads, 72 minutes of detailed
route beside the final run, 0 violations), extracted it at ss_100C_1v60 with the repair's own
extraction step (flow/eco_extract.tcl) and timed it with scripts/stage_timing.tcl, as make
flow-figures does:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - d17
   * - setup at global route (func, ss_100C_1v60 alone)
     - -0.102 ns
     - +0.018 ns (r17b)
   * - setup on the routed database before its repair
     - +0.350 ns
     - +0.100 ns
   * - apart (figure: within 0.3 ns)
     - 0.452 ns
     - 0.082 ns
   * - hold on the routed database before its repair
     - +0.247 ns
     - +0.254 ns

The gap closes from both sides, and the routed side is a loss of setup. The worst routed path is
still pix_in_line_start to u_frame_control.write_slot[2]_reg, now through a buf_16 that the design
repair on the estimate put on the 2 mm input net for its 1.18 ns slew: wire12323 drives 0.104 pF to
the new wire14649, which drives 0.250 pF to the inv_4 _58583_ with 0.80 ns of slew at its input.
Routed, that net had extracted at 0.22 pF, so the slew miss that the repair answered was the
estimate's (runs/correlation.rst: the net has few neighbours), and the buffer costs the routed path
about 0.25 ns. The estimate and the routed design now agree on this path (+0.06 ns on the estimate,
+0.10 ns routed). The repair on the routed database repairs setup only below its band of 0.05 ns
(runs/margins.rst), so the final setup slack is expected near +0.1 ns, against +0.361 ns on run 14.
The register stage at the pins (doc/plan.rst, pixel input crossing) would take these paths out of
the critical set; it is an RTL change and was not made.
