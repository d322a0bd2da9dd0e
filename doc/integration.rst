ALAMOSA-LPC integration notes
=============================

``lpc_top`` is delivered as a hard block for the line-monitoring chip. It
contains the four ``lpc_part`` partitions and all 17 SRAMs, so the chip
places one macro per fiber pair. ``make handoff`` collects its views in
``build/handoff/`` and lists every file in ``build/handoff/MANIFEST.tsv``
with its size, SHA-256, the commit and the run that built it. The target
fails if a view is missing or empty.

Release 4.0: new layouts of both blocks
---------------------------------------

Release 4.0 is a new base of both blocks. The clip flag that release 3.2
made on spare cells is now part of the synthesized logic, and ``ID``
reads revision 4, which adds no function to revision 3. Header bit [7] is
the clip flag as in release 3.2 (interface document, *Clip flag*), so
software that takes the bit as the flag from revision 3 on works
unchanged.

.. list-table::
   :header-rows: 1

   * - What
     - Release 3.2
     - Release 4.0
   * - ``ID``, ``lpc_top``
     - 0x4C504303
     - 0x4C504304
   * - ``ID``, ``lpc_top_r32``
     - 0x4C504313
     - 0x4C504314

Both tops are laid out anew from the folded RTL with the same scripts, so
the outline, the pins, the pin order and the supply straps are release
3.2's, but the device layers and the signal metals of both blocks are
new. The partitions inside them are still release 2.1's layout, byte for
byte. For the chip, each view changes as follows:

.. list-table::
   :header-rows: 1

   * - View
     - From release 3.2 to 4.0
   * - Layout (``LEVEL.gds``)
     - New in the device layers (``Activ``, ``GatPoly``, ``Cont``,
       ``pSD``, ``NWell``) and in Metal1 to Metal5 with Via1 to Via4 of
       both tops. TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry
       only the supply grid, are release 3.2's. Metal-only changes made
       on release 3.2's masks cannot be carried over. The outline is the
       same.
   * - Abstract (``LEVEL.lef``)
     - Same size, pins, pin shapes and places, layers, pin order in the
       file and obstructions. The antenna figures of most pins differ
       (below), so the chip must read the 4.0 LEF for its antenna check.
   * - Timing views (``LEVEL_*.lib``)
     - Same arcs, none lost or added, with new timing on most of them
       (below).
   * - Netlists (``LEVEL_routed.v``, ``LEVEL_routed_pg.v``,
       ``LEVEL_logical.v``)
     - New for both tops, with new instance and net names in the top's
       own logic. The partition instances are release 2.1's.
   * - Parasitics (``LEVEL_*.spef``)
     - New for both tops.
   * - Constraints (``sdc/LEVEL_MODE_CORNER.sdc``)
     - The budgets, clocks and exceptions are release 3.2's, since
       ``constraints/`` is unchanged. The standalone files are written
       again from the new layouts, so the clock latencies in them change.
   * - Pin order (``LEVEL_pin_order.txt``)
     - Unchanged (``flow/*/pins.txt``).
   * - Spare cells (``LEVEL_spares.tsv``)
     - All spares are free again, since the clip flag no longer uses
       them. ``lpc_top`` has 44 groups (748 cells) in place of 43, with
       one more group beside the sequencer. The derivative keeps its 38
       groups (646 cells).

*Layers.* The hand-off's layer comparison (``scripts/handoff/mask_diff.py``),
run by hand on the 4.0 base layouts against release 3.2's changed tops,
found the same 14 drawn layers changed on both blocks and the four top
layers of the grid unchanged, besides labels and recognition layers.

*Abstracts.* On the 4.0 base layouts, the antenna figures of 143 of the
derivative's 175 pins and 166 of ``lpc_top``'s 191 pins differ from
release 3.2's, because the wires inside that reach each pin are new. Some
pins moved their internal wire between Metal4 and Metal5, and some gained
or lost an antenna diode. Note that the LEF obstructs every layer from
Metal1 to TopMetal2 over the whole outline, as release 3.2's did, so a
chip router that reads it keeps its wires off the block, and crossing
the block on TopMetal2 between the straps needs a routing rule of the
chip's own. The comparison, with its commands, is in the run record
*Abstracts and timing views of release 4.0 against release 3.2*.

*Timing views.* On the same layouts, most arcs of the slow views moved by
more than 0.1 ns. The largest moves are at the ports whose first or last
register now sits elsewhere. The derivative's ``m_axis_tvalid`` and
``probe_chip`` leave about 0.6 to 0.8 ns earlier after ``clk``,
``lpc_top``'s ``scan_out`` ports up to about 0.8 ns later, and the hold of
``lpc_top``'s ``scan_in[4]`` and ``scan_in[7]`` grew by about 0.7 to
0.8 ns. The ``clk`` insertion delay of ``lpc_top`` grew by about 0.35 ns,
which the chip's clock balancing must take into account. The chip must
time each block with its 4.0 views and constraints.

*Timing and power.* Setup and hold slack at both grades are those of run
``release-4.0``. The sign-off power figure is now taken over steady
traffic, from the first block of the first enabled integration to the end
of the workload (implementation plan, *Power figures*). It therefore
compares with release 3.2's steady-traffic figures (105.24 mW for
``lpc_top`` and 54.42 mW for the derivative at 128 MHz), not with its
sign-off figures, which spanned the disabled integration as well. The 4.0
figures of both blocks at both grades are those of run ``release-4.0``.
The supply figures under `Release 3.2: clip flag and ID revision 3`_ and
`Release 3.1: supply current and current density`_ were taken on the old
layouts.

Release 3.2: clip flag and ID revision 3
----------------------------------------

Release 3.2 is a metal-only change of both blocks on their base masks.
``lpc_top`` keeps the base layers of release 2.1 and ``lpc_top_r32`` those
of release 3.0, with the same pins, pin order, outline and LEF. Software
sees two changes:

.. list-table::
   :header-rows: 1

   * - What
     - Release 3.1
     - Release 3.2
   * - Header bit [7]
     - 0
     - clip flag of the packet's integration (interface document, *Clip
       flag*)
   * - ``ID``, ``lpc_top``
     - 0x4C504302
     - 0x4C504303
   * - ``ID``, ``lpc_top_r32``
     - 0x4C504312
     - 0x4C504313

Software reads ``ID`` before it takes header bit 7 as the flag, because the
bit is 0 in revisions 1 and 2.

*Masks.* Both blocks change Metal2 to Metal5 and Via1 to Via4, eight masks
each. Every other layer, Metal1, TopMetal1 and TopMetal2 included, is the
base's. The hand-off lists the layers of each block against its base
(``lpc_top_masks.tsv``) and the change's connections.

*Spares in use.* Each block now uses 46 of its spare cells, three of them
flip-flops that stay in their scan chains, and rewires two pins of
existing cells. The cells are listed with their function and the net they
drive in ``eco/clip_flag_spares.tsv`` (``lpc_top``, 15 of its 43 groups)
and ``eco/clip_flag_r32_spares.tsv`` (``lpc_top_r32``, 14 of its 38
groups), which are found at commit 74cf372. A later metal-only change on
release 3.2's masks must take other spares.

*Timing and power.* Setup slack at 128 MHz is 0.397 ns for ``lpc_top`` and
0.524 ns for ``lpc_top_r32`` (release 3.1: 0.399 and 0.602), and hold
slack 0.059 and 0.083 ns (0.058 and 0.083). Power at 128 MHz rises by
0.07 and 0.05 mW to 99.18 and 52.16 mW, all of it in the tops' own cells.
In steady traffic at 128 MHz the derivative draws 54.42 mW, 1.95% under its
55.5 mW goal, and 50.60 mA at the fast corner, and ``lpc_top`` 105.24 mW and
97.86 mA. Every supply figure of release 3.1 rises by under 0.1%. Figures
from the sign-off records of the changed configurations (run record
*Metal-only change clip_flag on both products*) and ``make power-supply``
and ``make power-supply-partitions`` on the changed tops (power record of
release 3.2).

Release 3.1: supply current and current density
-----------------------------------------------

Release 3.1 changes no mask, view, pin or register of either block. It
adds the figures that the chip's supply designers need and the current
density of every level.

*Supply current.* Plan each block's supply with the steady fast-corner
figure. The typical figure is the one that sign-off holds to the power
goals, but its activity spans the whole workload, including the disabled
integration 0, and steady traffic draws about 6% more. Current is power
over the corner's supply. Both supplies carry the same current.

.. list-table::
   :header-rows: 1

   * - Block, grade
     - Typical 1.20 V (sign-off)
     - Steady, typical 1.20 V
     - Steady, fast 1.32 V -40 C
     - Leakage, slow 1.08 V 125 C
   * - ``lpc_top``, 115.2 MHz
     - 74.5 mA (89.35 mW)
     - 78.9 mA (94.69 mW)
     - 88.1 mA (116.2 mW)
     - 0.11 mA (0.12 mW)
   * - ``lpc_top``, 128 MHz
     - 82.6 mA (99.15 mW)
     - 87.6 mA (105.2 mW)
     - 97.8 mA (129.1 mW)
     - 0.11 mA (0.12 mW)
   * - ``lpc_top_r32``, 115.2 MHz
     - 39.2 mA (46.99 mW)
     - 40.8 mA (48.95 mW)
     - 45.5 mA (60.1 mW)
     - 0.06 mA (0.07 mW)
   * - ``lpc_top_r32``, 128 MHz
     - 43.5 mA (52.14 mW)
     - 45.3 mA (54.37 mW)
     - 50.6 mA (66.7 mW)
     - 0.06 mA (0.07 mW)

Each partition draws 17.2 / 19.1 mA at the typical corner with sign-off's
activity (115.2 / 128 MHz) and 20.4 / 22.6 mA at the fast corner in
steady traffic. The four partitions of ``lpc_top`` draw within 0.1% of
each other, as do the derivative's two. The figures leave out glitch
power, and the SRAMs' fast view is their -55 C one. They come from
``make power-supply`` and ``make power-supply-partitions`` on the layouts
of run ``release-3.0``, which release 3.1 rebuilds byte for byte (power
record of release 3.1).

*Feeding the straps.* Every TopMetal2 strap of either block must be fed
by the chip's grid at one point or more. Fed at a single point, the
busiest strap of ``lpc_top`` at 128 MHz carries 4.6 mA, 0.22 of its
limit derated to 25 years at 125 C (0.23 in steady traffic).
``make check-em`` holds the grid, the clock trees and the busiest nets of
every level to the kit's DC current-density limits, derated to 25 years
at 125 C with currents of the fast corner. The worst ratio is 0.75 in
``lpc_top``, 0.64 in ``lpc_top_r32`` and 0.53 in ``lpc_part``, all at
128 MHz, and every figure rests on an assumed derating (run record
*Electromigration, release 3.1*).

Release 3.0: 32-repeater derivative
-----------------------------------

Release 3.0 adds ``lpc_top_r32``, a second hard block for fiber pairs
with up to 32 repeaters and about 2,000 km of cable. It contains two
``lpc_part`` partitions and 11 SRAMs, and the chip places one such macro
per fiber pair, as it does ``lpc_top``. The 64-repeater block is release
2.1's, with the same masks and views.

The derivative shares these with ``lpc_top``:

- The partition. Both blocks hold release 2.1's ``lpc_part`` layout, and
  its views serve flat timing of either.
- The port names, the port budgets, the clocks, both resets with their
  160 ns minimum and the cycles that the ports show. Only the scan ports
  are narrower (``scan_in[11:0]``, ``scan_out[11:0]``).
- The register map and its addresses. Software tells the blocks apart by
  ``ID`` (0x4C504302 for ``lpc_top``, 0x4C504312 for the derivative, whose
  product field [7:4] is 1). In the derivative ``NREP`` takes 1 to 32 and
  resets to 32, ``DELAY[r]`` and ``PHASE[r]`` exist for ``r`` = 0 to 31
  only, and the delay cap is lower (interface document, *32-repeater
  derivative*, with the reach at each grade).
- The speed grades, with sign-off configurations ``lpc_top_r32`` at
  115.2 MHz and ``lpc_top_r32_g128`` at 128 MHz on one layout.
- The supply, the strap form, the routing layers and the hand-off forms
  under `Views`_ and `Constraints`_, with ``lpc_top_r32`` as the level.

*Outline and pins.* The block is 3,300.00 x 1,135.10 um, long side east
to west, with the same short side and the same edges as ``lpc_top``. The
sample inputs, probe outputs, ``clk`` and ``rst_n`` sit at the centre of
the south edge (x = 1,650 um). The APB group with ``pclk`` and
``presetn`` sits on the north edge over the hub's west passage, and the
AXI4-Stream and scan pins over its east passage. Every signal pin is on
Metal4 at a pitch of 1.44 um, and the pin order is
``flow/lpc_top_r32/pins.txt``.

*Straps.* The supply pins are TopMetal2 straps, 4 um wide at a pitch of
48 um, running the whole length as in ``lpc_top``. Chip signals may cross
the block only on TopMetal2 between its straps.

*Scan.* The 12 chains are 0 to 3 in ``u_part0`` and 4 to 7 in ``u_part1``
(646 or 647 flops each, as in ``lpc_top``), 8 to 10 the top's ``clk``
domain and 11 its ``pclk`` domain. Test use is otherwise as under
`Test`_.

*Power.* The figures are the whole block, both partitions included, on
the workload at the typical corner, and leave glitches out as ``lpc_top``'s
do. They come from the derivative's sign-off runs (``dev-3.0`` and
``release-3.0``, on one layout) and from ``make power-idle``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz
     - Source
   * - Power of the whole block on the workload (goal)
     - 46.99 mW (50.0 mW)
     - 52.14 mW (55.5 mW)
     - sign-off ``power`` of ``lpc_top_r32``
   * - Power of the top's own cells
     - 5.65 mW
     - 6.25 mW
     - sign-off ``power`` of ``lpc_top_r32``
   * - Idle power of the whole block (clocks only)
     - 8.34 mW
     - 9.24 mW
     - ``make power-idle``
   * - Static IR drop on VDD, partition and top together
     - 0.057%
     - 0.063%
     - sign-off ``ir``, ``make check-ir-share``

Release 2.1
-----------

Release 2.1 is a drop-in replacement for release 2.0 that draws less
power. The pins, the pin order, the outline, the supply straps, the
register map, ``ID`` (0x4C504302) and every cycle that the ports show are
those of release 2.0, at both grades, and the hand-off views and
constraints have the same names and forms. What changed:

- Every mask. Release 2.1 is a new base layout of both levels, so none of
  release 2.0's masks can be reused.
- Clock gates. Register groups that hold their value on most cycles sit
  behind clock gates (``sg13g2_slgcp_1``, the approved list's one gating
  cell): seven gates in each partition besides the lag bank's four, and
  twenty at the top besides the segment reader's one (implementation plan, section *Clock gating*, which lists them
  with the cycles in which each clock runs). Every gate passes the clock
  while ``scan_en`` is high, so the scan chains shift and capture as before,
  and while its level is in reset and in the cycle after it.
- The clock trees aim at a sharper-than-needed edge no longer: their
  leaves aim at 130 ps of slew at the slow corner, inside the 150 ps that
  sign-off allows at the typical corner.
- The top has 43 spare groups, twenty among the register logic, in place
  of 34 (section `Spare cells`_).

The power figures are the whole block on the workload of the main
testbench at the typical corner, the four partitions included. Their
activity comes from a simulation without cell delays, so glitch power is
not in them. The lag bank's adders glitch, and the chip's power plan must
allow for that itself. Idle power is the clocks running after both resets,
with no sample strobe, no host traffic and integration disabled.

Timing and power at each grade come from run ``release-2.1``, in which the
sign-off command checks each configuration and the project's own checks
run on the same layout. The hold margins moved with the new trees: the
top's fast-corner hold is +0.058 ns, where 2.0 had +0.020 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz
     - Source
   * - ``lpc_part`` setup slack, slow corner
     - 1.754 ns
     - 0.886 ns
     - sign-off ``slack``
   * - ``lpc_part`` hold slack, fast corner
     - 0.043 ns
     - 0.043 ns
     - sign-off ``slack``
   * - ``lpc_top`` setup slack, slow corner
     - 1.267 ns
     - 0.399 ns
     - sign-off ``slack``
   * - ``lpc_top`` hold slack, fast corner
     - 0.058 ns
     - 0.058 ns
     - sign-off ``slack``
   * - Flat timing across the hierarchy, setup
     - 1.267 ns
     - 0.400 ns
     - ``make check-flat-timing``
   * - Flat timing across the hierarchy, hold
     - 0.043 ns
     - 0.043 ns
     - ``make check-flat-timing``
   * - Power of the whole block on the workload, typical corner
     - 89.4 mW (release 2.0: 111.9 mW)
     - 99.2 mW (release 2.0: 124.2 mW)
     - sign-off ``power`` of ``lpc_top``
   * - Power of the top's own cells
     - 6.8 mW
     - 7.5 mW
     - sign-off ``power`` of ``lpc_top``
   * - Power of one partition
     - 20.6 mW
     - 22.9 mW
     - sign-off ``power`` of ``lpc_part``
   * - Idle power of the whole block (clocks only)
     - 12.2 mW (release 2.0: 43.3 mW)
     - 13.5 mW (release 2.0: 48.1 mW)
     - ``make power-idle``
   * - Static IR drop, partition and top together
     - 0.115% (VDD)
     - 0.127% (VDD)
     - sign-off ``ir``, ``make check-ir-share``

The idle figures were taken on the layouts of run ``dev-2.1``, which are
byte-identical to the release run's.

Release 2.0
-----------

Release 2.0 is one layout sold in two speed grades. Both run at 20 cycles
a sample, and the function, register map and cycle behaviour are those of
release 1.2. The layout is built against the 128 MHz constraints and
signed off at both grades:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Front-end
     - Sign-off configurations
     - Reach (delay cap)
   * - 115.2 MHz
     - 8.68 ns
     - 5.76 MS/s
     - ``lpc_part``, ``lpc_top``
     - 45.40 ms, about 4,630 km
   * - 128 MHz
     - 7.8125 ns
     - 6.4 MS/s
     - ``lpc_part_g128``, ``lpc_top_g128``
     - 40.86 ms, about 4,170 km

``pclk`` stays at 50 MHz and scan shift at 25 MHz in both grades. Reach is
the 128 MHz grade's one loss. The delay cap of 261,500 samples is a
shorter time at 6.4 MS/s, so a repeater beyond about 4,170 km can't be
programmed there (implementation plan, *Speed grades*). The top's port
budgets are the same in ns at both grades (samples and probe 3.5 ns,
AXI4-Stream 4.3 ns, APB 9 ns), so at 128 MHz the chip's side of each
``clk`` port has 0.87 ns less of the cycle.

For the chip, the pins, the pin order, the outline, the supply straps, the
register map and ``ID`` (0x4C504302) are those of release 1.2. What
changed from 1.2:

- Every mask. Release 2.0 is a new base layout, so none of release 1.1's
  or 1.2's masks can be reused.
- The ``OVERRUN`` clear is in the base logic, synthesized from the RTL,
  instead of on spare cells.
- The top's spare plan has more groups near the register file,
  ``record_out`` and the sequencer.

The hand-off carries standalone constraints for each grade, mode and
corner. They are ``LEVEL_func_CORNER.sdc`` at 115.2 MHz,
``LEVEL_func_g128_CORNER.sdc`` at 128 MHz and ``LEVEL_shift_CORNER.sdc``
for scan shift, which is the same at both grades. The chip must time each grade with its own file.

Timing and power at each grade come from run ``release-2.0``, in which the
sign-off command checks each configuration and the project's own checks
run on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz
     - Source
   * - ``lpc_part`` setup slack, slow corner
     - 1.744 ns
     - 0.877 ns
     - sign-off ``slack``
   * - ``lpc_part`` hold slack, fast corner
     - 0.049 ns
     - 0.049 ns
     - sign-off ``slack``
   * - ``lpc_top`` setup slack, slow corner
     - 1.628 ns
     - 0.760 ns
     - sign-off ``slack``
   * - ``lpc_top`` hold slack, fast corner
     - 0.020 ns
     - 0.020 ns
     - sign-off ``slack``
   * - Flat timing across the hierarchy, setup
     - 1.616 ns
     - 0.749 ns
     - ``make check-flat-timing``
   * - Flat timing across the hierarchy, hold
     - 0.020 ns
     - 0.020 ns
     - ``make check-flat-timing``
   * - Power of the whole block on the workload, typical corner
     - 111.9 mW
     - 124.2 mW
     - sign-off ``power`` of ``lpc_top``
   * - Power of the top's own logic
     - 16.4 mW
     - 18.2 mW
     - sign-off ``power`` of ``lpc_top``
   * - Static IR drop, partition and top together
     - 0.070% (VSS)
     - 0.078% (VSS)
     - sign-off ``ir``, ``make check-ir-share``

Views
-----

Each level has the same set of views in ``build/handoff/LEVEL/``. The
partition's are needed only for flat timing across the hierarchy, because
the top's GDS already contains the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Serves
   * - Layout
     - ``LEVEL.gds``
     - Chip GDS merge, DRC and LVS. Partitions and SRAMs are merged in,
       and fill cells are placed.
   * - Abstract
     - ``LEVEL.lef``
     - Chip placement and routing.
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Chip timing with the block as a cell. Each was written in a session
       with only its own corner loaded, from that corner's parasitics and
       the 128 MHz functional constraints without port drivers.
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Timing the complete netlist. Extracted from the final layout with
       the kit's rules: maximum RC for slow, minimum RC for fast, nominal
       for typical. The kit's rules are nominal, so maximum and minimum
       scale every capacitance by 1.12 and 0.88.
   * - Complete netlist
     - ``LEVEL_routed.v``
     - Timing with the SPEF files and gate-level simulation. It holds every
       instance of the layout, fill, decap and antenna diodes included,
       so every name in the SPEF files is found.
   * - Complete netlist with supply pins
     - ``LEVEL_routed_pg.v``
     - LVS at the chip.
   * - Logical netlist
     - ``LEVEL_logical.v``
     - Equivalence with the RTL. It is the router's final netlist without
       the physical cells, which carry no logic. The sign-off command
       proves the final layout's netlist equal to the synthesized netlist
       and to the RTL.
   * - Constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - Standalone SDC for each mode (``func`` at 115.2 MHz, ``func_g128``
       at 128 MHz, ``shift``) and corner, see below.
   * - Pin order
     - ``LEVEL_pin_order.txt``
     - Edge, layer and order of every pin, as the floorplan scripts read
       it.
   * - Spare cells
     - ``LEVEL_spares.tsv``
     - Metal-only changes. Every spare cell with its master, group, place,
       orientation, its use (``spare``, or the net that it now drives) and
       the net, driver or load count of each pin, written from the final
       DEF and the complete netlist (see `Spare cells`_).

A later metal-only change on a release 4.0 top is handed over with two
more files and its connection list (``eco/NAME.tsv``):

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Serves
   * - Changed masks
     - ``lpc_top_masks.tsv``
     - The mask order of the change. Every GDS layer of the top against
       its base release's, with its shape counts, the area that only one of
       the two covers and ``changed`` or ``same``.
   * - Change list
     - ``lpc_top_changes.tsv``
     - What the change did: the sign-off command's counts of cells added,
       removed, resized and moved and of nets rerouted, and whether the LEF
       and the pin order are those of the base release.

The approved cell list, the list of barred cells and the script that
derives both from the installed Liberty are in ``build/handoff/cells/``.

Constraints
-----------

The constraints in ``constraints/`` count every port budget from the clock
at one register of the block, the one whose latency is nearest the mean of
all its registers. Sign-off finds that register in the routed database,
which a chip-level timer cannot do when it sees the block as a macro.
``make handoff-sdc`` therefore writes standalone constraints, and the
hand-off carries one file for each level, mode and corner, with each
speed grade's functional mode as a mode of its own
(``lpc_top_func_g128_slow_1p08V_125C.sdc``). They are plain SDC and source
nothing. Every budget is a number against the clock at the block's pin:
for an input it is the budget plus the latency at that register, and for
an output the budget minus it. The ``-max`` numbers take the late latency
and the ``-min`` numbers the early one. Clocks, uncertainty, case analysis,
derates, drivers, loads and the timing exceptions with their reasons are
carried over, and the clocks are propagated.

Each file times the ports as sign-off does at its own corner only, because
the tree's latency changes with the corner. A single file per mode would
be wrong at the other corners by that change (0.77 ns early and 0.85 ns
late for the partition between slow and fast), so none is handed over.
The files are written again from the routed netlist and its parasitics
after every layout. The latencies that they assume, early and late in ns
at the register that sign-off counts from, are the same in every mode and
at both grades, because both grades time one layout (run
``release-2.0``):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``lpc_part``
     - ``clk``
     - 1.341 / 1.482
     - 0.851 / 0.941
     - 0.570 / 0.630
   * - ``lpc_top``
     - ``clk``
     - 2.315 / 2.559
     - 1.460 / 1.614
     - 0.979 / 1.082
   * - ``lpc_top``
     - ``pclk``
     - 2.387 / 2.639
     - 1.474 / 1.629
     - 0.972 / 1.074

For example, the AXI4-Stream outputs of ``lpc_top`` have a 4.3 ns budget.
With an early latency E and a late latency L at the slow corner, that
corner's file sets them to 4.3 - L for ``-max`` and to -E for ``-min``, and
the sample inputs to 3.5 + L and E. The budgets are the same in ns at
both grades, so the ``func`` and ``func_g128`` files differ only in the
``clk`` period and in the crossing and reset bounds of one period.

Timing the files as sign-off does needs the recovery and removal checks
turned on, because the partition's ``rst_n`` is timed that way. The
standard cells must be timed with the layout platform's Liberty, which the
layout and sign-off read. The kit's own copy is a later revision that gave
the partition about 0.3 ns less setup slack at the slow corner on release
1.0's layouts (run record *Parasitics and timing views by corner, complete
routed netlists*).

``make check-handoff-sdc`` times every level, mode and corner with its
file in a session that reads nothing but the complete netlist, that
corner's Liberty and parasitics, and the file. It compares the worst
slack, overall and for each check (setup, recovery, output setup, hold,
removal, output hold), with the sign-off report of the same grade. A row
passes within 0.005 ns of sign-off's figure, and only when both slacks
have the same sign, so that no file can show a hold miss that sign-off
does not, or hide one. The thinnest hold margin is 0.043 ns. In run
``handoff-sdc-4.0`` on the release 4.0 layouts all 168 judged rows passed
at each grade, and the largest difference was 0.5 ps (run record
*Hand-off constraints on the release 4.0 layouts*):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at slow, sign-off / hand-off (ns)
     - Hold at fast, sign-off / hand-off (ns)
   * - ``lpc_part`` func
     - 1.7536 / 1.7536
     - 0.0426 / 0.0426
   * - ``lpc_part`` func_g128
     - 0.8861 / 0.8861
     - 0.0426 / 0.0426
   * - ``lpc_part`` shift
     - 30.7080 / 30.7083
     - 0.0872 / 0.0873
   * - ``lpc_top`` func
     - 1.4099 / 1.4097
     - 0.0742 / 0.0742
   * - ``lpc_top`` func_g128
     - 0.5424 / 0.5422
     - 0.0742 / 0.0742
   * - ``lpc_top`` shift
     - 6.3447 / 6.3447
     - 0.0917 / 0.0917
   * - ``lpc_top_r32`` func
     - 1.4350 / 1.4355
     - 0.0453 / 0.0453
   * - ``lpc_top_r32`` func_g128
     - 0.5675 / 0.5680
     - 0.0453 / 0.0453
   * - ``lpc_top_r32`` shift
     - 6.5034 / 6.5034
     - 0.0803 / 0.0803

Placement in the chip
---------------------

The block is 5675.52 x 1135.10 um, long side east to west. The receiver
front-end must sit on the south edge, because the sample inputs, the probe
outputs, ``clk`` and ``rst_n`` are at the centre of that edge. The host
subsystem sits on the north edge, where the AXI4-Stream, APB, ``pclk``,
``presetn`` and scan pins are, over the hub's two passages. Every signal
pin is on Metal4. The block routes signals on Metal1 to Metal5 and uses
TopMetal1 and TopMetal2 for its grid, so chip signals may cross it only on
TopMetal2 between its straps. The LEF obstructs TopMetal2 over the whole
outline too, so such a crossing needs a routing rule of the chip's own.

Power
-----

The block has one supply (``VDD``, ``VSS``) at 1.2 V nominal. Its supply
pins are the TopMetal2 straps, 4 um wide at a pitch of 48 um, running the
whole length of the block. The chip connects its grid to them from above.
The straps are kept at 4 um so that the kit's wide-line spacing rule for
TopMetal2 never applies inside the block.

The specification allows 3% static drop per rail in all, shared as 2.0%
inside each partition and 1.0% in the top. The sign-off runs feed each
level at its own supply pins, so their figures leave out the chip's grid
above the block. The drop measured in the partition and the top together
at each grade is in the table under `Release 2.1`_. The block's shares
take the whole 3%, but what its measured drop leaves of 3% per rail may be
used by the chip's grid between its pads and the TopMetal2 straps.

The power in that table is taken on the workload at the typical corner.
The sign-off command's figure for ``lpc_top`` covers the whole block,
that is the four partitions, the top's own standard cells and its five
SRAMs, because it counts each partition with the power of the same
grade's partition run.

Clocks and resets
-----------------

``clk`` runs at 115.2 MHz in the 115.2 MHz grade and at 128 MHz in the
128 MHz grade. ``pclk`` runs at 50 MHz in both, asynchronous to ``clk``.
Each reset must be held for at least 160 ns. ``rst_n`` and
``presetn`` may be asserted asynchronously and in any order. The front-end
must send no sample in the first 4 cycles after ``rst_n`` is released.
Each clock's tree is inside the block, and the timing views and the
constraints give the latency from the clock port.

Test
----

``scan_mode`` must be 0 in functional use. With ``scan_mode`` at 1 the
reset pins drive the flops directly and every SRAM is disabled, so the
host must assert both resets after leaving test mode. ``scan_en`` is the
shift enable and the test enable of every clock gate, so every gated
register shifts and captures. In shift both clocks
run at 25 MHz and both resets are held high. The 20 chains are described
in the interface document, section Scan. Chains 0 to 15 run inside the
partitions (four each, 646 or 647 flops), chains 16 to 18 hold the top's
``clk`` domain (854 flops each) and chain 19 its ``pclk`` domain (75
flops), in run ``release-2.1``. Of these 12,977 flops 246 are spare, 40 in
each partition's chains and 86 in chains 16 to 18. Release 4.0's one more
group adds two spare flip-flops to chains 16 to 18, and its chain lengths
are those of run ``release-4.0``. A shift through every chain of the
routed netlists is simulated by ``make sim-scan-top``.

Spare cells
-----------

Both levels carry spare cells on their base layers, so that a logic fix
found after the base masks are fixed can be made in the metal layers
alone. A group holds two ``sg13g2_inv_2``, one each of ``sg13g2_buf_4``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``,
``sg13g2_or2_2``, ``sg13g2_xor2_1``, ``sg13g2_mux2_2``,
``sg13g2_a21oi_2`` and ``sg13g2_o21ai_1``, two scan flip-flops
``sg13g2_sdfrbpq_1``, three ``sg13g2_tielo`` and one ``sg13g2_tiehi``,
in two rows 40.32 um wide. Each partition has 20 groups over its
standard-cell rows, so that every row is within 160 um of a spare of each
master. The top has 44 groups, thirteen along the spine, six in the
hub's two strips, four in the channels between the history SRAM pairs and
twenty-one among the register logic and along the spine beside the hub
(43 up to release 3.2). Every row of the top is within 250 um of a spare
of each master, and every cell of the register file, the APB
bridge, ``record_out`` and the sequencer within 120 um. ``make
handoff`` writes the list of each level (``LEVEL_spares.tsv``: instance,
master, place, orientation and the net on each pin).

Every gate input and every flip-flop ``D`` is tied low, every
``RESET_B`` high, each from a tie cell of its own group. Gate outputs are
open. The spare flip-flops are clocked from ``clk`` through the clock
tree, take ``scan_en``, and sit in the scan chains with the design's
registers, so their ``Q`` drives the next scan input only.

A metal-only change uses a spare by lifting its input pins off the tie
net and joining them to the new nets, and by joining its output to the
loads. A flip-flop keeps its clock, scan enable and chain neighbours, and
its ``RESET_B`` moves to the reset net if the new register needs one.
Such a change may alter Metal1 to Metal5 and Via1 to Via4 inside the
block. It must leave every cell, the ``Activ``, ``GatPoly`` and implant
layers, the supply grid (its Metal5 straps in the partitions and over the
SRAMs, TopMetal1, TopMetal2 and their vias), the pins and the outline as
they are. A change that needs a ``pclk`` register moves a spare
flip-flop's clock pin to the nearest ``pclk`` leaf net of the hub's
north-west corner, where the ``pclk`` registers are. The changed nets then
need a new extraction and a new timing run at both corners and both
grades.

Release 1.2
-----------

Release 1.2 (commit b671c20) made a write to ``OVERRUN`` (``0x018``) clear
the overrun count and raised ``ID`` to revision 2 (``0x4C504302``). It was
a metal-only change of release 1.1's top, in Metal2 to Metal5 and Via1 to
Via4, beside release 1.1's partition. Release 2.0 keeps that behaviour
(interface document, *Overrun count*). Software that finds revision 1
must not write ``OVERRUN``, because release 1.1 refuses the write.

Release 1.2 stays buildable from its commit, and its sign-off stands on run
``release-1.2``. At that commit ``make signoff`` now fails the sign-off
command's lock check, because the lock holds release 2.0's bench and
limits.

What was not run
----------------

The sign-off runs and the project's own checks are listed in the README
with their figures. These were not run or are not covered:

- The IR drop of the chip's grid above the block, which the chip must add.
- Timing of the standalone constraints beyond worst slack per check:
  pulse width, slew, capacitance and fanout are not compared with sign-off.
- Any corner other than slow 1.08 V 125 C, typical 1.2 V 25 C and fast
  1.32 V -40 C. The SRAMs have no fast view at -40 C, so their -55 C view
  stands in at the fast corner.
- Views and constraints of any other layout. The latencies and numbers
  hold for this layout only, and ``make handoff`` writes them again after
  every layout.
- A functional test of the SRAM enables under ``scan_mode`` in the main
  bench. The scan-mode benches of each level test them, but the sign-off
  command counts those outside a release only (README, open items).
- Glitch power. The power figures come from a simulation without cell
  delays, so the lag bank's adders' glitches are not in them.
- Power at any corner but the typical one, and the activity of partitions
  other than ``u_part0``, which stands for all four.
- The comparison of release 4.0's views with release 3.2's covers the LEF
  and the slow Liberty of the 4.0 base layouts only, before the release
  run. The typical and fast
  views were not compared.
