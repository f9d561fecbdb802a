10 Crossings
============

``npdfe`` runs on two asynchronous clocks, ``clk`` (7.5 ns) and ``hclk``
(10 ns). Every signal that passes between them goes through ``npdfe_cdc``.
The unit carries three transfers: the configuration from ``hclk`` to
``clk``, the status from ``clk`` to ``hclk``, and the tap access, which goes
to ``clk`` and returns. Each transfer is a request toggle and an acknowledge
toggle, both crossing through two-flop synchronizers (``npdfe_sync``), with
its data held in registers of the sending side until the acknowledge
returns. No logic sits between the domains. Every crossing path starts at a
register and ends either at the first stage of a synchronizer or at a
register that loads held data under a synchronized toggle.

10.1 Crossing paths
-------------------

The crossing paths are listed below by the registers of ``u_cdc`` that
launch them. Held data is loaded when the synchronized request differs from
the receiving side's own copy of it, so each qualified group is qualified by
the toggle named in the last column.

====================  ============  ============  ========================  ====================
Group                 Direction     Scheme        Launching registers       Qualified by
====================  ============  ============  ========================  ====================
Ready flag            clk to hclk   synchronizer  ``clk_ready``
Configuration toggle  hclk to clk   synchronizer  ``config_request``
Configuration data    hclk to clk   qualified     ``config_hold_*`` (49)    ``config_request``
Configuration ack     clk to hclk   synchronizer  ``config_ack``
Tap request           hclk to clk   synchronizer  ``tap_request``
Tap fields            hclk to clk   qualified     ``tap_hold_*`` (35)       ``tap_request``
Tap answer            clk to hclk   synchronizer  ``tap_ack``
Tap response          clk to hclk   qualified     ``tap_response_*`` (25)   ``tap_ack``
Status toggle         clk to hclk   synchronizer  ``status_request``
Status data           clk to hclk   qualified     ``status_hold_*`` (43)    ``status_request``
Status ack            hclk to clk   synchronizer  ``status_ack``
Resets                pins to both  reset         ``rst_n``, ``hresetn``
====================  ============  ============  ========================  ====================

The numbers in parentheses are the widths in bits. Each synchronizer is an
instance of ``npdfe_sync`` whose first stage feeds only its second, and
each reset is released through ``npdfe_reset_sync``.

A receiving register loads held data no earlier than the third edge of its
own clock after the launch, which is more than two of its periods later.
The 7.5 ns maximum delay on every crossing path therefore leaves at least
one ``clk`` period of margin, and these paths need no hold check. The
sending side changes held data only when its acknowledge has returned.

10.2 Transfers
--------------

Configuration. A write to CTRL, STEP, LOCKCFG or WDOG raises ``h_cfg_write``
for one cycle, and the crossing sends all six fields in one transfer. A
write that arrives while a transfer is in flight sets a pending flag, and
the current register values are sent when the acknowledge returns, so the
last write always arrives. The pending flag resets to 1, so the register
values are sent without a write once both sides are out of reset. The
``clk`` copy loads all fields at once. ``cfg_mode`` passes through one more
``clk`` register, and ``cfg_mode_change`` is high for the one cycle in which
``cfg_mode`` shows a new value.

Tap access. ``h_tap_start`` takes the tap fields into held registers. The
request is sent once no configuration is pending or in flight, so a mode
written before the access is in force when it reaches the ``clk`` side. A
configuration written during an access is sent after the answer. On the
``clk`` side the fields are registered and ``tap_start`` is raised for one
cycle. ``tap_done`` captures ``tap_error`` and ``tap_rdata`` and toggles the
answer, and the ``hclk`` side raises ``h_tap_done`` with the response.

Status. The ``clk`` side takes a snapshot of ``st_*`` whenever the previous
one has been acknowledged, so the ``hclk`` copy is refreshed continuously
and always holds one consistent snapshot. The copy is zero while the ready
flag is low.

10.3 Resets
-----------

The registers of the crossing are on four resets, which the top derives
with ``npdfe_reset_sync``. The table gives what each one clears.

==============  ========  ==================================================================
Reset           Clock     Registers
==============  ========  ==================================================================
``rst_clk_n``   ``clk``   configuration copy (``cfg_*``), to the register reset values
``rst_xclk_n``  ``clk``   ready flag, toggles, tap fields and response, status snapshot
``rst_xh_n``    ``hclk``  pending flag, toggles, held configuration and tap fields, status copy
``rst_h_n``     ``hclk``  open access, ``h_tap_done``, ``h_tap_error``, ``h_tap_rdata``
==============  ========  ==================================================================

``rst_xclk_n`` and ``rst_xh_n`` come from ``rst_n & hresetn``, so a reset
of either domain clears the handshake of both sides and the toggles never
fall out of step. The ready flag is set on the first ``clk`` edge after
``rst_xclk_n`` is released and reaches ``hclk`` as ``h_clk_ready``. No
transfer starts on the ``hclk`` side while it is low. A tap access that
starts while it is low, or that is in flight when it falls, ends with
``h_tap_error``. These answer registers stay on ``rst_h_n`` because the
slave must still end the access while the handshake is held in reset. After
``hresetn`` alone the abandoned access has no answer, and the reset
configuration is sent when the ready flag rises, so the mode in force
becomes halt.

The answer registers read handshake registers that ``rst_xh_n`` clears
asynchronously. An assertion of ``rst_n`` within the setup window of an
``hclk`` edge can therefore leave them metastable, and the access that the
reset ends may then get an inconsistent answer. No later access is
affected. This is a reset-domain crossing, which the sign-off crossings
check does not judge.

10.4 Latency
------------

Latencies are counted in edges of each clock from the launching edge. The
range runs from a first stage that captures at once to one that resolves a
cycle late.

============================  ==============================  ====================================
Transfer                      From                            Latency
============================  ==============================  ====================================
Ready flag                    release of ``rst_xclk_n``       1 clk, then 2 to 3 hclk
Configuration                 end of the AHB write            1 hclk, then 3 to 4 clk
                                                              (``cfg_mode`` 4 to 5 clk)
Configuration round trip      sending edge                    3 to 4 clk, then 3 to 4 hclk
Tap request                   sending edge                    3 to 4 clk to ``tap_start``
Tap answer                    edge raising ``tap_done``       1 clk, then 3 to 4 hclk
Status copy                   snapshot edge                   3 to 4 hclk
Status age                    snapshot edge                   at most 4 clk and 8 hclk (110 ns)
============================  ==============================  ====================================

10.5 Tap-access wait states
---------------------------

The table gives the wait states of a tap access on the AHB-Lite bus when
the ``clk`` side raises ``tap_done`` in the cycle after ``tap_start``. Each
further cycle that the ``clk`` side takes adds 0.75 ``hclk`` cycles,
rounded up over the access. The measured figures come from the unit
testbench, 400 reads in each of four runs with shifted clock phases and
with periods of 7.49 ns and 10.03 ns. The bound adds one late synchronizer
stage on each side. An ERROR response counts its first cycle as a wait
state.

================================================  ========  =====
Access                                            Measured  Bound
================================================  ========  =====
Tap read or write                                 7 to 8    10
Tap write right behind a CTRL write               13        16
Tap access while ``clk`` is in reset (ERROR)      3         3
================================================  ========  =====

The bound of 24 wait states for a direct read, which the interface
document sets in section 7, leaves the ``clk`` side 19 cycles from
``tap_start`` to ``tap_done``. With that latency the testbench measured 21
to 22 wait states.
