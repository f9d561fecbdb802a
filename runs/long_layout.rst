=========================================
npdfe_long floorplan and layout
=========================================

1 Design
========

This record judges the floorplan of the long-echo derivative
``npdfe_long`` (specification, section 12) at placement and global
routing, against release 3.0 of ``npdfe`` on the same flow stages. The
derivative has two more MAC lanes in each bank, so the coefficient
register of each bank (``lane_coef``), which applies one coefficient to the
whole block, drives twelve multipliers instead of ten, and the twelve
shared accumulators take 24 products a cycle. Each sample-window register
feeds the multiplier of its own lane. The buses between the macro strips
are those of ``npdfe``, and they carry 288 taps instead of 240, so each
bank's coefficient and delay-line traffic rises by a fifth within the same
12-cycle symbol.

The floorplan scripts are those of ``npdfe``. They find the macros, strips
and pin windows by query from the derivative's netlist, so the derivative
has no script of its own, only its frozen die height. The runs are listed
below. Each ran from a checkout with its own build folder.

================  ===========  ================================================
Run               Commit       Content
================  ===========  ================================================
``long-first``    ``e208209``  first full pass of the derivative on the outline
                               that the netlist gives (``DIE_HEIGHT_npdfe_long
                               = 0``), 8 threads
``long-dev1``     ``7260343``  frozen outline: ``make TOP=npdfe_long synth
                               place grt_trial gds eco`` from a clean clone on
                               8 threads (final DEF ``d0b4315773ef``), then
                               ``grt_overflow`` and ``mbist_paths`` on it
``base30``        ``56422da``  release 3.0 rebuilt by ``make gds`` on 4
                               threads (final DEF ``6f069055e1e9``, that of
                               the release), then ``grt_trial`` and
                               ``mbist_paths``
================  ===========  ================================================

2 Outline
=========

``long-first`` placed the derivative on 1,814.40 x 1,209.60 um, the outline
that 15 % growth over its synthesized and scan cells gives at 52 %, and
routed it with no violation at 51.0 % utilization: 695,478 um2 of standard
cells, setup slack +0.921 ns and hold slack +0.102 ns after extraction.
This area and the macros' 390,487 um2 need a core of 2,088,394 um2 at
52 %, which 1,796.76 x 1,197.84 um gives exactly (specification, section
12.7). The outline was frozen at that size with the RTL. On it,
``long-dev1`` routed 691,490 um2 of cells at 51.8 %.

3 Placement and global routing
==============================

The figures of both designs at the same stages are given in the table
below. Utilization is that of the placement stage, before the tree and the
repairs.

=====================================  =================  =================
Figure                                 ``base30``         ``long-dev1``
=====================================  =================  =================
Cell area at placement                 606,839 um2        665,972 um2
Utilization at placement               48.9 %             50.6 %
Setup WNS at placement                 +0.930 ns          +1.015 ns
Overflow of the first routes           3,410 tracks, 556  3,748 tracks, 476
(trial route)                          gcell edges        gcell edges
Overflow after the router's passes     1 track            1 track
Tightest area                          96 %               92 %
Busiest 111 x 118 um tile              47 %               54 %
Setup WNS on the trial global route    +0.640 ns          +0.396 ns
Hold cells of the tree stage           119                221
Overflow of the first routes           4,408 tracks, 850  3,011 tracks,
(route stage)                          gcell edges        1,022 gcell edges
Left when the extra passes begin       68 tracks          110 tracks
Overflow before detailed routing       0                  0
Setup WNS, routed and extracted        +0.810 ns          +0.818 ns
Hold WNS, routed, fast corner          +0.111 ns          +0.080 ns
Router violations                      0                  0
=====================================  =================  =================

The derivative places at 50.6 % with more setup slack than release 3.0,
and its global routes end with no overflow before detailed routing, as in
release 3.0. Its first routes overflow about as many tracks as release
3.0's, but on fewer edges at the trial route and more at the route stage.
The busiest tile rises from 47 % to 54 %, at the predictor (x = 1,348 to
1,572 um, y = 599 to 719 um), where release 3.0 is also tightest. The
setup slack on the trial route is 0.24 ns below release 3.0's. The worst
paths there are the ports' paths of ``rst_n`` and ``hresetn`` into their
synchronizers (+0.40 ns), which depend on the trial tree's latency, while
the worst register paths of ``clk`` end at the predictor's and bank 1's
product registers (+0.85 ns). After routing, the worst ``clk`` paths end
at the accumulators (``u_acc.acc[167]``, +0.82 ns) and bank 1's products,
as in release 3.0 (+0.81 ns at the predictor and bank 0's products), so
the twelve accumulators keep the slack of ten.

The tree stage's hold repair adds 221 cells against 119, most of them at
the macro inputs in front of the strips, where the hold-cell rooms of the
floorplan take them. The rooms were not widened.

The congestion map of the derivative's trial global route, in percent of
capacity (horizontal/vertical, 16 x 10 tiles, north at top), is given
below. Against the map of release 3.0 (run record of the self-test's
layout, section 2) the use rises along the bottom strip's row (188) and in
the band's west half, where bank 0 and the accumulators lie, and stays
below 55 % in every tile.

``long-dev1``::

  1128 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0    10/27    5/8
  1011 |   6/5    13/12   18/13   33/20   37/22   40/21   27/17   22/16   24/16   22/19   19/12   14/8    19/12   25/16   30/40   13/16
   893 |   1/1     2/6     5/13   22/23   33/27   33/25   29/27   29/29   26/23   26/25   33/29   29/20   16/12   10/7    14/21    7/12
   775 |   1/0     1/5    12/17   21/26   30/27   29/19   27/21   39/41   29/21   26/27   18/20   14/18   24/33   19/26   11/17    6/9
   658 |   4/1    15/15   24/22   31/20   36/25   28/17   28/25   34/36   27/24   17/23    8/15   30/30   48/54   54/43   26/31    6/10
   540 |   1/1    11/27   15/35   12/25   15/37   15/28   14/38   19/43   16/37   16/38    9/22   20/22   30/40   26/41   18/27    7/6
   423 |   0/1    11/27   18/32   17/27   15/34   18/29   20/33   22/41   21/34   20/38   16/31   13/16   26/37   18/24   14/17    0/0
   305 |   0/0    11/23   20/39   18/32   18/39   23/42   17/28   21/40   20/32   20/36   13/25    2/4     4/5     2/3     0/0     0/0
   188 |   6/4    18/13   34/20   45/18   45/24   47/22   44/22   36/23   33/21   25/24   13/11    8/6     6/8     3/6     0/0     0/0
    70 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0

4 Where the overflow lies
=========================

``make grt_overflow`` on the final tree database of ``long-dev1`` places
what is left of the first routes when the router's extra passes begin: 122
tracks on 115 gcell edges, against 69 in release 3.0 (run record of the
self-test's layout, section 6).

::

    REGION band between the strips  horizontal  21
    REGION band between the strips  vertical    76
    REGION bottom strip mouth       horizontal  12
    REGION bottom strip mouth       vertical     4
    REGION top strip mouth          horizontal   7
    REGION top strip mouth          vertical     2
    TILE x 1348-1460 um y  599- 719 um  18
    TILE x 1460-1572 um y  599- 719 um  14
    NETS top level (buffered or port nets)     578 crossings of an edge over capacity
    NETS u_predictor                           339 crossings of an edge over capacity
    NETS u_bank0                               315 crossings of an edge over capacity
    NETS u_bank1                                98 crossings of an edge over capacity

Four fifths of it lies in the band, most of it in vertical edges, and the
busiest tiles are those of the predictor, as in both earlier releases.
Bank 0's nets cross an overflowed edge 315 times against 48 in release 3.0,
so bank 0's part of the band is where the wider buses show. The first
routes themselves are placed by layer and region in the run record of the
self-test's layout, section 7, for release 2.0, release 3.0 and the
derivative: their overflow lies along the pin edges of the delay-line
copies on Metal3 and Metal5 in all three, and the band takes 1,117 tracks
of the shortest routes' excess in the derivative against 817 in release
3.0. The router's passes clear all of it in 4 passes, and detailed routing
ends with no violation.

5 Self-test paths and slack at both corners
===========================================

``make mbist_paths`` on the trial global route of ``long-dev1`` gives the
slacks below in ns (setup / hold), each corner in a session of its own,
with propagated clocks and global-route parasitics. Release 3.0's figures
at the same stage follow in parentheses.

==============================  =====  ==================  ==================
Group                           Pins   Slow corner         Fast corner
==============================  =====  ==================  ==================
BIST inputs of the macros       600    +2.703 / +0.004     +5.280 / +0.016
                                       (+2.849 / +0.074)   (+5.322 / +0.030)
Memory clock-gate enables       6      +4.878 / +0.879     +6.270 / +0.351
                                       (+4.739 / +1.269)   (+6.196 / +0.522)
Controller registers            162    +1.057 / +0.453     +4.716 / +0.164
                                       (+1.001 / +0.449)   (+4.683 / +0.160)
Every register                  21072  +0.396 / +0.004     +1.679 / +0.016
                                       (+0.640 / -0.010)   (+1.717 / +0.003)
==============================  =====  ==================  ==================

Release 3.0 has 19,648 registers against the derivative's 21,072. No
group has a negative slack at either corner on the trial route, and the
tree stage's repair of the final flow then holds hold at 0.1 ns or more at
both corners before routing.

The units' centres in the final layout of ``long-dev1`` (median cell
position) and those of release 3.0 are given below in um. The placer keeps
the two banks and the accumulators in the band's west half, as in release
3.0, but stacks them from south to north and moves the tap updates to the
north half, so the wires from the south strip to update 0 lengthen. A
timing report on the routed database of ``long-dev1`` (the flow's
extraction, slow corner) gives +5.35 ns from ``u_coef0`` to update 0,
+5.13 ns back to its port B and +5.14 ns from ``u_dly_u0`` to update 0, so
no region was set (review table, row L-7).

===============  ==================  ==================
Unit             ``long-dev1``       ``base30``
===============  ==================  ==================
``u_bank0``      x 638, y 272        x 588, y 563
``u_bank1``      x 694, y 571        x 276, y 548
``u_acc``        x 705, y 427        x 417, y 552
``u_update0``    x 568, y 756        x 946, y 469
``u_update1``    x 670, y 956        x 957, y 658
``u_predictor``  x 1,466, y 567      x 1,379, y 514
===============  ==================  ==================

6 Judgement
===========

The floorplan of ``npdfe`` serves the derivative without change beyond its
frozen outline. The band is 15 um taller and the core 20.6 um wider, which
keeps the band's use below 55 % of capacity, leaves no overflow before
detailed routing, and keeps the setup slack of release 3.0 after routing.
The coefficient register's fanout of twelve multipliers, 121 to 135 sinks
for each bit against 101 to 113 in release 3.0 (review table, row L-2), is
buffered by the repair within the kit's fanout limit of 8, as that of ten
was, and the product registers that its paths end at keep +0.82 ns after
routing. Detailed routing was started only on global routes with no
overflow and with setup met by more than 0.7 ns.

Not done: no other outline or macro order was tried, since the first one
met every figure, and no fence was set for bank 0, whose nets cross the
overflowed edges most often after the predictor's.
