Release 3.0
===========

Run ``release-3.0``
-------------------

A clean clone of commit 5c404ac in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 00:58 UTC on 2026-12-27. The run took 146
minutes. It laid out all three levels against the 128 MHz constraints,
checked that both levels of the 64-repeater block came out as release
2.1's, and signed off the partition and both tops at both grades, each top
reading its own grade's partition run.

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
   PASS  lpc_part, lpc_part_g128, lpc_top, lpc_top_g128, lpc_top_r32, lpc_top_r32_g128
   PASS  own-checks
   PASS  check-handoff-sdc
   PASS  sim-fourstate, sim-fourstate-netlist, sim-scan-part, sim-scan-top
   PASS  sim-fourstate-r32, sim-fourstate-netlist-r32, sim-scan-r32
   PASS  check-antenna-strict, check-antenna-strict-r32
   signed off

Every check ran, with the release bars: ``lock`` (the locked limits of all
six configurations), ``goals`` (each outline, exactly 31 span records of
the derivative and 63 of ``lpc_top``, and each whole block's power at each
grade), ``faults`` and ``record`` (every figure within its tolerance of
``runs/signoff.csv``, which the derivative's figures joined from run
``dev-3.0`` on the same routed DEF, ``ef01f68c...``).

The 64-repeater block
---------------------

Both routed DEFs are release 2.1's, byte for byte, and the top is still
the base of a metal-only change:

.. code-block:: text

   check-base-defs: build/lpc_part/final.def is release 2.1's
   check-base-defs: build/lpc_top/final.def is release 2.1's
   0bb1bbc02b31ee92099299d165db8928a2c6fec8795ffe80ed8467d916b6252f  build/lpc_top/final.gds  5334008 records
   c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b  build/lpc_top/final.def

Main had shown the same twice before: at 3150360, before any 3.0 change,
and at 20e4194, after the shared units took their parameters and
``lpc_top_ports.sdc`` its chain count (``make layout``, ``make
check-base-defs`` and ``make eco-base`` in clean clones). Synthesis of
``lpc_top`` gave release 2.1's netlist byte for byte after every edit of a
shared unit (``runs/r32_first.rst``).

Figures
-------

The partition and ``lpc_top`` gave release 2.1's layout figures, as
their DEFs are release 2.1's; only the bench figures moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part`` / ``_g128``
     - ``lpc_top`` / ``_g128``
     - ``lpc_top_r32`` / ``_g128``
   * - Power on the workload (goal)
     - 20.64 / 22.91 mW
     - 89.35 / 99.15 mW whole block (100.0 / 111.0)
     - 46.99 / 52.14 mW whole block (50.0 / 55.5)
   * - The top's own cells
     -
     - 6.78 / 7.50 mW
     - 5.65 / 6.25 mW
   * - Setup slack, slow corner
     - +1.754 / +0.886 ns
     - +1.267 / +0.399 ns
     - +1.470 / +0.602 ns
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.058 ns
     - +0.083 ns
   * - Flat timing, setup / hold
     -
     - +1.267 / +0.400 ns, +0.043 ns
     - +1.651 / +0.784 ns, +0.043 ns
   * - Static IR drop on VDD, the level's own (together)
     - 0.029 / 0.033%
     - 0.085 / 0.095% (0.115 / 0.127%)
     - 0.027 / 0.030% (0.057 / 0.063%)
   * - Outline
     - 1,010,661 um2
     - 6,442,283 um2
     - 3,745,830 um2
   * - Span records
     - 63
     - 63
     - 31
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.4% / 99.0%
     - 99.4% / 98.6%
   * - Mutants at the release draw, all / control
     - 96.7% / 95%
     - 100% / 85%
     - 96.7% / 85%
   * - Faults caught
     - 9 of 9
     - 22 of 22
     - 21 of 21

The own checks on the same layouts (``make own-checks``), for the
derivative:

.. code-block:: text

   PASS  flat timing: no negative setup or hold slack in 6 runs
   PASS  lpc_top_r32: 615 hold cells, 7288 um2 of 249619 um2 of cells, 2.92% (under 10%)
   PASS  channels between partitions: none, since no partition faces another
   PASS  TopMetal2: lines wider than 5 um keep 5 um from every line that runs beside them for over 50 um
   VDD            0.029%   0.027%   0.057%  PASS   (115.2 MHz)
   VDD            0.033%   0.030%   0.063%  PASS   (128 MHz)
   check_netlist: PASS: 79404 standard cells, all approved
   PASS  spares lpc_top_r32: 0 faults
   largest distance from the register logic to the nearest spare of each master: 114.0 um (plan's figure 120 um)
   gating: PASS, 39 gates in the table for 2 partitions, 0 failures
   PASS  unwrap_sum_match: engine_0 (abc pdr) returned PASS
   scan_chains: lpc_top_r32 has 12 chains of 75 to 673 flops, 7263 flops and 11 macros
   PASS  strict antenna: no marker in 31 rules on lpc_top_r32
   PASS 168 judged rows within the tolerance, the largest difference 0.0007 ns   (check-handoff-sdc)

The 64-repeater levels' own checks gave release 2.1's figures (65 gates
for four partitions, 104,018 approved cells, 118.5 um of register logic
to a spare, 20 chains of 12,977 flops).

Hand-off
--------

``make handoff`` on that build wrote 70 views and ``MANIFEST.tsv`` (each
file's size, SHA-256, commit 5c404ac and the run): 22 for each level, the
derivative's among them at both grades, and the cell list with its
script. The 64-repeater levels' GDS files differ from release 2.1's
hand-off only in their stream dates, as their digests with the dates left
out show. ``make check-handoff-sdc`` matched sign-off in 168 judged rows,
the largest difference 0.0007 ns. The derivative's routed DEF
(``ef01f68c...``) and its GDS digest without dates (``56938fc1...``) are
the base of a later metal-only change of the derivative
(``eco/base_r32_3.0.tsv``).

Release 2.1's open tests
------------------------

The review of release 2.1 left four items, each answered in the main
bench or by a proof before the derivative's RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Answer
     - Result
   * - Unwrap's ``SUM`` case match inverted in the gated result registers
     - Proof that the mutant's valid bit equals the original's in every
       write cycle from any inputs after reset (``make check-proofs``,
       SBY with abc pdr); a patch that lets the ``SUM`` arm read a live
       input makes it fail (sign-off fault)
     - proved equivalent; counted as a survivor by the sign-off command,
       which does not read the proof
   * - ``~reset_done`` stuck at 0
     - six runs start from a random register state with the main reset
       held from time 0, and judge the start by an unset word of the
       bench's own
     - caught (fault ``bench_gate_force_reset`` on ``lpc_top``,
       ``bench_gate_force_reset_r32`` on the derivative)
   * - ``u_smp.sample_pos`` without its reset
     - no case shows it at ``lpc_top``'s ports: it shows only if the first
       block after reset is not marked first, which the top never sends,
       and reaches only integration 0, which is always disabled. No proof
       was made, since it needs the whole top with its SRAMs
     - survivor, listed
   * - The partition's draw at the bar (26 of 30)
     - the partition's sign-off bench runs all eleven runs of the main
       bench, with the new scan run, which follows every SRAM access held
       off by ``scan_mode``
     - 29 of 30 and 19 of 20 (96.7% / 95%) at both grades, against 26 of 30 in release 2.1

The survivors that are left at the release draw, each with its reason,
are listed in the README under *Closed and open*.

Not run
-------

The gate-level bench ran on the final netlists without cell delays, as
the sign-off command runs it, so no glitch power is counted. The kit's
extra DRC rules were not run on a block of over 10,000 cells, as the
sign-off command decides, and density was not checked. No metal-only
change was made on either base.
