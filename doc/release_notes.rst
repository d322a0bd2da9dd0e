ALAMOSA-LPC release notes
=========================

Every release of the block is one commit, rebuilt from a clean clone into
an empty build folder with ``SIGNOFF_FLAGS=--release make signoff`` and
signed off with the release bars in that run. The 1.x releases are the
64-repeater block ``lpc_top`` at 115.2 MHz. Release 2.0 added the 128 MHz
grade on one new layout, release 2.1 cut its power on another, and
release 3.0 added the 32-repeater derivative ``lpc_top_r32`` beside it.
Release 3.2 changed both tops in their signal metals only, and release
4.0 folds that change into the sources and lays both tops out anew. The
partition of both products is still release 2.1's layout. Main builds
release 4.0, and every earlier release is built at its own commit, as its
section says. The run record of each release is ``runs/release_X.Y.rst``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Change
     - Built today
   * - 4.0
     - 845a39c
     - ``release-4.0``
     - clip flag folded into the RTL, ``ID`` revision 4, both tops laid
       out anew, power over steady traffic
     - on main, ``make signoff``
   * - 3.2
     - 74cf372
     - ``release-3.2``
     - metal-only change on both tops: clip flag, ``ID`` revision 3
     - at its commit, ``make signoff``
   * - 3.1
     - afb3553
     - ``release-3.1``
     - current density and supply figures, no layout change
     - at its commit, ``make signoff``
   * - 3.0
     - 5c404ac
     - ``release-3.0``
     - 32-repeater derivative ``lpc_top_r32``
     - at its commit, ``make signoff``
   * - 2.1
     - 38fe08c
     - ``release-2.1``
     - power: clock gates, slower tree leaves
     - the partition on main (``make check-base-defs``), the top at its
       commit, ``make layout``
   * - 2.0
     - 75a4817
     - ``release-2.0``
     - 128 MHz grade on a new base layout
     - at its commit, ``make layout``, rebuilt once
   * - 1.2
     - b671c20
     - ``release-1.2``
     - metal-only change: ``OVERRUN`` clear, ``ID`` revision 2
     - at its commit, ``make layout`` and ``make eco``, rebuilt once
   * - 1.1
     - 272d349
     - ``release-1.1``
     - spare cells on the base layers
     - at b671c20, ``make layout``
   * - 1.0
     - 47a99a1
     - ``release-1``
     - first signed-off release
     - at its commit, ``make layout``, not tried again

Release 4.0
-----------

Release 4.0 is the next base of both products. It folds release 3.2's
clip flag (header bit [7]) into the committed RTL, model, main bench and
tests, where release 3.2 made it on spare cells, and raises ``ID`` to
revision 4 (0x4C504304 for ``lpc_top``, 0x4C504314 for ``lpc_top_r32``),
which adds no function to revision 3 (implementation plan, sections
*Spare cells*, *Metal-only changes* and *Power figures*; review rows F1 to
F5).

- ``eco/clip_flag.patch`` was applied as it stands. The folded sources
  differ from release 3.2's patched copy only in the ``ID`` values and
  the workload's ``steady_start_ns`` line, and ``make check-fold`` proves
  each top's folded RTL equal to release 3.2's. The clip flag's three
  faults join both tops' fault lists.
- Both tops are resynthesized from the folded RTL and laid out anew with
  the committed scripts and their full spare set, so the device layers
  and Metal1 to Metal5 with their vias are new on both tops, while
  TopVia1 to TopMetal2, which carry only the supply grid, stay release
  3.2's. The outline, the pins and the pin order
  (``flow/*/pins.txt``) are those of the bases. ``lpc_part`` is release
  2.1's layout byte for byte (DEF ``a3251b34...``, ``make
  check-base-defs``). For the chip, each LEF keeps its size, pins, pin
  shapes, order and obstructions with new antenna figures, and the timing
  views keep their arcs with new timing (integration notes, *Release
  4.0: new layouts of both blocks*; run record *Abstracts and timing views of release 4.0 against
  release 3.2*).
- ``lpc_top``'s spare grid gains the group ``register_sample_gate``,
  because the first 4.0 layout put the sequencer's sample clock gate
  172 um from the nearest inverter, against the register logic's 120 um.
  ``lpc_top`` has 44 groups and 748 spare cells, the derivative 38 and
  646.
- Sign-off power is taken over steady traffic, from the workload's
  ``FIGURE steady_start_ns`` at the first block of integration 1 to the
  end of the run. The locked goals are unchanged (100.0 / 111.0 mW and
  50.0 / 55.5 mW) and now judge the enabled integrations.
- Release 3.2's change and its four ``*_eco`` configurations leave main,
  since 74cf372 builds them. ``make eco``, ``make eco-base`` and ``make
  eco-base-r32`` check release 4.0's bases against ``eco/base_4.0.tsv``
  and ``eco/base_r32_4.0.tsv``, and a changed top's summary reads its
  global route overflow from the congestion report, where it used to
  read the via count.

Run ``release-4.0`` at commit 845a39c gave SIGNOFF PASS with the release
bars on all six configurations, with every own check, the fold proofs and
the hand-off, in 225 minutes. At 115.2 / 128 MHz ``lpc_top`` has +1.410 /
+0.542 ns of setup slack and +0.074 ns of hold and draws 94.26 / 104.78 mW
on steady traffic; the derivative has +1.435 / +0.568 ns and +0.045 ns and
draws 49.50 / 55.02 mW (run record *Release 4.0*). Main builds release 4.0
as it stands:

.. code-block:: sh

   SIGNOFF_FLAGS=--release make signoff

Release 3.2
-----------

Release 3.2 sets header bit [7] to the integration's clip flag and raises
``ID`` to revision 3 (0x4C504303 and 0x4C504313), as a metal-only change
named ``clip_flag`` on both products. The RTL, bench and model change is
``eco/clip_flag.patch``, which ``make eco`` applies to a copy, so the
committed sources of that release still build the bases. Each top took 46 spares, three of them
flip-flops that stay in their scan chains, and changes Metal2 to Metal5
and Via1 to Via4. Run ``release-3.2`` at 74cf372 rebuilt both bases byte
for byte, made the change on each and gave SIGNOFF PASS with the release
bars on ``lpc_part``, ``lpc_part_g128`` and the four changed tops, with
every own check on both changed tops. The base tops stand on run
``release-3.1``. At 128 MHz the changed tops have +0.397 and +0.524 ns of
setup slack and draw 99.18 and 52.16 mW (run records *Metal-only change
clip_flag on both products* and *Release 3.2*).

Main no longer builds release 3.2, because release 4.0 folds the change
into the sources and lays both tops out anew. Commit 74cf372 holds the
change, its four configurations and the digests of both bases, and its
``make signoff`` is the release run: it lays out all three levels,
checks both bases, makes the change on each and signs off. Its locked
limits are the lock's today, file for file, so its ``lock`` check should
pass as in run ``release-3.2``. That was compared file by file and not
run.

.. code-block:: sh

   git checkout 74cf372
   SIGNOFF_FLAGS=--release make signoff

Release 3.1
-----------

Release 3.1 measures what a chip team needs before it puts the block into
25 years of service: the current density of every level and the
worst-case supply current (implementation plan, section *Current density
and supply*; review rows E1 to E3). No function, pin, outline, limit or
mask changed.

- ``make check-em`` solves the supply grid of every level at both grades
  at the fast corner with the workload's power, and holds every wire
  piece and via to the kit's DC limits derated to 25 years at 125 C. It
  also judges the SRAMs' supply vias, the TopVia2 vias into each
  partition, every pin and strap fed at one point, the clock nets and the
  500 nets of most switched charge. The first strap bound failed
  ``lpc_top_g128`` at 1.03, because the solver drew each partition's
  current at the middles of its pins. Drawn along the pins, as in
  silicon, that strap is at 0.22 (``runs/em_3.1.rst``).
- ``make power-supply`` and ``make power-supply-partitions`` give the
  supply current of every level and block at three corners, and each
  partition instance from its own activity in netlist runs of both tops
  (``runs/power_3.1.rst``).
- The main bench drives its inputs at the falling edge of ``clk`` in one
  process per cycle, so ``lpc_top``'s eleven runs take 31.0 s of
  processor time in place of 38.1 s under one load.
- The derivative's survivor ``u_part0.res_last`` without its reset is
  proved invisible at the peak search's outputs (``make check-proofs``),
  with a sign-off fault that the proof must fail.
- ``make eco-base-r32`` holds the derivative's routed DEF and GDS to
  release 3.0's digests (``eco/base_r32_3.0.tsv``).

Run ``release-3.1`` took 130 minutes and gave SIGNOFF PASS on all six
configurations, with every own check passing and every routed DEF equal
to its release's. The worst current density is 0.75 of the derated limit
(``lpc_top``, 128 MHz), an estimate that rests on an assumed derating. In
steady traffic at the fast corner and 128 MHz the 64-repeater block draws
97.8 mA and the derivative 50.6 mA. At the typical corner in steady
traffic the whole blocks draw 94.7 / 105.2 mW and 49.0 / 54.4 mW, under
their goals of 100.0 / 111.0 and 50.0 / 55.5 mW. CI passed on 176f31a in
15 minutes and on e00a446, the release records, in 13 minutes (23 passed,
0 failed each time).

Release 3.1 changed no layout, so its three routed DEFs are release
2.1's and release 3.0's. Main builds only the partition among them, since
release 4.0 lays both tops out anew. At afb3553, ``make signoff`` is the
release run, whose ``make check-base-defs``, ``make eco-base`` and ``make
eco-base-r32`` hold the layouts to those releases' digests. Its locked
limits are the lock's today, file for file, so its ``lock`` check should
pass. That was compared file by file and not run.

.. code-block:: sh

   git checkout afb3553
   SIGNOFF_FLAGS=--release make signoff

Release 3.0
-----------

Release 3.0 adds ``lpc_top_r32``, a 32-repeater block for regional cables
with two partitions, 11 SRAMs and a 65,536-chip history, beside the
64-repeater block, which stays release 2.1's (implementation plan,
section *32-repeater derivative*; review rows D1 to D3).

- The top units of both products took parameters (partition count,
  repeater count, history address width, ``NREP``'s reset and bound,
  ``ID``, delay cap) only where ``lpc_top``'s synthesized netlist stayed byte-identical to
  release 2.1's. The history packer and its SRAM wrapper could not,
  because choosing the macro in a generate block renamed ``lpc_top``'s
  SRAM instances, so the derivative has its own ``probe_hist_r32`` and
  ``lpc_sram_hist_r32``.
- The derivative is 3,300.00 x 1,135.10 um, with ``u_part0`` mirrored
  west and ``u_part1`` east of a 1,208 um hub. The four 256x64 history
  SRAMs stand as two facing pairs across 81.6 um read channels, with
  passages of 218.8 and 120.3 um from the north pins to the spine
  (``runs/place_lpc_top_r32.rst``, ``runs/route_lpc_top_r32.rst``). Its
  first synthesis gave 10,033 cells against ``lpc_top``'s 12,761
  (``runs/r32_first.rst``), and the layout has 13,921 placed cells of its
  own, 646 of them spare.
- Software tells the products apart by ``ID`` (0x4C504302 for
  ``lpc_top``, 0x4C504312 for the derivative). The derivative's ``NREP``
  takes 1 to 32 and resets to 32, and its delay cap is 130,400 samples.
- One testbench serves both tops. The define ``LPC_R32`` chooses the top,
  the repeater range, the reset values, the chain count and the clear
  length. The derivative's runs show 31 span records, counts of 33 and 64
  refused, ``NREP`` resetting to 32, repeaters 32 to 63 refused and the
  cap of 130,400 accepted with 130,401 refused.
- Release 2.1's open tests were answered: six runs start from a random
  register state, a scan run holds ``scan_mode`` high in three windows of
  an integration, and unwrap's ``SUM`` match mutant is proved equal at the
  ports. The partition's sign-off bench runs all eleven runs of the main
  bench.

RTL freeze is at 28443f9. Run ``release-3.0`` took 146 minutes and gave
SIGNOFF PASS on all six configurations. ``make handoff`` wrote 70 views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpc_top_r32`` / ``_g128``
   * - Power of the whole block on the workload (goal)
     - 46.99 / 52.14 mW (50.0 / 55.5 mW)
   * - Setup slack at the slow corner, hold slack at the fast corner
     - +1.470 / +0.602 ns, +0.083 ns
   * - Outline (goal)
     - 3,745,830 um2 (3,746,000 um2)
   * - Span records, coverage, mutants at the release draw
     - 31, 99.4% / 98.6%, 96.7% / 85%

CI passed on 5c404ac in 18 minutes and on de0b464 in 15 minutes (23
passed, 0 failed each time). Up to release 3.2 main rebuilt the
derivative's routed DEF and GDS byte for byte, checked against
``eco/base_r32_3.0.tsv``, and that layout was the base of release 3.2's
change. Release 4.0 lays the derivative out anew, so release 3.0 is built
at 5c404ac, whose ``make signoff`` is the release run. Its locked limits
are the lock's today, file for file, so its ``lock`` check should pass.
That was compared file by file and not run.

.. code-block:: sh

   git checkout 5c404ac
   SIGNOFF_FLAGS=--release make signoff

Release 2.1
-----------

Release 2.1 answers the chip's power plan, which gives each block
100.0 mW at 115.2 MHz and 111.0 mW at 128 MHz. It is a drop-in
replacement for release 2.0 with a new base layout of both levels.

- Release 2.0's power was first split by group, unit and register
  (``make power-breakdown``, ``runs/power_2.1.rst``). Register clock pins
  and clock trees were 85 of the 112 mW, and most of those registers held
  their value.
- Clock gates: seven in each partition besides the lag bank's four, and
  twenty at the top besides the segment reader's one, each open while
  ``scan_en`` is high and while its level is in reset. ``make
  check-gating`` counts every gate's pulses on the workload against the
  specification's table.
- The trees' leaves aim at 130 ps of slew at the slow corner in place of
  the builder's own 84 ps. The partition's tree fell from 4.52 to
  3.89 mW. Power recovery off the critical paths saved 5 uW and was not
  kept.
- The top has 43 spare groups in place of 34.

RTL freeze is at 85470a2, with the gates' reset handling added at
e2e95b8.

.. list-table::
   :header-rows: 1

   * - Run
     - ``lpc_part``, 115.2 / 128 MHz
     - Top's own cells
     - Whole block
   * - ``release-2.0``
     - 23.87 / 26.49 mW
     - 16.44 / 18.23 mW
     - 111.9 / 124.2 mW
   * - ``power-a2``, clock gates
     - 21.18 / 23.50 mW
     - 7.89 / 8.74 mW
     - 92.6 / 102.8 mW
   * - ``power-a3``, tree leaves at 130 ps
     - 20.51 / 22.77 mW
     - 6.92 / 7.66 mW
     - 89.0 / 98.7 mW
   * - ``release-2.1``
     - 20.64 / 22.91 mW
     - 6.78 / 7.50 mW
     - 89.4 / 99.2 mW

Run ``release-2.1`` took 75 minutes and gave SIGNOFF PASS on ``lpc_part``,
``lpc_part_g128``, ``lpc_top`` and ``lpc_top_g128``. Setup slack at the
slow corner is +1.754 / +0.886 ns in the partition and +1.267 / +0.399 ns
at the top, hold slack at the fast corner +0.043 and +0.058 ns. ``make
handoff`` wrote 48 views.

Main still rebuilds the partition's routed DEF byte for byte, and ``make
check-base-defs`` holds it to ``eco/defs_2.1.tsv``. The top was rebuilt
byte for byte up to release 3.2, whose commit 74cf372 still does so and
checks it against ``eco/base_2.1.tsv``. The same layouts were signed off
again in runs ``release-3.0`` and ``release-3.1``. Release 4.0 lays the
top out anew, so main no longer builds release 2.1's top. At 38fe08c,
``make layout`` and ``make handoff`` build both levels and their views.
The sign-off command's ``lock`` check would fail there, because that
commit has no copy of the derivative's locked limits. This was read from
the lock's rule and not run.

.. code-block:: sh

   git checkout 38fe08c
   make layout
   make handoff

Release 2.0
-----------

Release 2.0 is one layout sold in two speed grades, 115.2 MHz for a
5.76 MS/s front-end and 128 MHz for a 6.4 MS/s front-end, built against
the 128 MHz constraints (implementation plan, section *Speed grades*;
``runs/speed_2.0.rst``). Both run at 20 cycles a sample. The delay cap of
261,500 samples gives a reach of about 4,630 km at 115.2 MHz and
4,170 km at 128 MHz. Release 1.2's
``OVERRUN`` clear was folded into the RTL at cf900ea, so the function is
release 1.2's and every mask is new. The top's spare plan gained groups
near the register file, ``record_out`` and the sequencer.

Run ``release-2.0`` took 141 minutes and gave SIGNOFF PASS on
``lpc_part``, ``lpc_part_g128``, ``lpc_top`` and ``lpc_top_g128``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz
   * - Setup slack at the slow corner, ``lpc_part`` / ``lpc_top``
     - +1.744 / +1.628 ns
     - +0.877 / +0.760 ns
   * - Hold slack at the fast corner, ``lpc_part`` / ``lpc_top``
     - +0.049 / +0.020 ns
     - +0.049 / +0.020 ns
   * - Power of the whole block on the workload
     - 111.9 mW
     - 124.2 mW

Main no longer builds release 2.0's layouts. They were rebuilt once at
75a4817 in run ``rebuild-2.0``, with routed DEFs byte-identical to the
release run's and hand-off views equal but for stream dates
(``runs/rebuild_2.0.rst``). ``make signoff`` at that commit now fails the
``lock`` check, because the lock holds release 2.1's power goals, which
111.9 and 124.2 mW would not meet anyway.

.. code-block:: sh

   git checkout 75a4817
   make layout
   make handoff

Release 1.2
-----------

Release 1.2 makes a write to ``OVERRUN`` clear the overrun count and
raises ``ID`` to revision 2 (0x4C504302). It is a metal-only change of
release 1.1's routed top, beside release 1.1's partition, made with 37
spare cells for 27 nets (``runs/rtl_1.2.rst``, ``runs/eco_1.2.rst``). It
rerouted 86 nets and changed Metal2 to Metal5 and Via1 to Via4. No cell
was added, removed, resized or moved, and no base layer changed.

Run ``release-1.2`` took 35 minutes and gave SIGNOFF PASS on ``lpc_part``
and on the changed top ``lpc_top_eco``, whose frozen check found the base
layers, clock tree, ports, pins, outline and TopVia1 to TopMetal2
unchanged. The top's setup slack is
+1.253 ns and its hold slack +0.021 ns. The worst paths through the change
have +2.483 ns of setup and +0.315 ns of hold slack.

Main no longer builds release 1.1's top or the change on it, because
release 2.0 folded the change into the sources and laid a new base. The
layouts and views still build at b671c20 and were shown byte-identical to
the release run's, but for stream dates and the change list's verdict
line, in run ``rebuild-1.2`` (``runs/rebuild_1.2.rst``). ``make signoff``
at that commit now fails the ``lock`` check, because the lock holds later
bench and limits.

.. code-block:: sh

   git checkout b671c20
   make layout
   make eco
   make handoff
   signoff run signoff/lpc_top_eco.toml --only frozen
   make handoff TOP_BUILD=lpc_top_eco

Release 1.1
-----------

Release 1.1 places spare cells on the base layers of both levels: 20
groups of 340 cells in the partition and 23 groups of 391 cells at the
top, each with its own tie cells (``runs/spares.rst``). The hand-off lists
every spare with its master, place and nets.

Run ``release-1.1`` took 32 minutes and gave SIGNOFF PASS on ``lpc_part``
and ``lpc_top``. The top's setup slack fell from +1.515 to +1.252 ns and
its hold slack from +0.027 to +0.022 ns, with hold buffers at 2.68% of its
cell area. The whole block drew 114.0 mW on the workload.

Main no longer builds release 1.1's layouts. ``make layout`` at b671c20,
release 1.2's commit, rebuilds its partition and top, and ``make eco``
there checks the top against release 1.1's digests.

Release 1.0
-----------

Release 1.0 is the first signed-off release: ``lpc_part`` and ``lpc_top``
at 115.2 MHz, without spare cells.

Run ``release-1`` took 36 minutes and gave SIGNOFF PASS on both levels.
Setup slack at the slow corner was +1.378 ns in the partition and
+1.515 ns at the top, hold slack +0.030 and +0.027 ns. The partition had
16,975 placed cells and drew 24.9 mW. At the release draw six mutants
survived that only the scan-mode benches catch, besides two that no legal
input can show. A scan run with a watch
inside the SRAM macros was tried in run ``release-2`` and failed the
``design`` check, which does not let a bench reach inside the design, so
it was taken out again.

Main no longer builds release 1.0's layouts. At 47a99a1, ``make layout``
and ``make handoff`` are the targets that built them, but they have not
been run there again. ``make signoff`` at that commit would fail the
``lock`` check, because the lock holds later limits and the 128 MHz and
derivative configurations. This was read from the lock's rule and not
run.

.. code-block:: sh

   git checkout 47a99a1
   make layout
   make handoff
