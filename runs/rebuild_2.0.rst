Release 2.0 rebuilt at its commit
=================================

Release 2.1 is being built on main, and its lock gives both tops a goal on
the whole block's power. Release 2.0 stays reachable from its own commit,
75a4817. We rebuilt its layouts and hand-off views there once, from an
empty build folder, and compared them with the release run
``release-2.0`` and with the base digests that a later metal-only change
on 2.0 is checked against (``eco/base_2.0.tsv``).

Commands
--------

.. code-block:: sh

   git clone REPOSITORY lpc-2.0 && cd lpc-2.0 && git checkout 75a4817
   ln -s BUILD build    # an empty folder
   make layout          # both levels to GDS, with the partition's views
   make handoff         # top parasitics and views, constraints, manifest

The layout ran with the committed eight layout threads, and nothing else
of this rebuild ran beside it. ``make handoff`` needed no sign-off report.
At this commit only the change list of a metal-only change reads one, and
release 2.0 has no change.

``make signoff`` at 75a4817 can't pass any more. The sign-off command's
``lock`` check wants an equal copy of every locked file in the project, and
the lock now holds release 2.1's limits. Both tops' limits there carry a
goal on the whole block's power on the workload (100.0 mW at 115.2 MHz and
111.0 mW at 128 MHz), which ``signoff/lpc_top.limits.toml`` and
``signoff/lpc_top_g128.limits.toml`` at 75a4817 lack. The partitions'
limits and the locked testbench are the same at 75a4817 as in the lock.
Note that release 2.0's own figures in run ``release-2.0`` (111.9 mW and
124.2 mW) lie above both goals as well. The sign-off of 2.0 stands on run
``release-2.0`` (*Release 2.0*).

Run ``rebuild-2.0``
-------------------

The run started at 17:09 UTC on 2026-12-26 in a clean clone of 75a4817.
The layout took 201 s and the hand-off 138 s. The hand-off extracted the
top's parasitics and wrote its views, and the routed DEFs and GDS files
were the same before and after it.

.. code-block:: text

   60265cfc63693cb3596412c119c52d905ad0bab6a63ce4e711ecc321d26edf5a  build/lpc_part/final.def
   c305279a8291a9fe23f789da3f8daa568335e3119ab376f3d41a869fc422c60a  build/lpc_top/final.def
   2e141bb1ce5af941b8e20bf3fde8cd06be1a3e01f311bc7834bbe00376380e2c  build/lpc_part/final.gds
   432878e3274d641b17ececd2345174dc0d79ceb68fbb7795dee8b3dafca629f8  build/lpc_top/final.gds
   085ee044efdc047a10727f58a1ca69b090562c13615148b68a9488d860f908e9  build/lpc_part/final.gds  2306614 records
   d9e48fb59166da5a688782248dd0002078dcf9169f1ef35d6883dcf82ceb7c67  build/lpc_top/final.gds  5255335 records
   router violations 0
   global route overflow 0

The GDS lines with a record count are digests with the stream dates left
out (``scripts/eco/gds_digest.py``, which zeroes the BGNLIB and BGNSTR
time stamps). The routed layouts are those of the release run:

.. list-table::
   :header-rows: 1

   * - Item
     - ``rebuild-2.0``
     - ``release-2.0``
     - ``eco/base_2.0.tsv``
   * - ``lpc_part/final.def``, SHA-256
     - ``60265cfc...26edf5a``
     - same
     - not listed
   * - ``lpc_top/final.def``, SHA-256
     - ``c305279a...422c60a``
     - same
     - same
   * - ``lpc_part/final.gds``, dates left out
     - ``085ee044...0f908e9``
     - same
     - not listed
   * - ``lpc_top/final.gds``, dates left out
     - ``d9e48fb5...ceb7c67``
     - same
     - same
   * - ``lpc_part/final.gds``, whole file
     - ``2e141bb1...6380e2c``
     - ``108bba77...1a2d809``
     - not listed
   * - ``lpc_top/final.gds``, whole file
     - ``432878e3...ca629f8``
     - ``a2a92a17...10eb714``
     - not listed

The synthesized and routed netlists and the flow's own parasitics
(``final.spef``) of both levels were byte-identical to the release run's
as well.

The hand-off folder was compared file by file with that of run
``release-2.0`` and its manifest. Both hold the same 48 views and no file
outside the manifest.

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - 40 (of each level the LEF, Liberty at three corners, three
       netlists, nine SDC files, pin order and spare list, and the cell
       list with its two scripts)
     - same SHA-256
   * - ``lpc_part.gds``, ``lpc_top.gds``
     - same size and same digest with the dates left out. Of 2,306,614 and
       5,255,335 records, only the time stamps of the BGNLIB record and of
       337 and 471 BGNSTR records differ
   * - six SPEF files
     - same size, and only the ``*DATE`` line differs
   * - ``MANIFEST.tsv``
     - same files, sizes, commit (75a4817) and origins. The SHA-256 differs
       for the eight files above, and every row's run reads ``make
       handoff``, because only ``make signoff`` writes the run's name into
       the build folder

Nothing else differed, so release 2.0 still builds at its commit to the
layouts and views that were signed off.

Not run
-------

Nothing was signed off at 75a4817. We did not run ``make signoff``, the
sign-off command in any form, the own checks, the simulations, ``make
check-handoff-sdc``, ``make check-antenna-strict`` or ``make eco`` there.
They would repeat run ``release-2.0`` on byte-identical layouts, and the
full sign-off would fail at ``lock``.
