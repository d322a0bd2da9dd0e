Metal-only change on release 1.1, first layouts
===============================================

Release 1.2 clears ``OVERRUN`` on a write and raises ``ID`` to revision 2
(review finding R7; the RTL change and its bench are in *RTL change of
release 1.2*). The change was made on release 1.1's routed ``lpc_top`` with
spare cells and wiring alone, as the implementation plan of release 1.2
describes (section *Metal-only change of release 1.2*, at commit b671c20;
from release 2.0 the plan's section *Metal-only changes*). These are the development
runs; the release run is in *Release 1.2*.

Start
-----

The build folder held the layouts of run ``spares-2``, which are those of
release 1.1. ``make eco-base`` found the top's DEF and the GDS, with its
stream dates left out, equal to the release run's
(``b36ebf0d...`` and ``b530450...``, ``eco/base_1.1.tsv``). The plain
SHA-256 of the two GDS files differs, since the stream stamps each library
and cell with the time of writing; that is why the digest leaves the dates
out.

Logic and allocation
--------------------

The cones of the 16 count registers, of the ``pclk`` refusal logic and of
``apb_prdata[1:0]`` were traced in 1.1's routed netlist. The count's next
values come from an incrementer whose enable (``_01322_``) is the walk cut;
the bridge already decodes a register write (``_02925_``) and the
``OVERRUN`` word address (``_08110_``) for its read mux. The refusal logic
reads ``pwrite`` on two pins only, and the ``hs_write`` register takes it
elsewhere, so those two pins could be given a ``pwrite`` that is low for
``0x018``. The ID word's load term (``_08030_``) is ORed into every bit of
the ID that is 1.

A first allocation, line by line in the file's order, put the ``pclk``
decode 600 to 1,000 um from its inputs, because the count bits had taken
the near groups' NAND, AOI and OAI cells for their two-cell ANDs. The
allocator now builds the functions with one way first, the ANDs next and
the buffers last, always taking the nearest free way among all waiting
lines. It took 37 cells in groups g13, g15, g17, g19 and g21, with the
farthest 740 um from its ends.

Run ``eco-1``
-------------

``make eco`` on commit 543bafd (the RTL part of the patch only; the bench
was not yet changed): 119 connections on 57 instances, 80 nets touched.
The router took 0.6 s and ended with 0 violations, after 8 in its first
pass. The incremental global route fixed two antenna faults with layer
jumpers. The sign-off command on ``signoff/lpc_top_eco.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 18 s
   PASS  rtl          6 of 6 items passed, 28 s
   PASS  frozen       10 of 10 items passed, 30 s
   SIGNOFF PARTIAL lpc_top_eco (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The 23 were every check of the logic, timing, layout and decks groups. The
frozen check's figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 86. Of the 86, 80
are the nets that the change touched (the new nets, the old nets of the
moved pins and the tie nets that lost a pin) and six are neighbours that
the router moved: ``_00614_``, ``_02662_``, ``net1414``, ``net3773``,
``u_apb_bridge.main_rdata[17]`` and ``[27]``. No clock net was rerouted.

At first the frozen check failed on every layer from Metal1 to Metal5,
because its ``layers`` list was given the signal metals. That list names
the layers that must stay unchanged, so it now holds TopVia1, TopMetal1,
TopVia2 and TopMetal2, and the signal metals are left free.
``scripts/eco/same_grid.py`` found the supply grid's special wiring equal
to the base's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - release 1.1
     - ``eco-1``
   * - Setup, func, slow
     - +1.2519 ns
     - +1.2534 ns
   * - Hold, func, fast
     - +0.02155 ns
     - +0.02148 ns
   * - Setup / hold, shift
     - +7.181 / +0.0938 ns
     - +7.176 / +0.0940 ns
   * - Power on the workload
     - 114.0 mW
     - 114.0 mW
   * - Strict antenna deck
     - no marker
     - no marker in 31 rules (658 s)

The hold margin shrank by 0.07 ps on the same path as in 1.1, from
``u_probe_hist.word[49]`` to history bank 1's ``A_DIN[49]``. Its capture
clock runs through ``clkbuf_3_0_0_clk``, ``clkbuf_4_1_0_clk`` and
``clkbuf_5_2_0_clk``, whose loads rose by 0.07 to 0.14 fF with the new
wires beside them, so the SRAM's clock pin is 0.1 ps later. The launch
side gained about as much on ``clkbuf_5_3_0_clk``. Nothing was changed for
this.

Paths through the change
------------------------

``make eco-paths`` times every net that a spare drives, in both modes at
the slow and fast corner, on sign-off's parasitics. In run ``eco-1`` every
path met. The tightest setup is +2.483 ns, from ``overrun[0]`` to
``overrun[2]``, whose AND lies 700 um away in group g19. The same
registers had over 4.2 ns in 1.1. That first table also held the
existing nets that the spares read, whose tightest hold is +0.128 ns (from
``apb_pwrite`` to ``hs_write``, a path that the change did not touch). The
target now times only the nets that spares drive, whose tightest hold is
+0.315 ns. The full table is in *Release 1.2*.

Run ``eco-record``
------------------

The sign-off command with ``--record`` on the same layout, once the bench
of the patch was in (``build/eco/src`` from the patch as it stood, with the
``overrun`` run): SIGNOFF PASS, 32 passed. It wrote the changed top's rows
of ``runs/signoff.csv``. The bench's later edits in the patch did not move
a recorded figure (run ``release-1.2``).

What was not run
----------------

Run ``eco-1`` did not run the bench, coverage or mutants of the changed
RTL; run ``eco-record`` and the release run did. The base check was seen to fail
once, on the base's own DEF against a digest with one digit changed; its
CI cases cover the grid comparison, a cut GDS and logic that names an
unknown net.
