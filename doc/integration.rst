ALAMOSA-LPC integration notes
=============================

``lpc_top`` is delivered as a hard block for the line-monitoring chip. It
contains the four ``lpc_part`` partitions and all 17 SRAMs, so the chip
places one macro per fiber pair. ``make handoff`` collects its views in
``build/handoff/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/lpc_top/``
     - Notes
   * - Layout
     - ``lpc_top.gds``
     - Partitions and SRAMs merged in, metal fill cells placed.
   * - Abstract
     - ``lpc_top.lef``
     - Signal pins on Metal4 along the north and south edges,
       supply pins on TopMetal2.
   * - Timing
     - ``lpc_top_slow.lib``, ``lpc_top_typ.lib``, ``lpc_top_fast.lib``
     - Each written with one corner loaded, from the functional
       constraints without port drivers.
   * - Netlist
     - ``lpc_top.v``
     - Routed netlist, with the scan chains stitched and the partitions as
       instances of ``lpc_part``.
   * - Parasitics
     - ``lpc_top.spef``
     - From the router's extraction at nominal RC. Sign-off extracts its
       own at each corner.
   * - Constraints
     - ``sdc/lpc_top_func.sdc``, ``sdc/lpc_top_shift.sdc``
     - One file per mode, each sourcing ``sdc/lpc_top_ports.sdc``.
   * - Pin order
     - ``lpc_top_pin_order.txt``
     - Edge and order of every pin, as the floorplan scripts read it.

The partition's views are in ``build/handoff/lpc_part/`` in the same form,
for flat timing across the hierarchy. The approved cell list and the script
that derives it are in ``build/handoff/cells/``.

Placement in the chip
---------------------

The block is 5:1, long side east to west. The receiver front-end must sit
on the south edge, because the sample inputs, the probe outputs, ``clk``
and ``rst_n`` are at the centre of that edge. The host subsystem sits on
the north edge, where the AXI4-Stream, APB, ``pclk``, ``presetn`` and scan
pins are, over the hub. The block routes signals on Metal1 to Metal5 and
uses TopMetal1 and TopMetal2 for its grid, so chip-level signals may cross
it only on TopMetal2 between its straps, if at all.

Clocks and resets
-----------------

``clk`` runs at 115.2 MHz and ``pclk`` at 50 MHz, asynchronous to each
other. In scan shift both run at 25 MHz. The block's timing views assume
the port budgets of its constraints: samples and probe 3.5 ns, AXI4-Stream
4.3 ns and APB 9 ns, each measured from the mean clock arrival at the
block's registers. The chip must meet those budgets on its side.

Each reset must be held for at least 160 ns. ``rst_n`` and ``presetn`` may
be asserted asynchronously and in any order. The front-end must send no
sample in the first 4 cycles after ``rst_n`` is released.

Test
----

``scan_mode`` must be 0 in functional use. With ``scan_mode`` at 1 the
reset pins drive the flops directly and every SRAM is disabled, so the
host must assert both resets after leaving test mode. The 20 chains are
described in the interface document, section Scan. Their lengths are 635
or 636 flops in the partitions, 825 in chains 16 to 18 and 75 in chain 19.

Power
-----

The block has one supply (``VDD``, ``VSS``) at 1.2 V nominal, on TopMetal2
straps. The static drop inside the block is held to 1.0% at the top and
2.0% in each partition, as the specification shares its 3% between the
levels, with the sign-off command's own feed points on the block's pins.
The chip's own drop to those pins is not included.
