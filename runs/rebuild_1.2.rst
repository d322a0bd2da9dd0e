Release 1.2 rebuilt at its commit
=================================

Release 2.0 folds release 1.2's ``OVERRUN`` clear into the committed
sources and lays a new base, so main no longer builds release 1.1's top or
the metal-only change on it. Release 1.2 stays reachable from its own
commit, b671c20. We rebuilt it there once, from an empty build folder, with
that commit's own layout, ECO and hand-off targets, and compared the result
with the release run ``release-1.2`` (review finding G3).

Commands
--------

.. code-block:: sh

   git clone REPOSITORY lpc-1.2 && cd lpc-1.2 && git checkout b671c20
   make layout          # release 1.1's partition and top
   make eco             # base check, spares, routing of the change
   make handoff         # views of the base top
   signoff run signoff/lpc_top_eco.toml --only frozen
   make handoff TOP_BUILD=lpc_top_eco

The layout ran with the committed eight layout threads. ``make eco``
checked the rebuilt top against release 1.1's digests first
(``eco/base_1.1.tsv`` at that commit), as it always does. The change list
of the hand-off (``lpc_top_changes.tsv``) reads the frozen check of the
sign-off report, so the sign-off command ran that check alone before the
last step. ``make signoff`` at b671c20 can't pass any more: the sign-off
command's ``lock`` check compares the project with the locked bench and
limits, which are now release 2.0's. The sign-off of 1.2 stands on run
``release-1.2`` (*Release 1.2*).

Run ``rebuild-1.2``
-------------------

Started at 10:54 UTC on 2026-12-26 in a clean clone of b671c20: layout 3.5
minutes, ECO 44 s, hand-off of the base 2 minutes.

.. code-block:: text

   b530450374179e88badc598507f843d4967c01922521a6909f37dc19ca1e78a0  build/lpc_top/final.gds  5233834 records
   b36ebf0dce5662c0d796fa671462331b9342799b6221c9d8a39745ad9624d7a6  build/lpc_top/final.def
   PASS  frozen       10 of 10 items passed, 30 s

The routed DEFs are byte-identical to the release run's:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256, rebuild and ``release-1.2``
   * - ``lpc_part/final.def``
     - ``70713589...365140e``
   * - ``lpc_top/final.def`` (1.1's base)
     - ``b36ebf0d...24d7a6``
   * - ``lpc_top_eco/final.def`` (the change)
     - ``533ae36b...11a9ef7``

The hand-off folder of the changed top was compared file by file with the
manifest of run ``release-1.2`` (45 files each):

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - 36 (LEF, Liberty, netlists, SDC, pin order, spare lists, mask list, cell list)
     - same SHA-256
   * - ``lpc_part.gds``, ``lpc_top.gds``
     - same size; same digest with the stream dates left out (``f5cae94b...`` and ``2d5d79d5...``)
   * - six SPEF files
     - same size; only the ``*DATE`` line differs
   * - ``lpc_top_changes.tsv``
     - only the ``signoff_verdict`` line differs: FAIL here, because the
       sign-off report came from a run of the frozen check alone; every
       figure of the change is the same

Not run: the full sign-off, the own checks and the simulations at b671c20.
They would repeat run ``release-1.2`` on byte-identical layouts.
