.. ============================================================================
.. host.rst
.. SPI slave and register file
.. ============================================================================

6.4 Host interface
------------------

The host interface is made of two units. ``spi_slave`` receives SPI frames on the SPI clock, holds each completed command and hands it to ``clk_core`` with a request toggle. ``register_file`` runs on ``clk_core``, carries out one command at a time, answers from its registers or from one of the six memory windows, and returns read data that ``spi_slave`` sends back during the same frame. The SPI clock is ``spi_sclk`` in normal operation and ``clk_core`` in ``test_mode`` (wrapper ``clock_mux``, instance ``u_clock_mux``).

6.4.1 Frame logic
~~~~~~~~~~~~~~~~~

A 7-bit bit counter, a 47-bit shift register and two command flags are cleared asynchronously while ``spi_cs_n`` is high. MOSI is shifted in on every rising edge, and the counter stops at 64, so bits beyond the last never start a new field. The table gives the action at each rising edge of a frame, counted from 1.

==========  ================================================================================
Edge        Action
==========  ================================================================================
1           Frame valid is set, unless ``rst_n`` is low
8           Command byte decoded into the read and write flags (``0x03``, ``0x02``)
24          Address held and request toggle flipped, in a read frame
32          Read data loaded into bits 46 to 15 of the shift register if ready, in a read frame
56          Address and data held and request toggle flipped, in a write frame
==========  ================================================================================

MISO is driven by a flop on the falling edge, which takes bit 46 of the shift register only after rising edges 32 to 63 of a read frame whose data was loaded. MISO is therefore 0 outside the 32 data bits, including frames with extra bits. The flop is cleared while ``spi_cs_n`` is high, and MISO is also gated by frame valid.

6.4.2 Core reset and frame valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame valid is set only at the first rising edge of SCLK in a frame, when the bit counter is 0, and in this section a frame begins at that edge. The flag is cleared asynchronously by ``rst_n`` from its pad, ahead of the reset synchronizer. A frame that is under way when ``rst_n`` falls, or that begins while ``rst_n`` is low, therefore stays invalid to its end, never completes a command and never drives MISO. Reads of such a frame return 0, its writes are dropped, and no status bit is set.

The core leaves reset at edge R, the second ``clk_core`` edge after ``rst_n`` rises, and the release of frame valid comes within 9.775 ns of the rise at the pad (section 6.4.8), at least one core edge before R. A frame that begins within those 9.775 ns may be served or ignored. Every later frame is served, including one that begins before R and one that begins in the first ``clk_core`` cycle after R. A frame that begins before R completes its command at least 23 SCLK periods after its first edge, with the core out of reset, so no command reaches the core in reset.

The request toggle, the held command (write flag, 16-bit address, 32-bit data) and both synchronizers are reset by the synchronized core reset only. Their inputs equal their reset values until a command completes, so a release of the core reset near an SCLK edge changes none of them. Raising ``spi_cs_n`` never touches them, so a command that completed before ``spi_cs_n`` rose is carried out exactly once at any timing of the rise.

6.4.3 Command crossing
~~~~~~~~~~~~~~~~~~~~~~

The request toggle crosses into ``clk_core`` through ``sync_2ff`` (``u_request_sync``). ``host_cmd_valid`` is the exclusive OR of the synchronizer output and its delayed copy, a one-cycle pulse 2 to 3 core cycles after the toggle. The held command drives ``host_cmd_write``, ``host_cmd_addr`` and ``host_cmd_wdata`` directly. It is not synchronized, because it is loaded at the same edge as the toggle, used two core cycles later at the earliest, and kept until the next command completes at least 1.3 us later.

``host_cmd_done`` loads ``host_cmd_rdata`` into a ``clk_core`` register and copies the request toggle into a ready toggle. The ready toggle crosses back through ``sync_2ff`` (``u_ready_sync``) on the SPI clock, and the read data is loaded at edge 32 only when the synchronized ready toggle equals the request toggle. The comparison needs no edge detector, and an answer that arrives late cannot be mistaken for the answer to a later read.

6.4.4 Read turnaround budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SCLK runs only inside frames, so the answer must reach the ready synchronizer on the turnaround edges 25 to 32. The ready toggle must be in the first stage by edge 30, 300 ns after edge 24 at 20 MHz. A memory window answers ``L`` core cycles after its request cycle. Counting the synchronizer with one cycle lost to metastability, the request register and the read data register, the ready toggle changes at most ``(5 + L) x 9.775 ns`` after edge 24. The budget is therefore ``L <= 25`` (293 ns), which every window must meet. A register read is answered in the cycle of ``host_cmd_valid`` and is ready within 40 ns. If a window answers later, the frame returns 0 and the next command is served normally.

6.4.5 Register file pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command is decoded in the cycle of ``host_cmd_valid`` directly from the held address. Register writes take effect at the end of that cycle, and register reads are answered in it (``host_cmd_done`` and ``host_cmd_rdata`` are combinational). At the same edge the low 10 address bits, the write data and the write flag are copied into command registers, which then drive every window request, ``channel_config`` and the CH_START outputs. The table lists the command timing in core cycles, with cycle 0 the cycle of ``host_cmd_valid``.

==============================  ======================================================
Command                         Timing
==============================  ======================================================
Register read or write          ``host_cmd_done`` in cycle 0
Channel register write          ``channel_config.valid`` in cycle 1
CH_ENABLE, CH_START write       ``ch_enable_set``, ``ch_enable_clear``, ``start_arm`` in cycle 1
ENG_COMMIT, RESULT clear        ``eng_commit``, ``eng_release`` in cycle 1
MBIST start                     ``mbist_start`` in cycle 1
COEF write                      Shadow pair loaded at the end of cycle 1
Memory window access            Request ``valid`` in cycle 1, ``host_cmd_done`` in the cycle of the window's ``done``
==============================  ======================================================

A window request carries ``addr`` = host address minus the window base (the low 10 bits of the host address) and is a one-cycle pulse for exactly one window. Writes to the read-only windows are forwarded, and those units ignore them and answer. Only one window access is outstanding. The window whose access is outstanding is kept one-hot, and only its ``done`` is taken, with read data masked to that window. A new command replaces an outstanding access, which cannot happen when windows meet the budget of section 6.4.4.

The channel write ``0x0100 + 4c + f`` is broadcast with ``channel`` and ``field`` taken from address bits [5:2] and [1:0], for ``c`` below 8 and ``f`` below 3. A CH_ENABLE write pulses ``ch_enable_set`` with the written ones and ``ch_enable_clear`` with the written zeros, and ``sample_capture`` ignores a set for a channel that already runs. ``start_time`` and ``start_mask`` are valid only with ``start_arm``, which ``sample_capture`` uses to capture them.

The seven COEF shadow pairs (224 flops) are each loaded through their own ``clock_gate`` (``g_coef[p].u_gate``), because the bank is wide and rarely written. The gate's ``test_enable`` is tied to 0 until the scan flow connects it. The gate also opens while the core is in reset, for the same reason as in the ambiguity engine. All other registers use plain enables.

6.4.6 Status and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~

``IRQ_STATUS`` and ``STICKY`` are written one to clear, and a hardware set in the same cycle as a host clear leaves the bit set. The table lists the source of each bit.

======================  ========================================================================
Bit                     Set by
======================  ========================================================================
IRQ RESULT              ``eng_published``
IRQ OVERRUN             ``eng_overrun``
IRQ MBIST_DONE          ``mbist_done``
TABLE_REFUSED           The table window's ``done`` with ``refused``
COEF_REFUSED            A COEF or ENG_REF write while ``eng_commit_pending`` (the write is dropped)
EPOCH_SKIPPED           ``eng_epoch_skipped``
MBIST_REFUSED           A start of MBIST that section 6.4.7 refuses
MBIST_BLOCKED           A window access or an enable write during MBIST (section 6.4.7)
======================  ========================================================================

A host write of 1 to IRQ RESULT pulses ``eng_release`` one cycle later only if RESULT reads 1 in the cycle of the write. After a run whose map is not held, RESULT reads 1 from the cycle after ``eng_published``, so a write in the run's last cycle or in the cycle of ``eng_published`` sends no release, and the new map stays held with RESULT set. ``irq_out`` is a register that is loaded only while ``launch_slot`` is high, with ``(IRQ_STATUS & IRQ_ENABLE) != 0``. ``LOOP_LATENCY`` keeps the largest ``latency_value`` reported with ``latency_valid`` by any partition. A write clears it, and a report in the cycle of the write is kept. ``MBIST_STATUS`` bit 1 is set by ``mbist_done`` and cleared by the next accepted start.

6.4.7 Memory BIST start and block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``MBIST_CTRL`` pulses ``mbist_start`` only if all of the following hold in the cycle of the write, and otherwise sets MBIST_REFUSED:

- ``ch_running`` is 0 and ``start_armed`` is 0
- the EPOCH_CTRL and ENG_CTRL enables are 0
- ``eng_busy`` is 0 and ``loop_idle`` is 1
- no run is in progress (the block below is low)

The block is high from the cycle of ``mbist_start`` until ``mbist_block`` falls. The register file raises its own flag with ``mbist_start`` and drops it once ``mbist_block`` is seen high, so the block does not depend on the controller's delay. While the block is high, a window access issues no request and is answered at once with read data 0. A write of a 1 to CH_ENABLE, any CH_START write, and a write of 1 to EPOCH_CTRL or ENG_CTRL are dropped. Each of these sets MBIST_BLOCKED. Register reads, channel register writes and other register writes are served as usual.

6.4.8 Crossings and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints and the crossing check need the following facts. The table lists the crossings, all in ``u_spi_slave``.

===============================================  ==============  =============================================
From                                             Scheme          Qualified by
===============================================  ==============  =============================================
``request_toggle`` to ``u_request_sync``         synchronizer
``held_write``, ``held_addr``, ``held_wdata``    qualified       ``u_request_sync`` (``host_cmd_valid``)
``ready_toggle`` to ``u_ready_sync``             synchronizer
``read_data`` to the shift register              qualified       ``u_ready_sync``
``rst_n`` to the clear of ``frame_valid``        other           Release within 9.775 ns, before R
``u_reset_sync.stage2`` to ``clk_spi`` flops     other           Inputs at their reset values until a command
                                                                 completes
===============================================  ==============  =============================================

The held command is stable for at least 1.3 us around its use, but the path from it to ``clk_core`` flops (decode, read multiplexer, register enables) must settle within one core period, because the command is used two core cycles after the toggle. It needs a maximum delay of 9.775 ns rather than a false path. The path from ``read_data`` to the shift register has more than 300 ns.

The release of ``spi_cs_n`` clears the frame logic asynchronously and is timed as a recovery check to the first rising edge of SCLK, which has at least 3 ns. The clear reaches every flop of the frame logic through one inverter level, so the path stays short if the unit is placed beside the east SPI pads. The clear of frame valid comes from the ``rst_n`` pad, and its path is bounded to one core period (9.775 ns) in the functional and MBIST constraints, which puts its release before the first SCLK edge of any frame that begins after R. ``make check-reset-release`` times the release against that edge in both modes. The release is asynchronous to SCLK, so it can at most decide whether a frame whose first edge comes within 9.775 ns after ``rst_n`` rises is served (section 6.4.2). The release of the core reset is asynchronous to SCLK as well and changes none of the ``clk_spi`` registers that it clears (section 6.4.2). MISO is launched by a falling-edge flop. In ``test_mode`` every flop of the unit is clocked by ``clk_core``, and the MISO flop by its falling edge. The multicycle path from ``irq_out`` to the forwarded sample clock holds because ``irq_out`` changes only at the edge after ``launch_slot``, which the unit testbench checks on every cycle.

6.4.9 Size and results
~~~~~~~~~~~~~~~~~~~~~~

Each unit was synthesized with Yosys at eight channels on the slow corner library (1.08 V, 125 C), and both together were timed with OpenSTA without wires, with 5% late derate, 0.3 ns setup uncertainty and 1 ns of input and output delay at the unit boundary. The table gives the results.

===================================  ==========================================
Item                                 Result
===================================  ==========================================
Cells, ``spi_slave``                 394 (147 flops)
Cells, ``register_file``             1,311 (344 flops, 7 clock gates)
Cells, both flattened together       1,852
Worst ``clk_core`` slack             4.76 ns
Held command to ``clk_core`` flops   4.9 ns against 9.775 ns
===================================  ==========================================

The read multiplexer over about 600 register bits is the largest part of the register file after the COEF bank. The ``spi_slave`` figure includes 58 inverters that the flop mapping places on the ``spi_cs_n`` clear, one for each flop, because the library has only active-low clears.

The unit testbench (``tests/unit/host/host_tb.sv``) drives both units through SCLK at 20 MHz against behavioural models of the windows, the engine, the channel run control and the BIST controller. It covers the reset value of every register, every read-write register and output, the channel broadcast, every status bit with its source and its clear, a hardware set in the cycle of a host clear, each MBIST refusal condition alone and the block, and every window with its address offset. For the protocol it covers short, unknown and long frames (up to 192 bits), 48 back-to-back writes with ``spi_cs_n`` raised at the falling edge after the last bit in 16 phases against ``clk_core``, reads with a 3 ns select lead, window answers of 25 cycles in 16 phases and a late answer, a core reset inside a frame, a frame that begins in reset, MISO during reset, and frames in the first core cycle after reset. It ends with ``HOST UNIT PASS`` or ``HOST UNIT FAIL`` and fails on each of twelve single-line faults placed in the two units, among them a frame valid set on every edge, a counter that does not stop, a host clear that beats a hardware set and a missing block flag. It is built from the repository root with the following command, where the two cell models in ``tests/unit/host`` replace the kit's cell file.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module host_tb -Mdir build/unit_host/obj \
     rtl/nanyuki_pkg.sv rtl/sync_2ff.sv rtl/clock_mux.sv rtl/clock_gate.sv \
     rtl/spi_slave.sv rtl/register_file.sv tests/unit/host/*.sv
   build/unit_host/obj/Vhost_tb
