==================================
npdfe power recovery, release 2.0
==================================

1 Method
========

Full-load power is the figure of sign-off's power check: the final
netlist with its extracted parasitics at the typical corner, switched by a
simulation of the testbench's ``workload`` run without cell delays,
counted from 7,968.8 ns to 435,378.8 ns, at the signed-off period of
7.5 ns. Glitch power is therefore left out, in every figure of this
record. Idle power is the idle window of the project's own idle-power
check (472,233.8 ns to 509,733.8 ns of the same run), on the same layout
and SPEF. ``make power_breakdown`` sorts both by cell group and by unit
(``checks/power_breakdown.py``, and ``checks/power_instances.tcl`` for the
idle window). Flop power is split into clock and data by the internal
energy of a clocked flop whose output does not move (21.7 fJ an edge), so
that split is an estimate.

Candidates were judged at placement first. There the own idle-power check
was run on the placed netlist with the same workload, without wires and
without a clock tree, against the placed netlist of release 1.2 treated
the same way; both figures are relative only.

2 Release 1.2
=============

Release 1.2 was taken through sign-off's power check alone
(``signoff run signoff/npdfe.toml --only power`` at commit ``333903f`` (release 1.2) on the
consumer layout of run ``release12-record``, run ``power-1.2``): 79.447 mW,
the figure that the release recorded. The groups are given in the table
below.

======================  =======  =========  ============  =========
Group                   Cells    mW         Share         Note
======================  =======  =========  ============  =========
Flops                   5,493    29.97      37.7 %        clock pins about 20.5,
                                                          data about 9.5
Macros (six SRAMs)      6        24.12      30.4 %
Combinational           30,549   12.84      16.2 %
Clock tree buffers      1,103    10.66      13.4 %
Clock gates             512      1.73       2.2 %
Hold delay cells        204      0.13       0.2 %
Leakage (all cells)              0.009      0.0 %         included above
Total                            79.45
======================  =======  =========  ============  =========

3,232 of the 5,493 flops are clocked in every cycle. By unit, with the
flops and the clock gates of each unit, the full load and the idle window
divide as follows.

===============================  =========  ===========  ============
Unit                             Load (mW)  of it flops  Idle (mW)
===============================  =========  ===========  ============
FFE banks                        22.79      16.53        0.00
Coefficient memories             16.53      0.46         0.47
Clock tree                       10.66      --           3.07
Delay-line memories              8.65       0.60         0.50
Tap update                       6.77       5.18         0.00
Predictor and slicer             4.30       2.05         0.00
Accumulators                     3.72       2.09         0.00
Port buffers, repair, resets     2.39       0.02         0.19
Sequencer                        1.67       1.43         1.14
Crossing                         0.95       0.88         0.97
Training control                 0.39       0.28         0.33
Writer                           0.32       0.21         0.22
Spare cells                      0.16       0.16         0.16
AHB slave                        0.08       0.05         0.08
Output                           0.05       0.03         0.02
Root clock gates                 0.04       --           0.01
===============================  =========  ===========  ============

The idle-power check compares standard-cell power without the macros:
6.80 mW idle against 55.17 mW at full load, 12.3 %. Of the idle figure,
3.24 mW are flops that are clocked while the root gates are closed, and
3.07 mW the part of the tree that still runs. A full-load recovery that
leaves idle power alone raises that ratio, so idle power had to fall too.

The largest items are registers clocked in every cycle. In each FFE bank,
the carry-save pair between the Booth rows and the product (480 flops,
3.6 mW) and ten lane copies of the coefficient (140 flops, 1.3 mW) take
4.9 of the bank's 11.4 mW. In the idle window, the 128 read registers of
the memories (0.6 mW), about 150 held words of the crossing on ``hclk``
(0.65 mW), the ring of update signs (80 flops, 0.46 mW) and the watchdog
count (0.16 mW) are clocked in every cycle while holding their values.

3 Candidates
============

Each candidate, the saving that it should give and why, and what was done
are listed below. Estimates take 5.8 uW for a flop clocked at 133 MHz
(21.7 fJ an edge) and 4.3 uW at 100 MHz.

===  ==========================================  =====================  ==============
No.  Candidate                                   Estimate               Decision
===  ==========================================  =====================  ==============
1    FFE banks: the product formed in one cycle  -7.5 mW flops, about   built
     behind one-cycle-late inputs, one shared    -1.5 mW tree (1,130
     coefficient register (section 4.1)          fewer clock sinks)
2    Memory read registers load only after a     -0.2 mW load,          built
     read (clock gate from a registered read     -0.55 mW idle
     flag)
3    Crossing: leaf clock gates for the held     -0.65 mW load and      built
     words on ``hclk``                           idle
4    Clock gates for registers whose enable is   -0.35 mW load and      built
     shared by two bits or more (ring of update  idle, after the
     signs and other small sets)                 gates' own clock
5    Watchdog: upper 24 bits count on the carry  -0.13 mW load and      built
     of the lower four                           idle
6    Spare flops behind a gate that is closed    -0.16 mW load and      dropped
     until a change takes one                    idle                   (4.5)
7    SRAM enables only on access cycles, no      none found             dropped
     reread of a word held in a register
8    Operand isolation of multipliers and        none at full load      dropped
     adders
9    Clock tree with smaller leaf drivers, and   up to about 1.5 mW     tree built
     cell sizing with the unused setup slack                            (4.4), sizing
                                                                        not (4.6)
===  ==========================================  =====================  ==============

Candidate 7 was dropped on the measured enables. Port A of each coefficient
memory is enabled in 99.8 % of the workload's cycles, one read in every
step of a pass, and that one read serves both the FFE bank and the tap
update. Port B writes back in 99.8 %: sign-error adaptation changes every
coefficient whose gradient is not zero, and a pass that adapts nothing
already writes nothing. The delay-line copies are enabled in 58 % of the
cycles, the stream reads, first-window reads and sample writes of the
schedule and nothing else. The macros' energy is per access (26.0 pJ a
read, 33.4 pJ a write in the typical view), so no saving is left without
changing the schedule.

Candidate 8 was dropped because at full load every multiplier and adder of
the banks, updates and accumulators produces a used result in every cycle
of a pass, and the passes follow each other without a gap. Between passes
the root gates stop those units, which already holds their operands.

4 Changes and what each gave
============================

4.1 FFE banks
-------------

Each lane formed its Booth rows and reduced them to a carry-save pair,
registered the pair, and added it into the product register a cycle later;
ten lane registers held copies of one coefficient. The bank now registers
its inputs (the two samples of a read word and the window controls, 27
flops) and the coefficient once more, keeps one coefficient register for
all lanes, and forms each product from the window and the coefficient in
one cycle. Every path from an input to a product passes three registers in
both forms, so the products are the same at every edge of the bank's
clock, gated or not. The unit test of the retimed bank compares it with
the bank of release 1.2 at every edge, and the equivalence checker proves
the two synthesized banks equal from reset (run record of the retimed
bank).

The one-cycle product is the bank's longest path now: synthesis estimated
the whole design at 0.11 ns to spare at 7.5 ns, from the lane's
coefficient register to its product, where release 1.2 had 1.2 ns of
slack on the product add alone. At placement the setup WNS was +0.89 ns.

4.2 Read registers, crossing, small enables, watchdog
-----------------------------------------------------

The memories' read registers load under a registered read flag, which
synthesis turns into a clock gate, since the macros' outputs change only
in the cycle after a read. The crossing's held words on ``hclk`` have four
leaf clock gates in the RTL, with ``test_mode`` as their test enable,
because synthesis leaves enables that follow a synchronizer ungated.
Synthesis now gates enables shared by two bits or more, which takes in the
ring of update signs. The watchdog's upper 24 bits count on the carry of
its lower four.

4.3 Placement of the read registers
-----------------------------------

Behind their own clock gates, the read registers were pulled towards the
gate and its enable, up to 540 um from their macro, and sign-off found 12
read nets of one delay-line copy up to 71.8 fF against the macros' 64 fF
limit at the slow corner (run ``dev20-1``). The flow now places each read
register just beyond the hold room in front of its pin and holds it there
through the timing-driven placement. The read nets then met the limit, and
the longer nets behind the registers cost 0.47 mW (runs ``cts-leaf`` and
``cts-leaf-read``).

4.4 Clock tree
--------------

With the free choice, the tree builder drove 170 sink clusters of about
six flops with a ``buf_8`` or ``buf_16``. Restricted to ``buf_2`` and
``buf_4`` as cluster drivers, it built more but smaller buffers (1,094
against 956 at the tree stage, 22 against 42 ``buf_16``), and the same
placement gave 0.43 mW less (run ``cts-leaf`` against ``dev20-1``). The
spread of the ``clk`` arrivals at the tree stage rose from 0.29 to 0.33 ns
of the 0.6 ns allowed, and sign-off's clock and slack checks passed.

4.5 Spare flops
---------------

The 30 spare flops of release 1.2 took 0.16 mW, 0.2 % of full load and
2.4 % of the idle power of the standard cells, not the 1.1 points of the
idle ratio that a comparison with release 1.0 suggested (that difference
also holds the tree's growth). A gate of their own would need a gated
subtree across all islands and a second edit in every change that takes a
flop, so it was not built. Release 2.0 has 28 islands with 28 flops, 0.15
mW at full load and idle.

4.6 Cell sizing
---------------

Sizing cells down on paths with slack was not tried. The one-cycle product
took most of the slack that release 1.2 left (setup +0.796 ns against
+1.069 ns), the goal was met without it, and the combinational cells, which
sizing would touch, take 13.2 mW.

4.7 Estimated and measured savings
----------------------------------

The table sets each change's estimate against the change in the units that
it touches, between sign-off's power check of release 1.2 (run
``power-1.2``) and of release 2.0 (run ``release20-record``, consumer). The
units' figures include their clock gates. The clock tree and the logic
outside the units follow every change together, so they are given apart.

==========================================  ==========  ====================  ==========
Change                                      Estimate    Unit, 1.2 to 2.0      Measured
==========================================  ==========  ====================  ==========
1 FFE banks                                 -7.5        FFE banks,            -8.56
                                                        22.79 to 14.23
2 Read registers                            -0.2        memories' registers,  -0.10
                                                        1.06 to 0.96
3 Crossing gates                            -0.65       crossing,             -0.60
                                                        0.95 to 0.35
4 Two-bit enables (ring of update signs)    -0.35       sequencer,            -0.35
                                                        1.67 to 1.32
5 Watchdog                                  -0.13       training control,     -0.13
                                                        0.39 to 0.26
Clock tree (1,130 fewer sinks, candidate    -1.5 and    clock tree buffers,   -3.04
9's cluster drivers)                        -0.4        10.66 to 7.62
Other logic                                             other units and       +0.34
                                                        repair
Total                                                   79.45 to 66.87        -12.58
==========================================  ==========  ====================  ==========

The rows add up to -12.44 mW. The other 0.14 mW came from the tap update,
predictor, accumulators, writer and AHB-Lite slave, which moved by 0.01 to
0.06 mW each with the new placement. In the banks the flops fell by
8.77 mW and their logic rose by 0.21 mW, because the final add of each
product now sees every change of the rows. The estimate of 7.5 mW for the
banks' flops was low: the figures of section 2 give 9.8 mW for the removed
registers of both banks, less about 0.8 mW for the 110 registers added,
9.0 mW, and the flops measured 8.77 mW less. The tree lost more than the
share of its sinks because the smaller cluster drivers came on top.

5 Idle power
============

The idle window of the own idle-power check divides as below on the
release 1.2 layout (run ``release12-record``) and the release 2.0 layout
(run ``release20-record``, consumer), in mW with the SPEF of each layout's
sign-off run.

===============================  ===========  ===========
Unit                             Release 1.2  Release 2.0
===============================  ===========  ===========
Clock tree buffers               3.07         2.40
Sequencer                        1.14         0.73
Crossing                         0.97         0.36
Memories (read registers)        0.60         0.03
Training control                 0.33         0.21
Writer                           0.22         0.22
Spare cells                      0.16         0.15
Other cells                      0.31         0.35
Standard cells                   6.80         4.45
===============================  ===========  ===========

The idle ratio of the standard cells fell from 12.3 % (6.807 over 55.166
mW) to 10.5 % (4.451 over 42.578 mW), so the lower full load did not push
it towards the 15 % limit. Clock gates are counted with their units.

6 Result
========

Both revisions of release 2.0 passed sign-off in run ``release20-record``
with the power goal, 71.5 mW at most.

=======================  ===========  ===========  ===========
Figure (mW)              Release 1.2  Consumer     Automotive
=======================  ===========  ===========  ===========
Total                    79.45        66.87        66.87
Standard cells           55.33        42.75        42.76
Macros                   24.12        24.11        24.11
Clock (sign-off group)   12.51        9.72         9.72
Flops                    29.97        19.84        19.84
Idle ratio (own check)   12.3 %       10.5 %       10.5 %
=======================  ===========  ===========  ===========

The clock group is sign-off's: the tree's buffers, the clock gates and the
clock nets. The recovery is 12.58 mW, 15.8 %, all from the design: the
constraints, corners, uncertainties and derates are those of release 1.2.
