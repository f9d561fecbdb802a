=========================================
npdfe reset bounds into the synchronizers
=========================================

1 Cause
=======

The thinnest setup path of the consumer layout of commit ``77ce23c`` was
the bound of ``rst_n`` and ``hresetn`` into ``u_rst_xclk``, the
``clk``-side reset synchronizer of the crossings. Sign-off read +0.065 ns
there, and a rebuild of the same flow without its second setup repair read
-0.055 ns. The routed layout of that flow was rebuilt on 2026-12-20 at
commit ``e816805`` and timed at the slow corner with the flow's estimate.
Both paths ran through delay cells.

The path from ``rst_n`` had eight stages ahead of the gate that joins both
resets, two of them delay cells of 0.51 and 0.34 ns::

    3.400    5.174 ^ input external delay
    0.188    5.362 ^ load_slew6443/X (sg13g2_buf_8)
    0.505    5.867 ^ rebuffer1376/X (sg13g2_dlygate4sd2_1)
    0.155    6.022 ^ load_slew6462/X (sg13g2_buf_2)
    0.184    6.206 ^ load_slew6912/X (sg13g2_buf_2)
    0.342    6.548 ^ load_slew6463/X (sg13g2_dlygate4sd1_1)
    0.198    6.746 ^ load_slew7178/X (sg13g2_buf_2)
    0.132    6.878 ^ rebuffer1382/X (sg13g2_buf_8)
    0.137    7.015 ^ rebuffer1381/X (sg13g2_buf_8)
    0.230    7.245 ^ _1591_/X (sg13g2_and2_2)
             7.279   data required time
             0.033   slack (MET)

The path from ``hresetn`` carried two hold cells of 0.65 and 0.31 ns, and
its port buffer had been sized to a delay cell::

    5.000    5.650 ^ input external delay
    0.321    5.971 ^ port_buffer_07236/X (sg13g2_dlygate4sd2_1)
    0.157    6.128 ^ rebuffer1357/X (sg13g2_buf_8)
    0.651    6.779 ^ hold7591/X (sg13g2_dlygate4sd3_1)
    0.310    7.088 ^ hold7592/X (sg13g2_dlygate4sd2_1)
    0.198    7.287 ^ _1591_/X (sg13g2_and2_2)
             7.279   data required time
            -0.009   slack (VIOLATED)

Two checks put these cells there. In shift mode the constraints timed both
resets as data with a minimum input delay of 0, so the removal check at the
synchronizers' own flops, whose reset pins take the raw reset, asked for
about 1.2 ns of delay at the fast corner on the very nets that carry the
functional bound. In functional mode the removal check of ``hresetn`` at the
``hclk`` flops of ``u_rst_xh`` put hold cells after the gate that
``hresetn`` shares with ``rst_n``. At the same endpoint the two demands
nearly met, so no placement or margin could open the bound.

2 Fix
=====

Three changes remove the delay cells from the bounds.

* The tester holds both resets inactive through the shift, so the shift
  constraints now hold ``rst_n`` and ``hresetn`` at 1 by case analysis.
  The functional bound and the removal check of ``hresetn`` against
  ``hclk`` are unchanged.
* The nets into the reset pins of the reset synchronizers are kept from
  repair, so that removal hold cells for ``hresetn`` go on its own branch
  ahead of the shared gate.
* A reset input that crosses into the other clock's synchronizer gets a
  buffer of its own beside the pin, fed straight from the port buffer. After
  the fix of review finding R3-4 this is the path from ``hresetn`` to
  ``u_cdc.u_hresetn_sync``, which replaces ``u_rst_xclk``.

The second setup repair after hold and the setup margin of 0.25 ns on the
global route, which had been added for this bound, were dropped, and the
margin went back to 0.15 ns.

3 Result
========

The flow of commit ``667226e`` (RTL with the R3-4 fix, 32,714 synthesized
cells) gave the paths below at the slow corner. No delay cell is left on
any of them.

======================================================  ==========  =========
Bound                                                   Before      After
======================================================  ==========  =========
``rst_n`` to ``u_rst_xclk`` (removed by R3-4)           +0.033 ns   --
``hresetn`` to ``u_rst_xclk`` (removed by R3-4)         -0.009 ns   --
``rst_n`` to ``u_rst_clk.first_stage``                  --          +1.296 ns
``rst_n`` to ``u_rst_xh.first_stage``                   --          +0.959 ns
``hresetn`` to ``u_cdc.u_hresetn_sync.first_stage``     --          +1.018 ns
Removal of ``hresetn`` at ``u_rst_xh``, fast corner     --          +0.223 ns
Worst setup slack of the routed flow, extracted         +0.095 ns   +1.093 ns
======================================================  ==========  =========

The crossing path now reads::

    5.000    5.736 ^ input external delay
    0.165    5.901 ^ port_buffer_06936/X (sg13g2_buf_4)
    0.217    6.117 ^ hresetn_crossing6937/X (sg13g2_buf_4)
    0.021    6.138 ^ u_cdc.u_hresetn_sync.first_stage$_DFF_PN0_/D
             7.156   data required time
             1.018   slack (MET)

On the old RTL, with only the constraint and flow changes, the two bounds
into ``u_rst_xclk`` rose to +0.904 and +0.834 ns, and sign-off's setup
slack (checks slack and electrical alone) rose from +0.065 to +0.912 ns.

4 Not checked
=============

The case analysis means that nothing times a reset that the tester pulses
during the shift. The scan shift check of the project holds both resets
high through every shift.
