Run 20: the first final run of issue 30, SIGNOFF FAIL
=====================================================

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main (/work/f13_lens) with an
empty build/, 12 threads, started at 06:14 on 2026-12-29 from commit 2de0905 and not touched while
it ran. Its design is the RTL of 3a3f6e3 (issue 30's three mends), its constraints time ``scan_en``
in shift from its port against each clock, and its flow builds the scan enable tree before the
placement repair (flow/scan_enable_tree.tcl). A first try at 0d229b9 was stopped in the tree step:
placement had strung scan_en through a chain of about 100 buffers, about 80 ns at ss, which shift
mode misses by some 50 ns once scan_en is timed.

Make signoff ended at 09:57 (3 h 43 min) with exit status 2. The sign-off command's verdict was
**SIGNOFF FAIL**, 16 passed. Its figures: synth_cells 44,170, setup +0.206 ns at ss in func, hold
-0.217 ns (shift, scan_en to a capture register's SCE).

Stages
------

Setup and hold from make flow-figures' stage timing (func at ss_100C_1v60) up to global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - +0.52 (flow)
     -
     - 44,180 cells after synthesis; scan enable tree: 361 strung buffers taken out, 546 buffers
       in 3 levels to 5,315 pins (FLW-1003)
   * - clock tree
     - +0.463
     - +0.271
     - port registers of pix_clk from -0.147 to +0.996 ns of the mean at ss (FLW-0971)
   * - global route
     - +0.197
     - -0.033
     - the hold miss on a scan SCD path of the line buffer
   * - routed repair
     - -0.464 to -0.435 (flow SDC)
     - -0.248 to -0.008
     - refused (FLW-0986): six clock pins over 0.5 ns at ss before and after it

Why it failed, and the mends (commit e1b802a)
----------------------------------------------

- **Names.** The scan enable tree gave each buffer and its net one name (``scan_enable_1_0``).
  Yosys could not read the final netlist (a cell and a signal of one name), so rtl, structure,
  crossings, equiv, power, ir and gatesim could not run, and the extraction lost the 546 nets'
  pins (parasitics: 546 of 52,206 nets partly annotated). The buffers are now
  ``scan_enable_buffer_L_I``.
- **The refused routed repair.** Its clock class must be 0 after it; the routed layout put one
  leaf net of the line buffer's second capture gate (a clkbuf_16 with loads 275 and 520 um
  away) at 0.52 to 0.54 ns at ss, where placement parasitics had read 0.285 ns, and no stage
  repairs a clock net's routed wire. With the repair refused, 80 antenna nets, 4 slew pins and
  one SRAM output over its capacitance stayed (the refused repair had taken them to 0). The
  routed repair now puts a clkbuf_16 at the half-resistance point of each clock net with a pin
  over 0.45 ns as extracted, for the loads behind that point (flow/eco.tcl, FLW-1006).
- **Port skew in func** (0.906 ns at ss, 7 of 61 over; 0.516 ns at tt). The tree builder
  clustered pix_clk's sinks, most of them in the east half, and hung the pixel input registers at
  the west edge on a branch that runs east from the root and back west through seven long-wire
  buffers. The balancing moved 15 of them up once, onto a 500 um net, and the pin buffers after
  it added a stage again: 0.40 to 1.27 ns after the mean on placement parasitics. Port registers
  still late after the balancing and within 600 um of the root are now driven from the trunk and
  delayed to the mean (flow/clock_balance.tcl, FLW-1009). On run 20's tree database the step took
  the 15 registers to -0.296 to +0.145 ns of the mean at ss and -0.153 to +0.046 ns at ff after 30
  rounds; the flow allows 45.
- **scan_en in shift.** Timed against the clocks as a port, scan_en made every scan flop a port
  register (shift port skew 3.0 ns at ss, 420 of 4,782 over 1.2 ns), its bound to the other clock
  (40 ns) broke the 12.5 ns limit on set_max_delay (sdc), and hold against the capture registers'
  late clocks missed by 0.217 ns. It is now bounded by its own delay, 12.5 ns from the port, with
  its hold dropped, as the resets are. ``signoff run --only clocks,constrained,sdc,slack,exceptions``
  with that shift.sdc on run 20's database (its own --out) passed slack, sdc and constrained
  (note: timed by set_max_delay alone, pix_rst_n and scan_en), and clocks failed on the func port
  skew alone; its exceptions item is void, as shift.sdc was changed in that clone while it ran.
  make scan-en-timing now times the tester's window (8 to 10 ns after an edge) against each flop's
  own clock: on run 20's database at ss, setup +26.736 ns, and hold with a window from 5 ns
  missed by 0.063 ns at two capture registers, hence 8 ns.
- **The flow and views checks** (also the CI failure on 275bec6's successor): shift.sdc's
  hresetn and pix_rst_n reach two data pins through the reset bypass (``u_hresetn_sync`` and
  ``pix_reset_seen_q``), which the timer lists as unconstrained though it times them against the
  12.5 ns bound. Both checks now pass endpoints that a timed path from such a bounded port
  reaches (scripts/bounded_ports.tcl); on run 20's placement, shift.sdc without scan_en's bound
  fails with 5,315 scan enable pins.

Flow-SDC artifact
-----------------

In the flow SDC (FLOW_SCAN_FREE) hresetn reaches ``pixel_event_q``'s data and the status flags'
reset pins through the test_mode bypass as a bus input bounded to 12.5 ns, and the tree step's and
global route's repairs stopped at -0.60 and -0.68 ns on those paths. Neither sign-off mode has
them: func holds test_mode at 0 and shift bounds hresetn by 12.5 ns from the port alone. They
are a weakness of the flow SDC, not a sign-off miss.
