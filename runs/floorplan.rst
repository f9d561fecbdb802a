=====================================
npdfe floorplan and first placement
=====================================

1 Design
========

This run took the synthesized netlist of ``npdfe`` (37,403 cells with the
six macros, 6,048 registers, netlist sha256 ``b903525cc73d``) through the
floorplan and placement stages of the layout flow, with the constraints in
functional mode. The floorplan, grid, scan swap and placement ran in about
20 s on 8 threads. The trial clock tree and global route that followed are
recorded in the trial clock-tree run record. The stages reproduce these
figures bit for bit.

2 Outline
=========

The outline is derived from the synthesized area as follows.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Synthesized cell area           604,594 um2 (37,340 cells)
Scan flops                      6,048, adding 87,788 um2
Growth for tree and repair      15 %
Final cell area                 796,240 um2
Macro area                      390,487 um2 (six macros)
Target utilization              52 %
Die                             1,877.40 x 1,251.60 um (3:2)
Core                            1,857.12 x 1,228.50 um, 325 rows
Band between the macro strips   954.56 um
North-east pin window           270.85 um for 88 ports
==============================  ==========================================

The core is 5 % wider and taller than the plan's estimate of about
1,770 x 1,180 um, because the synthesized cells take 0.69 mm2 with scan
before any growth, where the plan expected that after the tree and repair.

3 Macros and pins
=================

The macros stand in two strips flush with the core's south and north edges,
with their pins facing the band. Their places are listed below.

==========  ================================  =================  ===========
Instance    Macro                             Origin (um)        Orientation
==========  ================================  =================  ===========
u_dly_f0    RM_IHPSG13_1P_256x32_c2_bm_bist   10.08, 11.34       MX
u_dly_u0    RM_IHPSG13_1P_256x32_c2_bm_bist   436.80, 11.34      MX
u_coef0     RM_IHPSG13_2P_256x32_c2_bm_bist   863.52, 11.34      MX
u_dly_f1    RM_IHPSG13_1P_256x32_c2_bm_bist   10.08, 1,121.06    R0
u_dly_u1    RM_IHPSG13_1P_256x32_c2_bm_bist   436.80, 1,121.06   R0
u_coef1     RM_IHPSG13_2P_256x32_c2_bm_bist   863.52, 1,102.87   R0
==========  ================================  =================  ===========

Rows are cut 10 um beside and 12 um in front of each macro. The 24 um of
rows beyond that, in front of every macro's pins, are held at 50 % density,
so that hold cells for the macro inputs can stand near the pins. Read data
goes straight from each macro to its register. In an earlier run repair
put buffers or inverters on 40 of the 256 read nets, although they met
timing, so these nets are now kept from repair.

The west ports lie within the band. ``clk`` is at 625.80 um, the middle of
the core, with ``rst_n``, ``test_mode`` and ``scan_en`` just below it and
the sample interface just above. Each scan chain's ports lie at the height
of its band of rows. The soft-symbol ports are at the middle of the east
edge, and the 88 AHB-Lite ports are spread over the north-east window from
1,588 to 1,856 um. West and east ports are on Metal3 and north ports on
Metal4, each centred on a track.

4 Power grid
============

The grid is built from the layers below. Both supply nets passed the
grid check, and every cell and macro supply pin is connected.

==========  ==========  ==========  =============================================
Layer       Width (um)  Pitch (um)  Use
==========  ==========  ==========  =============================================
Metal1      0.44        3.78        rails on the rows
Metal5      1.2         30.24       east-west straps, halfway between two rails,
                                    over the macros as well
TopMetal1   2.2         90.72       north-south straps, the block's supply pins
==========  ==========  ==========  =============================================

The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 are joined
to the Metal5 straps that cross them. The grid builder first left every
``VSS`` rail unconnected with 1.6 um Metal5 straps (PDN-0179, "Unable to
repair all channels"), because the via stacks from the rails up to
TopMetal1 need about 1.2 um of room beside a strap. With 1.2 um straps the
grid was built and connected. Static IR drop was not analysed in this run.

5 Scan
======

Every flop was swapped for its scan twin after the floorplan, and the
chains were stitched by location after a first placement. All 434 clock
gates (six root gates and 428 inferred by synthesis) have their test enable
on ``test_mode``. Eleven synchronizer first stages were stitched just ahead
of their second stage, so no chain ends on one. The chains are listed below.

=====  ======  ======
Chain  Clock   Flops
=====  ======  ======
0      clk     824
1      clk     824
2      clk     824
3      clk     825
4      clk     824
5      clk     824
6      clk     829
7      hclk    274
=====  ======  ======

6 Placement
===========

The placed design was timed at the slow corner with scan flops, clock
gates, 5 % derates and 0.23 ns setup uncertainty, on ideal clocks. The bar
for this stage is a WNS of -0.375 ns.

========================  =================================================
Figure                    Value
========================  =================================================
Utilization               48.9 % (724,076 um2 of cells and the macros)
Setup WNS                 +1.237 ns
Setup TNS                 0 ns
========================  =================================================

The bar is met, so no path needs pipelining. The worst paths are listed
below, one for each kind, with the number of pins on each.

================================  ===============================  ====  ==========
Start                             End                              Pins  Slack (ns)
================================  ===============================  ====  ==========
u_training.square[1]              u_training.mse_sum[27]           82    1.237
u_predictor.phase[9]              u_predictor.product[0][23]       60    1.262
u_predictor.product[1][0]         u_predictor.partial_sum[29]      74    1.284
u_sequencer.first_d[5]            u_acc.acc[55]                    74    1.290
u_bank1.g_lane[8].carry_q[1]      u_bank1.product[215]             54    1.299
u_coef0.u_ram/A_DOUT[15]          u_coef0.a_rdata[15]              2     1.357
================================  ===============================  ====  ==========

The macro read paths have at least 1.36 ns left for skew on ideal clocks,
against the 1.3 ns of the plan's budget.

7 Root clock gates
==================

The placer leaves each root gate beside the sequencer register that drives
its enable, 400 to 910 um (along the axes) from the centre of the
registers that it clocks. The plan puts each gate where its subtree
starts, so a variant of the flow holds each gate at the centre of its
registers during the timing-driven placement (``ROOT_GATE_PLACE =
registers``). Both were taken through the trial tree and route at three
placement densities, and compare as follows (ns).

=======  ==================  =========  ======  ============  ========
Density  Root gates          Insertion  Spread  WNS after     WNS on
                                                repair        route
=======  ==================  =========  ======  ============  ========
0.58     at their registers  1.885      0.283   +0.370        +0.546
0.58     placer's            1.868      0.254   +0.682        +0.732
0.62     at their registers  1.943      0.261   +0.050        +0.161
0.62     placer's            1.912      0.262   +0.585        +0.646
0.66     at their registers  1.845      0.271   +0.291        +0.645
0.66     placer's            1.851      0.248   +0.672        +0.746
=======  ==================  =========  ======  ============  ========

Held apart, the gates gained nothing on the tree, since the tree builder
starts each gated subtree among its registers in either case, as the equal
insertion delays show. The worst slack after the tree fell by 0.1 to
0.5 ns instead, most likely because the enable registers followed the
gates and drew the sequencer apart. The flow therefore leaves the gates
where the placer puts them. The same comparison with the kit's own cell
views, before the macro read nets were kept from repair, gave the same
picture.

8 Congestion
============

The trial global route of the placed design, with the trial tree and hold
cells, ends with no overflow on any layer (trial clock-tree run record,
section 5). The map below gives each tile's use of its horizontal and
vertical routing in percent, north at the top. The tiles are 116 x 123 um,
and the first and last rows lie over the macro strips.

::

    1178 |   1/0   1/0   2/0   3/0   2/0   2/0   1/0   0/0   0/0   0/0   0/0   0/0   0/0   4/14 15/20 11/9
    1056 |   3/6   4/9   6/12  6/6  12/14 18/20 16/18  7/9  12/14 12/14 10/13 11/14 13/13 23/26 21/27 12/14
     933 |   1/1   1/5   3/11  7/8  16/16 26/20 25/19 28/20 16/11 19/17 26/23 22/20 14/10  9/9  14/14  4/6
     810 |   1/0   4/5   9/14 13/10 22/16 26/21 28/23 15/12 15/13 15/15 15/20 34/34 39/32 39/32 29/22 12/14
     687 |  12/15 20/20 22/26 22/26 24/25 26/23 28/23 23/17 19/21 18/16 15/24 25/24 37/30 40/45 27/22  4/9
     564 |   4/8  13/22 11/23 11/25 15/27 12/22 15/24 15/24 18/26 13/23 15/31 18/22 30/24 33/30 23/17  7/5
     441 |   9/13 12/21 14/22 16/26 16/25 18/24 20/23 21/21 19/23 21/28 19/31 15/20 15/16 15/15  4/2   0/0
     318 |   4/5  18/22 15/27 17/30 13/25 11/24 16/25 10/19 14/25 13/24 14/30 11/20  2/4   0/0   0/0   0/0
     196 |   3/5   9/9  20/18 24/16 28/16 26/17 21/15 25/16 19/18 18/19 11/16 12/15  1/6   0/1   0/0   0/0
      73 |   0/0   1/0   1/0   2/0   1/0   0/0   0/0   0/0   0/0   0/0   0/0   0/0   0/0   0/0   0/0   0/0

The busiest tiles, at 40 to 45 % of their capacity, lie over the predictor,
east of the band's middle, where the router also finds its tightest gcells
at 99 % of what detailed routing can fill. The picture of the placed design
is ``doc/layout.png``.

The placer did not follow the plan's arrangement of the band. Bank 0 lies
in the southern half, but bank 1 sits across the middle (its registers
centred at 611 um), the accumulators just south of it (457 um) and both tap
updates in the north (828 and 1,010 um). The south-east and north-west
corners of the band are nearly empty. Timing and congestion are met as
placed, so no fences were added.

9 Checks
========

The floorplan and scan check passed on the placed design (1,223 items).
Each stop of the flow and the check itself were seen to fail once on a bad
input, as listed below. The flow's stops were tried on a development
netlist of the same structure, and the check on a copy of this run's DEF.

==========================================  ===============================================
Bad input                                   Result
==========================================  ===============================================
Constraint naming an instance that is       floorplan stops: "the constraints hold 2 lines
missing                                     that the timer did not take"
Output delays removed from ``out_data``     placement stops: "endpoints without
                                            constraints", 15 listed
Macros 40 um apart in a strip overlap       floorplan stops: MPL-0041
``u_coef0`` turned to R0                    floorplan stops: "its strip needs MX"
``VDDARRAY!`` left out of the supply rules  floorplan stops: "6 supply pins are not
                                            connected"
A clock gate's test pin on a tie cell       floorplan stops: "has its test enable off
                                            test_mode"
Placed DEF with a turned macro, a row in a  check fails 9 items, exit status 1
halo, ``hclk`` on the south edge, a wire
on TopMetal2, a forked chain and a chain
flop on ``hclk``
==========================================  ===============================================

10 Early sign-off and what was not run
======================================

The early sign-off run on the placed DEF passed its constraint checks
(lock, sdc, constrained and exceptions, 43,596 timed endpoints), with the
note that ``rst_n`` and ``hresetn`` are bounded by their maximum delays
alone. An earlier DEF written with the kit's own technology LEF could not
be read there, because sign-off reads the flow platform's LEF, so the flow
uses the platform's cell views as well.

The flow reads the constraints in functional mode only, where ``scan_en``
and ``test_mode`` are held by case analysis, so shift-mode timing and the
hold of the scan paths were not seen. Static IR drop, detailed routing and
the automotive count of hold misses were not run.
