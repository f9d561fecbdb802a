==========================
npdfe integration notes
==========================

1 Design
========

``npdfe`` is a hard block of 1,776 x 1,184 um in IHP SG13G2, built flat
with six of the kit's SRAM macros, a built-in self-test of them (section 7)
and clocked at 133 MHz. It is delivered in two revisions with the same
outline, pins, supplies and function. The consumer layout is built from
the RTL, and the automotive revision is an ECO of hold and slew cells on it
to tighter hold and transition limits (section 9). The long-echo
derivative ``npdfe_long`` (section 13) and the 160 MHz speed grade
``npdfe_fast`` (section 14) are delivered in the same two revisions.

This is release 5.2. All six revisions passed sign-off in run
``release52-record`` on commit ``cb58acc`` (run record of the release 5.2
sign-off), with the final DEFs below.

==============  ================  ================
Block           Consumer          Automotive
==============  ================  ================
``npdfe``       ``31356d8bf7f8``  ``f6e7538821d3``
``npdfe_long``  ``122238ccd9e5``  ``58bcb65d27de``
``npdfe_fast``  ``4b62cf608454``  ``e39003b5c7b1``
==============  ================  ================

Figures below name the run that made them, as recorded in ``runs/``.

2 Hand-off views
================

Each revision is handed over as eleven views in a folder of its own. They
are built from the layout folder, the SDC and the sign-off run of the
revision and are never committed. Release 3.0 adds the two models of the
scan shift to the nine views of release 2.0. The targets are listed below.

=====================  ==========================  ================================  ===============================  ==============================
Target                 Layout folder               Constraints                       Sign-off run                     Views
=====================  ==========================  ================================  ===============================  ==============================
``make views``         ``build/pnr``               ``constraints/npdfe.sdc``         ``build/signoff/npdfe/``         ``build/views/consumer/``
``make views_auto``    ``build/eco``               ``constraints/npdfe_auto.sdc``    ``build/signoff/npdfe_auto/``    ``build/views/automotive/``
=====================  ==========================  ================================  ===============================  ==============================

The folders and SDC can be given on the command line (``VIEW_PNR_DIR``,
``SDC_FILE`` and ``VIEW_SIGNOFF_DIR`` for the consumer, ``AUTO_PNR_DIR``,
``AUTO_SDC_FILE`` and ``AUTO_SIGNOFF_DIR`` for the automotive revision).
The views are written from the layout and its sign-off run as they stand,
so they follow that run, and are written again when a layout file, the
run's report or SPEF, an SDC that the revision reads or a view script
changes. Both targets fail when the sign-off run did not read the layout's
DEF, when its SPEF does not hold the nets and pins of the layout's netlist,
and when any view is missing or empty. The logs are in
``build/views/work/``. ``make views_check`` and ``make views_check_auto``
compare each revision's timing models of both modes port by port with the
flat timing of its sign-off run, and fail on a difference of more than
15 ps in setup or 10 ps in hold (run record of the hand-off views, sections
2, 3 and 9). Each folder holds the files below.

====================================  ==============================================================
File                                  Contents
====================================  ==============================================================
``npdfe.gds``                         layout, with the kit's cells and SRAMs merged, top cell ``npdfe``
``npdfe.lef``                         abstract, pins with antenna figures, obstructions on Metal1 to
                                      TopMetal1
``npdfe.v``                           netlist of the routed block, without fill
``npdfe_slow_1p08V_125C.lib``         timing model at the slow corner, with max RC
``npdfe_fast_1p32V_m40C.lib``         timing model at the fast corner, with min RC
``npdfe_shift_slow_1p08V_125C.lib``   timing model of the scan shift at the slow corner
``npdfe_shift_fast_1p32V_m40C.lib``   timing model of the scan shift at the fast corner
``npdfe_rcmax.spef``                  sign-off's parasitics, capacitance scaled by 1.12
``npdfe_rcmin.spef``                  sign-off's parasitics, capacitance scaled by 0.88
``npdfe_func.sdc``                    constraints of the functional mode
``npdfe_shift.sdc``                   constraints of the scan shift mode
====================================  ==============================================================

The SPEF files are those of the revision's sign-off run. Sign-off extracts
with the kit's nominal rules and the cut resistances of the technology LEF,
and scales every capacitance by 1.12 at its slow corner and by 0.88 at its
fast one through the SPEF's capacitance unit. Resistance is left nominal.
Each timing model is written from the SPEF of its corner, in a session of
its own with one corner loaded, so that it holds the parasitics of the
signed-off layout and the fast model holds the fast clock-to-output. The
models are written from the revision's SDC, in mode ``func`` and in mode
``shift``, without the port drivers, because a model would count the clock
port's driver into every arc. The SDC files are the revision's constraints
as sign-off reads them, drivers and loads included, written out flat. The
port budgets count from a register clock pin near the mean clock arrival,
which was chosen at the slow corner, so the files need none of the
project's variables or procedures.

3 Pin plan
==========

Signal pins are 0.2 um wide and 1.0 um deep, on Metal3 at the west and east
edges and on Metal4 at the north edge. The south edge has no pins. The
table below is generated from the routed DEF by ``flow/pin_table.py``
(``make pin_table``) and must not be edited by hand. Positions are pin
centres, in um from the south-west corner of the die, along the edge (y
on the west and east edges, x on the north edge). It holds for both
revisions, because the ECO moves no pin.

.. begin generated signal pins

=====  ==============  =========  ======  ==========  ============  ================
Edge   Port            Direction  Layer   Bit 0 (um)  Top bit (um)  Pitch (um)
=====  ==============  =========  ======  ==========  ============  ================
west   scan_in[7:0]    input      Metal3  202.02      977.76        110.46 to 110.88
west   scan_out[7:0]   output     Metal3  205.38      981.12        110.46 to 110.88
west   scan_en         input      Metal3  584.64      --            --
west   test_mode       input      Metal3  586.32      --            --
west   rst_n           input      Metal3  588.00      --            --
west   clk             input      Metal3  591.36      --            --
west   in_valid        input      Metal3  594.72      --            --
west   in_ready        output     Metal3  596.40      --            --
west   in_data[11:0]   input      Metal3  598.08      616.56        1.68
north  hclk            input      Metal4  1587.36     --            --
north  hresetn         input      Metal4  1589.28     --            --
north  hsel            input      Metal4  1591.20     --            --
north  hwrite          input      Metal4  1593.12     --            --
north  hready          input      Metal4  1595.04     --            --
north  hreadyout       output     Metal4  1596.96     --            --
north  hresp           output     Metal4  1598.88     --            --
north  htrans[1:0]     input      Metal4  1600.80     1602.72       1.92
north  hsize[2:0]      input      Metal4  1604.64     1608.48       1.92
north  haddr[11:0]     input      Metal4  1610.40     1631.52       1.92
north  hwdata[31:0]    input      Metal4  1633.44     1693.44       1.92 to 2.40
north  hrdata[31:0]    output     Metal4  1695.36     1754.88       1.92
east   out_valid       output     Metal3  576.24      --            --
east   out_ready       input      Metal3  577.92      --            --
east   out_data[15:0]  output     Metal3  579.60      604.80        1.68
=====  ==============  =========  ======  ==========  ============  ================

.. end generated signal pins

``scan_out[i]`` is placed 3.36 um north of ``scan_in[i]``. ``clk`` is at
the middle of the west edge, and the sample interface is just north of it,
facing the soft-symbol interface on the east edge.

4 Supplies
==========

``VDD`` and ``VSS`` are the block's only supply pins. They are TopMetal1
straps running north and south over the whole core, listed below as
generated from the same DEF. The macros' ``VDD!`` and ``VDDARRAY!`` are
joined to ``VDD`` inside the block. TopMetal2 is left free for the chip.

.. begin generated supply pins

===  =========  ======  ==========  =================  ==========  ================
Net  Layer      Straps  Width (um)  x of centres (um)  Pitch (um)  y extent (um)
===  =========  ======  ==========  =================  ==========  ================
VDD  TopMetal1  20      2.20        30.08 to 1753.76   90.72       11.12 to 1172.43
VSS  TopMetal1  19      2.20        75.44 to 1708.40   90.72       10.71 to 1172.02
===  =========  ======  ==========  =================  ==========  ================

.. end generated supply pins

The chip's TopMetal2 straps must cross the TopMetal1 pins and connect to
them at every crossing of the same net. The static IR drop of the block was
checked with the straps assumed below, each crossing with a pin of the same
net being a feed point. It was 0.09 % in run ``release30b-record``, against the
block's limit of 3 % per rail, which covers the drop from the TopMetal1 pins
to the cells. The drop of the chip's grid down to the pins adds to it.

=========  ==========================  ======================  ===========
Net        TopMetal2 straps assumed    Centres (um)            Feed points
=========  ==========================  ======================  ===========
``VDD``    east and west, 100 um       y = 50, 150 ... 1150    240
``VSS``    east and west, 100 um       y = 100, 200 ... 1100   209
=========  ==========================  ======================  ===========

A chip grid with a coarser TopMetal2 pitch over the block than this must be
checked again with its own feed points.

5 Clocks and resets
===================

The two clocks are asynchronous to each other. The chip must declare them
so, because every path between them inside the block is a handshake through
two-flop synchronizers. The clocks are listed below with the trees of run
``release30b-record`` (own check, slow corner).

========  =======================  ========  ======  =========  ========
Clock     Pin                      Function  Shift   Insertion  Skew
========  =======================  ========  ======  =========  ========
``clk``   west edge, y = 591.36    7.5 ns    40 ns   1.760 ns   0.321 ns
``hclk``  north edge, x = 1587.36  10 ns     40 ns   0.906 ns   0.051 ns
========  =======================  ========  ======  =========  ========

The sample and soft-symbol ports are timed against the mean clock arrival
at the block's registers, so the budgets outside the block (3.0 ns for the
samples, 3.4 ns for the soft symbols, 5.0 ns for the AHB-Lite ports) hold
with the block's insertion delay counted in. The chip's tree must allow for
that delay at the ports it times against the block.

The reset pins follow the rules below.

=============  ============================================================================
Pin            Rule
=============  ============================================================================
``rst_n``      May be asserted and released at any time, without regard to ``clk``. The
               ``clk`` domain is reset at once and released by the block's own two-flop
               synchronizer. ``in_ready`` and ``out_valid`` are low from the assertion,
               and ``in_ready`` stays low for the 256 cycles of the zero fill after the
               release. Taps loaded over the bus are lost and must be loaded again.
``hresetn``    May be asserted at any time, for the shortest time given below. It must
               be released on a rising edge of ``hclk``, as AHB-Lite requires, and arrive
               within the 5.0 ns bus budget, because the ``hclk`` registers take it
               without a synchronizer, so that a transfer in the first cycle after the
               release is seen.
``test_mode``  Held at 0 in function. At 1 it opens every clock gate and bypasses the
               reset synchronizers, for scan only.
=============  ============================================================================

Both resets also reach the other clock domain. ``rst_n`` and ``hresetn``
together clear the ``hclk`` side of the crossings, released by a
synchronizer on ``hclk``. ``hresetn`` enters the ``clk`` domain only through
a two-flop synchronizer, whose output clears the ``clk`` side of the
crossings and the tap access state on ``clk`` edges, so that a tap access
is abandoned only at a clock edge. ``hresetn`` must therefore stay asserted
for more than one ``clk`` period and for more than four ``clk`` periods
less three ``hclk`` periods (one ``hclk`` cycle at the nominal clocks).

6 Scan
======

Scan is full, with every flop a scan flop except the 28 spare flops
(section 10), which are on no chain and held in reset. In shift,
``test_mode`` is held at 1, which opens every clock gate and takes both
resets straight to the registers, and ``scan_en`` at 1 selects the chains.
Both clocks run at 25 MHz, and ``rst_n`` and ``hresetn`` are held high.
``scan_en`` is timed as data against both clocks, with 10 ns outside the
block. The chains are listed below as stitched in the placement stage of
run ``release30b-record`` and flushed by the own scan check of the same run.
The self-test controller's registers are on the ``clk`` chains like every
other register, and its BIST enables are held low while ``test_mode`` or
``scan_en`` is high.
Each chain stays in one clock domain and runs from ``scan_in[i]`` to
``scan_out[i]``.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      ``clk``   613
1      ``clk``   614
2      ``clk``   613
3      ``clk``   613
4      ``clk``   615
5      ``clk``   614
6      ``clk``   618
7      ``hclk``  284
=====  ========  =====

The 4,584 chained flops need 618 shift cycles a pattern, 24.7 us at
25 MHz. The shift constraints hold both resets at 1, so nothing times a
reset that the tester pulses during the shift.

7 Memory self-test
==================

The six macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (four
delay-line copies) and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two coefficient
memories). From release 3.0 a self-test controller in the block tests them
at the ``clk`` rate through their BIST ports (specification, section 11).
It is run and read over AHB-Lite through four registers at 0x040 to 0x04C
(interface document, section 6.2), so the chip needs no new pin. The
macros' pins are connected as listed below, where ``*`` stands for both
ports of the two-port macro.

=====================  ==========================  ==========================
Macro pins             Single-port                 Two-port
=====================  ==========================  ==========================
``*_DLY``              1                           1
``*_BM``               all ones                    all ones
``*_CLK``,             own gated clock             own gated clock
``*_BIST_CLK``
``A_BIST_EN``          self-test                   self-test
``B_BIST_EN``          --                          self-test
``A_BIST_*`` others    self-test (read and write)  self-test (read); WEN, DIN
                                                   and BM tied low
``B_BIST_*`` others    --                          self-test (write); REN tied
                                                   low, BM all ones
``A_REN``              inverse of ``A_WEN``        1
``A_WEN``              write strobe                0
``A_DIN``              write data                  0
``B_REN``              --                          0
``B_WEN``              --                          1
``B_DOUT``             --                          open
=====================  ==========================  ==========================

The chip's test program runs the test as follows, at any time after reset
(the automotive part at start-up, once ``HALTED`` has risen after the fill
that follows reset).

1. Stop the sample source, write ``CTRL.MODE`` = 0 (halt) and poll
   ``STATUS`` until ``HALTED`` reads 1.
2. Write ``MBIST_CTRL`` with the mask of memories, 0x3F for all six. OKAY
   means the test has started and ERROR that it was refused: the mode in
   force was not halt, ``HALTED`` was 0, a test was running or the mask
   was zero.
3. Poll ``MBIST_STATUS`` until ``BUSY`` reads 0, then check ``DONE`` = 1
   and ``FAIL`` = 0. ``FAILED`` names each memory that failed,
   ``MBIST_FAIL`` and ``MBIST_BITS`` the first failure: memory, write port,
   background, march element, address and the failing bits.
4. Load the taps if needed, since the test leaves them at their reset
   values, and write the mode to resume.

A test of all six memories in parallel keeps ``BUSY`` for 15,625 ``clk``
cycles, 117.2 us at 133.33 MHz, of which 15,360 cycles are memory
operations (March C- at six data backgrounds) and 256 the fill of the
delay lines and coefficient memories after it. Each self-test register
access takes at most 24 wait states. The test covers the cell arrays and
everything inside the macros that the BIST ports reach, for stuck-at,
transition and address decoder faults and couplings between words, and
couplings between bits of a word whose effect follows the triggering
write. It does not reach the functional inputs of the macros and their
selection inside the macro, the wiring to them, retention, or the
``*_DLY`` pins, which are tied to 1 as the kit's datasheet requires. The
logic around the memories is tested by scan.

``rst_n`` must be asserted when ``test_mode`` falls after scan, so that the
controller's requests clear before any BIST enable can rise. ``rst_n`` or
``hresetn`` during a test ends it: the memories return to their functional
ports, the block fills them as after reset, and the self-test registers
read 0.

8 Timing models and corners
===========================

A chip-level analysis uses the files below at each corner, with the
functional model in the functional mode and the shift model in the scan
shift.

=====================  ==============================  ====================================  ====================  ==================
Corner                 Functional model                Shift model                           Parasitics            Checks
=====================  ==============================  ====================================  ====================  ==================
slow, 1.08 V, 125 C    ``npdfe_slow_1p08V_125C.lib``   ``npdfe_shift_slow_1p08V_125C.lib``   ``npdfe_rcmax.spef``  setup, transition
fast, 1.32 V, -40 C    ``npdfe_fast_1p32V_m40C.lib``   ``npdfe_shift_fast_1p32V_m40C.lib``   ``npdfe_rcmin.spef``  hold
=====================  ==============================  ====================================  ====================  ==================

The fast models of the SRAMs in the kit are characterized at -55 C. The
block's fast model uses them as they are, with the cells at -40 C. No model
is written at the typical corner.

The models, written from sign-off's SPEF, were compared port by port with
sign-off's flat timing of the layouts of run ``release30b-record`` (run
record of the hand-off views), with each model in a wrapper under the
block's SDC of its mode, in the same run. The worst port slacks are given
below, in ns. In both modes every port agreed within 7.7 ps in setup and
5.5 ps in hold (consumer) and within 8.1 ps and 5.9 ps (automotive).

=============================  ==========  ========  ==========  ========
Check                          Consumer    Sign-off  Automotive  Sign-off
                               model                 model
=============================  ==========  ========  ==========  ========
setup at ports, slow, func     +2.0639     +2.0584   +2.0639     +2.0584
hold at ports, fast, func      +0.1429     +0.1448   +0.1229     +0.1248
setup at ports, slow, shift    +23.5350    +23.5350  +23.5350    +23.5350
hold at ports, fast, shift     +0.1429     +0.1448   +0.1229     +0.1248
=============================  ==========  ========  ==========  ========

Up to release 1.2 the views carried the router's own extraction, which
holds 4.0 % more capacitance than sign-off's, and their slow models were up
to 47.2 ps slower than sign-off at the AHB address inputs.

The models hold no drivers on the inputs, so the chip's own drivers count.
Each input that switches drives one buffer within 50 um of its pin, so a
driver outside sees that buffer's pin and a short wire, which is what the
models' lumped input capacitance describes.
``scan_en`` and ``test_mode`` have no arcs in the functional models,
because mode ``func`` holds both at 0. In the shift models ``scan_en`` has
setup and hold arcs against both clocks, and ``test_mode``, ``rst_n`` and
``hresetn`` have none, because the shift holds them at 1. ``rst_n`` and ``hresetn`` have checks against ``clk`` and
``hclk``. Those against the other domain's clock are the releases into the
block's synchronizers, which its SDC bounds to 7.5 ns with no hold check.
The model writer leaves out bounds that end at a clock, so these show as
ordinary setup and hold checks, which the chip's declaration of ``clk`` and
``hclk`` as asynchronous removes.

9 Revisions
===========

The two revisions differ only in the items below. Outline, pins, supplies,
macros, clock tree, flops, RTL and function are the same.

======================  =================================  =================================
Item                    Consumer                           Automotive
======================  =================================  =================================
Hold uncertainty        40 ps                              60 ps
Maximum transition      1.0 ns                             0.75 ns
Setup uncertainty       0.23 ns                            0.23 ns
Constraints             ``constraints/npdfe.sdc``          ``constraints/npdfe_auto.sdc``
Sign-off settings       ``signoff/npdfe.toml``             ``signoff/npdfe_auto.toml``
Layout                  routed database ``build/pnr``      ECO on it, ``build/eco``
ECO cells               none                               14 hold and slew cells added,
                                                           2 cells resized
Views                   ``build/views/consumer/``          ``build/views/automotive/``
======================  =================================  =================================

In run ``release30b-record`` the consumer layout had no hold endpoint at
60 ps of uncertainty and no net over 0.75 ns (own check). The ECO added 14
cells and resized two (16 of 38,778 instances, 0.04 %; hold cells 1.02 % of
the cell area), and its layout passed its own sign-off in the same run at
+0.776 ns of setup slack and +0.094 ns of hold slack at 60 ps, with the
frozen check against the consumer layout. It left the spare cells as they
were, so both revisions carry the same spares. Chips of both revisions use
the views of their own revision. The automotive models must not be
replaced by the consumer's, because they hold the ECO's cells and the
tighter transition limit.

10 Spare cells
==============

The consumer base layers hold 28 islands of spare cells, which the
automotive revision inherits unchanged. A change of function after the
masks are made can use them with new metal and via masks only. The
contents, the placement rules and the reasons are in the specification's
floorplan section. The islands are outlined on ``doc/spares.png``, drawn by
``make spares_picture`` from the final DEF of run ``release20-record``.

=================================  ============================================
Item                               Value
=================================  ============================================
Islands                            28: three around each of ``u_training``,
                                   ``u_sequencer``, ``u_ahb`` and ``u_cdc``,
                                   16 on a grid over the band where it has
                                   logic
Cells                              476, 5,842 um2, 0.97 % of the standard cells
Per island                         1 scan flop with reset, 2 inverters, 1 buffer,
                                   2 NAND2, 2 NOR2, 1 AND-OR-invert, 1 OR-AND-
                                   invert, 1 XOR2, 1 2:1 mux, 4 tie-low, 1 tie-high
Spare flops                        24 on ``clk``, 4 on ``hclk``, each on a leaf
                                   of its tree, held in reset, on no scan chain
Names                              ``spare_<island>_<type>_<n>``, tie nets
                                   ``spare_<island>_tie_<n>``
List                               ``build/pnr/reports/spares.tsv``
=================================  ============================================

A metal-only change is made and signed off as follows.

1. The change is written as a patch to the RTL in ``eco/<change>/rtl.patch``
   and as netlist edits in ``eco/<change>/edits.txt``, which name spare
   types, the nets that their pins join and the existing pins that move to
   new nets.
2. ``make spare_eco_plan SPARE_CHANGE=<change>`` prints the spare cells that
   the stage would take, the free ones of each type nearest to the nets of
   the change.
3. ``make spare_eco`` rewires the spare cells in the consumer's routed base,
   routes the opened nets incrementally, extracts, times both modes at both
   corners and writes the database, DEF, netlist and GDS to a folder of its
   own, with the slack of the paths through the cells taken. The stage
   fails if any other cell is added, moved, resized or removed, or if a pin
   outside the edits changes net. ``make spare_eco_auto`` does the same on
   the automotive base with the automotive constraints, and takes the same
   cells.
4. Sign-off checks each layout in a whole run whose frozen table keeps the
   base layers, placement, clock tree and netlist of the same revision's
   base apart from the cells taken and the moved pins, and a frozen run of
   the automotive layout against the consumer one shows that the revisions
   still differ by hold and slew cells alone. The own change count accepts
   spares used alike in both revisions and fails on any difference, and
   ``make gds_xor`` lists the masks that changed.

A change applies its patch to a copy of ``rtl/`` and is signed off by
``make spare_eco_signoff SPARE_CHANGE=<change>`` with six checks of
sign-off. The trial that does not ship (``eco/trial``) is recorded on the
layout of release 3.0 in the run record of the spare-cell ECO trial,
section 12: four cells of island 02, no cell moved, the changed netlist
proved equivalent and six sign-off checks passed. A change that ships
is then made in ``rtl/``, and ``make signoff`` signs off the changed layouts
whole. Release 1.2 made LOCK_LOST this way and rebuilt its base layers from
``rtl/`` with the change's patch taken out (commit ``333903f``). From
release 2.0 LOCK_LOST is ordinary RTL.

A used spare flop keeps its clock leaf. Its ``RESET_B`` goes to a branch of
its domain's reset tree and its ``D`` to the change. It is on no scan
chain, so the change's record lists it as not scanned.

11 Power
========

Power is sign-off's figure of the testbench's workload at the typical
corner, with the final netlist and its extracted parasitics, at the
signed-off period (run ``release30b-record``). Idle power is the own check's
figure for the idle window of the same run. Release 2.0's figures are those
of run ``release20-record``. The self-test's controller is clocked only
during a test, so neither figure holds a test.

=============================  ===========  ===========  ===========
Figure                         Release 2.0  Consumer     Automotive
=============================  ===========  ===========  ===========
Full load, total               66.87 mW     68.49 mW     68.50 mW
Standard cells                 42.75 mW     44.00 mW     44.01 mW
Six SRAM macros                24.11 mW     24.49 mW     24.49 mW
Clock tree, gates and nets     9.72 mW      10.00 mW     10.00 mW
Idle, standard cells           4.45 mW      4.39 mW      4.39 mW
Idle against full load         10.5 %       10.0 %       10.0 %
=============================  ===========  ===========  ===========

The full-load figure must be scaled for a workload other than one symbol
every 12 cycles, because the banks, updates and accumulators are gated off
between passes. Leakage is 9 uW at the typical corner. The power of each
unit against release 2.0 is in the run record of the release 3.0
sign-off, section 5.

LOCK_LOST, bit 4 of STATUS (interface document, section 6.1), which
release 1.2 made on spare cells, is part of the RTL of release 2.0 with the
same function. Its three flops are on the ``hclk`` chain.

12 Open items
=============

The items below are open at this hand-off.

* The static IR drop rests on the TopMetal2 straps assumed in section 4,
  which the chip's grid must confirm.
* No timing model is written at the typical corner or for scan capture.
* The memory self-test does not reach the functional inputs of the
  macros, the wiring to them, retention or the ``*_DLY`` pins, and misses a
  coupling between bits of one word that the simultaneous write overrides
  (section 7).
* ``rst_n`` must be asserted when ``test_mode`` falls (section 7).
* Two survivors of the mutation check, 90 and 97, are those of release
  2.0; 97 is argued equivalent but not proved (run record of the mutants).

13 Long-echo derivative
=======================

``npdfe_long`` is a hard block of 1,796.76 x 1,197.84 um with 288 taps
(specification, section 12). Its ports, their order and sides, supplies,
clocks, constraints and registers are those of ``npdfe``. Its pins stand
in the same windows, placed by the same scripts on its own outline, so
their coordinates differ and are read from its LEF. All of its views
carry the cell name ``npdfe_long`` and no generated cell shares a name
with a cell of ``npdfe`` of other contents, so one library can hold both
blocks. The RTL of the two blocks cannot be compiled into one simulation,
because their units and package share names. Software tells the blocks
apart by a read of 0x5E0 with ``STATUS.CLK_READY`` at 1 and
``MBIST_STATUS.BUSY`` at 0 (OKAY on ``npdfe_long``, ERROR on ``npdfe``).

Both revisions passed sign-off in the current release (section 1). The
figures of both from run ``release52-record`` are given in the table below.

=============================  ==================  ==================
Figure                         Consumer            Automotive
=============================  ==================  ==================
Power at full load             74.06 mW            74.06 mW
Setup slack, slow corner       +0.426 ns           +0.426 ns
Hold slack, fast corner        +0.063 ns at 40 ps  +0.083 ns at 60 ps
Clock insertion, skew          1.949, 0.346 ns     1.949, 0.346 ns
Static IR drop                 0.11 %              0.11 %
ECO cells                      --                  15 (0.03 %)
=============================  ==================  ==================

14 160 MHz speed grade
======================

``npdfe_fast`` is a hard block of 1,776 x 1,184 um that runs ``clk`` at
160 MHz (specification, section 13). Function, registers, ports, supplies,
macros and the RTL below the top are those of ``npdfe``, and its pins and
supply straps stand where sections 3 and 4 give them, which a comparison
of both final DEFs confirms. ``ID`` reads the same on both blocks, so
software takes the grade from the chip and not from a register. Every view
carries the cell name ``npdfe_fast``. The GDS was not checked for cells
that share a name with cells of ``npdfe`` of other contents, as was done
for the derivative, so a library that holds both blocks must be checked
for them.

14.1 Build and views
--------------------

``make TOP=npdfe_fast signoff`` builds the speed grade in
``build/npdfe_fast/``. It runs synthesis, layout and GDS, the automotive
ECO, both sign-off runs side by side with the frozen check of the
automotive layout against the consumer one, the own checks and the views.
The view targets and their folders are listed below.

==================================  ========================  ===================================  =============================================  ======================================
Target                              Layout folder             Constraints                          Sign-off run                                   Views
==================================  ========================  ===================================  =============================================  ======================================
``make TOP=npdfe_fast views``       ``build/npdfe_fast/pnr``  ``constraints/npdfe_fast.sdc``       ``build/npdfe_fast/signoff/npdfe_fast/``       ``build/npdfe_fast/views/consumer/``
``make TOP=npdfe_fast views_auto``  ``build/npdfe_fast/eco``  ``constraints/npdfe_fast_auto.sdc``  ``build/npdfe_fast/signoff/npdfe_fast_auto/``  ``build/npdfe_fast/views/automotive/``
==================================  ========================  ===================================  =============================================  ======================================

The sign-off settings are ``signoff/npdfe_fast.toml`` and
``signoff/npdfe_fast_auto.toml``, with the frozen check in
``signoff/npdfe_fast_auto_eco.toml``. Each folder holds the eleven files of
section 2 with ``npdfe_fast`` in place of ``npdfe`` (``npdfe_fast.gds``,
``npdfe_fast_slow_1p08V_125C.lib``, ``npdfe_fast_fast_1p32V_m40C.lib`` and
so on). The models are written and compared with sign-off as sections 2
and 8 describe.

14.2 Clocks and resets
----------------------

The clocks are listed below. The insertion delay and skew of both trees
are in the run record of the speed grade's closure, against the targets of
2.7 ns and 0.6 ns.

========  =======================  ========  ======
Clock     Pin                      Function  Shift
========  =======================  ========  ======
``clk``   west edge, y = 591.36    6.25 ns   40 ns
``hclk``  north edge, x = 1587.36  10 ns     40 ns
========  =======================  ========  ======

``hclk`` drives one buffer beside its pin, which feeds the tree and a
branch of its own to the ``rst_n`` synchronizer on the west edge. The
sample, soft-symbol and AHB-Lite budgets are those of section 5 in ns
(3.0, 3.4 and 5.0 ns), counted from the mean clock arrival at the block's
registers, so at 160 MHz the chip's side of each port keeps the same time
and the block's side has less. The reset rules of section 5 hold, and one
``hclk`` cycle of ``hresetn`` is still enough.

The block bounds its crossings and the release of ``rst_n`` into its
synchronizers to 6.25 ns, one period of its ``clk``, where section 8 gives
7.5 ns. The release of ``hresetn`` into the ``clk`` synchronizer is bounded
to 6.25 ns plus the mean ``hclk`` arrival (at most 1.0 ns) in the consumer
revision and to 6.25 ns in the automotive one. In the timing models these
releases show as ordinary setup and hold checks against the other clock,
which the chip's declaration of ``clk`` and ``hclk`` as asynchronous
removes, as section 8 describes.

14.3 Conditions on the chip
---------------------------

A chip that uses ``npdfe_fast`` must meet the conditions below, in addition
to those of sections 3 to 8.

* ``clk`` has a period of 6.25 ns or more at the slow corner, with no more
  than the 0.23 ns of setup uncertainty that the block was closed with.
* ``clk`` and ``hclk`` are declared asynchronous to each other.
* ``hresetn`` is released on an ``hclk`` edge within the 5.0 ns bus budget,
  counted from the mean ``hclk`` arrival as for ``npdfe``. Its path into the
  ``clk`` synchronizer is bounded by 6.25 ns plus that arrival in the
  consumer revision and by 6.25 ns in the automotive one (specification,
  section 13.1).
* Software that must keep lock through one missed field sync writes
  ``WDOG`` after every ``hresetn``, as section 14.4 gives.
* The scan shift runs at 25 MHz, as for ``npdfe``. The eight chains hold
  the same 4,584 flops, stitched in the speed grade's own placement, and
  the longest holds 620, so a pattern needs 620 shift cycles (24.8 us).
* A memory self-test keeps ``BUSY`` for 97.7 us.

14.4 Watchdog
-------------

The watchdog counts ``clk`` cycles, so its time at the reset value of
``WDOG`` is shorter at 160 MHz than the 48.40 ms between two accepted
field-sync flags when one flag is missed. ``npdfe_fast`` then clears lock
and returns automatic decision-directed adaptation to training, where
``npdfe`` keeps lock. The reset value is that of ``npdfe`` and does not
change. The times of three settings are given below.

=====================  ==========  ===========  ===================================
``WDOG``               133 MHz     160 MHz      Lock over one missed field sync
=====================  ==========  ===========  ===================================
0x640 (1,600, reset)   49.15 ms    40.96 ms     kept on ``npdfe`` only
0x763 (1,891)          58.09 ms    48.41 ms     kept on both
0x780 (1,920)          58.98 ms    49.15 ms     kept on both
=====================  ==========  ===========  ===================================

Software on ``npdfe_fast`` that must ride through one missed field sync
writes ``WDOG`` with 1,891 or more. 1,920 gives the time of the reset value
on ``npdfe``. ``hresetn`` returns ``WDOG`` to its reset value, so the value
must be written again after every ``hresetn``. ``rst_n`` alone keeps it.

14.5 Status
-----------

Both revisions of the speed grade passed sign-off in the current release
(section 1), with every own check passed. Their timing models differ from
sign-off by at most 4.4 ps in setup and 2.0 ps in hold. The measured figures are in
the README.