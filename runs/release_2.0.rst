Release 2.0
===========

Run ``release-2.0``
-------------------

A clean clone of commit 75a4817 in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 13:05 UTC on 2026-12-26. The run took 141
minutes, part of them beside a CI run. It laid both levels against the 128
MHz constraints and signed off the partition and the top at both grades,
the 128 MHz top reading the 128 MHz partition run. The routed DEFs were
byte-identical to those of the runs on which ``runs/signoff.csv`` was
recorded (``g128-spares-2`` and ``g128-record``: ``c305279a...`` for the
top, ``60265cfc...`` for the partition).

.. code-block:: text

   c305279a8291a9fe23f789da3f8daa568335e3119ab376f3d41a869fc422c60a  build/lpc_top/final.def
   60265cfc63693cb3596412c119c52d905ad0bab6a63ce4e711ecc321d26edf5a  build/lpc_part/final.def
   SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_part_g128: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS lpc_top_g128: 32 passed; not applicable: frozen, rebuilt
   PASS  layout
   PASS  lpc_part
   PASS  lpc_part_g128
   PASS  lpc_top
   PASS  lpc_top_g128
   PASS  own-checks
   PASS  check-handoff-sdc
   PASS  sim-fourstate
   PASS  sim-fourstate-netlist
   PASS  sim-scan-part
   PASS  sim-scan-top
   PASS  check-antenna-strict
   signed off

Every check ran, with the release bars: ``lock`` (the locked bench and
limits of both grades), ``goals`` (the outline at both grades and 63 span
records), ``faults`` (one fault on the partition, four on the top, among
them the two of the ``OVERRUN`` clear) and ``record`` (every figure within
its tolerance of ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part``
     - ``lpc_part_g128``
     - ``lpc_top``
     - ``lpc_top_g128``
   * - Setup slack, slow corner
     - +1.744 ns
     - +0.877 ns
     - +1.628 ns
     - +0.760 ns
   * - Hold slack, fast corner
     - +0.049 ns
     - +0.049 ns
     - +0.020 ns
     - +0.020 ns
   * - Scan shift, setup / hold
     - +31.54 / +0.089 ns
     - +31.54 / +0.089 ns
     - +6.376 / +0.100 ns
     - +6.376 / +0.100 ns
   * - Power on the workload
     - 23.87 mW
     - 26.49 mW
     - 111.9 mW whole block, 16.4 mW own
     - 124.2 mW whole block, 18.2 mW own
   * - Static IR drop (sign-off's figure)
     - 0.033%
     - 0.036%
     - 0.040%
     - 0.045%
   * - Coverage, lines / branches
     - 98.4% / 97.2%
     - 98.4% / 97.2%
     - 99.2% / 98.4%
     - 99.2% / 98.4%
   * - Mutants at the release draw, all / control
     - 90% / 85%
     - 90% / 85%
     - 100% / 90%
     - 100% / 90%

The own checks on the same layouts (``make own-checks``):

.. code-block:: text

   PASS  func: no negative setup or hold slack with clk at 115.2 MHz (8.68 ns)
   PASS  func_g128: no negative setup or hold slack with clk at 128.0 MHz (7.8125 ns)
   PASS  shift: no negative setup or hold slack with clk at 25.0 MHz (40 ns)
   PASS  lpc_part: 274 hold cells, 3248 um2 of 327151 um2 of cells, 0.99% (under 10%)
   PASS  lpc_top: 715 hold cells, 8838 um2 of 312821 um2 of cells, 2.83% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   PASS  TopMetal2: lines wider than 5 um keep 5 um from every line that runs beside them for over 50 um
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together   (115.2 MHz)
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together   (128 MHz)
   PASS  utilization: 52.9% (327167 um2 of cells over 618151 um2) against 50.0 to 54.0%
   PASS  spares lpc_part: 0 faults
   PASS  spares lpc_top: 0 faults
   own-checks passed

Flat timing across the hierarchy gave setup +1.616 ns at 8.68 ns and
+0.749 ns at 7.8125 ns (partition 0's chain end to ``scan_out[1]`` in mode
``func``), hold +0.020 ns at both grades (history bank 2's ``A_DIN[57]``),
and +6.376 / +0.069 ns in shift. The register logic lies within 110.6 um
of a spare of each master (figure 120 um).

Hand-off
--------

``make handoff`` on that build wrote 48 views and ``MANIFEST.tsv`` (each
file's size, SHA-256, commit 75a4817 and the run): the GDS, LEF, Liberty
and parasitics at three corners, the logical, complete and supply-pin
netlists of both levels, the standalone SDC of each level for mode
``func`` at 115.2 MHz, ``func_g128`` at 128 MHz and ``shift`` at each
corner (18 files), the pin order, the spare lists and the cell-list script
with its lists. ``make check-handoff-sdc`` matched sign-off in 112 judged
rows at each grade, the largest difference 0.0008 ns. The top's routed DEF
and its GDS digest with the stream dates left out are the base of a later
metal-only change (``eco/base_2.0.tsv``).

Not run
-------

The gate-level bench ran on the final netlists without cell delays, as
the sign-off command runs it; no run with annotated delays was made. The
kit's extra DRC rules were not run on a block of over 10,000 cells, as the
sign-off command decides, and density was not checked.
