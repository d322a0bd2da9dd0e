Parasitics and timing views by corner, complete routed netlists
===============================================================

Until commit 1b9804b every timing view of a routed level was written from
the router's own extraction at nominal RC, and the hand-off carried that one
SPEF file. The views at the slow and fast corners therefore had the wrong
wire capacitance, and the top's layout, its sign-off and the chip were all
timed against them. The approved-cell count, the flat timing and the
hand-off also read the router's final netlist, which leaves out every
physical cell.

Extraction
----------

Each level's final DEF is now extracted in OpenROAD with the kit's rules,
and written once per corner: slow with maximum RC, fast with minimum RC and
typical with nominal RC. The kit's rules are nominal only, so maximum and
minimum scale every capacitance by 1.12 and 0.88 and leave the resistance
alone, as the sign-off command's corners define them. On the partition of
commit aff4e3d the total capacitance equals the sign-off extraction at all
three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Our extraction (pF)
     - Sign-off's (pF)
   * - slow
     - 116.58
     - 116.58
   * - typical
     - 104.09
     - 104.09
   * - fast
     - 91.60
     - 91.60

The router's own extraction of the same layout gave 108.89 pF at nominal,
4.6% more than OpenROAD's, so even the typical view had moved.

Effect on the top
-----------------

``make layout`` at commit 77782fb rebuilt both levels with the new views.
To separate the views from the new top layout, we timed that top twice with
the sign-off command (``--only slack``): once with the partition's new
views, and once with views written in the old way from the router's nominal
extraction of the same partition. The worst setup and hold slack did not
change (+1.515 and +0.027 ns), because those paths lie inside the top. The
figures that cross a partition did:

.. code-block:: text

   item                                 nominal view   per-corner view
   output_setup/func/slow_1p08V_125C       1.9049         1.7449   u_part0/scan_out[1] to scan_out[1]
   output_setup/func/typ_1p20V_25C         2.6657         2.6045
   output_setup/func/fast_1p32V_m40C       3.1308         3.1108
   min_period/func/slow_1p08V_125C         1.4495         1.3766   u_part0/clk
   pulse_width/func/slow_1p08V_125C        3.7601         3.7082   u_part2/clk

The partition's clock-to-output at slow is 0.16 ns longer than the old
view said. Flat timing does not read the views, and on the same layouts it
gave setup +1.051 ns and hold +0.015 ns at the fast corner
(``u_unwrap.new_phase[19]`` into the repeater table's SRAM, a path inside
the top).

Port buffer
-----------

The first top layout with the new views failed the sign-off
``electrical`` check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 44 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

Repair at placement had turned the input buffer of ``m_axis_tready`` into
an inverter, which then fed logic directly. The earlier layout kept its
buffer only by chance. The buffer next to each port is now set dont_touch
before repair (``flow/common/port_buffers.tcl``) at both levels, and the
check passes on both.

Complete netlists
-----------------

``routed.v`` and ``routed_pg.v`` are written from each level's final
database and hold every instance. The approved-cell count now also checks
that the netlist holds exactly the DEF's instances, and a name in the
parasitics that the netlists lack now fails the flat check.

.. list-table::
   :header-rows: 1

   * - Figure (layout at 77782fb)
     - ``lpc_part``
     - ``lpc_top``
   * - Instances in netlist / DEF
     - 45,677 / 45,677
     - 103,859 / 103,859
   * - Cells outside the approved list
     - 0 (45 masters)
     - 0 (52 masters)
   * - Names in the parasitics missing from the netlists
     - 0
     - 0
   * - Sign-off setup / hold, func (``--only``)
     - +1.378 / +0.030 ns
     - +1.515 / +0.027 ns

Before, the counts saw 40 and 47 masters, because fill, decap and antenna
cells were missing, and the flat runs left out the loads of 2,418 diode
pins. What was not run here: the full sign-off of these layouts, which the
clean rebuild of the release does.

Cell library of the flat check
------------------------------

The flat check read the kit's own copy of the standard-cell Liberty
(revision 0.1.4), while the layout and the sign-off command read the
layout platform's copy (revision 0.1.3). It now reads the platform's copy.
On the same layouts and parasitics:

.. list-table::
   :header-rows: 1

   * - Flat run, func
     - Setup, slow
     - Hold, fast
   * - Kit's copy (0.1.4)
     - +1.051 ns
     - +0.015 ns
   * - Platform's copy (0.1.3), as sign-off
     - +1.378 ns
     - +0.027 ns

With the platform's copy the flat figures equal the partition's sign-off
setup and the top's sign-off hold. With the later revision the worst
setup path, in the partition's lag adders, has 0.33 ns less slack, and the
repeater table's write data keeps 15 ps of hold, so both levels would still
pass on it.
