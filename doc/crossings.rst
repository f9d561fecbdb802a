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
Tap response          clk to hclk   qualified     ``tap_response_*`` (33)   ``tap_ack``
Status toggle         clk to hclk   synchronizer  ``status_request``
Status data           clk to hclk   qualified     ``status_hold_*`` (43)    ``status_request``
Status ack            hclk to clk   synchronizer  ``status_ack``
hclk domain reset     pin to clk    synchronizer  ``hresetn``
Resets                pins to both  reset         ``rst_n``, ``hresetn``
====================  ============  ============  ========================  ====================

The numbers in parentheses are the widths in bits. Each synchronizer is an
instance of ``npdfe_sync`` whose first stage feeds only its second, and
each reset is released through ``npdfe_reset_sync``. ``hresetn`` enters the
``clk`` domain only as data, through ``u_hresetn_sync``, whose output is
``h_run``. As a reset it reaches the ``hclk`` registers alone.

A receiving register loads held data no earlier than the third edge of its
own clock after the launch, which is more than two of its periods later.
The 7.5 ns maximum delay on every crossing path therefore leaves at least
one ``clk`` period of margin, and these paths need no hold check. The
160 MHz speed grade bounds them to its own ``clk`` period of 6.25 ns, which
leaves the same margin (specification, section 13). The sending side
changes held data only when its acknowledge has returned.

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

Tap access. ``h_tap_start`` takes the tap fields into held registers while
the ready flag is high. The request is sent once no configuration is pending or in flight, so a mode
written before the access is in force when it reaches the ``clk`` side. A
configuration written during an access is sent after the answer. On the
``clk`` side the fields are registered and ``tap_start`` is raised for one
cycle. ``tap_done`` captures ``tap_error`` and ``tap_rdata`` and toggles the
answer, and the ``hclk`` side raises ``h_tap_done`` with the response.
Channel 3 (the self-test registers), and every access while a self-test
runs, is answered in the cycle after the fields are registered by the
crossing unit itself, which never raises ``tap_start`` for it. The answer
carries 32 bits of read data, of which a coefficient uses 24.

Status. The ``clk`` side takes a snapshot of ``st_*`` whenever the previous
one has been acknowledged, so the ``hclk`` copy is refreshed continuously
and always holds one consistent snapshot. The copy is zero while the ready
flag is low.

10.3 Resets
-----------

The crossing is cleared by three resets and one synchronous clear, which the
table lists with what each one clears.

=================  ========  ==================================================================
Reset              Clock     Registers
=================  ========  ==================================================================
``rst_clk_n``      ``clk``   every ``clk`` register, among them the configuration copy
                             (``cfg_*``), which takes the register reset values
``h_run`` low      ``clk``   ready flag, acknowledge and request toggles, tap fields and
                             response, status snapshot, on ``clk`` edges
``rst_xh_n``       ``hclk``  pending flag, toggles, status copy
``rst_h_n``        ``hclk``  open access, ``h_tap_done``, ``h_tap_error``, ``h_tap_rdata``
=================  ========  ==================================================================

``rst_xh_n`` comes from ``rst_n & hresetn``. ``h_run`` is the output of
``u_hresetn_sync``, which samples ``hresetn`` on ``clk`` and is reset by
``rst_clk_n``, so it is low from ``rst_n`` until ``hresetn`` has been high
for two ``clk`` edges. While it is low the ``clk`` registers of the table and
the tap access state of the sequencer are held at their reset values by a
synchronous clear. A reset of either domain thus clears the handshake of
both sides and the toggles never fall out of step, while no input of the
coefficient memories or of the predictor taps changes between ``clk``
edges. The three synchronizers on ``clk`` have no clear. Their inputs are
``hclk`` toggles that stay at zero from the assertion of ``hresetn`` until
the ready flag has risen again after ``h_run``, so they have emptied by
then.

The held configuration and tap fields have no reset. The ``clk`` side can
be loading them at the moment ``hresetn`` is asserted, and a clear at that
moment would reach it half done. They change only when the handshake allows
it, and the tap fields only while the ready flag is high.

``hresetn`` asserted at an arbitrary time is captured by the first ``clk``
edge after it, or the second if the first stage resolves late. ``h_run``
falls one edge later, and the clear acts on the following edge, the third
or fourth ``clk`` edge after the assertion. Until then the ``clk`` side works
on, and an access in flight may still end. A write that is registered for
port B or for the predictor taps before the clear lands whole at the next
edge, and one that is not registered by then never starts. The ``hclk``
toggles that the reset returns to zero may look like new requests in those
cycles. A configuration seen this way loads the held values again, which
are those in force or those of the transfer in flight, and a tap request
reaches ``tap_start`` at most one cycle before the clear, so the sequencer
never acts on it.

``hresetn`` must stay asserted long enough that the ``clk`` side has been
cleared before the ``hclk`` side, released two ``hclk`` edges after
``hresetn``, samples the ready flag on its third edge. The assertion must
therefore last more than one ``clk`` period and more than four ``clk``
periods less three ``hclk`` periods. At the nominal clocks one ``hclk`` cycle
is enough, and so it is with ``clk`` at 6.25 ns. A shorter pulse can pass
unseen by ``u_hresetn_sync`` and leave the handshakes out of step.

The ready flag is set on the first ``clk`` edge after ``h_run`` rises and
reaches ``hclk`` as ``h_clk_ready``. No transfer starts on the ``hclk`` side
while it is low. A tap access that starts while it is low, or that is in
flight when it falls, ends with ``h_tap_error``. These answer registers stay
on ``rst_h_n`` because the slave must still end the access while the
handshake is held in reset. After ``hresetn`` alone the abandoned access has
no answer, and the reset configuration is sent when the ready flag rises, so
the mode in force becomes halt.

The answer registers read handshake registers that ``rst_xh_n`` clears
asynchronously. An assertion of ``rst_n`` within the setup window of an
``hclk`` edge can therefore leave them metastable, and the access that the
reset ends may then get an inconsistent answer. No later access is
affected. This is a reset-domain crossing, which the sign-off crossings
check does not judge.

The status copy of lock (``h_st_lock``) is cleared by ``rst_xh_n`` as well,
so an assertion of ``rst_n`` drops it at any time in the ``hclk`` cycle. The
AHB-Lite slave samples it in ``lock_sync``, whose only functional load is
``lock_seen`` (the scan chain also takes it to the scan input of the next
register), and the output of ``lock_seen`` enters the set of LOCK_LOST and
the read value of STATUS. This reset-domain crossing therefore has two
stages of resolution, and ``lock_sync`` has nearly a whole ``hclk`` period
to resolve: ``make lock_resolution`` on run ``release30b-record`` reports
9.024 ns of slack after it at the slow corner, on its path to the scan
input.
LOCK_LOST is set one ``hclk`` cycle later than in release 2.0, where
``lock_seen`` sampled the copy directly and had 7.965 ns of the 10 ns at the
slow corner as resolution time.


The memory self-test adds one reset-domain crossing. ``rst_clk_n`` clears
the controller's request registers asynchronously, and each memory clock
gate's enable is formed from them, so an assertion just before a ``clk``
edge can reach a gate's latch inside its setup window and pass a short
pulse to the macro while its BIST port is still selected. The two
registers that drive the BIST enables have no reset and follow the request
on the next two ``clk`` edges, while the gate is closed, so the enables
themselves never change with the clock running. The pulse can disturb at
most the word then addressed, and the fill after the reset writes every
word of all six memories, so no later read depends on it (specification,
section 11.8).

10.4 Latency
------------

Latencies are counted in edges of each clock from the launching edge. The
range runs from a first stage that captures at once to one that resolves a
cycle late.

============================  ==============================  ====================================
Transfer                      From                            Latency
============================  ==============================  ====================================
``h_run``                     release of ``rst_clk_n``        2 clk
                              release of ``hresetn``          2 to 3 clk
Ready flag                    rise of ``h_run``               1 clk, then 2 to 3 hclk
Clear of the ``clk`` side     assertion of ``hresetn``        3 to 4 clk
Configuration                 end of the AHB write            1 hclk, then 3 to 4 clk
                                                              (``cfg_mode`` 4 to 5 clk)
Configuration round trip      sending edge                    3 to 4 clk, then 3 to 4 hclk
Tap request                   sending edge                    3 to 4 clk to ``tap_start``
Tap answer                    edge raising ``tap_done``       1 clk, then 3 to 4 hclk
Status copy                   snapshot edge                   3 to 4 hclk
Status age                    snapshot edge                   at most 4 clk and 8 hclk (110 ns)
============================  ==============================  ====================================

With ``clk`` at 6.25 ns the status age is at most 105 ns. The other
latencies are counted in edges and do not change.

10.5 Tap-access wait states
---------------------------

The table gives the wait states of a tap access on the AHB-Lite bus when
the ``clk`` side raises ``tap_done`` in the cycle after ``tap_start``. Each
further cycle that the ``clk`` side takes adds 0.75 ``hclk`` cycles, or
0.625 with ``clk`` at 6.25 ns, rounded up over the access. The measured
figures come from the unit testbench, 400 reads in each of four runs with
shifted clock phases and with periods of 7.49 ns and 10.03 ns. The bound
adds one late synchronizer stage on each side. An ERROR response counts
its first cycle as a wait state.

================================================  ========  =====
Access                                            Measured  Bound
================================================  ========  =====
Tap read or write                                 7 to 8    10
Tap write right behind a CTRL write               13        16
Tap access while ``clk`` is in reset (ERROR)      3         3
================================================  ========  =====

The bound of 24 wait states for a direct read, which the interface
document sets in section 7, leaves the ``clk`` side 19 cycles from
``tap_start`` to ``tap_done``, or 23 with ``clk`` at 6.25 ns. With a
latency of 19 cycles the testbench measured 21 to 22 wait states.
