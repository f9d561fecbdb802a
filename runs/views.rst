=====================================
npdfe hand-off views
=====================================

1 Views
=======

Each revision is handed over as nine views, written by ``make views`` and
``make views_auto`` from the revision's final database and SDC. The
parasitics are the router's extraction with the technology LEF's cut
resistances, with the capacitance scaled by 1.12 (max RC) and 0.88 (min RC)
as sign-off does. Each timing model is written in a session of its own with
one corner loaded, from mode ``func`` and without the port drivers. Both
targets fail when a view is missing or empty, and a session that fails
stops the target with the tail of its log.

The views of release 1.0 compared here were written from the release-1.0
layouts (consumer DEF ``28b4bcb63c3c``, ECO DEF ``7c15aeeef553``). The
automotive views were written again at commit ``29c23ae``, whose automotive
SDC reads the consumer's (run record of the automotive constraints,
section 2), and all nine came out the same byte for byte. Their sizes and sha256 are listed below.

=============================  ===========  ================  ===========  ================
View                           Consumer     sha256            Automotive   sha256
=============================  ===========  ================  ===========  ================
``npdfe.gds``                  46,230,820   ``aa4c9e3764b0``  46,234,732   ``f1aeb294edeb``
``npdfe.lef``                  56,839       ``3d3a8a038fe3``  56,839       ``3d3a8a038fe3``
``npdfe.v``                    5,866,607    ``92b55aacd8ae``  5,867,167    ``967adc39f1bb``
``npdfe_slow_1p08V_125C.lib``  336,611      ``aa98b7b2bc7e``  373,532      ``42f17bb2a44a``
``npdfe_fast_1p32V_m40C.lib``  334,716      ``417685ffca2e``  371,636      ``33cbd43e0079``
``npdfe_rcmax.spef``           52,121,045   ``b15e41bc0d9c``  52,128,155   ``e4ebe57a8463``
``npdfe_rcmin.spef``           52,121,117   ``e16ca44002e9``  52,128,227   ``0973cc7032cd``
``npdfe_func.sdc``             59,342       ``180e0cbfbd48``  59,342       ``67e1327ef93e``
``npdfe_shift.sdc``            720,616      ``a8c51764e598``  720,616      ``986b616c44f6``
=============================  ===========  ================  ===========  ================

The views' extraction and sign-off's come from the same rules but from
different tools. On the consumer layout of release 1.0 they compare as
follows.

===========================  ============  ============
Figure                       Views         Sign-off
===========================  ============  ============
Nets                         38,693        38,687
Total capacitance, max RC    273.52 pF     262.89 pF
Total capacitance, min RC    214.91 pF     206.55 pF
Total resistance             6.442 Mohm    6.465 Mohm
===========================  ============  ============

2 Comparison with sign-off
==========================

``make views_check`` (consumer) and ``make views_check_auto`` (automotive)
compare the two Liberty models of a revision with sign-off's timing of the
same layout, in mode ``func``: setup at the slow corner and hold at the
fast corner. ``checks/views_check.py`` runs four OpenSTA sessions of
``checks/views_check.tcl``:

* The model alone, as the one instance of a wrapper with the block's
  ports, under the revision's SDC. The wrapper sees the same clocks, port
  budgets, drivers, loads, uncertainty and derates as the block.
* The flat netlist that sign-off exported (``layout/final.v`` of its
  output folder) with sign-off's SPEF of the corner and the same SDC, as
  sign-off times it.

For each port, the worst slack of the paths that start at it (inputs) or
end at it (outputs) is read on both sides. Only paths that start and end on
one clock count. The crossings between ``clk`` and ``hclk`` are bounded by
``set_max_delay -ignore_clock_latency``, which the model writer turns into
ordinary checks, and ``rst_n`` is timed by such a bound alone, so it is
left out. The clocks, ``scan_en`` and ``test_mode`` (constant in ``func``)
and the six unread inputs have no path on either side.

The block's port budgets count from a register clock pin near the mean
clock arrival (``at_mean_arrival``), at its late arrival for setup and its
early arrival for hold, without pessimism removal. The wrapper has no
registers, so its budgets count from the ideal clock edge. The flat session
prints the reference pin and both arrivals, and the model's slacks are
moved by them before the comparison: an input's setup slack by minus the
late arrival, an output's by plus the late arrival, and for hold an
input's by plus and an output's by minus the early arrival. On the
release-1.0 layouts the references were these:

=====  ===============  ==========================================  ========  ========
Clock  Corner           Reference pin                               Early     Late
=====  ===============  ==========================================  ========  ========
clk    slow, 1.08 V     ``u_bank0.g_lane[1].sum_q[10]$_DFF_PN0_``    1.5551    1.7188
hclk   slow, 1.08 V     ``u_cdc.config_hold_mu_f[2]$_DFFE_PP_``      0.6397    0.7071
clk    fast, 1.32 V     ``u_bank1.window[65]$_DFFE_PN0P_``           0.6723    0.7431
hclk   fast, 1.32 V     ``u_cdc.config_hold_wdog[11]$_DFFE_PP_``     0.2671    0.2952
=====  ===============  ==========================================  ========  ========

The check fails when a file is missing, a session fails or runs past
15 minutes, the SPEF covers a net only in part, a port is timed on one side
only, no port is compared, or a port differs by more than the tolerance
below. The report is written to ``build/views_check/REVISION/report.txt``,
with every port.

3 Tolerance
===========

Timed on the views' own extraction (``npdfe_rcmax.spef`` and
``npdfe_rcmin.spef``) in place of sign-off's, the flat block agreed with
the consumer models within 5.0 ps in setup and 3.7 ps in hold on every
port. The models therefore hold the layout's port timing, and what remains
against sign-off is the difference between the two extractions.

* Setup, 50 ps. The router's extraction holds 4.0 % more capacitance than
  sign-off's, which makes the views slower on long, load-bound paths. The
  flat setup slacks on the two extractions differed by -46.5 to +6.7 ps at
  the slow corner. The
  longest port path is about 2.5 ns at the slow corner, from ``haddr`` over
  13 single-strength cells into ``u_ahb.hrdata``, and 50 ps is 2 % of it.
  A model that is slower than sign-off by this much only takes margin from
  ports that have more than 1.8 ns of setup slack.
* Hold, 15 ps. Hold paths at the ports are short, and the flat hold
  slacks on the two extractions differed by -1.9 to +3.4 ps at the fast
  corner. A model error must stay well under the
  20 ps by which the automotive hold uncertainty exceeds the consumer's, or
  the chip could lose the automotive guard band at the block's ports.

4 Result
========

The check passed on both revisions of release 1.0. The figures rest on the
release-1.0 layouts and views and on the sign-off runs of those layouts in
the release-1.0 build (``build/signoff/npdfe`` and
``build/signoff/npdfe_auto``), checked by commit ``141c7b0`` on 2026-12-21
(runs ``views-check-r10`` and ``views-check-r10-auto``). They will be
replaced by those of release 1.1::

    make views_check
    make views_check_auto

    OWN PASS views_check consumer: 129 ports, largest difference 39.5 ps in setup and 6.7 ps in hold (tolerance 50 and 15 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 39.2 ps in setup and 6.7 ps in hold (tolerance 50 and 15 ps)

The table gives, for each port group, the worst slack in ns of the flat
block and of the model, the difference of the two in ps, and the largest
difference of a single port in the group with that port (model minus
flat, in ps).

==========  =====  ==========  =======  =======  ==========  =======  ===============
Revision    Check  Group       Flat     Model    Difference  Largest  Port
==========  =====  ==========  =======  =======  ==========  =======  ===============
consumer    setup  ``h*``      +1.8653  +1.8296  -35.7       -39.5    ``haddr[9]``
consumer    setup  ``in_*``    +2.6781  +2.6784  +0.3        +14.9    ``in_data[6]``
consumer    setup  ``out_*``   +2.5444  +2.5403  -4.1        -22.8    ``out_data[8]``
consumer    setup  ``scan_*``  +2.6734  +2.6840  +10.6       -20.7    ``scan_out[6]``
consumer    hold   ``h*``      +0.1606  +0.1575  -3.1        +5.5     ``hrdata[19]``
consumer    hold   ``in_*``    +0.1926  +0.1891  -3.5        -5.7     ``in_data[6]``
consumer    hold   ``out_*``   +0.1755  +0.1725  -3.0        +6.7     ``out_data[8]``
consumer    hold   ``scan_*``  +0.1931  +0.1933  +0.2        +6.2     ``scan_out[0]``
automotive  setup  ``h*``      +1.8653  +1.8299  -35.4       -39.2    ``haddr[9]``
automotive  setup  ``in_*``    +2.6781  +2.6785  +0.4        +15.0    ``in_data[6]``
automotive  setup  ``out_*``   +2.5444  +2.5404  -4.0        -23.0    ``out_data[8]``
automotive  setup  ``scan_*``  +2.6734  +2.6841  +10.7       -20.9    ``scan_out[6]``
automotive  hold   ``h*``      +0.1406  +0.1375  -3.1        +5.5     ``hrdata[19]``
automotive  hold   ``in_*``    +0.1726  +0.1690  -3.6        -5.8     ``in_data[6]``
automotive  hold   ``out_*``   +0.1555  +0.1524  -3.1        +6.7     ``out_data[8]``
automotive  hold   ``scan_*``  +0.1731  +0.1732  +0.1        +6.2     ``scan_out[0]``
==========  =====  ==========  =======  =======  ==========  =======  ===============

The groups count 82 (``h*``), 13 (``in_*``), 18 (``out_*``) and 16
(``scan_*``) ports. The largest differences are on the AHB address inputs,
where the models are 20 to 40 ps slower than sign-off in setup. Timed on
the views' own extraction, the flat setup slack of ``haddr[9]`` falls by
46.5 ps to +1.826 ns, and the model reads +1.829 ns against that
extraction's reference, so the difference is the router's extraction and
not the model. The hold figures of the automotive revision are 20 ps lower
than the consumer's on both sides, which is the larger hold uncertainty of
its SDC. The ECO's cells lie inside the block at SRAM address pins, so the
models of both revisions give the same port slacks within 0.3 ps.

5 Check of the check
====================

A copy of the consumer views with the clock-to-output arcs of
``hrdata[31]`` in the fast model scaled by 1.05 (both the early and the
late group) failed on that port alone::

    make views_check VIEWS_CHECK_VIEWS=build/views_check/bad_arc/views VIEWS_CHECK_DIR=build/views_check/bad_arc

    fault: hrdata[31] hold: model +0.2145 ns, flat +0.1848 ns, +29.7 ps
    OWN FAIL views_check consumer: 129 ports, largest difference 39.5 ps in setup and 29.7 ps in hold (tolerance 50 and 15 ps), 1 fault

Pointed at a sign-off folder without parasitics (that of the early run),
the check stopped before any session::

    OWN FAIL views_check build/signoff/npdfe.early/parasitics/slow_1p08V_125C.spef is missing or empty

The automotive views against the consumer's sign-off passed with the same
figures as the automotive revision, because the ports of both revisions
time the same. A view of the other revision can therefore not be told from
the right one at the ports, and only the sha256 in section 1 tells them
apart.

6 Not checked
=============

Only mode ``func`` is compared, setup only at the slow corner and hold only
at the fast one. No model is written at the typical corner or for the shift
mode. The bound of ``rst_n`` and the crossing bounds of ``hresetn`` into
the ``clk`` domain have no counterpart in the models, which the chip's
declaration of ``clk`` and ``hclk`` as asynchronous must replace. The LEF,
GDS and SDC views are checked for presence only, and the wall times of the
targets were not measured again. An earlier run of the views (commit
``fb8b849``) on a layout before release 1.0 read the views' netlist, SPEF
and SDC in OpenSTA without the project and timed them within 19 ps of
sign-off. That was not repeated on the release-1.0 views.
