==========================
npdfe integration notes
==========================

1 Hand-off views
================

The block is handed over as the views listed below. ``make views`` builds
them from the final layout into ``build/views/``, and none of them is kept
in the repository.

=============================  ================================================
File                           Contents
=============================  ================================================
``6_final.gds``                layout, with the kit's cells and SRAMs merged
``npdfe.lef``                  abstract for the chip floorplan and routing
``npdfe_slow_1p08V_125C.lib``  timing model at the slow corner
``npdfe_fast_1p32V_m40C.lib``  timing model at the fast corner
``npdfe_*.spef``               parasitics, nominal extraction of the layout
``6_final.v``                  netlist without fill cells
``npdfe.sdc``                  the block's constraints in both modes
=============================  ================================================

Each timing model is written in a session of its own, with one corner
loaded and without the port drivers, so that the fast model holds the fast
clock-to-output and no arc carries a driver's delay. The parasitics are the
nominal extraction. Sign-off scales them by 1.12 and 0.88 for its slow and
fast corners, so a chip-level run should do the same.

2 Supplies
==========

``VDD`` and ``VSS`` are the block's supply pins, as TopMetal1 straps
running north and south at a 90.72 um pitch. The chip's TopMetal2 straps
run east and west across them and must be joined to them by vias at every
crossing. The static IR-drop limit of 3% per rail belongs to the block
alone and was checked with the chip's straps taken at a 100 um pitch, so
the chip's own grid must keep its drop within the rest of its budget. The
macros' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

3 Clocks and resets
===================

``clk`` (133 MHz) and ``hclk`` (100 MHz) are independent. The block's own
tree starts at its clock pins, and its insertion delay is given by the
timing models. The sample and soft-symbol ports are timed against the mean
clock arrival at the block's registers, so the chip's budgets of 3.0 ns and
3.4 ns outside the block hold with that latency counted in.

``rst_n`` may be asserted and released at any time; the block synchronizes
its release. ``hresetn`` must be released on a rising edge of ``hclk``, as
AHB-Lite requires, because the ``hclk`` domain takes it directly so that a
transfer in the first cycle after the release is seen. After ``rst_n`` the
coefficients return to their reset values, and taps loaded over the bus
must be loaded again.

4 Test
======

``test_mode`` at 1 opens every clock gate and bypasses the reset
synchronizers. ``scan_en`` selects shift in eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``hclk``. Shift runs at 25 MHz on both clocks. The SRAMs' own test inputs
are tied off inside the block.
