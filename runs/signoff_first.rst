=========================================
npdfe first whole sign-off
=========================================

1 Design
========

The whole sign-off ran on 2026-12-20 on the first full layout pass of
``npdfe`` at ``LANES = 10`` (synthesized netlist sha256 ``94701c4821ff``,
final DEF sha256 ``88b01e7c9404``, on top of commit ``4e64f3c``), with the
consumer configuration and eight jobs. It took 40 min 19 s and ended::

    SIGNOFF FAIL npdfe (not signed off): 25 passed; failed: structure, crossings,
    slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The run was not recorded. Three of its faults were in the layout and were
mended in the flow (section 4). The others needed changes to the
constraints or to the sign-off configuration (section 5). A third whole run
on the mended layout, with the changed constraints and configuration,
ended open on the missing record alone (section 6).

2 Configuration
===============

Only the ``[power]`` table was extended for this run, with feed points for
the static IR-drop analysis. The chip's TopMetal2 straps run east and west
across the block's north-south TopMetal1 supply pins. They were taken at a
pitch of 100 um for each net, VDD at y = 50 + 100 k um and VSS at
y = 100 + 100 k um from the die's south edge. Each crossing with one of the
20 TopMetal1 straps of its net is a feed point, which gives 240 points on
VDD and 220 on VSS. The strap positions are those of the present outline
and move with it, so the points are now generated from the final DEF into
a file that the configuration includes. The ``[files]`` table already
named the synthesized netlist, the final DEF and the GDS at the paths that
the flow writes.

3 Verdict by check
==================

The outcome of each check is listed below, with the count of its items
that passed.

============  ======  ========  =================================================
Check         Result  Items     Figures and notes
============  ======  ========  =================================================
lock          pass    2 of 2
design        pass    14 of 14
bench         pass    16 of 16  12.0 cycles per symbol
coverage      pass    3 of 3    99.3 % of lines, 98.5 % of branches
mutants       pass    2 of 2    93.3 % caught, 75 % in control logic
gatesim       pass    24 of 24
size          pass    2 of 2    32,895 cells in the synthesized netlist
equiv         pass    6 of 6
rtl           pass    7 of 7    60 of 17,664 points rest on random runs
structure     fail    5 of 6    unread inputs
crossings     fail    2 of 4    no ``[[crossing]]`` entries
placement     pass    3 of 3    50.0 % utilization
macros        pass    11 of 11
grid          pass    7 of 7
routing       pass    6 of 6    0 router violations, 1.744 m of wire
antenna       pass    1 of 1
power         pass    4 of 4    82.2 mW in the workload
ir            pass    2 of 2    0.12 % (1.4 mV) at the feed points above
drc           pass    3 of 3    0 markers, with the kit's extra rules
lvs           pass    11 of 11  SRAMs compared at their pins
corners       pass    12 of 12
parasitics    pass    3 of 3
slack         fail    32 of 39  hold at an SRAM input, shift mode
clocks        pass    16 of 16  1.724 ns insertion, 0.118 ns skew
electrical    fail    16 of 19  slew on ``test_mode``, port buffers
sdc           pass    23 of 23
constrained   pass    19 of 19
exceptions    pass    3 of 3
goals         pass    1 of 1
record        error   0 of 1    run made without recording
============  ======  ========  =================================================

4 Faults of the layout
======================

Three items failed on the layout itself. The cause and fix of each are
given in the route run record, section 8, and they are summarized here.

Hold at an SRAM input. One endpoint missed at the fast corner in both
modes::

    fail hold/func/fast_1p32V_m40C: -0.002046 ns (at least 0),
      u_writer.write_word[16]$_DFFE_PN0P_/Q to u_dly_f1.u_ram/A_DIN[16];
      1 of 11479 endpoints miss

The flow's own extraction had read +0.028 ns there. The hold margin of the
repair on the global route was raised from 0.1 to 0.17 ns.

Slew on ``test_mode``. Thirteen clock-gate test pins were over the 1.0 ns
limit at the slow corner, worst ``u_cg_acc.u_gate/SCE`` at 1.371 ns. The
flow's repair had not seen these nets, which case analysis holds constant.

Port buffers. One hundred ports met logic with no buffer between, from
``haddr[0]`` on. The flow now buffers every port but the clocks.

After these fixes the second pass passed the items for hold, slew and the
port buffers, with fast-corner hold at +0.051 ns and no pin over the slew
limit (``--only slack,electrical``).

5 Faults outside the layout
===========================

The items below fail for reasons that no layout can mend.

Setup in shift mode. Every scan enable pin misses at all three corners::

    fail setup/shift/slow_1p08V_125C: -7.7807 ns (at least 0),
      scan_en to u_ahb.h_cfg_wdog[14]$_DFFE_PN0P_/SCE; 5460 of 16946 endpoints miss

In shift ``scan_en`` has an input delay of 10 ns on ``clk`` and, added, on
``hclk``. The crossing bounds (``set_max_delay 7.5 -ignore_clock_latency``
between ``clk`` and ``hclk``) then apply to the path from its ``clk`` delay
into the ``hclk`` flops, and from its ``hclk`` delay into the ``clk``
flops. The path starts after 1.81 ns of reference latency and 10 ns of
input delay, against a required time of 7.08 ns. The constraints must keep
the crossing bounds off the scan enable, for example by a false path from
``scan_en`` to the other clock of each input delay, with its reason.

Recovery in shift mode. Resets from ``rst_n`` miss at the slow and typical
corners::

    fail recovery/shift/slow_1p08V_125C: -3.4142 ns (at least 0),
      rst_n to u_bank0.g_lane[3].sum_q[7]$_DFF_PN0_/RESET_B; 5235 of 5460 endpoints miss
    fail recovery/shift/typ_1p20V_25C: -0.58454 ns (at least 0), 742 of 5460 endpoints miss

In shift ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches every flop through the reset tree. The bound of 7.5 ns from the
port includes its 3.4 ns input delay, which counts from a reference pin
1.75 ns into the tree. That leaves about 2.05 ns from the pin to 5,460
flops across the band, where the reset tree takes about 5 ns (1.1 ns to the
bypass multiplexer and 4.1 ns below it). The limits allow no bound over
7.5 ns, so the constraints must time ``rst_n`` in shift against the 40 ns
test clock with its port budget, rather than by the functional bound.

Unread inputs. Six inputs are not read and are not listed under
``[[allow]]``: ``htrans[0]``, ``hwdata[31:28]`` and ``in_data[10]``. The
configuration needs an entry with the reason for each.

Crossings. The configuration has no ``[[crossing]]`` entries, so all 298
crossings in func and 5,968 in shift are unlisted. In shift the reset
bypass carries ``rst_n`` and ``hresetn`` to every flop, which needs entries
of its own for that mode.

Record. No row for ``npdfe`` stands in the run table of sign-off, because
this run was made without recording.

6 Later runs
============

A second whole run on the second layout pass (final DEF sha256
``bc50ba53b9d7``) took 40 min 1 s and failed on structure, crossings, the
shift-mode slack items of section 5 and the record, with every layout item
passing.

The constraints and the sign-off configuration were then changed. Shift
mode now times both resets as data with the test budget against each clock,
and the crossing bounds start at registers, so that ``scan_en`` is timed
against its own input delays. The configuration lists the crossings and
the unread inputs with their reasons. The changed constraints brought new
shift-mode hold misses on ``scan_en`` and removal misses on ``hresetn``,
which the flow then repaired by timing both modes (route run record,
section 8).

The third whole run, on the third layout pass (final DEF sha256
``87e81d7ef078``), took 36 min 21 s and ended::

    SIGNOFF OPEN npdfe (not signed off): 29 passed; open: record; not applicable:
    frozen, rebuilt, levels, faults

Its main figures are listed below.

=============================  ============================================
Figure                         Value
=============================  ============================================
Setup WNS                      +0.056 ns (recovery of ``u_rst_xclk`` from
                               ``hresetn``), func, slow
Hold WNS                       +0.060 ns, fast, both modes
Shift-mode setup WNS           +6.223 ns
Clock insertion, skew, slew    1.828 ns, 0.174 ns, 67 ps
Port skew                      0.098 ns
Cells, cell area               39,220, 676,494 um2
Utilization                    50.4 %
Signal wire                    1.737 m, 280,952 vias
Router and DRC markers         0, 0
Power in the workload          81.4 mW
Static IR drop                 0.11 % (1.3 mV)
Mutants caught                 96.7 %, 95 % in control logic
=============================  ============================================

7 Automotive figures
====================

With sign-off's parasitics of this run and the hold uncertainty raised to
60 ps, 2 endpoints would miss hold (SRAM inputs, worst -0.022 ns), and 2
nets are over 0.75 ns of slew (the ``test_mode`` branches), against 1,143
instances that the ECO may touch. After the second and third passes both
counts are 0.

8 Not checked
=============

Static IR drop rests on the assumed feed points, not on the chip's grid.
The SRAMs were checked as black boxes in LVS and by their Liberty views in
timing. No run was recorded, so the record item stays open.
