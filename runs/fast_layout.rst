=========================================
npdfe_fast layout closure
=========================================

1 Design
========

This record covers the layout of the 160 MHz speed grade ``npdfe_fast``
(specification, section 13), the released block with ``clk`` at 6.25 ns.
The RTL, outline, macro strips, pins, power grid and flow stages are those
of ``npdfe``. Synthesis at 6.25 ns (``fast-dev``) gives 32,458 cells
against 32,085 at 7.5 ns (``release40-record``) and meets the period by
0.02 ns in its own estimate of the layout. The register paths then close
at placement, and only the paths of the two reset ports fail once the
clock tree is built. The layout changes of section 3 close all of them but
the ``hresetn`` crossing, which misses by 0.021 ns at sign-off and stays a
listed miss (specification, section 13.6).

The runs are listed below. Every figure in this record names the run it
comes from. The release run ``release50-record`` (commit ``362b44c``) built
the same layout as module ``npdfe``, since the released testbench
instantiates that name, and only the design's name in its DEFs differs
(``f4c73e718545`` consumer, ``23250de14043`` automotive). Its sign-off
figures equal those of ``fast-t3`` (run record of the release 5.0
sign-off).

====================  ===========  ===============================================
Run                   Commit       Content
====================  ===========  ===============================================
``fast-dev``          ``ec2d784``  ``make TOP=npdfe_fast`` through the
                                   automotive ECO and both GDS files, in a
                                   build folder of its own (final DEF
                                   ``8ce79068b454``, ECO DEF ``9e0c4c719059``)
``dev50-1``           ``ec2d784``  the same from a clean clone, with the same
                                   two DEFs and the same stage figures
``fast-t3``           ``ec2d784``  sign-off slack check of the consumer layout
                                   (DEF ``8ce79068b454``) with sign-off's
                                   extraction at all three corners
``release40-record``  ``9f619d4``  release 4.0 of ``npdfe`` at 7.5 ns, layout
                                   and sign-off (final DEF ``6f069055e1e9``,
                                   that of release 3.0)
``fast-probe``        ``ec2d784``  the routed layout of ``release40-record``
                                   timed with the speed grade's constraints
                                   and its own sign-off slow parasitics
====================  ===========  ===============================================

The timing by kind of path (section 5), the long buses (section 8), the
overflow maps (section 6) and the unit centres (section 7) were measured
for this record on the databases of these runs. The trial clock tree and
trial global route of the speed grade were run again on the final
placement of ``fast-dev`` for section 4, because the build folder held only
those of an earlier placement.

2 Cause
=======

The released layout timed at 6.25 ns (``fast-probe``) misses by 0.474 ns
with a TNS of -27.63 ns. The worst path is ``hresetn`` into the first stage
of ``u_cdc.u_hresetn_sync``, followed by the register paths of the
predictor, the banks' products and the accumulators at up to -0.46 ns::

  u_cdc.u_hresetn_sync.first_stage$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    5.90    6.38   -0.47 (VIOLATED)
  u_rst_xh.second_stage$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)         6.04    6.36   -0.32 (VIOLATED)
  u_predictor.product[0][24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)        7.29    7.75   -0.46 (VIOLATED)
  u_bank0.product[238]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)                7.32    7.76   -0.44 (VIOLATED)

In the closure's first passes, synthesis at 6.25 ns and the first
placement with the released scripts cleared the register paths. Placement
met with +0.138 ns against the bar of -0.3125 ns (5 % of the period, ideal
clocks). After the tree only the reset paths failed. ``hresetn`` into ``u_cdc.u_hresetn_sync.first_stage/D``
missed by 0.48 ns, because its 6.25 ns crossing bound starts after the
5.0 ns bus budget, which counts from the mean ``hclk`` arrival of 1.0 ns,
and the flop stood 500 um from the pin. ``rst_n`` missed recovery at
``u_rst_clk`` by 0.26 ns through 10 repair buffers to a synchronizer 900 um
from the west pin, and the ``test_mode`` bypass multiplexers by 0.13 ns.
The first full pass stopped at global route with a setup WNS of -0.418 ns
on the ``hresetn`` path.

3 Fixes
=======

The changes below were made in this order. Their settings are empty for
``npdfe`` and ``npdfe_long``, whose DEFs stay those of their releases.

=============================  ==============================================
Setting                        Change
=============================  ==============================================
``SYNC_AT_PINS``               The reset synchronizers and their gates are
                               placed beside ``rst_n`` on the west edge,
                               and the ``hresetn`` synchronizer beside
                               ``hresetn`` at the north-east corner.
``CLOCK_BRANCHES``             ``u_rst_xh``, the ``hclk`` synchronizer of
                               ``rst_n``, now on the west edge, gets an
                               ``hclk`` chain of its own. Left on the tree
                               it raised the ``hclk`` insertion delay from
                               1.03 to 1.23 ns in the closure's second
                               pass, because the tree is balanced to its
                               farthest sink.
``RESET_CROSSING_AT_PIN``      The synchronizer's input buffer, an
                               ``sg13g2_buf_1`` set by ``CROSSING_BUFFER``,
                               is fed from the port net beside the port
                               buffer.
``SYNC_CELLS``                 The first stage is an ``sg13g2_sdfbbp_1``,
                               whose D setup is about 0.21 to 0.25 ns
                               against 0.32 to 0.35 ns for
                               ``sg13g2_sdfrbpq_1``.
``hclk`` root buffer           An ``sg13g2_buf_16`` beside the ``hclk`` pin
                               drives the tree and the branch.
=============================  ==============================================

Three further attempts were dropped. A tree without ``sg13g2_buf_2`` gave
no gain. A separate ``hclk`` tree built on its own net broke the ``clk``
tree. A rebuild of ``hclk`` without insertion-delay balancing gained
0.02 ns but spread the ``hclk`` arrivals over 0.88 ns, beyond the 0.6 ns
skew limit.

4 Figures by step
=================

The table below gives the released layout at 6.25 ns as the starting point
and the speed grade after the fixes. Setup figures are at the slow corner.
Placement is timed with ideal clocks and placement parasitics, the trial
global route with the trial tree and global-route parasitics, and the tree
stage with propagated clocks. The released block's tree and routing stages
were run at 7.5 ns, so only its placement and routed setup figures are at
6.25 ns, and its other figures are given for comparison of the layouts.

=========================================  =====================  =====================
Figure                                     Released at 6.25 ns    ``npdfe_fast``
=========================================  =====================  =====================
Cells after synthesis                      32,085 (7.5 ns)        32,458
Cell area at placement                     606,839 um2            604,888 um2
Utilization at placement                   48.9 %                 48.9 %
Setup WNS / TNS at placement               -0.320 / -8.37 ns      +0.138 / 0 ns
Trial tree, ``clk`` insertion / spread     not recorded           1.714 / 0.264 ns
Trial global route, first routes           3,410 tracks on 556    2,888 tracks on 558
                                           edges (``base30``)     edges
Trial global route, after the passes       1 track                0
Busiest tile of the trial global route     47 % (``base30``)      53 %
Setup WNS on the trial global route        not timed              -0.168 ns
Final tree, ``clk`` insertion / spread     1.701 / 0.267 ns       1.721 / 0.094 ns
Final tree, ``hclk`` insertion / spread    0.911 / 0.043 ns       1.353 / 0.459 ns
Setup WNS / TNS after the tree             not timed              -0.038 / -0.390 ns
Hold cells of the tree stage               119 (1,444 um2)        208 (2,685 um2)
Instances after the tree                   38,091                 38,388
Route stage, first routes                  4,408 tracks on 850    3,300 tracks on 885
                                           edges                  edges
Left when the extra passes begin           68 tracks              74 tracks
Overflow before detailed routing           0                      0
Setup WNS on the repaired global route     not timed              -0.015 ns
Repair cells on the global route           687                    716
Router violations                          0                      0
Routed cells / cell area                   38,772 / 633,349 um2   39,098 / 634,550 um2
Routed utilization                         50.2 %                 50.3 %
Setup WNS / TNS, flow's extraction         not timed              +0.005 / 0 ns
Setup WNS / TNS, sign-off extraction       -0.474 / -27.63 ns     -0.021 / -0.021 ns
Hold WNS, sign-off, fast / slow corner     +0.093 / +0.302 ns     +0.052 / +0.268 ns
=========================================  =====================  =====================

The sources are ``fast-dev`` for the flow's figures of the speed grade,
``fast-t3`` for its sign-off figures, ``release40-record`` for the
released flow and hold figures, and ``fast-probe`` for the released routed
setup at 6.25 ns. The released placement at 6.25 ns was timed on the
placement database of ``release40-record``. The trial figures of the
released layout are those of ``base30`` in the run record of the
derivative's layout, whose final DEF is that of ``release40-record``.

The ``hclk`` spread of 0.459 ns comes from the two flops of ``u_rst_xh`` on
their own branch. With the slow parasitics of ``fast-t3`` the other 287
``hclk`` registers take the clock between 0.894 and 0.922 ns and the two
branch flops at 1.369 ns. The trial tree has neither the branch nor the
root buffer, so its global route reads -0.168 ns on the ``hresetn``
crossing, while its worst ``clk`` path has +0.09 ns at the predictor. At
sign-off a single endpoint of 10,296 misses::

  setup/func/slow_1p08V_125C  fail  -0.020577 ns (at least 0), hresetn to
  u_cdc.u_hresetn_sync.first_stage$_DFF_PN0_/D; 1 of 10296 endpoints miss,
  by 0.02058 ns in all

The flow's extraction reads +0.005 ns on the routed database, so sign-off
reads that path 0.026 ns slower. An earlier pass of the closure read
-0.001 ns in the flow's extraction.

5 Worst path of each kind
=========================

The worst setup slack of each kind of path is given below in ns. The
placement column is the final placement of ``fast-dev`` with placement
parasitics and ideal clocks. The routed columns use the final database
with the slow parasitics of sign-off's own extraction and propagated
clocks, for the speed grade that of ``fast-t3`` and for the released block
that of ``release40-record``, both timed at 6.25 ns. The endpoint given is
the speed grade's routed one.

===================================  ======  ======  =========  ==============================================
Kind                                 Placed  Routed  Released,  Worst routed path of ``npdfe_fast``
                                                     routed
===================================  ======  ======  =========  ==============================================
Macro read                           +0.138  +0.001  +0.197     ``u_coef1`` ``A_DOUT[4]`` to its read register
Macro input                          +1.859  +1.543  +0.981     ``u_mbist.op_polarity`` to ``u_dly_f0``
                                                                ``A_BIST_DIN[2]``
Predictor loop                       +0.336  +0.064  -0.463     ``u_predictor.phase[7]`` to ``product[2][23]``
Accumulators                         +0.569  +0.293  -0.422     ``u_acc.add_first`` to ``acc[83]``
Products, bank 0                     +0.348  +0.377  -0.438     ``u_bank0.lane_coef[5]`` to ``product[118]``
Products, bank 1                     +0.489  +0.349  -0.388     ``u_bank1.lane_coef[13]`` to ``product[190]``
Clock-gate enables                   +1.326  +0.473  +0.136     ``u_mbist.compare_background[0]`` to
                                                                ``clockgate$_1`` ``GATE``
Samples in                           +2.143  +1.712  +1.767     ``in_data[3]`` to ``u_writer.sample_q[3]``
Soft symbols out                     +2.111  +1.750  +1.792     ``u_output.head_data[10]`` to ``out_data[10]``
AHB-Lite in                          +2.639  +2.056  +2.058     ``haddr[4]`` to ``u_ahb.hrdata[20]``
AHB-Lite out                         +3.920  +3.790  +3.906     ``u_ahb.hrdata[28]`` to ``hrdata[28]``
``hresetn`` crossing                 +0.927  -0.021  -0.474     ``hresetn`` to the first stage of
                                                                ``u_cdc.u_hresetn_sync``
``rst_n`` to ``u_rst_clk``           +2.594  +0.797  -0.114     ``rst_n`` to ``first_stage`` ``RESET_B``
``rst_n`` to ``u_rst_xh``            +2.379  +0.582  -0.322     ``rst_n`` to ``first_stage`` ``RESET_B``
``rst_n`` to bypass multiplexers     +2.607  +0.806  -0.136     ``rst_n`` to ``_3805_`` ``A0``
Recovery after the synchronizers     +1.102  +0.424  +0.260     ``u_rst_clk.second_stage`` to
                                                                ``u_coef0.a_rdata[6]`` ``RESET_B``
Crossing data, ``clk`` to ``hclk``   +5.082  +5.067  +5.029     ``u_cdc.tap_response_error`` to
                                                                ``h_tap_error``
Crossing data, ``hclk`` to ``clk``   +5.058  +5.142  +5.162     ``u_cdc.tap_hold_sel[1]`` to ``tap_sel[1]``
Every endpoint                       +0.138  -0.021  -0.474     the ``hresetn`` crossing
===================================  ======  ======  =========  ==============================================

The worst routed macro read is +0.0005 ns. The flow's extraction gives
+0.02 ns for the same path, so the margin of the read registers at the
macros is the smallest of the speed grade after the ``hresetn`` crossing,
and the predictor loop follows at +0.064 ns. The reset paths at placement
read far more slack than after routing, because the clocks are ideal
there and the reset nets are not yet repaired, which is why they showed
only after the tree. At placement the released layout at 6.25 ns misses
on the accumulators (-0.320 ns), bank 1's products (-0.241 ns) and the
predictor (-0.221 ns), so the speed grade's own synthesis is what closes
the register paths.

6 Floorplan at placement and global route
=========================================

The congestion map of the trial global route of the speed grade, in
percent of capacity (horizontal/vertical, 16 x 10 tiles, north at top), is
given below. It has the shape of release 3.0's map (run record of the
self-test's layout, section 2). The busiest tile is at the predictor
(x = 1,210 to 1,320 um, y = 592 to 708 um) at 53 % against 47 % in
``base30``, and no tile is above 55 %.

``npdfe_fast``, trial global route on the final placement::

  1114 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     2/18    3/10
   998 |   6/6    13/13   19/9    25/11   34/20   34/19   29/20   26/21   19/17   19/17   17/12   13/10   13/10   15/11   16/24    3/9
   882 |   1/2     3/9     5/6     7/14   25/25   29/27   31/29   23/25   27/25   23/22   31/22   28/26   26/19   31/18   28/25   10/8
   766 |   1/2     2/6     6/7    19/16   24/24   36/28   39/29   43/35   33/29   30/27   30/27   24/25   15/15   13/12   14/17    2/2
   650 |   7/3    13/12   27/18   23/16   29/20   31/26   33/26   30/28   17/17   21/20   39/32   51/53   40/46   28/18   10/13    6/4
   534 |   1/1    13/23   18/27   19/28   18/31   17/37   17/36   19/37   17/38   14/29   27/29   37/41   38/42   29/22   16/18    4/2
   418 |   1/1    11/25   20/28   18/24   22/30   17/34   18/32   16/31   17/31   17/29   14/18   35/28   35/32   26/16    4/5     0/0
   301 |   1/2    16/25   17/29   19/32   19/32   18/37   19/34   18/33   20/33   17/29    4/10    2/5     2/4     0/1     0/0     0/0
   185 |   7/5    15/10   28/11   43/14   45/18   39/20   34/20   30/18   22/15   16/12   12/9     9/7     6/9     4/7     1/0     0/0
    69 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0

``make grt_overflow`` on the final tree database of ``fast-dev`` places
what is left of the first routes when the router's extra passes begin. The
same target on the tree database of ``release40-record`` is given beside
it. Both are counts of tracks over capacity, and the tile at the
predictor is the one of x = 1,221 to 1,332 um and y = 592 to 710 um.

======================================  ==================  ==================
Where                                   ``npdfe_fast``      ``npdfe`` 4.0
======================================  ==================  ==================
First routes                            3,349 tracks on     4,457 tracks on
                                        930 edges           882 edges
Left when the extra passes begin        78 on 73 edges      69 on 68 edges
Band between the strips, horizontal     19                  19
Band between the strips, vertical       55                  37
Bottom strip mouth, both directions     4                   8
Top strip mouth, both directions        0                   5
Tile at the predictor                   34                  4
Crossings by ``u_predictor`` nets       625                 394
Crossings by top-level nets             228                 355
======================================  ==================  ==================

The first routes are placed by layer and region by ``make
grt_first_routes`` on the same two databases. Their demand with unlimited
capacity is given below against the free tracks, in tracks over capacity.

=====================================  ==================  ==================
Where                                  ``npdfe_fast``      ``npdfe`` 4.0
=====================================  ==================  ==================
Horizontal layers (Metal3, Metal5)     5,200               5,683
Vertical layers (Metal2, Metal4)       657                 476
Top strip, pin row and mouth           2,711               3,062
Bottom strip, pin row and mouth        1,957               2,152
Band between the strips                1,004               817
Without Metal3's adjustment            1,687 tracks        2,881 tracks
Without any adjustment                 1,162 tracks        2,303 tracks
=====================================  ==================  ==================

The speed grade's first routes overflow fewer tracks than release 4.0's,
and most of the excess lies along the pin rows of the delay-line copies on
the horizontal layers, as in every release. The band takes
about 23 % more, and the overflow that the extra passes start from lies in its
vertical edges at the predictor, whose nets cross an overflowed edge 625
times against 394. The router's passes clear all of it in four passes, and
detailed routing ends with no violation. The floorplan therefore serves
the speed grade without change, and the predictor remains the tightest
place in the band.

7 Unit centres
==============

The units' centres in the final layouts (median cell position) are given
below in um, for ``fast-dev`` and for ``release40-record``. The placer
stacks both banks and the accumulators in the band's west half from south
to north and moves both tap updates into the north half, as it did for the
derivative. Update 0 is therefore about 600 um from its memories in the
south strip, and ``u_writer`` moves 330 um west towards the sample pins.
The units at the east end stay where they were.

===============  ====================  ====================
Unit             ``npdfe_fast``        ``npdfe`` 4.0
===============  ====================  ====================
``u_writer``     x 335, y 677          x 662, y 790
``u_sequencer``  x 1,047, y 828        x 1,104, y 820
``u_bank0``      x 605, y 284          x 588, y 563
``u_bank1``      x 609, y 559          x 276, y 548
``u_acc``        x 621, y 420          x 417, y 552
``u_update0``    x 727, y 794          x 946, y 469
``u_update1``    x 601, y 937          x 957, y 658
``u_predictor``  x 1,383, y 548        x 1,379, y 514
``u_training``   x 1,584, y 756        x 1,621, y 779
``u_output``     x 1,700, y 582        x 1,702, y 575
``u_ahb``        x 1,582, y 932        x 1,611, y 975
``u_cdc``        x 1,400, y 862        x 1,459, y 892
``u_mbist``      x 891, y 822          x 865, y 850
===============  ====================  ====================

8 Long buses
============

Each bit of the longest buses was followed from its driving register,
through the buffers and inverters that repair put on it, to the inputs of
other cells. The write-back buses were followed back from the port B
inputs of the coefficient memories, and the eight tied data inputs of each
are left out. Wire length is the routed length of every net of a bit's
tree in the final DEF of ``fast-dev``. Wire delay is the latest arrival at
the bit's sinks less that at its driver, with the slow parasitics of
``fast-t3``, so it holds the net delays and the repair cells. The slack is
the worst setup slack of any path through the bit.

The switching power is the sum, over each bus, of the switching power of
its drivers and repair cells in the full-load power check of
``release40-record`` (7.5 ns, 15.19 mW of switching and 68.49 mW in all),
taken on the same buses of the released layout. No power check of the
speed grade had finished when this record was written, so the shares are
those of the released block.

Each bus is named by its bank or update below. The coefficient reads run
from the read registers of ``u_coef<b>`` to bank ``b`` and update ``b``,
the broadcast from ``u_bank<b>.lane_coef`` to the bank's multipliers, the
delay-line reads from ``u_dly_f<b>`` to bank ``b`` and from ``u_dly_u<b>``
to update ``b``, the write-back from update ``b`` to port B of
``u_coef<b>``, and the products from bank ``b`` to ``u_acc``. The last
column gives the share of the switching power in parentheses.

============================  =====  ==============  ======  ========  ======  ===============
Bus                           Bits   Wire per bit,   Repair  Wire      Slack   Switching
                                     mean / max      cells   delay,    (ns)    power (mW)
                                     (um)                    max (ns)
============================  =====  ==============  ======  ========  ======  ===============
Coefficient reads, 0          32     1,098 / 1,664   59      0.850     +1.406  0.175 (1.15 %)
Coefficient reads, 1          32     771 / 1,096     37      0.715     +1.398  0.132 (0.87 %)
Coefficient broadcast, 0      14     2,210 / 2,761   261     1.710     +0.377  0.466 (3.07 %)
Coefficient broadcast, 1      14     2,329 / 3,250   271     1.721     +0.349  0.434 (2.86 %)
Delay-line reads, bank 0      32     1,124 / 1,379   65      1.109     +0.680  0.101 (0.66 %)
Delay-line reads, bank 1      32     889 / 1,142     48      1.029     +0.890  0.074 (0.49 %)
Delay-line reads, update 0    32     934 / 1,232     54      1.024     +1.264  0.083 (0.55 %)
Delay-line reads, update 1    32     643 / 1,193     38      0.872     +1.236  0.068 (0.45 %)
Write-back, update 0          32     675 / 752       100     1.436     +3.434  0.098 (0.65 %)
Write-back, update 1          32     134 / 249       108     1.457     +2.868  0.042 (0.28 %)
Products, bank 0              240    95 / 368        11      0.150     +0.514  0.321 (2.11 %)
Products, bank 1              240    102 / 682       14      0.362     +0.566  0.279 (1.84 %)
============================  =====  ==============  ======  ========  ======  ===============

Together these buses take 2.27 mW, 15.0 % of the switching power and
3.3 % of the full-load power of ``release40-record``. The longest wires are
the coefficient broadcasts, in which each ``lane_coef`` bit reaches about
100 multiplier inputs over 2.2 mm of wire on average and up to 3.3 mm,
through about 19 repair cells. They carry the largest share of power and
the least slack of the buses. The tap update 0 buses from the south strip are 934 um a bit on
average from ``u_dly_u0`` and share the 1,098 um coefficient reads of
``u_coef0``, against 643 um for update 1 next to the north strip, because
the placer put both updates in the north half. The write-back delay is
mostly that of the hold delay cells in front of the macro inputs (31 of
the 100 cells of update 0 are delay cells), which the write-back's slack
of 2.9 ns or more absorbs. The product registers stand beside the accumulators, so those
wires are short.

None of these buses limits timing at 6.25 ns. The least slack through any
of them is +0.349 ns, on bank 1's broadcast, while the worst ``clk`` paths
of ``fast-t3`` are the macro read at +0.0005 ns, which runs from a macro
pin to the register in front of it, and the predictor loop at +0.064 ns.

9 Not run and weaknesses
========================

The ``hresetn`` crossing misses by 0.021 ns at sign-off and is the only
setup miss. It stays listed with that figure. The speed grade's margin on
the macro read registers is 0.0005 ns at sign-off, so any change to the
clock tree or the read registers' placement must be timed again at
sign-off, because the flow's extraction gives that path 0.02 ns more
slack than sign-off does.

The following were not run or not measured:

* No power check of the speed grade had finished, so the bus power shares
  in section 8 are those of the released layout at 7.5 ns, with its own
  buffers. They are estimates for the speed grade.
* The released layout's trial tree, trial global route, tree stage and
  repaired global route were not timed at 6.25 ns. Only its placement and
  routed database were.
* The trial tree and global route of section 4 were run again on the final
  placement, because the build folder held only those of an earlier pass.
  The final flow does not use the trial stages.
* Hold was not timed by kind of path. Hold figures are sign-off's worst
  at each corner.
* Wire delay in section 8 is the difference of the latest arrivals at a
  bit's driver and sinks. A sink that is also reached by a later path
  through other logic would read high, and this was not checked bit by
  bit.
* No fence, other outline or unit placement was tried, since the floorplan
  met every figure but the ``hresetn`` crossing, which is a path of the
  pin and the tree.
