Derivative top clock tree and routing
=====================================

These runs took ``lpc_top_r32`` from its floorplan through scan stitching,
the clock tree, routing, fill and GDS with ``make route-r32``, over release
2.1's routed partition (its LEF and its slow, typical and fast views). The
flow's figures are read on the extracted wires with the SDC's 5% derate and
260 ps of setup uncertainty, in the functional mode at 7.8125 ns and at
8.68 ns and in the shift mode. Inside the partitions the top is timed by
their views only. The placement and the two floorplans are in the placement
record.

.. image:: img/lpc_top_r32_route.png
   :alt: Routed derivative top: both partitions, the hub with the history
         SRAMs and the repeater table, the spine wiring along the south edge

Scan chains
-----------

Chains 8 to 10 hold the 2,018 registers of the ``clk`` domain, 76 spare
flip-flops among them, and chain 11 the 75 of the ``pclk`` domain. They are
stitched by location, with the seven synchronizers kept in pairs, as in
``lpc_top``. The stitching joins each partition's ``scan_out[k]`` to the
top's ``scan_out[4p + k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Wire between registers (estimate)
   * - 0 to 7
     - ``clk``
     - in ``u_part0`` and ``u_part1``
     -
   * - 8
     - ``clk``
     - 673
     - 20.9 mm
   * - 9
     - ``clk``
     - 672
     - 18.7 mm
   * - 10
     - ``clk``
     - 673
     - 21.4 mm
   * - 11
     - ``pclk``
     - 75
     - 4.4 mm

Clock trees
-----------

The settings are ``lpc_top``'s: leaves at 130 ps of slow-corner slew, eight
sinks to a cluster, a skew bound of 150 ps, the SRAM clock pins taken 0.5 ns
ahead of their registers and ``pclk`` padded to ``clk``'s latency. The trunk
is the tree builder's own, from ``clk`` at the centre of the south edge. It
takes each partition's clock pin as a sink with the insertion delay of its
view, and the two pins come out 1 ps apart at the slow corner:

.. code-block:: text

   func slow clock clk registers 2018 mean 2.083
   func slow clock pclk registers 75 mean 2.220
   func slow clock pin u_part0/clk 0.585
   func slow clock pin u_part1/clk 0.586
   func fast clock pin u_part0/clk 0.251
   func fast clock pin u_part1/clk 0.253

The partitions face the hub as mirror images, so the two branches are
equal and neither needs padding. In run 1 the pins lay 21 ps apart (0.487
and 0.508 ns). The tree has 379 buffers on ``clk`` and 10 on ``pclk``, and
eight delay cells in front of ``pclk``'s root take its registers to 2.203 ns
against ``clk``'s 2.265 ns at the tree step.

The SRAM clock pins hang on the ``clk`` tree as in ``lpc_top``. At the tree
step:

.. code-block:: text

   sram clocks: u_probe_hist.gen_bank\[0\].u_hist.u_sram/A_CLK from clknet_2_0__f_clk (877 um), 1.664 ns against 2.207 ns at its 53 registers
   sram clocks: u_probe_hist.gen_bank\[2\].u_hist.u_sram/A_CLK from clknet_leaf_6_clk (581 um), 1.807 ns against 2.209 ns at its 89 registers
   sram clocks: u_rep_table.u_table.u_sram/A_CLK from clknet_leaf_6_clk (1149 um), 1.832 ns against 2.338 ns at its 46 registers

On the extracted layout banks 0 and 1 are clocked at 1.496 ns, banks 2 and
3 at 1.679 ns and the table at 1.692 ns, against 2.083 ns at the top's
registers.

Antenna diodes
--------------

Before global routing an ``sg13g2_antennanp`` is put beside each partition
input and each gate that a partition drives, 224 in all. Global routing
found 4 more violations and repaired them. After detailed routing the
router found 50 and put 53 layer jumpers on those nets (``GRT-0302``), and
``check_antennas`` finds none on the final layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup, worst slack at 7.8125 ns (func, slow / fast)
     - +0.690 / +2.216 ns
     - +0.644 / +2.158 ns
   * - Hold, worst slack (func, slow / fast)
     - +0.267 / +0.093 ns
     - +0.242 / +0.094 ns
   * - Setup, worst slack at 8.68 ns (func, slow)
     - +1.558 ns
     - +1.511 ns
   * - Setup, worst slack (shift, slow / fast)
     - +6.30 / +7.20 ns
     - +6.02 / +7.08 ns
   * - Hold, worst slack (shift, slow / fast)
     - +0.310 / +0.098 ns
     - +0.297 / +0.094 ns
   * - Total negative slack
     - 0
     - 0
   * - Global route overflow
     - 1 (Metal2)
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Cells of the top's own (fill, decap and antenna cells not counted)
     - 13,692 (357 spare)
     - 13,921 (646 spare)
   * - Cell area
     - 244,039 um2
     - 247,907 um2
   * - Hold cells
     - 696 cells, 8,829 um2, 3.62%
     - 615 cells, 7,288 um2, 2.94%

Run 2 is the layout that stands. A clean rebuild of it gave the same final
DEF (same SHA-256). Its hold cells take 2.94% of the top's cell area,
against the plan's 5% and the specification's 10%. The flow's worst setup
path is a peak search's magnitude (``gen_result[0].in_data[27]`` to
``u_peak_search.magnitude[25]``), all logic.

Sign-off's slack and electrical groups on run 2, at both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - 128 MHz (7.8125 ns)
     - 115.2 MHz (8.68 ns)
   * - Setup, func, slow
     - +0.602 ns
     - +1.470 ns
   * - Hold, func, fast
     - +0.083 ns
     - +0.083 ns
   * - Setup / hold, shift
     - +5.95 / +0.084 ns
     - +5.95 / +0.084 ns
   * - Electrical (slew, capacitance, fanout)
     - 19 of 19 pass
     - 19 of 19 pass

Sign-off's worst setup path is ``m_axis_tready`` into the record walk's
``requested[5]``, which runs from the AXI pins over the east passage to the
record walk in the west passage. The worst hold path is the history word
packer into bank 3's ``A_DIN[60]``. The 128 MHz configuration's placement,
macros, grid, routing, antenna, clocks, sdc, constrained and corners groups
also pass on run 2.

Sign-off's power and IR groups on run 2, with the main testbench's
workload at each grade's period and each partition counted with release
2.1's own run of the same grade:

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - 115.2 MHz
     - 128 MHz
   * - Whole block on the workload (goal)
     - 46.99 mW (50.0)
     - 52.14 mW (55.5)
   * - Two partitions and the top's five SRAMs
     - 41.34 mW
     - 45.89 mW
   * - The top's own cells
     - 5.65 mW
     - 6.25 mW
   * - The top's clock tree
     - 1.93 mW
     - 2.14 mW
   * - Static IR drop, worst rail (top's share 1.0%)
     - 0.028%
     - 0.032%

The top's own cells draw 5.94 mW idle at 128 MHz (the derivative's idle
power configuration), so most of their power is the clock, as in
``lpc_top``.

Sign-off's DRC, with the kit's main and extra rules, and its LVS pass on
the GDS of run 2 (12 and 4.5 minutes), with the partitions as black boxes
that passed in release 2.1's sign-off run of ``lpc_part_g128`` and the
SRAMs as the kit's. Density was not checked. The kit's antenna deck, made
stricter at diodes, finds no marker in its 31 rules on the same GDS (10
minutes). A first DRC run (54 minutes) had found no marker in the top's own
area and 4,096 ``metal1_pin_Offgrid`` markers inside the two partitions, in
two bands along their lag-store SRAMs' pin edges:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3231 s
           fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
           (All features are on a drawing grid of 5 nm)' at (3117.29, 1035.30) in lpc_top_r32, ...

That run named the partition's GDS in ``build/lpc_part``, whose digest is
not the one in release 2.1's partition report (the two files differ only in
their stream dates), so the partitions were checked inside instead of
standing as black boxes, and the same run's LVS said so
(``inside/lpc_part: nothing shows that this macro is clean``). The passing
runs named release 2.1's partition GDS, whose digest the report holds. In
``make signoff`` the partition's own run on its rebuilt GDS goes first.

Every TopMetal2 strap is 4.0 um wide (47 merged shapes in the GDS), so no
TopMetal2 line is wider than the 5 um from which the kit's spacing rule
applies, and the project's TopMetal2 check passes on the GDS. Every cell
of the routed netlist is on the approved list (79,404 with fill, decap and
diodes).

Runtime
-------

On 8 threads the clock tree step took 13 s, global routing 3 s, detailed
routing 3 s and the GDS merge 6 s. A clean ``make route-r32`` from the
netlist took under 2 minutes.

Not run
-------

The whole sign-off was not run. Slack and electrical ran on the project's
configurations. The other groups ran on a copy of them outside the project
that names release 2.1's partition report and GDS, because no partition
sign-off run exists in this build yet. The layout groups, DRC and LVS also
named the idle design file, because ``designs/lpc_top_r32.json`` was not
yet in the project when they ran. The function and logic groups, the levels check and
flat timing across the partitions were not run.
