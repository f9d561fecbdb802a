=========================================
npdfe retimed FFE bank
=========================================

1 Change
========

Commit ``11eda55`` retimes ``npdfe_ffe_bank``. In release 1.2 the window
register and ten lane copies of the coefficient fed the Booth rows of each
lane, the rows were reduced to a carry-save pair that was registered in
each lane (``sum_q``, ``carry_q``), and the product register added the pair
one cycle later. The retimed bank registers its inputs first (the sample
word, ``next_load``, ``next_index``, ``window_load``, ``window_shift`` and
``window_odd``) and the coefficient. The window and one coefficient
register shared by all ten lanes follow, and each lane forms its product
from them in one cycle (Booth rows, carry-save rows and the final add).
Every path from an input to ``product`` passes three registers in both
versions, so the products must be the same after every edge of the bank's
clock, also when the root gate stops it and after a reset.

The registers of one bank are counted in the table below.

=========================================  ===========  =======
Registers                                  Release 1.2  Retimed
=========================================  ===========  =======
Input registers                                      0       27
``held_sample``                                     10       10
``next_window``                                    100      100
``window``                                         100      100
Coefficient                                        140       28
Carry-save pair (``sum_q``, ``carry_q``)           480        0
``product``                                        240      240
Total in the RTL                                 1,070      505
Synthesized alone (section 4)                      905      505
=========================================  ===========  =======

The input registers are ``sample_low``, ``sample_high``, ``load_q``,
``index_q`` and the three window controls. The release bank holds ten
copies of ``lane_coef``, the retimed bank ``coef_q`` and one ``lane_coef``.
Synthesis of the release bank alone merges the ten equal coefficient
copies (126 bits) and drops 39 bits of the carry-save pair that are
constant. The comment in the retimed RTL speaks of 28 input registers, but
the count is 27.

2 Simulation test
=================

The unit test ``tests/unit/ffe_retime_tb.sv`` runs the retimed bank and
the release 1.2 bank side by side. The release bank is kept as
``tests/unit/npdfe_ffe_bank_release1_2.sv`` (module
``npdfe_ffe_bank_release1_2``), unchanged but for its name and banner. Both
banks are clocked by one gated clock, made by a latch that is open while
``clk`` is low, as in the kit's gate cell, and every input reaches both.
Inputs and the gate enable change 1 ns after each rising edge of the 10 ns
clock, as register outputs would.

The run is made of segments of two kinds, drawn at random.

* Random segments of 200 to 3,000 cycles. The gate is open in 100, 90, 50
  or 10 % of the cycles, and the share of each control is drawn for the
  segment.
* Segments of 1 to 12 passes as the sequencer runs them. A pass starting
  in cycle S loads the window in S + 2, shifts it from S + 3 to S + 121 with
  ``window_odd`` in the even steps, and changes the coefficient in every
  step. Five first-window words of the next block are loaded in free even
  steps, two cycles after each read. The gate is open from S + 1 to S + 123
  and in the two cycles after each read, as the sequencer's enable opens
  it, and passes follow each other with no gap or after 1 to 300 idle
  cycles.

Samples and coefficients take their extreme values (-512, 511, 0 and -1 for
samples, -8,192, 8,191, 0 and -1 for coefficients) in 15 % or 90 % of the
draws, and the bits of both words that the bank does not use are random.
The reset is asserted between 1.2 ns and 8.2 ns after an edge, held for 1
to 40 ns, and asserted again after 1 to 30 or 200 to 4,000 cycles, in any
state of the gate.

All ten products are compared 0.5 ns after every rising edge of ``clk``,
1 ns after every falling edge and 0.1 ns after every reset assertion, and an
unknown bit counts as a mismatch. While the reset is asserted, every
register of the retimed bank is also checked against zero, 0.1 ns after the
assertion and after each edge of ``clk``. The products cannot show a missing
reset of an input register (section 3), so the state is read inside the
bank by name. The run fails when a mismatch is found or when any case in the
table below was never reached. The figures are those of the default seed,
in one million cycles.

=======================================  ===========
Figure                                   Value
=======================================  ===========
Lane comparisons                          20,033,780
Edges with the gate open                     647,587
Edges with the gate closed                   352,392
Resets                                           661
Resets during a pass                             246
Passes                                         3,022
Nonzero products compared                 16,212,491
Products of -512 x -8,192                    271,844
Register checks during reset                  44,369
Resets with a load pending                        93
Resets with a nonzero coefficient                585
Resets with nonzero samples                      624
=======================================  ===========

A reset with a load pending is one asserted after an edge that registered
``next_load`` at 1, and the coefficient and samples are counted in the same
way, from the values that the bank's input registers took at the last edge.

The test is run by ``tests/unit/run_data_path.sh`` as ``ffe_retime``. It
passed in 5.4 s of simulation, and the whole script (six tests, builds
included) took 99 s on three cores, about 20 s more than before. It also
passed when run by hand in the simulator with four-state values, with a
draw of its own (3,148 passes, 643 resets). With the check of the state
during reset it passed in 4.3 s, and the whole script (seven tests) in 71 s
on four threads.

3 Bad inputs
============

Altered copies of the retimed bank were made in the build folder and run
against the release bank. None of them is committed. The results are given
in the table below, with the existing bank test ``ffe_tb`` and the
equivalence job of section 4 where they were run.

=================================  ================  ==========  ==============
Altered copy                       ``ffe_retime``    ``ffe_tb``  Equivalence
=================================  ================  ==========  ==============
``window_odd`` not registered      fail, 11,566,840  fail        not equivalent
Coefficient one stage early        fail, 12,344,182  fail        not equivalent
``window_shift`` not registered    fail, 6,344,724   not run     not run
``window_load`` not registered     fail, 2,433,240   not run     not run
``next_load`` not registered       fail, 3,498,747   not run     not run
``next_index`` not registered      fail, 3,675,086   not run     not run
Sample word not registered         fail, 15,126,543  not run     not run
``held_sample`` not reset          fail, 15,107      pass        not equivalent
``load_q`` not reset               fail, 447         not run     not equivalent
``coef_q`` not reset               fail, 3,183       not run     not equivalent
Sample word not reset              fail, 6,118       not run     not run
=================================  ================  ==========  ==============

The figure after each failure is the count of mismatching lane comparisons.
In the copy with the coefficient one stage early, ``lane_coef`` takes
``coef_word`` and ``coef_q`` is left unread. That copy was also put in place
of the RTL in a copy of the repository, and ``run_data_path.sh`` reported
``ffe_retime`` and ``ffe`` as failing and exited with 1.

The copy without the reset of ``held_sample`` is caught only by the new
test, because the bank test releases the reset once at the start. The three
copies that drop the reset of an input register give the products of the
release bank in every cycle. Every register that they feed is cleared with
them, and the window stays zero until their first value after the reset has
been replaced. They passed the test as first written and are now caught
only by the check of the bank's registers during reset, which gives every
mismatch counted in the table. The equivalence checker rejects the two that
were run, with traces in which the reset ends at an edge of ``clk``. It lets
such an edge count for some registers and not for others, and synthesis
loads a register without a reset only while ``rst_n`` is high. The retimed
RTL resets every register.

3.1 Copies without a reset
--------------------------

The three copies of the last rows are made again by
``tests/unit/run_reset_copies.sh`` (``make unit_reset_copies``), which runs
with every landing. It deletes the lines of the named registers from the
reset branch of a copy of the bank in the build folder, so that they keep
their value through a reset, and fails unless exactly those lines were
removed. The test is built and run on the bank itself, which must pass,
and on each copy, which must fail with a mismatch of each named register.
The output of the last run, in 70 s on four threads, is given below.

.. code-block:: text

   bank     pass, as expected
   load_q   fails, as expected: 447 mismatches, 447 of them in the state during reset
            307.3 ns load_q is 1 during reset
            310.1 ns load_q is 1 during reset
   coef_q   fails, as expected: 3183 mismatches, 3183 of them in the state during reset
            307.3 ns coef_q is 31ee during reset
            310.1 ns coef_q is 31ee during reset
   samples  fails, as expected: 6118 mismatches, 6118 of them in the state during reset
            307.3 ns sample_low is 2ab during reset
            307.3 ns sample_high is 148 during reset
   0 of 4 runs not as expected

4 Equivalence proof
===================

Each bank was synthesized alone at 7.5 ns, with every register kept at its
polarity and without clock gating, and the two netlists were compared by
the equivalence checker from one cycle of reset, with registers free to
differ in number and place. ``rst_n`` is a free input after the first
cycle, so a reset in mid-run is covered, and a gated clock only removes
edges of ``clk``, which the proof covers for any input sequence. The job is
``tools/ffe_retime_equiv.sh``, and the tool notes (section 9) give its
settings.

The retimed bank was proved equal to the release 1.2 bank in 39 s on three
threads, and the checker's certificate was checked. The same job on netlists
synthesized with the flow's clock gates (30 in each bank) and barred cells
passed in 93 s. The altered copies of section 3 that were run gave a
difference at a product bit in 1 to 2 s. The simulation test stays as the
check that runs with every landing, because the proof is not part of the
test command.

5 Testbench
===========

The locked testbench was run on the RTL of commit ``11eda55`` with
``tb/run.sh`` and every entry of its run list, on three threads. All 12
runs passed, in 3 min 16 s with the build. The workload run gave
``FIGURE cycles_per_symbol 12.0000``.

The runs and their simulation times are listed in the table below.

=============================================  =======  ========
Run                                            Result   Time (s)
=============================================  =======  ========
``test=workload``                              pass     0.471
``test=train``                                 pass     0.982
``test=regs``                                  pass     0.029
``test=taps``                                  pass     0.533
``test=halt``                                  pass     0.903
``test=rst_clk``                               pass     1.166
``test=rst_h``                                 pass     0.188
``test=backpressure +seed=3``                  pass     0.700
``test=rst_taps``                              pass     1.142
``test=watchdog``                              pass     1.922
``test=phase +seed=5 +hclk_ns=10.03``          pass     0.387
``test=freeze +seed=2 +hclk_ns=9.97``          pass     0.257
=============================================  =======  ========

6 Not checked
=============

The following was not run or is left open.

* Synthesis of the whole design, layout, timing, power and sign-off were
  not run on the retimed bank. The power goal in the limits is not
  measured here.
* Section 8.1 of the data-path schedule still lists the inner stages of the
  release 1.2 bank. In the retimed bank the inputs and coefficient ``k``
  are registered in the bank in cycle S + k + 3, and window step ``k`` and
  coefficient ``k`` reach the lanes in S + k + 4. The product is registered
  in S + k + 5 as before.
* Section 8.8 of the data-path schedule opens each bank's gate from S + 1
  to S + 147, which is the figure for 144 steps. The sequencer's enable
  opens it from S + 1 to S + 123 at ``LANES = 10``, and the test follows
  the sequencer.
* The proof covers the bank alone. That both banks of the top see one gate
  and the same inputs follows from the top's RTL, which did not change.
