=========================================
npdfe release 3.0 sign-off
=========================================

1 Runs
======

Release 3.0 is a new stepping of the block, with every mask new, that adds
the memory self-test (specification, section 11; run record of the
self-test's layout). Both revisions were built and signed off in one run
of ``make signoff`` on 2026-12-22, from a clean clone of commit
``f71ebd5`` with an empty build folder and an empty home folder, on 14
threads (``make signoff THREADS=14 SIGNOFF_FLAGS=--record``). The run is
called ``release30b-record`` in the run table. It synthesized the RTL, laid
out the consumer revision to GDS, drew its picture and ran the automotive
ECO on it. It then ran the two whole sign-offs side by side on 7 threads
each with ``--record``, the frozen check of the automotive layout against
the consumer one, the own checks of each layout, the views of each revision
from its sign-off run's parasitics and the comparison of each revision's
views, of both modes, with its sign-off. It took 3,458 s and ended with
exit status 0: every sign-off check, the power goal and every own check
passed in one go. A continuous-integration run of ``.ci/run`` from a clean
clone of the same commit passed 13 of 13 steps beside it (run ``ci30c``,
969 s).

The figures that it wrote to ``runs/signoff.csv`` were equal, figure for
figure, to those that the commit already held, so the clone's working tree
stayed clean and no record commit followed. The release bars were then
applied to both configurations in the same clone, on the same layouts
(run ``release30b-bars``, section 6).

The same flow had been run before at commits that are not in this
repository's history: ``dev30-1`` (with the release 2.0 testbench),
``release30-record``, ``release30-bars`` and ``ci30`` and ``ci30b`` (run
table). The work of those commits is held by the commits from ``e587933``
to ``f71ebd5``. Run ``release30b-record`` gave the same final DEFs
(``6f069055e1e9`` and ``68eb81c91b08``), the same recorded figures and the
same own-check and views lines as ``release30-record``, and it is the run
that every release 3.0 figure of the README names. Of ``dev30-1``'s
testbench runs, the two that fix the set cycle of LOCK_LOST failed, as they
must after the second stage in front of ``lock_seen``.

2 Sign-off
==========

The consumer run's verdicts were as follows, with the time from the run's
start.

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    3 of 3 items passed, 93 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  crossings    9 of 9 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  electrical   19 of 19 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  macros       11 of 11 items passed, 243 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  corners      12 of 12 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  constrained  19 of 19 items passed, 411 s
    PASS  exceptions   3 of 3 items passed, 412 s
    PASS  sdc          23 of 23 items passed, 415 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  lvs          11 of 11 items passed, 952 s
    PASS  power        4 of 4 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 2096 s
    PASS  gatesim      24 of 24 items passed, 2310 s
    PASS  rtl          7 of 7 items passed, 2473 s
    PASS  mutants      2 of 2 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The automotive run ended ``SIGNOFF PASS npdfe_auto: 30 passed; not
applicable: rebuilt, levels, faults, record``, its frozen check against the
consumer layout included, and the separate frozen run of the automotive
layout against the consumer one (``signoff/npdfe_auto_eco.toml --only
frozen``) passed 6 of 6 items: 14 cells added, 2 resized, none moved or
removed, with ports, pins, their order, the outline, the clock tree and
the logic unchanged. The table gives the figures of both runs, with
release 2.0's in parentheses.

===================================  =====================  =====================
Figure                               Consumer               Automotive
===================================  =====================  =====================
Power at full load (goal 71.5 mW)    68.491 mW (66.867)     68.496 mW (66.872)
Setup slack, slow corner             +0.776 ns (+0.796)     +0.776 ns (+0.796)
Hold slack, fast corner              +0.093 ns at 40 ps     +0.094 ns at 60 ps
                                     (+0.076)               (+0.074)
Worst transition, slow corner        0.737 of 1.0 ns        0.707 of 0.75 ns
                                     (0.770)                (0.685)
Static IR drop                       0.09 % (0.12)          0.09 % (0.12)
Cell area, utilization               633,349 um2,           633,452 um2,
                                     50.25 % (48.60)        50.25 % (48.61)
Synthesized cells, registers         32,006, 4,584          32,006, 4,584
                                     (30,343, 4,342)        (30,343, 4,342)
Coverage, lines and branches         99.3 %, 98.4 %         99.3 %, 98.4 %
Mutants, all and control             30 of 30, 18 of 20     30 of 30, 18 of 20
DRC, LVS                             0, clean               0, clean
Final DEF, sha256                    ``6f069055e1e9``       ``68eb81c91b08``
===================================  =====================  =====================

The worst transition is that of the electrical check's report at the slow
corner: ``u_sequencer._1576_/B1`` in the consumer layout and
``u_acc._3632_/A`` in the automotive one, both in mode ``func`` and alike
in ``shift``. At the typical and fast corners the worst transition is at
a BIST address pin, ``u_dly_f1.u_ram/A_BIST_ADDR[5]``, 0.193 ns of 0.476 ns
and 0.114 ns of 0.38 ns. The survivors of the mutation check, 90 and 97,
are those of release 2.0 in the sequencer (run record of the mutants). No
mutant of the self-test logic survived.

3 Own checks
============

The own checks ran on the same layouts with the SPEF of each sign-off
run. Their result lines were as follows.

::

    OWN PASS scan_shift 8 chains, 4,584 flops, 28 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 50.25 % of the core (at most 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.321 insertion 1.760, hclk skew 0.051 insertion 0.906 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS clock_gates consumer: 620 gates (6 root, 4 crossing, 6 memory, 1 self-test, 603 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 4.387 mW over load 43.825 mW = 10.0 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1163 (3 % of 38,778 instances), 6_final.odb
    OWN PASS spares 28 islands, 476 cells, 5,842 um2, 0.92 % of the standard-cell area, 6_final.def against 2_place.def

and, for the automotive layout,

::

    OWN PASS scan_shift 8 chains, 4,584 flops, 28 spare flops left out, 6_final.v, seeds 1, 2
    OWN PASS xcheck no unknown control output after reset: rtl, synthesized, layout, seeds 1, 2, 3
    OWN PASS utilization 50.25 % of the core (at most 52 + 2 % of the frozen outline), 6_final.odb
    OWN PASS clock_tree clk skew 0.321 insertion 1.760, hclk skew 0.051 insertion 0.906 ns (limits 0.6 and 2.7 ns), 6_final.odb
    OWN PASS clock_gates automotive: 620 gates (6 root, 4 crossing, 6 memory, 1 self-test, 603 inferred), modes func shift at both corners, no negative slack
    OWN PASS idle_power idle 4.387 mW over load 43.830 mW = 10.0 % (limit 15 %, final netlist)
    OWN PASS auto_count 0 hold endpoints at 60 ps and 0 nets over 0.75 ns, 0 against 1164 (3 % of 38,792 instances), 6_final.odb
    OWN PASS spares 28 islands, 476 cells, 5,842 um2, 0.92 % of the standard-cell area, 6_final.def against 2_place.def
    OWN PASS eco_count 16 cells changed against 1163 (3 % of 38,778), 0.04 %; hold cells 1.02 % of cell area

The idle-power checks printed the wall time of each simulation, each on
one thread: at most 116 s of the 900 s limit. The clock-gate check's
tables are in the run record of the clock-gate enables, section 6. The
utilization grew from 48.60 % to 50.25 % of the frozen outline with the
self-test's cells and the hold cells of its macro inputs, within the 52 %
that sized the outline.

4 Views
=======

The views of each revision were written from its sign-off run's SPEF after
both sign-offs, each timing model in a session of its own, now with a
model of the shift mode at each corner beside the functional ones.

::

    OWN PASS views_check consumer func: 129 ports, largest difference 7.7 ps in setup and 5.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check consumer shift: 129 ports, largest difference 7.7 ps in setup and 5.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive func: 129 ports, largest difference 8.1 ps in setup and 5.9 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive shift: 129 ports, largest difference 8.1 ps in setup and 5.9 ps in hold (tolerance 15 and 10 ps)

5 Power
=======

``make power_breakdown`` on this run's consumer sign-off gave the power of
each unit at full load, compared below with the same breakdown of run
``release20-record``, in mW. Cells are given to a unit by their instance
name. Flat synthesis leaves the comparison and pattern logic of the
memories with top-level names, so that it falls under "other".

====================================  ===========  ===========  =======
Unit                                  Release 2.0  Release 3.0  Change
====================================  ===========  ===========  =======
coefficient memories (macros)         16.54        16.82        +0.28
                                      (16.07)      (16.28)      (+0.21)
FFE banks                             14.23        14.66        +0.43
delay-line memories (macros)          8.53 (8.05)  8.89 (8.21)  +0.36
                                                                (+0.16)
clock tree                            7.62         7.76         +0.14
tap update                            6.74         6.81         +0.07
predictor and slicer                  4.28         4.41         +0.13
accumulators                          3.66         3.69         +0.03
other (port buffers, repair, resets)  2.73         2.91         +0.18
self-test controller                  --           0.01         +0.01
remaining units                       2.52         2.55         +0.03
total                                 66.87        68.49        +1.62
====================================  ===========  ===========  =======

The self-test costs 1.62 mW at full load (2.4 %), within the goal of 71.5
mW. Its controller draws 0.01 mW behind its closed clock gate, and the
comparison is held at zero outside a test. The macros take 0.38 mW more,
now that their clock pins are driven through a gate of their own; the
cause within the macros' power tables was not analysed. The rest is
spread over the units whose cells and wires moved in the new placement.
In the idle window the standard cells took 4.387 mW against 4.451 mW in
release 2.0, 10.0 % of full load.

6 Release bars
==============

``signoff run --release`` was applied to both configurations in the same
clone of ``f71ebd5``, on the same layouts, each with an output folder of
its own so that the record run's folders stayed for the own reports (run
``release30b-bars``). The two runs went side by side on 4 threads each,
beside the trial change on spare cells, and ended after 3,086 s and
3,035 s with the lines below.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults

Power, setup slack and hold slack came out as in the record run (68.491
and 68.496 mW, +0.776 ns, +0.093 and +0.094 ns). ``make power_breakdown``
and ``make lock_resolution`` on the record run's consumer sign-off gave the
figures of section 5 and 9.024 ns after ``u_ahb.lock_sync`` (runs
``power-3.0b`` and ``lock-resolution-3.0b``).

7 Not run or open
=================

The trial change on spare cells was run on the consumer layout of this run
afterwards (run record of the spare-cell ECO trial, section 12). The items
that stay open are listed in the README.
