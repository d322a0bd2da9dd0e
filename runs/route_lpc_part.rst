Partition clock tree and routing
================================

These runs took the placed ``lpc_part`` through scan stitching, the clock
tree, routing, fill and GDS with ``make route-part``, wrote its timing views
with ``make views-part`` and measured utilization with ``make
check-final-part``. Timing below is read on the extracted wires, with the
SDC's 5% derate and 260 ps of setup uncertainty, in the functional and shift
modes. The flow extracts one nominal set of parasitics, so sign-off's own
slack, read with its minimum and maximum RC at the fast and slow corners, is
given beside it.

.. image:: img/lpc_part_route.png
   :alt: Routed partition: lag store pair at the north edge, sample buffer at
         the south edge, lag bank and its wiring between them

Scan chains
-----------

The chains are stitched after the first global placement. The registers are
taken in bands of about ten rows, starting at the south edge where the scan
pins are, and the serpentine order is cut into four chains of equal length.
The partition has no synchronizer, since it takes the top's synchronized
reset.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Wire between registers (estimate)
   * - 0
     - 635
     - 15.4 mm
   * - 1
     - 636
     - 15.0 mm
   * - 2
     - 635
     - 15.2 mm
   * - 3
     - 635
     - 17.2 mm

The floorplan check now traces four chains from ``scan_in`` to ``scan_out``,
so the pending row of the chains was removed.

Clock tree
----------

The first tree was built with a distance of 160 um between buffers (the tree
builder takes no less than 40 rows). It came out 19 levels deep with a
latency of 2.35 to 2.42 ns, because every wire longer than that distance got
a repeater. Without the setting the tree builder spaces the buffers itself,
and the tree has 7 levels and a latency of 1.15 to 1.23 ns at the slow corner
(skew 77 ps), so it is left out. The leaves drive 8 pins at most, which the
library's fanout limit asks, and the skew is bounded at 150 ps.

The four SRAM clock pins are taken off the clock before the tree is built and
are given a buffer each afterwards, fed from the tree net that brings the
edge closest to 0.5 ns ahead of the registers around the SRAM. On the
extracted layout:

.. code-block:: text

   func slow clock clk registers 2541 mean 1.216
   func slow clock pin u_smp.u_sram.u_sram/A_CLK 0.757
   func slow clock pin u_smp.u_sram.u_sram/B_CLK 0.757
   func slow clock pin u_store.g_bank[0].u_sram.u_sram/A_CLK 0.729
   func slow clock pin u_store.g_bank[1].u_sram.u_sram/A_CLK 0.772

That is a lead of 0.44 to 0.49 ns at the slow corner. Hold repair after the
tree aims at 0.1 ns of margin. It added 180 cells there and 24 more after
global routing. By what they feed, they lead to SRAM inputs in 66 places,
register data pins in 43, scan inputs in 9 and other logic in 16.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup, worst slack (func, slow / fast)
     - +1.321 / +2.810 ns
     - +1.358 / +2.833 ns
   * - Hold, worst slack (func, slow / fast)
     - +0.173 / +0.052 ns
     - +0.197 / +0.058 ns
   * - Setup and hold, worst slack (shift, slow / fast)
     - +30.64 / +0.052 ns
     - +30.82 / +0.058 ns
   * - Total negative slack, every mode and corner
     - 0
     - 0
   * - Sign-off slack, setup / hold
     - +1.253 / +0.039 ns
     - +1.275 / +0.043 ns
   * - Global route overflow
     - 0
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Cells (fill and antenna cells not counted)
     - 16,637
     - 16,887
   * - Cell area
     - 318,665 um2
     - 322,129 um2
   * - Hold cells
     - 171 cells, 2,074 um2, 0.65%
     - 204 cells, 2,520 um2, 0.78%
   * - Utilization by the plan's definition
     - 51.6%
     - 52.1%

Utilization is 322,134 um2 of cells over 618,151 um2 of core less the SRAMs
and their halos, inside the specification's 52% within 2 points, so the
outline stays. Hold cells take 0.78% of the cell area against the plan's 3%
and the specification's 10%.

Run 1 failed sign-off's electrical group:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]

These ports had no loads when placement buffered the ports, so the stitching
tied them straight to the first register of their chain. The stitching now
puts a buffer on a scan port that has none. Run 2 passes the placement,
macros, grid, routing, antenna, electrical, slack, clocks, sdc and
constrained groups of sign-off.

Antennas
--------

Global routing found one antenna violation and put a diode on it. Detailed
routing then found 34, which the router's repair cleared by rerouting, and
``check_antennas`` finds none on the final layout.

Runtime
-------

On 8 threads the clock tree step took 10 s, global routing 3 s, detailed
routing 3 s, the final report 2 s and the GDS merge 4 s. ``make route-part``
from the synthesized netlist took about 3 minutes, most of it loading the
libraries for each step and the report sessions. The three timing views took
about 35 s.

Sign-off's DRC, with the kit's main and extra rules, and its LVS pass on the
GDS of run 2 (500 s and 190 s). The SRAMs are the kit's black boxes there,
and density was not checked.

Not run
-------

Sign-off's power and IR drop and the function and logic groups were not
part of these runs. The flow's own static analysis at the typical
corner, with its default activity, read a worst drop of 0.09% on VDD and on
VSS. The timing views were written from the routed database; the
top is timed by them, and flat timing across the hierarchy was not run.
