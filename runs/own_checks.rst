=====================================
npdfe own checks
=====================================

1 Design
========

``npdfe`` holds 5,460 scan flops in eight chains, six root clock gates and
409 gates inferred by synthesis, and six SRAM macros. Sign-off judges it
with the installed command. Six short checks of the project cover what that
command does not measure: a scan shift through every chain, unknown control
outputs after reset, utilization, clock skew and insertion delay, idle
power, and the count of endpoints and nets that the automotive revision
will have to repair. ``make own_checks`` runs all six, and each can also be
run alone under its own name. Every check prints one line that starts with
``OWN PASS`` or ``OWN FAIL`` and exits with a non-zero status when it fails
or cannot run (a missing netlist, database or dump, or a tool that stops).

The checks were run three times on 2026-12-20, on the layouts that the
flow wrote at 17:10, 18:03 and 19:03 while its faults were being fixed.
This record gives the last pass in full, with the broken copies that each
check was seen to fail on, and sets the three passes side by side in
section 5. A pass takes 3 minutes on 8 threads, most of it in the idle
power check.

2 Inputs
========

The files of the last pass are listed in the following table, with the
time at which they were written and the start of their sha256. Each check
prints the sha256 of what it reads, and the simulations and the power run
read a copy of the netlist taken when the check starts, because the flow
was rewriting the layout during the day.

=================================  =====  ============  ================================
File                               Time   sha256        Read by
=================================  =====  ============  ================================
``build/synth/npdfe.v``            17:00  94701c4821ff  unknown outputs, idle power
                                                        estimate
``build/pnr/6_final.v``            19:03  17010d146516  scan shift, unknown outputs,
                                                        idle power
``build/pnr/6_final.odb``          19:03  d1412c7400a4  utilization, clock tree,
                                                        automotive count
``constraints/npdfe.sdc``          18:37  bc61edd79844  clock tree, idle power,
                                                        automotive count
SPEF of the sign-off run on        19:04                clock tree, idle power,
that layout (three corners)                             automotive count
=================================  =====  ============  ================================

The constraints were those of the working tree, which the sign-off run of
19:04 read as well. A check takes a sign-off SPEF only when it covers every
net of the database in full, and otherwise extracts the routed database
itself (section 4.4).

3 Results
=========

The results of the last pass are summarized in the table below.

====================  ========================================  ==============  ======
Check                 Figure                                    Limit           Result
====================  ========================================  ==============  ======
``scan_shift``        8 chains, 5,460 flops, every chain of     exact length    PASS
                      its traced length, 2 seeds
``xcheck``            no unknown sample on RTL, synthesized     none            PASS
                      and final netlist, 3 seeds
``utilization``       50.37 %                                   52 +- 2 %       PASS
``clock_tree``        ``clk`` skew 0.344 ns, insertion          0.6 ns, 2.7 ns  PASS
                      2.000 ns; ``hclk`` 0.036 ns, 0.666 ns
``idle_power``        14.0 % (7.998 of 57.136 mW)               15 %            PASS
``auto_count``        0 hold endpoints and 0 nets, against      3 % of          PASS
                      1,177                                     instances
====================  ========================================  ==============  ======

4 Checks
========

4.1 Scan shift
--------------

``checks/scan_shift.py`` traces each chain in the netlist from ``scan_in``
to ``scan_out``, through buffers and inverters that it finds by their
Liberty functions, and follows each flop's clock back to its port through
buffers and clock gates. A fork, a break, a chain that ends on another
chain's output, a flop on the wrong clock and a flop on no chain are
faults. The simulator then starts the netlist from a random state, holds
``test_mode`` and ``scan_en`` at 1 and the resets released, and shifts
``clk`` alone and then ``hclk`` alone, each for the longest chain plus 96
cycles. Each chain receives 32 alternating bits and then random ones. Its
pattern must appear at ``scan_out`` after exactly its traced length, with
no unknown bit, and its output must not move while the other clock runs.
This is done for seeds 1 and 2, which draw different start states and
patterns.

The chains of the final netlist are listed in the table below, and both
seeds gave the same result. The placed netlist (``2_place.v``, 17:05) and
the final netlists of 17:10 and 18:03 gave the same lengths.

=====  ======  ======  =======
Chain  Clock   Traced  Shifted
=====  ======  ======  =======
0      clk     740     740
1      clk     741     741
2      clk     740     740
3      clk     742     742
4      clk     740     740
5      clk     741     741
6      clk     744     744
7      hclk    272     272
=====  ======  ======  =======

The check was seen to fail on two broken copies. On a copy of
``2_place.v`` with the scan input of the 401st flop of chain 3
(``u_predictor.tap[8][5]``) tied to 0, the trace stopped:

::

    3  clk       400     1      none  not traced
    chain 3 stops after u_predictor.tap_next[11][6]$_DFFE_PN0P_ (400 flops)
    342 flops on no chain, such as u_bank1.g_lane[0].carry_q[10]$_DFF_PN0_
    OWN FAIL scan_shift 2 faults in 8 chains of build/own_scan_bad/2_place.v

On a copy of the 17:10 ``6_final.v`` with the scan enable of one flop of
chain 5 (``u_predictor.tap_next[0][3]``) tied to 0, every chain traced, but
the shift never showed the pattern of chain 5:

::

    5  clk       741     1      none  pattern not seen after 741 cycles (seen after: none)
    OWN FAIL scan_shift 1 fault in 8 chains of build/own_scan_bad2/6_final.v

The 18:03 netlist first failed the check wrongly. Its scan outputs are
driven by port buffers instead of assignments, and the flops at the ends
of the chains drive functional outputs too, which the trace took for forks.
The trace now ends a chain on the net of its ``scan_out`` bit and ignores
other outputs, and both broken copies still fail.

4.2 Unknown control outputs
---------------------------

``checks/xcheck.py`` runs ``tests/xcheck/npdfe_xcheck_tb.sv`` in the
simulator's four-state mode, with every register and memory unknown at the
start. Both resets are asserted at time 0 while all data and bus inputs are
unknown, and the clocks stay low for the first 20 ns, so that the outputs
are first judged on the asynchronous action of the resets alone. Then
``hresetn`` and ``rst_n`` are released in turn and 1,500 ``clk`` cycles of
random samples, output stalls and AHB transfers follow (register, tap,
unmapped and unaligned addresses, every mode written to CTRL). Last, both
resets are asserted again with ``test_mode`` and ``scan_en`` at 1, released,
and random scan data is shifted for 300 cycles at 40 ns. ``in_ready`` and
``out_valid`` are sampled at every falling edge of ``clk``, ``hreadyout`` and
``hresp`` at every falling edge of ``hclk``, and ``scan_out`` on its own clock
in the shift phase. Any unknown sample fails the run.

The RTL, the synthesized netlist and the final netlist were each run with
seeds 1, 2 and 3. Every run gave 7,106 samples with none unknown, and the
three seeds came to 50 to 70 accepted samples, 30 to 50 delivered symbols
and 117 to 141 bus transfers, the same on all three designs. A copy of the
RTL in which ``in_ready`` is a flop without reset failed at the first
sample:

::

    rtl             1  XCHECK FAIL 1 unknown of 7106 samples
                     10.0 ns unknown in_ready = x
    OWN FAIL xcheck unknown or not run: rtl seed 1

4.3 Utilization
---------------

``checks/utilization.tcl`` reads the latest database of the flow and divides
the area of the standard cells and the macros by the core area. Fill and
decap cells are spacers in the cell LEF and are left out, and IHP needs no
tap cells. The target is the specification's 52 %, and the check allows two
points either side. The final database gave these figures:

::

    standard cells                         676494 um2 (39220 cells)
    macros                                 390487 um2 (6 macros)
    fill, decap and tap cells               83446
    core                                  2118294 um2 (1790.40 x 1183.14 um)
    OWN PASS utilization 50.37 % of the core (target 52 +- 2 %), 6_final.odb

On the 18:03 layout the check gave 50.26 %, as did sign-off's
``utilisation_pct`` of that layout (50.255 %). The outline was derived from
the synthesized cells and the scan flops (618,095 um2) with 15 % growth for
the clock tree and repair, 710,810 um2 in all. The layout grew by 9.4 %
instead, so the core is about 3 % larger than 52 % needs. The 17:10
layout, with 668,216 um2 of cells, gave 49.98 % and failed the check by
0.02 points. With the growth set to 9.5 %, the floorplan would give 52 %
for the present cells. The outline is not frozen yet, so the growth
setting of the floorplan stage is the place to change.

4.4 Clock tree
--------------

``checks/clock_tree.tcl`` reads the latest database at the slow corner with
propagated clocks and the constraints of functional mode. It takes the
sign-off SPEF of that corner when it covers every net of the database in
full (no driver annotated only in part), extracts a routed database itself
otherwise, and estimates an unrouted one from placement. The sinks are the
clock pins of every register and macro on each clock. The insertion delay
is the latest arrival at a sink, and the skew is the spread of the late
arrivals, both with the 5 % derates of the constraints. The figures of the
final database on the sign-off SPEF were these (ns):

=====  =====  ======  ========  ======  =====
Clock  Sinks  Macros  Earliest  Latest  Skew
=====  =====  ======  ========  ======  =====
clk    5,196  8       1.657     2.000   0.344
hclk   272    0       0.631     0.666   0.036
=====  =====  ======  ========  ======  =====

The timer's own ``report_clock_latency`` sets the early arrival of the
earliest sink against the late arrival of the latest, so it counts the
10 % between the derates as skew and gives 0.501 ns. Given the SPEF of the
17:10 layout for the 18:03 one, which it covers only in part, the check
refused it and extracted the database with the kit's nominal rules
(0.411 ns of skew and 1.792 ns of insertion delay, against 0.403 ns and
1.875 ns on the matching SPEF). Sign-off scales those rules by 1.12 for
its slow corner, so its SPEF is the one to judge by. On the placed
database, which has no tree yet, the check failed as it must:

::

    clk      5196      8     1.845    38.258    36.413
    hclk      272      0     0.948     1.707     0.758
    OWN FAIL clock_tree clk skew 36.413 insertion 38.258, hclk skew 0.758 insertion 1.707 ns ...

4.5 Idle power
--------------

``checks/idle_power.py`` runs the workload of the testbench on the netlist
and takes the windows of full load and idle that it prints. Two further runs
write the switching activity of each window as SAIF through an option of
the simulator, so the testbench writes no file. The timer matches only pin
names in a SAIF file, and inside a flat netlist a net is no pin, so the
script gives the counts of every net to each cell pin on it. Power is taken
at the typical corner with the typical sign-off SPEF, by the open timer
that sign-off uses, and standard-cell power is the total less the macros.
At least 95 % of the pins must have activity (99.0 % had it, the rest being
macro bus pins and tie cells).

The layout tool was tried first and gave the flops 22.0 mW in the load
window of the 17:10 layout, against 32.2 mW from sign-off's power check on
the same activity, so the open timer took its place. On the 18:03 layout it
gave 57.50 mW of standard-cell power in the load window, against 57.66 mW
from sign-off's full run (81.78 mW less 24.11 mW of macros).

The windows are compared below (mW), with the estimate that the
synthesized netlist gives before routing.

===================================  ======  =====  ======  =============
Netlist                              Load    Idle   Ratio   Idle on clock
===================================  ======  =====  ======  =============
Synthesized, ideal clocks, no wires  41.495  6.558  15.8 %  0.212
Final (18:03), sign-off SPEF         57.500  8.033  14.0 %  3.359
Final (19:03), sign-off SPEF         57.136  7.998  14.0 %  3.323
===================================  ======  =====  ======  =============

The load window runs from 8,058.8 to 435,468.8 ns and the idle window from
472,323.8 to 509,823.8 ns. In the idle window of the 19:03 netlist the
clock tree takes 3.13 mW, the sequencer 1.96 mW and the crossing unit
1.56 mW, together 83 % of the idle power, because their registers and the
tree above the root gates run on. That leaves one point to the limit. The
estimate fails because it has no wires and no tree, which add more power to
the load window than to the idle one. A copy of the 18:03 netlist with the
enables of the six root gates tied high passed the workload and failed the
check:

::

    idle     472323.8   509823.8      28.795      10.554        0.377      99.0%
    OWN FAIL idle_power idle 28.795 mW over load 57.530 mW = 50.1 % (limit 15 %, root gates held open)

4.6 Automotive count
--------------------

``checks/auto_count.py`` reads the routed database at the slow and fast
corners, in both modes, with the sign-off SPEF of each corner (max RC for
slow, min RC for fast). It counts the hold and removal endpoints that fail
with the hold uncertainty raised from 40 to 60 ps, and the nets with a pin
whose transition exceeds 0.75 ns. For the transition count the case
analysis on ``test_mode`` and ``scan_en`` is removed, because sign-off
judges the slew of those nets too. The sum is set against 3 % of the
instances without fill and decap, which the automotive ECO may change.

On the 19:03 layout no endpoint and no net failed, in either mode and at
either corner, against a budget of 1,177 (3 % of 39,226 instances). The
sign-off run of 19:04 gave a worst hold slack of 59.5 ps at 40 ps of
uncertainty, at the fast corner in both modes, so 60 ps leaves about
40 ps.

The earlier layouts gave the counts below. In shift mode the 17:10 layout
gave the same as in functional mode.

=======  =====  ======  ===========  ===========  =========
Layout   Mode   Corner  Hold, 40 ps  Hold, 60 ps  Slew nets
=======  =====  ======  ===========  ===========  =========
17:10    func   fast    1            2            0
17:10    func   slow    0            0            2
18:03    shift  slow    98           117          0
18:03    shift  fast    333          408          0
=======  =====  ======  ===========  ===========  =========

The two endpoints of 17:10 were SRAM inputs (``u_dly_f1.u_ram/A_DIN[16]``
and ``u_coef0.u_ram/B_ADDR[3]``), and its two nets carried ``test_mode``
to the clock gates at 1.378 ns. The 18:03 layout was counted with the
constraints edited at 18:37, after its own sign-off run. These give
``scan_en`` and the resets an input delay against both clocks in shift
mode, and start the crossing exceptions of that mode at registers only, so
a path launched against ``hclk`` into a ``clk`` register is timed for hold
and removal (for example ``hresetn`` to ``u_rst_xclk.second_stage``,
-0.239 ns at the fast corner). The 19:03 layout was built with those
constraints and meets them.

The check failed on the placed database, which has no wires, and on the
17:10 layout with 300 ps of hold uncertainty and a 0.3 ns transition limit
(6,755 endpoints and 1,887 nets against 1,144).

5 Before and after
==================

The three passes compare as follows. The layout changed between them, and
so did the constraints and the timer of the power check.

=============================  ============  ============  ============
Figure                         17:10         18:03         19:03
=============================  ============  ============  ============
Utilization                    49.98 %       50.26 %       50.37 %
                               (FAIL)
``clk`` skew, insertion (ns)   0.372, 1.865  0.403, 1.875  0.344, 2.000
``hclk`` skew, insertion (ns)  0.035, 0.671  0.036, 0.671  0.036, 0.666
Idle over load power           13.3 % (1)    14.0 %        14.0 %
Hold endpoints at 60 ps        2             408 (2)       0
Nets over 0.75 ns              2             0             0
Instances without fill         38,121        38,885        39,226
=============================  ============  ============  ============

(1) with the layout tool's power, which section 4.5 replaced.
(2) in shift mode, with constraints edited after that layout (section 4.6).

6 Not checked
=============

The following were not covered.

* Scan capture, and shift at speed. The shift runs without cell delays, so
  hold in shift mode is left to sign-off's timing.
* More seeds than the two of the scan shift and the three of the check of
  unknown outputs.
* Reset of one domain alone in the middle of traffic, in the check of
  unknown outputs. The testbench runs those cases with known state.
* Clock skew at the typical and fast corners and in shift mode.
* Glitch power. The activity comes from runs without cell delays.
* How many cells the automotive ECO needs. The count is of endpoints and
  nets, not of the buffers that will mend them.
* Layouts written after 19:03.

7 Spare cells
=============

Release 1.1 places islands of spare cells at placement. Each spare is
named ``spare_<island>_<type>_<k>`` and held FIXED. Its inputs are on tie
nets driven by the island's own ``tielo`` cells, its outputs are open, and
the spare flop is clocked by its domain's clock, held in reset and on no
chain. A metal-only ECO may rewire spares but never move or resize them,
and the automotive ECO may not touch them at all. ``make own_checks`` and
``make own_checks_auto`` now run ``spares`` as a seventh check, and three
checks changed, as listed below.

====================  ====================================================
Check                 Rule for the spares
====================  ====================================================
``spares``            The spares of the final layout against those of the
                      consumer's placed DEF: same instances, masters,
                      places and orientations, all FIXED, the mix of each
                      island, inputs on spare tie nets of at most 8 loads,
                      outputs open, flops on ``clk`` or ``hclk``. Spares
                      named in ``OWN_SPARES_USED`` may be rewired. Fails
                      when there are no spares.
``eco_count``         Fails when a spare is used, moved, resized or
                      removed, or when a spare tie net gains a pin.
``floorplan_check``   Spare flops are counted apart and printed. A spare
                      flop on a chain, or any other flop on none, fails.
``scan_shift``        The same rule on the netlist.
====================  ====================================================

The share of the spares is taken against the standard cells without fill,
decap, tap cells and macros, counted from the LEF classes as
``utilization`` counts them (672,587 um2 on the release-1.0 layout by both
scripts). ``xcheck.py`` and ``netlist.py`` needed no change. The reader
takes an open output (``.Y()``) as a pin without a net, and the check of
unknown outputs passed on the spared placed netlist of section 7.1 with all
three seeds.

7.1 Cases
---------

No layout of the flow held spares yet, so ``tests/checks/spare_cases.py``
adds four islands of 17 cells (68 cells, 835 um2) to copies of the
release-1.0 placed, final and ECO layouts and of the placed netlist. It
then writes one broken copy for each fault. The islands overlap placed
cells, which none of these checks looks at, so the copies serve the checks
alone. When the layouts hold spares already, the script takes them as they
are and breaks the first spare of each type. The inputs were these:

=============================  =====  ============
File                           Time   sha256
=============================  =====  ============
``build/pnr/2_place.def``      01:32  8d5245c4767d
``build/pnr/2_place.v``        01:32  28dd87e77c33
``build/pnr/6_final.def``      01:35  28b4bcb63c3c
``build/eco/6_final.def``      01:36  7c15aeeef553
=============================  =====  ============

``bash tests/checks/run.sh`` ran the 29 cases of the following table on
commit 01d50ab on 2026-12-21, in 136 s with ``THREADS=4``, and each gave
the verdict and the report line that it expects.

==================  ==============================  ======  =================================================
Case                Copy                            Check   Report line
==================  ==============================  ======  =================================================
spares_good         final layout, spared            pass    ``OWN PASS spares 4 islands, 68 cells, 835 um2,
                                                            0.12 % of the standard-cell area``
spares_eco          ECO layout, spared              pass    the same
spares_none         every spare removed             fail    ``no spare cells in .../final_none.def``
spares_missing      no file                         fail    ``.../absent.def is missing``
spares_moved        one spare 4.8 um east           fail    ``spare_00_nand2_0 moved from (250.08, 427.14)
                                                            to (254.88, 427.14) um``
spares_resized      ``inv_2`` to ``inv_4``          fail    ``spare_00_inv_0 resized from sg13g2_inv_2 to
                                                            sg13g2_inv_4``
spares_removed      one spare removed               fail    ``spare_00_buf_0 removed``
spares_status       PLACED instead of FIXED         fail    ``spare_00_xor2_0 is PLACED ... wanted FIXED``
spares_output       output on a logic net           fail    ``spare_00_nor2_0/Y drives u_bank0._07549_/Y``
spares_input        input on a logic net            fail    ``spare_00_aoi21_0/B1 on u_bank0._01362_, driven
                                                            by u_bank0._07549_``
spares_tie          a flop's D on a spare tie net   fail    ``spare_00_tielo_0 drives ...$_DFF_PN0_/D, not a
                                                            spare input``
spares_clock        spare flop's CLK on a tie net   fail    ``spare_00_flop_0/CLK not on a clock: tie net
                                                            spare_00_tie_0``
spares_short        a mux2 removed in both layouts  fail    ``island 00 holds 0 mux2``
spares_used         spares_input, its spare listed  pass    ``... 1 free to rewire``
spares_used_move    spares_moved, its spare listed  fail    ``spare_00_nand2_0 moved``
spares_used_typo    a listed spare that is absent   fail    ``--used spare_99_inv_9 names no spare``
eco_good            ECO layout, spared              pass    ``OWN PASS eco_count 9 cells changed``
eco_input           as spares_input                 fail    ``spare_00_aoi21_0 used``
eco_output          as spares_output                fail    ``spare_00_nor2_0 used``
eco_tie             as spares_tie                   fail    ``spare_00_tielo_0 used, its net spare_00_tie_0
                                                            has other pins``
eco_moved           as spares_moved                 fail    ``spare_00_nand2_0 moved``
eco_resized         as spares_resized               fail    ``spare_00_inv_0 resized``
eco_removed         as spares_removed               fail    ``spare_00_buf_0 removed``
floorplan_good      placed layout, spared           pass    ``spare flops: 4, left out of the count of
                                                            chained flops``
floorplan_chain     spare flop stitched in chain 1  fail    ``spare flops off the chains: 1 on a chain``
floorplan_extra     spare flop renamed ``extra_*``  fail    ``every scan flop on a chain: 1 are on none``
scan_good           placed netlist, spared          pass    ``OWN PASS scan_shift 8 chains, 5,463 flops,
                                                            4 spare flops left out``
scan_chain          as floorplan_chain              fail    ``1 spare flops on a chain``, and chain 1 shifts
                                                            no pattern
scan_extra          as floorplan_extra              fail    ``1 flops on no chain, such as extra_00_flop_0``
==================  ==============================  ======  =================================================

The same 29 cases also gave their expected verdicts when the spared copies
were given back to the script as inputs, the way a layout of release 1.1
will be. On the release-1.0 layouts themselves, ``make spares`` fails with
``no spare cells in build/pnr/2_place.def``, as it must, while the floorplan
check, the scan shift and the ECO count pass with no spare flop and no
spare cell.

7.2 Not checked
---------------

* No layout of the flow with spares has been checked. The first placed and
  final layouts of release 1.1 are the first real inputs.
* The list of spares written at insertion (``spares.tsv``) is not compared
  with the DEF.
* The ECO folder holds no placed DEF, so ``own_checks_auto`` judges the
  ECO layout against the consumer's placed DEF.
* The cases are not part of CI. They need the routed layouts of both
  revisions, which CI does not build, take over two minutes and write about
  850 MB under ``build/spare_cases``.
* The effect of the spares on the clock-tree check (spare flops are sinks)
  and on the pin activity of the idle-power check (open spare pins have
  none) was not measured.

7.3 Spares used in both revisions
---------------------------------

For release 1.2 both revisions use the same spare cells, so ``eco_count``
now passes a spare that is used alike in both layouts, pin for pin, and
fails on any difference in spare use between them ("used differently").
It prints the spares used alike. A spare counts as used when a pin other
than a flop's clock is on a net that is not a spare tie net. The first
version also counted the tie cells, whose outputs drive the tie nets, and
printed 121 used alike for the case below with one spare used, whose
phrase matched that count by chance. ``tests/checks/run.sh`` gained the two
cases below and now matches the whole count. All 31 cases gave their
expected verdicts on the release 1.2 build folder, from the consumer base
of release 1.1, on 2026-12-21 (commit ``5f94f6e``).

==================  ==============================  ======  =================================================
Case                Layouts                         Wanted  Line
==================  ==============================  ======  =================================================
eco_alike           spares_input in both            pass    ``spare cells 510: 1 used alike in both``
eco_unlike          spares_input against the        fail    ``spare_00_aoi21_0 used differently, its pins
                    unchanged final layout                  on other nets``
==================  ==============================  ======  =================================================

On the layouts of run ``release12-record`` the count found the 14 spares of
the change used alike in both revisions and nothing else changed in spare
use.

8 Mask layers of a metal-only change
====================================

Release 1.2 changes the function in the metal and via layers alone, by
rewiring spare cells on the routed database of release 1.1, and the
foundry must be given the masks that change. ``make gds_xor`` compares the
GDS of the changed layout (``GDS_XOR_NEW``) with the release GDS of its
revision (``GDS_XOR_BASE``) and writes its table to ``GDS_XOR_REPORT``.
``make gds_xor_auto`` does the same from the automotive layout. The check
is not part of ``own_checks``, because it needs the GDS of a change.

Every layer and datatype that either file holds under the top cell
``npdfe`` is XORed on the flattened top cell, in tiles of 100 um on four
threads. The differences are merged again after the tiles, so a polygon
cut by a tile edge is counted once. Layers are named from the kit's
KLayout layer table, which is read at run time. Texts are compared in the
cell that holds them. The instances of the top cell are compared by name,
master and transform, for every master that holds a frozen layer, which
takes in every standard cell, fill cell and macro but not the router's via
cells. Each layer falls into one of the classes below.

=======  ================================================  ==========
Class    Layers                                            Change
=======  ================================================  ==========
metal    Metal1 to Metal5, TopMetal1 and TopMetal2, every  may differ
         datatype not named below
via      Via1 to Via4, TopVia1 and TopVia2                 may differ
fill     filler and nofill datatypes of the metal layers   may differ
port     pin, label and text datatypes of the metal and    identical
         via layers
base     every other layer of the kit's table, boundary    identical
         datatypes included
=======  ================================================  ==========

The port datatypes are held identical because they carry the block's
ports, which the chip connects to and which a fix inside the block never
moves. The check fails when a port or base layer differs, when a placed
cell is added, removed, moved or resized, when a layer is outside the
kit's table, and when a file is missing or unreadable, lacks the top cell
or has other database units.

8.1 Cases
---------

``tests/checks/gds_xor_cases.py`` writes altered copies of a GDS, and
``bash tests/checks/gds_xor.sh`` runs the check on each of them against the
original. The inputs were the release 1.1 GDS of both revisions, from the
layouts of run ``release11-record``, given as ``CONSUMER_GDS`` and
``AUTOMOTIVE_GDS``.

==========  ===============  ============
Revision    File             sha256
==========  ===============  ============
consumer    ``6_final.gds``  bbdfaeaae884
automotive  ``6_final.gds``  a9a79357c107
==========  ===============  ============

The script ran the 11 cases of the following table on commit 5b9c505 on
2026-12-21, in 14.6 minutes with four threads, and each gave the verdict
and the lines that it expects. The machine was shared, with a load of 17
to 20 on 15 cores, so the times are upper figures.

========  ==================================  =======  ======  ===================================================
Case      Copy                                Verdict  Time    Report
========  ==================================  =======  ======  ===================================================
inputs    no file                             fail     6 s     ``.../absent.gds is missing``
text      a text file                         fail     6 s     ``cannot read new ...: Stream has unknown format``
renamed   top cell renamed                    fail     8 s     ``has no top cell npdfe``
stranger  a box on 255/0                      fail     9 s     ``layers outside the kit's table cannot be
                                                               classified: 255/0``
same      written again, unchanged            pass     131 s   ``no layer and no placed cell differs``
metal2    a 0.2 x 6 um box on Metal2          pass     123 s   ``1 metal, via or fill layer changed
                                                               (Metal2.drawing)``
wiring    a Via1 cell placed, a 2 x 2 um      pass     126 s   ``4 metal, via or fill layers changed
          box on Metal3.filler (30/22)                         (Metal1.drawing, Metal2.drawing, Via1.drawing,
                                                               Metal3.filler)``
moved     ``_1566_`` (``sg13g2_inv_1``)       fail     109 s   ``6 frozen layers differ (Activ.drawing,
          4.8 um east                                          GatPoly.drawing, Cont.drawing, Metal1.pin,
                                                               pSD.drawing, NWell.drawing); instances moved 1``
pin       one Metal3 block pin 1 um north     fail     116 s   ``1 frozen layer differs (Metal3.pin)``
label     one Metal3 port label renamed       fail     106 s   ``1 frozen layer differs (Metal3.text)``
release   automotive against consumer         fail     105 s   see section 8.2
========  ==================================  =======  ======  ===================================================

The moved cell is also named in the report, as
``moved: _1566_ sg13g2_inv_1 from (641.28, 170.1) m0 to (646.08, 170.1) m0``.
A full comparison took 5 to 9 s to read both files, 4 to 7 s for the
instances and 93 to 107 s for the XOR, in about 490 MB.

8.2 Release 1.1 revisions
-------------------------

The automotive revision adds and resizes hold cells, so against the
consumer GDS it must fail, and it does. The layers that differ are listed
below.

===============  =====  =====  ========  ========
Layer            GDS    Class  Polygons  Area um2
===============  =====  =====  ========  ========
Activ.drawing    1/0    base   36        41.098
GatPoly.drawing  5/0    base   31        40.447
Cont.drawing     6/0    base   189       4.658
Metal1.drawing   8/0    metal  78        29.021
Metal1.pin       8/2    port   30        5.140
Metal2.drawing   10/0   metal  43        92.462
Via1.drawing     19/0   via    32        1.155
Via2.drawing     29/0   via    46        1.661
Metal3.drawing   30/0   metal  42        25.300
Via3.drawing     49/0   via    26        0.939
Metal4.drawing   50/0   metal  16        309.760
Via4.drawing     66/0   via    4         0.144
Metal5.drawing   67/0   metal  2         2.016
===============  =====  =====  ========  ========

The instance check found the 12 ``sg13g2_buf_1`` hold buffers
(``hold8549`` to ``hold8560``) and the two resized cells (``hold8052`` to
``sg13g2_dlygate4sd2_1``, ``rebuffer4440`` to ``sg13g2_buf_1``) of the
ECO, with the fill cells around them: 24 instances added, 16 removed and 4
resized in all. NWell and pSD are unchanged, because the buffers took the
places of fill cells with the same wells and implants. The same polygon
counts came out of KLayout's own XOR in tiled mode with healing.

8.3 Not checked
---------------

* No layout of release 1.2 exists yet, so neither target has run on a real
  metal-only change.
* The flow's GDS holds no density fill, so the fill class was seen only on
  the box of the wiring case.
* Texts are compared cell by cell, not flattened. A label moved with its
  cell shows through the instance check.
* Only the instances of the top cell are compared. Changes inside a macro
  or cell are left to the XOR.
* The cases are not part of CI. They need a routed GDS, take about 15
  minutes on four threads and write about 360 MB under
  ``build/gds_xor_cases``.
