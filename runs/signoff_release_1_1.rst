=========================================
npdfe release 1.1 sign-off
=========================================

1 Runs
======

Release 1.1 adds the spare islands to the consumer layout, reads the
consumer constraints in the automotive ones and compares the views with
sign-off. Both revisions were built and signed off in one run of ``make
signoff`` on 2026-12-21, from a clean clone of commit ``f5edc72`` with an
empty build folder and an empty home folder, on 14 threads (``make signoff
THREADS=14 SIGNOFF_FLAGS=--record``). The run is called
``release11-record`` in the run table. It synthesized the RTL, laid out the
consumer revision with its spares to GDS, ran the automotive ECO on it,
wrote the hand-off views of both, ran the two whole sign-offs side by side
on 7 threads each with ``--record``, and then the own checks of each layout
and the comparison of each revision's views with its sign-off. It took
4,437 s and ended with exit status 0. The machine also ran the trial of the
metal-only ECO stage and a CI run during it, so the time is longer than an
unshared run's.

The figures that it wrote to ``runs/signoff.csv`` were committed as
``ed7be82``, which changed nothing else. The release bars were then applied
to both configurations in the same clone, on the same layouts, at that
commit (run ``release11-bars``, section 5).

2 Verdicts
==========

Both whole runs gave SIGNOFF PASS. The record check wrote the figures of
each configuration and compared none, as the command does with
``--record``::

    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_auto: 30 passed; not applicable: rebuilt, levels, faults, record

The automotive run has the frozen check in addition, against the consumer
DEF of the same run (12 cells added, 2 resized, 0 moved, 0 removed,
28 nets rerouted). Every own check passed on both layouts::

    OWN PASS scan_shift 8 chains, 5,463 flops, 30 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 52.50 % of the core (target 52 +- 2 %), 6_final.odb
    OWN PASS clock_tree clk skew 0.386 insertion 1.826, hclk skew 0.032 insertion 0.666 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS idle_power idle 6.806 mW over load 55.165 mW = 12.3 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1170 (3 % of 38,987 instances), 6_final.odb
    OWN PASS spares 30 islands, 510 cells, 6,260 um2, 0.92 % of the standard-cell area, 6_final.def against 2_place.def
    OWN PASS eco_count 14 cells changed against 1170 (3 % of 38,987), 0.04 %; hold cells 1.04 % of cell area
    OWN PASS views_check consumer: 129 ports, largest difference 43.4 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 43.2 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)

The first seven lines are those of the consumer layout. On the ECO layout
the same checks gave the same figures, except the load of the idle-power
check (55.168 mW) and the instance count of the automotive count (38,999),
and the spare-cell check found the 510 spares of the consumer layout
unchanged.

3 Figures
=========

The main figures of both revisions are listed below. Timing is the worst
over both modes, at the corner named.

=====================================  ==================  ==================
Figure                                 Consumer            Automotive
=====================================  ==================  ==================
Final DEF, sha256                      ``5cc7d352040f``    ``7bba2a86778c``
Setup slack, slow corner               +1.069 ns           +1.069 ns
Hold slack, fast corner                +0.070 ns (40 ps)   +0.086 ns (60 ps)
Worst transition, slow corner          0.679 ns            0.679 ns
Clock skew and insertion, ``clk``      0.386, 1.826 ns     0.386, 1.826 ns
Utilization                            52.50 %             52.50 %
Spare cells, share of cell area        510, 0.92 %         510, 0.92 %, unused
Static IR drop                         0.10 % (1.23 mV)    0.10 % (1.23 mV)
Idle power, share of full load         12.3 %              12.3 %
Power at full load, typical corner     79.45 mW            79.45 mW
DRC markers, LVS                       0, clean            0, clean
Synthesized cells                      32,714              32,714
Placed cells without fill              38,981              38,993
ECO instances changed                  --                  14 (0.04 %)
Hold cells, share of cell area         1.03 %              1.04 %
Mutants caught, all and control        28 of 30, 18 of 20  28 of 30, 18 of 20
=====================================  ==================  ==================

The worst transition is that of the ECO stage's own timing at the slow
corner (``u_predictor._10837_/B``), and sign-off found no pin over either
limit. The synthesized cell count is the synthesis tool's, and sign-off
counts 32,641 cells and 31,790 logic cells without buffers and ties.
Against release 1.0, setup slack fell by 1 ps and consumer hold slack by
9 ps, utilization rose by 0.33 points with the spares, and idle power by
1.1 points (``runs/spares.rst``, section 4). The outline, rows, pins and
supply grid are those of release 1.0.

4 Survivors of the mutation check
=================================

Both runs drew the same mutants as release 1.0 and left the same four
survivors: 28 (an inverted ``u_predictor.tap_next`` bit), 32 (``h_run``
stuck at 1 in the load of the configuration), 90 (``err_valid`` stuck at 1
in ``ring_adapt``) and 99 (``ptap_we`` without reset). Their status is given
in ``runs/mutants.rst``.

5 Release bars
==============

Both configurations were run again with ``--release`` on 2026-12-21, in
the same clone at commit ``ed7be82`` and on the same layouts, side by side
on 7 threads each (run ``release11-bars``).

The release bars leave nothing open and compare the figures with the
record. Both gave SIGNOFF PASS, with every recorded figure within its
bound::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults

The consumer run took 1,846 s and the automotive run 1,901 s. Every figure
of both reports equalled that of the recording run to the last digit,
except the wall time of the RTL simulation. ``signoff/pending`` is empty for
both configurations.

6 Repeat from the release commit
================================

The whole run was repeated later on 2026-12-21,
from a clean clone of the release commit ``7f3bdbf`` with an empty
build folder and an empty home folder, on 14 threads (``make signoff
THREADS=14``, run ``release11-rerun``). Nothing else ran on the machine. It
took 4,629 s and ended with exit status 0. Without ``--record`` the record
check compares every figure with ``runs/signoff.csv``::

    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 20 of 20 items in each configuration. The final
DEFs were ``5cc7d352040f`` and ``7bba2a86778c``, those of
``release11-record``, and every own check printed the same line as in
section 2.

7 Not checked
=============

The trial of the metal-only ECO stage is not part of this run. It passed
six groups of sign-off checks of its own (``runs/spare_eco_trial.rst``).
The hand-off views' LEF, GDS and SDC were checked for presence only, and
their timing models were compared with sign-off in mode func alone.
