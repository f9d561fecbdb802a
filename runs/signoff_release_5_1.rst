====================================================
Release 5.1: MU_P held for the predictor's slot
====================================================

1 Fault
=======

The predictor formed each tap update ``rshr(ep[n-1] * w[n-1-i], MU_P)`` in
slot cycles 1 to 6 from the live configuration copy ``cfg_mu_p``. A
``MU_P`` that reached the ``clk`` domain at the end of slot cycle 1 to 5
therefore split one update between the old and the new step size, against
specification section 4.4. The mend registers ``cfg_mu_p`` at the take
(slot cycle 0) and shifts every update of the slot by that register.

The other configuration fields were read for the same hazard: ``MU_F`` is
already taken with a pass's window, the mode at the pass start, the MSE
threshold and lock count in the one cycle of the test, and the self-test
mask at the accepted start. ``WDOG`` is compared in every cycle with the
running count, as the interface document, section 7, now states.

2 Test
======

The ``phase`` run streams the case ``mu_p_change`` (``long_mu_p_change`` on
the derivative) in decision-directed mode with 44 STEP writes, each loaded
at a chosen slot cycle, and compares every symbol with the model, which
takes the ``MU_P`` changes by symbol (run ``mu-p-old``).

=============================  ==========================================================
Predictor                      Result of the ``phase`` run
=============================  ==========================================================
release 5.0                    BENCH FAIL symbol 103 of mu_p_change: expected 0x50fc
                               (z 252), got 0x50fb (z 251), after a load at the end of
                               slot cycle 1; the same on npdfe_long and at 6.25 ns
release 5.1                    pass on all three blocks; loads per slot cycle 0 to 10 on
                               npdfe: 4 4 4 4 3 3 5 5 3 4 5
=============================  ==========================================================

3 Layouts and sign-off
======================

All six layouts were built again from commit ``6adda16`` in run
``release51-record`` (``make signoff_blocks THREADS=15
SIGNOFF_FLAGS=--record``, clean clone, empty home folder). Before and
after, from runs ``release40-record``, ``release50-record`` and
``release51-record``:

=================  ======================  ======================  ======================  ==============
Revision           Setup, before / after   Hold, before / after    Verdict after           ECO cells
=================  ======================  ======================  ======================  ==============
npdfe              +0.776 / +0.726 ns      +0.093 / +0.072 ns      PASS (29)               --
npdfe_auto         +0.776 / +0.726 ns      +0.094 / +0.080 ns      PASS (30)               16 / 11
npdfe_long         +0.792 / +0.426 ns      +0.069 / +0.063 ns      PASS (29)               --
npdfe_long_auto    +0.792 / +0.426 ns      +0.078 / +0.083 ns      PASS (30), rerun        11 / 15
npdfe_fast         -0.021 / +0.162 ns      +0.052 / +0.095 ns      PASS (29)               --
npdfe_fast_auto    -0.021 / +0.040 ns      +0.092 / +0.085 ns      PASS (30)               32 / 4
=================  ======================  ======================  ======================  ==============

The speed grade's ``hresetn`` path meets with the bound of 6.25 ns plus
the mean ``hclk`` arrival. Its testbench runs ``regs``, ``rst_clk`` and
``rst_taps`` pass at 6.25 ns after the testbench's corrections, so its
coverage (99.3 %, 98.4 %), mutants (30 of 30, 18 of 20) and gate-level
runs (24 of 24) are measured there (run ``fast-fn3``).

4 Failed or unchecked
=====================

* ``npdfe_long_auto``: its sign-off run was ended by the machine running
  out of memory after 1,305 s, with six sign-off runs and three own-check
  sets side by side. Run ``long51-rerun`` then ran ``make signoff
  TOP=npdfe_long THREADS=5 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` alone in
  the same clean clone of ``6adda16``, on the layouts of
  ``release51-record`` (DEFs ``122238ccd9e5`` and ``58bcb65d27de``, not
  laid out again): SIGNOFF PASS on ``npdfe_long`` (29) and
  ``npdfe_long_auto`` (30), setup +0.426 ns, hold +0.083 ns, 74.06 mW, and
  every own check passed on both revisions, with the views check within
  6.6 ps in setup and 3.3 ps in hold. Its figures replaced the release
  4.0 rows of ``runs/signoff.csv``. The run took 4,511 s, with up to 34 GB
  in use while the next release's layouts ran beside it.
* The views check of ``npdfe_fast`` fails on both revisions: 21.1 ps and
  21.0 ps in setup against 15 ps. The cause is a port buffer 700 um from
  its pin (run record of the hand-off views, section 11).
* Run ``dev51-1``: a dry run of ``make signoff_blocks`` started real
  sign-off runs, because make runs recursive lines under ``-n``; they
  overwrote that run's folders, and it was stopped.
* ``signoff run --release`` was not run on these layouts.
