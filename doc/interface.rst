.. ==========================================================================
.. interface.rst  Ports, stream formats and registers of mcdi
.. ==========================================================================

==========================================
Brevard-DEI slice: interface specification
==========================================

1. Overview
===========

The block ``mcdi`` takes interlaced 4:2:2 10-bit video as tile jobs on a
128-bit AXI4-Stream, and returns one progressive 16 x 32 block for every
16 x 16 field block on a 64-bit AXI4-Stream. Software controls it through an
AXI4-Lite slave with a 12-bit address and 32-bit data. This document defines
everything that can be seen at the ports, in enough detail to verify the block
against it. The algorithm that computes the pixels is defined in the
specification, section 3.

This is the interface of release 1.4. Release 1.4 changes no port, register or
field. A register write that meets a register reset's assertion is performed
exactly once (section 3.1), and the cadence detector's field count and amended
2:2 rule (specification, section 3.8) change when CH_STATUS shows a lock after
a reset or a cadence clear: the earliest lock of either cadence is at the
update of the sixth field, and 3:2 film no longer locks 2:2. Release 1.3 added
one interrupt cause, CLEAR_TAKEN, as bit 3 of IRQ_STATUS and IRQ_ENABLE
(sections 3.4, 6.2, 6.4, 6.6 and 7). Release 1.2 changed no part of the
interface, and a block of release 1.1 or 1.2 reads IRQ_STATUS[3] and
IRQ_ENABLE[3] as zero and ignores writes to them. Release 1.1 added one
register, CAD_CLEAR, with the request bit CH_STATUS[5] and its interrupt,
sampling and meeting cases (sections 6.2 to 6.5 and 7). Everything else is as
in release 1.0, and a block of release 1.0 reads CAD_CLEAR and CH_STATUS[5] as
zero and ignores writes to CAD_CLEAR.

2. Ports
========

The ports are listed by interface in the table below. All inputs are sampled
and all outputs are launched on the rising edge of the clock named.

.. table:: Port list

   ==================== ===== ====== ========= =============================================
   Port                 Dir   Width  Clock     Function
   ==================== ===== ====== ========= =============================================
   core_clk             in    1      \-        Core clock, 1.1 GHz
   core_rst_n           in    1      async     Core reset, active low
   s_axis_tdata         in    128    core_clk  Fabric beat, six pixels (section 4.1)
   s_axis_tvalid        in    1      core_clk  Beat valid
   s_axis_tready        out   1      core_clk  Beat accepted, from a flip-flop
   s_axis_tlast         in    1      core_clk  Last beat of a phase (section 4.3)
   s_axis_tuser         in    8      core_clk  Beat markers (section 4.2)
   s_axis_tdest         in    4      core_clk  Channel, 0 to 15
   m_axis_tdata         out   64     core_clk  Output beat, two pixels (section 5.1)
   m_axis_tvalid        out   1      core_clk  Beat valid, from a flip-flop
   m_axis_tready        in    1      core_clk  Beat accepted by the encoder
   m_axis_tlast         out   1      core_clk  Last beat of a block
   m_axis_tuser         out   4      core_clk  Block markers (section 5.2)
   m_axis_tdest         out   4      core_clk  Channel of the block
   axil_clk             in    1      \-        Register clock, core_clk divided by two
   axil_rst_n           in    1      async     Register reset, active low
   s_axil_awaddr        in    12     axil_clk  Write address (byte address)
   s_axil_awvalid       in    1      axil_clk  Write address valid
   s_axil_awready       out   1      axil_clk  Write address ready
   s_axil_wdata         in    32     axil_clk  Write data
   s_axil_wstrb         in    4      axil_clk  Write byte strobes
   s_axil_wvalid        in    1      axil_clk  Write data valid
   s_axil_wready        out   1      axil_clk  Write data ready
   s_axil_bresp         out   2      axil_clk  Write response, always OKAY (0)
   s_axil_bvalid        out   1      axil_clk  Write response valid
   s_axil_bready        in    1      axil_clk  Write response ready
   s_axil_araddr        in    12     axil_clk  Read address (byte address)
   s_axil_arvalid       in    1      axil_clk  Read address valid
   s_axil_arready       out   1      axil_clk  Read address ready
   s_axil_rdata         out   32     axil_clk  Read data
   s_axil_rresp         out   2      axil_clk  Read response, always OKAY (0)
   s_axil_rvalid        out   1      axil_clk  Read data valid
   s_axil_rready        in    1      axil_clk  Read data ready
   irq                  out   1      axil_clk  Interrupt, active high, level
   test_mode            in    1      \-        Test mode, 0 in functional operation
   scan_en              in    1      \-        Scan shift enable, 0 in functional operation
   scan_in              in    16     \-        Scan chain inputs
   scan_out             out   16     \-        Scan chain outputs
   ==================== ===== ====== ========= =============================================

``axil_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned. Register values cross between the two domains without
synchronizers, so the two clock ports must arrive within the skew given in the
integration notes.

3. Reset
========

3.1 Reset release and assertion
-------------------------------

Each reset port is synchronized in its own domain by two flip-flops, for both
assertion and release. Call E1 the first rising edge of the domain's clock at
which the synchronizer's first stage samples the new level of the reset pin,
and E2, E3, E4 the following rising edges.

The table below gives the cycle at which each handshake signal changes.

.. table:: Reset timing, counted from E1

   ===================== ================================ =====================
   Event                 Ready and valid outputs          Logic behind the port
   ===================== ================================ =====================
   Pin falls (assertion) Low from E3 onwards              Reset at E4 and after
   Pin rises (release)   Can rise at E4 at the earliest   Runs from E4
   ===================== ================================ =====================

A transfer that completes at E1, E2 or E3 after assertion is accepted normally
and then lost by the reset. A write among them, and a write whose response is
still pending at E1, is performed exactly once (a CAD_CLEAR request is held as
usual). Its response is lost unless its handshake completes at E3 or earlier.
No transfer completes from E4 until the port's ready or valid rises again
after release. The outputs change only at clock edges, so a running
neighbour never sees an asynchronous change.

After release, ``s_axis_tready`` and the AXI4-Lite ready signals rise at E4.
A transfer that is presented in the first cycle after release is held by its
valid and completes at E5 on both ports.

In ``test_mode`` the synchronizers are bypassed and the reset ports drive the
internal resets directly.

3.2 Reset of the core domain alone
----------------------------------

While the core logic is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
low. Blocks in flight are dropped, and an output block that was partly
transferred is not completed. The registers keep their values, and the core
status registers (section 6) read as their reset values.

After release every channel is unsynchronized. The loader accepts and
discards beats until it sees a beat with ``tile_start`` and ``field_start``
set. From there on the beat position is known again. A tile job of a channel
that has not had a job with ``field_start`` since the reset is accepted at
full rate and discarded, with no output. A job with ``field_start`` makes its
channel synchronized. The first output block after a core reset carries
``restart`` in ``m_axis_tuser`` (section 5.2), and the encoder must drop any
partial block that it holds when it sees it.

3.3 Reset of the register domain alone
--------------------------------------

While the register logic is in reset, the AXI4-Lite port accepts nothing and
``irq`` is low. All registers return to their reset values, including the
interrupt status. The core keeps running with the configuration that it
sampled at the last field start (section 6.3), and samples the registers
again at the next field start. Core events that occur while the register
domain is in reset are lost.

3.4 Interrupt bit CLEAR_TAKEN (release 1.3)
-------------------------------------------

The flip-flops of CLEAR_TAKEN are reset synchronously from their domain's
internal reset, so they take their reset value at E4 of the domain's reset
and keep it at every edge until E4 after release. The core holds a take's
event in two flip-flops (section 6.4), and the register domain holds
IRQ_STATUS[3] and IRQ_ENABLE[3]. The table below gives their value at each
edge of the reset timing of section 3.1, each counted in its own domain's
clock.

.. table:: CLEAR_TAKEN flip-flops at the reset edges

   ======================== ============================================= =============================================
   Edge                     Event hold (core domain)                      IRQ_STATUS[3], IRQ_ENABLE[3] (register domain)
   ======================== ============================================= =============================================
   Assertion, E1 and E2     As in operation: a take is held for two core  As in operation
                            cycles
   Assertion, E3            As in operation: a take is held for one core  As in operation; ``irq`` is low from E3
                            cycle only, since the hold clears at E4
   Assertion, E4 and after  0                                             0
   Release, E1 to E3        0                                             0
   Release, E4              0, running                                    0, running: IRQ_STATUS[3] can be set from
                                                                          E4 by an event that the core holds
   Release, E5 and after    0 until the first take, at E6 at the          IRQ_ENABLE[3] and a W1C of IRQ_STATUS[3]
                            earliest                                      change first at E6, by a write taken at E5
   ======================== ============================================= =============================================

A take at E1 or E2 of a core reset's assertion is held as in operation. A
take at E3 is held for one core cycle only, and is captured if E4 of the
core reset is a rising edge of ``axil_clk``. Whether a take at E1 to E3 of a
core reset's assertion sets CLEAR_TAKEN is therefore free: software must
allow either value. A take before E1 sets it. The register domain's reset
leaves IRQ_STATUS and IRQ_ENABLE at 0 before the first access completes,
and a take whose event is captured at or after E4 of the register domain's
assertion, up to its release, is lost.

4. Fabric stream (input)
========================

4.1 Beat format
---------------

A beat carries six consecutive pixels of one line, as twelve 10-bit samples.
Sample ``i`` occupies bits ``10*i+9`` to ``10*i``. The order from sample 0 is
Cb0, Y0, Cr0, Y1, Cb2, Y2, Cr2, Y3, Cb4, Y4, Cr4, Y5, where Cb0 and Cr0 are
the chroma of the pixel pair 0 and 1. Bits 127 to 120 are zero and are
ignored.

4.2 Markers
-----------

``s_axis_tuser`` marks the beat as shown below. ``s_axis_tdest`` carries the
channel and must be constant within a tile job.

.. table:: Fabric beat markers

   ====== ============= ===========================================================
   Bit    Name          Meaning
   ====== ============= ===========================================================
   0      tile_start    First beat of a tile job
   1      field_start   With tile_start: the job is tile 0 of its field
   2      parity        With tile_start: current field parity (0 top, 1 bottom)
   3      tile_last     With tile_start: the job is the last tile of its line
   5:4    buffer        Window of this beat: 0 previous, 1 next, 2 current
   6      line_start    First beat of a segment (section 4.3)
   7      \-             Reserved, ignored
   ====== ============= ===========================================================

Bits 1 to 3 are read on the first beat of every job, also when that beat
lacks ``tile_start`` (a stream error, section 4.5). ``field_start``
identifies the left field edge and ``tile_last`` the right field edge.

4.3 Tile jobs and beat order
----------------------------

A tile job carries what the block needs to deinterlace one tile (64 pixels
wide, the full field height) of one channel's current field: the windows of
the previous and the next field (the opposite parity) and the current field's
own lines. The field has ``H = 16 * R - 4`` lines, where ``R`` is the number of
block rows (register FIELD_ROWS, 34 for 1080i, so ``H = 540``). The last block
row is 12 lines high.

Window columns are counted from the tile's left edge ``x0 = 64 * t``. A
previous- or next-field segment covers window columns ``6*g0`` to ``6*g1+5``,
which are field columns ``x0 - 8 + 6*g`` onwards, with groups ``g`` of 0 to 13.
A current-field segment covers field columns ``x0 - 4 + 6*g`` onwards, with
groups of 0 to 11. Each group is one beat. Pixels outside the field (left of
column 0 in tile 0, right of the last column in the last tile) carry any value
and are replaced in the block by the edge pixel.

A segment is one line of one window over a group range, sent in ascending
group order. A phase is a list of segments: all previous-field lines in
ascending order, then all next-field lines, then all current-field lines, each
line over the phase's group range. ``s_axis_tlast`` marks the last beat of
every phase. The phases and their group ranges are listed below.

.. table:: Group ranges of the four phases

   ===== ============================== ======================
   Phase Previous and next field groups Current field groups
   ===== ============================== ======================
   1     0 to 1                         0 to 2
   2     2 to 4                         3 to 4
   3     5 to 7                         5 to 7
   4     8 to 13                        8 to 11
   ===== ============================== ======================

A tile job with ``R`` block rows consists of ``4*R`` phases in this order:

- Block row 0 (priming), phases 1 to 4: previous and next field lines 0 to 23,
  current field lines 0 to 16.
- Block row ``k`` from 1 to ``R - 2``, phases 1 to 4: previous and next field
  lines ``16k+8`` to ``16k+23``, current field lines ``16k+1`` to ``16k+16``.
- Block row ``R - 1``, phases 1 to 4: previous and next field lines ``H-4`` to
  ``H-1``, current field lines ``H-11`` to ``H-1``.

For 1080i a job is 21,600 beats, 158.8 beats per output block. Lines outside
the field are never sent. The block fills them from line 0 and line ``H-1``.

4.4 Flow control
----------------

The block holds ``s_axis_tready`` low while the window rows or columns that
the next beat overwrites are still in use. Phase ``q`` of block row ``k`` is
accepted once block ``(k-1, q-1)`` of the same job has finished reading the
windows. The priming phase ``q`` of a job is accepted once block
``(R-1, q-1)`` of the previous job has finished, or at once when there is no
previous job.

The loader also takes no beat that it keeps while its write buffer is full,
so ``s_axis_tready`` falls then as well (section 6.3). The buffer holds 16
beats in at most 8 segments. It fills when the window writes fall behind the
stream, because window reads are served before the loader's writes
(specification, section 4.2) and the edge lines are written to several rows.
This holds in every phase, also in the priming of a job with no previous job,
because "at once" above concerns the phase gate and not the rate.

The source may insert idle cycles anywhere. The fabric must keep the beat
order, because the block places every beat by its position in the job.

4.5 Stream errors
-----------------

The block checks the markers of each beat against its position: the
``buffer`` field, ``line_start`` (set on the first beat of each segment only),
``tile_start`` (set on the first beat of a job only), ``s_axis_tlast`` (set on
the last beat of each phase only) and ``s_axis_tdest``, which must equal that
of the job's first beat. A beat with one or more mismatches sets STREAM_ERROR
(section 6) and counts once in ERROR_COUNT. The beat is still used at its
position, so a job with errors is processed to its end.

The beats that are discarded after a core reset before the first field start
(section 3.2) are not checked. The beats of a discarded job of an
unsynchronized channel are checked.

5. Encoder stream (output)
==========================

5.1 Beat format and order
-------------------------

An output beat carries two pixels of one progressive line in four 16-bit
lanes. Each lane holds a 10-bit sample in its low bits, and the upper six bits
are zero.

.. table:: Output beat lanes

   ========= ===============================
   Bits      Sample
   ========= ===============================
   15:0      Y of the even pixel
   31:16     Cb of the pixel pair
   47:32     Y of the odd pixel
   63:48     Cr of the pixel pair
   ========= ===============================

A block covers the 16 pixels of a field block in 32 progressive lines (24 in
the last block row). Beats go in line order, eight beats a line, with pixel
pairs in ascending order. ``m_axis_tlast`` marks the last beat of each block:
beat 256, or beat 192 in the last block row. Blocks go in the order of the
tile job: block row by block row, four blocks from left to right in each.

5.2 Block markers
-----------------

``m_axis_tuser`` and ``m_axis_tdest`` are constant over a block.

.. table:: Output block markers

   ===== ============ ===========================================================
   Bit   Name         Meaning
   ===== ============ ===========================================================
   0     tile_start   First block of a tile job
   1     field_start  First block of a job that had field_start
   2     parity       Parity of the current field of the job
   3     restart      First block after a core reset
   ===== ============ ===========================================================

6. Registers
============

6.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Address bits 1 and 0 are
ignored. Reads of unlisted addresses return 0 and writes to them are ignored.
Bits outside the listed fields read 0 and ignore writes. Every response is
OKAY. Write strobes select the bytes written to RW registers, and the bytes
of a W1C register in which ones clear bits.

The slave takes a write address and write data independently, each with its
own ready, and performs the write when it holds both. ``s_axil_bvalid`` rises
in the cycle after the write. Each ready is low from its handshake until the
response has been accepted. A read address is answered with ``s_axil_rvalid``
in the next cycle, and ``s_axil_arready`` is low until the read data has been
accepted. Reads and writes are served independently.

6.2 Register map
----------------

The registers are listed below. Core status registers are held in the core
clock domain and read as their reset values while the core is in reset.

.. table:: Register map

   ======= ================ ====== =========== ==================================================
   Offset  Name             Access Reset       Fields
   ======= ================ ====== =========== ==================================================
   0x000   ID               RO     0x4D434449  Block identifier
   0x004   CTRL             RW     0x00000020  [1:0] MODE_FORCE, [6:4] WEIGHT_SHIFT
   0x008   FIELD_ROWS       RW     0x00000022  [5:0] block rows per field ``R``
   0x00C   CAD_STILL        RW     0x0001FE00  [31:0] still threshold for the same-parity sum
   0x010   CAD_COMB         RW     0x0001FE00  [31:0] decision threshold for the comb sums
   0x014   CAD_LOCK         RW     0x00000204  [3:0] LOCK_N, [11:8] UNLOCK_N
   0x018   CAD_CLEAR        W      0x00000000  [15:0] one bit a channel: 1 requests a cadence clear (section 6.5); reads 0
   0x020   IRQ_STATUS       W1C    0x00000000  [0] FIELD_DONE, [1] STREAM_ERROR, [2] CADENCE_CHANGE, [3] CLEAR_TAKEN (release 1.3)
   0x024   IRQ_ENABLE       RW     0x00000000  [3:0] enables for the IRQ_STATUS bits ([2:0] up to release 1.2)
   0x030   LAST_FIELD       RO     0x00000000  [3:0] channel, [8] valid (core status)
   0x034   LAST_SAME        RO     0x00000000  Same-parity sum of the last field (core status)
   0x038   LAST_COMB_PREV   RO     0x00000000  Comb sum against the previous field (core status)
   0x03C   LAST_COMB_NEXT   RO     0x00000000  Comb sum against the next field (core status)
   0x040   CH_STATUS[0..15] RO     0x00000000  One word a channel, at 0x040 + 4 * channel (core status)
   0x080   BLOCK_COUNT      RO     0x00000000  Output blocks since core reset, wrapping (core status)
   0x084   ERROR_COUNT      RO     0x00000000  [15:0] stream errors since core reset, saturating (core status)
   ======= ================ ====== =========== ==================================================

MODE_FORCE selects the missing-line method for every channel: 0 lets the
cadence detector choose, 1 forces motion-compensated interpolation, 2 forces
weave with the previous field and 3 weave with the next field. WEIGHT_SHIFT is
the shift of the field difference in the blend weight (specification,
section 3.7). FIELD_ROWS is used as 2 when below 2 and as 34 when above 34,
and may change only while no tile job is in progress. LOCK_N and UNLOCK_N are
used as 1 when written as 0. The reset value of CAD_STILL and CAD_COMB, 2 for
each of the 65,280 samples that a 1080i field sums, is not tuned for any
content, and software sets both for its field size and sources.

CH_STATUS holds, for each channel, the mode that the cadence detector has
chosen for its next field in [1:0] (0 interpolate, 2 weave previous, 3 weave
next; MODE_FORCE is not reflected here), LOCK32 in [2], LOCK22
in [3], SYNCED in [4], CLEAR_PENDING in [5] (a CAD_CLEAR request that the
core holds and no job has taken yet, section 6.5), the 3:2 counter in [11:8]
and the 2:2 counter in [15:12]. SYNCED is set at the sampling beat
(section 6.3) of the channel's first job with ``field_start`` after a core
reset.

BLOCK_COUNT counts a block at the handshake of its last beat.

CAD_CLEAR is write-only. Write strobes 0 and 1 select the bytes of [15:0]
that are written; a bit written as 0, or in a byte whose strobe is low,
requests nothing. Bits [31:16] are ignored.

6.3 Configuration sampling
--------------------------

The core samples CTRL, FIELD_ROWS, CAD_STILL, CAD_COMB and CAD_LOCK at the
first beat of every tile job that has ``field_start``. That job and the jobs
after it use the sampled values, until the next job with ``field_start``. The
cadence update at the end of a field uses the values of the job that ends it.
At the same beat the job takes its channel's held CAD_CLEAR request, if there
is one (section 6.5).

The sampling beat is the core edge at which the loader takes the job's first
beat from the block's input register. When the loader is free, that is the
core edge after the beat's handshake at ``s_axis``. The loader is free when
no earlier beat waits in the input register, the phase that the beat starts
may be accepted and the write buffer is not full (section 4.4). Otherwise the
beat waits in the input register, and the loader takes it at a later edge
that the ports do not show. The input register holds up to two beats, so one
more handshake can follow a beat that waits for the loader before
``s_axis_tready`` falls. The loader therefore takes every beat before the
handshake of the second beat after it.

A configuration register changes at W2 of its write, the ``axil_clk`` edge
that ends the write's cycle (section 6.5). A sampling beat at W2 or earlier
uses the value from before the write.

6.4 Interrupt
-------------

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, from a
flip-flop in the register domain. The causes are listed below.

.. table:: Interrupt causes

   =============== ==================================================================
   Bit             Set when
   =============== ==================================================================
   FIELD_DONE      The last beat of the last block of a job with tile_last is accepted
   STREAM_ERROR    A beat fails a marker check (section 4.5)
   CADENCE_CHANGE  LOCK32 or LOCK22 of any channel changes, by a field's update or by a cadence clear
   CLEAR_TAKEN     A job takes a held CAD_CLEAR request at its sampling beat, for any channel (release 1.3, section 6.6)
   =============== ==================================================================

Each cause is an event in the core domain. The core holds the event for two
core cycles, so that exactly one rising edge of ``axil_clk`` captures it
whatever its phase. Events of one cause that fall within those two cycles
merge into one. Two takes are at least 876 core cycles apart (specification,
section 11.2), so CLEAR_TAKEN events never merge.

IRQ_STATUS captures FIELD_DONE at the second or third core edge after the
handshake of the field's last beat. By then LAST_FIELD, LAST_SAME,
LAST_COMB_PREV, LAST_COMB_NEXT and CH_STATUS hold that field's update.
IRQ_STATUS captures STREAM_ERROR at the second or third core edge after the
loader takes the faulty beat (section 6.3), and ERROR_COUNT counts the beat
at the first core edge after that take.

6.5 Cadence clear (release 1.1)
-------------------------------

A channel that is switched to another source keeps the other fifteen
running. Its cadence state (the 3:2 and 2:2 histories, the field count, the
counters, both locks and the mode chosen for its next field) is cleared by a write of 1 to
its bit of CAD_CLEAR, without a core reset.

- Request. The write is performed in one ``axil_clk`` cycle, and the core
  sees it at the two core edges that end that cycle: the core edge in its
  middle (called W1 below) and the next ``axil_clk`` rising edge (W2). The
  core holds the request of channel ``c`` in one flip-flop, read as
  CH_STATUS[5]. More writes to bit ``c`` before the request is taken give the
  same single request.
- Take. The first job of channel ``c`` with ``field_start`` whose sampling
  beat (section 6.3) follows the request takes it and clears CH_STATUS[5].
  A take reads only the held request, never a write seen at the same edge,
  and wins over that write: a sampling beat at W1 does not take the write,
  which is held at W2 for the channel's next field; a sampling beat at W2
  takes it, as it was held at W1, and the write does not set it again. One
  write therefore gives exactly one clear.
- Clear. The taken request travels with its job. The job's first block
  empties the channel's cadence state when it reaches the cadence detector,
  which is after the update of the channel's previous field (specification,
  section 3.8). The field is then processed like the channel's first field
  after a core reset: its jobs use interpolation unless MODE_FORCE says
  otherwise, the histories and the field count are empty, and counters and
  locks start at zero. CH_STATUS[3:0] and [15:8] read zero from that point.
  The field sums and SYNCED (CH_STATUS[4]) are not cleared, so the channel
  keeps running, and its tiles 1 to 29 are processed as before.
- A field of channel ``c`` that is in progress when the write arrives
  completes as before, with its own update at its end, and is counted in the
  histories that the clear then empties.
- Lock. A clear that drops LOCK32 or LOCK22 raises CADENCE_CHANGE (section
  6.4). Other channels are not touched.
- Resets. A reset of the register domain alone leaves held requests in the
  core. A core reset discards them, since it clears the cadence state
  itself.

6.6 Taken-clear interrupt (release 1.3)
---------------------------------------

Up to release 1.2 software learns that a clear was taken only by polling
the channel's CH_STATUS[5], and CADENCE_CHANGE rises only when a clear drops
a lock, so the clear of an unlocked channel gives no event. From release 1.3
IRQ_STATUS[3] CLEAR_TAKEN is set whenever a job takes a held CAD_CLEAR
request at its sampling beat (section 6.3), for any channel, whether or not
the clear then drops a lock. IRQ_ENABLE[3] enables it into ``irq``.

- CLEAR_TAKEN behaves as the other causes. A write of 1 to bit 3 with byte
  strobe 0 high clears it, and a set in the same cycle wins over that
  clear. The core holds the event for two core cycles, and exactly one
  rising edge of ``axil_clk`` captures it.
- A take always sets CLEAR_TAKEN and drops CH_STATUS[5] at the same
  sampling beat. A clear that drops a lock sets CADENCE_CHANGE as well, at
  the cadence detector some time later (section 6.5).
- A core reset drops every held request, so no take and no event follow
  from them. The outcome of a take at E1 to E3 of a core reset's assertion
  is free (section 3.4).
- A take whose event reaches the register domain while that domain is in
  reset is lost. The core still takes the request and clears the channel.
- Reads of IRQ_STATUS and IRQ_ENABLE show bit 3. No port, no other field
  and no timing of any existing output changes.

7. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one register
or resource.

.. table:: Outcome of meeting requests

   ================================================================================ ===============================================
   Case                                                                             Outcome
   ================================================================================ ===============================================
   Read and write of one register, same cycle                                       The read returns the value before the write
   W1C write and a hardware set of the same bit                                     The bit stays set
   Write to a configuration register mid-field                                      Used from the next field start (section 6.3)
   Core status read while the core is in reset                                      Reset value
   Two core events of one cause within 2 cycles                                     One event
   Core reset during an output block                                                Block dropped, next block marked restart
   Register reset during a transfer                                                 Transfer lost, no response after E3; a write is
                                                                                    performed exactly once (section 3.1)
   Motion-compensated read and any other window read or loader write on one memory  The motion-compensated read is served first
   CAD_CLEAR write seen at W1 and W2, sampling beat of the channel at W1            Not taken by that job; held at W2 and taken by
                                                                                    the channel's next field start: one clear
   CAD_CLEAR write seen at W1 and W2, sampling beat of the channel at W2            Taken by that job: its field is cleared, the
                                                                                    request reads 0 from W2: one clear
   Several CAD_CLEAR writes to one channel before its take                          One clear
   CAD_CLEAR write during a core reset alone                                        Write completes with OKAY; no request is held,
                                                                                    as the core reset clears the cadence state.
                                                                                    Held requests are lost from E4 after assertion
   CAD_CLEAR write during a register reset alone                                    Not accepted (section 3.3); requests already
                                                                                    held stay held
   Access in the first cycle after a core reset                                     Completes normally. A CAD_CLEAR write is held
                                                                                    if W2 is at E4 or later (section 3.1), and lost
                                                                                    if W2 is at E3 or earlier
   Access in the first cycle after a register reset                                 Completes at E5 (section 3.1); a CAD_CLEAR
                                                                                    write is held as usual
   CAD_CLEAR write for a channel with no job in progress                            Held, CH_STATUS[5] reads 1, until the channel's
                                                                                    next job with field_start takes it
   CAD_CLEAR write during a field of the channel                                    The field completes as before; the clear acts
                                                                                    on the channel's next field
   CAD_CLEAR write seen while the channel's field-start beat waits in the input     Order free: the clear is taken by that job or
   register (section 6.3)                                                           by the channel's next one, exactly one clear
   Take and a W1C of IRQ_STATUS[3] performed in the same ``axil_clk`` cycle         CLEAR_TAKEN stays set (release 1.3)
   W1C of IRQ_STATUS[3] at the ``axil_clk`` edge that captures a take's hold, in    CLEAR_TAKEN stays set; the hold ends before
   the first core cycle of the hold (a take on the edge before an ``axil_clk``      the next ``axil_clk`` edge, so a W1C there
   edge)                                                                            clears it for good (release 1.3)
   W1C of IRQ_STATUS[3] at the ``axil_clk`` edge that captures a take's hold, in    As in the first core cycle (release 1.3)
   the second core cycle of the hold (a take on an ``axil_clk`` edge)
   Take at E1 to E3 of a core reset's assertion                                     Free: CLEAR_TAKEN set or not (section 3.4)
   CAD_CLEAR request held across a core reset                                       Dropped: no take, CLEAR_TAKEN not set
   Take while the register domain is in reset                                       Request taken, CLEAR_TAKEN lost
   ================================================================================ ===============================================
