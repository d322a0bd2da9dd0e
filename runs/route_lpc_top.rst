Top clock tree and routing
==========================

These runs took ``lpc_top`` from its floorplan through scan stitching, the
clock tree, routing, fill and GDS with ``make route-top``, over the routed
partition's LEF and its slow, typical and fast views. Timing is read on the
extracted wires with the SDC's 5% derate and 260 ps of setup uncertainty, in
the functional and shift modes, and by sign-off beside it. Inside the
partitions the top is timed by their views only.

.. image:: img/lpc_top_route.png
   :alt: Routed top: four partitions, the hub with the history SRAMs and the
         repeater table, and the spine wiring along the south edge

Scan chains
-----------

Chains 16 to 18 hold the 2,475 registers of the ``clk`` domain and chain 19
the 75 of the ``pclk`` domain, stitched by location as in the partition. The
seven synchronizers are kept as pairs, so each first stage feeds only its
second stage, and no chain ends on a first stage. The stitching also joins
each partition's ``scan_out[k]`` to the top's ``scan_out[4p + k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Wire between registers (estimate)
   * - 0 to 15
     - ``clk``
     - in ``u_part0`` to ``u_part3``
     -
   * - 16
     - ``clk``
     - 825
     - 22.9 mm
   * - 17
     - ``clk``
     - 825
     - 25.1 mm
   * - 18
     - ``clk``
     - 825
     - 23.0 mm
   * - 19
     - ``pclk``
     - 75
     - 4.1 mm

Scan enable in the flow
-----------------------

The flow leaves ``scan_en`` free so that the scan paths get hold repair, and
gives it a delay of 0 against each clock. The first placement with that
setting failed setup into almost every register:

.. code-block:: text

   corner slow setup worst -2.446 total -4618.616 failing 2552
   [WARNING STA-1010] clocks clk and pclk have no common period in reach.

At 8.68 and 20 ns the two clocks share no period, so ``scan_en`` was timed
from one clock into the other's registers at a tiny edge separation. The
flow's constraints now drop setup between the two clocks through ``scan_en``,
and keep hold, since the shift mode clocks both at 40 ns from the same edge.

Clock trees
-----------

The tree builder takes each partition's clock pin as a sink with the
insertion delay of its view (``max_clock_tree_path`` 1.38 ns at the slow
corner, 0.58 ns at the fast one), so the pins are clocked that much ahead of
the top's registers. The four pins come out within 41 ps of each other:

.. code-block:: text

   func slow clock clk registers 2475 mean 2.012
   func slow clock pclk registers 75 mean 2.140
   func slow clock pin u_part0/clk 0.618
   func slow clock pin u_part1/clk 0.577
   func slow clock pin u_part2/clk 0.617
   func slow clock pin u_part3/clk 0.618

With the views' delay the partitions' registers see 1.96 to 2.00 ns, against
2.01 ns at the top's. At the fast corner the pins lie at 0.256 to 0.300 ns
and the top's registers at 0.857 ns. The trunk starts at ``clk`` in the
middle of the south edge and is the tree builder's own.

The first routed run met the functional mode and failed hold in the shift
mode:

.. code-block:: text

   shift slow hold worst -0.716 total -43.126 failing 216
   shift fast hold worst -0.354 total -32.685 failing 348

   Startpoint: scan_en (input port clocked by pclk)
   Endpoint: u_cordic.y[27]$_DFFE_PP0P_/SCE
      0.361    0.361   clock network delay (propagated)
      1.850    1.850   clock network delay (propagated)
     -0.716   slack (VIOLATED)

The shift mode times ``scan_en`` against the mean arrival of each clock, and
``pclk``'s tree of 75 registers had a latency of 0.36 ns against 1.85 ns on
``clk``. Delay cells now stand in front of ``pclk``'s tree root, one at a
time, until its registers meet ``clk``'s mean arrival. Seven delay cells
take them to 2.14 ns, and the shift mode's hold meets with +0.292 ns (slow)
and +0.093 ns (fast). In the functional mode ``pclk`` is asynchronous to
``clk`` and its port budgets follow its own tree, so the added latency costs
nothing there.

The five SRAM clock pins hang on the ``clk`` tree as in the partition. The
first try took the history SRAMs' clock from a net behind the segment
reader's clock gate, which would have gated them. Only nets whose buffers
lead back to the pin's own net are taken now. The chosen nets lie 0.8 to
1.6 mm from the SRAMs, and the first feeders had a slew of 0.46 ns at the
SRAM's buffer, so long feeders get repeaters (0.27 ns now). On the extracted
layout the history SRAMs are clocked 0.62 to 0.69 ns ahead of the top's mean
arrival and the repeater table 0.43 ns ahead.

Antenna diodes
--------------

Before global routing an ``sg13g2_antennanp`` is put beside each partition
input and beside each gate that a partition drives, 444 in all, and placed
legally. Global routing then found 9 more violations and put diodes on them.
After detailed routing the router's repair found 65, added one diode and
rerouted the rest, and ``check_antennas`` finds none on the final layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup, worst slack (func, slow / fast)
     - +1.190 / +2.918 ns
     - +1.212 / +2.928 ns
   * - Hold, worst slack (func, slow / fast)
     - +0.056 / +0.022 ns
     - +0.194 / +0.076 ns
   * - Setup, worst slack (shift, slow / fast)
     - +7.33 / +8.13 ns
     - +7.02 / +8.00 ns
   * - Hold, worst slack (shift, slow / fast)
     - -0.716 / -0.354 ns
     - +0.292 / +0.093 ns
   * - Total negative slack
     - -43.1 ns (shift hold)
     - 0
   * - Sign-off slack, setup / hold
     - not run
     - +1.180 / +0.052 ns
   * - Global route overflow
     - 1 (Metal3)
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Cells of the top's own (fill and antenna cells not counted)
     - 15,983
     - 16,212
   * - Cell area
     - 290,750 um2
     - 294,024 um2
   * - Hold cells
     - 323 cells, 3,496 um2, 1.20%
     - 563 cells, 6,675 um2, 2.27%

Hold cells take 2.27% of the top's cell area, against the plan's 5% and the
specification's 10%. By what they feed, they lead to SRAM inputs in 123
places, register data pins in 111, scan inputs in 37 and other logic in 43.
None is left on ``scan_en`` once the two trees are balanced. The tightest place of the global route lies in
the hub's west passage beside the repeater table, at 91% of what detailed
routing can fill. Run 2 passes the placement, macros, grid, routing, antenna,
electrical, slack, clocks, sdc and constrained groups of sign-off.

Every TopMetal2 strap is 4.0 um wide (47 in the final DEF), so no TopMetal2
line is wider than the 5 um from which the kit's spacing rule applies.

Runtime
-------

On 8 threads the clock tree step took 26 s (the SRAM trials and the
``pclk`` delay cells included), global routing 4 s, detailed routing 3 s and
the GDS merge 7 s. ``make route-top`` after the partition took about 2.5
minutes.

Sign-off's DRC, with the kit's main and extra rules, and its LVS pass on the
GDS of run 2 (28 and 10 minutes). The partitions count there as black boxes
that passed in their own run, and the SRAMs as the kit's. Density was not
checked.

Not run
-------

Sign-off's power and IR drop, the levels check and the function and logic
groups were not part of these runs, and flat timing across the
partitions was not run. The kit's stricter antenna deck for the diodes at the
partitions was not run. The flow's own static analysis read a worst drop of
0.16% on VDD and 0.15% on VSS with its default activity.
