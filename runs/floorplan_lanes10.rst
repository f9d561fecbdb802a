==================================================
npdfe floorplan, placement and trials at 10 lanes
==================================================

1 Run
=====

After the first synthesis ``LANES`` was set to 10 (section 1 of the
specification), and the flow was run again from synthesis through the
trial global route on the same scripts as the first placement at 12 lanes.
The netlist has 32,895 cells and 5,460 registers (commit ``de7bf3d``,
figures of 2026-12-20). This run decides the floorplan at the chosen
``LANES`` (finding DR-10) and repeats the trial tree (DR-11).

2 Outline
=========

The floorplan script derived the outline below from the synthesized area.

==============================  ==========================================
Quantity                        10 lanes (12 lanes for comparison)
==============================  ==========================================
Synthesized cell area           538,842 um2 (604,594)
Scan flops                      5,460, adding 79,253 um2 (6,048)
Final cell area, estimate       710,810 um2 (796,240)
Core                            1,790.40 x 1,183.14 um (1,857.12 x 1,228.50)
Die                             1,810.62 x 1,207.08 um (1,877.40 x 1,251.60)
Band between the strips         909.20 um (954.56)
North-east pin window           204.13 um for 88 ports (270.85)
==============================  ==========================================

Both strips fit at 10 lanes, and the north-east window still holds the 88
AHB-Lite ports at the pin pitch of the flow, so the plan's fallback of
stacked update copies is not needed.

3 Placement and scan
====================

The figures of the placed design at the slow corner, with scan flops, clock
gates, 5% derates and 0.23 ns setup uncertainty on ideal clocks, are given
below.

========================  =================================================
Figure                    Value
========================  =================================================
Utilization               49% (1,039,295 um2 of cells and macros)
Setup WNS, TNS            +1.358 ns, 0 ns (bar -0.375 ns)
Scan chains               740 to 744 flops on ``clk`` (0 to 6), 272 on ``hclk``
========================  =================================================

4 Trial tree and global route
=============================

The trial tree reaches the register and macro clock pins of ``clk`` between
1.509 and 1.847 ns at the slow corner, a spread of 0.338 ns, against 2.7 ns
of insertion delay and 0.6 ns of skew. The trunk's last buffer drives at
0.639 ns. The SRAM clock pins are the earliest sinks (``u_coef1`` at
1.509 ns), which helps their read paths. After the tree the setup WNS is
+0.844 ns at the slow corner and the hold WNS -0.102 ns before hold repair.

The trial global route ended with no overflow on any layer, at 16% of the
routing resources (Metal2 19.6%, Metal3 18.5%, Metal4 18.8%, Metal5 10.1%).
The tightest cell is 102% of what detailed routing can fill, at the north
end of the bank-1 area near x = 1,470 um, and no part of the die is above
100%. Global routing at this density leaves room for the hold cells that
the SRAM inputs will need.

5 Not checked here
==================

Detailed routing, extraction, static IR drop and the automotive hold count
were not run in this record. The timer's own ``report_clock_skew`` reads
1.22 ns, because it pairs the root gate's enable register with the gate's
clock pin. The figures above are over register and macro clock pins.
