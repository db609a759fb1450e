.. ============================================================================
.. chip_reset_capture.rst
.. Reset bound, front-end capture clocks and the runs that tried them
.. ============================================================================

=====================================================================
Reset bound, front-end capture clocks and the runs that tried them
=====================================================================

1. Starting point
=================

ECO trial D (commit ``85d0aeb``, ``runs/chip_eco_modes.rst``) left the chip's sign-off with two kinds of hold-side miss in shift mode, each against a functional maximum on the same path:

- removal at the reset synchronizer's two clear pins from ``rst_n``: -0.100 ns (fast), against the 5.0 ns bound on ``rst_n`` in func and mbist (a window of 0.031 ns at the fast corner);
- hold from the front-end inputs into ``u_sample_capture.captured[*]``: -0.136 ns (fast), against the front-end setup in func and mbist.

2. Changes
==========

``rst_n`` bound (commit ``ccf51b6``, ``constraints/chip_func.sdc`` and ``chip_mbist.sdc``). The bound was 5.0 ns, a figure with no reason of its own. It is now one core period (9.775 ns, clock latency ignored), as for the other asynchronous inputs of the design's synchronizers: both flops of the reset synchronizer see the release within one cycle of each other, and the synchronizer resolves the rest. The change widens an exception, so ``signoff run signoff/chip.toml --only exceptions --record`` renewed the exception figures of ``runs/signoff.csv`` (``max_delays_ns`` 33.775 to 28.775; the figure sums the distinct bounds).

Front-end capture clocks (commit ``ccf51b6``, ``flow/chip/cts_tree.tcl``). In shift mode the front-end inputs are timed against ``clk_core`` at their pads with a 0 ns minimum, so the capture registers' hold wants an early clock. In func and mbist the same paths count from the forwarded sample clocks, which the divider register ``smp_clk`` launches. The tree stage now moves the eight capture registers and the divider to one point, 0.3 ns before the mean at the slow corner, so that functional setup keeps its slack while shift hold gains the move.

Tap selection (commit ``d28333b``). The tree stage chose a tap by comparing arrival times as numbers, and on the first clean run below it hung ``captured[3]`` on the SPI clock's tree. A tap must now carry exactly the clocks of the pin's present net and stem from the same head of its buffer chain (the clock pad's net, not a clock gate's or the SPI clock mux's output). In a session on that run's tree database, the SPI test clock input's candidates no longer held the register file's gated clock nets.

ECO stage (commit ``e60fac3``). The ECO's port clock hook (``flow/chip/eco_clocks.tcl``), which delays port registers that stand more than 0.35 ns before the mean on extracted parasitics, now also takes the eight capture registers (keeping the setup slack of the paths they launch) and the divider (keeping the front-end inputs' slack). ``buffer_weak_drivers`` (``flow/common/drivers.tcl``) reads slews against a design limit of 2.25 ns as well as Liberty's, so that a net just under its limit in the round, and over it in sign-off, gets a buffer.

3. Trial E: the tree change on trial D's placement
==================================================

Trial E ran commit ``ccf51b6``'s tree stage (the tap test of ``d28333b`` was not in it; every tap it chose was a core clock net of the pad's trees) on the placement of trial D's build, then the route and ECO stages of ``5f6885b`` on six threads, the final stage, and ``signoff run signoff/chip.toml --only slack,clocks,electrical -j 4``.

Tree stage, slow corner, at the tree's estimates (mean 2.067 ns, target 1.767 ns)::

   smp_clk$_DFF_PN0_/CLK                       2.337 -> 1.725
   u_sample_capture.captured[0..7]/CLK         2.299 .. 2.307 -> 1.743 .. 1.776

Route: setup -0.404 ns (slow), hold +0.051 ns (fast), no DRC. ECO rounds, at the flow's extraction::

   eco_shift       before: setup +0.955  hold_fast -0.166  removal misses 0
   eco_shift       after:  setup +1.079  hold_fast +0.004
   eco_mbist       before: setup -0.414              after: setup +0.316  hold_fast +0.050
   eco_func        before: setup -0.136              after: setup +0.329  hold_fast +0.047
   eco_shift_last  after:  setup +1.097  hold_fast +0.045
   eco_mbist_last  after:  setup +0.311  hold_fast +0.044

Sign-off of the final database:

::

   OPEN  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.024645 ns, loop_ki[0]$_DFFE_PN0P_/Q to offsets[63]$_DFFE_PN0P_/D; 6 of 8452 endpoints miss
         fail setup/mbist/slow_1p08V_125C: -0.024645 ns, the same path
   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst _28038_/A1 2.656 ns (at most 2.507)
         (the same in shift and mbist)
   FAIL  clocks       19 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.59353 ns (at most 0.5), u_sample_capture.captured[5]$_DFFE_PN0P_/CLK at 1.596, mean 2.189; 8 of 19 port registers over
         (the same in mbist)
   figures: setup_slack_ns=-0.024645 hold_slack_ns=0.038126

Both shift misses are gone: removal at the synchronizer's clear pins is +0.337 ns (fast), and an OpenSTA session on the ECO database with the flow's parasitics gave shift hold +0.17 to +0.38 ns (fast) and functional setup +0.46 to +1.06 ns (slow) on the eight front-end paths. Hold is met everywhere (+0.038 ns).

Three new misses:

- Port register skew. The capture registers stood 0.3 ns before the mean at the tree's estimates and 0.59 ns before it once routed: the extracted top-level tree grew later (mean 2.067 to 2.189 ns) while the retapped branches, fed from nets near the root, grew earlier (1.776 to 1.596 ns). The output launch registers do the same, and the ECO's port clock hook already delays those; e60fac3 gives it the capture registers and the divider as well.
- Slew. One ``sg13g2_o21ai_1`` (``_27817_``) drives a 280 um net to eight ``sg13g2_a21oi_1`` in the slave loop's offset logic. No ECO round listed it, and sign-off read 2.656 ns against 2.507; the setup miss runs through the same net. ``buffer_weak_drivers`` now reads slews against 2.25 ns as well; in a session on the ECO database it buffered one driver at that margin.
- The setup miss above, on the same net.

4. Clean runs stopped
=====================

``THREADS=8 make signoff`` of commit ``ccf51b6`` (started 23:31 UTC) built the partition (SIGNOFF PASS, 28 checks) and the chip to its ECO stage, where the route log gave setup -26.950 ns (slow). The tree stage had hung ``u_sample_capture.captured[3]`` on ``clknet_0_u_spi_slave.spi_clk``, the SPI clock's tree, whose arrival came closest to the target as a number (``captured[3]`` then missed setup from ``fe_b_i[1]`` by 27.247 ns against ``clk_spi``). The run was stopped at 00:42; commit ``d28333b`` is the fix.

``THREADS=8 make signoff`` of commit ``d28333b`` (started 00:43 UTC) was stopped at 01:26, after the partition's sign-off (SIGNOFF PASS), once trial E's sign-off had shown the port register skew and slew misses that its ECO stage would leave; commit ``e60fac3`` is the fix.

5. Flat timing: the fast skew bound
===================================

``make check-flat-timing`` holds the top's registers on partition paths within 0.05 ns of each partition's mean at the fast corner (hold side) and 0.5 ns at the slow one (setup side). A copy of the check's script that lists the registers behind its bounds was run on trial D's netlists and parasitics (func mode, both corners):

- At the fast corner, 114 of the top's registers that capture from the partitions stand more than 0.05 ns after the partition's mean, every one of them a ``u_slave_loop.input_record`` register (latest 0.118 ns, ``g_corr[1]``).
- The earliest top registers that launch into the partitions stand 0.002 ns (``g_corr[0]``) and 0.014 ns (``g_corr[1]``) after the mean at the fast corner, ``channel_config``, ``master_record`` and ``offset_value`` among them.
- At the slow corner the earliest capture registers are the output launch registers ``u_ambiguity_engine.score_word[*]``, 0.365 ns before ``g_corr[1]``'s mean, which the port clock hook holds 0.35 ns before the top's mean.

So the top registers on ``g_corr[1]``'s paths spread over 0.104 ns at the fast corner, where the two bounds leave 0.1 ns, and a later partition clock pin would take ``score_word`` past 0.5 ns at the slow corner. The fix is to move the ``input_record`` registers' leaf buffers to earlier taps in the tree stage (about 0.07 ns at the fast corner) and then centre the partitions' clock pins. It was not tried in this session.

6. Clean run of commit e60fac3
==============================

``THREADS=8 make signoff`` of commit ``e60fac3`` was started at 01:26 UTC on an empty build folder (``scripts/signoff.sh``; the steps' results are in ``build/release/*.result``). It ended at 02:17 UTC:

===================  ======  ==============================================================
Step                 Result  Note
===================  ======  ==============================================================
correlator_build     pass
correlator_signoff   pass    SIGNOFF PASS, 28 checks
chip_build           fail    the ECO stage's mbist round aborted (below); no final database
fourstate            pass    RTL and netlist
scan_shift           pass    both levels' routed netlists
handoff              fail    no chip GDS
handoff_docs         fail    no chip database
checks               fail    no chip database
===================  ======  ==============================================================

The chip's stages up to route ran as intended. The tree stage's retaps took taps of the core clock's trees only (``captured[3]`` now from ``clknet_1_1_0_clk_regs``), and the route gave setup -0.353 ns (slow) and hold +0.027 ns (fast), with no DRC. The ECO's shift round passed. In the mbist round the port clock hook moved the eight capture registers from 0.42 to 0.49 ns before the flow's mean to 0.28 to 0.34 ns, and the divider from 0.48 to 0.28 ns, with 21 buffers; the round's ``repair_timing -setup`` then aborted on an assertion in OpenSTA's required-time search (``sta::RequiredVisitor``, a vector index out of range). Trial E2, the same scripts on trial E's route, aborted at the same point. Both builds had buffers in front of the divider's clock pin, the source of the generated sample clock, which no earlier trial had; the help text of the sign-off tool names repair_timing crashes where a clock is the data. Commit ``7e1c1ce`` leaves the divider out of the hook.

7. ECO rerun of commit 7e1c1ce on the clean run's route
=======================================================

``THREADS=8 make LEVEL=chip final`` of commit ``7e1c1ce`` was run in the clean run's checkout and build folder, so that make kept every stage up to route and ran the ECO stage again from the clean run's ``route.odb``. Its shift round gave setup +0.936 ns and hold +0.043 ns (fast), and its mbist round, which had aborted before, passed::

   eco_mbist before: setup -0.607  hold_fast +0.040  port registers too early 14
   eco_mbist port_clock_buffers 19
   eco_mbist after:  setup +0.518  hold_fast +0.056

That run was stopped at 03:17 UTC during its functional round by a termination sent to trial E3's process group, which it shared (trial E3 was the same scripts on trial E's route, kept only as a cross-check). It was started again at 03:37 UTC from the same ``route.odb`` and ended at 04:22 UTC (final stage included)::

   eco_shift       after: setup +0.936  hold_fast +0.043
   eco_mbist       after: setup +0.518  hold_fast +0.056   (19 port clock buffers)
   eco_func        after: setup +0.503  hold_fast +0.060   (no port clock buffer)
   eco_shift_last  after: setup +0.933  hold_fast +0.044
   eco_mbist_last  after: setup +0.507  hold_fast +0.057

``signoff run signoff/chip.toml --only slack,clocks,electrical -j 8`` on its final database (the other checks were not run: DRC alone takes over half an hour)::

   OPEN  slack        62 of 63 items passed
         fail hold/shift/fast_1p32V_m40C: -0.027846 ns, fe_a_i[1] to u_sample_capture.captured[7]$_DFFE_PN0P_/D; 1 of 12165 endpoints miss
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   figures: setup_slack_ns=0.08786 hold_slack_ns=-0.027846

Against trial D: removal at the reset synchronizer is met, port register skew and every slew and load limit pass, setup is met in every mode at every corner (+0.088 ns), and shift hold misses at one endpoint by 0.028 ns (from -0.136 ns at three). That miss is the ECO's own: the mbist round's port clock hook put two buffers in front of ``captured[7]``'s clock pin (0.497 to 0.292 ns before the mean on the killed run's log), after the shift round had timed its hold, and the last shift pass leaves input ports out of hold repair. The functional setup of the same paths has 0.46 ns or more to spare (trial E), so the next attempt is to let the last shift pass repair hold from the front-end inputs, or to hold each capture register's clock delay to its shift hold.

Project checks on the same database: ``make check-utilization`` passes (56.60%), ``make check-scan-balance`` passes (1,985 to 1,988 flops, 0.15%), and ``make check-flat-timing`` fails: setup met in every mode (+0.088 ns), hold in func and mbist +0.049 ns, shift hold -0.028 ns (the miss above), and the fast skew bound 0.100 ns for both partitions (0.05 allowed; section 5). Electromigration, IR share, the stricter antenna deck, GDS, DRC, LVS and the hand-off were not run on this database.
