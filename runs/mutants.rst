Mutant runs
===========

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, runs every bench on each, and counts a mutant as
caught when a run fails or hangs. We ran it on both levels with
``signoff run signoff/lpc_part.toml --only mutants`` and ``signoff run
signoff/lpc_top.toml --only mutants``, one level at a time, with the default
draw. Both levels passed their bars before any change, but eight mutants
survived, and each one was either given a test or shown to be equivalent at
the outputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Benches
     - All modules
     - Control logic
     - Survivors
   * - ``lpc_part``, before
     - sign-off bench
     - 27 of 30
     - 17 of 20
     - 5, 23, 28, 90, 95, 107
   * - ``lpc_part``, after
     - sign-off bench, ``lpc_part_scan_tb``
     - 30 of 30
     - 19 of 20
     - 95
   * - ``lpc_top``, before
     - sign-off bench
     - 30 of 30
     - 18 of 20
     - 107, 112
   * - ``lpc_top``, after
     - sign-off bench, ``lpc_top_scan_tb``
     - 30 of 30
     - 19 of 20
     - 112

Mutants proved equivalent by the check itself (five at the top, two in the
partition) and the two that the top's check set aside by rule (a reset of
``u_rx_in.east_first`` and a clock gate's test pin) were replaced in the
draw and are not counted above. The last lines of the two reports after the
change:

.. code-block:: text

   lpc_part:  PASS  mutants      2 of 2 items passed, 202 s
              note: all: 90.0% by the design's own bench alone, which is what binds at a release
              note: control: 85.0% by the design's own bench alone, which is what binds at a release
              note: survivor 95 (control): rtl/part/part_ctl.sv:41: '~running' stuck at 1 in 'ctl_start & ~running', ...
   lpc_top:   PASS  mutants      2 of 2 items passed, 446 s
              note: control: 90.0% by the design's own bench alone, which is what binds at a release
              note: survivor 112 (control): rtl/top/sequencer.sv:221: u_sequencer.fetch_due inverted as the condition of 'if (fetch_due) begin', ...

Why they survived
-----------------

Six of the eight survivors sit in the SRAM wrappers and the lag store's
enable registers. The interface document (section Scan) says that
``scan_mode`` = 1 forces every SRAM enable off, but the sign-off bench holds ``scan_mode`` at 0, so
it never checks that rule. Two of the six (``en`` stuck at 1 in the lag
store wrapper and ``bank_en[0]`` stuck at 1) only add reads while a bank is
idle. In functional mode nothing uses those reads, because the lag store's
read register is used only in the swap cycle after a real read. They become
visible only when a load happens while ``scan_mode`` is 1. The SRAM's read
port then keeps the last word it read, and an extra idle read changes that
word.

New benches
-----------

``tests/extra/lpc_part_scan_tb.sv`` drives ``lpc_part`` on its own pins
through four blocks: a first block, a middle block, a last block and the
next first block, so all 16 repeaters of the last block leave on ``res_``.
It holds ``scan_mode`` at 1 (``scan_en`` at 0, functional clock) in four
windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Accesses held off
   * - Block 1, swap of slot 8
     - loads of lags 0 to 30 from the even bank, stores of lags 0 to 27 of
       slot 7
   * - Block 1, swap of slot 11
     - all loads from the odd bank, all stores of slot 10, reads of samples
       0 to 3
   * - Block 2, samples 200 to 219
     - writes of those samples, sent after block 1's slots have finished
   * - Block 2, slot 5
     - reads of samples 100 to 109

The bench has its own model of the partition that follows every SRAM access
in the plan's cycle order. An access inside a window does nothing, and a
held-off read returns the last word that the SRAM read. A blocked sample
write leaves the sample from two blocks before in the buffer. A blocked
store leaves the lag from the block before in the lag store. A blocked load
fills the lag with the held word. The bench checks all 512 result words
exactly, with ``res_last``. It fails if the windows hold off no write, read,
load or store, or if the model would use a word that was never written. The run takes about 0.04 s
after a build of about 20 s.

``tests/extra/lpc_top_scan_tb.sv`` drives ``lpc_top`` with four repeaters
on the same delay (one in slot 0 of each partition) and ``INT_BLOCKS`` = 1.
Samples 128 to 251 of block 66 wait until block 65's slots, results and
boundary walk are over, and then arrive with ``scan_mode`` held at 1. At
that point nothing else uses an SRAM. The history words are written after
samples 126 and 254, so both writes fall outside the window. The bench computes the
correlation of each enabled integration itself, using the reference
package's peak search, CORDIC and unwrap. In that reference, block 66's held-off
buffer words keep block 64's samples. The bench checks every record beat,
``PHASE[0]`` to ``PHASE[3]`` after each integration, and every probe chip.
All four partitions are treated the same, so every span is exactly 0. When
only ``u_part0`` writes, span 1 in integration 3 reads ``0x0000a3`` instead
of 0. The run simulates about 3 ms in about 2 s.

Before the benches were committed, each partition survivor was also
applied by hand to a copy of the RTL, and the partition bench failed on
every one except the ``part_ctl`` mutant, which it passes as expected. For
the top's write enable survivor, a copy of the top that tied ``u_part0``'s
``scan_mode`` to 0 failed the top bench. A copy of the partition bench
that never raised ``scan_mode`` failed against its own model, which shows that the model
depends on the windows.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level, id
     - Place and change
     - Verdict
   * - part 5
     - ``lpc_sram_lag.sv:18``, ``en`` stuck at 1 (bank 0)
     - caught by ``lpc_part_scan_tb``: the idle read before the slot 8
       window changes the word that the held-off loads return
   * - part 23
     - ``lpc_sram_lag.sv:18``, ``scan_mode`` stuck at 0 (bank 1)
     - caught by ``lpc_part_scan_tb``: the odd bank is written in the slot 8
       window and read in the slot 11 window
   * - part 28
     - ``lag_store.sv:28``, ``bank_en[0]`` stuck at 1
     - caught by ``lpc_part_scan_tb``, as for 5
   * - part 90
     - ``lpc_sram_lag.sv:18``, ``mem_en`` stuck at 1 (bank 1)
     - caught by ``lpc_part_scan_tb``, as for 23
   * - part 95
     - ``part_ctl.sv:41``, ``~running`` stuck at 1 in the block start
     - equivalent at the outputs for every legal input, stays listed
   * - part 107
     - ``lpc_sram_smp.sv:19``, ``scan_mode`` stuck at 0 in the read enable
     - caught by ``lpc_part_scan_tb`` (slot 5 and slot 11 windows)
   * - top 107
     - ``lpc_sram_smp.sv:18``, ``scan_mode`` stuck at 0 in the write enable
       of ``u_part0``
     - caught by ``lpc_top_scan_tb``
   * - top 112
     - ``sequencer.sv:221``, ``fetch_due`` inverted as the enable of
       ``fetch_block``
     - equivalent at the outputs, stays listed

*Part 95.* The mutant starts the slots again on any ``ctl_start``, not only
when the slots are idle. ``ctl_start`` comes with sample 255 of each block.
Samples are at least 20 cycles apart, so block starts are at least 5,120
cycles apart, and the 16 slots end 4,610 cycles after a start. After a
reset, ``running`` is 0. So ``running`` is never 1 when ``ctl_start``
reaches the sequencer. The RTL asserts this (``start_while_running``), and
a bench that broke the rule would fail on the unmutated design as well.

*Top 112.* With the mutant, ``fetch_block`` loads in every cycle except the
cycle of ``fetch_due``. It therefore keeps the value from the cycle before,
when ``slot_time`` was 6. The value is ``next_block ? block_num :
proc_block``. ``block_num`` and ``proc_block`` change only after a
``block_done``, which also clears ``slot_time``, so no ``fetch_due`` follows
in the next cycle. ``next_block`` changes only when ``slot_time`` wraps at
287 or at a ``block_done``. The inputs are therefore the same in both
cycles, and ``fetch`` (one cycle after ``fetch_due``) finds the same
``fetch_block``. The segment
reader reads ``fetch_block`` only while ``fetch`` is high.

What was not done
-----------------

Only the default draw was run on each level, and the extra benches were not
tried against other draws (``--seed``). By the command's help, extra
benches count for the mutant and coverage checks but not at a release. At a
release the sign-off bench alone gives 27 of 30 and 17 of 20
in the partition and 30 of 30 and 18 of 20 at the top, which is above both
bars. Mutants 5 and 28 are caught only because the SRAM's read port keeps
its last word while disabled, which is how the kit's model behaves. No other
behavior was checked. The top bench covers the sample write under
``scan_mode`` in the partitions only. The history, table and lag store
enables at the top are held off in ``scan_mode`` by the same wrapper code,
but no top run checks them.

Release draw
------------

At a release the sign-off command counts the main bench alone. Six more
mutants survive there, which only the scan-mode extra benches catch; they
are listed, with the attempt to catch them in the main bench, in
``runs/release_1.0.rst``.
