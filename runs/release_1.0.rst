Release 1.0
===========

Run ``release-1``
-----------------

A clean clone of commit 47a99a1 was given an empty build folder and rebuilt
with ``SIGNOFF_FLAGS=--release make signoff``, started at 01:54 UTC on
2026-12-26. The run took 36 minutes: synthesis and layout of both levels,
the sign-off command on the partition and then the top with the release
bars, the own checks, the hand-off constraints' proof, the simulations and
the strict antenna deck beside them. The routed DEFs of both levels were
byte-identical to those of ``make layout`` at 77782fb, whose figures
``runs/signoff.csv`` holds.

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
outlines (1,010,661 and 6,442,283 um2) are within the specification's
goals, and every recorded figure matched. ``runs/signoff.csv`` was written
with ``--record`` by the sign-off of the same layouts at 77782fb; every
value in it equals this run's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part``
     - ``lpc_top``
   * - Setup / hold slack, func
     - +1.378 / +0.030 ns
     - +1.515 / +0.027 ns
   * - Setup / hold slack, shift
     - +30.75 / +0.039 ns
     - +7.36 / +0.100 ns
   * - Clock latency / skew
     - 1.31 / 0.18 ns
     - 2.28 / 0.12 ns
   * - Placed cells / cell area
     - 16,975 / 323,014 um2
     - 16,419 / 293,388 um2
   * - Static IR drop
     - 0.030%
     - 0.040%
   * - Power on the workload
     - 24.9 mW
     - 115.1 mW (own)
   * - Coverage, lines / branches
     - 98.4% / 97.2%
     - 99.2% / 98.2%
   * - Mutants at the release draw, all / control
     - 90% / 85%
     - 100% / 90%

Own checks on the same layouts:

.. code-block:: text

   PASS  flat timing: no negative setup or hold slack in 4 runs
   func   slow_1p08V_125C    setup  all   1.378  u_part2/u_seg.chip_sign[31] -> u_part2/u_bank.g_lag[31].value_q[25]
   func   fast_1p32V_m40C    hold   all   0.027  u_unwrap.new_phase[19] -> u_rep_table.u_table.u_sram/A_DIN[57]
   PASS  lpc_part: 223 hold cells, 2551 um2 of 323076 um2 of cells, 0.79% (under 10%)
   PASS  lpc_top: 308 hold cells, 3540 um2 of 293605 um2 of cells, 1.21% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   PASS  IR drop: every rail within 2% in the partition, 1% at the top and 3% together
   check_netlist: 45677 instances in the netlist, 45677 in build/lpc_part/final.def
   check_netlist: PASS: 45674 standard cells, all approved
   check_netlist: 103859 instances in the netlist, 103859 in build/lpc_top/final.def
   check_netlist: PASS: 103850 standard cells, all approved
   PASS  utilization: 52.3% (323014 um2 of cells over 618151 um2) against 50.0 to 54.0%
   PASS  strict antenna: no marker in 31 rules on lpc_top
   PASS 112 judged rows within the tolerance, the largest difference 0.0010 ns

Hand-off
--------

``make handoff`` on that build took 7 seconds and called no layout step. It
wrote 40 files (203,327,371 bytes) with ``MANIFEST.tsv``, each naming
commit 47a99a1 and the run. The GDS files of both levels have the SHA-256
that the sign-off command recorded for the GDS it judged.

.. code-block:: text

   lpc_part/  lpc_part.gds  lpc_part.lef  lpc_part_{slow,typ,fast}.lib  lpc_part_{slow,typ,fast}.spef
              lpc_part_logical.v  lpc_part_routed.v  lpc_part_routed_pg.v  lpc_part_pin_order.txt
              sdc/lpc_part_{func,shift}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.sdc
   lpc_top/   the same for lpc_top
   cells/     approved.txt  dont_use.txt  cell_list.py  liberty.py

Mutants at the release draw
---------------------------

At a release the sign-off command counts the main bench alone, not the
extra benches, so the mutants that only the scan-mode benches catch
survived there:

.. code-block:: text

   lpc_part survivor 5 (all): lpc_sram_lag.sv:18: u_store.g_bank[0].u_sram.en stuck at 1 in 'en & ~scan_mode'
   lpc_part survivor 23 (all): lpc_sram_lag.sv:18: u_store.g_bank[0].u_sram.scan_mode stuck at 0 in '~scan_mode'
   lpc_part survivor 28 (all): lag_store.sv:28: u_store.bank_en[0] stuck at 1
   lpc_part survivor 90 (control): lpc_sram_lag.sv:18: u_store.g_bank[1].u_sram.mem_en stuck at 1
   lpc_part survivor 107 (control): lpc_sram_smp.sv:19: scan_mode stuck at 0 in '~scan_mode', in u_smp.u_sram.read_en
   lpc_top survivor 107 (control): lpc_sram_smp.sv:18: scan_mode stuck at 0 in '~scan_mode', in u_part0.u_smp.u_sram.write_en

Survivor 95 of the partition and 112 of the top are the two that no legal
input can show (``runs/mutants.rst``). The other six change nothing at the
ports during the runs of the main bench: an SRAM that is enabled while
nothing is meant to read or write it returns the same word, and the main
bench never raises ``scan_mode``. Outside a release the scan-mode extra
benches catch all six (the non-release runs of 77782fb: ``lpc_part`` 100% /
95%, ``lpc_top`` 100% / 95%). Both levels still met the release bars (85%
and 70%).

Run ``release-2``: a scan run in the main bench
-----------------------------------------------

To let the main bench catch them, commit 21d0406 gave it a run
(``+test=scan``) that held ``scan_mode`` at 1 for 6,000 cycles with every
partition busy, and a watch bound into every SRAM macro that failed on an
enable while ``scan_mode`` was 1 and on a lag bank enabled in more than a
tenth of the cycles plus one block's worth. In ``--only
bench,mutants,coverage`` runs it caught all five partition survivors
(``lpc_part`` 100% / 95%, branches 98.6%) and the top's survivor 107,
leaving 95 and 112.

The clean rebuild of 21d0406 with the release bars (``release-2``) then
failed the partition's ``design`` check, which does not let a bench reach
inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 4 places where the bench reaches inside the design:
           tb/sram_watch.sv:34 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...
   SIGNOFF FAIL lpc_part (not signed off): 30 passed; failed: design

We stopped the run before the top and took the watch out again (7ae1a09).
A bench that sees only the ports would have to predict the results of an
integration whose SRAM accesses a scan window held off, which the main
bench's reference cannot do yet. The six survivors stay open, and release
1.0 is the run ``release-1`` at 47a99a1.

Landing checks
--------------

``.ci/run`` in a fresh clone of ba8ab01 (release 1.0 with these
records), with an empty ``HOME``, ended ``15 passed, 0 failed`` in 10
minutes; the own-check step now also runs the hand-off and antenna bad
cases.
