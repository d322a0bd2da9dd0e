ALAMOSA-LPC interface
=====================

ALAMOSA-LPC sends a PRBS-31 probe down one fiber pair and correlates the
received loop-back against the probe history at each repeater's programmed
round-trip delay. After each integration it measures the phase of every
repeater's correlation peak, unwraps it, and sends the phase difference of
each pair of adjacent repeaters (a span) to the host on an AXI4-Stream.
This document gives everything that is visible at the ports and registers
of ``lpc_top``, and the differences of the 32-repeater derivative
``lpc_top_r32`` in its own section at the end. The reference model in
``model/lpc_model.py`` follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Main clock in functional mode: 115.2 MHz (8.68 ns) or, at the
       128 MHz grade, 128 MHz (7.8125 ns). Samples arrive at 1/20 of it.
   * - ``rst_n``
     - Main reset, active low, asserted asynchronously, released inside
       the block on ``clk``.
   * - ``pclk``
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released inside
       the block on ``pclk``.

Each reset must stay asserted for at least 160 ns (eight ``pclk`` periods,
and 18.4 ``clk`` periods at 115.2 MHz or 20.5 at 128 MHz). That lets each
domain's synchronizer see the other domain's reset and return the register
handshake to idle. Both
resets may be asserted together or alone, in any order.

Times given in this document across a clock crossing assume that each
synchronizer resolves at the first edge that samples a change. One that
resolves late adds one cycle of its own clock.

Sample input and probe output
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_valid``
     - in
     - 1
     - One-cycle strobe per sample. Strobes are at least 20 cycles apart
       (exactly 20 in service). There is no backpressure.
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - Two's complement I and Q, valid with ``rx_valid``.
   * - ``probe_valid``
     - out
     - 1
     - One-cycle strobe per probe chip.
   * - ``probe_chip``
     - out
     - 1
     - Chip value, valid with ``probe_valid``.

Samples are numbered from 0, counting the ``rx_valid`` strobes after
``rst_n`` is released. Strobes while ``rst_n`` is asserted are ignored,
and so may be strobes in the first 4 cycles after its release, while the
release passes the synchronizer. The front-end must send none there.
Each input value of -2048 is clipped to -2047 before use, so every sample
can be negated.

The probe is PRBS-31 with polynomial x^31 + x^28 + 1 in XNOR form. The
31-bit state ``s`` is 0 after reset. For each chip, in order:

.. code-block:: text

   new  = ~(s[30] ^ s[27])
   s    = {s[29:0], new}
   chip = new

The first chip after reset is therefore 1. Chip ``j`` is sent for sample
``2j``: ``probe_valid`` is high in the second cycle after the cycle in
which the strobe of every even-numbered sample is on ``rx_valid``.
``probe_chip`` is 0 whenever ``probe_valid`` is 0. The probe runs from
every reset release, independent of the enable bit. A received sample
correlates with the probe sample position ``u``, and position ``u`` has
chip ``floor(u / 2)``.

Blocks, integrations and the delay
----------------------------------

A block is 256 consecutive samples, and block ``k`` holds samples
``256k`` to ``256k + 255``. An integration is ``INT_BLOCKS`` consecutive
blocks. Integration 0 starts at block 0, and each later integration starts
at the block after the last block of the previous one. The settings in
force for an integration (enable, active count ``N`` and ``INT_BLOCKS``)
and each repeater's delay are taken at the integration boundary described
under `Staging`_, and hold for the whole integration.

Repeater ``r`` (0 to 63) has a delay ``d`` in samples. For block ``k``
with first sample ``t0 = 256k`` and lag ``l`` (0 to ``LAGS - 1``, with
``LAGS`` = 32), the correlation over the block is

.. code-block:: text

   for n in 0 .. 255:
       u = t0 + n - d - l
       c = chip floor(u / 2)
       s = +1 if c == 0 else -1
       acc_i[l] += s * rx_i[t0 + n]
       acc_q[l] += s * rx_q[t0 + n]

and the accumulators are cleared at the start of each integration, so an
integration's sums cover all of its blocks.

The block's segment is invalid when ``d < 512`` or when
``t0 - d - (LAGS - 1) < 0``, that is, when the segment would need a chip
from before reset. For an invalid segment every chip ``c`` above is taken
as 0. A repeater's result is marked invalid when any block of its
integration had an invalid segment. Delays that can be programmed lie in
512 to 261,500, which keeps every chip that a segment needs inside the
history of 131,072 chips.

The cap is 45.40 ms of round trip at 5.76 MS/s and 40.86 ms at 6.4 MS/s,
which is about 4,630 km and 4,170 km of cable (implementation plan,
*Speed grades*). A write of a larger delay fails. Note that only bits
[17:0] are checked and the rest are ignored, so software must refuse a
delay of 262,144 (2^18) or more itself.

With a true round-trip delay of ``D`` samples, the peak appears at lag
``D - d`` when ``d <= D <= d + LAGS - 1``.

Result of one repeater
----------------------

At the end of an integration each repeater's ``LAGS`` complex sums
(26-bit signed, which cannot overflow) are reduced to a phase.

*Peak search.* For each lag in ascending order,
``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``. The lag with the largest
``m`` wins, and the lowest lag wins a tie.

*Phase.* The peak's ``(I, Q)`` goes through this vectoring CORDIC, with
``x``, ``y`` 28-bit signed, ``z`` 20 bits taken modulo 2^20, and ``>>>``
an arithmetic shift:

.. code-block:: text

   if I < 0: x, y, z = -I, -Q, 2^19
   else:     x, y, z =  I,  Q, 0
   for i in 0 .. 15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase = ((z + 8) >> 4) mod 2^16

where ``A[i] = round(2^20 * atan(2^-i) / (2 pi))``, that is 131072,
77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
10, 5. ``phase`` is a signed 16-bit angle in units of 2^-16 turn.

*Unwrap.* Each repeater has a 24-bit unwrapped phase ``P`` (two's
complement, units of 2^-16 turn, so it holds up to 128 turns each way)
and a valid bit. Both are 0 after reset.

.. code-block:: text

   if not enabled or r >= N:        valid = 0, P unchanged
   elif result invalid or not valid: P = sign_extend(phase), valid = not result_invalid
   else:                             delta = (phase - P[15:0]) as signed 16 bits
                                     P = (P + sign_extend(delta)) mod 2^24, valid = 1

Here ``enabled`` and ``N`` are those in force for the integration, and
``result invalid`` is the mark described above. Every integration is
unwrapped into the table, whether or not the host has taken the records
of the previous one.

Span records
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axis_tvalid``
     - out
     - 1
     - AXI4-Stream valid.
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready from the host.
   * - ``m_axis_tdata``
     - out
     - 32
     - Beat, in one of the formats below.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a packet.

Each enabled integration gives one packet. After the integration's last
result has been unwrapped, the block walks the table in repeater order and
sends a header and then one span beat for each ``r`` from 1 to ``N - 1``,
that is ``N - 1`` span records. Once ``m_axis_tvalid`` is high, the beat
and ``m_axis_tvalid`` hold until ``m_axis_tready`` is high, as AXI4-Stream
requires.

The results of a block's last slot leave during the processing of the
next block, which starts only once that block's 256 samples have arrived.
Times on the stream are counted in rising ``clk`` edges after the edge
that takes a sample's strobe, and the host samples the stream on those
edges. The header is first on offer at the 124th edge (``lpc_top_r32``:
88th) after the strobe of the last sample of the block that follows the
integration, in both grades. A packet therefore waits while the sample
stream pauses.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - [31:30]
     - ``2'b10``
   * -
     - [29:16]
     - integration sequence number, modulo 2^14. Integration 0 is the
       first after ``rst_n``, and every integration counts, enabled or not.
   * -
     - [15:8]
     - bits [7:0] of the overrun count in the cycle in which the header is
       formed, the clk cycle before it is first offered
   * -
     - [7]
     - clip flag of the integration (see `Clip flag`_)
   * -
     - [6:0]
     - ``N`` of the integration (1 to 64)
   * - span
     - [31]
     - 0
   * -
     - [30]
     - 1 when the span is flagged, that is, when ``r`` or ``r - 1`` is
       not valid
   * -
     - [29:24]
     - ``r``, the far repeater of the span (1 to 63)
   * -
     - [23:0]
     - ``(P[r] - P[r - 1]) mod 2^24``, or 0 when flagged
   * - abort
     - [31:30]
     - ``2'b11``
   * -
     - [29:16]
     - integration sequence number
   * -
     - [15:0]
     - 0

``m_axis_tlast`` is set on the last span beat, or on the header when
``N`` = 1.

*Host stalls.* The next integration's first result is ready for the unwrap
at the 348th edge after the strobe of that integration's last sample, in
both grades and both products. A walk that has not offered its last beat
by that edge is cut. The last beat is offered at the edge at which the
host takes the beat before it, so a packet is complete when its
next-to-last beat is taken at the 348th edge or earlier. With one-block
integrations the host thus has 224 cycles after the header (260 in
``lpc_top_r32``). A cut walk stops reading the table, the beat on offer
(if any) is held until it is accepted, and an abort beat with
``m_axis_tlast`` = 1 follows it. If the walk had not yet offered its
header, no packet is sent for that integration. Either way the overrun
count rises by one. A walk begins only after the previous packet's last
beat has been accepted. So the host sees a complete packet, a packet that
ends in an abort beat, or a gap in the sequence numbers, and no span
record ever mixes two integrations.

Clip flag
---------

The receiver front-end's converter clips when a repeater's loopback is
strong, and a correlation over clipped samples biases the phase. The header
therefore tells the host which integrations saw a full-scale input. The
clip flag of an integration is 1 when at least one of its samples had
``rx_i`` or ``rx_q`` at either end of the 12-bit range, +2047 or -2048. The
input is taken as it arrives, before the clip of -2048 to -2047 described
under `Sample input and probe output`_. An input of -2047 does not set the
flag, nor does any other value.

The samples of an integration are those of its blocks. For an integration
whose first block is ``k`` and whose ``INT_BLOCKS`` in force is ``B``, they
are samples ``256k`` to ``256(k + B) - 1``. For example, with
``INT_BLOCKS`` = 2 from block 64, integration 1 holds samples 16,384 to
16,895. A full-scale input in sample 16,384 or 16,895 sets its flag, and one
in sample 16,383 or 16,896 sets only the flag of the integration before or
after it.

The flag is complete once the integration's last sample has been received,
which is before the integration's header is formed. The header carries the
flag of its own integration, and keeps it while it waits on
``m_axis_tready``, whatever later integrations bring. A disabled
integration has a flag too, which no packet carries. Span and abort beats
are not changed by the flag. ``rst_n`` clears the flag with the rest of
the main domain. Since samples are numbered again from 0 after it, the
first integration after a reset counts only samples received after the
release.

Blocks of ``ID`` revisions 1 and 2 send 0 in header bit [7], so software
reads the revision before it takes the bit as the flag.

Staging
-------

The enable bit, ``N``, ``INT_BLOCKS`` and the repeaters' pending delays
take effect together at the integration boundary. The boundary lies
between the segment fetch for the last repeater of an integration's last
block and the fetch for repeater 0 of the next integration's first block.
Internally, it falls 4,328 cycles after the block processing of that last
block starts, which is about 216 samples into the following block.

At the boundary the enable bit, ``N`` and ``INT_BLOCKS`` move into force at
once, and then the table is walked in repeater order, moving each pending
delay into force. A write of ``CTRL``, ``NREP`` or ``INTBLK`` that the main
domain performs before the boundary takes effect for the next integration,
and one after it waits for the one after. The walk starts one cycle after
the boundary and holds the repeater table for 130 cycles, so no APB access
reaches any word during it. A write of ``DELAY[r]`` that the main domain
performs before the walk starts, that is up to one cycle after the
boundary, takes effect for the next integration, and a later one waits for
the one after. The values in force for an integration stay attached to
its results until its packet has ended, so a write never changes how many
records an integration already under way will give.

After reset, integration 0 starts at block 0 with the reset values
(disabled, ``INT_BLOCKS`` = 64), so the first settings written by the host
apply from the integration that starts at block 64, about 327,680 cycles
after reset (2.84 ms at 115.2 MHz, 2.56 ms at 128 MHz).

Register access (APB3)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - Transfer completes.
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer failed and had no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C504304
     - Block identifier: [31:8] the bytes "LPC" (0x4C5043), [7:4] the
       product (0 for this 64-repeater block), [3:0] the revision (4).
       Kept in the APB domain, so it answers while the main domain is in
       reset.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable. Staged. Reads return the value last written, and
       ``STATUS`` gives the value in force.
   * - 0x008
     - ``NREP``
     - RW
     - 64
     - [6:0] active repeater count ``N``, 1 to 64. Staged. Reads
       return the value last written, and ``STATUS`` gives the value in
       force.
   * - 0x00C
     - ``INTBLK``
     - RW
     - 64
     - [6:0] ``INT_BLOCKS``, 1 to 64. Staged. Reads return the value
       last written, and ``STATUS`` gives the value in force.
   * - 0x010
     - ``STATUS``
     - RO
     - see text
     - [0] enable, [14:8] ``N`` and [22:16] ``INT_BLOCKS`` in force for
       the current integration, which changes at each boundary. Reset
       value 0x00404000.
   * - 0x014
     - ``INTSEQ``
     - RO
     - 0
     - [13:0] sequence number of the current integration, which
       changes at each boundary.
   * - 0x018
     - ``OVERRUN``
     - RW
     - 0
     - Read: [15:0] walks cut or skipped, held at 0xFFFF. Write: any data
       sets the count to 0, as *Overrun count* under
       `Shared resources and ordering`_ describes.
   * - 0x400 + 4r
     - ``DELAY[r]``
     - RW
     - 0
     - Write: [17:0] new delay, 512 to 261,500, which becomes pending for
       the next boundary and replaces an earlier pending value. Read:
       [17:0] delay in force, [31] a delay is pending.
   * - 0x800 + 4r
     - ``PHASE[r]``
     - RO
     - 0
     - [23:0] unwrapped phase ``P``, [31] valid.

Software reads the product to tell the 64-repeater block from the
32-repeater derivative, and the revision to tell what the block offers.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``lpc_top``
     - ``lpc_top_r32``
     - Adds
   * - 1
     - 0x4C504301
     -
     - First release. ``OVERRUN`` is read-only and only ``rst_n`` clears
       it.
   * - 2
     - 0x4C504302
     - 0x4C504312
     - A write to ``OVERRUN`` clears the count.
   * - 3
     - 0x4C504303
     - 0x4C504313
     - The clip flag in header bit [7] (see `Clip flag`_).
   * - 4
     - 0x4C504304
     - 0x4C504314
     - Nothing.

Revision 3 is a change of the metal layers of revision 2's layouts, and
every other register, port and cycle is as in revision 2. Revision 4 adds
no function to revision 3. It is a new layout of the same design, and its
``ID`` differs only so that software and production test can tell the
masks apart.

Unused bits read 0, and writes to them are ignored. A transfer completes
with ``apb_pslverr`` = 1 and no effect when: the address is unmapped or
not a multiple of 4; it writes a read-only register; it writes ``NREP``
or ``INTBLK`` with [6:0] outside 1 to 64, or ``DELAY[r]`` with [17:0]
outside 512 to 261,500; or it addresses a main-domain register (any but
``ID``) while ``rst_n`` is asserted or during the table clear after it.
Such a transfer completes in its first access cycle, except in the first
``pclk`` cycles after ``presetn`` (see `Resets`_). Reads of a failed
transfer return 0.

A main-domain access completes some cycles later, through a request and
acknowledge handshake into ``clk``. It completes within 65 access cycles
at the 115.2 MHz grade and 59 at 128 MHz. The longest accesses wait for
the handshake of the previous transfer to return to idle, and then for the
repeater table while the boundary walk holds it (see `Staging`_). The
address, data and direction of a request are held in registers without
reset that change only while the handshake is idle, and so is the returned
read data. A transfer therefore either takes full effect or none, even
when a reset cuts it.

Shared resources and ordering
-----------------------------

*Repeater table.* One 64-word SRAM holds each repeater's delay in force,
pending delay with its flag, and unwrapped phase with its valid bit. Four
requesters share it, in fixed priority: the segment reader, then the
unwrap, then the record walk, then APB. The segment reader's boundary walk
does a locked read-modify-write of each word and asks for the table in
every cycle between them, so it holds the table from its first word to its
last (see `Staging`_). Every other write touches only its own fields, so
writes to one word by different requesters never undo each other. An APB
read of ``PHASE[r]`` returns the value before or after a concurrent unwrap
of ``r``, never a mix.

*Probe history.* Chips are packed 64 to a word, and a word is written to
the history once its 64th chip exists. A write that meets a segment read
in the same cycle waits one cycle. The delay's lower bound of 512 keeps
every chip that a segment needs written before it is read.

*Table clear.* After ``rst_n`` is released the main domain writes all 64
table words to 0. The clear starts once the release has passed the
``clk`` synchronizer and takes 64 cycles, and the APB domain sees its end
through two ``pclk`` flops. No integration result is unwrapped before the
clear ends. A main-domain access fails when its setup phase begins
earlier than 65 ``clk`` cycles plus one ``pclk`` cycle after ``rst_n`` is
released, and works when it begins 66 ``clk`` cycles plus one ``pclk``
cycle after it or later (584 to 593 ns at 115.2 MHz, 528 to 536 ns at
128 MHz).

*Overrun count.* A write to ``OVERRUN`` sets the count to 0 whatever its
data, so the host can re-arm the count without a reset, also once it has
reached 0xFFFF. The write passes the handshake into ``clk`` like every
main-domain write. The main domain performs it in one ``clk`` cycle some
cycles after the transfer starts, and ``apb_pready`` follows the
acknowledge. A read of ``OVERRUN`` takes the count at the same point of
the handshake, so a read and a write that start at the same time meet the
count in the same cycle. The count of a cycle is the value that a read in
that cycle returns, before that cycle's cut or clear.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A cut (or skip) in the same ``clk`` cycle as the clear
     - The cut is counted after the clear, so the count becomes 1.
   * - A cut in an earlier cycle than the clear
     - The count becomes 0.
   * - A read in the cycle of a cut
     - The read returns the count before the cut.
   * - A header formed in the cycle of the clear, or a header that was
       formed earlier and waits on ``m_axis_tready``
     - The header keeps the count of the cycle in which it was formed. The
       next header carries the count since the clear.
   * - A write to ``OVERRUN`` while ``rst_n`` is asserted or the table
       clear runs
     - The transfer fails with ``apb_pslverr`` = 1 in its first access
       cycle and clears nothing.

For example, with a count of 5 the host writes ``OVERRUN`` while the header
of integration 40 waits on ``m_axis_tready``, and the walk is then cut. The
header still carries 5 and the abort beat follows it. Until the next cut,
a read of ``OVERRUN`` and the header of the next packet give 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` asserted
     - Every main-domain register returns to its reset value, including
       the staged settings, the sample and integration counts and the clip
       flags.
       ``probe_valid`` and ``m_axis_tvalid`` fall at once, and a packet in
       progress is lost. After release the table is cleared and the probe
       and history start again from chip 0, so every segment is invalid
       until enough history exists. The APB domain is untouched. A
       transfer to a main-domain register in flight completes with
       ``apb_pslverr`` = 1, except one whose main-domain access was done
       before the assertion. That one may still complete with
       ``apb_pslverr`` = 0 up to three ``pclk`` cycles after ``rst_n``
       falls, and the reset undoes its effect.
   * - ``presetn`` asserted
     - The APB domain returns to its reset state and ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are 0 until it is released. A
       main-domain access that had already been requested completes in
       the main domain with full effect, at the latest 135 ``clk``
       cycles after the assertion. The main domain's state is otherwise
       untouched.
   * - both
     - Both effects.

No port accepts a transfer while the logic behind it is in reset:
samples are ignored during ``rst_n``, the stream is idle, and APB
transfers do not complete during ``presetn``.

The APB domain leaves reset through a two-flop synchronizer and takes its
first transfer at the fourth rising ``pclk`` edge after ``presetn`` is
released. A transfer whose setup phase ends before that edge is held with
wait states and decided there, as if it had started then, and the main
domain's state at that edge (reset, table clear or running) decides
whether it fails. So a transfer whose setup phase is the first ``pclk``
cycle after the release completes in its third access cycle, and one in
the second cycle in its second.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional use. 1 selects the reset pins directly (bypassing
       the reset synchronizers) and forces every SRAM enable off.
   * - ``scan_en``
     - in
     - 1
     - Shift enable, and the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs.
   * - ``scan_out``
     - out
     - 20
     - Chain outputs.

Chains 4p to 4p + 3 are in partition ``u_partp``, chains 16 to 18 hold
the top's ``clk`` domain and chain 19 its ``pclk`` domain. In scan shift
``rst_n`` and ``presetn`` are held high, and both clocks run at 25 MHz.

32-repeater derivative
----------------------

``lpc_top_r32`` serves up to 32 repeaters, about 2,000 km of cable, with
two of the same ``lpc_part`` partitions and half the probe history. Its
clocks, resets, ports, port names, budgets, register map, record formats
and its timeline of blocks and integrations are those of ``lpc_top``,
except for what this section gives. The only port change is the width
of the scan ports.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``lpc_top``
     - ``lpc_top_r32``
   * - Active repeaters ``N``
     - 1 to 64
     - 1 to 32
   * - Partition and slot of repeater ``r``
     - partition ``r mod 4``, slot ``r / 4``
     - partition ``r mod 2``, slot ``r / 2``
   * - Probe history
     - 131,072 chips (2,048 words of 64)
     - 65,536 chips (1,024 words of 64)
   * - ``DELAY[r]`` range
     - 512 to 261,500
     - 512 to 130,400
   * - Reach (115.2 / 128 MHz grade)
     - 4,630 / 4,170 km
     - 2,310 / 2,080 km
   * - ``ID``
     - 0x4C504304
     - 0x4C504314
   * - ``NREP`` reset value
     - 64
     - 32
   * - ``STATUS`` reset value
     - 0x00404000
     - 0x00402000
   * - ``DELAY[r]`` and ``PHASE[r]`` mapped
     - ``r`` = 0 to 63
     - ``r`` = 0 to 31
   * - Span records per integration at full count
     - 63
     - 31
   * - ``scan_in``, ``scan_out``
     - 20 each
     - 12 each

*Partitions.* Partition ``p`` (``u_part0`` or ``u_part1``) serves the
repeaters ``r`` with ``r mod 2 = p``, in slot ``s = r / 2``, so the result
of slot ``s`` in partition ``p`` belongs to repeater ``2s + p``. Each
partition still runs all 16 slots of every block, so the block timing, the
boundary and the slot in which each result leaves are those of
``lpc_top``. Repeaters 30 and 31 sit in slot 15 and leave in slot 0 of the
next block, and the record walk starts after their unwrap.

*History and delay cap.* The history holds 65,536 chips, 131,072 samples.
Word ``w`` (chips ``64w`` to ``64w + 63``) is written at sample
``128w + 126``, as in ``lpc_top``, and is overwritten when word
``w + 1024`` is written, at sample ``128w + 131,198``. A block starting
at ``t0`` needs its oldest chip ``floor(u0 / 2)``, with
``u0 = t0 - d - 31``, whose word starts at sample ``u0 - 127`` or later.
The block's latest fetch is slot 15's, at about sample ``t0 + 472``, so
the word is still there when ``t0 - d - 158 + 131,198 > t0 + 472``, that
is when ``d < 130,568``. The slot-0 fetch of the next block is later but
needs chips 256 samples newer. As in ``lpc_top``, whose cap of 261,500
lies 140 samples below its bound of 261,640, the cap is taken 140 samples
below the bound and rounded down to a multiple of 100. That gives
130,400, with 168 samples of margin. A write of ``DELAY[r]`` with [17:0]
outside 512 to 130,400 fails as in ``lpc_top``, and software must still
refuse a value of 2^18 or more itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Samples
     - 115.2 MHz grade (5.76 MS/s)
     - 128 MHz grade (6.4 MS/s)
   * - Delay cap
     - 130,400
     - 22.64 ms, about 2,310 km
     - 20.38 ms, about 2,080 km
   * - Whole history
     - 131,072
     - 22.76 ms, about 2,320 km
     - 20.48 ms, about 2,090 km
   * - Start of the first valid block at the cap (block 510)
     - 130,560
     - 22.67 ms after reset
     - 20.40 ms after reset

A repeater at the cap gets its first valid segment in block 510, the first
block whose ``t0 - d - 31`` is not negative.

*Registers.* These rows replace those of ``lpc_top``. Every other
register, its address and its reset value are unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C504314
     - [31:8] "LPC", [7:4] product 1 (the 32-repeater derivative), [3:0]
       revision 4.
   * - 0x008
     - ``NREP``
     - RW
     - 32
     - [6:0] active repeater count ``N``, 1 to 32. Staged. Reads
       return the value last written, and ``STATUS`` gives the value in
       force.
   * - 0x010
     - ``STATUS``
     - RO
     - 0x00402000
     - Fields as in ``lpc_top``. The reset value holds ``N`` = 32 in
       [14:8] and ``INT_BLOCKS`` = 64 in [22:16].
   * - 0x400 + 4r, ``r`` = 0 to 31
     - ``DELAY[r]``
     - RW
     - 0
     - As in ``lpc_top``, with the range 512 to 130,400.
   * - 0x800 + 4r, ``r`` = 0 to 31
     - ``PHASE[r]``
     - RO
     - 0
     - As in ``lpc_top``.

Besides those of ``lpc_top``, these transfers fail with ``apb_pslverr``
= 1 in their first access cycle and have no effect, and a read among them
returns 0:

- a write of ``NREP`` with [6:0] = 0 or 33 to 127,
- any access to 0x480 to 0x4FC or 0x880 to 0x8FC (``DELAY[r]`` and
  ``PHASE[r]`` for ``r`` = 32 to 63), which are unmapped.

The reset value of ``NREP`` is the full count, as in ``lpc_top``. A host
that enables integration and writes the 32 delays without writing
``NREP`` therefore gets 31 span records per integration. ``INTBLK`` keeps
its range of 1 to 64.

*Table clear.* After ``rst_n`` is released the main domain clears all 64
table words, although only 32 are in use, so the clear takes 64 cycles as
in ``lpc_top``, and main-domain accesses fail for the same time.

*Span records.* With ``N`` active repeaters an integration gives ``N - 1``
span records, 31 at ``N`` = 32. The header's [6:0] holds 1 to 32 and a
span's [29:24] holds 1 to 31.

*Scan.* ``scan_in[11:0]`` and ``scan_out[11:0]`` carry 12 chains. As in
``lpc_top``, no chain leaves its clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold
   * - 0 to 3
     - ``u_part0``
   * - 4 to 7
     - ``u_part1``
   * - 8 to 10
     - the top's ``clk`` domain
   * - 11
     - the top's ``pclk`` domain
