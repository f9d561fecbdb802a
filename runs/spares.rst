=========================================
npdfe spare cells
=========================================

1 Run
=====

Release 1.1 adds 30 spare islands to the consumer layout
(``flow/spares.tcl``, sourced by the placement stage). The specification's
floorplan section gives their contents and rules. This record compares the
first full pass with spares (run ``spares-first``, commit ``bb4b462``,
8 threads) with the consumer layout of release 1.0 (run
``release-record``, commit ``89fa7db``). Synthesis and the floorplan were
not rerun, because none of their inputs changed.

2 Insertion
===========

The islands are placed after the first global placement and the scan
stitching. Three go around the cell centre of each control unit, found from
that placement, and the rest on a 6 x 4 grid over the band between the
strip channels. Six of the 24 grid points had fewer than 150 cells within
60 um and were skipped, which leaves the empty south-east corner and the
edges of the band without islands. The log of the placement stage gives::

    spares: 30 islands (grid grid grid grid grid grid grid grid u_sequencer ...), 510 cells, 6260 um2
    spares: flop domains clk clk ... hclk clk hclk clk clk hclk clk hclk clk clk clk

The own check ``make spares`` compared the final DEF with the placed DEF:
every one of the 510 spare cells kept its master, place, orientation and
fixed status through the clock tree, both repairs, routing and fill, every
input is still on its island's tie net and every output is open.

========  =================  =====  ========
Type      Cell               Count  um2
========  =================  =====  ========
flop      sg13g2_sdfrbp_1    30     2,068.4
inv       sg13g2_inv_2       60     435.5
buf       sg13g2_buf_2       30     272.2
nand2     sg13g2_nand2_1     60     435.5
nor2      sg13g2_nor2_1      60     435.5
aoi21     sg13g2_a21oi_1     30     272.2
oai21     sg13g2_o21ai_1     30     272.2
xor2      sg13g2_xor2_1      30     435.5
mux2      sg13g2_mux2_1      30     544.3
tielo     sg13g2_tielo       120    870.9
tiehi     sg13g2_tiehi       30     217.7
all                          510    6,259.7
========  =================  =====  ========

The spares are 0.92 % of the 679,193 um2 of standard cells. Of the 30 spare
flops 26 are on ``clk`` and 4 on ``hclk``, the latter in the islands around
the AHB-Lite slave and the crossing unit.

3 Flow figures
==============

The table compares the stage reports of both passes. Placement WNS is at
the slow corner with estimated wires, the others as the stages report
them.

=================================  ===============  ===============
Figure                             Release 1.0      With spares
=================================  ===============  ===============
Placed WNS                         +1.265 ns        +1.224 ns
clk insertion, spread after tree   1.779, 0.302 ns  1.794, 0.335 ns
hclk insertion, spread after tree  0.739, 0.048 ns  0.664, 0.021 ns
Hold WNS after the tree, fast      +0.100 ns        +0.101 ns
Global route overflow, last pass   4 tracks         27 tracks
Router violations                  0                0
Extracted setup WNS                +1.093 ns        +1.082 ns
Extracted hold WNS, fast           +0.099 ns        +0.091 ns
Cells, cell area                   38,485, 672,587  38,981, 679,193
Utilization                        52.2 %           52.5 %
=================================  ===============  ===============

The last global route left 27 tracks of overflow on 26 edges, against 4
before, all of which the detailed router resolved (0 violations). The
outline, rows, blockages, pins and supply grid of the final DEF are equal
to those of release 1.0 (sha256 of the DEF sections ``DIEAREA`` and
``ROW``, ``PINS``, ``BLOCKAGES`` and ``SPECIALNETS``).

4 Sign-off
==========

Both whole sign-offs of this layout, and of the automotive ECO on it, gave
SIGNOFF PASS on commit ``bb4b462`` (runs ``spares-signoff`` and
``spares-signoff-auto``), and the release run repeated them
(``runs/signoff_release_1_1.rst``). Sign-off needed no setting for the
spares. Its structure check found no unread input, constant output or
undriven net among them, since every input is driven by a tie cell and an
open output drives no net. Its equivalence, RTL, gate-level simulation and
crossings checks passed with the 510 spare cells, the 30 spare flops among
them, in the final netlist.

The spares changed the own figures below.

=========================  ===============  ===============
Own check                  Release 1.0      With spares
=========================  ===============  ===============
Utilization                52.17 %          52.50 %
clk skew, insertion        0.382, 1.818 ns  0.386, 1.826 ns
hclk skew, insertion       0.046, 0.725 ns  0.032, 0.666 ns
Idle power                 11.2 %           12.3 %
Scan flops on chains       5,463            5,463, and 30 spare flops
                                            on none
=========================  ===============  ===============

Idle power rose from 6.070 mW to 6.806 mW against a full load of 55.17 mW.
The 30 spare flops take 0.17 mW of it at the typical corner (5.55 uW each,
all in their clock pins), and the clock branches that reach them on the
ungated part of the tree most of the rest. The limit of 15 % still holds.
Tying the spare clocks instead would save this power, but a fix would then
have to join a clock leaf, which changes that leaf's skew after sign-off.
