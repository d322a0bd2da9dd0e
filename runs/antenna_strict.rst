Strict antenna deck at the partition boundary
=============================================

The top puts an antenna diode beside each partition input and beside each
top gate that a partition drives, because the router sees the partition
only through its abstract. The sign-off command's antenna check passes,
but it cannot see the wire inside the partition, and the kit's own KLayout
deck passes most such nets, since it counts any diffusion on a net as its
diode, even a driver that only a higher metal joins. Before this run the
stricter deck had not been run at all.

``make check-antenna-strict`` runs a run-time copy of the kit's deck in
which a layer's area counts against a gate only while no diode is joined
through the layers made so far. The check fails on any marker, and on a
copy whose edits did not all apply, a KLayout error or a report it cannot
read. ``make check-antenna-strict-case`` shows it failing on a generated
block whose second gate has a diode joined only on Metal3 (12 markers on
2 gates), on a missing top cell and on a deck that no longer matches.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Run time, memory
   * - Top with per-corner views (2d6ee8a)
     - no marker in 31 rules
     - 690 s, 2.0 GB
   * - Partition alone (aff4e3d and later)
     - no marker in 31 rules
     - 272 s, 1.2 GB
   * - Top of 77782fb, identical to release 1.0
     - no marker in 31 rules
     - about 12 min
   * - Top of release 1.0 (run ``release-1``)
     - ``PASS  strict antenna: no marker in 31 rules on lpc_top``
     - beside the sign-off runs

To see the margin, scratch copies of the deck with the limit lowered to 20
were run on the top of 2d6ee8a and mapped to its DEF. The highest ratio
was 199.2 against 200, on a gate of the top's own logic (``_17213_``, an
``sg13g2_or2_1``). On a net that reaches a partition pin the highest was
196.9, a second top-side load of ``u_part2/smp_data[17]`` that the pin's
diode reaches only through a Metal5 bridge. Inside the partition the
highest was 196.4, the same in the top and alone. No fix was needed, since
nothing was flagged. If later layouts come closer, the antenna step can
put a diode beside every top load of a partition input too, as it already
does for the partition outputs. The margin was not read again on the
release layout.
