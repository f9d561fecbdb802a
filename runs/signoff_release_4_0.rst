=========================================
npdfe release 4.0 sign-off
=========================================

1 Runs
======

Release 4.0 adds the long-echo derivative ``npdfe_long`` (specification,
section 12) beside the released block, which keeps the layouts of release
3.0. Both blocks were built and signed off in one run of ``make
signoff_blocks`` on 2026-12-22, from a clean clone of commit ``9f619d4``
with an empty build folder and an empty home folder, on 14 threads
(``make signoff_blocks THREADS=14 SIGNOFF_FLAGS=--record``). The run is
called ``release40-record`` in the run table. It ran ``make signoff`` of
each block side by side on 7 threads each: synthesis, the consumer layout
to GDS, its picture and the automotive ECO on it, the two whole sign-offs
with ``--record`` and the frozen check of the automotive layout against
the consumer one, the own checks of each layout, and the views of each
revision with their comparison with its sign-off. It took 3,848 s and
ended with exit status 0.

The final DEFs are given in the table below. Those of ``npdfe`` are those
of release 3.0 (run ``release30b-record``).

==================  ==================  ==================
Block               Consumer            Automotive
==================  ==================  ==================
``npdfe``           ``6f069055e1e9``    ``68eb81c91b08``
``npdfe_long``      ``d0b4315773ef``    ``5f9cdd113617``
==================  ==================  ==================

The figures of ``npdfe`` that the run wrote to ``runs/signoff.csv`` were
equal to those the commit held. Those of ``npdfe_long`` were written for
the first time and were committed after the run. A development run of the
same flow at commit ``69d0c53`` (``dev40-1``) sent the derivative into the
released block's layout folder, because the folders that the includes
export reached the derivative's sub-make, and was stopped. After the fix
the same target ran at ``ceabac7`` (``dev40-2``, without ``--record``):
all four configurations passed every check but ``record``, which had no
row of the derivative to compare with yet. Commit ``9f619d4`` then added
the probe of 0x5E0 to the testbench (review table, row L-16), and
``release40-record`` is the run that every release 4.0 figure names.

2 Sign-off
==========

The derivative's consumer run gave these verdicts, with the time from the
run's start.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  crossings    9 of 9 items passed, 162 s
    PASS  placement    3 of 3 items passed, 216 s
    PASS  routing      6 of 6 items passed, 293 s
    PASS  lvs          11 of 11 items passed, 1010 s
    PASS  macros       11 of 11 items passed, 1176 s
    PASS  parasitics   3 of 3 items passed, 1284 s
    PASS  electrical   19 of 19 items passed, 1284 s
    PASS  slack        36 of 36 items passed, 1285 s
    PASS  corners      12 of 12 items passed, 1286 s
    PASS  exceptions   3 of 3 items passed, 1503 s
    PASS  constrained  19 of 19 items passed, 1503 s
    PASS  clocks       16 of 16 items passed, 1503 s
    PASS  sdc          23 of 23 items passed, 1503 s
    PASS  power        4 of 4 items passed, 1906 s
    PASS  bench        16 of 16 items passed, 1907 s
    PASS  drc          3 of 3 items passed, 1976 s
    PASS  coverage     3 of 3 items passed, 1977 s
    PASS  ir           2 of 2 items passed, 2397 s
    PASS  rtl          7 of 7 items passed, 2492 s
    PASS  gatesim      24 of 24 items passed, 3281 s
    PASS  mutants      2 of 2 items passed, 3362 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_symbol=12 ... synth_cells=35729 die_area_um2=2.1522e+06 core_area_um2=2.0884e+06 cell_area_um2=6.9149e+05 wire_length_um=2.1732e+06 power_mw=73.492 period_ns=7.5 setup_slack_ns=0.79202 hold_slack_ns=0.069133 ...
    SIGNOFF PASS npdfe_long: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The last lines of the other three runs and of the two frozen checks were
as follows.

::

    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_auto: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_long_auto: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 66 s     (npdfe_auto_eco)
    PASS  frozen       6 of 6 items passed, 72 s     (npdfe_long_auto_eco)

The derivative's automotive revision differs from its consumer one by 5
added and 6 resized cells, none moved (sign-off's frozen figures), 11
instances in the own change count. Its goals are the throughput and the
die area of its frozen outline, 2,152,231 um2. Its bench ran the 12 runs
of the derivative, with the long-echo training appended to ``train``, and
its gate-level check passed all 12 on the synthesized and the final
netlist from three random starts and from all ones.

3 Own checks and views
======================

The derivative's own checks and views gave these lines (consumer first,
then automotive).

::

    OWN PASS scan_shift 8 chains, 4,940 flops, 28 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 51.81 % of the core (between 52 - 2 and 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.274 insertion 1.970, hclk skew 0.035 insertion 0.839 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS clock_gates consumer: 669 gates (6 root, 4 crossing, 6 memory, 1 self-test, 652 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 4.427 mW over load 48.842 mW = 9.1 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1286 (3 % of 42,851 instances), 6_final.odb
    OWN PASS spares 28 islands, 476 cells, 5,842 um2, 0.84 % of the standard-cell area, 6_final.def against 2_place.def
    OWN PASS clock_gates automotive: 669 gates (6 root, 4 crossing, 6 memory, 1 self-test, 652 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 4.427 mW over load 48.844 mW = 9.1 % (limit 15 %, final netlist)
    OWN PASS eco_count 11 cells changed against 1286 (3 % of 42,851), 0.03 %; hold cells 1.12 % of cell area
    OWN PASS views_check consumer func: 129 ports, largest difference 6.1 ps in setup and 3.3 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check consumer shift: 129 ports, largest difference 6.1 ps in setup and 3.3 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive func: 129 ports, largest difference 6.3 ps in setup and 3.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive shift: 129 ports, largest difference 6.4 ps in setup and 3.5 ps in hold (tolerance 15 and 10 ps)

The automotive revision's scan, unknown-output, utilization, tree and
spare lines equal the consumer's. Every own-check and views line of
``npdfe`` equals that of release 3.0 (run record of the release 3.0
sign-off, section 3). The views of the derivative carry the cell name
``npdfe_long`` in every file.

4 Cost of the two lanes
=======================

The table compares the consumer revisions of both blocks from this run.

===============================  ==============  ==============  ==============
Figure                           ``npdfe``       ``npdfe_long``  Difference
===============================  ==============  ==============  ==============
Synthesized cells                32,006          35,729          +3,723
Placed instances                 38,772          42,845          +4,073
Standard-cell area               633,349 um2     691,490 um2     +58,141 um2
Die                              2,102,784 um2   2,152,231 um2   +49,447 um2
Power at full load               68.491 mW       73.492 mW       +5.001 mW
of it sequential cells           20.232 mW       22.410 mW       +2.178 mW
of it combinational cells        13.774 mW       15.810 mW       +2.036 mW
of it clock tree                 9.996 mW        10.796 mW       +0.800 mW
of it macros                     24.489 mW       24.476 mW       -0.013 mW
Idle, standard cells             4.387 mW        4.427 mW        +0.040 mW
Setup slack, slow corner         +0.776 ns       +0.792 ns
Hold slack, fast corner          +0.093 ns       +0.069 ns
===============================  ==============  ==============  ==============

The power groups are those of sign-off's power check. The leakage and the
few other cells are left out of the rows, so they do not add up to the
total exactly.

5 Release bars and continuous integration
=========================================

The release bars were then applied to all four configurations in the same
clone, on the same layouts, four runs side by side on 4 jobs each (run
``release40-bars``). Each gave SIGNOFF PASS with every recorded figure
compared.

::

    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS npdfe_long: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_long_auto: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s     (each of the four)

Their last checks ended after 2,251, 2,282, 2,552 and 2,504 s. ``.ci/run``
from a clean clone of ``e7df6f9`` with an empty home passed 20 of 20 steps
in 883 s beside them (run ``ci40``), both blocks' steps side by side.

6 Not run
=========

Neither block was run at a typical-corner timing model or for scan
capture, and no flat timing of both blocks in one library was made.
