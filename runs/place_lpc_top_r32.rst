Derivative top placement
========================

These runs placed ``lpc_top_r32`` with ``make place-r32`` over the routed
partition of release 2.1 (its LEF and its slow, typical and fast views), and
judged it with ``make check-floorplan-r32``. Timing is read as for
``lpc_top``: slow corner, 5% OCV derate, 260 ps of setup uncertainty, ideal
clocks and placement parasitics, at 7.8125 ns, because one layout serves both
grades and is laid out against 128 MHz.

.. image:: img/lpc_top_r32_place.png
   :alt: Placed derivative top: u_part0 mirrored at the west end, u_part1 at
         the east end, the upright repeater table and the history SRAM column
         in the hub between them, the spine along the south edge

Outline
-------

The short side is lpc_top's 1,135.10 um: 7.56 um of margin, a spine of 38
rows (143.64 um), the partitions' 975.24 um and 8.66 um above them. The long
side is 3,300.00 um, which gives 3,745,830 um2 against the goal of 3,746,000
um2. With the core's 9.6 um margins the core is 3,280.80 um long (6,835
sites), and the two partitions leave a hub of 1,208.16 um.

.. list-table::
   :header-rows: 1

   * - West to east
     - Width (um)
   * - Margin
     - 9.60
   * - ``u_part0`` (MY)
     - 1,036.32
   * - Strip, where the table's halo meets the partition's
     - 20.16
   * - Repeater table, upright (R90), pins facing east
     - 64.36
   * - West passage
     - 218.84
   * - History column
     - 784.48
   * - East passage
     - 120.32
   * - ``u_part1`` (R0)
     - 1,036.32
   * - Margin
     - 9.60

The column stands against the hub's north edge. From the top down it holds
bank 0 (R0) and bank 1 (MX) facing across a read channel, then bank 2 (R0)
and bank 3 (MX) across the second one, with the two pairs back to back. Each
SRAM is snapped to the rows before the next one is set below it, so the
channels come out at 81.56 um (80 um asked) and the back gap at 21.08 um.
The column is 659.32 um high and leaves about 304 um of rows between its halo
and the spine. The table is 784.48 um long and sits one row below the centre
of the partition band, at y = 241.92 um. Centred, its top edge ended 0.62 um
inside a TopMetal2 strap, too little for a via to its own TopMetal1 straps,
and the grid builder warned (``PDN-0110``).

The passages run the full height of the band from the north pins down to
the rows above the spine. The floorplan check measures them from the column
to the nearest macro beside it and asks for 100 um on each side (a target
of 170 um fails it on the west one, as it must). The APB pins are placed
over the west passage and the AXI4-Stream and scan pins over the east one.
Samples, probe, clock and reset are placed at the centre of the south edge
(x = 1,650 um).

The netlist has 10,033 standard cells. Placed with the spares, the tree
buffers not yet in, they take 235,433 um2, 21.4% of the 1.10 mm2 of free
rows. The outline follows from the partitions, the short side and the area
goal, not from the top's own area.

Runs
----

Run 1 had the passages equal (168.9 um west, 170.2 um east) and 21 spare
groups. The logic gathered in the west passage and under the column's west
end, where the table's pins face, the APB pins land and the record walk
reads the table. The east passage stayed nearly empty. Placement timing
missed by 0.270 ns in the segment reader's beat shifter, whose select nets
were long before repair:

.. code-block:: text

   corner slow setup worst -0.270 total -2.032 failing 16
     3    0.181    1.140    0.841    1.371 ^ _13573_/X (sg13g2_or2_1)
     6    0.188    0.769    1.139    2.509 v _13574_/Y (sg13g2_inv_2)

The tree and repair closed that path (+0.690 ns routed), but the global
route left one Metal2 track of overflow in the west passage:

.. code-block:: text

   Metal2          209278         28302           13.52%             0 /  1 /  1
   [INFO GRT-9011] Tightest area (1238.4, 720.0) (1267.2, 748.8) um: 98% of what detailed routing can fill

Run 2 moved the column 50 um east. The west passage grew to 218.8 um and
the east one, which holds only the AXI and scan pins' paths, kept 120.3 um.
The same run took the spare groups from 21 to 38 (below). The trial route's
tightest place fell to 88% and the routed layout's to 85%, beside
``u_part0``'s pin cluster on the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - West and east passage
     - 168.9 and 170.2 um
     - 218.8 and 120.3 um
   * - Spare groups
     - 21
     - 38
   * - Setup, worst slack (slow, placed)
     - -0.270 ns, 16 endpoints
     - +0.191 ns
   * - Hold, worst slack (slow, ideal clocks)
     - -0.600 ns
     - -0.560 ns
   * - Trial route usage, overflow
     - 13.58%, 0
     - 13.31%, 0
   * - Global route overflow after the tree
     - 1 (Metal2)
     - 0
   * - Register logic to the nearest spare
     - 222.8 um (estimate)
     - 114.0 um (routed layout)

In run 2 the worst placed paths are ``u_part0``'s scan outputs to the east
passage's ``scan_out`` pins (+0.191 ns with ideal clocks, +1.185 ns in
sign-off on the routed layout), ``m_axis_tready`` into the record walk
(+0.711 ns) and ``u_part1``'s scan outputs (+0.941 ns). The hold misses
are the SRAMs' inputs, which the tree step takes up.

Spare cells
-----------

The groups are planned from the level's own grid (``spare_grid.txt``) by
``scripts/spares/plan.py`` on the floorplan, as lpc_top's are. The rows are
the spine, the two passages, the band under the column and the two read
channels. Twenty groups serve the rows: eight along the spine, five in the
band under the column, three in the east passage and four in the read
channels. With the register logic's groups below, every row lies within
236.4 um of a spare of each master (figure 250 um).

The register logic (``u_apb_regs``, ``u_apb_bridge``, ``u_record_out``,
``u_sequencer``, 559 cells) lay up to 222.8 um from a spare in run 1. It
fills the west passage and the band under the column's west end:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Extent x, y (um)
     - Centroid (um)
   * - ``u_apb_regs``
     - 81
     - 1,160 to 1,264, 847 to 1,111
     - (1,210, 1,014)
   * - ``u_apb_bridge``
     - 96
     - 1,142 to 1,273, 480 to 1,108
     - (1,210, 762)
   * - ``u_record_out``
     - 252
     - 1,154 to 1,338, 556 to 994
     - (1,256, 774)
   * - ``u_sequencer``
     - 130
     - 1,073 to 2,101, 144 to 533
     - (1,323, 322)

One column of groups in the middle of the 200 um passage left its edges
134.7 um away on a trial placement, so the passage now carries two
staggered columns (nine groups, 165 um apart), the band two more, and the
spine beside the hub a second row of seven groups 180 um apart for the
sequencer's spine registers, which moved along the spine by hundreds of
micrometres between ``lpc_top``'s layouts. That is 18 groups among the
register logic and 646 spare cells in all. On run 2's routed layout ``scripts/checks/spares.py``
finds no fault, with the register logic within 114.0 um (figure 120 um) and
every row within 236.4 um.

Not run
-------

Flat timing across the partitions and the floorplan checks of CI (the
derivative is not yet among CI's levels) were not run on these placements.
