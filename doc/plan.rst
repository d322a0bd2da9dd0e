ALAMOSA-LPC implementation plan
===============================

ALAMOSA-LPC is the repeater-loopback phase-sensing correlator of a
submarine cable terminal's line-monitoring chip. One block serves one
fiber pair and up to 64 repeaters, about 4,200 km of cable (4,170 km at
the 128 MHz grade, see `Speed grades`_). It sends a PRBS-31 probe,
correlates every received sample against the probe history at each
repeater's round-trip delay over a window of ``LAGS`` lags, and after each
integration reports the phase change between adjacent repeaters. What is seen at the ports and registers is in the interface
document (*ALAMOSA-LPC interface*). This plan covers how the block is
built: levels, clocks, memories, the partition protocol, the timeline,
the floorplan and the budgets behind them. From release 3.0 a derivative
for 32 repeaters, ``lpc_top_r32``, is built around the same partition
(`32-repeater derivative`_).

Main numbers
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ``clk``
     - 115.2 MHz, 8.68 ns, or 128 MHz, 7.8125 ns
     - 20 x the sample rate, by speed grade
   * - Sample rate
     - 5.76 MS/s or 6.4 MS/s
     - one sample every 20 cycles
   * - Chip rate
     - one chip every 40 cycles
     - one chip covers two samples
   * - Block
     - 256 samples, 5,120 cycles
     -
   * - Integration
     - ``INT_BLOCKS`` = 1 to 64 blocks, 64 in service (2.84 ms or 2.56 ms)
     - 64 x 5,120 = 327,680 cycles
   * - Slot
     - ``LAGS`` swap cycles + 256 accumulate cycles = 288
     - ``LAGS`` = 32
   * - Partition busy time
     - 16 x 288 = 4,608 of 5,120 cycles
     - 512 cycles spare per block
   * - Segment
     - 144 chips and a parity bit
     - (256 + ``LAGS``) / 2
   * - Probe history
     - 131,072 chips, 262,144 samples
     - 4 x 512 words x 64 chips; time and reach under `Speed grades`_
   * - Delay range
     - 512 to 261,500 samples
     - see `History budget`_
   * - Accumulator
     - 26 bits signed
     - 2,047 x 256 x 64 = 33,538,048 < 2^25

Speed grades
------------

From release 2.0 the block comes in two speed grades, for a 5.76 MS/s and
a 6.4 MS/s front-end. Both run the same layout at 20 cycles a sample, so
every cycle count in this plan holds at both and only the times change.
The layout is built against the 128 MHz constraints and signed off at both
grades, as ``lpc_part`` and ``lpc_top`` at 115.2 MHz and as
``lpc_part_g128`` and ``lpc_top_g128`` at 128 MHz.

.. list-table::
   :header-rows: 1

   * - Quantity
     - In cycles or samples
     - 115.2 MHz grade
     - 128 MHz grade
   * - ``clk`` period
     - 1 cycle
     - 8.68 ns
     - 7.8125 ns
   * - Sample rate
     - 20 cycles a sample
     - 5.76 MS/s
     - 6.4 MS/s
   * - Probe chip rate
     - 40 cycles a chip
     - 2.88 Mchip/s
     - 3.2 Mchip/s
   * - Block
     - 256 samples, 5,120 cycles
     - 44.4 us
     - 40.0 us
   * - Partition busy time
     - 4,608 cycles a block
     - 40.0 us
     - 36.0 us
   * - Integration of 64 blocks
     - 327,680 cycles
     - 2.84 ms
     - 2.56 ms
   * - Shortest delay
     - 512 samples
     - 88.9 us, 9.1 km
     - 80.0 us, 8.2 km
   * - Delay cap
     - 261,500 samples
     - 45.40 ms, 4,630 km
     - 40.86 ms, 4,170 km
   * - Whole history
     - 131,072 chips, 262,144 samples
     - 45.51 ms, 4,640 km
     - 40.96 ms, 4,180 km

Delays are round trips. We convert them to cable length with a group index
of about 1.47, which is about 4.9 us/km one way and 9.8 us/km for the
round trip, and leave out the fixed latency of the terminal and of each
repeater's loop-back. For example, at 6.4 MS/s the cap is 261,500 / 6.4
MS/s = 40.86 ms, and 40.86 ms / 9.8 us/km = 4,170 km. At 5.76 MS/s it is
261,500 / 5.76 MS/s = 45.40 ms, or 4,630 km.

Reach is the 128 MHz grade's one loss. A repeater 4,200 km out is about
41.2 ms away in round trip, which is 237,082 samples at 5.76 MS/s but
263,424 at 6.4 MS/s, past the cap and past the 18-bit delay field. The cap
follows from the history's depth in samples (`History budget`_), so it is
the same at both grades, and a longer reach would need a larger history,
which is a change of function. Nothing is changed for it in release 2.0.

A repeater at the cap gets its first valid segment in block 1,022, the
first whose ``t0 - d - 31`` is not negative, which starts 45.4 ms after
reset at 115.2 MHz and 40.9 ms after it at 128 MHz. The reference model's
test of the cap (``tests/model/test_delay_cap.py``) checks the cap against
the history, the refusal of larger delays, this block and the figures of
the table.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``lpc_top``
     - 1
     - 14,000 of its own
   * - Partition
     - ``lpc_part``
     - ``u_part0`` to ``u_part3``
     - 17,000 each
   * - Derivative top
     - ``lpc_top_r32``
     - 1, around its own ``u_part0`` and ``u_part1``
     - about 14,000 of its own

Partition ``p`` serves the repeaters ``r`` with ``r mod 4 = p``, in slot
``s = r / 4``. ``LAGS`` is a parameter of ``lpc_part`` whose default is set
in its RTL and never overridden, because the partition is hardened once
and placed four times.

Partition ports
---------------

Every partition port is on the south edge and is registered on both
sides of the boundary. Times below are clock cycles at the partition's
pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock.
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized main reset (already bypassed in scan mode).
   * - ``smp_valid``
     - in
     - 1
     - One sample.
   * - ``smp_data``
     - in
     - 24
     - {I[11:0], Q[11:0]}, already clipped.
   * - ``smp_first``
     - in
     - 1
     - With ``smp_valid``: sample 0 of a block.
   * - ``seg_valid``
     - in
     - 1
     - One segment beat.
   * - ``seg_data``
     - in
     - 16
     - Segment beat.
   * - ``ctl_start``
     - in
     - 1
     - Start processing the block just completed.
   * - ``ctl_first``
     - in
     - 1
     - With ``ctl_start``: the block is the first of its integration.
   * - ``ctl_last``
     - in
     - 1
     - With ``ctl_start``: the block is the last of its integration.
   * - ``res_valid``
     - out
     - 1
     - One lag of a finished repeater.
   * - ``res_data``
     - out
     - 52
     - {I[25:0], Q[25:0]} of that lag.
   * - ``res_last``
     - out
     - 1
     - With ``res_valid``: the repeater's last lag.
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The partition's four chains.

*Samples.* The partition writes each sample into its sample buffer at
address ``{h, n}``, where ``n`` counts samples from the last
``smp_first`` and ``h`` is the half in use. The half flips at every
``smp_first``. The write happens on the edge after the partition's input
register captures the sample, which is the fourth edge after the top's
pin register.

*Block start.* ``ctl_start`` comes in the same cycle as ``smp_valid`` of
the block's sample 255, with ``ctl_first`` and ``ctl_last`` for that
block. Call that cycle ``T``. Slot ``s`` (0 to 15) of the block starts
at ``T + 4 + 288s``: ``LAGS`` swap cycles, then 256 accumulate cycles,
which read samples 0 to 255 of the finished half in order.

*Segments.* A segment is a run of exactly 10 consecutive ``seg_valid``
cycles. Beat 0 carries the start-sample parity in bit 0 (other bits 0).
Beats 1 to 9 carry chips 16(b - 1) to 16(b - 1) + 15 in bits 0 to 15. The
partition deserializes each segment into a shadow register, and copies the
shadow into its working register at the start of every slot. The segment
for slot ``s`` must arrive whole inside slot ``s - 1``: after
``T + 4 + 288(s - 1)`` and at least two cycles before ``T + 4 + 288s``.
The segment for slot 0 of the next block arrives inside slot 15. The top
starts the fetch for slot ``s`` (``s`` >= 1) at ``T + 8 + 288(s - 1)``, and
for slot 0 of the next block at ``T + 8 + 288 x 15`` = ``T + 4328``, and
sends all four partitions' segments within 250 cycles of that start.

For sample ``n`` of the block and lag ``l``, the chip is segment chip
``floor((p + LAGS - 1 + n - l) / 2)``, where ``p`` is the parity. The
segment's chip 0 is probe chip ``floor(u0 / 2)`` and ``p = u0 mod 2``,
with ``u0 = t0 - d - (LAGS - 1)``, so chips 0 to 143 cover every position
from ``u0`` to ``t0 + 255 - d``.

*Swap and results.* During the swap of slot ``s`` the lag bank shifts as a
chain, one lag a cycle: the outgoing repeater (slot ``s - 1``, or slot 15
of the previous block when ``s`` = 0) is written to the lag store, and
the incoming repeater (slot ``s``) is loaded from it, or loaded with zeros
when ``ctl_first`` was set for this block. The outgoing repeater keeps the
flags of the block in which it was accumulated. When that block was a last
block, its ``LAGS`` lags also leave on ``res_``: ``res_valid`` for
``LAGS`` consecutive cycles, lag 0 first, ``res_last`` with lag
``LAGS - 1``. So a last block's slots 0 to 14 leave during its own slots
1 to 15, and its slot 15 leaves during slot 0 of the next block, which
always starts 5,120 cycles after the last one when samples arrive every
20 cycles. Every integration gives exactly 16 results in each partition,
in slot order, which lets the top number them by counting.

The lag store is two 256 x 64 SRAMs: even slots in one, odd slots in the
other, at address ``(s / 2) x 32 + l``. During a swap the outgoing slot's
store and the incoming slot's load therefore always use different SRAMs.

Top timeline
------------

The sequencer counts samples, blocks and integrations and issues
``ctl_`` commands to all four partitions in the same cycle. The segment
reader serves the four partitions in turn for each slot, one repeater
each, at the times given above. For each segment it reads the repeater's
table word, computes ``u0``, reads the four history words that hold the
segment in one cycle (one from each history SRAM) into a register, and
then forms each 16-chip beat from those held words with a small shifter,
one beat a cycle, after the parity beat. Aligning a beat at a time instead
of all 144 chips at once took the segment reader from about 5,000 cells to
about 2,200. A segment that is
invalid (interface document, *Blocks, integrations and the delay*) is sent
as all zeros, and sets that repeater's invalid mark for the integration.
The marks are 64 registers in the top. The mark of a repeater is cleared
at its segment fetch in the first block of an integration, before that
fetch's own result is applied.

The integration boundary is the fetch start for slot 0 of the block after
an integration's last block, at ``T + 4328``. There the staged enable,
``N`` and ``INT_BLOCKS`` move into force, and the segment reader walks all
64 table words with locked read-modify-writes, moving each pending delay
into force, before it fetches slot 0. The walk takes under 200 cycles, so
the slot-0 segments still arrive inside slot 15.

Results leave the partitions as in *Swap and results*. Each of the four
peak searches takes one partition's stream and numbers its results by
counting, so its repeater is ``4s + p``. The shared CORDIC serves the four
in turn and takes 18 cycles a result. Four results every 288 cycles leave
it idle most of the time. The unwrap does a read and a masked write of the
table for each result. After the unwrap of the integration's last result
(repeater 63, in slot 0 of the next block), the record walk starts.

History budget
--------------

Chip ``j`` exists at sample ``2j``, and the history word ``w`` (chips
``64w`` to ``64w + 63``) is written once chip ``64w + 63`` exists, at
sample ``128w + 126``. The latest fetch for a block starting at ``t0``
happens at about sample ``t0 + 256 + 216`` (slot 15's segment, sent at
``T + 8 + 288 x 14``), and the newest chip it needs is
``floor((t0 + 255 - d) / 2)``. That chip's word is written by sample
``t0 + 255 - d + 128`` at the latest, so ``d >= 512`` leaves more than 600
samples of margin. The slot-0 fetch of the next block starts at
``T + 4328`` and ends by about ``T + 4780`` (sample ``t0 + 494``), after
the boundary walk. Its newest chip lies at ``t0 + 511 - d``, which is in
the history from ``d > 145``.

The oldest chip needed is ``floor(u0 / 2)``. Word ``w`` is overwritten
when word ``w + 2048`` is written, at sample ``128w + 262,270``. With
``u0 = t0 - d - 31`` and ``128w >= u0 - 127``, the fetch at
``t0 + 472`` reads valid history when
``t0 - d - 158 + 262,270 > t0 + 472``, that is ``d < 261,640``. The
slot-0 fetch of the next block is later but needs chips 256 samples
newer, so it is easier. The specification caps the delay at 261,500,
which leaves 140 samples of margin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Slow-corner read
   * - Probe history
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4 in the top
     - 6.4 ns
   * - Repeater table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1 in the top
     - 5.2 ns
   * - Sample buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1 in each partition
     - 6.6 ns
   * - Lag store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 in each partition
     - 5.2 ns

Every SRAM sits behind a wrapper in ``rtl/`` that ties ``A_DLY`` (and
``B_DLY``) to 1, ties the BIST inputs off, and forces the enables off
while ``scan_mode`` is 1. Read data of the 512-word SRAMs goes straight
into a register, with no logic between. The table word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - delay in force
   * - [35:18]
     - pending delay
   * - [36]
     - pending flag
   * - [37]
     - phase valid
   * - [61:38]
     - unwrapped phase ``P``
   * - [63:62]
     - 0

Top internal interfaces
-----------------------

These connect units of the top that are written separately.

*Table port.* Each requester of ``rep_table`` (prefix ``seg``, ``unw``,
``rec``, ``apb``, in falling priority) has ``X_req``, ``X_we``,
``X_addr[5:0]``, ``X_wdata[63:0]``, ``X_wmask[63:0]`` (1 writes the bit),
``X_lock`` and ``X_gnt``. A request holds its fields until ``X_gnt`` is
high in a cycle. A read's data appears on the shared ``tbl_rdata[63:0]``
with ``X_rvalid`` high for one cycle, a fixed number of cycles later.
A read granted with ``X_lock`` high keeps the table for that requester
until its next write is granted. During the table clear after reset no
request is granted.

*Integration context.* At each ``ctl_start`` of a last block the sequencer
pulses ``ctx_valid`` with ``ctx_enable``, ``ctx_nrep[6:0]`` and
``ctx_seq[13:0]`` of that integration. The unwrap keeps a two-entry queue
of contexts and drops the oldest after the integration's 64th result.

*Invalid marks.* The segment reader drives ``inv_mark[63:0]``, one bit per
repeater, as described in `Top timeline`_.

*Results.* ``peak_search`` has the partition's ``res_`` stream (after the
top's input register) as input and gives ``pk_valid``, ``pk_ready``,
``pk_rep[5:0]``, ``pk_i[25:0]``, ``pk_q[25:0]``. The ``cordic`` takes the
four peak streams and gives ``ph_valid``, ``ph_rep[5:0]`` and
``ph_phase[15:0]`` to the ``unwrap``. The ``record_out`` drives the
``m_axis_`` ports and ``overrun[15:0]``.

*Registers.* ``apb_regs`` gives the staged ``cfg_enable``,
``cfg_nrep[6:0]`` and ``cfg_intblk[6:0]`` to the sequencer, takes back the
values in force and ``int_seq[13:0]`` for ``STATUS`` and ``INTSEQ``, and
reaches the table through the ``apb`` port.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 8.68 ns (115.2 MHz grade), 7.8125 ns (128 MHz grade)
     - 40 ns
   * - ``pclk``
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns, asynchronous to ``clk``

The SDC clock names equal the port names. Each level has one functional
constraints file per grade (``lpc_part_func.sdc`` and
``lpc_part_func_g128.sdc``, and likewise for ``lpc_top``), which sets the
period and reads a file common to both. Mode ``shift`` is the same at both
grades. Mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0. Mode
``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so shift
and capture are both timed at 25 MHz. The partition has only ``clk``. Setup uncertainty is 260 ps and
hold uncertainty 50 ps in both modes, with 5% on-chip variation on cells
and nets, early and late.

``rst_n`` and ``presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Each domain also
receives the other's reset state through a synchronizer. Every
asynchronous reset value is 0, because the approved list has no flop with
a set pin, so a register that must come up as 1 stores its complement.
While ``scan_mode`` is 1 each reset synchronizer passes its pin straight
through, and mode ``shift`` holds both pins high, so no chain can reset
the design while it shifts. The partitions take the top's synchronized
main reset.

The only crossings are the register handshake and the reset states. The
APB side holds address, data and direction in registers without reset,
raises a request level, and the main domain answers with an acknowledge
level, each through two flops. The main domain's read data is held the
same way. Both directions are bounded in the SDC by one ``clk`` period of
data delay (8.68 or 7.8125 ns), with no hold check.

Timing budgets
--------------

*Sample broadcast.* A sample crosses up to two fifths of the die (the hub
is in the middle) in four edges: the pin register in ``rx_in``, one spine
register for each side placed near its two partitions, the partition's
input register, and the SRAM write. Each of the three register-to-register
hops has a full cycle (7.8125 ns at 128 MHz, 8.68 ns at 115.2 MHz), less
260 ps of uncertainty and OCV, for about 1.2 mm of buffered wire, which
needs about 1 ns. The fifth edge that the specification allows is spare.
``ctl_`` and ``seg_`` take the same path depth, so all partitions work in
lockstep.

*Partition boundary.* Every partition port is registered on both sides.
The partition SDC lets every input arrive 4.0 ns after the clock and
requires every output 4.0 ns before it, at both grades. At 7.8125 ns that
leaves about 3.55 ns inside the partition after the 0.26 ns uncertainty,
and about 3.7 ns outside, where the top's spine and result registers sit.
At 8.68 ns the inside gets about 4.4 ns. Up to release 1.2 the budgets
were 4.5 ns, which would leave only about 3.05 ns inside at 7.8125 ns.
Flat timing across the hierarchy is the final check of these paths.

*SRAM reads.* The 512-word SRAMs take 6.4 ns (history) and 6.6 ns
(sample buffer) from clock to data at the slow corner. After the sample
buffer's read, 260 ps of uncertainty, about 0.35 ns of OCV on the clock
and data paths and the capturing flop's 0.2 ns setup, about 1.2 ns of an
8.68 ns cycle is left for wire, and about 0.4 ns of a 7.8125 ns cycle.
Their read data therefore goes straight into a register placed at the
pins. Taking the SRAM clock about 0.5 ns early from the tree gives this
path another 0.5 ns.

*SRAM hold.* The SRAMs' data and address inputs need up to about 1.0 ns
of hold at the slow corner. Driven from flops on the same tree they would
miss by about 0.8 ns, about four delay cells a pin. With the SRAM clock
0.5 ns early the hold requirement seen by those flops falls by 0.5 ns,
which leaves about one hold cell a pin. We budget hold cells at about 3%
of the cell area in a partition and about 5% at the top, against the
specification's 10%.

*Accumulator.* Each cycle every accumulator takes a conditional negate of
the 12-bit sample, a 26-bit add and a clear. The negate is a row of XOR
gates with the carry-in of the adder. A 26-bit prefix adder is about 11
levels of two-input gates, about 3 ns at the slow corner, well inside
either grade's cycle with the scan flop's penalty of about 0.18 ns.

*Sample fan-out.* The registered sample read feeds 2 x ``LAGS`` = 64
adders. It is kept as four register copies in the RTL, each feeding a
quarter of the bank, so no net drives more than about 16 loads before
buffering.

Floorplan
---------

The die is 5:1, long side east to west. The receiver front-end lies to the
south and the host to the north, and these neighbors fix the short side.

.. code-block:: text

   north  AXI, APB, scan pins over the hub
          +--------+--------+-------------+--------+--------+
          | u_part0| u_part1|    hub      | u_part2| u_part3|
          |  (MY)  |  (MY)  | 4 x history |  (R0)  |  (R0)  |
          |        |        | rep table   |        |        |
          +--------+--------+-------------+--------+--------+
          |         spine: sample, seg, ctl, res, scan      |
   south  +--------------- rx, probe, clk pins at centre ---+

The hub is in the middle, so the longest sample crossing is from the
centre to the far end of an outer partition, about two fifths of the
length. Partitions abut with plain channels of 25 um or less. West
partitions are mirrored (MY) so that every partition's pin cluster and
sample buffer face the hub.

The hub is sized from its area. The four history SRAMs form two facing
pairs, each pair's pin edges across a channel of at least 80 um that holds
the segment reader's read registers. The repeater table sits beside them,
and the rest of the hub is rows for the top's logic, with vertical
passages of at least 100 um from the north pins to the spine. The SRAMs
block Metal1 to Metal4 only, so the top's Metal5 crosses them.

Inside a partition, the sample buffer is at the south edge with its pins
facing north into the lag bank, and the two lag-store SRAMs are at the
north edge with their pins facing a shared channel that holds their
registers. The lag bank fills the middle.

*Area.* Utilization is the partition's standard-cell area (tree, buffers
and hold cells included; fill, decap and tap excluded) divided by its core
area less macros and their halos, and must be 52% within 2 points at the
final layout. The first estimate was about 345,000 um2 of partition cells
after the tree and repair, 337,000 um2 of macros and about 55,000 um2 of
halos, so about 1.06 mm2 of core. The top's own cells need about
284,000 um2. A hub of about 1,450 um and a spine of about 140 um then give
partitions of about 1,064 x 996 um and a die of about 5,830 x 1,166 um.
The first synthesis replaces these figures (see the run records).

Spare cells
-----------

Both levels carry spare cells on their base layers from release 1.1 on,
so that a logic fix found after the base masks are fixed can be made in
Metal1 to Metal5 and their vias alone. The cells, their sites and their
ties are fixed by committed files: ``flow/common/spare_group.tsv`` (one
group), ``flow/LEVEL/spare_grid.txt`` (the level's grids and distance
figures) and ``flow/LEVEL/spares.tsv`` (the group sites, generated from the
floorplan by ``scripts/spares/plan.py``).

*One group.* A control-logic fix most often needs an inversion, a gate on
one or two more signals, a select, or one more register. One group holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Why
   * - 2 inverters
     - ``sg13g2_inv_2``
     - a missing or wrong inversion; a pair also gives a delay
   * - 1 buffer
     - ``sg13g2_buf_4``
     - drive for a longer new wire, or a hold fix
   * - 2-input NAND, NOR, AND, OR
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - gating a condition with one more signal, in either polarity
   * - 2-input XOR
     - ``sg13g2_xor2_1``
     - a polarity that depends on a signal, a parity or compare bit
   * - 2:1 mux
     - ``sg13g2_mux2_2``
     - a select or a hold-value loop
   * - AOI and OAI
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - a two-level condition in one cell
   * - 2 scan flip-flops with reset
     - ``sg13g2_sdfrbpq_1``
     - a missing pipeline stage, a flag or a delayed enable; the design's own
       register master
   * - 3 + 1 tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the group's inputs (see below)

That is 17 cells, 40.32 x 7.56 um: the gates and three low ties in one row,
the two flip-flops and the high tie in the row above. Every master is on
the approved list, and each gate has the largest drive that the list offers
for it (the XOR and the OAI only have drive 1 there).

*Ties and outputs.* Every gate input and each flip-flop's ``D`` is tied low,
every flip-flop's ``RESET_B`` high, each from a tie cell of its own group.
Each low tie serves 8 pins and the high tie 2, within the library's fanout
limit of 8. Tie cells sit in the group's rows, at most 20 um from the pins
that they feed. Gate outputs stay open. A fix lifts a pin off its tie and
joins it to the new net; the tie keeps the group's other pins.

*Clock and scan.* The spare flip-flops hang on the level's main clock
``clk`` and on ``scan_en``, and are stitched into the scan chains with the
design's registers (partition chains 0 to 3; the top's ``clk`` chains 16
to 18). A flip-flop that is already clocked and in a chain needs no change
to the tree or the chains when a fix uses it: its ``D`` and ``Q`` move to
the new nets and its chain neighbours stay. The cost is two sinks a group
and a few more registers to shift. Their ``RESET_B`` is tied high, so they
never reset; a fix that needs a reset moves that pin to the reset net
nearby. No spare flip-flop is on ``pclk``: the top's 75 ``pclk``
registers sit in the hub's north-west corner, and a fix that needs one
there moves a spare's clock pin to the nearest ``pclk`` leaf net.

*How many, and where.* Groups sit on a regular grid over each level's
standard-cell rows, snapped to the nearest place where a whole group fits
on the rows. Rows are already cut back by the macros' halos, so no group
lies in a keep-out, and the grids keep them out of the channels between
partitions, which have no rows. The distance figure is the largest
distance from any point on a row's centre line to the centre of the
nearest spare of each master.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of release 1.0's placed cells
     - Largest distance (plan)
   * - ``lpc_part``
     - 20: two rows of five over the lag bank, three beside the sample
       buffer, two in each strip beside the lag-store SRAMs, three in the
       channel between them
     - 340
     - 2.0% of 16,975
     - 159.2 um (figure 160 um)
   * - ``lpc_top``
     - 44: thirteen along the spine, six in the hub's two strips, four in
       the two channels between the history SRAM pairs, twenty-one among
       the register logic
     - 748
     - 4.5% of 16,572
     - 245.0 um (figure 250 um)

The partition meets the usual figure of about 150 um, within 10 um. The
top's rows include the spine, which runs the whole 5.6 mm of the die with
only pipeline registers on most of it; 150 um there would take about 40
groups (4% of the top's cells), so the top's figure is 250 um, which the
first 23 groups meet. Over the whole block there are 4 x 340 + 748 = 2,108
spare cells, about 2.5% of the 85,988 design cells of release 2.1's layout.

*Register logic.* A change that software sees most often lands in the
register file, the record output or the sequencer. Release 1.2's
``OVERRUN`` change had to take gates 400 to 740 um from their registers
(next section), so the top has twenty more groups among that logic, and a
second figure: every placed cell of ``u_apb_regs``, ``u_apb_bridge``,
``u_record_out`` and ``u_sequencer`` must lie within 120 um of a spare of
each master. Those are the cells whose names begin with one of these
instances, which after synthesis are the registers and their tie cells. In
release 1.2's layout (same floorplan) they sit in the hub's west strip:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Extent x, y (um)
     - Centroid (um)
     - Farthest from a spare, 23 / 31 groups (um)
   * - ``u_apb_regs``
     - 79
     - 2,225 to 2,347, 958 to 1,117
     - (2,277, 1,051)
     - 128.5 / 106.8
   * - ``u_apb_bridge``
     - 97
     - 2,205 to 2,345, 675 to 1,030
     - (2,262, 890)
     - 225.2 / 115.5
   * - ``u_record_out``
     - 251
     - 2,272 to 2,509, 558 to 977
     - (2,409, 765)
     - 217.0 / 118.8
   * - ``u_sequencer``
     - 128
     - 2,211 to 2,851, 142 to 917
     - (2,307, 522)
     - 191.6 / 118.6

The strip's own three groups sit on its centre line, 370 um apart, so its
edges and ``record_out``'s east side were up to 225 um from a spare. The
first eight new groups are three on ``record_out``'s east side, three on
the strip's west edge and two where the sequencer's registers meet the
spine. The distances with 31 groups in the table are an estimate on
release 1.2's placement. On the first 2.0 layout with them, ``make
check-spares`` measured 134.8 um: the sequencer's block counters
(around x 2,300, y 500) and ``slot_time`` (x 2,210, y 250) and
``record_out``'s ``previous_phase`` (x 2,340, y 880) had settled between
groups. One more group at each of those three places
(``register_sequencer``, ``register_slot_time`` and
``register_record_west``) gave 110.6 um on the next layout
(``runs/speed_2.0.rst``).

Release 4.0 lays the top out again from the folded RTL, and on its first
layout ``make check-spares`` failed with 13 faults, all on one cell. The
sequencer's sample clock gate (``u_sequencer.u_sample_gate.u_gate``) had
settled near the spine that drives its enable, about 240 um further south
than in release 2.1's layout, and lay 135.7 to 171.8 um from the nearest
spare of each of the 13 masters:

.. code-block:: text

   largest distance from the register logic to the nearest spare of each master: 171.8 um (plan's figure 120 um; 558 cells of u_apb_regs, u_apb_bridge, u_record_out, u_sequencer)
   register-logic cell u_sequencer.u_sample_gate.u_gate is 171.8 um from the nearest sg13g2_inv_2, over 120 um
   FAIL  spares lpc_top: 13 faults

One more group, ``register_sample_gate``, sits below the gate at the grid
node (2,470, 280) um and is placed at (2,437.92, 275.94) um. That makes 44
groups and 748 spare cells at ``lpc_top``. The derivative's register logic
came within 117.3 um of every master on its first 4.0 layout, so it keeps
its 38 groups and 646 cells. The figures of the final layouts are those of
run ``release-4.0``.

*Flow.* ``flow/common/spares.tcl`` runs after the rows are cut, before the
power grid and global placement, so that the placer works round the
spares. It creates each group on its planned sites, FIXED, and fails on a
spare off a row site or overlapping anything. Gates and tie cells are
dont_touch, with their tie nets, so that repair, buffer removal, the tree,
hold repair and the later steps neither resize, buffer nor remove them.
Flip-flops are FIXED but not dont_touch, since the tree builder refuses a
dont_touch sink; their only output path is the scan chain. Fill goes round
fixed cells, and antenna diodes are placed only in free sites. ``make
check-spares`` tests all of this on the complete routed netlist and the
final DEF (counts, masters, sites, orientation, ties, open outputs, clock,
scan and reset connections, and the distance figure). At the top it also
reports the largest distance from a register-logic cell to the nearest
spare of each master, and fails when that is over its figure or when the DEF
holds no register-logic cell at all.

Metal-only changes
------------------

Once a product's base masks are made, a logic fix in its top can still be
made in the signal metals alone, with the spare cells of the previous
section. The stage works on a routed top, ``lpc_top`` or ``lpc_top_r32``,
chosen with ``ECO_PRODUCT`` (``lpc_top`` by default). Both products' base
is release 4.0's layout. The partition keeps its base layout, which is
release 2.1's.

*Base.* The change starts from the top that the committed RTL and flow
build. Before anything is changed, ``make eco`` compares that top with its
release's digests (``eco/base_4.0.tsv`` for ``lpc_top`` and
``eco/base_r32_4.0.tsv`` for the derivative: the DEF's SHA-256, and the
GDS's with the stream dates left out, by ``scripts/eco/gds_digest.py``)
and stops if either differs. ``make eco-base`` and ``make eco-base-r32``
run this check alone, and ``make eco-digests`` writes both files from the
routed tops when a release lays them out anew.

*Logic.* The change is written by hand in the nets of the base's routed
netlist, one logic file for each product, since the two netlists name
their nets differently. Each line is a new net with its function (``and``,
``nand``, ``nor``, ``or``, ``inv``, ``buf``, ``mux`` or ``andnot`` of
existing or new nets), a new register (``ff`` with its data and its reset
net), or an existing pin that moves onto a new net. We find the nets by
tracing the cones of the registers that the RTL change touches, and name
the new ones ``eco_*``. A spare flip-flop keeps its clock on the tree and
its scan pins on the chain it was stitched into, and its output net keeps
its name, because that net carries the chain on to the next register. Its
reset is taken from a buffer of the main reset tree beside it that drives
fewer than the eight loads that the cells' Liberty allows. If the change
alters what software or the chip sees, the RTL, bench, model and tests
change goes into one patch for both products, which ``make eco`` applies
to a copy under ``build/eco/src``. The committed sources then still build
the bases, and the sign-off command's equivalence check proves each
changed layout against the copy's RTL, resynthesized
(``build/lpc_top_eco/synth.v`` and ``build/lpc_top_r32_eco/synth.v``).

*Allocation.* ``scripts/eco/allocate.py`` maps each function onto the
product's spare cells, nearest first. Of all the lines not yet built, the
one whose nearest free spare (or pair of spares, such as a NAND and an
inverter for an AND) is closest to its placed ends goes next. Functions
that can be built only one way go before the ANDs, and buffers go last,
once their loads have places. The allocator writes every connection of
the change and the spares it takes with the nets they drive. Both lists
are committed, and ``make eco`` fails if they are not what the allocator
makes on the rebuilt base.

*ECO stage.* ``flow/common/eco.tcl`` runs on the base's routed database. It
takes the dont_touch off the spares in use, moves each listed pin, removes
the wires of every net so touched, and routes those nets again with an
incremental global route and the detailed router. It adds, moves, resizes
and removes no cell, fill or diode, so antenna faults on the new wires are
fixed with layer jumpers. The final report, GDS merge, parasitics and
timing views follow as for any routed level, against the 128 MHz
functional constraints. ``make eco`` then checks that the special wiring
of the supply grid is exactly the base's (``scripts/eco/same_grid.py``).

*Sign-off.* Each changed top gets a configuration at each speed grade
(``signoff/lpc_top_eco.toml``, ``lpc_top_eco_g128.toml``,
``lpc_top_r32_eco.toml`` and ``lpc_top_r32_eco_g128.toml``) on its base's
locked limits, written with the change. Its ``[frozen]`` table names the
base's routed DEF and keeps the base layers, clock tree, ports, pins, pin
order and outline. Its
``layers`` are the signal metals and their vias, Metal1 to Metal5 and Via1
to Via4, which the command holds unchanged net by net. The nets that the
change must rewire are listed under ``except`` with their reason: the new
nets, the existing nets that gain or lose a pin, and the few neighbours
that the router moved to make room. Every other net keeps its wiring
exactly. The supply wiring on every layer is covered by the grid
comparison above, and TopMetal1 and TopMetal2 carry only supply wiring.
The goals are no cell added, removed, resized or moved. A change joins
``make signoff`` when it is made, so that a clean rebuild makes it again.

*Hand-off.* ``make handoff TOP_BUILD=lpc_top_eco ECO=NAME`` (or
``lpc_top_r32_eco``) writes the changed top's views with two more files.
``lpc_top_masks.tsv`` compares every GDS layer with the base's and fails
where a layer other than Metal1 to Metal5 and Via1 to Via4 differs.
``lpc_top_changes.tsv`` gives the frozen check's counts of cells added,
removed, resized and moved and of nets rerouted, and whether the LEF and
the pin order are the base's. The connection list goes with them.

A change named ``NAME`` is made of these files:

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Written
   * - ``eco/NAME.logic``, ``eco/NAME_r32.logic``
     - the new logic in each base's nets
     - by hand
   * - ``eco/NAME.tsv``, ``eco/NAME_spares.tsv`` (and ``_r32``)
     - every connection of the change, and the spares it takes
     - by ``make eco-allocate ECO=NAME``, then committed
   * - ``eco/NAME.patch``
     - the RTL, bench, model and tests change of both products
     - by hand, when the function changes
   * - ``signoff/lpc_top_eco*.toml``, ``signoff/lpc_top_r32_eco*.toml``
     - each changed top's sign-off configurations with their ``[frozen]``
       table and goals
     - by hand

Every make target of the stage takes the change's name, and
``ECO_PRODUCT=lpc_top_r32`` for the derivative:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco ECO=NAME``
     - base check, list check, pin moves and routing, views, grid
       comparison and the patched copy (``build/lpc_top_eco`` or
       ``build/lpc_top_r32_eco``)
   * - ``make eco-allocate ECO=NAME``
     - both lists afresh, after the logic has changed
   * - ``make eco-paths ECO=NAME``
     - every path through the change, worst setup and hold per net, in both
       modes at the slow and fast corners
   * - ``make eco-picture ECO=NAME``
     - the change with its new nets highlighted, and the whole changed top
   * - ``make check-spares TOP_BUILD=lpc_top_eco ECO=NAME``
     - spares on the list may leave their ties, and a spare off its ties
       that the list lacks fails
   * - ``make handoff TOP_BUILD=lpc_top_eco ECO=NAME``
     - the changed top's views, the mask comparison and the change list

With ``TOP_BUILD=lpc_top_eco ECO=NAME`` (or ``lpc_top_r32_eco``) the own
checks and the simulations also read the changed top.

*Release 3.2.* The clip flag in the packet header and ``ID`` revision 3
(interface document, *Span records* and *Clip flag*) were made on both
products as the change ``clip_flag``, on release 2.1's base of
``lpc_top`` and release 3.0's of the derivative. Each top took 46 spares,
three of them flip-flops, and moved two pins of existing cells (header bit
7's and ``ID`` bit 0's register inputs). The spares taken, the paths
through the change and the frozen check's figures are in the run record
*Metal-only change clip_flag on both products*. Release 4.0 folds the
flag into the committed RTL and lays both tops out anew, so the change
leaves main. Its patch, logic and lists, the four changed-top
configurations and the digests of the two old bases (``eco/base_2.1.tsv``,
``eco/base_r32_3.0.tsv``) are found only at commit 74cf372, which still
builds release 3.2 with ``make signoff``.

*Release 1.2.* The one change made so far cleared ``OVERRUN`` on a write
and raised ``ID`` to revision 2 (interface document, *Shared resources and
ordering*), on release 1.1's routed top. It took 37 spares in five groups
and moved 20 pins of existing cells, with new wiring in Metal2 to Metal5
and Via1 to Via4. The count bits' ANDs had to take spares 400 to 740 um
from their registers, because the group beside ``record_out`` could not
hold them all and the next nearest was taken by the ``pclk`` logic. Those
paths kept over 2.4 ns of slack. The development runs are in the run
record *Metal-only change on release 1.1, first layouts* and the release
run in *Release 1.2*. Release 2.0 carries the change in its base logic, so
the change's files (``eco/overrun_clear.*``, ``eco/base_1.1.tsv`` and
``signoff/lpc_top_eco.toml``) are found only at commit b671c20. Release
1.2 still builds there, with routed DEFs byte-identical to run
``release-1.2`` (run record *Release 1.2 rebuilt at its commit*). The
spares that it took, with the nets they drive and their distances, are
listed in ``eco/overrun_clear_spares.tsv`` at that commit.

Power
-----

Partitions have a grid on Metal5 and TopMetal1 and supply pins on
TopMetal1. The SRAMs' Metal4 supply pins are crossed by Metal5 straps.
The top has TopMetal1 and TopMetal2, joins each partition from TopMetal2
through its TopMetal1 pins, and reaches the hub's SRAMs through Metal5
straps over them. TopMetal2 lines over 5 um wide keep 5 um apart wherever
they run side by side for over 50 um. The specification's 3% static drop
is shared as 2.0% in the partition and 1.0% at the top, because the drops
add.

Clock gating
------------

Most of the block's power is in its clocks, not in its logic: in release
2.0 the register clock pins and the trees that drive them took 85 of the
112 mW on the workload, and most of those registers held their value on
nine cycles in ten. Release 2.1 therefore puts every register group that
is idle for most of the workload behind a clock gate. Each gate is an
``lpc_clk_gate``, which wraps ``sg13g2_slgcp_1``, the one gating cell of the
approved list. Its test enable is ``scan_en``, so every gated register
shifts and captures in mode ``shift`` as before.

We follow three rules for a gate's enable. It is a register, or a decode
of few levels of registers (an input port counts, because the top drives
it from a register), so that its setup to the gate holds at 7.8125 ns. It
is true in every cycle in which a register of the group must load. And it
may be true in more cycles, which costs power but never function, because
every gated register whose value matters keeps its own load condition in
the RTL.

Each level also holds all of its gates open while it is in reset and in
the first cycle after. A register ``reset_done`` is cleared by the level's
reset and set on the first clock edge after it, and every gate's test
enable is ``scan_en | ~reset_done``. Every register resets asynchronously,
so in silicon a closed gate would block no reset. But a simulation from an
arbitrary start state (the sign-off's netlist runs, for one) resets a
register only on a clock edge or a falling reset edge, and a gated
register whose reset never falls would keep its start value. With the
gates open, every gated register sees clock edges while its reset is
asserted, as an ungated one does. The raw reset still reaches only reset
pins, because the flag is a register.

The lag bank's four gates date from release 1.0. The bank accumulates on
every cycle of a slot and shifts during the swap, so its clock runs on
4,608 of each block's 5,120 cycles and stops only between blocks.

The table lists every gate, the registers behind it, its enable and the
cycles in which its clock runs, with the count that the workload must give
(``make check-gating`` counts each gate's pulses on the workload and
compares them with this table). A window is a stretch of the workload in
which the events of the formula can be counted exactly, and the events
are those of the table after it. One table serves both tops: a row that
names ``u_part{P}`` or ``gen_result[P]`` stands for each partition of the
level, four in ``lpc_top`` and two in ``lpc_top_r32``, and the counts that
depend on the partition or repeater count take the level's own.

.. csv-table:: Clock gates
   :file: power_gates.csv
   :header-rows: 1
   :widths: 20, 8, 20, 10, 30, 6, 12

.. csv-table:: Windows and events of the gate counts
   :file: power_gate_events.csv
   :header-rows: 1
   :widths: 12, 6, 10, 60

The gates add no cycle that the ports or registers show. The sample still
reaches every partition's buffer on the fourth edge after the pin, the
scan chains keep their number and their 25 MHz, and no control output is
unknown after reset in the four-state simulation. The SRAMs needed
no new enables. Their chip enables were already asserted only on accesses
whose data is used, the top's five SRAMs draw about 0.06 mW, and the sample
spine returns to zero after each strobe.

The clock tree is built from the gates down. The tree builder gives each
gate a branch of its own below it and balances that branch against the
ungated registers, so the buffers below a closed gate stop with it. The
tree's power is reported by itself in the power record.

Power figures
-------------

The power figure of sign-off is the whole block on the workload of the
main testbench at the typical corner, the four partitions included. Its
activity comes from a simulation without cell delays, so it leaves out
glitches. The adders of the lag bank glitch, and their glitch power is not
in any figure here. Idle power is our own figure: the clocks run after
both resets, with no sample strobe, no host traffic and integration
disabled.

From release 4.0 the figure is taken over steady traffic only. The
workload runs integration 0 with the reset values, that is disabled, for
blocks 0 to 63 (327,680 cycles), and then enabled integrations until the
testbench has read its packets, about block 71 (about 364,000 cycles in
all). So about nine tenths of a whole-run window is an integration in
which the segments hardly move, and up to release 3.2 the sign-off figure
lay about 6% below what the block draws in service (4 to 5% for the
derivative, see `Current density and supply`_). The workload now prints
``FIGURE steady_start_ns`` at the first sample of block 64, the first
block of integration 1, and every sign-off configuration's ``[power]``
window runs from that time to the end of the run. The goals of the
locked limits are unchanged (100.0 / 111.0 mW for ``lpc_top`` and
50.0 / 55.5 mW for ``lpc_top_r32``) and now judge steady traffic. On
release 3.2's layouts the steady figures at 128 MHz were 105.24 and
54.42 mW, 5.2% and 1.9% under their goals, so the derivative at 128 MHz has
the least margin of the four. ``make power-whole`` still gives the
whole-workload figure of every configuration beside it, for comparison
with earlier releases. The release 4.0 figures are those of run
``release-4.0``.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - 115.2 MHz
     - 128 MHz
     - Release 2.0 at 115.2 / 128 MHz
   * - Whole block on the workload (limit: goal)
     - 89.4 mW (100.0 mW)
     - 99.2 mW (111.0 mW)
     - 111.9 / 124.2 mW
   * - One partition on the workload
     - 20.6 mW
     - 22.9 mW
     - 23.9 / 26.5 mW
   * - The top's own cells on the workload
     - 6.8 mW
     - 7.5 mW
     - 16.4 / 18.2 mW
   * - Whole block idle
     - 12.2 mW
     - 13.5 mW
     - 43.3 / 48.1 mW

The figures are those of run ``release-2.1``, over the whole workload,
and the idle ones of run ``dev-2.1`` on the same layouts. Most of the remaining power is needed:
the lag bank clocks and adds on 4,608 of every 5,120 cycles (13.5 mW a
partition with its tree), and the sample buffer reads a sample on every
accumulate cycle (2.6 mW a partition). The power record of release 2.1
breaks every figure down by group and unit.

Current density and supply
--------------------------

The block must last 25 years in a terminal that cannot be repaired, so
every level is also held to the kit's current-density limits, and the
chip's supply designers get each level's worst-case current. Neither
changes the layout: both are figures of the routed levels.

The kit gives DC limits for each metal and cut layer in its technology LEF
and in its process specification (*SG13G2 Process Specification*, section
*Maximum Current Densities*). They hold for fewer than 0.01% failures in 11
years at 105 C. We derate them to 25 years at 125 C with Black's equation,
with a current exponent of 2 and an activation energy of 0.9 eV, which the
kit does not give. The factor is 0.33, so a Metal2 wire of 0.2 um may carry
0.13 mA on average and a Via1 cut 0.13 mA.

.. list-table::
   :header-rows: 1

   * - Layers
     - Kit's limit
     - Derated to 25 years at 125 C
   * - Metal1
     - 1 mA/um
     - 0.33 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.66 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
     - 4.97, 5.30 mA/um
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.4, 1.4, 10 mA a cut
     - 0.13, 0.46, 3.31 mA a cut

Currents are taken at the fast corner at 1.32 V, the highest current that
the kit's corners give, and held against the limits at 125 C, the slow
corner's junction temperature. No operating point has both at once, so the
pair bounds every real one. ``make check-em`` solves the supply grid of
each level at both grades with the workload's power and judges every wire
piece and via of it, the SRAMs' supply vias and, at the tops, the
TopVia2 vias into every partition's TopMetal1 pins. The partition's pins
and the tops' straps are where the grid is fed, so each of them is also
judged as if fed at one point only. Every net of the clock trees and the
500 nets of most switched charge of each level are bounded by their whole
charge: capacitance times supply times half the toggle rate, against the
narrowest wire and one cut. A current that reverses wears a line less than
a DC current of the same average, so this is conservative.

The worst ratio of current to the derated limit is 0.75, a Metal1 piece
between a cell's supply pin and its rail at ``lpc_top`` and 128 MHz. The
busiest clock net, a leaf of ``lpc_top`` with 446 fF, is at 0.57, and the
busiest TopMetal2 strap, if the chip feeds it at one point, at 0.22
(run record *Electromigration, release 3.1*). With an exponent of 1 in
place of 2 the Metal1 pieces and the largest clock nets would be over
their limits, which is why every figure here is an estimate.

For the supply, the power goals of sign-off stay the typical corner on the
workload. The chip also needs the worst case, which is the fast corner at
1.32 V, and the leakage when hot. ``make power-supply`` gives every level
at the three corners with sign-off's activity, and ``make
power-supply-partitions`` measures each partition instance from its own
nets in a netlist run of each top's workload, where sign-off counts one
partition's figure for all. The instances of one top agree within 0.1%,
so one partition does stand for all. Up to release 3.2 sign-off's
activity spanned the whole workload, whose first 64 blocks are the
disabled integration 0, and in steady traffic each partition drew about 6%
more (4.5% in the derivative). From release 4.0 sign-off takes steady
traffic too (`Power figures`_). The chip should plan with the steady
fast-corner figures.

.. list-table:: Whole block, typical corner (sign-off) and steady traffic
   :header-rows: 1

   * - Block, grade
     - Sign-off, typical
     - Steady, typical
     - Steady, fast corner 1.32 V
     - Leakage, slow 1.08 V 125 C
   * - ``lpc_top``, 115.2 MHz
     - 89.35 mW, 74.5 mA
     - 94.69 mW, 78.9 mA
     - 116.2 mW, 88.1 mA
     - 0.12 mW
   * - ``lpc_top``, 128 MHz
     - 99.15 mW, 82.6 mA
     - 105.17 mW, 87.6 mA
     - 129.1 mW, 97.8 mA
     - 0.12 mW
   * - ``lpc_top_r32``, 115.2 MHz
     - 46.99 mW, 39.2 mA
     - 48.95 mW, 40.8 mA
     - 60.1 mW, 45.5 mA
     - 0.07 mW
   * - ``lpc_top_r32``, 128 MHz
     - 52.14 mW, 43.5 mA
     - 54.37 mW, 45.3 mA
     - 66.7 mW, 50.6 mA
     - 0.07 mW

The steady figures stay under the power goals, but the margin of the
derivative at 128 MHz is 2.0% (power record of release 3.1). The table is
release 3.1's, on the layouts of release 2.1 and 3.0.

32-repeater derivative
----------------------

Regional cables are shorter and carry more fiber pairs, so their terminal
chip wants a block for 32 repeaters and about 2,000 km at about half the
area and power. ``lpc_top_r32`` is that block. It places two of the
hardened ``lpc_part`` partitions, as they are, on either side of a hub
with half the probe history, and keeps the function, register map, cycles,
pins and budgets of ``lpc_top``. What differs at the ports and registers
is in the interface document (*32-repeater derivative*), with the delay
cap, the reach at both grades and the new reset values.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``lpc_top``
     - ``lpc_top_r32``
   * - Partitions
     - ``u_part0``, ``u_part1`` (MY), ``u_part2``, ``u_part3`` (R0)
     - ``u_part0`` (MY, west), ``u_part1`` (R0, east)
   * - Probe history
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 6.4 ns read
     - 4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 5.15 to 5.29 ns read
   * - Repeater table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``, 64 words in use
     - the same macro, 32 of 64 words in use
   * - SRAM macros
     - 5 + 4 x 3 = 17
     - 5 + 2 x 3 = 11
   * - Peak searches
     - 4, sharing the CORDIC
     - 2, sharing the CORDIC
   * - Die
     - 5,675.52 x 1,135.10 um
     - 3,300.00 x 1,135.10 um (at most 3,746,000 um2)
   * - Hub width
     - 1,470.72 um
     - 1,208.16 um
   * - Longest sample crossing
     - about 2,830 um
     - about 1,640 um
   * - Scan chains
     - 20
     - 12
   * - Top's own cells
     - 17,477 placed in release 2.1
     - about 14,000 placed (estimate), ceiling 28,000
   * - Power goal, 115.2 / 128 MHz
     - 100.0 / 111.0 mW
     - 50.0 / 55.5 mW

Units and parameters
~~~~~~~~~~~~~~~~~~~~

The derivative's top units are those of ``lpc_top``. Parameters size
them, and their defaults give the 64-repeater block, so ``lpc_top``
instantiates the units as before. Through release 3.2 its synthesized
netlist stayed release 2.1's.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default (``lpc_top``)
     - ``lpc_top_r32``
     - Taken by
   * - Partition count
     - 4
     - 2
     - ``seg_reader``, ``peak_search``, ``cordic``
   * - History address width
     - 9 (512 words an SRAM)
     - 8 (256 words an SRAM)
     - ``seg_reader``
   * - Repeater count
     - 64
     - 32
     - ``apb_regs`` (mapped registers, ``NREP`` range), ``unwrap``
   * - ``NREP`` reset value
     - 64
     - 32
     - ``sequencer``, ``apb_bridge``
   * - Delay cap
     - 261,500
     - 130,400
     - ``apb_regs``
   * - ``ID`` value (revision 4, release 4.0)
     - 0x4C504304
     - 0x4C504314
     - ``apb_regs``

``lpc_top_r32`` is a module and file of its own
(``rtl/top/lpc_top_r32.sv``), so that each level has one top module, and
it sets these parameters. ``LAGS`` stays a parameter of ``lpc_part``
only, never overridden.

Two units are copies instead: ``probe_hist_r32`` and its SRAM wrapper
``lpc_sram_hist_r32``. Choosing the history macro in a generate block of
``probe_hist`` renamed ``lpc_top``'s SRAM instances (``genblk1``), which
changed its netlist. In the copies word ``w`` is in SRAM ``w mod 4`` at
address ``w / 4``, as before, so the segment's four words always lie in
four different SRAMs, with the row wrapping modulo 256. The invalid mark
does not depend on the depth. ``NREP``'s tighter bound in ``apb_regs`` is
a term of its own, constant 0 at 64 repeaters, for the same reason. The
boundary walk and the clear after reset still cover all 64 table words.

What stays
~~~~~~~~~~

``lpc_part`` is release 2.1's: its RTL, scripts and layout, and the views
that both tops read. Main must rebuild its routed DEF byte-identical to
run ``release-2.1`` (``make check-base-defs``, against
``eco/defs_2.1.tsv``).

Through release 3.2 the 64-repeater top was release 2.1's too, because
its masks were made from that layout and a metal-only change on that
silicon started from the top that main rebuilt. A unit could gain a
parameter only while ``lpc_top``'s synthesized netlist stayed release
2.1's, and a unit whose edit broke that kept its 2.1 text, with a module
of its own for the derivative and the reason written here. Release 4.0
folds release 3.2's clip flag into the RTL and lays both tops out anew,
with the bases' outline, pins and pin order. Those layouts are the bases
of later metal-only changes of both products (`Metal-only changes`_), and
the rule now holds for ``lpc_part`` alone: a unit edit that changes the
partition's synthesized netlist breaks its release 2.1 layout.

Floorplan
~~~~~~~~~

.. code-block:: text

   north  APB over the west passage, AXI and scan over the east one
          +-----------+----------------------------+-----------+
          |  u_part0  | T |  4 x history (256x64)  |  u_part1  |
          |   (MY)    | a |  two facing pairs      |   (R0)    |
          |           | b |  rows below the column |           |
          +-----------+----------------------------+-----------+
          |          spine: sample, seg, ctl, res, scan        |
   south  +------------- rx, probe, clk pins at centre --------+

The short side stays 1,135.10 um, fixed by the same neighbors, with the
core's margins of 9.6 um and 7.56 um, the spine of 143.64 um along the
south edge and the partitions (1,036.32 x 975.24 um) above it. The die
area goal of 3,746,000 um2 allows at most 3,300.15 um of length, and we
take 3,300.00 um (3,745,830 um2). Less the two margins and two partitions
that leaves a hub of 3,300.00 - 19.20 - 2 x 1,036.32 = 1,208.16 um.

The hub needs about 1,070 um:

.. list-table::
   :header-rows: 1

   * - Across the hub, west to east
     - Width (um)
   * - Strip between ``u_part0`` and the table, as in ``lpc_top``
     - 20.16
   * - Repeater table, upright (R90) at the hub's west edge
     - 64.36
   * - West passage, at least
     - 100
   * - History column
     - 784.48
   * - East passage, at least
     - 100
   * - Total
     - 1,069.00

That leaves 339.16 um between the table and the hub's east edge beside the
column, about 309 um of rows outside the 10 um halos, which the two
passages share. We place the column 120 um from the hub's east edge, which
gives passages of 218.84 um (west, to the table) and 120.32 um (east, to
``u_part1``) on the floorplan, against the 100 um that ``make
check-floorplan-r32`` asks. The west passage is the wider one because it
holds the table's pins, the APB logic and the record walk. With equal
passages of about 169 um the first layout overflowed one Metal2 track
there (run record of the derivative's placement). The column stacks the four 256x64 SRAMs
(118.78 um high) as two facing pairs, each pair's pin edges across an 80
um read channel that holds the segment reader's read registers, and the
pairs back to back 20 um apart: 4 x 118.78 + 2 x 80 + 20 = 655.12 um of
the partitions' 975.24 um. It sits against the hub's north edge as in
``lpc_top``, which leaves about 320 um of rows below it for the segment
reader and the result path. The table faces east into the west passage, as
in ``lpc_top``.

The hub's rows outside the macros and halos come to about 550,000 um2 and
the spine to about 470,000 um2, against 316,096 um2 of own cells in
``lpc_top``'s release 2.1 layout, so the derivative's rows are not
crowded. The top carries spare groups of the form under `Spare cells`_,
on the grids of ``flow/lpc_top_r32/spare_grid.txt``.

There is no channel between partitions, since the hub separates them,
and the strip beside the table is 20.16 um, within the 25 um of a plain
channel. The spine runs the full length, as in ``lpc_top``. The longest
sample crossing, from the pins at the centre (x = 1,650 um) to the far end
of a partition, is about 1,640 um, against about 2,830 um in ``lpc_top``.
The broadcast keeps its four edges (pin register, one spine register for
each side, the partition's input register and the SRAM write), so the
partitions see the cycle that they were signed off with.

Pins
~~~~

The pin order is ``flow/lpc_top_r32/pins.txt``, in the form of
``lpc_top``'s. Every signal pin is on Metal4 at a pitch of 1.44 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and place
     - Pins
     - Span (um)
   * - ``rx_valid``, ``rx_i``, ``rx_q``, ``clk``, ``rst_n``,
       ``probe_valid``, ``probe_chip``
     - south, centred on x = 1,650 um, in ``lpc_top``'s order
     - 29
     - 58.32
   * - ``pclk``, ``presetn`` and the APB ports
     - north, over the west passage from x = 1,150 um
     - 83
     - 130.08
   * - AXI4-Stream ports, then ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - north, over the east passage from x = 2,110 um
     - 61
     - 92.40

The spans count the 6 um gaps between sub-groups, as in ``lpc_top``,
whose east group has 16 scan pins more and spans 115.44 um. No north pin
may sit over the column, because its SRAMs close Metal2 to Metal4.

Power grid
~~~~~~~~~~

The grid is ``lpc_top``'s: Metal1 rails, TopMetal1 straps 3.28 um wide at
a pitch of 50.16 um that stop at the partitions, TopMetal2 straps 4 um
wide at a pitch of 48 um the full length as the supply pins, Metal5
straps over the history SRAMs, and TopMetal1 straps over the upright
table. Each partition joins from TopMetal2 through its TopMetal1 pins.
The straps stay at 4 um, so TopMetal2's wide-line spacing rule never
applies. The IR share is that of ``lpc_top``: 1.0% at the top and 2.0%
in the partition, whose figure comes from the partition's own run. The
top now carries the current of two partitions over a grid of the same
pitch, so we expect its drop to stay below ``lpc_top``'s 0.085%.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the centre of the south edge, and the trunk runs west
and east along the spine to each partition's ``clk`` pin. Both partitions
face the hub, so their pin clusters are mirror images about the centre,
with their hub-facing edges 604.08 um from it, and the two branches are
equal. The tree builder balances them as it balances ``lpc_top``'s four,
but no branch needs padding to a farther one. ``pclk``'s tree is padded to
``clk``'s latency, and the SRAM clocks are taken 0.5 ns early, both as in
``lpc_top``.

Scan chains
~~~~~~~~~~~

The derivative has 12 chains, which never leave their clock domain.
Chains 0 to 3 run in ``u_part0`` and 4 to 7 in ``u_part1``, each 646 or
647 flops as in ``lpc_top``, and reach the top's ports through it. The
top's ``clk`` registers are shared out over chains 8 to 10 and its
``pclk`` registers form chain 11.

Gate counts
~~~~~~~~~~~

The gates are release 2.1's, and the table under `Clock gating`_ holds
for the derivative with two partitions and 32 repeaters. Each partition
has its own 11 gates with unchanged counts, because it runs all 16 slots.
The top keeps 17 of its 21: the input and peak search gates of
``gen_result[2:3]`` go with their partitions. That makes 39 gate
instances in the block against 65. These counts change:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - ``lpc_top``
     - ``lpc_top_r32``
   * - ``u_seg_reader.u_good_gate``
     - ``seg_good`` (32 flops)
     - 64 * blocks_ended
     - 32 * blocks_ended
   * - ``u_seg_reader.u_read_gate``
     - ``read_word`` (256 flops)
     - 64 * blocks_ended
     - 32 * blocks_ended
   * - ``u_seg_reader.u_stage_gate``
     - the stage fields
     - 128 * blocks_ended
     - 64 * blocks_ended
   * - ``u_rep_table.u_read_gate``
     - ``tbl_rdata`` (64 flops)
     - 4 * fetches + 64 * boundary_walks + ...
     - 2 * fetches + 64 * boundary_walks + ...

The other terms of the table's read gate, and the CORDIC's and unwrap's
bounds, are unchanged per peak and per result. The events count two
partitions' results, 32 in each integration, and the unwrap drops an
integration's context after its 32nd result.

Power estimate
~~~~~~~~~~~~~~

The power goal is the chip's plan of 100.0 and 111.0 mW per fiber pair,
scaled to the repeaters served. The partitions are release 2.1's layout,
so their figures are known. The top's own cells drew 6.78 and 7.50 mW in
``lpc_top``, about 6.3 and 6.9 mW of it idle clock power (the whole
block's idle figure less four partitions'). The derivative loses two
peak searches, half the segment traffic and 42% of the spine, but keeps
most of its clocked registers, so we take 6 to 7 mW at 115.2 MHz.

.. list-table::
   :header-rows: 1

   * - Estimate, typical corner
     - 115.2 MHz
     - 128 MHz
   * - Two partitions (run ``release-2.1``)
     - 2 x 20.64 = 41.28 mW
     - 2 x 22.91 = 45.82 mW
   * - Top's own cells
     - about 6 to 7 mW
     - about 7.5 mW
   * - Whole block
     - about 47.3 to 48.3 mW
     - about 53.3 mW
   * - Goal
     - 50.0 mW
     - 55.5 mW

Sign-off
~~~~~~~~

One layout serves both grades, built against 128 MHz as ``lpc_top``'s
is. It is signed off as ``lpc_top_r32`` at 8.68 ns and as
``lpc_top_r32_g128`` at 7.8125 ns, each reading its own grade's partition
run (``lpc_part``, ``lpc_part_g128``). Its files are
``designs/lpc_top_r32.json``, ``constraints/lpc_top_r32_func.sdc``,
``constraints/lpc_top_r32_func_g128.sdc``,
``constraints/lpc_top_r32_shift.sdc``, ``flow/lpc_top_r32/`` and the
sign-off configurations ``signoff/lpc_top_r32*.toml``, and it builds in
``build/lpc_top_r32/``. The goals are exactly 31 span records, the area
and the power above.

Measured figures
~~~~~~~~~~~~~~~~

The figures come from the derivative's sign-off runs on its one layout
(runs ``dev-3.0`` and ``release-3.0``, whose routed DEFs are identical),
and idle power from ``make power-idle`` on the same layouts. Power leaves
glitches out, as ``lpc_top``'s does.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115.2 MHz
     - 128 MHz
   * - Whole block on the workload, typical corner (goal)
     - 46.99 mW (50.0 mW)
     - 52.14 mW (55.5 mW)
   * - The top's own cells on the workload
     - 5.65 mW
     - 6.25 mW
   * - Whole block idle (own cells 5.37 / 5.94 mW)
     - 8.34 mW
     - 9.24 mW
   * - Setup slack, slow corner / hold slack, fast corner
     - +1.470 / +0.083 ns
     - +0.602 / +0.083 ns
   * - Static IR drop on VDD, top and partition together
     - 0.057%
     - 0.063%
   * - Die area (goal 3,746,000 um2)
     - 3,745,830 um2
     -
   * - The top's own cells, synthesized / placed (spares)
     - 10,033 / 13,921 (646)
     -
   * - Flops in chains 8 to 10 and in chain 11
     - 2,018 (673, 672, 673) and 75
     -
