=========================================
npdfe spare-cell ECO trial
=========================================

1 Run
=====

The metal-only ECO stage (``make spare_eco``, ``flow/spare_eco.tcl``) was
tried on 2026-12-21 with the change in ``eco/trial``, which passes a
field-sync flag on only for the first of consecutive accepted samples. The
change needs one spare flop and three spare gates, and it is not shipped.
The run is called ``spare-trial`` in the run table.

The stage started from the consumer routed database of release 1.1 with
its 510 spare cells in 30 islands, as the committed flow of commit
``bb4b462`` builds it (DEF ``5cc7d352040f``). Of the spares 390 were free
(the tie cells are not counted as free). The stage was first run by hand,
each step on its own, at commit ``8eaed4f`` on a copy of that database
(sections 2 to 9). It was then run again on the main line by one target,
at commit ``f87569f`` on 4 threads (run ``spare-trial-main``)::

    make spare_eco_signoff THREADS=4

which builds the patched RTL copy and its synthesis, runs the stage on
``build/pnr/6_final.odb``, proves the ECO netlist equal to the copy, runs
the own spare-cell check with the four spares that the stage took, and then
``signoff run signoff/npdfe_trial.toml --only frozen,equiv,rtl,timing,drc,lvs``
in one folder. It took 3,447 s, most of it the drc and rtl checks on a
machine that was running two other sign-offs. The stage itself took 53 s
in the first run, the detailed route under a second of it. Both runs gave
the ECO DEF ``29cd89ddd55f``, and an earlier run of the script on the same
database gave the same DEF twice (section 8).

2 Spare cells
=============

The stage took the four cells of island 01 listed below, which had the
least sum of distances (1,044 um) to the drivers of the nets that the cells
read and to the register pin that they drive. The flop's clock traces back
to ``clk`` through buffers alone. Places are the lower left corners.

==============  ======================  =====  ==================  ======
Local name      Instance                Type   Place (um)          Orient
==============  ======================  =====  ==================  ======
``field_last``  ``spare_01_flop_0``     flop   (140.16, 680.40)    MX
``field_next``  ``spare_01_mux2_0``     mux2   (161.28, 680.40)    MX
``first_nand``  ``spare_01_nand2_0``    nand2  (147.84, 684.18)    R0
``first``       ``spare_01_inv_0``      inv    (140.16, 684.18)    R0
==============  ======================  =====  ==================  ======

The reset of the flop went on ``net4038``, the net of the reset tree of
``u_writer.smp_field`` whose driver was nearest (46.3 um) and that had a
load free under the fanout limit of 8 (6 loads before).

3 Nets
======

The stage changed the pins below and no other. Every cell kept its master,
place and orientation, and no cell was added or removed.

===================================  ===================  =============================
Pin                                  Net before           Net after
===================================  ===================  =============================
``spare_01_mux2_0/A0``               ``spare_01_tie_0``   ``trial_field_last``
``spare_01_mux2_0/A1``               ``spare_01_tie_0``   ``net6443`` (``in_data[11]``)
``spare_01_mux2_0/S``                ``spare_01_tie_0``   ``net7975`` (``accept_q`` D)
``spare_01_mux2_0/X``                open                 ``trial_field_next``
``spare_01_flop_0/D``                ``spare_01_tie_0``   ``trial_field_next``
``spare_01_flop_0/RESET_B``          ``spare_01_tie_0``   ``net4038``
``spare_01_flop_0/Q``                open                 ``trial_field_last``
``spare_01_flop_0/Q_N``              open                 ``trial_field_last_n``
``spare_01_nand2_0/A``               ``spare_01_tie_1``   ``u_writer._118_``
``spare_01_nand2_0/B``               ``spare_01_tie_1``   ``trial_field_last_n``
``spare_01_nand2_0/Y``               open                 ``trial_field_first_n``
``spare_01_inv_0/A``                 ``spare_01_tie_1``   ``trial_field_first_n``
``spare_01_inv_0/Y``                 open                 ``trial_field_first``
``u_writer.smp_field$_DFF_PN0_/D``   ``u_writer._118_``   ``trial_field_first``
===================================  ===================  =============================

4 Routing
=========

Eleven nets gained or lost pins, five of them new. The wires of the other
six were removed and the router drew all eleven again, within the
incremental global route. The router left no violation, the antenna check
found none and the wiring check found no open. The wire of each net after
the route is listed below.

========================  ====  ========
Net                       Pins  Wire (um)
========================  ====  ========
``trial_field_first``     2     508.6
``net6443``               3     218.5
``u_writer._118_``        2     197.1
``net7975``               3     155.9
``net4038``               8     80.9
``spare_01_tie_1``        6     37.9
``spare_01_tie_0``        4     31.0
``trial_field_next``      2     23.9
``trial_field_last_n``    2     10.5
``trial_field_first_n``   2     9.8
``trial_field_last``      2     6.4
========================  ====  ========

The frozen check of sign-off counted the same eleven nets as rerouted and
no cell added, removed, resized or moved::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11

5 Timing
========

The stage timed the consumer constraints in both modes at both corners on
extracted wires, before and after the edits. The worst slacks are given
below in ns, with sign-off's figures for the ECO layout beside them. The
worst paths are elsewhere in the design, so the change moved none of them
beyond 1 ps.

=========  ======  =============  =============  ==============
Mode       Corner  Stage, before  Stage, after   Sign-off, after
=========  ======  =============  =============  ==============
func       slow    setup +1.001   setup +1.001   setup +1.069
func       fast    hold +0.067    hold +0.068    hold +0.071
shift      slow    setup +6.301   setup +6.301   setup +6.307
shift      fast    hold +0.067    hold +0.068    hold +0.071
=========  ======  =============  =============  ==============

The paths through the new cells, from the stage's report, had these worst
slacks (ns):

=============================================  ==========  =========
Path                                           Setup slow  Hold fast
=============================================  ==========  =========
Ports to ``spare_01_flop_0``                   +2.683      +0.175
``spare_01_flop_0`` to itself                  +6.384      +0.245
Ports to ``u_writer.smp_field``                +2.767      --
``spare_01_flop_0`` to ``u_writer.smp_field``  +6.207      +0.241
=============================================  ==========  =========

The setup paths from the ports start at ``in_valid`` and the hold path into
the flop at ``in_data[11]``.
The spare flop is a port register of ``in_data[11]``. Sign-off's clock check
passed with every port register of ``clk`` within 0.088 ns of the mean
arrival.

6 Equivalence
=============

``make spare_eco_equiv`` proved the ECO netlist equal to the patched RTL
copy in functional mode (EQUIVALENT, exit 0, 52 s), and the patched
synthesis was proved equal to the same copy. The routed netlist from before
the change did not pass against the copy (INCONCLUSIVE, exit 2), which
shows that the proof sees the change. The verdict lines are kept with the
equivalence tool's other log excerpts in ``tools/log/``.

7 Sign-off
==========

In the main-line run all thirteen checks of the six groups passed in one
folder, and the own spare-cell check passed with four spares rewired::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  frozen       9 of 9 items passed, 185 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          11 of 11 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  rtl          7 of 7 items passed, 3275 s
    figures: period_ns=7.5 setup_slack_ns=1.0694 hold_slack_ns=0.071309 ...
    SIGNOFF PARTIAL npdfe_trial (not signed off): 13 passed; not run: lock, design, bench, ...
    OWN PASS spares 30 islands, 510 cells, 6,260 um2, 0.92 % of the standard-cell area, 6_final.def against 2_place.def, 4 free to rewire

The remaining timing checks (parasitics, electrical, corners, clocks,
exceptions, constrained and sdc) passed as well. In the first run each
check was run on its own with its own output folder. All six passed::

    PASS  frozen       9 of 9 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 26 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  lvs          11 of 11 items passed, 450 s
    PASS  drc          3 of 3 items passed, 1958 s

``--only timing`` ran eight checks, which all passed::

    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  corners      12 of 12 items passed, 132 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  sdc          23 of 23 items passed, 216 s

Each run ended with ``SIGNOFF PARTIAL``, as every run with ``--only`` does.
The frozen check keeps the base layers, placement, clock tree, netlist,
ports, pins, pin order and outline of the start, except the spare cells and
``u_writer.smp_field``. An exception that matches no change fails that
check: on the scratch database of section 9, ``spare*`` alone failed it
until the netlist was kept as well.
The drc check ran 862 rules of the kit's deck with no marker
(``drc_violations=0``), and noted that density was not checked. The rtl
check rested 62 of 17,676 compare points, all in the predictor's
multipliers, on 64 random runs of 20,000 cycles, with no difference.

8 First choice of island
========================

The first version of the stage (commit ``972e53c``) ranked islands by their
distance to the centroid of the named pins. The register ``u_writer.smp_field``
lies at x = 523 um, while the port buffer of ``in_data[11]`` and the logic
that drives ``accept_q`` and ``smp_field`` lie at the west edge (x = 10 to
18 um). The register counted three times, and the stage took island 03 at
x = 432 um, so that the new and rerouted wires of the change came to about
1,810 um (510 um from the port alone). The stage now counts each spare
input at the driver of its net and the reset pin not at all, and ranks the
islands by the sum of distances. It took island 01 at x = 140 um, and the
wires came to 1,210 um. Setup and hold at the new cells stayed positive
either way.

On the island-03 layout (DEF ``b9e42e1c3f93``, made twice with the same
hash) the frozen, equiv and lvs checks passed. Its drc and rtl runs were
stopped when the choice changed.

9 Checks seen to fail
=====================

The stage's own checks were each seen to fail once:

* On the first run on this database, the reset pin was named by the net on
  ``u_writer.smp_field/RESET_B``, which had 8 loads. The stage stopped with
  ``fanout violations rose from 0 to 1``. The edits now name the reset
  tree (``tree:``), and the stage picks a net of it with a load free.
* On the consumer database of release 1.0, which has no spare cells:
  ``no free spare flop on clk is left for 'field_last'``.
* Four altered edits files: an unknown type, an input left unconnected, a
  pattern that matched 309 instances, and a new net without a driver. Each
  stopped the stage before any edit, with the line of the file.
* A copy of the script that moved ``u_writer.accept_q`` by 480 nm and
  disconnected ``u_writer.in_ready/SCE`` after the edits, run on a scratch
  database with a hand-made island: ``1 cell and 1 pin changes beyond the
  edits``. No database was written.

10 Not run
==========

The testbench was not run on the patched copy, and it does not cover the
change, since every field-sync flag of its stimulus is a single sample.
The other sign-off checks (bench, gatesim, coverage, mutants, structure,
crossings, placement, routing, antenna, grid, power, ir and the rest) and
the project's own checks (scan shift, unknown outputs, clock tree, idle
power) were not run on the trial layout, and no hand-off view was written.

11 Release 2.0 base
===================

The trial was made again on the consumer layout of release 2.0, in a clone
of ``7a9e2f4`` with the layout folder of run ``release20-record`` copied in
(final DEF ``8410db5f007a``), on 2026-12-22. ``make spare_eco spare_eco_synth
spare_eco_design spare_eco_equiv THREADS=14`` took 140 s, and the stage's
lines were as follows.

::

    spare_eco: 476 spare cells in the database, 364 of them free
    spare_eco: island 01, 1390.2 um in all from the 4 places of the change
    spare_eco: field_last/RESET_B on net3248 of the tree of u_writer.smp_field*/RESET_B, 5 loads before, driver 14.6 um away
    spare_eco: 11 nets touched, 5 of them new, wires of 6 removed
    spare_eco: 0 router violations, 0 antenna violations, 0 wiring faults
    spare_eco: 0 cells added, removed, moved or resized, 0 pins rewired beyond the edits
    spare_eco: worst slack through the new cells, ns: setup slow +2.346, setup fast +3.538, hold slow +0.565, hold fast +0.199
    spare_eco: setup WNS 0.701 ns, hold WNS 0.082 ns over both modes and corners, fanout violations 0 before and 0 after

The stage took ``spare_01_flop_0`` (on ``clk``), ``spare_01_mux2_0``,
``spare_01_nand2_0`` and ``spare_01_inv_0``, all of one island. The
equivalence checker proved the changed netlist equal to the patched RTL
(EQUIVALENT, mode replace), and the own spare check passed with the four
cells taken: ``28 islands, 476 cells, 5,842 um2, 0.97 % of the
standard-cell area ... 4 free to rewire``.

The first attempt at ``7a9e2f4``'s parent rebuilt the base layout from the
changed netlist inside ``make spare_eco_equiv``, because the layout's
netlist followed the ``SYNTH_DIR`` of the sub-make; it was stopped in
placement, the layout folder was copied in again, and ``7a9e2f4`` fixed the
Makefile.

Sign-off then ran the six checks of a metal-only change with the trial
configuration (``signoff run signoff/npdfe_trial.toml --only
frozen,equiv,rtl,timing,drc,lvs``):

::

    PASS  equiv        6 of 6 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   19 of 19 items passed, 174 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  corners      12 of 12 items passed, 186 s
    PASS  frozen       9 of 9 items passed, 198 s
    PASS  exceptions   3 of 3 items passed, 272 s
    PASS  constrained  19 of 19 items passed, 273 s
    PASS  clocks       16 of 16 items passed, 273 s
    PASS  sdc          23 of 23 items passed, 274 s
    PASS  lvs          11 of 11 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 2331 s
    SIGNOFF PARTIAL npdfe_trial (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check kept base layers, placement, clock tree, netlist, ports,
pins, their order and the outline of the release 2.0 layout apart from the
spare cells and ``u_writer.smp_field``, whose ``D`` moved (5 changes). The
run took 39 minutes on 4 threads beside the release bars. As in section
10, the other checks and the project's own checks were not run on the trial
layout, and the trial does not ship.

12 Release 3.0 base
===================

The trial was made again on the consumer layout of release 3.0 on
2026-12-22, in a clone of ``8dcecf0`` with the synthesis and layout
folders of run ``release30b-record`` copied in, by ``make
spare_eco_signoff THREADS=4`` beside the release bars (run
``spare-trial-3.0b``, 2,849 s in all). The thread count is part of each
layout stage's stamp, so the clone laid the consumer revision out again
on 4 threads before the change, and gave the same final DEF
(``6f069055e1e9``). A first trial at a commit that is not in this
repository's history (``spare-trial-3.0``) gave the same lines. The
stage's lines were as follows.

::

    spare_eco: 476 spare cells in the database, 364 of them free
    spare_eco: island 02, 1932.0 um in all from the 4 places of the change
    spare_eco: field_last/RESET_B on net4266 of the tree of u_writer.smp_field*/RESET_B, 5 loads before, driver 49.2 um away
    spare_eco: 11 nets touched, 5 of them new, wires of 6 removed
    spare_eco: 0 router violations, 0 antenna violations, 0 wiring faults
    spare_eco: 0 cells added, removed, moved or resized, 0 pins rewired beyond the edits
    spare_eco: worst slack through the new cells, ns: setup slow +2.148, setup fast +3.480, hold slow +0.652, hold fast +0.243
    spare_eco: setup WNS 0.705 ns, hold WNS 0.093 ns over both modes and corners, fanout violations 0 before and 0 after

The stage took ``spare_02_flop_0`` (on ``clk``), ``spare_02_mux2_0``,
``spare_02_nand2_0`` and ``spare_02_inv_0``, all of island 02 (island 01 in
release 2.0). The equivalence
checker proved the changed netlist equal to the patched RTL (EQUIVALENT,
mode replace), and the own spare check passed with the four cells taken:
``28 islands, 476 cells, 5,842 um2, 0.92 % of the standard-cell area ... 4
free to rewire``. Sign-off then ran the six checks of a metal-only change
with the trial configuration:

::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 166 s
    PASS  electrical   19 of 19 items passed, 167 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  corners      12 of 12 items passed, 169 s
    PASS  frozen       9 of 9 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 292 s
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 292 s
    PASS  sdc          23 of 23 items passed, 294 s
    PASS  lvs          11 of 11 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  rtl          7 of 7 items passed, 2578 s
    SIGNOFF PARTIAL npdfe_trial (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check kept base layers, placement, clock tree, netlist, ports,
pins, their order and the outline of the release 3.0 layout apart from the
spare cells and ``u_writer.smp_field``, whose ``D`` moved (5 changes), with
no cell added, removed, resized or moved. The other checks and the
project's own checks were not run on the trial layout, and the trial does
not ship.

13 Derivative base
==================

The trial was made on the consumer layout of the long-echo derivative
``npdfe_long`` on 2026-12-22 by ``make TOP=npdfe_long synth gds eco
spare_eco_signoff THREADS=4`` from a clean clone of ``8f3140d`` with an
empty build folder (run ``spare-trial-long1``, 1,893 s). Its consumer
layout was the same as that of run ``long-dev1`` (final DEF
``d0b4315773ef``, laid out on 4 threads there and on 8 in ``long-dev1``).
The change is the same patch and edit list, applied to the units that
both blocks share. The stage's lines were as follows.

::

    spare_eco: 476 spare cells in the database, 364 of them free
    spare_eco: island 02, 1385.0 um in all from the 4 places of the change
    spare_eco: field_last/RESET_B on net7168 of the tree of u_writer.smp_field*/RESET_B, 5 loads before, driver 26.9 um away
    spare_eco: 11 nets touched, 5 of them new, wires of 6 removed
    spare_eco: 0 router violations, 0 antenna violations, 0 wiring faults
    spare_eco: 0 cells added, removed, moved or resized, 0 pins rewired beyond the edits
    spare_eco: worst slack through the new cells, ns: setup slow +1.852, setup fast +3.368, hold slow +0.542, hold fast +0.181
    spare_eco: setup WNS 0.714 ns, hold WNS 0.058 ns over both modes and corners, fanout violations 0 before and 0 after

The stage took ``spare_02_flop_0`` (on ``clk``), ``spare_02_mux2_0``,
``spare_02_nand2_0`` and ``spare_02_inv_0`` of island 02, as on the
release 3.0 base. The equivalence checker proved the changed netlist equal
to the patched RTL of the derivative (EQUIVALENT, mode replace), and the
own spare check passed with the four cells taken: ``28 islands, 476 cells,
5,842 um2, 0.84 % of the standard-cell area ... 4 free to rewire``.
Sign-off then ran the six checks of a metal-only change with the
derivative's trial configuration:

::

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  electrical   19 of 19 items passed, 87 s
    PASS  corners      12 of 12 items passed, 87 s
    PASS  slack        36 of 36 items passed, 90 s
    PASS  frozen       9 of 9 items passed, 100 s
    PASS  clocks       16 of 16 items passed, 153 s
    PASS  constrained  19 of 19 items passed, 154 s
    PASS  exceptions   3 of 3 items passed, 155 s
    PASS  sdc          23 of 23 items passed, 157 s
    PASS  lvs          11 of 11 items passed, 574 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  rtl          7 of 7 items passed, 1704 s
    figures: period_ns=7.5 setup_slack_ns=0.79202 hold_slack_ns=0.069133 timed_endpoints=32016 ...
    SIGNOFF PARTIAL npdfe_long_trial (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record

The figures are sign-off's on the changed layout. The flow's own timing of
the change gives 0.058 ns of hold at the fast corner, 0.011 ns below
sign-off's figure, as the flow's extraction reads hold a little lower. The
other checks and the project's own checks were not run on the trial
layout, and the trial does not ship.
