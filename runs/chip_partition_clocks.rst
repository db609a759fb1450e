.. ============================================================================
.. chip_partition_clocks.rst
.. Last shift pass on the inputs, partition clock pins in the ECO, and the
.. clean run of commit a2fe43d
.. ============================================================================

=====================================================================
Last shift pass on the inputs and partition clock pins in the ECO
=====================================================================

1. Starting point
=================

The ECO stage of commit ``7e1c1ce`` on the route of the clean run of ``e60fac3`` (``runs/chip_reset_capture.rst`` section 7) left two misses:

- shift hold -0.028 ns (fast) from ``fe_a_i[1]`` into ``u_sample_capture.captured[7]``, one endpoint. The mbist round put two ``sg13g2_buf_2`` in front of that register's clock pin (``port_clock`` hook, the register 0.492 ns before the mean) after the shift round had repaired its hold, and the last shift pass left input ports out of hold repair;
- flat timing's skew bounds: top registers capturing 0.100 ns after both partitions' means at the fast corner, against 0.05.

2. Reading of the flat skew miss
================================

A session of ``scripts/flat_timing/flat_timing.tcl`` with a per-register listing (not committed) on that database, func mode, gave the top registers on each partition's data pins against the partition's mean (ns; a copy's own registers behind the other copy's pins are listed as ``g_corr[]``)::

   g_corr[0], fast   launch  master_record 0.026, channel_config 0.029..0.185, others 0.032..0.152
                     capture input_record (136) 0.030..0.100, others 0.030..0.052
   g_corr[1], fast   launch  g_corr[0] registers 0.009..0.019, channel_config 0.043..0.200
                     capture score_word (4) -0.140..-0.051, input_record (136) 0.044..0.100
   g_corr[1], slow   capture score_word (4) -0.332..-0.244

With both partitions moved by the same amount, their registers keep their skew to each other, and the bounds leave a later partition clock of 0.05 to 0.076 ns at the fast corner (``input_record`` against ``master_record``) and at most 0.168 ns at the slow one (``score_word``, the ambiguity engine's ``scan_out`` launch registers, which the tree moves early for their pads).

The routed top stands later than the tree stage's estimates: the mean at the top's registers was 2.066 ns (slow) at the tree stage and 2.341 ns in flat timing, while the partitions' clock pins moved less, so their means ended 0.127 and 0.143 ns before the top's mean. The partition's own mean, measured from its clock port, is 0.400 ns (fast) and 0.943 ns (slow) in flat timing (late arrivals, as the check reads them); the mean that ``sdc.tcl``'s ``mean_clock_arrival`` gives in the partition's views session is the average of early and late arrivals (0.382 and 0.885 ns), so the views stage now writes the mean late arrival (0.401 and 0.929 ns).

3. Changes (commit ``a2fe43d``)
===============================

- ``flow/common/eco.tcl``: a level may name inputs whose hold the last pass repairs (``eco_level_last_inputs``); that pass then leaves the delay cells out (``set_dont_use sg13g2_dlygate4sd*`` in its session), so that it pads in buffer steps.
- ``flow/chip/eco_clocks.tcl``: in shift mode those are all inputs that are not clocks, less ``rst_n`` and ``spi_cs_n``. The mbist and functional rounds try chains of one to three buffers in front of both partitions' clock pins and keep the one with the widest margin to the four bounds, on extracted parasitics (``centre_partition_clocks``); ``eco_level_pending`` counts a negative margin.
- ``flow/common/views.tcl`` writes ``nanyuki_correlator_CORNER_clock.txt`` beside each view, which the chip's eco stage reads (``ECO_INPUTS``).

A session on the ECO database of ``7e1c1ce`` (not committed) tried the chains there: -0.041 ns as built (flat timing: -0.050), and +0.005 ns with ``sg13g2_buf_4`` or ``sg13g2_buf_8``; one ``sg13g2_buf_1`` or any chain of two or more moved the second partition too far at the slow corner.

4. Trial F: the last shift pass on the front-end inputs only
============================================================

Trial F ran an earlier form of the change (the last shift pass padding only the eight front-end inputs, no partition clock chains; not committed) as the ECO and final stages on a copy of the clean run of ``e60fac3``'s build, stages up to route kept (``THREADS=8 make LEVEL=chip final``), then ``signoff run signoff/chip.toml --only slack,clocks,electrical -j 4`` and ``scripts/flat_timing/run.sh`` on its final database.

The last shift pass padded the eight inputs and took shift hold at the fast corner from -0.006 to +0.047 ns; the last mbist pass then repaired mbist setup from +0.022 to +0.469 ns. Sign-off: ``clocks`` (21 of 21) and ``electrical`` (28 of 28) pass; setup +0.061 ns; shift hold met at every front-end input, but one new miss of -0.002 ns (fast) from ``spi_mosi`` to ``u_spi_slave.command_byte[1]``, a path of +0.015 ns on the ECO of ``7e1c1ce``, which the pass did not pad. Flat timing: setup +0.061 ns, func and mbist hold +0.043 ns, the same shift miss, and top registers capturing 0.113 ns after both partitions' means at the fast corner.

Every round routes each net again, so a path with a few picoseconds of hold moves by as much from one rerun to the next. Commit ``a2fe43d`` therefore lets the last shift pass pad every synchronous input.

5. Trial G: commit ``a2fe43d`` on the same route
================================================

Trial G ran the ECO and final stages of ``a2fe43d`` on another copy of the same build (the partition's views stage rerun for the insertion delay files; the Liberty views came out byte for byte the same), then the same sign-off checks and flat timing.

ECO rounds, at the flow's extraction (ns)::

   round        setup slow   hold fast   clock edits
   shift        +0.936       +0.043
   mbist        +0.482       +0.054      19 port clock buffers; partition clocks: -0.040 as built,
                                         +0.006 with one sg13g2_buf_8 at each copy (kept)
   func         +0.473       +0.059      partition clocks +0.013 as built, no chain better by 5 ps
   shift last   +0.927       +0.041      16 inputs padded, from -0.009
   mbist last   +0.325       +0.057      setup from +0.044

The chains tried in the mbist round and the margin each left (the binding bound in brackets)::

   as built                        -0.040   (g_corr[0] capture late at fast)
   sg13g2_buf_1                    -0.105   (g_corr[1] capture early at slow)
   sg13g2_buf_2                    -0.015   (g_corr[1] capture early at slow)
   sg13g2_buf_4                    +0.005   (g_corr[0] launch early at fast)
   sg13g2_buf_8                    +0.006   (g_corr[0] capture late at fast)
   two or three buffers            -0.102 .. -0.210 (g_corr[1] capture early at slow)

Sign-off (``--only slack,clocks,electrical``): setup +0.107 ns and hold +0.031 ns in every mode at every corner, ``clocks`` and ``electrical`` pass; the one failed item was the pending row ``chip:slack``, under which nothing failed any more (removed in commit ``d3c2092``).

Flat timing passed in every mode. Against each partition's mean (ns)::

                  top launch          top capture         partition mean
   fast g_corr[0]  -0.027 .. +0.130    -0.023 .. +0.046    1.008 (0.954 before)
   fast g_corr[1]  -0.009 .. +0.146    -0.193 .. +0.048    0.993 (0.939 before)
   slow g_corr[1]  -0.049 .. +0.171    -0.460 .. +0.048    2.327 (2.197 before)

The bounds are 0.05 ns late at fast and 0.5 ns early at slow: the margins are 0.002 to 0.004 ns (capture late at fast) and 0.040 ns (capture early at slow). The flow's estimate of the binding margin was 0.006 ns, against 0.002 ns in flat timing.

``signoff run signoff/chip.toml --only size,power,slack,exceptions,constrained,routing,record`` on that database failed ``record`` on ``excepted_endpoints`` (1,268 against 1,296 recorded from the clean run of ``6bad7fb``, more than 2%) and on ``power_mw``, which that partial run computed without the partition's sign-off report (32.2 mW; the full run adds the partitions' own power). ``--only exceptions --record`` renewed the exception figures (commit ``d3c2092``).

6. Clean run of commit ``d3c2092``
==================================

``THREADS=8 make signoff`` on a checkout of commit ``d3c2092`` with an empty build folder, started 06:35:58 UTC and ended at 08:34:35, 1 h 59 min. A clean run of ``a2fe43d`` had been started at 05:36 and was stopped in its ECO stage once trial G showed that its ``chip:slack`` pending row would fail as a row under which nothing fails.

::

   06:36  correlator build                          4.5 min
   06:40  correlator sign-off (-j 4)                14 min     SIGNOFF PASS, 28 checks
   06:40  chip build to final and chip-gds          82 min     route 07:21, final 08:01
   08:02  chip sign-off (-j 8)                      32 min     SIGNOFF PASS, 31 checks
   08:02  strict antenna deck                       10 min     10 markers (fail)
   08:02  four-state, scan shift, hand-off          1 min      pass
   08:34  make checks                               0.5 min    pass

   PASS checks
   FAIL chip_antenna (build/release/chip_antenna.log)
   PASS chip_build
   PASS chip_signoff
   PASS correlator_build
   PASS correlator_signoff
   PASS fourstate
   PASS handoff
   PASS handoff_docs
   PASS scan_shift
   9 passed, 1 failed

The route stage gave setup -0.353 ns and hold +0.027 ns, as on the clean run of ``e60fac3``, and every ECO round and the final stage gave the figures of trial G to the last digit, as did both sign-off reports (a stopped clean run of ``a2fe43d``, which ran its route stage beside trial G's ECO, gave -0.328 ns there; why the route stage does not repeat from run to run was not looked for).

Chip sign-off, worst slack in ns (``build/signoff/chip/report.json``)::

   mode   corner  setup    hold     recovery  removal  output setup  output hold
   func   slow    +0.107   +0.261   +0.455    +0.664   +0.429        +5.974
   func   typ     +1.275   +0.140   +2.101    +0.396   +3.083        +3.486
   func   fast    +1.814   +0.048   +2.298    +0.258   +4.400        +2.314
   shift  slow    +5.522   +0.261   +20.602   +1.128   +0.785        +5.974
   shift  typ     +7.311   +0.126   +24.278   +0.623   +4.215        +3.486
   shift  fast    +8.226   +0.031   +26.387   +0.357   +5.970        +2.314
   mbist  as func

   clocks      port skew 0.456 ns at score_word[55] (0.5), SPI 0.726 ns (1.5); clock pin slew 36 ps (150)
   electrical  0 pins over in every mode and corner
   ir          VDD 0.929%, VSS 0.812% (2% at the top)
   power       70.63 mW on the workload run at typical
   drc, lvs    pass; router 0 violations
   record      22 of 22 figures within 2% of runs/signoff.csv

``make checks``: flat timing passes in every mode (setup +0.107 ns, hold +0.048 ns in func and mbist and +0.031 ns in shift, skew bounds met as on trial G), utilization 56.61%, IR share, scan balance and grid electromigration (highest use 47.94% of the 125 C limits) pass.

The strict antenna deck flagged two gates, each on the five layers from Metal3 to TopMetal2, at a cumulative ratio of 211.5 (limit 200), at (1851.50, 1204.59) and (1851.50, 1206.61) um. Both lie inside the loop state SRAM (``u_slave_loop.u_loop_state``, mirrored about the x axis), 31 um from its pin row, under its ``A_BIST_MEN``, ``A_CLK`` and ``A_MEN`` pins at x = 1850.8 to 1852.6 um; which pin's net reaches them was not traced. Sign-off's own antenna check, which gives a diode on the net credit, passes.

7. Release runs
===============

Both release runs read the databases of the clean run of section 6, on its checkout, with their own output folders::

   signoff run signoff/correlator.toml --release -j 4 --out build/signoff/correlator_release
   SIGNOFF PASS correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

   signoff run signoff/chip.toml --release -j 8 --out build/signoff/chip_release
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The two ran side by side from 08:38 UTC; the chip's took 18 minutes, DRC the longest of its checks. Under the release bars nothing was open: the one pending row, the stricter antenna deck, is the project's own and no sign-off check reads it.
