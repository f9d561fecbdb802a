=========================================
npdfe release sign-off of both revisions
=========================================

1 Runs
======

Both revisions were built and signed off in one run of ``make signoff`` on
2026-12-21, from a clean clone of commit ``89fa7db`` with an empty build
folder, on 14 threads (``make signoff THREADS=14 SIGNOFF_FLAGS=--record``).
The run is called ``release-record`` in the run table. It synthesized the
RTL, laid out the consumer revision to GDS, ran the automotive ECO on it,
wrote the hand-off views of both, ran the two whole sign-offs side by side
on 7 threads each with ``--record``, and then the own checks of each
layout. It took 3,633 s and ended with exit status 0. The first 9 minutes
built both layouts and their views.

The figures that it wrote to ``runs/signoff.csv`` were committed as
``586e0f8``, which changed nothing else. The release bars were then applied to both configurations in
the same clone, on the same layouts, at that commit (run
``release-bars``, section 5).

A first attempt on commit ``89fa7db`` passed ``--release --record``
together, which the sign-off command refuses, because a release compares
its figures with the record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recording run and the release run were therefore made one after the
other.

2 Verdicts
==========

Both whole runs gave SIGNOFF PASS. The record check wrote 18 figures for
each configuration and compared none, as the command does with
``--record``::

    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_auto: 30 passed; not applicable: rebuilt, levels, faults, record

The automotive run has the frozen check in addition, against the consumer
DEF of the same run (8 cells added, 1 resized, 0 moved, 0 removed,
20 nets rerouted). Every own check passed on both layouts::

    OWN PASS scan_shift 8 chains, 5,463 flops, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 52.17 % of the core (target 52 +- 2 %), 6_final.odb
    OWN PASS clock_tree clk skew 0.382 insertion 1.818, hclk skew 0.046 insertion 0.725 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS idle_power idle 6.070 mW over load 54.280 mW = 11.2 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1155 (3 % of 38,491 instances), 6_final.odb
    OWN PASS eco_count 9 cells changed against 1155 (3 % of 38,491), 0.02 %; hold cells 0.96 % of cell area

The lines above are those of the consumer layout, and the last one that of
the ECO. On the ECO layout the first six gave the same figures, except
utilization 52.18 % and the instance count of the automotive count
(38,499).

3 Figures
=========

The main figures of both revisions are listed below. Timing is the worst
over both modes, at the corner named.

=====================================  ==================  ==================
Figure                                 Consumer            Automotive
=====================================  ==================  ==================
Final DEF, sha256                      ``28b4bcb63c3c``    ``7c15aeeef553``
Setup slack, slow corner               +1.070 ns           +1.070 ns
Hold slack, fast corner                +0.079 ns (40 ps)   +0.090 ns (60 ps)
Worst transition, slow corner          0.629 ns            0.629 ns
Clock skew and insertion, ``clk``      0.382, 1.818 ns     0.382, 1.818 ns
Utilization                            52.17 %             52.18 %
Static IR drop                         0.12 % (1.46 mV)    0.12 % (1.46 mV)
Idle power, share of full load         11.2 %              11.2 %
Power at full load, typical corner     78.56 mW            78.56 mW
DRC markers, LVS                       0, clean            0, clean
Synthesized cells                      32,714              32,714
Placed cells without fill              38,485              38,493
ECO instances changed                  --                  9 (0.02 %)
Hold cells, share of cell area         0.95 %              0.96 %
Mutants caught, all and control        28 of 30, 18 of 20  28 of 30, 18 of 20
=====================================  ==================  ==================

The worst transition is that of the ECO stage's own timing at the slow
corner (``u_predictor._10857_/B``), and sign-off found no pin over either
limit. The synthesized cell count is the synthesis tool's, and sign-off
counts 32,641 logic cells without buffers and ties.

Setup slack rose from +0.065 ns on the layout of commit ``77ce23c`` to
+1.070 ns, because the reset bounds no longer carry hold cells
(``runs/reset_bounds.rst``). The worst setup path is now a register path
of the accumulators (``u_acc.add_first`` to ``u_acc.acc[223]``, +1.070 ns).
The bound of ``hresetn`` into its ``clk``-side synchronizer follows with
+1.092 ns. Idle power fell from 14.0 % to 11.2 % of full load. What
sets it is the logic that runs on while the root clock gates are closed:
the clock tree above those gates and the registers of the sequencer and the
crossing unit, which are clocked in every cycle. The fix of R3-4 put the
``clk`` side of the crossings and the tap access state under a synchronous
clear, and synthesis then gated more of their registers (506 clock gates
against 411).

4 Survivors of the mutation check
=================================

Both runs drew the same mutants and left four survivors: 28 (an inverted
``u_predictor.tap_next`` bit), 32 (``h_run`` stuck at 1 in the load of the
configuration), 90 (``err_valid`` stuck at 1 in ``ring_adapt``) and 99
(``ptap_we`` without reset). Their status is given in ``runs/mutants.rst``.

5 Release bars
==============

Both configurations were run again with ``--release`` on 2026-12-21, in the
same clone at commit ``586e0f8`` and on the same layouts, side by side on
7 threads each (run ``release-bars``). The release bars leave nothing open
and compare the figures with the record. Both gave SIGNOFF PASS, with every
recorded figure within its bound::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults

The consumer run took 2,159 s and the automotive run 2,232 s. The figures
were those of section 3, to the last digit. ``signoff/pending`` is empty
for both configurations.

6 Later commits
===============

After commit ``89fa7db`` the ECO stage had two repair options of the
router's tool moved into its make include (commit ``31028cd``). ``make eco``
of that commit, on the consumer database of the same content, gave the
same ECO DEF, ``7c15aeeef553``. The other later commits add the mutant
proofs (``make mutant_proofs``) and change records and documents, none of
which the flow or sign-off reads.

7 Not checked
=============

The run reused nothing from earlier builds. The hand-off views were built
and checked for presence only. DRC ran with the kit's extra rules in the
recording run. The release bars leave the extra rules out above 10,000
cells.
