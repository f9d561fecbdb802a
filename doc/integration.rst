==========================
npdfe integration notes
==========================

1 Design
========

``npdfe`` is a hard block of 1,776 x 1,184 um in IHP SG13G2, built flat
with six of the kit's SRAM macros and clocked at 133 MHz. It is delivered
in two revisions with the same outline, pins, supplies and function. This
is release 1.2, which adds the STATUS flag LOCK_LOST in the metal and via
layers of both revisions (section 11). Its base layers are those of release
1.1: the consumer routed database that passed sign-off in run
``release11-record`` (``runs/signoff_release_1_1.rst``, final DEF sha256
``5cc7d352040f``), and the automotive ECO on it to tighter hold and
transition limits (section 9, DEF ``7bba2a86778c``). The layouts of release
1.2 passed sign-off in run ``release12-record``
(``runs/signoff_release_1_2.rst``). Figures below name the run that made
them, as recorded in ``runs/``.

2 Hand-off views
================

Each revision is handed over as nine views in a folder of its own. They are
built from the layout folder, the SDC and the sign-off run of the revision
and are never committed. The targets are listed below.

=====================  ==========================  ================================  ===============================  ==============================
Target                 Layout folder               Constraints                       Sign-off run                     Views
=====================  ==========================  ================================  ===============================  ==============================
``make views``         ``build/lock_lost``         ``constraints/npdfe.sdc``         ``build/signoff/npdfe/``         ``build/views/consumer/``
``make views_auto``    ``build/lock_lost_auto``    ``constraints/npdfe_auto.sdc``    ``build/signoff/npdfe_auto/``    ``build/views/automotive/``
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
compare each revision's timing models port by port with the flat timing of
its sign-off run, and fail on a difference of more than 15 ps in setup or
10 ps in hold (run record of the hand-off views, sections 2 and 3). Each
folder holds the files below.

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``npdfe.gds``                      layout, with the kit's cells and SRAMs merged, top cell ``npdfe``
``npdfe.lef``                      abstract, pins with antenna figures, obstructions on Metal1 to
                                   TopMetal1
``npdfe.v``                        netlist of the routed block, without fill
``npdfe_slow_1p08V_125C.lib``      timing model at the slow corner, with max RC
``npdfe_fast_1p32V_m40C.lib``      timing model at the fast corner, with min RC
``npdfe_rcmax.spef``               sign-off's parasitics, capacitance scaled by 1.12
``npdfe_rcmin.spef``               sign-off's parasitics, capacitance scaled by 0.88
``npdfe_func.sdc``                 constraints of the functional mode
``npdfe_shift.sdc``                constraints of the scan shift mode
=================================  ==============================================================

The SPEF files are those of the revision's sign-off run. Sign-off extracts
with the kit's nominal rules and the cut resistances of the technology LEF,
and scales every capacitance by 1.12 at its slow corner and by 0.88 at its
fast one through the SPEF's capacitance unit. Resistance is left nominal.
Each timing model is written from the SPEF of its corner, in a session of
its own with one corner loaded, so that it holds the parasitics of the
signed-off layout and the fast model holds the fast clock-to-output. The
models are written from the revision's SDC in mode ``func`` without the
port drivers, because a model would count the clock port's driver into
every arc. The SDC files are the revision's constraints as sign-off reads
them, drivers and loads included, written out flat. The port budgets count
from a register clock pin near the mean clock arrival, which was chosen at
the slow corner, so the files need none of the project's variables or
procedures.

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
net being a feed point. It was 0.10 % in run ``release11-record``, against the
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
``release11-record`` (own check, slow corner).

========  =======================  ========  ======  =========  ========
Clock     Pin                      Function  Shift   Insertion  Skew
========  =======================  ========  ======  =========  ========
``clk``   west edge, y = 591.36    7.5 ns    40 ns   1.826 ns   0.386 ns
``hclk``  north edge, x = 1587.36  10 ns     40 ns   0.666 ns   0.032 ns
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

Scan is full, with every flop a scan flop except the 30 spare flops
(section 10), which are on no chain. Three of them hold LOCK_LOST in
release 1.2 (section 11), so 3 functional flops of the 5,466 are not
scanned, and the other 27 are held in reset. In shift, ``test_mode`` is held
at 1, which opens every clock gate and takes both resets straight to the
registers, and ``scan_en`` at 1 selects the chains. Both clocks run at
25 MHz, and ``rst_n`` and ``hresetn`` are held high. ``scan_en`` is timed as
data against both clocks, with 10 ns outside the block. The chains are
listed below as stitched in the placement stage of run ``release11-record``
and flushed by the own scan check of the same run. Each chain stays in
one clock domain and runs from ``scan_in[i]`` to ``scan_out[i]``.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      ``clk``   741
1      ``clk``   741
2      ``clk``   741
3      ``clk``   740
4      ``clk``   741
5      ``clk``   742
6      ``clk``   745
7      ``hclk``  272
=====  ========  =====

The 5,463 chained flops need 745 shift cycles a pattern, 29.8 us at 25 MHz. The
shift constraints hold both resets at 1, so nothing times a reset that
the tester pulses during the shift.

7 SRAM test and delay pins
==========================

The six macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (four
delay-line copies) and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two coefficient
memories). Their wrappers (``rtl/npdfe_sram_sp.sv`` and
``rtl/npdfe_sram_tp.sv``) tie the pins that the function does not use as
listed below, where ``*`` stands for both ports of the two-port macro. No
BIST pin of a macro reaches a pin of the block.

=====================  =====================  =====================
Macro pins             Single-port            Two-port
=====================  =====================  =====================
``*_DLY``              1                      1
``*_BM``               all ones               all ones
``*_BIST_*``           0                      0
``A_REN``              inverse of ``A_WEN``   1
``A_WEN``              write strobe           0
``A_DIN``              write data             0
``B_REN``              --                     0
``B_WEN``              --                     1
``B_DOUT``             --                     open
=====================  =====================  =====================

``A_DLY`` and ``B_DLY`` are tied to 1 as the kit's datasheet requires. The
memories can be tested only through the function, and the delay-line
copies not at all from the bus.

8 Timing models and corners
===========================

A chip-level analysis uses the files below at each corner. Flat timing
with the netlist and the SPEF is needed for shift, because the models are
of the functional mode only.

=====================  ==============================  ====================  ==================
Corner                 Timing model                    Parasitics            Checks
=====================  ==============================  ====================  ==================
slow, 1.08 V, 125 C    ``npdfe_slow_1p08V_125C.lib``   ``npdfe_rcmax.spef``  setup, transition
fast, 1.32 V, -40 C    ``npdfe_fast_1p32V_m40C.lib``   ``npdfe_rcmin.spef``  hold
=====================  ==============================  ====================  ==================

The fast models of the SRAMs in the kit are characterized at -55 C. The
block's fast model uses them as they are, with the cells at -40 C. No model
is written at the typical corner.

The models written from sign-off's SPEF were compared port by port with
sign-off's flat timing of the layouts of run ``release12-record`` (run
record of the hand-off views, sections 2, 3 and 8), with each model in a
wrapper under the block's SDC. The worst port slacks in mode ``func`` are
given below, in ns. Every port agreed within 5.8 ps in setup and 3.9 ps in
hold. The worst setup port is ``haddr[8]``, whose path to ``hrdata[4]``
runs through the spare cells of LOCK_LOST (+1.867 ns in release 1.1).

=======================  ==========  ========  ==========  ========
Check                    Consumer    Sign-off  Automotive  Sign-off
                         model                 model
=======================  ==========  ========  ==========  ========
setup at ports, slow     +1.4361     +1.4333   +1.4358     +1.4327
hold at ports, fast      +0.1558     +0.1581   +0.1356     +0.1381
=======================  ==========  ========  ==========  ========

Up to release 1.2 the views carried the router's own extraction, which
holds 4.0 % more capacitance than sign-off's, and their slow models were up
to 47.2 ps slower than sign-off at the AHB address inputs.

The models hold no drivers on the inputs, so the chip's own drivers count.
``scan_en`` and ``test_mode`` have no arcs in them, because mode ``func``
holds both at 0. ``rst_n`` and ``hresetn`` have checks against ``clk`` and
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
Base layout             routed database ``build/pnr``      ECO on it, ``build/eco``
Layout of release 1.2   ``build/lock_lost``                ``build/lock_lost_auto``
ECO cells               none                               12 hold buffers at SRAM address
                                                           pins, 2 cells resized
Views                   ``build/views/consumer/``          ``build/views/automotive/``
======================  =================================  =================================

The consumer layout has no hold endpoint at 60 ps of uncertainty and no net
over 0.75 ns (own check of run ``release11-record``), with a worst hold
slack of +0.047 ns at 60 ps by the ECO stage's extraction. The ECO added 12
buffers and resized two cells (0.04 % of the instances), and its layout
passed its own sign-off in the same run at +1.069 ns of setup slack and
+0.086 ns of hold slack at 60 ps (``runs/eco_auto.rst``). It left the
spare cells as they were, so both revisions carry the same spares. Chips of both revisions use
the views of their own revision. The automotive models must not be
replaced by the consumer's, because they hold the ECO's cells and the
tighter transition limit.

10 Spare cells
==============

The consumer base layers hold 30 islands of spare cells, which the
automotive revision inherits unchanged. A change of function after the
masks are made can use them with new metal and via masks only. The
contents, the placement rules and the reasons are in the specification's
floorplan section. The islands are outlined on ``doc/spares.png``, drawn by
``make spares_picture`` from the final DEF of run ``release11-record``.

=================================  ============================================
Item                               Value
=================================  ============================================
Islands                            30: three around each of ``u_training``,
                                   ``u_sequencer``, ``u_ahb`` and ``u_cdc``,
                                   18 on a grid over the band
Cells                              510, 6,260 um2, 0.92 % of the standard cells
Per island                         1 scan flop with reset, 2 inverters, 1 buffer,
                                   2 NAND2, 2 NOR2, 1 AND-OR-invert, 1 OR-AND-
                                   invert, 1 XOR2, 1 2:1 mux, 4 tie-low, 1 tie-high
Spare flops                        26 on ``clk``, 4 on ``hclk``, each on a leaf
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

A change that ships is made in ``rtl/``, as LOCK_LOST is, and the base
layers are rebuilt from ``rtl/`` with its patch taken out. A trial that does
not ship (``eco/trial``) applies its patch to a copy of the base RTL and is
signed off by ``make spare_eco_signoff SPARE_CHANGE=trial`` with six checks
of sign-off (``runs/spare_eco_trial.rst``).

A used spare flop keeps its clock leaf. Its ``RESET_B`` goes to a branch of
its domain's reset tree and its ``D`` to the change. It is on no scan
chain, so the change's record lists it as not scanned.

11 Release 1.2 change
=====================

STATUS gains LOCK_LOST in bit 4, a flag that is set when LOCK falls and
stays set until software writes 1 to it (interface document, section 6.1).
Its reset value is 0, and a write to STATUS changes nothing else. It is held
in the AHB-Lite slave on ``hclk`` (specification, section 8.2). Software
that polls STATUS reads LOCK_LOST with LOCK and clears it by writing
``0x10`` to STATUS.

The change is made on 14 spare cells of both revisions, listed with their
functions in ``eco/lock_lost/README.rst``: the ``hclk`` flops
``spare_19_flop_0``, ``spare_21_flop_0`` and ``spare_26_flop_0`` and eleven
gates of islands 21, 26 and 29. Pin ``B1`` of ``u_ahb._467_``, the gate that
takes bit 4 of the read value into the ``hrdata[4]`` register, moves to the
output of the cells. The stage changed the same 38 nets in both revisions
(15 new ones), and no cell was added, removed, moved or resized. The masks
that differ from release 1.1 are the same in both revisions, and are listed
below as the layer-by-layer comparison of the GDS files of run
``release12-record`` found them. The foundry needs new masks for these
layers only.

=========  ======  ==============================  ==============================
Layer      GDS     Consumer, polygons and um2      Automotive, polygons and um2
=========  ======  ==============================  ==============================
Metal2     10/0    122, 102.3                      122, 106.3
Via1       19/0    24, 0.8                         24, 0.8
Metal3     30/0    99, 98.7                        99, 98.8
Via2       29/0    131, 4.7                        131, 4.7
Metal4     50/0    48, 321.1                       48, 317.3
Via3       49/0    60, 2.2                         60, 2.2
Metal5     67/0    16, 148.9                       16, 148.7
Via4       66/0    32, 1.2                         32, 1.2
=========  ======  ==============================  ==============================

The figures are the polygons and the area of the XOR of each layer with
the release 1.1 GDS of the same revision. Metal1, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are unchanged, as is every base layer (active, poly,
contact, implants and wells) and every pin and text layer. The base DEFs that the change started from were rebuilt in
the same run and equal those of release 1.1.

The three flops taken are on no scan chain (section 6). The timing models
and other views of release 1.2 are written from its layouts, and the chip
must use them in place of those of release 1.1, because the ``hrdata[4]``
path and the AHB-Lite inputs ``haddr[4:2]`` and ``hwdata[4]`` have new
loads.

12 Open items
=============

The items below are open at this hand-off.

* The static IR drop rests on the TopMetal2 straps assumed in section 4,
  which the chip's grid must confirm.
* No timing model is written at the typical corner, and no model of the
  shift mode.
* No BIST pin of the SRAMs is brought out (section 7).
* Two survivors of the mutation check, 32 and 99, are argued equivalent
  but are not proved (``runs/mutants.rst``).
* The three flops of LOCK_LOST are not scanned (section 11), so the
  tester's patterns do not reach them.
