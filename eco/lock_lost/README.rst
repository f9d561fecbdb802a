==========================================
Release 1.2 change: STATUS.LOCK_LOST
==========================================

This change adds the sticky loss-of-lock flag LOCK_LOST to bit 4 of STATUS
(interface document, section 6.1) in the metal and via layers of both
revisions. ``rtl/`` holds the RTL with the change, and ``rtl.patch`` is the
change against the RTL of release 1.1, whose files ``base.sha256`` lists.
``make`` takes the patch out of a copy of ``rtl/`` to rebuild the base
layers, and ``base_layout.sha256`` holds the final DEFs of release 1.1 that
the rebuilt bases must equal.

1 Function
==========

The registers below are added to the AHB-Lite slave. All three are on
``hclk`` and reset by ``hresetn``.

===================  =====  ==================================================
Register             Reset  Next value
===================  =====  ==================================================
``lock_seen``        0      ``h_st_lock``, the crossing's copy of LOCK
``lock_before``      0      ``lock_seen``
``lock_lost``        0      ``lock_before && !lock_seen``, or ``lock_lost``
                            unless a write to STATUS has ``hwdata[4]`` high
===================  =====  ==================================================

``h_st_lock`` falls asynchronously when ``rst_n`` resets the crossing, so
only ``lock_seen`` samples it, and the fall is taken from the two later
stages. A read of STATUS returns the next value of ``lock_lost`` as bit 4,
as the other registers return their next values, so that a read after a
clear sees it.

2 Spare cells
=============

``edits.txt`` maps the change onto 14 spare cells. The stage takes, for each
cell, the free spare of its type nearest to the pins that it connects,
since no island holds four NAND2 gates. The three ``hclk`` flops are three
of the four that the islands around the slave and the crossing unit carry,
and their reset pins go on the ``hresetn`` tree of ``u_ahb.write_pending``.
The choice is the same on both revisions' bases.

================  =====  ====================  ===================================
Local name        Type   Instance              Function
================  =====  ====================  ===================================
``seen``          flop   ``spare_21_flop_0``   ``lock_seen``
``before``        flop   ``spare_26_flop_0``   ``lock_before``
``lost``          flop   ``spare_19_flop_0``   ``lock_lost``
``fell_n``        nand2  ``spare_26_nand2_0``  LOCK fell, low active
``next``          oai21  ``spare_26_oai21_0``  next flag: set, or kept unless
                                               cleared
``write_n``       nand2  ``spare_26_nand2_1``  ``write_pending`` and ``hwdata[4]``
``index_n``       nand2  ``spare_21_nand2_0``  ``write_index`` bits 2 and 0
``index``         nor2   ``spare_26_nor2_0``   ``write_index`` is 5
``other``         inv    ``spare_26_inv_0``    ``write_index`` is not 5
``clear``         nor2   ``spare_26_nor2_1``   clear of the flag
``address_n``     nand2  ``spare_21_nand2_1``  ``haddr`` bits 4 and 2
``address``       nor2   ``spare_21_nor2_1``   ``haddr[4:2]`` is 5
``select_n``      nand2  ``spare_29_nand2_0``  a register read of STATUS, low
                                               active
``read``          mux2   ``spare_26_mux2_0``   bit 4 of the read value
================  =====  ====================  ===================================

Bit 4 of the read value enters the ``hrdata[4]`` register through pin
``B1`` of ``u_ahb._467_`` (an a22oi), whose other product is the tap read.
That pin moves to the output of ``read``, which passes the old term on
unless STATUS is read. The register read is the net of ``u_ahb._118_``,
which is high with no tap access or wait, a transfer that is not refused and
``hwrite`` low. The first mapping took the flag into the read value without
it, so a write to STATUS loaded the flag into ``hrdata[4]``, and sign-off's
equivalence check found that register's next state different. Names such
as ``u_ahb._467_`` come from the base netlist, which the base layout check
holds to that of release 1.1.

3 Scan
======

The three flops taken are on no scan chain, as the specification's section
on spare cells provides, so three functional flops of release 1.2 are not
scanned: ``lock_seen``, ``lock_before`` and ``lock_lost``. Their function is
tested by the testbench on the RTL (verification plan) and by sign-off's
gate-level simulation of the layout netlist.
