.. ===========================================================================
.. 14_crossing_layout.rst : register-crossing mend and release 2.0 layout
.. ===========================================================================

================================================
Run 14: Register-Crossing Mend and Release 2.0
================================================

Release 2.0 mends two faults of the register crossing (design review R-13
and R-14) and is laid out from synthesis in release 1.0's outline and
floorplan, since the mend changes cells. Thread count was eight for every
flow step. Run 14 has two layouts: the first, of commit 0dbc4b0's RTL,
failed sign-off's ``rtl`` check (Section 4), and the second, of commit
943b117, is the release. Both were built in the working checkout with an
empty build folder on a new machine; no clean-clone build of release 2.0
was run.

1. The crossing faults and their tests
======================================

Both faults show at the nominal clocks. In the first, a core reset of four
to nine ``clk`` cycles let the APB side start a write with a stale view of
the core's ready level. The core took the write after its reset, and the
APB side, seeing the late ready low in its wait state, ended the transfer
with ``apb_pslverr``. In the second, an APB reset right after a core-domain
read left the FSM in its launch state while the master dropped the next
transfer and drove an idle bus; the launch raised a request from the idle
bus's address, direction and data before the reset acted.

The bench gained a sweep of each case, written from the interface without
the mend in view, in the ``reset_core`` and ``reset_apb`` runs. On the RTL
of commit eeea64c both failed, and on the mended RTL both pass:

===================================  ================  ==============
Case                                 Before the mend   After the mend
===================================  ================  ==============
core reset write race (66 trials)    25 fail           0 fail
                                     (66 refused)      (35 refused,
                                                       31 completed)
APB reset, idle bus (20 trials)      20 fail (0xBEEF)  0 fail
===================================  ================  ==============

Every failure of the first case answered with ``apb_pslverr`` and read back
0x777. The sweeps add 6.3 us of simulated time to ``reset_core`` and 2.0 us
to ``reset_apb``.

The mend: the core acknowledges a request that it sees during its reset
with a refusal flag and does not perform it, and its reset no longer
clears the acknowledge, so the APB side's answer follows what the core
did. The launch state requires ``apb_psel`` and ``apb_penable`` and returns
to idle when the master has dropped the transfer. A third case, a read cut
by an APB reset with ``clk`` at 11 to 16 ns, is left outside the
specification's clock range (R-15).

2. Input rate of the box stage
==============================

``model/staging_bound.py`` searches every state of the box stage's index
staging that can be reached from reset, with any box in each cycle. It
finds no stall of a tile on its own words and at most 7 cycles of wait for
a tile that directly follows another (170,888 states); with the writer
stopped it finds stalls, which its test requires.

3. The four-state check
=======================

The check had not compiled since release 1.1. With its own sensor model
it passes in ``make checks-final`` and ``make ci``:

.. code-block:: text

    PASS  gs_ready                    0 of 398 samples unknown after reset
    PASS  px_valid                    0 of 398 samples unknown after reset
    PASS  px_last                     0 of 398 samples unknown after reset
    PASS  apb_pready                  0 of 75 samples unknown after reset
    PASS  apb_pslverr                 0 of 75 samples unknown after reset
    PASS  pm_droop_code               0 of 398 samples unknown after reset
    PASS  pm_droop_alarm              0 of 398 samples unknown after reset
    PASS  pm_throttle_ack             0 of 398 samples unknown after reset
    PASS  scan_out                    0 of 398 samples unknown after reset
    PASS  four_state                  9 of 9 control outputs known after reset, 0.4 s

Its spoiled copy fails on ``px_valid`` (150 of 398 samples unknown).

4. The first layout and the rtl check
=====================================

The first layout (RTL of 0dbc4b0) took 58 min to GDS, with the detailed
router at 19,371, 1,407, 582, 3 and 0 markers on passes 0 to 4, and the
fill stage's ECO found nothing to repair (setup +24.25 ps, hold +9.90 ps
on the flow's extraction). Sign-off passed every layout and timing check
(setup +21.7 ps at SS, hold +14.8 ps at FF, routing and drc clean) and
``gatesim`` 24 of 24, but ``rtl`` failed twice in the same way:

.. code-block:: text

    fail outputs: 14 of 187 outputs differ from the RTL: px_tile[0], px_tile[1], ...
    fail registers: 444 of 10410 registers' next states differ from the RTL: ...
    fail macros: 2 of 1932 macro inputs differ from the RTL: u_tile_buffer.g_bank[1].u_index.u_macro/addr_in[7], ...
    note: 16 registers of the final netlist have no partner: _144424_, u_ctu.delay_data[0][1190], ...

``equiv`` (final against synthesis) passed. The synthesis of commit
eeea64c's RTL (release 1.3's crossing) on the same machine passed ``rtl``
on its ``1_synth.odb``. Its flops differed from the failing synthesis in
the keepers of merged equal registers: ``u_ctu.item_bank`` and
``u_ctu.token_bank`` both delay ``read_bank`` by two edges, and the failing
synthesis kept ``token_bank``. With ``item_bank`` removed from the RTL and
the feature select taken from ``token_bank`` (commit 943b117), ``rtl``
passed on the new synthesis, and the release was laid out again from it.
Why the check pairs one keeper and not the other was not found.

5. The release layout
=====================

The release layout (RTL of 943b117) took 69 min from synthesis to GDS at
eight threads, beside the bench and mutant runs of sign-off:

=====================  ========  ============
Stage                  Time (s)  Peak (MB)
=====================  ========  ============
synthesis              258       852
floorplan              58        1,103
placement              426       1,905
clock tree             359       2,114
global route           656       2,974
detailed route         2,039     28,544
fill-stage ECO         82        2,446
report and GDS         243       3,298
=====================  ========  ============

Global route had no overflow. The detailed router reported 19,571, 1,537,
728, 14 and 0 markers on passes 0 to 4, and the fill stage's ECO found
nothing to repair (setup +16.10 ps, hold +11.21 ps on the flow's
extraction).

6. Sign-off
===========

``signoff run signoff/rovuma_rast.toml --record`` on the release layout
(``excerpts/14_signoff.txt``):

.. code-block:: text

    SIGNOFF PASS rovuma_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

========================  ===================  ===================
Figure                    First layout         Release layout
========================  ===================  ===================
setup, func, SS / TT / FF +21.7 / +164.9 /     +16.1 / +165.1 /
(ps)                      +242.5               +234.7
hold, func, SS / TT / FF  +34.6 / +24.0 /      +44.6 / +27.2 /
(ps)                      +14.8                +11.2
setup, shift, SS (ps)     +298.4               +252.4
cells, synthesis / placed 79,388 / 92,547      80,054 / 93,887
power (mW)                80.07                80.10
IR drop, VSS              1.485%               1.491%
clock slew, TT (ps)       23.9                 21.7
``rtl``                   fail                 pass
========================  ===================  ===================

The run wrote ``runs/signoff.csv``, so its ``record`` check is not
applicable; no later run compared against the file.

7. Own checks
=============

``make checks-final`` passed all 103 items on the release layout
(``excerpts/14_own_checks.txt``), among them the floorplan and chains
(clk chains of 1,273 and 1,274, pclk chain of 97), the scan shift with 0
wrong bits, the spare check (122 complete clusters, farthest point
16.25 um), SLVT share 10.3% and the four-state check. ``make handoff``
wrote the hand-off views.

8. Not run
==========

- ``signoff run --release`` on release 2.0, and a run that compares the
  recorded figures.
- A clean-clone build of release 2.0 with ``make signoff``.
- The timing models' comparison with flat timing, ``make checks-bad`` and
  ``make handoff-bad`` on release 2.0.
- The bench at clock periods other than the nominal ones (R-15), and a
  core reset while a transfer waits in the launch state (``rast_apb``
  lines 144 to 146 uncovered).
- CI on an idle machine: the local run of ``.ci/run`` on a clean clone of
  943b117 passed in 45 min 28 s with four threads beside the layout.
