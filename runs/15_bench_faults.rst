.. ===========================================================================
.. 15_bench_faults.rst : two missing tests, and release 2.0 signed off again
.. ===========================================================================

==============================================================
Run 15: Two Missing Tests, and Release 2.0 Signed Off Again
==============================================================

Two one-line faults in the RTL passed every CI run of release 2.0
(design review, Section 8). Run 15 adds the test that each was missing,
keeps each fault as a planted fault, and signs release 2.0 off again with
the new bench. The RTL, the constraints and the flow are those of run 14
(commit 943b117); the bench and test changes are commits aeb4883 and
0b37bb6. The layout was built with ``make signoff`` in the working
checkout, from an empty build folder on a new machine, at eight threads.

1. The faults
=============

``rast_fp8_mul`` tests a product below 128 at the top exponent for
saturation with ``product[6:0] > 120``. With 121 in its place, the
product 484 (significand 121 = 11 x 11, exact value 121 x 4) is not
saturated, and a step rounded up from it wraps to 0, so a negative term
whose step is exactly 484 no longer forces its pixel to pass
(Specification, Section 5.3). No case of the bench had such a step: a
product of 484 needs both operands with significand 11 and exponents
that sum to the top exponent, and the random cases draw their conics
from sigma and angle.

``rast_cdc`` loads its read data register while ``core_access`` is high.
With the condition inverted, the register follows the core's read data
after the access, so a read returns the register's value from late in
the transfer instead of from the cycle in which the core took it. The
bench's ``DROOP_PEAK`` and ``STATUS`` references accept the value of any
cycle of a read's transfer, and no test changed a register between the
core's access and the end of the transfer.

2. The tests
============

Case ``saturation`` (``model/gen_cases.py``, seed 24) has four tiles of
one Gaussian each. Each reaches 484 in one rounded-up step: the first and
the second product of a square term and of the cross term. In each tile
the forced pass is the only mark of some mini-tile that holds blending
pixels, so a missed saturation changes both output beats and the blend
count. ``tests/model/test_cases.py`` checks this on the model, tile by
tile, with the 484 products rounded as if in range; the test fails when
one Gaussian is moved off 484 (seen with b = -10 in place of -11). Both
review runs play the case.

The ``droop_peak`` run gains four timed reads. Each places
``pm_droop_code`` at 37 for one cycle, at an offset from the read's
predicted core cycle of -1, 0, 1 and 6, with ``DROOP_PEAK`` at 0 before.
The read must return 37 for -1 and 0 otherwise (Interface, Section 4,
which now states the read's cycle). The core cycle comes from the
calibration of the timed writes, at a ``pclk`` edge of the same phase
against ``clk``; the transfer must end at the calibrated cycle (32 cycles
after the anchor, the core taking the access 13 cycles after it), and
the code's cycle must lie before the transfer's end. The crossing has one
read-data register for every core-domain index, so the timed reads test
the read timing of ``STATUS`` and the counters through the same register;
their references stay as loose as before.

Each test was run on the RTL and on a copy with its fault, in a bench
build of run 15's sources outside sign-off, and again by sign-off's
``faults`` check:

==========================  ============================  ==================
Fault                       Run                           Result with fault
==========================  ============================  ==================
``fp8_saturation_bound``    ``test=review`` (both seeds)  fails: output beat
                                                          14 of the case
                                                          (tile 0, sub-tile
                                                          0, mini-tile 3,
                                                          row 2)
``read_hold_tracks``        ``test=droop_peak``           fails: the read
                                                          at offset 0 reads
                                                          0x25, expected 0
==========================  ============================  ==================

Without the faults all twelve runs pass. The new tests add 4 tiles and
1,211 cycles to each review run and four reads to the ``droop_peak`` run.

3. Sign-off
===========

``make signoff`` gave ``SIGNOFF PASS rovuma_rast: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``, with ``record`` run for
the first time on release 2.0: all 16 recorded figures equal run 14's
(setup +16.1 ps at SS, hold +11.2 ps at FF, 80,054 cells at synthesis,
cell area 12,041 um2, power 80.099 mW, wire length 388,010 um), so the
flow rebuilt run 14's layout. ``faults`` passes 6 of 6, ``mutants`` 28 of
30 (survivors 7 and 22, both equivalent, design review R-4 and R-5) and
20 of 20 in control, ``coverage`` 99.1% of lines and 97.6% of branches
(run 14: 97.1%), ``gatesim`` 24 of 24. ``make checks-final`` passes 103
of 103 items. Excerpts: ``excerpts/15_signoff.txt``,
``excerpts/15_own_checks.txt``.

The flow took 5,500 s of wall time from synthesis to the final report,
with a function-level sign-off run (``--only lock,design,bench,coverage,
mutants,faults``, six threads) beside it; run 14's 69 minutes had no
other load.

``.ci/run`` on a clean clone of commit 4d8cc29 with an empty HOME, on an
otherwise idle machine with the default threads, passed in 1,268 s (61
model tests; ``bench``, ``mutants`` and ``coverage`` pass).

4. Not run
==========

- ``signoff run --release`` on release 2.0.
- A clean-clone build of release 2.0; ``make handoff``, the model-to-flat
  comparison, ``make checks-bad`` and ``make handoff-bad`` on run 15's
  layout.
- The launch state of ``rast_apb`` is still not fully reached: its
  refusal when the core reset begins (line 144) and its wait while the
  crossing is busy (the implied else of line 147) are in coverage's
  uncovered list of run 15.
