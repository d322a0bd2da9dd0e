Release 3.2: supply figures of the changed tops
===============================================

Release 3.2 changes both routed tops by the metal-only ``clip_flag`` change
(plan, section *Metal-only changes*). The partition is unchanged. The clip
flag's logic is made of spare cells that sat idle in the bases, and the
change rewires some existing nets, so the tops' own power can move a little.
This record repeats release 3.1's supply figures on the changed tops.

What was run
------------

``make power-supply`` and ``make power-supply-partitions`` now take a
changed top with ``TOP_BUILD=lpc_top_eco`` or ``lpc_top_r32_eco`` and
``ECO=clip_flag``. The sessions then read the changed top's routed netlist
(``build/lpc_top_r32_eco/routed.v``), the netlist runs use the patched copy
of the RTL and main bench (``build/eco/src``), and the parasitics, port loads
and sign-off activity come from the changed configuration's sign-off run.
``SUPPLY_SIGNOFF`` names that run's folder, with ``%`` for the
configuration. Reports go to ``build/power_supply_eco``. The partition runs
and views are those of the build (``lpc_part``, ``lpc_part_g128``).

For this record ``SUPPLY_SIGNOFF`` pointed at the ``--only`` sign-off runs of
the four changed configurations (bench, slack, power and a few more) on the
first routed ``clip_flag`` layouts. Their reports name the layouts as inputs,
and the table script now checks those digests against the build's DEFs, so
the figures belong to the layouts whose netlists the sessions read. We also
checked that the patched copy is exactly the committed sources with
``eco/clip_flag.patch`` applied.

The derivative at 128 MHz
-------------------------

This is the figure with the least margin. The window is the last six blocks
of the workload run (30,720 cycles, all in enabled integrations), as in
release 3.1:

=================================  ================  ================
``lpc_top_r32``, 128 MHz           Release 3.1 base  Release 3.2
=================================  ================  ================
``u_part0``, typical               23.96 mW          23.96 mW
``u_part1``, typical               23.95 mW          23.95 mW
Top's own cells, typical           6.46 mW           6.51 mW
Whole block, steady, typical       54.37 mW          54.42 mW
Margin to the 55.5 mW goal         2.0%              1.95%
Whole block, steady, fast          50.56 mA          50.60 mA
=================================  ================  ================

The partitions' figures are unchanged to the last digit shown, as they
should be, since the partition's layout is the same and it sees the same
samples and segments. The top's own cells draw about 0.05 mW more. The
typical session of the top's own cells against sign-off's figure shows the
same step: 6.358 mW on the changed top against 6.308 mW on the base,
almost all of it switching power (1.427 against 1.379 mW). The margin to
the goal is still about 1.1 mW.

At 115.2 MHz the derivative's steady figure is 49.00 mW (48.95 mW in 3.1),
2.0% under its 50.0 mW goal, and 45.56 mA at the fast corner.

What was not run
----------------

The 64-repeater top's figures are still to come in this record.
