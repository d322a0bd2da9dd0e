Release 3.2
===========

Run ``release-3.2``
-------------------

A clean clone of commit 74cf372 in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 11:01 UTC on 2026-12-27. It laid out all three
levels, checked both bases against their digests, made the metal-only
change ``clip_flag`` on each top, signed off the partition at both grades
and the four changed tops, and ran every own check on both changed tops.
The unchanged base tops were not signed off again; they stand on run
``release-3.1`` and on the digests that this run checked. The six
sign-off runs took from 11:08 to 13:57, slower than release 3.1's because
a CI run and development runs shared the machine for most of it, and the
own checks of both changed tops followed until 14:31.

.. code-block:: text

   lpc_part: SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   lpc_part_g128: SIGNOFF PASS lpc_part_g128: 31 passed; not applicable: frozen, rebuilt, levels
   lpc_top_eco: SIGNOFF PASS lpc_top_eco: 33 passed; not applicable: rebuilt
   lpc_top_eco_g128: SIGNOFF PASS lpc_top_eco_g128: 33 passed; not applicable: rebuilt
   lpc_top_r32_eco: SIGNOFF PASS lpc_top_r32_eco: 33 passed; not applicable: rebuilt
   lpc_top_r32_eco_g128: SIGNOFF PASS lpc_top_r32_eco_g128: 33 passed; not applicable: rebuilt

.. code-block:: text

   PASS  layout
   PASS  check-base-defs
   PASS  eco-base
   PASS  eco-base-r32
   PASS  eco_lpc_top
   PASS  eco_lpc_top_r32
   PASS  lpc_part, lpc_part_g128, lpc_top_eco, lpc_top_eco_g128, lpc_top_r32_eco, lpc_top_r32_eco_g128
   PASS  own-checks_lpc_top_eco, check-handoff-sdc_lpc_top_eco
   PASS  sim-fourstate, sim-fourstate-netlist, sim-scan-part, sim-scan-top (lpc_top_eco)
   PASS  eco-paths_lpc_top_eco, handoff_lpc_top_eco
   PASS  own-checks_lpc_top_r32_eco, check-handoff-sdc_lpc_top_r32_eco
   PASS  sim-fourstate-r32, sim-fourstate-netlist-r32, sim-scan-r32 (lpc_top_r32_eco)
   PASS  eco-paths_lpc_top_r32_eco, handoff_lpc_top_r32_eco
   PASS  check-antenna-strict_lpc_top_eco, check-antenna-strict_lpc_top_r32_eco
   signed off

The whole run took 210 minutes. ``own-checks`` on each changed top ran
the approved cells, hold buffer area, channels, TopMetal2 spacing,
utilization, flat timing, IR share, spares, clock gates, proofs and
``check-em``. ``handoff`` wrote each changed top's views with the masks
that differ from its base (Metal2 to Metal5 and Via1 to Via4 on both) and
found each LEF and pin order unchanged from release 2.1 and 3.0.

Every check ran with the release bars, ``frozen`` and ``faults`` among
them: 9 of 9 faults on the partition and 25 of 25 on each changed top,
whose three new faults (the restart on ``ctx_valid`` lost, the other
parity, -2047 taken as full scale) the patched bench must catch.

Bases and change
----------------

Both bases came out as their releases':

.. code-block:: text

   check-base-defs: build/lpc_part/final.def is release 2.1's
   check-base-defs: build/lpc_top/final.def is release 2.1's
   0bb1bbc02b31ee92099299d165db8928a2c6fec8795ffe80ed8467d916b6252f  build/lpc_top/final.gds  5334008 records
   c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b  build/lpc_top/final.def
   56938fc11485ec47644942a449065ed3e259b213a5218ecb8ffeeb8338f7d3cb  build/lpc_top_r32/final.gds  4622959 records
   ef01f68cfb602f053c0ab66d3b434a0fe6ad9e59f93d581a0878f04a5dbee8a2  build/lpc_top_r32/final.def

``make eco`` then found each committed list equal to the allocator's (46
spares on each top, farthest 372 and 233 um), routed the change with 0
router violations, and found the supply grid as in the base. Both changed
DEFs are byte-identical to the development build's (``2c044780...`` and
``f3b960d3...``), so the figures of the run record *Metal-only change
clip_flag on both products* are this run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Coverage, lines / branches
     - Mutants, all / control
     - Frozen: cells changed, nets rerouted
   * - ``lpc_part`` / ``_g128``
     - +1.754 / +0.886
     - +0.043
     - 20.644 / 22.902
     - 100% / 100%
     - 96.7% / 95%
     -
   * - ``lpc_top_eco`` / ``_g128``
     - +1.265 / +0.397
     - +0.059
     - 89.414 / 99.175
     - 99.4% / 99.0%
     - 100% / 85%
     - 0, 120
   * - ``lpc_top_r32_eco`` / ``_g128``
     - +1.392 / +0.524
     - +0.083
     - 47.035 / 52.163
     - 99.4% / 98.6%
     - 96.7% / 85%
     - 0, 117

Against release 3.1, the partition's figures are the same. The change
adds 10 lines and 5 branches to each top's coverage, all covered: lines
1,081 of 1,087 on both (release 3.1: 1,071 of 1,077), branches 494 of 499
and 492 of 499 (489 and 487 of 494). The mutant scores at the release draw
are release 3.1's (100% and 96.7% of all, 85% of control on both), and the
survivors are the three of ``lpc_top`` and, on the derivative, also
``u_part0.res_last``.
Hold slack is unchanged on both tops (+0.058 before on ``lpc_top``,
+0.083 on the derivative), and the derivative's setup slack fell by
0.078 ns for the cause given in the run record of the change.

Not run
-------

The base tops' sign-off and own checks (they stand on run
``release-3.1``). The supply figures of the changed tops come from
``make power-supply`` on the development build, whose DEFs are the run's
(power record of release 3.2).
