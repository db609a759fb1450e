.. ============================================================================
.. handoff.rst
.. Hand-off to package and test engineering
.. ============================================================================

=====================================
NANYUKI-HDG Package and Test Hand-off
=====================================

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband on IHP SG13G2, built as a full chip with 48 pads for a QFN package with twelve pads per side. All core logic runs on ``clk_core`` at 102.3 MHz. The chip carries four scan chains and one March C- controller that tests all seven SRAM macros.

Both levels are signed off: the clean ``make signoff`` of commit ``d3c2092`` (``runs/chip_partition_clocks.rst``, section 6) gave SIGNOFF PASS for the correlator partition and for the chip, and the project's own checks pass. The kit's stricter antenna deck still flags two gates inside one SRAM (section 4.5). Section 4 gives the figures. The pinout and the scan chain tables below are generated from the routed database by ``make handoff-docs``, which also checks the pinout against the finished GDS, so they follow every new layout.

1. Deliverables
===============

``make handoff`` copies the views of both levels into ``build/handoff/``. The chip's GDS is complete, with both partition copies, the SRAMs, the pads, the seal ring and the fill. The table lists the files.

=========================================================  =====================================================================
File in ``build/handoff/``                                 Contents
=========================================================  =====================================================================
``chip/nanyuki_chip.gds``                                  Chip layout with seal ring and fill (``build/chip/chip.gds``)
``chip/nanyuki_chip.lef``                                  Chip abstract, with every port on its pad's Metal5 pin
``chip/nanyuki_chip.v``                                    Routed netlist of the top, each partition copy an instance
``chip/nanyuki_chip.spef``                                 Parasitics of the top, extracted at nominal RC
``chip/chip_func.sdc``                                     Constraints, functional mode
``chip/chip_shift.sdc``                                    Constraints, scan mode at 25 MHz
``chip/chip_mbist.sdc``                                    Constraints, memory BIST mode
``correlator/nanyuki_correlator.gds``                      Partition layout
``correlator/nanyuki_correlator.lef``                      Partition abstract
``correlator/nanyuki_correlator_slow.lib``                 Partition timing, slow corner (1.08 V, 125 C)
``correlator/nanyuki_correlator_typ.lib``                  Partition timing, typical corner (1.2 V, 25 C)
``correlator/nanyuki_correlator_fast.lib``                 Partition timing, fast corner (1.32 V, -40 C)
``correlator/nanyuki_correlator.v``                        Routed netlist of the partition
``correlator/nanyuki_correlator.spef``                     Parasitics of the partition, extracted at nominal RC
``correlator/correlator_func.sdc``                         Partition constraints, functional mode
``correlator/correlator_shift.sdc``                        Partition constraints, scan mode
=========================================================  =====================================================================

Liberty views are handed over for the partition only. The chip's own Liberty views in ``build/chip/`` are not part of the set. The pinout and the scan chain order of this document are kept in ``doc/``, as ``handoff_pinout.rst``, ``handoff_scan_chains.rst`` and ``handoff_scan_chains.csv``.

2. Pinout
=========

Every pad is an ``sg13g2_IOPad`` cell of the kit with a bond pad on its outer edge. Each side has one core supply pair (``VDD``, ``VSS``, 1.2 V) and one I/O supply pair (``IOVDD``, ``IOVSS``, 3.3 V), and the north side has a second core pair. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, specified into 10 pF. The functions of the signal pads are given in *NANYUKI-HDG Ports, Registers and Timing*, section 2. Each port's pin is the Metal5 shape of its own pad cell's pin at the pad's outer edge, beside its bond pad, and is labelled there with the port name. Each supply bond pad is labelled with its supply.

.. include:: handoff_pinout.rst

3. Test
=======

3.1 Scan
--------

Every flop is a mux-D scan flop, and the flops form four chains. Chain ``i`` enters at pad ``scan_in[i]``, runs through segment ``i`` of the top's flops, then through segment ``i`` of ``g_corr[0].u_corr`` and of ``g_corr[1].u_corr``, and ends on one top flop beside pad ``scan_out[i]``. The ten clock gates take ``scan_en`` on their test enable, so every gated register shifts.

``test_mode`` high replaces the SPI clock by ``clk_core`` and bypasses the reset synchronizer, so every flop is clocked by ``clk_core`` and ``rst_n`` clears the flops directly. The table gives the pad levels during a scan test.

==============================  ==================  ==================================================
Pad                             Level               Reason
==============================  ==================  ==================================================
``test_mode``                   1 throughout        Test clock and reset bypass
``scan_en``                     1 to shift          Selects the scan inputs, 0 for a capture cycle
``clk_core``                    25 MHz at most      Test clock of every flop
``rst_n``                       1 during shift      Clears every flop at once in ``test_mode``
``spi_cs_n``                    0 during shift      High clears the SPI frame registers on chain 1
``spi_sclk``                    any level           Replaced by ``clk_core`` in ``test_mode``
==============================  ==================  ==================================================

The scan mode is timed at 25 MHz (40 ns) with every port against ``clk_core`` at its pad. The tester must drive each input from 0 to 10 ns after a rising edge of ``clk_core`` and strobe each output in the last 10 ns before the next rising edge. A load starts with ``test_mode`` at 1 and a pulse of ``rst_n``, after which ``spi_cs_n`` is held low for as long as the chains shift.

.. include:: handoff_scan_chains.rst

Chain 2 holds the MISO register of the SPI slave (``u_spi_slave.miso_bit``), which is clocked on the falling edge of the test clock. It passes its bit on within the same cycle, so chain 2 needs one clock fewer than its flop count (*NANYUKI-HDG Ports, Registers and Timing*, section 3.4). Every chain must be loaded and unloaded with the shift clocks of the table.

``doc/handoff_scan_chains.csv`` lists every scan flop with its chain, its position counted from ``scan_in`` (position 1 takes the bit from the pad), its instance in the routed netlists and the clock edge that it samples on (``rise`` or ``fall``). A flop of a partition is named by its copy, as in ``g_corr[1].u_corr/queue[262]$_DFF_PN0_``. The bit shifted in first ends in the flop with the highest position, and the flop with the highest position is the first to appear at ``scan_out``.

3.2 Memory BIST
---------------

Memory BIST runs in the functional mode (``test_mode`` and ``scan_en`` at 0) at the full ``clk_core`` rate and is controlled over SPI. SPI runs in mode 0 at up to 20 MHz, and a write frame is 56 bits, MSB first: command ``0x02``, a 16-bit word address and 32 bits of data. The table gives the sequence of a test.

====  ==============================================  ======================================================================
Step  Host action                                     Result
====  ==============================================  ======================================================================
1     Reset, or clear ``CH_ENABLE`` (``0x0008``),     The start is accepted only with no channel running, no start armed,
      ``EPOCH_CTRL`` (``0x000C``) and ``ENG_CTRL``    the epoch timer and engine disabled and the engine idle
      (``0x0018``)
2     Write ``0x4`` to ``IRQ_ENABLE`` (``0x0003``)    ``irq`` rises at the end of the run (optional)
3     Write ``0x1`` to ``MBIST_CTRL`` (``0x0028``)    The run starts, ``bist_pass`` and ``bist_fail`` go low
4     Wait for ``bist_pass`` or ``bist_fail``         The run takes 10,246 core cycles (100.2 us at 102.3 MHz)
5     Read ``MBIST_STATUS`` (``0x0029``)              Pass and the fail flag of each macro
6     Write ``0x4`` to ``IRQ_STATUS`` (``0x0002``)    Clears ``MBIST_DONE`` and ``irq``
7     Reload the heading table and the loop state     MBIST leaves background 0 in every macro
====  ==============================================  ======================================================================

A start that is refused sets ``STICKY`` bit 3 (MBIST_REFUSED), and a memory window access or an enable write during the run is refused and sets ``STICKY`` bit 4 (MBIST_BLOCKED). ``bist_pass`` and ``bist_fail`` keep the result until the next start or reset. ``MBIST_CYCLES`` (``0x002A``) holds the cycles of the last run. The table gives the bits of ``MBIST_STATUS``, with the macro of each fail flag.

=====  ==============  ============================================================
Bit    Name            Meaning
=====  ==============  ============================================================
0      busy            Run in progress
1      done            A run has ended since the last accepted start
2      pass            No macro failed in the last run
3      fail 0          Heading table, ``u_ambiguity_engine.u_table``, 1024 x 32
4      fail 1          Score bank 0, ``u_ambiguity_engine.u_score0``, 2P 1024 x 32
5      fail 2          Score bank 1, ``u_ambiguity_engine.u_score1``, 2P 1024 x 32
6      fail 3          Master dumps 0, ``u_dump_store.u_master0``, 512 x 64
7      fail 4          Master dumps 1, ``u_dump_store.u_master1``, 512 x 64
8      fail 5          Slave dumps, ``u_dump_store.u_slave_dump``, 256 x 64
9      fail 6          Loop state, ``u_slave_loop.u_loop_state``, 256 x 64
=====  ==============  ============================================================

A clean run therefore reads ``0x00000006``, and a run in which only the heading table fails reads ``0x0000000A``. The run length is 10 x 1,024 operations of March C- plus 6 cycles of BIST enable changes and result (*NANYUKI-HDG Design Specification*, section 6.6.3), within the specification's 15,000 cycles.

3.3 Results
-----------

The scan shift simulation (``make scan-shift``) was first run on the final databases of commit ``e900ef4``, with the partition's routed netlist in both copies (``runs/scan_shift.rst``, section 6). It shifts pseudo-random bits into every chain at once, a different stream on each, and checks every bit and each chain's length against the traced one. The table gives those results. In the clean run of commit ``d3c2092`` the chip's run passed again, with chains of 1,985, 1,988, 1,985 and 1,988 clocks and no bit wrong (chain 2 holds 1,986 flops, one of them on the falling edge, as section 3.1 lists).

===========  =====================  ==============  ==============  ========
Level        Lengths (clocks)       Bits per chain  Bits wrong      Result
===========  =====================  ==============  ==============  ========
Correlator   530, 531, 530, 531     8,192           0               PASS
Chip         1,985, 1,987, 1,986,   8,192           0               PASS
             1,988
===========  =====================  ==============  ==============  ========

That simulation has two states and no delays and runs at a 10 ns period, so it shows neither an unknown state nor a hold race in the chains. Capture with ``scan_en`` low was not simulated, and the runs on a swapped and a cut link were not repeated on the routed netlists.

The chip testbench ran its memory BIST tests in the chip's sign-off run of commit ``e900ef4`` (``runs/chip_route_signoff.rst``), on the RTL and on the routed netlist from four start states (three random, one all ones). In the clean run the bench reads ``MBIST_CYCLES`` and prints it, and checks that the pads show the result within -4 to +24 cycles of that count. In each fault run the bench's model of the heading table macro carries one fault, and the bench requires ``bist_fail`` high, ``bist_pass`` low and ``MBIST_STATUS`` equal to ``0x0000000A``. The table gives the runs, every one of which passed on both netlists.

=============================================================================  ==================================  ============================
Bench run                                                                      Fault                               Result
=============================================================================  ==================================  ============================
``+test=mbist``                                                                None                                PASS, 10,246 cycles
``+test=mbist_fault +stuck_table_bit=13``                                      Bit 13 of word 0x2A5 stuck at 1     PASS, table fails
``+test=mbist_fault +stuck_table_bit=30 +stuck_table_value=0``                 Bit 30 of word 0x3FF stuck at 0     PASS, table fails
``+stuck_table_addr=3ff``
``+test=mbist_fault +coupling_table_bit=5``                                    A write raising bit 5 of word         PASS, table fails
                                                                               0x201 sets bit 5 of word 0x1FE
=============================================================================  ==================================  ============================

The cycle count of 10,246 is recorded as ``bench_mbist_cycles`` in ``runs/signoff.csv``.

4. Timing, IR, electromigration and power results
=================================================

The figures of this section are taken from the clean ``make signoff`` of commit ``d3c2092`` (``runs/chip_partition_clocks.rst``, section 6).

4.1 Timing
----------

The clean ``make signoff`` of commit ``d3c2092`` gave the worst slack in ns below for every mode and corner, from the chip's sign-off report (``build/signoff/chip/report.json`` of that run), with 5% OCV and extracted parasitics. Input port budgets are part of setup and hold, and the output columns are the output port budgets. At the fast corner the SRAMs are timed with the kit's views at -55 C and the standard cells at -40 C. Hold in shift mode covers the scan chains and the inputs against the tester's 0 ns minimum.

=====  ======  =======  =======  ========  =======  ============  ===========
Mode   Corner  Setup    Hold     Recovery  Removal  Output setup  Output hold
=====  ======  =======  =======  ========  =======  ============  ===========
func   slow    +0.107   +0.261   +0.455    +0.664   +0.429        +5.974
func   typ     +1.275   +0.140   +2.101    +0.396   +3.083        +3.486
func   fast    +1.814   +0.048   +2.298    +0.258   +4.400        +2.314
shift  slow    +5.522   +0.261   +20.602   +1.128   +0.785        +5.974
shift  typ     +7.311   +0.126   +24.278   +0.623   +4.215        +3.486
shift  fast    +8.226   +0.031   +26.387   +0.357   +5.970        +2.314
mbist  slow    +0.107   +0.261   +0.455    +0.664   +0.429        +5.974
mbist  typ     +1.275   +0.140   +2.101    +0.396   +3.083        +3.486
mbist  fast    +1.814   +0.048   +2.298    +0.258   +4.400        +2.314
=====  ======  =======  =======  ========  =======  ============  ===========

The worst setup paths run from the slave loop's gain register into the offset registers. The output launch registers stand at most 0.456 ns before the mean clock arrival at the top's registers (0.5 allowed), and the worst clock pin slew at typical is 36 ps. Flat timing of the chip with the partition's netlist in both copies (``make check-flat-timing``) agrees: setup +0.107 ns, hold +0.048 ns in func and mbist and +0.031 ns in shift. The partition passes sign-off with a worst setup slack of +2.154 ns and a worst hold slack of +0.039 ns over its modes and corners.

4.2 Static IR drop
------------------

The table gives the static drop of each core rail as a share of the supply, per level and summed, from both levels' sign-off runs in the clean run of commit ``d3c2092``. The chip's rails are fed at the ten core supply pads, the pads' own current is left out, and ``IOVDD`` and ``IOVSS`` were not analysed. The SRAM currents rest on the kit's SRAM power model, so the figures are estimates.

=====  ==========  =========  ==========  ===========================
Rail   Partition   Top        Sum         Limits
=====  ==========  =========  ==========  ===========================
VDD    0.074%      0.929%     1.003%      1% partition, 2% top, 3%
VSS    0.074%      0.812%     0.886%      1% partition, 2% top, 3%
=====  ==========  =========  ==========  ===========================

4.3 Electromigration
--------------------

``make check-em`` holds every resistor of both levels' IR current tables to the kit's DC current-density limits (SG13G2 Process Specification, section 2.15), derated from 105 C to 125 C by Black's equation with assumed figures (``runs/own_checks.rst``, section 9). In the clean run of commit ``d3c2092`` every segment passed. The table gives the tightest layers.

==========  ======  ==========  ============
Level       Rail    Layer       Use
==========  ======  ==========  ============
chip        VDD     Metal1      45.2%
chip        VSS     Metal1      47.9%
correlator  VDD     Metal1      21.2%
correlator  VSS     Metal1      21.0%
==========  ======  ==========  ============

4.4 Power
---------

The chip's power in the workload run of the testbench at the typical corner (1.2 V, 25 C) is 70.63 mW in the clean run of commit ``d3c2092``: 13.77 mW in the clock network, 11.80 mW in registers, 0.16 mW in combinational logic, 38.49 mW in the partitions and SRAMs (each partition counts with the 19.23 mW of its own run) and 6.40 mW in the pads. The SRAMs count with the internal power of the kit's Liberty views, which is zero or small on most pins, so their share is an estimate. Glitch power is left out because the activity comes from a simulation without cell delays.

4.5 Antennas
------------

Sign-off's antenna check passes at both levels. The kit's antenna deck without diode credit (``make chip-antenna-strict``, ``runs/chip_antenna_strict.rst``) flags two gates at a cumulative ratio of 211.5 against 200, inside the loop state SRAM (``u_slave_loop.u_loop_state``) under its ``A_BIST_MEN``, ``A_CLK`` and ``A_MEN`` pins, on the clean run's GDS. This is the one open item of the chip.
