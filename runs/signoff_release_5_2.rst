=====================================================
Release 5.2: port buffers at the pins
=====================================================

1 Changes
=========

Release 5.2 (commit ``cb58acc``) changes the flow, the testbench and the
make file against release 5.1; the RTL, constraints and limits are the
same.

==========================  ==================================================================
Change                      Reason and effect
==========================  ==================================================================
Port buffer reach           In the clock-tree stage an input's one buffer counts as its port
(``flow/cts.tcl``,          buffer only within 50 um of the pin; otherwise the input gets a
``PORT_BUFFER_REACH``)      buffer of its own at the pin. The speed grade's ``scan_in[7]``
                            had driven one buffer 700 um inside, and its timing models were
                            21 ps off sign-off (run record of the hand-off views, section
                            11). It adds a buffer at ``scan_in[7]`` on the speed grade and at
                            ``hresetn`` on ``npdfe``, and none on ``npdfe_long``.
``rst_taps`` read sweep     One ``hclk`` period longer, in ``clk`` cycles rounded up, for the
                            answer's crossing back (verification, section 9.1): 21 rounds on
                            ``npdfe`` and ``npdfe_long``, 28 on the speed grade (run
                            ``rst-taps52``).
Sign-off slots              ``make signoff_blocks`` runs at most three sign-off runs at once,
                            each on 5 cores, after six side by side ran out of memory in run
                            ``release51-record``.
==========================  ==================================================================

2 Run
=====

Run ``release52-record``: a clean clone of ``cb58acc`` with empty build
and home folders, ``make signoff_blocks THREADS=15 SIGNOFF_FLAGS=--record``.
The three blocks were synthesized, laid out and given their ECO side by
side on 5 threads each; the six sign-off runs went three at a time. While
the derivative's release 5.1 sign-off (run ``long51-rerun``) was still
running, two of the three slots were held until it ended, so the first
release 5.2 sign-off ran alone for its first 47 minutes; this changed only the
order. The machine's memory in use peaked at 34 GB, with that run beside
the release's layouts.

The derivative's layouts came out the same as in release 5.1, file for
file (DEFs ``122238ccd9e5`` and ``58bcb65d27de``), since no port of it
changed and the runs repeat at a fixed thread count.

3 Results
=========

Before (release 5.1, runs ``release51-record`` and ``long51-rerun``) and
after:

=================  ======================  ======================  ==========  ==============  =====================
Revision           Setup, before / after   Hold, before / after    Verdict     ECO cells       Views, setup / hold
=================  ======================  ======================  ==========  ==============  =====================
npdfe              +0.726 / +0.788 ns      +0.072 / +0.083 ns      PASS (29)   --              5.8 / 3.1 ps
npdfe_auto         +0.726 / +0.788 ns      +0.080 / +0.096 ns      PASS (30)   11 / 17         6.1 / 3.4 ps
npdfe_long         +0.426 / +0.426 ns      +0.063 / +0.063 ns      PASS (29)   --              6.4 / 3.1 ps
npdfe_long_auto    +0.426 / +0.426 ns      +0.083 / +0.083 ns      PASS (30)   15 / 15         6.6 / 3.3 ps
npdfe_fast         +0.162 / +0.177 ns      +0.095 / +0.083 ns      PASS (29)   --              4.3 / 2.0 ps
npdfe_fast_auto    +0.040 / +0.041 ns      +0.085 / +0.088 ns      PASS (30)   4 / 6           4.4 / 2.0 ps
=================  ======================  ======================  ==========  ==============  =====================

Final DEFs: ``31356d8bf7f8`` and ``f6e7538821d3`` (``npdfe``),
``122238ccd9e5`` and ``58bcb65d27de`` (``npdfe_long``), ``4b62cf608454``
and ``e39003b5c7b1`` (``npdfe_fast``). Power 68.24, 74.06 and 82.87 mW.
Every own check passed on all six revisions, the views checks included
(before: 21.1 and 21.0 ps in setup on the speed grade). The verdict lines
of the sign-off runs::

    SIGNOFF PASS npdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_auto: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_long: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_long_auto: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS npdfe_fast_auto: 30 passed; not applicable: rebuilt, levels, faults, record

4 Release bars
==============

Run ``release52-bars``: ``signoff run signoff/<revision>.toml --release
-j 5`` in the same clone after the release run, each into a folder of its
own, the three automotive revisions side by side and then the three
consumer ones. The verdict lines::

    SIGNOFF PASS npdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_auto: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS npdfe_long: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_long_auto: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS npdfe_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npdfe_fast_auto: 31 passed; not applicable: rebuilt, levels, faults

5 Not run
=========

* The spare-cell trial was not run on these layouts.
