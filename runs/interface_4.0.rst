Interface timing of release 4.0 read from the RTL
=================================================

Eight statements of the interface document were wrong or missing for a
host: transfers just after ``presetn``, when main-domain accesses work
again after ``rst_n``, a transfer in flight when ``rst_n`` falls, reads of
the staged registers, when a packet is sent, ``DELAY`` writes during the
boundary walk, the longest access, and where a walk is cut. The RTL meets
the requirements in each case, so only the document changed. Each figure
was counted from the RTL (the chain of registers and synchronizers named
below), and most were then seen in a scratch simulation of the RTL at
dbd07d1, unchanged since the freeze f9c8c1d (``lpc_top`` and
``lpc_top_r32``, 115.2 and 128 MHz, samples every 20 cycles, one-block
integrations). That bench was written for this purpose alone and is not in
the repository, so these runs cannot be repeated from it.

.. list-table::
   :header-rows: 1

   * - Statement
     - From the RTL
     - Seen in the scratch runs
   * - First transfer after ``presetn``
     - two flops of ``lpc_rst_sync`` and the ``alive`` flop of
       ``apb_regs``: the slave decides at the fourth ``pclk`` edge
     - setup phase in the first cycle after the release: 40 of 40
       transfers of five kinds completed in their third access cycle
   * - Main-domain access after ``rst_n``
     - two ``clk`` flops, 64 clear cycles, two ``pclk`` flops of
       ``table_ready``, decision at the end of the setup phase: fails
       before 65 ``clk`` + 1 ``pclk``, works from 66 ``clk`` + 1 ``pclk``
     - 120 trials each grade, start swept by 0.25 ns: none worked before
       584.2 ns (527.8 ns) and none failed after 592.9 ns (535.6 ns)
   * - Transfer in flight when ``rst_n`` falls
     - ``main_ack`` already in ``ack_sync`` while ``ready_sync`` still
       shows the main domain running: an OK response decided up to the
       second ``pclk`` edge, seen at the third
     - ``DELAY`` reads with ``rst_n`` asserted 0 to 79.5 ns after the
       acknowledge rose (160 trials): OK completions up to 59.9 ns after
       the assertion, failing ones from 60.1 ns
   * - Header of a packet
     - slot 15's results leave in the next block's processing
     - at the 124th edge after the last strobe of the next block
       (``lpc_top_r32``: 88th), with ``N`` = 64 and ``N`` = 2
   * - Cut point
     - the unwrap takes the next integration's first result (state
       ``HOLD``, ``cut_request``) at the 348th edge; the last span is
       loaded at the edge that takes the one before it
     - first result at the 348th edge in both products; next-to-last
       beat taken at edges 340 to 348 completed the packet, at 349 to
       357 it was cut (each at least once)
   * - ``DELAY`` write at the boundary
     - settings move at the boundary edge ``B``, the walk's first locked
       read is granted at ``B + 2``, the table is busy until ``B + 131``:
       a table write up to ``B + 1`` is seen by the walk
     - over 1,344 boundaries with back-to-back traffic, every APB table
       write granted from ``B - 6`` to ``B + 1`` (110) was moved into force
       by that boundary's walk, and none of 73,308 was granted from
       ``B + 2`` to ``B + 131``
   * - Longest access
     - previous handshake back to idle (up to 2 ``pclk`` cycles), two
       ``clk`` flops and two ``pclk`` flops, 130 cycles of the walk:
       under 65.03 access cycles at 115.2 MHz, 59.13 at 128 MHz
     - back-to-back random register and table traffic over 300 boundaries
       at four ``pclk`` phases: at most 64 (115.2 MHz) and 58 (128 MHz)
       access cycles, about 82,000 transfers each

The staged registers' read data (``cfg_enable``, ``cfg_nrep``,
``cfg_intblk`` in ``apb_bridge``) are the written values, and ``STATUS``
reads the values in force, which needed no run. The bound on a write that
``presetn`` cuts (135 ``clk`` cycles) is counted from the same chain as
the longest access, from the last edge at which the main domain can
still take the request, and was not run.

The reference model takes register timing and walk cuts as given (model
README), so it needed no change.
