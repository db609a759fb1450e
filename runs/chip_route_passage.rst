.. ============================================================================
.. chip_route_passage.rst
.. Chip routed with the middle passage, ECO rounds and sign-off
.. ============================================================================

=========================================================
Chip routed with the middle passage, ECO and its sign-off
=========================================================

The first full sign-off failed on setup (-4.880 ns, 87 endpoints) because nets between the lower band and the slave loop strip detoured round the middle SRAM row, and on hold at every corner because the flow repaired hold at the fast corner alone (``runs/chip_route_signoff.rst``). Reading the flow for the second cause found a third: the chip SDCs leave clocks ideal, and the route stage had repaired setup and hold without the tree's skew. This record covers two routed chips built from the same placement, with the middle row changed as ``doc/floorplan.rst`` section 1.2 argues it (``runs/chip_connections.rst``).

Changes
=======

The table lists what changed between the first sign-off and these runs.

==============================  ==========================================================================
Area                            Change
==============================  ==========================================================================
Floorplan                       Slave dump flush west, loop state flush east, 331 um passage between
Corners                         Slow, typical and fast loaded in every stage, so hold repair sees all three
Clocks after the tree           Propagated in every stage (they had been ideal in the route stage)
Tree hook ``cts_tree.tcl``      Partition clock pins moved to early taps; registers on trunk nets get a
                                buffer; a delay chain on the MISO register's clear
Ports                           On the Metal5 shape of each pad's pin instead of the bond pad
Shift SDC                       ``spi_cs_n`` held at 0, as the tester holds it through scan
ECO stage                       One round a mode (shift, mbist, func) on the routed database with
                                extracted parasitics, every signal net routed again from the guides
==============================  ==========================================================================

First route of the middle passage
=================================

The first route used the tree hook of commit ``b0cff83`` and the ECO of commit ``3d01128``, run by hand on the routed database. Global routing finished without overflow on 2.49 m of wire (2.71 m before). The partition clock pins moved from 1.863 and 1.860 ns to 1.438 and 1.346 ns at slow, against 1.270 ns at which the partitions' registers would meet the top's mean.

The ECO's first two rounds stopped in the detailed router, on its own wires to the SRAMs' off-grid pins (DRT-1010, non-orthogonal wire) and then on pins next to new cells (DRT-1231, no access point). Each round now locks the unchanged cells while new ones are legalised and routes every signal net again from the guides. The table gives each round at nominal extraction.

=======  ====================  ====================  =====================================
Round    Setup slow before     Setup slow after      Hold slow / typ / fast after
=======  ====================  ====================  =====================================
shift    +0.829                +0.795                +0.246 / +0.137 / +0.051
mbist    -1.035                +0.045                +0.274 / +0.148 / +0.053
func     +0.045                -0.030                +0.280 / +0.148 / +0.054
=======  ====================  ====================  =====================================

Sign-off of the first route
---------------------------

``signoff run signoff/chip.toml -j 6 --out build/signoff/chip_iter1`` on that database gave::

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.45332 ns, loop_ki[0]$_DFFE_PN0P_/Q to
                 offsets[79]$_DFFE_PN0P_/D; 10 of 8453 endpoints miss, by 3.897 ns in all
                 fail removal/shift/fast_1p32V_m40C: -0.10712 ns, rst_n to
                 u_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 3645 endpoints miss
                 fail hold/shift/fast_1p32V_m40C: -0.012151 ns, spi_mosi to
                 u_spi_slave.command_byte[1]$_DFF_PP0_/D; 1 of 12165 endpoints miss
   FAIL  grid    6 supply pins are on no net of their kind: miso_clear_delay_010237/VDD ...
   PASS  clocks, routing (the rows of both left the pending list)

Hold in the functional and BIST modes passed at every corner, and so did the removal check at the MISO register. The ECO had judged the slow corner at nominal capacitance, while sign-off scales it by 1.12, which left setup 0.42 ns worse than the ECO's figure. The route and ECO stages now scale extraction per corner as sign-off does. The grid miss came from ``global_connect``, which skips dont-touch cells: the final stage now ties them with the flag lifted.

Second route, built by make
===========================

The second chip was built by ``make LEVEL=chip final`` from the same placement with the scripts of commit ``8f5cfff`` (clock tree hook of ``61b0b12``, unchanged since), and its GDS by ``make chip-gds``. The tree hook moved both partition clock pins and the six registers behind the ``scan_out`` and BIST output budgets to early taps, each as near its target as a tap allowed (slow corner, ns).

====================================  ========  ========  ========
Clock pin                             Before    After     Target
====================================  ========  ========  ========
``g_corr[0].u_corr/clk``              1.863     1.443     1.270
``g_corr[1].u_corr/clk``              1.860     1.352     1.270
``scan_out`` launch registers (4)     2.36-2.46 1.75-1.81 1.773
``bist_pass``, ``bist_fail`` regs     2.40-2.45 1.76-1.77 1.773
SPI clock mux, test input             1.701     1.510     see below
====================================  ========  ========  ========

The SPI test input's target was wrong in this script (-23.9 ns), because it read the MISO register's falling-edge arrival, which carries half the SCLK period, so the input went to the earliest tap. The fix was held back so that this database stays reproducible from the commit that built it.

Global routing gave 2.50 m of wire without overflow, and the routed stage read -0.606 ns of setup at nominal extraction, on the loop state's data input behind hold delay cells (the macro's clock 0.86 ns before the launching registers). The ECO rounds now judged the slow corner at 1.12 times nominal capacitance. The mbist round first stopped in ``repair_design`` on the net into the MISO clear's dont-touch delay chain (RSZ-3006); the flag is now lifted around that call. The table gives the rounds of the second run.

=======  ==================  ==================  ==============================  =================
Round    Setup slow before   Setup slow after    Hold slow / typ / fast after    Nets changed
=======  ==================  ==================  ==============================  =================
shift    +0.907              +0.990              +0.254 / +0.126 / +0.058        87
mbist    -1.399              +0.179              +0.266 / +0.125 / +0.056        166
func     -0.146              +0.080              +0.268 / +0.128 / +0.058        27
=======  ==================  ==================  ==============================  =================

The shift round found 8 clear pins short of removal before its hold repair and none after it, so no delay cell was added for removal. Each round routed every signal net again with no router violation left.

Sign-off of the second route
----------------------------

``signoff run signoff/chip.toml -j 12`` ran in the build of commit ``8f5cfff``. Its check of the lock had no lock folder beside that build, so it was N/A there; ``signoff lock`` in the project's own checkout passed with the same limits files. The timing and electrical checks gave::

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.26678 ns, u_slave_loop.error_phase[0]$_DFF_PN0_/Q
                 to offsets[79]$_DFFE_PN0P_/D; 8 of 8452 endpoints miss, by 1.91 ns in all
                 fail removal/shift/typ_1p20V_25C: -0.11157 ns, rst_n to
                 u_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 3645 endpoints miss
   FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk_core: 0.94482 ns (at most 0.5),
                 u_ambiguity_engine.score_word[18]$_DFF_PN0_/CLK at 1.207, mean 2.152; 6 of 19
   OPEN  electrical  slew 25 pins (worst 3.256 ns, limit 2.507) and load 20 pins (384.4 fF,
                 limit 300) at slow; SRAM BIST address slew 0.504 ns (typical, 0.476);
                 SRAM read data load 75.1 fF (fast, 64)
   PASS  grid, routing, ir, power, crossings, equiv, bench, gatesim, mutants, coverage, rtl

Hold passed in every mode at every corner, and so did every output budget, ``scan_out`` and ``spi_miso`` included. The table compares the misses with the first sign-off.

=================================  ==========================  ===========================
Class                              First sign-off (e900ef4)    Second route (8f5cfff)
=================================  ==========================  ===========================
Setup, func and mbist, slow        -4.880 ns, 87 endpoints     -0.267 ns, 8 endpoints
Hold, every mode and corner        182 to 427 endpoints        none
Removal                            spi_cs_n -0.599 ns;         reset synchronizer in shift,
                                   shift -0.934 ns             -0.112 ns, 2 endpoints
Output budgets                     scan_out[1], spi_miso       none
Slew and load, slow                276 and 101 pins            25 and 20 pins
Clock pin slew, typical            249 ps on 1 pin             met
Port register skew                 met                         0.945 ns on 6 registers
Ports above Metal5                 30                          none
Partition registers vs the top     0.44 to 0.74 ns late        0.06 to 0.08 ns early
Static IR drop, top                0.933% VDD, 0.819% VSS      0.40% VDD, 0.37% VSS
=================================  ==========================  ===========================

The setup misses are the slave loop's paths into the offset registers, which the last ECO round met at its own extraction (+0.080 ns) before it routed every net again. The removal misses are the reset synchronizer's clear pins, which the shift round repaired and the functional round undid. The port skew comes from the retap target, set 0.4 ns before the mean at placement estimates: the root nets that the six output registers now hang on extract much faster than estimated, so they stand 0.95 ns before it. The slew and load misses are on wires that the last round routed again after its repair.

The project's checks on this build: scan shift PASS through all four chains on the routed netlists, four-state netlist PASS, utilization 56.60% PASS, scan balance PASS (1,985 to 1,988), grid electromigration PASS (highest use 35.6% of the derated limits, chip VDD Metal1), flat timing FAIL with the setup and removal misses above, the partitions now 0.06 and 0.08 ns before the top's mean at slow, and one of the early output registers capturing 0.907 ns before the second partition's mean. ``make handoff-docs`` regenerated the pinout and chain tables and passed its check against the GDS.

What is open for the next pass: the port registers' clock target after routing rather than at placement, the order of the ECO rounds or dont-touch on the cells that each round adds, so that the functional round keeps the shift round's removal repair, a diode beside each SRAM input pin, and a repair of slew and load on the final wires without another full reroute.
