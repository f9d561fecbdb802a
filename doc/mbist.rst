=====================================================
npdfe memory self-test
=====================================================

11 Memory self-test
===================

A memory built-in self-test (MBIST) tests the six SRAM macros at the
``clk`` rate through the macros' own BIST ports. One controller,
``npdfe_mbist``, runs March C- on every word of each selected memory, all
selected memories in parallel and in step, at six data backgrounds. The
chip's test program starts it and reads its results over AHB-Lite. No port
is added: the test is reached through four registers in the register page
(interface document, section 6.2).

11.1 Memories and ports
-----------------------

Each memory has a fixed index, which is its bit in every mask and its
number in the failure record. The table gives the index and the ports that
the test uses.

=====  ==============  ======================  ================  ================
Index  Instance        Macro                   Writes            Reads
=====  ==============  ======================  ================  ================
0      ``u_dly_f0``    1P 256x32               ``A_BIST_*``      ``A_BIST_*``
1      ``u_dly_f1``    1P 256x32               ``A_BIST_*``      ``A_BIST_*``
2      ``u_dly_u0``    1P 256x32               ``A_BIST_*``      ``A_BIST_*``
3      ``u_dly_u1``    1P 256x32               ``A_BIST_*``      ``A_BIST_*``
4      ``u_coef0``     2P 256x32               ``B_BIST_*``      ``A_BIST_*``
5      ``u_coef1``     2P 256x32               ``B_BIST_*``      ``A_BIST_*``
=====  ==============  ======================  ================  ================

The macros select their BIST port, clock included, inside, so no
multiplexer stands in front of the functional inputs. Every BIST clock pin
takes the same gated clock as the functional clock pin of its macro
(section 11.6). The BIST byte-mask inputs are tied to all ones, and the
unused BIST inputs of the two-port macros (``A_BIST_WEN``, ``A_BIST_DIN``,
``A_BIST_BM``, ``B_BIST_REN``) are tied low.

11.2 Algorithm
--------------

The test runs March C- once for each of six backgrounds, in the order of
the table below. Under background ``D``, "0" is the word ``D`` and "1" is
its complement. The solid background finds faults between words. The other
five give every pair of bit positions of a word a background in which the
two bits differ, so faults between bits of one word are reached too.

==========  ==============
Background  ``D``
==========  ==============
0           ``0x00000000``
1           ``0x55555555``
2           ``0x33333333``
3           ``0x0F0F0F0F``
4           ``0x00FF00FF``
5           ``0x0000FFFF``
==========  ==============

The march elements are numbered as follows. Addresses run from 0 to 255
(up) or from 255 to 0 (down).

=======  =========  ============  ===========================
Element  Order      Operations    Operations per background
=======  =========  ============  ===========================
0        up         w0            256
1        up         r0, w1        512
2        up         r1, w0        512
3        down       r0, w1        512
4        down       r1, w0        512
5        up         r0            256
=======  =========  ============  ===========================

Each operation takes one ``clk`` cycle, and both operations of an element
act on one address before the next address is taken. A background takes
2,560 cycles and the whole test 15,360 operation cycles. A read in one
cycle and a write to the same address in the next never meet on one port
cycle, so the two-port macros need no collision rule.

11.3 Registers
--------------

The registers are listed in the interface document, section 6.2. The
summary here gives the behaviour that the fields record.

* ``MBIST_CTRL`` (0x040). A write is a start request whose ``hwdata[5:0]``
  is the mask of memories to test. A read returns the mask of the last
  accepted start.
* ``MBIST_STATUS`` (0x044). ``BUSY``, ``DONE``, ``FAIL`` (any memory
  failed), ``FAILED[5:0]`` (one bit per memory) and ``MASK[5:0]``.
* ``MBIST_FAIL`` (0x048). The first failure: ``VALID``, memory, write port,
  background, element and address.
* ``MBIST_BITS`` (0x04C). The failing bits of the first failure, the read
  word XOR the expected word.

The first failure is the earliest failing read of the test. Reads of
several memories fail in the same cycle only when they share the address,
and the lowest memory index is then recorded. The other memories' failures
still set their ``FAILED`` bits.

11.4 Start and refusal
----------------------

The four registers are answered by the ``clk`` domain, through the same
request and answer as a tap access (section 5), so they insert wait
states, and each access ends with ERROR while the ``clk`` domain is not
ready. The answer carries 32 bits, and only the tap pages sign-extend
theirs. Self-test requests use select code 3 of the tap request. The
crossing unit answers them itself, from registers that hold their values
while the controller's clock is stopped, and passes no such request to the
sequencer, so exactly one unit answers each request and no tap changes. A
self-test access takes at most 24 wait states at the nominal clocks, the
bound of a direct tap read. A start request is taken after every configuration written before
it, so a halt written just before it is in force when it arrives.

A start is accepted when all of the following hold at its arrival: the
mode in force is halt, ``HALTED`` is set, no test is running, and the mask
is not zero. An accepted start ends with OKAY. It sets ``BUSY`` and
``MASK``, and clears ``DONE``, ``FAIL``, ``FAILED``, ``MBIST_FAIL`` and
``MBIST_BITS``. A start at any other time ends with ERROR and changes
nothing: no test starts, and the registers keep the results of the last
test. A start during the fill after ``rst_n`` is refused, because
``HALTED`` is not yet set. Writes to ``MBIST_STATUS``, ``MBIST_FAIL`` and ``MBIST_BITS`` end with
OKAY and change nothing.

While a test runs (``BUSY`` set), a tap access ends with ERROR and changes
no tap. Configuration writes are taken as usual. A mode written during a
test is in force at the ``clk`` domain, but no pass starts until the test
has ended and the fill after it is complete.

11.5 Sequence
-------------

Cycle numbers count ``clk`` edges from the edge ``A`` at which the start is
accepted and ``BUSY`` rises.

==================  ============================================================
Edge                Event
==================  ============================================================
``A``               ``BUSY`` set; the data path is held in reset; the BIST
                    request of each selected memory rises, which stops its
                    clock
``A + 1``           ``A_BIST_EN`` (and ``B_BIST_EN``) of each selected memory
                    rise, while its clock is stopped
``A + 3 + k``       operation ``k`` (``k = 0 .. 15359``) is taken by the macros
``A + 15363``       the BIST requests fall, which stops the clocks again
``A + 15364``       the BIST enables fall
``A + 15366``       the clocks run again, and the data path leaves reset
``A + 15367``       first word of the zero fill of section 5 (256 cycles)
``A + 15625``       ``BUSY`` falls and ``DONE`` rises, after the last
                    coefficient reset write
==================  ============================================================

A test therefore keeps ``BUSY`` for 15,625 cycles, 117.2 us at 133.33 MHz,
of which 15,360 cycles (115.2 us) are memory operations. The start access
and the read that finds ``BUSY`` low add the crossing's wait states, about
0.3 us at the nominal clocks.

Operation ``k`` lies in background ``k / 2560``. A read's data is taken by
the memory's read register at the next edge, and the comparison with the
expected word is registered one edge later, so the result of a read taken
at edge ``t`` is recorded at edge ``t + 2``.

11.6 Clocks and enables
-----------------------

A BIST enable switches the macro's clock inside it, so it changes only
while the clock of that macro is stopped. Each macro's clock pins (``A_CLK``,
``A_BIST_CLK`` and on the two-port macros ``B_CLK`` and ``B_BIST_CLK``) are
driven by a clock gate of their own, ``u_cg_ram`` in the memory wrapper,
whose enable is high except around an enable change. The controller holds
for each memory a request ``r`` and two registers ``e1`` and ``e2`` that
follow it on successive edges. ``e1`` drives the BIST enables, and the
clock gate is enabled only while ``r``, ``e1`` and ``e2`` are equal. A
change of ``r`` therefore stops the clock for the edge after it and the
edge after that, and ``e1`` changes at the first of these stopped edges.

``r`` is cleared asynchronously by ``rst_n``, which stops the clock at once.
``e1`` and ``e2`` have no reset, so the enables follow on the next two
edges, while the clock is stopped, and a reset never changes an enable
while the clock runs. Outside a test ``r``, ``e1`` and ``e2`` are zero, the
clock gates are open and the memories' clock timing is that of release 2.0
except for the gate's delay, which the clock tree balances.

The BIST enables are forced low while ``test_mode`` or ``scan_en`` is
high, and the clock gates are then open through their test enable. Scan
leaves ``r``, ``e1`` and ``e2`` at shifted values, so ``rst_n`` must be
asserted when ``test_mode`` falls, as for every other register of the
``clk`` domain (section 6). The requests then clear at once and the
enables follow while the clocks are stopped. The
controller's registers are on a clock gate of their own, open while a test
runs, in the cycle of a start, while any ``r``, ``e1`` or ``e2`` is set,
while ``rst_n`` is asserted, and while ``h_run`` is low with results still
to clear. The controller therefore draws clock power only during a test.

11.7 State after a test
-----------------------

From acceptance to ``A + 15366`` the data path is held in reset: the
writer, the sequencer, both banks, the accumulators, both tap updates, the
predictor and training control. The crossing unit, the AHB-Lite slave, the
output queue and the memory wrappers are not reset. ``in_ready`` is low
from ``A`` until the fill has ended, and samples that were accepted in halt
and whose block has not started are discarded, so they give no output. The
test program therefore stops the sample source before a test. When the data path
leaves reset it runs the fill of section 5: the delay lines are zero-filled
and the coefficient memories get their reset values, 256 cycles, with
``in_ready`` low. After a test the taps, the predictor taps, the training
state and the sample count are therefore those after a ``clk``-domain
reset, and training starts as after reset. The configuration registers and
the mode in force are kept. LOCK falls if it was set, and LOCK_LOST
records it. Symbols already in the output queue at the start are still
delivered.

The data-path reset is the AND of ``rst_clk_n`` and a register of the
controller. It is asserted and released on ``clk`` edges, and ``test_mode``
holds the register's side high, so that scan sees ``rst_clk_n`` alone.

11.8 Resets during a test
-------------------------

``rst_n`` during a test resets the whole ``clk`` domain, the controller
included. The clocks of the selected memories stop at the assertion, the
enables fall on the next two edges and the clocks run again on the third.
After the release the ``clk`` domain fills the memories as after any reset.
``BUSY``, ``DONE`` and every result read 0.

An assertion of ``rst_n`` just before a ``clk`` edge can pass a short pulse
to a macro while its BIST port is still selected. That is a reset-domain
crossing into the memory clock gates (section 10.3). It can change at most
the word then addressed, and the fill after the reset writes every word of
every memory, so no later read depends on it.

``hresetn`` during a test stops it through ``h_run`` (section 7.2): at the
first edge at which ``h_run`` is low the requests fall. The operation
already presented for that edge is still taken. No later operation or
comparison is made, and the test ends as at ``A + 15363`` onwards. The clocks run again and the data path leaves reset three edges
after the requests fall, and ``BUSY`` falls 262 edges after them, once the
fill has ended. ``DONE`` stays 0. The results and ``MASK`` are cleared while
``h_run`` is low, so they read 0 once the ``clk`` domain is ready again,
and ``BUSY`` reads 1 until the fill has ended if ``hresetn`` was short. A
start request in flight at the assertion is abandoned like a tap access.
``hresetn`` after a test has ended clears the results and ``MASK`` in the
same way, so that the registers read their reset values after either
reset.

11.9 Comparison and placement
-----------------------------

The macros drive their read data late in the cycle, so each read is first
taken by the memory's read register, the register that serves functional
reads, which loads after a BIST read too. The comparison with the expected
word is made behind it. The expected word and the write data are formed at
each memory from a background number and a polarity bit. The controller's
broadcast is then 19 bits: the operation (enable, write, address,
background and polarity, 14 bits), taken by the macros, and the comparison
(enable, background and polarity, 5 bits) two edges later, plus the clock
enable and the BIST enable of each memory. Neither the write data nor the
expected word needs a 32-bit bus across the block. The comparison is made
at each memory, behind its read register, and its 32 bits are held at zero
outside a comparison, so that the nets back to the controller stay still
at full load. The controller records the failure flags and the first
failure.

The comparison logic stands beside the read registers, which the flow
holds in front of the macro pins. The controller is left to the placer:
its nets reach all six macros, three on each long edge, and the placer's
wire-length and timing weights put it where those nets are shortest. The
choice is judged at placement and global routing (run record of the
self-test's layout). The six memory clock gates are placed in front of
their macros' clock pins, so that each gated net is a short stub. The 284
new driven macro inputs need hold cells at the pin edges like the
functional inputs (specification, section 9), and the consumer flow's hold
margin is kept so that the automotive ECO has few of them to mend.

11.10 Test program
------------------

The chip's test program runs the test as follows.

1. Write ``CTRL.MODE`` = 0 (halt), and poll ``STATUS`` until ``HALTED``
   reads 1.
2. Write ``MBIST_CTRL`` with the mask (0x3F for all six). OKAY means the
   test has started, ERROR that it was refused (section 11.4).
3. Poll ``MBIST_STATUS`` until ``BUSY`` reads 0 (about 118 us), then check
   ``DONE`` = 1 and ``FAIL`` = 0.
4. On a failure, read ``MBIST_FAIL`` and ``MBIST_BITS`` for the first
   failure and ``FAILED`` for the memories that failed.
5. Load taps if needed and write the mode to resume. The taps are at their
   reset values.

At start-up the automotive part can run the same sequence after reset, when
``HALTED`` rises once the fill after reset has ended.

11.11 What the test covers
--------------------------

The test covers the cell arrays, the sense amplifiers and write drivers,
the address decoders and the data path inside the macros as reached through
the BIST ports, at the ``clk`` rate, for the fault models that March C-
detects with the six backgrounds: stuck-at, transition, inversion and
idempotent coupling between words, state coupling between bits of a word,
and address decoder faults. Every write of March C- changes every bit of
the word, so a coupling between two bits of one word is found only where
its effect follows the write that triggers it, the model of the unit test.
A coupling that the simultaneous write of the victim bit overrides cannot
be seen by any test that writes whole words. It does not cover the functional inputs of the macros and
their multiplexer inside the macro (``A_ADDR``, ``A_DIN``, ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_BM`` and port B's), the wiring from the design's
logic to them, retention, faults that need a pause or a read right after a
write of the other value at speed margins other than the constraints, the
``A_DLY`` pins, and the logic around the memories, which scan tests.
