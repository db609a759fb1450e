.. ============================================================================
.. rtl_freeze.rst
.. RTL freeze and the derived outline
.. ============================================================================

=================================
RTL freeze and the derived outline
=================================

The RTL is frozen at commit ``1d371e9`` (rtl/ tree ``1614c7c8``), the last commit that changed ``rtl/``. From here on an RTL change needs a reason from a report, a review or a failing test, and is written as such in its commit.

The runs of this pass called for no RTL change. Each miss found on the routed chip lies in the floorplan, the clock tree or the repair (``runs/chip_route_first.rst``, ``runs/chip_route_signoff.rst``), and the testbench's new checks found no fault in the RTL (``runs/own_checks.rst`` and the mutant figures in the README). Two items were weighed and left as they are:

- ``slave_loop.sv`` indexes eight-entry arrays with four-bit channel numbers, which Verilator reports as width warnings at eight channels. Channel numbers never exceed 7, and the bench's channel checks pass, so the lines stay.
- The gate-level simulations lost the first SPI frame when ``spi_cs_n`` stood high from time zero, because the frame logic's asynchronous clear then sees no edge. Silicon clears on the level. The testbench now raises select 1 ns after power-up, as the input pad's core side does while the supplies ramp, and every start passes.

The outline was then derived from the measured area (*NANYUKI-HDG Design Specification*, section 9): a core of 3,958 sites by 502 rows (1,899.84 x 1,897.56 um) in a 2,600 x 2,600 um die, 6.76 mm2. The routed chip fills 56.50% of that core with the standard cells of every level and the SRAMs (``make check-utilization``, on ``build/chip/final.odb`` of commit ``e900ef4``)::

   top standard cells                   26125     472988.7
   g_corr[0].u_corr standard cells       9724     204412.1
   g_corr[1].u_corr standard cells       9724     204412.1
   SRAM macros                              7    1155083.1
   utilization 56.50% (band 54% to 57%)

The top's cells grew 11.8% from placement to routing, against the 7% allowed in the derivation, so the routed utilization lies half a point above the target.

Changes after the freeze
========================

The RTL changed once after the freeze, at commit ``50c16b2``. The table lists the changes, whose faults, tests and layout are in ``runs/chip_reset_mends.rst``.

=====================  ==================================================================
Module                 Change
=====================  ==================================================================
``mbist_port``         BIST enable without an asynchronous clear, falling at the first
                       core edge in reset
``spi_slave``          Frame valid cleared by the ``rst_n`` pad ahead of the synchronizer
``register_file``      Map release qualified by ``RESULT`` (the RESULT clear fix)
``nanyuki_chip``       The pad's reset wired to ``spi_slave``
=====================  ==================================================================
