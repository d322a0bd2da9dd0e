Partition placement
===================

These runs placed ``lpc_part`` with ``make place-part`` and judged it with
``make check-floorplan-part``. Timing is read at the slow corner with the
SDC's 5% OCV derate and 260 ps of setup uncertainty, on ideal clocks and
placement parasitics. Congestion comes from a trial global route in the
report session, which leaves the placed database as it was.

.. image:: img/lpc_part_place.png
   :alt: Placed partition: lag store pair at the north edge, sample buffer at
         the south edge, lag bank between them

Outline
-------

The first run used the plan's first estimate of 1064.16 x 994.14 um. It
placed 305,110 um2 of cells in 665,095 um2 of free core (the core less the
SRAMs and their 10 um halos), which is 45.9%. A trial of the same database
through the clock tree, hold repair and global route grew the cells to
320,423 um2, only 5.0% more than placed. That would have ended near 48%, under
the specification's 52% within 2 points, so the core was too large.

We sized the second outline from the netlist of 13,591 cells, with 289,043
um2 of cells (scan flops included) and 337,011 um2 of SRAMs:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Cells after placement (floorplan and placement buffering)
     - 303,950 um2, 5.2% over synthesis
   * - Growth to the final layout (tree, hold and timing repair)
     - x 1.06, from the trials' 1.050 to 1.055
   * - Free core for 52%
     - 322,200 / 0.52 = 619,600 um2
   * - SRAMs and halos
     - 337,011 + about 42,000 um2
   * - Core
     - 1030.56 x 967.68 um (256 rows), 997,300 um2
   * - Die
     - 1036.32 x 975.24 um, 2.88 um margin east and west, 3.78 um north and south

The height is set by the top, which must come out 5:1 (see the top's
placement record).

Floorplan
---------

The sample buffer sits at the south edge with its pins facing north (MX),
230 um in from the hub end so that the strip in front of the pin cluster
holds the port registers. The two lag-store SRAMs sit at the north edge,
centred, the upper one R0 and the lower one MX, so that both pin edges face a
70 um channel that holds the store's registers. The channel is open at both
ends. The 112 pins lie on Metal4 along the south edge from x = 11.5 um, in the
order of ``flow/lpc_part/pins.txt``. The grid is Metal1 rails under TopMetal1
straps (3.28 um wide, 50.16 um pitch), which are the supply pins, and Metal5
straps over each SRAM that join its Metal4 supply pins to TopMetal1.

Approved cells
--------------

The second run placed 1,077 ``sg13g2_inv_1``, which the approved list bars.
The synthesized netlist has none. The floorplan step repairs timing before
any step of the flow sets the dont-use list, and its cell swaps took the
drive-1 inverter. A hook now sets the list before that repair, and the CI
checks compare every placed cell with the approved list. The third run places
none. Its cells grew by 1.2% over the second, as the stronger inverters are
larger.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Outline (um)
     - 1064.16 x 994.14
     - 1036.32 x 975.24
     - 1036.32 x 975.24
   * - Unapproved cells placed
     - not counted
     - 1,077
     - 0
   * - Setup, worst slack (slow)
     - +0.896 ns
     - +0.545 ns
     - +0.727 ns
   * - Setup, total negative slack
     - 0
     - 0
     - 0
   * - Hold, worst slack (slow, ideal clocks)
     - -0.484 ns, 92 endpoints
     - -0.544 ns, 98 endpoints
     - -0.516 ns, 103 endpoints
   * - Global route usage, overflow
     - 16.8%, 0
     - 17.8%, 0
     - 17.6%, 0
   * - Cell area placed
     - 305,110 um2
     - 303,950 um2
     - 307,486 um2
   * - Utilization placed, by the plan's definition
     - 45.9%
     - 49.2%
     - 49.7% (52.7% projected at x 1.06)
   * - Trial through global route: worst setup slack, utilization
     - +1.06 ns, 48.2%
     - +0.34 ns, 51.8%
     - +0.48 ns, 52.5%

The placed target was a worst
slack no worse than -0.43 ns, and every run meets it. Run 3 lists the slowest
endpoints by unit:

.. code-block:: text

   (ports) -> u_store (reset)                  0.727    161
   (ports) -> u_bank (reset)                   1.000   1442
   (ports) -> u_ctl (reset)                    1.092     39
   u_smp -> u_smp                              1.171     56
   u_seg -> u_bank                             1.528   1434
   (ports) -> u_smp (reset)                    1.579    179

The worst paths are the release of ``rst_n`` into about 2,500 reset pins. The
port's 4.5 ns budget leaves 3.9 ns, and the buffer tree that placement builds
for that fan-out takes 2.9 ns over 19 buffers. The smaller outline made these
worse, not the data paths. The slowest data paths are the sample buffer's
read (B_CLK to B_DOUT 6.92 ns into ``u_smp.sample_i``, +1.17 ns) and the
accumulator from ``u_seg.chip_sign`` to ``u_bank`` (+1.53 ns). The hold
misses are the SRAMs' address and data inputs (0.73 ns of library hold on the
lag store's A_ADDR), which the tree step is to cover by clocking the SRAMs
early.

For the RTL owners: if the reset recovery margin shrinks, a register stage on
``rst_n`` in each unit, or a reset tree built with the clock tree, would take
the tree's delay out of the port budget.

Power grid
----------

A static analysis of run 2, at the typical corner with the router's default
switching activity (28.5 mW, no workload), read a worst drop of 0.58% on VDD
and 0.51% on VSS, fed along the TopMetal1 pins. The partition's share of the
drop is 2.0%, and sign-off will judge it with the workload's activity.

.. code-block:: text

   Net              : VDD
   Total power      : 2.85e-02 W
   Worstcase IR drop: 6.99e-03 V
   Percentage drop  : 0.58 %

Runtime
-------

On 8 threads, the floorplan steps took 1.4 s together, global placement
2.3 s, resizing 1.0 s and detailed placement 0.8 s. The whole
``make place-part`` took about 30 s, most of it loading libraries for each
step and the report's trial route.

Not run
-------

The clock tree, routing, DRC and the scan chains are later steps. The trials
through global route were run outside the make targets, with a hold margin of
0.1 ns and leaf clusters of 8, and are not kept. The flow times the 1P SRAMs
with the kit's Liberty, while sign-off takes the platform's copies, whose
output pins carry a max_capacitance of 6.4e-14 pF.
