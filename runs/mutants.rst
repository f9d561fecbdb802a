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

5 Proofs of the survivors
=========================

Survivors 29 and 90 were written as patches of the RTL
(``tests/mutants/29.patch`` and ``90.patch``), applied to a copy and proved
equal to the RTL from reset. ``make mutant_proofs`` repeats both proofs
and fails on anything short of a full proof. They were run on the RTL
with the sequencer's reset and halt changes merged (commit ``93276c4``),
with 4 threads. On that RTL the mutation check draws survivor 29 as
number 28, with the same change on the same line, and survivor 90 under
its own number. The table gives the level, the method and the result of
each proof.

========  ===============================  ===========================  ==========  ========
Survivor  Level                            Method                       Result      Run time
========  ===============================  ===========================  ==========  ========
29        predictor                        sequential equivalence       proved      265 s
                                           from reset, free registers
90        sequencer alone                  sequential equivalence       differs     2 s
                                           from reset
90        top                              sequential equivalence       undecided   2,499 s
                                           from reset
90        top, mutated sequencer beside    k-induction, depth 3, with   proved      9 s
          the RTL's, eight units free      invariants
========  ===============================  ===========================  ==========  ========

Survivor 29 inverts the output of bit 5 of ``tap_next[4]``, the staged
value of ``b[5]``. As sign-off reads the RTL, the register holds its value
through a multiplexer from its own output, so the patch writes the
inverted bit back at every edge that does not load the register, and the
tap update reads it inverted. The register is loaded at the end of slot
cycle 2 and read at the end of cycle 6, with three edges between, so the
value read is the value loaded. The proof compares the predictor's ports
in every cycle after a reset of one cycle, with the registers of the two
designs free, so the mutated bit may differ from its twin. The reference
is the RTL as synthesis reads it, and the mutant is the patched copy as
generic gates before any optimisation. The equivalence tool checks its
certificate, which covers every cycle, so this is a full proof and not a
bounded one. It took 265 s on 4 cores (1,008 s of processor time). Because
the predictor's inputs are free, the proof holds in any surrounding
design.

Survivor 90 writes ``err_adapt`` into the ring of update signs in every
cycle, rather than only with ``err_valid``. The write goes to the
position of the next sign, ``ring_adapt[err_block][err_position]``, which
is written again with the right sign by its own ``err_valid``. With its
inputs free the sequencer is not equivalent: the equivalence tool drove
``err_adapt`` high while ``err_valid`` was low and then started a pass
that reads the entry under the pointer, and ``sign_adapt[0]`` differed in
cycle 28. In the design, the signs come only from the symbols of the
passes, so the proof has to include the accumulators, the block buffer,
the predictor and their clock gates. At the top the equivalence tool
found no proof, with or without the units that the claim does not rest on
as black boxes (no answer after 2,499 s and 2,425 s). A third run, which
let the latches of the clock gates power up as chosen after the reset as
the tool proposed, gave no answer after 2,716 s either.

The open tools therefore stand in for survivor 90. The harness places the
mutated sequencer beside the RTL's inside the top, on the same inputs,
and requires that the outputs and registers of the two agree in every
cycle, except ``ring_adapt``. The writer, the FFE banks, the tap updates,
the SRAM wrappers, training control, the AHB slave and the crossings are
left out, and their outputs are free inputs, so the proof holds whatever
they do. The kit's clock gate is modelled as an enable of the registers
behind it, and the registers start from a reset on ``rst_n``. SBY proves
the checks by k-induction with yices. The invariants in
``tests/mutants/90.sv`` carry the induction. The main one counts the signs
that the ring is owed, ``LANES`` times the passes started less the signs
written, modulo the four entries, and equates them with the symbols of
the blocks not yet in the buffer, those in the buffer and the one that
the predictor has taken but not reported. The others tie the accumulator
controls to the sequencer's delay line, keep one finished block at a
time, and keep the gated clocks running while their unit holds work. From
these it follows that the ring is read only at entries away from the
pointer, and that the two rings differ at most at the pointer. Without
the counting invariant the induction fails. ABC's ``dprove`` found no
proof of the outputs alone, without invariants and with every clock edge
modelled, in 2,645 s of property directed reachability.

Because the two sequencers agree in every cycle on the same inputs, the
rest of the top sees the same values from the mutated sequencer as from
the RTL's, so by induction over the cycles the mutated top and the RTL
agree at every port.

Each check was seen to fail on a mutant that is not equivalent, as
``make mutant_proofs MUTANTS="29_read 90_block"`` repeats. The results
are given below.

==========  ========================================  ====================================
Patch       Change                                    Result
==========  ========================================  ====================================
29_read     bit 5 of ``tap_next[4]`` inverted where   not equivalent in 2 s, first at
            the update reads it, hold path as it is   ``ptap_rdata[5]`` in cycle 20
90_block    ``err_valid`` stuck at 1 for the whole    base case fails at step 2, the
            block, pointer and ``ring_neg`` included  sequencers' registers differ
==========  ========================================  ====================================

In the ``29_read`` trace one symbol is taken with ``sym_adapt`` high after
reset, and the read of predictor tap address 4 differs in bit 5 once the
update of slot cycle 6 has written it.

6 Not checked
=============

The kill of survivors 33 and 101 rests on the drift of ``hclk`` in the
``freeze`` run with its seed. The checks fail if no read met the cycle of
a lone pass start or if no read straddled the end of a pass, but the
landing of a read in the last step of a pass cannot be seen at the ports.
The kill of survivor 109 rests on the exact latency of the refusal in the
``hclk`` domain.

The proof of survivor 90 is made on a model of the top in clock cycles.
The latch of the clock gate is replaced by an enable of the registers
behind it, and the asynchronous resets act for whole cycles. Its
invariants are specific to the timing of the sequencer, the accumulators
and the predictor, so a change to these units can break the proof
without breaking the design, and the invariants then need work.

The mutation check of sign-off was run again on the merged RTL (design,
bench and mutants, 526 s for the mutants with 4 threads). It still lists
both survivors, because its own proof runs out of time on them, and
three new ones in the logic that the merge added. These are not covered
here. The bars are met, as the lines below show::

    PASS  mutants      2 of 2 items passed, 526 s
            note: survivor 28 (all): rtl/npdfe_predictor.sv:349: u_predictor.tap_next[149] inverted (Yosys's $aldff, pin Q, bit 5 of 16)
            note: survivor 32 (all): rtl/npdfe_cdc.sv:169: u_cdc.h_run stuck at 1 in 'h_run && (config_request_sync != config_ack)', in the logic of u_cdc.config_load
            note: survivor 90 (control): rtl/npdfe_sequencer.sv:449: u_predictor.err_valid stuck at 1 as the condition of 'end else if (err_valid) begin', in the logic of u_sequencer.ring_adapt
            note: survivor 97 (control): rtl/npdfe_cdc.sv:363: u_cdc.config_send stuck at 1 as the condition of 'if (config_send) begin', in the logic of u_cdc.config_hold_mu_p
            note: survivor 99 (control): rtl/npdfe_sequencer.sv:508: u_sequencer.ptap_we is never reset

In all modules 28 of 30 mutants were caught (two more proved equivalent
and one set aside), and in control logic 17 of 20.
