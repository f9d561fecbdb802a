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

The check was run twice more on the present RTL, which takes ``hresetn``
into the ``clk`` domain through a synchronizer (``h_run``), returns
training control to training after a halt and lets a tap access end with
an answer that has crossed. The third run used the testbench of the
second, and the fourth the testbench with the check of section 6. The
command was ``signoff run signoff/npdfe.toml --only
lock,design,bench,coverage,mutants -j 3`` in both.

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

6 Present RTL
=============

6.1 Third run
-------------

The bars passed with five survivors. The report gave these lines::

    PASS  mutants      2 of 2 items passed, 483 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 28 (all): rtl/npdfe_predictor.sv:349: u_predictor.tap_next[149] inverted (Yosys's $aldff, pin Q, bit 5 of 16)
            note: survivor 32 (all): rtl/npdfe_cdc.sv:169: u_cdc.h_run stuck at 1 in 'h_run && (config_request_sync != config_ack)', in the logic of u_cdc.config_load
            note: survivor 90 (control): rtl/npdfe_sequencer.sv:449: u_predictor.err_valid stuck at 1 as the condition of 'end else if (err_valid) begin', in the logic of u_sequencer.ring_adapt
            note: survivor 97 (control): rtl/npdfe_cdc.sv:363: u_cdc.config_send stuck at 1 as the condition of 'if (config_send) begin', in the logic of u_cdc.config_hold_mu_p
            note: survivor 99 (control): rtl/npdfe_sequencer.sv:508: u_sequencer.ptap_we is never reset

Survivors 28 and 90 are survivors 29 and 90 of section 5 under the numbers
of the present draw. Their logic has not changed, and the arguments of
section 5 stand. The other three were read against the RTL, and the table
gives what each changes and the check that answers it.

========  ==============================  ==============================  ===================================  =============
Mutant    Change in the design            Change at the ports             Check added                          Failing run
========  ==============================  ==============================  ===================================  =============
97        ``config_hold_mu_p`` loads      a configuration in flight when  STEP written again with its own      ``rst_h``
          ``h_cfg_mu_p`` at every         ``hresetn`` is asserted         value in a decision-directed
          ``hclk`` edge, not only when    reaches the ``clk`` domain      stream, ``hresetn`` asserted 8.5 ns
          a configuration is sent         with ``MU_P`` at its reset      after the send edge and held over
                                          value 10                        four blocks, every symbol compared
                                                                          up to the release
32        the configuration copy also     a configuration sent in the     none (section 6.3)                   none
          loads on the one ``clk`` edge   ``clk`` cycle of an
          after ``h_run`` falls           ``hresetn`` assertion lands,
                                          where the RTL drops it, which
                                          the specification allows
99        ``ptap_we`` keeps its value     none (section 6.4)              none                                 none
          from an assertion of
          ``rst_clk_n`` to the next
          ``clk`` edge
========  ==============================  ==============================  ===================================  =============

6.2 Survivor 97
---------------

As sign-off reads the RTL, each held field has its own load multiplexer,
and the mutant fixes only that of ``config_hold_mu_p``. The held ``MU_P``
then follows the register instead of staying stable from the request until
the acknowledge. In normal operation that changes nothing that a later
transfer does not set right, because every write also sets the pending
flag and is sent again. ``hresetn`` is the exception, since it returns the
register to 10 without a write. Without a transfer in flight the toggle
that the reset returns to zero reaches ``u_config_request_sync`` at the same
instant as ``hresetn`` reaches ``u_hresetn_sync``, so the ``clk`` side sees
it on the edge at which ``h_run`` falls and loads nothing. No run asserted
``hresetn`` in the window in which the difference shows.

The check in ``rst_h`` sends a STEP write of the value in force and asserts
``hresetn`` 8.5 ns after the send edge. That is more than one ``clk``
period, so the ``clk`` side has captured the request and loads the held
copy on the third ``clk`` edge after the send, at least 15 ns after it. It
is also less than one ``hclk`` period, so the mutant's held ``MU_P`` has
taken the reset value at the next ``hclk`` edge, before that load. The
mutant then runs the workload case with ``MU_P`` at 10 instead of 6 while
``hresetn`` is held, and the symbols leave the model three symbols after
the assertion::

    BENCH FAIL 234108.8 ns symbol 83 of workload: expected 0x3feb (z -21, decision 3, field 0), got 0x3fea (z -22, decision 3, field 0)

The RTL loads the copy as sent, and all 40 symbols of the four blocks match
the case. The mutant was applied by hand to a copy of the RTL with its
assertions removed, and the testbench was built against the copy with the
commands of ``tb/run.sh``. Only ``rst_h`` failed, with 28 of the 40
symbols before the release wrong. A copy in which every held field follows
its register fails at the same symbol, and there halt also stops the
traffic (20 symbols in the four blocks instead of 40).

6.3 Survivor 32
---------------

Survivor 32 drops ``h_run`` from ``config_load``, so the configuration copy
also loads on ``clk`` edges at which ``h_run`` is low. While ``h_run`` is
low, ``config_ack`` is cleared on every edge. ``rst_xh_n`` clears
``config_request`` at the instant ``hresetn`` is asserted, and the toggle
changes again only after the ready flag has risen after ``h_run`` (section
10.3 of the interface document). ``u_config_request_sync`` and
``u_hresetn_sync`` sample the two on the same ``clk`` edges.
``config_request_sync`` is therefore zero from the edge at which ``h_run``
falls, and the mutant can load only on the next edge, and only if
``config_request_sync`` fell on the same edge as ``h_run``. After ``rst_n`` both toggles and the synchronizer start from
zero, and ``config_request`` stays zero until the ready flag rises, so
nothing is loaded there.

The load takes ``config_hold_*``, the last configuration sent. If the
``clk`` side has already loaded it, the mutant writes the values in force
again, ``mode_staged`` keeps its value and ``cfg_mode_change`` stays low, so
no register differs. It has not loaded it only when the send edge came
after the last ``clk`` edge before the assertion. If that send raised
``config_request``, the synchronizer never sees the pulse and neither design
loads. If it lowered it, ``config_request_sync`` falls on the edge at which
``h_run`` falls. The RTL then drops the configuration in flight, and the
mutant puts it in force until the reset configuration arrives after the
release. Section 10.3 of the interface document allows both, since a
configuration seen in those cycles loads the values in force or those of
the transfer in flight. The RTL itself takes the transfer in flight when
the send edge comes one ``clk`` edge earlier. A check could only catch the
mutant by requiring the drop, which the specification does not require.

A co-simulation of ``npdfe_cdc`` against its mutated copy supports this. It
drove both with random configuration writes, tap accesses, ``rst_n`` pulses
and ``hresetn`` pulses of the lengths that section 5 of the specification
requires, for 5,000,000 ``clk`` cycles at each ``hclk`` period of 9.97,
10.00 and 10.03 ns. Of 355,256 ``hresetn`` pulses, 1,959 left the
configuration copies different. In all of them the mutant held the
configuration in flight, and its send edge and the assertion fell between
the same two ``clk`` edges (counting an edge at the same instant). With
``hresetn`` kept from the 8 ns after each send edge and from the ``hclk``
edges, a further 15,000,000 cycles with 354,450 pulses showed no
difference.

A proof of equivalence at the ports needs three assumptions: ``test_mode``
low, every pulse of ``hresetn`` as long as section 5 of the specification
requires, so that ``config_request`` stays zero while ``h_run`` is low, and
no change of ``config_request`` between the last ``clk`` edge before an
assertion of ``hresetn`` and the assertion. From the reset state, or from
zeros, the invariant "at every ``clk`` edge at which ``h_run`` is low,
``config_request_sync`` equals ``config_ack``, or ``mode_staged`` and
``cfg_*`` equal ``config_hold_*``" then holds, so the mutant's extra load
writes equal values and every output agrees in every cycle. Without the
last assumption the proof would show that the mutant's copy equals the
RTL's, or equals ``config_hold_*`` from the edge after ``h_run`` falls to
the next load of the RTL, which is the freedom of section 10.3.

The mutant is written as ``tests/mutants/32.patch``, with ``h_run``
replaced by a constant 1 in ``config_load``. It has no row in
``tests/mutants/proofs.txt`` yet. The equivalence tool holds inputs
constant but takes no assumption over time, so the two assumptions on
``hresetn`` cannot be given to it, and the induction of section 5 leaves
``npdfe_cdc`` out of its model.

6.4 Survivor 99
---------------

Survivor 99 removes the asynchronous reset of ``ptap_we`` and keeps its data
input, which is zero while ``h_run`` is low. The register then differs from
the RTL only from an assertion of ``rst_clk_n`` to the next rising edge of
``clk``, and at power-up before that edge. ``u_rst_clk`` releases
``rst_clk_n`` on the second ``clk`` edge after ``rst_n`` rises, so at least
one edge comes while it is low, however short the pulse of ``rst_n``. On
that edge ``h_run`` is low, because ``rst_clk_n`` also resets
``u_hresetn_sync``, and ``ptap_we`` takes zero as in the RTL. Only these
registers read ``ptap_we``: the 16 predictor taps and ``stale`` in
``u_predictor``, and ``cg_pred`` in ``u_sequencer``, which enables
``u_cg_pred``. All of them are reset asynchronously by ``rst_clk_n`` and
keep their reset values through the interval, and the predictor's clock
gives no edge while ``cg_pred`` is reset. ``ptap_we`` reaches no port
through logic alone. No register can therefore differ once ``rst_clk_n`` is
released, and no port differs at any time.

A proof needs ``test_mode`` low, which is the functional mode of section 6
of the specification. In scan mode ``u_rst_clk`` is bypassed, and an
``rst_n`` pulse between two ``clk`` edges could leave ``ptap_we`` high at
the first edge after the release, where the ungated predictor would write
zero to ``b[1]``, its value already, and mark its next partial sum stale.
With ``test_mode`` low the invariants "if ``rst_clk_n`` was low at the last
``clk`` edge, ``ptap_we`` is zero" and "while ``rst_clk_n`` is high,
``ptap_we`` equals the RTL's" hold from any start state, and the start of
zeros that the proof of sign-off uses already has ``ptap_we`` at zero.

The patch ``tests/mutants/99.patch`` moves ``ptap_we`` into a register on
``clk`` without reset whose data input is that of the RTL's else branch,
``h_run && write_ok && !pred_busy_refused && tap_is_pred``. The proof top
``npdfe_survivor_99`` in ``tests/mutants/99.sv`` holds the sequencer and
the predictor as the top connects them, behind ``u_rst_clk`` and
``u_cg_pred``, with ``test_mode`` tied low, and every other port free. The
table gives the runs so far.

==================================  ===========================  ==============  ========
Level                               Method                       Result          Run time
==================================  ===========================  ==============  ========
sequencer and predictor, ``rst_n``  sequential equivalence       differs         42 s
on the units, no synchronizer       from reset
sequencer and predictor behind      sequential equivalence       no answer yet   >1,800 s
``u_rst_clk`` and ``u_cg_pred``     from reset
==================================  ===========================  ==============  ========

The first run shows why the synchronizer belongs to the level. With
``rst_n`` free on the units, a reset pulse that holds no rising edge of
``clk`` leaves the mutant's ``ptap_we`` high after the release. At the
first edge ``cg_pred`` rises in the mutant only, so its predictor takes a
symbol that the RTL's misses, and ``pred_busy`` differed in frame 10. The
synchronizer rules this out because it holds ``rst_clk_n`` low over at
least one edge. The second run had found neither a proof nor a difference
after 1,860 s of its 3,600 s budget, when it was stopped. Neither the run
that must fail at this level (``99_set``, ``ptap_we`` reset to 1) nor the
sequencer alone (``99_sequencer``) was run. The two runs of this level are
now the rows ``99_pair`` and ``99_pair_set`` of ``tests/mutants/proofs.txt``,
and the survivor was later proved at the top (section 6.7).

6.5 Fourth run
--------------

The fourth run reported these lines::

    PASS  bench        16 of 16 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 468 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 28 (all): rtl/npdfe_predictor.sv:349: u_predictor.tap_next[149] inverted (Yosys's $aldff, pin Q, bit 5 of 16)
            note: survivor 32 (all): rtl/npdfe_cdc.sv:169: u_cdc.h_run stuck at 1 in 'h_run && (config_request_sync != config_ack)', in the logic of u_cdc.config_load
            note: survivor 90 (control): rtl/npdfe_sequencer.sv:449: u_predictor.err_valid stuck at 1 as the condition of 'end else if (err_valid) begin', in the logic of u_sequencer.ring_adapt
            note: survivor 99 (control): rtl/npdfe_sequencer.sv:508: u_sequencer.ptap_we is never reset

The figures of both runs on the present RTL are compared below.

=====================================  ============  ============
Figure                                 Third run     Fourth run
=====================================  ============  ============
Mutants caught, all modules            28 of 30      28 of 30
Mutants caught, control logic          17 of 20      18 of 20
Proved equivalent and replaced         2             2
Set aside by rule and redrawn          9             9
Survivors                              5             4
Bench CPU time, twelve runs            6.4 s         6.5 s
CPU time of ``rst_h``                  0.17 s        0.19 s
Cycles per symbol, workload            12.0000       12.0000
=====================================  ============  ============

Survivor 97 was caught by ``rst_h``. The survivors left are 28 and 90,
proved equivalent in section 5 (28 is survivor 29 of the earlier RTL), and
32 and 99, argued in sections 6.3 and 6.4 and not proved. The release runs
of both revisions (``runs/signoff_release.rst``) drew the same mutants and
left the same four. The
CPU times are the least of six runs of each testbench on a shared machine,
where single figures varied by up to a third. The added part of ``rst_h``
simulates 16 us.

6.6 Release 2.0
---------------

The RTL of release 2.0 changes the FFE bank, the memory wrappers, the
crossing and the watchdog, so the check draws from another pool. In runs
``dev20-1`` and ``release20-record`` it caught 28 of 30 mutants and 18 of
20 in control logic on both revisions, above the bars of 85 % and 70 %.
The survivors are listed below.

========  ==============================================  ================================
Survivor  Mutation                                        Status
========  ==============================================  ================================
11        ``men`` stuck at 1 in ``men && !wen``, the      argued equivalent at the ports;
          load enable of a delay-line copy's read         caught by the unit test of the
          register                                        read registers
28        ``u_predictor.tap_next[149]`` inverted          survivor 29 of the first run,
                                                          proved (section 5)
90        ``err_valid`` stuck at 1 as the condition of    the same mutation as survivor 90,
          the ring of update signs                        proved (section 5)
97        ``ptap_we`` never reset                         survivor 99 (section 6.4), argued
========  ==============================================  ================================

Survivor 11 loads the read register of a single-port memory in every cycle
without a write, where the RTL loads it only after a read. The macro's
output changes only in a cycle that reads, so the register reloads the word
that it holds and nothing differs at any port; only its clock power is
lost. ``tests/unit/sram_read_tb.sv`` checks each read register's load
enable in every cycle, and fails on this mutant with its first idle cycle.
Sign-off's check runs the top-level testbench alone, which cannot see it.

``make mutant_proofs`` was run again on the RTL of release 2.0 on
2026-12-22, and both proofs passed: the patch of survivor 29 (28 now) by
sequential equivalence of the predictor in 340 s, and survivor 90 by
k-induction over the top in 10 s. The arguments for survivors 97 and 11
are not proved.

In release 3.0 the check caught 30 of 30 mutants and 18 of 20 in control
logic on both revisions (run ``release30b-record``); its survivors are 90
and 97 of the table above, in the unchanged sequencer. ``make
mutant_proofs MUTANTS="90 90_block" THREADS=2`` was run on the RTL of
commit ``f71ebd5`` on 2026-12-22 (run ``mutant-90-3.0``): survivor 90 was
proved by k-induction over the top in 9 s, with the self-test controller
in the model as RTL, and the variant ``90_block``, which must fail, failed
its base case at step 2. Survivor 97 stays argued, not proved.

The derivative ``npdfe_long`` draws the same mutants, and its check caught
30 of 30 and 18 of 20 in control logic on both revisions (run
``dev40-2``); its survivors are again 90 and 97, and mutant 95 was proved
equivalent by sign-off. The invariants of survivor 90 were moved out of
their bind, so that ``tests/mutants/90_bind.sv`` binds them into ``npdfe``
and ``tests/mutants/90_long_bind.sv`` into ``npdfe_long``. ``make
mutant_proofs TOP=npdfe_long MUTANTS="90_long 90_long_block"`` was run on
2026-12-22 on the RTL of the derivative (run ``mutant-90-long``): survivor
90 was proved by k-induction over the derivative's top in 7 s, and
``90_long_block`` failed, as it must. The same run on ``npdfe`` (``90`` and
``90_block``) gave the same outcome in 9 and 8 s. Survivor 97 stays argued,
not proved, in both blocks.

6.7 Survivor 97 proved and caught
---------------------------------

Survivor 97 of releases 2.0 to 4.0 is survivor 99 of section 6.4, the same
change to ``ptap_we``, and it is now closed twice: by k-induction over the
top, as survivor 90 is, and by a unit test of the sequencer.

The proof places the mutated sequencer beside the RTL's inside ``npdfe``
on the same inputs, with ``ptap_we`` as the changed register, and requires
the outputs and registers of the two to agree in every cycle apart from
``ptap_we``. ``tests/mutants/99_invariants.sv`` adds one check: the two
write enables may differ only in a cycle in which the predictor, their
only reader, is held in reset. No counting invariant is needed, because in
every cycle in reset the mutant's data input is zero (``tap_state`` reads
``TAP_IDLE``), so after one edge in reset both registers hold zero.
``cg_pred`` is among the registers compared. Beyond the predictor's pin the
argument rests on the model that the proof reads. There every register on
the predictor's clock (64 register cells) is loaded asynchronously by
``rst_dp_n``, the net that also resets the sequencer, and no predictor
output reads ``ptap_we`` through logic alone.

The runs were made on 2026-12-22 on the RTL of commit ``246caaa``, with
``make mutant_proofs MUTANTS="99 99_set" THREADS=4`` and the same with
``TOP=npdfe_long MUTANTS="99_long 99_long_set"``. The table gives the
results.

===============  ============  =============================  =========================  ========
Row              Top           Patch                          Result                     Run time
===============  ============  =============================  =========================  ========
``99``           npdfe         ``99``, reset removed          proved                     4 s
``99_set``       npdfe         ``99_set``, reset value 1      base case fails at step 1  4 s
``99_long``      npdfe_long    ``99``                         proved                     4 s
``99_long_set``  npdfe_long    ``99_set``                     base case fails at step 1  4 s
===============  ============  =============================  =========================  ========

In both failing runs ``check_write_enable`` is false in the first cycle
after the release, where the variant's ``ptap_we`` is still 1. Two stronger
forms were tried and dropped. A second predictor on the mutant's write
enable, compared register by register, left the induction step without an
answer after 30 minutes, because the solver has to equate the two copies'
multipliers. An equivalence run of the predictor alone, with its write
enable forced high while ``rst_n`` is low, reported a difference at
``ptap_rdata[14]`` in a trace in which ``rst_n`` rises at the instant of a
``clk`` edge. That trace was not analysed further.

The unit test ``tests/unit/sequencer_reset_tb.sv`` drives the sequencer
alone. Because ``rst_n`` is asserted asynchronously (section 5 of the
specification), the outputs of the tap access must hold their reset values
from the assertion on. The test halts the sequencer, makes one predictor
tap write and checks its word, data and single-cycle pulse. A second write
follows, and ``rst_n`` is asserted 2 ns after the edge that raises
``ptap_we``. The test checks that ``ptap_we``, ``tap_done``, ``tap_error``,
``cg_pred`` and ``host_write`` are low 0.1 ns after the assertion, before
the next edge and at each edge in reset, and then that a write made as
soon as HALTED returns after the release lands.
``tests/unit/run_sequencer_reset.sh`` runs it with both packages on the
RTL, which must pass, and on copies
patched with ``99`` and ``99_set``, which must fail on ``ptap_we``. The
script fails if a copy passes, and it was seen to fail with a copy whose
change leaves the reset of ``ptap_we`` in place. It reported these lines::

    sequencer      10 lanes  pass, as expected     4 ms
    99             10 lanes  fails, as expected     4 ms
                   ERROR 80.85 ns: ptap_we is 1 0.1 ns after the assertion of rst_n
    99_set         10 lanes  fails, as expected     4 ms
                   ERROR 19.75 ns: ptap_we is 1 during the first reset
    0 of 6 runs not as expected

The six builds and runs took 32 s.

7 Not checked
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

On the present RTL the kill of survivor 97 rests on the send edge, which
the testbench derives from the address phase of the STEP write, and on the
clock periods of ``rst_h``. The check fails if ``hresetn`` falls within
0.2 ns of a ``clk`` edge, but it does not see whether the ``clk`` side
captured the request before the assertion. The argument for survivor 32
was read from the RTL and simulated, and is not proved. It has a patch but
no proof yet, and needs the assumptions of section 6.3.

The proof of survivor 99 (97 in the later runs) is made on the same model
in clock cycles as that of survivor 90, so a reset always holds over at
least one edge. A pulse of ``rst_n`` that holds no ``clk`` edge cannot be
expressed in it. In functional mode ``u_rst_clk`` rules that out, but in
scan mode it is bypassed, and there the mutant can leave ``ptap_we`` high
at the first edge after the release (section 6.4). The proof covers
``ptap_we`` up to the predictor's pin. That the predictor ignores it while
in reset rests on the reading of the model in section 6.7 and is not a
check of its own. The unit test of section 6.7 runs outside the mutation
check of sign-off, which still lists the survivor, and it is not yet a
step of continuous integration. The equivalence runs at the level of the
sequencer and predictor (``99_pair``, ``99_pair_set``) and of the
sequencer alone (``99_sequencer``) have not been made on the present
RTL.
