Release 1.1
===========

Run ``release-1.1``
-------------------

A clean clone of commit 272d349 was given an empty build folder and
rebuilt with ``SIGNOFF_FLAGS=--release make signoff``, started at 05:28
UTC on 2026-12-26. The run took 32 minutes. The routed DEFs of
both levels were byte-identical to those of run ``spares-2``, whose
sign-off with ``--record`` wrote ``runs/signoff.csv`` (``runs/spares.rst``).

.. code-block:: text

   SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lpc_top: 32 passed; not applicable: frozen, rebuilt
   PASS  layout
   PASS  lpc_part
   PASS  lpc_top
   PASS  own-checks
   PASS  check-handoff-sdc
   PASS  sim-fourstate
   PASS  sim-fourstate-netlist
   PASS  sim-scan-part
   PASS  sim-scan-top
   PASS  check-antenna-strict
   signed off

The ``lock``, ``goals`` and ``record`` checks passed at both levels: the
outlines are those of release 1.0 (1,010,661 and 6,442,283 um2, within the
specification's goals), and every recorded figure matched.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part`` 1.0
     - ``lpc_part`` 1.1
     - ``lpc_top`` 1.0
     - ``lpc_top`` 1.1
   * - Setup / hold slack, func
     - +1.378 / +0.030 ns
     - +1.378 / +0.060 ns
     - +1.515 / +0.027 ns
     - +1.252 / +0.022 ns
   * - Setup / hold slack, shift
     - +30.75 / +0.039 ns
     - +30.41 / +0.062 ns
     - +7.36 / +0.100 ns
     - +7.18 / +0.094 ns
   * - Flat timing, setup / hold (whole die)
     -
     -
     - +1.378 / +0.027 ns
     - +1.276 / +0.021 ns
   * - Placed cells (spare)
     - 16,975
     - 17,076 (340)
     - 16,419
     - 17,580 (391)
   * - Hold buffers
     - 0.79%
     - 0.89%
     - 1.21%
     - 2.68%
   * - Static IR drop, VDD
     - 0.030%
     - 0.038%
     - 0.040%
     - 0.065%
   * - Power on the workload
     - 24.95 mW
     - 24.40 mW
     - 115.1 mW whole block (15.3 mW own)
     - 114.0 mW whole block (16.4 mW own)
   * - Coverage, lines / branches
     - 98.4% / 97.2%
     - 98.4% / 97.2%
     - 99.2% / 98.2%
     - 99.2% / 98.2%
   * - Mutants at the release draw, all / control
     - 90% / 85%
     - 90% / 85%
     - 100% / 90%
     - 100% / 90%

The partition's utilization by the plan's definition is 52.9%, 52.0%
without spares. Over the whole block there are 85,884 placed cells, 1,751
of them spare. The causes of the top's thinner hold margin and of its hold
buffers are in ``runs/spares.rst``.

Spares
------

.. code-block:: text

   lpc_part: plan 20 groups, 340 cells; DEF 20 groups, 340 cells; netlist 340 cells
     sg13g2_sdfrbpq_1       40 of   40
     sg13g2_tielo           60 of   60
     largest distance from a row to the nearest spare of each master: 159.2 um (plan's figure 160 um)
   PASS  spares lpc_part: 0 faults
   lpc_top: plan 23 groups, 391 cells; DEF 23 groups, 391 cells; netlist 391 cells
     sg13g2_sdfrbpq_1       46 of   46
     sg13g2_tielo           69 of   69
     largest distance from a row to the nearest spare of each master: 245.0 um (plan's figure 250 um)
   PASS  spares lpc_top: 0 faults

The scan shift simulation passed through every chain: 4 chains of 645 or
646 flops in each partition, 840 or 841 flops in the top's ``clk`` chains
16 to 18 and 75 in its ``pclk`` chain 19, 12,920 flops with 206 spares.

Own checks on the same layouts:

.. code-block:: text

   PASS  flat timing: no negative setup or hold slack in 4 runs
   func   slow_1p08V_125C    setup  all   1.276  u_main_reset.held -> u_part3/u_bank.g_lag[8].value_i[23]/RESET_B
   func   fast_1p32V_m40C    hold   all   0.021  u_probe_hist.word[49] -> u_probe_hist.gen_bank[1].u_hist.u_sram/A_DIN[49]
   PASS  lpc_part: 245 hold cells, 2898 um2 of 327066 um2 of cells, 0.89% (under 10%)
   PASS  lpc_top: 668 hold cells, 8292 um2 of 309454 um2 of cells, 2.68% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   VDD            0.038%   0.065%   0.103%  PASS
   VSS            0.036%   0.041%   0.077%  PASS
   check_netlist: 45592 instances in the netlist, 45592 in build/lpc_part/final.def
   check_netlist: PASS: 45589 standard cells, all approved
   check_netlist: 104310 instances in the netlist, 104310 in build/lpc_top/final.def
   check_netlist: PASS: 104301 standard cells, all approved
   INFO  spare cells: 5734 um2; utilization without them 52.0%
   PASS  utilization: 52.9% (326975 um2 of cells over 618151 um2) against 50.0 to 54.0%
   PASS  spares lpc_part: 0 faults
   PASS  spares lpc_top: 0 faults
   PASS  strict antenna: no marker in 31 rules on lpc_top
   PASS 112 judged rows within the tolerance, the largest difference 0.0007 ns

Hand-off
--------

``make handoff`` on that build took 11 seconds and called no layout step. It
wrote 42 files (206,885,596 bytes with the manifest) with ``MANIFEST.tsv``,
each naming commit 272d349 and the run. The GDS files of both levels have
the SHA-256 that the sign-off command recorded for the GDS it judged. Beside
release 1.0's views, each level now has ``LEVEL_spares.tsv``: 340 rows for
``lpc_part`` and 391 for ``lpc_top``, each with the spare's master,
group, place, orientation and the net and driver or load count of every
pin.

.. code-block:: text

   lpc_part/  lpc_part.gds  lpc_part.lef  lpc_part_{slow,typ,fast}.lib  lpc_part_{slow,typ,fast}.spef
              lpc_part_logical.v  lpc_part_routed.v  lpc_part_routed_pg.v  lpc_part_pin_order.txt
              lpc_part_spares.tsv
              sdc/lpc_part_{func,shift}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.sdc
   lpc_top/   the same for lpc_top
   cells/     approved.txt  dont_use.txt  cell_list.py  liberty.py

Mutants at the release draw
---------------------------

The survivors are those of release 1.0, since neither the RTL nor the
benches changed: in the partition, the SRAM enables under ``scan_mode``
and the lag store's enables forced on (5, 23, 28, 90, 107), and the
block-start survivor 95 that no legal input can show; at the top,
the sample buffer's write enable under ``scan_mode`` (107) and the
fetch survivor 112 that no legal input can show. Outside a release the scan-mode extra benches catch the
SRAM enable survivors (run ``spares-2``: ``lpc_part`` 100% / 95%,
``lpc_top`` 100% / 95%).

Landing checks
--------------

``.ci/run`` in a fresh clone of b8cf67b (the flow, check and hand-off
changes of this release), with an empty ``HOME``, ended ``15 passed, 0
failed`` in 10 minutes; the own-check step now also runs the spare-cell
cases. The same on fec4ff8, the commit that first carried these records,
ended ``15 passed, 0 failed`` in 9 minutes.
