128 MHz grade: first paths and closure
======================================

Release 2.0 lays one base for both speed grades, built against the 128 MHz
constraints (7.8125 ns, implementation plan, section *Speed grades*). These
are the development runs from the first placement to the layout that was
signed off. The release run is in *Release 2.0*.

What changed before the first run
---------------------------------

- The functional SDC of each level has one source with the period as its
  parameter: ``constraints/lpc_X_func.sdc`` sets 8.68 ns and
  ``lpc_X_func_g128.sdc`` 7.8125 ns, and both read
  ``lpc_X_func_common.sdc``. Synthesis, placement, the tree, repair,
  routing and the views read the 128 MHz file; the crossings' bound is one
  period of the grade.
- The partition's port budgets are 4.0 ns each side, set for 7.8125 ns and
  held at both grades (4.5 ns at 8.68 ns before). At 7.8125 ns, 4.5 ns
  would leave 3.05 ns inside the partition.
- The RTL is release 1.2's function, folded into the sources (commit
  cf900ea). Nothing else in the RTL changed.

First placement at 7.8125 ns
----------------------------

Run ``g128-place-1`` (commit feb3b86; placement report, ideal clocks,
placement parasitics). Each class's worst endpoint at the slow corner,
from the placement report's table of unit pairs:

.. list-table::
   :header-rows: 1

   * - Class
     - Path (start -> end)
     - Endpoints among the worst
     - Slack at placement
     - Cause
   * - Sample buffer read
     - ``u_smp -> u_smp``
     - 51
     - +0.313 ns
     - the 512x32 two-port SRAM's clock-to-output (about 6.6 ns at the slow
       corner) into the register at its pins; the 0.5 ns SRAM clock lead
       only comes with the tree
   * - History SRAM read
     - ``u_probe_hist -> u_seg_reader``
     - 256
     - +0.459 ns
     - the 512x64 history SRAMs' read into the segment reader's
       registers, no clock lead yet
   * - Lag adders
     - ``u_seg -> u_bank``
     - 1,012
     - +1.148 ns
     - chip sign, conditional negate and 26-bit add into ``lag_bank``
   * - Reset release in the partition
     - ``rst_n`` port -> ``u_bank`` (recovery)
     - 1,325
     - +0.465 ns
     - 4.0 ns outside, then 13 buffers (2.8 ns) to 2,581 reset pins
   * - Reset release into the partitions
     - ``u_main_reset -> u_part3``
     - 1
     - +0.677 ns
     - the synchronized reset across the spine to the far partition's pin
   * - Chain ends of the far partition
     - ``u_part0 -> scan_out[3:0]``
     - 4
     - -0.295 ns
     - in mode ``func`` the chain outputs take the AXI budget (4.3 ns); the
       wire from the west partition to the north pins over the hub is
       over 1.3 mm long and still unbuffered at placement

Worst setup at the slow corner was +0.313 ns in the partition and -0.295 ns
at the top (3 endpoints failing). Hold before repair was -0.516 and -0.579
ns, as at 8.68 ns. Global route overflowed nowhere (0 on both levels).

The design review of the plan expected the reset release to go negative at
7.8125 ns from its +0.73 ns at 8.68 ns. It did not, because the partition's
input budget is now 4.0 ns instead of 4.5, which returns 0.5 ns of the
0.87 ns cut, and because repair now buffers the reset tree against the
shorter period.

Fixes
-----

None was needed. The one failing class at placement, the far partition's
chain ends, is a long wire that timing repair buffers once the
placement is legal, and it met with margin after the tree and routing. No
pipeline stage, floorplan change, SRAM clock lead or reset tree was added,
and the RTL is unchanged for speed. The RTL freeze of the grade is declared
at cf900ea, the fold of release 1.2's change, since the first routed pass
met timing.

First routed pass
-----------------

Run ``g128-route-1`` (commit feb3b86, with release 1.1's spare plan):

.. code-block:: text

   lpc_part  func slow setup worst 0.842   hold 0.179
   lpc_part  func fast setup worst 2.490   hold 0.069
   lpc_top   func slow setup worst 0.697   hold 0.135
   lpc_top   func fast setup worst 2.224   hold 0.052
   router violations 0, global route overflow 0 (both levels)

The partition was then signed off at 115.2 MHz on this layout (run
``g128-part-signoff-1``): every check passed but ``record``, whose figures
had moved with the new constraints (setup +1.744 ns against the recorded
+1.378 ns, 14,251 synthesized cells against 13,588, 23.87 mW against 24.40
mW). Hold was +0.049 ns.

Spares near the register logic
------------------------------

Review finding R9 added spare groups among the register logic at the top,
with a second distance figure of 120 um in the plan and in ``make
check-spares``. The plan's first eight groups were placed from release
1.2's layout. Both runs below change only the top; the partition is the
same layout as above.

.. list-table::
   :header-rows: 1

   * - Run
     - Groups at the top
     - Register logic to a spare
     - Setup / hold (flow, slow / fast)
     - Hold cells
   * - ``g128-route-1``
     - 23
     - not measured (figure not yet in the plan)
     - +0.697 / +0.052 ns
     - 2.76%
   * - ``g128-spares-1``
     - 31
     - 134.8 um, FAIL (13 faults)
     - +0.493 / +0.042 ns
     - 3.92%
   * - ``g128-spares-2``
     - 34
     - 110.6 um, PASS
     - +0.738 / +0.044 ns
     - 2.85%

In ``g128-spares-1`` the sequencer's block counters (near x 2,300, y 500),
its ``slot_time`` register (x 2,210, y 250) and ``record_out``'s
``previous_phase`` (x 2,340, y 880) had settled between groups, 121 to 135
um from the nearest spare of some master. One group at each of those
places fixed it. The hold cells rose to 3.92% in ``g128-spares-1`` and fell
back to 2.85% in the next run with no change aimed at them; we did not
look for the cause, since both are well under the 10% limit.

Sign-off of the layout, with figures recorded
---------------------------------------------

Run ``g128-record``: ``SIGNOFF_FLAGS=--record make signoff`` on commit
460589d, a clean rebuild of both levels. The routed DEFs were
byte-identical to those of ``g128-spares-2`` (``c305279a...`` for the top,
``60265cfc...`` for the partition).

.. code-block:: text

   lpc_part: SIGNOFF PASS lpc_part: 30 passed; not applicable: frozen, rebuilt, levels, record
   lpc_part_g128: SIGNOFF FAIL lpc_part_g128 (not signed off): 28 passed; failed: power, ir; ...
   ERROR ir    error run: the workload's power is not known (period/clk: the workload test=workload
               runs clk at 8.68 ns, and the mode func signs it off at 7.8125 ns; pass the bench that
               period in power.workload)
   lpc_top: SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, record
   lpc_top_g128: SIGNOFF PASS lpc_top_g128: 31 passed; not applicable: frozen, rebuilt, record

The power check runs the workload at the sign-off period, and the bench
takes its period from the design's first clock, 8.68 ns. Both 128 MHz
configurations now give the workload ``+period_ns=7.8125`` (2c3626d), and
``lpc_part_g128`` was run again with ``--record`` before ``lpc_top_g128``
read its report: SIGNOFF PASS, 30 passed, 26.49 mW against 23.87 mW at
115.2 MHz. Every own check passed on this layout at both grades, and the
hand-off constraints matched sign-off in 112 judged rows at each grade
(largest difference 0.0008 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part`` 115.2 / 128 MHz
     - ``lpc_top`` 115.2 / 128 MHz
   * - Setup slack, slow
     - +1.744 / +0.877 ns
     - +1.628 / +0.760 ns
   * - Hold slack, fast
     - +0.049 ns
     - +0.020 ns
   * - Flat timing, setup / hold (whole die)
     -
     - +1.616 / +0.749 ns; +0.020 ns
   * - Power on the workload
     - 23.87 / 26.49 mW
     - 111.9 / 124.2 mW whole block
   * - Static IR drop, VSS, partition and top together
     - 0.070% / 0.078%
     -

The worst setup path across the hierarchy is partition 0's chain end to
``scan_out[1]`` in mode ``func``, the class that was short at the first
placement. The top's own worst setup is in the CORDIC (``u_cordic.y[27]``
to ``u_cordic.z[19]``), and its worst hold is history bank 2's write data
(``A_DIN[57]``) at the fast corner, the same class as in 1.x.
