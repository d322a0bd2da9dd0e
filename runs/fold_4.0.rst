Fold proofs of release 4.0
==========================

Release 4.0 folds release 3.2's clip flag into the committed RTL and raises
``ID`` to revision 4. Release 3.2 shipped the flag as a metal-only change,
so its RTL is the RTL of commit 74cf372 with that commit's
``eco/clip_flag.patch`` applied. We proved each top's 4.0 RTL (commit
f9c8c1d) equal at its ports to that patched 3.2 RTL, with the ID made equal,
by the equivalence check. The scripts are in ``tools/fold/``.

Making the ID equal
-------------------

A byte comparison of every file in both tops' source lists found two
differences between the patched 3.2 RTL and the 4.0 RTL, and both are the
ID line. ``lpc_top`` takes its ID from the default of ``ID_VALUE`` in
``rtl/top/apb_regs.sv``. The derivative sets its own ``ID_VALUE`` in
``rtl/top/lpc_top_r32.sv`` and overrides that default.

For each top, the patched 3.2 RTL is copied into the build folder, and one
``sed`` rewrites the ID on the one line of the top's ID file that holds it:

.. list-table::
   :header-rows: 1

   * - Top
     - File
     - 3.2 value
     - 4.0 value
   * - ``lpc_top``
     - ``rtl/top/apb_regs.sv``
     - ``32'h4C50_4303``
     - ``32'h4C50_4304``
   * - ``lpc_top_r32``
     - ``rtl/top/lpc_top_r32.sv``
     - ``32'h4C50_4313``
     - ``32'h4C50_4314``

The step fails unless exactly one line holds the old value, and unless the
rewritten file then equals the checkout's file byte for byte. So the two
files differed in that line alone. The derivative's copy of
``apb_regs.sv`` keeps 3.2's default of ``32'h4C50_4303``, because the
derivative overrides it, and its proofs cover that. Nothing of the 3.2
tree is committed. It is made with ``git archive 74cf372`` and ``patch
-p1``.

Proofs
------

Both sides of each top are synthesized with the project's synthesis
script and 128 MHz constraints, with ``lpc_part`` as a black box. Each
netlist is then proved against the reference written from the other
side's RTL, so the 3.2 netlist is checked against the 4.0 RTL and the 4.0
netlist against the 3.2 RTL. Both clocks (``clk``, ``pclk``) are listed,
registers are free, and SRAMs and partitions are compared at their pins.
The reference of ``lpc_top`` contains one x constant. The job keeps it
free rather than don't-care, so the netlist must agree whatever value the
x takes.

The run was ``make BUILD=/var/cache/alamosa/fold check-fold
check-fold-case`` from an empty fold folder, which took 69 s in all with 4
threads, each synthesis about 8 s of it. The outcome lines:

.. code-block:: text

   check-fold: lpc_top PASS (3.2 netlist against 4.0 RTL exit 0 in 4 s, 4.0 netlist against 3.2 RTL exit 0 in 4 s)
   check-fold: lpc_top_r32 PASS (3.2 netlist against 4.0 RTL exit 0 in 3 s, 4.0 netlist against 3.2 RTL exit 0 in 3 s)
   check-fold-case: sample_clip PASS (found unequal at u_part0.smp_data[13], exit 1 in 20 s)
   check-fold-case: id_unchanged PASS (found unequal at apb_prdata[0], exit 1 in 16 s)

.. list-table::
   :header-rows: 1

   * - Top
     - Netlist against RTL
     - Exit
     - Wall (s)
     - Outputs
     - Box pins
     - Boxes
   * - ``lpc_top``
     - 3.2 against 4.0
     - 0
     - 4.1
     - 90
     - 1,630
     - 9
   * - ``lpc_top``
     - 4.0 against 3.2
     - 0
     - 4.2
     - 90
     - 1,630
     - 9
   * - ``lpc_top_r32``
     - 3.2 against 4.0
     - 0
     - 3.7
     - 82
     - 1,514
     - 7
   * - ``lpc_top_r32``
     - 4.0 against 3.2
     - 0
     - 3.5
     - 82
     - 1,514
     - 7

Every pass ends in the verdict line ``EQUIVALENT (exit 0)``, with a
certificate that the checker accepted.

Bad cases
---------

``make check-fold-case`` proves the 4.0 netlist of ``lpc_top`` against two
bad 3.2 copies and passes only when each ends in exit 1 with the
difference at the expected pins. In ``sample_clip`` the copy also takes
``tests/cases/fold_bad.patch``, which clips -2048 on I to -2045 in place of
-2047. In ``id_unchanged`` the copy keeps revision 3. Both were found
unequal (table above), so the ID does reach the ports, and the rewrite is
what makes the proofs pass.

The checks of the step were each seen to fail once by hand. The ID
rewrite refused a file with another changed line and a file without the
old value. A bad case refused an equal pair (exit 0) and a difference
found at other pins than it names. The per-top line read ``FAIL`` when the
3.2 reference kept revision 3.

What was not checked
--------------------

A difference that reaches a port only through a record header, thousands
of cycles after its cause, gives no counterexample. An early run with
full scale on I moved to ``0x7FE`` in the clip flag, and with the x taken
as don't-care, ended in exit 2 after 350 s (no relation between the
registers was found). ``check-fold`` fails
on that outcome too, since only exit 0 passes, but the bad case therefore
changes the sample path, whose difference shows at the partitions' pins
within a few cycles.

Glitches and clock crossings are not checked under two clocks. The
partition is a black box on both sides, so ``lpc_part`` itself is not
covered here. Its RTL is unchanged, and ``make check-base-defs`` holds its
routed DEF to release 2.1's. The proofs compare RTL through synthesized
netlists, not the routed 4.0 layouts, which sign-off's equivalence
covers. The bad cases run on ``lpc_top`` only. The targets are not part
of CI.
