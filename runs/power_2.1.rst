Release 2.1: power
==================

Release 2.1 must take about 11% off the whole block's power on the
workload, which run ``release-2.0`` measured at 111.9 mW at 115.2 MHz and
124.2 mW at 128 MHz. The top's limits now hold 100.0 mW and 111.0 mW.

Release 2.0 before any change
-----------------------------

Every figure in this section comes from run ``release-2.0`` (commit
75a4817): the sign-off command's power check on each level at each grade,
at the typical corner, with the activity of the main testbench's workload
run (``test=workload``, at 7.8125 ns for the 128 MHz grade). The
partition's activity is that of ``u_part0``. ``make power-breakdown`` split
each run's instance table by group, unit and clock gate on the routed
netlists of the same run. The idle figures are our own power-only runs on
the same layouts (below).

The whole block's power is the top's own cells plus four times the
partition's run, as the sign-off adds it:

==========================  =========  =========
Figure                      115.2 MHz  128 MHz
==========================  =========  =========
``lpc_part``                23.866 mW  26.491 mW
``lpc_top``, own cells      16.439 mW  18.231 mW
Whole block (``power_mw``)  111.903    124.194
==========================  =========  =========

By group, in mW (block is four partitions and the top's own cells):

===================================  ========  =======  =========  ========  =======  =========
Group                                Part 115  Top 115  Block 115  Part 128  Top 128  Block 128
===================================  ========  =======  =========  ========  =======  =========
Clock tree buffers and their wires   5.166     5.042    25.706     5.740     5.594    28.554
Clock gates and their wires          0.019     0.002    0.078      0.021     0.002    0.086
Registers, internal                  12.203    10.721   59.533     13.531    11.886   66.010
Register outputs, switching          0.627     0.056    2.564      0.696     0.062    2.846
Combinational, repair and tie cells  2.883     0.213    11.745     3.205     0.237    13.057
SRAM 2P 512x32 (sample buffer)       2.618     0        10.472     2.909     0        11.636
SRAM 1P 256x64 (lag store, two)      0.138     0        0.552      0.154     0        0.616
SRAM 1P 512x64 (history, four)       0         0.048    0.048      0         0.053    0.053
SRAM 1P 64x64 (repeater table)       0         0.014    0.014      0         0.016    0.016
Spare cells                          0.207     0.338    1.166      0.230     0.375    1.295
Leakage                              0.005     0.006    0.026      0.005     0.006    0.026
Total                                23.866    16.439   111.903    26.491    18.231   124.194
===================================  ========  =======  =========  ========  =======  =========

The tool's own lines for the top at 115.2 MHz:

.. code-block:: text

   The sign-off books clock 5.044 mW, sequential 11.116 mW (registers and macros),
   combinational 0.215 mW and macros 95.528 mW.
   power_mw 111.903 is the level's own 16.439 mW plus 4 x 23.866 mW (lpc_part,
   from its own run). The macro figure holds both the level's SRAMs and the blocks.

By unit at 115.2 MHz (the 128 MHz shares are the same within 0.1%). A
register is clocked every cycle when its clock pin reaches the port through
buffers alone, and it holds when its output changes on fewer than 10% of
the workload's cycles. Logic and repair cells go to the unit that owns most
of the register and macro inputs in their forward cone, and a tree buffer
to a unit only when every clock pin below it is of that unit.

================================  =========  ===========  =====  =======  ========
Partition unit                    Registers  Every cycle  Gated  Holding  mW
================================  =========  ===========  =====  =======  ========
``u_bank`` (lag_bank)             1664       0            1664   0        14.017
``u_seg`` (seg_shift)             306        306          0      305      1.987
``u_smp`` (smp_buf)               244        244          0      22       1.845
``u_store`` (lag_store)           176        176          0      168      0.901
Port registers and output ports   100        100          0      100      0.623
``u_ctl`` (part_ctl)              51         51           0      35       0.280
Sample buffer SRAM                                                        2.618
Lag store SRAMs (two)                                                     0.138
Clock tree above several units                                            1.249
Spare cells (40 registers)                                                0.207
Total                             2541       877          1664   630      23.865
================================  =========  ===========  =====  =======  ========

================================  =========  ===========  =====  =======  ========
Top unit                          Registers  Every cycle  Gated  Holding  mW
================================  =========  ===========  =====  =======  ========
``gen_result[*]`` (peak_search)   896        896          0      896      5.230
``u_seg_reader``                  561        305          256    303      1.722
``u_record_out``                  251        251          0      251      1.471
``u_unwrap``                      168        168          0      168      0.928
``u_sequencer``                   128        128          0      124      0.646
``u_rx_in``                       77         77           0      53       0.611
``u_cordic``                      113        113          0      113      0.598
``u_probe_hist``                  82         82           0      82       0.478
``u_rep_table``                   80         80           0      80       0.449
``u_apb_bridge``                  84         84           0      84       0.441
``u_apb_regs`` (pclk)             73         73           0      73       0.202
``u_probe_gen``                   33         33           0      33       0.169
Resets, ports, partition inputs   4          4            0      4        0.214
The five SRAMs                                                            0.062
Clock tree above several units                                            2.877
Spare cells (68 registers)                                                0.338
Total                             2550       2294         256    2264     16.436
================================  =========  ===========  =====  =======  ========

Of the top's 2,294 registers clocked every cycle, 2,219 are on ``clk`` and
75 on ``pclk``. The clock gates and their share of open cycles on the
workload (gate output toggles against the gate's clock pin):

==================================  =====================================  =========  ==========
Gate                                Registers                              Open, 115  Open, 128
==================================  =====================================  =========  ==========
``u_bank.g_gate[0]`` to ``[3]``     416 each, ``g_lag[0-7]`` to
                                    ``g_lag[24-31]``, ``value_i`` and
                                    ``value_q``                            88.7%      88.7%
``u_seg_reader.u_read_gate``        256, ``read_word``                     1.2%       1.2%
==================================  =====================================  =========  ==========

Idle power
~~~~~~~~~~

Idle is the clocks running after both resets, with no sample strobe, no
host traffic and integration disabled (``tests/power/lpc_idle_tb.sv``,
20,000 cycles at the grade's period, ``pclk`` at 20 ns). Each level ran
``signoff run signoff/power/NAME.toml --only power`` on run
``release-2.0``'s layouts, one run at a time.

===================================  =========  =========
Idle figure                          115.2 MHz  128 MHz
===================================  =========  =========
``lpc_part``                         6.699 mW   7.443 mW
``lpc_top``, own cells               16.514 mW  18.323 mW
Whole block (four partitions added)  43.312 mW  48.095 mW
Share of the workload's figure       38.7%      38.7%
===================================  =========  =========

The top's run names the partition's idle report in its ``[[macro]]`` entry,
but the sign-off did not take it: the partition's ``--only power`` run
records no digest of the partition's GDS, so the top's run printed ``note:
the power of lpc_part is only what Liberty and power.macro_mw state, if
anything, so power and IR drop are estimates`` and gave ``power_mw=16.514``
(18.323 at 128 MHz), its own cells alone. The whole-block idle figure is
therefore the top's own plus four times the partition's run, added by the
breakdown.

Where the power is
~~~~~~~~~~~~~~~~~~

The block's power is clocking, not computing. Register internal power
(mostly the clock pins) and the clock trees are 85.2 mW of 111.9 mW (76%).
Logic switching is 11.7 mW and the SRAMs 11.1 mW, nearly all of it the
four sample buffers. The top's own logic switches 0.21 mW, and its idle
figure (16.51 mW) is as high as on the workload (16.44 mW). Its 2,294
registers are clocked every cycle, and 2,264 of them hold their value on
at least 90% of cycles: every register of ``gen_result[*]`` (896),
``u_record_out``, ``u_unwrap``, ``u_cordic`` and the register interfaces,
and 303 of ``u_seg_reader``'s 305 ungated ones. Only ``read_word`` sits
behind a gate, open on 1.2% of cycles.

In the partition, ``u_bank`` takes 14.0 of 23.9 mW. Its 1,664 accumulator
registers sit behind four gates that are open 88.7% of cycles (the 4,608
busy cycles of each 5,120), so they can gain little more. The other 877
registers are clocked every cycle, and 630 of them hold on at least 90% of
cycles: 305 in ``u_seg``, 168 in ``u_store``, all 100 port registers and
35 in ``u_ctl``. ``u_smp``'s sample registers do change on most cycles.
Idle, the partition still draws 6.70 mW, which is those 877 registers and
the tree above them.

Note that the 108 spare registers of the block (40 per partition, 68 at
the top) sit in the scan chains on the functional tree and are clocked
every cycle, for 1.17 mW. They are not counted in the register tables.

Not checked here: glitch power (the workload runs without cell delays, as
the sign-off notes), the partitions other than ``u_part0``, and the
corners other than typical.

Clock gates on the idle register groups
----------------------------------------

*Cause.* The breakdown above shows the block's power in register clock
pins and trees, and most of those registers holding: 2,264 of the top's
2,294 ungated registers and 630 of the partition's 877 change on fewer
than one cycle in ten. A register that holds still draws about 4 uW at
115.2 MHz through its clock pin, and its share of the tree about 2 uW.

*Fix.* Every register group that is idle on most of the workload's cycles
went behind an ``lpc_clk_gate`` whose enable is a register or a short
decode of registers (plan, section *Clock gating*, with the table of
gates, enables and the cycles in which each clock runs). We did it in two
rounds, both judged on routed layouts of both levels. The first round
(development run ``power-a1``, RTL not committed) took the largest groups:
in the partition the segment shadow, the lag store's swap registers, the
sample operand copies and the result word, and at the top the result path
(result words, peak search, CORDIC, unwrap and the record queue) and the
segment validity marks. The second round, commit 85470a2 (run
``power-a2``), added the partition's sample and segment input words and
its chip window, and at the top the sample spine, the sequencer's block
and fetch fields, the probe state and word packer, the segment reader's
stage fields and the table's read register. Each gate's enable was chosen
so that the register's own load condition stays in the RTL. The main
testbench passed on the RTL of each round with 63 span records.

==================  ========  ========  ========  ========  =========  =========
Run                 Part 115  Part 128  Top 115   Top 128   Block 115  Block 128
==================  ========  ========  ========  ========  =========  =========
``release-2.0``     23.866    26.491    16.439    18.231    111.903    124.194
``power-a1``        22.109    24.541    9.588               98.02
``power-a2``        21.176    23.504    7.894     8.740     92.60      102.76
==================  ========  ========  ========  ========  =========  =========

Figures are mW on the workload at the typical corner, from the sign-off
command's power check (``--only power``) on each routed layout. The top's
column is its own cells, and the block adds four partitions. ``power-a1``
was not run at the top at 128 MHz.

By unit in run ``power-a2`` at 115.2 MHz (``make power-breakdown``):

================================  =========  ===========  ========  ========
Partition unit                    Registers  Every cycle  2.0, mW   a2, mW
================================  =========  ===========  ========  ========
``u_bank`` (lag_bank)             1664       0            14.017    13.691
``u_seg`` (seg_shift)             306        0            1.987     1.205
``u_smp`` (smp_buf)               246        30           1.845     1.919
``u_store`` (lag_store)           177        21           0.901     0.281
Port registers and output ports   100        8            0.623     0.195
``u_ctl`` (part_ctl)              51         51           0.280     0.313
Clock tree above several units                            1.249     0.607
================================  =========  ===========  ========  ========

================================  =========  ===========  ========  ========
Top unit                          Registers  Every cycle  2.0, mW   a2, mW
================================  =========  ===========  ========  ========
``gen_result[*]`` (peak_search)   896        64           5.230     0.418
``u_seg_reader``                  561        181          1.722     1.073
``u_record_out``                  251        151          1.471     0.913
``u_unwrap``                      168        78           0.928     0.438
``u_sequencer``                   128        22           0.646     0.150
``u_rx_in``                       77         29           0.611     0.424
``u_cordic``                      113        25           0.598     0.137
``u_probe_hist``                  82         12           0.478     0.127
``u_rep_table``                   80         18           0.449     0.141
``u_probe_gen``                   33         2            0.169     0.023
``u_apb_bridge``, no gate         84         84           0.441     0.478
``u_apb_regs`` (pclk), no gate    73         73           0.202     0.223
Clock tree above several units                            2.877     2.628
================================  =========  ===========  ========  ========

The partition's registers clocked every cycle fell from 877 to 110 and the
top's from 2,294 to 743 (668 on ``clk``, 75 on ``pclk``). ``u_smp`` and
``u_seg`` gained little in their own power, because the operand copies
and the chip window are clocked on 79% of cycles; their gain is in the
tree above them. ``u_smp``'s SRAM stays at 2.61 mW, all of it reads
whose data the lag bank uses.

Slack at 7.8125 ns, the flow's figures after routing (slow corner setup,
fast corner hold): partition +0.811 / +0.085 ns in ``power-a1`` and
+0.726 / +0.087 ns in ``power-a2``; top +0.667 / +0.053 ns and +0.555 /
+0.043 ns.

Clock tree from the gates down
------------------------------

*Cause.* After the gates, the tree was still a fifth of the partition
(4.52 mW in ``power-a2``), and ``u_bank``'s branches alone 2.9 mW. Each
gate already had its own branch below it: the bank's four gates drive 70
to 77 buffers each and no ungated register, and the builder balances
those branches against the rest. But the builder aimed its leaves at a
slew of 84 ps at the slow corner (``LPN-0154``, the libraries' own pace),
far sharper than the 150 ps that sign-off allows at the typical corner,
and so built a third of its 466 buffers from ``buf_8``.

*Fix.* We first only allowed ``buf_2`` in the tree's list (development
run ``power-t1``): the builder used 16 of them and kept its 84 ps aim, and
the partition stayed at 21.34 mW. We then gave the leaves an aim of 130
ps at the slow corner (``-max_slew 0.13``, run ``power-t2``, d10ce42 at
both levels): 428 buffers, 120 of them ``buf_2`` and 94 ``buf_8``, a
largest register slew of 133 ps at the slow corner, and a tree latency of
1.33 to 1.40 ns in place of 1.46 to 1.54.

=====================================  ============  ============  ============
Figure at 115.2 MHz                    ``power-a2``  ``power-t2``  ``power-a3``
=====================================  ============  ============  ============
Partition tree, mW                     4.522         3.892         3.892
Partition, mW                          21.176        20.511        20.511
Top tree, mW                           3.555                       2.637
Top's own cells, mW                    7.894                       6.919
Block, mW                              92.60                       88.96
Block at 128 MHz, mW                   102.76                      98.72
Partition setup, flow, ns              +0.726        +0.654        +0.654
Partition hold, flow, ns               +0.087        +0.052        +0.052
Top setup, flow, ns                    +0.555                      +0.840
Top hold, flow, ns                     +0.043                      +0.048
=====================================  ============  ============  ============

Run ``power-a3`` is main at d10ce42, both levels laid anew; its partition
is byte-identical to ``power-t2``'s. The partition gave up 0.07 ns of setup
slack and 0.035 ns of its fast-corner hold margin in the flow's figures;
the top's margins did not shrink.

At 128 MHz run ``power-a3`` gave 22.765 mW for the partition and 7.659 mW
for the top's own cells, 98.72 mW for the block.

Cell sizes
----------

*Cause looked for.* Cells larger than timing needs, off the critical
paths. Logic and repair cells are 2.87 mW of the partition and 0.19 mW of
the top after the two steps above, so this could only be small.

*Try.* A hook after global routing (development run ``power-t3``, on
``power-t2``'s partition) ran the repair's power recovery on every path
with slack, keeping 0.3 ns of setup slack in hand. It removed 278 buffers,
inserted 85, sized 70 cells down and rebuilt 45 cones of logic. The
partition went from 20.511 to 20.506 mW, with setup at +0.644 ns and hold
at +0.070 ns (flow figures at 7.8125 ns). The 5 uW is within the noise of
a new layout, and rebuilt cones cost equivalence time, so the hook was not
kept. The stock flow's own recovery step stops on this platform with two
corners loaded (``STA-0103``, no scene named), which is why it was tried
as our own hook. Its first power run, through a slip of ours, read
``power-t2``'s layout and gave exactly 20.511 mW, and was repeated.

Result at the RTL freeze
------------------------

The routed layout of run ``power-a3`` meets the aims of about 97 mW and
108 mW, so the RTL freeze of release 2.1 is declared at 85470a2, with the
tree setting of d10ce42. The mutants ran there at the release draw's rule
of counting the main testbench alone (``--only mutants``, because the
sign-off command refuses ``--release`` together with ``--only``):

=========  ====================  ========================  =========
Level      All / control         Survivors                 Bar
=========  ====================  ========================  =========
lpc_part   90% / 85%             96 (a block start while   85% / 70%
                                 the partition is busy)
lpc_top    100% / 85%            91, 110                   85% / 70%
=========  ====================  ========================  =========

Survivor 91 inverts the case match of unwrap's ``SUM`` step in the
gated result registers; 110 inverts bit 1 of the CORDIC's round-robin
pointer, which only changes the order in which the four partitions' peaks
are rotated. Neither is a gate enable. Two drawn mutants sat on a gate
enable: ``u_smp_gate.en`` stuck at 1 was set aside by the command's rule,
and ``gen_result[1].u_peak_search`` with ``res_valid`` stuck at 1 in its
gate's enable was proved equivalent. ``make check-gating`` catches every
gate held open (23 faults, in the sign-off configurations of both levels).

Gates and reset
---------------

The first whole sign-off of the partition on the gated RTL (run
``dev-2.1-a``, ``make signoff`` at 01c16c2, stopped after the partition)
failed two checks that the development runs had not run:

.. code-block:: text

   FAIL  coverage     1 of 3 items passed, 292 s
           fail lines: 87.192 % (at least 90), 177 of 203 covered; not rtl/part/lag_bank.sv:67, ...
           fail branches: 82.5 % (at least 90), 66 of 80 covered; ...
   FAIL  gatesim      0 of 2 items passed, 487 s
           fail final/test=workload: fails from seed1, seed3: BENCH FAIL at 598.9 ns: probe chip 0 is 0, expected 1

*Cause.* Both come from gated registers in reset. Every register resets
asynchronously, but a simulation resets a register only when its block
runs, on a clock edge or a falling reset edge. Each gate was closed in
reset, because its enable comes from registers that reset to 0. From a
random start in which the top's reset synchronizer already held its
output low, the reset never fell, so the PRBS state behind
``u_probe_gen.u_chip_gate`` kept its random value and the probe went
wrong. The coverage run likewise never entered the reset arm of a gated
register (release 2.0's ``lag_bank.sv:67`` was the one such arm then), and
the explicit load conditions inside gated blocks never saw their false
arm.

*Fix* (e2e95b8). Each level has a register ``reset_done`` that its reset
clears and the first clock edge sets, and every gate's test enable is
``scan_en | ~reset_done``. In reset and in the cycle after it every gate is
open, so each gated register sees clock edges with its reset asserted,
and the cycle after reset reaches the false arms. The raw reset still
reaches only reset pins (``crossings`` passed). The word packer of the
probe history got its ``chip_valid`` condition back, since the extra edge
after reset would otherwise shift it. The gate check now counts from
``reset_done``, which leaves out the forced pulses.

================================  =============  ==================
Partition at 115.2 MHz            ``dev-2.1-a``  ``dev-2.1``
================================  =============  ==================
``coverage`` lines / branches     87.2% / 82.5%  100% / 98.8%
``gatesim``, synthesized / final  fail / fail    pass / pass
``mutants``, all / control        90% / 85%      86.7% / 85%
================================  =============  ==================

The redraw after the change brought one more survivor into the
partition's draw: mutant 2, ``u_smp.sample_pos`` without its reset. The
operand copies are loaded before the lag bank reads them, so no port shows
it, and the command's proof did not decide it in time. It is a listed miss
(README), and the partition's draw is at the release bar of 26 of 30.

Final layout
------------

Two more layout changes followed, neither aimed at power. The top's spare
plan grew to 43 groups (e1bd24c), because the sequencer's spine registers
moved between layouts and left register-logic cells up to 169.6 um from a
spare against the plan's 120 um. And the top's clock fanout was brought
back within the library's 8 (0fb3bf9). Run ``dev-2.1`` then signed off
both partitions whole and gave the tops' recorded figures on the layout of
0fb3bf9, which is the release's.

=====================================  =========  =========
Run ``dev-2.1``                        115.2 MHz  128 MHz
=====================================  =========  =========
``lpc_part``, mW                       20.644     22.913
``lpc_top``, own cells, mW             6.775      7.498
Whole block (``power_mw``), mW         89.352     99.151
Locked goal, mW                        100.0      111.0
Release 2.0 (``release-2.0``), mW      111.903    124.194
Saved                                  20.2%      20.2%
=====================================  =========  =========

By group in the same run, at 115.2 MHz:

===================================  ========  =======  =========  ===========
Group                                Part      Top      Block      Block, 2.0
===================================  ========  =======  =========  ===========
Clock tree buffers and their wires   3.974     2.368    18.264     25.706
Clock gates and their wires          0.037     0.039    0.187      0.078
Registers, internal                  10.200    3.591    44.391     59.533
Register outputs, switching          0.570     0.066    2.346      2.564
Combinational, repair and tie cells  2.902     0.217    11.825     11.745
SRAMs                                2.748     0.062    11.054     11.086
Spare cells                          0.208     0.426    1.258      1.166
Leakage                              0.005     0.006    0.026      0.026
Total                                20.644    6.775    89.352     111.903
===================================  ========  =======  =========  ===========

The trees fell by 7.4 mW and the register clock pins by 15.1 mW, which is
all of the saving. Logic and SRAMs are where they were, as the breakdown
of 2.0 said they would be.

Registers by clock in the same run (the gates' open shares are the same
at 128 MHz):

=================================================  =========  ===========
Clock or gate                                      Registers  Clocked
=================================================  =========  ===========
Partition: ``clk``                                 111        every cycle
Partition: ``u_bank.g_gate[0]`` to ``[3]``         416 each   88.7%
Partition: ``u_smp.u_operand_gate``                216        79.2%
Partition: ``u_seg.u_window_gate``                 161        78.9%
Partition: ``u_store.u_swap_gate``                 156        10.2%
Partition: ``u_smp_gate``                          24         5.0%
Partition: ``u_seg.u_shadow_gate``                 145        3.1%
Partition: ``u_seg_gate``                          16         3.1%
Partition: ``u_res_gate``                          52         0.4%
Top: ``clk``                                       669        every cycle
Top: ``pclk``                                      75         every cycle
Top: ``u_rx_in.u_west_gate``, ``u_east_gate``      24 each    10.0%
Top: ``u_sequencer.u_sample_gate``                 60         5.0%
Top: ``u_probe_gen``, ``u_probe_hist`` chip gates  31, 70     2.5%
Top: ``u_seg_reader.u_stage_gate``                 60         2.5%
Top: ``u_rep_table.u_read_gate``                   62         1.4%
Top: ``u_seg_reader`` good and read gates          64, 256    1.2%
Top: ``u_cordic.u_rotate_gate``                    88         1.0%
Top: ``u_unwrap.u_work_gate``                      90         0.5%
Top: ``gen_result[*]`` in and data gates           52, 156    0.4%
Top: ``u_sequencer.u_fetch_gate``                  46         0.3%
Top: ``u_record_out.u_fifo_gate``                  100        0.04%
=================================================  =========  ===========

Idle power on the same layouts (``make power-idle`` on run ``dev-2.1``'s
build, our own figure; the top's run counts its own cells and the
breakdown adds the four partitions' idle runs):

=====================================  =========  =========
Idle                                   115.2 MHz  128 MHz
=====================================  =========  =========
``lpc_part``, mW                       1.486      1.651
``lpc_top``, own cells, mW             6.266      6.934
Whole block, mW                        12.211     13.537
Release 2.0, mW                        43.312     48.095
=====================================  =========  =========

Idle, the lag bank's gates stay shut, because no block starts, so the
partition keeps only its ungated registers and the tree above the gates.
