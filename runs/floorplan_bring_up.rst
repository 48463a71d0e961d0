Floorplan bring-up on a stand-in netlist
========================================

Before the RTL was complete, the flow was taken through placement on a throw-away netlist in
build/ that has the block's ports and its ten macros under the line buffer's and the coefficient
map's instance names, with about 400 flops of filler logic. It proved the outline, macro rows,
grid, pins and scan stitching. Its timing means nothing, and nothing of it is committed.

Outline and macros
------------------

The outline script sized the core from the netlist at 45% and placed the macros by query::

   outline: cells 12914 um2, macros 2751559 um2, core 6143272 um2 at 45%
   outline: die 0 0 3090.810 2060.540, core 10.000 30.000 3080.810 2030.540
   macro u_line_buffer.g_bank[0].g_slice[0].u_ram.u_sram MX      69.92   1605.96    753.02   2022.50
   macro u_line_buffer.g_bank[0].g_slice[1].u_ram.u_sram R0      69.92    819.36    753.02   1235.90
   macro u_line_buffer.g_bank[0].g_slice[2].u_ram.u_sram R0      69.92     32.76    753.02    449.30
   macro u_coef                                   R0    2541.04     93.20   3020.82    490.70

The macro placer found every macro fixed and skipped (MPL-0013). The grid passed
``check_power_grid`` on both nets, with the met5 straps centred on 45, 135, 225 um for VDD and 90,
180, 270 um for VSS across the whole die, and the met4 straps on the same pitch in x.

Faults found and fixed
----------------------

* ``swapMaster`` returns 0 for a scan flop, whose pins differ from the plain flop's. Scan
  replacement creates the scan flop under the old name and reconnects it.
* The first replacement copied only pins of type SIGNAL and so dropped every CLK pin, which is of
  type CLOCK. The stitching step found flops with no clock and stopped (FLW-0940). Supply pins
  alone are now left out.
* Routability-driven global placement counted 42.5% of the tiles as overflowed, because the macros
  close met1 to met4 over 45% of the core, and it inflated cells for 468 s. With
  ``GPL_ROUTABILITY_DRIVEN = 0`` the same placement took 148 s. Congestion is judged by global
  routing instead.
* Port buffering took ``clkdlybuf4s25_1`` for an input buffer. Delay cells are now barred for the
  whole flow, and hold repair frees its own list.
* With scan_en free in the flow, its input delay was given against both clocks. The hclk copy made
  every path into pix_clk flops a crossing bounded at 12.5 ns, which failed by 1.09 ns. The flow
  now times scan_en and test_mode against pix_clk alone.
* Port buffers had open supply pins after global placement, because ORFS connects supplies only
  in the grid step. A ``global_connect`` now follows global placement and placement repair.
* The conformance check found the inter-bank channels 59.8 um wide, from rounding macro positions
  to the site grid. Positions are now rounded outward.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - global placement (skip-IO and full)
     - 95 s and 468 s
     - 114 s and 148 s
   * - placed WNS, flow SDC
     - -1.09 ns (scan_en crossing)
     - -0.01 ns
   * - conformance findings
     - 7
     - 1 (field past 70% of a core sized for 13,000 um2 of cells)

Not checked here: routing, the clock tree, hold, and the real design's congestion and timing.
