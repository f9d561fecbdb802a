=====================================
npdfe idle-power check run time
=====================================

1 Check
=======

The idle-power check simulates the routed netlist with the workload of the
testbench, in four states from unknown registers. A first run gives the
verdict of the bench and the two windows that it prints. Two activity runs
then go side by side, each from time 0 to the end of its window, and write
the switching activity of the load window and of the idle window. The timer
then gives the power of each window. Every simulation is limited to 900 s.

In run ``release12-record`` the load activity run of the automotive layout
passed that limit twice, at a load average of about 30 on the 15 cores of
the machine, and passed in 886 s at the third attempt. ``make signoff`` then
ended with exit status 2. The aim of this run was a check whose slowest
simulation takes at most 450 s under such a load, with the same windows and
with idle and load power within 0.1 % of the figures that the check gave
before.

2 Measurements
==============

Every run was made on 2026-12-21 and 2026-12-22 on the release 1.2
consumer layout (netlist sha256 ``8a47101c1d45``) with its typical sign-off
SPEF and seed 1. The bench printed the same windows in every run.

==========  ===============  ===============
Window      From (ns)        To (ns)
==========  ===============  ===============
Load              7,968.8        435,378.8
Idle            472,233.8        509,733.8
==========  ===============  ===============

All runs were held to six of the 15 cores, which other jobs shared at load
averages of 4 to 31, so a single time can vary by a fifth or more. The
check ran at THREADS = 6, one thread for each of its cores as 14 was in the
release run. The load of other jobs was imitated by busy loops on the same
six cores.

The single simulations below ran alone, by thread count. CPU time is the
sum over all threads.

========  ==================  ========================
Threads   Workload run (s)    Load activity run (s)
          wall, CPU           wall, CPU
========  ==================  ========================
1         13.2, 18            110.6, 118
2         14.5, 19            106.6, 114
4         14.6, 54            89.4, 278
8         13.8, 52            115.5, 454
========  ==================  ========================

The next six runs show where an activity run spends its time. They ran at
the same time, one thread each, each on a core of its own.

=======================================================  ========
Run                                                      Time (s)
=======================================================  ========
To the end of the load window, no activity               19.1
Activity of the last 1,000 ns of the load window         82.9
The same, registers starting at 0                        80.8
The same, activity of the bench's protocol checker only  79.3
Activity of the whole load window                        103.6
Activity of the idle window (run to 509,733.8 ns)        92.5
=======================================================  ========

Asking for activity makes the simulator four to five times slower from
time 0 on, whatever window or scope is written. Recording the last 1,000 ns
of the load window costs four fifths as much as recording all 427,410 ns of
it. The simulator has no way to start the
recording at a given time without that cost, so neither a shorter scope nor
a later start saves anything. The tick of 0.01 ns is needed for the 3.75 ns
half period of ``clk``, and the unknown start state was not the cost. A
run with the block in two states, which the simulator offers only as a
trial, was stopped after 240 s, more than three times as long as in four
states.

The check was then run with both activity runs side by side, alone and
beside six busy loops, with each thread count. Each entry gives the load
and the idle activity run.

==================  ================  ================
Threads each        Alone (s)         Six loops (s)
==================  ================  ================
1                   113.6, 109.4      159.5, 139.6
2                   129.7, 114.7      175.6, 156.6
4                   196.7, 181.7      576.5, 236.9
6                   243.6, 228.4      745.5, 519.1
8                   406.0, 411.6      --
==================  ================  ================

3 Cause
=======

An activity run needs about 110 s of one core, four fifths of it for the
recording, which slows the whole run from time 0. More threads gain it a
fifth at most, and at four and eight threads its CPU time is 2.4 and 3.8
times that of one thread for the same result, most likely because the
threads wait on each other at every step. Each run took THREADS threads all the same, so
the two runs side by side asked for twice as many threads as the machine
had cores (28 on 15 in the release run) before any other job. They then
crowded each other out: at six threads each on six cores the load run took
244 s alone and 746 s beside six loops, against 114 s and 160 s at one
thread.

4 Fix
=====

Every simulation of the check now runs on one thread, whatever THREADS is
(``OWN_SIM_POWER_THREADS`` in the tools include). The workload run has its
own command for this, in four states as that of the unknown-output check.
The script also limits each activity run to 900 s from its own start (the
idle run's limit started only after the load run and its power run had
ended) and prints the wall time of every run.

The windows, the tick, the cell and SRAM models and the 900 s limit are
unchanged. The activity files of both windows were identical byte for byte
in every run of this record, at every thread count and load, so the figures
are unchanged to the last digit. Running the two activity runs one after
the other was not taken, because with one thread each they do not compete
for cores and would only add the shorter run's time.

5 Result
========

The check was run before and after the change on the same layout, alone
and beside 6, 10 and 12 busy loops on its six cores. Ten loops and the
check's two runs make two runnable jobs a core, as in the release run. The
table gives the wall time of each run in seconds, and the CPU time of the
activity runs where it was taken.

=============  ======  ========  =============  =============  ======  =====
Load           Change  Workload  Load activity  Idle activity  Power   Total
=============  ======  ========  =============  =============  ======  =====
Alone          before  14.0      243.6          228.4          23, 23  306
Alone          after   12.4      102.8          91.3           21, 22  162
Six loops      before  23.5      745.5          519.1          35, 34  842
Six loops      after   23.9      159.5          139.6          40, 54  282
Ten loops      before  29.6      313.9 (178)    311.3 (179)    44, 51  444
Ten loops      before  102.3     338.4 (194)    334.9 (191)    55, 56  559
Ten loops      after   36.3      228.5 (118)    225.0 (117)    45, 54  369
Ten loops      after   25.6      248.7 (131)    236.4 (122)    49, 52  380
Twelve loops   before  43.5      368.3          338.0          54, 49  525
Twelve loops   before  26.1      330.6 (189)    309.0 (180)    58, 50  473
Twelve loops   after   41.4      438.6          285.5          89, 66  641
Twelve loops   after   39.7      333.8 (133)    269.8 (124)    70, 75  522
=============  ======  ========  =============  =============  ======  =====

Every run gave the same figures::

    load       7968.8   435378.8      55.163      12.514       24.079      98.7%
    idle     472233.8   509733.8       6.807       3.512        0.377      98.7%
    OWN PASS idle_power idle 6.807 mW over load 55.163 mW = 12.3 % (limit 15 %, final netlist)

After the change the slowest simulation took 103 s alone and 229 to 249 s
at two runnable jobs a core. With twelve loops it took 334 and 439 s, no
better than before, because a run on one thread then gets less than half
a core while one on six threads takes a larger share of the contended
cores. Both stayed within 450 s.

The check still fails on a bad input. With the limit set to 10 %, below the
measured ratio, it ended with exit status 2::

    Run times (s, limit 900 each): workload 14, idle activity 98, load activity 109, load power 21, idle power 21
    OWN FAIL idle_power idle 6.807 mW over load 55.163 mW = 12.3 % (limit 10 %, final netlist)

With the script's limit lowered to 40 s for a trial, it stopped both
activity runs and failed::

    OWN FAIL idle_power the load activity run ran past 40 s

6 Not checked
=============

* The runs were held to six cores of a machine shared with other jobs, and
  the busy loops only imitate the load of a release run, so the check was
  never run at 14 threads on 15 cores. ``make signoff`` was not run again.
* The automotive layout, on which the release run failed, was not run. It
  differs from the consumer layout by 12 hold buffers and 2 resized cells.
* A run on one thread slows in proportion to the jobs that share its core.
  Beyond two runnable jobs a core its margin to 450 s shrinks quickly, and
  at 12 loops one run came within 11 s of it.
