.. ============================================================================
.. eco_result_clear.rst
.. RESULT clear ECO: bench cases and RTL patch
.. ============================================================================

=======================================
RESULT clear ECO: bench cases and patch
=======================================

1. Fault on the frozen RTL
==========================

The cases of the RESULT clear were written from *NANYUKI-HDG Ports, Registers and Timing*, section 4.3.2, and the design specification (sections 6.3.2, 6.4.3 and 6.4.5). Each resets the chip, starts the epoch timer and the engine with a period of 4,096 samples, and aims a write of 1 to ``IRQ_STATUS`` at one cycle of the first run, counted from the core edge that launches the ``epoch`` strobe. The write's last SCLK edge lies half a core period into the cycle two edges before its target. The cases one and two cycles after the last cycle pin that timing: the write in the cycle of publication leaves ``RESULT`` set and the write in the cycle after clears it, on both RTL versions.

On the frozen RTL ``result_clear_last`` fails, exactly as section 4.3.2 described it before the ECO. The map is published and then released, and the next run publishes again without ``OVERRUN``::

   93000 [result_clear_last] write of 1 to IRQ_STATUS bit 0 in cycle 7188 of a run whose map is not held
   ERROR 246098000 [result_clear_last] ENG_STATUS after a clear in cycle 7188 (0x001b): read 0x00000100, expected 0x00000104
   ERROR 402946000 [result_clear_last] IRQ_STATUS after the next run, clear in cycle 7188 (0x0002): read 0x00000001, expected 0x00000003
   ERROR 406251000 [result_clear_last] ENG_STATUS after the next run, clear in cycle 7188 (0x001b): read 0x00000206, expected 0x00000104
   [result_clear_last] 5 checks, 3 errors (bench 3, pads 0, front-end 0)
   BENCH FAIL

``IRQ_STATUS`` reads 0x1 after the first run (``RESULT`` set, checked and passed) while ``ENG_STATUS`` bit 2 is clear. These lines come from a Verilator build of the patched testbench on the frozen RTL outside the sign-off command, since the case is not part of the frozen testbench.

2. Fix
======

``release_strobe`` in ``register_file`` is qualified by ``IRQ_STATUS`` bit 0 as it stands in the cycle of the write, in place of ``eng_published`` (``eco/rtl.patch``). ``RESULT`` can read 1 only while the published map is held, so the term it replaces no longer decides anything. The host unit testbench checked the old rule with a behavioural engine that publishes while ``RESULT`` is already set, which the chip never does. Its patched copy (``eco/tests.patch``) expects a release when ``RESULT`` read 1 and none when it read 0, and fails on the frozen RTL with ``clear of a RESULT that read 1 gave no release``.

3. Outcome on the patched copy
==============================

``make eco-copy`` copies ``rtl/``, ``tb/`` and ``tests/unit/host/`` to ``build/eco/`` and applies the three patches with ``patch --fuzz=0``. A changed hunk stops make, which was tried on a copy of ``register_file.sv`` with one character changed::

   patching file rtl/register_file.sv
   Hunk #3 FAILED at 256.
   1 out of 4 hunks FAILED -- saving rejects to file rtl/register_file.sv.rej
   make: *** [Makefile:65: eco-copy] Error 1

``signoff run signoff/chip_eco.toml --only lock,design,bench --out build/eco/signoff_bench`` on the copy gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 130 s
   SIGNOFF PARTIAL chip_eco (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

All twelve runs pass, ``requests`` with 236 checks and ``result_clear_last`` among its cases. The same configuration with ``coverage,mutants`` added passes too, with the frozen design's three mutant survivors. ``make eco-units`` passes all five unit testbenches on the patched RTL. ``signoff/chip_eco.toml`` holds the design, the files of the ECO database, the corners and the macros. It has no ``[frozen]`` table, and the ``--only`` run did not ask for one. The ECO database does not exist yet.

4. Cases added
==============

The table lists the cases. Each runs alone as ``+test=NAME`` and, except ``mbist_reset``, in the ``requests`` run, which is the twelfth run of ``design.json``.

======================  ==================================================================  ==========  ===========  ==========
Case                    Row of section 4.3                                                  Where       Frozen       Patched
======================  ==================================================================  ==========  ===========  ==========
``readonly_write``      Write to a read-only register                                       ``tb/``     pass         pass
``commit_twice``        ``ENG_COMMIT`` while a commit is pending                            ``tb/``     pass         pass
``epoch_edge``          ``EPOCH_CTRL`` or ``ENG_CTRL`` write in the cycle of an epoch       ``tb/``     pass         pass
``engine_stop``         ``ENG_CTRL`` cleared during a run                                   ``tb/``     pass         pass
``epoch_period``        ``EPOCH_PERIOD`` write while the timer runs (not 0 or 1)            ``tb/``     pass         pass
``result_clear_early``  Write of 1 to bit 0 in cycle 7,187                                  ``tb/``     pass         pass
``result_clear_last``   Write of 1 to bit 0 in cycle 7,188                                  ``eco/``    fail         pass
``result_clear_late``   Write in the cycle a result is published (7,189)                    ``tb/``     pass         pass
``result_clear_after``  Write in cycle 7,190, which clears ``RESULT``                       ``tb/``     pass         pass
``score_swap``          Host read of the score window across a bank swap                    ``tb/``     pass         pass
``commit_snapshot``     Commit in the cycle of a snapshot, and in the cycle before          ``tb/``     pass         pass
``start_replace``       Two ``CH_START`` writes before the start sample                     ``tb/``     pass         pass
``channel_restart``     ``CH_ENABLE`` set of a running channel, ``CH_START`` of one         ``tb/``     pass         pass
``mbist_twice``         MBIST start while a test runs                                       ``tb/``     pass         pass
``reset_crossing``      Core reset while a complete command crosses into ``clk_core``       ``tb/``     pass         pass
``mbist_reset``         Core reset during MBIST                                             ``eco/``    fail         fail
======================  ==================================================================  ==========  ===========  ==========

``mbist_reset`` stops at the reset on both RTL versions, because the reset drops ``A_BIST_EN`` in the cycle after a BIST access::

   93000 [mbist_reset] core reset during MBIST
   [42106000] %Error: RM_IHPSG13_1P_1024x32_c2_bm_bist.sv:148: Assertion failed in nanyuki_tb.dut.u_ambiguity_engine.u_table.u_macro: table macro: access within one cycle of an A_BIST_EN change at 42106000

The outcome of section 4.3.6 (the test stops, results and pads clear) was never reached. An asynchronous reset cannot keep the macro's one-cycle rule, so this needs a decision in the specification, not this ECO. The case stays in ``eco/tb.patch``, out of the ``requests`` run, so that the ECO's bench can pass.

5. Bench time
=============

The table gives the sign-off bench of the chip, with two cores, before and after the cases.

===================================  =========  ===========  =======
Figure                               Before     After        Patched
===================================  =========  ===========  =======
Runs                                 11         12           12
Simulation of all runs (limit 40 s)  5.2 s      6.4 s        7.6 s
``requests`` run, simulated time     none       7 ms         7 ms
Check wall time, build included      56 s       121 s        130 s
Coverage check                       178 s      406 s        412 s
Mutants check, same three survivors  544 s      803 s        829 s
Lock to mutants, ``-j 2``            9 min 6 s  13 min 23 s  13 min 50 s
===================================  =========  ===========  =======

The wall time grew mostly in the C++ build of the testbench, which went from 15.0 MB to 25.5 MB of generated code. The before figures of the last three rows come from an exported copy of the release commit, on which the lock check had nothing to compare.

6. Not done
===========

The rows of section 4.3 that still read *none* have no case: ``LOOP_CTRL`` written while records are in the loop, the reads of two halves of a dump word and of a loop state word, a channel register write while the channel runs, a ``CH_ENABLE`` clear and a ``CH_START`` write in the cycle of an armed start, a channel stopped while its record is in flight, and an MBIST start while the loop holds a record. An MBIST start while a host access is pending cannot occur. ``EPOCH_PERIOD`` of 0 or 1 is not checked, because the epoch strobes then merge and the pad monitor requires each to be four cycles wide. The new run was not simulated on the netlists (gatesim), and the layout part of the ECO and its ``[frozen]`` table were not done.
