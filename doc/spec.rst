=====================================================
npdfe noise-predictive decision-feedback equalizer
=====================================================

1 Design
========

``npdfe`` is the equalizer of a single-channel 8-VSB terrestrial demodulator.
It takes real baseband samples at the symbol rate from timing recovery,
cancels echoes with a 240-tap T-spaced feedforward equalizer (FFE), whitens
the residual noise with a 16-tap noise predictor, and hands soft symbols and
8-level decisions to the trellis decoder. It is built flat in IHP SG13G2 with
six of the kit's SRAM macros and runs at 133 MHz (7.5 ns) at the slow corner
(1.08 V, 125 C).

The block accepts at most one sample every 12 cycles of ``clk`` (11.1 MBd),
against the line rate of 10.762 MBd. The FFE works on blocks of ``LANES``
consecutive output symbols. Each of its two tap banks reads one coefficient
per cycle and applies it to the whole block, so a pass over a block takes
``12 * LANES`` cycles, exactly the time in which the block's samples can
arrive. ``LANES`` is 10, which gives 20 multiply-accumulate lanes and
240 taps (22.3 us). The plan allowed 8 to 16 lanes. The first full synthesis
counted 37,323 cells at 12 lanes, 33,045 at 10 and 28,735 at 8, and 10 is the
even value nearest the specified 31,000 cells. ``LANES`` must be even,
because two samples share a delay-line word and a block must end on a
whole word.

The numbers below are normative. The reference model (``model/npdfe_model.py``)
follows them bit for bit, and the testbench compares every soft symbol and
decision with it.

2 Parameters
============

The design parameters are given in the table below.

================  =======  ==========================================
Name              Value    Meaning
================  =======  ==========================================
``LANES``         10       output symbols per block, lanes per bank
``BANK_TAPS``     120      taps per bank (``12 * LANES``)
``TAPS``          240      FFE span (``2 * BANK_TAPS``)
``MAIN_TAP``      32       main-tap position D of the FFE
``PRED_TAPS``     16       noise predictor taps
``UPDATE_DELAY``  3        FFE update delay, in blocks
``DLY_WORDS``     256      words per delay-line copy (two samples each)
================  =======  ==========================================

3 Number formats
================

All values are two's complement. ``sat_N(v)`` clamps ``v`` to the range of an
N-bit signed number. ``rshr(v, s)`` is ``(v + 2**(s-1)) >> s`` with an
arithmetic shift for ``s > 0``, and ``v`` for ``s = 0``.

========================  ======  =======================================================
Quantity                  Bits    Format
========================  ======  =======================================================
sample ``x``              10      integer, 1 LSB, nominal levels 16 x {+-1, +-3, +-5, +-7}
FFE coefficient ``c``     24      2 integer and 22 fraction bits; unity is 0x400000
FFE multiplier input      14      ``c[23:10]`` (truncated)
FFE product               24      ``x * c[23:10]``, exact
accumulator               28      512 plus the 240 products, modulo 2**28
FFE output ``y``          12      ``sat_12(acc >> 10)``, 2 fraction bits
soft symbol ``z``         12      2 fraction bits (quarter LSB)
decision ``a``            --      levels 64 x {+-1, +-3, +-5, +-7} in quarter LSB
residual ``w``            10      ``sat_10(y - a)``
predictor error ``ep``    10      ``sat_10(z - a)``
predictor tap ``b``       16      2 integer and 14 fraction bits
========================  ======  =======================================================

4 Function
==========

4.1 Samples and the delay line
------------------------------

Accepted samples are numbered ``m = 0, 1, 2, ...`` from the end of the
``clk``-domain reset. Sample ``m`` is stored in word ``(m >> 1) mod 256`` of
each of the four delay-line copies, in bits ``[9:0]`` for even ``m`` and
``[25:16]`` for odd ``m``, with the other bits zero. A word is written when
its odd sample arrives, to all four copies in the same cycle. Samples with a
negative index read as zero, because every copy is zero-filled after reset.

The writer accepts a sample when fewer than ``2 * LANES`` accepted samples
belong to blocks whose pass has not started yet. ``in_ready`` is high in at
most one cycle of every 12 and only while this holds, so the input stops
when the output is held back or the block is halted.

4.2 FFE
-------

Block ``p`` holds outputs ``n = p*LANES + j`` for ``j = 0 .. LANES-1``. Pass
``p`` computes them from the coefficient vector ``C_p`` in force at its start:

``acc[n] = 512 + sum over k = 0 .. 239 of x[n - k] * C_p[k][23:10]``
(modulo 2**28)

``y[n] = sat_12(acc[n] >> 10)``

The rounding half (512) is added inside the 28-bit wrap, so a sum just
below ``2**27`` wraps to a negative value (``2**27 - 1`` gives ``-2048``).

Bank 0 holds taps 0 to 119 and bank 1 taps 120 to 239, each in the low 24
bits of words 0 to 119 of its coefficient memory (tap ``120 + i`` in word
``i`` of bank 1). Words 120 to 255 are not used and stay zero.

A pass starts once all samples of its block are stored, the block output
buffer is empty, the accumulators hold no finished block, and the mode is
not halt. A pass that has started always runs to its
end, and its block always reaches the output. A block keeps the mode in
force when its pass started, and its symbols are processed in that mode
even if the mode has changed since.

4.3 FFE update
--------------

The FFE adapts by a block sign-error LMS, delayed by ``UPDATE_DELAY = 3``
blocks. Each symbol of a block leaves an update sign ``s[n]``:

* ``s[n] = 0`` when adaptation is off for symbol ``n`` (section 4.6),
* ``s[n] = +1`` when ``y[n] - a[n] >= 0``,
* ``s[n] = -1`` otherwise.

Pass ``p`` reads each coefficient once, and writes it back as

``C_{p+1}[k] = sat_24(C_p[k] - (g[k] << MU_F))``, with
``g[k] = sum over j of s[q*LANES + j] * x[q*LANES + j - k]``, ``q = p - 3``,

where ``MU_F`` is the register field of section 7 of the interface
document. The update is applied only when passes ``p - 3`` to ``p`` all
started within one run; otherwise ``C_{p+1} = C_p``. A run begins at the end
of the ``clk``-domain reset and whenever the mode in force in the ``clk``
domain changes by a register write. The change of adaptation state made by
training control (section 4.6) does not begin a run.

The write-back of word ``k`` in pass ``p`` lands before pass ``p + 1`` reads
it, so no read and write of one word meet in a cycle.

4.4 Noise predictor and slicer
------------------------------

The predictor takes the block's outputs in order, one per 12-cycle slot. For
symbol ``n`` with taps ``b^(n)``:

``p[n] = sat_12(rshr(sum over i = 1 .. 16 of b^(n)[i] * w[n - i], 14))``

``z[n] = sat_12(y[n] - p[n])``

``d[n] = clamp(2 * floor(z[n] / 128) + 1, -7, 7)`` (decision level), and
``a[n] = 64 * r[n]`` where ``r[n]`` is the training reference for symbols
that have one and ``d[n]`` for all others.

``w[n] = sat_10(y[n] - a[n])``, ``ep[n] = sat_10(z[n] - a[n])``.

The predictor update is delayed by one symbol. After symbol ``n``:

``b^(n+1)[i] = sat_16(b^(n)[i] + rshr(ep[n-1] * w[n-1-i], MU_P))`` for
``i = 1 .. 16``, if adaptation is on for symbol ``n - 1``, else
``b^(n+1) = b^(n)``. All 16 taps use the ``MU_P`` in force when symbol ``n``
is taken (slot cycle 0, section 4.5), so a ``MU_P`` written during traffic
applies to whole updates.

The taps that predict symbol ``n + 1`` therefore include the updates with
errors up to ``n - 1``. A tap written over the bus is in force from the next
symbol: before that symbol is taken, its partial sum is computed again with
the written taps (six cycles). The update with the error of the last symbol
before the write is still due, and is added to the written taps at the next
symbol if adaptation was on for that last symbol. The residual history ``w`` and the taps are cleared
only by the ``clk``-domain reset. At reset ``b`` is zero and so is every
``w`` of a negative index.

4.5 Predictor schedule
----------------------

The loop through the newest residual product, the prediction sum and the
slicer takes three cycles. The 16 updates with the error of the previous
symbol and the 15 older products of the next symbol share three 10 x 16-bit
multipliers with it. The cycle table below is normative for the hardware.
Slot cycle 0 is the cycle in which ``y[n]`` is taken from the block output
buffer, and slots of consecutive symbols are at least 12 cycles apart. Every
operand is read from a register, and no multiplier takes more than one
product in a cycle.

======  ====================================================  ==============================
Cycle   Products (at most three)                              Other work
======  ====================================================  ==============================
0       ``b^(n)[1] * w[n-1]``, ``Delta(n-1)[1..2]``           ``y[n]`` taken
1       ``Delta(n-1)[3..5]``                                  ``p[n]``, ``z[n]``
2       ``Delta(n-1)[6..8]``                                  ``d[n]``, ``a[n]``, ``w[n]``, ``ep[n]``
3       ``Delta(n-1)[9..11]``                                 output word queued
4       ``Delta(n-1)[12..14]``                                --
5       ``Delta(n-1)[15..16]``                                --
6       --                                                    ``b^(n+1) = b^(n) + Delta(n-1)``
7 - 11  ``b^(n+1)[i] * w[n+1-i]``, ``i = 2 .. 16``            partial sum for ``n + 1``
======  ====================================================  ==============================

``Delta(n-1)[i]`` is ``rshr(ep[n-1] * w[n-1-i], MU_P)``. The three
multipliers thus do 32 products in the 36 cycles of a slot.

4.6 Training control
--------------------

Timing recovery flags the first symbol of each segment (``in_data[10]``) and
of each field-sync segment (``in_data[11]``, set together with bit 10). A
field-sync flag on sample ``m`` marks output symbol ``f = m + MAIN_TAP``,
because with the main tap at ``MAIN_TAP`` the FFE output ``y[n]`` carries the
symbol of sample ``n - MAIN_TAP``. A new flag before ``f`` is reached
replaces the pending one.

Reference symbols follow ``f`` at these offsets:

==========  ======  ===================================================
Offset      Length  Reference
==========  ======  ===================================================
0 - 3       4       none (segment sync, treated as data)
4 - 514     511     PN511
515 - 577   63      first PN63
578 - 640   63      none, because the second PN63 is inverted on
                    alternate fields, so it is treated as data
641 - 703   63      third PN63
==========  ======  ===================================================

Bit ``1`` of a sequence is level ``+5`` and bit ``0`` is ``-5``. PN511 is
the output of a 9-bit register ``s`` preloaded with ``s[8:0] = 010000000``.
In every symbol the output is ``s[0]``, and the register shifts right with
``s[0] ^ s[1] ^ s[3] ^ s[4] ^ s[6] ^ s[7]`` entering ``s[8]``
(``x^9 + x^7 + x^6 + x^4 + x^3 + x + 1``). PN63 uses a 6-bit register
preloaded with ``s[5:0] = 100111``, output ``s[0]`` and ``s[0] ^ s[1]``
entering ``s[5]`` (``x^6 + x + 1``). Both PN63 references restart from the
preload. Field-sync flags normally come 832 or more samples apart. Two flags
less than 96 samples apart give an alignment that depends on timing, and a
field sync whose symbol ``f`` is reached while the previous one is still
open restarts the reference and drops the unfinished MSE sum.

Each symbol follows the mode of its block (section 4.2), so a symbol is never
processed in halt. Adaptation for symbol ``n`` is on:

* in mode train, for reference symbols while the adaptation state is
  training, and for every symbol once it is decision-directed,
* in mode decision-directed, for every symbol,
* never in mode freeze.

References replace decisions, and the MSE test and lock run, in every mode.
The first symbol of a block whose mode differs from the previous symbol's
returns the adaptation state to training. So does the first symbol of the
first block after a halt has taken effect (section 4.8), whatever the modes
before and after it, because the taps may have been loaded for a new
channel during the halt. Lock, the count of passed tests and an open field
sync are kept in both cases. A halt that is replaced before it takes effect
changes nothing.

Mean-square error. Over the 637 reference symbols of a field sync, ``ep[n]**2``
is summed in 28 bits, which cannot overflow (637 x 2**18 < 2**28). After offset 703 the test compares
``sum >> 8`` with ``MSE_THRESH``. It passes when ``sum >> 8 < MSE_THRESH``.
``MSE`` shows ``sum >> 8`` of the last test. A pass raises the count of
consecutive passes, and every passing test that leaves the count, after
it is raised, at ``LOCK_COUNT`` or more (0 counts as 1) asserts lock and, in mode train, the adaptation state becomes
decision-directed from offset 704 on. A failed test clears the count and
lock. Any loss of lock returns the adaptation state to training.

Watchdog. A counter of ``clk`` cycles restarts on every accepted field-sync
flag. When it reaches ``WDOG * 4096`` (``WDOG`` not zero) lock is cleared,
the count is cleared and the adaptation state returns to training. The
watchdog runs in every mode but halt.

The adaptation state is training after reset.

Loss of lock. STATUS.LOCK_LOST records every fall of lock until software
clears it (interface document, section 6.1). It is held in the AHB-Lite
slave, on ``hclk``, behind the crossing's copy of lock. Lock changes only at
a test or when the watchdog expires, and a loss and its regain are at least
640 ``clk`` cycles apart, while the copy follows lock within 10 cycles, so
the flag needs no crossing of its own.

4.7 Output
----------

Each processed symbol is written to a two-entry output queue as
``out_data[11:0] = z[n]``, ``out_data[14:12] = (d[n] + 7) / 2`` and
``out_data[15] = 1`` for ``n = f`` of a field sync. ``out_valid`` stays high
until ``out_ready`` takes the word. The predictor starts a symbol only while
the queue has room for it, so ``out_ready`` low stops the predictor, then the
passes, then the input.

4.8 Halt and tap access
-----------------------

Mode halt takes effect when the running pass and its write-backs have ended.
No pass starts after that, and samples are still accepted up to the limit
of section 4.1. The symbols of finished passes still reach the output, in
the mode of their passes. ``HALTED`` rises once the predictor has finished
them too.

A coefficient write is performed once halt has taken effect. A predictor
tap write waits for the same point, and is then performed if ``HALTED`` is
set and refused with ERROR if the predictor still holds symbols of the ended
passes, because a held output could keep them there without bound. Software
writes predictor taps once ``STATUS.HALTED`` reads 1. A tap write that arrives while the mode in
force is not halt ends with an ERROR response. One that arrives while halt
is taking effect waits. A tap read is performed in every mode. When no pass
is running it reads the memory directly, and the next pass start waits for
that cycle. During a pass it is answered from the pass's own read of the
word if that read is still ahead, and otherwise by a direct read right
after the pass. A direct read of a word that the ended pass is still writing
back waits until the write has landed.

4.9 Idle
--------

With no sample waiting, each root clock gate closes once its own unit has
drained: the FFE pipeline tail, the update write-backs and the predictor's
last symbol. Standard-cell power must then fall to 15% of full load or less.

5 Clocks and resets
===================

The clocks are listed in the table below.

========  ==========  ============================================
Clock     Period      Logic
========  ==========  ============================================
``clk``   7.5 ns      all but the AHB-Lite slave
``hclk``  10 ns       AHB-Lite slave and registers, asynchronous
========  ==========  ============================================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``test_mode`` bypasses. AHB-Lite releases ``hresetn`` on
an ``hclk`` edge, so the ``hclk`` domain takes it directly. A synchronizer
there would lose a transfer in the first cycle after the release.

``rst_n`` alone. The ``clk`` domain returns to its reset state: delay lines
and output queue empty, predictor taps and residuals zero, training state
cleared, mode halt. ``in_ready`` and ``out_valid`` are low from the
assertion. After release the writer zero-fills the four delay-line copies and
writes both coefficient memories with zeros and ``0x400000`` at tap
``MAIN_TAP`` (256 cycles), while ``in_ready`` stays low. Taps loaded through
the AHB-Lite slave are lost and must be loaded again. The ``hclk`` domain
keeps its registers and sends the whole configuration again when the
``clk`` domain is ready. A tap access in flight at the assertion ends with
an ERROR response, unless its answer has already reached the ``hclk`` side,
which is the case when ``rst_n`` falls in the last ``hclk`` cycle before the
response. That access ends with its answer. One that arrives while the ``clk`` domain is not ready
ends with ERROR too. A tap access that arrives during the 256-cycle fill
waits until the fill has ended.

``hresetn`` alone. The ``hclk`` registers return to their reset values and
a transfer in flight is abandoned. ``hresetn`` reaches the ``clk`` domain
only through a two-flop synchronizer, and while its output is low the
``clk`` side of the crossings and the tap access state of the sequencer are
cleared on ``clk`` edges. A tap access in flight is therefore abandoned on a
clock edge, and no input of either coefficient memory or of the predictor
taps changes between edges. A coefficient or predictor tap write that meets
the assertion has been performed in full or not at all, and no other word
changes. ``hresetn`` must stay asserted for more than one ``clk`` period and
for more than four ``clk`` periods less three ``hclk`` periods, so that the
``clk`` side has been cleared before the ``hclk`` side looks for its ready
flag. At the nominal clocks one ``hclk`` cycle is enough. While ``hresetn`` is held, the ``clk``
domain keeps the mode in force and its traffic. The crossings of both sides
are reset as well, and when both sides are out of reset the ``hclk`` domain
sends its configuration, so the mode in force becomes halt and the
registers and the running mode agree. The data path finishes its running
pass and stops. The first transfer after the release carries the register
values of its own cycle, so a register written in the first cycles after
the release can go with it, and the halt of the reset values is then
skipped.

Crossings. All crossings are in ``npdfe_cdc``: request and acknowledge
toggles through two-flop synchronizers, with the data held until
acknowledged. The handshake registers of both sides are reset while either
domain is in reset, and the ``hclk`` side starts a transfer only after a
synchronized ready flag from the ``clk`` domain. A tap access starts only
after the last configuration transfer has been acknowledged, so a mode
written before a tap access is in force when the access arrives.

6 Modes of the chip
===================

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has ``test_mode``
at 1 and both clocks at 40 ns. Scan is full, in eight chains that each stay
in one clock domain (chains 0 to 6 on ``clk``, chain 7 on ``hclk``). The
scan ports are in the RTL, and ``scan_out`` is tied low until the chains are
stitched after global placement. Every clock gate, instantiated or inferred,
has its test enable on ``test_mode``.

7 Units
=======

The design is one module per file under the top ``npdfe``. The table lists
each unit with its function.

=========================  ======================================================
Module                     Function
=========================  ======================================================
``npdfe``                  top: instances, reset synchronizers, root clock gates
``npdfe_writer``           input handshake, zero fill and coefficient reset fill,
                           packs two samples a word, writes the four copies
``npdfe_sequencer``        pass start and cycle count, delay-line and coefficient
                           addressing, tap access, root clock-gate enables,
                           ``HALTED``
``npdfe_ffe_bank``         sample window, coefficient broadcast, ``LANES``
                           10 x 14-bit multipliers, product registers (2 copies)
``npdfe_ffe_acc``          ``LANES`` shared accumulators, block output buffer
``npdfe_tap_update``       update window, ternary gradient tree, 24-bit
                           read-modify-write (2 copies)
``npdfe_predictor``        16 taps in flops, three shared multipliers, slicer,
                           residual and error, predictor LMS
``npdfe_training``         reference generator, field-sync alignment, adaptation
                           state, MSE test, lock and watchdog
``npdfe_output``           two-entry output queue and handshake
``npdfe_ahb``              AHB-Lite slave, registers and tap page decoding,
                           loss-of-lock flag
``npdfe_cdc``              configuration, status and tap-access crossings,
                           answers to the self-test registers
``npdfe_mbist``            memory self-test controller (section 11): March C-
                           sequence, memory clock and BIST enables, results
``npdfe_mbist_pattern``    self-test data word of a background and polarity
``npdfe_sram_sp``          wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``, with
                           its clock gate and self-test compare
``npdfe_sram_tp``          wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, with
                           its clock gate and self-test compare
``npdfe_clock_gate``       wrapper of ``sg13g2_slgcp_1``
``npdfe_sync``             two-flop synchronizer
``npdfe_reset_sync``       reset synchronizer with ``test_mode`` bypass
=========================  ======================================================

7.1 Internal interfaces
-----------------------

The signals between the three groups of units are given below. All are in
the ``clk`` domain and active high.

Data path to predictor (``npdfe_ffe_acc`` and ``npdfe_writer`` to
``npdfe_predictor`` and ``npdfe_training``):

===================  =====  ==============================================================
Signal               Width  Meaning
===================  =====  ==============================================================
``sym_valid``        1      the block output buffer holds a symbol not yet taken
``sym_y``            12     that symbol, ``y[n]``, oldest first
``sym_mode``         2      mode of the symbol's block, taken when its pass started
``pass_after_halt``  1      from the sequencer, with ``pass_start``: the first pass after
                            a halt took effect
``sym_take``         1      from the predictor: the symbol is taken at this edge
``smp_accept``       1      a sample is accepted at this edge
``smp_field``        1      its field-sync flag
``pred_busy``        1      from the predictor: a symbol is in its slot
``pred_clk``         1      gated clock of the predictor, from the top
===================  =====  ==============================================================

The predictor spaces its ``sym_take`` pulses at least 12 cycles apart and
takes a symbol only while the output queue has room. The buffer is free
once all ``LANES`` symbols are taken.

Predictor to data path:

===================  =====  ==============================================================
Signal               Width  Meaning
===================  =====  ==============================================================
``err_valid``        1      one pulse per symbol, in symbol order
``err_sign``         1      ``s[n] = -1`` (``y[n] - a[n] < 0``)
``err_adapt``        1      adaptation is on for this symbol (``s[n] != 0``)
``ptap_addr``        4      predictor tap ``b[ptap_addr + 1]`` for a tap access
``ptap_we``          1      write ``ptap_wdata`` (only while halted)
``ptap_wdata``       16     tap write data
``ptap_rdata``       16     tap read data, combinational from the tap registers
===================  =====  ==============================================================

Crossing unit to data path and predictor (``npdfe_cdc``, ``clk`` side):

===================  =====  ==============================================================
Signal               Width  Meaning
===================  =====  ==============================================================
``h_run``            1      ``hresetn`` synchronized to ``clk``: low clears the tap access state
``cfg_mode``         2      mode in force: 0 halt, 1 train, 2 decision-directed, 3 freeze
``cfg_mode_change``  1      one-cycle pulse when ``cfg_mode`` changes (a run begins)
``cfg_mu_f``         3      FFE step shift
``cfg_mu_p``         4      predictor step shift
``cfg_mse_thresh``   20     MSE threshold
``cfg_lock_count``   4      passed tests for lock
``cfg_wdog``         16     watchdog, units of 4096 cycles
``tap_start``        1      one-cycle pulse: a tap access starts, fields below held
``tap_write``        1      write, else read
``tap_sel``          2      0 bank 0, 1 bank 1, 2 predictor
``tap_addr``         8      word within the bank (0 to 119) or predictor tap (0 to 15)
``tap_wdata``        24     write data
``tap_done``         1      from the sequencer: one-cycle pulse, the access has ended
``tap_error``        1      with ``tap_done``: refused (write while not halt)
``tap_rdata``        24     with ``tap_done``: read data
===================  =====  ==============================================================

The crossing unit answers tap accesses of channel 3 itself, and while a
self-test runs every tap access, so the sequencer sees ``tap_sel`` 0 to 2
only. Crossing unit and self-test controller (``npdfe_mbist``):

=======================  =====  ==========================================================
Signal                   Width  Meaning
=======================  =====  ==========================================================
``mbist_start``          1      one-cycle pulse: a start request is accepted at this edge
``mbist_mask``           6      with ``mbist_start``: the memories to test
``mbist_busy``           1      from the controller: a test or its fill is running
``mbist_index``          2      register read by the access (0 to 3)
``mbist_rdata``          32     from the controller: that register, combinational
=======================  =====  ==========================================================

Self-test controller to the memory wrappers. The operation fields go to all
six wrappers and are taken by the macros, and the comparison fields follow
the operation by two edges:

=======================  =====  ==========================================================
Signal                   Width  Meaning
=======================  =====  ==========================================================
``ram_clock_enable``     6      enable of each memory's clock gate ``u_cg_ram``
``ram_bist_en``          6      BIST enable of each memory, low in ``test_mode`` or scan
``op_enable``            1      a self-test operation is taken at the next edge
``op_write``             1      write, else read
``op_addr``              8      word address
``op_background``        3      background of the write data (section 11.2)
``op_polarity``          1      write data is the complement of the background
``compare_enable``       1      the read register holds a self-test read to compare
``compare_background``   3      background of the expected word
``compare_polarity``     1      expected word is the complement of the background
``ram_compare``          6x32   from each wrapper: read register XOR expected word,
                                zero while ``compare_enable`` is low
``dp_run``               1      to the top: low holds the data path in reset
=======================  =====  ==========================================================

Status to the crossing unit: ``st_halted`` (sequencer), ``st_lock``,
``st_dd_active``, ``st_pass_count[3:0]``, ``st_mse[19:0]`` and
``st_fields[15:0]``  (training), and ``clk_ready`` (crossing unit, ``clk``
side). ``st_halted`` is high when the mode in force is halt, no pass is
running, every write-back has landed, the block output buffer is empty and
``pred_busy`` is lo  w.

7.2 Resets in the design
------------------------

The top holds two reset synchronizers. ``rst_clk_n`` releases the ``clk``
domain from ``rst_n``, and ``rst_xh_n`` releases the ``hclk`` side of the
crossings from ``rst_n & hresetn``. Both are asserted asynchronously and
released on their own clock, and ``test_mode`` bypasses them. The ``hclk``
domain's reset ``rst_h_n`` is ``hresetn`` itself.

``hresetn`` is not an asynchronous reset of any ``clk`` register. A two-flop
synchronizer on ``clk``, reset by ``rst_clk_n``, samples it, and its output
``h_run`` is low from ``rst_n`` until ``hresetn`` has been high for two
``clk`` edges. While ``h_run`` is low the ``clk`` side of the crossings and
the sequencer's tap access state are held in their reset state by a
synchronous clear, so every input of the coefficient memories and of the
predictor taps changes only on a ``clk`` edge.

The data path has a reset of its own, ``rst_dp_n = rst_clk_n & (dp_run |
test_mode)``, where ``dp_run`` is a register of the self-test controller
that ``rst_clk_n`` sets. It resets the writer, the sequencer, both banks,
the accumulators, both tap updates, the predictor and training control.
The self-test clears ``dp_run`` at its start and sets it again once the
memories run on their functional ports (section 11.7), so the reset is
asserted and released on ``clk`` edges. The output queue, the memory
wrappers, the crossing unit and the controller itself stay on
``rst_clk_n``. In ``test_mode`` the data path sees ``rst_clk_n`` alone, as
scan requires.

The controller's BIST requests are cleared by ``rst_clk_n``, and its two
enable registers of each memory have no reset (section 11.6).

8 Floorplan
===========

The outline is a 3:2 rectangle with its long edges north and south. It is
sized for 52% utilization, counted as the standard-cell area without fill
and decap plus the macro area, over the core area. The outline was frozen
with the RTL, from the routed area of the first full pass at ``LANES = 10``:
668,216 um2 of standard cells and 390,487 um2 of macros need a core of
2,035,967 um2 at 52%. The die height was rounded to a whole micron, and
the width follows at 3:2. The table gives the frozen outline.

======================  ==========================================
Quantity                Value
======================  ==========================================
Die                     1,776.00 x 1,184.00 um (2.103 mm2)
Core                    1,755.84 x 1,160.46 um (2.038 mm2)
Core margin             about 10 um on each side
Macros                  390,487 um2 (six)
Band between strips     886.52 um
North-east pin window   169.57 um for 88 ports
======================  ==========================================

The macros stand in two strips along the south and north core edges, one
for each bank. From west to east each strip holds ``u_dly_f<b>``,
``u_dly_u<b>`` and ``u_coef<b>``. Every SRAM pin lies on one long edge and
faces the logic band, so the south strip is mirrored (MX) and the north
strip is upright (R0). Rows are cut 10 um beside and 12 um in front of each
macro, and the next 24 um in front of its pins are held at half density so
that hold cells for the macro inputs stand near the pins. The sample,
clock, reset and test ports are on the west edge with ``clk`` at mid
height, the soft-symbol ports on the east edge, and the AHB-Lite ports in
the window that the north strip leaves free at the north-east corner.

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
(1.2 um wide, 30.24 um pitch) running east and west over the whole core and
the macros, where they join the macros' Metal4 supply pins, and TopMetal1
straps (2.2 um, 90.72 um pitch) running north and south, which are the
block's supply pins. TopMetal2 is left to the chip. Static IR drop must
stay within 3% of the supply on each rail. It is checked with the chip's
TopMetal2 straps taken to run east and west at a pitch of 100 um for each
net, the ``VDD`` straps 50 um from those of ``VSS``, and each crossing with a
TopMetal1 pin of the same net is a feed point.

8.1 Spare cells
---------------

The consumer base layers carry spare cells, so that a change of function
after the masks are made needs new metal and via masks only. The automotive
revision inherits them. The fixes expected in this block are in the control
logic: a condition of the training control or the sequencer, an AHB-Lite
register or response, or a handshake of the crossing unit. Such a fix
changes a term of a condition, inverts a polarity, holds or delays a flag by
a cycle, or compares two bits. The datapath (multipliers, accumulators and
memories) is too wide to be mended with spare cells.

Spares are placed in islands of 17 cells, two rows high and about 33 um
wide. The table gives the contents of one island.

=================  ======================  =====  =========================================
Type               Cell                    Count  Typical use
=================  ======================  =====  =========================================
Scan flop          ``sg13g2_sdfrbp_1``     1      hold or delay a flag, with reset
Inverter           ``sg13g2_inv_2``        2      polarity, drive a small load
Buffer             ``sg13g2_buf_2``        1      split a load, delay a hold path
NAND2, NOR2        ``sg13g2_nand2_1``,     2, 2   add or remove a term
                   ``sg13g2_nor2_1``
AND-OR-invert      ``sg13g2_a21oi_1``      1      set and clear terms of a flag
OR-AND-invert      ``sg13g2_o21ai_1``      1      qualified enable
XOR2               ``sg13g2_xor2_1``       1      compare, toggle, parity
2:1 mux            ``sg13g2_mux2_1``       1      select, or hold with the flop
Tie low            ``sg13g2_tielo``        4      ties the inputs, at most 8 each
Tie high           ``sg13g2_tiehi``        1      constant for a fix
=================  ======================  =====  =========================================

The layouts of both blocks hold 28 islands with 476 spare cells of
5,842 um2, about 0.9% of the standard-cell area, which the outline
absorbs. Three
islands stand around the cell centre of each control unit (``u_training``,
``u_sequencer``, ``u_ahb`` and ``u_cdc``), and the others on a 6 x 4 grid
over the band wherever the band has logic. No island stands within 60 um of
a macro, so the channels along the strips, which the memory buses and
their hold cells fill, stay free. Spare instance names start with
``spare_`` and give the island, type and number (``spare_07_nand2_1``).

Every spare input is on a tie net of its island, driven by a tie-low cell,
and every output is left open, so using a spare changes metal and vias
only. The spares are placed after the scan chains are stitched and before
the timing-driven placement, fixed, and marked so that no repair, clock
tree or legalization step moves, resizes or removes them.

The clock pin of each spare flop is on the clock of most registers around
its island (26 on ``clk``, 4 on ``hclk``, near the AHB-Lite slave), so the
tree builder hangs it on a leaf and balances it with the other sinks. A fix
then needs no clock routing, which would disturb the skew of a leaf, and
the idle clock power of 30 flops held in reset is small. ``D``, ``SCD``,
``SCE`` and ``RESET_B`` are tied low, so an unused spare flop is held in
reset. A fix connects ``D`` to its logic and ``RESET_B`` to the reset of
its domain.
Spare flops are on no scan chain. Stitching them in would change the
chains and their lengths with every fix and tie the fix to the tester's
patterns. A spare flop that a fix uses is therefore listed as not scanned
in that fix's record, and its function is tested by simulation.

8.2 Loss-of-lock flag
---------------------

The loss-of-lock flag of section 4.6 came in release 1.2 as a change in
the metal and via layers, on spare cells. From release 2.0 it is part of
the RTL and of the base layers, with the same function. It lives in the
``hclk`` domain, in the AHB-Lite slave, for the reasons below.

* Software reads and clears it on the bus, so a flag in the slave needs no
  new field in the status crossing and no second crossing for the clear.
* The crossing already brings lock to ``hclk``, and lock holds each value
  for far longer than the copy takes to follow it (section 4.6).

The copy of lock falls asynchronously when ``rst_n`` resets the crossing,
so it passes two flops in turn before the flag is formed from two flops
behind them. From release 3.0 the second of these stages is new, and it
sets LOCK_LOST one ``hclk`` cycle later than release 2.0 did. The first flop
is the only new reader of the copy, which is an ``hclk`` register, so the
flag adds no crossing between the clocks. Its reset-domain crossing is
described in section 10.3. The four flops are ordinary registers of the
slave and are on the scan chains.

9 Clocking
==========

``clk`` enters on the west edge at mid height. A trunk of ``sg13g2_buf_16``
carries it to the middle of the band in whole segments of about 250 um,
about 290 um apart on the released outline and about 220 um on that of
``npdfe_long``, and the tree
builder drives the root clock gates and their subtrees from there, with at
most 8 sinks a buffer because of the library's fanout limit. Each SRAM's
clock pins, its BIST clock pins included, are driven by a clock gate of its
own in front of the macro (section 11.6), which hangs on the register tree. Skew must stay within 0.6 ns and insertion
delay within 2.7 ns at the slow corner. The budget is about 0.7 ns for the
trunk, 0.2 ns for a root gate and 1.1 ns for a subtree. ``hclk`` enters on
the north edge and has a tree of its own.

The budgets of the tightest paths at the slow corner are given below, with
5% early and late derates and 0.23 ns setup uncertainty.

================================  ================================================
Path                              Budget
================================  ================================================
SRAM read to its register         5.36 ns x 1.05 + 0.23 ns + 0.34 ns setup leaves
                                  about 1.3 ns for wire and skew
SRAM address and data hold        up to about 1.1 ns (slow) and 0.34 ns (fast),
                                  mended by delay cells at the macro
Multiplier and accumulator        one stage to the product, then a 28-bit
                                  carry-propagate add
Prediction loop                   three cycles
Sample inputs                     3.0 ns outside
Soft symbol outputs               3.4 ns outside, driven from registers
AHB-Lite inputs and outputs       5.0 ns outside on ``hclk``, registered
================================  ================================================

12 Long-echo derivative
=======================

``npdfe_long`` is the equalizer of sections 1 to 11 built with
``LANES = 12``. Its FFE reaches echoes up to 255 symbols (23.7 us) behind the
main path, where ``npdfe`` reaches 207 symbols (19.2 us), for receivers in
single-frequency networks and in vehicles. The RTL is that of ``npdfe`` with
``LANES`` set to 12 in the package and the top module named ``npdfe_long``.
Both files are written by ``rtl/derive_long.py`` from those of ``npdfe``,
and every other unit is shared. The ports with their order and edges, the
clocks, the modes, the constraints, the six SRAM macros, the memory
self-test and the registers are those of ``npdfe``, and the block still
accepts one sample every 12 cycles, because a block of 12 samples arrives in
the 144 cycles of its pass. The rules of sections 4 to 11 hold with
``LANES = 12`` as written. This section gives every figure that changes.

The two blocks share the package name ``npdfe_pkg`` and the module names of
every unit below the top, so one RTL compile holds only one of them. Every
hand-off view carries the cell name ``npdfe_long``, so one library can hold
both blocks.

12.1 Sizes
----------

The sizes that follow ``LANES`` are given in the table below. The span and
the reach are counted at the line rate of 10.762 MBd.

=========================  ============  ============  ============================
Quantity                   npdfe         npdfe_long    Rule
=========================  ============  ============  ============================
``LANES``                  10            12            symbols per block
MAC lanes                  20            24            ``LANES`` multipliers a bank
Shared accumulators        10            12            ``LANES``
``BANK_TAPS``              120           144           ``12 * LANES``
``TAPS``                   240           288           ``2 * BANK_TAPS``
Span                       22.3 us       26.8 us       ``TAPS`` symbols
Reach behind the main tap  207 symbols   255 symbols   ``TAPS - 1 - MAIN_TAP``
Reach ahead of it          32 symbols    32 symbols    ``MAIN_TAP``
Pass                       120 cycles    144 cycles    ``BANK_TAPS``
Waiting samples            at most 20    at most 24    ``2 * LANES``
``BLOCK_WORDS``            5             6             ``LANES / 2``
``BANK_WORDS``             60            72            ``BANK_TAPS / 2``
``UPDATE_WORDS``           15            18            ``UPDATE_DELAY * LANES / 2``
=========================  ============  ============  ============================

The widths that the package derives from ``LANES`` do not change. The word
index stays at 3 bits, the lane index and the lane counts of the
accumulators and tap updates at 4 bits, the count of waiting samples
(``WAITING_W``) at 5 bits, which holds 24, and the gradient (``GRADIENT_W``)
at 14 bits, which holds the sum of 12 terms of at most 512. The
accumulator stays at 28 bits and holds 512 plus the 288 products modulo
``2**28``, with the wrap of section 4.2.

12.2 Function
-------------

The sum of section 4.2 runs over the 288 taps:

``acc[n] = 512 + sum over k = 0 .. 287 of x[n - k] * C_p[k][23:10]``
(modulo 2**28).

Bank 0 holds taps 0 to 143 and bank 1 taps 144 to 287, each in words 0 to
143 of its coefficient memory (tap ``144 + i`` in word ``i`` of bank 1). The
gradient of section 4.3 sums ``j = 0 .. 11``, and the update of pass ``p``
uses block ``p - 3``, 36 samples older than block ``p``. A symbol leaves
once the 12 samples of its block have arrived. The main tap stays at 32 in
bank 0, so the reset values of section 5 are unchanged.

The cycle figures of the data-path schedule (section 8 of that document)
that follow ``LANES`` are given below at 12 lanes. ``S`` is the first cycle
of a pass and ``W = 6p mod 256`` the first delay-line word of block ``p``.

==================================================  =================  =========================
Event                                               npdfe_long         Rule
==================================================  =================  =========================
Steps of a pass                                     ``k = 0 .. 143``   ``BANK_TAPS``
Earliest start of the next pass                     ``S + 144``        ``S + BANK_TAPS``
Window base of bank ``b``                           ``12p - 144b``     ``LANES p - BANK_TAPS b``
Last products added                                 ``S + 148``        ``S + BANK_TAPS + 4``
Block handed to the output buffer                   ``S + 150``        ``S + BANK_TAPS + 6``
First ``y`` of a block after its last sample        174 cycles         ``24 + BANK_TAPS + 6``
Output buffer empty after ``sym_valid``             137 cycles         ``4 + 12 (LANES - 1) + 1``
Bank gate open                                      ``S + 1 .. 147``   ``S + BANK_TAPS + 3``
Update gate open                                    ``S + 1 .. 149``   ``S + BANK_TAPS + 5``
Accumulator gate open                               ``S + 1 .. 151``   ``S + BANK_TAPS + 7``
Update sign ring entry                              12 + 12 bits       ``2 * LANES``
Longest wait of a delay-line write                  13 cycles          ``2 * BLOCK_WORDS + 1``
==================================================  =================  =========================

12.3 Tap access and registers
-----------------------------

The tap pages hold 144 words each. The address map of section 5 of the
interface document becomes the one below, and the other pages are
unchanged.

===============  ==========================================
Byte address     Contents
===============  ==========================================
0x400 - 0x63F    bank 0 taps 0 to 143, one per word
0x640 - 0x7FF    unmapped, ERROR
0x800 - 0xA3F    bank 1 taps 144 to 287, one per word
0xA40 - 0xBFF    unmapped, ERROR
0xC00 - 0xC3F    predictor taps ``b[1]`` to ``b[16]``
===============  ==========================================

The tap address to the sequencer (``tap_addr``) runs from 0 to 143 within a
bank. No register field, width or reset value depends on ``LANES``, so the
registers of sections 6 and 6.2 of the interface document, ``ID``
included, are those of ``npdfe``. Software tells the blocks apart by a read
of 0x5E0 (bank 0, word 120), which ends with ERROR on ``npdfe`` and with
OKAY on ``npdfe_long``. The read must be made with ``STATUS.CLK_READY`` at 1
and ``MBIST_STATUS.BUSY`` at 0, because ``npdfe_long`` also ends a tap
access with ERROR while its ``clk`` domain is not ready and during a
self-test, whereas ``npdfe`` refuses 0x5E0 whatever its ``clk`` domain does.

The wait-state bounds of section 7 of the interface document hold
unchanged. The longest tap read is one of the last word of a bank that
arrives as a pass starts. It waits for the whole pass, 144 cycles of
``clk`` or 108 of ``hclk``, besides the 10 wait states of the access itself
(crossings, section 10.5), so it ends after about 118 wait states, within
the bound of 150. A tap write behind a halt waits for the pass and its
write-backs, 151 cycles of ``clk``, and ends within about 130 wait states,
against the bound of 300.

12.4 Memories
-------------

The six macros are those of ``npdfe``. The accesses of each delay-line
copy in a pass are given below.

========================  ===================================  =======================================
Access                    Cycle                                Words of f0, f1, u0, u1
========================  ===================================  =======================================
Stream read ``i``         ``S + 2i - 1``, ``i = 1 .. 72``      ``W - i``, ``W - 72 - i``,
                                                               ``W - 18 - i``, ``W - 90 - i``
First-window read ``i``   a free cycle after block ``p + 1``   ``W + 6 + i``, ``W - 66 + i``,
                          is stored, ``i = 0 .. 5``            ``W - 12 + i``, ``W - 84 + i``
Sample write              as in ``npdfe``                      word ``m >> 1`` in all four copies
Zero fill                 the 256 cycles after reset           words 0 to 255
========================  ===================================  =======================================

Every copy holds the same 256 words, a ring of 512 samples. The oldest word
that pass ``p`` reads is ``W - 162`` in u1, which holds the oldest sample of
its update, ``x[12 (p - 3) - 287]``. While the pass runs the writer can
store the two following blocks, up to word ``W + 17``, because it holds at
most 24 waiting samples. So 180 consecutive words are in use, and the other
76 are free before a write could reach a word that a pass still reads. The
same count gives 150 words at 10 lanes and 240 at 16.

Each coefficient memory uses words 0 to 143. Port A reads word ``k`` in step
``k`` of every pass, and port B writes it back six cycles later in a pass
that applies an update, 138 cycles before the next pass reads it. Words 144
to 255 have no tap address. They are written with zeros by the fill after
reset and after a self-test, and only the self-test reads them.

12.5 Memory self-test
---------------------

The self-test is unchanged. March C- runs over all 256 words of each
macro, used or not, and the fill after the test writes 256 words, so a test
keeps ``BUSY`` for 15,625 cycles (117.2 us at 133.33 MHz), of which 15,360
are memory operations, as in section 11.5. A start can discard up to 24
waiting samples, two blocks, where ``npdfe`` discards up to 20.

12.6 Size
---------

The derivative is estimated at about 36,300 cells: the 32,006 synthesized
cells of release 3.0 and two lanes at about 2,150 cells each, from the lanes
table of the synthesis record, where 12 lanes took 4,278 cells more than
10. The first synthesis of ``npdfe_long`` gave 35,729 cells, 4,940 of them
registers, and 551,554 um2 of cell area: 3,723 cells more than release 3.0,
or about 1,860 for each added lane, so the estimate was 1.6 % high. The
sign-off ceiling of 72,000 cells is twice the estimate of about 36,000 that
was set before the first synthesis.

12.7 Outline
------------

The outline of ``npdfe_long`` is derived as that of ``npdfe`` (section 8)
from its own first full pass, and was frozen with its RTL. A first pass on
the outline that the netlist gives (1,814.40 x 1,209.60 um, 15 % growth
over the synthesized and scan cells) routed 695,478 um2 of standard cells
at 51.0 %. With the 390,487 um2 of the six macros this needs a core of
2,088,394 um2 at 52 %. The die height is the smallest multiple of twice the
horizontal track pitch (0.84 um) that gives this core, and the width
follows at 3:2. The table gives the frozen outline.

======================  ==========================================
Quantity                Value
======================  ==========================================
Die                     1,796.76 x 1,197.84 um (2.152 mm2)
Core                    1,776.48 x 1,175.58 um (2.088 mm2)
Rows                    311 rows of 3,701 sites
Band between strips     901.64 um
North-east pin window   190.21 um for 88 ports
Utilization band        50 % to 54 %
======================  ==========================================

The die area of 2,152,231 um2 is a goal of both sign-off configurations of
the derivative. The own utilization check holds the derivative two points
on either side of 52 %, while ``npdfe`` keeps only the upper bound.
Macros, strips, pin sides, rows cut around the macros, the hold-cell rooms
and the power grid are those of section 8, found by the same scripts from
the derivative's netlist. The band is 15 um taller than that of ``npdfe``
and the core 20.6 um wider.

The banks, tap updates and accumulators get no region, as in ``npdfe``, and
are placed by the timing-driven placer from their nets. In the derivative's
layout bank 0 lies in the south half of the band and bank 1 in its middle,
with the accumulators between them, and the tap updates lie in the north
half, so the wires from the south strip's memories to update 0 run about
1,150 um each way (about 560 um in ``npdfe``). The paths from the
coefficient and delay-line memories to update 0 and back keep more than
5 ns of setup slack at the slow corner after routing, and the worst paths
of the layout, at the accumulators and product registers, keep 0.82 ns, so
no region was set. The unit centres are given in the run record of the derivative's
layout.

12.8 Long-echo training
-----------------------

A training case (``long_echo``) shows an echo that only the span of
``npdfe_long`` reaches. The channel has a pre-echo of 0.05 at 3 symbols, an
echo of 0.1 at 8 symbols and an echo of 0.2 at 246 symbols (22.9 us), which
needs tap 278. Colored noise (pole 0.8) gives 28 dB SNR. The stream holds
10,008 samples with a field sync every second segment (seed 29), in mode
train with ``MU_F`` 3, ``MU_P`` 6, ``MSE_THRESH`` 0x1C00 (7,168),
``LOCK_COUNT`` 2 and ``WDOG`` 0. The reference model gives the results
below at both sizes on the same stream. Decision errors are counted from
symbol 6,000.

==========================  ========================  ========================
Result                      npdfe_long                npdfe (10 lanes)
==========================  ========================  ========================
MSE of the six tests        8,296  5,204  2,563       9,711  11,893  11,364
                            1,186  1,073  1,053       11,876  10,997  11,142
Lock                        symbol 4,063, the third   never
                            field sync
Decision-directed from      symbol 4,064              never
Final MSE                   1,053 (0x41D)             11,142 (0x2B86)
Final STATUS                LOCK 1, DD_ACTIVE 1,      LOCK 0, DD_ACTIVE 0,
                            PASS_COUNT 5, FIELDS 6    PASS_COUNT 0, FIELDS 6
Tap 278 at the end          about -0.19               no such tap
Decision errors             5 of 4,008                1,595 of 4,000
==========================  ========================  ========================

The first test fails at both sizes. ``npdfe_long`` passes from the second
field on and locks with the third field sync, 377.5 us of signal at the line
rate, as in the training case of ``npdfe``. The MSE of ``npdfe`` stays
above the threshold, because the uncancelled echo alone adds about 9,000.
With the long echo moved to 200 symbols, within the reach of ``npdfe``,
both sizes lock at symbol 4,063.

13 160 MHz speed grade
======================

``npdfe_fast`` is the equalizer of sections 1 to 11 with ``clk`` at 6.25 ns
(160 MHz) at the slow corner. Its RTL is that of ``npdfe``, file for file,
module name included, and only its constraints differ. Function,
registers, ports with their names, order, sides and widths, the six SRAM
macros, the memory self-test, the modes and the 12-cycle schedule are those
of ``npdfe``. At one sample every 12 cycles the block takes up to 13.3 MBd.
The outline, the macro strips and the pins are those of section 8, and no
pin or macro stands elsewhere. This section gives every figure that follows
the ``clk`` period and the changes to the layout.

The block is synthesized, laid out and signed off as module ``npdfe``,
because the released testbench instantiates that name, and its hand-off
views carry the cell name ``npdfe_fast``. The step that writes the views
renames the cell in each of them, so that one library can hold both blocks.

13.1 Clocks and constraints
---------------------------

The constraints of each revision of the speed grade set the ``clk`` period
to 6.25 ns and then read those of the same revision of ``npdfe``, so the
bounds that follow the period change with it. Apart from that, only the
consumer revision's ``hresetn`` bound changes, as given below the table.
The table compares both blocks in mode ``func``.

==================================  ==========================  ==========================
Item                                ``npdfe``                   ``npdfe_fast``
==================================  ==========================  ==========================
``clk``                             7.5 ns (133 MHz)            6.25 ns (160 MHz)
``hclk``                            10 ns                       10 ns
Setup uncertainty                   0.23 ns                     0.23 ns
Hold uncertainty                    40 ps, automotive 60 ps     40 ps, automotive 60 ps
Maximum transition                  1.0 ns, automotive 0.75 ns  1.0 ns, automotive 0.75 ns
Early and late derates              5 %                         5 %
Sample ports                        3.0 ns outside              3.0 ns outside
Soft-symbol ports                   3.4 ns outside              3.4 ns outside
AHB-Lite ports, on ``hclk``         5.0 ns outside              5.0 ns outside
``rst_n``                           3.4 ns outside,             3.4 ns outside,
                                    7.5 ns bound                6.25 ns bound
``hresetn`` crossing                7.5 ns bound                6.25 ns bound and the mean
                                                                ``hclk`` arrival (at most
                                                                1.0 ns), automotive 6.25 ns
Crossings in both directions        7.5 ns bound                6.25 ns bound
Scan shift, both clocks             40 ns (25 MHz)              40 ns (25 MHz)
==================================  ==========================  ==========================

The port budgets are given in ns, so the block keeps less of the period
inside: 3.25 ns after the samples and 2.85 ns before the soft symbols.
``hresetn`` is the only crossing that starts at a port. Its input is
launched at the mean ``hclk`` arrival, which its input delay holds, so the
consumer revision's bound adds that arrival to the 6.25 ns, up to the
1.0 ns that the specification's limits allow for such a crossing (7.25 ns
at most). The automotive revision bounds it to 6.25 ns, as its other
crossings.

13.2 Figures that follow the clock
----------------------------------

The figures of sections 4 to 11 that depend on the ``clk`` period are
given below. Figures counted in cycles are unchanged. The two resolution
times are the setup slack after the first stage of a synchronizer, taken on
the layout of ``npdfe`` timed at each period. They are estimates, and
because the kit's Liberty gives no time constant for its flops, no failure
rate is derived from them.

================================================  ==============  ==============  ====================================
Figure                                            npdfe           npdfe_fast      Rule
================================================  ==============  ==============  ====================================
Highest symbol rate                               11.1 MBd        13.3 MBd        one symbol in 12 ``clk`` cycles
Self-test, time with ``BUSY`` set                 117.2 us        97.7 us         15,625 ``clk`` cycles
Watchdog at the reset value of ``WDOG``           49.15 ms        40.96 ms        1,600 x 4,096 ``clk`` cycles
Smallest ``WDOG`` for one missed field sync       1,576           1,891           48.40 ms over 4,096 ``clk`` cycles
Wait states of a tap access during a self-test    7               6 or 7          interface document, section 6.2
Cost of each further ``clk`` cycle of an access   0.75 ``hclk``   0.625 ``hclk``  ``Tclk / Thclk``
Age of the status copy                            110 ns          105 ns          4 ``clk`` and 8 ``hclk`` cycles
Shortest assertion of ``hresetn``                 1 ``hclk``      1 ``hclk``      more than ``Tclk`` and more than
                                                  cycle           cycle           ``4 Tclk - 3 Thclk``
Resolution time, ``clk`` synchronizers            6.5 ns          5.24 ns         estimate
Resolution time, ``hclk`` synchronizers           9.05 ns         9.05 ns         estimate
================================================  ==============  ==============  ====================================

Watchdog. A field of 313 segments of 832 symbols lasts 24.20 ms at the line
rate, so a missed field-sync flag leaves 48.40 ms between two accepted
flags. At the reset value ``npdfe`` keeps lock over that gap, while
``npdfe_fast`` clears lock and returns automatic decision-directed
adaptation to training. The reset value is that of ``npdfe`` and does not
change. Software that must ride through one missed field sync writes
``WDOG`` with 1,891 or more, and 1,920 (0x780) gives the 49.15 ms of
``npdfe``.

Tap access. The wait-state bounds of section 7 of the interface document
hold as written, because a faster ``clk`` only shortens the ``clk`` side of
an access. The longest read waits for a pass of 120 ``clk`` cycles, which
is 75 ``hclk`` cycles at 6.25 ns against 90 at 7.5 ns.

Resets and lock. With ``Tclk`` at 6.25 ns, ``4 Tclk - 3 Thclk`` is -5 ns and
``Tclk`` is less than one ``hclk`` cycle, so an ``hresetn`` pulse of one
``hclk`` cycle is still enough (section 5). A loss of lock and its regain
stay at least 640 ``clk`` cycles (4.0 us) apart, far longer than the status
copy takes, so the loss-of-lock flag of section 4.6 still needs no crossing
of its own. Its resolution stage ``lock_sync`` is timed on ``hclk``, so its
resolution time does not follow the ``clk`` period.

13.3 Timing budgets
-------------------

The rows of section 9 that change at 6.25 ns are given below, at the slow
corner with the same derates and uncertainty, together with the two reset
paths that the shorter bound makes tight.

================================  ================================================
Path                              Budget
================================  ================================================
SRAM read to its register         5.36 ns x 1.05 + 0.23 ns + 0.34 ns setup leaves
                                  about 0.05 ns for wire and skew
Sample inputs                     3.0 ns outside, 3.25 ns inside
Soft symbol outputs               3.4 ns outside, 2.85 ns inside
``rst_n`` to its synchronizers    3.4 ns outside from the mean ``clk`` arrival
                                  (about 1.7 ns) and 0.2 ns of recovery leave
                                  about 0.95 ns of the 6.25 ns bound for the wire
``hresetn`` to its synchronizer   5.0 ns outside from the mean ``hclk`` arrival
                                  leaves 1.25 ns of the bound, about 0.4 ns in
                                  the automotive revision, for a buffer, the
                                  wire and the first stage's setup
Crossing data                     6.25 ns from the launching register
================================  ================================================

The SRAM read budget takes the worst clock-to-output of the macros' tables.
The macros' own clock gates (section 11.6) drive their clock pins with a
sharp edge, at which the two-port table gives 5.26 to 5.34 ns, and the read
registers stand in front of the macro pins as in ``npdfe``. The routed
layout meets the budget by a small margin. On the layout of ``npdfe`` timed
at 6.25 ns both reset paths missed (``rst_n`` by 0.32 ns and ``hresetn`` by
0.47 ns), and so did 178 register endpoints of the predictor, the
accumulators, the banks, the self-test comparison and the MSE sum, by up to
0.46 ns. The speed grade's own synthesis and placement at 6.25 ns close the
register paths with no change to the RTL, and the layout of section 13.4
closes the ``rst_n`` paths. The routed figures are in the run record of the
speed grade's closure.

13.4 Floorplan and clocking
---------------------------

Outline, rows, macros, strips, pin positions, power grid and spare islands
follow section 8 on the same die of 1,776 x 1,184 um. The ``clk`` trunk and
tree follow section 9. The banks, updates and accumulators are left to the
timing-driven placer, as in ``npdfe``. The layout differs only around the
two reset pins and in the ``hclk`` tree, as listed below.

====================================  ================================  ==================================
Item                                  ``npdfe``                         ``npdfe_fast``
====================================  ================================  ==================================
``u_rst_clk``, ``u_rst_xh``, gates    placed by the placer, about       beside ``rst_n`` on the west edge
                                      x = 1,370 to 1,415 um,
                                      y = 820 to 860 um
``u_cdc.u_hresetn_sync``              beside ``u_cdc``, about           beside ``hresetn`` at the
                                      (1,383, 820) um                   north-east corner
First stage of ``u_hresetn_sync``     ``sg13g2_sdfrbpq_1``              ``sg13g2_sdfbbp_1``, set held
                                                                        inactive
Input of that stage                   a buffer behind the port buffer   an ``sg13g2_buf_1`` of its own on
                                                                        the port net
Clock of ``u_rst_xh``                 a leaf of the ``hclk`` tree       a branch of its own from the
                                                                        ``hclk`` pin
``hclk`` root                         the pin drives the tree           an ``sg13g2_buf_16`` beside the pin
====================================  ================================  ==================================

Reset synchronizers at their pins. With the 6.25 ns bound, ``rst_n`` cannot
cross the band to synchronizers in its middle, about 1.7 mm of route away,
so ``u_rst_clk``, ``u_rst_xh`` and the small gates on their nets (the AND
of ``rst_n`` and ``hresetn`` and the ``test_mode`` bypass multiplexers) are
placed beside ``rst_n`` and held there through the timing-driven
placement. The reset tree from ``u_rst_clk`` to the east end of the band is
then longer than in ``npdfe``, and its recovery paths are timed with the
rest. Both stages of ``u_hresetn_sync`` stand beside ``hresetn`` for the
same reason.

The ``hresetn`` crossing. The bus budget counts from the mean ``hclk``
arrival. The consumer revision's bound adds that arrival back, so 1.25 ns
are left for a buffer, the wire and the first stage's setup; the automotive
revision's bound of 6.25 ns does not, so about 0.4 ns are left. The first
stage is ``sg13g2_sdfbbp_1`` with its set tied inactive, because its D
setup is 0.21 ns at the slow corner against 0.32 ns for
``sg13g2_sdfrbpq_1``. It takes ``hresetn`` through an
``sg13g2_buf_1`` of its own on the port net, beside the port buffer, so the
port buffer's delay is not in the path. The flop is still a scan flop on a
``clk`` chain.

The ``hclk`` branch. ``u_rst_xh`` is clocked by ``hclk`` and now stands on
the west edge, far from every other ``hclk`` register. In the tree it made
the whole ``hclk`` domain arrive 0.2 ns later, because the tree builder
balances every sink to the farthest one, and that is time the ``hresetn``
crossing does not have. Its two flops are therefore taken off the tree and
driven by a chain of ten ``sg13g2_buf_16`` from the ``hclk`` pin, over
about 2,140 um. An ``sg13g2_buf_16`` beside the pin drives the tree and the
branch, so the pin sees one load. The two flops take ``hclk`` later than
the rest of the domain, and their paths into it, the recovery of the
crossing's ``hclk`` registers and the scan chain, are timed with that clock.

13.5 Power
----------

Full-load power scales with the clock. ``npdfe`` takes 68.49 mW at
133.33 MHz, which gives an estimate of 82.2 mW at 160 MHz, 3.6 mW under the
power goal of 85.8 mW. The ratio of idle to full-load power is taken to be
that of ``npdfe``, because both parts scale with the clock. Both figures are
estimates, and the measured ones are in the README's targets table.
