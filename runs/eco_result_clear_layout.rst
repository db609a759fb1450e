.. ============================================================================
.. eco_result_clear_layout.rst
.. RESULT clear ECO on the routed chip
.. ============================================================================

===================================
RESULT clear ECO on the routed chip
===================================

1. Start database
=================

The ECO ran on the final database of a clean build of commit ``6983e19`` at eight threads, copied with its partition's views into an empty build folder. Its scripts up to the final stage differ from those of this branch's base only in the ECO clock hook and the weak-driver buffering, so a clean build of this branch gives another start database. The stage was run as::

   make LEVEL=chip CHIP_GDS_DIR=build/chip_eco chip-eco-layout THREADS=4 -o build/chip/final.odb

which is what ``make chip-eco`` runs, at four threads and with ``-o`` keeping make from rebuilding the copied database. It took 10 min 21 s from synthesis of the patched RTL to the finished GDS, 5 min 32 s of it in the ECO session, whose detailed route took 2 min 54 s. A second run of the ECO session on the same database, also at four threads, wrote a database whose DEF is the same as the first run's, line for line.

2. Gate change
==============

The release flop ``eng_release$_DFF_PN0_`` takes its data from ``_23537_`` (``sg13g2_and3_1``), whose input B is ``eng_published`` through the inverter ``_23535_``. The gate's output also drives ``_23538_`` (``sg13g2_a21oi_1``), the next state of ``IRQ_STATUS`` bit 0, so the stage added a copy of the gate. The synthesis of the patched RTL has the same three-input AND on the release flop. The table lists the change.

=============================  ===========================================================
Item                           Change
=============================  ===========================================================
Cell added                     ``eco_result_clear_gate`` (``sg13g2_and3_1``), at
                               (1458.24, 986.58) um, 6.2 um from its first place
Its inputs                     A on ``_03800_``, C on ``_03805_`` (as ``_23537_``), B on
                               ``u_register_file.irq_status[0]``
Its output                     ``eco_result_clear_release``, to the release flop's D
Old release net ``_00050_``    Keeps ``_23537_`` and ``_23538_`` only
Cells moved, removed, resized  None
Fill                           ``FILLER_76_2308``, ``_2312`` and ``_2314`` under the new
                               cell; the rest of the window put back under its own names
Nets routed anew               The five above
=============================  ===========================================================

The delay cell and the larger gate of step 3 (``eco/README.rst`` section 5) were not needed: the release path met setup by 15.334 ns and hold by 0.270 ns at placement estimates.

3. Routing
==========

The detailed router read 83 violations in the start database's own wires in its first iteration (50 Metal1 and 24 Metal2 spacing, 5 shorts, 4 rechecks), none of them near the change, and left 0 after five iterations. It did so by rerouting 43 nets that the change did not touch, among them ``clk``, ``clk_regs``, the clock tree's root and trunk nets and ``clknet_leaf_303_clk_regs``. None of their old wires came within 1 um of a new wire, so all 43 got their old wires back, and only the five changed nets differ from the start database. The antenna check found no violation.

4. Timing
=========

Each mode was timed on the extracted database at three corners, with sign-off's scaling of capacitance, before and after the change. The table gives the figures (ns) that the stage compares. Shift mode's setup and fast hold are 1.053 and 0.039 ns on both databases, and mbist's figures equal func's.

=====================================  =========  =========
Figure, func mode                      Before     After
=====================================  =========  =========
Setup WNS, slow                        +0.167     +0.167
Hold WNS, slow                         +0.263     +0.263
Hold WNS, typical                      +0.140     +0.140
Hold WNS, fast                         +0.061     +0.061
Slew violations                        11         11
Load violations                        11         11
Fanout violations                      0          0
Release flop setup, slow               +6.208     +6.123
Release flop hold, slow                +0.789     +0.748
Release flop hold, typical             +0.473     +0.445
Release flop hold, fast                +0.291     +0.268
=====================================  =========  =========

The slew and load violations are the eleven output pads' pins at the board's 10 pF, which the sign-off configuration lists under ``[[timing.macro_pin]]``. The release path now runs from ``host_cmd_addr`` through ``_23530_``, whose third load made it 0.089 ns slower, and the new gate::

   0.275    3.323 ^ _23530_/Y (sg13g2_nor2_1)
   0.250    3.572 ^ eco_result_clear_gate/X (sg13g2_and3_1)
   0.000    3.572 ^ eng_release$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Nothing was broken, so nothing was repaired.

5. Sign-off items
=================

``signoff run signoff/chip_eco.toml --only frozen`` and ``--only equiv`` were run on the result::

   PASS  frozen       6 of 6 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 11 s
           note: compared only with scan_en = 0, g_corr*/scan_in* = 0

The frozen check's figures were 1 cell added, 0 removed, 0 resized, 0 moved and 5 nets rerouted, within the configuration's goals. Fill cells count in none of them, and an ``except`` entry that matches no change fails the check, so the table has none. On a trial with the frozen build's ``route.odb`` in place of the ECO's database, equivalence failed on exactly this register::

   fail registers: 1 of 3703 registers' next states differ from the synthesised netlist: eng_release

6. Not done
===========

The rest of the ECO's sign-off (bench on the netlist, timing, DRC, LVS, antennas, IR) was not run, nor was the stage run at eight threads or on a start database built from this branch. The restored wires are the start database's own, and the router's first iteration reads violations in them, so the ECO's DRC can be no cleaner than the frozen chip's, which was not checked for this build either.

7. On run Q's database
======================

The stage ran again, at four threads, on a copy of the final databases of run Q, a clean ``make signoff`` of commit ``44594e3`` (``runs/chip_repeatable_flow.rst`` section 13), in a checkout of commit ``8856540`` whose frozen stages' inputs are those of ``44594e3``. It found the same register, gate and net (``eng_release$_DFF_PN0_``, ``_23537_`` pin B, ``_00050_`` with two loads). The full ``signoff run signoff/chip_eco.toml -j 4`` followed::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   ERROR lvs          28 of 29 items passed
           error inside/nanyuki_correlator: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
           fail nanyuki_correlator: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for chip_eco
   SIGNOFF FAIL chip_eco (not signed off): 29 passed; failed: lvs, levels, record

The copied build folder held the partition's databases but not its own sign-off run (``build/signoff/correlator``), which ``lvs`` and ``levels`` look for, and the configuration has no recorded figures yet. Whether the three pass once the partition's sign-off sits beside the ECO in one clean ``make signoff`` and a ``--record`` run is made was not tried. The frozen chip under this ECO is not signed off (the flat skew bound of ``signoff/pending``), so release 2.2 waits for release 2.1.
