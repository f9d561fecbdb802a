========================================
Trial change: first field-sync flag only
========================================

This change is a trial of the spare-cell ECO stage (``make spare_eco
SPARE_CHANGE=trial``). It is not shipped. ``make`` applies ``rtl.patch`` to a
copy of the base RTL, that of release 1.1, in the stage's build folder, and
the stage starts from the consumer's routed base.

1 Function
==========

Training control takes a field-sync flag (``in_data[11]``) on every accepted
sample that carries it, and a new flag replaces a pending one
(specification, section 4.6). A timing recovery that holds the flag over
several samples therefore moves the field alignment to the last of them.
With the change, the writer passes the flag on only for the first of
consecutive accepted samples that carry it, so that such a source marks one
field sync, on its first sample. Flags that come one sample at a time, as
the specification describes them, are passed on as before.

The registers of the writer that the change touches are listed below. Both
are reset by ``rst_n`` through the reset synchronizer of the ``clk`` domain.

=========================  =====  ============================================
Register                   Reset  Next value
=========================  =====  ============================================
``u_writer.field_last``    0      ``in_data[11]`` when ``in_valid`` and
                                  ``in_ready`` are high, else held
``u_writer.smp_field``     0      ``in_valid && in_ready && in_data[11]``
                                  ``&& !field_last``
=========================  =====  ============================================

2 Spare cells
=============

``edits.txt`` maps the change onto four spare cells of one island, which the
stage picks from the routed database. Their roles are given in the table
below. The inputs are ports and the D pins of existing registers, whose
names synthesis keeps, so the edits find them in any routed netlist of the
release.

================  =====  ===================================================
Local name        Type   Connections
================  =====  ===================================================
``field_last``    flop   D from ``field_next``, reset from the net on the
                         reset pin of ``u_writer.smp_field``, clock leaf kept
``field_next``    mux2   holds ``field_last``, or takes ``in_data[11]``
                         behind its port buffer while the D input of
                         ``u_writer.accept_q`` is high
``first_nand``    nand2  the old D input of ``u_writer.smp_field`` and
                         ``field_last`` inverted (the flop's Q_N)
``first``         inv    drives the D input of ``u_writer.smp_field``
================  =====  ===================================================

3 Verification
==============

The ECO netlist is proved equal to the patched copy with ``make
spare_eco_equiv``, and the trial has its own sign-off configuration,
``signoff/npdfe_trial.toml``. The testbench does not cover the change: every
field-sync flag of its stimulus is a single sample, on which the patched
and the shipped RTL behave alike, and it was not run on the copy.
