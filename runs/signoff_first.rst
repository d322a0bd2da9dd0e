First sign-off of both levels
=============================

These runs judged the first routed layouts of both levels with the
sign-off command, the partition first and then the top, whose ``levels``
check reads the partition's report. The layouts came from ``make layout``
at commit 26b10e6. The partition ran at 26b10e6 and the top at 4c0d201,
which only added the top's crossing list to its configuration.

First attempt on the partition
------------------------------

The first full run of the partition failed seven checks that read the
final netlist, because Yosys stopped on it:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 5 s
           error run: yosys exited with 1: final.v:77196: ERROR: Failed to detect
           width for identifier \scan_port_scan_out_0_!
   FAIL  parasitics   0 of 3 items passed, 216 s
           fail slow_1p08V_125C: 6 of 17069 loaded nets have no or partial
           parasitics (unrouted or open?): scan_port_scan_out_0_, ...

The scan stitching and the SRAM clock step gave each buffer they added the
same name as its output net, which a netlist reader cannot tell apart. We
renamed the buffers (``scan_port_buffer_*``, ``sram_clock_*_buffer``) and
rebuilt both levels. DRC, LVS, slack and the rest already passed in that
run.

The top's first ``--only crossings,structure`` run listed 70 unlisted
crossings and 15 unread inputs. We listed the handshake's synchronizers,
the held request and read data as qualified crossings, the reset pins
for the functional mode alone, and allowed the APB inputs that no
register reads (``apb_penable`` and ``apb_pwdata[31:18]``), each with its
reason in ``signoff/lpc_top.toml``.

Results
-------

.. code-block:: text

   SIGNOFF PASS lpc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
   SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_part``
     - ``lpc_top``
   * - Setup slack, func, slow
     - +1.275 ns
     - +1.180 ns
   * - Hold slack, func, fast
     - +0.043 ns
     - +0.051 ns
   * - Setup / hold slack, shift
     - +30.63 / +0.043 ns
     - +6.96 / +0.065 ns
   * - Clock latency / skew
     - 1.22 / 0.27 ns
     - 2.05 / 0.41 ns
   * - Placed cells / cell area
     - 16,888 / 322,134 um2
     - 16,668 / 296,506 um2
   * - Die
     - 1036.32 x 975.24 um
     - 5675.52 x 1135.10 um
   * - Static IR drop
     - 0.032%
     - 0.051%
   * - Power on the workload
     - 24.6 mW
     - 114.2 mW (own, with the partitions' own runs)
   * - Coverage, lines / branches
     - 98.4% / 97.2%
     - 99.2% / 98.2%
   * - Mutants, all / control
     - 90% / 85%
     - 100% / 90%
   * - Run time
     - 15 min
     - 34 min (DRC 28 min)

Across the four placed partitions and the top there are 84,220 placed
cells, against the specification's 82,000.

Own checks
----------

On the same layouts and the sign-off command's extracted parasitics:

.. code-block:: text

   PASS  flat timing: no negative setup or hold slack in 4 runs
   func slow setup all 0.974  u_part0/u_seg.chip_sign[27] -> u_part0/u_bank.g_lag[27].value_i[25]
   func fast hold  all 0.031  u_probe_hist.word[42] -> u_probe_hist.gen_bank[2].u_hist.u_sram/A_DIN[42]
   PASS  lpc_part: 204 hold cells, 2520 um2 of 322203 um2 of cells, 0.78% (under 10%)
   PASS  lpc_top: 563 hold cells, 6675 um2 of 296584 um2 of cells, 2.25% (under 10%)
   PASS  channels: every plain channel beside a partition is 25 um or less
   PASS  TopMetal2: lines wider than 5 um keep 5 um from every line that runs beside them for over 50 um
   check_netlist: PASS: 16212 standard cells, all approved
   PASS  utilization: 52.1% (322134 um2 of cells over 618151 um2) against 50.0 to 54.0%

The flat runs note 2,418 names in the parasitics that the netlists lack,
all of them antenna diode instances and pins (``ANTENNA_*``). Their loads
are therefore missing from the flat figures. The sign-off command's own
timing of each level reads its layout and is not affected.

Clean rebuild
-------------

``make signoff`` at commit aff4e3d (which adds the scan-mode benches of
the mutant record to the configurations) emptied the build folder,
rebuilt both levels to GDS and ran everything again in 57 minutes. The
layouts came out the same and every recorded figure matched:

.. code-block:: text

   SIGNOFF PASS lpc_part: 30 passed; not applicable: frozen, rebuilt, levels, goals
   SIGNOFF PASS lpc_top: 32 passed; not applicable: frozen, rebuilt
   PASS  own-checks
   PASS  sim-fourstate
   PASS  sim-fourstate-netlist
   PASS  sim-scan-part
   PASS  sim-scan-top
   signed off

The IR share, which needs both levels' reports of one run, passed there:

.. code-block:: text

   rail        partition      top      sum
   VDD            0.032%   0.051%   0.083%  PASS
   VSS            0.030%   0.039%   0.069%  PASS

Not run: the kit's stricter antenna deck for the diodes beside the
partitions. The sign-off command feeds its IR analysis at each level's own
supply pins, so these drops leave out the chip's grid above the block.
