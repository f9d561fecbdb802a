=====================================
npdfe hand-off views
=====================================

1 Views
=======

Each revision is handed over as nine views, written by ``make views`` and
``make views_auto`` from the revision's final database and SDC. Since
section 8, the parasitics are those of the revision's sign-off run. Up to
release 1.2 they were the router's extraction with the technology LEF's cut
resistances, with the capacitance scaled by 1.12 (max RC) and 0.88 (min RC)
as sign-off does. Each timing model is written in a session of its own with
one corner loaded, from mode ``func`` and without the port drivers. Both
targets fail when a view is missing or empty, and a session that fails
stops the target with the tail of its log.

The views of release 1.1 compared here were written in run
``release11-record`` (clean checkout of commit ``f5edc72``) from the
release-1.1 layouts (consumer DEF ``5cc7d352040f``, ECO DEF
``7bba2a86778c``). The automotive views come from the automotive SDC, which
reads the consumer's (run record of the automotive constraints). Their
sizes and sha256 are listed below.

=============================  ===========  ================  ===========  ================
View                           Consumer     sha256            Automotive   sha256
=============================  ===========  ================  ===========  ================
``npdfe.gds``                  46,681,218   ``4df0a0fecd7f``  46,686,894   ``1ec3ee694cfe``
``npdfe.lef``                  56,686       ``fd9253590eb5``  56,686       ``fd9253590eb5``
``npdfe.v``                    5,911,738    ``0020d4f10e55``  5,912,578    ``c12142fa354c``
``npdfe_slow_1p08V_125C.lib``  337,124      ``630f74de6b11``  374,470      ``ec02b6cfa4bb``
``npdfe_fast_1p32V_m40C.lib``  337,229      ``b2300fc0d351``  374,183      ``6e31064f2173``
``npdfe_rcmax.spef``           52,719,756   ``bf2a379de985``  52,728,675   ``9f10b997fd2b``
``npdfe_rcmin.spef``           52,719,758   ``5842b9004e46``  52,728,677   ``65b2010b6b2a``
``npdfe_func.sdc``             58,982       ``2a7f50f46ced``  58,884       ``ec999f8107a3``
``npdfe_shift.sdc``            722,780      ``5c328a99c39f``  722,684      ``a850ac4e7cb0``
=============================  ===========  ================  ===========  ================

The views' extraction and sign-off's come from the same rules but from
different tools. On the consumer layout of release 1.0 they compared as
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

The tolerance is 15 ps in setup and 10 ps in hold on every port. Since
the views take sign-off's own SPEF (section 8), the model and the flat
block are timed on the same parasitics, and what remains is the model
writer's approximation. That came to 5.0 ps in setup and 3.7 ps in hold on
the consumer layout of release 1.0, timed on the views' own extraction,
and to 5.8 and 3.9 ps on the layouts of release 1.2 (section 8). The
tolerance is about two and a half times these figures. A view written from
another extraction then fails, such as the router's, which read up to
47 ps slower than sign-off at the AHB address inputs. In hold, a model
error must also stay well under the 20 ps by which the automotive hold
uncertainty exceeds the consumer's, or the chip could lose the automotive
guard band at the block's ports.

While the views carried the router's extraction (releases 1.0 to 1.2), the
tolerance was 50 ps in setup and 15 ps in hold. The router's extraction
holds 4.0 % more capacitance than sign-off's, and the flat setup slacks on
the two extractions differed by -46.5 to +6.7 ps at the slow corner and
the hold slacks by -1.9 to +3.4 ps at the fast corner. The longest port
path is about 2.5 ns at the slow corner, from ``haddr`` over 13
single-strength cells into ``u_ahb.hrdata``, and 50 ps was 2 % of it.

4 Result
========

The check passed on both revisions of release 1.1 in run
``release11-record``, on the views, layouts and sign-off runs of that run
(``make signoff`` runs both comparisons after the own checks)::

    OWN PASS views_check consumer: 129 ports, largest difference 43.4 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 43.2 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)

The table gives, for each port group, the worst slack in ns of the flat
block and of the model, the difference of the two in ps, and the largest
difference of a single port in the group with that port (model minus
flat, in ps).

==========  =====  ==========  =======  =======  ==========  =======  ===============
Revision    Check  Group       Flat     Model    Difference  Largest  Port
==========  =====  ==========  =======  =======  ==========  =======  ===============
consumer    setup  ``h*``      +1.8667  +1.8299  -36.8       -43.4    ``haddr[2]``
consumer    setup  ``in_*``    +2.9291  +2.9337  +4.6        -14.4    ``in_ready``
consumer    setup  ``out_*``   +2.4638  +2.4630  -0.8        -24.6    ``out_data[12]``
consumer    setup  ``scan_*``  +2.6610  +2.6662  +5.2        -22.6    ``scan_out[1]``
consumer    hold   ``h*``      +0.1578  +0.1550  -2.8        +6.3     ``hrdata[31]``
consumer    hold   ``in_*``    +0.1747  +0.1708  -3.9        -4.5     ``in_data[6]``
consumer    hold   ``out_*``   +0.1643  +0.1629  -1.4        +6.3     ``out_data[12]``
consumer    hold   ``scan_*``  +0.1873  +0.1828  -4.5        +6.1     ``scan_out[1]``
automotive  setup  ``h*``      +1.8667  +1.8301  -36.6       -43.2    ``haddr[2]``
automotive  setup  ``in_*``    +2.9291  +2.9337  +4.6        -14.5    ``in_ready``
automotive  setup  ``out_*``   +2.4638  +2.4631  -0.7        -24.7    ``out_data[12]``
automotive  setup  ``scan_*``  +2.6610  +2.6662  +5.2        -22.7    ``scan_out[1]``
automotive  hold   ``h*``      +0.1378  +0.1349  -2.9        +6.3     ``hrdata[31]``
automotive  hold   ``in_*``    +0.1547  +0.1508  -3.9        -4.5     ``in_data[5]``
automotive  hold   ``out_*``   +0.1443  +0.1429  -1.4        +6.3     ``out_data[12]``
automotive  hold   ``scan_*``  +0.1673  +0.1628  -4.5        +6.1     ``scan_out[1]``
==========  =====  ==========  =======  =======  ==========  =======  ===============

On the release-1.0 layouts the same check, at commit ``141c7b0``, gave
39.5 and 39.2 ps in setup and 6.7 ps in hold (runs ``views-check-r10`` and
``views-check-r10-auto``).

The groups count 82 (``h*``), 13 (``in_*``), 18 (``out_*``) and 16
(``scan_*``) ports. The largest differences are on the AHB address inputs,
where the models are 20 to 45 ps slower than sign-off in setup. On the
release-1.0 layout, timed on the views' own extraction, the flat setup slack of ``haddr[9]`` falls by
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

7 Release 1.2
=============

The views of release 1.2 were written from its layouts and compared with
sign-off in run ``release12-record`` (commit ``138e240``). Both checks
passed::

    OWN PASS views_check consumer: 129 ports, largest difference 47.2 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 46.8 ps in setup and 6.3 ps in hold (tolerance 50 and 15 ps)

The worst port slacks in setup moved to ``haddr[8]`` (flat +1.4333 ns,
model +1.3861 ns in the consumer revision), whose path to ``hrdata[4]`` now
runs through the register-read term and two spare cells of the change. The
largest difference grew from 43.4 to 47.2 ps, at that port, which leaves
2.8 ps of the tolerance. Hold is unchanged at 6.3 ps.

8 Views from sign-off's parasitics
==================================

Up to release 1.2 the views carried the router's extraction of the final
database, and the timing models were written from it. That extraction
holds about 4 % more capacitance than sign-off's, so the slow models were
up to 47.2 ps slower than sign-off at the AHB address inputs, and the
hand-off models were not those of the signed-off parasitics.

The views now take each corner's SPEF from the sign-off run of the same
layout, ``parasitics/slow_1p08V_125C.spef`` and
``parasitics/fast_1p32V_m40C.spef`` in its output folder, which
``VIEW_SIGNOFF_DIR`` and ``AUTO_SIGNOFF_DIR`` name (by default
``build/signoff/npdfe`` and ``build/signoff/npdfe_auto``).
``npdfe_rcmax.spef`` and ``npdfe_rcmin.spef`` are copies of them, and each
model is written from its copy. Sign-off's SPEF carries its corner's
capacitance scale in its unit, so the views neither extract nor scale.
Each timing model was already written in a session of its own, with only
its corner's libraries read, and that is kept.

The views target now needs the sign-off folder and fails when its
``report.json`` or a SPEF is missing. Before any session,
``flow/spef_match.py`` stops it unless the sign-off run lists the sha256
of the layout's final DEF among its inputs, and each SPEF is of design
``npdfe`` and holds exactly the nets of the layout's netlist, with the same
pins and ports on each. Only nets without wires (unread inputs, unused
spare outputs) may be absent. Each model session also stops when the SPEF
covers a net only in part. The consumer run also lists the DEF of the
release 1.1 base as its frozen start, so the hash alone would accept that
layout, and the net comparison rejects it. ``make signoff`` now writes the
views after the two sign-off runs and before their comparison.

8.1 Result
----------

The views of both revisions were written and compared on copies of the
layouts and sign-off output folders of run ``release12-record``, at commit
``67e5cae`` with 4 threads. ``make views`` took 31 s and ``make
views_auto`` 26 s, of which the comparison of nets took about 15 s. Every
SPEF matched its netlist (38,807 nets in the consumer layout, 38,819 in
the automotive one). The models came out the same when written again
after the last change to the view scripts. Both checks passed::

    OWN PASS views_check consumer: 129 ports, largest difference 5.7 ps in setup and 3.8 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive: 129 ports, largest difference 5.8 ps in setup and 3.9 ps in hold (tolerance 15 and 10 ps)

The table compares the largest port difference (model minus flat, in ps)
of the views of run ``release12-record``, written from the router's
extraction, with that of the views from sign-off's SPEF, on the same
layouts and sign-off runs. The former views were compared again in this
run and gave the figures of section 7.

==========  =====  ========  ==============  ========  ===============
Revision    Check  Router    Port            Sign-off  Port
                   SPEF                      SPEF
==========  =====  ========  ==============  ========  ===============
consumer    setup  -47.2     ``haddr[8]``    -5.7      ``scan_out[7]``
consumer    hold   +6.3      ``hrdata[31]``  -3.8      ``haddr[2]``
automotive  setup  -46.8     ``haddr[8]``    -5.8      ``scan_out[7]``
automotive  hold   +6.3      ``hrdata[31]``  -3.9      ``haddr[2]``
==========  =====  ========  ==============  ========  ===============

The worst port slacks in ns are given below. The flat figures are
sign-off's and do not change.

==========  =====  =======  ===========  ===========
Revision    Check  Flat     Router SPEF  Sign-off
                                         SPEF
==========  =====  =======  ===========  ===========
consumer    setup  +1.4333  +1.3861      +1.4361
consumer    hold   +0.1581  +0.1553      +0.1558
automotive  setup  +1.4327  +1.3859      +1.4358
automotive  hold   +0.1381  +0.1352      +0.1356
==========  =====  =======  ===========  ===========

The slow models no longer lose margin at the AHB address inputs, where
they now read 2.8 ps (consumer) and 3.1 ps (automotive) more slack than
sign-off at ``haddr[8]``. Over all ports the models read between 5.8 ps
less and 3.6 ps more setup slack than sign-off, and between 3.9 ps less and
2.2 ps more hold slack. The LEF is unchanged. The SDC views differ
only in the reference pins of the port budgets, which are chosen near the
mean clock arrival with the slow parasitics loaded.

8.2 Check of the check
----------------------

Each of the bad inputs below failed. The views of run ``release12-record``,
written from the router's extraction, failed on 48 ports at the tolerance
of section 3 (at the former 50 ps they passed)::

    fault: haddr[8] setup: model +1.3861 ns, flat +1.4333 ns, -47.2 ps
    OWN FAIL views_check consumer: 129 ports, largest difference 47.2 ps in setup and 6.3 ps in hold (tolerance 15 and 10 ps), 48 faults

A fast model written with the slow corner's libraries and the fast SPEF,
which is what a session with several corners loaded can give, failed in
hold on 126 ports::

    fault: hrdata[0] hold: model +0.8353 ns, flat +0.2013 ns, +634.0 ps
    OWN FAIL views_check consumer: 129 ports, largest difference 5.7 ps in setup and 1323.7 ps in hold (tolerance 15 and 10 ps), 126 faults

The views target stopped before any session on the base layout of release
1.1 against the consumer sign-off run, on the consumer layout against the
automotive run, and with the fast SPEF taken away::

    views: _0629_ joins spare_21_flop_0:D in the SPEF and - in the netlist
    views: build/signoff/npdfe/parasitics/slow_1p08V_125C.spef does not describe build/pnr/6_final.v: 38 nets differ (first 20 above)

    views: sign-off run build/signoff/npdfe_auto did not read build/lock_lost/6_final.def (1382f121ae55); its DEF inputs are build/eco/6_final.def 7bba2a86778c, build/lock_lost_auto/6_final.def 1f6adb06f124

    views: build/bad/signoff_nofast/parasitics/fast_1p32V_m40C.spef is missing, so the bad_nofast views cannot be written

A copy of the slow SPEF without one load pin of one net
(``u_sequencer._1219_`` pin ``B1`` on net ``_0002_``) failed the net
comparison, and a model session given it directly stopped on the partly
covered net::

    views: build/bad/partial.spef does not describe build/lock_lost/6_final.v: 1 net differs
    Error: views.tcl, 31 views: build/bad/partial.spef covers some nets of build/lock_lost only in part

8.3 Not run
-----------

``make signoff`` was not run with the new order, so no sign-off run has
yet been followed by the views in one go, and the figures above rest on
copies of the folders of run ``release12-record``. The typical SPEF of
sign-off is not used, because no model is written at the typical corner.

9 Models of the shift mode
==========================

A chip that takes the block times its scan shift through it, which the
functional models cannot serve (review finding G4 of release 2.0). Each
revision's views now hold two more timing models,
``npdfe_shift_slow_1p08V_125C.lib`` and ``npdfe_shift_fast_1p32V_m40C.lib``
(libraries ``npdfe_shift_slow_1p08V_125C`` and ``npdfe_shift_fast_1p32V_m40C``),
so a folder holds eleven views. They are written like the functional
models: from sign-off's SPEF of the corner, each in a session of its own
with only that corner's libraries read, from the revision's SDC without the
port drivers, but with ``SIGNOFF_MODE`` set to ``shift``. The four model
sessions of a revision run one after another.

In shift both clocks run at 40 ns, ``test_mode`` and both resets are held
at 1, every port has a budget of 10 ns, and ``scan_en`` is timed as data
against both clocks. The shift models therefore hold setup and hold arcs of
``scan_en`` against ``clk`` and ``hclk``, and none of ``test_mode``,
``rst_n`` or ``hresetn``. Every value of their other pins is that of the
functional model within 0.6 ps. The functional models came out
byte-identical to those of run ``release20-record``, and the shift models
the same when written again.

9.1 Comparison
--------------

``make views_check`` and ``make views_check_auto`` now compare both modes,
each in a run of ``checks/views_check.py`` of its own at the tolerances of
section 3, with the report in ``build/views_check/REVISION/MODE/report.txt``.
The four sessions of a run go side by side on one thread each, on up to
four threads. The shift mode needed two changes to the comparison.

* In shift the crossing bounds (``set_max_delay -ignore_clock_latency`` and
  ``set_false_path -hold``) start at the registers of each clock. In the
  wrapper the one register is the model, which launches on both clocks, so
  the bounds took in its paths within one clock. ``hrdata[0]`` then read
  -3.1458 ns against +29.0385 ns flat, and 123 ports failed. The wrapper
  now drops bounds that start at an instance. The flat side keeps them, and
  the comparison counts no path between the clocks.
* ``scan_en`` is launched on both clocks, and with one path for each
  endpoint the path from the other clock hid the one compared, so that
  ``scan_en`` seemed timed on one clock only on each side. Four paths an
  endpoint are read now, two clocks with each edge of the data.

The functional figures did not change with either.

9.2 Result
----------

The views of both revisions were written and compared on copies of the
layouts and sign-off output folders of run ``release20-record``, at commit
``b4afd58`` with 4 threads. All four comparisons passed::

    OWN PASS views_check consumer func: 129 ports, largest difference 6.9 ps in setup and 4.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check consumer shift: 129 ports, largest difference 6.9 ps in setup and 4.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive func: 129 ports, largest difference 7.2 ps in setup and 5.0 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive shift: 129 ports, largest difference 7.2 ps in setup and 5.0 ps in hold (tolerance 15 and 10 ps)

The table gives the worst port slack in ns of the flat block and of the
shift models, with the largest difference of a single port in ps (model
minus flat).

==========  =====  ==========  ========  ========  =======  ===============
Revision    Check  Group       Flat      Model     Largest  Port
==========  =====  ==========  ========  ========  =======  ===============
consumer    setup  ``h*``      +26.8360  +26.8408  -6.8     ``hrdata[5]``
consumer    setup  ``in_*``    +28.4229  +28.4236  -2.6     ``in_ready``
consumer    setup  ``out_*``   +28.3315  +28.3327  -3.2     ``out_data[13]``
consumer    setup  ``scan_*``  +24.0416  +24.0468  -6.9     ``scan_out[7]``
consumer    hold   ``h*``      +0.1555   +0.1512   -4.4     ``hwdata[1]``
consumer    hold   ``in_*``    +0.1576   +0.1568   -1.0     ``in_data[11]``
consumer    hold   ``out_*``   +0.1639   +0.1630   +1.0     ``out_valid``
consumer    hold   ``scan_*``  +0.1484   +0.1474   -4.5     ``scan_in[7]``
automotive  setup  ``h*``      +26.8360  +26.8408  -7.2     ``hrdata[4]``
automotive  setup  ``in_*``    +28.4229  +28.4237  -2.6     ``in_ready``
automotive  setup  ``out_*``   +28.3315  +28.3327  -3.2     ``out_data[12]``
automotive  setup  ``scan_*``  +24.0416  +24.0468  -7.2     ``scan_out[7]``
automotive  hold   ``h*``      +0.1355   +0.1308   -4.8     ``haddr[3]``
automotive  hold   ``in_*``    +0.1376   +0.1368   -1.0     ``in_data[11]``
automotive  hold   ``out_*``   +0.1439   +0.1429   -1.0     ``out_ready``
automotive  hold   ``scan_*``  +0.1284   +0.1273   -5.0     ``scan_in[7]``
==========  =====  ==========  ========  ========  =======  ===============

The groups count 81 (``h*``, without ``hresetn``, which shift holds), 13,
18 and 17 ports (``scan_*`` with ``scan_en``). The worst setup slack of
``scan_*`` is that of ``scan_en`` on ``hclk``. The flat side is sign-off's
shift timing: at ``scan_out[7]`` it reads +28.6060 ns in setup at the slow
corner and +0.3459 ns in hold at the fast one, and sign-off's own report of
the consumer run +28.6060 and +0.3459 ns. Hold in shift equals hold in
``func`` on both sides, because shift keeps the uncertainty and the minimum
budgets.

The run times with 4 threads are given below, before and after the change.

============================  ======================  ======================
Target                        Mode ``func`` only      Both modes
============================  ======================  ======================
``make views``                22 s                    24 s
``make views_auto``           --                      28 s
``make views_check``          83 s, one session at    71 s, four sessions
                              a time                  side by side
``make views_check_auto``     --                      58 s
============================  ======================  ======================

About 15 s of each views target is the net comparison of
``flow/spef_match.py``.

9.3 Check of the check
----------------------

Each of the bad inputs below made the shift comparison fail. A fast shift
model written with the slow corner's libraries and the fast SPEF, in a
copy of the consumer views (``build/views_check/bad_corner``), failed in
hold on 124 ports::

    fault: in_ready hold: model +1.7010 ns, flat +0.3275 ns, +1373.5 ps
    OWN FAIL views_check consumer shift: 129 ports, largest difference 6.9 ps in setup and 1373.5 ps in hold (tolerance 15 and 10 ps), 124 faults

The functional models copied under the names of the shift models
(``build/views_check/bad_mode``) failed on ``scan_en``, which they hold no
arc of, while every other port passed::

    fault: scan_en is timed on clk in the flat block only, at slow_1p08V_125C
    OWN FAIL views_check consumer shift: 128 ports, largest difference 6.9 ps in setup and 4.5 ps in hold (tolerance 15 and 10 ps), 4 faults

A model of the wrong mode is therefore seen only at ``scan_en``, because
the two modes share every other arc.

9.4 Not checked
---------------

``make signoff`` was not run with the new targets, and the figures rest on
copies of the folders of run ``release20-record``. The views of release
2.0 stay as released, without shift models. The comparison counts no path
between ``clk`` and ``hclk``, so a ``scan_en`` path from one clock into the
other domain's flops is not compared (sign-off's worst ``scan_en`` setup
slack, +23.0887 ns at the slow corner, is such a path). The crossing bounds
are not in the models, and the chip's declaration of the two clocks as
asynchronous must replace them, as in ``func``. No model is written for
scan capture or at the typical corner.

10 Release 3.0
==============

Run ``release30b-record`` wrote the views of both release 3.0 revisions,
eleven each with the shift models, from its two sign-off runs, each model
in a session of its own, and compared both modes of each revision with its
sign-off in the same make. The result lines were as follows.

::

    OWN PASS views_check consumer func: 129 ports, largest difference 7.7 ps in setup and 5.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check consumer shift: 129 ports, largest difference 7.7 ps in setup and 5.5 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive func: 129 ports, largest difference 8.1 ps in setup and 5.9 ps in hold (tolerance 15 and 10 ps)
    OWN PASS views_check automotive shift: 129 ports, largest difference 8.1 ps in setup and 5.9 ps in hold (tolerance 15 and 10 ps)

The worst port slacks of the models against sign-off's flat timing are
given in the integration notes, section 8.

11 A port buffer far from its pin
=================================

In run ``release51-record`` the views check of the speed grade failed on
both revisions at one port, ``scan_in[7]``, the scan input of the ``hclk``
chain, and passed on every other port and on both other blocks::

    fault: scan_in[7] setup: model +5.2848 ns, flat +5.3059 ns, -21.1 ps
    OWN FAIL views_check consumer func: 129 ports, largest difference 21.1 ps in setup and 9.9 ps in hold (tolerance 15 and 10 ps), 1 fault
    fault: scan_in[7] hold: model +0.2018 ns, flat +0.1903 ns, +11.5 ps
    OWN FAIL views_check automotive func: 129 ports, largest difference 21.0 ps in setup and 11.5 ps in hold (tolerance 15 and 10 ps), 2 faults

Each model was written in a session of its own, one mode and corner a
session, so the fast model did not take the slow delays. The path reports
of both sides at the slow corner, read by hand, gave the cause. The port's
only load was a buffer that timing repair in placement had put 700 um
inside the die (``rebuffer4493``, ``sg13g2_buf_2``), which drove another
650 um to the chain's first flop. The port buffer step of the clock-tree
stage takes an input's one buffer as its port buffer and had kept it. The
port net thus held 94 fF of wire: flat timing gave the outside driver a
delay of 0.140 ns into that wire and the buffer an input slew of 0.176 ns,
where the model, whose input pin is one lumped capacitance, gave 0.126 ns,
and its setup arc, tabled by input slew, was 35 ps longer than the flat
path's equivalent. Every other input drove a buffer 15 to 24 um from its
pin; ``hresetn`` on ``npdfe`` drove one 94 um away.

Mend (flow): an input's one buffer counts as its port buffer only within
50 um of the pin (``PORT_BUFFER_REACH``), centre to centre; otherwise a
buffer of its own goes at the pin. It changes ``scan_in[7]`` on the speed
grade and ``hresetn`` on ``npdfe``, and no port of ``npdfe_long``.

Trial (run ``fast-views52``): the speed grade laid out again from the
clock-tree stage with the mend, its parasitics extracted by ``signoff run
--only parasitics``, and its consumer views written and compared in mode
``func``::

    OWN PASS views_check consumer func: 129 ports, largest difference 4.3 ps in setup and 2.0 ps in hold (tolerance 15 and 10 ps)

``scan_in[7]`` then agreed within 2.0 ps in hold. The trial's layout had
+0.175 ns of setup slack at the router's own timing, against +0.162 ns at
sign-off of the release 5.1 layout. The check of the check is that of
sections 5, 8.2 and 9.3, and the failure above.
