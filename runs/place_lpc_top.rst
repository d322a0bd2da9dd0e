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
         the upright repeater table and the history SRAM column in the hub,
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

The current netlist has 12,633 cells and 258,594 um2 of cells. Placed, they
fill 19% of the 1.44 mm2 of free rows, because the outline follows from the
partitions, the SRAM column and 5:1 rather than from the top's own area.

Runs
----

Runs 1 to 4 placed an earlier netlist of 15,295 cells. The first run placed
the table against the column's west side, and kept the soft blockages that
the macro step leaves around fixed macros, which also covered the spine under
``u_part0`` and ``u_part3``. The second run removed them, since the rows cut
around each macro are the keep-out. Global route overflow rose from 105 to
225 tracks at the read channels' east ends, which had been the tightest place
in run 1 too:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: ... net:u_seg_reader.read_word[182] net:u_seg_reader.read_word[188] ...
       comment: capacity:18 usage:24 congestion:6
       bbox = (3268.8000, 367.2000) - (3276.0000, 374.4000) on Layer -

The table, 20 um from the column, closed the channels' west ends, so all the
read data left east. Run 3 moved the table to the hub's west edge, which
opens both ends of each channel, and the overflow fell to 94. Run 3 also
held 1,345 drive-1 inverters that the approved list bars (the partition's
record tells why). Run 4, with that fixed, overflowed 687 tracks inside the
east end of the lower channel (114% there).

Run 5 placed the current netlist with cells in the read channels capped at
40% by partial blockages, to keep the shifter logic out. That stretched the
segment reader: 6,271 tracks of overflow and -0.389 ns. Runs 6 to 9 dropped
the cap and tried four placement densities:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Setup, worst slack (slow)
     - Usage, overflow
   * - 6
     - 0.40
     - +1.071 ns
     - 14.8%, 0
   * - 7
     - 0.50
     - +1.126 ns
     - 13.9%, 0
   * - 8
     - 0.60
     - +1.206 ns
     - 13.5%, 0
   * - 9
     - 0.70
     - -0.127 ns, 24 endpoints
     - 13.2%, 0

We keep 0.50, clear of the loss at 0.70. A rerun from a clean build gave run
7's figures again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 7
   * - Netlist
     - 15,295 cells
     - 15,295 cells
     - 12,633 cells
   * - Unapproved cells placed
     - 1,345
     - 0
     - 0
   * - Setup, worst slack (slow)
     - +1.014 ns
     - +0.906 ns
     - +1.126 ns
   * - Setup, total negative slack
     - 0
     - 0
     - 0
   * - Hold, worst slack (slow, ideal clocks)
     - -0.609 ns
     - -0.631 ns
     - -0.604 ns
   * - Global route usage, overflow (tracks)
     - 15.9%, 94
     - 16.1%, 687
     - 13.9%, 0
   * - Cell area placed
     - 319,245 um2
     - 322,000 um2
     - 279,378 um2

In run 7 the tightest place lies beside the west end of the upper channel, at 91%
of what detailed routing can fill.

Paths
-----

.. code-block:: text

   u_main_reset -> u_part3                     1.126      1
   (ports) -> u_record_out                     1.183    208
   u_probe_hist -> u_seg_reader                1.215    512
   u_cordic -> u_cordic                        1.898    140
   u_main_reset -> u_part1                     2.103      1

The worst path is the synchronized reset into ``u_part3/rst_n``. It reaches
the far partition after 4.12 ns of buffers, and the partition's view asks
3.18 ns more for its own reset tree. The nearer partitions have over 2.1 ns.
Next come ``m_axis_tready`` into the record walk (+1.18 ns) and the history
reads into the segment reader's channel registers (+1.22 ns). The hold misses
are again the SRAMs' inputs, for the tree step.

Runtime
-------

On 8 threads the floorplan steps took 2.1 s, global placement 2.8 s,
resizing 1.0 s and detailed placement 0.9 s. ``make place-top`` took about 45
s, with the report's trial route.

Not run
-------

The clock tree, routing, antenna cells on the partitions' pins, IR drop,
DRC (the TopMetal2 spacing rule included; the straps are 4 um wide, under the
5 um where it applies) and the scan chains are later steps. The partitions'
final views will replace the placed abstract. Flat timing across the
hierarchy was not run.
