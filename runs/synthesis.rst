=====================================
npdfe first synthesis
=====================================

1 Design
========

This run is the first synthesis of the whole of ``npdfe`` at ``LANES = 12``,
from the RTL as it stood in the working tree on commit ``e4ac594`` (netlist
sha256 ``ac7c0b136eb0``). Synthesis read the cells and the two SRAM macros
at the slow corner (1.08 V, 125 C) and the constraints in functional mode,
kept the units as modules and wrote one flat netlist. It took about 45 s on
8 threads. The netlist was then proved equal to the RTL, and the
constraints were checked by the early run of sign-off. The RTL was still
being edited during the day, so later netlists differ by a few cells.

2 Results
=========

The main figures are listed below. Cell counts leave out the six macros,
and timing is by synthesis's own estimate of the layout unless stated.

===========================================  ===================================
Figure                                       Value
===========================================  ===================================
Standard cells                               37,323
Of which flops                               6,058
Of which clock gates                         435 (6 root gates, 429 inferred)
Of which buffers                             992
Standard-cell area                           604,340 um2
Macro area                                   390,487 um2
Setup slack, layout estimate                 +0.03 ns
Setup WNS and TNS, ideal clocks, no repair   -1.70 ns, -325.4 ns
Equivalence with the RTL                     proved, 14 s
Early sign-off                               lock, sdc, constrained, exceptions
                                             pass in both modes
===========================================  ===================================

The early run of sign-off on the netlist reported these lines::

    PASS  exceptions   3 of 3 items passed, 40 s
    PASS  constrained  19 of 19 items passed, 40 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  sdc          23 of 23 items passed, 40 s
    figures: timed_endpoints=25470 exceptions=11 excepted_endpoints=14188 max_delays_ns=7.5

The same run on the first placed design, with the scan chains stitched,
passed the same four checks.

3 Cells per unit
================

The table compares each unit with its share in the architecture plan. The
wrappers row holds the read-data registers at the macros, the reset
synchronizers, the root clock gates and the glue of the top.

=========================  ==============  =======  ========  =====  ===========
Unit                       Instance        Plan     Cells     Flops  Area (um2)
=========================  ==============  =======  ========  =====  ===========
Delay-line writer          u_writer        500      316       97     6,987
Sequencer                  u_sequencer     600      1,685     423    31,860
FFE bank 0                 u_bank0         8,000    8,753     1,282  137,506
FFE bank 1                 u_bank1         8,000    8,751     1,282  137,506
Accumulators               u_acc           3,500    4,504     490    63,345
Tap update 0               u_update0       1,500    2,001     431    36,923
Tap update 1               u_update1       1,500    2,008     431    36,981
Noise predictor            u_predictor     4,300    6,459     833    95,263
Training control           u_training      1,200    913       181    16,281
Output                     u_output        400      88        34     2,240
AHB-Lite slave             u_ahb           \-       484       102    8,413
Crossings                  u_cdc           \-       1,040     336    22,823
AHB-Lite and crossings     (both)          1,500    1,524     438    31,236
Wrappers and top           \-              0        321       136    8,212
Total                                      31,000   37,323    6,058  604,340
=========================  ==============  =======  ========  =====  ===========

The design is 20 % over the planned 31,000 cells. The predictor (+50 %),
the sequencer (+180 %), the accumulators (+29 %) and the tap updates
(+34 %) account for most of it. The banks are within 10 % of the plan.

4 Worst paths
=============

By the layout estimate every path meets 7.5 ns, the closest with 0.03 ns to
spare, because synthesis spends spare time on area. Its timer with ideal
clocks and no buffering of large fanouts shows the paths below. The
placement run recorded in "npdfe floorplan and first placement" had
+1.26 ns of setup slack on a netlist of the same day, so none of these
misses the clock by far and no pipelining is asked for yet.

==================================  ================================  ==============================================  ==========
Start                               End                               Logic                                           Slack (ns)
==================================  ================================  ==============================================  ==========
u_training.watchdog_count[0]        u_training.watchdog_count[27]     28-bit increment, compare with the watchdog     -1.70
                                                                      limit, clear
u_training.square[0]                u_training.mse_sum[25]            28-bit accumulate of the squared error          -1.58
u_acc.add_first                     u_acc.acc[279]                    rounding or accumulator select (336 loads),     -1.23
                                                                      three-operand 28-bit add
u_predictor.phase[4]                u_predictor.product[2][25]        one-hot operand select, 10 x 16-bit product     -1.11
u_cdc.cfg_mu_p[3]                   u_predictor.tap[14][3]            shift by the step, round, add, saturate         +0.03 (estimate)
==================================  ================================  ==============================================  ==========

If routed timing tightens, the two training counters are the cheapest to
mend: the watchdog can count with a 12-bit prescaler and compare 16 bits,
and the error sum can be split over two cycles.

5 Clock gating and the reset bound
==================================

The first run inferred only 2 clock gates, against 46 for an FFE bank
synthesized alone. Every clear in the design depends on ``rst_n`` or
``hresetn`` through the test bypass of the reset synchronizers, and
synthesis leaves an enable as a multiplexer where the register's clear lies
on a timing exception. The bound on the reset inputs is therefore removed
in the synthesis script after the constraints are read. It stays in the
constraints for layout and sign-off. The resets also keep the input delay
of their interface, without which their clears count as untimed and the
gates are lost again. The table gives both runs on the same RTL.

===========================  ==============  ==============
Figure                       Bound kept      Bound dropped
===========================  ==============  ==============
Inferred clock gates         2               429
Standard cells               41,294          37,323
Buffers                      1,507           992
Standard-cell area (um2)     630,871         604,340
===========================  ==============  ==============

Synthesis ties the test pin of every gate it infers. The synthesis script
moves each such pin to ``test_mode``, removes the buffers and tie cells
left unread, and stops unless every gate's test pin reaches ``test_mode``
through buffers alone. Its first version followed no buffers and stopped on
400 of 434 gates. Excerpts of these runs are kept in ``tools/log/``.

6 Lanes
=======

``LANES`` was changed in a copy of the package and the same RTL synthesized
again. The counts are listed below.

=====  =====  ===============  ==================  =====  ================
LANES  Taps   Standard cells   Without buffers     Flops  Area (um2)
=====  =====  ===============  ==================  =====  ================
8      192    28,735           27,991              4,844  472,473
10     240    33,045           32,116              5,454  539,076
12     288    37,323           36,331              6,058  604,340
16     384    46,073           44,789              7,274  739,266
=====  =====  ===============  ==================  =====  ================

Each lane costs about 2,150 cells. ``LANES = 10`` comes nearest to 31,000
cells (+2,045), ahead of ``LANES = 8`` (-2,265). ``LANES = 12`` is 6,323
over. ``LANES`` is even because each word holds two samples.

The RTL was set to ``LANES = 10`` after this run. Its synthesis gave
32,895 cells (5,460 flops, 415 clock gates, 538,699 um2), was proved equal
to the RTL and passed the same four early sign-off checks.

7 Equivalence
=============

The netlist was proved equal to the RTL with ``scan_en`` and ``test_mode``
held at 0, the scan outputs left out and both clocks listed, in 14 s of
wall time. Since two clocks tick, glitches on clocks and resets are not
looked for there. A copy of the netlist in which one NAND2 of the
accumulators was made a NOR2 was found not equal after 418 s, with that cell
named as the suspect. The first placed netlist, with scan flops and stitched
chains, was also proved equal.

8 Against the planned size
==========================

The specification plans about 31,000 standard cells, and the sign-off limits
allow 62,000 as a ceiling, because synthesis settings alone move the count by
about half. The counts of the final RTL are kept here against the plan. The
synthesis of 2026-12-20 on commit ``667226e``, with the fixes of review
findings R3-4 and R3-5, counted 32,714 cells (5,463 registers, area
928,201 um2 with the macros), 1,714 or 6 % over the plan. The RTL before
those fixes gave 33,030. Sign-off counts 32,641 logic cells of the same
netlist, without buffers and ties.

9 Not checked
=============

Hold, slew and capacitance were not judged at this stage, and the timing
above has no clock tree, no scan flops and no parasitics. High-fanout nets
(resets, ``add_first``, the coefficient broadcast) are left to layout. The
early sign-off run used a configuration written for the trial, because the
project's design description did not yet exist.
