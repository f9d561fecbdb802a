=========================================
npdfe clock tree, route and GDS
=========================================

1 Design
========

This record covers the first full pass of ``npdfe`` at ``LANES = 10``
through the clock tree, routing, fill and GDS, and the two passes that
mended what sign-off found in it, all on 2026-12-20. Each starts from the
synthesized netlist with sha256 ``94701c4821ff`` (32,895 cells), on top of
commit ``4e64f3c`` with the new layout stages. The passes are listed below
by the sha256 of their final DEF.

====  ================  ==========================================================
Pass  Final DEF         Change
====  ================  ==========================================================
1     ``88b01e7c9404``  first full pass
2     ``bc50ba53b9d7``  port buffers, repair of ``test_mode`` and ``scan_en``
                        nets, 25 % slew margin, hold margin 0.17 ns on the
                        global route
3     ``87e81d7ef078``  constraints with shift-mode resets and crossing bounds
                        from registers, both modes timed in the flow, setup
                        margin 0.15 ns on the global route
====  ================  ==========================================================

The third pass is the one in the build folder. The flow is repeatable bit
for bit: the second and third passes each gave the same DEF in two build
folders. The third pass took the wall times below on 8 threads, while
sign-off ran beside it.

=================  =========  ============================================
Stage              Time       Work
=================  =========  ============================================
floorplan          2 s        outline, macros, pins, scan swap, grid
place              11 s       placement, scan chains, repair
cts (``4_cts``)    45 s       port buffers, trunk, trees, repair
route              47 s       global route, repair, antennas, detailed
                              route, extraction, reports
finish             2 s        fill cells, supply connections, views
gds                8 s        stream and merge of cell and macro layouts
=================  =========  ============================================

2 Clock tree
============

The trunk and trees are built as in the trial. Five ``sg13g2_buf_16``,
221 um apart at y = 603 um, carry ``clk`` from its west pin to the middle
of the band, and the tree builder makes one tree through the six root gates
below the last of them, with clusters of at most 8 sinks and a skew limit of
0.3 ns. The SRAM clock pins are sinks of the same tree as the registers.
The constraints are read again with the tree built, so that the port
budgets count from the mean clock arrival. Setup is then repaired, and hold
at both corners with a margin of 0.1 ns.

The trial and the final trees compare as follows. Arrivals are late
arrivals at the slow corner on placement estimates, in ns.

==========================================  =============  =============  =============
Figure                                      Trial          Pass 1         Pass 3
==========================================  =============  =============  =============
``clk`` insertion                           1.847          1.847          1.973
``clk`` spread at registers and macros      0.338          0.338          0.268
``clk`` macro clock pins                    --             1.509-1.725    1.704-1.809
``hclk`` insertion, spread                  --             0.679, 0.030   0.671, 0.024
Setup WNS after the tree                    -0.185         -0.185         -0.065
Hold WNS after the tree, slow and fast      -0.234,        -0.234,        -0.297,
                                            -0.080         -0.080         -0.123
Hold WNS after the tree, shift              --             --             -0.493
Hold cells                                  98             129            104
Setup WNS after repair                      +0.891         +0.855         +0.003
Hold WNS after repair, slow and fast        +0.126,        +0.126,        +0.129,
                                            +0.100         +0.101         +0.100
==========================================  =============  =============  =============

Sign-off read 1.724 ns of insertion, 0.118 ns of skew and 63 ps of clock
slew on the routed first pass, and 1.828 ns, 0.174 ns and 67 ps on the
third, against the specification's 2.7 ns and 0.6 ns. The worst setup path
of the third pass after its tree is the bound of ``rst_n`` and ``hresetn``
into the reset synchronizers, which the port buffers lengthen, and not a
register path.

3 Global route
==============

Signals and clocks are routed on Metal2 to Metal5, with Metal1 left to the
rails and pin access. The capacity of Metal2 to Metal5 is cut by 0.65, 0.5,
0.15 and 0.15. The first pass routed with no overflow, as the router
reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          160545         47995           29.90%             0 /  0 /  0
    Metal3          277414         67412           24.30%             0 /  0 /  0
    Metal4          389432         75708           19.44%             0 /  0 /  0
    Metal5          495411         47544            9.60%             0 /  0 /  0
    Total          1322802        238659           18.04%             0 /  0 /  0

The tightest gcells, at (1,440, 418) um east of the band's middle, are at
103 % of what detailed routing can fill (98 % in the third pass), and no
part of the die is above 100 %. The global route has 2.45 m of wire.

Timing on the global route and after one round of repair there is given
below (ns). The third pass's setup WNS is again the reset bound into the
synchronizers.

===========================================  ==============  ==============
Figure                                       Pass 1          Pass 3
===========================================  ==============  ==============
Overflow                                     0               0
Setup WNS on the global route                +0.835          +0.063
Hold WNS on the global route, slow and fast  -0.105, -0.045  +0.009, +0.016
Cells added by repair                        274             1,166
Setup WNS after repair                       +0.438          +0.041
Hold WNS after repair, slow and fast         +0.217, +0.100  +0.365, +0.170
Hold WNS after repair, shift                 --              +0.094
===========================================  ==============  ==============

The stage stops before detailed routing if setup WNS after repair is below
-0.2 ns. No pass came near that bar.

4 Antennas and detailed route
=============================

The first pass found 7 nets over the antenna ratios on the global route,
and 10 diodes (``sg13g2_antennanp``) were placed at a ratio margin of 20 %.
The detailed router added 45 bridges on 44 nets and one more diode. It
ended with no violation after its third iteration (180, 5, 0), and the
antenna check on the routed design found none. The third pass needed no
diode and 31 bridges, and also ended clean. Sign-off's antenna and routing
checks passed on the first pass, with 0 router violations and 1.744 m of
signal wire (Metal2 0.50 m, Metal3 0.56 m, Metal4 0.43 m, Metal5 0.26 m,
nothing above).

5 Timing
========

Timing on the extracted wires of the route stage, and as sign-off read it
with its own extraction, is given below (ns). Setup is the worst of all
path groups in the functional mode at the slow corner.

=========================  ==============  ==============  ==============
Figure                     Pass 1,         Pass 1,         Pass 3,
                           route stage     sign-off        sign-off
=========================  ==============  ==============  ==============
Setup WNS                  +0.573          +0.532          +0.056
Setup TNS                  0               0               0
Hold WNS, slow             +0.079          +0.104          +0.260
Hold WNS, typical          --              +0.047          +0.133
Hold WNS, fast             +0.028          -0.002          +0.060
Hold WNS, shift, fast      --              -0.002          +0.060
Setup WNS, shift, slow     --              -7.781          +6.223
=========================  ==============  ==============  ==============

Sign-off reads fast-corner hold 0.03 ns below the flow's extraction. The
one endpoint that missed in the first pass was ``u_dly_f1.u_ram/A_DIN[16]``,
launched from ``u_writer.write_word[16]``. In the third pass the worst
setup slack is the recovery of ``u_rst_xclk.first_stage`` from ``hresetn``
(+0.056 ns). The worst register path, into ``u_predictor.product[2][24]``,
has +0.42 ns on the route stage's extraction.

6 Area
======

The figures of the first and third passes are listed below. Utilization is
cells without fill plus the macros, over the core.

=============================  ============  ============
Figure                         Pass 1        Pass 3
=============================  ============  ============
Cells without fill             38,115        39,220
Cell area                      668,216 um2   676,494 um2
Macro area                     390,487 um2   390,487 um2
Utilization                    50.0 %        50.4 %
=============================  ============  ============

7 Automotive count
==================

The automotive revision adds 20 ps of hold uncertainty and lowers the
slew limit to 0.75 ns, by an ECO that may touch 3 % of the instances
(design review, DR-12). The endpoints and nets that would miss were counted
with sign-off's own parasitics and the hold uncertainty raised to 60 ps, as
below.

==================================  ===========  ===========
Count                               Pass 1       Pass 3
==================================  ===========  ===========
Hold endpoints that would miss      2            0
of them SRAM inputs                 2            0
Nets over 0.75 ns of slew           2            0
Instances                           38,121       39,226
3 % of the instances                1,143        1,176
==================================  ===========  ===========

The two hold endpoints of the first pass are SRAM data and address inputs
(worst -0.022 ns at ``u_dly_f1.u_ram/A_DIN[16]``). The two nets are the
``test_mode`` branches to the root clock gates (section 8). In the third
pass fast-corner hold stays at +0.039 ns with 60 ps of uncertainty, and no
net is over 0.75 ns, so the ECO has room to spare. The route stage's own
count in the first pass read 0 nets, because it missed the nets that case
analysis holds constant. It now lifts that case analysis for the count.

8 Faults found by sign-off and their fixes
==========================================

The whole sign-off run on the first pass (first whole sign-off record)
failed three items that belong to the layout. Each was mended in a copy of
the stages and then moved into the build folder.

Hold at the SRAM inputs. The fast-corner hold of
``u_dly_f1.u_ram/A_DIN[16]`` missed by 2 ps. Slack there fell by about
0.07 ns from the global route to extracted wires, and by 0.03 ns more in
sign-off. The repair on the global route now aims at 0.17 ns of hold slack
(``ROUTE_HOLD_MARGIN``) instead of 0.1 ns.

Slew on ``test_mode``. Thirteen pins were over the 1.0 ns slew limit::

    u_cg_acc.u_gate/SCE          1.000000    1.371326   -0.371326 (VIOLATED)
    u_cg_update1.u_gate/SCE      1.000000    1.369734   -0.369734 (VIOLATED)

One ``sg13g2_buf_1`` drove five clock gates spread over 840 um. The
functional constraints hold ``test_mode`` and ``scan_en`` by case analysis,
and the timer then gives their nets no parasitics, so repair saw a slew of
0.08 ns where there was 1.85 ns. The cts and route stages now lift that case
analysis, estimate again and repair limits, with 25 % of margin on the slew
limit (``SLEW_MARGIN``). The constraints are read again afterwards.

Port buffers. One hundred ports reached logic without a buffer. The cts
stage now buffers every port but the clocks (128 buffers), checks that
each input then drives a single buffer, adds one more at the pin where
repair split the net again (``hresetn``), and keeps every port net from
later repairs.

The constraints were changed after the second pass, so that shift mode
times the resets as data with the test budget and the crossing bounds start
at registers. Sign-off then found shift-mode hold on ``scan_en`` (-0.820 ns,
92 endpoints) and shift-mode removal of ``hresetn`` into ``u_rst_xclk``
(-0.450 ns), which the flow had not timed. The cts and route stages now
read both modes, each at both corners, so that every repair sees them. The
hold cells that this put on the path from ``rst_n`` took the functional
bound of that path to -0.036 ns, and the repair on the global route now
keeps 0.15 ns of setup margin (``ROUTE_SETUP_MARGIN``).

The items before and after are listed below. The second and third passes
were first checked with ``--only`` runs on sign-off's extraction, and the
third then by a whole run.

=================================  =====================  ==================  ==================
Item                               Pass 1                 Pass 2              Pass 3
=================================  =====================  ==================  ==================
hold/func/fast_1p32V_m40C          -0.002 ns, 1 endpoint  +0.051 ns           +0.060 ns
slew/func/slow_1p08V_125C          13 pins, 1.371 ns      pass                pass
port_buffers                       100 ports              pass                pass
hold/shift/slow_1p08V_125C         pass                   -0.820 ns (a)       +0.260 ns
removal/shift/slow_1p08V_125C      pass                   -0.450 ns (a)       pass
recovery/func/slow_1p08V_125C      +0.912 ns              -0.036 ns (b)       +0.056 ns
=================================  =====================  ==================  ==================

Figures marked (a) were read on the second pass's layout with the changed
constraints, and (b) on an intermediate layout that timed both modes but
kept no setup margin on the global route.

9 Not run and open
==================

Static IR drop was analysed by sign-off only, at feed points assumed for
the chip's TopMetal2 straps (100 um pitch). The router's DRC count covers
the technology LEF's rules, and KLayout's DRC and LVS of the GDS ran in
sign-off. The reset bound into the synchronizers is the thinnest setup
margin left (+0.056 ns at sign-off).
