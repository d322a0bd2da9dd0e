Release 3.2: supply figures of the changed tops
===============================================

Release 3.2 changes both routed tops by the metal-only ``clip_flag`` change
(plan, section *Metal-only changes*), while the partition stays as it is.
The clip flag's logic is built from spare cells that sat idle in the bases,
and the change rewires a few existing nets, so the tops' own power can move
a little. This record repeats release 3.1's supply figures on the two
changed tops at both grades and compares them with the bases.

What was run
------------

``make power-supply`` and ``make power-supply-partitions`` take a changed
top with ``TOP_BUILD=lpc_top_eco`` or ``lpc_top_r32_eco`` and
``ECO=clip_flag``. The sessions then read the changed top's routed netlist,
the netlist runs use the patched copy of the RTL and main bench
(``build/eco/src``), and the parasitics, port loads and workload activity
come from the changed configuration's sign-off run. ``SUPPLY_SIGNOFF`` names
that run's folder, with ``%`` standing for the configuration. The partition
keeps its own runs and views (``lpc_part``, ``lpc_part_g128``), and the
reports go to ``build/power_supply_eco``. The method is otherwise release
3.1's (power record of release 3.1): the typical figure is sign-off's, and
the steady figure comes from a netlist run of the main bench's workload over
its last six blocks (30,720 cycles, all in enabled integrations), with each
partition instance and the top's own cells taken from their own nets'
activity.

The layouts are the first routed ``clip_flag`` layouts in
``build/lpc_top_eco`` and ``build/lpc_top_r32_eco``. ``SUPPLY_SIGNOFF``
pointed at ``--only`` sign-off runs of the four changed configurations
(bench, slack, power and a few more checks) on those layouts. The table
script now checks that each report is a run of the configuration it stands
for and that the DEFs and partition reports among its inputs are the ones in
the build, so the sign-off figures belong to the layouts whose netlists the
sessions read. All four runs pass that check. The patched copy was the
committed sources with ``eco/clip_flag.patch`` applied, file for file, and
its workload runs passed the patched bench (31 and 63 span records).

For a like-for-like base, we ran ``make power-supply-partitions`` again on
the base layouts of the build with the same scripts, in a build folder of
our own. It repeats release 3.1's steady figures to every digit shown there.

Results
-------

Typical is sign-off's figure on its whole workload. Steady is the window
figure, at the typical corner in mW and at the fast corner
(``fast_1p32V_m40C``, 1.32 V) in mA. The base columns are release 3.1's.

=====================  ========  ========  ==========  ==========  =========  =========
Top, grade             Typical   Typical   Steady mW   Steady mW   Fast mA    Fast mA
                       3.1       3.2       3.1         3.2         3.1        3.2
=====================  ========  ========  ==========  ==========  =========  =========
``lpc_top``, 115       89.352    89.414    94.69       94.75       88.06      88.11
``lpc_top``, 128       99.106    99.175    105.17      105.24      97.80      97.86
``lpc_top_r32``, 115   46.990    47.035    48.95       49.00       45.53      45.56
``lpc_top_r32``, 128   52.113    52.163    54.37       54.42       50.56      50.60
=====================  ========  ========  ==========  ==========  =========  =========

The derivative at 128 MHz draws 54.42 mW in steady traffic, 1.08 mW or
1.95% under its 55.5 mW goal, where the base left 2.04%. At 115.2 MHz it is
2.0% under 50.0 mW. ``lpc_top`` keeps 5.2% to its goals of 100.0 and
111.0 mW.

The base's typical figures are those of release 3.1's own sign-off runs,
which read the same bench as the changed configurations' runs. The
integration notes give 99.15 and 52.14 mW at 128 MHz, which came from release
3.0's runs.

Where the change's power goes
-----------------------------

The partitions draw exactly what they drew in the base. The whole step is in
the top's own cells, in the window as in sign-off's activity:

=====================  ============  ============  ============  ============
Own cells, typical     Window 3.1    Window 3.2    Sign-off 3.1  Sign-off 3.2
=====================  ============  ============  ============  ============
``lpc_top``, 115       7.17          7.23          6.77          6.84
``lpc_top``, 128       7.93          8.00          7.50          7.57
``lpc_top_r32``, 115   5.84          5.88          5.70          5.75
``lpc_top_r32``, 128   6.46          6.51          6.31          6.36
=====================  ============  ============  ============  ============

That is 0.05 to 0.07 mW, under 1% of the top's own power. In the typical
session of the derivative at 128 MHz, almost all of it is switching power
(1.427 mW against 1.379 mW in the base), as expected from the new and
rerouted nets, while internal power rises by only 0.003 mW. The bench puts a
sample at the rails about three times in every 1,000 samples, so the flag's
logic is exercised in the window.

The typical sessions repeat sign-off within the 1% that the table script
allows. The top's own cells come within 0.02% of sign-off's own figure and
the partition within 0.15%, so the whole block, summed from the sessions,
lies 0.13% to 0.14% under sign-off:

=========================  =============  ==============
Configuration              Sign-off (mW)  Sessions (mW)
=========================  =============  ==============
``lpc_top_eco``            89.414         89.292
``lpc_top_eco_g128``       99.175         99.038
``lpc_top_r32_eco``        47.035         46.974
``lpc_top_r32_eco_g128``   52.163         52.095
=========================  =============  ==============

Checks on bad inputs
--------------------

``check-power-cases`` gains two cases for the new reading of the sign-off
runs, each with a small report that the recipe writes, so that they need no
routed level. One gives a report of a ``lpc_top_r32`` run in the changed
top's place (the table fails with ``a run of lpc_top_r32, not
lpc_top_r32_eco``). The other gives a report whose DEF digest is not that of
the DEF in the build (``the run read another
build/lpc_top_r32/final.def``). Both fail as they must, with the three older
cases, in an empty build folder too. By hand, we also pointed a changed top's
netlist run at an unpatched copy of the sources, and it stopped before
simulating with ``is not the copy patched with eco/clip_flag.patch``.

Run time
--------

With 4 threads on a loaded machine, the derivative's 128 MHz netlist run
was made alone first, in 4 minutes. ``power-supply-partitions`` then took 4
minutes 45 seconds for the rest of the derivative, and 23 minutes 17 seconds
for ``lpc_top`` with its ``power-supply`` sessions. ``power-supply`` took 1
minute 21 seconds for the derivative. The base runs again took 7 minutes 51
seconds for the derivative and 17 minutes 50 seconds for ``lpc_top``.

What was not run
----------------

* The sign-off runs behind these figures are ``--only`` runs. No full
  sign-off of a changed configuration was read here.
* As in release 3.1, no fast, hot corner, no glitch power, and the SRAMs'
  fast view is their -55 C one.
* The idle block and scan shift were not measured on the changed tops.
* The integration notes were not updated with these figures.
