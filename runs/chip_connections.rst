.. ============================================================================
.. chip_connections.rst
.. Nets between the chip's units and across its SRAM rows
.. ============================================================================

======================================================
Nets between the chip's units and across its SRAM rows
======================================================

``scripts/floorplan/connections.py`` counts the signal nets between the chip's units in the synthesized netlist and, on a placed database, the nets that cross each SRAM row. It was run on the floorplan database and on the placed chip of commit ``4cb0e98``::

   openroad -python -no_init -no_splash -threads 2 -exit scripts/floorplan/connections.py build/chip/floorplan.odb
   openroad -python -no_init -no_splash -threads 2 -exit scripts/floorplan/connections.py build/chip/place.odb --rows

Each run took under 6 s. The figures below come from their outputs (``build/conn/floorplan.txt`` and ``build/conn/place_rows.txt``).

Units
=====

An instance belongs to the first component of its name (``u_slave_loop`` and so on). Every SRAM and partition is a unit of its own, and pads are one unit. Only 3,513 cells of the netlist carry a unit prefix. The other 16,877 (the ``_N_`` cells of synthesis and the flops named after top-level nets, such as ``snapshot``, ``offsets`` and ``eng_coef``) take the unit that most of the already attributed cells on their nets belong to. That vote spread through the netlist in seven rounds and left no cell without a unit. Clock nets (13) are those of CLOCK type or feeding a clock pin, which takes in ``clk``, the gated clocks and the SPI clock mux output. Scan pins are not counted, because the chain order follows placement.

The vote gave these totals on the floorplan database::

   unit                by name  by vote  total
   u_slave_loop           1234     9398  10632
   u_ambiguity_engine     1307     5430   6737
   u_dump_store            645      583   1228
   u_spi_slave              99      327    426
   u_register_file          48      366    414
   u_mbist_controller       21      222    243
   u_sample_capture         42      181    223

The slave loop's total is about three times the design specification's estimate of 3,500 cells, and the register file's is far below what its coefficient and configuration registers alone need. The vote hands almost every flop named after a top-level net to the slave loop (all of ``snapshot``, ``offsets``, ``master_record``, ``host_cmd_wdata`` and the ``rsp_*`` registers), because the slave loop has the most named cells near them. Pairs that include the slave loop are therefore overstated, and those of the register file and the SPI slave understated.

Nets between units
==================

The heaviest pairs in the netlist are listed below (a net counts once for each pair of units on it)::

   ambiguity_engine        slave_loop   346
   ambiguity_engine            score0   284
   ambiguity_engine            score1   284
   register_file           slave_loop   255
   dump_store                 master1   218
   loop_state              slave_loop   212
   dump_store              slave_dump   204
   dump_store                 master0   197
   corr0                   slave_loop   188
   corr1                   slave_loop   188
   ambiguity_engine             table   142
   dump_store              slave_loop   140
   ambiguity_engine     register_file   109
   sample_capture          slave_loop   107
   slave_loop               spi_slave   102

The SRAMs' own pairs are as the plan has them: the engine with the table and both score banks, the dump store with the three dump macros, and the slave loop with the loop state. Among the logic units the engine and the slave loop share the most nets (346), then the register file and the slave loop. Each partition has 188 nets to the slave loop and 37 to the engine.

Middle SRAM row
===============

The south row stands on the core's south edge and the north row on its north edge, so no net crosses either. The middle row (slave dumps and loop state, y 1,118.88 to 1,237.66 um, 0 to 1,609 um from the core's west edge) is crossed by 352 nets. The table gives the heaviest crossings, with the unit that has pins below the row first. The crossing's x is the mean x of the net's pins in the core, in um from the core's west edge, and a crossing is blocked when that x lies inside a macro of the row::

   below                        above  nets  blocked  x min  x mean  x max
   slave_loop              slave_loop   160      160     30     715   1477
   ambiguity_engine        slave_loop    35       31    815    1029   1432
   ambiguity_engine  ambiguity_engine    28       27    775     937   1154
   ambiguity_engine        dump_store    28       26    743     927   1064
   register_file           slave_loop    28       28    644    1119   1356
   ambiguity_engine             corr1    23       23    928    1050   1167
   sample_capture          slave_loop    17       17    853    1088   1158
   sample_capture      sample_capture    16       16    853    1017   1139
   register_file        register_file    15       15    960    1090   1184
   register_file       sample_capture    14       14    898    1015   1077
   ambiguity_engine             corr0    13       10    770     869   1023

Of the 352 crossings, 341 are blocked. The crossings are distributed along x as follows (``M`` marks a bin that overlaps a macro of the row)::

      0    100  M     22
    100    200  M     18
    200    300  M      5
    300    400  M      9
    400    500  M     16
    500    600  M     17
    600    700  M      2
    700    800  M      9
    800    900  M     39
    900   1000  M     42
   1000   1100  M     55
   1100   1200  M     46
   1200   1300  M     22
   1300   1400  M     19
   1400   1500  M     22
   1500   1600  M      9
   1600   1700  M      0
   1700   1800         0
   1800   1900         0

The middle row splits the two heaviest logic pairs, the engine and the slave loop and the register file and the slave loop, together with the engine's nets to both partitions and to the dump store. It also splits units that placement spread on both sides, chiefly the slave loop itself (160 nets) and the register file and sample capture. About half of the crossings (182) want to pass between 800 and 1,200 um, over the loop state macro, and the west 600 um take another 87. No crossing has its mean x in the east passage at 1,609 to 1,900 um. The bulk of the traffic, between 800 and 1,200 um, lies 400 to 800 um west of it, and the worst path of the routed chip takes that detour (*Routed chip and its first full sign-off*). A floorplan that leaves a channel in the middle row near x = 1,000 um, or that moves the loop state out of the way of the lower band's north traffic, would shorten these nets. Moving the snapshot and configuration registers beside the unit that reads them would remove much of the rest.

Failure on bad input
====================

The script exits with status 1 and one ``connections.py: FAIL`` line on each bad input that was tried::

   missing database          FAIL (build/chip/nothing.odb missing)
   --rows on floorplan.odb   FAIL (... has 19360 of 20391 standard cells unplaced, --rows needs a placed database)
   correlator place.odb      FAIL (... has no SRAM or partition)
   unknown option --row      FAIL (usage: connections.py DB [--rows])

Not checked
===========

The unit of a cell without a prefix rests on the vote alone and was not compared with the RTL hierarchy, which the flattened netlist no longer holds. The message for a database with partitions but no SRAMs was not seen, since no such database exists. On the placed database, 664 cells found no vote, so their nets count them as a unit named ``unattributed``, and a crossing's x is the mean of its pins rather than a routed path.

Placement with the middle passage
=================================

The same count on the placed chip of the floorplan with the passage in the middle of the middle row (``build/chip/place.odb`` of commit ``b9eba03``'s scripts)::

   Row y 1118.88 to 1237.66 um. Crossing nets: 266, 149 with their mean pin x inside a macro of the row.

   below                        above  nets  blocked  x min  x mean  x max
   slave_loop              slave_loop   116      102    113     802   1475
   ambiguity_engine        slave_loop    38       15    874    1072   1420
   ambiguity_engine        dump_store    34        0    877     942   1053
   register_file           slave_loop    10        5    942    1116   1307

The table compares the two placements.

=======================================  ================  ==================
Middle row                               East passage      Middle passage
=======================================  ================  ==================
Nets crossing                            352               266
Mean pin x over a macro of the row       341               149
Crossings in the passage's x range       0                 115
Register file to slave loop crossings    28 (28 blocked)   10 (5 blocked)
=======================================  ================  ==================

The placer now draws the register file and the engine's crossing nets to the passage, and the register file's nets to the slave loop, which the design review of the changed floorplan feared would detour round the loop state, cross at 942 to 1,307 um. Most of the remaining blocked crossings belong to the slave loop's own nets between its cells near the engine and those in the strip, spread from 113 to 1,475 um. Routing decides how far those run.
