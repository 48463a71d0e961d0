Antennas at the SRAM input pins
===============================

Run route-8 ended with 64 nets over the antenna ratio and 64 nets open at diodes, and its repair on
the routed database (eco-8) with 83 over the ratio, 38 open and 90 pins over the slew limit. This
record gives the diagnosis from the reports of those runs and the fix that runs 9 and final-1 take.

Diagnosis
---------

The run-time SRAM views give each input pin an antenna gate area of 0.06 um2 (the kit's views carry
none). The side-area ratio limit without a diode is 400, so about 14 um of met3 or met4 (0.845 um
thick) beside such a pin breaks it. With the floorplan of run 8 the drivers of the SRAM inputs stood
wherever placement put them, up to several hundred microns away, and the north and south macro rows
had no rows at all beside their write pins.

The global-route repair of grt-8 first put 293 jumpers on 264 nets (596 violations to 355), then
stopped on a diode that it could not legalize even 500 sites and 100 rows away::

   [INFO GRT-0302] Inserted 293 jumpers for 264 nets.
   [INFO GRT-0012] Found 355 antenna violations.
   [INFO DPL-0035]  ANTENNA_543
   [ERROR DPL-0036] Detailed placement failed.

The error ends the whole command, so the repair never reached the other nets. Of the 64 nets over the
ratio on route-8 (sign-off's check_antennas report), 7 ended at SRAM pins and 57 at standard-cell
inputs, on met1 to met4, all of them nets that the aborted repair had not reached. Each later round
after detailed routing failed the same way and added more diodes to the same nets without routing
them: the next detailed route left the new diode pins unconnected, which made the 64 open nets.
The repair on the routed database then took the diodes off nets with eight or more (up to 44 on one
net), which left their long wires with neither diodes nor buffers, and so the slew misses at the
SRAM address pins (worst 3.81 ns at u_line_buffer.u_bank0_slice1.u_sram/addr0[4]).

Fix
---

- Every SRAM input pin other than the clocks gets a driver of its own, just outside a 5 um halo and
  facing the pin (flow/sram_inputs.tcl, after global placement): a buf_2, or the pin's tie cell
  where the input is tied. The net from the driver to the pin is kept from repair. On run 9, 483 pins
  were buffered and 85 tie cells moved. The floorplan check holds every input pin to a driver within
  30 um. It began at 12 um, which 52 pins behind the coefficient macro missed on run 9, and 20 um,
  which one pin (din0[7] of the coefficient macro, 20.46 um) missed in the CI trial at commit
  01b88f5. The 30 um come from the ratio: the run from a driver a few rows back is on met2, where
  30 um stay under a side-area ratio of 400 without a diode.
- The north and south macro rows stand 34.5 um off the core edge, so their write pins face rows. A
  band of 16 um round every macro is kept free in global placement for the drivers and the diodes.
- Rows come to 5 um from the macros (10 um before).
- No antenna repair runs after detailed routing. What the global-route repair leaves goes to the
  repair on the routed database, which routes again every net whose pins changed and every net with
  a pin that routing does not reach, and refuses a result with any open net (runs/eco.rst).

Run 9
-----

Run 9 (commit 6364cd1, work folder of its own) took the new floorplan through global route. After
the stage's repair, 706 nets were over the ratio and jumpers brought that to 350, but the diode step
stopped on a tied SRAM input, whose net the flow keeps from repair::

   [INFO GRT-0302] Inserted 498 jumpers for 376 nets.
   [INFO GRT-0012] Found 350 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net20
   [INFO ANT-0002] Found 190 net violations.

net20 joins the tie cell u_line_buffer.u_bank0_slice1.u_sram_21 (LO) to din0[14] of its macro. The
repair now frees the nets into the SRAM pins while it runs and keeps them again afterwards (commit
5a4da6c). The same repair on run 9's global-route database then ended clean, with no DPL-0036::

   [INFO ANT-0002] Found 190 net violations.
   [INFO GRT-0015] Inserted 1148 diodes.
   [INFO GRT-0012] Found 49 antenna violations.
   [INFO GRT-0302] Inserted 28 jumpers for 26 nets.
   [INFO GRT-0015] Inserted 106 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - run
     - nets over the ratio after the global-route repair
     - repair stopped by
   * - grt-8
     - 355 (GRT-0012, before the stop)
     - DPL-0036, a diode for an SRAM pin with no site near
   * - grt-9
     - 190 (ANT-0002)
     - ODB-0373, a diode on a kept SRAM pin net
   * - grt-9, repair run again with the nets freed
     - 0
     - none
