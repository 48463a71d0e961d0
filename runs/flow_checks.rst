Flow and floorplan checks
=========================

``make ci-flow`` takes the design through placement and repair, then runs the flow check on both
SDC files, the floorplan and scan conformance check, and ``signoff run --early`` on the placed
database. On the last placement all three passed::

   flow check func.sdc: 0 findings
   flow check shift.sdc: 0 findings
   floorplan check: 0 findings
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  placement    2 of 2 items passed

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - finding
   * - func.sdc with an input delay on a port the design lacks
     - ``get_ports pix_in_missing matches nothing``
   * - placed database with bank 0 slice 0 turned from MX to R0
     - ``bank 0 slice 0 is R0, not MX``
   * - globally placed database, before legalization
     - ``207 cells are placed on a macro``
   * - placement before the capture registers were moved
     - ``51 capture registers hang directly on the read ports, 1 of them beyond 40.0 um``
   * - stand-in placement with the macro positions rounded to the nearest site
     - ``channel west of bank 0 slice 0 is 59.8 um``
   * - run 17's placed database, from before the pin stage
     - ``u_frame_control.pin_valid_reg is missing or not placed (port pix_in_valid)``
   * - trial t20's placed database with the line-start register moved 200 um east
     - ``u_frame_control.pin_line_start_reg is 220.3 um from its pin pix_in_line_start, beyond 50 um``

The first draft of the chain-end rule flagged a chain that ended on a snapshot register, whose
only load is a register of the other clock. That is a qualified crossing, not a synchronizer, so
the rule now asks for a single load on the flop's own clock. The crossings check of sign-off,
run on the placed netlist with stitched chains, passed with the project's four entries.

The early run takes about 4 minutes and the flow to placement about 25, most of it the
timing-driven global placement (15 minutes), so the CI flow exceeds its 20-minute aim.

Pin-stage bound
---------------

The floorplan check holds each of the fifteen pin-stage registers within 50 um of its port pin,
measured between the centres of the pin and of the register, and reports the worst distance. A
register that is missing or not placed is a finding. ``make pin-stage-check`` runs the bound alone
on the routed database, or on ``PIN_STAGE_ODB``, and ``make signoff`` runs it after the floorplan
check. ``make floorplan-check-fault`` moves ``u_frame_control.pin_line_start_reg`` 200 um east in
memory and passes only if the floorplan check then fails on that register alone.

On run 17's placed database, which predates the stage, the floorplan check passed every other
section and failed the bound with all fifteen registers missing::

   ok   chains: 687 686 686 686 686 686 686 432 flops, each on one clock
   FAIL u_frame_control.pin_valid_reg is missing or not placed (port pix_in_valid)
   FAIL u_frame_control.pin_frame_start_reg is missing or not placed (port pix_in_frame_start)
   ...
   FAIL u_frame_control.pin_data[11]_reg is missing or not placed (port pix_in_data[11])
   floorplan check: 15 findings

``make pin-stage-check`` gave the same fifteen findings on run 17's 3_place.odb and 6_final.odb,
and on a database that does not exist it printed ``FAIL the check could not run: ORD-0007`` and
exited with status 1.

Trial t20 (commit 7b0a496, the first with the stage) stopped in placement before writing
3_place.odb, in the flow's own pin-stage step::

   [ERROR FLW-0930] no pin-stage register u_frame_control.pin_data[0]_reg for pix_in_data[0]

The database holds the data registers as ``u_frame_control.pin_data\[0\]_reg``, with the brackets
escaped, and the step looks them up unescaped. The bound tries both spellings. On the trial's
global placement (3_3_place_gp.odb), before that step, the bound found all fifteen registers and
measured where global placement had left them, 847 to 2,504 um from their pins::

   FAIL u_frame_control.pin_line_start_reg is 2503.5 um from its pin pix_in_line_start, beyond 50 um
   FAIL u_frame_control.pin_data[3]_reg is 847.4 um from its pin pix_in_data[3], beyond 50 um

The trial was resumed in its clone at commit fdc6ead, which looks the registers up by their
escaped names, and kept its global placement. The flow's step then reported::

   [INFO FLW-0933] 15 pin-stage registers and 17 cells on their port side moved beside their pins, 28 repeaters taken out

On the trial's 3_place.odb (sha1 89415dab0992306fd9cd4875c3cd5ef9b603eb43) the floorplan check
passed every section, ``make pin-stage-check`` passed, and ``make floorplan-check-fault`` saw the
one expected finding::

   ok   15 pin-stage registers within 50 um of their pins, worst 32.3 um (u_frame_control.pin_data[4]_reg)
   floorplan check: 0 findings

   moved u_frame_control.pin_line_start_reg 200 um east, in memory
   FAIL u_frame_control.pin_line_start_reg is 220.3 um from its pin pix_in_line_start, beyond 50 um
   floorplan check: 1 findings
   floorplan-check-fault: the moved register failed as expected

The bound has not yet been run on a routed database with the stage.

Stage timing on a bad input
---------------------------

scripts/stage_timing.tcl with STAGE_GRT=1 times a database on its global-route estimate, and stops
if the database holds no global route rather than timing it without wires. Given trial t14's
4_cts.odb, which has no global route, it exited with status 1, wrote no figures, and printed, with
the trial's flow folder written as build/flow::

   Error: stage_timing.tcl, 32 build/flow/results/sky130hd/lens_deconv/base/4_cts.odb holds no global route

Repeatability of detailed route
-------------------------------

Trial d15 ran the flow's detailed route (commit 003b838, 12 threads) again on run 14's global-route
database, on the same machine as run 14 but beside other jobs. Its violation count matched run 14's
at every iteration (24,217, 12,896, 12,160, 2,041, 201, 100, 45, 31, 31 and 0), and its
5_2_route.odb is byte for byte run 14's (sha1 21bf2eea50b9f4eaabe73c6391018f45bd22df1c). Detailed
route therefore repeats at a fixed thread count on one machine. A run of commit 081f5c8 on another
machine of the same kind at 12 threads repeated run 14 to global route in its figures and found 136
slew, 75 antenna and 15 fanout misses at the routed repair where run 14 found 134, 73 and 15. Its
databases were not compared byte for byte, so where the two first differ is not known. Figures from
detailed route on are therefore given as of their run.
