lens_deconv design review
=========================

The plan was reviewed against the requirements for faults in ordinary operation, at limits, on errors and at mode changes, and against its own budgets. Each row gives the failing case, its severity, the fix now in the plan (or the reason for none), and the bench run or flow run that covers it. Bench runs are named by their plusargs (see the README). Rows 1 to 12 come from the first review of the plan, rows 13 to 16 from a second review of the plan and the specification. Rows 17 to 23 come from the review of the pin-stage change (commits 7b0a496, 1b0cf85 and fdc3ff8).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - With the elastic buffer in series with the output register, a buffer that always holds one pixel loses pixel 33 of a legal 32-clock ready drop.
     - high
     - The buffer falls through when empty, and a pixel that meets a full buffer is kept when the output transfers at the same edge (interface manual, Pixel output).
     - test=ready: drops of 31, 32 and 33 clocks, at a line end, split drops
   * - 2
     - Weights fetched from the line start arrive about 26 clocks later, after the first 15 pixels of every line have used the previous row.
     - high
     - Double-buffered line registers, filled for the next line while the current one is sent (plan, Coefficient map).
     - test=map: strongly differing grid rows at tiles 16 and 128, minimum blanking
   * - 3
     - A pixel reset clears the ``hclk`` half of the commit handshake while the pixel side reloads, so pending sticks or two snapshots mix.
     - high
     - The pixel reset sets the ``hclk`` half to pending, the load is acknowledged as a commit, COMMIT is refused until then (plan, Crossings).
     - test=resets; RTL assertion that the snapshot is stable while pending
   * - 4
     - A two-stage synchronizer on ``hresetn`` holds the slave in reset at the master's first address phase, so the first write is lost.
     - high
     - ``hresetn`` is released synchronously and used directly in the ``hclk`` domain; the pixel reset's release edge is named (plan, Resets).
     - test=resets: access in the first ``hclk`` cycle after release, frame start at ``e1`` to ``e4``
   * - 5
     - The SRAM supply rings are sealed on met3 and met4, so a grid on met1 to met4 leaves all ten macros unpowered.
     - high
     - met5 straps on the chip's strap tracks reach the rings by via4 (plan, Power grid).
     - check_power_grid in the grid hook; ``signoff run --early``; layout check in CI
   * - 6
     - A COEF write's data phase and the next read's address phase need port 0 at the same edge.
     - medium
     - The read gets one more wait state and returns the data just written (interface manual, AHB-Lite slave).
     - test=ahb: write-read of the same and another word, write-read-write, write-write-read
   * - 7
     - Two overflow pulses on consecutive ``pix_clk`` edges toggle a crossing twice within one ``hclk`` period and are missed.
     - medium
     - A pending flag for each event, sent by request and acknowledge into sticky bits (plan, Crossings).
     - test=crossing: drops of 33 to 36 clocks at many phases
   * - 8
     - A 960 x 600 frame on 96-pixel tiles cannot be programmed with tile sizes in powers of two.
     - medium
     - TILE holds the size in pixels; fractions use a constant reciprocal table (plan, Weights).
     - test=random: tiles 16, 17, 96, 127 and 128
   * - 9
     - End-of-line columns that wait for buffer room collide with the next line; a short line or a tiny frame leaves generated pixels owed.
     - medium
     - End-of-line columns issue unconditionally; only end-of-frame lines wait; a short line ends the frame; the minimum frame is 16 x 8 (plan, Frame sequencing).
     - test=ready (400-clock drops), test=errors, test=random (16 x 8)
   * - 10
     - Bank 0's side-edge pins have about 8 um to the core edge.
     - medium
     - A channel of at least 60 um west of bank 0 (plan, Floorplan).
     - layout check in CI; global route of the first floorplan
   * - 11
     - The cell ceiling of 80,000 lets a netlist three times the planned size pass the size check.
     - not adopted
     - The ceiling guards against runaway synthesis; the size is held by BASIS_COUNT and the outline is fixed from the frozen netlist, so growth shows in the floorplan and the README.
     - runs/ cell counts
   * - 12
     - Choosing BASIS_COUNT for a count near 40,000 could add a basis only to reach a size.
     - not adopted
     - The basis count is the parameter the requirements name for the size, within 2 to 4; every basis serves the correction.
     - runs/ cell counts for 2, 3 and 4
   * - 13
     - ``hresetn`` alone clears the snapshot while the pixel side, still armed, loads it at a frame start: defaults or a mix become active.
     - high
     - A pending commit is neither withdrawn nor cleared by ``hresetn``; the snapshot is cleared only once no commit is pending or the pixel reset is held (plan, Crossings).
     - test=resets: ``hresetn`` alone with a commit pending; RTL assertion on the snapshot
   * - 14
     - An asynchronous ``hresetn`` during a COEF write clears the address flops before the select, so another word of the live map is written.
     - high
     - The port-0 control flops are cleared by ``hresetn`` synchronously; the write completes or is cancelled (plan, Resets).
     - test=resets: ``hresetn`` during a COEF write, whole map read back
   * - 15
     - After a pixel reset the commit stays pending until a frame start, so software cannot configure the block before starting the sensor.
     - medium
     - The pixel domain loads the snapshot at ``e3`` after release and acknowledges at once (plan, Resets).
     - test=resets: COMMIT after pixel reset release, refused while pending, then taken
   * - 16
     - A 16 x 8 frame's end-of-frame lines take 19 clocks each, less than the 30 that the next line's weights need.
     - medium
     - Each end-of-frame line starts only when its weights are complete (plan, Frame sequencing).
     - test=map: 16 x 8 frame with tile 16
   * - 17
     - The pin-stage step looked up the data registers by unescaped names, while the database keeps ``u_frame_control.pin_data\[3\]_reg``, so placement stopped at FLW-0930.
     - high
     - The step uses the escaped names (commit fdc6ead). Trial t20 stopped on it before the fix.
     - trial t20's placement; the floorplan check's pin-stage bound
   * - 18
     - The plan described a floorplan-check bound on the pin-stage registers that no script held.
     - medium
     - scripts/pin_stage_bound.tcl holds each register within 50 um of its pin (commit 186b732).
     - ``make floorplan-check``, ``make pin-stage-check`` on the routed database, ``make floorplan-check-fault`` (runs/flow_checks.rst)
   * - 19
     - When the end-of-frame lines wait for buffer room, their pixels leave a clock earlier than before the stage and frame done is raised one ``pix_clk`` earlier.
     - low
     - The room check takes the buffer count two clocks late and counts 15 edges in flight, as before the stage (commit e334247).
     - ``make differential``; ``make differential-fault`` on the RTL of 7b0a496
   * - 20
     - PENDING reads 1 for one or two more ``hclk`` cycles, because the pixel side takes the commit request one ``pix_clk`` later. A COMMIT in that window is refused, since PENDING reads 1.
     - low
     - None. The interface manual gives PENDING no cycle count, and software polls it (interface manual, Software sequence). The frame in which a COMMIT loads is unchanged.
     - ``make differential`` (PENDING counts)
   * - 21
     - BUSY reads 0 in single ``hclk`` cycles in which it read 1 before the stage.
     - allowed
     - None. BUSY is not defined to the cycle (interface manual, Registers).
     - ``make differential`` (BUSY counts)
   * - 22
     - BUSY reads 1 in single ``hclk`` cycles in which it read 0 before the stage.
     - allowed
     - None, for the same reason.
     - ``make differential`` (BUSY counts)
   * - 23
     - The +5.73 ns setup slack of the old limiter stage 12, on which the merged stage rests, was in no run record.
     - info
     - The figure comes from an STA of run 17's final database with sign-off's ss extraction (an endpoint report of every ``pix_clk`` endpoint), recorded in runs/pin_stage.rst.
     - runs/pin_stage.rst
