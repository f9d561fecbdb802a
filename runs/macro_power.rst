=====================================
npdfe macro power, release 3.0
=====================================

1 Finding
=========

The six SRAM macros take 24.489 mW at full load in release 3.0 against
24.112 mW in release 2.0, 0.377 mW more. All of it is internal power at
the BIST clock pins. Release 2.0 tied those pins low. Release 3.0 drives
every clock pin of a macro, its BIST clock pins included, from the macro's
own clock gate ``u_cg_ram``, which is open outside a test, so the BIST
clock pins now switch at 133.3 MHz like the functional ones.

The typical Liberty of both macros gives each clock pin one energy per
rising edge for each state of the port's ``MEN``, ``WEN`` and ``REN``. With
``MEN`` low the edge costs nothing when ``WEN`` and ``REN`` are both low,
0.3024 pJ when ``REN`` alone is high and 0.5036 pJ when ``WEN`` alone is
high. Outside a test the wrappers hold ``A_BIST_REN`` high (``~op_write``
in the single-port wrapper, tied to 1 in the two-port wrapper) and tie
``B_BIST_WEN`` to 1, so every edge is charged although ``A_BIST_MEN`` and
``B_BIST_MEN`` stay low. A read port costs 0.3024 pJ x 133.33 MHz = 40.3 uW
and the write port of a coefficient memory 67.1 uW:

* four delay-line copies, one BIST port each: 4 x 0.0403 = 0.161 mW
* two coefficient memories, two BIST ports each: 2 x 0.1075 = 0.215 mW

These 0.376 mW are the whole difference of internal power, and the macros'
switching power rose by 0.001 mW. The figures are those of the macros'
typical view, which the power check reads. The view does not condition the
clock energy on ``A_BIST_EN``, so whether a deselected BIST port draws it
in silicon cannot be told from it, and the figure is an estimate.

2 What was ruled out
====================

Every internal power entry of both macro views is a single number, with no
table over input transition or load, so the gate's slew at the clock pins
and the load of the gated net cannot change macro power. The functional
clock pins, addresses, data, byte masks and enables have the same activity
in both releases to the last digit of the activity file, and their power is
the same to 0.1 uW (table below). Of the 1,488 macro pins only the BIST
clocks, the two held selects and the tied BIST byte masks differ. The BIST address, data and enable inputs
do not move at full load, because the controller holds them while no test
runs. Leakage is the same.

3 Before and after
==================

The internal power of the macros by pin group, computed from the Liberty
entries and the activity of each sign-off power check, is given below in
mW. The sum of the groups matches the check's internal power of each macro
to better than 0.5 %, which the script requires.

=============  ========================  =========  =========  =========  =========
Macros         Pins                      Release    Release    Change     Energy
                                         2.0        3.0                   (pJ/edge)
=============  ========================  =========  =========  =========  =========
coefficient    functional clocks, each   7.9116     7.9116     0
coefficient    ``A_BIST_CLK``, each      0          0.0403     +0.0403    0.3024
coefficient    ``B_BIST_CLK``, each      0          0.0671     +0.0671    0.5036
coefficient    other pins                0.116,     0.116,     0
                                         0.111      0.111
delay line     ``A_CLK``, each           1.9929     1.9929     0
delay line     ``A_BIST_CLK``, each      0          0.0403     +0.0403    0.3024
delay line     other pins, each          0.014      0.014      0
all six        internal                  24.078     24.455     +0.376
all six        switching                 0.033      0.034      +0.001
all six        leakage                   0.0007     0.0007     0
all six        sign-off total            24.112     24.489     +0.377
block          sign-off total            66.867     68.491     +1.624
=============  ========================  =========  =========  =========  =========

``checks/macro_power.py`` lists the pins whose activity differs between
the releases. For one macro of each kind they are these::

    u_coef0          A_BIST_CLK       0.0 0.000  0.0000   266.7 0.500  0.0403
    u_coef0          A_BIST_REN       0.0 0.000  0.0000     0.0 1.000  0.0000
    u_coef0          B_BIST_CLK       0.0 0.000  0.0000   266.7 0.500  0.0671
    u_coef0          B_BIST_WEN       0.0 0.000  0.0000     0.0 1.000  0.0000
    u_dly_f0         A_BIST_CLK       0.0 0.000  0.0000   266.7 0.500  0.0403
    u_dly_f0         A_BIST_REN       0.0 0.000  0.0000     0.0 1.000  0.0000

Each line gives transitions per us, duty and power in mW for release 2.0
and then release 3.0. The tied BIST byte masks are also listed, at duty 1
in release 3.0 and 0 in release 2.0, with no power. The other macros read
the same.

The power check's own script was run again by hand in the timing tool on
the release 3.0 database, SPEF and activity, once with the activity of the
BIST clock pins set to zero and once with ``A_BIST_REN`` and ``B_BIST_WEN``
held low. Both gave 8.036 and 8.030 mW for the coefficient memories and
2.012 mW for each delay-line copy, which are release 2.0's figures to
within 0.001 mW, so either change would recover the 0.376 mW by this view.

4 Idle and the derivative
=========================

The memory clock gates stay open in the idle window too, where ``MEN`` is
low at every port. The same entries then give 0.376 mW at the functional
clock pins and 0.376 mW at the BIST clock pins, together the 0.75 mW that
the macros take in the idle window of run ``release30-record``. This was
computed and not simulated. The idle-power target counts standard cells
only, so it is not affected.

The derivative has the same six macros and the same wrappers, so its
macros take the same 0.376 mW more than with tied BIST clocks, at both full
load and idle. ``checks/macro_power.py`` on the derivative's sign-off run
should show 0.1075 mW of BIST clocks at each coefficient memory and
0.0403 mW at each delay-line copy. Its functional clock power follows the
share of cycles in which the delay-line copies are enabled (58.2 % in
release 3.0), which the schedule at 12 lanes changes. Holding ``A_BIST_REN``
and ``B_BIST_WEN`` low outside a test would change the wrappers that both
blocks share, and with them the released block's netlist, so it was not
made.

5 Runs
======

The runs below were made on 2026-12-22, each sign-off power check on 4
threads beside other work.

=====================  ===========  ==================================================
Run                    Commit       Content
=====================  ===========  ==================================================
``power-2.0-macros``   ``642efab``  ``make gds THREADS=4`` in a clean clone (DEF
                                    ``8410db5f007a``, that of run
                                    ``release20-record``), then ``signoff run
                                    signoff/npdfe.toml --only power -j 4``: 66.867 mW
``power-3.0-macros``   ``56422da``  the same check on the layout of release 3.0 (DEF
                                    ``6f069055e1e9``): 68.491 mW, as recorded
=====================  ===========  ==================================================

``checks/macro_power.py`` then read both runs with the typical Liberty of
the two macros. It was seen to fail on a copy of the release 3.0 run in
which the internal power of ``u_coef0`` had been raised by 1 mW::

    macro_power: u_coef0.u_ram in so: 8.1350 mW from the pins against 9.1350 mW reported

The derivative was read later from the power check of its consumer
sign-off in run ``release40-record`` (commit ``9f619d4``), with ``make
TOP=npdfe_long macro_power``. Its BIST clock pins take the same power,
0.1075 mW at each coefficient memory and 0.0403 mW at each delay-line
copy, 0.376 mW in all, of its 24.476 mW of macro power. Neither the idle
window nor the automotive revision was run for this record. The change of the select pins was tried only in the timing tool,
not in the RTL, the bench or the layout.
