.. ============================================================================
.. README.rst
.. RESULT clear ECO: fault, fix and outcome
.. ============================================================================

===================
ECO of RESULT clear
===================

1. Fault
========

In the frozen design a write of 1 to ``IRQ_STATUS`` bit 0 sends a map release to the ambiguity engine unless the engine publishes a result in the cycle of the write. A write that lands in the last cycle of a run whose map is not held (cycle 7,188, *NANYUKI-HDG Design Specification*, section 6.3.2) is therefore passed on. The release reaches the engine in cycle 7,189, one cycle after the decision to publish, and clears the hold of the map that the run has just published. ``RESULT`` then reads 1 while ``ENG_STATUS`` bit 2 reads 0, and the next run publishes over this map and result without ``OVERRUN``.

2. Fix
======

``release_strobe`` in ``register_file`` is qualified by ``RESULT`` as the host saw it in the cycle of the write, in place of the engine's ``published`` pulse. A write of 1 to bit 0 now releases a map only if ``RESULT`` read 1 in that cycle. In the last cycle of a run whose map is not held, and in the cycle of publication, ``RESULT`` still reads 0, so no release is sent. ``RESULT`` can read 1 only while the published map is held, so the term it replaces can no longer matter.

3. Patches
==========

The frozen ``rtl/`` and ``tb/`` stay as they are. The table lists the patches, which ``make eco-copy`` applies to a copy in ``build/eco/`` with ``patch --fuzz=0``, so a hunk that does not apply exactly stops make.

==================  ==================================  ====================================================================
Patch               File                                Change
==================  ==================================  ====================================================================
``rtl.patch``       ``rtl/register_file.sv``            Release qualified by ``RESULT``
``tb.patch``        ``tb/nanyuki_tb.sv``                Case ``result_clear_last`` added to the ``requests`` run, case ``mbist_reset`` added alone
``tests.patch``     ``tests/unit/host/host_tb.sv``      A clear in the cycle of a publication releases the map if ``RESULT`` read 1, and a clear of a ``RESULT`` that reads 0 releases nothing
==================  ==================================  ====================================================================

``make eco-bench`` runs the chip testbench on the copy through ``signoff/chip_eco.toml`` and ``designs/chip_eco.json``. ``make eco-units`` runs every unit testbench on the patched RTL, the host unit with its patched testbench.

4. Outcome
==========

The table gives each case of the RESULT clear, by the run cycle in which the write reaches the register file, with the first run after reset holding no map.

=====  ======================  =========================================  =========================================
Cycle  Case                    Frozen design                              After the ECO
=====  ======================  =========================================  =========================================
7,187  ``result_clear_early``  Map published and held, ``RESULT`` 1       Same
7,188  ``result_clear_last``   ``RESULT`` 1, map released, next run       Map published and held, ``RESULT`` 1,
                               publishes without ``OVERRUN``              next run gives ``OVERRUN``
7,189  ``result_clear_late``   Map published and held, ``RESULT`` 1       Same
7,190  ``result_clear_after``  ``RESULT`` 0, map released                 Same
=====  ======================  =========================================  =========================================

On the copy every chip testbench run passes, ``requests`` with ``result_clear_last`` among its cases, and every unit testbench passes. ``mbist_reset`` fails on both RTL versions, because the table macro model stops the run at a core reset that drops the BIST enable in the cycle after a BIST access. It is not part of the ``requests`` run and is run alone with ``+test=mbist_reset``. The layout part of the ECO and its sign-off configuration's ``[frozen]`` table wait for the ECO database.
