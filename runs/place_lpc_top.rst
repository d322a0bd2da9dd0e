Top placement
=============

These runs placed ``lpc_top`` with ``make place-top`` over the abstract of the
placed partition, and judged it with ``make check-floorplan-top``. The
partition's LEF and its timing views (one per corner, each written in a
session of its own) come from its placed database with an ideal clock, so
every figure across a partition boundary here is an estimate. Timing is read
as for the partition: slow corner, 5% OCV derate, 260 ps of setup
uncertainty, ideal clocks, placement parasitics.

.. image:: img/lpc_top_place.png
   :alt: Placed top: two mirrored partitions west and two east of the hub,
         the history SRAM column and the upright repeater table in the hub,
         the spine along the south edge

Outline
-------

The short side is fixed by the hub's SRAM column. Four history SRAMs of
191.34 um, two read channels of 80 um and 20 um between the pairs make
945.36 um, which the partition band of 975.24 um holds with 26 um of rows
under the column. The spine takes 38 rows (143.64 um), about the plan's 140
um. With 7.56 um below the spine and 8.66 um above the band, the die is
1135.10 um high, so 5:1 makes it 5675.52 um long:

.. list-table::
   :header-rows: 1

   * - West to east
     - Width (um)
   * - Margin
     - 9.60
   * - ``u_part0`` (MY), channel, ``u_part1`` (MY)
     - 1036.32 + 20.16 + 1036.32
   * - Hub
     - 1470.72
   * - ``u_part2`` (R0), channel, ``u_part3`` (R0)
     - 1036.32 + 20.16 + 1036.32
   * - Margin
     - 9.60

Inside the hub, from west to east, are the repeater table (upright, R90, its
pins facing east), the west passage of about 280 um of rows, the SRAM column
(784.48 um) and the east passage of 300 um. Both passages run from the north
pins to the spine. The APB pins sit over the west passage and the AXI4-Stream
and scan pins over the east one. Samples, probe, clock and reset sit at the
centre of the south edge.

The synthesized top has 15,295 cells and 299,675 um2 of cells. They fill 22%
of the 1.44 mm2 of free rows, because the outline follows from the partitions,
the SRAM column and 5:1 rather than from the top's own area.

Runs
----

The first run placed the table against the column's west side, and kept the
soft blockages that the macro step leaves around fixed macros. Those also
covered the spine under ``u_part0`` and ``u_part3``. The second run removed
them, since the rows cut around each macro are the keep-out. Global route
overflow rose from 105 to 225 tracks, at the channels' east ends, which had
been the tightest place in run 1 too:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: ... net:u_seg_reader.read_word[182] net:u_seg_reader.read_word[188] ...
       comment: capacity:18 usage:24 congestion:6
       bbox = (3268.8000, 367.2000) - (3276.0000, 374.4000) on Layer -

The table, 20 um from the column, closed the channels' west ends, so all the
read data left east. The third run moved the table to the hub's west edge,
which opens both ends of each channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Table
     - beside the column
     - beside the column
     - at the hub's west edge
   * - Macro step's soft blockages
     - kept
     - removed
     - removed
   * - Setup, worst slack (slow)
     - +1.148 ns
     - +1.209 ns
     - +1.014 ns
   * - Setup, total negative slack
     - 0
     - 0
     - 0
   * - Hold, worst slack (slow, ideal clocks)
     - -0.611 ns
     - -0.590 ns
     - -0.609 ns
   * - Global route usage, overflow (tracks)
     - 16.6%, 105
     - 16.3%, 225
     - 15.9%, 94
   * - Cell area placed
     - 320,695 um2
     - not kept
     - 319,245 um2

In run 3 the tightest place is still the east end of the lower channel, at
104% of what detailed routing can fill, and no part of the die is above 100%.

Paths
-----

.. code-block:: text

   u_main_reset -> u_part3                     1.014      1
   u_cordic -> u_cordic                        1.211    142
   u_probe_hist -> u_seg_reader                1.214    512
   u_main_reset -> u_part0                     1.282      1
   (ports) -> u_record_out                     1.445    208

The worst path is the synchronized reset into ``u_part3/rst_n``. It reaches
the far partition after 3.94 ns of buffers, and the partition's view asks
3.46 ns more for its own reset tree. The nearer partitions have 1.3 to 2.4 ns.
The history reads into the segment reader's channel registers have 1.21 ns,
and the CORDIC's iteration 1.21 ns. The hold misses are again the SRAMs'
inputs, for the tree step.

Runtime
-------

On 8 threads the floorplan steps took 1.7 s, global placement 2.9 s,
resizing 0.8 s and detailed placement 0.8 s. ``make place-top`` took about 45
s, with the report's trial route.

Not run
-------

The clock tree, routing, antenna cells on the partitions' pins, IR drop,
DRC (the TopMetal2 spacing rule included; the straps are 4 um wide, under the
5 um where it applies) and the scan chains are later steps. The partitions'
final views will replace the placed abstract. Flat timing across the
hierarchy was not run.
