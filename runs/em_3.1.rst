Electromigration, release 3.1
=============================

``make check-em`` judges the current density of every level at both grades
on the routed layouts of release 3.0: ``lpc_part``, ``lpc_top`` and
``lpc_top_r32``, each at 115.2 MHz and 128 MHz. Every piece of the VDD and
VSS grids, every clock net and the 500 signal nets of most switched charge
per level are within the kit's limits, derated to 25 years at 125 C. The
worst piece of all is a Metal1 piece between a cell's supply pin and its rail
at ``lpc_top`` and 128 MHz, at 0.75 of its limit. All figures are estimates,
because the derating rests on an assumed exponent and activation energy
(below), and because the SRAMs' fast view is their -55 C one.

The figures here are from ``make check-em`` at commit 557c9ad, on the build
of ``make signoff`` of 5c404ac (release 3.0). Release 3.1 rebuilds the same
layout, since every routed DEF stays byte-identical. It took 2 minutes 40
seconds of wall time, of which 140 seconds were the six layout sessions (two
side by side, four threads each). Earlier runs at 36e84f7 and before took 3
minutes 3 to 3 minutes 11 seconds.

The first run failed ``lpc_top`` at both grades on signal nets, with
``clknet_leaf_5_clk`` at 1.28 and 1.42 of the Metal1 limit of a 0.16 um
wire. The judge had taken the Metal1 of a via that lands on a cell pin
(``NEW Metal1 ( x y ) Via1_XY`` in the DEF) as a Metal1 wire of the net.
These clock nets have no Metal1 wire, so their narrowest wire is 0.2 um on
Metal2 to Metal5, and the Via1 landing is judged as one cut. With that fixed
the net is at 0.57, and ``check-em-cases`` holds the case.

Method
------

Currents are taken at the fast corner (``fast_1p32V_m40C``, 1.32 V), which
gives the highest switching current, and the limits at 125 C, the slow
corner's junction temperature and the hottest in service. No real operating
point has both at once, so the pair bounds every one of them from above.
Leakage, which is highest when hot, is left out with the cold corner, but it
is 0.005 mW of 89 mW at ``lpc_top`` in the typical sign-off run.

Each configuration gets one session of the layout tool. It reads the routed
DEF with the level's LEFs, the fast Liberty of the platform's cells and of
the SRAMs (their ``fast_1p32V_m55C`` view), the level's functional SDC for
the grade, the fast parasitics of that grade's sign-off run, and the
workload activity that the run measured (``activity/activity.tcl``). The
timer then gives each instance's power. The supplies are set to 1.32 V.

Both supply nets are fed the way our sign-off configurations feed them. They
name no sources, so a net is fed over its block pins on their highest layer,
which is the only layer they have: TopMetal1 in the partition and TopMetal2
at both tops. The solver then holds those pins at the supply, so the
pieces on the pins carry no current of their own (see *Not analysed*).

At a top, each partition instance is a black box. It is given the
partition's own fast-corner workload power from the partition session of
the same grade. The solver draws a block's current at one node in the
middle of each of its pin shapes, so the tops read a copy of the partition's
LEF whose supply pins are cut into pieces of about 12 um, a quarter of the
TopMetal2 strap pitch, and the partition's current is drawn evenly along
its 21 pins of each net. The judge sums the current of every
TopVia2 resistor over each partition. In all four top sessions this sum is
the partition's current to within 0.02%, on both nets (19.156 mA at
115.2 MHz and 21.260 mA at 128 MHz per partition). So the whole partition
current does pass through the top's TopVia2 drops onto the partition's pins.

.. list-table:: Power of each session at 1.32 V, partitions included
   :header-rows: 1

   * - Level
     - 115.2 MHz
     - 128 MHz
   * - ``lpc_part``
     - 25.29 mW
     - 28.06 mW
   * - ``lpc_top``
     - 109.40 mW
     - 121.38 mW
   * - ``lpc_top_r32``
     - 57.54 mW
     - 63.83 mW

The solver's EM file lists each resistor with its two nodes and its current.
A resistor between nodes on one layer is a wire piece. Its width is the short
side of the narrowest special-wire shape of the net that holds both nodes. A
resistor between two layers is a via. We compared the resistor counts with
the vias of the DEF in the partition: 1,708 Via1, Via2 and Via3 arrays of 8
cuts give exactly 1,708 resistors each, and 2,031 TopVia1 arrays give 2,031.
So the solver models an array as one resistor, and its current is divided
over the array's cuts. The larger Via4 arrays over the SRAMs (45 cuts) have
two resistors each, so each resistor is taken to carry half of the cuts.

The solver holds the pins of a net at the supply, so the partition's
TopMetal1 pins and the tops' TopMetal2 straps carry no current of their own
in its results. For those the judge takes a bound: each pin or strap is fed
at one point only, so that all the current that the vias under it draw
passes its narrowest place. A via belongs to the nearest strap within 5 um,
because the solver puts a via's node on its own grid, up to about 2 um off
the strap. The vias under the straps must carry the level's whole current
(at most 1% of it may lie under no strap), or the check fails.

Pieces that lie on no shape of the net are the solver's own pieces on the
LEF pin shapes of cells and macros (Metal1 of the cells, Metal4 of the SRAMs,
TopMetal1 of the partition at the tops). They are judged at the layer's
minimum width, which overstates their density. A via with no array in reach
is judged as one cut. The worst Metal1 figures of every level are such pin
pieces.

Signal nets are bounded net by net. The check takes every net of the clock
trees (from ``clk`` and ``pclk`` to the register pins, the clock gates'
outputs, and at a top the trunk into the partitions' clock pins), and the 500
nets with the largest capacitance times toggle rate. The capacitance is the
timer's pin capacitance plus the larger of the fast and slow extracted wire
capacitances. These differ only by the SPEF's capacitance unit (0.88 pF
against 1.12 pF), so the slow corner's value is used. The toggle rate is that
of the net's driver in the workload activity, in transitions per second, so a
clock has two per cycle. The average current in each direction is then
C x V x (toggle rate / 2). Every segment of a net carries at most the net's
whole charge, so this current is compared with the limit of the net's
narrowest wire and with one via cut. No net failed this bound, so no
downstream refinement was needed. Note that a via that lands on a cell pin is
no Metal1 wire. Signal nets have no Metal1 wires in any of the three layouts.

Comparing the average of each direction with the DC limit is conservative,
because a current that reverses every cycle wears a line less than a DC
current of the same average.

Limits
------

The limits are read from ``DCCURRENTDENSITY AVERAGE`` in the kit's
technology LEF, in mA per um of width for routing layers and mA per cut for
cut layers. A layer of the analysis without a limit fails the check.

.. list-table::
   :header-rows: 1

   * - Layers
     - Kit limit
     - Derated
   * - Metal1
     - 1 mA/um
     - 0.331 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.663 mA/um
   * - TopMetal1
     - 15 mA/um
     - 4.97 mA/um
   * - TopMetal2
     - 16 mA/um
     - 5.30 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.133 mA/cut
   * - TopVia1
     - 1.4 mA/cut
     - 0.464 mA/cut
   * - TopVia2
     - 10 mA/cut
     - 3.31 mA/cut

They are the figures of the kit's *SG13G2 Process Specification* (Rev. 1.2),
section *Maximum Current Densities*. Its note A.v says that they were
estimated to give less than 0.01% failures in 11 years at 105 C. The metals
are aluminium (section *General Information*). The specification gives no
RMS or peak limits, so self-heating and peak currents are not judged. For
narrow lines it gives a fixed current (Metal1 0.36 mA for widths of 0.16 to
0.36 um, Metal2 to Metal5 0.6 mA for 0.2 to 0.3 um). That is more than width
times density, so using width times density there is conservative.

We derate to 25 years at 125 C with Black's equation,
MTTF = A J^-n exp(Ea / kT):

  factor = (11 / 25)^(1/n) x exp((Ea / (n k)) x (1 / 398.15 K - 1 / 378.15 K))

The kit gives neither n nor Ea. We take n = 2, Black's exponent for aluminium
lines, and Ea = 0.9 eV, the upper end of the range usually quoted for
aluminium-copper lines, since a higher Ea derates more from 105 C to 125 C.
That gives a factor of 0.3315. With n = 1 the factor would be 0.1099, and
with Ea = 0.7 eV it would be 0.3867. Every ratio below scales with the
inverse of the factor.

Results
-------

Worst ratio of current to derated limit for each layer. The grid rows are
the worse of VDD and VSS. No piece is over its limit, so every configuration
passes.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - ``lpc_part``
     - ``lpc_part`` 128
     - ``lpc_top``
     - ``lpc_top`` 128
     - ``lpc_top_r32``
     - ``lpc_top_r32`` 128
   * - Metal1
     - 0.474
     - 0.526
     - 0.676
     - 0.751
     - 0.575
     - 0.639
   * - Metal4
     - 0.316
     - 0.351
     - 0.014
     - 0.015
     - 0.024
     - 0.026
   * - Metal5
     - 0.017
     - 0.019
     - 0.001
     - 0.001
     - 0.002
     - 0.003
   * - TopMetal1
     - 0 (pins)
     - 0 (pins)
     - 0.004
     - 0.004
     - 0.003
     - 0.004
   * - TopMetal2
     -
     -
     - 0 (pins)
     - 0 (pins)
     - 0 (pins)
     - 0 (pins)
   * - Via1 to Via4
     - 0.029
     - 0.032
     - 0.045
     - 0.050
     - 0.028
     - 0.031
   * - TopVia1
     - 0.022
     - 0.024
     - 0.034
     - 0.038
     - 0.021
     - 0.024
   * - TopVia2
     -
     -
     - 0.008
     - 0.009
     - 0.007
     - 0.008
   * - SRAM pin vias (Via4)
     - 0.005
     - 0.005
     - 0.0003
     - 0.0003
     - 0.0004
     - 0.0005
   * - Partition feed (TopVia2)
     -
     -
     - 0.007
     - 0.008
     - 0.007
     - 0.008
   * - Pins and straps held at the supply, each fed at one point (bound)
     - 0.069
     - 0.077
     - 0.196
     - 0.217
     - 0.106
     - 0.118

.. list-table:: Signal nets (every routed layer and via layer has the same worst net)
   :header-rows: 1

   * - Configuration
     - Worst net
     - Charge
     - Current
     - Ratio
   * - ``lpc_part``
     - ``clknet_leaf_0_clk``
     - 287.6 fF at 230.41 Mtr/s
     - 0.0437 mA
     - 0.330
   * - ``lpc_part_g128``
     - ``clknet_leaf_0_clk``
     - 287.6 fF at 256.02 Mtr/s
     - 0.0486 mA
     - 0.367
   * - ``lpc_top``
     - ``clknet_leaf_5_clk``
     - 446.3 fF at 230.41 Mtr/s
     - 0.0679 mA
     - 0.512
   * - ``lpc_top_g128``
     - ``clknet_leaf_5_clk``
     - 446.3 fF at 256.02 Mtr/s
     - 0.0754 mA
     - 0.569
   * - ``lpc_top_r32``
     - ``clknet_2_0__f_clk``
     - 387.9 fF at 230.41 Mtr/s
     - 0.0590 mA
     - 0.445
   * - ``lpc_top_r32_g128``
     - ``clknet_2_0__f_clk``
     - 387.9 fF at 256.02 Mtr/s
     - 0.0656 mA
     - 0.494

The limit of these nets is that of a 0.2 um wire or one via cut (0.1326 mA).
The clock trees' non-default rule has the default widths, so it adds nothing.

Where the worst pieces lie, at 128 MHz (the 115.2 MHz places are the same):

.. code-block:: text

   lpc_part_g128     VSS Metal1 (219.77, 820.75) to (219.94, 819.97) width 0.160 um: 0.0279 mA of 0.0530 mA
                     VSS Metal4 (515.20, 104.82) to (515.20, 113.67) width 0.200 um: 0.0465 mA of 0.1326 mA
                     u_smp.u_sram.u_sram: VDD Via4 (471.00, 205.62) 22.5 cuts: 0.0154 mA of 2.9834 mA
   lpc_top_g128      VDD Metal1 (2589.62, 426.59) to (2589.88, 427.14) width 0.160 um: 0.0398 mA of 0.0530 mA
                     VSS Metal1 (2216.09, 453.60) to (2216.35, 453.60) width 0.440 um: 0.0815 mA of 0.1459 mA
                     VDD TopMetal2 strap (9.60, 885.56) to (5665.92, 889.56) width 4.000 um, fed at one point: 4.6088 mA of 21.2151 mA
                     u_part0: VDD TopVia2 (23.28, 215.56) 2 cuts: 0.0507 mA of 6.6297 mA
   lpc_top_r32_g128  VSS Metal1 (1558.26, 332.64) to (1558.37, 332.33) width 0.160 um: 0.0339 mA of 0.0530 mA
                     VDD TopMetal2 strap (9.60, 357.56) to (3290.40, 361.56) width 4.000 um, fed at one point: 2.4921 mA of 21.2151 mA
                     u_probe_hist.gen_bank[3].u_hist.u_sram: VDD Via4 (1377.42, 475.74) 30 cuts: 0.0019 mA of 3.9778 mA

The worst Metal1 piece on a rail (0.44 um) is at 0.559, at ``lpc_top`` and 128 MHz.
Inside the grid the solver's figures agree with release 3.0's typical
sign-off runs, which saw 0.046 mA per via resistor and 0.071 mA on Metal1 at
1.2 V, where we see 0.053 and 0.082 mA at 1.32 V and the fast corner. The
sign-off runs' 0.476 mA on TopMetal1 at the tops came from the partition's
current drawn at the middle of its pins, which we no longer do (below).

With other derating assumptions the worst ratios of each configuration would
be:

.. list-table::
   :header-rows: 1

   * - Configuration
     - n = 2, Ea = 0.9 eV
     - n = 1
     - Ea = 0.7 eV
   * - ``lpc_part``
     - 0.474
     - 1.43
     - 0.406
   * - ``lpc_part_g128``
     - 0.526
     - 1.59
     - 0.451
   * - ``lpc_top``
     - 0.676
     - 2.04
     - 0.579
   * - ``lpc_top_g128``
     - 0.751
     - 2.27
     - 0.644
   * - ``lpc_top_r32``
     - 0.575
     - 1.73
     - 0.493
   * - ``lpc_top_r32_g128``
     - 0.639
     - 1.93
     - 0.548

With n = 1, the Metal1 pin pieces and rails and the whole-net bound of the
largest clock nets (1.72 at ``lpc_top_g128``) would be over their limits. Ea
of 0.7 eV changes little.

Bad inputs
----------

``make check-em-cases`` runs the judge on small cases in ``tests/cases/em_*``
and sees each fail for its reason: a Metal5 strap narrowed to 0.6 um under
0.5 mA, the Metal5 limit cut to 0.5 mA/um in a copy of the technology LEF,
Via4's limit removed, a clock net without activity, a clock net of 2 pF at
128 MHz (whose via onto a Metal1 pin must not count as a Metal1 wire), a
session without its done mark, a missing and a corrupt current file, and a
session started without its settings, a Metal5 strap of 0.6 um whose five
vias draw 0.5 mA when it is fed at one point, and a LEF without supply pins
to cut. A good case passes. A failing session,
a time-out (20 minutes each) or a missing report fails the target after all
six configurations are judged.

Pins and straps fed at one point
--------------------------------

The first run of the strap bound failed ``lpc_top_g128``. Its middle VSS
strap at y = 639.6 um drew 21.9 mA against 21.2 mA, 1.03 of its limit,
while the straps near the die's edges drew under 1 mA. The currents fell off
from the partitions' centre line on both sides, which showed that the solver
drew each partition's current at the middle of its pins. In silicon it is
drawn along the pins at the partition's TopVia1 drops, which the
partition's own session shows spread over all its 21 pins (the busiest pin
draws 1.24 times the mean). With the pins cut into 12 um pieces the straps
of ``lpc_top_g128`` draw 4.2 to 4.6 mA each, apart from the three edge
straps beyond the partitions.

.. list-table::
   :header-rows: 1

   * - ``lpc_top_g128``
     - Pins drawn at their middles
     - Pins cut into 12 um pieces
   * - Busiest TopMetal2 strap, fed at one point
     - 21.9 mA, 1.03
     - 4.6 mA, 0.217
   * - Worst partition feed via (TopVia2)
     - 0.259 mA, 0.039
     - 0.051 mA, 0.008
   * - Worst TopMetal1 piece on a partition pin
     - 0.588 mA, 0.072
     - 0.071 mA, 0.004

The bound of a strap fed at one point is what the chip's grid must not do
worse than. A chip that feeds each TopMetal2 strap at one point or more
keeps every strap of both tops below 0.22 of its derated limit.

Not analysed
------------

- The activity is sign-off's, over the whole workload, whose first 64
  blocks are the disabled integration 0. In steady traffic each partition
  draws about 6% more (power record of release 3.1), so every grid current
  of ``lpc_top`` scales by about 1.06. The worst piece would then be at
  0.80 and the busiest strap at 0.23. The clock nets do not change, since a
  clock toggles twice a cycle in every window.

- At a top, the partition's current is drawn evenly along its pins, not at
  the partition's own TopVia1 drops with their uneven share. The busiest
  pin of the partition draws 1.24 times the mean, which would put the worst
  strap of ``lpc_top_g128`` near 0.27.
- Signal nets beyond the clock trees and the 500 nets of most switched
  charge per level. Their charge is below the 500th net's.
- RMS and peak currents, since the kit gives no limit for them.
- The scan shift mode. Its clock is 25 MHz, well below the functional one.
