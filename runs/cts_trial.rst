=========================================
npdfe trial clock tree and global route
=========================================

1 Design
========

The trial tree was built on the placed database of the floorplan and first
placement run record, from the same netlist. A trunk of five
``sg13g2_buf_16``, 230 um apart, carries ``clk`` from its pin at 626 um on
the west edge to the middle of the band at x = 939 um. Below the trunk the
tree builder makes one tree through the six root gates, with clusters of at
most 8 sinks, buffers from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and a
skew limit of 0.3 ns. The constraints were read again with the tree built,
so that the port budgets count from the mean clock arrival. The tree took
26 s and the trial global route under a second, on 8 threads.

2 Latency and skew
==================

The late arrival at the slow corner is given below for the register and
macro clock pins of ``clk``, in ns.

==============================  ======  ========  ======  ======
Group                           Sinks   Earliest  Latest  Spread
==============================  ======  ========  ======  ======
All registers and macros        5,782   1.650     1.912   0.262
Predictor (``u_predictor``)     833     1.831     1.910   0.079
Output (``u_output``)           34      1.888     1.904   0.017
``u_coef1`` clock pins          2       1.650     1.651   0.000
``u_coef0`` clock pins          2       1.752     1.756   0.004
Delay-line clock pins           4       1.713     1.833   0.121
Behind ``u_cg_bank0``           1,282   1.822     1.907   0.085
Behind ``u_cg_bank1``           1,282   1.840     1.903   0.063
Behind ``u_cg_acc``             487     1.833     1.898   0.065
Behind ``u_cg_pred``            833     1.831     1.910   0.079
Behind ``u_cg_update0``         431     1.844     1.910   0.067
Behind ``u_cg_update1``         431     1.842     1.909   0.067
==============================  ======  ========  ======  ======

The insertion delay is 1.912 ns against the specification's 2.7 ns, and the
spread at the register pins is 0.262 ns against its 0.6 ns. The trunk's
last buffer drives at 0.658 ns, within the plan's 0.7 ns. The root gates
see the clock at 0.84 to 0.88 ns, and their subtrees take the remaining
1.0 to 1.1 ns. The predictor and output registers at the east end are
among the latest sinks. The clock pins of ``u_coef1`` come 0.26 ns ahead
of the registers, and those of the other macros up to 0.2 ns. That adds
to the margin of their read paths and takes from their address and data
paths, which have about 5 ns to spare.

The tool's own figures read larger, for reasons that do not touch the
registers. The tree builder gives 249 ps of skew, the timer 419 ps over
both edges with the 5 % derates, and ``report_clock_skew`` 1.304 ns. The
last is the pair of ``u_sequencer.cg_pred`` and the clock pin of
``u_cg_pred`` itself, which stands at the root of its subtree by design
and is checked only against its enable.

3 Trunk against the tree alone
==============================

The same placed database was also given a tree from the pin without the
trunk (``TRUNK_SPACING = 0``). The two compare as follows.

=======================================  ===========  ===========
Figure                                   Tree alone   With trunk
=======================================  ===========  ===========
Insertion delay, slow (ns)               1.737        1.912
Spread at register pins (ns)             0.286        0.262
Setup WNS after the tree (ns)            -0.246       -0.417
Setup WNS after one repair (ns)          +0.678       +0.585
Setup WNS on the global route (ns)       +0.750       +0.646
Hold cells added                         156          126
Tightest gcell area                      96 %         99 %
=======================================  ===========  ===========

The plan's concern, a slow-corner insertion of 2.7 to 2.85 ns, did not
arise: with clusters of eight, the tree alone reaches the east end in 1.6
to 1.9 ns. Over five placed databases of this netlist (with two sets of
cell views), the tree alone gave 1.56 to 1.86 ns with a spread of 0.27 to
0.31 ns, and the trunk 1.83 to 1.91 ns with 0.23 to 0.27 ns. The trunk
thus keeps the latency steady and the spread lower, for about 0.2 ns more
latency. The port budgets, which count from the mean clock arrival, pay for
that latency. The worst path after the tree, from ``rst_n`` and
``hresetn`` into ``u_rst_xclk``, has -0.42 ns with the trunk and -0.25 ns
without it, and one repair pass meets it in both. Both trees meet the
specification's limits. The flow builds the trunk, as the plan has it.

4 Setup and hold after the tree
===============================

The figures below were taken with propagated clocks at the slow corner,
and for hold at the fast corner too, on placement estimates.

===========================================  =================================
Figure                                       Value
===========================================  =================================
Setup WNS, TNS after the tree                -0.417 ns, -1.386 ns
Setup WNS after one repair pass              +0.585 ns
Hold WNS before repair, slow and fast        -0.295 ns, -0.133 ns
Endpoints that missed hold                   47, of them 32 macro pins
Hold repair (0.1 ns margin, both corners)    126 cells, 1,430 um2
Hold WNS after repair, slow and fast         +0.125 ns, +0.100 ns
===========================================  =================================

Before repair, setup missed only on the reset paths from ``rst_n`` and
``hresetn``. These join ports 1.5 mm apart, on the west edge and in the
north-east window, in the synchronizer ``u_rst_xclk``, and the path from
``rst_n`` into a bypass multiplexer of the reset synchronizers missed by
0.22 ns. After repair the worst register paths are the accumulator
(``u_acc.acc[251]``, +0.61 ns) and the predictor products. The hold cells
are 0.2 % of the cell area, against the 8 % allowed after the ECO. Fewer
macro inputs missed hold than the plan feared (32 of about 250), partly
because the macro clock pins are reached early.

5 Trial global route
====================

Signals were routed on Metal2 to Metal5, with Metal1 left to the rails and
pin access and the capacity cut by 0.45, 0.35, 0.2 and 0.2 on Metal2 to
Metal5. The route ended with no overflow, as the router's report shows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          281637         51229           18.19%             0 /  0 /  0
    Metal3          403787         79866           19.78%             0 /  0 /  0
    Metal4          421664         75462           17.90%             0 /  0 /  0
    Metal5          499022         57437           11.51%             0 /  0 /  0
    Total          1606110        263994           16.44%             0 /  0 /  0

The wire is 2.72 m on 42,541 nets. The tightest gcells, over the predictor
at (1,584, 706) um, are at 99 % of what detailed routing can fill, and no
part of the die is above 100 %. The macro strips fit the outline at 12
lanes with a north-east window of 270 um for the 88 AHB-Lite ports, so the
fallback of the design review's DR-10 is not needed. On the global route's
parasitics, setup WNS is +0.646 ns with no negative slack and hold WNS
-0.101 ns at the slow corner. The congestion map is in the floorplan and
first placement run record, section 8.

6 Not run
=========

The tree was not routed, and no parasitics were extracted. Hold on the
global route was seen at the slow corner only, and no repair followed the
route. Shift mode and the automotive hold and slew figures were not timed.
