Release 2.1
===========

Run ``release-2.1``
-------------------

A clean clone of commit 38fe08c in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 20:03 UTC on 2026-12-26. The run took 75 minutes. It
laid both levels against the 128 MHz constraints and signed off the
partition and the top at both grades, each top reading its own grade's
partition run. The routed DEFs were byte-identical to those of run
``dev-2.1``, on which ``runs/signoff.csv`` was recorded.

.. code-block:: text

   c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b  build/lpc_top/final.def
   a3251b3452025daa193406bcf9892c20b7e47287af5b04e0488120e2e7e8963c  build/lpc_part/final.def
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
limits of both grades, with the top's power goals), ``goals`` (the
outline, 63 span records and the whole block's power at each grade),
``faults`` (nine on the partition, eight of them clock gates held open,
and nineteen on the top, fifteen of them gates) and ``record`` (every
figure within its tolerance of ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part``
     - ``lpc_part_g128``
     - ``lpc_top``
     - ``lpc_top_g128``
   * - Power on the workload (goal)
     - 20.64 mW
     - 22.91 mW
     - 89.35 mW whole block (100.0), 6.78 mW own
     - 99.15 mW whole block (111.0), 7.50 mW own
   * - Setup slack, slow corner
     - +1.754 ns
     - +0.886 ns
     - +1.267 ns
     - +0.399 ns
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.043 ns
     - +0.058 ns
     - +0.058 ns
   * - Scan shift, setup / hold
     - +30.71 / +0.087 ns
     - +30.71 / +0.087 ns
     - +6.331 / +0.105 ns
     - +6.331 / +0.105 ns
   * - Static IR drop (sign-off's figure)
     - 0.029%
     - 0.033%
     - 0.085%
     - 0.095%
   * - Coverage, lines / branches
     - 100% / 98.8%
     - 100% / 98.8%
     - 99.3% / 98.6%
     - 99.3% / 98.6%
   * - Mutants at the release draw, all / control
     - 86.7% / 85%
     - 86.7% / 85%
     - 96.7% / 85%
     - 96.7% / 85%

The own checks on the same layouts (``make own-checks``):

.. code-block:: text

   PASS  func: no negative setup or hold slack with clk at 115.2 MHz (8.68 ns)
   PASS  func_g128: no negative setup or hold slack with clk at 128.0 MHz (7.8125 ns)
   PASS  shift: no negative setup or hold slack with clk at 25.0 MHz (40 ns)
   PASS  lpc_part: 239 hold cells, 2816 um2 of 325031 um2 of cells, 0.87% (under 10%)
   PASS  lpc_top: 771 hold cells, 9330 um2 of 316096 um2 of cells, 2.95% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   PASS  TopMetal2: lines wider than 5 um keep 5 um from every line that runs beside them for over 50 um
   VDD            0.029%   0.085%   0.115%  PASS
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together   (115.2 MHz)
   VDD            0.033%   0.095%   0.127%  PASS
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together   (128 MHz)
   check_netlist: PASS: 46526 standard cells, all approved
   check_netlist: PASS: 104018 standard cells, all approved
   PASS  utilization: 52.6% (324968 um2 of cells over 618151 um2) against 50.0 to 54.0%
   PASS  spares lpc_part: 0 faults
   PASS  spares lpc_top: 0 faults
   gating: PASS, 65 gates in the table, 0 failures

Flat timing across the hierarchy gave setup +1.267 ns at 8.68 ns and
+0.400 ns at 7.8125 ns (the top's synchronized reset to partition 3's lag
bank, a recovery check), hold +0.043 ns at both grades (partition 2's
sample input word into its sample buffer's ``A_DIN[5]``), and +6.331 /
+0.089 ns in shift. The register logic lies within 118.5 um of a spare of
each master (figure 120 um). The scan shift ran through all 20 chains,
12,977 flops, 646 or 647 in each partition chain and 854 in chains 16 to
18. The stricter antenna deck found no marker in 31 rules.

The mutants that survive at the release draw are listed in the README.
In short: the partition's draw is 26 of 30 and 17 of 20, the top's 29 of
30 and 17 of 20, and no survivor is a gate's enable.

Hand-off
--------

``make handoff`` on that build wrote 48 views and ``MANIFEST.tsv`` (each
file's size, SHA-256, commit 38fe08c and the run), the same files as
release 2.0's. ``make check-handoff-sdc`` matched sign-off in 112 judged
rows at each grade, the largest difference 0.0006 ns. The top's routed DEF
and its GDS digest with the stream dates left out (``0bb1bbc0...``) are the
base of a later metal-only change (``eco/base_2.1.tsv``). The same build,
rebuilt on main from the committed sources, passes ``make eco-base``
against them.

Power and idle power
--------------------

The power of each configuration, broken down by ``make power-breakdown``,
and the idle power of ``make power-idle`` on byte-identical layouts are in
the power record (``runs/power_2.1.rst``, section *Final layout*).

Not run
-------

The gate-level bench ran on the final netlists without cell delays, as
the sign-off command runs it, so no glitch power is counted and no run
with annotated delays was made. The kit's extra DRC rules were not run on
a block of over 10,000 cells, as the sign-off command decides, and
density was not checked. No metal-only change was made on the new base.
