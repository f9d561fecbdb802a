=========================================
npdfe memory self-test layout
=========================================

1 Design
========

This record judges the place of the memory self-test in the layout of
release 3.0 (specification, section 11.9) at placement and global routing,
against release 2.0 on the same flow stages. The self-test adds the
controller ``u_mbist`` (161 registers and its clock gate), a clock gate in
front of each macro, a pattern decoder and a 32-bit comparison at each
memory, and 284 driven BIST inputs of the macros, which release 2.0 tied
off.

The runs are listed below. Each ran ``make synth place grt_trial`` (the
trial clock tree and global route) from a checkout with its own build
folder, and ``dev30-1`` then ran ``make signoff`` on 8 threads beside other
work.

===========  ===========  =====================================================
Run          Commit       Content
===========  ===========  =====================================================
``trial20``  ``642efab``  release 2.0, placement and trial global route
``trial30``  ``f0cb7fa``  self-test RTL, placement and trial global route
``dev30-1``  ``73d79ee``  the same RTL and flow (constraints' comments only
                          changed), whole flow and both sign-offs with the
                          release 2.0 testbench
===========  ===========  =====================================================

2 Placement and global routing
==============================

The figures of both releases at the same stages are given in the table
below. Utilization is that of the placement stage, before the tree and the
repairs.

=====================================  =================  =================
Figure                                 ``trial20``        ``trial30``
=====================================  =================  =================
Cell area at placement                 574,189 um2        606,839 um2
Utilization at placement               47.3 %             48.9 %
Setup WNS at placement                 +1.317 ns          +0.930 ns
Hold cells of the trial tree's repair  197                77
Overflow of the first routes           194 tracks, 127    3,410 tracks, 556
                                       gcell edges        gcell edges
Overflow after the router's passes     6 tracks           1 track
Tightest area                          98 %               96 %
Busiest 110 x 116 um tile              55 %               47 %
Setup WNS on the trial global route    +1.241 ns          +0.640 ns
=====================================  =================  =================

The first routes overflow about 18 times as many tracks. The router's
later passes clear them to one track, less than release 2.0 left, and no
tile of the map is fuller than 47 %. Where the overflow lies when the
router's extra passes begin is read in section 6. The added demand in the map
is largest in the rows of the macro strips, where the BIST inputs are now
driven nets instead of tie cells beside each pin. The worst setup path at
the trial global route is the port path of ``hresetn`` into its
synchronizer, as in release 2.0, and depends on the trial tree's latency.
The self-test paths keep at least 1.0 ns (section 3).

The congestion maps of both trial global routes, in percent of capacity
(horizontal/vertical, 16 x 10 tiles, north at top), are given below. The
use rises most in the rows of the two macro strips (998 and 185), and
somewhat across the whole band.

``trial20``::

  1114 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     8/19    7/15
   998 |   4/6     8/8    11/13   11/8    12/13   18/18   17/18    5/6     6/10    9/13    6/8     6/9     8/12   15/14   26/41   13/22
   882 |   0/1     1/2     3/10    4/9    15/18   25/21   27/19   26/17   17/13   22/19   27/20   26/23   25/18   17/11   18/20    8/13
   766 |   1/0     1/1     3/9     4/12   11/19   22/23   21/23   16/13   15/12   18/22   17/15   23/26   27/36   27/29   13/17    5/8
   650 |   5/1     8/4    19/18   26/21   29/23   34/22   33/22   27/15   18/16   11/17    9/16   34/43   49/55   43/43   19/25    8/10
   534 |   0/0     6/11   14/31   15/31   11/32   12/27   13/34   15/27   14/34    9/23    6/15   26/33   25/37   29/34   16/14    4/3
   418 |   1/0     4/8    17/32   17/26   16/31   16/27   18/32   20/21   19/30   21/32    6/9    22/29   23/26   16/20    5/4     0/0
   301 |   0/1     6/13   18/31   19/31   20/35   21/31   20/32   21/27   20/31   14/27    1/5     2/5     4/6     2/4     0/0     0/0
   185 |   5/5     8/7    16/15   21/12   21/14   23/15   22/17   15/12   16/20    6/11    4/7     3/8     2/8     0/5     0/0     0/0
    69 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0

``trial30``::

  1114 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     1/16    3/11
   998 |   6/6    14/15   28/17   37/19   37/19   29/18   19/15   14/12   12/11   11/10   11/8     9/8    12/12   19/14   29/29   11/14
   882 |   0/1     9/22   31/25   26/25   24/17   30/34   20/23   23/25   23/20   25/21   29/24   28/23   24/21   21/15   21/22   10/11
   766 |   1/1    12/27   30/27   30/22   29/13   36/39   30/34   39/39   30/18   29/30   24/25   24/27   15/14    8/11   12/16    1/2
   650 |   6/3    15/31   29/26   24/22   21/13   32/39   18/31   24/39   21/31   10/29   23/27   43/42   46/47   42/27   19/21    4/5
   534 |   1/1     7/27   27/27   24/22   20/12   28/38   10/23   13/30   16/33   15/28   19/26   35/40   41/42   34/23   11/12    5/3
   418 |   0/1    13/29   28/31   21/18   24/21   31/43   25/33   18/33   20/35   14/25   17/25   38/39   26/30   25/23    2/2     0/0
   301 |   0/1     3/12   26/32   31/25   27/30   35/38   24/30   10/20   10/13   15/18    5/13    6/11   11/10    7/6     0/0     0/0
   185 |   6/5    13/11   30/16   37/16   42/20   31/17   20/12   13/12   11/11   10/11   11/10   10/7     7/8     3/7     0/0     0/0
    69 |   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0

3 Self-test paths
=================

``make mbist_paths`` times four groups of endpoints at each corner, each
corner in a session of its own. The BIST inputs count every input pin of
the BIST ports but the clocks and enables, the tied byte masks included,
which have no path. The slacks at placement (``dev30-1``, ideal clocks,
placement parasitics) and on the trial global route (``trial30``,
propagated clocks, global-route parasitics) are given below in ns.

==============================  =====  ================  ================  ================  ================
Group                           Pins   Placement, slow   Placement, fast   Global route,     Global route,
                                                                           slow              fast
==============================  =====  ================  ================  ================  ================
BIST inputs of the macros       600    +2.578 / +0.020   +5.243 / -0.013   +2.849 / +0.074   +5.322 / +0.030
Memory clock-gate enables       6      +4.771 / +0.895   +6.214 / +0.346   +4.739 / +1.269   +6.196 / +0.522
Controller registers            162    +1.214 / +0.509   +4.770 / +0.187   +1.001 / +0.449   +4.683 / +0.160
Every register                  19648  +0.930 / -0.314   +1.992 / -0.109   +0.640 / -0.010   +1.717 / +0.003
==============================  =====  ================  ================  ================  ================

Each cell gives setup / hold. The hold misses at placement are mended by
the tree stage's repair, as in release 2.0. The self-test paths have at
least 1.0 ns of setup slack at the slow corner, and the comparison, which
runs from the read registers at both strips to the controller, is the
tightest of them. The memory clock gates' enables, formed from three
registers of the controller about 600 um away, keep 4.7 ns.

4 Where the logic went
======================

In the final layout of ``dev30-1`` the controller's registers lie between
x = 716 and 955 um and y = 748 and 945 um, in the upper middle of the band
between the accumulators (mean x = 454 um) and the sequencer (mean x =
1,065 um), and the memory clock gates stand in front of their macros' clock
pins, as placed by the flow: ``u_dly_f0`` and ``u_dly_u0`` at y = 166 um,
``u_dly_f1`` and ``u_dly_u1`` at y = 1,013 um, ``u_coef0`` at y = 185 um and
``u_coef1`` at y = 994 um. The controller was left where the placer put it,
because its nets reach all six macros and the paths above have slack to
spare. A fence at the west end, which a review proposed, would lengthen
the nets to the coefficient memories at the east end and was not tried.

5 Whole flow
============

``dev30-1`` ran the whole flow and both sign-offs with the release 2.0
testbench, whose two runs that fix the set cycle of LOCK_LOST fail on the
new RTL, so bench, coverage, mutants and gate-level simulation failed as
expected there. Every other check passed for both revisions. Its figures
are given below. The release figures are in the run record of the release
3.0 sign-off.

==================================  ====================  ====================
Figure                              Consumer              Automotive
==================================  ====================  ====================
Setup slack, slow corner            +0.776 ns             +0.776 ns
Hold slack, fast corner             +0.093 ns             +0.094 ns
Power at full load                  68.49 mW              68.50 mW
Utilization                         50.25 %               50.25 %
Router violations                   0                     0
ECO                                 --                    14 added, 2 resized
Clock gates (own check)             620, no negative      620, no negative
                                    slack                 slack
==================================  ====================  ====================

Nothing was changed between this run and the release run for layout
reasons.

6 Where the first routes overflow
=================================

``make grt_overflow`` routes a database before routing globally, with the
layers and adjustments of the route stage but without the router's extra
passes, writes the gcell edges still over capacity and places them on the
floorplan (``flow/grt_overflow.tcl``, ``flow/overflow_map.py``, which stops
on an entry it cannot read and was seen to do so on a cut report). It was
run on 2026-12-22 on a copy of the final tree database ``4_cts.odb`` of
run ``release30b-record`` (run ``grt-overflow-3.0``, 2 threads, under a
second). It loads the slow corner only and no constraints, and its first
routes overflow 4,457 tracks on 882 gcell edges against the route stage's
4,408 on 850. The router does not report the first routes' overflow by
location; what is left of it when the extra passes begin, 69 tracks on 68
edges (the route stage: 68 on 66), is, and reads as follows.

::

    OVERFLOW 69 tracks on 68 gcell edges
    REGION band between the strips  horizontal  19
    REGION band between the strips  vertical    37
    REGION bottom strip mouth       horizontal   4
    REGION bottom strip mouth       vertical     4
    REGION top strip mouth          horizontal   3
    REGION top strip mouth          vertical     2
    TILE x 1332-1443 um y  592- 710 um  13
    TILE x  777- 888 um y  710- 829 um   7
    TILE x 1221-1332 um y  474- 592 um   6
    TILE x 1332-1443 um y  474- 592 um   5
    TILE x  444- 555 um y  118- 237 um   4
    TILE x 1221-1332 um y  592- 710 um   4
    TILE x 1221-1332 um y  355- 474 um   3
    TILE x  333- 444 um y  947-1066 um   3
    NETS u_predictor                           394 crossings of an edge over capacity
    NETS top level (buffered or port nets)     355 crossings of an edge over capacity
    NETS u_bank0                                48 crossings of an edge over capacity
    NETS u_bank1                                21 crossings of an edge over capacity
    NETS clock tree                             18 crossings of an edge over capacity
    NETS u_acc                                   8 crossings of an edge over capacity
    NETS u_update0                              8 crossings of an edge over capacity
    NETS u_mbist                                 4 crossings of an edge over capacity

Four fifths of it lies in the band between the strips, and the busiest
tiles (x = 1,221 to 1,443 um, y = 355 to 710 um) are those of the
predictor, whose cells lie between x = 1,245 and 1,517 um and y = 359 and
650 um (tenth to ninetieth percentile in that database); its nets cross
an overflowed edge most often. The mouths of the macro strips, where the
BIST inputs are driven, hold 13 tracks, and the controller's nets cross an
overflowed edge 4 times.

For comparison the same report was made on the final tree database of
release 2.0, rebuilt by ``make synth cts THREADS=4`` from a clean clone of
its commit ``642efab`` (run ``grt-overflow-2.0``): its first routes
overflow 708 tracks on 409 edges, and 48 tracks on 47 edges are left when
the extra passes begin, 43 of them in the band (the same predictor tiles)
and 5 at the mouth of the top strip, none at the bottom one.

===========================================  ===========  ===========
Overflow when the extra passes begin         Release 2.0  Release 3.0
===========================================  ===========  ===========
band between the strips                      43           56
bottom strip mouth                           0            8
top strip mouth                              5            5
total                                        48           69
first routes (not located)                   708          4,457
===========================================  ===========  ===========

The self-test adds 8 tracks at the mouth of the bottom strip, where its
BIST inputs are driven, and 13 in the band, where the first routes are
already tightest in both releases, at the predictor. The sixfold first
routes' overflow stays unplaced, since the router reports it by count
only; the router's passes clear all of it in both releases (section 2).
