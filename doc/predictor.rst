9 Predictor and training timing
===============================

The noise predictor runs on the gated predictor clock and handles one symbol
in a slot of 12 cycles. Training control and the output queue run on
``clk``. Cycle numbers below count ``clk`` cycles of a slot, and cycle 0 is
the cycle in which ``sym_take`` is high.

9.1 Slot
--------

The predictor raises ``sym_take`` in a cycle in which ``sym_valid`` and
``q_room`` are high, no slot is in its cycles 1 to 11 and no refresh
(section 9.5) is due. ``sym_take`` is combinational from these inputs and
predictor registers, and ``sym_y`` is registered at the end of cycle 0. At
full rate cycle 12 of one slot is cycle 0 of the next, so symbols are taken
exactly 12 cycles apart.

``q_room`` is needed only at the take. The word is pushed in cycle 3, and no
other push can come in between, so the entry that was free at the take is
still free.

9.2 Cycle table
---------------

The three multipliers are loaded as shown below. ``D[i]`` is the product
``ep[n-1] * w[n-1-i]``, whose shifted and rounded value updates ``b[i]`` in
the following cycle. Every operand is read from a register: the taps, the
17-entry residual history and the previous error, selected by a one-hot
slot register. A slot loads 32 products.

=====  =================  =================  =================  ===================================
Cycle  Multiplier 0       Multiplier 1       Multiplier 2       Registered at the end of the cycle
=====  =================  =================  =================  ===================================
0      b[1] * w[n-1]      D[1]               D[2]               ``y[n]``
1      D[3]               D[4]               D[5]               ``z[n]``, new ``b[1..2]``
2      D[6]               D[7]               D[8]               ``d[n]``, ``w[n]``, ``ep[n]``,
                                                                error sign, new ``b[3..5]``
3      D[9]               D[10]              D[11]              new ``b[6..8]``
4      D[12]              D[13]              D[14]              new ``b[9..11]``
5      D[15]              D[16]              none               new ``b[12..14]``
6      none               none               none               ``b^(n+1)``, history shift,
                                                                ``ep[n-1] = ep[n]``
7      b[2] * w[n-1]      b[3] * w[n-2]      b[4] * w[n-3]
8      b[5] * w[n-4]      b[6] * w[n-5]      b[7] * w[n-6]      partial sum of cycle 7
9      b[8] * w[n-7]      b[9] * w[n-8]      b[10] * w[n-9]     partial sum of cycle 8
10     b[11] * w[n-10]    b[12] * w[n-11]    b[13] * w[n-12]    partial sum of cycle 9
11     b[14] * w[n-13]    b[15] * w[n-14]    b[16] * w[n-15]    partial sum of cycle 10
12     none               none               none               partial sum of cycle 11
=====  =================  =================  =================  ===================================

New taps wait in 14 staging registers, and taps 15 and 16 are formed in
cycle 6 itself. All 16 taps change together at the end of cycle 6, and only
when adaptation was on for symbol ``n - 1``. Products of cycles 7 to 11 use
``b^(n+1)`` and form the partial sum of symbol ``n + 1``.

9.3 Pipeline
------------

The loop from one residual to the next takes three registered stages. The
product ``b[1] * w[n-1]`` is registered at the end of cycle 0. In cycle 1
it is added to the partial sum, which holds the rounding constant
``2**13``, and ``p[n]`` and ``z[n]`` are formed with their saturation. In
cycle 2 the slicer, the reference or decision ``a[n]``, ``w[n]`` and
``ep[n]`` are formed. ``w[n]`` waits in its own register until the end of
cycle 6, because the updates read ``w[n-17]`` from the oldest history entry
up to cycle 5.

A tap update ``sat_16(b + rshr(v, MU_P))`` is computed with one adder as
``((2b + 1) + ((2v) >>> MU_P)) >>> 1`` before the saturation. The update
products are at most 20 bits wide. ``MU_P`` is registered at the take and
held for the slot, so all 16 updates use the same step size.

9.4 Predictor outputs
---------------------

The timing of each predictor output is given in the table below.

=====================  ====================================================================
Signal                 Timing
=====================  ====================================================================
``sym_take``           combinational, high in cycle 0
``pred_busy``          combinational, high in cycles 0 to 12 and in every cycle of a refresh
``q_push``             one-cycle pulse in cycle 3, from a register
``ep_valid``           same register as ``q_push``
``err_valid``          same register as ``q_push``
``q_data[11:0]``       ``z[n]``, registered at the end of cycle 1, held until the end of cycle 1 of
                       the next slot
``q_data[15:12]``      field flag and decision code, registered at the end of cycle 2,
                       held until the end of cycle 2 of the next slot
``ep``                 registered at the end of cycle 2, held until the end of cycle 2 of the next slot
``err_sign``           as ``ep``
``err_adapt``          as ``ep``, equal to ``sym_adapt`` of the symbol
``ptap_rdata``         combinational from the tap registers, changes at the end of cycle 6
                       and at the end of a cycle with ``ptap_we``
=====================  ====================================================================

9.5 Tap write and refresh
-------------------------

``ptap_we`` writes ``ptap_wdata`` into ``b[ptap_addr + 1]`` at the end of
its cycle. A write is allowed only while no slot or refresh is in its cycles
1 to 11 and ``sym_take`` is low, which an assertion checks. The partial sum
of the next symbol then no longer matches the taps. When ``sym_valid`` is
next high with the slot free, the predictor first runs cycles 7 to 12 of
the table with the written taps (a refresh, 6 cycles with ``pred_busy``
high) and then takes the symbol. An update still due from the symbol before
the write is applied to the written taps, as in the reference model.

9.6 Predictor clock
-------------------

The predictor clock must run in every cycle in which ``sym_valid``,
``sym_take``, ``pred_busy`` or ``ptap_we`` is high. A gate enable that is
registered from these signals at the end of cycle ``t`` opens cycle
``t + 1``, which covers cycles 1 to 13 of a slot and every cycle of a
refresh. Cycle 0 needs the enable from the cycle before ``sym_valid``
rises. A missing clock in cycle 12 does no harm, because the last partial
sum addition then happens in the next clocked cycle, which is at the
earliest the next cycle 0.

9.7 Training control
--------------------

Training control works on the sample count ``m`` and the symbol count
``n``, both from the end of reset and kept modulo ``2**10``. A pending flag
is at most about 100 symbols ahead of ``n``, so the wrapped counts compare
correctly. The timing of its events is given in the table below.

=================================  ===========================================================
Event                              Timing
=================================  ===========================================================
flag alignment                     ``f = m + MAIN_TAP`` is stored at the end of the cycle of
                                   ``smp_accept`` with ``smp_field``. A later flag replaces
                                   it until symbol ``f`` is taken.
``sym_ref_valid``                  registered at the end of cycle 0, held until the next take
``sym_ref_neg``                    as ``sym_ref_valid``
``sym_adapt``                      as ``sym_ref_valid``
``sym_field``                      as ``sym_ref_valid``
MSE sum                            ``ep**2`` registered at the end of cycle 3, added at the end
                                   of cycle 4
MSE test                           at the end of cycle 5 of offset 703, with ``st_mse``,
                                   ``st_fields``, ``st_pass_count``, ``st_lock`` and the
                                   adaptation state, so offset 704 sees the new state
``st_dd_active``                   combinational from ``cfg_mode`` and the adaptation state
watchdog                           restarts at the end of a cycle with an accepted flag and
                                   counts every ``clk`` cycle outside halt. It fires in the
                                   cycle in which the count has reached ``WDOG * 4096`` and
                                   then restarts, so without flags it fires every
                                   ``WDOG * 4096 + 1`` cycles.
mode change                        the adaptation state returns to training at the take
                                   of the first symbol of a block whose mode differs from
                                   the previous symbol's, or of the first block after a
                                   halt has taken effect. ``cfg_mode_change`` only restarts
                                   the run of the FFE update.
=================================  ===========================================================

A watchdog firing wins over a test in the same cycle, and a flag accepted in
that cycle wins over the watchdog. In mode halt the reference is off, no
square is added and no test runs, but the offset and both sequence
registers keep stepping with each taken symbol. The sum of 637 squares is
at most ``637 * 2**18``, which is below ``2**28``, so the 28-bit sum needs no
saturation logic.

9.8 Output queue
----------------

The head entry drives ``out_valid`` and ``out_data`` from registers, and
``q_room`` is high while the second entry is free. A word pushed into an
empty queue, or into a queue whose head is taken in the same cycle, appears
at the port at the end of the push cycle. The queue passes one word per
cycle at most, in order.
