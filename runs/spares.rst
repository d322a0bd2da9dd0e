Spare cells, first layouts
==========================

The spare groups of the implementation plan (section *Spare cells*) were
added to both levels: 20 groups of 17 cells in each partition and 23 at the
top, 1,751 cells in all. They are inserted once the rows are cut, FIXED on
the sites of ``flow/LEVEL/spares.tsv``, before the power grid and global
placement.

Run ``spares-1``
----------------

The router's database takes the FIRM status for a fixed instance and refuses
FIXED, so the first floorplan stopped at the insertion step. FIRM is written
as FIXED in the DEF, as for the macros. With that the partition routed, but
the sign-off command stopped with errors in ``rtl``, ``equiv``,
``structure``, ``crossings``, ``power`` and ``ir``, all from one cause:

.. code-block:: text

   ERROR: Cannot add cell `\spare_g00_hi0' because a signal with the same name was already created

Each tie net had been named after its tie cell, which the netlist reader of
those checks refuses. The tie nets now end in ``_tie``, and the small case
of ``make check-spares-cases`` uses the same names.

Run ``spares-2``
----------------

Both levels rerouted with router violations 0 and global route overflow 0.
``make check-spares`` passed on both, with the largest distance from a row
to the nearest spare of each master 159.2 um in the partition (figure 160)
and 245.0 um at the top (figure 250). The scan shift simulation passed
through all 20 chains (12,920 flops, 206 of them spare), and the
equivalence of the partition's placed netlist with the RTL passed with the
spares in. The sign-off command passed on the partition with ``--record``
(30 passed) and on the top (see below). CI on b8cf67b passed: 15 passed, 0
failed, in 10 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - ``lpc_part`` release-1
     - ``lpc_part`` spares-2
     - ``lpc_top`` release-1
     - ``lpc_top`` spares-2
   * - Setup, func, slow
     - +1.378 ns
     - +1.378 ns
     - +1.515 ns
     - +1.252 ns
   * - Hold, func, fast
     - +0.030 ns
     - +0.060 ns
     - +0.027 ns
     - +0.022 ns
   * - Setup / hold, shift
     - +30.75 / +0.039 ns
     - +30.41 / +0.062 ns
     - +7.36 / +0.100 ns
     - +7.18 / +0.094 ns
   * - Flat timing, setup / hold
     - +1.378 / +0.027 ns (whole die)
     -
     -
     - +1.276 / +0.021 ns (whole die)
   * - Placed cells (spares among them)
     - 16,975
     - 17,076 (340)
     - 16,419
     - 17,580 (391)
   * - Hold buffers, share of cell area
     - 0.79%
     - 0.89%
     - 1.21%
     - 2.68%
   * - Static IR drop, VDD
     - 0.030%
     - 0.038%
     - 0.040%
     - 0.065%
   * - Utilization, plan's definition (without spares)
     - 52.3%
     - 52.9% (52.0%)
     -
     -
   * - Power on the workload
     - 24.95 mW
     - 24.40 mW
     - 115.1 mW whole block, 15.3 mW own
     - 114.0 mW whole block, 16.4 mW own

Flat timing, hold buffers, IR drop and utilization come from ``make
own-checks`` on these layouts. In all there are 4 x 17,076 + 17,580 =
85,884 placed cells, of which 1,751 are spare and 84,133 the design's
(84,319 in release-1). The sign-off command's power figure for
``lpc_top`` is the whole block: it counts each ``lpc_part`` with the power
of the partition's own run (24.40 mW each) among its macros, whose figure of
97.66 mW also holds the top's five SRAMs (0.06 mW), so the top's own
standard cells take 114.02 - 97.66 = 16.4 mW. Release-1's 115.1 mW was the
whole block in the same way, with 15.3 mW of the top's own.
The top's own power rose by 1.1 mW, 0.8 mW of it in the clock tree, which
now reaches the spine groups at both ends of the die, and the top's IR
drop rose with it. The partition's clock tree came out 0.8 mW lower.

The partition's hold margin doubled and its setup did not move. The top's
hold margin shrank by 5 ps and its setup by 0.26 ns, and the top's hold
buffers went from 308 to 668 (1.22% to 2.70% of the flow's cell area).

*Cause of the top's hold figure.* The worst hold path moved from the
repeater table's write data to history bank 1's write data
(``u_probe_hist.word[49]`` to ``gen_bank[1]`` ``A_DIN[49]``, +0.0215 ns at
the fast corner). Its launch clock arrives at 0.833 ns and the bank's clock
pin at 0.770 ns, and the path has no hold cell, only the two inverters that
repair put on its long wire. Timing the release-1 and the spares-2 layouts
with the sign-off command's own parasitics, SDC and libraries showed where
the SRAM clocks landed:

.. code-block:: text

                      release-1                     spares-2
                      clock (fast)   worst hold     clock (fast)   worst hold
   history bank 0     0.56:0.62      +0.13          0.50:0.56      +0.19
   history bank 1     0.56:0.61      +0.13          0.70:0.77      +0.02
   history bank 2     0.70:0.77      +0.05          0.65:0.71      +0.04
   history bank 3     0.70:0.77      +0.05          0.64:0.71      +0.05
   repeater table     0.70:0.78      +0.03          0.63:0.69      +0.10

Each SRAM clock pin is taken from the tree net whose edge comes closest to
0.5 ns before the mean arrival at the registers around the SRAM, after the
tree is built. The top's tree was built again with 46 more sinks, 26 of
them in the spine groups out to both ends of the die, and the mean arrival
at the top's registers fell from 2.122 to 2.006 ns at the slow corner. Bank
1 was then fed from a later tree net than before, and the table from an
earlier one, so the bank's write data needs more hold and the table's
less. The flow repairs hold to a margin of 0.1 ns on parasitics estimated
from placement, and the bank 1 path was above that margin there.

*Cause of the top's hold buffers.* Of the 360 more hold cells, about 136 went on
the write data of the history SRAMs and the table (the moved SRAM clocks),
about 101 on the result registers that capture the partitions' outputs, and 42
on the segment reader's scan inputs. The partitions' clock pins now sit at
0.585 to 0.681 ns at the slow corner, against 0.722 to 0.851 ns before,
while the top's mean fell by only 0.116 ns, so the partitions' registers
launch up to 0.07 ns earlier against the top's, and their output paths
need more delay for hold. The top's budget for hold cells in the plan is
about 5%, and the specification's limit 10%.

Nothing was changed for these figures. The top's thin hold margin stays on
the open list.
