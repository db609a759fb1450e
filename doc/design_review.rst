.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

=========================
NANYUKI-HDG Design Review
=========================

1. Scope
========

The plan was reviewed before design work against the requirements only, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the plan and requirements followed. Each finding below held for the plan, and the design carries its fix. The covering test names a run of the sign-off testbench (``+test=NAME``) or a flow run recorded under ``runs/``.

2. First review
===============

The table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Read data cannot reach MISO in the frame. The request crossing and the ready crossing need about 125 ns after the last address bit, and the first data bit leaves 25 ns after it.
     - Read frames carry an 8-bit turnaround. Read data is held in ``clk_core`` with a ready toggle that qualifies the MISO load.
     - ``spi``, ``reset``
   * - R2
     - high
     - Clearing the whole SPI domain on select high drops or duplicates a write whose crossing is still in flight.
     - Select clears only the bit counter and shift register. The toggle, held command and ready synchronizer are reset by the core reset only.
     - ``spi``
   * - R3
     - high
     - A synchronized SPI-domain reset needs SCLK edges, so the first two bits of each frame are lost.
     - The frame logic is cleared asynchronously by select and released without a synchronizer. The release is timed as a recovery check from ``spi_cs_n``.
     - ``spi``, ``reset``, and the recovery slack in the ``func`` timing run
   * - R4
     - medium
     - The single-port loop state gets a read and a write in one cycle when same-slot channels dump four cycles apart, and a stall breaks the latency bound.
     - Reads win. Writes wait in a queue of ``NUM_CHANNELS`` entries, and a read that hits a queued entry takes the queued value.
     - ``contention``
   * - R5
     - high
     - The loop has no spare cycle, and a one-stage arctangent does not fit the period.
     - Products and sums share one stage, the arctangent takes two, and the offset reaches the channel by cycle 7.
     - ``workload`` (``bench_offset_latency_cycles``) and placed timing of the loop path
   * - R6
     - medium
     - A host access to the table or the active score bank cannot complete during a 110 us sweep.
     - Such accesses are refused while the engine runs, with a sticky status bit.
     - ``engine``
   * - R7
     - low
     - A bank swap tears a score map that the host is reading over 3 ms of SPI traffic.
     - The banks swap only after the host releases the map by clearing the interrupt, and an overrun is flagged.
     - ``engine``
   * - R8
     - medium
     - Starting or ending MBIST while the datapath runs breaks the macros' BIST enable rule.
     - MBIST starts only with channels, timer and engine disabled and idle. The sequencer idles the BIST enables around each change of BIST enable.
     - ``mbist``
   * - R9
     - high
     - The planned die cannot hold a 1,900 um core inside the pad ring.
     - The die is derived from the core and the pad ring, about 2,600 um square.
     - Chip floorplan run in ``runs/``
   * - R10
     - medium
     - Sixteen channels do not fit the twelve-channel floorplan.
     - Not applicable, since the first synthesis set ``NUM_CHANNELS`` to 8. The floorplan is redrawn from the same rules for two partitions.
     - Run record *First synthesis and size*, and the chip placement run

3. Second review
================

The table lists the findings of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Swapping banks only at an epoch lets the next sweep overwrite the map that the host is reading, or gives the host a map one epoch older than the result.
     - The swap is decided at the end of each sweep. A held map leaves the new result unpublished with an overrun flag, and the next sweep reuses the unpublished bank.
     - ``engine``
   * - S2
     - high
     - A frame that begins in reset and continues after it is read from its ninth bit on as a new write frame.
     - A frame-valid flag, cleared by the chip reset and set only at a frame's first edge, blocks the frame to its end.
     - ``reset``
   * - S3
     - medium
     - A sweep mixes old and new line-of-sight coefficients when the host rewrites them around an epoch.
     - The engine works from a copy loaded at the snapshot only after a commit and unchanged during the sweep. Shadow writes while a commit is pending are refused.
     - ``engine``
   * - S4
     - medium
     - A host write to a channel's loop state is overwritten by a loop update computed from the old state.
     - The host write waits until no update of that channel is in the loop pipeline or the write queue.
     - ``contention``
   * - S5
     - medium
     - Memory and enable writes are not blocked during the MBIST run, so table writes are lost silently.
     - From an accepted start until one cycle after BIST enable falls, window accesses and enable writes are refused with a sticky status bit.
     - ``mbist``

4. Review of the changed floorplan
==================================

The middle SRAM row was changed to one macro against each core edge, with a 331 um passage between them (*NANYUKI-HDG Chip Floorplan*, section 1.2). The changed floorplan was reviewed against the requirements and that document only, with macro and pad sizes from the PDK's LEF views. Positions are die coordinates in um. The last column names the run that covers each finding, or must cover it.

The table lists the findings of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The loop state (x 1,465.44 to 2,249.92, y 1,118.88 to 1,237.66) now stands across the straight path of the 255 nets between the register file, at the east end of the lower band, and the slave loop above the row. A 250 um hop at x = 2,100 becomes 1,520 um through the passage (635 um west, 250 um up and 635 um back), which is the detour that section 1.2 names as the cause of the first sign-off's worst paths. The 30.08 um between the loop state and the east pads holds 124 vertical Metal2 and Metal4 tracks, which the east pads also use, so at least 131 of these nets must take the passage.
     - Bound the register file to the lower band under the passage (x 1,135 to 1,465), or place it north of the middle row, east of the second partition and beside the SPI pads.
     - The placer drew the register file to the passage instead. On the placement of the changed floorplan 10 register file nets cross to the slave loop, between 942 and 1,307 um, and 5 of them have a macro under their mean pin x (``runs/chip_connections.rst``, second section). The routed chip sign-off judges the rest.
   * - F2
     - medium
     - The passage was placed from the first placement's crossings, but by the same counts at least 170 of the 352 crossing nets (48%) crossed west of 800 um or east of 1,200 um from the core's west edge, where the slave dump or the loop state now stands. The part of the 800 to 1,200 um window east of 1,115 um also lies over the loop state. A net that crossed 100 um from the west edge now runs 2 x 684 = 1,368 um out of its way. The change also puts the slave loop wholly above the row, and its pairs with the engine and the register file alone give up to 601 crossing nets against the 352 measured.
     - Derive the passage position and width again from a crossing count on a placement of the changed floorplan, and state the longest detour in section 1.2.
     - The count on the changed floorplan's placement gives 266 crossing nets, 149 of them under a macro, against 352 and 341 before (``runs/chip_connections.rst``). The routed chip sign-off judges the detours.
   * - F3
     - low
     - Section 3 places the SPI frame logic beside the SPI input pads, and section 1 places SPI in the lower band. With the pads spread evenly on the 2,600 um die, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` stand at y = 2,163, 2,006 and 1,849, while the lower band ends at y = 1,109 (middle row less its halo), 740 to 1,054 um further south, with the loop state now closing the east side between them. No SPI timing failure follows from the stated budgets, so the fault is that the placement is undefined.
     - Place the frame logic in one stated region, beside its pads together with the register file of F1, and correct the other section.
     - The ``func`` timing run of the placed, changed floorplan (``clk_spi`` paths and both crossings).
   * - F4
     - low
     - Section 3 spreads the pads over 2,050 um between the corner cells with 84 um gaps. On the 2,600 um die the corner cells stand 140 um in (seal ring and bond pad) and are 1,960 um apart, so 12 x 80 + 13 x 84 = 2,052 um does not fit. The figures belong to the earlier 2,690 um die (1,990 + 700).
     - The figures are corrected to 1,960 um and gaps of 76.9 um.
     - Pad coordinates of the chip floorplan run, and the DRC of the chip sign-off.
   * - F5
     - low
     - Score bank 1 ends at x = 2,218.61 (1,533.12 + 685.49), 31.63 um from the core's east edge. Less its 10 um halo the strip is 21.63 um wide, under the 77.8 um least row, so its rows are removed and the register file cannot reach down to the core edge there.
     - The strip is described as a routing channel only.
     - Row segments of the placed database in the chip placement run.

No fault was shown in the other classes. The macro positions, the 330.56 um passage (784.48 to 1,115.04 um from the core's west edge), the band heights of 381.97, 217.64, 540.5 and 60.5 um, and the 1,867.62 um south row all recompute from the LEF sizes and the stated margins. The passage holds about 1,370 vertical Metal2 and Metal4 tracks, which leaves about 770 beyond the 601 nets of F2 for the BIST and configuration wiring, whose net count the floorplan does not give. The longest BIST wire, from the foot of the passage around the second partition to the far data pin of master dump 1, is about 1.9 mm, and the slave loop reaches the first partition over about 1.3 mm. The floorplan gives no per-stage budget against which these lengths could fail the 9.775 ns cycle. The ``clk_core`` pad (x = 1,378) enters between the master dumps, and its trunk reaches the lower band through the passage. The power grid, the IR shares of 2% at the top and 1% in the partitions, and the scan chain ends gave no failing case. The drop fed from the pads is still unanalysed, as the floorplan states.
