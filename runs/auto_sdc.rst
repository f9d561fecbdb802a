=================================================
npdfe automotive constraints over the consumer's
=================================================

1 Change
========

The automotive revision differs from the consumer revision in two
constraints only: 60 ps of hold uncertainty on both clocks and a 0.75 ns
transition limit, against 40 ps and 1.0 ns. Up to release 1.0,
``constraints/npdfe_auto.sdc`` was a full copy of ``constraints/npdfe.sdc``
with these two lines changed, so a later change of a port budget, an
exception or a case analysis in the consumer file would have missed the
automotive revision.

Since commit ``29c23ae`` the automotive file sources the consumer file from
its own folder (``[file dirname [info script]]``) and then sets the two
automotive values, which replace the consumer ones in both modes. The
consumer file is unchanged. The readers of the automotive file, and the
path by which each names it, are listed below.

=====================================  ===========================================  ===================
Reader                                 How the file is read                         Path given
=====================================  ===========================================  ===================
ECO stage (``flow/eco.tcl``)           ``read_sdc`` in the router's session         from the root
Views (``flow/views*.tcl``)            ``read_sdc`` in the router's session         from the root
``make own_checks_auto``               ``read_sdc`` in the router and in OpenSTA    from the root
Sign-off (``npdfe_auto.toml``)         Tcl ``source``, in the project's root        absolute
=====================================  ===========================================  ===================

``info script`` gives the SDC's own path under ``read_sdc`` in OpenSTA,
OpenROAD and the router as well as under ``source``, so the consumer file is
found from any working folder. Synthesis and CI read the consumer file only,
and no script greps the automotive file. The ECO stage and the automotive
views now count both files in their stamps, so that a change of the
consumer file also redoes them.

2 Check
=======

The constraints as read were compared first. OpenSTA read the old and the
new file on the ECO netlist in each mode and wrote them out with
``write_sdc``. Both modes gave the same file byte for byte (58,074 and
719,358 bytes), also when read from another working folder.

The ECO stage was then run again on the release-1.0 consumer database
(DEF ``28b4bcb63c3c``), left as it was by ``-o``. The release-1.0 layout
had been built with 8 threads, which are in the stamps, so without ``-o``
make would have rebuilt the consumer layout. A control run with the old
file and 4 threads came first, to show that the thread count alone does
not change the result::

    make -o build/pnr/6_final.odb eco THREADS=4
    signoff run signoff/npdfe_auto.toml --only timing --out build/signoff/auto_sdc -j 4

The results are compared below with the release-1.0 ECO, which was saved
before the runs.

=========================  =================  ====================  ====================
Item                       Release 1.0        Old file, 4 threads   New file, 4 threads
=========================  =================  ====================  ====================
ECO DEF sha256             ``7c15aeeef553``   ``7c15aeeef553``      ``7c15aeeef553``
ECO netlist sha256         ``967adc39f1bb``   ``967adc39f1bb``      ``967adc39f1bb``
Cells new or resized       9                  9                     9
Stage's WNS, setup, hold   +1.004, +0.087 ns  +1.004, +0.087 ns     +1.004, +0.087 ns
=========================  =================  ====================  ====================

The stage's timing reports and its lists of hold ends were also the same
byte for byte. ``make views_auto`` with the new file wrote all nine
automotive views the same as those of release 1.0.

3 Sign-off timing
=================

``signoff run --only timing`` gave SIGNOFF PARTIAL with its 8 timing checks
passed. The folder of the release-1.0 sign-off run of the ECO layout
(``build/signoff/npdfe_auto`` of the build that was compared) holds no
``report.json``, and its log ends after the LVS check without a verdict.
Its timing folders are complete, and their worst slacks are those recorded
for run ``release-record-auto`` in ``runs/signoff.csv``, so the comparison
was made with their slack lists and reports. The table gives the worst
slacks in ns from each run's slack lists, with the total negative slack.

======  ==========  ============  ============  ============  ============  =========
Mode    Corner      Setup WNS,    Setup WNS,    Hold WNS,     Hold WNS,     TNS,
                    release 1.0   new file      release 1.0   new file      both runs
======  ==========  ============  ============  ============  ============  =========
func    slow        +1.070244     +1.070244     +0.295399     +0.295399     0
func    fast        +1.926540     +1.926540     +0.089655     +0.089655     0
func    typical     +1.634466     +1.634466     +0.169571     +0.169571     0
shift   slow        +6.335146     +6.335146     +0.295395     +0.295395     0
shift   fast        +7.037878     +7.037878     +0.089655     +0.089655     0
shift   typical     +6.777408     +6.777408     +0.169546     +0.169546     0
======  ==========  ============  ============  ============  ============  =========

In each of the six sessions the slack of every endpoint (34,108 in func,
34,273 in shift), the setup and hold reports, the slew, capacitance and
fanout reports and the constraints as sign-off read them
(``effective.sdc``) are the same byte for byte. Sign-off's list of the
calls that set exceptions differs only in their sites, which now lie in
``npdfe.sdc``. The consumer file did not change, so the consumer
configuration was not run again.

4 Not checked
=============

Only the timing group of sign-off was run. The other checks of the
automotive configuration read the SDC only through the layout, which is
the same DEF.
