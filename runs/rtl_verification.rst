RTL verification at commit 0ec8c5a
==================================

``signoff run signoff/lens_deconv.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit 0ec8c5a, four cores, with the bench's twelve runs::

   PASS  bench        16 of 16 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 403 s
   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - pixels a clock, workload
     - 1.0
     - 1.0 or more
   * - latency excess, workload
     - 18 clocks
     - 24 at most
   * - RTL lines covered
     - 730 of 730
     - 90%
   * - branches covered
     - 230 of 231
     - 90%
   * - mutants caught, all modules
     - 29 of 30 (1 proved equivalent, 2 set aside as idle RAM pins)
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20 (1 proved equivalent)
     - 14 of 20

The twelve runs take about 9 s of simulation together. The branch left uncovered is the ``test_mode`` bypass of ``reset_sync``, which every run holds at 0. The bench also passed on the synthesized netlist from three random starts and all ones (48 of 48 runs), as a gate-level run outside the sign-off check.

Four mutants survived, each a lost reset: ``u_coef_interp.row_fraction_q``, ``u_window.win_line_first``, ``u_frame_control.generated_valid`` and ``u_ahb_regs.active_enable``. An earlier draw also left ``u_hresetn_pix.stage1_q`` stuck at 1 and a stuck ``active_enable`` term of the frame-error deferral. Both were answered by new bench cases (status events around a bus reset, errors in the cycle after a frame start) and were caught in this run.

The bench then gained single ready clocks through the end-of-frame lines, about 130 pixel resets swept over the end-of-line columns, the interpolator fills and the end-of-frame lines, and a BUSY read in every ``hclk`` cycle across a cut frame. These killed two survivors of other draws (seed 2: a lost bit of the waiting end-of-line count; seed 3: ``in_flight[1]`` stuck in BUSY), but none of the four above. Reading the RTL gives the reason for each: ``generated_valid`` and ``win_line_first`` take a value of 0 from reset inputs at the first clock in reset and are used only behind reset flags; ``active_enable`` keeps loading the snapshot through reset and takes the same value at ``e3``; ``row_fraction_q`` is set again by every fill that can follow a reset. These are arguments from the RTL, not proofs, and the sign-off check's bounded proof does not settle them, so they stay as survivors. Seed 4 passes at exactly the bars (26 of 30 and 16 of 20), so one more survivor on that draw would fail it.

RTL freeze candidate, commit c4bd81a
------------------------------------

The two changes after commit 0ec8c5a are the elastic buffer in 33 slots, so that ``pix_out_ready``
no longer enables a clock gate (asked for by the clock-tree run on place-5, where that path failed
by 0.18 ns), and the carry-save compression in one shared module. A sequential equivalence check in
Yosys of ``basis_conv``, ``weighted_sum`` and ``limiter`` against their earlier versions, with the
gated clocks modelled, passed with no unproven point, and failed as it should when the weighted-sum
tree was moved to the other stage clock. Its scripts stayed in the build folder and are not part of
the repository. The same sign-off command on commit c4bd81a (build folder
signoff_rtl7, four cores)::

   PASS  bench        16 of 16 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 362 s
   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18

Lines are covered 731 of 731 and branches 233 of 234 (the ``test_mode`` bypass of ``reset_sync``).
Mutants are caught 29 of 30 (2 proved equivalent, 3 set aside) and 17 of 20 in control logic (1
proved equivalent). The same four lost-reset survivors remain, with the argument above.

Collision checks and lost-reset proofs after the freeze
-------------------------------------------------------

The RTL stays at commit c4bd81a. The bench (commit 18f592d) gained the three collisions of the
interface manual that it had not tested, folded into existing runs, and the four lost-reset
survivors were taken to formal proofs (commit 8bedfcf).

.. list-table::
   :header-rows: 1

   * - collision in the interface manual
     - run
     - check
     - result
   * - STATUS write 1 to clear and a new event of the same bit in the same cycle
     - test=crossing
     - 23 output lines each lose one pixel (ready low for 33 clocks). With IRQ_ENABLE bit 0 set, irq
       rises one ``hclk`` edge after the overflow bit is set, which shows that edge. A STATUS write of
       1 is aimed from two edges before it to two edges after it. The bit must read 1 when the write's
       data phase ends at or before the setting edge, and 0 when it ends later.
     - pass: the write ended at the setting edge 5 times and after it 8 times
   * - COMMIT and a frame start close together
     - test=ahb
     - COMMIT is written so that a frame start is sampled from 1 ``pix_clk`` edge before to 8 edges
       after the data phase ends, on 24 x 8 frames whose two candidate settings (gains 40 and 230)
       differ in at least 20 pixels. Each frame must equal one of the two in full, must use the new
       settings from the fourth edge on, and PENDING must agree. An unloaded commit must load at the
       next frame start.
     - pass: the RTL loads from the third edge on, and frame starts from -1 to 2 edges keep the old
       settings whole
   * - FRAME_COUNT wrapping
     - none
     - A wrap takes 2^32 frames and the bench does not reach inside the block, so it is proved on
       ``ahb_regs`` (tests/formal/frame_count.sby, part of ``make formal``): after every ``hclk`` edge
       FRAME_COUNT is the count before plus one for a reported frame done event, and 0 after
       0xFFFF_FFFF. Scan is off and ``hresetn`` is released on ``hclk``.
     - proved by abc pdr in 4 s

Each new check failed once on a bad input, in scratch copies that were not committed (for the
bench a plusarg chose the fault, in runs built with Verilator at -O0):

* STATUS expected to clear when the write meets the setting edge: 5 errors in test=crossing, one
  for each meeting.
* COMMIT required to load from the second edge: 1 error in test=ahb, "frame start 2 edges after
  COMMIT did not load".
* the image expected of the new settings computed with every gain 3 lower: 17 errors in test=ahb,
  "192 pixels sent, matching neither settings", where the frame had loaded.

* FRAME_COUNT expected to step by 2 for each event, in a scratch copy of
  tests/formal/frame_count.sv: counterexample at step 7.

A fault in the wrap assertion alone (1 expected after 0xFFFF_FFFF) was not refuted: pdr ran for 10
minutes without a verdict, because no trace from reset reaches 0xFFFF_FFFF in fewer than 2^32
events. The wrap rests on the step property, which pdr proves for every count.

Lost-reset proofs
~~~~~~~~~~~~~~~~~

A lost reset, as the mutants check draws it, ties the register's asynchronous reset inactive, so the
register takes its D input at every clock edge, in reset too. tests/formal/lost_reset.py builds the
register's unit twice with Yosys, once as written and once with that reset tied off and the
register starting from any value, joins them in a miter and asks abc for an unbounded proof that no
output of the unit differs (scorr, then pdr, 30 minutes at most). Every other register starts at 0
in both copies, the clocks run freely, each reset is held through at least one edge of its own clock,
and the outputs are compared from then on. The kit's clock gate is modelled as a latch and an AND
(tests/formal/clock_gate_cell.sv). ``make formal`` runs the proved cases and the FRAME_COUNT proof and
fails on any other outcome than PASS. ``make formal-fault`` runs the same proof on ``input_open`` of
``frame_control`` without its reset, which test=resets catches, and passes only on a counterexample.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - result
   * - ``u_frame_control.generated_valid``
     - ``reset_sync`` and ``frame_control``
     - proved, 663 s (850 latches, 841 after scorr)
   * - ``u_window.win_line_first``
     - ``reset_sync``, ``frame_control`` and ``window``
     - counterexample on the raw output, proved with the output qualified by ``win_valid`` (37 s)
   * - ``u_ahb_regs.active_enable``
     - the three reset synchronizers, ``ahb_regs`` and ``frame_control``
     - undecided after 22 minutes of scorr and pdr, and after pdr alone in two earlier runs
   * - ``u_coef_interp.row_fraction_q``
     - ``reset_sync`` and ``coef_interp``, with the coefficient macro cut out so that its inputs are
       compared and both copies read the same data
     - undecided, stopped after 13 minutes of scorr and pdr

The counterexample of ``win_line_first`` (24 steps) asserts the pixel reset at the ``pix_clk`` edge at
which ``frame_control`` drives ``window_line_first`` high. The mutated register takes the 1 at that
edge and holds it for one clock in reset, while the original reads 0. ``win_valid`` is 0 throughout,
and every reader of ``win_line_first`` takes it only with ``win_valid``: ``coef_interp`` in ``swap``
and in the enables of its column and pair clock gates, the limiter in the enable of its stage 4
clock gate. The unit therefore compares ``win_valid & win_line_first``, and that proof passes. It
holds for the block as far as that list of readers is complete, which was read from the RTL.

``active_enable`` and ``row_fraction_q`` stay survivors. On its unit ``row_fraction_q`` is not expected
to prove at all, since the unit's inputs may swap lines before ``settings_settled``. In the block the
argument from the RTL stands: after a pixel reset the first line swap of the interpolator needs four input lines of a
frame that starts at ``e4`` or later, while ``settings_settled`` sets the fraction about 18 clocks
after that frame start. Only a width of a few pixels with lines back to back could swap first. Both
break the specification, whose pixels are then undefined, so no bench case can check it. For ``active_enable`` the mutated register loads the snapshot's enable while the pixel
domain is in reset, and ``frame_control`` reads it only with ``running`` set, which cannot happen
before the load at ``e3`` that gives both copies the same value. Neither argument is a proof.

The first attempts used abc pdr alone. It proved ``generated_valid`` in 237 s but had not converged
on ``win_line_first`` after 19 minutes (frame 90), and it first reported a false difference on
``active_enable``, because the register arrays of ``ahb_regs`` were read as memories without an
initial value. They are now mapped to flops before the start values are set.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/lens_deconv.toml --only bench,coverage,mutants --out build/h1_signoff -j 2``
on commit 8bedfcf (RTL of commit c4bd81a, bench of commit 18f592d)::

   PASS  bench        16 of 16 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 657 s
   figures: bench_pixels_per_clock=1 bench_latency_excess_cycles=18

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - pixels a clock, workload
     - 1.0
     - 1.0 or more
   * - latency excess, workload
     - 18 clocks
     - 24 at most
   * - simulation of the twelve runs
     - 13.2 s
     - 40 s
   * - RTL lines covered
     - 731 of 731
     - 90%
   * - branches covered
     - 233 of 234 (the ``test_mode`` bypass of ``reset_sync``)
     - 90%
   * - mutants caught, all modules
     - 29 of 30 (2 proved equivalent, 3 set aside)
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20 (1 proved equivalent)
     - 14 of 20

The four survivors are the same lost resets. The sign-off check's own bounded proof still leaves
``generated_valid`` and ``win_line_first`` undecided, so they count as survivors there although
``make formal`` proves them on their units.

``make formal`` on the same commit passed in 11 minutes (generated_valid 638 s, win_line_first
41 s, frame_count 4 s), ``make formal-fault`` passed, and ``make formal`` with
``LOST_RESET_CASES=input_open`` failed as it must.

Differential check of the pin stage
-----------------------------------

``make differential`` builds the RTL of commit c0466e2, from before the pin stage, with its modules
and package prefixed ``old_``, beside the RTL in rtl/, and drives both from the same pins in one
Verilator model (tests/differential). Every output port is compared in every cycle of its clock, and
so are the pixel-side status event flags, the sticky bits, FRAME_COUNT and PENDING. The window, the
weights and basis outputs, and the gain and correction of each pixel are compared in issue order.
Six seeds drive random traffic with both resets, input faults, short blanking and ready drops of 1
to 499 clocks, and three drive legal input only, with ready drops of up to 32 clocks. Each runs
200,000 ``pix_clk`` cycles, three at a time. A pixel, event or other difference fails the check, and
so does a seed without its RESULT line or a build error. BUSY and PENDING in STATUS and COMMIT reads
may differ and are counted. PENDING stays up longer for the reason given in the plan's Crossings
section, and BUSY is not defined to the cycle. ``make differential-fault`` runs the same check with
the RTL of commit 7b0a496, before the end-of-frame pacing was fixed, and passes only if that run
fails on pixel or event differences.

On commit e334247 the check passed in 1 min 48 s::

   total over 9 seeds: pixel 0, event 0, other 0, busy 68, pending 211, busy_and_pending 1, pending_state 1604
   PENDING falls later by hclk cycles: -1: 0, 0: 30, 1: 589, 2: 502, 3: 3, beyond: 0
   DIFFERENTIAL PASS: no pixel, event or other difference

Of the 1,124 falls of PENDING in the nine seeds, 1,091 came one or two ``hclk`` cycles later than
before the stage, 30 came in the same cycle and 3 came three cycles later. The three-cycle cases
(seeds 1, 5 and 6, at 147.8, 1,360.5 and 1,691.1 us) were traced by rerunning each seed to just past
the event with the handshake signals of both designs printed at every edge. In each of them the
acknowledge reached ``hclk`` one edge later behind the stage, and one of the bench's lengthened
``hclk`` periods (26.6 to 30.9 ns) lay between the two edges at which the request was dropped. The
request's fall was therefore sampled three ``pix_clk`` edges later, and the acknowledge fell 50 ns
later, across three ``hclk`` edges. No reset was near any of the three. PENDING still fell with the
synchronized acknowledge, as the plan's Crossings section specifies. With ``hclk`` at a steady 20 ns
the same sequence adds at most two cycles, a bound worked out from the RTL and the traces and not
proved. The bench has no metastability, so it cannot say whether a third cycle can occur in silicon
with a steady ``hclk``. No frame start near a COMMIT loaded in one design and not in the other (97
cases), and 2 COMMITs that only one design would have taken were written as 0 to both.

With the RTL of commit 7b0a496 the run failed as it must, and ``make differential-fault`` passed. Pixel
differences showed in four of the six random seeds (20 to 118 each) and event differences in all nine::

   total over 9 seeds: pixel 228, event 122, other 45, busy 69, pending 211, busy_and_pending 1, pending_state 1604
   DIFFERENTIAL FAIL: 228 pixel, 122 event, 45 other differences
   differential-fault: the RTL of 7b0a496 failed as expected

The other differences are ``irq``, FRAME_DONE and FRAME_COUNT reaching software one edge apart,
which follows from the early frame done. That run took 1 min 54 s. With ``DIFFERENTIAL_FAULT=e334247`` the same target failed ("the RTL of
e334247 passed"), as it must when its run passes.

The check does not cover metastability. The synchronizers have no delay, so both designs see each
crossing at the same edge, and only the phase walk of ``hclk`` against ``pix_clk`` moves it.
The model is two-state and starts from zero, and the RTL's assertions are not compiled. Frames are
16 to 40 pixels wide and 8 to 14 lines high, at the planned three bases. The coefficient map is
written only to the idle bank or to plain storage, scan and ``test_mode`` stay at 0, and a COMMIT
while the two PENDING bits differ is masked, so the refusal itself is not compared. The comparison
is with c0466e2, so any later change at the pins will also fail it until the base commit moves.

Bench tests for BUSY, hresetn after a pixel reset and hresetn on a COMMIT
-------------------------------------------------------------------------

Three tests were added to the bench for the RTL changes of commits 3a3f6e3 and 0d229b9. Each was run
on the RTL of commit 275bec6, from before those changes, and on the RTL at HEAD, with the bench built
by the same Verilator command as sign-off's (the bench's own .cmd files, with rtl/ taken from
``git archive 275bec6 rtl``).

``busy`` loads FRAME_SIZE 24 x 8, TILE 16 and ENABLE 1 by a frame start, then sends a frame start,
pixels 1 to 9 of line 0 and a second frame start on the next edge, and reads STATUS in every
``hclk`` cycle until the second frame has left. BUSY must read 1 from 12 edges after the first frame
start until the last pixel has left, and 0 from 12 edges after that. The case is repeated at five
phases of ``hclk``, and again with the second frame start in the line blanking after line 4, once
the output has drained. ``reset_release`` commits 64 x 16, TILE 32, GAIN0 0x11223344, LIMIT 7 and
ENABLE 1, holds ``pix_rst_n`` low for 200 ns and asserts ``hresetn`` alone 0 to 80 ns after the
release in 1 ns steps, for 6 ``hclk`` edges. Each following 64 x 16 frame is checked against the
model with the committed settings. Two more cases assert ``hresetn`` 81 and 100 ns before the
release and must load the reset values. ``commit_reset`` asserts ``hresetn`` in the same time step
as, 1 ps before and 0.3 ns before the edge that ends the address phase of a COMMIT write, the edge
that ends its data phase and the edge after it. A COMMIT that PENDING shows as taken must load the
settings staged before the reset (24 x 8, map bank 1, new gains) at the next frame start, and a
refused one must leave the snapshot at its reset values, which a pixel reset then loads.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 275bec6
     - RTL at HEAD
   * - ``busy``
     - fail, 5 errors: ``BUSY reads 0 at pix_clk edge 569, 17 edges after the first frame start``
     - pass, 0.45 s
   * - ``reset_release``
     - fail: ``[hresetn 0 ns after the pixel reset is released] pixel (0, 0) of frame 2 not presented at cycle 3500``
     - pass, 3.97 s
   * - ``commit_reset``
     - fail: ``[hresetn 0.000 ns before the COMMIT data phase edge] pixel (0, 0) of frame 8 not presented at cycle 13015``
     - pass, 0.43 s, 7 COMMITs taken and 2 refused

On the old RTL the failing ``busy`` reads are 7 edges after the second frame start, at every phase.
The frame start in the line blanking did not fail there, so only the first case separates the two
RTL versions. In ``commit_reset`` the failing case is the same-step assertion at the edge that ends
the data phase. Under Verilator's scheduling the old request flop still saw the write decode from
before the reset, while the snapshot took the reset values, so the committed frame was not
processed. Assertions 1 ps or 0.3 ns before an edge clear the old decode first and give a
consistent refusal, so they do not separate the two versions in a zero-delay simulation.

``signoff run signoff/lens_deconv.toml --only design,bench -j 4`` on the RTL at HEAD with these
changes passed, and the twelve runs took 23.5 s of simulation together (11.4 s before, on a less
loaded host)::

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 155 s

Sign-off allows at most twelve bench runs (``fail bench/runs: 15 runs (at most 12)`` from the design
check with the three tests as separate entries). A run may therefore take several tests separated
by commas, each after a reset of both domains, and design.json runs ``map`` and ``crossing`` as one
entry and the three new tests as another. Every earlier test still runs with its own checks.

The model now takes the blanking as the interface manual counts it, between sampling edges. A line
start 64 edges after the last pixel of a line and a frame start ``3 (W + 64)`` edges after the last
pixel of a frame are legal. Before, the model required one more edge in both cases. The bench's
stimulus was not changed, so its frames still leave one edge more than the minimum, and the random
test's count of frames at the minimum blanking now reads 0.

Not done: no setup-window checker on the registers inside ``ahb_regs``, because the bench may not
reach inside the design and the netlists used by gate simulation do not keep those names.

A fourth test, ``event_reset``, checks the status events against an asynchronous pixel reset. It
runs 64 x 8 frames (TILE 16) that each raise one event: the frame done at the end of the frame, a
frame error from a frame start 21 edges after the last pixel of line 4, or one overflow from
``pix_out_ready`` low for 33 clocks. Uncut frames give the edge E at which the event is taken: the
issue of the last pixel, 14 edges before it transfers, for the frame done, and one edge after the
model raises a frame error or an overflow. ``pix_rst_n`` is then asserted 1 ps before, in the same
step as and 1 ps after each edge from E - 3 to E + 3, 63 resets in all. The same-step case is armed in
the ``pix_clk`` generator, as ``hresetn`` is in the ``hclk`` generator. After each reset STATUS and
FRAME_COUNT are read. The event's bit must be clear when the reset is asserted before E + 1, set when
it is asserted after E + 1 and may be either in the same step as E + 1, as the lens_deconv plan
(section Crossings) specifies. No other bit may be set, and FRAME_COUNT must rise by one exactly when
FRAME_DONE is set. The test runs in the last bench entry with the three tests above.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 275bec6
     - RTL at HEAD (e1b802a, the same RTL as 3a3f6e3)
   * - ``event_reset``
     - fail, 9 errors, three for each event: ``[frame done taken at edge E, pixel reset in the same step as edge E] STATUS 00000004, sticky bits 000 required and 000 allowed``
     - pass, 1.07 s, 21 resets reported, 39 discarded, 3 either

On 275bec6 every event is reported for a reset asserted in the same step as E, 1 ps after E and
1 ps before E + 1, one edge earlier than the plan allows. This is the only difference that the test
finds. The fault as it was found, an event raised by a pixel reset that no frame caused, does not
appear in a zero-delay simulation. Every register that the event decode reads is cleared at the same
time, and in the same-step case Verilator takes the edge before the synchronized reset falls, so the
old status logic only ever sees the decode from before the reset. A separate run on 275bec6 (not
kept in the bench) asserted ``pix_rst_n`` 1 ps before and in the same step as every fifth edge of a
whole frame, 466 resets, and set no bit without a cause. The test therefore guards the registered
events by their timing, not by the glitch that they remove.

The first version took the frame done at 15 edges before the last transfer, as the bench's
bookkeeping for ``hresetn`` does, and failed twice on HEAD. The issue of the last pixel is 14 edges
before its transfer, and the other two events matched the plan's rule without a correction. The same
one-edge offset appears in the bench's ``hresetn`` windows for the frame done and the frame error,
which discard an event taken at the third ``pix_clk`` edge after the release, while the plan says that
edge takes it. No test asserts ``hresetn`` at that point, so this was not confirmed. The interface
manual has no row for ``pix_rst_n`` against the status events, and the discard rule stands only in the
plan. The sweep uses one ``hclk`` phase and a single event of each kind.

Bench test for BUSY across the resets
-------------------------------------

A lost reset of the BUSY register in the frame control (its assignment removed from the reset
branch) passed every earlier bench test. Such a register keeps its value through a pixel reset and
only falls at the first ``pix_clk`` edge after the domain leaves reset, and every earlier read of
STATUS came long after that. ``busy_reset`` reads STATUS in every ``hclk`` cycle across the reset.
It was added at 96b751f and runs in the last bench entry with the four tests above. It runs 24 x 8
frames (TILE 16, enabled) with no frame start after the reset, and asserts ``pix_rst_n`` mid-line in
input line 2, a third of the way into the end-of-frame lines, or 4 clocks before the last pixel is
issued, 1.3, 5.9 or 10.7 ns after a ``pix_clk`` edge. The reset is held for 4 ``hclk`` cycles (the
minimum, 80 to about 115 ns as the bench releases it on ``pix_clk``) or 20, at two ``hclk`` phases,
12 cases in all. Three more cases assert both resets mid-frame, together or about two ``hclk``
cycles apart in either order, and release ``hresetn`` first while ``pix_rst_n`` is held.

A read samples STATUS one ``hclk`` edge before its data phase ends. BUSY must read 1 in some read
sampled in the 60 ns before the first assertion, so that each case starts busy, and 0 in every read
sampled later than three ``pix_clk`` and three ``hclk`` cycles (97.5 ns) after ``pix_rst_n`` falls,
at least 20 reads in each case. Reads at the first two ``hclk`` edges after the ``hresetn`` release
must read 0 as well (interface manual, section Registers). Each case ends with the status and
FRAME_COUNT checked, and the test ends with a frame checked against the model.

The test was run from the bench that sign-off builds (``signoff run signoff/lens_deconv.toml --only
design,bench -j 4``, signoff 1.6d) on the tree at 96b751f and on a copy of it with the one-line
fault in ``rtl/frame_control.sv``, and then alone from each build's own binary, Verilator seed 1::

   HEAD   PASS  bench   16 of 16 items passed, 174 s
   fault  FAIL  bench   15 of 16 items passed, 141 s
          fail run/test=busy,reset_release,commit_reset,event_reset,busy_reset: BENCH FAIL (182 errors),
          after: ERROR 4075485.10 ns [BUSY reset: pixel reset of 4 hclk cycles mid-line, hclk phase 0]
          BUSY reads 1 at hclk edge 6 after pix_rst_n fell, 115.1 ns after it (due 0 from 97.5)

.. list-table::
   :header-rows: 1

   * - cases of ``busy_reset`` alone
     - RTL at 96b751f
     - with the fault
   * - pixel reset of 4 ``hclk`` cycles (6 cases)
     - pass
     - every case fails, 3 to 5 reads of 1 each
   * - pixel reset of 20 ``hclk`` cycles (6 cases)
     - pass
     - every case fails, 19 or 20 reads of 1 each
   * - both resets (3 cases)
     - pass
     - every case fails, 12 reads of 1 each from the third edge after the ``hresetn`` release
   * - whole test
     - BENCH PASS, 181 us simulated, 0.40 s
     - BENCH FAIL, 178 errors

The twelve bench runs took 23.9 s of simulation together on HEAD (``rtl_simulation_s``), against
21.7 s before the test on the same machine. The test alone also passed on HEAD and failed every case
with the fault from random and all-ones starting states (``+verilator+rand+reset+1`` and ``+2``,
seeds 1, 2, 3, 7 and 11), with ``+verilator+noassert``, since the RTL's own assertions stop such a
run: ``count_limit`` in the output stage fails at 6 ns, before the reset has acted, in ``busy_reset``
and in ``busy`` alike. Sign-off's gate simulations run netlists and its mutant runs read the RTL
without assertions, so neither meets this.

The CI dry run at 96b751f (runs/ci.rst) ran coverage and the mutants check with the test in place:
756 of 756 lines and 241 of 242 branches covered, mutants caught 29 of 30 over all modules and 17 of
20 in control logic, with the same four lost-reset survivors as above. The mutants check does not
draw the BUSY register's lost reset, so its figures do not change with this test. The gate
simulations were not run for the change.

Not checked: reads sampled in the first 97.5 ns after the assertion, where the interface manual lets
BUSY follow the pixel domain late. "Three ``pix_clk`` and three ``hclk`` cycles" is taken as a time;
counted as edges it would also bind one or two earlier reads. At the minimum reset length the fault
shows in only 3 to 5 reads of each case, and the bench's release on a ``pix_clk`` edge holds the
reset up to about 35 ns past the minimum.
