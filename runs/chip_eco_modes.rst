.. ============================================================================
.. chip_eco_modes.rst
.. ECO rounds across modes: port register clocks, last passes, reset window
.. ============================================================================

=====================================================================
ECO rounds across modes: port register clocks, last passes, the reset
=====================================================================

1. Build
========

The clean run of commit ``6bad7fb`` (``runs/chip_clean_signoff.rst``) left three chip items open: removal at the reset synchronizer's two clear pins in shift mode, port register skew (0.599 ns against 0.5) and one pad output's slew. This record gives the ECO trials made on one routed chip to close them.

The build folder was empty at the start. ``THREADS=8 make LEVEL=correlator final`` and ``THREADS=8 make LEVEL=chip route`` built both levels from commit ``e24905d``, whose scripts up to the route stage are those of ``6bad7fb``. The partition's sign-off on that build gave SIGNOFF PASS (28 checks). The chip's route gave::

   global_route setup_wns_slow -0.448
   route setup_wns_slow -0.379
   route hold_wns_fast 0.026
   route drc_count 0

These differ from the clean run's route (-0.311 and -0.443 ns) although the scripts and the thread count are the same; the cause was not looked for. Every trial below starts from this one ``route.odb``, and each ran ``make LEVEL=chip eco`` (then ``final`` and ``chip-gds``) with the scripts of its row. The figures are the stage logs' (``eco_MODE.log``), at the flow's extraction, which equals sign-off's parasitics.

2. Trials
=========

The ECO stage runs one round a mode: shift, mbist, then func. Three changes were tried:

- ``flow/chip/eco_clocks.tcl``: each output launch register of ``scan_out``, ``bist_pass`` and ``bist_fail`` that stands more than a set distance before the mean clock arrival at the slow corner, on extracted parasitics, gets ``sg13g2_buf_2`` cells in front of its clock pin, one at a time, while its output keeps 0.1 ns of setup slack.
- ``flow/common/drivers.tcl``: the weak-driver buffering takes pads' core outputs too, placing the buffer at the nearest point of the core.
- A last pass for each earlier mode after the functional round (``ECO_PASS``), since each round times only its own mode.

=====  ===================================  =======================================================  ==========================================
Trial  Clock move                           Last passes                                              Result at the ECO stage
=====  ===================================  =======================================================  ==========================================
A      func round, to 0.25 ns of the mean   shift and mbist: hold and removal repair                 func +0.209; last mbist pass found -0.461
B      mbist and func rounds, 0.25 ns       as A                                                     mbist -0.006, func +0.142; then -0.535
C      mbist and func rounds, 0.35 ns       hold between registers only, no removal repair           mbist +0.109, func +0.136; mbist -0.004
D      as C                                 as C, with setup repair and weak-driver buffering, and   section 5
                                            no database written after extraction
=====  ===================================  =======================================================  ==========================================

Trial A's database was lost after its rounds: a setting of ``eco_clocks.tcl`` had changed while it ran, and the next ``make`` started the stage again. Trial B's shift round was the same as trial A's.

Clock move. Before the move the six registers stood 0.356 to 0.494 ns before the mean of 2.142 ns. At 0.25 ns they took 13 buffers and stood 0.154 to 0.199 ns before it; at 0.35 ns they took 7 and stood 0.253 to 0.297 ns before it. The same registers launch into the core, and at 0.25 ns the mbist round ended at -0.006 ns against +0.109 ns at 0.35 ns.

Last passes. In trial B the shift mode's hold stood at -0.088 ns (fast) after the functional round, and the last shift pass repaired it. On the final database the hold cells with the highest numbers on ``rst_n`` and ``fe_a_i[0]``, ``hold10899`` and ``hold10902``, each an ``sg13g2_dlygate4sd3_1``, take 0.231 and 0.242 ns at the fast corner and 0.625 and 0.714 ns at the slow one, and func and mbist missed setup by 0.535 ns (the 5.0 ns bound on ``rst_n``) and 0.428 ns (``fe_a_i[0]`` into ``u_sample_capture.captured[6]``), with no round left to repair them. Trial C kept input ports out of the last passes' hold repair (a ``set_false_path -hold -from [all_inputs]`` in that session only; ``-no_clocks`` from trial D on) and dropped their removal repair.

3. Sign-off of trial C
======================

Trial C is commit ``2672acc``. ``signoff run signoff/chip.toml -j 6`` on its database:

::

   FAIL  routing      5 of 8 items passed
         fail rules/Min_Area/Metal2: 8259 ...  Metal3: 1025 ...  Metal4: 459
   OPEN  electrical   27 of 28 items passed
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst wire10827/X 303.7 fF (at most 300)
   OPEN  slack        60 of 63 items passed
         fail removal/shift/typ_1p20V_25C: -0.05266 ns, rst_n to u_reset_sync.stage2$_DFF_PN0_/RESET_B
         fail removal/shift/fast_1p32V_m40C: -0.09707 ns, rst_n to u_reset_sync.stage2$_DFF_PN0_/RESET_B
         fail hold/shift/fast_1p32V_m40C: -0.044089 ns, fe_b_q[0] to u_sample_capture.captured[0]$_DFFE_PN0P_/D
   FAIL  clocks       21 of 22 items passed
         fail pending/*: nothing fails under the pending row chip:clocks: remove the row
   FAIL  drc          3 of 6 items passed
         fail rule/M2.d: 21973 of 'Min. Metal2 area (um2) = 0.144' ...  M3.d: 3347 ...  M4.d: 1332
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL chip (not signed off): 26 passed; failed: routing, drc, clocks; open: slack, electrical

The other checks passed, LVS among them. Figures: setup slack +0.064 ns (setup is met in every mode at every corner), hold slack -0.097 ns (the removal below), power 70.439 mW. Against the clean run of ``6bad7fb``:

- Port register skew passes: ``clocks`` fails only because its pending row is no longer needed.
- The ``test_mode`` pad's slew is within its limit on this build's route. Its output was not buffered: the pad drives four antenna diodes, the SPI clock mux and one more load, and no ECO round saw it over its limit.
- Routing and DRC fail on minimum areas (9,743 wires in the router's terms, 26,652 DRC markers on Metal2 to Metal4). Both last passes had nothing to repair and wrote the database after extraction, which drops the router's patches. The stage now writes nothing in that case.
- One ``sg13g2_buf_1`` inserted by repair drives 303.7 fF in shift mode, after the later rounds routed its net again. The last passes now buffer weak drivers.
- Removal at the synchronizer misses as before (section 4), and shift hold misses by 0.044 ns on two front-end inputs, which the last pass, with input ports left out, no longer pads (section 4).

4. The reset and front-end input windows
========================================

``rst_n`` reaches the reset synchronizer's clear pins through its pad and a chain of delay cells. Two modes bound that chain from both sides:

- shift, removal at the fast corner: the clock reaches ``u_reset_sync.stage2`` at 0.977 ns, so ``rst_n`` must arrive at 0.955 ns or later (uncertainty 0.05 ns, removal time -0.072 ns);
- func and mbist, the 5.0 ns bound on ``rst_n`` (2.0 ns of input delay) at the slow corner: the clear pins must see ``rst_n`` within 2.76 ns of the pad's input (recovery time 0.24 ns).

On trial B's database the chain took 1.099 ns at the fast corner and 3.08 ns at the slow one, a ratio of 2.80. At that ratio the fast arrival must lie between 0.955 and 0.986 ns: a window of 0.031 ns, less than a sixth of one delay cell at that corner. No repair in one mode at a time can land in it, and the 0.2 ns removal margin of the ECO rounds lies outside it. The four attempts so far (tree stage, ECO shift round, 0.2 ns margin, last passes) all end on one side of it.

The window widens only if the synchronizer's two flops are clocked earlier: the bound on ``rst_n`` ignores clock latency, so every 0.1 ns by which their clock arrives earlier at the fast corner moves the lower edge down by 0.1 ns and opens the window by as much. Taking both flops to an early tap of the tree stage (as ``flow/chip/cts_tree.tcl`` does for the output launch registers) is the next attempt; it needs a new tree, route and ECO, and was not run here.

The front-end inputs have the same shape. In shift mode their capture registers hold against a 0 ns input budget at a clock arrival near 1.0 ns at the fast corner; in func and mbist the same paths carry the 18 ns budget against the sample clock at the slow corner. On trial B's database the last shift pass found hold at -0.088 ns and put 0.242 ns (fast) of delay on ``fe_a_i[0]``, which is 0.714 ns at the slow corner; without that cell the path's func setup would have been about +0.286 ns. A cell of about 0.1 ns fast and 0.3 ns slow, such as ``sg13g2_buf_1``, would have left almost nothing on either side. An earlier clock at ``u_sample_capture`` widens this window too, since the paths' delay grows 2.8 times from fast to slow and the clock's about 2.2 times; those registers are port registers, so they can move by up to about 0.4 ns at the slow corner.

5. Trial D
==========

Trial D is commit ``85d0aeb``. Its rounds of shift, mbist and func gave the same figures as trial C's, and its last passes::

   eco_shift_last weak_driver_buffers 1
   eco_shift_last after_setup_slow 0.966
   eco_shift_last after_hold_fast 0.059
   eco_mbist_last before_setup_slow -0.006
   eco_mbist_last after_setup_slow 0.164
   eco_mbist_last after_hold_fast 0.055

``signoff run signoff/chip.toml -j 8`` on its database (the partition's sign-off report copied beside it):

::

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row chip:electrical: remove the row
   OPEN  slack        58 of 63 items passed
         fail hold/shift/slow_1p08V_125C: -0.024537 ns, fe_a_i[1] to u_sample_capture.captured[7]$_DFFE_PN0P_/D
         fail removal/shift/typ_1p20V_25C: -0.06497 ns, rst_n to u_reset_sync.stage2$_DFF_PN0_/RESET_B
         fail hold/shift/typ_1p20V_25C: -0.10115 ns, fe_a_i[1] to u_sample_capture.captured[7]$_DFFE_PN0P_/D
         fail removal/shift/fast_1p32V_m40C: -0.099807 ns, rst_n to u_reset_sync.stage2$_DFF_PN0_/RESET_B
         fail hold/shift/fast_1p32V_m40C: -0.13639 ns, fe_a_i[1] to u_sample_capture.captured[7]$_DFFE_PN0P_/D
   FAIL  clocks       21 of 22 items passed
         fail pending/*: nothing fails under the pending row chip:clocks: remove the row
   PASS  routing      6 of 6 items passed
   PASS  lvs          28 of 28 items passed
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL chip (not signed off): 28 passed; failed: clocks, electrical; open: slack

Figures: setup slack +0.070 ns, hold slack -0.136 ns, power 70.449 mW, cell area 477,030 um2, wire 1,995,300 um. Routing and DRC pass again, with the router's patches kept.

With the pending rows of commit ``64fa2e7``, ``signoff run signoff/chip.toml --only electrical,clocks,slack -j 4 --out build/signoff/chip_pending`` on the same database gave electrical PASS (28 of 28), clocks PASS (21 of 21) and slack OPEN.

Slew, capacitance and fanout now pass on every pin, and so does port register skew: both pending rows are removed. Setup is met in every mode at every corner. The last mbist pass changed 14 nets, and shift hold from the front-end inputs went from -0.044 ns (trial C, on ``fe_b_q[0]``) to -0.136 ns (on ``fe_a_i[1]``), the window of section 4 seen from the other side. Which of the 14 changes moved it was not traced.

The project's checks on the same database: ``make check-flat-timing`` fails (section 6 gives its bounds; setup +0.070 ns in func and mbist, shift hold -0.136 ns); ``make check-utilization`` passes (56.60%); ``make check-scan-balance`` passes (1,985 to 1,988 flops, 0.15%); ``make scan-shift`` passes on both levels' routed netlists; ``make fourstate-netlist`` passes; ``make check-em`` passes (highest use 47.16% of the 125 C limits); ``make check-ir-share`` passes (top 0.928% VDD and 0.811% VSS, summed with the partition 1.002% and 0.885%).

6. Flat timing
==============

``make check-flat-timing`` was run on the netlists and parasitics of trials B, C and D (four threads). On trial C, setup passed in func and mbist (+0.064 ns) and in shift, hold passed in func and mbist (+0.044 ns) and failed in shift (-0.097 ns, the removal and front-end misses of section 3). Trial B failed setup on the ``rst_n`` bound (-0.535 ns). The skew bounds:

=====  ====================  ===============================  ===============================
Trial  Partition             Top capture, slow (0.5 allowed)  Top capture, fast (0.05 allowed)
=====  ====================  ===============================  ===============================
B      ``g_corr[0].u_corr``  0.027 ns early                   0.093 ns late
B      ``g_corr[1].u_corr``  0.266 ns early                   0.113 ns late
C      ``g_corr[0].u_corr``  0.027 ns early                   0.096 ns late
C      ``g_corr[1].u_corr``  0.364 ns early                   0.116 ns late
D      ``g_corr[0].u_corr``  0.027 ns early                   0.098 ns late
D      ``g_corr[1].u_corr``  0.365 ns early                   0.118 ns late
=====  ====================  ===============================  ===============================

The slow bound passes, against 0.578 ns on the clean run, with the output launch registers' clocks moved. At the fast corner the earliest of the top's launching registers stands 0.003 and 0.014 ns after the partitions' means (trial C), where 0.05 ns before is allowed. Delaying a partition's clock pin moves both sides: ``g_corr[0]`` would pass with 0.046 to 0.053 ns of delay at the fast corner, ``g_corr[1]`` only with 0.066 to 0.064 ns, which is no window at all. The fast bound needs the late top registers that capture from the partitions moved earlier in the tree, which was not tried.

7. Not run
==========

No clean ``make signoff`` of the new scripts was run: the trials took the session. The release runs, the stricter antenna deck and ``make handoff`` were not run on the trials' databases; ``make handoff-docs`` was, on trial D's, and changed only the database digest in ``doc/handoff_pinout.rst``. ``runs/signoff.csv`` still holds the clean run's chip figures, against which the ``record`` check of trials C and D passed. The tree-stage attempts named in sections 4 and 6 (earlier clocks at the reset synchronizer, at ``u_sample_capture`` and at the top registers that capture from the partitions) were not started.
