=========================================
npdfe automotive ECO
=========================================

1 Runs
======

The automotive revision of ``npdfe`` is an ECO on the consumer routed
database. It must reach 60 ps of hold uncertainty and a 0.75 ns transition
limit in both modes, with cells added or resized in at most 3 % of the
instances, the clock tree, macros and registers in place, and setup slack
not below zero. The ECO stage (``flow/eco.tcl``, ``make eco``) reads the
consumer's ``6_final.odb`` and writes ``build/eco`` with the same file
names.

The revision that ships was built in run ``release-record`` of 2026-12-21,
the clean-checkout ``make signoff`` of commit ``89fa7db``
(``runs/signoff_release.rst``), on the consumer DEF ``28b4bcb63c3c`` of the
same run (38,491 instances without fill). Its DEF is ``7c15aeeef553``. The
ECO stage of commit ``31028cd``, which moves two repair options of the
router's tool into its make include, gave the same DEF on the same
consumer database. The stage was written and tried first on the consumer
database of commit ``e816805``, before the fixes of review findings R3-4 and
R3-5 (section 9).

2 Method
========

The stage extracts the routed wires with the kit's rules and reads them
at both corners, with the capacitance scaled by 1.12 for the slow corner
and 0.88 for the fast one, as sign-off does. It then marks every clock
net, every cell on one, the registers and the macros dont_touch, removes
the fill, opens an incremental global route and repairs transition (5 %
margin), hold (0.02 ns margin) and setup (no margin, few cells, no cell
moves, no pin swaps, no logic rebuilt, no buffer removed). Cells that kept
their master are locked around ``detailed_placement``. The wires of every
net of a new, resized or moved cell are removed, the global route is
closed and the router routes what is open. Antennas are checked and would
be repaired up to three rounds. Fill and supply connections follow as in
the consumer's finish, and the GDS is merged by the same script.

On the first databases (section 9) the extraction of the stage agreed
with sign-off, as the table below shows. Slacks are the worst of both
modes, in ns. In the release run the stage read setup +1.004 ns and hold
+0.087 ns at 60 ps on the ECO, against +1.070 and +0.090 ns from
sign-off, so the stage stayed on the safe side by 66 and 3 ps.

=============================  ==============  ==============  ===========
Figure                         ECO stage       Sign-off        Difference
=============================  ==============  ==============  ===========
Consumer, setup, slow          +0.071          +0.065          6 ps
Consumer, hold at 40 ps, fast  +0.078          +0.075          3 ps
ECO, setup, slow               +0.071          +0.065          6 ps
ECO, hold at 60 ps, fast       +0.085          +0.082          3 ps
ECO, worst transition, slow    0.678           0.6785          0
=============================  ==============  ==============  ===========

On those databases both read the same worst setup path, the 7.5 ns bound
of ``hresetn`` into ``u_rst_xclk`` (recovery), which the fix of R3-4
removed. Sign-off takes the mean ``hclk`` arrival for the
port budget 7 ps later (0.638 ns against 0.631 ns) and gives the port net
4 ps, which is the whole difference. The worst hold ends differ: sign-off
reads ``u_dly_f1.u_ram/A_ADDR[3]`` at +0.082 ns, which the stage reads at
+0.089 ns, and ``u_coef0.u_ram/B_ADDR[2]`` at +0.088 ns, which the stage
reads at +0.086 ns. At single SRAM address pins the two differ by up to
7 ps either way, well inside the 20 ps repair margin.

3 Fixes by class
================

At 60 ps the consumer database of the release already met hold with
+0.053 ns at the fast corner, on the address inputs of the delay-line
SRAMs, and no net was over 0.75 ns. No end was under the repair margin of
0.02 ns. Hold repair still padded the narrowest ends at SRAM address pins
with 8 buffers, and resized one hold cell of the consumer flow
(``hold7864``, to ``sg13g2_dlygate4sd3_1``). No cell was moved. The table
gives, by the class of the pins that each changed cell drives, the ends
under the margin, the worst hold slack at 60 ps over both modes and
corners before and after (ns), and the cells changed, as the change count
of the release run printed them.

=================================  =========  ======  ======  =====  =======  =====
Class                              To repair  Before  After   Added  Resized  Moved
=================================  =========  ======  ======  =====  =======  =====
Root clock-gate enables (u_cg_*)   0          +0.504  +0.504  0      0        0
SRAM inputs                        0          +0.053  +0.087  8      0        0
Reset paths                        0          +0.165  +0.165  0      0        0
Other                              0          +0.117  +0.117  0      1        0
All                                0                          8      1        0
=================================  =========  ======  ======  =====  =======  =====

4 Results
=========

The figures of the consumer database and of the ECO, both at the
automotive figures, are compared below, as the stage's own extraction gave
them in the release run. Sign-off's figures follow in section 6.

=================================  ==============  ==============
Figure                             Consumer        ECO
=================================  ==============  ==============
Setup WNS, func, slow              +1.004 ns       +1.004 ns
Setup WNS, func, fast              +1.940 ns       +1.940 ns
Setup WNS, shift, slow             +6.333 ns       +6.333 ns
Setup WNS, shift, fast             +7.039 ns       +7.039 ns
Hold WNS at 60 ps, func, slow      +0.287 ns       +0.302 ns
Hold WNS at 60 ps, func, fast      +0.053 ns       +0.087 ns
Hold WNS at 60 ps, shift, slow     +0.287 ns       +0.302 ns
Hold WNS at 60 ps, shift, fast     +0.053 ns       +0.087 ns
Worst transition, slow             0.629 ns        0.629 ns
Nets over 0.75 ns                  0               0
Instances changed                  --              9 (0.02 %, limit 1,155)
Hold cells                         673, 0.95 %     681, 0.96 %
                                   of cell area    of cell area
Router and antenna violations      0, 0            0, 0
Cell area                          672,587 um2     672,647 um2
=================================  ==============  ==============

5 Change count
==============

``checks/eco_count.py`` compares the ECO DEF with the consumer DEF, fill
aside. It fails above 3 % of the consumer's instances, on any removed
cell, on any added, removed, resized or moved register, macro or cell of a
clock net, on a clock-net connection that differs, and at a hold-cell
share of 8 % or more. It was seen to fail on four bad inputs, made from
the ECO DEF of the first runs (section 9):

* a copy of the ECO DEF with ``u_acc.acc[0]`` moved by one site::

      fault: register u_acc.acc\[0\]$_DFFE_PN0P_ moved
      OWN FAIL eco_count 1 faults; 6 cells changed against 1163 (3 % of 38,782), 0.02 %; hold cells 0.99 % of cell area

* a copy with the clock buffer ``clkbuf_0_u_acc__0004_`` made
  ``sg13g2_buf_8``::

      fault: clock-tree cell clkbuf_0_u_acc__0004_ resized

* the ECO DEF against a budget of 0.01 % (``ECO_BUDGET_PCT=0.01``)::

      fault: 5 cells changed, over 4 (0.01 % of 38,782)

* the ECO DEF against a hold-cell limit of 0.9 %::

      fault: hold cells are 0.99 % of cell area (limit under 0.9 %)

A trial of the stage with a hold margin of 0.15 ns and a transition margin
of 15 % (``build/eco_trial``) exercised the repair at a real load: 880
cells added and 57 resized (2.42 % of the instances, 803 of them on
``other`` ends and 75 at SRAM inputs), 114 nets unwired and routed again
with no router or antenna violation, setup WNS +0.071 ns and hold WNS
+0.157 ns. The count passed with a hold-cell share of 1.99 %. That trial
was not signed off.

6 Sign-off
==========

The whole run of ``signoff/npdfe_auto.toml`` in run ``release-record``
gave SIGNOFF PASS with ``--record``::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npdfe_auto: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to ports, pins, pin order, outline,
clock tree or logic (8 cells added, 1 resized, 0 moved, 0 removed,
20 nets rerouted). The equiv and rtl checks proved the ECO netlist against
the synthesized netlist and the RTL, and DRC, LVS and antennas were clean.
Its figures at 60 ps are given below, in ns.

==========  =======================  ==============  ==============
Mode        Corner                   Setup WNS       Hold WNS
==========  =======================  ==============  ==============
func        slow (1.08 V, 125 C)     +1.070          +0.295
func        fast (1.32 V, -40 C)     +1.927          +0.090
shift       slow                     +6.335          +0.295
shift       fast                     +7.038          +0.090
==========  =======================  ==============  ==============

The release bars on the same layout are recorded in
``runs/signoff_release.rst``, section 5.

7 Own checks
============

``make own_checks_auto`` ran the checks of ``checks/own.mk`` on
``build/eco`` with the automotive constraints and the SPEF of the sign-off
run, then the change count. All passed in the release run:

===============  ===============================================================
Check            Result
===============  ===============================================================
``scan_shift``   8 chains, 5,463 flops, seeds 1 and 2
``xcheck``       no unknown control output after reset: RTL, synthesized, layout
``utilization``  52.18 % (52 +- 2 %)
``clock_tree``   ``clk`` skew 0.382 ns, insertion 1.818 ns; ``hclk`` 0.046 ns,
                 0.725 ns
``idle_power``   11.2 % of full load (limit 15 %)
``auto_count``   0 hold ends at 60 ps and 0 nets over 0.75 ns, at both corners
                 in both modes
``eco_count``    9 cells changed (0.02 %), hold cells 0.96 % of cell area
===============  ===============================================================

8 Not checked
=============

The trial at 0.15 ns of hold margin (section 5) was neither signed off nor
checked by the own checks. The hand-off views of the revision were later
compared with sign-off port by port (run ``views-check-r10-auto``). The ECO met the automotive figures with 9 cells, so the
stage's repair at a real load rests on that trial alone.

9 First runs
============

Before the fixes of R3-4 and R3-5, the stage ran on the consumer database
of commit ``e816805`` (DEF ``b1c09fe00b9c``). It added 5 cells (4 at SRAM
address pins, 1 after the ``rst_n`` input buffer), routed them clean and
gave DEF ``aff7fa887025``. The equivalence tool proved that netlist equal
to the RTL in 3 min 48 s. The first whole automotive sign-off on it failed
only on the record, because ``runs/signoff.csv`` had no row for
``npdfe_auto`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for npdfe_auto: run once with --record, and commit it
    SIGNOFF FAIL npdfe_auto (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its setup WNS was then +0.065 ns, on the reset bound that
``runs/reset_bounds.rst`` describes, and hold +0.082 ns at 60 ps. The run
with ``--record`` gave SIGNOFF PASS. A third run ended after its
placement check with no verdict and no exit status, while two other
sign-off runs shared the machine, and its log gives no cause. A fourth run
gave SIGNOFF PASS with the record compared. These figures were replaced in
``runs/signoff.csv`` by those of the release run.

10 Release 1.1
==============

In release 1.1 the stage ran on the consumer database with the spare
islands (DEF ``5cc7d352040f``, 38,987 instances without fill), first on
commit ``bb4b462`` and again in run ``release11-record`` on commit
``f5edc72``, whose automotive constraints read the consumer's. Both gave
the ECO DEF ``7bba2a86778c``. The spare cells are fixed and their gates and
tie nets are marked dont_touch, so repair left them alone, and the change
count found none of the 510 used, moved, resized or removed.

The consumer database met hold at 60 ps with +0.047 ns at the fast corner,
again at delay-line SRAM address pins, and no end was under the repair
margin. Hold repair padded SRAM address ends with 12 buffers and resized
two cells. The change count of the release run printed the classes below.

=================================  =========  ======  ======  =====  =======  =====
Class                              To repair  Before  After   Added  Resized  Moved
=================================  =========  ======  ======  =====  =======  =====
Root clock-gate enables (u_cg_*)   0          +0.506  +0.506  0      0        0
SRAM inputs                        0          +0.047  +0.088  12     2        0
Reset paths                        0          +0.168  +0.168  0      0        0
Other                              0          +0.120  +0.120  0      0        0
All                                0                          12     2        0
=================================  =========  ======  ======  =====  =======  =====

The ECO changed 14 instances (0.04 %, limit 1,170), and hold cells are
1.04 % of the cell area, against 1.03 % in the consumer layout. The stage
read setup +1.001 ns and hold +0.088 ns at 60 ps over both modes and
corners, the worst transition 0.679 ns at the slow corner, no router or
antenna violation, and sign-off read +1.069 ns and +0.086 ns
(``runs/signoff_release_1_1.rst``).
