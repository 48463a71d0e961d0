Basis count at first synthesis
==============================

The first synthesis of the complete RTL was run for each accepted basis count, with the flow's
synthesis settings (ABC_AREA = 1, no adder map, -noabc, mapping at the slow corner). Each count
was set on the make command line as ``BASIS_COUNT``, which the flow passes to the top as a
parameter. Counts are Yosys's, buffers and tie cells included.

.. list-table::
   :header-rows: 1

   * - BASIS_COUNT
     - cells
     - cell and macro area (um2)
     - synthesis time
   * - 2
     - 34,936
     - 2,986,130
     - 1 min
   * - 3
     - 43,914
     - 3,038,533
     - 1 min
   * - 4
     - 52,262
     - 3,090,429
     - 1.5 min

Each basis adds about 8,700 cells and 52,000 um2 of cells. Three bases give the count nearest
40,000 (3,914 over, against 5,064 under for two), which is also the planned value, so
``BASIS_COUNT`` stays at 3. With three bases the netlist has 5,219 flops, 97 clock gates and
1,252 buffers and tie cells, so 42,662 cells are logic. The macros are 2,751,559 um2 of the area.

The sign-off size check allows 1.5 times its cells setting of 80,000, far above any of the three.
