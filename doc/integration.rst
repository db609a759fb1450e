.. ============================================================================
.. integration.rst
.. Board integration notes
.. ============================================================================

=============================
NANYUKI-HDG Integration Notes
=============================

1. Board connections
====================

NANYUKI-HDG sits on one board between two GPS L1 front-ends and a host MCU. It sends each front-end a sample clock, takes their 2-bit I/Q samples, and serves the host over SPI, with an interrupt and an epoch strobe. Its core clock comes from the front-end synthesizer. The pads and their functions are listed in *NANYUKI-HDG Ports, Registers and Timing*, section 2, and their order along each side of the 48-pad package in *NANYUKI-HDG Chip Floorplan*, section 3.

The table gives the board connection of each pad group.

==================================  ======  ===========================================================
Pads                                Side    Board connection
==================================  ======  ===========================================================
``fe_a_i[1:0]``, ``fe_a_q[1:0]``    west    Sample outputs of front-end A
``fe_b_i[1:0]``, ``fe_b_q[1:0]``    west    Sample outputs of front-end B
``fe_a_clk``, ``fe_b_clk``          north   Sample clock inputs of front-ends A and B
``clk_core``                        north   102.3 MHz output of the front-end synthesizer
``rst_n``                           north   Board reset, active low
``irq``, ``epoch``                  north   Host interrupt and epoch inputs
``spi_sclk``, ``spi_cs_n``          east    Host SPI master clock and select, select pulled up
``spi_mosi``, ``spi_miso``          east    Host SPI data
``bist_pass``, ``bist_fail``        east    Test points or host inputs
``test_mode``, ``scan_en``          east    Tied to ground
``scan_in[3:0]``                    south   Tied to ground
``scan_out[3:0]``                   south   Test points, otherwise open
==================================  ======  ===========================================================

The input pads are ``sg13g2_IOPadIn`` cells, which hold only their protection diodes and a level shifter and have no pull resistor (kit netlist of the I/O library). Every input must therefore be driven or tied. ``spi_cs_n`` is pulled high so that the SPI frame logic stays cleared while the host is not driving it. Every output is an ``sg13g2_IOPadOut16mA`` and drives at all times, including ``spi_miso``, which is low outside read data. A second SPI target on the same MISO line needs its own buffer.

2. Supplies
===========

2.1 Supply pads
---------------

The core supply ``VDD`` is 1.2 V nominal and the I/O supply ``IOVDD`` 3.3 V nominal, the voltages of the typical corner of the kit's I/O library. The *SG13G2 Process Specification* (Rev. 1.2, section 1) gives the thin gate oxide for 1.2 V logic and the thick oxide for 3.3 V. The chip's sign-off configuration times it at three corners of that library, and their voltages give the ranges in the table. The table also gives the supply pads on each side.

==========  =======  ==============  =====  =====  =====  =====  =====
Supply      Nominal  Timed range     West   North  East   South  Total
==========  =======  ==============  =====  =====  =====  =====  =====
``VDD``     1.2 V    1.08 to 1.32 V  1      2      1      1      5
``VSS``     0 V                      1      2      1      1      5
``IOVDD``   3.3 V    3.0 to 3.6 V    1      1      1      1      4
``IOVSS``   0 V                      1      1      1      1      4
==========  =======  ==============  =====  =====  =====  =====  =====

The pads are the kit's ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. All ``VDD`` and ``VSS`` pads feed the core ring, and the I/O supplies run round the pad ring (*NANYUKI-HDG Chip Floorplan*, section 4), so every pad of one supply is joined on the chip. ``VSS`` and ``IOVSS`` are separate rails on the chip, and the board takes both to its ground.

2.2 Power-up
------------

Neither the kit's I/O documentation nor the *SG13G2 Process Specification* states an order for the two supplies. The I/O documentation consists of the ``sg13g2_io`` library's read-me and cell list, its input-performance and drive-strength simulation notebooks, and the Liberty datasheets of its six corners. The library holds no power-on control cell, and the design adds no supply detector and no power-on reset. The design therefore sets no order, because its state comes from ``rst_n`` alone.

The design assumes the following during power-up:

- ``rst_n`` is held low until ``VDD`` and ``IOVDD`` are both within range and ``clk_core`` runs. Until ``VDD`` is up with ``rst_n`` low, the output pads follow undefined core levels.
- ``spi_cs_n`` is high, and ``test_mode`` and ``scan_en`` are low.
- No input is driven above ``IOVDD``. Each input pad has diodes to ``IOVDD`` and ``IOVSS`` (kit netlist of ``sg13g2_IOPadIn``), so a front-end or host that drives a high level before ``IOVDD`` is up feeds current into the I/O rail through them.

The reset needs no clock to take effect at the pads. ``rst_n`` clears both reset synchronizer flops and every ``clk_core`` register asynchronously, except the macros' BIST enables, which fall at the first ``clk_core`` edge in reset (*NANYUKI-HDG Design Specification*, section 6.6.3). Once ``VDD`` and ``IOVDD`` are up with ``rst_n`` low, the sample clocks, ``irq``, ``epoch``, ``spi_miso``, ``bist_pass`` and ``bist_fail`` are low. ``scan_out[3:0]`` follow the last flop of each scan chain and carry no function.

3. Clocks
=========

3.1 Core clock
--------------

``clk_core`` clocks all core logic and every SRAM. It enters through an ``sg13g2_IOPadIn`` on the north side, between the two north core supply pairs. The table gives its requirements as the functional and MBIST mode constraints set them (sections Clock clk_core, Margins, and Ports: drivers and loads).

=========================  =========================================================
Parameter                  Value
=========================  =========================================================
Frequency                  102.3 MHz at most, period 9.775 ns
Duty cycle                 No range constrained, timed with the default 50% waveform
Setup uncertainty          0.30 ns
Hold uncertainty           0.05 ns
Input edge                 As driven by the kit's ``sg13g2_buf_4`` cell
=========================  =========================================================

The clock tree's own skew and latency are computed from the propagated clocks (*NANYUKI-HDG Chip Floorplan*, section 6), so the 0.30 ns and 0.05 ns of uncertainty are the whole allowance for the synthesizer's period jitter and any other error at the pad. The constraints state no separate jitter or source latency. A source with more jitter than that, or with a duty cycle away from 50%, is outside what was timed. The clock must run while ``rst_n`` rises, since the release passes through a two-flop synchronizer (section 4).

3.2 Sample clocks
-----------------

``fe_a_clk`` and ``fe_b_clk`` are driven by one divider flop through one clock buffer, so they are one clock at ``clk_core``/4 (25.575 MHz). The divider rises at the core edge that begins slot 0 and falls at the edge that begins slot 2, so each pad is high for two core periods and low for two (*NANYUKI-HDG Design Specification*, section 6.5.1). Both are held low during a core reset, and the first rising edge comes at the first core edge after the reset ends. The front-ends launch their samples on the rising edge.

No skew between the two pads is constrained. Each front-end's data budget counts from its own clock pad (section 5), so the two clock traces need not match.

4. Reset
========

``rst_n`` is asynchronous and active low. Its assertion resets the core at once. Its release reaches the core through a two-flop synchronizer, so the core leaves reset at the second rising edge of ``clk_core`` after ``rst_n`` rises (*NANYUKI-HDG Ports, Registers and Timing*, section 3.2). ``test_mode`` bypasses the synchronizer and is tied low on the board. The design sets no least pulse width, and every reset in the functional runs of the testbench lasts at least five core cycles.

The SPI domain has no reset of its own. SCLK runs only inside frames, and its frame logic is cleared while ``spi_cs_n`` is high. The table gives what each part does during a core reset and after its release.

==============================  ==================================================  =====================================================================
Part                            During reset                                        After release
==============================  ==================================================  =====================================================================
Core registers                  Cleared, channels, engine and MBIST stopped         Reset values, with every channel's rates, taps and offset at 0
Sample clocks                   Held low                                            First rising edge at the first core edge, launching sample 0
Front-end capture               No capture                                          Sample 0 captured three core cycles after that edge
``irq``, ``epoch``              Low                                                 Low until an enabled status bit is set or an epoch occurs
``bist_pass``, ``bist_fail``    Low                                                 Low until an MBIST run ends
SPI frames                      A frame under way or beginning is ignored to its    A frame whose first rising edge comes more than 9.775 ns after
                                end, MISO low                                       ``rst_n`` rises is served, also before the core leaves reset
Memories                        Contents kept                                       Undefined for the host, which reloads the table and the loop state
==============================  ==================================================  =====================================================================

5. Front-end interface
======================

Each front-end launches its 2-bit samples on the rising edge of its sample clock. A sample is sign and magnitude, with bit 1 the sign (1 negative) and bit 0 the magnitude (0 for 1, 1 for 3). The chip captures both antennas in the same core cycle, three core cycles after the divider edge. The table gives the budgets of the functional mode constraints (section Front-end interface), which match *NANYUKI-HDG Ports, Registers and Timing*, section 3.1.

===================================================  ====================================
Parameter                                            Value
===================================================  ====================================
Reference                                            Rising edge at ``fe_a_clk`` for ``fe_a_*``, at ``fe_b_clk`` for ``fe_b_*``
Data valid after the reference edge                  18 ns max
Data held after the next reference edge              2 ns min
===================================================  ====================================

Both figures count from the clock at the chip's own clock pad to the data at the chip's data pads. They therefore hold the clock trace to the front-end, the front-end's clock-to-output delay and the data trace back. The window in which the data must be stable at the pads is 39.1 - 18 + 2 = 23.1 ns of each sample period.

6. Host SPI interface
=====================

6.1 Frames
----------

The host is an SPI master in mode 0 and sends every field most significant bit first. The table lists the two frames, which *NANYUKI-HDG Ports, Registers and Timing*, section 4.1 defines.

=======  ====  ==================================================================
Frame    Bits  Fields in order
=======  ====  ==================================================================
Write    56    Command ``0x02`` (8), word address (16), data (32)
Read     64    Command ``0x03`` (8), word address (16), turnaround (8), data (32)
=======  ====  ==================================================================

During the eight turnaround bits (400 ns at 20 MHz) the chip reads the register or memory word, and the host sends any value. The chip drives read data bit 31 after the falling edge that follows the 32nd rising edge. A command is complete at the 24th rising edge of a read and the 56th of a write. A frame cut before that by raising ``spi_cs_n`` has no effect, and a command completed before the rise is carried out exactly once. Frames at the minimum gap are carried out once and in order.

6.2 Timing
----------

The table gives the host's timing at the pads. The figures are those of the functional mode constraints (section Host interface) and of *NANYUKI-HDG Ports, Registers and Timing*, section 4.2.

==================================================  =============================
Parameter                                           Value
==================================================  =============================
``spi_sclk`` frequency                              20 MHz max, 50% duty cycle
``spi_mosi``, ``spi_cs_n`` valid after SCLK falls   22 ns max
``spi_mosi``, ``spi_cs_n`` hold after SCLK falls    0 ns min
``spi_miso`` valid after SCLK falls                 20 ns max
First SCLK rising edge after ``spi_cs_n`` falls     3 ns min
``spi_cs_n`` high between frames                    100 ns min
==================================================  =============================

At 20 MHz the chip samples MOSI and select 25 ns after the falling edge, which leaves 3 ns inside the chip. The host samples MISO 25 ns after the falling edge, which leaves it 5 ns for the trace and its setup. The timing was closed for a 50 ns SCLK period with a 50% waveform, so the host keeps SCLK low for at least 25 ns. A core clock below 102.3 MHz lowers the highest SCLK rate (*NANYUKI-HDG Ports, Registers and Timing*, section 4.2).

7. Interrupt and epoch strobe
=============================

``irq`` is a level, high while any bit of ``IRQ_STATUS`` is set together with its ``IRQ_ENABLE`` bit. ``epoch`` is high for one sample period (four core cycles) at each measurement epoch, so exactly one rising edge of ``fe_a_clk`` sees it high. Both change only at the core edge one cycle after a rising edge of the sample clock. The functional mode constraints (section Front-end interface) give both an output delay of 20 ns to ``clk_fe_a``, which means that they settle at the pads 20 ns before the next rising edge of ``fe_a_clk`` at its pad. A receiver clocked by the sample clock has those 20 ns for its trace and setup. A host that takes ``irq`` as an asynchronous interrupt needs no such relation.

The result of a run follows its epoch by at most 7 x 1,024 + 700 = 7,868 core cycles (76.9 us), the specification's bound. The engine's schedule gives 7,189 cycles (70.3 us) from the epoch to the result (*NANYUKI-HDG Design Specification*, section 6.3.2), and ``irq`` follows at the next launch slot. After the host clears the last enabled bit, ``irq`` falls at the first launch slot after the clear reaches the core.

8. Loads
========

Every output is timed into 10 pF in every mode. The outputs are ``fe_a_clk``, ``fe_b_clk``, ``irq``, ``epoch``, ``spi_miso``, ``bist_pass``, ``bist_fail`` and ``scan_out[3:0]``, each an ``sg13g2_IOPadOut16mA``. The 10 pF lies above the largest capacitance in the pad's Liberty model (2.1 pF at the slow corner) but within its delay tables, which reach 10 pF, and the chip's sign-off configuration carries it as a reasoned exception (section Pads). The trace and receiver load on each output must stay at or below 10 pF. ``fe_a_clk`` and ``fe_b_clk`` each drive one front-end.

9. Host procedures
==================

9.1 After reset
---------------

The host may begin its first frame 9.775 ns after ``rst_n`` rises, even before the core leaves reset (*NANYUKI-HDG Ports, Registers and Timing*, section 3.2). A reset leaves every register at its reset value, every channel's rates, taps and offset at 0, and the contents of the memories undefined. The host brings the chip up in the order below, which is the order of the testbench's ``workload`` run:

1. Read ``ID`` (0x4E480001).
2. Write ``CODE_RATE``, ``CARRIER_RATE`` and ``PRN_TAPS`` of every channel (0x0100 + 4c + f).
3. Write the loop state of every channel, low half before high half (0x1C00 + 2c and 0x1C00 + 2c + 1).
4. Write ``LOOP_CTRL`` (gains and loop enable) and ``IRQ_ENABLE``.
5. Write ``CH_START`` with the channel mask and a start sample ahead of ``SAMPLE_COUNT`` by more than the frame takes (the testbench uses 160 samples).
6. Load the heading table, 1,024 words at 0x0400 + h, which takes about 3 ms at 20 MHz.
7. Write the seven ``COEF`` pairs and ``ENG_REF``, then write 1 to ``ENG_COMMIT``.
8. Write ``EPOCH_PERIOD``, then write 1 to ``EPOCH_CTRL`` and to ``ENG_CTRL``.

The table may also be loaded before the channels start. It must be complete before the engine is enabled, because the host is refused the table while the engine runs.

9.2 At each epoch
-----------------

When ``irq`` rises for ``IRQ_STATUS.RESULT``, a new result and score map are published and held. The host then does the following:

1. Read ``IRQ_STATUS``. ``OVERRUN`` (bit 1) shows that a later run was dropped because the map was still held.
2. Read ``RESULT_BIN``, ``RESULT_SCORE``, ``RESULT_CYC0`` and ``RESULT_CYC1``, and any score words it needs, which stay unchanged while the map is held. Read any ``SNAPSHOT`` words it needs before the next epoch, because ``SNAPSHOT`` is taken again at each run start, also while the map is held.
3. Write 1 to ``IRQ_STATUS`` bit 0 to release the bank, with bit 1 set as well if ``OVERRUN`` was read. The write releases the map only if ``RESULT`` reads 1 when it reaches the core (*NANYUKI-HDG Ports, Registers and Timing*, section 6.3).
4. Read ``STICKY`` from time to time and clear what it shows.

The release must come before the next run ends, or that run's result is dropped. The host therefore has about one epoch period for steps 1 to 3. A full score map is 1,024 read frames, about 3.4 ms at 20 MHz, which is more than the 1 ms period at the reset value of ``EPOCH_PERIOD``.

A new coefficient set is written to ``COEF`` and ``ENG_REF`` and committed with ``ENG_COMMIT``, and it takes effect at the next epoch's snapshot. ``STATUS`` bit 2 is set while the commit is pending, and coefficient writes in that time are refused.

9.3 Memory BIST
---------------

The test runs only while the channels, the epoch timer and the engine are disabled and idle (*NANYUKI-HDG Ports, Registers and Timing*, section 6.4). The host prepares and starts it as follows:

1. Write 0 to ``CH_ENABLE``. An armed start cannot be withdrawn, so if ``STATUS`` bit 3 is set, the host waits until it clears, at most 65,536 samples (2.6 ms), and writes 0 to ``CH_ENABLE`` again.
2. Write 0 to ``EPOCH_CTRL`` and ``ENG_CTRL``, and wait until ``STATUS`` bit 0 reads 0. A run in progress completes within 7,189 cycles (70.3 us).
3. Write 1 to ``MBIST_CTRL`` and read ``STICKY``. If ``MBIST_REFUSED`` (bit 3) is set, a condition did not hold, for example a record still in the slave loop, and the host clears the bit and writes the start again.

The run takes 10,246 core cycles, about 100 us (*NANYUKI-HDG Design Specification*, section 6.6.3). During the run ``bist_pass`` and ``bist_fail`` are low, memory window accesses and enable writes are refused, and other registers are served. At the end ``IRQ_STATUS.MBIST_DONE`` is set, the pads show the result, and ``MBIST_STATUS`` gives the fail flag of each macro.

The test leaves background 0 in every macro. The host therefore reloads the heading table and every channel's loop state before tracking resumes, and then repeats steps 5 and 8 of section 9.1. The channel registers, the coefficient set and the other registers keep their values. The dump and score windows read 0 until they are written again, while the result registers keep the last result.
