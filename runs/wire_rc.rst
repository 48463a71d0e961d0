Wire RC of the technology set-up
================================

The set-up takes each routing layer's resistance from the RESOVER table of sky130A's calibre
extraction rules (max at the slow corner, min at the fast one), and its capacitance from the table
of a wire between the layers below and above it with a neighbour one free track away on each
side. The slow corner never goes below the stock platform's estimate and the fast corner never
above it. The stock platform estimates met1 and met2 at 0.89 ohm/um, about half of what the rules
give.

To see which column OpenRCX reads, a routed stock block of about 500 nets was extracted with the
max rules, and each net's SPEF resistance and capacitance were fitted by least squares to its
routed length on each layer and its via count:

.. list-table::
   :header-rows: 1

   * - layer
     - fitted R (ohm/um)
     - set-up R, slow (ohm/um)
     - fitted C (fF/um)
     - set-up C, slow (fF/um)
   * - met1
     - 1.71
     - 1.66
     - 0.194
     - 0.172
   * - met2
     - 1.68
     - 1.66
     - 0.176
     - 0.136
   * - met3
     - 0.236
     - 0.232
     - 0.213
     - 0.215
   * - met4
     - 0.228
     - 0.232
     - 0.218
     - 0.148

The resistance matches the RESOVER column within 3%, so that is the column the set-up reads. The
fitted vias were 9.3, 4.7, 3.5 and 0.47 ohm for mcon to via3, close to the stock values that the
set-up keeps. The capacitance of that densely routed block lies 12 to 32% above the set-up's on
met1, met2 and met4, since its wires have closer neighbours than one free track. The set-up keeps the
one-track figure. The same fit on this block's own extraction (run route-8) lies within 0.2% of the
set-up's resistance and 3% of its capacitance at the slow corner, and 16 to 30% above its
capacitance at the fast corner. The record Wire RC correlation on route-8 gives the flow figures with
either set of values, and the reason the set-up kept its own.
