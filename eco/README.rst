.. ============================================================================
.. README.rst
.. RESULT clear ECO: fault, fix and outcome
.. ============================================================================

===================
ECO of RESULT clear
===================

The fix of this ECO is part of the RTL from commit ``50c16b2`` on, in ``rtl/register_file.sv``, and the chip testbench and the host unit testbench carry its cases. The patches (``eco/*.patch``), the layout stage (``flow/chip/eco_result_clear.tcl``, ``flow/chip/eco_result_clear.mk`` and ``flow/chip/eco_result_clear_check.tcl``) and ``signoff/chip_eco.toml`` with ``designs/chip_eco.json`` are kept in the tree outside the build and CI. They run at commit ``4a3f400``, where ``make chip-eco``, ``make eco-copy``, ``make eco-bench`` and ``make eco-units`` exist. From commit ``50c16b2`` on, the Makefile has none of these targets and ``make signoff`` does not run the ECO. This document records the change as it was made on the RTL and the final database of commit ``4a3f400``, called the frozen design below.

1. Fault
========

In the frozen design a write of 1 to ``IRQ_STATUS`` bit 0 sent a map release to the ambiguity engine unless the engine published a result in the cycle of the write. A write that landed in the last cycle of a run whose map was not held (cycle 7,188, *NANYUKI-HDG Design Specification*, section 6.3.2) was therefore passed on. The release reached the engine in cycle 7,189, one cycle after the decision to publish, and cleared the hold of the map that the run had just published. ``RESULT`` then read 1 while ``ENG_STATUS`` bit 2 read 0, and the next run published over this map and result without ``OVERRUN``.

2. Fix
======

``release_strobe`` in ``register_file`` is qualified by ``RESULT`` as the host saw it in the cycle of the write (``irq_status[0]``), in place of the engine's ``published`` pulse. A write of 1 to bit 0 releases a map only if ``RESULT`` read 1 in that cycle. In the last cycle of a run whose map is not held, and in the cycle of publication, ``RESULT`` still reads 0, so no release is sent. ``RESULT`` can read 1 only while the published map is held, so the term it replaces can no longer matter.

3. Patches
==========

The patches are made against ``rtl/``, ``tb/`` and ``tests/`` of the frozen design. The table lists them. At commit ``4a3f400`` ``make eco-copy`` applies them to a copy in ``build/eco/`` with ``patch --fuzz=0``, so a hunk that does not apply exactly stops make. From commit ``50c16b2`` on the tree already holds their changes.

==================  ==================================  ====================================================================
Patch               File                                Change
==================  ==================================  ====================================================================
``rtl.patch``       ``rtl/register_file.sv``            Release qualified by ``RESULT``
``tb.patch``        ``tb/nanyuki_tb.sv``                Case ``result_clear_last`` added to the ``requests`` run, case ``mbist_reset`` added alone
``tests.patch``     ``tests/unit/host/host_tb.sv``      A clear in the cycle of a publication releases the map if ``RESULT`` read 1, and a clear of a ``RESULT`` that reads 0 releases nothing
==================  ==================================  ====================================================================

At that commit ``make eco-bench`` runs the chip testbench on the copy through ``signoff/chip_eco.toml`` and ``designs/chip_eco.json``, and ``make eco-units`` runs every unit testbench on the patched RTL, the host unit with its patched testbench.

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

The column *After the ECO* is the behaviour of the delivered RTL, on which the four cases pass in the ``requests`` run of the chip testbench.

5. Layout
=========

At commit ``4a3f400``, ``make chip-eco`` changes the frozen chip's final database, ``build/chip/final.odb``, which make first builds from the frozen scripts if it is missing or stale. It writes ``build/chip_eco/`` with ``eco.odb``, the final database, DEF, netlists and SPEF of ``flow/common/final.tcl``, and ``chip.gds`` with seal ring and fill from the rules of ``flow/chip/gds.mk``. The database of another build is given as ``ECO_START=FILE``. ``build/chip_eco/synth.v``, the netlist that equivalence compares against, is a synthesis of the patched copy by ``flow/common/synth.tcl``.

The release strobe's flop is named ``eng_release`` after the top-level net that it drives. The stage follows its data input back through buffers to the gate that forms the release, and takes as the term to replace the gate input that comes from the ``eng_published`` flop through one inverter. That gate also drives the next state of ``IRQ_STATUS`` bit 0, so it stays, and a copy of it with that input on the ``irq_status[0]`` flop drives the release flop alone. The patched RTL synthesizes to the same structure, a three-input AND of the ``IRQ_STATUS`` write decode, ``host_cmd_wdata[0]`` and ``irq_status[0]``.

The change is made in the following steps, in one OpenROAD session (``flow/chip/eco_result_clear.tcl``).

====  ===========================================================================
Step  Action
====  ===========================================================================
1     Fill cells within 40 sites and two rows of the release flop are removed
2     ``global_route -start_incremental``, then the netlist change
3     Release path checked at placement estimates on all corners, a hold miss
      getting a delay cell and a setup miss a larger gate
4     Every existing cell locked, ``detailed_placement``, status restored, and
      the stage stopped if any existing cell moved
5     Wires of the nets whose pins changed destroyed,
      ``global_route -end_incremental``
6     Fill put back under its own name where no new cell stands, and the rest of
      a covered fill cell's span filled anew
7     Wires of every other net copied, then ``detailed_route``
8     A wire that the router changed gets its copy back, unless the copy comes
      within 1 um of a wire of a changed net
9     Antennas checked, ``eco.odb`` written ahead of any extraction
====  ===========================================================================

The router reads some existing wires back as violations, among them the clock tree's tapered trunks far from the change, and reroutes them. Step 8 undoes that, so only the changed nets are routed anew. Before step 1 and after step 9 each mode is timed in a session of its own on the extracted database at the slow, typical and fast corners (``flow/chip/eco_result_clear_check.tcl``). The stage fails if a path into the release flop misses at any corner, if a count of slew, load or fanout violations grows, or if a negative slack of the design grows by more than 5 ps.
