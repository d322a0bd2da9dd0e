Release 4.0
===========

Release 4.0 is the next base of both products. It folds release 3.2's
clip flag into the RTL, model, main bench and specification, raises ``ID``
to revision 4, lays both tops out anew with their full spare sets, and
judges power on steady traffic. ``lpc_part`` keeps release 2.1's layout.

Run ``release-4.0``
-------------------

A clean clone of commit 845a39c in a folder beside the lock was given an
empty build folder and rebuilt with ``SIGNOFF_FLAGS=--release make
signoff``, started at 18:17 UTC on 2026-12-27. The run took 225
minutes, against release 3.1's 130, with development runs beside it
in its first 25 minutes. Each of the six sign-off runs took 22 to 37
minutes. It laid out all three levels, held the partition's DEF to
release 2.1's digest and both tops to the committed 4.0 digests, signed
off all six configurations with the release bars, ran the strict antenna
decks and the fold proofs beside them, then the own checks, the four-state
and scan runs of both products and ``make handoff``.

.. code-block:: text

   lpc_part: SIGNOFF PASS lpc_part: 31 passed; not applicable: frozen, rebuilt, levels
   lpc_part_g128: SIGNOFF PASS lpc_part_g128: 31 passed; not applicable: frozen, rebuilt, levels
   lpc_top: SIGNOFF PASS lpc_top: 32 passed; not applicable: frozen, rebuilt
   lpc_top_g128: SIGNOFF PASS lpc_top_g128: 32 passed; not applicable: frozen, rebuilt
   lpc_top_r32: SIGNOFF PASS lpc_top_r32: 32 passed; not applicable: frozen, rebuilt
   lpc_top_r32_g128: SIGNOFF PASS lpc_top_r32_g128: 32 passed; not applicable: frozen, rebuilt
   PASS  layout
   PASS  check-base-defs
   PASS  eco-base
   PASS  eco-base-r32
   PASS  lpc_part
   PASS  lpc_part_g128
   PASS  lpc_top
   PASS  lpc_top_g128
   PASS  lpc_top_r32
   PASS  lpc_top_r32_g128
   PASS  own-checks
   PASS  check-handoff-sdc
   PASS  sim-fourstate
   PASS  sim-fourstate-netlist
   PASS  sim-scan-part
   PASS  sim-scan-top
   PASS  sim-fourstate-r32
   PASS  sim-fourstate-netlist-r32
   PASS  sim-scan-r32
   PASS  handoff
   PASS  check-antenna-strict
   PASS  check-antenna-strict-r32
   PASS  check-fold
   signed off

The fold
--------

The RTL is release 3.2's patched RTL with the two ``ID`` lines changed
(``lpc_top``'s ``apb_regs.sv`` default and ``lpc_top_r32.sv``'s own
value). ``make check-fold`` proves each top's synthesized 4.0 RTL equal at
its ports to the patched 3.2 RTL and the reverse, with the 3.2 copy's
``ID`` line rewritten to the 4.0 value by one ``sed`` and the rewritten
file then compared with the checkout's byte for byte. Method, times and
bad cases are in the fold record (``runs/fold_4.0.rst``). In the run:

.. code-block:: text

   check-fold: lpc_top PASS (3.2 netlist against 4.0 RTL exit 0 in 5 s, 4.0 netlist against 3.2 RTL exit 0 in 6 s)
   check-fold: lpc_top_r32 PASS (3.2 netlist against 4.0 RTL exit 0 in 7 s, 4.0 netlist against 3.2 RTL exit 0 in 6 s)

The main bench against release 3.2's patched bench (``git archive
74cf372`` with that commit's ``eco/clip_flag.patch`` applied), in full:

.. code-block:: diff

   --- 3.2/tb/lpc_tb.sv
   +++ 4.0/tb/lpc_tb.sv
   @@ -1430,6 +1430,11 @@
        setup_epoch(1'b1, REPEATERS, 3, delays);
        first_cyc = sample_cyc[0];
    
   +    // Steady traffic begins with block 64, the first of the enabled
   +    // integrations; sign-off's power window runs from here to the end
   +    wait_sample(BLOCK * 64);
   +    $display("FIGURE steady_start_ns %0d", longint'($realtime));
   +
        // Integration 1 (blocks 64 to 66) starts every repeater afresh and
        // integration 2 (blocks 67 to 69) unwraps against it
        wait_sample(BLOCK * 68 + 240);
   --- 3.2/tb/lpc_ref_pkg.sv
   +++ 4.0/tb/lpc_ref_pkg.sv
   @@ -12,13 +12,13 @@
      localparam int REPEATERS = 32;
      localparam int SCAN_CHAINS = 12;
      localparam int MAX_DELAY = 130400;
   -  localparam logic [31:0] ID_VALUE = 32'h4C50_4313;
   +  localparam logic [31:0] ID_VALUE = 32'h4C50_4314;
      localparam logic [31:0] STATUS_RESET = 32'h0040_2000;
    `else
      localparam int REPEATERS = 64;
      localparam int SCAN_CHAINS = 20;
      localparam int MAX_DELAY = 261500;
   -  localparam logic [31:0] ID_VALUE = 32'h4C50_4303;
   +  localparam logic [31:0] ID_VALUE = 32'h4C50_4304;
      localparam logic [31:0] STATUS_RESET = 32'h0040_4000;
    `endif

The two ``ID_VALUE`` lines are the new revision. The workload's
``FIGURE steady_start_ns`` line is the power window's start, and the
``wait_sample(BLOCK * 64)`` before it waits for block 64's first sample so
that the figure is printed there. The workload's next wait is for a later
sample (``BLOCK * 68 + 240``), so the traffic, the checks and the run's
end are unchanged: the bench still gives 363,707 (derivative 363,631) cycles and 63 (31) span
records, as in release 3.2. The two comment lines and the blank line go
with it. No other line differs, and every clip-flag case of release 3.2
stays in the ``overrun`` and ``nrep`` runs of both products.

Layouts
-------

Both tops were synthesized from the folded RTL and laid out anew by the
committed floorplan, grid, clock, scan and repair scripts. The first
layout failed ``make check-spares`` on ``lpc_top`` with 13 faults, all of
one cell:

.. code-block:: text

   largest distance from the register logic to the nearest spare of each master: 171.8 um (plan's figure 120 um; 558 cells of u_apb_regs, u_apb_bridge, u_record_out, u_sequencer)
   register-logic cell u_sequencer.u_sample_gate.u_gate is 171.8 um from the nearest sg13g2_inv_2, over 120 um

The sequencer's sample clock gate sat at (2469.6, 279.7) um, 238 um south
of release 2.1's place, beside the spine that drives its enable. That was
the only script change of the release: ``lpc_top``'s spare grid gained the
group ``register_sample_gate`` at (2470, 280) um (plan, *Spare cells*),
which makes 44 groups and 748 spare cells. The derivative passed as it
stood. The second ``lpc_top`` layout passed:

.. list-table::
   :header-rows: 1

   * - Top
     - Groups, cells
     - Farthest from a row (250 um)
     - From the register logic (120 um)
   * - ``lpc_top``
     - 44, 748 (3.1: 43, 731)
     - 245.0 um
     - 110.3 um (3.1: 118.5)
   * - ``lpc_top_r32``
     - 38, 646
     - 236.4 um
     - 117.3 um (3.1: 114.0)

Outline, pins and pin order are the bases', and both LEFs differ from
release 3.2's only in the pins' antenna figures (abstract record of
release 4.0). The partition's DEF is release 2.1's, byte for byte, and
both tops now match the committed 4.0 digests (``eco/base_4.0.tsv``,
``eco/base_r32_4.0.tsv``), which a later metal-only change starts from:

.. code-block:: text

   check-base-defs: build/lpc_part/final.def is release 2.1's
   f9c04e3a9749b592187bf5a1024d06f72838dae7cfaa018c16599b47ec0cdd39  build/lpc_top/final.gds  5350391 records
   a65effeeffa05593defc9ef5494e559b8423f72c0b9eef53ebdb786c2feac05c  build/lpc_top/final.def
   2d6aa70eda53dd70a670d2de0057dc85523c5683b34f3aec0d3332a4501f32ef  build/lpc_top_r32/final.gds  4629291 records
   7b126068eb02c97e2f6faa0a9adb3ccc679f0e03cdcbca7903f75bde7878ca96  build/lpc_top_r32/final.def

Timing
------

Worst slack in sign-off (slow corner 1.08 V 125 C for setup, fast corner
for hold, both modes), in ns:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, 3.1
     - Setup, 3.2
     - Setup, 4.0
     - Hold, 3.1
     - Hold, 3.2
     - Hold, 4.0
   * - ``lpc_part``
     - +1.754
     - +1.754
     - +1.754
     - +0.043
     - +0.043
     - +0.043
   * - ``lpc_part_g128``
     - +0.886
     - +0.886
     - +0.886
     - +0.043
     - +0.043
     - +0.043
   * - ``lpc_top``
     - +1.267
     - +1.265
     - +1.410
     - +0.058
     - +0.059
     - +0.074
   * - ``lpc_top_g128``
     - +0.399
     - +0.397
     - +0.542
     - +0.058
     - +0.059
     - +0.074
   * - ``lpc_top_r32``
     - +1.470
     - +1.392
     - +1.435
     - +0.083
     - +0.083
     - +0.045
   * - ``lpc_top_r32_g128``
     - +0.602
     - +0.524
     - +0.568
     - +0.083
     - +0.083
     - +0.045

The partition did not change. ``lpc_top`` gained 0.14 ns of setup at both
grades and 0.016 ns of hold. The derivative lies between its two earlier
releases: setup +1.435 / +0.568 ns, 0.035 below 3.1 and 0.044 above
3.2, and hold +0.045, 0.038 ns below both. No margin fell by more than
0.05 ns against either release. Hold at the derivative is now as thin as
at the partition.

The derivative's worst path at 128 MHz is still the one that lost 0.078 ns
in 3.2: ``m_axis_tready`` into record_out's beat register
(``u_record_out.beat_rep[6]``), now at +0.568 ns at 128 MHz and
+1.435 ns at 115.2 MHz, against +0.602 in 3.1 and +0.524 in 3.2. The
resynthesized top has no change's extra load on record_out's start OR.

Power
-----

Every configuration's power is now sign-off's over steady traffic, from
``steady_start_ns`` (block 64, 2,844,848 ns at 115.2 MHz) to the end of
the run, 36,027 of 363,707 cycles. The whole-run figure is ``make
power-whole``'s (power record of release 4.0, which also gives the window's
activity and the supply table):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Steady 4.0 (mW)
     - Whole run 4.0
     - 3.1 / 3.2 (whole run)
     - Goal
     - Margin
   * - ``lpc_part`` / ``_g128``
     - 21.746 / 24.182
     - 20.644 / 22.902
     - 20.644 / 22.902
     -
     -
   * - ``lpc_top`` / ``_g128``
     - 94.263 / 104.780
     - 89.384 / 99.144
     - 89.352 / 99.106, 89.414 / 99.175
     - 100.0 / 111.0
     - 5.7% / 5.6%
   * - ``lpc_top_r32`` / ``_g128``
     - 49.499 / 55.015
     - 47.133 / 52.272
     - 46.990 / 52.113, 47.035 / 52.163
     - 50.0 / 55.5
     - 1.0% / 0.9%

Every goal is met on steady traffic. The derivative keeps about 1%, 0.50
and 0.49 mW. Every pin has activity in the window (100% of the pins, the
sign-off bar is 95%).

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches, 3.1
     - 3.2
     - 4.0
     - Mutants all / control, 3.1
     - 3.2
     - 4.0
   * - ``lpc_part``
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 96.7% / 95%
     - 96.7% / 95%
     - 96.7% / 95%
   * - ``lpc_top``
     - 99.4% / 99.0%
     - 99.4% / 99.0%
     - 99.4% / 99.0%
     - 100% / 85%
     - 100% / 85%
     - 100% / 85%
   * - ``lpc_top_r32``
     - 99.4% / 98.6%
     - 99.4% / 98.6%
     - 99.4% / 98.6%
     - 96.7% / 85%
     - 96.7% / 85%
     - 96.7% / 85%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Own check
     - ``lpc_top``
     - ``lpc_top_r32``
   * - Flat timing, setup 8.68 / 7.8125 ns, hold; shift setup / hold
     - +1.358 / +0.490, +0.043; +6.345 / +0.089 ns
     - +1.498 / +0.631, +0.043; +6.503 / +0.047 ns
   * - IR drop with the partition, VDD, 115.2 / 128 MHz (3%)
     - 0.062% / 0.069%
     - 0.052% / 0.058%
   * - Current density, worst, 115.2 / 128 MHz (estimate, 1)
     - grid 0.31 / 0.34, nets 0.42 / 0.47
     - grid 0.30 / 0.33, nets 0.24 / 0.27
   * - Hold buffers (10%)
     - 747 cells, 2.88%
     - 441 cells, 2.02%
   * - Cells outside the approved list
     - 0 of 104,176
     - 0 of 79,628
   * - Spares
     - 0 faults
     - 0 faults
   * - Strict antenna
     - no marker in 31 rules
     - no marker in 31 rules
   * - Channels, TopMetal2, clock gates, proofs
     - pass (20.16 um widest channel; 65 gates)
     - pass (no facing partitions; 39 gates)
   * - Four-state, netlist four-state, scan
     - pass
     - pass

The partition's utilization is 52.6%, its hold buffers 0.87% and its
spares without fault, as in release 2.1. Flat timing reads 0.05 ns less
setup than ``lpc_top``'s own sign-off at both grades. Its worst path runs
from a lag register in ``u_part1`` to ``scan_out[6]`` in the functional
mode. The top's own IR
drop fell from 0.085% (1.025 mV) in releases 3.1 and 3.2 to 0.031%
(0.377 mV): its worst point moved from (2199, 450) um to (2449, 609) um, and the cause was not traced further.

Not run or open
---------------

- Idle power (``make power-idle``) was not taken again on the 4.0
  layouts. The README gives release 3.0's idle figures, marked as such.
- The fold proofs compare synthesized netlists of the two RTLs, with the
  partition as a black box, registers free and no check of glitches or
  crossings (fold record of release 4.0).
- The flags of two integrations kept by sequence parity rest on the timing
  argument of release 3.2, covered by the bench at one-block integrations
  and not proved.
- Sign-off counts each of the derivative's partitions at ``lpc_part``'s own
  run, which is ``u_part0`` on ``lpc_top``'s workload, about 0.4 mW more
  than the derivative's own traffic gives (power record of release 4.0).
  With that, the derivative keeps 1.0% and 0.9% under its goals.
- The derivative's hold margin (+0.045 ns) is now as thin as the
  partition's (+0.043 ns).
- The development sign-off runs of ``lpc_top`` and ``lpc_top_r32`` at
  115.2 MHz were stopped in their faults step to free the machine for this
  run, and those of the 128 MHz grade were replaced by ``--only`` runs for
  the record rows, so the faults of both tops were first seen in this run.
- ``make power-supply`` ran after the run on its build, from the run's
  sign-off reports (3.5 minutes): fast-corner current on steady traffic
  87.49 / 97.25 mA for ``lpc_top`` and 45.94 / 51.07 mA for the
  derivative at 115.2 / 128 MHz. ``make power-supply-partitions`` was not
  run on the release build (power record of release 4.0 has its
  development figures).
- The tops' own IR drop and grid current density fell by about half
  against releases 3.1 and 3.2 with the new layouts, and the cause was not
  traced.
- CI was not timed alone in this session.
