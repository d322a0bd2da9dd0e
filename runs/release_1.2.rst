Release 1.2
===========

Run ``release-1.2``
-------------------

A clean clone of commit b671c20 in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 09:35 UTC on 2026-12-26. The run took 35 minutes. It
rebuilt release 1.1's partition and top from the committed RTL and flow,
found the top's DEF and GDS equal to release 1.1's by their digests, made
the metal-only change and signed off the partition and the changed top.
The routed DEFs of the partition, the base top and the change were
byte-identical to the layouts on which ``runs/signoff.csv`` was recorded
(run ``spares-2`` for the partition and the base, run ``eco-record`` for
the change).

.. code-block:: text

   b530450374179e88badc598507f843d4967c01922521a6909f37dc19ca1e78a0  build/lpc_top/final.gds  5233834 records
   allocate: 37 spare cells for 27 nets, 20 pins moved, farthest 740.5 um
   PASS  grid: 2 special nets (VDD VSS) as in the start
   SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_top_eco: 33 passed; not applicable: rebuilt
   PASS  layout
   PASS  eco
   PASS  lpc_part
   PASS  lpc_top_eco
   PASS  own-checks
   PASS  eco-paths
   PASS  check-handoff-sdc
   PASS  sim-fourstate
   PASS  sim-fourstate-netlist
   PASS  sim-scan-part
   PASS  sim-scan-top
   PASS  check-antenna-strict
   signed off

The changed top's checks included ``lock``, ``frozen`` (base layers, clock
tree, ports, pins, pin order, outline, and the wiring on TopVia1 to
TopMetal2, each with 0 changes), ``goals`` (the outline, and no cell
added, removed, resized or moved), ``faults`` (4 of 4, the two of the
change among them) and ``record``. ``equiv`` compared the changed layout
with the changed RTL, resynthesized, and ``rtl`` with the changed RTL.
The bench, gate simulation, coverage and mutants ran on the changed RTL
and the changed top's netlists. An earlier clean run of commit 2b33afb,
in a folder without the lock, was stopped after its partition sign-off
because the lock could not be compared there.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part`` 1.1
     - ``lpc_part`` 1.2
     - ``lpc_top`` 1.1
     - ``lpc_top`` 1.2
   * - Setup / hold slack, func
     - +1.378 / +0.060 ns
     - +1.378 / +0.060 ns
     - +1.2519 / +0.02155 ns
     - +1.2534 / +0.02148 ns
   * - Setup / hold slack, shift
     - +30.41 / +0.062 ns
     - +30.41 / +0.062 ns
     - +7.181 / +0.0938 ns
     - +7.176 / +0.0940 ns
   * - Flat timing, setup / hold (whole die)
     -
     -
     - +1.276 / +0.021 ns
     - +1.276 / +0.021 ns
   * - Placed cells (spare, in use)
     - 17,076 (340, 0)
     - 17,076 (340, 0)
     - 17,580 (391, 0)
     - 17,580 (391, 37)
   * - Hold buffers
     - 0.89%
     - 0.89%
     - 2.68%
     - 2.68%
   * - Static IR drop, VDD
     - 0.038%
     - 0.038%
     - 0.065%
     - 0.065%
   * - Power on the workload
     - 24.40 mW
     - 24.40 mW
     - 114.0 mW whole block
     - 114.0 mW whole block
   * - Coverage, lines / branches
     - 98.4% / 97.2%
     - 98.4% / 97.2%
     - 99.2% / 98.2%
     - 99.2% / 98.4%
   * - Mutants at the release draw, all / control
     - 90% / 85%
     - 90% / 85%
     - 100% / 90%
     - 100% / 90%
   * - Bench runs of the top
     - 8
     - 8
     - 8
     - 9
   * - Wire length
     - 795,330 um
     - 795,330 um
     - 1,561,030 um
     - 1,577,740 um

The partition's sign-off is that of release 1.1: every figure above and in
``runs/signoff.csv`` is unchanged, with the same six mutant survivors at
the release draw. The changed top's mutant survivors at the release draw
are 107 and 112, as in 1.1; the draw put no mutant into the clear logic,
which the two new faults cover. The top's hold margin moved by 0.07 ps, on
the same path, with the cause in ``runs/eco_1.2.rst``.

Change list
-----------

.. code-block:: text

   cells_added     0    frozen check of build/signoff/lpc_top_eco/report.json
   cells_removed   0
   cells_resized   0
   cells_moved     0
   nets_rerouted  86
   spares_in_use  37    eco/overrun_clear.tsv
   pins_of_spares 99
   pins_of_other_cells 20
   lef      unchanged from 1.1   line comparison of the two abstracts
   pin_order  unchanged from 1.1  line comparison of the PINS sections of the two final DEFs

- Spares taken: 37 cells in groups g13, g15, g17, g19 and g21, each listed
  with the net that it drives in the implementation plan of release 1.2
  (section *Metal-only change of release 1.2*) and in
  ``eco/overrun_clear_spares.tsv``, both at commit b671c20.
- Nets added: 37, one for each spare's output (``eco_*``), 10 of them
  inside a two-cell AND.
- Pins moved: the ``D`` pins of ``u_record_out.overrun[0]`` to ``[15]`` and
  of ``u_apb_regs.apb_prdata[0]`` and ``[1]``, ``_12667_/B`` and
  ``_12677_/A1``.
- Nets rerouted: 86. They are the 37 new nets, the old nets of the moved
  pins and the spares' inputs, 14 tie nets that lost a pin, and six
  neighbours that the router moved (``_00614_``, ``_02662_``,
  ``net1414``, ``net3773``, ``u_apb_bridge.main_rdata[17]`` and
  ``[27]``). No clock net was rerouted.
- Masks changed against 1.1 (``make handoff-masks``): Metal2, Metal3,
  Metal4, Metal5, Via1, Via2, Via3 and Via4. Metal1, TopVia1, TopMetal1,
  TopVia2, TopMetal2 and every base layer are unchanged.

.. code-block:: text

   layer           gds    xor_um2    status
   Metal2.drawing  10/0    240.4795  changed
   Via1.drawing    19/0      2.8329  changed
   Via2.drawing    29/0     10.7939  changed
   Metal3.drawing  30/0    877.7410  changed
   Via3.drawing    49/0      5.1623  changed
   Metal4.drawing  50/0   1778.6522  changed
   Via4.drawing    66/0      4.3681  changed
   Metal5.drawing  67/0    720.4480  changed
   mask_diff: 38 layers, 29 alike by hierarchy, 9 XORed with 8 threads
   PASS  mask_diff: no base layer changed

Paths through the change
------------------------

``make eco-paths`` in the same run: the worst setup and hold path through
every net that a spare drives, over both modes at the slow and fast
corner, with sign-off's parasitics. Every path met.

.. code-block:: text

   net                            setup    hold  worst setup path (scene)
   eco_clear_n                   +3.278  +0.723  u_apb_bridge.addr[9]/Q -> u_record_out.overrun[2]/D (func slow)
   eco_clear_n_high              +3.583  +0.723  u_apb_bridge.addr[9]/Q -> u_record_out.overrun[9]/D (func slow)
   eco_clear_n_low               +3.278  +0.829  u_apb_bridge.addr[9]/Q -> u_record_out.overrun[2]/D (func slow)
   eco_overrun_address_n         +7.228  +0.400  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_overrun_lower             +7.594  +0.436  apb_paddr[0] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_overrun_next0             +3.619  +0.532  u_apb_bridge.addr[9]/Q -> u_record_out.overrun[0]/D (func slow)
   eco_overrun_next1             +2.946  +0.633  u_record_out.overrun[0]/Q -> u_record_out.overrun[1]/D (func slow)
   eco_overrun_next2             +2.483  +0.791  u_record_out.overrun[0]/Q -> u_record_out.overrun[2]/D (func slow)
   eco_overrun_next2_part0       +2.483  +0.791  u_record_out.overrun[0]/Q -> u_record_out.overrun[2]/D (func slow)
   eco_overrun_next3             +2.833  +0.721  u_record_out.overrun[0]/Q -> u_record_out.overrun[3]/D (func slow)
   eco_overrun_next3_part0       +2.833  +0.721  u_record_out.overrun[0]/Q -> u_record_out.overrun[3]/D (func slow)
   eco_overrun_next4             +2.781  +0.580  u_record_out.overrun[0]/Q -> u_record_out.overrun[4]/D (func slow)
   eco_overrun_next4_part0       +2.781  +0.580  u_record_out.overrun[0]/Q -> u_record_out.overrun[4]/D (func slow)
   eco_overrun_next5             +3.111  +0.632  u_record_out.overrun[0]/Q -> u_record_out.overrun[5]/D (func slow)
   eco_overrun_next5_part0       +3.111  +0.632  u_record_out.overrun[0]/Q -> u_record_out.overrun[5]/D (func slow)
   eco_overrun_next6             +3.135  +0.547  u_record_out.overrun[0]/Q -> u_record_out.overrun[6]/D (func slow)
   eco_overrun_next7             +2.692  +0.723  u_record_out.overrun[0]/Q -> u_record_out.overrun[7]/D (func slow)
   eco_overrun_next7_part0       +2.692  +0.723  u_record_out.overrun[0]/Q -> u_record_out.overrun[7]/D (func slow)
   eco_overrun_next8             +3.120  +0.653  u_record_out.overrun[0]/Q -> u_record_out.overrun[8]/D (func slow)
   eco_overrun_next9             +2.731  +0.633  u_record_out.overrun[0]/Q -> u_record_out.overrun[9]/D (func slow)
   eco_overrun_next9_part0       +2.731  +0.633  u_record_out.overrun[0]/Q -> u_record_out.overrun[9]/D (func slow)
   eco_overrun_next10            +3.871  +0.405  u_record_out.overrun[0]/Q -> u_record_out.overrun[10]/D (func slow)
   eco_overrun_next10_part0      +3.871  +0.405  u_record_out.overrun[0]/Q -> u_record_out.overrun[10]/D (func slow)
   eco_overrun_next11            +3.973  +0.342  u_apb_bridge.addr[9]/Q -> u_record_out.overrun[11]/D (func slow)
   eco_overrun_next12            +2.950  +0.522  u_record_out.overrun[0]/Q -> u_record_out.overrun[12]/D (func slow)
   eco_overrun_next12_part0      +2.950  +0.522  u_record_out.overrun[0]/Q -> u_record_out.overrun[12]/D (func slow)
   eco_overrun_next13            +3.902  +0.366  u_record_out.overrun[0]/Q -> u_record_out.overrun[13]/D (func slow)
   eco_overrun_next13_part0      +3.902  +0.366  u_record_out.overrun[0]/Q -> u_record_out.overrun[13]/D (func slow)
   eco_overrun_next14            +2.920  +0.539  u_record_out.overrun[0]/Q -> u_record_out.overrun[14]/D (func slow)
   eco_overrun_next15            +3.434  +0.480  u_record_out.overrun[0]/Q -> u_record_out.overrun[15]/D (func slow)
   eco_overrun_next15_part0      +3.434  +0.480  u_record_out.overrun[0]/Q -> u_record_out.overrun[15]/D (func slow)
   eco_overrun_upper             +7.228  +0.400  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_overrun_upper_n           +7.228  +0.462  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_prdata_next0              +6.932  +0.322  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_prdata_next1              +7.017  +0.323  apb_paddr[11] -> u_apb_regs.apb_prdata[1]/D (func slow)
   eco_refusal_write             +7.231  +0.315  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   eco_refusal_write_n           +7.228  +0.315  apb_paddr[11] -> u_apb_regs.apb_prdata[0]/D (func slow)
   worst setup through the change: 2.483 ns (func slow, u_record_out.overrun[0] to u_record_out.overrun[2])
   worst hold through the change: 0.315 ns (func fast, apb_pwrite to u_apb_regs.state[1])
   PASS  eco paths: 37 nets, every path through them met in 4 scenes

Own checks
----------

.. code-block:: text

   PASS  flat timing: no negative setup or hold slack in 4 runs
   PASS  lpc_top: 668 hold cells, 8292 um2 of 309454 um2 of cells, 2.68% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together
   PASS  spares lpc_part: 0 faults
   PASS  spares lpc_top: 0 faults
   PASS  TopMetal2: lines wider than 5 um keep 5 um from every line that runs beside them for over 50 um
   PASS  utilization: 52.9% (326975 um2 of cells over 618151 um2) against 50.0 to 54.0%
   PASS 112 judged rows within the tolerance, the largest difference 0.0005 ns
   PASS  strict antenna: no marker in 31 rules on lpc_top

``make check-spares`` read the change list: the 37 spares on it, with 99
of their pins off their ties, and 20 pins of other cells; every other
spare on its ties. The scan shift ran through all 20 chains of the changed
top (12,920 flops), and both four-state runs used the changed RTL and its
resynthesized netlist.

Hand-off
--------

``make handoff TOP_BUILD=lpc_top_eco`` on that build, at commit 6a36d6f,
whose only change to the build is that the change list now writes the base
top's LEF before comparing it, took 68 seconds and called no layout step.
It wrote 45 files (207,195,870 bytes) to ``build/handoff_lpc_top_eco/``
with ``MANIFEST.tsv``, each naming commit b671c20 and the run. Beside
release 1.1's views, the top has ``lpc_top_masks.tsv``,
``lpc_top_changes.tsv`` and ``eco/overrun_clear.tsv``, and its spare list
gives the net that each of the 37 spares in use drives.

CI
--

``.ci/run`` in a fresh clone of 2b33afb with an empty ``HOME``: 21 passed,
0 failed, in 13 minutes, with the changed top's function group, model
tests, cross-check and bad cases among them. Commit b671c20 adds the two
faults of the change to the sign-off configuration, which CI does not run.
On aed2ab7, which holds these records: 21 passed, 0 failed, in 10 minutes.
