Release 3.1: supply current and power
=====================================

Chip integration sizes the block's supply from two figures: the current at
the typical corner on the workload, and the worst-case current, which is
reached at the fast corner (``fast_1p32V_m40C``, 1.32 V). This record gives
both for every level and for the whole block at both grades, with the
leakage at the slow, hot corner (``slow_1p08V_125C``). It also measures each
partition instance on its own, where sign-off counts one figure for all of
them. These are the project's own figures. Sign-off's power goals and its
typical figures stay as they are.

Build and commit
----------------

Every figure comes from the build of run ``release-3.0`` (commit 5c404ac),
copied unchanged: its routed DEFs, routed netlists, parasitics, activity
tables and sign-off reports. The three routed DEFs match the base digests
in ``eco/defs_2.1.tsv`` and ``eco/base_r32_3.0.tsv`` byte for byte, so they
are the layouts that release 3.1 rebuilds. The scripts are those of commit
54588e3, and the main bench that of commit 26a9bf6.

Method
------

``make power-supply`` runs one timer session per sign-off configuration and
corner (18 in all) with ``scripts/power/supply_corner.tcl``. A session reads
the corner's Liberty (the platform's standard cells and the kit's SRAM
views), the level's complete routed netlist, the sign-off run's parasitics
of that corner and its port drivers and loads, and then sign-off's workload
activity table, which sets every pin. A top reads the partition's timing
view for its instances, which carries no power, so a session gives the top's
own cells. Current is power over the corner's supply voltage (1.20, 1.32 and
1.08 V). The whole block is the top's own cells plus each partition instance
at the one-partition figure of the same corner, as sign-off adds them.

The SRAMs have no fast view at -40 C, so their -55 C view stands in, as in
the flat timing checks. The slow corner gives leakage alone, since only the
leakage of that corner is wanted.

The typical session must repeat sign-off's figure within 1%, or the table
script fails. It does, within 0.15%:

=====================  ==============  ============  ==========
Configuration          Sign-off (mW)   Session (mW)  Difference
=====================  ==============  ============  ==========
``lpc_part``           20.644          20.614        -0.15%
``lpc_top``, own       6.775           6.773         -0.02%
``lpc_top_r32``, own   5.701           5.701         -0.01%
``lpc_part_g128``      22.913          22.880        -0.15%
``lpc_top_g128``, own  7.498           7.496         -0.02%
``lpc_top_r32_g128``   6.309           6.308         -0.01%
=====================  ==============  ============  ==========

In the partition's session 320 of the 63,425 cell pins come out without
activity, although sign-off's table names every one of them: the 192 read
data outputs of its three SRAMs and 128 scan flop data pins. We did not
find out why. The partition's figure still lies within 0.15% of
sign-off's.

Supply table
------------

From ``build/checks/power/supply.rst``:

.. list-table:: 115.2 MHz
   :header-rows: 1

   * - Level
     - Typical (mW)
     - Typical (mA)
     - Fast (mW)
     - Fast (mA)
     - Slow leakage (uW)
     - Slow leakage (uA)
   * - ``lpc_part``, one partition
     - 20.64
     - 17.20
     - 25.29
     - 19.16
     - 23
     - 22
   * - ``lpc_top``, own cells
     - 6.77
     - 5.65
     - 8.25
     - 6.25
     - 28
     - 26
   * - ``lpc_top``, whole block
     - 89.35
     - 74.46
     - 109.40
     - 82.88
     - 122
     - 113
   * - ``lpc_top_r32``, own cells
     - 5.70
     - 4.75
     - 6.97
     - 5.28
     - 19
     - 18
   * - ``lpc_top_r32``, whole block
     - 46.99
     - 39.16
     - 57.54
     - 43.59
     - 66
     - 61

.. list-table:: 128 MHz
   :header-rows: 1

   * - Level
     - Typical (mW)
     - Typical (mA)
     - Fast (mW)
     - Fast (mA)
     - Slow leakage (uW)
     - Slow leakage (uA)
   * - ``lpc_part``, one partition
     - 22.91
     - 19.09
     - 28.06
     - 21.26
     - 23
     - 22
   * - ``lpc_top``, own cells
     - 7.50
     - 6.25
     - 9.13
     - 6.92
     - 28
     - 26
   * - ``lpc_top``, whole block
     - 99.15
     - 82.63
     - 121.38
     - 91.96
     - 122
     - 113
   * - ``lpc_top_r32``, own cells
     - 6.31
     - 5.26
     - 7.71
     - 5.84
     - 19
     - 18
   * - ``lpc_top_r32``, whole block
     - 52.14
     - 43.45
     - 63.83
     - 48.36
     - 66
     - 61

The fast corner takes about 22% more power than the typical one at the
same activity, close to the square of the voltage ratio (1.32 / 1.20
squared is 1.21), so the current rises by about 11%. Leakage stays small
in the kit's Liberty: 0.12 mW for the 64-repeater block at 125 C, about
0.1% of its workload power. It is the Liberty's figure for the states
that the workload holds, and we made no other estimate of it.

Partition power by instance
---------------------------

Sign-off takes the partition's power from ``lpc_part``'s own run, whose
activity is that of ``u_part0`` on the top's workload, and counts it for
every instance (20.64 mW at 115.2 MHz, 22.91 mW at 128 MHz). To see each
instance, ``make power-supply-partitions`` simulates the main bench's
workload (``test=workload``) on each top's routed netlist with the
partition's routed netlist in all its instances, at each grade's period.
The simulator writes an activity file (SAIF) of every net in the top and in
each partition instance. ``scripts/power/supply_saif.tcl`` gives each net's
toggle rate and duty to every cell pin on it, since the file holds nets and
not cell pins, and then takes the power of the partition once per instance
and of the top's own cells, at the typical and fast corners, with the same
libraries, parasitics and port loads as above.

The window is the last six blocks of the run (30,720 cycles). The workload
runs integration 0 with the reset values (disabled) for blocks 0 to 63, then
enabled integrations of three blocks from block 64 until the bench has read
two packets, about block 71. The window thus starts a block after the
first enabled integration begins, and every cycle in it has steady traffic
for all 64 (or 32) repeaters. Because that traffic repeats every block, a
window of whole block lengths takes each phase of the block (the swaps, the
16 slots and the idle tail) equally often. An RTL run of the same bench finds
the cycle where the run ends, and the table script fails unless the netlist
run ends on the same one and the file spans exactly six blocks.

We first ran the same simulation of ``lpc_top`` at 115.2 MHz with the
window over the whole run, as sign-off counts it, and with the main bench
before commit 26a9bf6. It gave 20.601 mW for ``u_part0`` at 115.2 MHz against
sign-off's 20.644 mW, and the four instances lay within 0.02% of each
other, so the method agrees with sign-off on sign-off's own window.

From ``build/checks/power/supply_partitions.rst``, at the typical corner
against sign-off's one-partition figure, and at the fast corner:

=================  ===========  ==========  ==========  ==========  =========  =========
Top, grade         Instance     Typical mW  Sign-off    Difference  Fast mW    Fast mA
=================  ===========  ==========  ==========  ==========  =========  =========
``lpc_top``, 115   ``u_part0``  21.88       20.64       +6.0%       26.88      20.36
``lpc_top``, 115   ``u_part1``  21.88       20.64       +6.0%       26.87      20.36
``lpc_top``, 115   ``u_part2``  21.88       20.64       +6.0%       26.88      20.36
``lpc_top``, 115   ``u_part3``  21.88       20.64       +6.0%       26.88      20.36
``r32``, 115       ``u_part0``  21.56       20.64       +4.5%       26.49      20.07
``r32``, 115       ``u_part1``  21.55       20.64       +4.4%       26.48      20.06
``lpc_top``, 128   ``u_part0``  24.31       22.91       +6.1%       29.87      22.63
``lpc_top``, 128   ``u_part1``  24.31       22.91       +6.1%       29.86      22.62
``lpc_top``, 128   ``u_part2``  24.31       22.91       +6.1%       29.87      22.63
``lpc_top``, 128   ``u_part3``  24.31       22.91       +6.1%       29.86      22.62
``r32``, 128       ``u_part0``  23.96       22.91       +4.6%       29.43      22.30
``r32``, 128       ``u_part1``  23.95       22.91       +4.5%       29.42      22.29
=================  ===========  ==========  ==========  ==========  =========  =========

The whole block from the same window, the top's own cells included, against
sign-off's sum (``r32`` is ``lpc_top_r32``):

=================  ============  ============  ============  ==========  ============  ============
Top, grade         Sign-off mW   Window mW     Difference    Window mA   Fast mW       Fast mA
=================  ============  ============  ============  ==========  ============  ============
``lpc_top``, 115   89.35         94.69         +6.0%         78.90       116.23        88.06
``r32``, 115       46.99         48.95         +4.2%         40.79       60.10         45.53
``lpc_top``, 128   99.15         105.17        +6.1%         87.64       129.10        97.80
``r32``, 128       52.14         54.37         +4.3%         45.31       66.74         50.56
=================  ============  ============  ============  ==========  ============  ============

The window figures stay under the whole block's goals (100.0 and 111.0 mW
for ``lpc_top``, 50.0 and 55.5 mW for ``lpc_top_r32``), but the margins at
128 MHz shrink: from 10.7% to 5.3% for ``lpc_top`` and from 6.1% to 2.0% for
the derivative.

Every instance is about 6% above sign-off's figure in ``lpc_top`` and about
4.5% in ``lpc_top_r32``. The cause is the window. Sign-off's activity
spans the whole run, and 64 of its 71 blocks are integration 0, in which the
partition's segment input hardly moves. The toggles per cycle on
``u_part0``'s nets show it:

========================  ===============  ===============  ===================
Nets of ``u_part0``       Whole run        Last six blocks  Last six blocks,
                          (``lpc_top``)    (``lpc_top``)    ``lpc_top_r32``
========================  ===============  ===============  ===================
Segment input register    0.021            0.249            0.248
``u_seg`` (seg_shift)     2.35             19.05            17.35
``u_bank`` registers      257              317              303
``u_store`` (lag_store)   3.73             6.56             6.44
``u_smp`` (smp_buf)       60.1             61.8             60.3
All nets                  2,958            3,565            3,450
========================  ===============  ===============  ===================

In the disabled integration the sample buffer keeps 97% of its steady
toggle rate and the lag bank 81%, so the partition still draws 94% of its
steady power. The top's own cells rise by the same 6% in the
window (7.17 mW against 6.77 mW), so the whole 64-repeater block draws
94.69 mW in steady traffic where sign-off counts 89.35 mW.

The instances of one top differ by less than 0.1%. Each serves 16
repeaters in both tops, all get the same broadcast samples, and their
segments come from the same probe at other delays. The derivative's
partitions sit about 1.5% below the 64-repeater block's. Its received
samples hold the echoes of 32 repeaters, not 64, and each of its
partitions serves other repeaters at other delays (repeaters 0, 2, 4 and so
on in ``u_part0``, against 0, 4, 8 and so on). Its lag bank registers
toggle about 4% less, which we take to come from those different sums. We
did not trace it further.

The window still differs from service in one way. The bench integrates
three blocks, where service integrates 64, so the result read-out at the end
of each integration occurs about 21 times as often. We expect that work to
lie mostly in ``u_store`` and the top's result path, which are a small share
of the power, so the window figures are a little high rather than low.

Run time
--------

``make power-supply`` took 2 minutes 25 seconds (18 sessions, 4 threads).
``make power-supply-partitions`` took 29 minutes 32 seconds from empty
simulation folders: 26 minutes for the four pairs of RTL and netlist runs
(lpc_top 8.7, lpc_top_g128 8.2, lpc_top_r32 4.7 and lpc_top_r32_g128 4.4
minutes, one at a time with 4 threads, on a loaded machine) and 3 minutes
for the 16 timer sessions. The simulations are kept as files, so a second
call reruns the sessions alone.

What was not run
----------------

* No session ran at a fast, hot corner, because the platform has no such
  Liberty. Leakage there would be higher than at either corner here, but it
  would have to grow tenfold over the 125 C figure to reach 1% of the
  worst-case power.
* The fast corner keeps the workload's activity. A netlist simulation
  without delays can't show glitches, so neither sign-off nor these
  figures count glitch power.
* The SRAMs' fast view is at -55 C, not -40 C.
* No figure of the idle block or of scan shift was made here.
* ``check-power-cases`` feeds a cut session report to the level table and
  a workload shorter than six blocks to the window script (both must fail).
  No case feeds the code that reads the partition sessions.
