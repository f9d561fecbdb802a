=====================================
npdfe interface
=====================================

1 Ports
=======

The ports are grouped by interface in the table below, with the edge of the
block on which each group is placed. Every input and output is registered
inside the block except the clocks, resets and the scan path.

==========  =====  ==========  ======  ===================================================
Port        Dir    Width       Edge    Function
==========  =====  ==========  ======  ===================================================
clk         in     1           west    equalizer clock, 133 MHz (160 MHz in ``npdfe_fast``)
rst_n       in     1           west    asynchronous reset of the ``clk`` domain, low active
in_valid    in     1           west    sample valid
in_ready    out    1           west    sample accepted when high with ``in_valid``
in_data     in     12          west    ``[9:0]`` sample, ``[10]`` segment sync, ``[11]`` field sync
out_valid   out    1           east    soft symbol valid
out_ready   in     1           east    soft symbol taken when high with ``out_valid``
out_data    out    16          east    ``[11:0]`` soft value, ``[14:12]`` decision, ``[15]`` field flag
hclk        in     1           north   AHB-Lite clock, 100 MHz, asynchronous to ``clk``
hresetn     in     1           north   asynchronous reset of the ``hclk`` domain, low active
hsel        in     1           north   slave select
haddr       in     12          north   byte address
htrans      in     2           north   transfer type
hwrite      in     1           north   write
hsize       in     3           north   transfer size; only word (2) is accepted
hwdata      in     32          north   write data
hready      in     1           north   bus ready
hreadyout   out    1           north   slave ready
hresp       out    1           north   ERROR when high
hrdata      out    32          north   read data
test_mode   in     1           west    test mode: bypasses reset synchronizers, opens clock gates
scan_en     in     1           west    scan shift enable
scan_in     in     8           west    scan chain inputs
scan_out    out    8           west    scan chain outputs
==========  =====  ==========  ======  ===================================================

2 Sample input
==============

A sample is transferred in a cycle of ``clk`` in which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is high in at most one cycle of any
12 consecutive cycles, and only while fewer than 20 accepted samples wait for
their pass. It does not depend on ``in_valid`` in the same cycle. It is low
while ``rst_n`` is asserted and for the 256-cycle zero fill after release,
and from the start of a memory self-test until the fill after it has ended.
``in_data[11]`` marks the first symbol of a field-sync segment and
``in_data[10]`` the first symbol of every segment.

3 Soft symbol output
====================

A symbol is transferred in a cycle of ``clk`` in which ``out_valid`` and
``out_ready`` are both high. Once raised, ``out_valid`` and ``out_data`` hold
until taken. Output symbols come in order, one for each accepted sample,
once the 10 samples (``LANES``) of its block have arrived. ``out_valid`` is low while
``rst_n`` is asserted, and symbols not yet taken at the assertion are lost.
A memory self-test discards samples accepted in halt whose block has not
started (specification, section 11.7); symbols already in the output queue
are still delivered.
Across a sustained stream the block delivers one symbol every 12 cycles.
A direct tap read at the full input rate of one sample in 12 cycles delays
the next pass by one to seven cycles, which the stream makes up only at the line rate
of 10.762 MBd.

4 AHB-Lite slave
================

The slave follows AMBA 3 AHB-Lite for 32-bit word transfers. A transfer is
taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are
high. ``hsize`` other than word, an address that is not word-aligned or an
unmapped address ends with the two-cycle ERROR response (``hresp`` high,
``hreadyout`` low in the first cycle and high in the second) with no wait
state. A refused tap access ends with the same response after its wait
states. Transfers to the registers at 0x000 to 0x01F complete with no
wait state. Tap and self-test transfers insert wait states until the
``clk`` domain has answered. While ``hresetn`` is asserted ``hreadyout`` is high and
``hresp`` low, and no transfer is taken.

5 Address map
=============

The address space is split into a register page and three tap pages, listed
below.

===============  ==========================================
Byte address     Contents
===============  ==========================================
0x000 - 0x01F    registers (section 6)
0x040 - 0x04F    memory self-test registers (section 6.2)
0x400 - 0x5DF    bank 0 taps 0 to 119, one per word
0x800 - 0x9DF    bank 1 taps 120 to 239, one per word
0xC00 - 0xC3F    predictor taps ``b[1]`` to ``b[16]``
other            unmapped, ERROR
===============  ==========================================

A coefficient reads as its 24 bits sign-extended to 32, a predictor tap as
its 16 bits sign-extended. A write takes ``hwdata[23:0]`` or
``hwdata[15:0]`` respectively.

6 Registers
===========

The registers at 0x000 to 0x01F live in the ``hclk`` domain. Writes to read-only registers and
to read-only fields are ignored and end with OKAY. Bits outside the fields
read 0, and writes to them are ignored.

=======  ========  ======  ==========  =========================================
Address  Name      Access  Reset       Fields
=======  ========  ======  ==========  =========================================
0x000    ID        RO      0x4E504645  block identifier
0x004    CTRL      RW      0x00000000  ``[1:0]`` MODE: 0 halt, 1 train, 2 decision-directed, 3 freeze
0x008    STEP      RW      0x00000A02  ``[2:0]`` MU_F, ``[11:8]`` MU_P
0x00C    LOCKCFG   RW      0x02001A00  ``[19:0]`` MSE_THRESH, ``[27:24]`` LOCK_COUNT
0x010    WDOG      RW      0x00000640  ``[15:0]`` watchdog in units of 4096 ``clk`` cycles, 0 off
0x014    STATUS    RO      0x00000000  ``[0]`` LOCK, ``[1]`` DD_ACTIVE, ``[2]`` HALTED, ``[3]`` CLK_READY, ``[4]`` LOCK_LOST (W1C), ``[11:8]`` PASS_COUNT
0x018    MSE       RO      0x00000000  ``[19:0]`` ``sum >> 8`` of the last MSE test
0x01C    FIELDS    RO      0x00000000  ``[15:0]`` MSE tests completed, wrapping
=======  ========  ======  ==========  =========================================

Writes to CTRL, STEP, LOCKCFG and WDOG are sent to the ``clk`` domain as one
configuration. A configuration written while the previous one is still in
transfer is sent after it, so the last write always arrives. STATUS, MSE and
FIELDS are copies taken from the ``clk`` domain and lag it by a few cycles
of each clock. They read as zero while the ``clk`` domain is not ready.
DD_ACTIVE is high when adaptation uses decisions (mode decision-directed, or
mode train after the switch). PASS_COUNT is the count of consecutive passed
MSE tests, saturating at 15.

6.1 Loss of lock
----------------

LOCK_LOST records that LOCK fell, so that software which polls STATUS sees a
loss of lock that was regained between two reads. It is the only STATUS bit
that is held in the ``hclk`` domain itself, and the only writable one. Its
rules are given in the table below.

==================================  ==================================================
Event                               LOCK_LOST
==================================  ==================================================
``hresetn`` asserted                cleared, and held at 0 while asserted (reset value 0)
LOCK falls from 1 to 0              set: reads in the first two ``hclk`` cycles in which
                                    LOCK reads 0 still return 0, and every read from
                                    the third cycle on returns 1
``rst_n`` asserted while LOCK is 1  set, because LOCK then reads 0
Write to STATUS, ``hwdata[4]`` 1    cleared at the end of the write's data phase
Write to STATUS, ``hwdata[4]`` 0    no change
Set and clear in the same cycle     set: the set wins, so that no loss is missed
Clear while LOCK_LOST is 0          no change
Halt written (CTRL.MODE = 0)        no change, because a halt keeps LOCK
``clk`` domain not ready            LOCK_LOST keeps its value and reads as it, while
                                    the other STATUS fields read 0; a clear is taken
==================================  ==================================================

A write to STATUS ends with OKAY and changes nothing but LOCK_LOST, whatever
the other bits of ``hwdata`` hold. A read in the cycle after a clear returns 0
unless the flag was set again in that cycle. LOCK changes only at an MSE test
or when the watchdog expires (section 4.6 of the specification). A test
comes 736 symbols after the field sync that starts its sequence, and the
watchdog expires only after ``WDOG * 4096`` cycles without one, so a loss and
its regain are at least 640 ``clk`` cycles apart (``WDOG`` = 2). STATUS takes a
new copy of LOCK within 10 cycles of ``clk``, so every loss reaches LOCK_LOST.

6.2 Memory self-test
--------------------

The memory self-test of section 11 of the specification has the four
registers below. They live in the ``clk`` domain and are reached like a
tap page: each access inserts wait states until the ``clk`` domain has
answered, and ends with ERROR while the ``clk`` domain is not ready. The
address range 0x020 to 0x03F stays unmapped. Memory indexes are those of
the specification, section 11.1 (0 to 3 the delay-line copies ``f0``,
``f1``, ``u0``, ``u1``, 4 and 5 the coefficient memories of banks 0 and 1).

=======  ============  ======  ==========  =========================================
Address  Name          Access  Reset       Fields
=======  ============  ======  ==========  =========================================
0x040    MBIST_CTRL    RW      0x00000000  ``[5:0]`` MASK. A write is a start request
                                           with this mask; a read returns the mask of
                                           the last accepted start
0x044    MBIST_STATUS  RO      0x00000000  ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` FAIL,
                                           ``[13:8]`` FAILED (one bit per memory),
                                           ``[21:16]`` MASK
0x048    MBIST_FAIL    RO      0x00000000  first failure: ``[2:0]`` MEMORY,
                                           ``[3]`` WRITE_PORT (0 A, 1 B), ``[6:4]``
                                           BACKGROUND, ``[10:8]`` ELEMENT,
                                           ``[23:16]`` ADDRESS, ``[31]`` VALID
0x04C    MBIST_BITS    RO      0x00000000  ``[31:0]`` failing bits of the first
                                           failure (read word XOR expected word)
=======  ============  ======  ==========  =========================================

A start request is accepted when the mode in force is halt, ``HALTED`` is
set, no test is running and the mask is not zero. It then ends with OKAY,
sets BUSY and MASK and clears DONE, FAIL, FAILED, MBIST_FAIL and
MBIST_BITS. Otherwise it ends with ERROR and changes nothing. DONE is set
when a test ends normally. FAIL is the OR of FAILED. WRITE_PORT is 0 for
the delay-line copies, which are written and read on port A, and 1 for the
coefficient memories, which are written on port B and read on port A. The
upper bits of every register read 0, and writes to MBIST_STATUS,
MBIST_FAIL and MBIST_BITS end with OKAY and change nothing.

While a test runs, from the accepted start until BUSY reads 0, the crossing
unit answers every tap access itself with ERROR, and the sequencer never
sees it. The request crosses to ``clk`` through two synchronizer stages and
is registered and answered in the next two ``clk`` cycles, and the answer
crosses back through two ``hclk`` stages. Such an access ends with ERROR
after

``W = 5 + floor((phi + 3 * Tclk) / Thclk)``

wait states, where ``phi`` is the time from the ``hclk`` edge that ends the
first cycle of its data phase to the next rising edge of ``clk``
(0 < ``phi`` <= ``Tclk``). The ``W`` wait states come before the two-cycle
ERROR response. At
the nominal clocks ``phi + 3 * Tclk`` lies between 22.5 and 30 ns, so ``W``
is 7. Only a ``clk`` edge on that ``hclk`` edge gives 30 ns, and ``W`` is
then 7 or 8 as the synchronizers resolve. The count holds when no
configuration is still in transfer, because a configuration written before
a tap access is sent first.

The 160 MHz speed grade ``npdfe_fast`` (specification, section 13) runs
``clk`` at 6.25 ns, so ``phi + 3 * Tclk`` lies between 18.75 and 25 ns.
``W`` is 6 for ``phi`` below 1.25 ns and 7 for ``phi`` from 1.25 ns up. Two
coincidences give 6 or 7 as the synchronizers resolve: ``phi`` of exactly
1.25 ns, which puts the toggle of ``tap_ack`` on an ``hclk`` edge, and a
``clk`` edge on the ``hclk`` edge that ends the first cycle of the data
phase.

7 Outcomes where requests meet
==============================

The cases below cover every point where two requests can meet on one
address, resource or state. Wait-state bounds count ``hclk`` cycles with
``hclk`` at 10 ns and ``clk`` at 7.5 ns. They hold unchanged for the speed
grade with ``clk`` at 6.25 ns (specification, section 13), because a faster
``clk`` only shortens the ``clk`` side of an access.

=================================================  =====================================================
Case                                               Outcome
=================================================  =====================================================
Tap read, no pass running                          direct read, at most 24 wait states
Tap read during a pass, word still ahead           value read by the pass, before its write-back,
                                                   at most 150 wait states
Tap read during a pass, word already passed        direct read after the pass and the word's write-back,
                                                   at most 150 wait states in all
Tap read in the cycle before a pass start          direct read, the pass starts one cycle later
Tap read, ``in_valid`` or ``out_ready`` low        as with no pass running; it never waits for traffic
Predictor tap read                                 the taps in force, at most 24 wait states
Coefficient write, halt in force                   written, at most 24 wait states
Predictor tap write, HALTED set                    written, at most 24 wait states
Predictor tap write, HALTED not yet set            waits for the running pass and its write-backs,
                                                   then ERROR if the predictor still holds
                                                   symbols; at most 300 wait states
Coefficient write just after CTRL.MODE = halt      waits for the running pass and its write-backs,
                                                   then written; at most 300 wait states
Tap write in another mode                          ERROR, tap unchanged
Tap write or read while ``clk`` domain not ready   ERROR
Tap access during the fill after ``rst_n``         waits for the fill, at most 300 wait states
Two writes to configuration registers in a row     both taken; the ``clk`` domain ends with the second
Configuration written during a tap access          taken with no wait; sent after the access ends
``rst_n`` during a tap access                      access ends with ERROR; a write may or may not land.
                                                   If ``rst_n`` falls in the last ``hclk`` cycle
                                                   before the response, the answer has crossed and
                                                   the access ends with it (OKAY and the data read)
``hresetn`` during a tap access                    access abandoned on a ``clk`` edge; a write is
                                                   performed in full or not at all, and no other
                                                   coefficient or predictor tap changes
Address phase while ``hresetn`` is asserted        not taken: ``hreadyout`` high, ``hresp`` low, no
                                                   register written and no tap access started
``hresetn`` held low                               the ``clk`` domain keeps its mode and traffic
                                                   until the reset configuration arrives
``rst_n`` alone                                    see section 5 of the specification; configuration
                                                   sent again, taps back to the reset values
``hresetn`` alone                                  registers to reset values, mode in force becomes halt
                                                   after the running pass
Register read in the first cycle after             OKAY with no wait state; the register's reset
``hresetn`` release                                value, and STATUS, MSE and FIELDS read zero until
                                                   STATUS.CLK_READY is 1
Register write in the first cycle after            OKAY with no wait state, written; a mode written
``hresetn`` release                                there is in force once the first configuration
                                                   has arrived, and the halt of the reset values
                                                   may be skipped
Tap access in the first cycle after                ERROR after 2 wait states; tap unchanged
``hresetn`` release
Register access in the first cycle after           OKAY with no wait state; the registers keep their
``rst_n`` release                                  values, which are sent again
Tap access in the first cycle after ``rst_n``      ERROR after 2 wait states
release
Mode written after a halt has taken effect         the first symbol of the next block returns the
                                                   adaptation state to training (DD_ACTIVE 0 in
                                                   train); LOCK and PASS_COUNT kept
Other configuration written during traffic         MU_F applies from the first pass that starts after
                                                   it arrives, MU_P from the update of the next symbol
                                                   taken, with one MU_P for all 16 taps of an update,
                                                   MSE_THRESH and LOCK_COUNT from the next test,
                                                   WDOG at once against the count already running;
                                                   which symbol, pass or test follows from the
                                                   crossing's latency (crossings document, 10.4)
Sample offered in the first cycle after            waits: ``in_ready`` stays low for the two
``rst_n`` release                                  synchronizer cycles and the 256-cycle fill, then
                                                   the sample is taken as sample 0
``out_ready`` low for long                         output queue fills, then passes stop, then
                                                   ``in_ready`` falls after 20 waiting samples;
                                                   nothing is lost
Input stops after a whole block                    every symbol of every whole block is delivered
Input stops inside a block                         the partial block waits for its remaining samples
Self-test start, halt in force and HALTED set      OKAY; BUSY set, results cleared
Self-test start in another mode, before HALTED,    ERROR; nothing changes, the last results are kept
during a test or with a zero mask
Tap access during a self-test                      ERROR after the wait states of section 6.2;
                                                   no tap changes
Self-test start while samples wait in halt         accepted; the waiting samples are discarded and
                                                   give no output; ``in_ready`` low until the fill
                                                   after the test has ended
Self-test register access, any time the ``clk``    answered by the crossing unit, at most 24 wait
domain is ready                                    states; no tap changes
Configuration written during a self-test           taken; a new mode acts once the test and its
                                                   fill have ended
``rst_n`` during a self-test                       test ends; all self-test registers read 0; the
                                                   ``clk`` domain fills as after reset
``hresetn`` during a self-test                     the requests fall at the first ``clk`` edge at which
                                                   ``h_run`` is low, then the fill; DONE, MASK and
                                                   every result read 0, BUSY until the fill ends
Self-test register access while ``clk`` domain     ERROR
not ready
=================================================  =====================================================
