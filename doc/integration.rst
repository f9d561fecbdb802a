==========================
npdfe integration notes
==========================

1 Hand-off views
================

The block is handed over as the views listed below. Every view is built by
``make`` from the repository and the installed tools, and none of them is
kept in the repository.

==================  ==============================  ================================
View                Built file                      Use
==================  ==============================  ================================
Layout              ``build/pnr/6_final.gds``       chip assembly
Abstract            ``build/views/npdfe.lef``       chip floorplan and routing
Timing models       ``build/views/npdfe_*.lib``     chip timing, one file a corner
Netlist             ``build/pnr/6_final.v``         chip netlist and simulation
Parasitics          ``build/views/npdfe_*.spef``    chip timing, one file a corner
Constraints         ``constraints/npdfe.sdc``       the block's own modes
==================  ==============================  ================================

Each timing model is written in a session of its own, with one corner
loaded and from constraints without the port drivers, so that the fast
model holds the fast clock-to-output.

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
