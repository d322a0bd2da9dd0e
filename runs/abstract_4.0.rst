Abstracts and timing views of release 4.0 against release 3.2
=============================================================

Release 4.0 lays both tops out anew from the folded RTL, on the floorplan,
pins and pin order of release 3.2's bases. The chip places each top by its
LEF and times it by its Liberty, so we compared the 4.0 views of
both tops with the views that release 3.2 handed over, to tell the chip
what it must take again.

Views compared
--------------

Release 3.2's views are those of run ``release-3.2``, written from the
changed tops (``build/lpc_top_eco/views/`` and
``build/lpc_top_r32_eco/views/``). Each changed top's LEF is byte for byte
its base's, as the hand-off found then, so the comparison holds against
either.

``make layout`` writes no views of the tops, so the 4.0 layouts had
none yet. We wrote them with the project's own targets in a clone of
83e3725 with a build folder of its own, from copies of the routed
databases of those layouts (``6_final.odb``, ``6_final.gds`` and the final
DEF). Only the extraction and the view sessions ran:

.. code-block:: sh

   make LAYOUT_THREADS=4 -o $PWD/build/lpc_top_r32/flow/results/ihp-sg13g2/lpc_top_r32/base/6_final.gds \
       -o build/lpc_top_r32/final.def build/lpc_top_r32/views/lpc_top_r32.lef
   make LAYOUT_THREADS=4 -o $PWD/build/lpc_top/flow/results/ihp-sg13g2/lpc_top/base/6_final.gds \
       -o build/lpc_top/final.def build/lpc_top/views/lpc_top.lef

.. list-table::
   :header-rows: 1

   * - Top
     - Layout (final DEF, SHA-256)
     - Spare groups
   * - ``lpc_top_r32``
     - ``7b126068...``, the layout of ``eco/base_r32_4.0.tsv``
     - 38
   * - ``lpc_top``
     - ``a65effee...``, the layout of ``eco/base_4.0.tsv``, with the new
       group ``register_sample_gate``
     - 44

These are the layouts whose digests the 4.0 base files hold. The release
run's views come from its own rebuild of them, so they must be compared
again with the same commands (below), and they should come out the same
if the routed DEFs do.

Then, for each top, with release 3.2's view first:

.. code-block:: sh

   scripts/handoff/abstract_diff.py lef REL32/lpc_top_r32.lef REL40/lpc_top_r32.lef
   scripts/handoff/abstract_diff.py lib REL32/lpc_top_r32_slow.lib REL40/lpc_top_r32_slow.lib --top 400

The ``lef`` comparison reads both abstracts statement by statement and
judges the header, the macro's name, class, foreign, origin and size, the
pin set, the order of the pins in the file, each pin's direction and use,
each pin's port shapes with their layers, the layers of pins and
obstructions, the obstructions and the pins' antenna figures. It fails
when anything other than the obstructions and the antenna figures
differs, and ends with an error on a statement that it does not know, on a
block that is never closed or on a missing file. The ``lib`` comparison
reads every timing table of both slow views at 0.0966 ns of transition and
0.0468 pF of load, points that both views' grids hold, and lists the arcs
that moved most. It fails on an arc that only one view has.

Abstracts
---------

Both LEFs are unchanged apart from the pins' antenna figures:

.. code-block:: text

   # lpc_top_r32.lef (3.2) against lpc_top_r32.lef (4.0)
   header         same
   macro          same
   outline        same
   pins           same
   order          same
   pin kinds      same
   pin shapes     same
   layers         same
   obstructions   same
   antenna        differs
       143 of 175 pins
       ANTENNAMAXAREACAR Metal5: largest change on scan_in[6], 28.564728 / 839.343340
       ANTENNAPARTIALMETALAREA Metal4: largest change on scan_in[6], 194.108900 / 0.851900
   PASS  abstract lpc_top_r32: only obstructions, antenna may differ

   # lpc_top.lef (3.2) against lpc_top.lef (4.0)
   ...
   antenna        differs
       166 of 191 pins
       ANTENNAMAXAREACAR Metal5: largest change on scan_in[4], 69.622378 / 1103.700751
       ANTENNAPARTIALMETALAREA Metal4: largest change on scan_in[13], 196.403900 / 2.783900
   PASS  abstract lpc_top: only obstructions, antenna may differ

So the size (5,675.52 x 1,135.10 um and 3,300.00 x 1,135.10 um), the 191
and 175 pins, their Metal4 shapes and places, their order and the layers
are release 3.2's. The obstructions are release 3.2's too, since the
abstract obstructs each of the seven layers from Metal1 to TopMetal2 over
the whole outline. The antenna figures differ on most pins, because the
wires inside that reach each pin are new. On many pins the internal wire
moved between Metal4 and Metal5, and some pins gained or lost an antenna
diode. For example, ``scan_in[6]`` of the derivative had 194.1 um2 of
Metal4 and no diode, and now has 0.85 um2 of Metal4, 5.15 um2 of Metal5
and a diode (``ANTENNADIFFAREA 2.015400``). The largest cumulative area
ratios, 839 and 1,104 on Metal5 (``scan_in[6]`` of the derivative and
``scan_in[4]`` of ``lpc_top``), are on such pins with a diode. A chip
router that checks antennas at the block's pins must read the 4.0 LEF.

Timing views
------------

Every arc of release 3.2's slow views is in release 4.0's and none is new
(626 arcs in the derivative, 690 in ``lpc_top``). Most moved, as a new
layout's do: 330 of the derivative's arcs and 482 of ``lpc_top``'s by more
than 0.1 ns. The ones that moved most, in ns at the slow corner, late
arcs (rise or fall, whichever moved more):

.. list-table::
   :header-rows: 1

   * - Top
     - Arc
     - 3.2
     - 4.0
     - Change
   * - ``lpc_top_r32``
     - ``clk`` to ``m_axis_tvalid``, rise
     - 3.472
     - 2.708
     - -0.763
   * - ``lpc_top_r32``
     - ``clk`` to ``probe_chip``, rise
     - 3.343
     - 2.748
     - -0.595
   * - ``lpc_top_r32``
     - setup of ``apb_paddr[9]`` to ``pclk``, fall
     - 1.685
     - 1.054
     - -0.631
   * - ``lpc_top_r32``
     - hold of ``apb_paddr[1]`` to ``pclk``, rise
     - 1.134
     - 1.615
     - +0.482
   * - ``lpc_top_r32``
     - ``clk`` minimum period
     - 6.632
     - 7.181
     - +0.550
   * - ``lpc_top_r32``
     - ``clk`` insertion delay, late rise
     - 2.274
     - 2.411
     - +0.137
   * - ``lpc_top``
     - ``clk`` to ``scan_out[4]``, fall
     - 3.841
     - 4.618
     - +0.777
   * - ``lpc_top``
     - ``clk`` to ``m_axis_tdata[22]``, rise
     - 3.848
     - 3.073
     - -0.775
   * - ``lpc_top``
     - setup of ``scan_in[7]`` to ``clk``, rise
     - -0.488
     - -1.229
     - -0.740
   * - ``lpc_top``
     - hold of ``scan_in[7]`` to ``clk``, rise
     - 0.855
     - 1.670
     - +0.815
   * - ``lpc_top``
     - ``clk`` minimum period
     - 7.417
     - 6.997
     - -0.420
   * - ``lpc_top``
     - ``clk`` insertion delay, late rise
     - 2.523
     - 2.868
     - +0.345

The largest moves are at the ports whose last or first register now sits
elsewhere: the AXI4-Stream outputs and ``probe_chip`` of the derivative
leave about 0.6 to 0.8 ns earlier, ``lpc_top``'s scan outputs about 0.75 ns
later, and the hold of ``lpc_top``'s ``scan_in[4]`` and ``scan_in[7]``
grew by about 0.7 to 0.8 ns. The ``clk`` insertion delay of ``lpc_top``
grew by about 0.35 ns, which the chip's clock balancing must take. The
views' minimum ``clk`` period stays under 7.8125 ns on both tops. These
are views of the functional mode at 128 MHz, as the hand-off writes them.
The chip must time each top with the 4.0 views and constraints, and none
of the figures above is a sign-off figure.

Layout layers
-------------

The GDS of each 4.0 layout was compared with release 3.2's changed
top layer by layer, as the hand-off of a metal-only change compares them,
with four threads:

.. code-block:: sh

   $PYTHON_EXE scripts/handoff/mask_diff.py --layers $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
       --threads 4 --before REL32/final.gds --after REL40/final.gds --out lpc_top_r32_masks.tsv

Its verdict is a failure on both tops, as it must be for a new layout,
since it allows only the signal metals to change:

.. code-block:: text

   mask_diff: 38 layers, 19 alike by hierarchy, 19 XORed with 4 threads; 7 s to read, 219 s in all
   mask_diff: masks to order: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   FAIL  mask_diff: base layers changed: Activ.drawing (1/0), GatPoly.drawing (5/0), Cont.drawing (6/0), pSD.drawing (14/0), NWell.drawing (31/0), TEXT.drawing (63/0), Recog.diode (99/31)

``lpc_top`` gave the same lists (361 s). On both tops the drawn layers
``Activ``, ``GatPoly``, ``Cont``, ``pSD``, ``NWell``, Metal1 to Metal5 and
Via1 to Via4 changed, 14 in all, with the labels and the diode
recognition layer. TopVia1, TopMetal1, TopVia2 and TopMetal2, the supply
grid, are the same as release 3.2's, and so are the SRAM and digital
boundary marks.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``lpc_top_r32``, area in one layout only (um2)
     - ``lpc_top``, area in one layout only (um2)
   * - ``Activ``
     - 148,462
     - 194,651
   * - ``GatPoly``
     - 147,260
     - 190,948
   * - Metal1
     - 114,391
     - 148,513
   * - Metal3
     - 88,092
     - 136,134
   * - Metal5
     - 68,264
     - 111,856
   * - TopMetal1, TopMetal2
     - 0
     - 0

Not compared
------------

The typical and fast views, the SPEF files and the netlists, which are new
with every layout. The release run's own views, which did not exist yet
(they come from the release run's own rebuild of these layouts).
``flow/*/pins.txt`` and ``constraints/`` are unchanged since 74cf372 by
``git diff``, so the pin order and the constraints' budgets are release
3.2's.

Both comparisons were seen to fail on bad inputs, made from the views
above in a folder of their own. A copy of the 4.0 LEF with one pin moved by
one pitch fails, a copy of release 3.2's LEF with two pins swapped in the
file fails, and a LEF cut short, one with an unknown statement and a
missing file end with an error. A copy of release 3.2's slow view without
one timing group fails, and one cut short ends with an error:

.. code-block:: text

   $ abstract_diff.py lef rel32.lef moved_pin.lef
   pin shapes     differs
       scan_in[6]: ['PORT', 'LAYER Metal4', 'RECT 2216.54 1133.9 2216.74 1135.1'] / ['PORT', 'LAYER Metal4', 'RECT 2217.98 1133.9 2218.18 1135.1']
   FAIL  abstract lpc_top_r32: not the same in pin shapes            exit 1
   $ abstract_diff.py lef rel32.lef order.lef
   order          differs
       2 pins stand elsewhere in the file, first apb_paddr[0]
   FAIL  abstract lpc_top_r32: not the same in order                 exit 1
   abstract_diff: cut.lef: PIN is never closed                       exit 2
   abstract_diff: property.lef:13: unexpected statement PROPERTY in MACRO    exit 2
   abstract_diff: cannot read none.lef: [Errno 2] No such file or directory: 'none.lef'    exit 2
   $ abstract_diff.py lib rel32_slow.lib lost_arc.lib
   only in the first: apb_pready pclk rising_edge early cell_fall
   only in the first: apb_pready pclk rising_edge early cell_rise
   624 arcs in both, 0 moved by more than 0.1 ns                     exit 1
   abstract_diff: cut.lib: ends inside a statement                   exit 2

These cases were run by hand and are not part of any make target.
