.. ============================================================================
.. chip_reset_mends.rst
.. Core reset mends and the RESULT clear fix in one layout
.. ============================================================================

=======================================================
Core reset mends and the RESULT clear fix in one layout
=======================================================

1. Faults
=========

Two faults showed at a core reset, and the RESULT clear fix of ``eco/`` was not yet in a signed-off layout.

A core reset during MBIST cleared each port's ``A_BIST_EN`` and ``A_BIST_MEN`` at the same instant, one edge after a BIST access, which the SRAM datasheets' operation tables forbid (no read or write in the cycle before or after an ``A_BIST_EN`` change). The testbench's table macro model stopped the ``mbist_reset`` case there.

The SPI frame valid flag was cleared by the synchronized core reset and is set only at a frame's first SCLK edge. Its release left the second synchronizer stage at core edge R plus the clock tree's latency, and the only bound on the path was the 9.775 ns crossing bound from ``clk_core`` to ``clk_spi``. A frame whose first SCLK edge came 3 ns after R, as the interface allows, could meet the flag still held clear, and was then ignored to its end.

2. Changes
==========

The RTL, bench and crossing list changes are in commit ``50c16b2``, the release check in ``80cdcb1`` and the two commits after it. The table lists them.

=====================  ==========================================================================
File                   Change
=====================  ==========================================================================
``mbist_port.sv``      ``enable_q`` (``A_BIST_EN``) has no asynchronous clear and falls at the
                       first core edge in reset; access, write, read, address and data clear at
                       once
``spi_slave.sv``       ``frame_valid`` is cleared by the ``rst_n`` pad's output, ahead of the
                       synchronizer, so its release comes at least one core edge before R
``register_file.sv``   ``eco/rtl.patch``: the map release is qualified by ``irq_status[0]``
``chip.toml``          A crossing entry for ``rst_n`` to ``frame_valid``; the reason of the
                       ``u_reset_sync.stage2`` entry corrected
``mbist_tb.sv``        The BIST enable rule judged in reset too
``nanyuki_tb.sv``      ``mbist_reset`` at four points of the march, in the ``requests`` run;
                       ``eco/tb.patch``
``release.tcl``        ``make check-reset-release``
=====================  ==========================================================================

A tap of the synchronizer's first stage, the first version of the frame valid mend, failed sign-off's crossing rule on the chip's synthesized netlist::

   fail reset/rst_n: rst_n to u_reset_sync.stage1: stage 1 of 2 (u_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.stage2, u_spi_slave.frame_valid

The pad's output releases the flag earlier still, leaves the synchronizer as it was, and passes the crossing check with its own entry (scheme ``other``, ``func`` and ``mbist``).

3. Tests before and after the mends
===================================

Each mend was first run against the design before it. The table gives the outcome.

=========================================  ================================================  ===============================
Test                                       Before (``4a3f400``)                              After
=========================================  ================================================  ===============================
MBIST unit testbench                       6 errors: BIST enable fell before the first       pass, 15 runs
(``tests/unit/mbist_tb.sv``)               core edge in reset; macros 0 to 4 accessed
                                           beside a BIST enable change
Chip testbench, ``requests`` run           stops in ``mbist_reset``: ``table macro: access   pass, 272 checks, 0 errors
with ``mbist_reset``                       within one cycle of an A_BIST_EN change``
``make check-reset-release``               fail: slack -3.660 ns (slow), -0.026 ns (fast),   pass: +7.357 ns (slow),
                                           func and mbist                                    +10.227 ns (fast), func and mbist
``result_clear_*`` in ``requests``         ``result_clear_last`` fails (``runs/              pass
                                           eco_result_clear.rst``)
=========================================  ================================================  ===============================

The chip testbench ran through ``signoff run signoff/chip.toml --only lock,design,bench`` on a copy of the new tree with the ``mbist_port.sv`` of ``4a3f400``. The release check ran before the mend on the clock tree database of a build of ``4a3f400`` at four threads (placement estimates), and after it on run S's final database with its extracted SPEF. Before the mend the release leaves ``u_reset_sync.stage2`` at R and reaches the flag's clear through the reset tree, 7.817 ns after R at the slow corner, against an SCLK edge that reaches the flag 4.785 ns after R::

   release func slow u_reset_sync.stage2$_DFF_PN0_/CLK launch 0.000 slack -3.660
   release func fast u_reset_sync.stage2$_DFF_PN0_/CLK launch 0.000 slack -0.026

After it the release counts from the latest rise of ``rst_n`` that still gives R, one core period before R plus the first stage's clock latency, and reaches the clear 3.764 ns before R at slow::

   release func slow rst_n launch -7.480 slack 7.357
   release func fast rst_n launch -8.647 slack 10.227

The check's bound counts clock latency at both ends, the SDC's 0.3 ns setup uncertainty and the flop's recovery time. Its first version bounded a register source from its output pin, which drops the launch clock latency and clock-to-output, and read the old database at -0.384 ns (slow) and +1.625 ns (fast). A later version read the first stage's latency before the timing graph was built, which stopped OpenROAD on an extracted database with signal 11 in all four sessions, reported as failures.

4. Clean run S
==============

Run S was ``make signoff`` of commit ``50c16b2`` in a checkout of its own at the Makefile's eight threads. Its build folder held the correlator stages of a build of ``4a3f400`` made just before, whose inputs are the same, so make kept them; every chip stage ran from synthesis. It took 2 h 24 min wall, beside a four-thread chip build of ``4a3f400`` to its clock tree (for the release check above) and the chip testbench runs. The table gives its results.

==========================================  ============================================================
Item                                        Run S
==========================================  ============================================================
correlator sign-off                         SIGNOFF PASS, 28 checks; setup +2.083 ns, hold +0.034 ns
                                            (as runs Q and R)
chip sign-off                               SIGNOFF FAIL: ``clocks`` and ``record``, 29 checks pass
setup, func and mbist, slow                 +0.107 ns (``score_word[63]`` to ``scan_out[1]``)
hold                                        +0.049 ns
port register skew                          0.641 ns at slow in func and mbist (0.5 allowed)
slew, load, fanout                          no pin over
``record``                                  cell area 473,250 (485,746 recorded), power 70.69 mW
                                            (73.35), excepted endpoints 1,396 (1,212)
strict antenna deck                         fail: 22 markers on two gates, ratios 200.44 and 200.05
``make checks``                             pass: flat timing, utilization 56.50%, IR share,
                                            scan balance, grid electromigration (52.35% of the
                                            125 C limits)
four-state (RTL and netlist), scan shift,   pass
hand-off
==========================================  ============================================================

The ``record`` figures moved with the netlist and were renewed from run S's database with ``signoff run signoff/chip.toml --only size,power,exceptions --record`` and ``--only placement --record`` (synthesized cells 20,794 against 20,850 as well). ``make check-reset-release`` was not part of ``50c16b2``'s ``make checks``; it ran on run S's final database at commit ``1c6b668`` and passed (section 3).

The ECO hook's partition bounds read at least 0.051 ns inside at the fast corner after each round's chains and taps (``eco_func partition_clock margin 0.053``, ``eco_mbist ... 0.051``), and flat timing passes every bound: the earliest top register on a copy's paths launches 0.049 ns before that copy's mean at fast (0.1 allowed), and the latest captures 0.736 ns before it at slow (0.8 allowed). The flat skew miss of runs Q and R does not recur on this layout; the hook is unchanged, so that is this layout's margin and not a cure.

5. Port register skew on run S
==============================

The port skew miss is one register. ``u_ambiguity_engine.score_word[63]`` is the last flop of scan chain 1 and drives ``scan_out[1]`` through the pad, 4.5 ns into the 10 pF board load. The clock tree stage tapped it early for that output path (``cts_tree ... score_word[63] ... clock 2.229 -> 1.694, target 1.769``). Hold repair then placed a delay cell on its output net, ahead of the buffer that feeds the pad and three functional gates::

   u_ambiguity_engine.score_word[63]$_DFF_PN0_/Q   0.346  1.992
   hold10670/X (sg13g2_dlygate4sd3_1)              0.692  2.684
   rebuffer10341/X (sg13g2_buf_16)                 0.184  2.868
   u_pad_scan_out1.u_pad/pad                       4.500  7.368
   slack (MET)                                             0.107

At the fast corner the pad's own hold slack is 2.51 ns; the delay cell serves the functional load ``u_ambiguity_engine.score_wdata[31]``, whose hold slack is 0.30 ns with it. The ECO's port clock pass then could not move the register back toward the mean::

   eco_func port_clock u_ambiguity_engine.score_word[63]$_DFF_PN0_/CLK output slack 0.004 with one more buffer, stopped

Sign-off reads the register at 1.542 ns against a mean of 2.183 ns. The fix is to take the pad's branch off the net ahead of the delay cell, which leaves the functional loads their hold delay and gives the output path 0.69 ns, and then to delay the register's clock toward the mean. Section 6 gives that fix and its run.

6. Pad branch ahead of the delay cell (run T)
============================================

Commit ``ce6785c`` (with ``ac244ff``, which finds the output pad among the pins of the port's net beside the bond pad's) adds ``split_port_branch`` to the ECO hook. Before the port clock pass of the mbist and functional rounds, each output port's chain of buffers from the pad back to its register is followed, and at a delay cell on that chain the pad's branch is moved to the cell's input net, while the loads that hung behind the branch's buffers move to the cell's output net. No cell is added or moved. On run S's final database the function moved ``rebuffer10341``'s input ahead of ``hold10670`` and the three gates behind the delay cell, which it then fed alone.

Run T was ``make signoff`` of ``ac244ff`` in a build folder holding run S's stages up to the routed database, whose inputs are the same, so make redid the chip from its ECO stage on (and the correlator's sign-off). It took 1 h 31 min. The mbist round's log::

   eco_mbist port_branch scan_out[1] ahead of hold10670 (sg13g2_dlygate4sd3_1), 3 loads kept behind it
   eco_mbist port_clock u_ambiguity_engine.score_word[63]$_DFF_PN0_/CLK -0.537 -> -0.340 (mean 2.161), 2 buffers

Every other port register took the same buffers as on run S. The table compares the two runs.

==========================================  ==========================  ==========================
Item                                        Run S (``50c16b2``)         Run T (``ac244ff``)
==========================================  ==========================  ==========================
chip sign-off, at its own commit            FAIL: ``clocks``,           FAIL: ``record`` only
                                            ``record``                  (figures of runs Q and R)
port register skew, slow                    0.641 ns                    0.455 ns
                                            (``score_word[63]``)        (``captured[4]``)
setup, slow                                 +0.107 ns (``scan_out[1]``) +0.159 ns (between
                                                                        registers)
worst output setup                          +0.107 ns (``scan_out[1]``) +0.427 ns (``scan_out[2]``)
hold, fast                                  +0.049 ns                   +0.051 ns
cell area, power                            473,250 um2, 70.69 mW       473,240 um2, 70.69 mW
flat skew bounds (fast launch, slow         0.049 and 0.736 ns          0.052 and 0.581 ns
capture)
``make check-reset-release``                +7.357 / +10.227 ns         +7.375 / +10.233 ns
strict antenna deck                         two gates (200.44, 200.05)  one gate (200.44)
``make checks``, four-state, scan shift,    pass                        pass
hand-off
==========================================  ==========================  ==========================

Run T's cell area, power and excepted endpoints lie within the record renewed from run S. ``signoff run signoff/chip.toml -j 8`` at commit ``f36687d`` (the record of run S, an empty pending list) on run T's database gave ``SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults``.

7. Open
=======

The strict antenna deck marks one gate of ``master_record[37]``, a flop at the top edge of the standard cell area, with a cumulative ratio of 200.44 against 200 from Metal2 to TopMetal2 (run S also had ``master_record[84]`` at 200.05). Sign-off's antenna check and the router's check pass them. They stay open.

Not run on this layout: the gate-level simulation of a frame that begins just after R with delays (the release check stands for it), and a second clean run of either commit for repeatability, and a run of ``ac244ff`` from an empty build folder (run T took its stages up to routing from run S).
