=====================================
npdfe hand-off views
=====================================

1 Run
=====

The views of both revisions were written on 2026-12-20 on commit
``fb8b849``, with 4 threads. The consumer's come from the final layout
(run ``route-final``, DEF sha256 ``b1c09fe00b9c``) and
``constraints/npdfe.sdc``. The automotive layout did not exist yet, so
``make views_auto`` was run on a stand-in, a copy of the consumer's final
database, netlist and GDS in another folder, with the consumer's SDC in
place of ``constraints/npdfe_auto.sdc``::

    make views THREADS=4
    make views_auto AUTO_PNR_DIR=build/eco_standin AUTO_SDC_FILE=constraints/npdfe.sdc THREADS=4

Before this run both SPEF files of the views were the same nominal
extraction, made with the 2 ohm cuts that the flow's layer settings leave in
the database. Sign-off takes the technology LEF's 20 ohm (4.0 and 2.2 ohm on
the top vias) and scales the capacitance of its nominal extraction by 1.12
at the slow corner and 0.88 at the fast one. The views now do the same. The
cuts alone raised the total net resistance of the extraction from
1.33 Mohm to 6.45 Mohm.

2 Result
========

Both targets wrote all nine views. The times are wall times of the whole
target on 4 threads, with the file cache warm. The first runs of the
session took 19.4 s and 15.5 s.

==============================  =======  ========  ===========
Target                          Wall     CPU       Peak memory
==============================  =======  ========  ===========
``make views``                  11.3 s   30.7 s    364 MB
``make views_auto``, stand-in   12.2 s   33.3 s    370 MB
``make views``, nothing new     1.3 s    --        --
==============================  =======  ========  ===========

The views of the consumer revision are listed below with their size and the
first digits of their sha256. The stand-in gave the same nine files bit for
bit, so the automotive target is proved but none of its figures.

=================================  ==========  ================
View                               Bytes       sha256
=================================  ==========  ================
``npdfe.gds``                      46,396,276  ``de5463c0128e``
``npdfe.lef``                      56,529      ``8e18e64af906``
``npdfe.v``                        5,928,948   ``8e4343b59a1e``
``npdfe_slow_1p08V_125C.lib``      334,487     ``80adaedb2b7d``
``npdfe_fast_1p32V_m40C.lib``      336,024     ``7b675979ae64``
``npdfe_rcmax.spef``               52,664,164  ``1f173b799a27``
``npdfe_rcmin.spef``               52,664,169  ``944499cc5859``
``npdfe_func.sdc``                 58,082      ``78b8a9655534``
``npdfe_shift.sdc``                720,428     ``2e66f832b49d``
=================================  ==========  ================

The extraction of the views is the router's own, and sign-off's is
OpenROAD's, from the same rules. On the same layout they compare as
follows (sign-off's parasitics of the run ``signoff-final``).

===========================  ============  ============
Figure                       Views         Sign-off
===========================  ============  ============
Nets                         38,984        38,978
Total capacitance, max RC    275.43 pF     265.16 pF
Total capacitance, min RC    216.41 pF     208.34 pF
Total resistance             6.448 Mohm    6.472 Mohm
===========================  ============  ============

To see that the constraints read without the project, OpenSTA read the
netlist view, one SPEF and one SDC in a fresh session, with the kit's
Liberty of that corner and without the sign-off installation::

    read_verilog npdfe.v
    link_design npdfe
    read_spef npdfe_rcmax.spef
    read_sdc npdfe_func.sdc
    report_worst_slack -max

Every file read without a warning. The worst slacks, in ns, are given below
against those of ``signoff-final``. Hold on the views is up to 19 ps better
than in sign-off, and setup up to 10 ps worse in func.

=========================  =======  ========
Mode, corner, check        Views    Sign-off
=========================  =======  ========
func, slow, setup          +0.055   +0.065
func, slow, hold           +0.348   +0.329
func, fast, setup          +1.468   +1.471
func, fast, hold           +0.082   +0.075
shift, slow, setup         +5.981   +5.962
shift, fast, setup         +6.946   +6.940
shift, fast, hold          +0.082   +0.075
=========================  =======  ========

3 Check
=======

The target fails when a view is missing or empty. With the abstract
emptied by hand, ``make views`` gave::

    views: build/views/consumer/npdfe.lef is missing or empty
    make: *** [flow/stages.mk:359: views] Error 1

Without the ECO's layout folder, ``make views_auto`` stops before any
session::

    views: build/eco/6_final.odb is missing, so the automotive views cannot be written

A session that fails (tried with an SDC that raises an error) stops the
target with the tail of its log, and the views written so far are deleted.

4 Not checked
=============

The timing models were not compared arc by arc with flat timing. No model
was written at the typical corner, which sign-off also times. The
automotive views were made only from the stand-in, so their hold
uncertainty, transition limit and ECO cells are untested here.
