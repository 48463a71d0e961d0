First placement of the block
============================

The complete RTL with three bases (43,914 cells) was taken through synthesis, floorplan, scan
insertion and placement with timing repair at both corners. Timing below is setup at
ss_100C_1v60 in the func mode of the sign-off SDC (case analysis on scan_en and test_mode, 5%
derates, 10% on the SRAMs, 0.35 ns uncertainty), with placement parasitics from the technology
set-up and ideal clocks. The SRAM views are typical only, so every figure that rests on them is an
estimate.

Floorplan
---------

The outline came out at 3237.72 x 2158.48 um (6.99 mm2), with a core of 3217.72 x 2098.48 um at
45.09% starting utilization. The line-buffer field spans 2240 um, 69% of the core width. The
placed design of the last run has 46,930 cells (348,523 um2, of which 4,183 are buffers and 5,219
scan flops) and 50,385 tap cells, at 47% utilization as OpenROAD counts it. The scan chains hold 684, 684, 684,
684, 684, 684 and 683 pix_clk flops and 432 hclk flops.

Channels beside the macros
--------------------------

The first placement put a column of logic into the 60 um channel between banks 1 and 2 of the
middle row, and logic into the first and second channels above and below bank 2. Global routing
then took nets across the middle-row macros, where met1 to met4 have no capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1057791        160901           15.21%             2 /  0 / 128
   met2            983703        116262           11.82%             0 /  2 / 189
   met3            689574         62612            9.08%             1 /  0 /  3
   met4            454333         12329            2.71%             0 /  2 / 23
   Total          3185401        352104           11.05%             3 /  4 / 343

Of the 343 overflows, 300 lay on or inside u_bank1_slice1 and u_bank2_slice1. Soft blockages
over the channel west of bank 0 and the two channels between the banks, over the height of each
macro row, keep global placement out of them. Buffers may still be legalized there, and the wide
channels between the rows stay open. The logic then gathered at the east mouth of the first
channel and east of the field, and the overflow went to zero.

.. image:: placement.png

The picture of the last run is drawn by ``make picture`` from its placed database: cell and macro
outlines in blue, the met5 straps in yellow and the pins in red, with the tap cells left out.

Capture registers
-----------------

With the channels clear, 83 of the 216 capture registers still sat more than 100 um from their
macro, 285 um on average, since global placement draws them toward the bank select. Each long
read-data net then had about ten buffers, because a dout1 pin may drive only 27.6 fF::

   6.776 v u_line_buffer.u_bank0_slice2.u_sram/dout1[9]
   7.045 v wire11688/X (sky130_fd_sc_hd__buf_4)
   ...
   9.412 v place9866/X (sky130_fd_sc_hd__buf_4)

A region for each macro's capture registers (an inclusive dbRegion with the flops added to it)
changed nothing, since global placement honours only regions that hold a group. The capture
registers are now found as the flops that a dout1 pin drives, directly or through buffers, and
moved beside their own pin before design repair, with those buffers taken out. The first try
missed the 63 registers behind buffers, the second found all 216.

.. list-table::
   :header-rows: 1

   * - figure
     - logic in the channels
     - channels blocked
     - capture registers at the pins
   * - global-route overflow
     - 343
     - 0
     - 0
   * - global-route wire length
     - 3.09 m
     - 2.63 m
     - 2.70 m
   * - worst setup slack, pix_clk
     - +0.087 ns
     - +0.037 ns
     - +0.047 ns
   * - worst read-data slack
     - +2.52 ns
     - +2.22 ns
     - +4.99 ns
   * - capture registers over 100 um from their macro
     - 83
     - 83
     - 0
   * - buffers
     - 4,759
     - 5,034
     - 4,342
   * - slew and capacitance violations
     - 9 and 1
     - 0
     - 0

The slew violations of the first run were write-data nets to the north row, which go round the
macros to their write ports on the north edge (1.25 ns at ``din0``). Design repair now runs once
more after legalization, before setup repair. No endpoint fails in any run.

Two later changes moved the figures once more. The flow's SDC no longer repairs setup from the
free test ports, which the sign-off modes time in shift alone, and 200 fewer buffers were placed.
The hclk scan chain ends in the south-east while its output pin is on the north edge, and the
1.7 mm net to the pin reached a slew of 1.04 ns, so nets over 1 mm now get repeaters in the
placement repair (43 buffers on 42 nets). The last run has a worst setup slack of +0.321 ns on
pix_clk, no slew, capacitance or fanout violation, and no global-route overflow over 2.73 m of
wire.

Worst paths
-----------

The paths under 1.5 ns of slack, by stage, in the run with the capture registers moved (the last
run differs by the port paths' buffering only):

.. list-table::
   :header-rows: 1

   * - stage and path
     - cells
     - cell delay
     - worst slack
   * - output: ``pix_out_ready`` to ``pix_out_data``, the write pointer and the elastic buffer's
       clock gates
     - 7 to 9
     - 2.7 to 3.3 ns
     - +0.047 ns
   * - stage 0: ``pix_in_valid`` and ``pix_in_frame_start`` through frame_control to the
       line-buffer read enables, slot and line registers
     - 14 to 18
     - 5.5 to 6.0 ns
     - +0.34 ns
   * - stage 4: window register to the first carry-save stage of basis_conv
     - 22 to 25
     - 
     - +1.96 ns
   * - stage 1: line-buffer read data (falling edge) to the capture registers
     - 0
     - 0.46 ns (macro)
     - +4.99 ns

The two port paths use their budgets almost fully. The output path has about 4 ns after the 8.1 ns
input delay of ``pix_out_ready``, and the select logic of the elastic buffer takes 3.2 ns of it.
The input path has 7.15 ns after the 5.0 ns input delay, and frame_control decodes the input flags
through up to 18 cells before its first register, where the plan has the first flop at the west
edge. Both will lose the clock tree's skew to the mean arrival, so they are the stages to watch.
The deepest internal stage is the tap products and first compression of the convolvers, with
about 2 ns to spare. The hclk domain has no path under 1.5 ns.

Run times on 8 threads: synthesis 1 min, floorplan to grid 50 s, global placement without and with
the pins 2.5 and 14 min, design repair 2 min, legalization with repair 3 min, 23 min in all.

Not checked here: the clock tree and its skew, hold, routing, extraction, and the correlation of
the set-up's wire RC with this block's own extraction.
