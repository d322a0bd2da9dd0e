Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came later from a reading of the plan and the
requirements. Every case below changed the plan or the specification as
stated. The last column names the testbench run (``+test=NAME`` of the
top-level testbench) or the flow run that covers it. A run named here
that does not pass yet is listed as open in the README.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The swap in slot 0 of block b sends slot 15 of block b - 1, but
       took its flags from block b. At 64 repeaters, repeaters 60 to 63
       were sent a block early and their sums lost.
     - high
     - The outgoing repeater keeps the flags of the block it was
       accumulated in (plan, *Partition ports*).
     - ``workload`` (integrations of 3 blocks, every record checked)
   * - O2
     - The segment carried whole chips only, so delays 10,000 and 10,001
       gave the same correlation.
     - medium
     - The segment carries its start-sample parity in beat 0.
     - ``workload`` (delays of both parities, every record checked)
   * - O3
     - A table word could not hold two delays, a phase with turns and a
       stored span.
     - medium
     - The table holds only the unwrapped phase. The record walk forms
       each difference and keeps repeater r - 1 in a register.
     - ``workload``
   * - O4
     - Pending delays promoted at the sample-side block boundary put one
       block of the old integration on the new delay.
     - medium
     - The boundary lies between the last fetch of an integration's last
       block and the first fetch of the next (interface, *Staging*).
     - ``boundary``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An APB write during ``rst_n`` hung ``apb_pready`` for the whole
       reset and landed after release. A toggle handshake could replay
       it.
     - high
     - Each domain sees the other's reset state. Main-domain accesses
       during reset or the table clear fail at once. The handshake is
       four-phase and either reset returns it to idle.
     - ``resets`` runs
   * - L2
     - The repeater table and the history were never initialized, so
       unwrap started from random phases and early segments read
       unwritten history.
     - high
     - The table is cleared after reset, each entry has a valid bit,
       segments older than the history written since reset are invalid
       and sent as zeros, and spans without two valid ends are flagged.
     - ``first``, and the four-state simulation after reset
       (``make sim-fourstate``)
   * - L3
     - Host backpressure let the next integration overwrite the table
       during a walk.
     - high
     - Superseded by case 1 below: every integration is unwrapped and a
       walk that the next results catch up with is cut.
     - ``backpressure``
   * - L4
     - Active count and integration length were not staged, and odd slot
       counts read and wrote one lag-store SRAM in the same cycle.
     - medium
     - All 16 slots always run. ``N`` only gates results. ``N``,
       ``INT_BLOCKS`` and enable are staged to the boundary.
     - ``nrep`` (N = 1, 5 and 64, changed mid-integration)
   * - L5
     - Reset synchronizers in a scan chain reset the design while
       shifting.
     - medium
     - Each reset synchronizer passes the reset pin through while
       ``scan_mode`` is 1, and mode ``shift`` holds the pins inactive.
     - scan shift simulation of both routed levels (``make sim-scan-part``,
       ``make sim-scan-top``): no reset pin moves while shifting

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 930 um hub could not hold five SRAMs, their channels and the
       top's logic.
     - high
     - The hub is sized from area (about 1,450 um) with facing SRAM pairs
       across channels of at least 80 um and passages of 100 um.
     - top placement and routing: no overflow, no router violation
       (placement and routing records of the top)
   * - B2
     - SRAM data inputs need about 1.0 ns of hold at the slow corner, and
       repairing them from the register tree took 8.6% of the top's area.
     - medium
     - SRAM clock pins are taken from the tree about 0.5 ns early, and
       hold cells are budgeted at about 3% and 5%.
     - ``make check-hold-area``: 0.78% in the partition, 2.25% at the top
   * - B3
     - Partitions had no ``scan_mode`` port, so their SRAM enables could
       not be forced off in scan.
     - medium
     - ``scan_mode`` is a partition port and reaches every SRAM wrapper.
     - scan shift simulation (every SRAM enable stays 0 while
       ``scan_mode`` is 1), and mode ``shift`` at sign-off

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With phases held during a stalled walk, a dropped integration let
       a steady 0.6 pi per integration step read as -0.8 pi, and every
       later record of that span was a full turn off with its valid bit
       set.
     - high
     - Every integration is unwrapped into the table. A walk that the
       next results catch up with is cut: the beat on offer completes and
       an abort beat ends the packet.
     - ``backpressure``
   * - C2
     - A new active count or enable took effect before the previous
       integration's last results had left, so an integration could give
       31 records instead of 63, or stale spans unflagged.
     - high
     - The settings in force travel with each integration's results until
       its packet ends. Repeaters at or above ``N`` have their valid bit
       cleared, so no stale entry is sent unflagged.
     - ``nrep``
   * - C3
     - A ``presetn`` that falls while a request is being taken could clear
       address and data bits at different times, so the main domain wrote
       the wrong repeater. Likewise for read data under ``rst_n``.
     - medium
     - Address, data, direction and returned read data are held in
       registers without reset that change only while the handshake is
       idle.
     - ``resets`` sweep over each cycle of a transfer, and the crossing
       check at sign-off
   * - C4
     - The invalid mark covered one segment, but a result sums up to 64
       blocks, so a result built mostly from unwritten history was stored
       as valid.
     - medium
     - The top keeps one mark per repeater for the integration, set by
       any invalid segment in it and used at unwrap.
     - ``first`` (only the last block of an integration valid)

Release 1.2
-----------

This case was found after release 1.1. Its fix changed the RTL after freeze
and was carried into release 1.2's layout as a metal-only ECO. From release
2.0 it is part of the committed RTL and the base layout (R8).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - ``OVERRUN`` counted cut and skipped walks up to 0xFFFF, and only
       ``rst_n`` cleared it. That reset also restarts the probe and the
       history and clears the table, so to re-arm the count the host gave
       up its integrations and every phase. Once the count saturated no
       new overrun could be seen. A write to ``OVERRUN`` failed with
       ``apb_pslverr``.
     - medium
     - A write to ``OVERRUN`` sets the count to 0 through the register
       handshake. A cut in the clear's own ``clk`` cycle is counted after
       it, and a header keeps the count of the cycle in which it was
       formed. ``ID`` carries revision 0x02, so software can tell that the
       count can be cleared (interface, *Shared resources and ordering*).
     - ``overrun`` (clears after cuts, swept across a cut, under a held
       header, and refused during ``rst_n`` and the table clear),
       ``registers``

Release 2.0
-----------

Release 2.0 adds a 128 MHz grade on a new base layout that carries
release 1.2's change in its logic. R8 and R9 were found in release 1.2's
records, and G1 to G4 in a review of the release 2.0 plan against the
requirements, the locked limits and bench, and the project at release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - Release 1.2's change lived only as a patch on release 1.1's
       sources, so a resynthesis from ``rtl/`` for a new layout would
       rebuild 1.1's function, with ``OVERRUN`` read-only and ``ID`` at
       revision 1.
     - high
     - The whole patch is folded into the committed RTL, testbench,
       model, tests and bench list, with the ninth bench run
       ``overrun``.
     - ``overrun``, and the faults ``fault_overrun_cut_lost`` and
       ``fault_overrun_no_clear`` on the sources as committed, in
       ``faults`` of run ``release-2.0``
   * - R9
     - The count bits' ANDs of release 1.2 took spares 400 to 740 um from
       their registers, because the groups near ``record_out`` and the
       register logic were few and the nearest was taken by the ``pclk``
       logic.
     - medium
     - More spare groups near the register file, ``record_out`` and the
       sequencer.
     - ``make check-spares``, distance figure near the register logic: 110.6
       um against the plan's 120 um in run ``release-2.0`` (225 um on
       release 1.2's placement with its 23 groups); 134.8 um with the first
       eight new groups, in run ``g128-spares-1`` (``runs/speed_2.0.rst``)
   * - G1
     - A repeater at 4,200 km is about 41.2 ms away in round trip, but the
       delay cap of 261,500 samples is 40.86 ms at 6.4 MS/s (about
       4,170 km), and the whole history 40.96 ms.
     - high
     - The reach of each grade is computed from the cap and stated as the
       128 MHz grade's one loss (plan, *Speed grades*). Nothing is changed
       to extend it, because that needs a larger history.
     - model case at the cap, ``tests/model/test_delay_cap.py`` (reach
       4,630 km at 5.76 MS/s and 4,170 km at 6.4 MS/s)
   * - G2
     - A copy of the top's configuration took the partition's ``levels``
       result, power and IR drop from the 115.2 MHz run ``lpc_part``, so
       the whole block's power at 128 MHz would come out about 10 mW low,
       and ``levels`` could pass while the grade's partition fails.
     - high
     - ``lpc_top_g128`` takes the partition's report from the run
       ``lpc_part_g128``, which goes first.
     - ``levels`` and ``power`` of ``lpc_top`` and ``lpc_top_g128`` in run
       ``release-2.0``: 111.9 mW at 115.2 MHz and 124.2 mW at 128 MHz
       for the whole block
   * - G3
     - Once the lock holds release 2.0's bench and limits, ``make
       signoff`` at b671c20 fails ``lock``, so release 1.2 can't pass
       sign-off again at its own commit.
     - medium
     - Release 1.2 stays buildable as layouts and views at b671c20,
       compared with its digests and manifest. Its sign-off stands on run
       ``release-1.2``, and the README says why it can't be repeated.
     - one rebuild at b671c20 (``runs/rebuild_1.2.rst``)
   * - G4
     - Folding in only the RTL, testbench, model and tests would drop the
       run ``overrun`` from the bench list, and the change's two faults
       lived only in the changed top's configuration.
     - medium
     - The whole patch is applied, and the two faults move to
       ``tests/cases`` and into the fault list of the top's configuration
       at both grades.
     - ``faults`` in run ``release-2.0``

Release 2.1
-----------

Release 2.1 recovers power on a new base layout with the function, pins
and outline of release 2.0. P1 to P5 come from a review of the release
2.1 plan against the requirements, the locked limits with their power
goals, and the project at release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Layout work alone moved release 2.0's partition from 24.95 to
       23.87 mW and the top's own power by 1.1 mW, about 3 mW for the
       block and a quarter of the 11.9 mW to recover. Gating saves power
       mostly in the tree and its wires, which a placement does not have.
     - high
     - Ideas are judged on routed layouts, after the tree, partition
       first. The routed layout aims at about 97 mW and 108 mW, and the
       tree's power is reported by itself.
     - the power record (``runs/power_2.1.rst``): every figure is from a
       routed layout, and development run ``power-a3`` gave 88.96 mW and
       98.72 mW against the aims; the release run gave 89.35 mW and
       99.15 mW
   * - P2
     - A mutant that holds a new gate's enable high changes no port, so
       the locked testbench can't see it, and the sign-off command
       replaces it only when its proof decides in time.
     - high
     - ``make check-gating`` counts every gate's pulses on the workload
       against the specification's table, with one fault per gated group.
       Enable cones are a register or a few levels of decode. The mutants
       ran at the RTL freeze.
     - ``make check-gating`` and its 23 faults (``faults`` of both
       levels); ``mutants`` at the freeze (85470a2): partition 90% and 85%,
       top 100% and 85% by the main testbench alone. Of the two drawn
       mutants on a gate enable, one was proved equivalent and one set
       aside by the command's rule
   * - P3
     - The sign-off power figure counts no glitches, so work on the
       adders' glitching could not lower it, and the chip's 100 mW is met
       only without glitch power.
     - medium
     - Glitching is not a cause to work on. The specification and the
       integration notes state that the figure leaves glitches out.
     - plan, section *Power figures*; integration notes, section
       *Release 2.1*
   * - P4
     - SRAM chip enables and held buses were planned, but the top's five
       SRAMs draw about 0.06 mW, the partition already enables its SRAMs
       only on used accesses, and the spine sits at zero between strobes.
     - medium
     - Enables are added only where the breakdown shows about 0.5 mW or
       more. None did.
     - breakdown of run ``release-2.0``: top SRAMs 0.062 mW, lag-store
       SRAMs 0.138 mW a partition, sample buffer 2.618 mW on used reads
       alone
   * - P5
     - With a goal missed after three attempts, ``--release`` fails the
       tops, since it allows nothing open.
     - medium
     - Had a goal been missed, the partitions would pass with the release
       bars and the tops run without them, giving SIGNOFF OPEN with only
       the power goal in ``tb/pending``. Both goals were met, so the
       release run keeps the release bars on all four configurations.
     - run ``release-2.1``

Release 3.0
-----------

Release 3.0 adds the 32-repeater derivative ``lpc_top_r32`` around the
same ``lpc_part``, beside the unchanged 64-repeater block. D1 to D3 come
from a review of the release 3.0 plan against the requirements, the
derivative's planned limits and the project at release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan parameterized the shared top units and let a changed
       layout of the 64-repeater top become the new base. That top's
       masks are release 2.1's, so once the derivative landed ``make
       eco`` on main would stop at its base check, a moved base would
       make every mask of a later fix new, and the 64-repeater hand-off
       views would change.
     - high
     - Main rebuilds both 64-repeater routed DEFs byte-identical to run
       ``release-2.1`` and passes ``make eco-base`` against release 2.1's
       digests. A shared unit whose edit breaks that keeps its 2.1 text,
       and the derivative gets its own module for it, with the reason in
       the plan. The base does not move in this release (plan,
       *32-repeater derivative*).
     - ``make check-base-defs`` (both routed DEFs against
       ``eco/defs_2.1.tsv``, from run ``release-2.1``) and ``make
       eco-base`` on a clean rebuild of main
   * - D2
     - ``NREP`` reset to 64 and ``STATUS`` mirrored it. A host that writes
       ``CTRL`` and the 32 delays but leaves ``NREP`` alone would run at
       ``N`` = 64 and get 63 spans, 32 of them from table words that no
       unwrap writes, and ``NREP`` would read back a value whose write is
       refused. A goal of at least 31 span records would pass those 63.
     - medium
     - In the derivative ``NREP`` resets to 32 and ``STATUS`` to
       0x00402000. ``DELAY[r]`` and ``PHASE[r]`` for ``r`` = 32 to 63 are
       unmapped, and the clear still covers all 64 table words
       (interface, *32-repeater derivative*). The span record goal is
       exactly 31.
     - ``registers`` and ``resets`` on the derivative (reset values,
       counts of 0, 33 and 64 refused, repeaters 32 to 63 refused), and
       ``goals`` of ``lpc_top_r32`` and ``lpc_top_r32_g128``
       (``bench_span_records`` at least and at most 31)
   * - D3
     - The main testbench in the lock instantiated ``lpc_top`` with 20
       scan chains, wrote ``NREP`` = 64, expected 63 spans, expected a
       count of 33 to be accepted and 64 to be the reset value. A correct
       derivative fails every one of these.
     - medium
     - The main testbench leaves the lock for this release. One source
       serves both tops, with the level chosen at compile time (top,
       repeater range, reset values, chain count, clear length), and the
       64-repeater runs keep every check that they had.
     - ``bench`` on all six configurations (``lpc_part``,
       ``lpc_part_g128``, ``lpc_top``, ``lpc_top_g128``, ``lpc_top_r32``,
       ``lpc_top_r32_g128``)

Release 3.1
-----------

Release 3.1 adds current density and the supply figures on the layouts of
release 3.0 and changes no function, pin or layout. E1 and E2 were left
open by release 3.0; E3 was found while the check was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``lpc_top``'s eleven bench runs took 43.6 s of processor time in a
       loaded sign-off, against the 40 s that the sign-off command asks
       of all runs together. Gatesim and mutants repeat those runs.
     - low
     - The main bench drives its inputs at the falling edge of ``clk`` in
       one process per cycle and wakes its sample waits once a sample, so
       the simulator takes one time step less per cycle. Every run keeps
       its stimulus, its checks and its printed figures.
     - ``bench``, ``mutants`` and ``faults`` of run ``release-3.1``; the
       same runs side by side before and after (38.1 s against 31.0 s)
   * - E2
     - The derivative's survivor ``u_part0.res_last`` without its reset
       was argued to be invisible, not shown. After a reset released by
       ``scan_mode`` the flag can be 1 while ``res_valid`` is 0.
     - low
     - A proof that a second peak search fed with the mutant's flag
       equals the original at every output from reset (tests/proofs,
       ``part_res_last_reset``, abc pdr). The step from the peak search to
       the ports is argued in the proofs' README.
     - ``make check-proofs`` in CI and in ``make signoff``, and the
       derivative's sign-off fault ``bench_proof_res_last_valid``, which
       the proof must fail
   * - E3
     - At a top the grid solver drew each partition's current at the
       middle of its supply pins, so the middle TopMetal2 strap of
       ``lpc_top`` at 128 MHz took 21.9 mA of the block's 92 mA, 1.03 of
       its derated limit if fed at one point, while edge straps took
       under 1 mA.
     - medium
     - The tops' sessions read a copy of the partition's LEF whose supply
       pins are cut into 12 um pieces, so the current is drawn along the
       pins. The busiest strap then takes 4.6 mA, 0.22 of its limit.
     - ``make check-em`` (strap bound on every level at both grades) and
       its case ``em_strap_feed``

Release 3.2
-----------

Release 3.2 adds the clip flag in the packet header and ``ID`` revision 3
as a metal-only change on both products' base masks. Each row is a hazard
that the change met while it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare flip-flop's output net carries its scan chain on to the
       next register. The first routed change moved each used flop's Q
       onto a new net, which left three chain inputs undriven.
     - high
     - The allocator keeps a spare flop's output on its own net and gives
       the register that net's name, so the flop stays in its chain and
       also feeds the new logic.
     - ``make check-spares`` on both changed tops (a used flop may feed
       only its chain and the pins that the list names), and the scan runs
       through every chain on both changed tops
   * - M2
     - The first layouts took each spare register's reset from the buffer
       of a neighbouring register and the strobe from its own register, so
       two reset buffers of each top drove 9 and 10 loads and
       ``lpc_top``'s strobe 9, against the Liberty's fanout limit of 8.
     - medium
     - Each register takes a reset buffer beside it with loads to spare,
       ``lpc_top`` takes the strobe inverted from a buffer with room, and
       the derivative takes record_out's start from the OR that its start
       buffers copy. No net of the change drives more than 8 loads.
     - ``electrical`` of the four changed configurations
   * - M3
     - The command's ``[frozen]`` layers hold every net's wiring on the
       named layers. With the signal metals named, a metal-only change
       fails on every net that it must rewire.
     - medium
     - The signal metals stay named, and ``except`` lists the nets that
       the change rewires, with the reason: the new nets, the spares'
       tie nets, the existing nets that gain or lose a pin and the
       neighbours that the router moved. Every other net keeps its wiring.
     - ``frozen`` of the four changed configurations
   * - M4
     - The flag of integration s is kept by the parity of its sequence
       number and is overwritten when integration s + 2 ends. A header of
       s formed after that would carry the wrong flag.
     - medium
     - The first result of integration s + 1 cuts a walk of s that has
       not started, about 4,770 cycles before s + 2 ends at
       ``INT_BLOCKS`` = 1, so no header of s is formed after its flag is
       overwritten. The RTL says so where the flags are kept.
     - the bench's ``overrun`` run (one-block integrations, a flagged
       header held on ``m_axis_tready`` while the walk is cut and a later
       integration rewrites the other slot) on both products
   * - M5
     - The bench's header function gained the flag, and the scan bench of
       ``lpc_top``, which calls it too, no longer built, so coverage and
       mutants of the changed tops could not run.
     - low
     - The scan bench passes the flag (0, since its samples stay below
       full scale) in the same patch.
     - ``coverage`` and ``mutants`` of the changed configurations

Release 4.0
-----------

Release 4.0 folds release 3.2's clip flag into the committed RTL and lays
both tops out anew with the committed scripts and their full spare set.
Each row is a hazard that the 4.0 work met. Where the release run is the
evidence, the row names run ``release-4.0``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 3.2's function lived only in ``eco/clip_flag.patch`` on the
       bases' sources, so new layouts synthesized from ``rtl/`` would
       have rebuilt revision 2 without the flag. A fold by hand could also
       differ from the patch that release 3.2 signed off.
     - high
     - The whole patch is applied as it stands to the RTL, model, main
       bench and tests, and ``ID`` becomes revision 4, which adds no
       function. The clip flag's three faults join both tops' fault lists.
     - ``make check-fold``: each top's folded RTL proved equal to release
       3.2's patched RTL with the ``ID`` aligned, with two bad cases that
       must be found unequal. A diff of the checkout against 74cf372 with
       the patch applied finds only the ``ID`` values, the workload's
       ``steady_start_ns`` line and two case patches moved to the new
       line numbers (run record *Fold proofs of release 4.0*). ``bench``
       and ``faults`` in run ``release-4.0``
   * - F2
     - The first 4.0 layout put the sequencer's sample clock gate
       ``u_sequencer.u_sample_gate.u_gate`` about 240 um further south
       than release 2.1's, 172 um from the nearest inverter and over the
       120 um figure for every master (13 faults in ``make
       check-spares``).
     - medium
     - One more group, ``register_sample_gate``, below the gate at
       (2,470, 280) um. ``lpc_top`` has 44 groups and 748 spare cells
       (plan, *Spare cells*). The derivative's register logic was within
       117.3 um and keeps its 38 groups.
     - ``make check-spares`` on the final layouts, run ``release-4.0``
   * - F3
     - Sign-off power spanned the whole workload, whose first 64 of about
       71 blocks are the disabled integration 0 (about 330,000 of
       364,000 cycles), so the figure held to the goals lay about 6%
       below steady traffic, where the derivative at 128 MHz was within 2%
       of its goal.
     - medium
     - The workload prints ``FIGURE steady_start_ns`` at the first sample
       of block 64, and every configuration's ``[power]`` window starts
       there (``from_ns``) and runs to the end. The window now moves with
       that line of the bench, so the line sits beside the wait for block
       64 with a comment, and the goals are unchanged (plan, *Power
       figures*).
     - ``power`` and ``goals`` of all six configurations in run
       ``release-4.0``
   * - F4
     - With the flag in the RTL, release 3.2's change on main would patch
       sources that already hold it, and ``make eco`` would check the new
       layouts against release 2.1's and 3.0's digests and stop.
     - medium
     - The change, its four ``*_eco`` configurations and the old bases'
       digests leave main, and commit 74cf372 still builds them. ``make
       eco``, ``make eco-base`` and ``make eco-base-r32`` check release
       4.0's digests (``eco/base_4.0.tsv``, ``eco/base_r32_4.0.tsv``),
       and ``make check-base-defs`` holds only the partition to release
       2.1.
     - ``check-base-defs``, ``eco-base`` and ``eco-base-r32`` in run
       ``release-4.0``, and ``check-eco-cases``, whose base cases fail
       with each product's release
   * - F5
     - A changed top's summary took the last ``Total`` line of its router
       log as the global route overflow. After the detailed route that line
       is the via count, so release 3.2's ``lpc_top`` change reported an
       overflow of 133722 and no check read it.
     - medium
     - The line is the total of the incremental route's final congestion
       report, which ``flow/common/eco.tcl`` now prints, and must be zero.
       The base levels' summaries read the global route's own log, whose
       last ``Total`` line is its congestion report, so they were right.
     - ``check-eco-cases``: a router log with an overflow of 7 and one
       without a congestion report fail, and the cleared log passes
