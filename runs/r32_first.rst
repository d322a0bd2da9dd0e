First synthesis of the derivative lpc_top_r32
==============================================

We synthesized ``lpc_top_r32`` with ``make synth-r32`` from the RTL of
28443f9, with the same script, approved cells, slow corner and 128 MHz
constraints as ``lpc_top``, and both partitions as black boxes without a
timing view. Counts are before scan stitching, the clock tree and repair.

The 64-repeater top first
-------------------------

Before any edit we synthesized main's ``lpc_top`` in a build folder of our
own and compared ``lpc_top/synth.v`` with release 2.1's build by ``cmp``.
The two are byte-identical, so synthesis repeats exactly and a changed
netlist can only come from a changed input. After each edit of a shared
unit we synthesized ``lpc_top`` and ``lpc_part`` again and compared both
netlists and both source lists with release 2.1's. They stayed identical
at every commit, except in the two trials below, which were not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``lpc_top`` netlist
     - Kept
   * - ``lpc_sram_hist`` chooses the 512x64 or 256x64 macro in a generate block
     - differs: the SRAM instances become ``u_probe_hist.gen_bank[0].u_hist.genblk1.u_sram``
     - no, the derivative has ``probe_hist_r32`` and ``lpc_sram_hist_r32``
   * - ``apb_regs`` checks NREP and INTBLK in separate terms, NREP against ``REPEATERS``
     - differs from the first wire declaration on (127,411 lines of ``diff``)
     - no, the tighter NREP bound of a smaller top is a term of its own
   * - Parameters of ``seg_reader``, ``peak_search``, ``cordic``, ``unwrap``,
       ``sequencer``, ``apb_bridge`` and ``apb_regs`` as committed
     - identical (md5 27dcbd18...)
     - yes

The chain count that ``lpc_top_ports.sdc`` now takes was checked on the
constraints themselves: OpenSTA, reading release 2.1's ``lpc_top``
netlist, wrote the same SDC and the same worst paths with the old and the
new files in all three modes.

Result
------

.. code-block:: text

   scan_ready: 2017 scan flip-flops, scan input on their data net and enable on scan_en
   check_netlist: PASS: 10033 standard cells, all approved

Synthesis estimates that the layout meets 7.8125 ns with 0.09 ns to spare,
where ``lpc_top`` misses it by 0.03 ns. The log reports no constraint line
that failed to run (a bad line added to a copy of the 128 MHz file was
reported, which the rule stops on), and its two warnings are those of
``lpc_top``'s log, the second one counting 17 clock gates instead of 21.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_top`` (release 2.1)
     - ``lpc_top_r32``
   * - Standard cells
     - 12,761
     - 10,033
   * - Registers
     - 2,551
     - 2,017
   * - Standard-cell area (um2)
     - 261,333
     - 205,979
   * - SRAMs (um2)
     - 4 x 512x64 and 64x64, 650,899
     - 4 x 256x64 and 64x64, 423,211
   * - Worst slack in the report at 7.8125 ns (ns)
     - -0.107 (``record_out.beat_rep``)
     - +0.004 (``cordic.z``)

Cells by unit
-------------

This run keeps every module apart, with logic still optimized across
module borders, from a copy of the synthesis script outside the project.
It is slightly larger than the flat netlist, mostly buffers at module ports. Counts are standard cells, with SRAMs and
partitions left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``lpc_top``
     - ``lpc_top_r32``
   * - ``seg_reader``
     - 2,129
     - 1,853
   * - ``peak_search``
     - 4,461 (four)
     - 2,268 (two)
   * - ``cordic``
     - 1,774
     - 1,694
   * - ``record_out``
     - 1,216
     - 1,238
   * - ``unwrap``
     - 860
     - 820
   * - ``probe_hist`` / ``probe_hist_r32``
     - 499
     - 480
   * - ``sequencer``
     - 464
     - 463
   * - ``apb_bridge``
     - 364
     - 370
   * - ``apb_regs``
     - 281
     - 275
   * - ``rep_table``
     - 256
     - 257
   * - ``rx_in``
     - 119
     - 121
   * - ``probe_gen``
     - 110
     - 109
   * - Top's own (result input registers, reset, gates)
     - 377
     - 233
   * - Total
     - 12,910
     - 10,181

Only the peak searches, the result input registers and the segment
reader's per-partition parts scale with the partition count. The CORDIC,
unwrap, record walk, APB, table, probe and sequencer are nearly the same
size at 32 repeaters, so the top shrinks by 21% and not by half.

Against the estimate
--------------------

The plan's 14,000 own cells is a placed figure. Synthesis gives 10,033.
``lpc_top`` went from 12,761 synthesized to 17,477 placed in release 2.1,
731 of them spares (a factor of 1.37, or 1.31 without spares). By the same
factors the derivative would place about 13,200 cells plus its spares,
which agrees with the estimate. The plan should give 10,033 as the
synthesized figure, next to 12,761 for ``lpc_top``, and keep about 14,000
placed until the placement record gives the count.

Not run
-------

Equivalence of this netlist with its RTL, the sign-off early check on it,
synthesis in shift mode, and any timing with the partition's timing view
(``PART_VIEW_LIB`` was empty) or with a clock tree.

First placement
---------------

The netlist above was placed and routed with ``make route-r32`` over
release 2.1's routed partition (``runs/place_lpc_top_r32.rst`` and
``runs/route_lpc_top_r32.rst`` give the floorplan and the runs). The count
is taken on the second routed layout, with the clock tree, repair and hold
cells in and fill, decap and antenna cells left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_top`` (release 2.1)
     - ``lpc_top_r32``
   * - Synthesized standard cells
     - 12,761
     - 10,033
   * - Routed cells, spares included
     - 17,477
     - 13,921
   * - Spare cells
     - 731
     - 646
   * - Routed cells without spares
     - 16,746
     - 13,275
   * - Factor, routed without spares over synthesized
     - 1.31
     - 1.32
   * - Cell area routed (um2)
     - 313,185
     - 247,907

The derivative places 13,275 cells of its own, close to the 13,200 that
lpc_top's factor predicted and within the plan's estimate of about
14,000. With its spares it has 13,921, half of the sign-off ceiling of
28,000. The routed layout meets 7.8125 ns with +0.644 ns in the flow and
+0.602 ns in sign-off, against synthesis's estimate of +0.004 ns. The
repair after the clock tree sizes and buffers the paths on the layout's own
wires, which synthesis only estimates.
