=========================================
npdfe release 5.0 sign-off
=========================================

1 Runs
======

Release 5.0 adds the 160 MHz speed grade ``npdfe_fast`` (specification,
section 13) beside the released block and the derivative, which keep their
layouts. The release run was made on 2026-12-22 from a clean clone of
commit ``362b44c`` with an empty build folder and an empty home folder, on
14 threads, and is called ``release50-record`` in the run table. It first
ran ``make TOP=npdfe gds eco`` and ``make TOP=npdfe_long gds eco`` and then
``make signoff TOP=npdfe_fast SIGNOFF_FLAGS=--record``: synthesis, the
consumer layout to GDS, its picture and the automotive ECO on it, the two
whole sign-offs with ``--record`` side by side and the frozen check of the
automotive layout against the consumer one, the own checks of each layout,
and the views of each revision with their comparison with its sign-off. It
took 1,976 s, and ``make signoff`` ended with exit status 0.

The final DEFs are given in the table below. Those of ``npdfe`` and
``npdfe_long`` are those of releases 3.0 and 4.0, which the released
blocks rebuilt in the run's first 171 s.

==================  ==================  ==================
Block               Consumer            Automotive
==================  ==================  ==================
``npdfe``           ``6f069055e1e9``    ``68eb81c91b08``
``npdfe_long``      ``d0b4315773ef``    ``5f9cdd113617``
``npdfe_fast``      ``f4c73e718545``    ``23250de14043``
==================  ==================  ==================

The speed grade's figures were written to ``runs/signoff.csv`` for the
first time and were committed after the run. Three earlier runs of the
speed grade's whole flow were stopped and are in the run table:
``dev50-1`` at ``ec2d784``, which built the speed grade as module
``npdfe_fast`` under a wrapper of the testbench's name and failed the
bench check's item ``dut``, and ``dev50-2`` at ``cfb1057``, whose power and
IR checks could not find the workload run under its new name. The first
gave the same layouts at 10 threads as the local build at 8, and the
speed grade's layout of ``release50-record`` is the same, cell for cell,
with only the design's name changed.

2 Sign-off
==========

The consumer run gave these lines, with the time from the run's start.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  crossings    9 of 9 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 145 s
    OPEN  bench        13 of 16 items passed, 146 s
    PASS  corners      12 of 12 items passed, 146 s
    OPEN  slack        35 of 36 items passed, 147 s
    PASS  routing      6 of 6 items passed, 226 s
    OPEN  coverage     1 of 2 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  constrained  19 of 19 items passed, 281 s
    PASS  clocks       16 of 16 items passed, 281 s
    PASS  sdc          23 of 23 items passed, 281 s
    PASS  lvs          11 of 11 items passed, 329 s
    PASS  macros       11 of 11 items passed, 359 s
    OPEN  mutants      0 of 1 items passed, 894 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  drc          3 of 3 items passed, 1285 s
    OPEN  gatesim      18 of 24 items passed, 1335 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The verdicts of the three configurations were these.

::

    SIGNOFF OPEN npdfe_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN npdfe_fast_auto (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL npdfe_fast_auto_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Every item that does not pass stands in ``tb/pending`` with its reason, as
the README's status lists: the setup miss of ``hresetn`` into its ``clk``
synchronizer at -0.021 ns, 1 endpoint of 10,296, and three testbench runs
that fail at 6.25 ns on the locked testbench's own assumptions, with the
coverage, mutation and gate-level checks that stop at them. The next worst
setup endpoint of both revisions is the read of ``u_coef1`` into
``a_rdata[4]``, at +0.0005 ns. Hold is +0.052 ns at 40 ps (consumer) and
+0.092 ns at 60 ps (automotive), the worst transition 0.685 ns, the IR
drop 0.14 %, and power 82.26 and 82.27 mW at full load. The automotive
revision changes 21 added and 11 resized cells, with 60 nets rerouted and
none moved, and its frozen check passed.

3 Own checks and views
======================

The own checks and views gave these lines (consumer first, then
automotive).

::

    OWN PASS scan_shift 8 chains, 4,584 flops, 27 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 50.31 % of the core (between 52 - 2 and 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.150 insertion 1.791, hclk skew 0.475 insertion 1.369 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS clock_gates consumer: 620 gates (6 root, 4 crossing, 6 memory, 1 self-test, 603 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 5.470 mW over load 52.590 mW = 10.4 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1173 (3 % of 39,104 instances), 6_final.odb
    OWN PASS spares 27 islands, 459 cells, 5,634 um2, 0.89 % of the standard-cell area, 6_final.def against 2_place.def
    OWN PASS clock_gates automotive: 620 gates (6 root, 4 crossing, 6 memory, 1 self-test, 603 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 5.470 mW over load 52.602 mW = 10.4 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1174 (3 % of 39,125 instances), 6_final.odb
    OWN PASS eco_count 32 cells changed against 1173 (3 % of 39,104), 0.08 %; hold cells 1.31 % of cell area
    OWN PASS views_check consumer func: 129 ports, largest difference 4.5 ps in setup and 1.9 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check consumer shift: 129 ports, largest difference 4.6 ps in setup and 1.9 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive func: 129 ports, largest difference 4.7 ps in setup and 1.9 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive shift: 129 ports, largest difference 4.7 ps in setup and 1.9 ps in hold (tolerance 15 and 10 ps)

Every view of both revisions carries the cell name ``npdfe_fast``.

4 Cost of the speed grade
=========================

The table compares the consumer revision of the speed grade from this run
with that of ``npdfe`` of release 3.0 (run ``release40-record``, the same
layout as ``release30b-record``).

===============================  ==============  ==============  ==============
Figure                           ``npdfe``       ``npdfe_fast``  Difference
===============================  ==============  ==============  ==============
Clock                            7.5 ns          6.25 ns
Synthesized cells                32,006          32,379          +373
Placed instances                 38,772          39,098          +326
Standard-cell area               633,349 um2     634,550 um2     +1,201 um2
Utilization                      50.25 %         50.31 %         +0.06 points
Hold cells after the ECO         1.02 %          1.31 %          +0.29 points
Power at full load               68.491 mW       82.260 mW       +13.769 mW
of it sequential cells           20.232 mW       24.172 mW       +3.940 mW
of it combinational cells        13.774 mW       16.474 mW       +2.700 mW
of it clock tree                 9.996 mW        12.232 mW       +2.236 mW
of it macros                     24.489 mW       29.382 mW       +4.893 mW
Idle, standard cells             4.387 mW        5.470 mW        +1.083 mW
Energy a symbol                  6.16 nJ         6.17 nJ         +0.2 %
Energy a cycle                   513.7 pJ        514.1 pJ        +0.1 %
===============================  ==============  ==============  ==============

The power groups are those of sign-off's power check, and the leakage and
the few other cells are left out of the rows. The energy of a symbol is the
power at full load times 12 cycles.

5 Release bars and continuous integration
=========================================

``signoff run --release`` was then run on both of the speed grade's
configurations in the same clone, on the same layouts, side by side on 3
jobs each (run ``release50-bars``). The release bars allow nothing open, so
both fail on the items of ``tb/pending``, as expected, and every other
check passes, the comparison of all 20 recorded figures included.

::

    SIGNOFF FAIL npdfe_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, slack; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL npdfe_fast_auto (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, slack; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s     (each of the two)

Both ended about 2,200 s after their start. ``.ci/run`` from a clean clone
of ``bfa6d13`` with an empty home passed 27 of 27 steps in 642 s beside
them (run ``ci50``), the three blocks' steps side by side, each on a third
of the threads, so every step of every block runs in CI. The speed grade's
function step passes with its verdict OPEN.

6 Not run
=========

No timing model was written at the typical corner or for scan capture, and
no flat timing of the three blocks in one library was made. The speed
grade's coverage and mutants were not measured at 6.25 ns, because
sign-off's checks stop at the first failing testbench run.
