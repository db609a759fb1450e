.. ============================================================================
.. chip_antenna_strict.rst
.. Chip GDS against the stricter antenna deck
.. ============================================================================

==========================================
Chip GDS against the stricter antenna deck
==========================================

Sign-off's ``antenna`` check and the kit's own ``antenna.drc`` count a gate as protected as soon as a diode joins its net on any layer, so a long Metal2 to Metal4 run that reaches a diode only through a higher metal passes. The stricter copy of the deck gives no gate that credit, and every cumulative ratio of metal area to gate area is held to 200. It was made from the kit's ``antenna.drc`` by the three substitutions given in the sign-off tool's notes (``signoff help closing``, IHP section), and run on the chip GDS with seal ring and fill of commit ``e900ef4`` on two threads::

   klayout -b -r strict.drc -rd input=chip_e900ef4.gds -rd topcell=nanyuki_chip \
     -rd report=antenna.lyrdb -rd threads=2

The run took 17 minutes (23:11 to 23:28) and reported two gates, each counted once for every metal layer at and above the one where its ratio first passes 200.

==================  ===================  ==================  ========  ==============
Gate at (um)        Near                 Ratio, Metal1-2     Ratio     Layers flagged
==================  ===================  ==================  ========  ==============
(988.3, 1257.8)     middle SRAM row      3.84                200.68    Metal4 to TopMetal2
(1447.8, 1231.0)    middle SRAM row      14.61               202.28    Metal3 to TopMetal2
==================  ===================  ==================  ========  ==============

Both gates stand a few um from the top edge of the middle SRAM row, where nets from the macros' pins climb to Metal3 and Metal4 to cross the row. Their ratios exceed 200 by 0.3% and 1.1%. The tool's notes say that ratios up to 220 under this copy of the deck have been let stand, but the kit grants no waiver, so these two are listed as open until the deck passes on the chip's final GDS. The route stage repairs antennas with a ratio margin of 10%, against the kit's rule as the router reads it, and a larger margin or a diode beside each gate that a macro output drives are the fixes at hand.

The deck was not run on the partition's GDS, and it was not run on the GDS of the floorplan with the middle passage, which is routed after this record.

Chip with the middle passage
============================

``make chip-antenna-strict`` was first run on the chip of commit ``8f5cfff`` and stopped without a report, because KLayout took the relative report path from the layout's folder and still exited 0. The target failed on the missing report, as it should, and now passes absolute paths. Its second run took 26 minutes on two threads beside the chip's sign-off and reported 44 markers on four gates::

   FAIL Ant.b_TopMetal2 polygon: (1891.1,722.66;...) float: 0 float: 212.935524023 ...
   44 marker(s), report /var/cache/nanyuki-build-wt2/chip/antenna_strict/antenna.lyrdb

==================  ==========================  ========
Gate at (um)        Inside                      Ratio
==================  ==========================  ========
(1851, 1206)        loop state SRAM             235.9
(1891, 722)         score bank 1 SRAM           212.9
(1773, 726)         score bank 1 SRAM           210.6
(674, 681)          heading table SRAM          203.7
==================  ==========================  ========

All four gates lie inside SRAM macros, at input pins whose nets climb to the upper metals to reach them. The route stage places diodes beside the partitions' pins but not beside the SRAMs', and the SRAMs' LEF views carry no gate area, so ``check_antennas`` cannot see these gates. A diode beside each SRAM input pin, placed by the route stage's diode hook as for the partitions, is the fix for the next route. The misses stay open.

Two statements above were corrected later (``runs/chip_repeatable_flow.rst`` section 6): the SRAMs' LEF views do carry the gate area (0.201 um2 on these pins), which OpenDB reads, and what ``check_antennas`` misses is the macro's own metal; and the stricter deck still credits a diode or driver on every layer from the one where it joins the gate's wire upward.
