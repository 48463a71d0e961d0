lens_deconv integration manual
==============================

``lens_deconv`` is delivered to the chip as a hard block on sky130_fd_sc_hd. It is a rectangle of 3238.26 x 2158.84 um with its signal pins on the die edge on met2 and met3, its own routing on met1 to met4, and its supply straps on met5 on the chip's strap tracks. It contains ten SRAM macros, eight scan chains and two clock trees, one for ``pix_clk`` and one for ``hclk``. What is seen at its ports and registers is specified in the lens_deconv interface manual, and its structure in the lens_deconv plan.

The views are those that ``make views`` built inside run 22, the final run of release 1.3, from its routed database after the two passes of the repair on that database and the stage antenna-gates. Run 22 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty build folder, on 12 threads, placed at 7a8fb32, run from the tree step at 3a1dbdb and continued from its routed database at adb50f4 and 392c2fc, which change only the repair on the routed database. Its RTL is that of 3a3f6e3 (issue 30's mends). Run 21 (commit 07ab94d) was release 1.3's earlier final run. Release 1.2's views are those of run 19 (commit 57ea0be) and release 1.0's those of run 14 (commit 003b838), each rebuilt from a checkout of its commit.

The sign-off of run 22 ends with ``SIGNOFF PASS lens_deconv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Its lock check compared the locked limits and passed. Setup and hold are met at every corner in both modes (setup +0.305 ns at ss_100C_1v60, hold +0.051 ns at ff_n40C_1v95), and no pin is over its transition, capacitance or fanout limit. One of the project's own checks failed in the same make, which therefore ended with exit status 2. It is listed as open in signoff/pending:

- the flow figures, with wire delay within 10% of extraction on 675 of the 2,001 nets over 300 um (33.7%) against 90%. The other flow figure is met: the global-route WNS of +0.188 ns lies 0.149 ns from the +0.337 ns of the routed database before its repair (at most 0.3 ns), and every setup guard band held.

The block therefore passes every check of the sign-off command, but it does not yet meet every requirement and is not signed off. The other own checks passed on run 22: the repair's own check (its second pass), the scan shift simulation, the four-state reset simulation in both release orders, the clock-tree transition check, the scan enable window, the port arrival by stage, the floorplan check, the pin-stage check and ``make views``. The clock-tree transition check found none of the 9,746 clock-tree pins over 0.5 ns at any corner in either mode, with the worst at 0.473 ns at ss_100C_1v60, 0.305 ns at tt_025C_1v80 and 0.226 ns at ff_n40C_1v95. The sections on the supply straps, the chain ends, the paths read after the figures table and open nets below still give run 19's figures, which were not measured again on runs 21 and 22. Every figure in this manual names the run it comes from. Every timing figure rests on the SRAMs' typical-only Liberty views and is therefore an estimate.

Views
-----

``make views`` builds the hand-off views from the final database into build/views/. ``VIEWS_ODB`` selects another database (its GDS is taken from beside it), and ``VIEWS_OUT`` another folder. Each view is written to a temporary file, checked, and renamed only when its check passes. A view that cannot be built or fails its check stops the target with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - check
   * - lens_deconv.gds
     - the flow's final GDS, with both SRAM layouts merged in
     - top cell ``lens_deconv``, and each SRAM with every cell of the kit's GDS and at least the kit's shapes in each
   * - lens_deconv.lef
     - abstract: signal pins, the met5 straps as ``VDD`` and ``VSS`` pins, obstructions over the whole outline, antenna areas on the signal pins
     - every port is one pin at the edge on met1 to met4 with an antenna area, each supply has met5 straps across the block, obstructions cover met1 to met5
   * - lens_deconv.v
     - netlist without supply pins or physical-only cells (fill, decap, taps, antenna diodes)
     - instance count
   * - lens_deconv_pg.v
     - netlist with supply pins and every cell, for LVS
     - instance count, cells and SRAMs connected to ``VDD``
   * - spef/lens_deconv_CORNER.spef
     - OpenRCX parasitics at ss_100C_1v60 (max rules), tt_025C_1v80 (nominal) and ff_n40C_1v95 (min)
     - one net for every routed signal net
   * - lib/lens_deconv_CORNER.lib
     - timing model of the ``func`` mode at each corner
     - every port a pin, supplies as pg_pins, the expected arcs on every timed port, read back by OpenSTA
   * - sdc/lens_deconv_MODE.sdc
     - constraints on the block's ports for ``func`` and ``shift``
     - no internal object, no endpoint left unconstrained on the routed netlist
   * - pins.txt
     - the signal pins by side, from the abstract
     -

The GDS is copied, not rewritten. The flow merges the SRAM GDS files, which define the same leaf cells, so ten shared leaf cells (bitcells, sense amplifiers, write drivers, decoder gates and flops) carry their shapes twice (checked on the GDS of run 19). The geometry is unchanged, and DRC found no marker on it in the sign-off of run 19 (density was not checked).

The extraction runs in one session a corner with the kit's OpenRCX rules for that corner (max, nominal, min) and the contact resistances of the kit's own extraction deck.

The timing models are written by ``write_timing_model``, one OpenROAD session a corner with only that corner's Liberty and SPEF loaded, from constraints/func.sdc without its ``set_driving_cell`` line (a driving cell would be counted into every arc from a clock port). The SRAMs take their typical view at every corner, as in sign-off. In run 19 ``make views`` ran one job at a time and took 5 minutes 20 seconds. The make log does not time the target, so this is read from the times of the folder and files that it wrote. ``make -j`` was not timed on run 19.

Outline and pins
----------------

The block is placed in R0, as the pin sides below assume. MY keeps the supply straps on their tracks but exchanges the west and east pins, and MX or R180 moves the straps off the chip's tracks (see Supply grid). The pins below are those of the abstract of run 19 (pins.txt). Spans are the pin centres along the edge, from the block's origin.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - pixel input, ``pix_clk``, ``pix_rst_n``
     - ``pix_clk``, ``pix_rst_n``, ``pix_in_valid``, ``pix_in_data[11:0]``, ``pix_in_frame_start``, ``pix_in_line_start``
     - 17
     - met3
     - y 1285.54 to 1675.86
   * - east
     - pixel output
     - ``pix_out_valid``, ``pix_out_data[11:0]``, ``pix_out_frame_start``, ``pix_out_line_start``, ``pix_out_ready``
     - 16
     - met3
     - y 533.46 to 809.54
   * - south
     - AHB-Lite slave, ``hclk``, ``hresetn``, ``irq``
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - 89
     - met2
     - x 2388.55 to 2659.95
   * - north
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met2
     - x 842.03 to 3051.87

The pixel input pins face the mouth of the first line-buffer channel, the outputs lie above the coefficient macro, and the bus pins lie on the south edge just west of it. The chip's frame-store writer sits across the die from the east edge, and its wires are budgeted in the output delays below.

Each input pin carries, as ``ANTENNAGATEAREA``, the gate area of the cells that it drives inside the block, and each output pin, as ``ANTENNADIFFAREA``, the diffusion area of its driver. OpenROAD writes the abstract without them, so they are added from the cell LEFs. The block's own antenna diodes are not counted, which errs on the safe side. ``htrans[0]`` is not read by the block and has neither.

Keep-outs
---------

The abstract obstructs the whole outline on li1 and met1 to met5. The chip must route no signal over the block on any layer, and it places no cell, tap or fill inside it. On met5 only the chip's supply straps may meet the block, on the block's own strap tracks, which are also its supply pins.

Supply grid
-----------

The supplies are ``VDD`` and ``VSS`` at 1.8 V nominal. Inside the block the grid has met1 rails, met4 straps of 1.6 um running north to south every 45 um (each net every 90 um), and met5 straps running east to west across the full width. The SRAMs' supply rings are sealed on met3 and met4 and are reached only by via4 from the met5 straps, so the met5 straps carry the whole block and must be fed.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width
     - centre lines, y from the block's origin
     - straps
   * - ``VDD``
     - met5
     - 3.2 um
     - 45 + 90 k um (45 to 2115)
     - 24
   * - ``VSS``
     - met5
     - 3.2 um
     - 90 k um (90 to 2070)
     - 23

The straps are those of the abstract of run 19. Every strap runs from x = 0 to x = 3238.26 um and is a pin of its net in the abstract. The chip's met5 straps (3.2 um, ``VDD`` and ``VSS`` alternating, each net every 90 um) must lie on these centre lines, which is the case when the block's origin sits on a multiple of 90 um in y of the chip's strap grid, with the chip's ``VDD`` straps on odd multiples of 45 um. The chip's straps join the block's at the west and east edges. These strap ends are the feed points of the block's IR-drop analysis, so at least the straps at both edges must be driven by the chip.

The abstract of run 19 also has two short rows of ``VSS`` met5 stripes inside the outline, centred at y = 35.7 and 2102.9 um and running from x = 10.12 to 2250.8 um in four pieces each. They reach neither edge, lie off the chip's strap tracks and need no connection from the chip, and the keep-out covers them.

The requirements allow 2% static drop on each rail for the block's own share. The sign-off of run 22 finds the drops below at tt_025C_1v80 with the workload's activity, 7 mW for each line-buffer SRAM and 1 mW for the coefficient SRAM, fed at the strap ends (48 points on ``VDD``, 46 on ``VSS``). The block's power in that analysis is 151.6 mW. Both are estimates, because the SRAMs' power is only what their views and those two figures give.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - left to the chip
   * - ``VDD``
     - 0.74% (13.2 mV)
     - ``u_line_buffer.u_bank2_slice1.u_sram``
     - 1.26%
   * - ``VSS``
     - 0.58% (10.4 mV)
     - ``u_line_buffer.u_bank2_slice0.u_sram``
     - 1.42%

The chip's drop up to the block's edges adds to the block's own and must stay within what is left on each rail.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
     - edge
   * - ``pix_clk``
     - the sensor's pixel rate
     - 12.5 ns (80 MHz)
     - 40 ns
     - west
   * - ``hclk``
     - the fabric clock
     - 20 ns (50 MHz)
     - 40 ns
     - south

The two clocks are asynchronous and need no phase relation. Every path between them ends in a synchronizer or in a register that a synchronized handshake holds stable. Such paths are bounded to one pixel period. The generated constraints carry these bounds, and the chip adds none of its own between the clocks. FRAME_COUNT counts every frame as long as a status handshake (about 6 ``hclk`` cycles) is shorter than the shortest frame, which holds at the rated 50 MHz by a wide margin (lens_deconv plan, section Crossings). Each clock port drives the root buffer of its tree (a clkbuf_16). The block was closed with 0.35 ns of setup and 50 ps of hold uncertainty, which the chip's own jitter and skew at the clock ports must not exceed.

The trees' insertion delays appear in the timing models as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins. The mean arrival over each clock's registers, which the port budgets count from, is given in the figures below.

Resets
------

Both resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - source and release
     - minimum length
   * - ``hresetn``
     - the AHB system, released synchronously to ``hclk`` as AMBA requires, and timed as an AHB input
     - 4 ``hclk`` cycles with ``hclk`` running
   * - ``pix_rst_n``
     - the chip's reset controller, with no timing to either clock, resynchronized inside the block
     - 4 ``pix_clk`` and 4 ``hclk`` cycles, both clocks running
   * - both
     - as above
     - each reset at least its own minimum length, with ``hresetn`` asserted at least 4 ``hclk`` cycles before ``pix_rst_n`` is released

The order in which the two are released is free. When both are applied, ``hresetn`` must already have been low for 4 ``hclk`` cycles when ``pix_rst_n`` rises, so that the active settings take the reset values. The first AHB transfer after ``hresetn`` is released is accepted. After ``pix_rst_n`` is released, input is taken from the fourth ``pix_clk`` edge on, and a frame start before it is dropped with its frame (lens_deconv plan, section Resets).

Port budgets
------------

Every port is timed in the block against the mean clock arrival over the registers of its clock, not against the clock at the clock pin. The budgets below are the delays outside the block, from that mean arrival, as written in constraints/func.sdc. On run 19 the 62 ``pix_clk`` registers on port paths lie within 0.307 ns of the mean at ss_100C_1v60, and the 428 ``hclk`` ones within 0.149 ns, the ends of the scan chains included (see Test). The largest offsets are at ``u_frame_control.pin_data[5]_reg`` (0.307 ns early) and ``u_ahb_regs.snapshot_gain[0][15]_reg`` (0.149 ns late). These offsets are those of the clocks check in the sign-off of run 19, on its own extraction. They are within sign-off's port skew limits (0.5 ns for ``pix_clk``, 0.6 ns for ``hclk``). The ``pix_clk`` offset is wider than the 0.15 ns to which the flow balances these registers on its own timing, and the ``hclk`` one lies just within it (lens_deconv plan, section Clocks).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max / min
     - output, max / min
   * - pixel input
     - ``pix_in_*``
     - ``pix_clk``
     - 5.0 / 0.0 ns
     -
   * - pixel output
     - ``pix_out_*`` except ready
     - ``pix_clk``
     -
     - 8.1 / 0.0 ns
   * - pixel output ready
     - ``pix_out_ready``
     - ``pix_clk``
     - 8.1 / 0.0 ns
     -
   * - AHB-Lite
     - bus inputs with ``hresetn``, bus outputs with ``irq``
     - ``hclk``
     - 9.0 / 0.0 ns
     - 9.0 / 0.0 ns
   * - scan chains 0 to 6 (func)
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``pix_clk``
     - 6.25 / 0.0 ns
     - 6.25 / 0.0 ns
   * - scan chain 7 (func)
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``pix_rst_n``
     - 
     - none
     - 12.5 ns from the pin to the registers inside the block, no hold check
     -

Since the RTL of release 1.2 (commits 7b0a496 and e334247), each of the fifteen pixel inputs ends on a register placed beside its pin, so the input budget covers only the port buffer and a short wire (lens_deconv plan, section Pixel input crossing). Run 19 is built from that RTL, and its pin-stage check finds the fifteen registers within 32.7 um of their pins, the farthest being ``u_frame_control.pin_data[5]_reg``. Run 14 was built from the RTL before that stage, so the pixel input paths of release 1.0's views run through the frame decode before their first register.

The block assumed that each input is driven by a ``sky130_fd_sc_hd__buf_2`` and that each output drives 20 fF. A chip driver with a slower edge, or a larger load, uses up part of the budget. In ``shift`` every timed port has 10 ns in and out.

Constraints for the chip
------------------------

sdc/lens_deconv_func.sdc and sdc/lens_deconv_shift.sdc are generated from the block's SDC for each mode by scripts/views/port_sdc.tcl. They name only the block's ports and its two clocks, and contain:

- the clocks on ``pix_clk`` and ``hclk`` with the mode's periods and uncertainties
- the case analysis on ``scan_en`` and ``test_mode`` (0 in ``func``) and on ``test_mode`` (1 in ``shift``)
- the port budgets, moved from the mean clock arrival to the clock edge at the block's clock pin: the ``-max`` values add the mean arrival at ss_100C_1v60 to input delays and subtract it from output delays, and the ``-min`` values do the same with the mean arrival at ff_n40C_1v95
- the bound on ``pix_rst_n`` (and in ``shift`` on ``hresetn`` and ``scan_en``, 12.5 ns from the port) and the bounds between the clocks.

They leave out the block's own on-chip variation, the SRAM derates, the transition and fanout limits, and the driving cell and load, because the chip sets its own and the block's are already in the models. ``set_propagated_clock`` is left to the chip as well. The reference pin that the block's SDC uses for the mean arrival is an internal pin and cannot appear in a chip constraint, so the budgets are moved to the clock pin as above. The sign-off of the block keeps using constraints/func.sdc and constraints/shift.sdc.

On run 22 the ``func`` file holds, for example, ``set_input_delay -max 10.062`` on the pixel inputs (5.0 + 5.062), ``set_output_delay -max 3.038`` on the pixel outputs (8.1 - 5.062) and ``set_output_delay -min -1.900`` on them (0.0 - 1.900).

Timing models
-------------

The models describe the ``func`` mode. Inputs carry ``setup_rising`` and ``hold_rising`` checks against their clock, outputs ``rising_edge`` arcs with tables over load, and ``pix_rst_n`` a setup check only. ``scan_en``, ``test_mode`` and ``htrans[0]`` have no arcs. The supplies are pg_pins.

The models include the block's 5% variation and the SRAMs' 10%, so the chip should not derate the model's arcs again. Three limits of the models must be known at the chip:

- They take the block's clock tree at its late arrival for setup and hold alike. Against flat timing with the block's variation, an input's setup check therefore reads too small. At ss_100C_1v60 on run 19, ``pix_in_valid`` has a setup of -2.583 ns in the model (falling data, -3.048 ns rising), which is negative because the clock takes longer from its pin to the input's register than the data takes from its pin. With the port SDC's input delay of 9.910 ns and 0.35 ns of uncertainty, the model leaves +4.823 ns of setup slack, while flat timing of the same paths, with the model's SDC on the routed database and the views' extraction, leaves +4.261 ns, so the model's setup would have to read -2.021 ns to match flat timing. Hold at the inputs reads pessimistic for the same reason. On run 19 these paths end on the input's register beside its pin (``u_frame_control.pin_valid_reg``).
- Each arc has one value, the late one, so the clock-to-output arcs give the chip's hold checks the slowest delay of the corner.
- Every figure that passes through an SRAM rests on its typical view.

The chip's sign-off timing must therefore read the block flat, from lens_deconv.v and the SPEF of each corner, with constraints/func.sdc and constraints/shift.sdc applied to the block. The models serve floorplanning and the chip's own timing repair.

Test
----

Full scan uses eight chains. Chains 0 to 6 hold the 4782 ``pix_clk`` flops (684 in chain 0 and 683 in each of the others) and chain 7 the 436 ``hclk`` flops, so no chain changes clock (runs 21 and 22). ``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]`` is its last flop. In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` also bypasses the reset synchronizers, so the resets act directly, and it must be held at 1 through the whole test. ``scan_en`` changes only between a shift and a capture, and the tester must change it 8 to 10 ns after an edge of the shift clocks at the pins. The block bounds its distribution from the port to every scan flop and clock gate to 12.5 ns (set_max_delay in ``shift``, timed by sign-off), so it settles at every one of them within 22.5 ns of that edge, before the next edge at 40 ns. It has no port budget against the clocks: as one, it would make every scan flop a port register, held to the mean clock arrival. The window's setup and hold against each flop's own clock arrival are timed by make scan-en-timing at each corner on sign-off's parasitics. The flow repairs the hold of ``scan_en`` and ``test_mode`` against both clocks. In functional use both must be held at 0, and ``scan_out`` is then not defined. The chains are stitched by placement, and each starts and ends on a flop with no clock gate ahead of it, so that the balancing of the port registers in the clock tree can move it. The scan shift simulation (make scan-sim) passes through every chain on the final netlist of run 21, 5218 flops with no miss.

.. list-table::
   :header-rows: 1

   * - chain
     - first flop
     - offset
     - last flop
     - offset
   * - 0
     - ``u_frame_control.pin_data[5]_reg``
     - -0.307 ns
     - ``u_line_buffer.u_bank2_slice0.write_enable_reg``
     - -0.067 ns
   * - 1
     - ``u_frame_control.token_restart_reg``
     - +0.081 ns
     - ``u_limiter.gate[10].u_gate.enable_reg``
     - -0.016 ns
   * - 2
     - ``u_limiter.gate[8].u_gate.enable_reg``
     - +0.080 ns
     - ``basis[0].u_basis_conv.gate[3].u_gate.enable_reg``
     - +0.072 ns
   * - 3
     - ``u_coef_interp.weight[23]_reg``
     - -0.050 ns
     - ``basis[0].u_basis_conv.gate[1].u_gate.enable_reg``
     - +0.072 ns
   * - 4
     - ``u_coef_interp.weight[21]_reg``
     - -0.036 ns
     - ``u_coef_interp.horizontal_base_q[0][15]_reg``
     - -0.055 ns
   * - 5
     - ``u_coef_interp.weight[10]_reg``
     - +0.017 ns
     - ``u_coef_interp.horizontal_high_q[0][60]_reg``
     - -0.034 ns
   * - 6
     - ``u_coef_interp.horizontal_high_q[0][57]_reg``
     - -0.070 ns
     - ``u_coef_interp.horizontal_high_q[0][52]_reg``
     - -0.020 ns
   * - 7
     - ``u_ahb_regs.gen_status[1].u_request_sync.stage1_q_reg``
     - -0.148 ns
     - ``u_ahb_regs.gen_status[0].u_request_sync.stage2_q_reg``
     - -0.148 ns

The chain ends are those of the flow's scan_chains.rpt in run 19. The offsets are their clock arrivals less their clock's mean arrival at ss_100C_1v60, in the ``func`` timing of the sign-off of run 19. Every end lies within sign-off's port skew limit, and the first flop of chain 0, a pin-stage register, lies outside the 0.15 ns of the flow's balancing.

The ``shift`` mode of run 22 meets setup and hold at every corner in sign-off. Its worst hold is +0.051 ns at ff_n40C_1v95, inside ``u_ahb_regs`` (a gain word to its snapshot register's scan input), and its worst setup +3.885 ns at ss_100C_1v60, on the 12.5 ns bound of ``pix_rst_n``. The ``scan_en`` window of 8 to 10 ns after an edge keeps at least +25.747 ns of setup and +3.478 ns of hold at ss_100C_1v60 over all 5,315 scan enable pins (make scan-en-timing).

Figures
-------

Made by ``make views`` inside run 22 on its final database (build/flow), with the ``func`` SDC without its driving cell and the views' own extraction (timing/CORNER.txt in the views' folder). The sign-off rows come from the sign-off of run 22 on the same database, with the driving cell and sign-off's own extraction. Each slack row is the worst of every check of its kind, recovery and removal included.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - mean clock arrival, ``pix_clk``
     - 5.062 ns
     - 2.847 ns
     - 1.900 ns
   * - mean clock arrival, ``hclk``
     - 2.003 ns
     - 1.111 ns
     - 0.748 ns
   * - setup slack, ``func``
     - +0.284 ns
     - +2.005 ns
     - +2.487 ns
   * - hold slack, ``func``
     - +0.180 ns
     - +0.109 ns
     - +0.051 ns
   * - mean clock arrival, ``pix_clk``, sign-off
     - 5.163 ns
     - 2.902 ns
     - 1.937 ns
   * - mean clock arrival, ``hclk``, sign-off
     - 2.126 ns
     - 1.178 ns
     - 0.792 ns
   * - setup slack, ``func``, sign-off
     - +0.305 ns
     - +1.851 ns
     - +2.386 ns
   * - hold slack, ``func``, sign-off
     - +0.245 ns
     - +0.109 ns
     - +0.051 ns
   * - setup slack, ``shift``, sign-off
     - +3.885 ns
     - +7.761 ns
     - +9.480 ns
   * - hold slack, ``shift``, sign-off
     - +0.245 ns
     - +0.109 ns
     - +0.051 ns

The port SDC takes the ss_100C_1v60 and ff_n40C_1v95 arrivals of the first two rows. Sign-off, with its driving cell and its own extraction, puts the mean arrivals 0.04 to 0.12 ns later. The views' logs give only the figures of the table, so the paths below were read from an OpenSTA session with the views' SDC, Liberty files and SPEF on the final database of run 19, run after run 19 and outside ``make views``.

At ss_100C_1v60 the worst setup path in the views is from ``basis[0].u_basis_conv.operand[1287]_reg`` to ``basis[0].u_basis_conv.u_tree.compress[7].adder[0].b[9]_reg``, which sign-off has at the same +0.520 ns. Sign-off's worst is from ``pix_out_ready`` to ``u_output_stage.write_pointer[5]_reg``, with 0.07 ns less slack than in the views, because sign-off drives the input through its driving cell. At tt_025C_1v80 and ff_n40C_1v95 the worst setup in both is the 12.5 ns bound from ``hresetn`` to the reset synchronizer ``u_hresetn_pix``, which sign-off checks as recovery. The setup check alone has +2.172 and +2.859 ns there in sign-off, from ``pix_out_ready`` to ``u_output_stage.write_pointer[5]_reg`` at tt_025C_1v80 and to ``pix_out_data[2]_reg`` at ff_n40C_1v95.

At ss_100C_1v60 the worst hold in the views is the removal from ``hresetn`` to ``hrdata[17]_reg``, which sign-off, with its driving cell, has at +0.353 ns. Sign-off's worst hold at that corner, and the worst in both sessions at tt_025C_1v80, lies between registers inside ``u_coef_interp``. At ff_n40C_1v95 the worst hold in the views is from ``hwdata[19]`` to ``u_ahb_regs.gen_gain[3].gain_word_q[19]_reg``, which sign-off, with its ``sky130_fd_sc_hd__buf_2`` driving cell, has at +0.078 ns. Without a driving cell the input arrives earlier, so the views' +0.039 ns at ff_n40C_1v95 is what is left for a chip driver faster than that cell. Sign-off's worst hold at that corner lies between registers inside ``u_coef_interp``.

Run 19 has no open net. Sign-off finds none of its 51,385 signal nets open and its LVS matches, and every loaded net of the views' SPEF (51,008 at each corner) is annotated in full. Sign-off finds no net over the antenna ratio. The repair on the routed database brought the nets over the ratio from 74 to 0 in two antenna rounds, and on its own extraction the slew misses from 16 pins to 0. There was no SRAM output capacitance miss before or after the repair, and it put no buffer at an SRAM output and no repeater on a route. Sign-off finds no pin over its transition, capacitance or fanout limit at any corner, and its largest SRAM output load is 23.9 fF against 27.56 fF.

What was not run
----------------

No chip top has read these views. The abstract was not placed in a chip floorplan, the models and the constraints were not read by a chip's timing, and no flat timing across the chip was run. The GDS was not checked again apart from its SRAM content, and the netlist with supply pins was not compared with the layout here. Sign-off's LVS of run 19 compared 487,765 instances, the count of that netlist, with the SRAMs as black boxes. The model against flat timing was compared for ``pix_in_valid`` at ss_100C_1v60 only. The flat slack comes from an OpenSTA session outside ``make views``, and the model's slack was worked out from the setup value in the model, without reading the model into a timer.
