======================================
npdfe final sign-off of the session
======================================

1 Run
=====

A review of the specification after the architecture changed found that a
predictor tap write could hang the bus (finding R3-1 of the review table).
The RTL was changed once after its freeze for that finding (commit
``1f15171``), and the layout was built again on the frozen outline. The
whole sign-off of that layout failed one item::

    FAIL  slack        41 of 42 items passed, 176 s
            fail recovery/func/slow_1p08V_125C: -0.055 ns (at least 0), rst_n to u_rst_xclk.first_stage$_DFF_PN0_/RESET_B; 2 of 5460 endpoints miss

The flow's own extraction had given the same path +0.06 ns. Hold cells for
the removal check of the ``hclk`` registers sit on the net that ``rst_n``
and ``hresetn`` share into the clk-side synchronizer, and hold repair put
them in after setup repair. Setup is now repaired again after hold, with a
margin of 0.25 ns instead of 0.15 ns (commit ``77ce23c``). The flow then
gave the path +0.10 ns, and sign-off's slack check passed all 42 items on
the new layout. The whole sign-off ran on it on 2026-12-20.

2 Result
========

The figures of the whole run and of the own checks on the same layout are
listed below.

=================================  ===================================
Figure                             Value
=================================  ===================================
Verdict                            SIGNOFF PASS, 30 checks
Setup slack, func, slow corner     +0.065 ns
Hold slack, func, fast corner      +0.075 ns
Utilization                        52.17 %
Clock skew, insertion (own)        0.374 ns, 1.813 ns
Idle power (own)                   14.0 % of full load
Automotive count (own)             0 endpoints, 0 nets, against 1,163
Static IR drop                     0.11 %
Cells placed                       38,776 (672,518 um2)
DRC, router violations             0, 0
=================================  ===================================

The last lines of the run were::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Not checked
=============

The automotive revision was not built. The rst_n and hresetn bounds into
the clk-side synchronizer remain the tightest paths.
