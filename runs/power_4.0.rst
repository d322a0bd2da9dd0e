Release 4.0: power over steady traffic and over the whole workload
==================================================================

From release 4.0 on, sign-off takes the block's power over steady traffic.
Each of the six main configurations has ``[power] from_ns =
"steady_start_ns"``, a figure that the workload prints at the first sample
of block 64, where integration 1 (the first enabled one) begins. The window
runs from there to the end of the run: 2,844,848 to 3,157,563 ns at
115.2 MHz, or 36,027 of 363,707 cycles. Up to release 3.2 the window was
the whole run, and about 90% of that is the disabled integration 0, so the
figure lay about 5% to 6% below steady traffic. The locked goals (100.0 and
111.0 mW for ``lpc_top``, 50.0 and 55.5 mW for ``lpc_top_r32``) now judge
the steady figure. The tops were laid out anew in release 4.0, and the
partition keeps release 2.1's layout.

This record gives the steady figures against the goals, the whole-run
figures beside them for comparison with earlier releases, the supply table
on the 4.0 layouts and the share of pins with activity in each window.

What was run
------------

Every figure is from the 4.0 layouts in the build: the routed tops that the
committed RTL and flow build, and the partition as release 2.1 routed it.

* The sign-off runs in ``build/signoff``, which judge the steady window:
  whole runs of ``lpc_part`` and ``lpc_part_g128`` (SIGNOFF PASS), ``--only``
  runs of ``lpc_top_g128`` and ``lpc_top_r32_g128`` that hold the power
  check (SIGNOFF PARTIAL), and whole runs of ``lpc_top`` and
  ``lpc_top_r32``. The last two had finished their power checks but not
  yet written their reports when this record was written, so their figures
  are the power check's own sum: the top's cells in ``power/instances.tsv``
  and each partition at ``lpc_part``'s figure.
* ``make power-whole THREADS=2``: six power-only sign-off runs, one at a
  time, into ``build/power_whole`` (70 minutes), and the table
  ``build/checks/power/whole.rst``.
* ``make power-supply THREADS=4`` and ``make power-supply-partitions
  THREADS=4``, whose netlist runs of the main bench were made first with
  ``THREADS=2`` beside the whole runs.

Steady figures against the goals
--------------------------------

Steady is sign-off's ``power_mw`` over its window, whole is the same check
over the whole workload (``make power-whole``), and 3.1 and 3.2 are those
releases' sign-off figures, which were whole-run figures. The margin is the
steady figure's distance under the locked goal.

======================  ==========  ==========  ==========  ==========  ========  ========
Configuration           Steady 4.0  Whole 4.0   3.1         3.2         Goal      Margin
======================  ==========  ==========  ==========  ==========  ========  ========
``lpc_top``             94.263      89.384      89.352      89.414      100.0     5.74%
``lpc_top_g128``        104.780     99.144      99.106      99.175      111.0     5.60%
``lpc_top_r32``         49.499      47.133      46.990      47.035      50.0      1.00%
``lpc_top_r32_g128``    55.015      52.272      52.113      52.163      55.5      0.87%
``lpc_part``            21.746      20.644      20.644      20.644
``lpc_part_g128``       24.182      22.902      22.902      22.902
======================  ==========  ==========  ==========  ==========  ========  ========

Figures are mW at the typical corner. Every goal is met on steady traffic.
``lpc_top`` keeps about 5.7% at both grades. The derivative keeps only
0.50 mW at 115.2 MHz and 0.49 mW at 128 MHz, about 1%, where the whole-run
figure left 6%. Steady traffic lies 5.0% to 5.7% above the whole run at
every level, as release 3.1's power record found: in the disabled
integration 0 the partition still draws about 94% of its steady power.

Part of the derivative's thin margin is the way sign-off counts it. The
derivative's partitions are counted at ``lpc_part``'s run, whose activity
is that of ``u_part0`` on ``lpc_top``'s workload, while on the derivative's
own workload each of them draws about 1.5% less (21.56 against 21.88 mW over
the last six blocks, below). That makes the derivative's sign-off figure
about 0.4 mW higher than its own traffic gives.

The whole-run figures
---------------------

``make power-whole`` runs the sign-off power check alone (``--only power
-j 2``) of six configurations in ``signoff/power``. Each includes the main
limits and common file of its level and has no window, so it counts power as
releases up to 3.2 did. The partition runs come first. A top must count its
partitions at their whole-run figure, not at the steady one, but a
power-only run of the partition reads no GDS, and sign-off matches a
partition's report to the macro by the digest of its GDS. Pointed at such a
report alone, the top would count each partition at zero, as the idle runs
of release 2.1 did. The partition's whole-run figure is therefore written
into a small file that the top's configuration includes, as
``power.macro_mw``. ``scripts/power/whole_run.py`` checks every top's run
afterwards: its power less its own cells (``power/instances.tsv``) must be
the partition's figure times the partition count within 0.01%, and a whole
run must have no window. Both checks are seen to fail on bad inputs in
``check-power-cases``.

The partition draws exactly what it drew in releases 3.1 and 3.2 (its
layout and its activity in the workload are unchanged), so every change at
the top is the top's own cells:

=====================  ==========  ==========  ==========  ============  ============
Configuration          3.1 (mW)    3.2 (mW)    4.0 (mW)    Own, 3.2      Own, 4.0
=====================  ==========  ==========  ==========  ============  ============
``lpc_part``           20.644      20.644      20.644
``lpc_part_g128``      22.902      22.902      22.902
``lpc_top``            89.352      89.414      89.384      6.837         6.807
``lpc_top_g128``       99.106      99.175      99.144      7.567         7.536
``lpc_top_r32``        46.990      47.035      47.133      5.747         5.845
``lpc_top_r32_g128``   52.113      52.163      52.272      6.359         6.468
=====================  ==========  ==========  ==========  ============  ============

The 3.1 and 3.2 figures are those of runs ``release-3.1`` and
``release-3.2`` (``runs/runs.csv``); 3.2's tops are the ``clip_flag``
changed tops, whose logic release 4.0 folds into the RTL. The own cells of
3.2 are the whole block less the partitions at 20.644 and 22.902 mW.

The method reproduces release 3.1's figures within what the new layouts
explain. ``lpc_top`` lies 0.03 mW (0.03%) under 3.2 and 0.03 mW over 3.1.
The derivative lies 0.10 to 0.11 mW (about 0.2%) over 3.2, and all of it is
its own cells, 1.7% more than in 3.2. By the report's groups, that is the
clock tree of the new layout: ``clock_power_mw`` is 2.025 against 1.932 mW
at 115.2 MHz and 2.242 against 2.139 mW at 128 MHz, while the registers
and logic draw about what they drew before. The new tree has 384 cells
(``clkbuf`` and ``clkload`` instances) where 3.2's had 389. We did not trace
the difference further.

Two steady windows
------------------

The steady figures of ``make power-supply-partitions`` and sign-off's new
window are taken over different stretches of the same workload, whose
enabled integrations are three blocks long. The netlist runs of the supply
table take the run's last six blocks (30,720 cycles, from about block 65 to
block 71), which hold two first, two middle and two last blocks of an
integration. Sign-off's window runs from the start of block 64 to the end,
7.04 blocks (36,027 cycles at 115.2 MHz), and so holds three first blocks
(64, 67 and 70). In a first block every incoming repeater is loaded with
zeros rather than from the lag store.

Each instance over the last six blocks (the sessions of ``make
power-supply-partitions``) against sign-off, in mW at the typical corner.
The partition columns give the mean of the instances, which differ by under
0.06%, and sign-off counts every instance at ``lpc_part``'s own figure:

=====================  =========  =========  =========  =========  =========  =========
Top, grade             Partition  Partition  Own        Own        Block      Block
                       last six   sign-off   last six   sign-off   last six   sign-off
=====================  =========  =========  =========  =========  =========  =========
``lpc_top``, 115       21.879     21.746     7.202      7.279      94.719     94.263
``lpc_top``, 128       24.310     24.182     7.970      8.054      105.210    104.780
``lpc_top_r32``, 115   21.558     21.746     5.976      6.007      49.093     49.499
``lpc_top_r32``, 128   23.954     24.182     6.617      6.652      54.524     55.015
=====================  =========  =========  =========  =========  =========  =========

The partition draws 0.5% to 0.6% less in sign-off's window, which we take
to be the extra first block. The top's own cells draw 0.5% to 1.1% more
there, and we did not trace which unit gives that. For ``lpc_top`` the two
leave sign-off's figure 0.4% to 0.5% under the six-block one. For the
derivative, sign-off's figure is 0.8% to 0.9% over it, because its
partitions are counted at ``lpc_part``'s run. The six-block figures move from release 3.2's
as the whole-run ones do: ``lpc_top`` 94.72 and 105.21 mW against 94.75 and
105.24 mW, the derivative 49.09 and 54.52 mW against 49.00 and 54.42 mW.

Supply table
------------

Both tables read every level's sign-off report. They were made on the
build of run ``recheck-4.0`` (15bde40, the 4.0 layouts, figures equal to
``release-4.0``'s) with ``make power-supply`` (2 minutes) and ``make
power-supply-partitions`` (21 minutes, with 8 threads). Current is power
over the corner's supply (1.20 V typical, 1.32 V fast), over the steady
window:

=====================================  ===============  ===============
Whole block                            115.2 MHz        128 MHz
=====================================  ===============  ===============
``lpc_part``, typical / fast (mA)      18.12 / 20.20    20.15 / 22.47
``lpc_top``, typical / fast (mA)       78.55 / 87.49    87.32 / 97.25
``lpc_top_r32``, typical / fast (mA)   41.25 / 45.94    45.85 / 51.07
=====================================  ===============  ===============

The typical sessions repeat sign-off's figures within 0.16% (partition),
0.39% (``lpc_top``'s own cells) and 0.17% (the derivative's own cells).
Slow-corner leakage is 0.123 mW for ``lpc_top`` and 0.067 mW for the
derivative.

Counted from their own nets in netlist runs of each top's workload (the
last 6 blocks), ``lpc_top``'s partitions draw 21.88 mW each at 115.2 MHz
and 24.31 mW at 128 MHz, 0.6% and 0.5% above ``lpc_part``'s own run, and
the derivative's 21.56 and 23.96 mW, 0.8% to 1.0% below it. The whole
blocks so counted are 94.72 / 105.21 mW (``lpc_top``, fast 88.09 /
97.84 mA) and 49.09 / 54.52 mW (derivative, fast 45.65 / 50.70 mA).

Pins with activity
------------------

Sign-off needs activity on 95% of the pins within the window, clock pins
included. Every configuration has it on all of them, in the steady window
and over the whole run: ``power/unannotated.txt`` is empty in all twelve
runs, and the check reports 100% of 63,205 pins for the partition, 61,530
for ``lpc_top`` and 48,504 for the derivative. The window can't lower that
share, because sign-off gives every net of the final netlist a toggle rate
and a duty over the window, and a rate of zero counts as activity.

What the window does change is how many pins toggle at all. Counted in each
run's activity table (``activity/activity.tcl``, which also lists port and
physical-cell pins):

=====================  ============  ===================  ==================
Configuration          Table pins    No toggle, steady    No toggle, whole
=====================  ============  ===================  ==================
``lpc_part``           63,537        9,688                6,085
``lpc_part_g128``      63,537        9,670                6,077
``lpc_top``            62,203        18,102               13,835
``lpc_top_g128``       62,203        17,962               13,699
``lpc_top_r32``        49,095        15,014               11,563
``lpc_top_r32_g128``   49,095        14,925               11,486
=====================  ============  ===================  ==================

No pin toggles in the window that stands still over the whole run. Of the
3,603 partition pins that toggle over the whole run but not in the window,
2,545 are register reset pins and 516 the buffers of the reset tree, which
move only at the start of the run. At ``lpc_top``, 3,462 of 4,267 are reset
pins and reset buffers. The other 805 belong to logic that moves only while
the bench resets and programs the block (the APB slave and its bridge, the
table clear, the staged registers of the sequencer) and to high-order bits
of counters and addresses that a window of 312 us is too short to move.
None of these would switch in service either, so the steady window loses
nothing that the goals should count.

Idle power
----------

Run ``power-idle-4.0`` took ``make power-idle`` again on the 4.0 layouts,
rebuilt by ``make layout`` at dbd07d1 in an empty build folder, with both
tops' DEF and GDS equal to the release 4.0 digests. The six power-only
runs took 5 minutes with 8 threads. The idle block is both clocks running
after both resets, with no samples. Each top's figure adds its partitions'
own idle runs:

=====================  ==============  ==============  ====================
Level                  115.2 MHz (mW)  128 MHz (mW)    Release 3.0 layouts
=====================  ==============  ==============  ====================
``lpc_part``           1.486           1.651           1.49 / 1.65
``lpc_top``            12.256          13.589          12.21 / 13.54
``lpc_top_r32``        8.450           9.362           8.34 / 9.24
=====================  ==============  ==============  ====================

The top's own cells give 6.311 / 6.986 mW in ``lpc_top`` and 5.478 /
6.060 mW in the derivative. Both tops idle about 0.4% (``lpc_top``) and
1.3% (derivative) above the release 3.0 layouts, which we did not trace
to units.

Run time
--------

The six whole runs took 70 minutes one after another with 2 threads each,
on a machine loaded by the development sign-off runs: 10 to 15 minutes
apiece, most of it building the simulation. The netlist runs of
``power-supply-partitions`` took about 40 minutes with 2 threads beside
them. With 4 threads, ``make power-supply`` took 2 minutes 51 seconds and the
sessions of ``make power-supply-partitions`` 4 minutes 25 seconds.

What was not run
----------------

* The whole runs are power-only runs (SIGNOFF PARTIAL). Their tops count
  the partitions through ``power.macro_mw``, so sign-off notes the top's
  power as an estimate, and no IR drop was taken at the whole-run power.
* The 128 MHz tops' steady figures come from ``--only`` development runs,
  not from whole sign-off runs.
* The whole-run figures were not compared with a netlist run of our own
  over the whole workload.
* As in release 3.1: no fast, hot corner, no glitch power (the workload runs
  without cell delays), and the SRAMs' fast view is their -55 C one.
* Scan shift power was not measured on the 4.0 layouts.
* The difference in the top's own cells between the two steady windows, and
  the derivative's 0.1 mW more in the clock tree, were not traced to units.
