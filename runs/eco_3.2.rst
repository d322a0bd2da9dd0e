Metal-only change clip_flag on both products
============================================

Release 3.2 adds the clip flag in header bit [7] and raises ``ID`` to
revision 3 (interface document, *Span records* and *Clip flag*). The change
was made with spare cells and wiring alone on both products' routed tops,
``lpc_top`` on release 2.1's base and ``lpc_top_r32`` on release 3.0's, as
the plan's section *Metal-only changes* describes. These are the
development runs on the build of run ``release-3.1``; the release run is in
*Release 3.2*.

Start
-----

Both bases were the layouts of run ``release-3.1``, which ``make eco-base``
and ``make eco-base-r32`` found equal to release 2.1's and release 3.0's
digests (DEF ``c7c6a6a2...`` and ``ef01f68c...``). The RTL change is
``eco/clip_flag.patch``: ``rx_in`` flags a full-scale pin register
(``smp_clip``), the sequencer gathers it into ``clip_any`` until
``ctx_valid`` and keeps the last two integrations' flags by sequence parity
(``int_clip``), and ``record_out`` loads the flag of its header's sequence
number into bit 7. ``ID`` bit 0 becomes 1.

Logic and allocation
--------------------

The cones of the new registers' inputs, of header bit 7 and of ``ID`` bit 0
were traced in each base's routed netlist. Both tops already compare I and
Q with -2048 for the block's clip (``_07409_`` and ``_07392_`` in
``lpc_top``, ``_05511_`` and ``_05493_`` in the derivative), so only +2047
needs new gates, eleven for each of I and Q. The start of a walk
(``_01539_``; the derivative's ``_00926_`` inverted), the ID word's load
term (``_08719_``, ``_06798_``) and the present inputs of the two register
bits (``_01676_``, ``_08717_``; ``_01054_``, ``_06793_``) are existing
nets. The logic is ``eco/clip_flag.logic`` and ``eco/clip_flag_r32.logic``.

The allocator learned spare flip-flops (a register's data and reset) and
two more ways to build NOR and AND-NOT. Each top took 46 spares, three of
them flip-flops, and two pins of existing cells moved:

.. list-table::
   :header-rows: 1

   * - Product
     - Spares
     - Groups
     - Farthest from its ends
     - Flip-flops (chain)
   * - ``lpc_top``
     - 46
     - g05 to g07, g15, g17, g19 to g21, g24, g27, g31, g34, g36 to g38
     - 372 um
     - g34 ff0, ff1, g15 ff0 (chain of ``scan_in[16]``)
   * - ``lpc_top_r32``
     - 46
     - g03, g04, g09 to g11, g21, g24 to g28, g33 to g35
     - 233 um
     - g25 ff1 (``scan_in[9]``), g26 ff0, ff1 (``scan_in[8]``)

The spare flip-flops stay in the chains that they were stitched into at
layout, so the tester reaches their faults as before. The lists, with each
spare's function, the net it drives and its distance, are
``eco/clip_flag_spares.tsv`` and ``eco/clip_flag_r32_spares.tsv``.

Attempts
--------

*First layouts.* ``make eco`` routed each top in under half a minute with
0 router violations and 0 antenna faults. The router's antenna check then
listed the used flops' old output nets as nets with guides and no wire.
The allocator had moved each flop's Q onto the new net, which left three
chain inputs of each top undriven. A spare flop's output now keeps its net,
which carries the chain on, and the logic's name for the register becomes
that net's (review table M1).

*Second layouts.* The equivalence and RTL checks of the sign-off command
passed on both tops (2,020 registers of the derivative proved equal), but
``electrical`` failed on fanout: the registers' reset came from the buffers
of ``ctx_valid`` and ``ctx_seq[0]``, which then drove 9 and 10 loads
(``lpc_top``: ``net4285``, ``net3375``; the derivative: ``net2910``,
``net2870``), and ``lpc_top``'s strobe register drove 9. The limit is 8. Each
register now takes a reset buffer beside it with loads to spare
(``net3339``, ``net3303``, ``net3205``; ``net2956``, ``net2884``,
``net2916``), ``lpc_top`` takes the strobe inverted from ``net1640``, and the
derivative takes its start from ``_00926_`` (review table M2).

*Third layouts* are the ones released. The frozen check with the signal
metals as its layers failed on the rewired nets until they were listed
under ``except`` (review table M3):

.. list-table::
   :header-rows: 1

   * - Product
     - Nets rerouted
     - Of them moved by the router only
     - Cells added, removed, resized, moved
   * - ``lpc_top``
     - 120
     - 4 (``_01470_``, ``_04920_``, ``_04951_``, ``gen_result[1].in_data[38]``)
     - 0, 0, 0, 0
   * - ``lpc_top_r32``
     - 117
     - 2 (``u_record_out.overrun[2]``, ``u_sequencer.nrep_inverted[6]``)
     - 0, 0, 0, 0

Paths through the change
------------------------

``make eco-paths`` times every net that a spare drives, in both modes at
the slow and fast corner, with sign-off's parasitics. The worst paths, in
ns, first layouts against released layouts (the first layouts' figures
come from the flow's own extraction, which gave the same figures as
sign-off's on the released ones):

.. list-table::
   :header-rows: 1

   * - Product
     - Worst setup at 128 MHz, first / released
     - Worst hold, first / released
     - Path of the worst setup
   * - ``lpc_top``
     - 0.374 / 0.402
     - 0.211 / 0.228
     - ``m_axis_tready`` to header bit 7
   * - ``lpc_top_r32``
     - 0.792 / 0.765
     - 0.191 / 0.238
     - ``m_axis_tready`` to header bit 7

The tables of every net in every mode and corner are
``runs/eco_3.2/paths_lpc_top.tsv`` and ``runs/eco_3.2/paths_lpc_top_r32.tsv``.
At 115.2 MHz the same paths have 1.270 and 1.633 ns.

Whole tops
----------

Sign-off of the released layouts against the bases of run
``release-3.1``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, base / changed
     - Hold, base / changed
     - Power (mW), base / changed
   * - ``lpc_top_eco``
     - 1.267 / 1.265
     - 0.058 / 0.059
     - 89.352 / 89.414
   * - ``lpc_top_eco_g128``
     - 0.399 / 0.397
     - 0.058 / 0.059
     - 99.106 / 99.175
   * - ``lpc_top_r32_eco``
     - 1.470 / 1.392
     - 0.083 / 0.083
     - 46.990 / 47.035
   * - ``lpc_top_r32_eco_g128``
     - 0.602 / 0.524
     - 0.083 / 0.083
     - 52.113 / 52.163

Neither hold margin shrank. The derivative's setup margin fell by 0.078 ns
at both grades on a path that the change does not pass through:
``m_axis_tready`` through the OR that forms record_out's start
(``_08913_``, net ``_00926_``) to ``requested[5]``. The change added a
fourth load to that OR, whose delay rose to 0.489 ns. Taking the start from
its buffered copy ``net1974`` instead would leave the OR as it was. That
was not tried, since the margin stays positive at both grades.

Masks
-----

``make handoff-masks`` found Metal2 to Metal5 and Via1 to Via4 changed on
both tops, and every other layer, Metal1 and the top metals included, alike
by hierarchy. Metal1 is alike because the new wiring reaches the cells'
pins through Via1 alone.

Not run
-------

The development runs used the flow's extraction for the first layouts'
paths. The bench on the netlists, coverage and mutants of the changed tops
ran only in the release run and in one development run of
``lpc_top_eco`` with the release bars.
