==============================================
npdfe sign-off of the frozen outline
==============================================

1 Run
=====

The RTL was frozen at commit ``de7bf3d``, because the first full pass and
its sign-off runs called for no RTL change. The outline was then frozen
from the routed area of the first full pass (section 8 of the
specification) at 1,776 x 1,184 um, and the layout was built again from the
synthesized netlist with the scripts and constraints of commit ``19d1f24``.
The whole sign-off ran on that layout on 2026-12-20 with ``--record``, and
wrote ``runs/signoff.csv``.

2 Verdict
=========

The run passed 29 checks, and frozen, rebuilt, levels and faults had
nothing to judge. The one failed item was the pending row of the record
check, which the run read at its start::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row npdfe:record:run: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL npdfe (not signed off): 29 passed; failed: record

The row was removed from ``signoff/pending``, and the run that followed on
the same layout is the sign-off of record. Its verdict is in the README.

3 Figures
=========

The main figures of the run are listed below.

=================================  ===================================
Figure                             Value
=================================  ===================================
Setup slack, func, slow corner     +0.018 ns
Hold slack, fast corner            +0.102 ns
Setup slack, shift, slow corner    +5.900 ns
Clock insertion, skew (sign-off)   1.658 ns, 0.155 ns
Port skew                          0.089 ns
Utilization                        52.35 %
Cells placed                       39,154 (676,118 um2)
Static IR drop                     0.11 % (1.3 mV)
Power, workload                    81.6 mW (24.1 mW in the macros)
DRC, router violations             0, 0
Line and branch coverage           99.3 %, 98.5 %
Mutants caught                     29 of 30, 19 of 20 in control
=================================  ===================================

The tightest setup path is the recovery of ``u_rst_xclk.first_stage`` from
``hresetn``, under the 7.5 ns bound of the crossing from ``hclk``. It takes
5.0 ns of bus budget outside the block and 0.67 ns of reference latency,
and three hold cells that the removal check of the ``hclk`` registers
needed on the shared net, which leaves +0.018 ns::

    5.6726 ^ input external delay
    5.9969 ^ input7808/X (sg13g2_dlygate4sd2_1)
    6.5631 ^ hold8482/X (sg13g2_dlygate4sd2_1)
    7.0377 ^ hold8464/X (sg13g2_dlygate4sd2_1)
    7.2821 ^ u_rst_xclk.first_stage$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    0.0182   slack (MET)

The next tightest path is the bound from ``rst_n`` into its own synchronizer,
with +0.27 ns.

4 Own checks
============

The project's own checks ran on the same layout with the run's parasitics.
All passed: scan shift through 8 chains of 5,460 flops, no unknown control
output after reset on RTL, synthesized and final netlist, utilization
52.35 %, ``clk`` skew 0.409 ns and insertion 1.811 ns (``hclk`` 0.044 ns
and 0.695 ns), idle power 13.9 % of full load, and no hold endpoint or net
that the automotive figures would fail, against 1,175 (3 % of 39,160
instances).

5 Not checked
=============

The automotive revision was not built. The thin margin of the ``hresetn``
bound will meet the automotive hold figures first, because the hold cells
on that net are the ones a wider hold uncertainty adds to. The IR drop
rests on the assumed TopMetal2 straps and not on the chip's grid.
