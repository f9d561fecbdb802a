==========================
npdfe verification
==========================

1 Testbench
===========

The top-level testbench ``npdfe_tb`` drives ``npdfe`` through its ports
alone. It overrides no parameter and reads no signal inside the block. It
was written from the specification and the interface document, and the
reference model supplies the expected soft symbols, taps and status. One
build serves every run, and a run is chosen by plusargs.

``clk`` takes its period from ``+period_ns`` (7.5 ns) and ``hclk`` runs at
10 ns unless a run sets ``+hclk_ns`` and a phase of its own. Both resets are
asserted from time zero, and nothing is judged until they have been low for
several cycles of both clocks. A netlist started from random or all-ones
state is therefore judged only after reset has acted. All flags that steer
the bench are set where they are declared, ahead of every process.

The bench consists of the parts in the table below.

=====================  ==========================================================
Part                   Function
=====================  ==========================================================
Sample source          offers the case's samples on ``in_valid`` and
                       ``in_data`` at full rate or with random gaps. It can
                       stop after a given sample, mask the field-sync flag and
                       replay the case a whole number of fields back.
Symbol sink            drives ``out_ready`` high, at random or held low, and
                       records the cycle of every handshake.
Scoreboard             compares every ``out_data`` word with the case. It checks
                       that no symbol leaves before all 10 samples of its block
                       were accepted and that none comes beyond the case.
AHB-Lite master        one process drives the bus. Callers post lists of
                       transfers that run back to back with overlapping
                       address and data phases, and it records the response,
                       read data and wait states of each.
Protocol checkers      ``npdfe_tb_checks`` on the ports (section 3).
Watchdog               ends a run that exceeds its time limit. A data phase of
                       2000 wait states counts as a hung bus.
=====================  ==========================================================

The vectors are read from ``tests/cases/CASE/`` relative to the project
root. A case holds the samples, the expected output words, the four
configuration registers, optionally 256 preloaded taps, the 256 final taps
and the final ``LOCK``, ``DD_ACTIVE``, ``LOCK_LOST``, ``MSE`` and ``FIELDS``.
The model sets ``LOCK_LOST`` only when an MSE test drops lock, so of the
cases only channel_change ends with it set. A case may
also stop on a block boundary for a tap write. It then gives the boundary,
the mode that follows, the taps written (the 16 predictor taps or all 256),
the taps and STATUS at the halt, the STATUS expected after the first
resumed block and the symbol of the next MSE test. A missing or malformed
file fails the run.

A run passes when its last line is ``BENCH PASS``. Each failed check prints
``BENCH FAIL`` with the simulation time, what was expected and what was
seen, and the run goes on so that later checks still report. ``tb/run.sh``
builds the bench, runs every line of ``tb/runs.txt`` from the project root
and prints one verdict per run and the totals.

2 Runs
======

The twelve runs are given in the table below with the case each one
streams and what it checks beyond the bit-exact comparison of every symbol.
The sign-off command takes at most twelve runs, so the drain checks run at
the end of ``backpressure``.

================  ================  ===========================================================
Run               Case              Checks
================  ================  ===========================================================
``workload``      workload (DD,     Sustained full-rate stream. Cycles per symbol on the
                  480 blocks)       output handshakes. Power windows of full load and of
                                    5000 idle cycles. All taps read with the input stopped.
                                    One tap read over and over across the last pass, each
                                    answer the old or the new value and never old after new.
                                    Final taps and status.
``train``         train             Training to lock and the switch to decision-directed
                                    adaptation, final taps and status. Before each MSE
                                    test LOCKCFG is written with ``LOCK_COUNT`` 15 so
                                    that it reaches the ``clk`` domain just after the
                                    test, and then restored. Lock must still come where
                                    the case has it.
``regs``          none              Register reset values, read and write of every field,
                                    read-only registers, unmapped and unaligned addresses
                                    and ``hsize`` other than word (two-cycle ERROR),
                                    back-to-back
                                    transfers, a read right behind a write to its address,
                                    ``hsel`` low, IDLE and BUSY, another slave's wait states,
                                    tap writes with sign extension, tap writes refused in
                                    train, decision-directed and freeze, two configurations
                                    in a row, a configuration behind a tap read, ``hresetn``
                                    with a transfer open, first access after each reset.
``taps``          preload           Preload of all 256 taps and read-back. Reads of the last
                                    24 words of each bank, the predictor and a stride of the
                                    rest during traffic. Reads with the input stopped and with
                                    the output held. Reads swept from 12 cycles before to 20
                                    cycles after a lone pass start, the first symbol of the
                                    block one cycle late at most. Every word of both banks
                                    read at the end of a pass, swept over the pass end.
``halt``          preload,          Halt written at six points of a pass with three tap
                  predictor_write,  writes right behind it (one ahead of the pass, one
                  halt_train        behind, one predictor tap). Read-back, untouched taps,
                                    24 samples waiting once halted, restore, resume. A tap
                                    write right after the resume and in decision-directed
                                    mode ends with ERROR and changes nothing. Then two cases
                                    from ``rst_n``, each halted on a block boundary with its
                                    taps and STATUS read back there: a decision-directed
                                    stream given 16 predictor taps and streamed on in
                                    freeze, and a locked train stream given all 256 taps
                                    and resumed in train. STATUS between the resume and the
                                    next MSE test must match the model after the first
                                    resumed block, which in train is training with lock
                                    and the pass count kept.
``rst_clk``       workload,         ``rst_n`` alone with a tap read open, with a tap write
                  dd_sat            waiting for halt, with the output queue full and inside
                                    the zero fill of the previous reset. The stream restarts
                                    at sample 0 and matches from symbol 0, the sample offered
                                    from the release taken after the synchronizer and the
                                    fill. Taps read back at their reset values. A transfer
                                    in the first cycle after each release. Then ``rst_n``
                                    swept over every ``clk`` cycle of a direct tap read,
                                    with a tap read, a register read or a register write in
                                    the first cycle after each release. Last, three rounds
                                    of ``rst_n`` asserted while locked, in the middle of 16
                                    back-to-back STATUS reads: the delay to ``LOCK_LOST``,
                                    a clear in the cycle before the set shows and one in
                                    the cycle it shows, a clear while the ``clk`` domain is
                                    not ready, and a STATUS read in the first cycle after
                                    each release. Between rounds the dd_sat case runs
                                    from ``rst_n`` until it locks, and after the last it
                                    runs to its end.
``rst_h``         freeze_unity,     ``hresetn`` alone with a tap read open, with a tap write
                  workload          waiting for halt and with a configuration written just
                                    ahead of it and the output held. Registers at reset
                                    values, halt in force, 24 samples waiting, a tap write
                                    completes, the case reprogrammed and continued with no
                                    symbol lost. A transfer waits in the first cycle after
                                    each release. Then ``hresetn`` held over four blocks,
                                    which must still come out, and CTRL written in the
                                    first cycle after the release, whose mode must then be
                                    in force. Last, from ``rst_n``, the workload case with
                                    ``hresetn`` asserted 8.5 ns after a STEP write of its
                                    own value has been sent, and held over four blocks.
                                    Every symbol up to the release must match the case.
``backpressure``  workload, flush   ``out_ready`` held low from the first symbol and six times
                                    later at random points, random otherwise, with random
                                    gaps in the input. Tap reads while the output is held.
                                    Then from ``rst_n`` the flush case, whose input stops
                                    after exactly 24 blocks: all 240 symbols come out and
                                    nothing after. The workload from ``rst_n`` stops after
                                    24 blocks, restarts, stops 5 samples into a block and
                                    completes it.
``rst_taps``      preload           ``hresetn`` alone swept over every ``clk`` cycle of a
                                    coefficient write and of a predictor tap write while
                                    halted with samples arriving, and of a tap read during
                                    passes. Each access is timed from a reference access
                                    without reset. While ``hresetn`` is low the address
                                    phases of a tap write and a STEP write are driven. After
                                    each release all 256 taps are read back: the word being
                                    written holds its old or its new value, every other
                                    word and STEP are unchanged. The first cycle after each
                                    release carries a register read, a register write, a
                                    tap access or, during traffic, a CTRL write of the
                                    case's mode. The case is then streamed to its end.
``watchdog``      channel_change,   Lock lost by failing MSE tests while field syncs go on,
                  train             and ``LOCK_LOST`` set at the end of the case and kept
                                    over ``rst_n``. Then, locked, the flag is cleared, the
                                    field-sync flags are masked with a short ``WDOG`` and
                                    the loss of lock is timed, with STATUS read back to back
                                    across the expiry. Writes to the other STATUS bits, a
                                    clear while set and one while clear. Lock regained on
                                    one passing test, a halt while locked, and a failed and
                                    a passing MSE test between two reads of STATUS. Last,
                                    ``hresetn`` alone with the flag set and lock kept, and
                                    ``hresetn`` held over a failed MSE test.
``phase``         dd_sat            ``hclk`` at 10.03 ns with a random phase, random gaps on
                                    both sides, register reads, tap reads and the
                                    configuration written again with its own values.
``freeze``        freeze_unity      ``hclk`` at 9.97 ns with a random phase, reset taps read
                                    back. A read swept 35 times around a lone pass start.
                                    At full rate, 32 reads of the last word of each bank
                                    swept over the ends of the passes. Then random gaps on
                                    both sides.
================  ================  ===========================================================

3 Pass criteria
===============

Every symbol must equal the case's word in all 16 bits, in order, with
none missing or extra. Final taps, ``MSE`` and ``FIELDS`` must equal the
case's files, and so must ``LOCK``, ``DD_ACTIVE`` and ``LOCK_LOST``, except
in ``rst_h`` when the case's ``LOCKCFG`` differs from the reset value,
because the reset configuration is in force while the block drains.
``LOCK_LOST`` must also be set when ``rst_n`` was asserted after a read of
``LOCK`` 1 since the last clear or ``hresetn``, as before the flush case in
``backpressure``.

The limits that the bench applies are given in the table below. Wait
states count ``hclk`` cycles with ``hreadyout`` low before the last cycle of
a response, so the first cycle of an ERROR response is not one of them.

=========================================================  ====================================
Check                                                      Limit
=========================================================  ====================================
Register transfer                                          no wait state, OKAY
Unmapped or unaligned address, size other than word        ERROR, two cycles, no wait state
                                                           (tap pages: up to 24)
Tap read or write, no pass running, halted                 at most 24 wait states
Tap read during traffic                                    at most 150 wait states
Tap write behind a halt                                    at most 300 wait states
Refused tap write                                          ERROR within 150 wait states
Tap access with the ``clk`` domain not ready               ERROR after exactly 2 wait states
Cycles per symbol, symbols 40 to 4789 of the workload      at most 12.0
First symbol of a lone pass, one tap read near its start   at most 1 cycle later than the
                                                           earliest of the sweep, and in
                                                           ``freeze`` 1 cycle later at least
                                                           once
Symbols at full rate, reads of the last word of a bank     exactly 12 cycles apart
LOCKCFG sent under 2 ``clk`` cycles before an MSE test     not used by that test
``in_ready``                                               at most once in 12 cycles, low in
                                                           ``rst_n`` and for 258 cycles after
                                                           its release, high within 320
Word being written when ``hresetn`` is asserted            its old or its new value
Every other tap, after ``hresetn`` during a tap access     unchanged
Symbols in four blocks with ``hresetn`` held, traffic on    at least 30
Input stalled, halted, output free                         accepted minus delivered is 24
Input stalled, output held                                 a whole number of blocks accepted,
                                                           24 waiting, between 3 and 26
                                                           symbols inside the block
Loss of lock after the last field sync                     not before ``WDOG`` x 4096 cycles,
                                                           within 300 cycles after
``LOCK_LOST``, back-to-back reads across a loss of lock    0 in the first read of ``LOCK`` 0,
                                                           1 from the next read on
Clear in the cycle before ``LOCK_LOST`` shows a set        1 in the next cycle
Clear in the cycle the set shows, or while set             0 in the next cycle
STATUS write with ``hwdata[4]`` 0                          OKAY, no field changes
``LOCK_LOST`` while the ``clk`` domain is not ready        kept, other fields 0, a clear taken
STATUS reads that may miss a loss of lock                  600 ``clk`` cycles or more apart
=========================================================  ====================================

The checker module holds these rules on the ports at every cycle of every
run:

* ``in_ready`` high at most once in any 12 cycles, low while ``rst_n`` is
  asserted and for the 258 ``clk`` edges after its release (the two
  synchronizer stages and the 256-cycle fill),
* ``in_ready`` and ``out_valid`` low from the assertion of ``rst_n``, and
  ``out_valid`` low after the release until a sample has been accepted,
* ``out_valid`` and ``out_data`` unchanged until taken,
* ``hreadyout`` high and ``hresp`` low from the assertion of ``hresetn``,
* an OKAY response with no wait state when no transfer is in its data
  phase, which includes the first cycle after ``hresetn`` is released, so
  an address phase sampled while ``hresetn`` was low is never taken,
* an ERROR response of exactly two cycles, ``hreadyout`` low in the first,
* an ERROR response to every tap access whose address phase is sampled
  while ``rst_n`` is asserted, or whose response is not yet on the bus
  when ``rst_n`` is asserted,
* ``LOCK_LOST`` as the STATUS transfers give it: 0 after ``hresetn``, set
  from the next ``hclk`` cycle after a read of ``LOCK`` 0 that follows a
  read of ``LOCK`` 1 (or earlier, when the two reads were further apart),
  cleared in the cycle after a write of bit 4 unless a set shows in that
  cycle, and never cleared otherwise.

A loss of lock and its regain are at least 640 ``clk`` cycles apart
(section 6.1 of the interface document), and STATUS copies ``LOCK`` within
10 cycles, so two reads of STATUS less than 630 cycles apart cannot miss a
loss. The checker uses 600. Where two reads are further apart, or ``rst_n``
is asserted after a read of ``LOCK`` 0, a loss may have been missed, and
the checker takes the flag from the next read and holds it from there.

AHB-Lite requires ``hreadyout`` high during reset, so the rule that no
transfer is accepted while ``hresetn`` is low is checked by its effects:
the runs drive address phases of register and tap writes while it is low,
and then read the register and every tap back.

The window of the throughput figure opens at block 4. The first blocks may
settle the output into the phase of the input at the cost of a few cycles
once. An earlier version of the design lost 6 cycles there, which gave
12.0013 cycles per symbol counted from the first symbol, and the present
one loses none. A pass one cycle too long adds a cycle to every block,
12.08 cycles per symbol, and that was seen to fail.

The timing limits below the throughput come from the crossings and the
data-path schedule. A tap access that is refused because the ``clk`` domain
is not ready is answered in the ``hclk`` domain a fixed number of cycles
after its own address phase (three cycles with the first ERROR cycle, as in
section 10.5 of the interface document). A faster answer would come from a
flag left over from an earlier access. A configuration takes effect 3 to 4
``clk`` cycles after the ``hclk`` edge that sends it (section 10.4), and the
MSE test registers one cycle after the handshake of its symbol, so a write
sent under two cycles ahead must miss the test. A direct tap read holds a
pass start only up to its own read, and a read of a word that the running
pass has still ahead never holds it (section 8.7).

A configuration is sent on the ``hclk`` edge after the data phase of its
write, and the ``clk`` side loads the held copy on the third or fourth
``clk`` edge after the send (section 10.4), at least 15 ns later.
``hresetn`` asserted more than one ``clk`` period after the send edge finds
the request captured, so the load still comes. Asserted before the next
``hclk`` edge, it gives the registers their reset values at that edge,
ahead of the load. The load must still take the configuration sent,
because held data stays stable from the request until the acknowledge
(section 10.1). The window is 7.5 to 10 ns at the nominal clocks, and
``rst_h`` asserts ``hresetn`` 8.5 ns after the send edge. Whether a
configuration in flight lands is left open (section 10.3), so the bench
writes STEP with the value in force, and the symbols must match the case
either way. The stream is decision-directed with ``MU_P`` at 6, so the
reset value of 10 would show in the predictor updates within a few symbols.
The reset configuration itself arrives after the release and changes
``MU_P``, so the symbols are compared up to the release only.

The start of a pass is seen at the ports through the first symbol of its
block, which comes a fixed number of cycles after the pass starts. With
``hclk`` at exactly 10 ns the two clocks repeat their phase every 30 ns,
and a request from ``hclk`` then reaches the ``clk`` domain in only three of
every four ``clk`` cycles of that pattern. The sweeps that must meet one
given cycle therefore run in ``freeze``, whose ``hclk`` drifts against
``clk``.

4 Coverage of the review and the interface
==========================================

The findings of the design review that a top-level run covers are listed
below with their runs.

=========  ======================================================================
Finding    Runs
=========  ======================================================================
DR-1       every run (bit-exact soft symbols), ``workload`` (cycles per symbol)
DR-2       ``rst_clk`` (decision-directed, reset mid-traffic, taps read back)
DR-3       ``backpressure`` (drain checks)
DR-4       ``workload``
DR-5       ``taps``, ``workload``, ``backpressure`` (reads with input stopped,
           output held, around a pass start, each bounded)
DR-6       ``halt``, ``regs``
DR-7       ``rst_clk``, ``rst_h``, ``regs``
DR-9       ``watchdog``
R2-1       ``train``, ``watchdog``
R2-2       ``rst_h``
R2-3       ``train``, ``freeze``
R2-4       ``rst_clk``
R2-5       ``watchdog``
R2-6       ``taps`` (every word), ``workload`` (decision-directed, one word)
R3-3       ``rst_h``, ``rst_taps``, ``rst_clk``
R3-4       ``rst_taps``
R3-5       ``halt`` (``halt_train`` case)
LOCK_LOST  ``watchdog``, ``rst_clk``, ``backpressure``
=========  ======================================================================

Every case of section 7 of the interface document is exercised. The table
below gives where each is checked.

=================================================  ============================
Interface case                                     Runs
=================================================  ============================
Tap read, no pass running                          ``regs``, ``taps``, ``workload``
Tap read during a pass, word ahead or passed       ``taps``, ``workload``, ``phase``,
                                                   ``freeze``
Tap read in the cycle before a pass start          ``taps``, ``freeze``
Tap read with ``in_valid`` low or ``out_ready``    ``taps``, ``workload``,
low                                                ``backpressure``
Predictor tap read                                 ``regs``, ``taps``
Tap write halted, after halt, in another mode      ``regs``, ``halt``
Tap access while the ``clk`` domain is not ready   ``regs``, ``rst_clk``, ``rst_h``
Two configuration writes in a row                  ``regs``
Configuration written during a tap access          ``regs``
``rst_n`` during a tap access                      ``rst_clk``
``hresetn`` during a tap access                    ``rst_h``, ``rst_taps``
Address phase while ``hresetn`` is asserted        ``regs``, ``rst_taps``
``hresetn`` held low                               ``rst_h``
``rst_n`` alone, ``hresetn`` alone                 ``rst_clk``, ``rst_h``, ``rst_taps``
First transfer after ``hresetn`` release           ``regs``, ``rst_h``, ``rst_taps``
First transfer after ``rst_n`` release             ``rst_clk``
Mode written after a halt has taken effect         ``halt``
Sample offered in the first cycle after            ``rst_clk``
``rst_n`` release
``out_ready`` low for long                         ``backpressure``, ``taps``
Input stops after a whole block or inside one      ``backpressure``
=================================================  ============================

The rules of ``LOCK_LOST`` in section 6.1 of the interface document are
exercised in the runs given below, besides the checker, which follows the
flag in every run.

===================================  =======================================
Event                                Runs
===================================  =======================================
``hresetn`` asserted                 ``regs`` (reset value), ``watchdog``
                                     (flag set, lock kept)
``LOCK`` falls                       ``watchdog`` (MSE test, watchdog)
``rst_n`` asserted while locked      ``rst_clk``, ``backpressure``
Write with ``hwdata[4]`` 1           ``watchdog``, ``rst_clk``, ``regs``
Write with ``hwdata[4]`` 0           ``watchdog``
Set and clear in the same cycle      ``rst_clk``
Clear while ``LOCK_LOST`` is 0       ``watchdog``, ``rst_clk``, ``regs``
Halt written                         ``watchdog``, ``halt``
``clk`` domain not ready             ``watchdog`` (kept over ``rst_n``),
                                     ``rst_clk`` (clear taken)
Loss while ``hresetn`` is held       ``watchdog``
Loss and regain between two reads    ``watchdog``
===================================  =======================================

5 Results
=========

The runs gave the results in the table below, on the RTL before and after
the fixes of R3-4 and R3-5, with the CPU time of each run on the present
RTL. All twelve take about 7 s together, against about 5.7 s before
``rst_taps`` and the ``halt_train`` case were added. The machine was
shared, so single figures vary by up to a quarter.

================  ==========  ==========  =========
Run               Before      Present     CPU time
================  ==========  ==========  =========
``workload``      PASS        PASS        0.4 s
``train``         PASS        PASS        0.8 s
``regs``          PASS        PASS        0.0 s
``taps``          PASS        PASS        0.5 s
``halt``          FAIL        PASS        0.6 s
``rst_clk``       FAIL        PASS        0.5 s
``rst_h``         PASS        PASS        0.2 s
``backpressure``  PASS        PASS        0.7 s
``rst_taps``      PASS        PASS        1.0 s
``watchdog``      PASS        PASS        1.7 s
``phase``         PASS        PASS        0.4 s
``freeze``        PASS        PASS        0.3 s
================  ==========  ==========  =========

Before the fix of R3-5, ``halt`` failed in the ``halt_train`` case. After
the resume in train the block kept decision-directed adaptation, and the
symbols left the model at the first data symbol of the open field sync.

.. code-block:: text

   BENCH FAIL 825250.0 ns halt_train: STATUS after the resume, symbol 2270:
     0x0000010b, expected 0x00000101 under mask 0x00000f03
   BENCH FAIL 826113.8 ns symbol 2279 of halt_train: expected 0x0e77 (z -393,
     decision 0, field 0), got 0x0e78 (z -392, decision 0, field 0)

``rst_taps`` passed before the fix of R3-4 as well. The fault of R3-4 is a
tap-access register cleared inside the setup window of the SRAM or of a
predictor tap, which a simulation without delays cannot show. The run
checks the outcome at the ports instead, and it failed on copies of the
RTL in which ``hresetn`` clears the coefficient write address, or the
predictor tap address with the write enable kept, between clock edges. Of
the 30 writes that ``hresetn`` met in the sweep, 16 landed before the fix
and 22 after it, because the synchronizer lets an access that has reached
the ``clk`` domain go on for two more edges. Every other word was unchanged
in both.

``rst_clk`` failed at first on both versions of the RTL. Its sweep of
``rst_n`` over a direct tap read gave ERROR for the first 12 of 17 cycles
and OKAY with the right data for the last 5, but two of those 5 reads were
still waiting, with ``hreadyout`` low, when ``rst_n`` was asserted. The
specification then required ERROR for every tap access in flight at the
assertion.

.. code-block:: text

   BENCH FAIL 134425.0 ns tap access in clk reset: a tap access met rst_n
     and ended with OKAY
   145098.8 ns rst_n swept over 17 cycles of a tap read: 12 refused,
     5 answered (EEEEEEEEEEEEoooOO, o: ended after rst_n)

Both reads had their answer on the ``hclk`` side already, whose logic
``rst_n`` does not reset, so the access had completed there. Section 5 of
the specification and section 7 of the interface document now state that an
access whose answer has crossed, which is the case when ``rst_n`` falls in
the last ``hclk`` cycle before the response, ends with that answer. The
checker allows OKAY only then, and fails an OKAY that ``rst_n`` met two or
more ``hclk`` edges before the end. The sweep checks the data of every
answered read. With the window narrowed to one edge the checker failed on
the two reads above, as it should.

The workload gives 12.0000 cycles per symbol. The watchdog dropped lock
32,778 cycles after the last field sync with ``WDOG`` at 8 (32,768 cycles),
as the reads back to back across the expiry give it.
With the output held from the first symbol the input stalled after 40
samples.

In the freeze run 4 of the 35 reads around a lone pass start held the pass
by one cycle. Of the 32 reads of a last word, 20 arrived before the end of
a pass and were answered from it, and the others arrived in the next pass.
The LOCKCFG write met each of the 6 MSE tests of the train case.

An earlier version of the RTL failed ``regs`` and ``rst_h``, because the
AHB-Lite slave did not take a transfer in the first cycle after
``hresetn``, and ``halt``, because the symbols of a pass that ended after
halt had taken effect used decisions instead of references. The slave now
takes ``hresetn`` directly, and a block keeps the mode in force at its pass
start (section 4.2 of the specification).

The mutation check of sign-off left seven survivors in its first run. The
checks of the ``clk``-domain refusal, the LOCKCFG race, the two sweeps in
``freeze`` and the ``predictor_write`` case catch five of them. The other two
change no port under any input, which the run record of the mutation check
shows cycle by cycle. On the present RTL the check left five survivors.
The ``rst_h`` check of a configuration in flight at ``hresetn`` catches the
one in which the held ``MU_P`` follows its register instead of staying
stable until the acknowledge. Two are those argued before, and the run
record argues that the last two change no port in a way that the
specification forbids.

The checks were also seen to fail on deliberately broken copies of the
design, of a stand-in model and of a case. These include a pass one cycle
long (12.08 cycles per symbol), the port rules of section 3, a watchdog at
half its time, a 25th waiting sample, a tap write accepted in freeze mode,
a pass started before its block was complete, a last block that does not
drain, and single wrong words in the expected symbols, taps and status.
They also fail on copies of the RTL with each of the six caught survivors
of the mutation check applied by hand. The reset rules of the checker failed
on copies in which ``in_ready`` rises 257 cycles after the release of
``rst_n``, ``out_valid`` offers a symbol left from before ``rst_n``, and a
tap access refused because the ``clk`` domain is not ready ends with OKAY.

5.1 LOCK_LOST
-------------

The runs were repeated after STATUS gained ``LOCK_LOST``. The first bench
followed the first text of section 6.1 of the interface document, which
had the flag read 1 from the second ``hclk`` cycle after the first read of
``LOCK`` 0. On the RTL, ``rst_clk`` and ``watchdog`` failed on that delay
alone, because a read returns the flag's next value, which is set in the
cycle after ``LOCK`` first reads 0. The reads across the expiry of the
watchdog and the first round of ``rst_n`` while locked showed it in the low
byte of STATUS, from three reads before the first read of ``LOCK`` 0, which
is in brackets.

.. code-block:: text

   1640250.0 ns reads across the expiry, STATUS from read 25: 0b 0b 0b [08] 18 18 18 18
   BENCH FAIL 1640250.0 ns reads across the expiry: read 29, 1 hclk cycles after the
     first read of LOCK 0, returns 0x00000018, expected LOCK_LOST 0
   615435.0 ns rst_n while locked, round 0: STATUS from read 3: 0b 0b 0b [00] 10 10 10 10

The text was wrong by that cycle, and section 6.1 now gives the delay that
the design has: a read in the first cycle in which ``LOCK`` reads 0 returns
0, and every later read returns 1. The bench and the checker follow it. The
order of set and clear was right at the cycle in which the set shows. A
clear in the cycle before it leaves the flag set, and one in that cycle
clears it. The table below gives each run on the RTL and on a copy of it
with one more register in front of the set, which both delay checks
reject.

================  ==========  ===========  =========
Run               RTL         Set delayed  CPU time
================  ==========  ===========  =========
``workload``      PASS        --           0.7 s
``train``         PASS        --           1.2 s
``regs``          PASS        --           0.0 s
``taps``          PASS        --           0.8 s
``halt``          PASS        --           0.9 s
``rst_clk``       PASS        FAIL         1.1 s
``rst_h``         PASS        --           0.4 s
``backpressure``  PASS        --           1.3 s
``rst_taps``      PASS        --           2.0 s
``watchdog``      PASS        FAIL         2.6 s
``phase``         PASS        --           0.6 s
``freeze``        PASS        --           0.3 s
================  ==========  ===========  =========

On the copy, ``rst_clk`` reports ``STATUS 0x00000000, expected LOCK_LOST 1``
and ``watchdog`` ``STATUS 0x00000008, expected LOCK_LOST 1``. The other runs
were not run on it. The LOCK_LOST model tests failed, as they should, on
copies of the model without the set, with a set on every failed test and
without the clear.

Before the text was corrected, the function checks of sign-off gave the
results below on the bench that followed it, and on a copy of the bench
that expects the set in the first cycle, as the bench now does. Coverage
and mutants need every run to pass, so they could not run on the first.

=========  ========================  =====================================
Check      First bench               Bench with the design's delay
=========  ========================  =====================================
lock       PASS                      PASS
design     PASS                      PASS
bench      FAIL (``rst_clk``,        PASS
           ``watchdog``)
coverage   ERROR, bench fails        PASS, lines 99.3 %, branches 98.5 %
mutants    ERROR, bench fails        PASS, 28 of 30 and 18 of 20 caught,
                                     survivors 28, 32, 90 and 99
=========  ========================  =====================================

The four survivors are those of the last run record of the mutation check.
The logic of ``LOCK_LOST`` has no line or branch left uncovered.
None of the 50 mutants drawn lies in the logic of ``LOCK_LOST``, so that
logic was tested with 16 faults planted by hand instead. They were planted
in the copy with the delayed set under the first bench, where all twelve
runs passed, and in the RTL under the bench with the design's delay. Each
fault failed the runs in the table below in both, and each new check failed
on at least one fault.

==================================================  =========================================
Fault                                               Runs that fail
==================================================  =========================================
Never set                                           ``rst_clk``, ``backpressure``, ``watchdog``
Always set, or set whenever ``LOCK`` does not fall  all twelve
Set by every change of ``LOCK``                     ``workload``, ``train``, ``halt``,
                                                    ``rst_clk``, ``backpressure``,
                                                    ``watchdog``, ``phase``
Set by a halt written to CTRL                       ``regs``, ``halt``, ``rst_clk``,
                                                    ``rst_taps``, ``watchdog``
Never cleared                                       ``rst_clk``, ``watchdog``
Cleared in every cycle                              ``rst_clk``, ``backpressure``, ``watchdog``
Cleared by any write to STATUS                      ``watchdog``
Clear refused while the ``clk`` domain is not       ``rst_clk``
ready
Clear wins over set                                 ``rst_clk``
Cleared while the ``clk`` domain is not ready       ``rst_clk``, ``backpressure``, ``watchdog``
Stages in front of the set kept over ``hresetn``    ``watchdog``
Flag kept over ``hresetn``                          ``watchdog``
Read one cycle late                                 ``rst_clk``, ``watchdog``
Read as 0                                           ``rst_clk``, ``backpressure``, ``watchdog``
Read in bit 2 instead of bit 4                      all twelve
==================================================  =========================================

5.2 Release 2.0
---------------

Release 2.0 changes the RTL for power and leaves the function as it was,
so the testbench stays as released and runs unchanged. All twelve runs
passed on the RTL of release 2.0 (``tb/run.sh`` on 2026-12-22), and sign-off's bench
check, its gate-level simulations of the synthesized and final netlists
and its coverage passed on both revisions in run ``release20-record``.
The new logic is tested by unit tests of its own, which the testbench does
not replace.

======================================  ===============================================
Unit test                               What it checks
======================================  ===============================================
``tests/unit/ffe_retime_tb.sv``         the retimed FFE bank against the bank of
                                        release 1.2 at every edge, with a gated clock
                                        and resets at random times
``tests/unit/sram_read_tb.sv``          each memory read register's value and load
                                        enable in every cycle of random reads, writes
                                        and idle cycles
crossing and AHB-Lite unit tests        the crossing with its leaf clock gates
training control unit test              the watchdog with its count split in two
======================================  ===============================================

6 Not checked
=============

The bench does not see the following.

* Scan, ``test_mode`` and ``scan_en`` other than 0. The scan shift
  simulation covers them.
* Clock gating and idle power. The bench only provides the windows.
* Internal timing that the ports do not show, such as the cycle table of
  the predictor. The start of a pass is seen only through the time of the
  first symbol of its block.
* Whether a read answered from before a pass's write-back was legitimate or
  stale. In decision-directed mode only one word per run is read across a
  pass, and an old value is accepted until the first new one.
* The exact number of symbols held inside the block when the output is
  held, which the documents leave to the design (the present RTL holds one
  block in the accumulators beside the output buffer).
* Reserved register bits, and bursts other than single transfers.
* ``rst_n`` and ``hresetn`` asserted together mid-traffic, and ``rst_n``
  pulses shorter than a cycle.
* The setup and recovery windows of the SRAM and predictor tap inputs when
  ``hresetn`` is asserted. The bench runs without delays, so ``rst_taps``
  sees only the outcome at the ports.
* A tap write that meets ``rst_n``. Every tap is reloaded after ``rst_n``,
  so the outcome cannot be seen, and the ``rst_n`` sweep covers reads only.
* Whether a configuration in flight when ``hresetn`` is asserted lands.
  Section 10.3 of the interface document allows either outcome, and the
  ``rst_h`` check writes the value in force so that both give the same
  symbols.
* The watchdog in any mode other than train, and ``WDOG`` values that fire
  between ordinary field syncs.
* Clock ratios beyond about 1% from nominal.
* A loss of lock between two reads of STATUS 600 or more ``clk`` cycles
  apart, where the run did not make the loss itself. The checker then takes
  ``LOCK_LOST`` from the next read, and only the runs that make a loss check
  that the flag shows it.
* The order of set and clear for a loss by an MSE test or the watchdog.
  Only ``rst_n`` gives a loss at a repeatable ``hclk`` cycle, so the rounds
  of ``rst_clk`` use it.
* ``LOCK_LOST`` while ``hresetn`` is asserted, which no transfer can read.
  Only its value after the release is checked.
