==========================
npdfe verification
==========================

1 Testbench
===========

The top-level testbench ``npdfe_tb`` drives ``npdfe`` through its ports
alone. It overrides no parameter and reads no signal inside the block. It
was written from the specification and the interface document, and the
reference model supplies the expected soft symbols, taps and status. One
build serves every run, and a run is chosen by plusargs. Built with the
define ``NPDFE_LONG`` the same bench drives the long-echo derivative
``npdfe_long`` instead (section 7).

The memory self-test also needs faults inside the memories and a check of
the macros' BIST enables, which the ports cannot give. Both are modules
bound into the kit's macro models (section 6.1). The bench reaches them
only through variables of its package.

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
Macro modules          fault and BIST enable modules in every macro model
                       (section 6.1).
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
the end of ``backpressure``. For the same reason the self-test sequences
of section 6 are appended to ten of the runs, after all that the table
gives, which is as released.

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
                                    The block probe at 0x5E0 (section 7.5).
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
                                    20 samples waiting once halted, restore, resume. A tap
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
                                    values, halt in force, 20 samples waiting, a tap write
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
``phase``         dd_sat,           ``hclk`` at 10.03 ns with a random phase, random gaps on
                  mu_p_change       both sides, register reads, tap reads and the
                                    configuration written again with its own values.
                                    Then from ``rst_n`` a decision-directed stream at full
                                    rate with 44 STEP writes of a new ``MU_P``, each loaded
                                    at a chosen cycle of a slot (section 3).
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
Input stalled, halted, output free                         accepted minus delivered is 20
Input stalled, output held                                 a whole number of blocks accepted,
                                                           20 waiting, between 3 and 22
                                                           symbols inside the block
Loss of lock after the last field sync                     not before ``WDOG`` x 4096 cycles,
                                                           within 300 cycles after
``LOCK_LOST``, back-to-back reads across a loss of lock    0 in the first two reads of ``LOCK``
                                                           0, 1 from the third read on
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
  from the second ``hclk`` cycle after a read of ``LOCK`` 0 that follows a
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

The ``MU_P`` in force at the take of a symbol serves its whole predictor
update (specification, section 4.4). The ``mu_p_change`` case gives each
STEP write the symbol from which the model uses the new value and a slot
cycle from 0 to 10, in four sweeps. The bench sends the write so that the
third ``clk`` edge after the send ends that cycle of the slot before the
symbol, or, where no ``hclk`` edge 1 ns clear of a ``clk`` edge gives it,
the cycle of that slot met least so far. The fourth edge then still comes
ahead of the next take. The take is placed four edges ahead of the
handshake of its symbol, since the word is queued in slot cycle 3 and
``out_ready`` is high. The bench counts the load edge from the send edge
and fails a load outside cycles 0 to 10, handshakes around the write that
are not 12 cycles apart, and a run in which one of cycles 1 to 5 was never
met, because loads there fall among the products of one update. Like the
sweeps of ``freeze`` it needs an ``hclk`` that drifts against ``clk``, so
it runs in ``phase``.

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
G2         ``rst_clk``, ``watchdog`` (``LOCK_LOST`` one ``hclk`` cycle later)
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
Self-test start, halt in force and HALTED set      ``regs``, ``train``, ``taps``,
                                                   ``halt``, ``rst_clk``, ``rst_h``,
                                                   ``backpressure``, ``rst_taps``,
                                                   ``phase``, ``freeze``
Self-test start in another mode, before HALTED,    ``regs``, ``halt``
during a test or with a zero mask
Tap access during a self-test                      ``regs``
Self-test start while samples wait in halt         ``train``
Self-test register access, any time the ``clk``    every run but ``workload`` and
domain is ready                                    ``watchdog``
Configuration written during a self-test           ``regs``, ``train``
``rst_n`` during a self-test                       ``rst_clk``
``hresetn`` during a self-test                     ``rst_h``
Self-test register access while ``clk`` domain     ``regs``, ``rst_clk``, ``rst_h``
not ready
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
                                        and resets at random times, and every register
                                        of the bank at zero during reset
``tests/unit/sram_read_tb.sv``          each memory read register's value and load
                                        enable in every cycle of random reads, writes
                                        and idle cycles
crossing and AHB-Lite unit tests        the crossing with its leaf clock gates
training control unit test              the watchdog with its count split in two
======================================  ===============================================

A register that keeps its value through a reset cannot be seen at the
bank's products, because every register that reads it is cleared with it.
``make unit_reset_copies`` therefore runs the retimed bank's test on three
copies of the bank, without the reset of ``load_q``, of ``coef_q`` and of
the sample registers, and fails unless the bank passes and each copy fails
on the register it changed. It runs with every landing, and its output is
kept in the run record of the retimed bank (section 3.1).

5.3 Memory self-test controller
-------------------------------

The unit test ``tests/unit/mbist_tb.sv`` runs the self-test controller
with the six memory wrappers of the design (four single-port, two
two-port) and the kit's clock-gate cell. The macros are replaced by the
bench's own models under the kit's names and pins
(``tests/unit/mbist_ram_1p.sv``, ``tests/unit/mbist_ram_2p.sv``). Like the
kit's models they select the BIST port, clock included, with the BIST
enable, and each holds its words in an object that takes one planted fault.
The functional ports of the wrappers stay idle, as the data path is held in
reset during a test, and ``h_run`` comes from a two-flop synchronizer of
``hresetn`` cleared by ``rst_n``, as in the top. ``start`` is driven for one
cycle, as the crossing gives an accepted start, so the refusal of a start
is left to the testbench.

The fault kinds are defined in the table below. A cell is one bit of one
word, and a coupling acts after the write that makes the aggressor's
transition.

=============================  ==================================================
Fault                          Behaviour of the model
=============================  ==================================================
Stuck-at 0 or 1                the cell always holds the value
Transition up or down          the cell does not make that transition on a write
Inversion coupling             a transition (up or down) of the aggressor cell
                               inverts the victim cell
Idempotent coupling            a transition (up or down) of the aggressor cell
                               sets the victim cell to 0 or 1
Address on no word             a write is lost, a read returns a fixed word
Two addresses on one word      a second address reaches the word, and its own
                               word is reached by none
One address on two words       a write reaches both words, a read returns
                               their AND
=============================  ==================================================

Couplings are planted between two words, with the aggressor at the lower
or the higher address, and between two bits of one word, with the
aggressor at the lower or the higher bit. For every test the bench runs
March C- at the six backgrounds itself, in the order of the specification,
on a copy of each faulty memory, and takes the first failing read and the
failing bits. All four registers are then compared after the test: the
mask, DONE and FAIL, ``FAILED`` of every memory, and the first failure
(memory, write port, background, element, address and bits, the lowest
memory when two fail on one read). They must also read BUSY and the mask
with every result cleared right after the start.

Each edge of a test is checked against the sequence table: BUSY, the
data-path hold, each selected macro's BIST enable, the edges at which its
clock is held back (``A + 1``, ``A + 2`` and the two after the requests
fall), and each of the 15,360 operations at the macros' pins (read or
write, address, data, and port A or B). Outside a test no BIST access is
made, and every macro's clock runs once its enable has been low for three
edges. The clock pins of each macro must carry one clock at all times.

A BIST enable may change only at an edge that its macro's clock gate held
back, and the next edge must be held back too. The check reads each
macro's enable pin and counts the edges of its clock pin, and also fails on
an enable that changes between two edges. It is left out while
``test_mode`` or ``scan_en`` is high, which force the enables low with the
clocks open.

The fixed cases are run on memories cleared to zero, so that the failing
read can be worked out by hand, and each is found at that read. They are
listed in the table below with the first failure recorded (memory,
background, element, address and failing bits). The address is that of
the failing read, and ``w.b`` names bit ``b`` of word ``w``.

================================================  ===  ==  ==  =======  ==========
Fault                                             Mem  Bg  El  Address  Bits
================================================  ===  ==  ==  =======  ==========
Stuck-at 0, 17.5                                  0    0   2   17       0x00000020
Stuck-at 1, 200.30                                1    0   1   200      0x40000000
Transition up, 0.0                                2    0   2   0        0x00000001
Transition down, 255.31                           3    0   3   255      0x80000000
Inversion, 10.3 up to 20.3                        4    0   1   20       0x00000008
Inversion, 100.7 down to 50.12                    5    0   3   50       0x00001000
Idempotent, 30.0 up to 31.0, sets 0               0    0   4   31       0x00000001
Idempotent, 60.9 down to 61.9, sets 1             1    0   5   61       0x00000200
Idempotent, 9.20 up to 8.20, sets 1               2    0   3   8        0x00100000
Idempotent, 201.15 down to 3.15, sets 0           3    0   4   3        0x00008000
Inversion, 77.2 up to 77.9                        4    0   2   77       0x00000200
Inversion, 140.25 down to 140.4                   5    0   3   140      0x00000010
Idempotent, 5.0 up to 5.1, sets 0                 0    0   2   5        0x00000002
Idempotent, 250.16 down to 250.31, sets 1         1    0   3   250      0x80000000
Idempotent, 128.31 up to 128.0, sets 1            2    1   2   128      0x00000001
Idempotent, 64.8 down to 64.7, sets 0             3    1   2   64       0x00000080
Address 33 on no word (reads 0)                   4    0   2   33       0xFFFFFFFF
Address 90 on word 12                             5    0   1   90       0xFFFFFFFF
Address 12 on word 90                             0    0   1   90       0xFFFFFFFF
Address 40 on words 40 and 41                     1    0   1   41       0xFFFFFFFF
Address 41 on words 41 and 40                     2    0   2   41       0xFFFFFFFF
================================================  ===  ==  ==  =======  ==========

The last two intra-word idempotent couplings are first found at background
1, because their victim is written to the forced value whenever both bits
are written alike, as at the solid background. Memories 4 and 5 report
write port B.

The other cases are the following.

* Good memories with the masks 0x3F, 0x01, 0x30 and 0x2A, random contents
  except the last. No failure may be reported.
* 24 random faults of every kind, each in a random memory with random
  contents and a random mask that includes it.
* Six tests with faults in several memories. In the first the same bit of
  word 70 is stuck in memories 1 and 3, so that both fail on one read and
  memory 1 is recorded. The second has a fault in every memory and the
  mask 0x15, and the faults of memories 1, 3 and 5 must not be reported.
  The others take random masks.
* A stuck bit planted in memory 4 between the last two reads, found at the
  last read (background 5, element 5, address 255), whose comparison is
  recorded after the requests have fallen.
* ``rst_n`` at ``A``, ``A + 1``, ``A + 2``, in the march, at the fall of
  the requests, at the fall of the enables and in the fill. The clocks of
  the enabled macros must stay stopped for two edges, the enables must be
  low after the first and the clocks must run at the third. Every register
  reads 0 during and after the reset, and a test after the resets finds a
  stuck bit.
* ``hresetn`` at the start, in the march, at its end and in the fill, five
  times held for 1 to 40 cycles and three times for one ``clk`` period, so
  that ``h_run`` is low at one edge alone. Each test has a random fault in
  one memory. One short pulse is placed so
  that its edge takes the write after a failing read, and that failure
  must not be recorded. The sequence check follows the test to its end
  from the first edge that sees ``h_run`` low, and every register must
  read 0 afterwards.
* ``scan_en`` and then ``test_mode`` raised during a test. The enables at
  the macros must fall and the clocks must run.
* The controller's own clock must not run in 200 idle cycles after a test.

The runner ``tests/unit/run_mbist.sh`` builds the test once and runs it
twice side by side, with registers without a reset starting at zero and at
random values. The second run checks that an enable set at power-up falls
on a stopped edge. Both runs passed on the RTL, each in 12 to 19 s, and the
runner took under a minute with the build on four threads. The figures of both runs are given in
the table below.

==============================================  ==========  ===============
Figure                                          Zero start  Random start
==============================================  ==========  ===============
Tests                                                   74               74
Faults found                                            45               45
Operations checked at the macros                   983,243          993,612
Enable changes checked                                 688              699
Edges with a macro's clock held back                 1,358            1,381
``rst_n`` during a test                                  7                7
``hresetn`` during a test                                8                8
Enables set at power-up                                  0                1
==============================================  ==========  ===============

``make unit_mbist_copies`` shows the check of the enables failing. It
makes three copies of ``rtl/`` in the build folder: one whose controller
never closes the memory clock gates, one that drives the BIST enables from
the requests instead of ``e1``, and one whose single-port wrapper clocks the
macro with the ungated clock. The runner fails on each with the check's
message, and the script fails if a copy does not change the lines it names
or is not caught. Its output is given below.

.. code-block:: text

   gates_open         fails, as expected
                      93.8 ns FAIL memory 0: BIST enable changed at edge 13 while its clock ran
                      93.8 ns FAIL memory 1: BIST enable changed at edge 13 while its clock ran
   enable_on_request  fails, as expected
                      86.3 ns FAIL memory 0: BIST enable changed at edge 12 while its clock ran
                      86.3 ns FAIL memory 1: BIST enable changed at edge 12 while its clock ran
   ungated_macro      fails, as expected
                      93.8 ns FAIL memory 0: BIST enable changed at edge 13 while its clock ran
                      93.8 ns FAIL memory 1: BIST enable changed at edge 13 while its clock ran
   0 of 3 copies not as expected

Both ``tests/unit/run_mbist.sh`` and ``make unit_mbist_copies`` run with
every landing. The unit test leaves the following to the testbench and
the other unit tests: the refusal of a start by the crossing, the
registers over AHB-Lite, the fill of the data path after a test, and the
kit's memory models.

6 Memory self-test
==================

The self-test of section 11 of the specification is tested by sequences
at the end of ten runs. A sequence starts from halt with the input stopped
unless stated otherwise. Every test is judged by its four registers, by
the time that ``BUSY`` is seen set, by ``in_ready`` and by what each macro
saw.

6.1 Faults and checks in the macros
-----------------------------------

The file ``tb/npdfe_tb_sram.sv`` holds a fault module and an enable check,
bound to the macro types ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist``. One copy therefore sits in each of the
six macros of the RTL and of a flat netlist. The file is built with the
kit's behavioural models, by ``tb/run.sh`` and through the model of each
macro entry in the sign-off settings, and not as a file of the bench. Each
copy takes its memory index from its instance name (``u_dly_f0`` to
``u_coef1``). The modules read the planted faults and write their counts
through variables of ``npdfe_tb_pkg``, and report failures as the bench
does.

The fault module changes the kit's array (``memory`` in the single-port
model, ``mem_arr`` in the two-port one) at each falling edge of the array's
clock. At the rising edge before, it notes which of the fault's words the
macro wrote and the old value of the first. A fault acts only while the
macro's BIST enable is high, so the fill after a test leaves a good
memory and the run can go on with it. The kinds of fault are given in the
table below.

=================  ==========================================================
Kind               Effect
=================  ==========================================================
Stuck bit          the bit keeps its value whatever is written
Coupling           a write that raises the aggressor bit forces the victim
                   bit to a given value. Aggressor and victim lie in two
                   words, or in one word.
Alias              two addresses reach one word, so a write to either is
                   copied to the other
=================  ==========================================================

The expected registers come from a reference in the package. It runs March
C- at the six backgrounds of section 11.2 on a 256-word array with the same
fault, one operation at a time in the order of that section. The first
failing read of each selected memory gives its operation number, and the
earliest of these, the lowest memory on a tie, gives ``MBIST_FAIL`` and
``MBIST_BITS``. Every fault of the runs was first checked against the
reference on the kit's models alone, driven by a March sequence of the
bench's own, and the first failures agreed for all twelve.

The fault module also counts the reads and writes that its macro takes on
its BIST ports, and the enable check the time for which the enable was
high. Each copy also counts itself into the package. A build without the
file therefore fails every self-test sequence (``taps`` reported 13
failures, among them no module bound to any macro, no enable change and a
fault that never acted), while the workload run, which the idle-power check
builds without it, still passes.

6.2 BIST enable check
---------------------

Each BIST enable (``A_BIST_EN``, and ``B_BIST_EN`` of a two-port macro) may
change only at a ``clk`` edge at which neither clock pin of its port
(``A_CLK`` and ``A_BIST_CLK``, or ``B_CLK`` and ``B_BIST_CLK``) rises, and
neither pin may rise at the next ``clk`` edge. The simulations have no
delays, so a clock pin rises in the time step of a ``clk`` edge. The check
therefore fails a rising edge of either pin in the time step in which the
enable changes, or less than 1.5 ``clk`` periods after it. It is armed
with the bench, after both resets have been low for several cycles of both
clocks, and holds in every run from then on, the resets during a test
included.

The check was seen to fail on two copies of the RTL. In the first, the
BIST enables follow the request ``r`` directly. Both tests of ``regs``
still gave the right results, and only the check failed, at both changes
of the enable of each of the eight ports in each test (32 failures):

.. code-block:: text

   BENCH FAIL 52931.2 ns BIST enable of npdfe_tb.dut.u_dly_f0.u_ram.u_tb_enable_a
     changes to 1 at a rising edge of its clock pin

``freeze`` failed in the same way. In the second copy the memory clock gate
ignores ``e2``, so the clock runs again at the edge after the change:

.. code-block:: text

   BENCH FAIL 52946.2 ns BIST enable: clock pin of npdfe_tb.dut.u_dly_f0.u_ram.u_tb_enable_a
     rises 7.50 ns after its enable changed

6.3 Sequences
-------------

The sequences appended to the runs are given in the table below. The
workload run is left as released, because it gives the activity for power,
and ``watchdog`` is already the longest run.

================  ===========================================================
Run               Self-test sequence
================  ===========================================================
``regs``          The four registers after reset, writes to the three
                  read-only ones, a size other than word, unaligned
                  addresses and the unmapped words beside them. Starts with
                  a zero mask and in train, decision-directed and freeze,
                  refused. All six memories good, with during the test
                  ``MBIST_STATUS`` and ``MBIST_CTRL`` read, a second start
                  refused, a tap read, a tap write and a predictor tap write
                  refused, the block probe, STEP and CTRL (freeze) written
                  and the mode in force after the test. Every tap at its
                  reset value after the test, and the block probe. All six
                  memories faulty at once. Writes to the read-only
                  registers and starts with a zero mask and in
                  decision-directed mode, which keep the results. Then
                  ``rst_n``: a start, a read and the block probe refused
                  with the ``clk`` domain in reset, reads and writes back
                  to back from the first cycle after the release (section
                  6.5), a start refused in the fill while ``HALTED`` is 0,
                  and all registers 0.
``train``         After the case, halt, 15 samples of the case accepted in
                  halt and a test of all six memories. The waiting samples
                  give no symbol. The case's configuration is written
                  during the test and its samples are offered again from
                  sample 0, so the stream begins when the fill after the
                  test has ended. ``LOCK`` is 0 and ``LOCK_LOST`` records
                  the loss. The whole case then matches symbol for symbol,
                  with its final taps and status.
``taps``          Reads and writes of the four registers back to back at
                  idle after the preload, with every tap read back
                  (section 6.5). A stuck bit in ``u_dly_f0``, which alone
                  is selected. Then the taps preloaded again and the same
                  accesses and read-back.
``halt``          A coupling between words in ``u_dly_f1``, all six
                  selected. Then from the state after that test the
                  freeze_unity case for 600 symbols: a start in freeze with
                  traffic refused, then a halt written mid-pass with a start
                  right behind it, refused before ``HALTED``. The results of
                  the fault test are kept, and the stream goes on unchanged.
``rst_clk``       ``rst_n`` 6000 cycles into a test and just after a start
                  is answered. Accesses refused in the reset and in the
                  first cycle after it, the registers 0, the halt kept, and
                  both changes of every enable seen. Then a test that must
                  pass and the first 1700 symbols of the training case.
``rst_h``         ``hresetn`` 5000 cycles into a test with samples offered.
                  A read in the first cycle after the release refused, the
                  registers 0, halt in force, the first sample timed. Then
                  a test that must pass, ``hresetn`` after it, which must
                  clear the results as well, and the first 1700 symbols of
                  the training case.
``backpressure``  A coupling between two bits of one word in ``u_dly_u0``,
                  with a stuck bit in ``u_coef1``, which the mask leaves
                  out.
``rst_taps``      Two addresses on one word in ``u_dly_u1``, which alone is
                  selected.
``phase``         Two addresses on one word in ``u_coef0``, all six
                  selected.
``freeze``        A coupling between two bits of one word in ``u_coef1``,
                  which alone is selected. Then bits 31, 24 and 23 stuck in
                  ``u_coef1``, one test for each.
================  ===========================================================

6.4 Faults planted
------------------

The faults and the first failure that each must give are listed in the
table below, as ``MBIST_FAIL`` and ``MBIST_BITS``. Elements and
backgrounds are numbered as in section 11.2 of the specification.

================  ============  ==========================================  ======  ============
Run               Memory        Fault                                       Mask    First
                                                                                    failure
================  ============  ==========================================  ======  ============
``taps``          ``u_dly_f0``  bit 17 of word 0x5A stuck at 1              0x01    0x805A0100,
                                                                                    0x00020000
``halt``          ``u_dly_f1``  a rise of bit 3 of word 0x21 sets bit 30    0x3F    0x80C40101,
                                of word 0xC4                                        0x40000000
``backpressure``  ``u_dly_u0``  a rise of bit 4 of word 0x77 sets bit 12    0x1F    0x80770142,
                                                                                    0x00001000
``rst_taps``      ``u_dly_u1``  addresses 0x10 and 0x90 on one word         0x08    0x80900103,
                                                                                    0xFFFFFFFF
``phase``         ``u_coef0``   addresses 0x3C and 0x3D on one word         0x3F    0x803D010C,
                                                                                    0xFFFFFFFF
``freeze``        ``u_coef1``   a rise of bit 31 of word 0x9B sets bit 30   0x20    0x809B021D,
                                                                                    0x40000000
``freeze``        ``u_coef1``   bit 31 of word 0xC3 stuck at 1              0x20    0x80C3010D,
                                                                                    0x80000000
``freeze``        ``u_coef1``   bit 24 of word 0x81 stuck at 0              0x20    0x8081020D,
                                                                                    0x01000000
``freeze``        ``u_coef1``   bit 23 of word 0xFE stuck at 1              0x20    0x80FE010D,
                                                                                    0x00800000
================  ============  ==========================================  ======  ============

The coupling within a word of ``u_dly_u0`` is reached only at background
4, where bits 4 and 12 differ, and the one of ``u_coef1`` at background 1,
read in element 2. The failure of ``backpressure`` must leave ``FAILED``
at 0x04, although ``u_coef1`` is faulty too.

The three stuck bits of ``freeze`` lie where a coefficient's answer is
cut to 24 bits and sign-extended from bit 23. ``MBIST_BITS`` carries its
32 bits unsigned, so it must read exactly the one bit, and ``MBIST_FAIL``
must read ``VALID`` 1 at the faulty word. Each word has address bit 7 set,
which is bit 23 of ``MBIST_FAIL``. Both registers are read once more after
the comparison with the reference and checked against these values
directly.

In ``regs`` all six memories are faulty at once, with the faults below.
``FAILED`` must read 0x3F. The stuck bit of ``u_dly_u0`` is read first, so
``MBIST_FAIL`` must read 0x80000102 and ``MBIST_BITS`` 0x00000001.

============  ===============================================  ==========================
Memory        Fault                                            Its own first failure
============  ===============================================  ==========================
``u_dly_f0``  bit 9 of word 0xA5 stuck at 0                    background 0, element 2
``u_dly_f1``  a rise of bit 1 of word 0xF0 sets bit 2 of       background 0, element 3,
              word 0x0F                                        word 0x0F
``u_dly_u0``  bit 0 of word 0x00 stuck at 1                    background 0, element 1
``u_dly_u1``  a rise of bit 7 of word 0x42 clears bit 8        background 0, element 2
``u_coef0``   bit 31 of word 0xFF stuck at 1                   background 0, element 1
``u_coef1``   a rise of bit 0 of word 0x01 sets bit 0 of       background 0, element 1,
              word 0x02                                        word 0x02
============  ===============================================  ==========================

Each kind of fault is therefore found in the single-port memories, and in
the two-port ones an alias and a coupling within a word are reported in
full, and a stuck bit and a coupling between words through ``FAILED``.
After every test the bench also checks that each planted fault in a
selected memory acted at least once.

6.5 Register accesses and the sample input
------------------------------------------

Every self-test register access of every run is held to 24 wait states,
the bound of section 11.4 of the specification, whatever bound the
sequence that posted it gives. The bus master applies it to each transfer
from 0x040 to 0x04F when it ends, the first cycle of an ERROR response not
counted, and each run prints the number of these accesses and the fewest
and most wait states seen. The start in the fill after ``rst_n`` and the
start right behind a halt were held to 300 wait states before, and are now
held to 24 like the others.

In ``taps`` the four registers are accessed back to back at idle, halted
with no test running, twice: after the preload and again after the test,
with the taps preloaded once more. Each burst reads the four registers,
writes all four with 0xFFFFFFC0, reads them, writes them with 0x5A5AA580
and reads them again. Both values hold a zero mask in ``hwdata[5:0]``, so
the write to ``MBIST_CTRL`` must end with ERROR and every other access
with OKAY. The reads must return the registers of the last test. All 256
taps are then read back and must hold the preloaded values. A self-test
request passed on to the sequencer as a tap access would write a
coefficient or a predictor tap here.

In ``regs`` the accesses start in the first ``hclk`` cycle after the
release of ``rst_n``. There are two rounds of a read of each register and a
write to each of the three read-only ones, each access followed by a STATUS
read. The accesses must end with ERROR after exactly 2 wait states while
the ``clk`` domain is not ready, and with OKAY, reading 0, from then on.
An ERROR after an OKAY, or after a STATUS read with ``CLK_READY`` 1,
fails. So does a burst with no refusal, or with refusals that last past
the 258 cycles of the synchronizer and the fill.

Every whole test also checks ``in_ready``, with the input offered or not.
It must stay low from the end of the start's response until ``A`` +
15,623, when the fill after the test has ended. In ``train`` 15 samples of
the training case, one block and half of the next, are accepted in halt
before the start. The test must discard them. Once the start has been
answered the case is offered again from sample 0. No symbol may leave
before the first sample after the test, and the scoreboard fails a symbol
whose block has not been accepted. Every symbol of the case must then
match, so a symbol from a discarded sample would show as a mismatch.

Each of these checks was seen to fail on a copy of the RTL in the build
folder with one change, chosen by a plusarg, so that one build served all
five. The changes and the first failure of the new check are given in the
table below.

==========================================  ==========  ======================================
Change                                      Run         First failure of the check
==========================================  ==========  ======================================
Self-test answer sign-extended from bit 23  ``freeze``  bit 23 stuck: ``MBIST_BITS``
                                                        0xFF800000, expected 0x00800000
Self-test writes also passed to the         ``taps``    b[1] to b[4] read 0xFFFFA580 after
sequencer as tap writes                                 the burst before a test
Self-test accesses refused in halt until    ``regs``    reads and writes after the release
``HALTED`` is set                                       end with ERROR after ``CLK_READY``
                                                        was read 1
Delay-line writer not reset by a test       ``train``   ``in_ready`` high 21.8 cycles after
                                                        the start was sent
Self-test answers held 20 more ``hclk``     ``regs``    every self-test access, 27 wait
cycles                                                  states against the bound of 24
==========================================  ==========  ======================================

Some lines of these runs are given below.

.. code-block:: text

   BENCH FAIL 791543.3 ns bit 23 stuck at 1 in u_coef1: MBIST_BITS: 0xff800000,
     expected 0x00800000 under mask 0xffffffff
   BENCH FAIL 98920.0 ns self-test registers at idle before a test, taps after:
     b[1] (0xc00) reads 0xffffa580, expected 0x00007fff
   BENCH FAIL 325240.0 ns self-test access after rst_n, clk domain ready: read 0x044
     (sent 324080.0 ns) ended with ERROR, expected OKAY
   BENCH FAIL 1061450.0 ns test with samples waiting: in_ready high 21.8 cycles after
     the start was sent, before the fill after the test ended
   BENCH FAIL 49075.0 ns self-test register access: read 0x040 (sent 48790.0 ns)
     ended with OKAY after 27 wait states, bound 24

The copy without any change passed ``regs``, ``taps`` and ``freeze``.

6.6 Limits
----------

The limits that the self-test sequences apply are given in the table
below. Edge ``A`` is the edge at which a start is accepted. The ports give
it only as lying between the address phase of the start and the end of its
response.

==============================================  ==========================================
Check                                           Limit
==============================================  ==========================================
Every self-test register access                 at most 24 wait states
Self-test access, ``clk`` domain not ready      ERROR after exactly 2 wait states
Self-test accesses after the ``rst_n`` release  ERROR until the ``clk`` domain is
                                                ready, then OKAY, the change within
                                                258 cycles of the release
Self-test read or write at idle                 OKAY, a write to ``MBIST_CTRL`` with a
                                                zero mask ERROR, every tap unchanged
Tap access during a test                        ERROR after exactly ``W`` wait states
                                                (interface document, section 6.2)
Configuration write during a test               OKAY, no wait state
``BUSY`` read 1                                 from a read sent no later than 15,626
                                                cycles after the start ended
``BUSY`` read 0                                 from a read that ended no earlier than
                                                15,624 cycles after the start was sent
``in_ready`` after an accepted start            low from the end of the start's
                                                response to ``A`` + 15,623
First sample after a test, input offered        not before ``A`` + 15,623, by ``A`` +
                                                15,686
Samples waiting in halt at a start              no symbol
First sample after ``hresetn`` during a test    256 to 320 cycles after the assertion
Each selected memory at its BIST ports          7,680 writes, 7,680 reads, enable high
                                                for 15,363 cycles
Each memory left out of the mask                no operation, no enable change
Registers after a test                          as the reference gives them, ``MBIST_CTRL``
                                                the mask
Registers after a refused start                 unchanged
Registers after ``rst_n`` or ``hresetn``        all four 0
during a test, or ``hresetn`` after one
==============================================  ==========================================

The bounds of the first sample follow from section 11.5. The fill starts
at ``A`` + 15,367 and lasts 256 cycles, and ``in_ready`` must rise within
the 320 cycles that the checker allows after a reset, counted from the
release of the data path at ``A`` + 15,366.

6.7 Results
-----------

All twelve runs passed on the self-test RTL, and again in a four-state
simulation of it with the simulator of the own checks. The CPU time of
each run, by
``tb/run.sh`` on the RTL of release 2.0 with the released bench and on the
self-test RTL with this bench, is given in the table below. The machine
was shared, so single figures vary by up to a quarter.

================  ============  ============
Run               Release 2.0   Self-test
================  ============  ============
``workload``      0.7 s         0.7 s
``train``         0.9 s         2.5 s
``regs``          0.1 s         0.4 s
``taps``          0.5 s         1.1 s
``halt``          1.0 s         1.4 s
``rst_clk``       1.5 s         1.7 s
``rst_h``         0.3 s         0.9 s
``backpressure``  1.2 s         1.4 s
``rst_taps``      1.1 s         2.4 s
``watchdog``      3.0 s         3.5 s
``phase``         0.5 s         0.9 s
``freeze``        0.3 s         0.6 s
All twelve        11.1 s        17.5 s
================  ============  ============

In every whole test the reads placed the fall of ``BUSY`` between 15,603
and 15,647 cycles after the start, which holds 15,625. After the test of ``train`` the first
sample came 15,629.5 to 15,640.8 cycles after ``A``, and after ``hresetn``
in ``rst_h`` 274.6 cycles after the assertion. Each selected memory took
7,680 writes and 7,680 reads with its enable high for 15,363 cycles.

Sign-off's design, bench, coverage and mutation checks passed with the
macro models that carry the two modules. The runs took 20.0 s of CPU time
in all there. Coverage reached 99.3 % of lines and 98.4 % of branches, and
in the self-test logic only an idle cycle with the controller's clock
running and neither a start nor ``hresetn``, and the default arm of its
phase, were not reached. The first mutation run caught 29 of 30 and 18 of
20. Its one survivor in the self-test logic inverted the mask term of the
controller's clock enable, so that the results outlive an ``hresetn``
after a test. ``rst_h`` now pulses ``hresetn`` after a passing test and
expects every register at 0. It fails on a copy of the RTL with that
mutant:

.. code-block:: text

   BENCH FAIL 400470.0 ns self-test registers after hresetn after a test: MBIST_CTRL:
     0x0000003f, expected 0x00000000 under mask 0xffffffff

The next mutation run caught 30 of 30 and 18 of 20, with the two survivors
of release 2.0 in the sequencer left.

The layout of the self-test RTL did not exist yet, so sign-off's
gate-level check was not run on it. The synthesized netlist was flattened
instead, with each cell's function taken from the Liberty file and the
clock gate modelled as in ``tb/run.sh``, and simulated with every run of
the bench from a random start and from all ones, as sign-off starts it.
All twelve runs passed from both, in 0.8 s (``regs``) to 12.6 s
(``watchdog``) of CPU time. The
layout netlist of release 2.0 was built with the bench in the same way. The
fault modules bound to all six macros there, and its self-test runs fail,
because its BIST pins are tied off.

The checks of section 6.5 and the three stuck bits of ``freeze`` passed
in every run. The CPU time of each run by ``tb/run.sh``, before and after
they were added, is given in the table below, both measured on the same
day on the shared machine. ``freeze`` gained three whole tests, ``taps``
two bursts, two preloads and two read-backs of every tap. The other
runs changed by the machine's load alone, as ``rst_taps`` shows, whose
sequence is unchanged.

================  ============  ============
Run               Before        After
================  ============  ============
``workload``      0.9 s         0.9 s
``train``         3.2 s         4.0 s
``regs``          0.4 s         0.4 s
``taps``          0.8 s         1.3 s
``halt``          1.1 s         1.5 s
``rst_clk``       2.3 s         2.3 s
``rst_h``         0.9 s         1.1 s
``backpressure``  1.5 s         1.6 s
``rst_taps``      1.9 s         3.2 s
``watchdog``      2.7 s         3.6 s
``phase``         1.0 s         0.9 s
``freeze``        0.7 s         1.2 s
All twelve        17.5 s        22.0 s
================  ============  ============

Sign-off's bench check ran the same bench in 23.2 s of CPU time, below
its aim of 40 s. The self-test register accesses of each run and the wait
states seen are given in the table below. None took more than 12, so no
access exceeded the bound of 24.

================  ========  ===========
Run               Accesses  Wait states
================  ========  ===========
``train``         79        7
``regs``          229       0 to 12
``taps``          119       7
``halt``          89        7 to 11
``rst_clk``       93        2 to 7
``rst_h``         90        2 to 7
``backpressure``  79        7
``rst_taps``      79        7
``phase``         76        7
``freeze``        334       7 to 8
================  ========  ===========

The 0 of ``regs`` is an unaligned or byte access, refused in the address
phase, and the 2 an access refused while the ``clk`` domain was not ready.
From the release of ``rst_n`` in ``regs`` two accesses were refused, and
the next, sent 12.0 ``clk`` cycles after the release, was answered. STATUS
first read ``CLK_READY`` 1 at 6.7 cycles. ``BUSY`` was measured in 14 whole
tests. The reads bracketed its fall between 15,602.0 and 15,647.3 cycles
after the start, which holds the 15,625 of section 11.5 of the
specification.

The checks of section 6.5 have not yet been through sign-off's coverage,
mutation and gate-level checks.

6.8 LOCK_LOST one cycle later
-----------------------------

Release 3.0 puts two stages of resolution in front of ``lock_seen``
(interface document, section 6.1), so ``LOCK_LOST`` is set one ``hclk``
cycle later than in release 2.0. The bench's expected cycle changes with
it, and nothing else. The delay moved from ``npdfe_tb.sv`` to the package
as ``LOSS_DELAY`` and changed from 1 to 2 ``hclk`` cycles after the first
read of ``LOCK`` 0. It sets the burst check of ``rst_clk`` and
``watchdog``, and the window of the checker, whose earliest and latest
edge of the set were the last read of ``LOCK`` 1 plus 2 and the first read
of ``LOCK`` 0 plus 1, and are now plus 3 and plus 2. The two rounds of
``rst_clk`` that put a clear against the set take the delay that the first
round measures, so their clear moves with it. On the RTL of release 2.0
the changed bench fails both runs, as it should:

.. code-block:: text

   BENCH FAIL 615435.0 ns rst_n while locked, round 0: read 7, 1 hclk cycles after the
     first read of LOCK 0, returns 0x00000010, expected LOCK_LOST 0
   BENCH FAIL 1640250.0 ns reads across the expiry: read 29, 1 hclk cycles after the
     first read of LOCK 0, returns 0x00000018, expected LOCK_LOST 0

On the self-test RTL both pass, and the first round of ``rst_clk`` reports
``LOCK_LOST reads 1 2 hclk cycles after the first read of LOCK 0``.

6.9 Tap access during a test
----------------------------

While a test runs, the crossing unit refuses every tap access with ERROR
after ``W = 5 + floor((phi + 3 * Tclk) / Thclk)`` wait states, where ``phi``
runs from the first ``hclk`` edge of the data phase to the next ``clk``
edge (interface document, section 6.2). At the nominal clocks ``W`` is 7.
The bench held these accesses to 150 wait states before, and now holds
every one of them to ``W`` exactly, in both blocks and whatever sequence
posted it.

The bus master counts a test as running from a start that ends with OKAY
until a read of ``MBIST_STATUS`` returns ``BUSY`` 0, and not after the
assertion of either reset. Every access to a tap page that ends in that
time is judged when it ends. The bench keeps the times of the last 64
rising edges of ``clk`` in ps and takes ``phi`` from the first ``hclk``
edge of the data phase to the first of them that lies after it, so a ``clk``
edge in the same time step counts as later, as it does for the
synchronizer. The access must end with ERROR, and its wait states, the
first ERROR cycle not counted, must equal ``W``. The figure does not hold
behind a configuration that is still in transfer, so an access sent less
than 12 ``hclk`` cycles after a configuration write fails as well. No run
sends one. Each run prints the number of these accesses and the fewest and
most wait states. The sequence that makes them also fails unless the master
has judged each one.

``regs`` makes three such accesses during its test of six good memories, a
tap read, a tap write and a predictor tap write. In both blocks each ended
with ERROR after 7 wait states, with ``phi`` at 3.0, 6.0 and 1.0 ns. On
``npdfe_long`` the block probe of section 7.5 is a fourth, which also
ended after 7. The check was run on copies of the package in the build
folder with the constant 5 of the figure set to 4, on both blocks, and set
to 6, on ``npdfe``. ``regs`` failed on all three accesses each time, here with 4 on
``npdfe``:

.. code-block:: text

   BENCH FAIL 53495.0 ns tap access during a test:  read 0x480 (sent 53400.0 ns) ended
     with ERROR after 7 wait states, expected ERROR after 6 (clk edge 3000 ps into the
     data phase)
   BENCH FAIL regs with 3 failures

With 6 each access was reported with 8 expected.

The self-test registers are answered on the same path. Their accesses
with no configuration in transfer took 7 wait states at 10 ns, and 7 or 8
in ``freeze`` at 9.97 ns, where ``phi + 3 * Tclk`` reaches 29.91 ns, as
``W`` gives (section 6.7). They stay held to the bound of 24 of section
11.4 of the specification, because some of them follow a configuration,
which gave up to 12.

7 Long-echo derivative
======================

``npdfe_long`` is the RTL of ``npdfe`` with ``LANES`` at 12 (specification,
section 12). Built with the define ``NPDFE_LONG``, the bench instantiates
``npdfe_long``, sets its own ``LANES`` to 12 and reads its cases from
``tests/cases/long_CASE/``. The case generator writes these from the
reference model at 12 lanes in the formats of section 1, with 304
preloaded and final taps. ``BLOCK=npdfe_long tb/run.sh`` builds the bench
with ``rtl/files_long.f`` and runs ``tb/runs_long.txt``, which holds the
runs of the derivative's sign-off settings, and ``TB_WORK`` chooses the
build folder of either block. The bench reads no package of the RTL, so it
builds on a netlist of either block as well.

7.1 Sizes
---------

Every size of the bench that follows the lanes is derived from its
``LANES``, as the table below gives. Without the define each keeps its
released value.

==================================  ============  ============  ================================
Quantity                            npdfe         npdfe_long    Rule
==================================  ============  ============  ================================
``LANES``                           10            12            define ``NPDFE_LONG``
``BANK_TAPS``, ``TAPS``             120, 240      144, 288      ``12 * LANES``, twice that
Taps in ``preload.hex``,            256           304           ``TAPS + 16``
``taps.hex`` and ``halted.hex``
First unmapped word of each bank    0x5E0, 0x9E0  0x640, 0xA40  page + ``4 * BANK_TAPS``
Waiting samples, input stalled      20            24            ``2 * LANES``
Symbols inside the block, output    3 to 22       3 to 26       3 to ``2 * LANES + 2``
held
Symbols in four blocks with         30            36            ``3 * LANES``
``hresetn`` held, at least
Throughput window, symbols          40 to 4,789   48 to 4,787   from block 4 to the last
                                                                block but one
Samples waiting in halt at a test   15            18            ``LANES + LANES / 2``
Training prefix after a test        1700          1692          whole blocks of at most 1700
Read offset of the last-word and    99            123           ``BANK_TAPS - 21`` cycles after
``hresetn`` read sweeps                                         the first symbol of a block
==================================  ============  ============  ================================

The wait-state bounds, the self-test's timing and the throughput limit are
those of sections 3 and 6.6, because sections 12.3 and 12.5 of the
specification keep them. The pass start sweeps count their offsets from the
last sample but one of a block, which the lanes do not move. The training
prefix was first left at 1700 symbols, which ends 8 samples into a block of
12, and ``rst_clk`` and ``rst_h`` then failed, waiting for symbols that the
partial block cannot give:

.. code-block:: text

   BENCH FAIL 1862133.8 ns training after rst_n during a test: 1692 of 1700 symbols
     after 72000 cycles (1700 samples accepted)

7.2 Runs
--------

The derivative has the twelve runs of section 2 with the same plusargs,
each on the ``long_`` case of the same name. The long-echo training of
section 12.8 of the specification would be a thirteenth run, and sign-off
takes twelve, so it runs at the end of ``train``, after the self-test
sequence of section 6.3. The released block leaves it out, as its span
cannot reach the echo.

The sequence starts from ``rst_n`` with the configuration of the
``long_echo`` case and streams the whole case at full rate, with STATUS
read every 200 ``hclk`` cycles. Every symbol, the final taps and the final
status must match the case, as in every run. The figures of the
specification are checked as well, so that a fault shared by the model
and its cases would still show. They are given in the table below. The MSE
test of symbol 4,063 is made one cycle after that symbol's handshake, and
STATUS follows it within two symbols. The reads come about 22 symbols
apart, so they place the rise of ``LOCK`` only to that spacing.

===========================================  ==========================
Check                                        Limit
===========================================  ==========================
Soft symbols, final taps and status          as the ``long_echo`` case
``LOCK`` with at most 4,063 symbols taken    0
``LOCK`` with 4,066 or more symbols taken    1
Final ``LOCK``, ``DD_ACTIVE``, PASS_COUNT    1, 1, 5
Final ``MSE``                                1,053 (0x41D)
Final ``FIELDS``                             6
===========================================  ==========================

7.3 Results
-----------

Every run passed on both blocks, with the CPU time of each given in the
table below (``tb/run.sh``, four build threads, on a shared machine). Both
blocks also passed all twelve runs in a four-state simulation with the
simulator of the own checks, from the same sources. So did the routed
netlist of the derivative's layout in progress (SHA-256 beginning
8c2c60c5139a), built with the kit's cell and macro models and no delays,
in 3 to 28 s a run, and a routed netlist of ``npdfe`` (SHA-256 beginning
34c24fb4965a) with the released runs.

================  ============  ============
Run               npdfe         npdfe_long
================  ============  ============
``workload``      0.4 s         0.4 s
``train``         1.3 s         2.1 s
``regs``          0.2 s         0.2 s
``taps``          0.6 s         0.7 s
``halt``          0.7 s         0.8 s
``rst_clk``       1.0 s         1.1 s
``rst_h``         0.4 s         0.4 s
``backpressure``  0.6 s         0.8 s
``rst_taps``      1.0 s         1.3 s
``watchdog``      1.5 s         1.6 s
``phase``         0.4 s         0.4 s
``freeze``        0.6 s         0.6 s
All twelve        8.7 s         10.4 s
================  ============  ============

The workload gives 12.0000 cycles per symbol on the derivative, as on the
released block. Sign-off reads the line ``FIGURE cycles_per_symbol`` of the
workload run as ``bench_cycles_per_symbol``, and ``load_from_ns`` and
``load_to_ns`` as the window of its power, which covers 9,049 to 435,559
ns on the derivative.

In the long-echo sequence ``LOCK`` read 0 up to 4,061 symbols taken and 1
from 4,083 on. At the end STATUS read 0x0000051B (``LOCK``,
``DD_ACTIVE``, ``CLK_READY``, ``LOCK_LOST`` from the ``rst_n`` that ended
the locked training before it, PASS_COUNT 5), ``MSE`` 1,053 and ``FIELDS``
6. On a copy of the package with the lock at symbol 2,399 and the MSE at
0x41C, ``train`` failed with 75 failures, the first of them:

.. code-block:: text

   BENCH FAIL 2236190.0 ns long echo: LOCK 0 with 2423 symbols delivered, after the
     test of symbol 2399

Other figures of the derivative against the released block are given in
the table below.

==================================================  ============  ============
Figure                                              npdfe         npdfe_long
==================================================  ============  ============
Longest tap read, pass start sweep of the last      99            117
word of bank 0 (wait states, bound 150)
Pass end sweep (wait states)                        10 to 15      10 to 15
Input stalled, output held from the first symbol    40 samples    48 samples
Last symbol of 24 blocks after the last sample      262 cycles    310 cycles
Samples of ``preload`` used by the ``rst_taps``     1,331         1,610
sweeps, of 1,800
Tap accesses during a test, wait states             7             7
Self-test register accesses, wait states            0 to 12       0 to 12
==================================================  ============  ============

The longest read agrees with the 118 wait states that section 12.3 of the
specification estimates.

7.4 Unit tests at 12 lanes
--------------------------

The unit tests whose subject follows ``LANES`` also run with
``rtl/npdfe_long_pkg.sv`` in place of the released package. It keeps the
package name, so each bench builds unchanged. These are the FFE bank, the
retimed bank against the bank of release 1.2, the accumulators, the tap
update, the data path, the top-level ``hresetn`` test and the AHB-Lite
slave, whose tap pages follow ``BANK_TAPS``. The ``hresetn`` test builds
``rtl/npdfe.sv`` with the derivative's package, which is the RTL of
``npdfe_long`` under the released name. ``tests/unit/run_data_path.sh`` and
``tests/unit/run_group_c.sh`` run both sizes, so every landing tests both.
The predictor, training, output, crossing, memory read and self-test units
do not depend on the lanes. Every unit test passed at both sizes. At 12
lanes the data-path test delivered 72 symbols in its six blocks, where it
delivers 60 at 10, and its halt write waited 131 cycles, against 107.

``make unit_reset_copies`` runs the retimed bank's test on the bank and on
its three copies without the reset of an input register (section 5.2),
with each package. The bank must pass at both sizes, and each copy must
fail at both on the register it changed. The outcome is given in the
table below, each failure with the first register that the test saw
holding a value during reset. The script fails when a package is missing.
It was seen to fail on a copy of the sources whose bank lacks the reset of
``load_q``: the bank failed at both sizes, and the ``load_q`` copy, which
then removes nothing, was reported at both.

=====================================  ==========================  ==========================
Bank                                   10 lanes                    12 lanes
=====================================  ==========================  ==========================
Unchanged                              passes                      passes
Without the reset of ``load_q``        fails, 447 mismatches,      fails, 338 mismatches,
                                       ``load_q`` 1                ``load_q`` 1
Without the reset of ``coef_q``        fails, 3,183 mismatches,    fails, 2,727 mismatches,
                                       ``coef_q`` 0x31EE           ``coef_q`` 0x31EE
Without the reset of ``sample_low``    fails, 6,118 mismatches,    fails, 5,419 mismatches,
and ``sample_high``                    ``sample_low`` 0x2AB        ``sample_low`` 0x2AB
=====================================  ==========================  ==========================

7.5 Telling the blocks apart
----------------------------

Software tells the blocks apart by a read of 0x5E0, word 120 of bank 0,
which is a tap of ``npdfe_long`` and unmapped on ``npdfe`` (specification,
section 12.3). The answer is unambiguous only with ``STATUS.CLK_READY`` at
1 and ``MBIST_STATUS.BUSY`` at 0, because the derivative refuses the read
like any tap access while its ``clk`` domain is not ready and during a
self-test, whereas ``npdfe`` refuses it in the address phase whatever its
``clk`` domain does. ``regs`` makes this read, the block probe, in the six
states of the table below. Each probe first reads STATUS, and with the
``clk`` domain ready ``MBIST_STATUS``, as a driver would, and these reads
must show the state of the row. The bench takes the expected outcome from
its own ``LANES``, as word 120 is a tap where it lies below ``BANK_TAPS``.
A refusal in the address phase is the two-cycle ERROR response with no
wait state.

===================================  ==============  ======================================
State and place in ``regs``          npdfe           npdfe_long
===================================  ==============  ======================================
``rst_n`` held after the release of  ERROR, no wait  ERROR after exactly 2 wait states
``hresetn``                          state
Halted after ``rst_n``, every tap    ERROR, no wait  OKAY within 24 wait states, the reset
read back at its reset value         state           value of tap 120 (0)
Halted, 0x00C0FFEE written to        ERROR, no wait  OKAY within 24 wait states,
0x5E0, which ``npdfe`` refuses       state           0xFFC0FFEE
During the test of six good          ERROR, no wait  ERROR after exactly ``W`` wait states
memories                             state           (section 6.9)
Halted after that test, every tap    ERROR, no wait  OKAY within 24 wait states, 0
read back at its reset value         state
``rst_n`` asserted in halt, before   ERROR, no wait  ERROR after exactly 2 wait states
the accesses of section 6.5          state
===================================  ==============  ======================================

Every probe gave the outcome of its row in both blocks, and all twelve
runs of each block passed with the probes in ``regs``. ``regs`` passed
with them in a four-state simulation as well, with the simulator of the
own checks, on both blocks. On ``npdfe_long``
the three probes with the ``clk`` domain ready ended with OKAY after 10
wait states and read 0, 0xFFC0FFEE and 0, the two in ``rst_n`` ended with
ERROR after 2, and the one during the test with ERROR after 7, the ``W``
of its phase.

Each check was seen to fail on a copy of the AHB-Lite slave in the build
folder with one change, given in the table below with the probes that
failed.

=========================================  ==============  ==================================
Change                                     Block           Probes that failed
=========================================  ==============  ==================================
Bank pages decoded to 128 words, so that   ``npdfe``       all six, besides the released
0x5E0 is word 120 of bank 0                                checks of 0x5E0 and 0x9E0 as
                                                           unmapped words
Word 120 of bank 0 unmapped                ``npdfe_long``  all six, besides the read-back of
                                                           tap 120 after reset and after the
                                                           test
Reads of word 120 of bank 0 answered       ``npdfe_long``  the probe of the written tap alone
with 0
=========================================  ==============  ==================================

Some lines of these runs are given below, the first from the first copy,
the next three from the second and the last from the third.

.. code-block:: text

   BENCH FAIL 400.0 ns block probe with rst_n held: probe:  read 0x5e0 (sent 350.0 ns)
     ended with ERROR after 2 wait states, expected ERROR in the address phase
   BENCH FAIL 380.0 ns block probe with rst_n held: probe:  read 0x5e0 (sent 350.0 ns)
     refused after 0 wait states, expected exactly 2
   BENCH FAIL 42060.0 ns block probe after reset: probe:  read 0x5e0 (sent 42030.0 ns)
     ended with ERROR, expected  OKAY
   BENCH FAIL 60550.0 ns six good memories: block probe during the test: probe:  read
     0x5e0 (sent 60520.0 ns) ended with ERROR after 0 wait states, expected ERROR after 7
   BENCH FAIL 49570.0 ns block probe of a written tap: probe:  read 0x5e0 (sent
     49450.0 ns) reads 0x00000000, expected 0xffc0ffee

8 Not checked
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
* The edges of ``BUSY`` to the cycle. The reads bracket its fall within
  about 36 cycles, and the macros' counts pin the enable window instead.
* The order of the operations inside a test, beyond the counts at each
  macro and the first failure that each fault gives.
* Faults on the functional ports of the macros, and faults outside a test.
  The fault module acts only while the BIST enable is high.
* ``FAIL`` and ``FAILED`` while a test runs, a start in flight when
  ``hresetn`` is asserted, ``rst_n`` and ``hresetn`` together during a
  test, and a test with ``test_mode`` or ``scan_en`` high.
* The self-test registers after ``hresetn`` with no test run since
  ``rst_n``, when they already read 0.
* Whether a tap write refused during a test would have landed. The fill
  after the test rewrites every coefficient and the data-path reset clears
  the predictor taps, so only the ERROR response shows.
* ``in_ready`` between the address phase of a start and the end of its
  response, where edge ``A`` lies. The window of section 6.5 opens at the
  end of the response.
* The cycle at which the ``clk`` domain becomes ready after ``rst_n``. The
  accesses after the release give only the order of refusals and answers,
  against the STATUS reads between them.
* The taps after self-test register writes during traffic or in a mode
  other than halt. They are read back only after the accesses at idle in
  halt.
* The bound of 24 wait states away from the nominal clocks. The runs take
  ``hclk`` from 9.97 to 10.03 ns and ``clk`` at 7.5 ns.
* ``MBIST_BITS`` with a single bit at every position. The faults give bits
  0, 12, 17, 23, 24, 30 and 31 alone, and all 32 bits at once.
* A tap access during a test behind a configuration still in transfer,
  for which the interface document gives no exact figure. No run sends
  one, and the bench fails one that is sent.
* A tap access during the fill after ``hresetn`` in a test, while ``BUSY``
  is still 1. The bench stops counting a test at either reset.
* The derivative's netlists from random and all-ones starts, as sign-off's
  gate-level check runs them. Only one routed netlist of the layout in
  progress was run, from unknown state (section 7.3).
* The block probe in the fill after ``rst_n``, where ``CLK_READY`` is
  already 1 and the derivative makes the read wait for the fill, and in
  the fill after a test while ``BUSY`` is still 1.

9 160 MHz speed grade
=====================

``npdfe_fast`` is the released RTL, module ``npdfe``, run with ``clk`` at
6.25 ns against ``hclk`` at 10 ns (specification, section 13). The bench and
its cases are those of the released block. The design file of the speed
grade, ``design_fast.json``, holds the released block's 12 runs, each with
``+period_ns=6.25`` added, and ``BLOCK=npdfe_fast tb/run.sh`` runs the same
list at that period. Every check that follows the clock ratio therefore
runs at 160 MHz against 100 MHz: the wait states of a tap access during a
test, the crossings, the resets swept over transfers, and the ``phase`` and
``freeze`` runs at 10.03 and 9.97 ns.

9.1 Timing taken from the clocks
--------------------------------

The bench takes every figure that depends on the clock periods from the
run's own periods and ``hclk`` phase, as listed below.

=====================================  ==========================================================
Figure                                 Source
=====================================  ==========================================================
Phase of a ``clk`` edge in an access   the edge's time, kept to the ps through a realtime variable
Gap of the swept transfers of          the smallest gap of at least 0.5 ns from a ``clk`` edge to
``rst_clk`` and ``rst_taps``           the next ``hclk`` edge that the periods and phase give,
                                       with the first ``hclk`` edge of the data phase also at
                                       least 0.5 ns from a ``clk`` edge
Lead of the read sweep of              the first symbol of a block at the port four cycles after
``rst_taps``                           its take, the next pass's read of the bank's last word
                                       (schedule, section 8.2), the crossing's request latency
                                       of 3 to 4 ``clk`` edges, and the latest aligned ``hclk``
                                       edge
Cycles swept by the read sweep of      the reference access's length, its start after the
``rst_taps``                           earliest aligned one, and one ``hclk`` period in ``clk``
                                       cycles, rounded up, for the answer's crossing back
=====================================  ==========================================================

At 7.5 ns against 10 ns the swept transfers start 1.25 ns after a ``clk``
edge, as before, and at 6.25 ns 0.625 ns after one.

9.2 Results
-----------

All 12 runs pass at 6.25 ns, on the RTL and at gate level, and the
workload run measures 12.0 cycles a symbol and gives the windows of the
power checks. Sign-off's function checks on the speed grade give 99.3 % of
lines and 98.4 % of branches covered, 30 of 30 mutants and 18 of 20
control mutants caught, and 24 of 24 gate-level runs passed, the figures of
the released block at 7.5 ns (run ``fast-fn3``). The survivors are those of
the released block, 90 and 97, which are proved by induction over the top
(run record of the mutants, sections 5 and 6.7), and 97 is also caught by
the sequencer's reset unit test. The scan shift simulation and the
four-state run are the project's own and run on the speed grade's netlists
in its own checks.

9.3 Not checked
---------------

* The watchdog with its reset value and one missed field sync, which at
  160 MHz fires where the released block keeps lock (specification,
  section 13). The bench has no such case.
