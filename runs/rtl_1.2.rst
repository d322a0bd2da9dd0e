RTL change of release 1.2
=========================

Cause
-----

Design review case R7: ``OVERRUN`` counts walks that were cut or skipped,
holds at 0xFFFF, and only ``rst_n`` cleared it. That reset also restarts
the probe and the history and clears the repeater table, so to re-arm the
count the host had to give up its integrations and every phase, and once
the count had saturated no new overrun could be seen. A write to
``OVERRUN`` failed with ``apb_pslverr``.

Fix
---

A write to ``OVERRUN`` now completes without error and sets the count to 0,
whatever the data. It passes the register handshake into ``clk`` like any
other write, and the bridge turns the register write into a one-cycle
clear. A cut in the clear's own ``clk`` cycle is counted after it, so the
count becomes 1 and no cut goes unseen. A header keeps the count of the
cycle in which it was formed. ``ID`` reads 0x4C504302, revision 2, so
software can tell that the count can be cleared. The RTL change is in
``apb_regs``, ``apb_bridge``, ``record_out`` and ``lpc_top``. It came after
RTL freeze, so the committed RTL, testbench and model stay those of
release 1.1, and the change to them, with the tests below, is
``eco/overrun_clear.patch``.

Tests changed
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/lpc_ref_pkg.sv``
     - ``ID`` value 0x4C504302.
   * - ``tb/lpc_tb.sv``
     - The bench keeps known values of the count (a clear, or a read after
       a sweep trial) and adds the cuts after them, for reads and headers.
       Run ``registers`` now expects writes to ``OVERRUN`` to complete and
       read 0, and still refuses writes to ``ID``, ``STATUS``, ``INTSEQ``
       and ``PHASE``. New run ``overrun``, below.
   * - ``design.json``
     - ``+test=overrun``, the ninth run.
   * - ``model/lpc_model.py``, ``model/README.rst``
     - ``ID_VALUE`` 0x4C504302, which transfers fail (``access_fails``), a
       cycle-level ``OverrunCount`` with the same-cycle rule, and clears
       placed against walks in ``run_model`` (``clears`` in a scenario).
   * - ``tests/model/test_registers.py``
     - 27 cases: ``ID`` fields, register outcomes, clear against cut and
       saturation, and clears placed against the walks of the small
       scenario.
   * - ``tests/result_unit/tb_record_out.sv``
     - Clears from two cycles before a cut to two after, clears around the
       cycle in which a header is formed (one must hit it), and a clear
       at saturation. New case ``cases/record_out-clear.patch`` (a clear
       that drops its cycle's cut) must be rejected.
   * - ``tests/result_unit/tb_result_path.sv``
     - Clear input tied low.
   * - ``tests/top_unit/apb_tb.sv``
     - ``ID``, and one clear pulse per write to ``OVERRUN``, none for the
       writes refused during the table clear.
   * - ``tests/sim/fourstate_tb.sv``
     - ``ID``, and a write of ``OVERRUN`` in the four-state run.

Run ``overrun``
---------------

After integration 0 the run uses integrations of one block with N = 64,
so each walk starts about 5 samples after its block ends and the next
integration's first result cuts it about 11 samples later. In order:

1. Walks 1 and 2 complete and ``OVERRUN`` reads 0. The host then stalls
   over walks 3 to 5 (one cut behind a held header, two skips) and
   ``OVERRUN`` reads 3.
2. A write of 0xFFFFFFFF completes with ``apb_pslverr`` = 0 and the count
   reads 0. Walks 7 and 8 are cut, and it reads 1, then 2. The header of
   walk 6 carries 0.
3. The header of walk 9 (count 2) is held on ``m_axis_tready`` while the
   count is cleared, and the walk is then cut behind it. The held header
   never changes and carries 2, and ``OVERRUN`` and the header of walk 10
   give 1.
4. The sweep across a cut, below.
5. ``rst_n`` for 320 ns with a write of ``OVERRUN`` during it, and one
   more in the first cycle after the release, during the table clear.
   Both fail in their first access cycle with read data 0. The count is
   0 after any ``rst_n``, so a refused clear cannot be told from one that
   landed, and the run checks the response alone.

The sweep
---------

Each trial holds the header of one walk, then takes every beat from 30
cycles before the expected cut, so the walk is cut while its beats flow
and the abort beat follows the cut by a fixed number of cycles. The time
of a trial is that of the ``pclk`` edge at which the slave takes the
access, counted from the ``clk`` edge that starts the cycle in which the
abort beat is first offered. Between blocks this offset moves by about
1.6 ns against the ``pclk`` grid, so successive trials land at different
points of a ``clk`` cycle.

Nine reads from 150 ns before the abort beat to 10 ns after it find where
a read sees the cut. Then 24 trials narrow it: a read inside the bracket
of reads while it is wider than 2 ns, else a write in the ``clk`` period
before the first read that saw the cut, else a write near its own change
from 1 to 0 or near the cut. Every read must return the count before the
cut or one more,
and every write must leave 0 or 1. A write or read that began after the
abort beat must act as after the cut, and one that ended before the last
span beat was formed as before it. The interface document says that a
read and a write of ``OVERRUN`` started at the same time meet the count in
the same ``clk`` cycle. So a write at or before a read that missed the cut
must leave 1, and one at or after a read that saw it must leave 0.

.. code-block:: text

   overrun sweep: abort beat 331 cycles after the cut strobe
   overrun sweep: 33 trials, reads miss the cut up to -36.13 ns and see it from -33.73 ns
   overrun sweep: 7 clears in the cut's own cycle

The 12 reads bracket the cut within 2.4 ns, less than one ``clk`` period
(8.68 ns). A read at -36.13 ns is taken in the cut's cycle and one at
-33.73 ns in the next, so a write between -42.41 ns and -36.13 ns is
performed in the cut's own cycle. Seven of the 21 writes lay there, from
-41.73 to -36.93 ns, and each left 1. The writes from -43.33 ns to
-35.33 ns left 1, and those from -34.53 ns to -24.13 ns left 0, none 2 or
more.

This placement rests on two things the ports do not show by themselves:
the interface document's rule that a read and a write started alike meet
the count in the same cycle, and the fixed distance from the cut to the
abort beat while the host takes every beat. Without the first rule the
ports cannot show whether a trial lands in the cut's own ``clk`` cycle.
The cycle-exact case is checked in ``tests/result_unit/tb_record_out.sv``,
which drives ``record_out`` directly. A copy of the RTL whose clear drops
its cycle's cut (``overrun <= '0``) fails both benches:

.. code-block:: text

   BENCH FAIL at 4848155.4 ns: clear at -37.73 ns, at or before the cut, left 0
   (eight more, from -43.33 to -36.93 ns)
   ERROR: clear 0 cycles from a cut left overrun 0, expected 1 (was 4)

A copy that ignores the clear fails run ``overrun`` at its first read
after the clear (``read of 018 gave 00000003, expected 00000000``).

Both copies are now faults of the changed top's sign-off configuration
(``eco/faults/fault_overrun_cut_lost.patch`` and
``fault_overrun_no_clear.patch``, applied to the patched copy). In a run
with ``--only faults`` on the release 1.2 layouts, and again in run
``release-1.2``, the sign-off command found that each fails the bench,
beside the two older faults:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 752 s

Results
-------

.. code-block:: text

   PASS  bench        13 of 13 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 558 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 837 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 112 (control): rtl/top/sequencer.sv:221: u_sequencer.fetch_due inverted ...

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Bench runs
     - 8, all pass
     - 9, all pass (``overrun`` added)
   * - Bench time, all runs (sign-off figure)
     - 14.9 s
     - 17.5 s, on a machine shared with another sign-off run
   * - Coverage of ``lpc_top``, lines / branches, own bench
     - 99.2% / 98.2%
     - 99.2% / 98.4%
   * - Coverage with the scan bench
     -
     - 99.2% (1,000 of 1,008) / 98.7% (443 of 449)
   * - Mutants, all / control, own bench (binds at a release)
     - 100% / 90%
     - 100% (30 of 30) / 90%
   * - Mutants with the scan bench
     - 100% / 95%
     - 100% / 95% (19 of 20), survivor 112 as before
   * - Model tests
     - 69 pass
     - 96 pass
   * - Unit benches (result path, top units, their fault cases)
     - pass
     - pass, with the new case rejected
   * - RTL against the model (``tests/model_xcheck/run.sh``)
     - pass
     - pass, 0 problems in all three runs
   * - Four-state run of the RTL (``make sim-fourstate``)
     - pass
     - pass

One run of each test on the same bench outside the sign-off command, on
the shared machine, took: ``workload`` 2.3 s, ``boundary`` 2.6 s,
``nrep`` 2.3 s, ``backpressure`` 2.7 s, ``first`` 2.6 s, ``resets`` 2.6 s,
``sweep`` 0.2 s, ``registers`` 0.05 s and ``overrun`` 4.1 s, 19.4 s
together. The sign-off runs were ``signoff run signoff/lpc_top.toml
--only lock,design,bench,coverage`` (lock not applicable: no lock folder
beside a scratch checkout) and ``--only mutants``, on a scratch checkout
with the patch applied. The default draw put no mutant into the new clear
logic. The two faults above were made by hand.

Not run
-------

Gate-level simulation, equivalence and every layout check need the ECO's
netlist and layout, which this record does not cover. The four-state run
was made on the RTL only, not on a netlist, and the scan shift runs and
the simulation fault cases were not repeated. Only the default mutant
draw was run. A write to ``OVERRUN`` cut by ``presetn`` has no run of its
own; it follows the rule for every main-domain write, which run
``sweep`` covers with ``NREP``.
