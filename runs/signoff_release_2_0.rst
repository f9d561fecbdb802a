=========================================
npdfe release 2.0 sign-off
=========================================

1 Runs
======

Release 2.0 is a new stepping of the block, with every mask new, whose job
is power (run record of the power recovery). Both revisions were built and signed off in
one run of ``make signoff`` on 2026-12-22, from a clean clone of commit
``642efab`` with an empty build folder and an empty home folder, on 14
threads (``make signoff THREADS=14 SIGNOFF_FLAGS=--record``). The run is
called ``release20-record`` in the run table. It synthesized the RTL, laid
out the consumer revision to GDS, drew its picture and ran the automotive
ECO on it. It then ran the two whole sign-offs side by side on 7 threads
each with ``--record``, the frozen check of the automotive layout against
the consumer one, the own checks of each layout, the views of each revision
from its sign-off run's parasitics and the comparison of each revision's
views with its sign-off. It took 4,304 s and ended with exit status 0:
every sign-off check, the power goal and every own check passed in one go.

The figures that it wrote to ``runs/signoff.csv`` were committed as
``30a673f``, which changed nothing else. The release bars were then applied
to both configurations in the same clone, on the same layouts (run
``release20-bars``, section 5).

One earlier run of the same target in the working copy at ``6b0958c``
(run ``dev20-1``) failed sign-off's electrical check on both revisions:
12 read nets of one delay-line copy carried up to 71.8 fF against the
macros' 64 fF output limit at the slow corner, because the read registers,
now behind clock gates of their own, had been placed up to 540 um from
their macro. The flow now places them in front of their pins (``fdd1b1f``,
run record of the power recovery, section 4.3).

2 Sign-off
==========

The consumer run's verdicts were as follows, with the time from the run's
start.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  placement    3 of 3 items passed, 422 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  crossings    9 of 9 items passed, 471 s
    PASS  electrical   19 of 19 items passed, 572 s
    PASS  parasitics   3 of 3 items passed, 574 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  corners      12 of 12 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 802 s
    PASS  constrained  19 of 19 items passed, 802 s
    PASS  clocks       16 of 16 items passed, 802 s
    PASS  sdc          23 of 23 items passed, 802 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  bench        16 of 16 items passed, 1032 s
    PASS  coverage     3 of 3 items passed, 1380 s
    PASS  macros       11 of 11 items passed, 1479 s
    PASS  lvs          11 of 11 items passed, 1525 s
    PASS  power        4 of 4 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 2488 s
    PASS  gatesim      24 of 24 items passed, 2889 s
    PASS  mutants      2 of 2 items passed, 3199 s
    PASS  drc          3 of 3 items passed, 3291 s
    PASS  rtl          7 of 7 items passed, 3585 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The automotive run ended ``SIGNOFF PASS npdfe_auto: 30 passed; not
applicable: rebuilt, levels, faults, record``, its frozen check against the
consumer layout included, and the separate frozen run of the automotive
layout against the consumer one (``signoff/npdfe_auto_eco.toml --only
frozen``) passed 6 of 6 items: 15 cells added, 1 resized, none moved or
removed, with ports, pins, their order, the outline, the clock tree and
the logic unchanged.

===================================  ==================  ==================
Figure                               Consumer            Automotive
===================================  ==================  ==================
Power at full load (goal 71.5 mW)    66.867 mW           66.872 mW
Setup slack, slow corner             +0.796 ns           +0.796 ns
Hold slack, fast corner              +0.076 ns at 40 ps  +0.074 ns at 60 ps
Worst transition, slow corner        0.770 of 1.0 ns     0.685 of 0.75 ns
Static IR drop                       0.12 %              0.12 %
Cell area, utilization               599,790 um2,        599,901 um2,
                                     48.60 %             48.61 %
Synthesized cells, registers         30,343, 4,342       30,343, 4,342
Coverage, lines and branches         99.3 %, 98.5 %      99.3 %, 98.5 %
Mutants, all and control             28 of 30, 18 of 20  28 of 30, 18 of 20
DRC, LVS                             0, clean            0, clean
Final DEF, sha256                    ``8410db5f007a``    ``575f14aba2e5``
===================================  ==================  ==================

The worst transition is that of the electrical check's report at the slow
corner: ``u_predictor._06416_/D`` in the consumer layout and
``u_predictor._10738_/D`` in the automotive one, both in mode ``func`` and
alike in ``shift``. The survivors of the mutation check are discussed in
the run record of the mutants, section 6.6.

3 Own checks
============

The own checks ran on the same layouts with the SPEF of each sign-off
run. Their result lines were as follows.

::

    OWN PASS scan_shift 8 chains, 4,342 flops, 28 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 48.60 % of the core (at most 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.355 insertion 1.909, hclk skew 0.053 insertion 0.901 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS idle_power idle 4.451 mW over load 42.578 mW = 10.5 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 1 nets over 0.75 ns, 1 against 1113 (3 % of 37,088 instances), 6_final.odb
    OWN PASS spares 28 islands, 476 cells, 5,842 um2, 0.97 % of the standard-cell area, 6_final.def against 2_place.def

and, for the automotive layout,

::

    OWN PASS utilization 48.61 % of the core (at most 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.355 insertion 1.909, hclk skew 0.053 insertion 0.901 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS idle_power idle 4.451 mW over load 42.583 mW = 10.5 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1113 (3 % of 37,103 instances), 6_final.odb
    OWN PASS eco_count 16 cells changed against 1113 (3 % of 37,088), 0.04 %; hold cells 1.19 % of cell area

with scan shift, unknown outputs and spares passing as for the consumer.
The idle-power checks printed the wall time of each simulation, each on
one thread: the workload run took 12 and 11 s, the load activity runs 94
and 104 s and the idle activity runs 84 and 95 s (consumer and automotive),
at most 104 s of the 900 s limit, where run ``release12-record`` had taken
886 s and twice more than 900 s (run record of the idle-power check's run
time).

4 Views
=======

The views of each revision were written from its sign-off run's SPEF after
both sign-offs, each timing model in a session of its own.

::

    OWN PASS views_check consumer: 129 ports, largest difference 6.9 ps in setup and 4.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 7.2 ps in setup and 5.0 ps in hold (tolerance 15 and 10 ps)

5 Release bars
==============

``signoff run --release`` was applied to both configurations in the same
clone, on the same layouts, at commit ``5353d8f``, which holds the figures
of ``30a673f`` and changes nothing that the layouts are built from (run
``release20-bars``). The two runs went side by side on 7 threads each and
ended after 2,033 s with the lines below.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the record was within 2 % of the recorded one; power,
setup slack and hold slack came out as in the record run (66.867 and
66.872 mW, +0.796 ns, +0.076 and +0.074 ns).

6 Not run or open
=================

The trial change on spare cells was run on the consumer layout of this run
afterwards (run record of the spare-cell ECO trial, section 11). The items that stay open are
listed in the README.
