.. ============================================================================
.. plan.rst
.. NANYUKI-HDG design specification
.. ============================================================================

===================================
NANYUKI-HDG Design Specification
===================================

1. Design
=========

NANYUKI-HDG is a dual-antenna GPS L1 heading baseband on IHP SG13G2, built as a full chip with a 48-pad ring. Two front-ends deliver 2-bit I/Q samples at 25.575 MS/s on a sample clock that the chip forwards from a divide-by-4 of the 102.3 MHz core clock. Eight channels track one satellite each on both antennas. The master side of each channel generates C/A code and carrier for antenna A and dumps early, prompt and late I/Q at each code epoch, and host firmware closes those loops over SPI. The slave side mixes antenna B with the master carrier plus an offset, and an on-chip second-order loop drives that offset to the carrier phase difference between the antennas. At each measurement epoch the ambiguity engine scores 1,024 heading bins over seven double differences and reports the best bin with its integer cycles.

The ports, the SPI protocol and the register map are given in the companion document *NANYUKI-HDG Ports, Registers and Timing*. This document gives the structure, the arithmetic, the clocking and the physical plan.

2. Levels and names
===================

The chip has two levels. The correlator is hardened once as a partition and placed twice. Everything else is flat at the top. The table gives the names that constraints, limits and scripts use.

=========================  ==================================================================
Item                       Name
=========================  ==================================================================
Top level, RTL module      ``nanyuki_chip``
Top level, sign-off name   ``chip`` (``signoff/chip.toml``, ``design.json``)
Partition, RTL module      ``nanyuki_correlator``, instances ``g_corr[k].u_corr``
Partition, sign-off name   ``correlator`` (``signoff/correlator.toml``, ``designs/correlator.json``)
Sizing parameter           ``NUM_CHANNELS`` in ``nanyuki_pkg``, 8
Clocks                     ``clk_core``, ``clk_smp``, ``clk_fe_a``, ``clk_fe_b``, ``clk_spi``
Modes                      ``func``, ``shift``, ``mbist`` at the top, ``func`` and ``shift`` in the partition
=========================  ==================================================================

3. Time-multiplexing
====================

The core clock is four times the sample rate, so each correlator serves four channels in a fixed rotation of four slots. In slot ``s`` correlator ``k`` processes channel ``4k + s``, and the two correlators give eight channel-samples every four cycles. Every channel sees every sample exactly once.

The sample bus, the slot number and the per-channel run and restart flags leave ``sample_capture`` together and stay stable for the four cycles of one sample, so every partition sees one sample in all four of its slots.

4. Clocks and resets
====================

4.1 Clocks
----------

The table lists the clocks.

=============  ===================================  ============  ======================================
Clock          Source                               Period        Use
=============  ===================================  ============  ======================================
``clk_core``   Pad ``clk_core``                     9.775 ns      All core logic, every SRAM port
``clk_smp``    Divider flop, on ``u_smp_clk_buf``   39.1 ns       Generated, drives both sample pads
``clk_fe_a``   Pad ``fe_a_clk``                     39.1 ns       Forwarded, reference for front-end data
``clk_fe_b``   Pad ``fe_b_clk``                     39.1 ns       Forwarded, equal to ``clk_fe_a``
``clk_spi``    Pad ``spi_sclk``                     50 ns         SPI frame logic, asynchronous
=============  ===================================  ============  ======================================

The divider flop rises at the core edge that begins slot 0. The front-ends launch on the rising edge at their pins, and the chip captures with ``clk_core`` registers enabled in one slot, three core cycles after the divider edge. That capture is a multicycle path of 3 (setup) and 2 (hold) from ``clk_fe_a`` and ``clk_fe_b`` to ``clk_core``. The testbench asserts that the capture enable fires only in that slot.

``irq`` and ``epoch`` are launched by registers that change only at the core edge one cycle after the divider edge. Their next capture by the front-end's sample clock is three core cycles later, and the next launch is four core cycles later, so the paths to ``clk_fe_a`` are a multicycle of 3 for setup with the hold check one core cycle before the launch. The testbench asserts that these registers change only in that cycle.

In ``test_mode`` a clock mux wrapper replaces ``spi_sclk`` by ``clk_core``, so every flop is on one clock during scan.

4.2 Resets
----------

``rst_n`` is asynchronous. The ``clk_core`` domain has a reset synchronizer (assert at once, release after two clocks), which ``test_mode`` bypasses. A core reset clears every ``clk_core`` register at once except the macros' BIST enables, which fall at the first core edge in reset (section 6.6.3), and it stops the channels and the sample clock.

The SPI domain has no synchronizer, because SCLK runs only inside frames. Its bit counter and shift register are cleared asynchronously while ``spi_cs_n`` is high, and the release is timed as a recovery check from ``spi_cs_n`` to the first SCLK rising edge. A frame-valid flag, cleared asynchronously by ``rst_n`` ahead of the synchronizer, is set at the first rising edge of a frame, so a frame that overlaps ``rst_n`` low is ignored to its end (section 6.4.2). The request toggle, the held command registers and the ready synchronizer are reset by the core reset only, so raising ``spi_cs_n`` never disturbs a crossing in flight. No port accepts a transfer while the logic behind it is in reset.

The clear from ``spi_cs_n`` is timed against both SCLK edges. Select changes at most 22 ns after a falling edge, and its release must reach the rising-edge frame registers a recovery time before the next rising edge, 25 ns after the falling edge at 20 MHz. That leaves about 3 ns plus the SCLK tree's latency for the pad, the inverter and the clear's wiring, so the frame logic stands beside the east pads. Select may also change right at a falling edge (0 ns), and the falling-edge MISO register must then see the release only after its own clock edge has passed, a removal check against SCLK's latency to that register. The two checks pull the clear in opposite directions only at that one register, so its clear pin alone is fed through a delay chain, placed by the clock tree stage until removal is met at every corner, and the other clear pins keep their recovery slack.

In ``test_mode`` the tester holds ``spi_cs_n`` low, because a high select clears the frame registers, which stand on scan chain 1. The shift constraints therefore hold the clear constant. ``rst_n`` reaches the reset synchronizer's own clear pins straight from its pad in that mode, ahead of the clock tree, and each clear pin that misses removal against the 0 ns input budget gets a delay cell in the ECO rounds.

4.3 Output pads
---------------

Every output drives 10 pF. At the slow corner, with a 0.1 ns input slew, the kit's Liberty gives these delays for the two candidate pads.

==========================  ===========  ===========  ================  ================
Pad                         Rise (ns)    Fall (ns)    Rise slew (ns)    Fall slew (ns)
==========================  ===========  ===========  ================  ================
``sg13g2_IOPadOut16mA``     4.27         4.05         3.75              3.55
``sg13g2_IOPadOut30mA``     4.11         3.91         2.44              2.54
==========================  ===========  ===========  ================  ================

The 30 mA pad gains only 0.16 ns into 10 pF, against almost twice the switching current on the I/O supply, so every output uses the 16 mA pad. The outputs held to 2 ns of the 9.775 ns period (``scan_out``, ``bist_pass``, ``bist_fail``) then leave 9.775 - 2.0 - 0.3 - 4.27 = 3.2 ns for the clock's latency, the register's clock-to-output time and the wire to the pad. Their launch registers therefore stand beside their pads, and the clock tree stage moves their clock pins to an early tap, 0.4 ns before the mean arrival at the top's registers, inside the 0.5 ns that the clock check allows a port register.

5. Size and channel count
=========================

The channel count was set at the first synthesis. The chip top came to 24,032 standard cells at twelve channels and 20,868 at eight, and the correlator partition to 8,091 (run record *First synthesis and size*). Eight channels give 37,050 cells over all levels and twelve give 48,305, so ``NUM_CHANNELS`` is 8, the count nearest the estimate of about 33,000. The floorplan is drawn for two partitions. Each channel tracks one satellite on both antennas, and seven double differences against a reference channel feed the ambiguity engine.

6. Units
========

The table lists the units. Every SRAM, clock gate, clock mux, synchronizer and pad sits behind a wrapper module.

======================  =========  ============================================================================
Unit                    Level      Function
======================  =========  ============================================================================
``sample_capture``      top        Divider, slot counter, capture, sample broadcast, channel run and start
``nanyuki_correlator``  partition  Four channels: code and carrier NCOs, C/A code, E/P/L and slave accumulators
``slave_loop``          top        Record arbiter, second-order loop, loop state macro and its write queue
``dump_store``          top        Master dump rings (2x 512x64), slave dump ring (256x64), host windows
``ambiguity_engine``    top        Snapshot, double differences, sweep, scores (2x 2P 1024x32), table (1024x32)
``epoch_timer``         top        Measurement epoch every ``EPOCH_PERIOD`` samples, ``epoch`` strobe
``spi_slave``           top        SPI frames, command crossing into ``clk_core``, read turnaround
``register_file``       top        Registers, status, interrupt, memory window decode and refusal rules
``mbist_controller``    top        March C- sequencer, results
``mbist_port``          top        One per macro: request pipeline and read comparator
``reset_sync``          top        Core reset synchronizer with scan bypass
======================  =========  ============================================================================

.. include:: units/correlator.rst
.. include:: units/slave_loop.rst
.. include:: units/ambiguity_engine.rst
.. include:: units/host.rst
.. include:: units/capture.rst
.. include:: units/mbist.rst

7. Ambiguity engine arithmetic
==============================

This section fixes the engine's arithmetic, which the reference model reproduces bit for bit.

7.1 Inputs
----------

The table lists the engine's inputs at a snapshot.

=================  ================================================================================
Input              Format
=================  ================================================================================
Offset ``o_c``     Channel ``c``'s current offset, unsigned 16 bits, 2^-16 cycle
Reference ``r``    Channel 0 to 7, from the working set
Pair ``p``         0 to 6, channel ``c_p = p`` for ``p < r`` and ``p + 1`` otherwise
``A_p``, ``B_p``   Signed 16 bits, Q8.8 cycles, from the working set
Table word ``h``   ``[31:16]`` = ``C_h`` = cos, ``[15:0]`` = ``S_h`` = sin, signed Q1.15
=================  ================================================================================

The host loads ``C_h = round(32767 cos(2 pi h / 1024))`` and ``S_h = round(32767 sin(2 pi h / 1024))``, but the engine uses whatever the table holds.

7.2 Scores
----------

For each pair ``p`` and bin ``h``:

- measured ``m_p = (o_{c_p} - o_r) mod 2^16``
- predicted ``q_{p,h} = (A_p C_h + B_p S_h) >>> 7``, an arithmetic shift of the 33-bit sum, in 2^-16 cycle
- residual index ``i = ((m_p - q_{p,h}) mod 2^16) >> 8``, 0 to 255
- weight ``w = W[i]`` with ``W[i] = round(127 cos(2 pi (i + 0.5) / 256))``, signed 8 bits, rounded half away from zero

The score of bin ``h`` is the sum of the seven weights, a signed 32-bit word in the active score bank. The first pair writes its weight without reading, so the bank needs no clear.

7.3 Best bin and integer cycles
-------------------------------

The best bin ``h*`` has the highest score, and the lowest ``h`` wins a tie. For each pair the integer cycles are ``N_p = (q_{p,h*} - m_p + 2^15) >>> 16``, with ``m_p`` taken as unsigned, saturated to a signed byte. ``m_p + 2^16 N_p`` is then the double difference nearest the prediction at the best bin.

7.4 Schedule
------------

The engine starts at an epoch, when enabled and idle. It snapshots the eight offsets and, if a commit is pending, loads the shadow set into the working set. It then sweeps pair by pair, 1,024 bins a pair, one pair-bin per cycle with no bubble between pairs, reading the score of bin ``h`` on port A of the active bank and writing it on port B several cycles later. The best bin is tracked as the last pair writes. A final pass of seven cycles at the best bin forms the integer cycles. The result, best score and integer cycles are then published or dropped by the bank rule of the interface document (section 6.3), and ``irq`` follows. The bound is ``7 x 1,024 + 700`` cycles from the epoch.

8. Slave loop latency budget
============================

A channel is served only in its own slot, once every four cycles, so a new offset is used at cycle 4, 8 or 12 after the dump. The bound of 10 cycles without contention therefore needs the offset at the channel's code stage in cycle 8. The table gives the budget as built. The partition takes the offset from its input register straight into the code stage, so the top's output register can stand in cycle 7. Any stage added later must be bought back in the same path.

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
0      Dump record in the partition's output register
1      Loop input register at the top
2      Arbitration, loop state read issued, prompts rounded and Booth coded
3      Cross products summed, loop state read data registered beside the macro
4      Arctangent, first stage (magnitudes, octant, normalization, reciprocal)
5      Arctangent, second stage, phase error registered
6      New rate and offset registered, loop state write queued
7      Offset in the top's output register, on the partition's pins
8      Offset in the partition's input register, used by the channel's code stage
=====  ==========================================================================

A record that waits behind a partition of higher priority adds one cycle per cycle of waiting, so two partitions that dump in the same cycle see latencies of 8 and 12. The testbench reads ``LOOP_LATENCY`` for the uncontended figure.

9. Outline
==========

The outline was derived at RTL freeze from the measured area of every level, standard cells and SRAMs, for the specification's utilization of 56%. A partition counts with its own standard cells, not its die, so the utilization is the share of the core that cells and SRAMs cover.

The table gives the measured area. The top's cells are taken at placement with scan flops and placement repair, and grow by the clock tree and the repairs at global route. The partition grew 5.6% between the same stages of its own flow, so 7% is allowed for the top.

==================================================================  ==========
Contents                                                            Area (um2)
==================================================================  ==========
Seven SRAMs                                                          1,155,083
Two partitions, routed standard cells, 204,412 each                    408,824
Top cells at placement (23,954), plus 7% for the tree and repair       452,481
Total                                                                2,016,388
==================================================================  ==========

At 56% the total needs 3.60 mm2, a core of about 1,898 um square. On the site and row grid the core is 3,958 sites by 502 rows, 1,899.84 x 1,897.56 um, or 3.605 mm2. The pad ring adds 350 um on each side (*NANYUKI-HDG Chip Floorplan*, section 2), so the die is 2,600 x 2,600 um, or 6.76 mm2. The south row of the table and both score banks needs 1,868 um, so the core cannot be narrower at this channel count.
