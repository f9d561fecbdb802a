=====================================
npdfe mutation check
=====================================

1 Runs
======

The mutation check of sign-off was run twice on the RTL at ``LANES = 10``,
with the twelve runs of the top-level testbench. The RTL was the same in
both runs. The first run used the testbench as it passed bit-exactly
against the reference model, and the second used the testbench with the
checks described below. Both runs drew the same 30 mutants over all modules
and 20 in control logic.

2 First run
===========

The bars passed, but seven mutants survived. The report gave these lines::

    PASS  mutants      2 of 2 items passed, 236 s
            note: survivor 29 (all): rtl/npdfe_predictor.sv:349: u_predictor.tap_next[149] inverted (Yosys's $aldff, pin Q, bit 5 of 16)
            note: survivor 33 (all): rtl/npdfe_sequencer.sv:476: 'write_back && (write_back_k < tap_addr)' stuck at 1, in the logic of u_sequencer.direct_ok_now
            note: survivor 90 (control): rtl/npdfe_sequencer.sv:429: u_predictor.err_valid stuck at 1 as the condition of 'end else if (err_valid) begin', in the logic of u_sequencer.ring_adapt
            note: survivor 100 (control): rtl/npdfe_predictor.sv:114: u_predictor.stale stuck at 0
            note: survivor 101 (control): rtl/npdfe_sequencer.sv:471: '!tap_hit_now' stuck at 1 in 'tap_state == TAP_IDLE && tap_read_bank && !tap_hit_now', in the logic of u_sequencer.tap_holds_start
            note: survivor 105 (control): rtl/npdfe_cdc.sv:176: u_cdc.config_load stuck at 1 as the condition of 'end else if (config_load) begin', in the logic of u_cdc.cfg_lock_count
            note: survivor 109 (control): rtl/npdfe_cdc.sv:389: u_cdc.tap_open stuck at 1 in 'h_tap_start || tap_open', in the logic of u_cdc.tap_lost

3 Survivors and the checks added
================================

Each survivor was read against the RTL to find what it changes at the
ports. The table below gives that change and the check that now sees it.

========  ====================================  ==========================================  =============
Mutant    Change at the ports                   Check added                                 Failing run
========  ====================================  ==========================================  =============
33        a direct tap read with no pass        read swept 35 times around a lone pass      ``freeze``
          running holds the pass start for two  start, and the first symbol of the block
          cycles, so a read in the cycle        at most one cycle late
          before a start delays it by two
100       no refresh of the partial sum after   new case ``predictor_write``, with all 16   ``halt``
          a predictor tap write, so the next    predictor taps written while the
          symbol is predicted with old taps     residual history is full, then streamed
                                                in freeze
101       a read of word 119 that meets the     32 reads of the last word of each bank      ``freeze``
          last step of a pass holds the next    swept over the ends of back-to-back
          pass, which starts a cycle late       passes, and every symbol 12 cycles after
                                                the one before
105       LOCK_COUNT takes effect as soon as    LOCKCFG written with LOCK_COUNT 15 so that  ``train``
          the ``hclk`` side sends it, two       it is sent under two cycles before each
          ``clk`` cycles before the others      MSE test, and lock must come where the
                                                case has it
109       while the ``clk`` domain is not       a refused access while the ``clk`` domain   ``regs``,
          ready, ``h_tap_done`` stays high, so  is not ready must take exactly 2 wait       ``rst_clk``,
          a refused access ends a cycle early   states                                      ``rst_h``
29        none (section 5)                      none
90        none (section 5)                      none
========  ====================================  ==========================================  =============

Survivors 33 and 101 change only the cycle in which a pass starts. The
start of a pass is seen at the ports through the first symbol of its block.
A request from ``hclk`` reaches the ``clk`` domain in only three of every
four ``clk`` cycles while ``hclk`` runs at exactly 10 ns, so the existing
sweep of the ``taps`` run never met the cycle before a lone pass start (0 of
32 reads held the pass). Both sweeps were therefore placed in the
``freeze`` run, whose ``hclk`` of 9.97 ns drifts against ``clk``. There 4 of
the 35 reads around a lone start held the pass by exactly one cycle on the
RTL, and with survivor 33 one of them held it by two. At full rate 8 of the
32 reads of a last word met the last step of a pass, and with survivor 101
four symbols came 13 cycles after the one before.

Survivor 105 needs a configuration that is in transfer at the cycle of an
MSE test. The bench predicts the handshake of the test symbol from the one
before it (symbols are 12 cycles apart at full rate), sends LOCKCFG so that
its ``hclk`` send edge falls less than two ``clk`` cycles before that
handshake, and checks afterwards that it did. The correct design loads the
configuration on the third ``clk`` edge after the send edge, after the
test. The mutant loads LOCK_COUNT on the first, so the test that gives lock
in the train case (symbol 4063) sees 15 and the switch to decision-directed
adaptation is lost.

Survivor 100 needed a predictor tap write that the model can follow. The
``predictor_write`` case streams 600 samples in decision-directed mode,
stops on a block boundary, halts, writes all 16 predictor taps and streams
the other 600 in freeze. The model does the same with ``push``,
``set_mode``, ``load_taps``, ``set_mode`` and ``push``. The ``halt`` run
plays the case after its own, from ``rst_n``. Without the refresh, symbol
600 came out as 0x1eb8 instead of 0x1ecb.

Each caught mutant was applied by hand to a copy of the RTL with its
assertions removed, as sign-off judges it, and the testbench was built
against each copy. The runs in the last column of the table failed and all
others passed. The same runs failed on the netlist of the first run with
each mutant selected, and every run passed on the unmutated RTL.

4 Second run
============

The second run reported these lines::

    PASS  bench        16 of 16 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 187 s
            note: survivor 29 (all): rtl/npdfe_predictor.sv:349: u_predictor.tap_next[149] inverted (Yosys's $aldff, pin Q, bit 5 of 16)
            note: survivor 90 (control): rtl/npdfe_sequencer.sv:429: u_predictor.err_valid stuck at 1 as the condition of 'end else if (err_valid) begin', in the logic of u_sequencer.ring_adapt

The figures of both runs are compared below.

=====================================  ============  ============
Figure                                 First run     Second run
=====================================  ============  ============
Mutants caught, all modules            28 of 30      29 of 30
Mutants caught, control logic          15 of 20      19 of 20
Proved equivalent and replaced         5             5
Survivors                              7             2
Bench CPU time, twelve runs            8.3 s         8.2 s
Cycles per symbol, workload            12.0000       12.0000
=====================================  ============  ============

The bench time of the first column is from the sign-off bench check that
preceded the first run. In the second run the survivors of the first were
caught as follows: 33 and 101 by ``freeze``, 100 by ``halt``, 105 by
``train`` and 109 by ``regs``.

5 Survivors left
================

Survivor 29 inverts the output of bit 5 of ``tap_next[4]``, the staged
value of ``b[5]``. As sign-off reads the RTL, the register holds its value
through a multiplexer from its own output, so the inverted bit is also
written back at every edge of the predictor clock that does not load it.
The register is loaded at the end of slot cycle 2 (product ``D[5]`` of
cycle 1) and read only by the tap update at the end of cycle 6. The phase register that steps the
slot runs on the same gated clock, so exactly three edges separate the
load from the read (the ends of cycles 3, 4 and 5), whatever the gate
does. The stored bit is inverted three times and read through one more
inversion, so cycle 6 sees the value that was loaded. Nothing else reads
the register, a refresh enters the slot at cycle 7 and a tap write does not
touch it, so no port can change. A co-simulation of the predictor against
its mutated copy with random inputs, random tap writes and resets showed no
difference in 5,000,000 cycles with 294,404 tap updates, while a copy
inverted only where it is read differed within 53 cycles.

Survivor 90 writes ``err_adapt`` into the ring of update signs in every
cycle, rather than only with ``err_valid``. The write goes to the position
of the next sign to arrive, entry ``q mod 4`` and position ``j`` for symbol
``j`` of block ``q``. That position still holds the sign of block
``q - 4``, which only pass ``q - 1`` reads, with ``apply_now`` in the cycle
before its start and with ``sign_adapt`` in its cycle ``S + 2``. A sign of
block ``q`` arrives only after pass ``q`` has started and its block has
been taken, so pass ``q - 1`` is long past cycle ``S + 2``. At the start of
pass ``p`` every symbol of block ``p - 1`` has been taken, so the pointer
stands at block ``p - 1`` or ``p`` and never at entry ``(p + 1) mod 4``,
which pass ``p`` reads. A position is therefore overwritten only once no
pass will read it, and its own ``err_valid`` writes it again before the
pass that uses it.

Both survivors pass every run, on copies of the RTL and on the netlist of
the first run. The proof of sign-off ran out of its time on both.

6 Not checked
=============

The kill of survivors 33 and 101 rests on the drift of ``hclk`` in the
``freeze`` run with its seed. The checks fail if no read met the cycle of
a lone pass start or if no read straddled the end of a pass, but the
landing of a read in the last step of a pass cannot be seen at the ports.
The kill of survivor 109 rests on the exact latency of the refusal in the
``hclk`` domain. The equivalence of survivors 29 and 90 was argued and
simulated, not proved.
