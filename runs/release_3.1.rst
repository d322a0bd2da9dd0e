Release 3.1
===========

Run ``release-3.1``
-------------------

A clean clone of commit afb3553 in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 05:53 UTC on 2026-12-27. The run took 130 minutes.
It laid out all three levels, checked that every routed DEF came out as
its release's (both 64-repeater levels as release 2.1's, the derivative as
release 3.0's, with its GDS), and signed off the partition and both tops
at both grades. ``make check-em`` ran on every level at both grades inside
``own-checks``.

.. code-block:: text

   SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_part_g128: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS lpc_top_g128: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS lpc_top_r32: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS lpc_top_r32_g128: 32 passed; not applicable: frozen, rebuilt
   PASS  layout
   PASS  check-base-defs
   PASS  eco-base
   PASS  eco-base-r32
   PASS  lpc_part, lpc_part_g128, lpc_top, lpc_top_g128, lpc_top_r32, lpc_top_r32_g128
   PASS  own-checks
   PASS  check-handoff-sdc
   PASS  sim-fourstate, sim-fourstate-netlist, sim-scan-part, sim-scan-top
   PASS  sim-fourstate-r32, sim-fourstate-netlist-r32, sim-scan-r32
   PASS  check-antenna-strict, check-antenna-strict-r32
   signed off

Every check ran with the release bars, ``faults`` among them: 9 of 9 on
the partition, 22 of 22 on ``lpc_top`` and 22 of 22 on the derivative,
whose new fault must fail the ``res_last`` proof.

No layout changed
-----------------

No wire or via was over its limit, so nothing was fixed and every routed
DEF is the one of its release:

.. code-block:: text

   check-base-defs: build/lpc_part/final.def is release 2.1's
   check-base-defs: build/lpc_top/final.def is release 2.1's
   0bb1bbc02b31ee92099299d165db8928a2c6fec8795ffe80ed8467d916b6252f  build/lpc_top/final.gds  5334008 records
   c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b  build/lpc_top/final.def
   56938fc11485ec47644942a449065ed3e259b213a5218ecb8ffeeb8338f7d3cb  build/lpc_top_r32/final.gds  4622959 records
   ef01f68cfb602f053c0ab66d3b434a0fe6ad9e59f93d581a0878f04a5dbee8a2  build/lpc_top_r32/final.def

The last two lines are the new ``make eco-base-r32``, which holds the
derivative to ``eco/base_r32_3.0.tsv``. Its case in ``check-eco-cases``
feeds it a small stream and DEF, which it must refuse.

Current density
---------------

``make check-em`` in the run, worst ratio of current to the derated limit
(method and limits in ``runs/em_3.1.rst``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grid
     - Strap fed at one point
     - Clock trees and busiest nets
   * - ``lpc_part`` / ``_g128``
     - 0.474 / 0.527
     - 0.069 / 0.077
     - 0.330 / 0.367
   * - ``lpc_top`` / ``_g128``
     - 0.676 / 0.751
     - 0.196 / 0.217
     - 0.512 / 0.569
   * - ``lpc_top_r32`` / ``_g128``
     - 0.575 / 0.639
     - 0.106 / 0.117
     - 0.445 / 0.494

The six sessions took 110 s. The figures equal those of ``make check-em``
at 557c9ad on release 3.0's build within 0.1%. The 128 MHz sign-off power
moved by 0.05% (``lpc_part_g128`` 22.902 against 22.913 mW) with the
bench's new drive edge, and the partition's fast-corner current with it
(21.249 against 21.260 mA). The 115.2 MHz figures are the same to the
last digit.

Bench time
----------

The sign-off command's figure ``rtl_simulation_s``, the processor time of
all bench runs of a configuration, in this run against run
``release-3.0``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``release-3.0``
     - ``release-3.1``
   * - ``lpc_part`` / ``_g128``
     - 26.4 / 21.3 s
     - 24.1 / 22.2 s
   * - ``lpc_top`` / ``_g128``
     - 25.5 / 32.4 s
     - 19.2 / 20.8 s
   * - ``lpc_top_r32`` / ``_g128``
     - 19.8 / 18.6 s
     - 15.3 / 13.1 s

The two runs had other loads beside them, so these figures show the trend
and not the saving. Measured side by side under one load, ``lpc_top``'s
eleven runs took 31.0 s against 38.1 s, and the ``random`` run's
instruction count fell by 15%. The 43.6 s of the loaded release-3.0 case
would then be about 36 s. Mutants stayed at release 3.0's figures: 96.7 /
95% on the partition, 100 / 85% on ``lpc_top`` and 96.7 / 85% on the
derivative, with the same survivors.

The rest
--------

The own checks gave release 3.0's figures: flat timing with no negative
slack in six runs on each top, hold cells 0.87 / 2.95 / 2.92%, channels
of 20.16 um, IR share 0.115% / 0.127% (``lpc_top``) and 0.057% / 0.063%
(derivative) together, 46,526 / 104,018 / 79,404 approved cells,
utilization 52.6%, no spare fault, 65 and 39 clock gates without a
failure, both proofs passed (``unwrap_sum_match``,
``part_res_last_reset``), 20 and 12 scan chains shifted, no strict
antenna marker on either top, and the hand-off constraints within
0.0007 ns of sign-off in 168 rows.

Not run
-------

``make power-supply-partitions`` did not run on this build. Its figures
come from release 3.0's build at f3e829c, which holds the same routed
DEFs and netlists (``runs/power_3.1.rst``). ``make handoff`` ran on this
build after the run (70 views with their manifest, 16 s), and so did
``make power-supply`` (2 minutes 32 seconds). Its 115.2 MHz figures equal
those of release 3.0's build, and its 128 MHz ones lie 0.05% lower with the
bench's new drive edge (``lpc_top`` 91.91 against 91.96 mA at the fast
corner, the derivative 48.34 against 48.36 mA). The documents quote
release 3.0's build, where both tables come from one build.
