==========================
npdfe design review
==========================

1 Result
========

The plan was reviewed against the requirements before design work. Each
finding below came with a failing case, and the plan was corrected for each.
A second review of the plan added the findings R2-1 to R2-6. The
architecture then changed (10 lanes, a three-block update delay, blocks
that keep the mode of their pass, ``hresetn`` taken directly by the
``hclk`` domain, reset taps after every ``rst_n``, new tap-write rules), and
a review of the specification and the interface document alone added R3-1
to R3-10. The row LOCK_LOST is a later change of function, made in metal
only in release 1.2 and part of the RTL since release 2.0. The rows P-1 to
P-4 are the RTL changes of release 2.0, which cut power and leave the
function as it was, with the power that each recovers as the case. The
rows M-1 to M-11 come from a review of the memory self-test's plan
(specification, section 11, and interface document, section 6.2), held
before its RTL was integrated, by a reviewer who looked for faults in
ordinary operation, at limits, in errors and mode changes and against the
budgets. The rows G-2 and G-3 answer findings of the release 2.0 review,
and T-1 and T-2 name the changes to released testbench runs that this
release needed. The rows L-1 to L-18 come from a review of the long-echo
derivative's plan (specification, section 12), held before its build was
signed off, that looked for faults in ordinary operation, at limits, in
errors and mode changes and against the budgets, where a row of severity
none records a risk that was checked and holds. The rows F-1 to F-10 come
from a review of the plan of the 160 MHz speed grade (specification,
section 13) and from the closure of its layout, in the same form. The
table gives the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless another file is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The three-cycle loop leaves 27 multiplier slots in a symbol for 31
       products, so a symbol takes 14 cycles and throughput falls.
     - high
     - Predictor update delayed by one symbol. Specification, sections 4.4
       and 4.5, gives the cycle table (32 products in 36 slots).
     - predictor unit test (cycle table, 12-cycle slots);
       ``workload`` (bit-exact, cycles per symbol)
   * - DR-2
     - After reset a pass reads delay-line words that were never written,
       and decision-directed updates write that into every tap.
     - high
     - Zero fill of the four copies after every ``rst_n``, adaptation from
       the fourth pass of a run.
     - ``rst_clk``; gate-level runs from random and all-ones starts
   * - DR-3
     - Root gates close at the pass end, so the last block never reaches
       the output.
     - medium
     - Each root gate stays open until its own unit has drained. A partial
       block waits, a whole block always reaches the output.
     - ``backpressure`` (drain at its end)
   * - DR-4
     - ``in_ready`` paces the input, so a slow pass is invisible at the
       input for a long time.
     - medium
     - Cycles per symbol are measured on the output handshakes over a
       sustained stream.
     - ``workload`` (``FIGURE cycles_per_symbol``)
   * - DR-5
     - A tap read waits for a pass that never comes (input stopped or
       output held), and the bus hangs.
     - high
     - Direct read when no pass runs, else from the pass's own read or a
       direct read right after the pass.
     - ``taps`` (reads with input stopped, output held, before a pass start,
       with wait-state bounds)
   * - DR-6
     - A tap write lands during a pass and the pass's write-back
       overwrites it.
     - medium
     - Halt takes effect after the running pass and its write-backs. Tap
       writes only while halted, ERROR in other modes.
     - ``halt``
   * - DR-7
     - One domain's reset leaves the handshake toggles out of step, and
       every later read returns the previous answer.
     - high
     - Handshake registers of both sides reset while either domain is in
       reset, transfers start after a synchronized ready flag.
     - ``rst_clk``, ``rst_h``; crossing unit test
   * - DR-8
     - An inferred clock gate without a test enable closes during shift
       and breaks its chain.
     - medium
     - Every clock gate has its test enable on ``test_mode``, and the flow
       rejects a gate with a tied test pin.
     - flow check of clock-gate test pins; scan shift simulation
   * - DR-9
     - With no field syncs the MSE test never runs and lock stays on an
       empty channel.
     - medium
     - Programmable watchdog drops lock and returns adaptation to training.
     - ``watchdog``
   * - DR-10
     - The macro strips do not fit a smaller outline, and the fallback
       blocks the accumulators' routing.
     - medium
     - Floorplan and global route tried at the chosen ``LANES`` before the
       outline is frozen. Cell-area estimate raised by 15%.
     - placement and trial global-route run records; floorplan check in CI
   * - DR-11
     - Clock insertion from the west pin to the east end reaches 2.85 ns.
     - medium
     - Trunk of strong buffers to the band's middle, root gates where their
       subtrees start.
     - trial clock-tree run record
   * - DR-12
     - SRAM read margin is 1.3 ns, not 1.6, and address hold needs a delay
       cell on every driven SRAM input.
     - medium
     - Budgets corrected, read data registered at the macro, automotive
       failures counted at the first full pass.
     - first full pass run record
   * - R2-1
     - The middle PN63 is inverted on alternate fields. Used as a
       reference it gives an MSE of about 9 on a perfect signal, so lock is
       never reached.
     - high
     - The middle PN63 is not a reference, is not adapted on and is not in
       the MSE (specification, section 4.6). The test channel alternates
       its polarity.
     - ``train`` (channel with alternating polarity); model test
   * - R2-2
     - ``hresetn`` alone returns CTRL to halt while the data path keeps
       running, so the next tap write waits for a halt that never comes.
     - high
     - After an ``hclk``-domain reset the reset configuration is sent to
       the ``clk`` domain, so register and running mode agree.
     - ``rst_h``; crossing unit test
   * - R2-3
     - No main-tap delay was defined, so training reference and output
       field flag are misaligned with a preloaded main tap.
     - high
     - ``MAIN_TAP`` is 32. The reference and field flag follow the flagged
       sample by 32 symbols, and the reset taps put unity there.
     - ``train``, ``freeze``; model test of the reset taps
   * - R2-4
     - ``rst_n`` asserted during a write-back can change an SRAM input
       within its hold window, and nothing restores the coefficient.
     - high
     - Both coefficient memories are written with the reset taps in the
       fill after every ``rst_n``. Preloaded taps must be loaded again.
     - ``rst_clk`` (taps read back after the reset)
   * - R2-5
     - Lock lost by a failed MSE test while field syncs continue never
       returns decision-directed adaptation to training.
     - medium
     - Any loss of lock returns the adaptation state to training.
     - ``watchdog`` (channel change with field syncs continuing)
   * - R2-6
     - A direct tap read right after a pass meets that pass's write-back
       of the same word on the other port.
     - medium
     - A direct read of a word with a write-back pending waits until the
       write has landed.
     - ``taps`` (every word read at the end of a pass)
   * - R3-1
     - With ``out_ready`` held low, a predictor tap write after halt waited
       for ``HALTED`` without bound, so the bus hung.
     - high
     - A predictor tap write waits only for the running pass and its
       write-backs, and ends with ERROR if the predictor still holds
       symbols. Software writes predictor taps once ``STATUS.HALTED`` is set.
     - ``halt``; data-path unit test
   * - R3-2
     - The normative schedule computes the next symbol's partial sum with
       the old taps, so a predictor tap write seemed to take effect one
       symbol late, and the pending update was undefined.
     - high
     - The partial sum is computed again after a tap write (the hardware
       already did so). The specification, section 4.4, now states this and
       that the pending update is added to the written taps.
     - ``halt`` (``predictor_write`` case, bit-exact)
   * - R3-3
     - What happens while ``hresetn`` is held, and to a register written in
       the first cycles after its release, was undefined.
     - medium
     - Stated: the ``clk`` domain keeps its mode while ``hresetn`` is held,
       and the first transfer after release carries the register values of
       its own cycle. No fix of the hardware.
     - ``rst_h`` (``hresetn`` held over four blocks of traffic, CTRL
       written in the first cycle after the release); ``rst_taps`` (a
       register read, a register write or a tap access in the first cycle
       after every release); ``rst_clk`` (the same after ``rst_n``, and a
       sample offered from the release)
   * - R3-4
     - ``hresetn`` asserted during a coefficient write clears the tap-access
       flops asynchronously within the SRAM's setup window, which can damage
       another word until the next ``rst_n``.
     - medium
     - Fixed. ``hresetn`` reaches the ``clk`` domain only through a
       two-flop synchronizer, and the ``clk`` side of the crossings and the
       tap access state are cleared on ``clk`` edges (specification,
       sections 5 and 7.2).
     - ``rst_taps`` (``hresetn`` swept over every ``clk`` cycle of a
       coefficient write, a predictor tap write and a tap read during
       passes, all taps read back after each); unit test ``hreset_tb``
       (every input of both coefficient memories and of the predictor
       taps changes only on ``clk`` edges, 860 cases, 1,286 errors on the
       old RTL); the setup window itself is not simulated
   * - R3-5
     - A halt between two blocks of mode train keeps a decision-directed
       adaptation state and lock, so taps loaded for a new channel adapt on
       decisions at once.
     - medium
     - Fixed. The first symbol of the first block after a halt has taken
       effect returns the adaptation state to training, and lock, the pass
       count and an open field sync are kept (specification, section 4.6).
     - ``halt`` (``halt_train`` case, bit-exact, and STATUS after the
       resume); model tests
   * - R3-6
     - The interface document still gave 12 samples a block.
     - medium
     - Corrected to ``LANES`` (10).
     - ``backpressure`` (drain at its end)
   * - R3-7
     - The pass or symbol at which MU_F, MU_P, MSE_THRESH or LOCK_COUNT
       first apply cannot be seen at the ports, so bit-exact checks across
       such a write are not possible.
     - medium
     - Stated in the interface document. The testbench writes these
       registers while the stream is stopped, apart from one LOCK_COUNT race
       whose outcome does not change lock.
     - ``train``
   * - R3-8
     - Whether LOCK_COUNT is compared before or after the count is raised
       was ambiguous.
     - low
     - Stated: after it is raised.
     - ``train``; training unit test
   * - R3-9
     - Some outcomes had no wait-state bound.
     - low
     - Bounds added to the interface document, section 7.
     - ``taps``, ``halt``
   * - R3-10
     - At exactly one sample in 12 cycles, each direct tap read delays the
       next pass by a cycle that is never made up.
     - low
     - Stated in the interface document. At the line rate of 10.762 MBd the
       slack makes it up.
     - ``freeze`` (pass-start delay of one cycle)
   * - LOCK_LOST
     - STATUS.LOCK_LOST, a sticky loss-of-lock flag made in metal only.
       Software that polls STATUS misses a loss of lock that is regained
       between two reads.
     - change
     - STATUS bit 4 is set when ``LOCK`` falls or ``rst_n`` is asserted while
       locked, and cleared by writing 1 (interface document, section 6.1).
       The first text of that section gave the set one ``hclk`` cycle later
       than the design makes it, and was corrected.
     - ``watchdog`` (reads back to back across the expiry, a loss and regain
       between two reads, writes and clears, a halt, ``hresetn``);
       ``rst_clk`` (``rst_n`` while locked, set against clear);
       ``backpressure`` (flush case after ``rst_n`` while locked); the port
       checker in every run; model tests
   * - P-1
     - Each FFE lane registered a carry-save pair of its product before the
       product itself, and each lane held its own copy of the coefficient:
       620 flops a bank clocked in every cycle of a pass, about 4.9 of the
       bank's 11.4 mW in release 1.2.
     - change
     - The bank's inputs and its coefficient pass one register each before
       the window and one coefficient register for all lanes, and each lane
       forms its product in one cycle. Every path from an input to a
       product still passes three registers, so products reach the
       accumulators in the same cycles (data-path schedule, section 8.1).
     - FFE unit test; ``tests/unit/ffe_retime_tb.sv`` (the bank against
       the bank of release 1.2 at every edge); every run of the testbench;
       sign-off's equivalence of the netlist with the RTL
   * - P-2
     - The 128 read registers of the memories loaded in every cycle, idle or
       not, about 0.6 mW of the idle power.
     - change
     - Each loads only in the cycle after a read, under a registered read
       flag that synthesis turns into a clock gate. The macros' outputs
       change only after a read, so the registers hold the same values.
     - data-path unit test; every run of the testbench; sign-off's
       equivalence of the netlist with the RTL
   * - P-3
     - About 150 held words of the crossing on ``hclk`` were clocked in every
       cycle, because synthesis does not gate enables that follow a
       synchronizer.
     - change
     - Four leaf clock gates behind the clock-gate wrapper, with
       ``test_mode`` as the test enable, clock the configuration and tap
       words, the tap answer and the status copy only when they load.
     - crossing and AHB-Lite unit tests; ``regs``, ``taps``, ``rst_h``,
       ``phase``; sign-off's crossings check (qualified by the synchronized
       toggles)
   * - P-4
     - The 28-bit watchdog count was clocked in every cycle in which it runs.
     - change
     - The upper 24 bits count on the carry of the lower four.
     - ``watchdog``; training unit test
   * - M-1
     - The tap answer crossed in 24 bits and the slave sign-extended bit 23,
       so ``MBIST_FAIL.VALID`` (bit 31) always read 0, a stuck bit 24 read
       ``MBIST_BITS`` 0 and a stuck bit 23 read 0xFF800000.
     - high
     - The answer crosses in 32 bits. Only the tap pages sign-extend theirs
       (specification, section 11.4; crossings, section 10.1).
     - ``freeze`` (stuck bits 31, 24 and 23 in ``u_coef1``, each read back
       alone with ``VALID`` set); ``regs`` (every register after a fault in
       all six memories); crossing unit test
   * - M-2
     - The self-test registers need tap select code 3, which the sequencer
       decoded as a predictor access: an accepted start in halt also wrote
       predictor tap ``b[1]``, and two units answered it.
     - medium
     - The crossing unit answers code 3 itself and passes no such request to
       the sequencer, so one unit answers each request.
     - ``taps`` (every self-test register read and written at idle, then all
       256 taps read back unchanged); ``regs``; crossing and AHB-Lite unit
       tests
   * - M-3
     - The controller's registers sit behind a clock gate that is open only
       during a test. An answer formed on that clock would never come for a
       read after ``DONE``, and ``hreadyout`` would stay low.
     - high
     - The crossing unit forms the answer from the controller's registers,
       which hold their values while its clock is stopped. Every self-test
       access is bounded by 24 wait states (interface document, section 7).
     - ``taps`` (accesses at idle before and after a test); ``regs``
       (accesses from the first cycle after ``rst_n``); every self-test
       access in every run held to 24 wait states (at most 12 seen)
   * - M-4
     - Samples accepted in halt are lost when the data path is held in reset
       for a test, against "one output for each accepted sample", and
       ``in_ready`` is low for the whole test; neither was specified.
     - medium
     - Specified: ``in_ready`` is low from the start until the fill after the
       test has ended, and waiting samples are discarded (interface
       document, sections 2, 3 and 7; specification, section 11.7). The test
       program stops the sample source first.
     - ``train`` (15 samples accepted in halt before a start give no
       symbol, and the training case then matches from sample 0);
       ``in_ready`` low through every test in every run; ``rst_h``
   * - M-5
     - Every March C- write changes every bit of the word, so a coupling
       between two bits of one word is not seen where the simultaneous
       write of the victim wins. The plan claimed it covered.
     - medium
     - The claim is corrected: such a coupling is found where its effect
       follows the write, the model that the tests plant (specification,
       section 11.11). Any test that writes whole words misses the other.
     - unit test of the controller (couplings between bits, both orders);
       ``backpressure`` and ``freeze``
   * - M-6
     - After scan the request and enable registers hold shifted values, and
       a BIST enable could rise with the clock running when ``test_mode``
       falls.
     - medium
     - ``rst_n`` must be asserted when ``test_mode`` falls, as for every
       ``clk`` register (specification, section 11.6). The requests then
       clear at once and the enables follow on stopped edges.
     - unit test of the controller (scan and test mode case, with the
       enable assertion)
   * - M-7
     - ``rst_n`` clears the requests asynchronously. Just before an edge it
       can pass a short pulse to a macro whose BIST port is still selected.
     - low
     - Listed as a reset-domain crossing (crossings, section 10.3). The
       enables change only on stopped edges, and the fill after the reset
       writes every word, so no later read depends on the pulse.
     - ``rst_clk`` (``rst_n`` twice during a test, then a passing test and
       training); unit test of the controller (``rst_n`` at seven points)
   * - M-8
     - The plan left the one-stage crossing into ``lock_seen`` (finding G2)
       out.
     - medium
     - See row G-2.
     - see row G-2
   * - M-9
     - The plan left the controller's place to the placer without a reason,
       with 192 compare bits from both macro strips and 284 new driven
       macro inputs that need hold cells at the pin edges.
     - medium
     - The comparison stands behind each read register, the broadcast forms
       the data and the expected word at each memory, and the controller is
       left to the placer with the reason stated (specification, section
       11.9). Judged at placement and global routing.
     - run record of the self-test's layout (congestion map, overflow and
       slack of the self-test paths at both corners)
   * - M-10
     - No budgets: the automotive hold uncertainty on the new macro inputs,
       the enable timing of the seven new clock gates, and compare logic
       that would toggle with every functional read.
     - medium
     - The compare output is held at zero outside a comparison. The
       consumer flow keeps its hold margin. The enables of every clock gate
       are reported at both corners in both modes.
     - sign-off's power check and the own idle-power check; the own
       change-count check of the automotive ECO; ``make clock_gates``
   * - M-11
     - The broadcast was given as 20 bits (it is 19), the crossing time of a
       test as about 2 us (about 0.3 us), and the interface document gave
       every register transfer no wait state.
     - low
     - Corrected (specification, sections 11.5 and 11.9; interface
       document, sections 4 and 6).
     - none needed
   * - G-2
     - The crossing's copy of LOCK, cleared asynchronously by ``rst_n``, was
       sampled by one register that fed the set of LOCK_LOST: one stage of
       resolution for a reset-domain crossing.
     - medium
     - A second stage, ``lock_sync``, stands in front of ``lock_seen``.
       LOCK_LOST is set one ``hclk`` cycle later, so the testbench's
       expected delay from the first read of LOCK 0 goes from 1 to 2
       cycles (the burst checks of ``rst_clk`` and ``watchdog``, and the
       port checker's window from +2/+1 to +3/+2). No other expected value
       changes.
     - ``rst_clk``, ``watchdog`` and the port checker in every run, which
       fail on the release 2.0 RTL; ``make lock_resolution``
   * - G-3
     - The retimed bank's unit test did not fail on a copy that drops the
       reset of ``load_q``, ``coef_q`` or the sample registers.
     - low
     - The test checks every register of the bank during each reset.
     - ``make unit_reset_copies`` (the three copies fail, the bank passes)
   * - T-1
     - Sign-off's simulation check allows at most 12 testbench runs, and
       release 2.0 has 12, so the self-test cannot have runs of its own.
     - change
     - The self-test sequences are appended at the end of ten released
       runs, after every released check. The released checks and expected
       values are unchanged, and ``workload`` (the power activity) and
       ``watchdog`` are left as released.
     - every run of the testbench, at RTL and gate level
   * - T-2
     - The testbench's fault modules must be bound into the macro models,
       and sign-off's design check refuses a ``bind`` in testbench files.
     - change
     - The modules stand in a file of their own that sign-off reads as part
       of each macro's model. A build without it fails every self-test
       sequence.
     - every self-test sequence
   * - L-1
     - At 12 lanes the band between the strips carries the sample and
       coefficient buses of both strips to the banks, now with 576 product
       bits into the accumulators (2 x 12 x 24, 480 at 10 lanes) and a
       14-bit coefficient broadcast over 12 lanes, so it could run out of
       tracks.
     - none
     - Holds. The band is 901.64 um high (886.52 um in ``npdfe``), about
       2,150 Metal3 and 2,030 Metal5 tracks on every north-south cut, with
       208 tracks per 100 um on each of Metal2 and Metal4. The memory buses
       do not widen with ``LANES``. On the first layout the busiest
       111 x 118 um tile uses 54 % (47 % in release 3.0). The first routes
       overflow 3,748 tracks on the trial tree and 3,011 on the final tree
       (3,410 and 4,408 in release 3.0), 12 and 110 are left when the
       extra passes begin, none after them, and detailed routing ends with
       no violation. What is left before the extra passes lies mostly in
       the band, at the predictor and at bank 0 in the band's middle
       (x = 786 to 898 um), which is where the two lanes cost room (run
       record of the self-test's layout, section 7).
     - derivative placement and global-route run record (congestion map,
       overflow by layer and region before and after the extra passes);
       derivative detailed route (router violations)
   * - L-2
     - Each sample-window register was planned to feed twelve multipliers.
     - none
     - Holds. In the RTL a window register feeds only its own lane's Booth
       recoder and the next register (3 to 29 sinks on the first layout).
       The 12-way broadcast is the 14-bit coefficient register
       ``lane_coef`` of each bank, whose bits reach 121 to 135 sinks through
       3 to 8 buffer levels (101 to 113 in release 3.0). Synthesis saw
       -1.13 ns on the lane products before placement, with wires by
       fanout (-1.08 ns in release 3.0), and the routed product endpoints
       keep 0.82 ns of setup slack at the slow corner.
     - derivative sign-off, slack and fanout, slew and capacitance checks
       at both corners
   * - L-3
     - Twelve shared accumulators add both banks' products in one cycle (a
       28-bit three-input add), and ``add_first`` selects the rounding
       constant for all 12 x 28 bits, so the accumulators' paths could miss
       7.5 ns once they are spread between the banks.
     - none
     - Holds. On the first layout the accumulators span 1,160 um of the
       band and ``add_first`` reaches 343 sinks through 10 buffer levels
       (285 and 8 in release 3.0). After routing the worst setup slack is
       0.818 ns at the slow corner, on ``u_acc.acc[167]`` (0.810 ns in
       release 3.0), and the worst hold slack 0.216 ns (slow) and 0.080 ns
       (fast).
     - derivative sign-off, slack check at both corners in both modes;
       the derivative's ``workload`` (bit-exact at full rate)
   * - L-4
     - The macro inputs need delay cells for hold, the derivative's
       placement moves the update units and their port B wires, and the
       automotive 60 ps lands on the same pins.
     - none
     - Holds. The driven macro inputs are those of ``npdfe``. The first
       layout holds 247 delay cells (191 in release 3.0), and the worst hold
       slack at the fast corner is 0.080 ns at ``u_coef0`` ``A_ADDR[0]``
       (0.111 ns in release 3.0). No endpoint is within the 0.020 ns that
       60 ps adds, and the trial automotive ECO changed 11 cells of the
       1,285 allowed, with 0.094 ns hold and 0.714 ns setup WNS.
     - derivative sign-off of both revisions, hold at both corners; own
       change-count and hold-cell checks of the derivative's ECO
   * - L-5
     - The 88 AHB-Lite ports must fit the north-east window that the north
       strip leaves. In ``npdfe`` they fill its 169.57 um at the minimum
       pitch of 1.92 um.
     - none
     - Holds. The derivative's window is 190.21 um, and its ports stand from
       1,587.36 to 1,775.52 um, 2.16 um apart on average, 21 um more than
       the minimum pitch needs. The 34 west ports (202 to 995 um) and the 18
       east ports (around 595 um) stand beside the band, which runs from 148
       to 1,050 um.
     - floorplan check in CI on the derivative (pin sides and windows);
       derivative sign-off, ports check
   * - L-6
     - The own check holds the derivative to 52 % from both sides, and the
       floorplan's log estimates 53.0 % from the netlist, so a layout could
       leave the band.
     - none
     - Holds. The first layout on the frozen outline routed 691,490 um2 of
       cells, 51.8 % of the 2,088,404 um2 core (50.6 % at placement). The
       band of 50 % to 54 % leaves 37,800 um2 (5.5 %) of cells below and
       45,800 um2 (6.6 %) above. The 53.0 % is the netlist with 15 % growth,
       not the check's figure.
     - own utilization check on the routed databases of both derivative
       revisions; the die-area goal of both configurations
   * - L-7
     - Section 12.7 gives the macros, pins and rows but no place for the
       banks, updates and accumulators. On the first layout update 0 stands
       at 762 um north with its memories in the south strip, and bank 1 at
       573 um with its memories in the north strip, so the path from
       ``u_coef0`` to update 0 and back to its port B is about 1,150 um each
       way (about 560 um in release 3.0).
     - low
     - Fixed in the document. Section 12.7 leaves the banks, updates and
       accumulators to the placer and gives the reason: the paths between
       the south strip and update 0 keep more than 5 ns, and the layout's
       worst paths 0.82 ns. The layout record gives the units' centres.
       The floorplan is unchanged.
     - derivative placement run record (unit centres, congestion map, slack
       at both corners)
   * - L-8
     - Section 8.1 gives 30 spare islands of 510 cells (6,260 um2), and
       section 12 gives the derivative no figure of its own. The placement
       of both the derivative and release 3.0 puts 28 islands of 476 cells
       (5,842 um2), 0.84 % of the derivative's 691,490 um2 of cells.
     - low
     - Fixed in the document. Section 8.1 gives the 28 islands and 476
       cells that both layouts hold. The share stays near 1 %, so the
       layout is unchanged.
     - own spares check on both derivative revisions (islands, cells,
       share); the trial metal-only edit on the derivative's consumer base
   * - L-9
     - Widths derived by ``$clog2`` from ``LANES`` could stop one short at
       12: the waiting count, the lane and word indexes, the lane counts of
       the accumulators and tap updates, the gradient and the step.
     - none
     - Holds, elaborated at both sizes. ``WAITING_W`` is 5 bits for at most
       24, ``LANE_INDEX_W`` 4 for 11 (writer and error positions),
       ``WORD_INDEX_W`` 3 for 5 (prefetch count, window indexes up to 11),
       the lane counts 4 for 12, ``GRADIENT_W`` 14 for 6,144 in magnitude,
       ``STEP_W`` 21 for 6,144 x 2**7, the due count 5 for 20, ``pass_k`` 8
       for 143, and ``blocks_due`` and ``blocks_stored`` 2 for the two
       blocks that 24 waiting samples make. A lint of both tops with every
       warning on gives no width warning.
     - the derivative's ``backpressure`` and ``halt`` (24 samples waiting,
       two blocks due); unit tests of the data path, accumulators and tap
       update at 12 lanes
   * - L-10
     - A block is 6 words, and 256 words hold no whole number of blocks, so
       the word ``W = 6p`` and the stream offsets wrap at a new place on
       each turn of the ring, and a write of a waiting block could reach a
       word that a running pass still reads.
     - none
     - Holds. Writer and sequencer both count words modulo 256, and the
       offsets of f1, u0 and u1 are 184, 238 and 166 (-72, -18 and -90). A
       pass reads down to ``W - 162`` in u1 while the writer stores up to
       ``W + 17``, so 180 words are in use and 76 free (150 in use at 10
       lanes). The six first-window reads end by the 18th cycle after the
       last sample, before the pass start in the 24th.
     - the derivative's ``workload`` and ``backpressure`` (bit-exact over
       about nine turns of the ring); derivative gate-level runs from
       random and all-ones starts
   * - L-11
     - 288 taps need 144 words a bank, and the tap pages, ``tap_addr`` and
       the tap numbering 0 to 287 must follow, with words 144 to 255 out of
       reach.
     - none
     - Holds. The slave decodes 144 words a page, so 0x400 to 0x63F and
       0x800 to 0xA3F are taps and 0x640 to 0x7FF and 0xA40 to 0xBFF end
       with ERROR. ``tap_addr`` runs to 143 in 8 bits, the unity tap stays at
       word 32 of bank 0, each write-back lands 138 cycles before the next
       read of its word, and words 144 to 255 are written by the fill and
       read only by the self-test. No register field or reset value depends
       on ``LANES``.
     - the derivative's ``taps`` (every word read at the end of a pass) and
       ``regs``; unit test of the AHB-Lite slave at 12 lanes
   * - L-12
     - A pass of 144 cycles lengthens every tap access that waits for one,
       against the bounds of 150 and 300 wait states of the interface
       document, section 7.
     - none
     - Holds. The longest read (word 143 as a pass starts, or word 0 in the
       cycle after the pass read it) ends 146 ``clk`` cycles after
       ``tap_start``, about 119 wait states, and the derivative's testbench
       saw at most 117 in its pass-start sweep. A write behind a halt waits
       151 cycles, about 130 wait states. The bound of 150 would not hold at
       16 lanes (about 155).
     - the derivative's ``taps`` (pass-start and pass-end sweeps) and
       ``halt``, each access held to the bounds of section 7
   * - L-13
     - A self-test start in halt discards the waiting samples, now up to 24,
       and the test time and the fill after it must not follow ``LANES``.
     - none
     - Holds. The controller and its march over 256 words do not depend on
       ``LANES``: ``BUSY`` for 15,625 cycles, 15,360 of them operations, then
       the fill as after reset. The derivative's testbench accepts 18
       samples in halt before a start and expects no symbol from them.
     - the derivative's self-test sequences in its runs; unit test of the
       self-test controller
   * - L-14
     - With 12 symbols a block the predictor must empty the block output
       buffer within a pass, or the next pass starts late and a symbol
       takes more than 12 cycles.
     - none
     - Holds. The buffer must be empty 137 cycles after ``sym_valid`` rises
       (113 at 10 lanes), which leaves the first take the same 5 cycles at
       any ``LANES``, and the predictor's slot, refresh and tap timing do not
       depend on ``LANES``. The derivative's ``workload`` gives
       ``FIGURE cycles_per_symbol`` 12.0000.
     - the derivative's ``workload``; predictor unit test
   * - L-15
     - More samples in flight move a pending field-sync flag further ahead
       of the symbol count, against the 10-bit indexes of training control
       and the 96-sample rule of section 4.6.
     - none
     - Holds. At most 36 accepted samples are not yet taken as symbols (one
       block and 24 waiting), so a flag leads by at most 68 symbols (62 at
       10 lanes), far inside the wrap at 512, and flags 68 or more samples
       apart never interact, inside the rule's 96. The watchdog counts
       ``clk`` cycles, so its figures do not depend on ``LANES``.
     - the derivative's ``train`` (with the ``long_echo`` case) and
       ``watchdog``; training unit test
   * - L-16
     - Section 12.3 tells the blocks apart by a read of 0x5E0. On
       ``npdfe_long`` that read also ends with ERROR while the ``clk`` domain
       is not ready and during a self-test. A driver that probes at power-up
       takes the derivative for ``npdfe`` and writes tap ``120 + i`` to word
       ``i`` of bank 1, which the derivative holds as tap ``144 + i``.
     - medium
     - Fixed in the document. Section 12.3 makes the probe with
       ``STATUS.CLK_READY`` at 1 and ``MBIST_STATUS.BUSY`` at 0.
       ``npdfe`` refuses 0x5E0 in the address phase whatever the ``clk``
       domain does, so the answer is then unambiguous. The hardware does
       not change.
     - the derivative's ``regs`` (0x5E0 OKAY with the ``clk`` domain ready,
       ERROR while ``rst_n`` is held and during a self-test, each with its
       exact wait states); the released ``regs`` (ERROR in the address
       phase in all six states)
   * - L-17
     - The data-path schedule, written for ``LANES = 10``, gives 12-lane
       figures in two places: 174 cycles from the last sample to the first
       ``y`` (section 8.2, 150 at 10 lanes) and the delay-line table of
       section 8.3 (``W = 6p``, 72 stream reads, six first-window reads,
       offsets 72, 18 and 90, where the RTL at 10 lanes has ``5p``, 60,
       five, 60, 15 and 75). Section 12 then seems to change nothing there.
       Section 1 gives 37,345 and 33,051 cells at 12 and 10 lanes, where
       the synthesis record's lanes table, which section 12.6 uses, has
       37,323 and 33,045.
     - low
     - Fixed in the documents. The schedule gives its 10-lane figures (150
       cycles, ``5p``, 60 stream reads, five first-window reads, offsets
       60, 15 and 75, and a write wait of at most 11 cycles, each checked
       in simulation), section 1 gives the figures of the lanes table, and
       section 12.2 gives the derivative's, with its write wait of 13.
     - none needed
   * - L-18
     - One library holds both blocks, while the units below the top share
       their module and package names, so hierarchical views or generated
       layout cells of one name could differ between the blocks.
     - none
     - Holds for the hand-off views. Both final netlists are flat, with the
       top as their only module, and no cell of the 345 in each final GDS
       has the name of a cell of the other block with other contents, the
       top cells apart. The RTL of both cannot be compiled together, which
       section 12 states.
     - views check of both derivative revisions against their sign-off
       runs; a merge of both blocks' views into one library
   * - F-1
     - At 6.25 ns ``hresetn`` must reach the first stage of
       ``u_hresetn_sync`` within the crossing bound, and its input delay
       counts from the mean ``hclk`` arrival (5.0 + 0.87 ns). On the
       released layout the flop stands in the band, about 570 um of route
       from the pin behind the port buffer and a crossing buffer, and the
       path misses by 0.474 ns.
     - high
     - Fixed in the consumer constraints and in the layout (specification,
       section 13.1). The input is launched at the mean ``hclk`` arrival,
       which its input delay holds, so the consumer revision's bound adds
       that arrival to the 6.25 ns, up to the 1.0 ns that the
       specification's limits allow a crossing that starts at a port. The
       automotive revision keeps the bound of 6.25 ns, which its layout
       meets. The layout keeps what three attempts had brought: the
       synchronizer beside the pin, fed by an ``sg13g2_buf_1`` of its own on
       the port net, its first stage on ``sg13g2_sdfbbp_1`` for a lower D
       setup, ``u_rst_xh`` off the ``hclk`` tree and a root buffer at the
       pin. The RTL does not change.
     - sign-off timing at the slow corner (setup of the speed grade, both
       revisions); ``rst_h`` at 6.25 ns
   * - F-2
     - The ``rst_n`` budget of 3.4 ns from the mean ``clk`` arrival and the
       6.25 ns bound leave about 0.95 ns on chip. On the released placement
       ``u_rst_clk``, ``u_rst_xh`` and the gates on their nets stand about
       1.7 mm of route from the pin, and ten buffers and the AND take 1.09
       to 1.29 ns: ``u_rst_xh`` misses by 0.321 ns, the bypass multiplexer
       by 0.130 ns and ``u_rst_clk`` by 0.108 ns.
     - medium
     - Fixed in the layout. Both synchronizers and the gates on their nets
       are placed beside ``rst_n`` on the west edge, and ``u_rst_xh`` gets
       an ``hclk`` branch of its own (row F-9). The ``rst_n`` paths keep
       more than 0.5 ns at sign-off. The recovery paths from ``u_rst_clk``
       to the east end of the band, which the move lengthens, are timed
       with the rest and meet.
     - sign-off timing at the slow corner (the ``rst_n`` bound and the
       recovery checks); ``rst_clk`` at 6.25 ns
   * - F-3
     - ``regs`` fails at 6.25 ns: "tap access during a test ... ended with
       ERROR after 6 wait states, expected ERROR after 7". The testbench
       stamps ``clk`` edges through an expression that the simulator of
       sign-off evaluates with the time cut to whole ns, so a ``clk`` edge
       less than 1 ns after an ``hclk`` edge gets that edge's stamp and is
       skipped. The true ``phi`` is 0.625 ns, and the design's 6 wait
       states are right. At 7.5 ns the ``clk`` edges lie 1.25 + 2.5k ns
       after ``hclk`` edges, which hid the fault.
     - high
     - Fixed in the testbench. The interface document, section 6.2, gives
       ``W`` at 6.25 ns, and the RTL gives ``5 + floor((phi + 3 Tclk) /
       Thclk)`` exactly at both periods. The testbench now stamps each
       ``clk`` edge through a realtime variable, which keeps the fraction.
     - ``regs`` at 7.5 and 6.25 ns
   * - F-4
     - ``rst_clk`` and ``rst_taps`` fail at 6.25 ns: "no hclk edge 1.25 ns
       after a clk edge". The testbench looks for an ``hclk`` edge 1.25 ns
       +- 0.3 ns after a ``clk`` edge, and at 6.25 and 10 ns with the
       default phase the gaps are 0.625 + 1.25k ns. Behind it, the
       tap-read sweep of ``rst_taps`` starts its read ``BANK_TAPS`` - 21
       ``clk`` cycles after an output, which at 7.5 ns reaches the pass's
       own read of word 119 with no margin and at 6.25 ns arrives two steps
       into the next pass: "the access took 134 clk cycles, so it did not
       meet its pass".
     - high
     - Fixed in the testbench. The swept transfers take the smallest gap of
       at least 0.5 ns between an ``hclk`` edge and the ``clk`` edge before
       it that the run's periods and ``hclk`` phase give. The read's lead is
       derived from the schedule (the first symbol of a block at the port
       four cycles after its take, and the next pass's read of the bank's
       last word) and from both periods, so the read meets that pass at
       7.5 and at 6.25 ns.
     - ``rst_clk`` and ``rst_taps`` at 7.5 and 6.25 ns
   * - F-5
     - On the released layout timed at 6.25 ns, 178 register endpoints of
       ``clk`` fail besides the resets: 88 in the predictor, 30 in the
       accumulators, 26 and 20 in the banks, 7 in the self-test comparison
       (-0.058 ns) and 1 in the MSE sum (-0.001 ns). The worst misses by
       0.463 ns.
     - low
     - Fixed in the layout. The speed grade's own synthesis and placement
       at 6.25 ns close these paths with no change to the RTL, and after
       routing every path meets at sign-off (run record of the speed
       grade's closure).
     - sign-off setup at the slow corner; the self-test sequences of
       ``taps`` and ``halt`` at gate level at 6.25 ns
   * - F-6
     - ``WDOG`` resets to 0x640, 6,553,600 ``clk`` cycles: 49.15 ms at
       7.5 ns and 40.96 ms at 6.25 ns. One missed field-sync flag leaves
       48.40 ms between accepted flags, so ``npdfe`` keeps lock and
       ``npdfe_fast`` clears it and returns to training.
     - low
     - Fixed in the documents. The reset value stays, because the
       registers are those of ``npdfe``. The specification, section 13.2,
       and the integration notes, section 14.4, give the time of each
       grade and the setting for the speed grade: ``WDOG`` of 1,891 or
       more, 1,920 for the 49.15 ms of ``npdfe``, written again after every
       ``hresetn``.
     - ``watchdog`` at 6.25 ns (expiry in ``clk`` cycles); no run masks
       one field-sync flag at the reset value
   * - F-7
     - Figures tied to 7.5 ns are wrong for the speed grade: "W is 7" in
       section 6.2 and the bounds "with clk at 7.5 ns" in section 7 of the
       interface document, 0.75 ``hclk`` cycles for each further ``clk``
       cycle in section 10.5 of the crossings, and the self-test time of
       117.2 us.
     - low
     - Fixed in the documents. Section 13 of the specification gives every
       figure that follows the ``clk`` period. The interface document gives
       ``W`` of 6 or 7 (section 6.2) and states that the bounds of section
       7 hold. The crossings give the 6.25 ns figures in sections 10.1,
       10.3, 10.4 and 10.5.
     - wait states during a self-test in ``taps`` at 6.25 ns and in
       ``regs`` with the shifted phase of row F-3
   * - F-8
     - A layout change for 6.25 ns could move a pin or a macro, which
       would change the chip's floorplan and the pin table of the
       integration notes.
     - none
     - Holds. The die of 1,776 x 1,184 um, the 141 signal pins, the supply
       pins and the six macros with their orientations are the same in the
       speed grade's final DEF as in that of release 4.0. Only cells around
       the two reset pins and the ``hclk`` tree differ.
     - a comparison of both final DEFs (die, pins, supply pins, macro
       origins and orientations); floorplan check in CI on the speed grade
   * - F-9
     - With ``u_rst_xh`` beside ``rst_n`` on the west edge, the tree
       builder balanced every ``hclk`` register to it, and ``hclk``
       insertion went from 1.03 to 1.23 ns, which the path of row F-1
       counts against its bound. Moving ``u_rst_clk`` to the west edge lengthens its
       reset tree to the east end of the band, whose recovery kept only
       0.260 ns at 6.25 ns on the released layout.
     - low
     - Fixed in the layout. The two flops of ``u_rst_xh`` are taken off
       the tree and driven by ten ``sg13g2_buf_16`` from the ``hclk`` pin,
       over about 2,140 um, and an ``sg13g2_buf_16`` beside the pin drives
       the tree and the branch (specification, section 13.4). After the
       tree ``hclk`` has 1.353 ns of insertion and 0.459 ns of spread. The
       recovery paths meet at sign-off.
     - the clock tree stage's report of insertion and spread; sign-off
       timing of the recovery checks
   * - F-10
     - The longest buses of the band, from the south strip's memories to
       tap update 0 and the coefficient, delay-line read and
       bank-to-accumulator buses, could limit timing at 6.25 ns or add
       power, unless the placement follows the data flow.
     - none
     - Holds. As in ``npdfe``, the banks, updates and accumulators are
       placed by the timing-driven placer from their nets, with the read
       registers and memory clock gates held in front of the macros. None
       of these buses limits timing at 6.25 ns, where the worst ``clk``
       path at sign-off is a macro read. Their lengths, wire delays and
       share of power are in the run record of the speed grade's closure.
       The derivative's layout is not changed.
     - sign-off timing of the speed grade; the run record of the speed
       grade's closure (bus lengths, delays and power)
