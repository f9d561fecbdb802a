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
already tightest in both releases, at the predictor. The router reports
the sixfold first routes' overflow by count only, and its passes clear all
of it in both releases (section 2). Section 7 places it by layer and
region.

7 Where the first routes overflow
=================================

The router gives the overflow of its first routes as a count only. Its
congestion report holds the routes at the end or after each of its extra
passes, never the first routes, so their overflow was placed in two other
ways, on the final tree databases and with the layers and adjustments of the
route stage (``flow/grt_first_routes.tcl``, ``flow/first_routes_map.py``).

* The router's own count, taken again with the adjustment of one layer
  removed in turn and of all layers, and for the macros' nets alone. These
  are the router's own figures, but they locate by layer and by nets, not by
  place.
* A map of the shortest routes. The router routes once with unlimited
  capacity, which leaves every net on its shortest route, and twice with
  every net left out, with and without the adjustments, which leaves the
  tracks that blockages and adjustments take. For each gcell edge the demand
  of the shortest routes on the layers of its direction (Metal3 and Metal5
  horizontal, Metal2 and Metal4 vertical) is set against the tracks left
  free on those layers. Read the same way after a normal route, the grid
  gives exactly the router's 69 tracks on 68 edges of section 6, layer by
  layer.

The map measures where the nets' shortest routes exceed the free tracks of a
direction. It does not reconcile with the router's count, and cannot. It
finds 6,159 tracks on 773 edges in release 3.0 against the router's 4,457 on
882, 1,491 on 438 against 708 on 409 in release 2.0, and 5,039 on 968
against 3,054 on 1,033 for the derivative. For any one set of routes the
overflow counted layer by layer is never below that of the layers' sum, so
first routes that the router counts at 4,457 tracks are not the shortest
routes, whose sum alone exceeds the free tracks by 6,159. The first routes
already give way on part of the excess and spread the rest over more edges.
With unlimited capacity the router also puts nearly every route on Metal2
and Metal3, so the map gives the direction and the layer comes from the
router's counts. Of the edges short of tracks even without adjustments, the
map finds 256 where the router counts 296.

The router's counts are given below in tracks, on the final tree databases
of release 2.0, release 3.0 and the derivative.

==============================================  ===========  ===========  ===========
First routes, as counted by the router          Release 2.0  Release 3.0  Derivative
==============================================  ===========  ===========  ===========
as routed (tracks on gcell edges)               708 on 409   4,457 on     3,054 on
                                                             882          1,033
edges short of tracks                           48           296          190
Metal2 adjustment removed                       504          4,338        2,903
Metal3 adjustment removed                       435          2,881        1,348
Metal4 adjustment removed                       620          4,415        2,942
Metal5 adjustment removed                       558          3,928        2,534
every adjustment removed                        61           2,303        737
nets at the macros' BIST pins alone             0 (616       1,056 (535   372 (552
                                                nets)        nets)        nets)
every net at a macro pin alone                  235 (1,457)  3,115        1,176
                                                             (1,358)      (1,394)
left when the extra passes begin                48           69           122
left after the extra passes                     0 after 4    0 after 3    0 after 4
==============================================  ===========  ===========  ===========

The map divides the excess of the shortest routes as below, in tracks. The
pin row is the gcell row (7.2 um) that holds the pin edge of a strip's
macros, and the mouth reaches 60 um in front of it, across the read
registers about 40 um in front of the pins.

==============================================  ===========  ===========  ===========
Region                                          Release 2.0  Release 3.0  Derivative
==============================================  ===========  ===========  ===========
bottom strip, pin row                           1            1,423        1,161
bottom strip, mouth                             23           729          853
band between the strips                         899          817          1,117
top strip, mouth                                0            709          1,171
top strip, pin row                              461          2,353        579
elsewhere (over a macro, beside a strip)        107          128          158
total                                           1,491        6,159        5,039
horizontal edges (Metal3, Metal5)               652          5,683        4,282
vertical edges (Metal2, Metal4)                 839          476          757
at the four delay-line copies                   437          5,056        3,715
at the two coefficient memories                 48           158          49
==============================================  ===========  ===========  ===========

Each edge's excess is shared among the nets that cross it, by the unit of
the cells or the macro pins that each net reaches through buffers and hold
cells, as below.

==============================================  ===========  ===========  ===========
Nets                                            Release 2.0  Release 3.0  Derivative
==============================================  ===========  ===========  ===========
BIST inputs of the delay-line copies            26           2,500        1,590
functional inputs of the delay-line copies      407          1,952        996
BIST inputs of both kinds of memory             0            267          264
BIST inputs of the coefficient memories         11           59           41
delay-line wrappers (read registers,            1            279          380
comparison)
read data and other macro nets                  25           54           58
``u_predictor``                                 569          464          452
``u_bank0`` and ``u_bank1``                     132          197          709
other units, clock tree and ports               317          388          549
==============================================  ===========  ===========  ===========

In release 3.0 the first routes overflow along the pin edges of the four
delay-line copies, on horizontal edges, where the two copies of a bank share
their input nets. One driver feeds the same pin of both copies, so such a
net runs along the pin edge from one copy to the other. In release 2.0 only
the write nets did (31 nets reach both copies of a bank without a buffer
between, 41 in release 3.0). In release 3.0 most BIST address, data and
enable inputs of the two copies are shared in the same way (61 more nets,
for example ``_1356_`` to ``A_BIST_DIN[28]`` of ``u_dly_f1`` and
``u_dly_u1``). The macro covers 75 % of the top strip's pin row and 7 % of
the bottom strip's, which leaves that row 11 free horizontal tracks at the
top strip (Metal3 1, Metal5 10) and 17 at the bottom (Metal3 7, Metal5 10),
where the shortest routes ask for up to 36. In the row of the read registers
and their new comparison logic they ask for up to 33 where 20 to 22 are
free. The router's counts agree: the nets at the macro pins alone overflow
3,115 tracks (235 in release 2.0), the self-test's alone 1,056 (none in
release 2.0, whose BIST inputs were two-pin nets to tie cells), and 2,303
tracks on 292 edges exceed even the unadjusted tracks. Removing the
adjustment of Metal3 takes 1,576 tracks away and that of Metal5 529, against
119 for Metal2 and 42 for Metal4, so the first routes overflow on Metal3 and
Metal5. The band between the strips holds no more than in release 2.0 (817
against 899 tracks in the map), and the router's own passes leave 69 tracks
before its extra passes and none after three. The self-test's sixfold first
overflow therefore costs router effort at the delay-line strips, not routing
room in the band.

The derivative's first routes overflow 3,054 tracks, a third less than
release 3.0, on more edges (1,033). At the delay-line copies the same shared
nets ask for 3,715 tracks, more of them in the row of the read registers and
fewer in the top strip's pin row, and the BIST nets alone overflow 372
tracks. The band, where the two added lanes widen the buses, rises from 817
to 1,117 tracks in the map, and the nets of ``u_bank0`` and ``u_bank1`` from
197 to 709. When the extra passes begin, 122 tracks on 115 edges are left
(69 in release 3.0), 97 of them in the band, in the predictor's tiles and in
the middle of the band (x = 786 to 898 um), and the nets of ``u_bank0``
cross an overflowed edge 315 times (48 in release 3.0). The router clears
all of it in four extra passes, with the tightest area at 92 % of what
detailed routing can fill (97 % in release 3.0). The derivative's floorplan
thus carries the self-test's overflow at the strips as release 3.0 does, and
the cost of the two lanes appears in the band at bank 0, which is where its
detailed routing is to be watched. No change of the floorplan is needed for
the global route.

The runs are listed below. Each took 2 to 3 s on one thread. The scripts ran
with the route stage's variables, as ``make grt_overflow`` runs its own.
What is left when the extra passes begin is taken from section 6 for both
releases and from ``flow/grt_overflow.tcl`` for the derivative.

====================  ===========  =================================================
Run                   Commit       Database
====================  ===========  =================================================
``grt-first-2.0``     ``642efab``  final tree of ``make gds THREADS=4`` in a clean
                                   clone (final DEF ``8410db5f007a``, that of run
                                   ``release20-record``)
``grt-first-3.0``     ``56422da``  final tree of release 3.0 (final DEF
                                   ``6f069055e1e9``)
``grt-first-long``    --           a copy of the derivative's final tree on its
                                   frozen outline, file sha256 ``ffc13c53b139``
====================  ===========  =================================================

``first_routes_map.py`` was seen to stop on a grid file cut short::

    first_routes_map: fr/free.txt line 78431 cannot be read

and the Tcl script stops when its database is missing. The first routes
themselves were not written out, which the router offers no way to do, so
the map places the shortest routes, not the first ones. The trial global
route of section 2 (3,410 tracks against 194) was not mapped, and no layout
was changed.
