Hand-off constraints on the release 4.0 layouts
===============================================

``make check-handoff-sdc`` is the proof that the per-mode and per-corner
SDC files handed to chip integration time each level as sign-off does.
Until 6358702 it judged every row within 2% of the mode's ``clk`` period,
on the setup and hold sides alike, and never looked at the sign of a
slack. That is 0.174 ns in ``func``, 0.156 ns in ``func_g128`` and 0.8 ns
in scan shift, several times the hold margins it guards (+0.043 ns in
``lpc_part``, +0.045 ns in ``lpc_top_r32``).

Fault
-----

We changed two figures in the project's own fixtures, a sign-off hold of
0.043 ns at the slow corner against a hand-off hold of -0.100 ns, and the
comparison passed:

.. code-block:: text

   lpc_part  func  slow_1p08V_125C  lpc_part_func_slow_1p08V_125C.sdc  hold_all  0.0430  -0.1000  -0.1430  0.1736  pass
   lpc_part  func  slow_1p08V_125C  lpc_part_func_slow_1p08V_125C.sdc  hold      0.0430  -0.1000  -0.1430  0.1736  pass
   PASS 12 judged rows within the tolerance, the largest difference 0.1430 ns

The bad cases of ``check-handoff-sdc-cases`` covered only a 0.25 ns
setup difference, a missing proof and a report of the wrong grade or
level.

Cases and fix
-------------

Three cases joined ``check-handoff-sdc-cases`` first (6358702), and the
comparison as it stood passed each of them:

.. list-table::
   :header-rows: 1

   * - Case
     - Sign-off / hand-off hold (ns)
     - Before the fix
     - After it (d4e088f)
   * - ``handoff_sdc_hold_small``
     - 0.1976 / 0.1876
     - passed but must fail
     - ``is off by -0.0100 ns``
   * - ``handoff_sdc_hold_negative``
     - 0.0430 / -0.1000
     - exit 0 (run by hand)
     - ``is negative where sign-off's is not``
   * - ``handoff_sdc_hold_positive``
     - -0.0020 / 0.0020
     - exit 0 (run by hand)
     - ``is not negative where sign-off's is``

``compare.py`` now holds every judged row, on both sides and in every
mode, within 0.005 ns of sign-off's figure, and fails a row whose two
slacks differ in sign. The recorded differences of releases 2.0, 2.1 and
3.0 were all under 1 ps, so the tighter bound needed no other change. The
``clk`` period is no longer read. All seven bad cases fail as they must.

Run ``handoff-sdc-4.0``
-----------------------

The build folder of this session was empty, so ``make layout`` at dbd07d1
rebuilt every level. The partition's DEF equals release 2.1's
(``make check-base-defs``), and both tops' DEF and GDS equal the release
4.0 digests (``make eco-base``, ``make eco-base-r32``). ``signoff run
--only slack`` on all six configurations gave the sign-off reports, and
their worst slacks equal run ``release-4.0``'s (for example +1.754 /
+0.886 ns and +0.043 ns in ``lpc_part``, +0.568 ns and +0.045 ns in
``lpc_top_r32_g128``). Then ``make check-handoff-sdc`` read those reports
(``HANDOFF_SIGNOFF`` pointed at them) and took 4.5 minutes:

.. code-block:: text

   == 115.2 MHz grade
   PASS 168 judged rows within 0.005 ns and of sign-off's sign, the largest difference 0.0005 ns
   == 128 MHz grade
   PASS 168 judged rows within 0.005 ns and of sign-off's sign, the largest difference 0.0005 ns

The largest setup difference was 0.5 ps (``lpc_top_r32`` func), the
largest hold difference 0.4 ps. The integration notes give the worst
setup and hold of each level and mode.

Run ``recheck-4.0``
-------------------

To see the mended comparison inside the whole sign-off, a clean clone of
15bde40 with an empty build folder ran ``SIGNOFF_FLAGS=--release make
signoff``, from 04:30 UTC, on an otherwise idle machine. It said "signed
off" after 145 minutes: layout, the base checks (partition equal to
release 2.1, both tops equal to the 4.0 digests), SIGNOFF PASS with the
release bars on all six configurations (31, 31, 32, 32, 32, 32 passed),
every own check, ``check-handoff-sdc``, the four-state and scan runs, the
hand-off, the strict antenna decks and the fold proofs. Its worst slacks,
steady power and mutant scores equal run ``release-4.0``'s (for example
``lpc_top`` +1.410 / +0.542 ns, hold +0.074 ns, 94.263 / 104.780 mW). On
the full sign-off reports the comparison gave the same result as above:

.. code-block:: text

   == 115.2 MHz grade
   PASS 168 judged rows within 0.005 ns and of sign-off's sign, the largest difference 0.0005 ns
   == 128 MHz grade
   PASS 168 judged rows within 0.005 ns and of sign-off's sign, the largest difference 0.0005 ns

Not covered: pulse width, slew and capacitance are not compared, and the
mode's file is judged only at its ``-max`` and ``-min`` corners, as
before.
