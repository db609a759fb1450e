.. ============================================================================
.. own_checks.rst
.. Project checks across the two levels
.. ============================================================================

====================================
Project checks across the two levels
====================================

The chip has two levels, the top ``nanyuki_chip`` and two copies of the hardened partition ``nanyuki_correlator`` (``g_corr[0].u_corr`` and ``g_corr[1].u_corr``). Sign-off judges each level on its own, with the partition as a Liberty view at the top, so four figures that span the levels are the project's own: flat timing through both copies, utilization of every level over the chip's core, the static drop shared between the levels, and the scan chain lengths through the top and both copies. ``make checks`` (``flow/checks.mk``) runs all four on the final databases and fails if any fails. Each check prints its figures, exits with status 1 on a failure, and also fails when an input is missing or a line of a report cannot be read.

The chip's final database, netlist and SPEF did not exist yet, and the chip's sign-off had not run its ``ir`` check, so no check has been run on the chip's final state. The figures below come from the correlator's final files (``build/correlator/final.odb``, ``final.v``, ``final.spef``) and from copies of the chip's databases in ``build/h2/``. The chip's netlist and SPEF for those copies were written by ``write_verilog`` and ``estimate_parasitics -placement -spef_file``, so the top's parasitics are estimates from placement, not extraction. The tree was at commit ``00bd1f8`` with changes to the chip's flow in progress.

1. Checks and commands
----------------------

The table lists each check and its command. Paths are arguments, so each can be pointed at any level's files (``make check-utilization CHECK_CHIP_DB=...`` and so on).

=============  ========================  ==================================================
Check          Target                    Script and arguments
=============  ========================  ==================================================
Flat timing    ``check-flat-timing``     ``scripts/flat_timing/run.sh``, with the chip
                                         netlist and SPEF and the partition netlist and SPEF
Utilization    ``check-utilization``     ``scripts/checks/utilization.py`` (``openroad
                                         -python``), with the chip and partition databases
IR share       ``check-ir-share``        ``scripts/checks/ir_share.py``, with the
                                         partition's and the top's ``report.json``
Scan balance   ``check-scan-balance``    ``scripts/checks/scan_balance.py`` (``openroad
                                         -python``), with the chip and partition databases
=============  ========================  ==================================================

2. Flat timing
--------------

Each mode (``chip_func.sdc``, ``chip_shift.sdc``, ``chip_mbist.sdc``) is timed at one corner per OpenSTA session, setup at the slow corner and hold at the fast one, six sessions in all and at most four at a time. A session reads the standard-cell, pad and SRAM Liberty of its corner (the files of ``flow/chip/config.mk``, SRAM fast views at -55 C), the chip's netlist and the partition's netlist, links ``nanyuki_chip``, reads the chip's SPEF and the partition's SPEF once for each copy with ``read_spef -path``, then the mode's SDC with ``::clock_tree_built`` set, and propagates every clock. The partition is therefore timed from its own gates and wires, not from its Liberty view. A session fails on negative slack, on a cell without a timing view, on a loaded net without parasitics, on an SDC name that matches nothing in the flat netlist, and on port register skew beyond the budgets (below). ``run.sh`` prints one line for each mode and corner, the five worst paths of each, and the clock arrivals, into ``build/flat/summary.txt`` as well, with the full paths in ``build/flat/MODE_CORNER_paths.rpt``.

The SPEFs are the nominal extraction scaled by ``scale_spef.py`` as ``flow/common/views.tcl`` scales it, capacitance by 1.12 at slow and 0.88 at fast. The scaled partition SPEF holds 61.0742 pF at slow and 47.9869 pF at fast, the same totals as ``build/correlator/views_slow.spef`` and ``views_fast.spef``. A SPEF path containing ``CORNER`` is read as written for each corner instead, for SPEFs extracted per corner. The two levels' SPEFs join at the partition pins. On the placed copy, the top register driving ``offset_value[0]`` saw 0.144 pF without the partition SPEFs and 0.157 pF with them, the partition's share of that net added to the top's driver.

The pad ring's bond pads, corners and I/O filler (268 cells) have no timing view and are counted apart. A driver without parasitics is accepted only where its net has no load (472 at the clock-tree stage, the clock trees' dummy loads and unused SRAM outputs) or on the board side of a pad (30 nets, which join their bond pads by abutment and whose load is the SDC's). Every other unlinked cell or unannotated driver fails the session.

Every port budget in ``correlator_func.sdc`` counts from the mean clock arrival at the partition's registers, which places the top's register on each path at that mean. A budget is the register's delay and the wire, plus 0.5 ns for the top's placement, rounded up to 0.5 ns, and holds no term for skew. A top register that launches late or captures early against a copy's mean takes its skew from that 0.5 ns, so the budgets allow 0.5 ns of skew at the slow corner. The minimum budgets are the launching register's own clock-to-output and carry nothing for skew, and the partition's hold was repaired with a margin of 0.05 ns, so a top register may launch early or capture late by 0.05 ns at the fast corner. The check judges func and mbist against these two figures. The shift budgets are the tester's 10 ns, so shift is reported and not judged. The port registers are the top's registers (and the other copy's) that launch into a copy's pins or capture from them, and the copy's registers behind its pins, the reset and shift enable left out since they reach every register.

On the clock-tree copy (``build/h2/chip_cts.odb``, the chip's ``cts.odb`` of that run, sha256 ``07a1a06f``) the check failed in every session::

   mode   corner check     wns_ns     tns_ns endpoints unlinked unannotated  verdict
   func   slow  setup     -2.061     -9.864         8        0           0  FAIL
   func   fast  hold      -0.031     -0.107         4        0           0  FAIL
   shift  slow  setup     -1.572     -1.572         1        0           0  FAIL
   shift  fast  hold      -1.007    -36.560       290        0           0  FAIL
   mbist  slow  setup     -2.061     -9.864         8        0           0  FAIL
   mbist  fast  hold      -0.031     -0.107         4        0           0  FAIL

The func and mbist setup misses end on output pads, among them the four ``scan_out`` ports, fed straight from ``g_corr[1].u_corr``'s scan outputs against a functional budget of 2 ns (-1.900 to -2.061 ns), and ``bist_pass`` (-0.746 ns). The shift misses are the front-end inputs and ``rst_n`` at a minimum input delay of 0 against registers behind 1.3 ns of tree, and ``spi_miso``. These are top paths. The func hold miss runs between the copies, on a path that the partition's own timing never sees, from ``g_corr[0].u_corr``'s scan outputs to ``g_corr[1].u_corr``'s scan inputs::

        2    0.026    0.020    0.085    0.784 ^ g_corr[0].u_corr/clkbuf_0_clk/X (sg13g2_buf_8)
                      0.020    0.001    1.098 ^ g_corr[0].u_corr/stage_mix[151]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                      0.026    0.000    1.349 v g_corr[1].u_corr/queue[139]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
        2    0.026    0.029    0.268    1.137 ^ g_corr[1].u_corr/clkbuf_0_clk/X (sg13g2_buf_8)
                      0.021    0.001    1.492 ^ g_corr[1].u_corr/queue[139]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                       -0.031   slack (VIOLATED)

The top's leaf buffer drives the second copy's clock pin through a long wire, and the copy's root buffer takes 0.268 ns against 0.085 ns in the first copy, so the second copy's registers arrive late. The table gives the clock arrival in func mode, in ns: each copy's mean, the top's mean less the copy's, and the range of the port registers against the copy's own mean.

==========  ==================  ======  ==========  ==================  ==================  ==============
Corner      Copy                Mean    Top - copy  Top launch          Top capture         Behind pins
==========  ==================  ======  ==========  ==================  ==================  ==============
slow        ``g_corr[0]``       2.885   +0.003      -0.135 to +0.154    -0.038 to +0.402    -0.009 to +0.019
slow        ``g_corr[1]``       3.275   -0.387      -0.526 to -0.278    -0.557 to -0.310    -0.009 to +0.019
fast        ``g_corr[0]``       1.235   +0.049      -0.021 to +0.151    +0.012 to +0.261    -0.004 to +0.010
fast        ``g_corr[1]``       1.489   -0.205      -0.275 to -0.152    -0.282 to -0.149    -0.004 to +0.010
==========  ==================  ======  ==========  ==================  ==================  ==============

The top's 3,601 ``clk_core`` registers arrive at a mean of 2.888 ns (slow) and 1.284 ns (fast). A top register captures 0.557 ns before the second copy's mean at slow, beyond the 0.5 ns, and at fast the top launches 0.275 ns before the second copy's mean and captures 0.261 ns after the first copy's, beyond the 0.05 ns. The top's tree must put both copies' pins at the top's own arrival less the partition's insertion delay. On the placed copy (no top tree, ``build/h2/chip_place.odb``) the same run gave setup -52.822 ns, which only shows that an unbuffered clock net is timed.

3. Utilization
--------------

The specification's target is 56%. The project reads it as 54% to 57% of the chip's core, counting the standard cells of every level without fill and decap (the LEF class CORE SPACER) and the SRAMs, with each partition copy counted by its cells, not its area.

==============================  ==================  ==================
Term (um2)                      Placed copy         Clock-tree copy
==============================  ==================  ==================
Top standard cells              422,855.0 (23,953)  447,948.1 (25,183)
``g_corr[0]`` standard cells    204,412.1 (9,724)   204,412.1 (9,724)
``g_corr[1]`` standard cells    204,412.1 (9,724)   204,412.1 (9,724)
SRAM macros (7)                 1,155,083.1         1,155,083.1
Total                           1,986,762.4         2,011,855.5
Chip core                       3,605,060.4         3,605,060.4
Utilization                     55.11%              55.81%
==============================  ==================  ==================

The partition's cell area matches sign-off's ``cell_area_um2`` of 204,412 for the correlator. Routing and fill at the top are still to come.

4. IR drop share
----------------

Sign-off's ``report.json`` gives the drop of each supply net as an item of the ``ir`` check, named ``drop/NET`` with a text such as ``0.072583 % (at most 1), 0.871 mV at ...``. The script reads those items from the partition's and the top's reports and requires VDD and VSS in both. The sum is implied by the two shares (1% and 2% make 3%), so it fails only together with one of them, and is printed for the record.

``build/signoff/correlator_full/report.json`` gives VDD 0.072583% and VSS 0.07625% for the partition. ``build/signoff/chip/report.json`` holds no ``ir`` check yet, so the check fails::

   ir_share.py: FAIL (build/signoff/chip/report.json has no ir figures (not run))

The default partition report, ``build/signoff/correlator/report.json``, is from a partial run without ``ir`` and fails the same way. With the correlator's report given for both levels, only to exercise the table, the sums were 0.1452% (VDD) and 0.1525% (VSS) and the script passed. That is not a figure of the chip.

5. Scan balance
---------------

Chains are traced from ``scan_in[i]`` through the pads, buffers and hold delay cells to each scan input (SCD), and at a copy's ``scan_in[i]`` pin through the partition's own segment, traced in the partition's database, to the ``scan_out`` it leaves by. Every scan flop of both databases must be on a chain. The table gives a copy of the newer ``stitched.odb`` (sha256 ``3573d005``), in which each chain ends on one top flop after the partitions. The placed and clock-tree copies have top segments of 925, 926, 926 and 926 flops with no end flop, and the same totals.

=======  =====  ==========  ==========  ==========  =========
Chain    Top    g_corr[0]   g_corr[1]   Top, end    Total
=======  =====  ==========  ==========  ==========  =========
0        924    530         530         1           1,985
1        925    531         531         1           1,988
2        925    530         530         1           1,986
3        925    531         531         1           1,988
=======  =====  ==========  ==========  ==========  =========

The longest chain is 0.15% longer than the shortest, against 5%.

6. Failures on bad inputs
-------------------------

Each check was run once on inputs broken on purpose. The broken databases were made by a scratch OpenDB script from the copies in ``build/h2/``, the broken netlist and SPEF by editing copies of the partition's, and the broken reports with ``jq``, all under ``build/h2/bad/``. Every run below exited with status 1.

===============  ================================================  ===============================================================
Check            Bad input                                         Result
===============  ================================================  ===============================================================
Flat timing      one partition cell's master renamed               ``FAIL 2 cells without a timing view:``
                 (``sg13g2_nand2_9``)                              ``g_corr[0].u_corr/_05558_ (sg13g2_nand2_9), ...``
Flat timing      three loaded nets deleted from the partition      ``FAIL 6 loaded nets without parasitics: ...``
                 SPEF
Flat timing      a false path to a pin that does not exist added   ``FAIL ...: 2 warnings of names that match nothing in the flat
                 to ``chip_func.sdc`` (session run directly)       netlist``
Flat timing      the partition netlist given as the chip's         ``no result, exit status 1`` and ``nanyuki_chip is not a
                                                                   verilog module``
Flat timing      ``build/chip/final.spef``, which does not exist   ``flat_timing: FAIL (chip SPEF for slow from ...)``
Utilization      one 1024 x 32 two-port SRAM removed               ``utilization.py: FAIL (48.48% outside 54% to 57%)``
Utilization      partition database missing                        ``utilization.py: FAIL (build/h2/missing.odb missing)``
IR share         partition VDD set to 1.2%                         ``FAIL (VDD 1.2% in correlator, at most 1.0)``
IR share         top VSS set to 2.5%                               ``FAIL (VSS 2.5% at chip, at most 2.0)``
IR share         top without ``drop/VDD``                          ``FAIL (VDD has no figure in the top report)``
IR share         an item text replaced by ``n/a``; a truncated     ``unread ir item drop/VSS: n/a``; the JSON error; the missing
                 file; a missing file                              file
Scan balance     one top flop's scan input cut in chain 2          ``FAIL (broken chain: chain 2 stops after 300 flops)``
Scan balance     200 top flops moved from chain 0 into chain 1     chains of 1,785, 2,188, 1,986 and 1,988, ``FAIL (longest chain
                                                                   22.58% over the shortest)``
Scan balance     one partition flop's scan input cut               ``FAIL (broken chain: nanyuki_correlator segment 0 stops after
                                                                   241 flops)``
===============  ================================================  ===============================================================

7. Not run
----------

- Sections 2 to 5 were written before the chip was routed, on placement estimates of the top's parasitics. Section 8 gives the figures on the routed chip with its extracted SPEF.
- Flat timing has not passed on any input, so its pass verdict has not been seen.
- The skew allowances rest on the derivation written in ``correlator_func.sdc``. If the budgets are derived again, the two figures in ``flat_timing.tcl`` change with them.

8. Figures on the routed chip
-----------------------------

All four checks were run on the final databases of commit ``e900ef4`` (``build/chip/final.odb``, ``final.v`` and ``final.spef``, with the partition's final files) and on the two sign-off reports of that commit. Utilization, IR share and scan balance pass. Flat timing fails::

   mode   corner check     wns_ns     tns_ns endpoints unlinked unannotated  verdict
   func   slow  setup     -4.880    -61.222        88        0           0  FAIL
   func   fast  hold      -0.283    -45.784       324        0           0  FAIL
   shift  slow  setup     -0.444     -0.444         1        0           0  FAIL
   shift  fast  hold      -0.751    -88.854       512        0           0  FAIL
   mbist  slow  setup     -4.880    -61.222        88        0           0  FAIL
   mbist  fast  hold      -0.283    -45.784       324        0           0  FAIL

   utilization 56.50% (band 54% to 57%)
   rail      partition %      top %    sum %
   VDD          0.072583    0.93342   1.0060
   VSS           0.07625      0.819   0.8952
   longest 1988, shortest 1985, 0.15% longer (limit 5%)

The worst setup path is the one that sign-off reports at the top (``ch_run[5]`` to ``u_register_file.mbist_starting``, -4.880 ns), so the partitions add no setup miss of their own. At the slow corner the first partition's registers arrive 0.29 ns and the second's 0.73 ns after the top's mean of 2.16 ns, against the 0.5 ns that the port budgets allow, and the top captures from the second partition up to 1.0 ns early.

9. Grid electromigration
------------------------

The specification requires the supply grid to stay within the DC electromigration limits. Sign-off's ``ir`` check solves each rail as a resistor network and writes the current of every resistor to ``VDD.current.csv`` and ``VSS.current.csv`` in ``build/signoff/LEVEL/ir/``, but it does not judge these currents. ``scripts/checks/em_grid.py`` (target ``check-em``, run by ``openroad -python``) reads the tables together with each level's final database and holds every resistor to the kit's limit.

A resistor on one layer is a piece of wire. Its width is measured across the current, which runs along the larger of the segment's x and y extents, on the widest shape of the net that holds both ends. The grid's own shapes (special wires, via metal and the block's pins) are searched first. The pins of cells, macros, pads and partitions are used only where no grid shape holds the segment, because a cell's pin stub beside a rail would otherwise read as a wide wire. Where the two ends lie in two touching shapes, the narrower shape is taken. A resistor between two layers is a via. The solver keeps a via array as one resistor when it spans less than ten routing pitches (at most 10 um), and splits a larger array into one resistor per cut. It then merges nodes within half that pitch and adds up the cuts of resistors that end on the same nodes. The script divides the current by the full cut count of a small array and by one cut for a large array, and takes the fewest cuts among the vias that a segment can stand for. The figure per cut is therefore an upper bound. The check fails on a segment that matches no shape, on a line that cannot be parsed, on a table that does not end with a full line or whose row count differs from the resistor count in the solver's log beside it, and on a missing file.

The limits come from the SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current Densities). Condition A.v of its Attachment A (section 4) states that they hold for 11 years at 105 C with fewer than 0.01% failures. The tech LEF's ``DCCURRENTDENSITY`` values are the same, but the LEF has no narrow-wire rule and no value for Cont. The table lists the limits.

==========================  ============  ==================================
Layer                       Limit         Narrow wire
==========================  ============  ==================================
Metal1                      1 mA/um       0.36 mA up to 0.36 um wide
Metal2 to Metal5            2 mA/um       0.6 mA up to 0.3 um wide
TopMetal1                   15 mA/um
TopMetal2                   16 mA/um
Via1 to Via4                0.4 mA/cut
TopVia1                     1.4 mA/cut
TopVia2                     10 mA/cut
==========================  ============  ==================================

The specification's targets hold at 125 C, and the process specification gives neither a limit at 125 C nor a rule to derate its 105 C figures. The script carries them to 125 C by Black's equation, with the activation energy of 0.9 eV and current exponent of 2 that are usual for aluminium-copper lines. That is the project's assumption, not the kit's, and it gives a factor of 0.500 on every limit. A first version of the script judged the 105 C figures alone and ended with FAIL for the missing derating; its output is kept below, and the highest use of a 105 C limit, 23.83%, is 47.69% of the derated limits.

The tables and the databases (``build/chip/final.odb``, ``build/correlator/final.odb``, identical to the copies that sign-off analysed) are those of the chip sign-off run of commit ``e900ef4``. Sign-off's analysis is static, at 1.2 V, with the power of each instance from the typical corner (``typ_1p20V_25C``) on the workload test in func mode, 70.66 mW for the chip and 19.31 mW for the correlator. ``make check-em THREADS=2`` judged 554,793 segments in about 33 s and printed, among others::

   level       rail layer     segments     worst   limit unit     use % margin %  worst at, shape
   chip        VDD  Metal1      168291    0.3300   1.385 mA/um    23.83    76.17  (378.910, 1262.520) Metal1 to (379.005, 1263.020) Metal1, cell pin, 0.26 um
   chip        VDD  TopVia2       1553    1.9860  10.000 mA/cut   19.86    80.14  via at (335.420, 1505.055), via6_7_5000_13330_6_2_1960_1960, 1 cut(s)
   chip        VSS  Metal1      162627    0.2332   1.000 mA/um    23.32    76.68  (343.605, 1364.580) Metal1 to (347.290, 1364.580) Metal1, special wire, 0.44 um
   chip        VDD  223344 segments from build/signoff/chip/ir, matched to block pin 27, cell pin 10758, macro pin 5192, pad pin 130, special wire 170650, two shapes 6176, via 28524, via metal 1887
   highest use of the 105 C limits: 23.83%
   em_grid.py: FAIL (the kit's limits hold at 105 C and it gives no derating to the specification's 125 C)

The table gives the worst density of each layer in mA/um for wires and mA per cut for vias, and its margin to the 105 C limit. Against the derated limits each use doubles, so the tightest layer, chip VDD Metal1, uses 47.69% (``make check-em`` after the derating, ``em_grid.py: PASS``). Every segment of both levels was matched to a shape, and none exceeds its 105 C limit. The margins of Metal1 on the chip's VDD (a 0.26 um cell pin stub) and of Metal2 (0.29 um via metal) are taken against the narrow-wire current, which is 1.385 and 2.069 mA/um at those widths.

==========  ==========  =======  ==========  ========  ==========  ========
Level       Layer       Limit    VDD worst   VDD       VSS worst   VSS
                                             margin %              margin %
==========  ==========  =======  ==========  ========  ==========  ========
correlator  Metal1      1        0.1113      88.87     0.1073      89.27
correlator  Via1        0.4      0.0096      97.61     0.0099      97.51
correlator  Via2        0.4      0.0096      97.61     0.0099      97.51
correlator  Via3        0.4      0.0096      97.61     0.0099      97.51
correlator  Via4        0.4      0.0096      97.61     0.0099      97.51
correlator  TopVia1     1.4      0.0239      98.29     0.0249      98.22
correlator  TopMetal1   15       0.0000      100.00    0.0000      100.00
chip        Metal1      1        0.3300      76.17     0.2332      76.68
chip        Via1        0.4      0.0547      86.33     0.0560      86.00
chip        Metal2      2        0.0143      99.31     0.0146      99.29
chip        Via2        0.4      0.0505      87.37     0.0508      87.30
chip        Metal3      2        0.1502      92.49     0.1164      94.18
chip        Via3        0.4      0.0501      87.48     0.0512      87.20
chip        Metal4      2        0.1504      92.48     0.1165      94.17
chip        Via4        0.4      0.0553      86.19     0.0509      87.27
chip        Metal5      2        0.1502      92.49     0.1164      94.18
chip        TopVia1     1.4      0.0812      94.20     0.0718      94.87
chip        TopMetal1   15       1.1102      92.60     0.9351      93.77
chip        TopVia2     10       1.9860      80.14     1.8780      81.22
chip        TopMetal2   16       1.5250      90.47     1.2150      92.41
==========  ==========  =======  ==========  ========  ==========  ========

The correlator's tightest spots are on its Metal1 rails, at (398.81, 189.00) for VDD and (469.68, 389.34) for VSS. On the chip they are a cell's VDD pin at (378.91, 1262.52), the VSS rail at (343.61, 1364.58) beside a 1 x 12 via stack, and the TopVia2 arrays at (335.42, 1505.06) for VDD and (2256.26, 1531.72) for VSS, each counted as a single cut. In the correlator, TopMetal1 carries no current because its straps are the pins over which sign-off feeds the partition.

The check was run on broken copies of the tables in ``build/em/``, passed as make variables, and failed on each with exit status 1 from the script.

==============  ===================================  ===============================================================
Case            Bad input                            Result
==============  ===================================  ===============================================================
Over the limit  chip VDD, the worst TopMetal2        ``chip VDD TopMetal2 5686 1525.0000 16.000 mA/um 9531.25
                segment's current multiplied by      -9431.25``, ``FAIL (chip VDD TopMetal2: 1 segment(s) over the
                1000 (``EM_CHIP_IR=                  limit; ...)``
                build/em/bad_current``)
Truncated       correlator VSS cut off in            ``FAIL (build/em/bad_truncated/VSS.current.csv does not end
                mid-line                             with a full line)``
Short           correlator VDD cut to its first      ``FAIL (... holds 49999 segments, its log counts 57447
                49,999 rows                          resistors)``
Unparsed        correlator VDD, one current          ``FAIL (... line 2000 unparsed (could not convert string to
                replaced by ``n/a``                  float: 'n/a'): ...)``
Unmatched       correlator VDD, one Metal1           ``unmatched: Metal1 1``, ``FAIL (correlator VDD: 1 segment(s)
                segment moved to (0.5, 0.5)          matched to no shape; ...)``
Missing         a table directory or database        ``FAIL (build/em/missing/VDD.current.csv missing)``,
                that does not exist                  ``FAIL (build/em/missing.odb missing)``
==============  ===================================  ===============================================================

The following was not checked:

- The activation energy and current exponent of the kit's metal, which the kit does not give. The derating rests on the usual figures named above.
- Currents at the slow corner. The tables hold typical power at 1.2 V, and the leakage at 125 C is not in them.
- AC, peak and RMS currents, and every signal and clock net. Only the DC current of VDD and VSS is judged.
- IOVDD and IOVSS, and the pads' own current, which sign-off leaves out.
- The partition's TopMetal1 straps inside the partition, which sign-off treats as ideal supplies. At the top they appear only as the partition's pin shapes, and their current there is judged against those shapes.
- Metal inside cells, SRAMs and pads beyond their pin shapes, and Cont, which appears in no table.
- The exact cuts behind a merged via resistor. The figure per cut is an upper bound, as described above.
