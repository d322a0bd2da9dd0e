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
