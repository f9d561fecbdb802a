8 Data-path schedule
====================

This section gives the cycle-level schedule of the data path at
``LANES = 10``. It is normative for the hardware but adds nothing to the
function of sections 4.1 to 4.3, which the reference model follows. All
cycles are cycles of ``clk``. Cycle ``S`` is the first cycle of a pass, in
which port A of both coefficient memories reads word 0, and step ``k`` of the
pass (``k = 0 .. 119``) is cycle ``S + k``. The next pass can start at
``S + 120`` at the earliest, so consecutive passes overlap by the six-cycle
tail of the pipeline.

8.1 Pass timing
---------------

Bank ``b`` works on block ``p`` with the window base ``n0 = 10p - 120b``. In
step ``k`` lane ``j`` multiplies sample ``x[n0 + j - k]`` by coefficient
``k`` of the bank. The update of bank ``b`` runs in step with the FFE on its
own window, whose base is 30 samples older (block ``p - 3``). The events of
one pass are listed in the table below.

==========================================================  ====================
Event                                                       Cycle
==========================================================  ====================
Port A reads word ``k`` of both coefficient memories        ``S + k``
Word ``k`` in the read register of the memory               ``S + k + 2``
First windows copied, tap update                            ``S + 2``
First windows copied, FFE bank                              ``S + 3``
Window step ``k`` and coefficient ``k`` at the lanes        ``S + k + 4``
Product ``k`` registered                                    ``S + k + 5``
Product ``k`` added to the accumulators                     ``S + k + 5``
Last products added                                         ``S + 124``
Block handed to the output buffer (``sym_valid`` rises)     ``S + 126``
Gradient of word ``k`` (two rows, scaled sum, new value)    ``S + k + 3`` to ``S + k + 5``
Word ``k`` written back on port B                           ``S + k + 6``
==========================================================  ====================

The update's window shifts in one older sample at the end of each cycle
from ``S + 3`` to ``S + 121``. A delay-line read returns two samples, so the
window takes the newer one in odd steps and keeps the older one for the
following even step. An FFE bank registers the sample word and the window
controls once more before its window, and its coefficient twice, so its
window makes the same steps one cycle later, from ``S + 4`` to ``S + 122``,
and each lane forms its product from the window and the coefficient in one
cycle. The accumulators start each pass from the rounding
constant 512, which makes ``y = sat_12(acc >> 10)`` at the hand-over.

8.2 Pass start
--------------

A pass starts in cycle ``S`` when all of the following held in cycle
``S - 1``:

* the samples of its block are stored and its four first windows have been
  read (section 8.3),
* the block has been due for its pass, which is 23 cycles after the cycle
  in which its last sample was transferred,
* no pass is running, or the running pass is in its last step,
* the mode in force is not halt,
* the block output buffer is empty and the accumulators hold no finished
  block,
* no tap read needs port A in cycle ``S`` (section 8.7).

The due time makes the start independent of whether a pass was running
while the block arrived, because the write and the four window reads always
finish before it. The first pass after an idle time therefore starts 24
cycles after its last sample, as every pass of a sustained stream does. With
samples at the full rate of one every 12 cycles, passes follow each other
with no gap and the output delivers exactly one symbol every 12 cycles.
``y`` of the first symbol of a block is in the output buffer 150 cycles
after the transfer of the last sample of the block.

The first pass that starts after a halt has taken effect, that is after
the mode in force was halt in a cycle with no pass, tail or fill running,
raises ``pass_after_halt`` for one cycle, together with ``pass_start`` in
cycle ``S``. Training control returns to training at the first symbol of its
block. The output buffer and the accumulators hold no finished block when a pass
starts. The previous block may still be in the pipeline's tail, when the
pass starts in the last step of the one before.

Each direct tap read after a pass (section 8.7) delays the following pass
by one to seven cycles. A sustained stream at the full rate never recovers
that time, so tap reads during a throughput measurement must be avoided.

8.3 Delay-line accesses
-----------------------

The four delay-line copies share one enable and one write word, and each has
its own address. Within a pass the streams read all four copies in the odd
steps. Writes and the reads of the next pass's first windows use the other
cycles. Reads always come first. The write of a word waits at most 11
cycles, while the first windows are read, against at least 24 cycles
between words. The accesses are given in the table below, where
``W = 5p mod 256`` is the first word of block ``p``.

========================  ===================================  =======================================
Access                    Cycle                                Words of f0, f1, u0, u1
========================  ===================================  =======================================
Stream read ``i``         ``S + 2i - 1``, ``i = 1 .. 60``      ``W - i``, ``W - 60 - i``,
                                                               ``W - 15 - i``, ``W - 75 - i``
First-window read ``i``   a free cycle after the block is      ``W + i``, ``W - 60 + i``,
                          stored, ``i = 0 .. 4``               ``W - 15 + i``, ``W - 75 + i``
Sample write              the first cycle with no read after   word ``m >> 1`` in all four copies
                          the odd sample ``m`` is registered
Zero fill                 the 256 cycles after reset           words 0 to 255
========================  ===================================  =======================================

The first windows of block ``p + 1`` are read during pass ``p``, once the
block is stored, into the second window registers of both banks and both
updates. They reach the updates' registers two cycles after each read. A
bank registers them at that edge too and writes them into its second window
registers at its next edge, which comes later while its gate is closed.
Pass ``p + 1`` copies them into the windows of the updates in its cycle
``S + 2`` and into those of the banks in ``S + 3``. Each copy
holds 512 samples, of which at most 299 are in use.

8.4 Coefficient memories
------------------------

Port A of each coefficient memory only reads and port B only writes. Word
``k`` is read in step ``k`` of each pass and written back six cycles later,
and the next pass reads it 120 cycles after the first read, so a read and a
write of one word never meet in a cycle. The sources of each port are listed
below.

======  =====================================  ===================================================
Port    Source                                 Cycles
======  =====================================  ===================================================
A       pass, word ``k`` of both banks         ``S + k``
A       direct tap read, one bank              when no pass reads (section 8.7)
B       update write-back of word ``k``        ``S + k + 6``, only in passes that apply an update
B       reset values of words 0 to 255         the 256 cycles of the fill, one cycle after the
                                               delay-line fill
B       tap write                              only when no pass runs and every write-back has
                                               landed
======  =====================================  ===================================================

8.5 Update signs and runs
-------------------------

The update sign of each symbol comes from the predictor with ``err_valid``,
one pulse per symbol in symbol order. The signs of block ``q`` are stored in
entry ``q mod 4`` of a ring of four entries (10 adaptation bits and 10 sign
bits each). At full rate the last sign of block ``q`` arrives about when
pass ``q + 2`` starts, and pass ``q + 3`` is the one that uses it. Pass ``p`` takes entry
``(p + 1) mod 4``, which holds block ``p - 3``, into the update units in its
cycle ``S + 2``, and takes ``MU_F`` in cycle ``S + 3``. The previous pass
keeps its own signs and step to its last gradient.

A run counter counts the passes started since the end of the reset or the
last ``cfg_mode_change``, up to 3. Pass ``p`` applies its update when, in
cycle ``S - 1``, the counter stands at 3, ``cfg_mode_change`` is low and at
least one symbol of block ``p - 3`` had adaptation on. A pass that starts
with ``cfg_mode_change`` in its cycle ``S - 1`` is the first pass of the new
run. A pass whose block ``p - 3`` had no adaptation at all writes nothing
back, which leaves the same coefficients as an update with a zero gradient.

8.6 Block output buffer
-----------------------

At the hand-over the 10 outputs move to the output buffer, which the
predictor empties oldest first with ``sym_take``. A finished block that
finds the buffer still in use stays in the accumulators until the buffer is
empty, and no pass starts meanwhile. At full rate the buffer must be empty
113 cycles after ``sym_valid`` rises, so the predictor must take the first
symbol of a block within four cycles of ``sym_valid`` and the others 12
cycles apart.

8.7 Tap access
--------------

A tap access starts with ``tap_start`` in cycle ``t`` and ends with
``tap_done`` in the cycle given in the table below. The tap access state is
reset by ``rst_clk_n`` and cleared on ``clk`` edges while ``h_run`` is low,
which abandons an access in flight on the third or fourth ``clk`` edge after
``hresetn`` is asserted. A port B or predictor tap write that is registered
before that edge lands whole at it.

=============================================  ===============================================
Case                                           ``tap_done``
=============================================  ===============================================
Coefficient read, port A free in ``t + 1``     ``t + 4``, read in ``t + 1``
Coefficient read, word ``a`` still ahead in    ``S + a + 3``, value read by the pass
the running pass (``a >= k`` in ``t``)
Coefficient read, word already passed or a     3 cycles after a direct read in the first cycle
write-back of it pending                       from ``S + 120`` that follows the write-back of
                                               word ``a`` (at the latest ``S + a + 7``)
Predictor tap read                             ``t + 2``
Tap write, mode in force not halt              ``t + 1`` with ``tap_error``
Coefficient write, mode halt                   the cycle of the port B write, at the earliest
                                               ``t + 3``
Predictor tap write, mode halt                 the cycle of ``ptap_we``, at the earliest ``t + 2``
=============================================  ===============================================

A direct read holds the pass start in every cycle from ``t`` until the read,
and the pass then starts in the cycle after the read at the earliest. A tap
read in the cycle in which a pass would have started therefore delays that
pass by exactly one cycle.

A coefficient write is performed once no pass runs and every write-back has
landed, even while the predictor still works through the last block. This
keeps the wait behind a halt within one pass when the output is held. A
predictor tap write waits for ``HALTED``, because it must not land between
two symbols of a block, and the predictor clock is enabled for it. A tap
access that arrives during the 256-cycle fill after reset waits until the
fill has ended.

8.8 HALTED and root clock gates
-------------------------------

``HALTED`` is set one cycle after the mode in force is halt, the last pass
and its tail have ended (``S + 126``), the accumulators and the output buffer
are empty, the predictor is not busy and the fill has ended.

Each root clock-gate enable is a register that is set one cycle before the
first edge that its unit needs. The cycles in which each gate is open are
given in the table below.

=============  =====================================================================
Gate           Open in
=============  =====================================================================
each bank      ``S + 1`` to ``S + 123``, and two cycles after each first-window read
each update    ``S + 1`` to ``S + 125`` of passes that apply an update, and two
               cycles after each first-window read
accumulators   ``S + 1`` to ``S + 127``, and while the buffer or the accumulators
               hold a block
predictor      as the accumulators, and while the predictor is busy or a predictor
               tap access runs
=============  =====================================================================

With no sample waiting, the bank and update gates close at the end of the
last pass's tail, and the accumulator and predictor gates once the predictor
has taken the last symbol and finished its slot.
