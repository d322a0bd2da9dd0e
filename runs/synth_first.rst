First synthesis of the partition and the top
============================================

These runs synthesized ``lpc_part`` with ``make synth-part`` and ``lpc_top``
with ``make synth-top``, from the RTL of commits d846735 (partition) and
ba3a32b and 96e4591 (top). Synthesis uses only the approved cell list, reads
the slow corner (1.08 V, 125 C) with wires estimated from the technology LEF,
keeps registers as written and takes the functional-mode constraints. The
top holds the four partitions as black boxes with no timing view, so its
synthesis does not time paths into or out of them. Every count below is
before scan stitching, the clock tree, hold repair and timing repair, all of
which add cells.

Scan flip-flops
---------------

The approved list keeps no flip-flop without scan, and synthesis stopped on
the partition's first register because it maps no register onto a scan
flip-flop (the log lines are kept in the tools' notes, ``tools/README.rst``).
We now give synthesis a view of the slow Liberty in which the approved scan
flip-flops have lost their scan pins, written at build time by
``scripts/cells/scan_view.py``. After synthesis ``scripts/cells/scan_ready.py``
connects each scan flip-flop's scan input to its own data net and its scan
enable to ``scan_en``, so the cell loads the same value in either mode until
the layout stitches the chains. ``scripts/cells/check_netlist.py`` then reads
the netlist, and both levels have no cell outside the list:

.. code-block:: text

   check_netlist: PASS: 13588 standard cells, all approved
   check_netlist: PASS: 12624 standard cells, all approved

Derate in the estimate
----------------------

The first partition netlist met the clock by the synthesis estimate with 0.03
ns to spare, but the timing report of the same netlist, which applies the
SDC's 5% derate on ideal clocks and fan-out wires, showed -0.76 ns on the
lag accumulators. The estimate takes no derate from the constraints, so we
gave it a derate figure of 10% in the synthesis script, the sign-off 5% and
5% of margin for placement and repair.

.. list-table::
   :header-rows: 1

   * - ``lpc_part``, LAGS 32
     - Cells
     - Area (um2)
     - Estimate slack (ns)
     - Report worst slack (ns)
     - Report TNS (ns)
   * - Estimate without derate
     - 13,452
     - 624,103
     - +0.03
     - -0.762
     - -46.2
   * - Estimate with 10% derate
     - 13,591
     - 626,054
     - +0.005
     - -0.211
     - -1.45

Cell counts
-----------

The figures are from the runs with the 10% derate. Areas are of standard
cells alone, and the SRAM and partition macros are counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Registers
     - Standard-cell area (um2)
     - Macros
     - Report worst slack (ns)
   * - ``lpc_part`` (LAGS 32)
     - 13,588
     - 2,541
     - 289,043
     - 3 SRAMs, 337,011 um2
     - -0.211
   * - ``lpc_top`` own, ba3a32b
     - 15,286
     - 2,847
     - 299,685
     - 5 SRAMs, 650,899 um2
     - -0.373
   * - ``lpc_top`` own, 96e4591
     - 12,624
     - 2,550
     - 258,594
     - 5 SRAMs and 4 partitions
     - -0.293

At 96e4591, which aligns each segment beat instead of the whole segment, the
design holds 4 x 13,588 + 12,624 = 66,976 standard cells against the
requirement's 82,000 placed cells, and each level is under its plan (17,000
and 14,000).

A run with every module kept apart (slightly larger than the flat netlists)
shows where the cells are. In the partition ``lag_bank`` has 11,670 of
14,444 cells, then ``seg_shift`` 1,191 and ``lpc_part``'s own input and output
registers 612. In the top the four ``peak_search`` units have 4,402 of 12,837,
then ``seg_reader`` 2,218, ``cordic`` 1,767, ``record_out`` 1,181 and
``unwrap`` 858.

Lags per repeater
-----------------

To help choose ``LAGS`` we synthesized copies of the partition RTL in
``/tmp`` with the default changed to 28 and to 24, with the same script and
constraints. The committed default stays 32.

.. list-table::
   :header-rows: 1

   * - LAGS
     - Standard cells
     - Registers
     - Standard-cell area (um2)
     - Report worst slack (ns)
     - 4 partitions + top (96e4591)
   * - 32
     - 13,588
     - 2,541
     - 289,043
     - -0.211
     - 66,976
   * - 28
     - 11,972
     - 2,331
     - 260,848
     - -0.211
     - 60,512
   * - 24
     - 10,733
     - 2,121
     - 234,296
     - +0.129
     - 55,556

Each lag costs about 360 to 400 cells and 7,000 um2, nearly all in ``lag_bank``.
The worst path is the same accumulator at every size.

We keep ``LAGS`` = 32. The requirement asks for the value in 24 to 32 that
comes nearest 82,000 placed cells in all, and every value gives fewer: 32
gives 66,976 cells at synthesis, which placement buffering, scan, the clock
trees and repair raise, and any smaller value moves further away. The
placed count of each level is in the placement and routing records.

Worst paths
-----------

Slacks here come from the synthesis timing report: slow corner, 5% derate,
260 ps of setup uncertainty, ideal clocks and wires by fan-out alone.

In the partition the 20 worst endpoints are all bit 25 or 24 of a lag
accumulator in ``lag_bank``, started by that lag's chip sign in ``seg_shift``:

.. code-block:: text

   Endpoint u_bank.g_lag[15].value_i[25]$_DFF_PN0_/D, slack -0.2112
   Startpoint u_seg.chip_sign[15]$_DFFE_PN0P_/CLK, rising edge of clk
       0.4334     0.4334 v      3     0.0318     0.1819  u_seg.chip_sign[15]$_DFFE_PN0P_/CLK -> Q (sg13g2_sdfrbpq_1)
       0.2381     0.6716 ^      7     0.0508     0.1856  _12083_/A -> Y (sg13g2_inv_2) _01044_
       0.2072     0.8788 v      6     0.0432     0.1430  _12084_/A -> Y (sg13g2_inv_2) _01045_
                  8.2522   arrival at u_bank.g_lag[15].value_i[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                  8.0410   required

The sign drives the conditional negate of both the I and the Q sample through
an inverter tree of about 0.45 ns, and the 26-bit sum then runs through about
30 cells. With no full adder and no complex gate on the list, the accumulator
of ``lag_bank`` is what limits the partition. A second copy of each chip
sign register, one for I and one for Q, would remove most of the tree.

In the top the worst endpoints are the ``cordic`` registers (x, y and z,
-0.29 ns), started by its iteration counter, which selects the shift of x
and y and the angle of the table before the 28-bit add. Next come the
``peak_search`` magnitudes (+0.24 ns) and ``record_out``'s ``m_axis_tdata``
(+0.25 ns). In OpenSTA, with the same derate and ideal clocks, the ``pclk``
domain has 7.4 ns to spare, on the APB read decode.

Checks of these netlists
------------------------

``make equiv-part`` proved the partition netlist, after its scan pins were
connected, equal to the RTL (exit 0, in about 2 s). The reference holds one
x constant in ``lpc_part``, so the job lets an x of the reference take any
value. A copy of the netlist with one ``xor2`` cell changed to ``xnor2`` was
rejected (exit 1), and the check named that cell as the suspect.

OpenSTA read both levels' constraints in both modes on these netlists, with
the partition's placed timing view at the top. Its ``check_setup`` lists only
``rst_n`` and ``presetn`` as inputs without an input delay, and those are
bounded by ``set_max_delay`` as asynchronous inputs, and the partition's list
is empty in both modes. Hold into the SRAM data pins fails by 0.66 to 0.74 ns
on ideal clocks before any repair, which the plan's early SRAM clock is meant
to absorb.

Not run: the sign-off early check on either netlist, equivalence of the top,
synthesis in the shift mode, and any timing with a clock tree or extracted
wires.
