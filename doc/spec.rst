.. ==========================================================================
.. spec.rst  Specification of the mcdi deinterlacer slice
.. ==========================================================================

==========================================
Brevard-DEI slice: design specification
==========================================

1. Design
=========

The block ``mcdi`` is one slice of the transcoder front end. It converts
interlaced 4:2:2 10-bit video to progressive by motion-compensated
deinterlacing, and a cadence detector switches it to weave for film sources.
One slice serves up to sixteen 1080i60 channels, time-multiplexed tile job by
tile job. The design is flat, one level on M1 to M7 of ASAP7, and runs at
1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

Sixteen 1080i60 channels need 16 x 1920 x 1080 x 60 = 1,991 Mpixel/s of
output, against 2,200 Mpixel/s at two pixels per cycle. Each 16 x 16 field
block gives 16 x 32 progressive pixels, so one block per 256 cycles is two
pixels per cycle. A 1080i field is 30 tiles of 34 block rows, 4,080 blocks or
1.04 M cycles, and 960 fields/s need 1.0 G cycles/s. Tile starts, the short
last block row and stalls must fit in the remaining 8.8% of the core clock.

The ports, stream formats and registers are defined in the interface
specification. This document defines the function, the architecture that
implements it and the physical plan.

2. Coordinates
==============

2.1 Fields, tiles and blocks
----------------------------

The current field has parity ``p`` (0 top, 1 bottom) and ``H = 16R - 4``
lines of 1920 pixels. The previous and the next field have the opposite
parity. Their line ``L`` lies between current lines ``L`` and ``L+1`` when
``p = 0``, and between current lines ``L-1`` and ``L`` when ``p = 1``. These
opposite-parity lines are the missing lines of the current field.

A tile job covers tile ``t``, field columns ``x0 = 64t`` to ``x0 + 63``. Block
``(k, j)`` of the job covers missing lines ``16k`` to ``16k + h - 1`` and
columns ``x0 + 16j`` to ``x0 + 16j + 15``, with ``h = 16``, or ``h = 12`` in the
last block row ``k = R - 1``. Pixel ``(y, x)`` of a block is at line
``16k + y`` and column ``x0 + 16j + x``.

2.2 Windows
-----------

The previous-field window ``P`` and the next-field window ``N`` hold luma and
chroma at window columns ``c`` from 0 to 83, which are field columns
``x0 - 8 + c``. Block pixel ``x`` is at window column ``cw = 16j + 8 + x``. The
current-field window ``C`` holds columns ``c`` from 0 to 71, field columns
``x0 - 4 + c``. Block pixel ``x`` is at current column ``cc = 16j + 4 + x``.

Every window sample outside the field holds the nearest field sample:

- a line above line 0 holds line 0, and a line below ``H - 1`` holds line
  ``H - 1``;
- a column left of column 0 in tile 0 holds column 0, and a column right of
  the last field column in the last tile holds that column;
- chroma of a pixel pair outside the field holds the chroma of the edge pair.

In this document ``P(L, c)``, ``N(L, c)`` and ``C(L, c)`` are the luma samples
after this rule, and ``Pc``, ``Nc``, ``Cc`` the chroma samples of the pair that
holds column ``c`` (the pair at the even column ``c & ~1``).

3. Function
===========

3.1 Block search
----------------

The reference is the next field's block,
``Ref(y, x) = N(16k + y, cw)`` for ``y < h``. The cost of a vector
``v = (vx, vy)`` is the sum of absolute differences

``SAD(v) = sum over y < h, x < 16 of |Ref(y, x) - P(16k + y + vy, cw + vx)|``.

The three-step search starts with the centre ``c = (0, 0)`` and its cost. Each
step ``s`` of 4, 2 and 1 evaluates the eight points ``c + s * (dx, dy)`` in the
order (dy, dx) = (-1,-1), (-1,0), (-1,1), (0,-1), (0,1), (1,-1), (1,0), (1,1).
A point replaces the best only if its cost is strictly lower than the best so
far, with the centre of the step counted first. The best point becomes the
centre of the next step. The result ``vB`` of the third step lies within
+/-7 in both axes.

3.2 Sub-block refinement
------------------------

The block has ``h / 4`` bands of four sub-blocks. Sub-block ``(b, a)`` covers
block rows ``4b`` to ``4b + 3`` and columns ``4a`` to ``4a + 3``. Its reference
is the next field at those positions. Each candidate ``u = vB + (dx, dy)``, with
``dy`` from -2 to 2 as the outer loop and ``dx`` from -2 to 2 as the inner,
has index ``i = 5 * (dy + 2) + (dx + 2)``. A candidate with either component
outside +/-8 is skipped. The refined vector ``r`` is the candidate of lowest
4 x 4 SAD, and of lowest index among equal costs.

3.3 Final vector
----------------

The final vector of a sub-block is the component-wise median of three:
its own ``r``, the final vector of its left neighbour and the final vector of
its upper neighbour. The left neighbour of ``a = 0`` is sub-block ``(b, 3)`` of
block ``(k, j - 1)``, and the upper neighbour of ``b = 0`` is sub-block
``(3, a)`` of block ``(k - 1, j)``. Neighbours come from the same tile job
only. A neighbour left of block column 0 or above block row 0 is replaced by
the sub-block's own ``r``. Final vectors lie within +/-8.

3.4 Missing-line modes
----------------------

Every tile job takes one mode from the cadence detector of its channel
(section 3.8), or from MODE_FORCE:

- interpolate: the motion-compensated sample is blended with the intra sample
  (sections 3.5 to 3.7);
- weave previous: every missing sample is ``P`` (luma) and ``Pc`` (chroma) at
  its own position;
- weave next: the same with ``N`` and ``Nc``.

3.5 Motion-compensated sample
-----------------------------

For a missing pixel at line ``L`` and window column ``cw`` in a sub-block with
final vector ``f = (fx, fy)``, let ``ax = ceil(fx / 2)``, ``ay = ceil(fy / 2)``,
``bx = floor(fx / 2)`` and ``by = floor(fy / 2)``, so that ``a + b = f``. Then

- ``mp = P(L + ay, cw + ax)`` and ``mn = N(L - by, cw - bx)``;
- ``mc = (mp + mn + 1) >> 1`` and ``fd = |mp - mn|``.

The chroma of a pixel pair (``cw`` even) uses the pairs that hold the displaced
luma columns: ``mcb = (Pc(L + ay, cw + ax) + Nc(L - by, cw - bx) + 1) >> 1``,
and likewise for Cr.

3.6 Intra sample
----------------

The current lines above and below missing line ``L`` are ``A = C(L)`` and
``B = C(L + 1)`` when ``p = 0``, and ``A = C(L - 1)``, ``B = C(L)`` when
``p = 1``. For ``d`` of -1, 0 and 1, ``D(d) = |A(cc + d) - B(cc - d)|``. The
direction ``d*`` is 0 if ``D(0) <= min(D(-1), D(1))``, else -1 if
``D(-1) <= D(1)``, else 1. The intra luma is
``(A(cc + d*) + B(cc - d*) + 1) >> 1``. Intra chroma is vertical:
``(Ac(cc) + Bc(cc) + 1) >> 1`` for Cb and for Cr.

3.7 Blend
---------

The weight is ``w = 16 - min(16, fd >> WEIGHT_SHIFT)``. The missing luma is
``(w * mc + (16 - w) * intra + 8) >> 4``. The missing chroma of a pair uses the
weight of its even pixel with the chroma ``mc`` and intra values.

3.8 Cadence detector
--------------------

For every block, on missing line ``Lc = 16k + 8`` at the block's 16 columns
and with ``A`` and ``B`` as in section 3.6 at ``d = 0``:

- same-parity difference ``SD = sum |P(Lc, cw) - N(Lc, cw)|``;
- comb against the previous field ``CP = sum |2 P(Lc, cw) - A - B|``;
- comb against the next field ``CN = sum |2 N(Lc, cw) - A - B|``.

Each channel sums SD, CP and CN over the blocks of its field, saturating at
``2^32 - 1``. When the last block of a job with ``tile_last`` has been summed,
the field ends and the channel's state is updated from its sums, then the sums
are cleared:

- ``still = SD <= CAD_STILL``, ``prev = CP <= CN``,
  ``decisive = |CP - CN| > CAD_COMB``;
- the 3:2 history ``hs`` gains ``still`` as its newest bit, and the partner
  history ``hp`` gains ``prev``;
- the field count ``nf``, the number of fields recorded since the channel's
  reset or cadence clear, gains one up to 5;
- the field is consistent with 3:2 when ``nf`` was 5 before this field, exactly
  one of the newest five ``hs`` bits is set and the newest equals the one five
  fields older;
- the field is consistent with 2:2 when ``nf`` was 5 before this field, none
  of the newest five ``hs`` bits is set, it and the field before are
  decisive and ``prev`` differs from the field before's;
- each cadence has a counter and a lock. Unlocked, a consistent field adds one
  and an inconsistent one clears the counter, and the lock sets when the
  counter reaches or exceeds LOCK_N. Locked, an inconsistent field adds one and
  a consistent one clears the counter, and the lock clears when the counter
  reaches or exceeds UNLOCK_N. The counter is cleared whenever the lock
  changes.
- the mode for the channel's next field is weave with the partner that the
  3:2 history gives for the same phase (``hp`` of four fields before: previous
  if set) when 3:2 is locked, else weave with the field opposite to this
  field's partner when 2:2 is locked and this field is decisive, else
  interpolate.

The update of a field is complete before the next job starts its first
sub-block refinement, and a job uses the mode of its channel at that moment.
The fields of a channel's first job after reset see empty histories. The 3:2
test and the 3:2 mode select read the ``hs`` and ``hp`` bits of the five
fields before the one being updated, so the field count holds the 3:2 test
off until all five hold fields that the channel has received. The 2:2 test
reads the same ``hs`` bits, so the earliest lock of either cadence is at the
update of the sixth field after a reset or a clear, with LOCK_N at 1.

In 3:2 film the last field of a three-field frame, the two-field frame and
the first field of the next three-field frame are decisive with alternating
``prev``, as in 2:2 film. The middle field of the three-field frame is still
and not decisive, so the still bit keeps 3:2 film from counting as 2:2,
while 2:2 film in motion has no still field. A field that is not decisive
shows no partner, so under a 2:2 lock alone the field after it is
interpolated.

From release 1.1 a channel's state can also be emptied by a cadence clear
(interface specification, section 6.5). The request is taken with the
configuration at the first beat of the channel's next job with
``field_start`` and travels with that job. It is not applied at the take,
because the loader primes that job during the last two block rows of the
channel's previous field, up to 1,792 cycles before that field's update.
The job that carries it uses interpolation unless MODE_FORCE says otherwise,
and its first block empties the histories, the field count, ``decisive``,
both counters, both locks and the mode when the detector reads that block,
which is after the previous field's update because the detector takes blocks
in job order. The
later tiles of the field read the emptied mode: their first refinement comes
after the last block of tile 0 has been searched, and so after its first
block has passed the detector (section 4.3). The field sums are empty at
that point whenever the previous field has ended, and SYNCED is loader state,
so neither is touched.

3.9 Output
----------

Line ``i`` of the output block (0 to 31, or 0 to 23) is at current field
position ``L = 16k + floor(i / 2)``. It is a current line ``C(L, cc)`` when
``i mod 2 = p``, and a missing line at ``L`` otherwise.

4. Architecture
===============

4.1 Units
---------

The units are listed below with the plan's estimate and the first synthesis
count at ``SAD_COLUMNS = 8`` (run record "first synthesis").

.. table:: Units and their size

   ==================== ==================================================================== ======== =========
   Unit                 Function                                                             Estimate Synthesis
   ==================== ==================================================================== ======== =========
   tile loader          unpack beats, write the 14 SRAMs, replicate edges, flow control,        3,000    11,186
                        window port arbitration
   engine               reference registers, ``SAD_COLUMNS`` columns of 16                     35,600    38,508
                        absolute-difference units, search and refinement control, minimum
                        select, median of three, scaling
   blender              motion-compensated fetch, band buffer, current-line ring, intra,        6,000    22,781
                        weight, blend, comb sums, line order
   cadence detector     per-channel sums, 3:2 and 2:2 lock, mode select                         3,500     4,941
   output formatter     64-bit beats, skid buffer                                               1,500     2,375
   register file        AXI4-Lite slave, status, interrupt                                      1,500       980
   other                input stage, 14 SRAM wrappers, resets, events                               0     3,535
   total                                                                                       53,600    84,306
   ==================== ==================================================================== ======== =========

``SAD_COLUMNS`` stays at 8, the planned value. With 6 columns each search step
of eight candidates needs two passes, which doubles the search reads on the
previous-field luma port, already the port with the least spare (section 4.4).
The plan's size of about 50,000 cells was an estimate from the unit figures
above; the block's size is the synthesized count at ``SAD_COLUMNS = 8``,
within the specification's ceiling of 100,000 cells. The difference from the
estimate is mostly storage, 20,855 flip-flops against the planned 9,000: two bands of
motion-compensated samples and a ring of four current lines in the blender,
a ring of 16 beat slots in the loader, and the registered read data of every
memory. The function was not cut to reach the estimate. The output skid
buffer was reduced from the planned 8 beats to 2 after the workload run showed
no change in cycle count.

4.1.1 RTL freeze
~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``4baed4b``, with ``SAD_COLUMNS = 8``. Its
synthesis gives 85,699 cells, 21,519 of them flip-flops, and 20,153 um2 of
standard cells (0.7% SLVT). At 50% utilization with the 7,103 um2 of macros
the core is 201.96 x 201.96 um and the die 206.28 x 206.28 um (42,552 um2).
Later RTL changes need a reason from a report, a review or a failing test.
One has been made since: the reset synchronizers' test bypass is built of
kept kit cells (commit ``ec1aa59``), because the sign-off's crossing check
found the reset pin reaching core flip-flops through a merged gate. The
synthesis count is then 85,805 cells, and the die is unchanged.

4.2 Memories
------------

The windows are held in 14 single-port macros, each behind a wrapper that
registers its read data. Reads therefore take two cycles: the address is
captured at the end of cycle 0 and the data is registered at the end of
cycle 1.

.. table:: Window memories

   ================ ========================== ===========================================================
   Group            Macros                     Organization
   ================ ========================== ===========================================================
   luma previous    LP0 to LP3, 128 x 64       word = 6 luma samples of group ``g``, bank ``(r + g) mod 4``,
                                               address ``4r + floor(g / 4)``, ``r = L mod 32``
   luma next        LN0 to LN3, 128 x 64       as luma previous
   chroma previous  CP0, CP1, 256 x 64         word = 6 chroma samples of group ``g``, bank ``(r + g) mod 2``,
                                               address ``8r + floor(g / 2)``
   chroma next      CN0, CN1, 256 x 64         as chroma previous
   current field    CF0, CF1, 256 x 64         bank ``r mod 2`` with ``r = (L + 18) mod 18``, address
                                               ``24 * floor(r / 2) + 2g`` (luma) or ``+ 1`` (chroma)
   ================ ========================== ===========================================================

A row-mode read takes one word from each of the four banks: 24 contiguous
pixels of one line. A tile-mode read takes group ``g`` of four consecutive
lines. The skewed bank map makes both conflict-free.

On each macro group the read priority is: motion-compensated reads, then the
blender's cadence rows, then the engine, then the loader's writes. A loader
write that holds up the fabric stream (its ring of 16 beat slots full) goes
ahead of the engine, never ahead of the blender. The first and last luma
lines are copied into the eight window rows beyond the field, the chroma
lines into four, because only the motion-compensated fetch reads chroma and
it reaches at most four lines out.

4.3 Block pipeline
------------------

A full block takes one slot of 256 cycles and a block of the last block row
takes 192. The output port can idle at the start of a job. The window reads
of blocks (0,0) and (0,1) wait for the job's priming phase 3 and those of
block (0,2) for phase 4 (below). A job that starts from idle, or whose
priming the window ports hold back while they serve the previous job's last
blocks (section 4.4), can reach those blocks before their phases are
written, and the output idles while they wait. How long depends on the
content and on the jobs before it. No bound on these idle cycles, or on the
cycles per block that they give, has been derived, so none is known for
content other than the named cases below; other legal content has given
more idle cycles than any of them, for example 259.143 cycles per block for
one 2-row job of parity 1 from idle (run record
``2026-12-23-throughput-parity``).

The throughput cases of ``make throughput``, with the source and the sink
at full rate, give the figures below in the release run of run record
``2026-12-24-release-1.4``. ``tput_first2`` and ``tput_first2_odd`` are one
job from idle at parity 0 and at parity 1. In each case every idle cycle
lies before block (0,2) of a job or before its beat 8. A whole 1080i field of 30 jobs
(``make throughput-field``) gives 256.0002 (run record
``2026-12-23-throughput``), and the workload of the bench 256.000.

.. table:: Throughput cases

   =================== ========== ==== ================ ===========
   Case                FIELD_ROWS Jobs Cycles per block Idle cycles
   =================== ========== ==== ================ ===========
   ``tput_first2``     2          1    256.0000         0
   ``tput_first2_odd`` 2          1    258.2857         16
   ``tput_maxread34``  34         3    256.0123         5
   ``tput_natural2``   2          16   256.0982         11
   ``tput_natural3``   3          16   256.0057         1
   ``tput_natural34``  34         3    256.0025         1
   ``tput_noise2``     2          8    256.0536         3
   ``tput_noise3``     3          8    256.0682         6
   =================== ========== ==== ================ ===========

In slot ``n`` the engine loads the reference of block ``n + 1`` with its
centre candidate (16 rows, 12 in the
last block row) and runs the three search steps (24, 20 and 18 rows). It
refines block ``n`` pair by pair, two sub-blocks at a time on half the
columns each, their final sums exactly four cycles apart. Each column keeps a
running minimum. The blender fetches the motion-compensated samples of each
vector, keeps two bands of them, reads the current lines into a ring of four
and emits the block's lines in order.

The engine and the blender each release a block when they have made their
last window read for it. Phase ``q`` of block row ``k`` of the fabric stream
(interface specification, section 4.3) is accepted once both have released
block ``(k-1, q-1)``, which is the column range that the phase overwrites.
A window read for block ``(k, j)`` waits until the phases that hold its
columns are written: phase 3 of its row for ``j`` of 0 and 1, phase 4 for ``j``
of 2 and 3. The engine reads no current-field column, so it counts a phase
as soon as its previous- and next-field lines are written, and its search
loads each reference row as soon as that next-field line is in. A block with
``j = 0`` may start its search and refinement once the previous-field part of
phase 3 is in. The blender waits for whole phases.

4.4 Window port budget
----------------------

The port cycles per slot were counted by the slot model
(``model/schedule.py``) on every test case. The worst slot of each group is
listed below.

.. table:: Worst port load per slot, on the test cases

   ================ ======= ======= ======= ======= =========================================
   Group            Cycles  Slot    Reads   Writes  Slot
   ================ ======= ======= ======= ======= =========================================
   luma previous    192     192     160     32      last slot of a job, (R-1, 3)
   luma next        125     256     61      64      first slot of a job, (0, 0)
   chroma previous  150     256     54      96      first slot of a job, (0, 0)
   chroma next      148     256     52      96      first slot of a job, (0, 0)
   current field    110     192     56      54      last block row
   ================ ======= ======= ======= ======= =========================================

The previous-field luma port is full in the last slot of a job, where it
serves the search of the next job's first block, the refinement of the short
last block and the priming writes of the next job. With vectors that maximise
the reads it would need 215 cycles of 192 there, and 267 of 256 in the first
slot of a job. Those slots can stretch, and the output then idles at the job
boundary.

4.5 Motion-compensated read path
--------------------------------

From a sub-block's final SAD to its last registered motion-compensated read
the path takes at most eight cycles:

.. table:: Motion-compensated read path

   ========= ===========================================================================
   Cycle     Stage
   ========= ===========================================================================
   0         final 4 x 4 SAD registered
   1         minimum of the column minima registered
   2         median of three, scaling, clamping and mode select registered
   3         bank addresses driven, captured by the SRAMs (first read)
   4 to 6    further reads captured, one a cycle
   4 to 7    read data registered one cycle after each capture
   ========= ===========================================================================

Motion-compensated reads take strict priority over the search and the loader
on their macros. The mode comes from a register that is stable for the whole
job, so it adds a multiplexer and no depth to cycle 2. Assertions in the
engine (final SAD to vector in two cycles) and in the blender (vector to last
read data in five cycles) hold the path in every bench run.

5. Clocks, resets and test
==========================

``core_clk`` (909 ps) and ``axil_clk`` (1818 ps) enter at separate ports and
are timed together as synchronous clocks. Paths between them carry a 20 ps
allowance for the skew between the two clock ports (integration notes,
section 2).

Each reset is synchronized in its own domain by ``mcdi_reset_sync``: two
flip-flops of the kit's ``DFFASRHQNx1`` with their asynchronous pins tied off,
outside the scan chains, and a third flip-flop that resets the logic one cycle
after the port handshakes have dropped. Every ready and valid output takes
``want & ~reset_port`` in its own flip-flop. The resulting cycles are those of
the interface specification, section 3. Core events reach the register domain
as two-cycle pulses (interface specification, section 6.4).

Full scan: every flip-flop but the reset synchronizers and the spare cells
(section 10.4) is a scan flip-flop, in 16 chains, each in one clock domain. The register domain has 176
flip-flops and forms one chain. The core domain's 15 chains are balanced to
within one flip-flop of each other. Balance across the two domains is not
possible with one chain in the register domain. Clock gates use the kit's ICG
cell through ``mcdi_clock_gate``, with the test enable on ``test_mode``. They
gate the SAD columns, the reference registers, the refinement staging, the
blender's band slots and the per-channel cadence contexts, and from release
1.2 the macros, their read data and the storage of section 10.3. In the ``shift``
mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz.

Every clock gate takes ``test_mode`` on its test enable, and ``test_mode`` is
1 in capture as in shift, so in capture every gate is open and the
functional enable in front of it takes no part: a fault of the enable logic
reaches no flip-flop through the gate, and is untestable by scan. In the
synthesized netlist of release 1.2 (``scripts/enable_cones.py``, run record
``2026-12-22-release-1.2-record``) this concerns 113 gates with 17,398 of the
21,539 flip-flops and the 14 macros behind them. Their enable cones are 1 to
13 cells deep back to flip-flops and ports (median 5; 9 to 13 for the
memory gates) and hold 637 combinational cells, of which 116 drive nothing
but gate enables; the faults of those cells and of the gates' enable pins
are the ones that no capture observes, while the other 521 cells are
observed only through their other loads.

The usual choice is the test enable on ``scan_en``: the gates are then held
open only while the chains shift, and in capture each gate follows its
functional enable, so that a capture through the gate tests its enable
cone. It would add 113 gate pins to ``scan_en``, which already reaches every
scan flip-flop, and ``scan_en`` would become a timed path into each gate:
its setup against the gate's clock, which arrives up to about 190 ps before
the registers' (clock tree report of the release 1.2 layout), and its hold
after the last shift edge. Capture into a gated group then needs a pattern
that sets the group's enable, so the deeper cones need more patterns.
Release 1.2 keeps ``test_mode`` on the test enable; no RTL change is made.

6. Floorplan and power
======================

6.1 Outline
-----------

The outline follows from the synthesized netlist at 50% utilization: at the
RTL freeze 13,274 um2 of standard cells (their scan twins' area) and 7,103 um2
of macros give a core of 40,753 um2, 201.96 x 201.96 um (aspect 1.0), and a
die of 206.28 x 206.28 um with a 2.16 um margin, which puts every macro's
pins on the M4 tracks. The south macro row needs 24 + 6 x 16.72 + 3 x 14 = 166 um, which
fits. Layout adds scan, clock tree, repair and tap cells on top of the 50%.

6.2 Macros and pins
-------------------

The macros are placed by query, in R0 or MY, so that their pins (all on one
side, on M4) face the logic:

- ``LP0`` to ``LP3`` in a column on the west edge, pins east, above the south
  macro row;
- ``LN0`` to ``LN3`` in a column on the east side, pins west, facing the LP
  column across the SAD array, 14.58 um inside the core's east edge so that
  the column lies under the chip's VDD bump column at x = 175 um (section
  6.3), with a full channel of cells outside it;
- ``CP0``, ``CP1``, ``CN0``, ``CN1``, ``CF0``, ``CF1`` in a row along the south
  edge, east of the keep-out, in face-to-face pairs with a 14 um wire-only
  channel between the two macros of each pair.

Each macro's origin lies on a multiple of the M4 pitch, so that its pins sit
on the routing tracks. The southwest 24 x 24 um is a placement blockage and a
routing blockage on every layer. Fabric stream pins are on the north edge with
``core_clk`` and ``core_rst_n`` at its centre, AXI4-Lite, ``axil_clk``,
``axil_rst_n`` and ``irq`` on the west edge and the test pins on the south
edge.

The encoder stream pins are on the east edge in two groups, one on each side
of the LN column. ``m_axis_tdata`` lies below the column (y = 70.2 to
82.9 um), and the 11 other ``m_axis_*`` pins lie above it (y = 180.3 to
181.3 um), about 100 um from their data (placed database of the release run,
integration notes, section 6). The floorplan script constrains the
``m_axis_*`` pins to the east edge only and keeps them out of the column's
span, widened by 1 um at each end (y = 83.24 to 180.28 um), since the
memories' M4 obstructions reach the core edge there. The pin placer then puts
each pin at the free slot nearest the logic it connects to. For the data pins
that slot lies below the column, and for the other eleven above it.

The pins are frozen from release 1.1 on, because the layout of release 1.1 is
an ECO that keeps the ports, the pins and their order. Regrouping the encoder
pins must wait for a release that may move pins.

6.3 Power grid
--------------

The grid has M1 and M2 rails, M5 straps over the cells at a 2.7 um pitch,
and M6 and M7 straps over the whole block. The M6 straps are 0.288 um wide
and the M7 straps 0.544 um, their pitches derived by the floorplan script for
24% of each layer's tracks against the limit of 25% (measured 21.8% and
22.8%, run record "sign-off 2"). The macros are joined at
their M4 supply pins by a macro grid. The M6 to M7 vias use a 78 nm cut pitch,
because the DRC deck wants 45 nm between V6 cuts where the technology LEF
allows 34 nm. The feed points are the chip's bumps on M7: the M7 strap points
under a 16 um pad on a 50 um grid for each rail, with the VDD and VSS grids
offset by 25 um; a pad that straddles the die edge counts, since the chip's
bump grid runs on past the block. The pad meets every M7 strap of its rail
under it along the whole 16 um overlap, and the feed points are placed every
1 um of that overlap. The static drop limit is 3% of the supply for each
rail, with 2.5 mW for each SRAM. A memory draws about 8 mA in 16.7 x 21.6 um,
so the luma columns set the drop: with the east column at the core's edge,
between the VDD bump columns, VDD dropped 5.09% (run record "sign-off 2").
The run record "static IR drop" gives the analysis by layer and the changes
that followed.

7. Timing
=========

At the slow corner a stage has 909 ps minus 27 ps of uncertainty and the 5%
derates, about 820 ps of logic. The port budgets leave 427 ps from the fabric
inputs and 482 ps to the encoder outputs, so every stream port is registered
at the boundary. AXI4-Lite ports leave 948 ps. LVT is the base flavour and
SLVT is kept below 25% of cells. The SRAM inputs need 50 ps of hold at every
corner. The macros have a single typical view and take a 10% derate.

The timing of every path that touches a macro rests on that view, so the
block's setup and hold slacks are estimates. These paths run from the
window port arbitration to the address, chip enable, write enable and write
data pins of the 14 SRAMs, and from each macro's read data to the register
in its wrapper (section 4.2). The arbitration serves the motion-compensated reads
(section 4.5), the blender's reads of the cadence rows and of the current
lines for its ring, the engine's search and refinement reads, and the
loader's writes. The macros' power is what the same view gives, with an
allowance of 2.5 mW for each macro, so the block's power is an estimate too.

8. Verification
===============

The reference model (``model/``) implements sections 2 and 3 bit-exactly and
writes the test cases: the fabric beats of every job and the expected output
beats and registers. The self-checking testbench (``tb/``) runs twelve runs
against them, listed with the review finding that each covers in its own
notes. The ``workload`` run measures ``cycles_per_block``, 256 times the core
cycles from the first output beat to the last divided by the output beats.
The project's own checks cover the scan chains (a shift simulation through
every chain), unknown control outputs after reset (a four-state
simulation), the floorplan and scan targets on the placed design and the
power strap track share. ``make signoff`` runs the scan, reset and SLVT
checks again on the final netlist, proves that netlist equal to the RTL, and
reads the hand-off views back at a top level (integration notes, sections 7
and 8).

Release 1.1 adds six runs of the cadence clear and the CAD_CLEAR checks of
the ``registers`` run (section 9.4). Release 1.3 adds three tests of the
taken-clear interrupt to the runs ``edges``, ``texture`` and ``errors``, and
bit 3 to the register checks (section 11.6). Release 1.4 adds the tests
``film_start`` and ``reset_writes`` to the runs ``config`` and ``reset_axil``
(section 12.3).

9. Release 1.1
==============

9.1 Change
----------

Release 1.1 adds the cadence clear of section 3.8 and of the interface
specification, section 6.5. The RTL gains the CAD_CLEAR decode and
CH_STATUS[5] in the register file, sixteen request flip-flops and the take
in the loader, one request bit for each of the two job queue entries, forced
interpolation in the search control for a job that took a clear, one bit in
the line order and one in the cadence detector, and in the detector the
clear term on the channel state's next value and clock-gate enable and the
event of a dropped lock. The job descriptor keeps its fields, so every
register of release 1.0 keeps its name and width. Synthesis of the changed
RTL gives 177 cells more than release 1.0 (85,968 against 85,791, the
release's synthesis script on the patched copy, ``make eco-synth`` at
commit ``073becf``).

9.2 ECO on the released layout
------------------------------

Release 1.1 changes the release 1.0 layout only where the function changes.
Up to commit ``073becf`` the RTL, testbench and cases of release 1.0 stayed
as they were signed off, ``make`` built release 1.0, and the changes to the
RTL and to the testbench and cases were patches in ``eco/``, which the build
applied to a copy of those files. The copy was synthesized by the release's
own script as the reference netlist for equivalence. Since then the main
line holds those changes in ``rtl/``, ``tb/`` and ``tests/cases/`` and
builds release 1.2 (section 10); the ECO's files and make targets described
in this section are in the tree of ``073becf`` and earlier.

The new logic is written once more as a gate module (``eco/cad_clear_logic.sv``)
whose inputs are nets of the released layout: flip-flop outputs, buffered
ports, the core reset, and next-state nets. Bit 0 of the job queue's write,
engine and blender pointers toggles exactly when a job is pushed, started by
the engine or taken by the blender, so each pointer's D net against its
output gives that event. The next states of ``job_mode_force[0]``,
CADENCE_CHANGE and read data bit 5 and the state clock-gate enables each
gain one gate at their pin. The channel state's next-value nets are shared
by the sixteen contexts, and each is split once at its driver. Synthesis maps the module with the arrival of each input in
the released layout (``eco/cad_clear_logic.sdc``), which puts the late
next-state nets last. The layout script ``eco/cad_clear.tcl`` then:

- adds the module's 195 gates and 20 scan flip-flops, the flip-flops named as
  synthesis names them in the reference netlist, and removes no cell: each
  changed next state or enable is the released one with one gate added at
  its pin;
- places each new cell in the free sites nearest the centre of its pins,
  with every released cell locked; the fill of the whole layout is taken
  out first, so that the repair round finds free sites, and the finish
  stage fills the layout again;
- clocks each new flip-flop from the nearest leaf buffer of the core clock
  tree that has only buffers above it, since the channel contexts sit under
  clock gates, and reports each such leaf's sinks, slew and arrival before
  and after;
- stitches each new flip-flop into the shortest core chain after the member
  nearest to it, ahead of any hold buffer on that link, so that the fifteen
  core chains hold 1,423 or 1,424 flip-flops;
- routes again only the nets whose pins changed.

The release's own repair round then runs on the new extraction, up to three
times until one leaves no fault, followed by fill, GDS and views. Macros,
ports, pins, pin order, outline, clock tree buffers and the power grid stay
as released.

9.3 ECO goals
-------------

The sign-off of release 1.1 compares its layout with the release 1.0 layout
and holds the ECO to the goals below, derived from the size of the change.
Fill cells are not counted in these figures.

.. table:: ECO goals

   ================== ===== ==========================================================================
   Figure             Goal  Derivation
   ================== ===== ==========================================================================
   ``cells_added``    276   215 cells of the change, and at most one repair buffer for each of the
                            20 new flip-flops and the 41 module outputs that drive released pins
   ``cells_removed``  0     Every change adds a gate at a released pin, and no cell is left unused
   ``cells_moved``    0     Every released cell is locked in every legalisation
   ``nets_rerouted``  480   About 410 nets of the change (one for each output of a new cell, the
                            tapped nets, the split nets and the changed scan links and clock leaves),
                            and up to 70 nets split by repair buffers
   ================== ===== ==========================================================================

9.4 Verification of release 1.1
-------------------------------

The sign-off of release 1.1 judges the patched copy's RTL and bench and the
ECO layout. Every case of release 1.0 runs unchanged on the patched RTL and
the ECO netlist, and the new runs are listed with the findings E1 to E5 in
the design review record. The project's own checks run again on the ECO
layout: floorplan, straps and GDS, equivalence of the ECO netlist with the
patched RTL, the scan shift through every chain, reset X, the SLVT share,
the feed points and the views. Ten hand-made mutants of the change, one
line each (``scripts/clear_mutants.py``, ``make clear-mutants``; at release
1.1, ``make eco-mutants`` on the patched copy), must each fail a bench
run that covers it; one of them, a clear repeated at every block of the
clearing job, cannot fail any run, because the channel's state is written
only by its field's end update, and is listed as equivalent.

10. Release 1.2
===============

10.1 Target and power split
---------------------------

Release 1.2 lays the block out again in a new base, with at most 105 mW on
the sign-off's workload power at TT (the whole ``workload`` run, 2.5 mW
allowed for each SRAM), 10% below release 1.1's 116.9 mW. Every other target
of release 1.0 stays. The split of release 1.1's figure (run record
``2026-12-21-power-breakdown``) calls for each change below.

.. table:: Release 1.1 power on the workload at TT

   ====================== ======== ===============================================
   Group                  mW       Note
   ====================== ======== ===============================================
   SRAM allowance         35.00    fixed, 14 x 2.5 mW
   Memories               41.64    41.4 mW of it clock-pin energy at the full rate
   Clock network          9.43     tree buffers and clock gates
   Registers              17.51    mostly clock pins of ungated flip-flops
   Combinational          11.42
   Leakage                1.91     1.82 mW of it in the macros
   ====================== ======== ===============================================

Changes are measured on the clock tree stage's database with the workload's
activity at TT (``make power-estimate``), an estimate that read 116.97 mW on
the release 1.1 layout and is scaled by 0.9995 to the sign-off's figure. A
placement figure is not used, since the tree's leaf buffers and the gates'
own power do not exist there.

10.2 Memory clock gates
-----------------------

The memory views charge 1.345 pJ on each edge of the clock pin whatever the
chip enable, and the chip enables are high in 28 to 63% of the workload's
cycles. Each SRAM wrapper therefore clocks its macro through
``mcdi_clock_gate``, enabled by the request that drives the macro's chip
enable in that cycle, with ``test_mode`` as test enable. The read data
register behind the macro loads through a second gate on ``read_issued``
instead of a hold multiplexer. The 8-cycle read path of section 4.5 does not
change.

The layout puts each memory gate in front of its macro's clock pin and, at
the clock tree stage, hangs the gate on a copy of the nearest register leaf
driver, as the macro pins were in release 1.0. The gate is then sized from
the RTL's ICGx1 to ICGx4, whose edge at the macro's 25 fF clock pin stays
sharp. The macro clock arrives later by the gate's delay, so the hold of the
memory inputs is repaired again, and the enable must meet its setup at the
gate, which sees the clock earlier than the macro.

A compiled memory whose clock energy follows its chip enable would save
less by this gate, since only its idle cycles' clock-pin energy and the
gate's own power would change.

10.3 Register clock gates
-------------------------

The storage that the workload loads rarely and that no gate served is
clocked through ``mcdi_clock_gate``, with ``test_mode`` as test enable. Each
gate replaces a hold multiplexer and is enabled by the group's load
condition, so that an enable stuck at 1 corrupts the group's data. No group
has a reset value. The enables are two to six cells from flip-flops.

.. table:: Register clock gates of release 1.2

   ================================ ======= ============ ===================================
   Storage                          Gates   Flip-flops   Enable
   ================================ ======= ============ ===================================
   Loader beat slots                16      1,920        beat stored in this slot, or in the
                                                         slot before it at a left-edge tile
   Blender current-line ring        8       1,360        line word written to this slot,
                                                         luma and chroma apart
   Job queue entries                2       182          job stored in this entry
   Vector upper rows                4       160          chosen vector stored in this row
   Memory read data                 14      840          ``read_issued``
   ================================ ======= ============ ===================================

Groups of the vector stores whose enable, stuck at 1, changes no output
(the tags, the last vector and the left column) keep their hold
multiplexers, since no bench run could catch such a fault. The blender's
job-start sample (86 flip-flops) keeps its multiplexer, since its load
condition is 13 to 15 cells deep.

10.4 Spare cells
----------------

The base holds spare cells for metal-only changes after tape-out. They
stand in 43 clusters on a 30 um grid over the core, each placed at the
nearest free spot within half a pitch of its grid point, outside the
macros' halos and 10 um clear of each macro's pin face. A cluster fills two
rows and holds the cells below, every input on the cluster's tie-low cell
and every output open. All their names begin with ``spare_``. They are
outside the scan chains and the clock tree, and the scan rule of section 5
leaves them out.

.. table:: Contents of a spare cluster

   ====================== ===== ======================================
   Cell                   Count Function
   ====================== ===== ======================================
   ``INVx2``              6     inverter
   ``BUFx2``              6     buffer
   ``NAND2x1``            4     two-input NAND
   ``NOR2x1``             4     two-input NOR
   ``AOI22x1``            2     AND-OR-invert
   ``OAI22x1``            2     OR-AND-invert
   ``AO22x1``             2     multiplexer with a select and its inverse
   ``XOR2x1``             2     exclusive OR
   ``SDFHx1``             2     scan flip-flop
   ``TIELOx1``            1     tie for the cluster's inputs
   ====================== ===== ======================================

The kit has no two-input multiplexer, so ``AO22x1`` with one of the
cluster's inverters on the select serves as one. The 43 clusters hold
1,333 cells with 86 flip-flops, 148.6 um2, 0.96% of the standard-cell area
at placement.

10.5 Layout of the new base
---------------------------

The outline, the macro placement, the pins and their order, the power grid
and the feed points stay as released in release 1.1, so that the chip's top
is not planned again. The floorplan stage reads them from a snapshot of the
release 1.1 layout (``flow/floorplan_release_1.1.txt``), and
``scripts/check_frozen.py`` compares each layout with it. The release 1.2
netlist fills 48.94% of the released core at the start, against the 50% at
which release 1.0 sized it. Placement, the clock tree and routing are new.

The clock nets have no non-default rule. At TT the release 1.1 clock reached
its registers with at most 27.1 ps of slew against a limit of 60 ps, and
coupling was 29.7% of the clock wires' capacitance. The largest mean current
of a clock net, C V f at 0.7 V with every clock net taken at the full
1.1 GHz, was 28.0 uA, 1.55 mA/um over the narrowest wire used
(``scripts/clock_wires.py`` on the release 1.1 layout). On the release 1.2
layout of commit ``784679e`` coupling was 30.9% and the largest such current
37.3 uA (2.07 mA/um), on a gated net of the blender's line ring that toggles
far below the full rate. The kit's technology LEF gives no current-density
limit, so the chip's own rule decides whether these currents need wider
wires. Wider or spaced clock wires would buy margin that the slew and skew
figures do not need, and the sign-off's DEF reader stops on a rule without
M8 and M9.

10.6 Verification of release 1.2
--------------------------------

Every locked bench run passes on the RTL and on the final netlist. The
equivalence check and the RTL comparison judge the new netlist against the
new RTL with ``scan_en`` and ``test_mode`` at 0, so that each gate is
compared as an enable, and the project's equivalence job leaves the spare
cells out of the netlist. The scan shift runs through every chain with
``test_mode`` at 1 on every gate, the memory gates included. The project's
scan check reports the spare flip-flops and fails on any other flip-flop
that is on no chain.

11. Release 1.3
===============

11.1 Change
-----------

Release 1.3 adds the interrupt cause CLEAR_TAKEN, IRQ_STATUS[3] with its
enable IRQ_ENABLE[3] (interface specification, section 6.6). It is set when
a job takes a held CAD_CLEAR request at its sampling beat, for any channel,
so that software also learns of the clear of an unlocked channel, which
raises no CADENCE_CHANGE. The host of four slices serves 64 channels and
handles source switches by interrupt, where release 1.1 left it to poll
each channel's CH_STATUS[5].

The loader raises the event from its push of a field-start beat whose
channel holds a request, the same term that sends the request with the
job. A fourth ``mcdi_event_hold`` (``u_event_clear_taken``) holds it for two
core cycles, as the other causes are held, and the register file gains bit
3 of its interrupt status, enable, W1C, read-back and ``irq`` terms. No
port, no other register field and no timing of an existing output changes.
Releases 1.1 and 1.2 read bit 3 of both registers as zero.

11.2 Take spacing
-----------------

The hold merges an event that arrives in its first held cycle into the
running hold. For CLEAR_TAKEN that never happens. A take is made only at a
job's first beat, and a job's beats all pass the input before the next
job's first beat. At the smallest FIELD_ROWS (2, also the value used below
2) a job's first block row alone holds 876 of its 1,120 beats. These are
24 lines of 14 groups in each of the previous and next fields (672 beats)
and 17 current lines of 12 groups (204 beats). The input takes at most one
beat a core cycle, so two takes are at least 876 core cycles apart, and two
never fall within one two-cycle hold. The hold's merge is therefore never
exercised by this cause, and no bench run can build two takes within one
hold.

11.3 Reset of the new flip-flops
--------------------------------

The change needs four flip-flops: the two stages of the event hold in the
core domain, next to the loader, and IRQ_STATUS[3] and IRQ_ENABLE[3] in the
register domain. The spare flip-flops have no reset pin, so each is reset
synchronously through a gate on its D input from its domain's synchronized
internal reset, as the released event holds and register flip-flops are,
in ``test_mode`` as well. The RTL of the change is written that way, so that
the RTL comparison and the equivalence check judge the gates as they are
built. Such a flip-flop takes its reset value at the first edge after its
domain's internal reset asserts, E4 of interface section 3.1, and keeps it
until E4 after release. The interface specification, section 3.4, gives
its value at each edge of the reset timing. The register domain's reset
still leaves IRQ_STATUS and IRQ_ENABLE at 0 before the first access.

A take in the first three core edges of a core reset's assertion (E1 to E3)
may be held for one core cycle only. The event hold sets its first stage
at the take and both stages clear at E4, so a take at E3 is captured only
if E4 is a rising edge of ``axil_clk``. Whether CLEAR_TAKEN is set by a take
at E1 to E3 is left free, and the bench places its takes outside those
edges: one core edge before E1, and after release.

11.4 ECO on the spare cells
---------------------------

Release 1.3 is a metal-only change of the release 1.2 layout, made with the
spare cells of section 10.4, so that the base layers and M5 to M7 stay as
released and only the lower metal masks are made again. Every cell keeps
its place, orientation and size, fill cells included, and no cell is added
or removed. The four flip-flops and about 15 to 30 gates come from two to
four clusters near the loader and the register file. Release 1.2 marks
every spare cell and spare net dont_touch. The ECO clears that mark on the
spares that it uses and on the tie nets that they leave, and keeps it on
every unused spare. The used spares keep their names.

Only new nets and cut nets are routed, on M2 to M4. A net that the change
only taps (a clock leaf, a reset or ``scan_en`` branch, or a signal that a
new gate reads) keeps all its wires, and its tap is a new branch joined to
an existing M2 to M4 shape of that net or a V4 under one of its M5 wires.
Rerouting a clock leaf would lose its M5 shapes, since clock nets run on M4
to M7.

Each new flip-flop's clock pin joins the nearest leaf net of its domain
with no clock gate above it, and that leaf's slew, fanout and skew are
reported before and after. The new clock stubs run on M2 to M4, below the
flow's clock layers (M4 to M7). A spare flip-flop two rows from its leaf's
M4 wire needs a vertical segment. M4 alone of the clock layers that the
ECO may change runs one way, horizontally, and M5, the first vertical clock
layer, is frozen, so the vertical segment must be on M3. The leaf's slew
and skew are checked with those wires.

The first new core flip-flop joins the core chain of 1,423 flip-flops and
the second another core chain, so that the 15 core chains stay within 1,424
to 1,425. The register domain's chain grows from 176 to 178. The ECO writes
the new chain list, and a spare flip-flop that is used but on no chain fails
the project's scan check. Setup, hold, slew and fanout on the changed nets
are repaired with spare buffers or inverter pairs only.

11.5 ECO goals
--------------

The sign-off of release 1.3 judges the patched copy's RTL and bench and
compares the ECO layout with release 1.2's final database, keeping the
ports, pins, pin order, outline and base layers, and the layers M5, V5, M6,
V6 and M7. It holds the ECO to the goals below, which are derived from the
change and are never widened after a run.

.. table:: ECO goals of release 1.3

   ================== ===== ==========================================================================
   Figure             Goal  Derivation
   ================== ===== ==========================================================================
   ``cells_added``    0     Only spare cells are used, and repairs use spare buffers and inverters
   ``cells_removed``  0     Every spare stays in place, used or unused, and no released cell is cut
                            out, fill cells included
   ``cells_moved``    0     No cell is placed again
   ``cells_resized``  0     A spare is used at its own size, and no released cell is resized
   ``nets_rerouted``  150   Three times the about 50 nets that the change needs itself: the outputs
                            of the used spares, the tapped nets, the clock leaves, the scan links
                            and the tie nets that the spares leave
   ================== ===== ==========================================================================

11.6 Verification of release 1.3
--------------------------------

The bench of release 1.3 is the patched copy's, the release 1.2 bench with
the test patch in ``eco/``. Its register masks of IRQ_STATUS and IRQ_ENABLE
are 0xF, the reference model sets CLEAR_TAKEN at every take, and the
expected IRQ_STATUS of the six released clear runs holds bit 3, since their
takes now set it. Every other released case passes unchanged, and so do
the stream outputs and the other registers of the clear cases. The model's
generator writes the cases ``clear_taken`` and ``taken_resets``, which take
requests on the stream of case ``reset`` (an unlocked channel, with
MODE_FORCE at interpolate), and ``taken_tiles`` on that of case ``texture``
(two tiles a field). Each holds only the files that its requests change.
Three tests run them, in the runs listed below.

.. table:: Tests of release 1.3

   ======================== ============== ===========================================================
   Run                      Test           Checks
   ======================== ============== ===========================================================
   edges,clear_taken        clear_taken    A take at each of the six field starts of an unlocked
                                           channel: CLEAR_TAKEN without CADENCE_CHANGE; ``irq`` at
                                           the capturing edge, and not before, with bit 3 enabled;
                                           ``irq`` low with it disabled until it is enabled; a W1C
                                           performed at the capturing edge on either phase of the
                                           hold (the bit stays set) and at the edge after it (the bit
                                           is cleared for good); bit 3 in the final IRQ_STATUS
   errors,taken_resets      taken_resets   A request held across a core reset (dropped, no event);
                                           takes one core edge before E1 of a core reset's assertion
                                           on both phases (the event is set) and after its release;
                                           a take whose event is captured at E4 of a register
                                           reset's assertion (lost, with the request taken), with
                                           both new register bits set ahead of that reset and 0
                                           after it
   texture,taken_tiles      taken_tiles    A request written ahead of a field's second tile: no
                                           CLEAR_TAKEN from that tile's first beat, which has no
                                           ``field_start``, and the take at the next field start
   registers,clear_channels registers      Bit 3 of IRQ_STATUS and IRQ_ENABLE with every byte strobe
                                           and pattern, and the reset values
   ======================== ============== ===========================================================

Fourteen hand-made mutants of the change (``eco/clear_taken_mutants.py``,
``make metal-mutants`` on the patched copy at commit ``95dbcfb``) must each fail a bench run that
covers it, and the same script with a mutation replaced by no change must
fail (``make metal-mutants-fail``). One of them, the hold of CLEAR_TAKEN
without its merge, cannot fail any run, because of the take spacing of
section 11.2, and is listed as equivalent. The project's own checks run
again on the ECO layout, the scan shift through every chain of the ECO
netlist and reset X over the new flip-flops among them.

12. Release 1.4
===============

12.1 Change
-----------

Release 1.4 carries release 1.3's CLEAR_TAKEN interrupt (section 11.1) in
the main line's own RTL, with three mends:

- the field count of section 3.8, so that no 3:2 lock rests on history bits
  that no field has written since the channel's reset or cadence clear;
- the 2:2 rule of section 3.8, which needs the field count and no still
  field among the newest five, and interpolates after a field that is not
  decisive under a 2:2 lock, so that 3:2 film is never woven across its
  frames by a 2:2 lock;
- a write that meets a register reset's assertion, or whose response is
  still pending then, is performed exactly once (interface specification,
  section 3.1). The register file marks a write performed until its B
  handshake, since the port reset drops ``s_axil_bvalid`` at E3 while the
  held address and data stay set until E4.

The field count adds three flip-flops to each channel's cadence state and
the write flag one to the register file; the 2:2 rule adds gates only. No port, register field or other
timing changes.

12.2 Layout and sign-off
------------------------

Release 1.4 is a new layout on the released outline, pins, macros, grid and
feed points of release 1.1, made by the release 1.2 flow (section 10.5) with
its spare cells, and not an ECO. Its sign-off is the main configuration's,
with release 1.2's limits and goals, and the record check compares it with
release 1.2's figures. The metal-only ECO of section 11.4 is not part of its
build.

12.3 Verification of release 1.4
--------------------------------

The reference model keeps the field count and the 2:2 rule, and the cases
are written again from it. The 2:2 counters no longer run before the field
count is full, so the counter fields of CH_STATUS change in most cases.
``cadence32``, ``clear32`` and the 3:2 channel of ``clear_channels`` lock
later, and ``cadence22`` locks 2:2 at field 8. The 2:2 clear cases
(``clear22``, ``clear_edges``, ``clear_channels`` and ``clear_resets``) are
longer, with their clears moved to field 7 or later, so that each clear
still meets a lock. Three cases are added to one test and one test to an
existing run, so the bench keeps twelve runs.

.. table:: Tests of release 1.4

   ============================= ============ ==========================================================
   Run                           Test         Checks
   ============================= ============ ==========================================================
   config,clear_idle,film_start  film_start   Cases ``film_start``, ``film_start2`` and ``film_start3``:
                                              3:2 film on one channel from an empty history with
                                              LOCK_N 1, 2 and 3, and after a cadence clear. No 3:2 lock
                                              in the five fields after the reset or the clear, and no
                                              field woven with a field of another film frame. Cases
                                              ``film_phase1`` to ``film_phase3``: 3:2 film with LOCK_N
                                              1, 2 and 3 on five channels, one at each phase of the
                                              pattern, from the core reset and after a cadence clear,
                                              video followed by film after a clear, and 2:2 film. No
                                              2:2 lock on 3:2 film and no field woven with a field of
                                              another film frame
   reset_axil,reset_writes       reset_writes Case ``reset_writes``: CAD_CLEAR writes that meet a
                                              register reset's assertion at E2, at E1 with the response
                                              held off and 30 core cycles before E1 with the response
                                              pending. CH_STATUS[5] reads 0 after the job, the next field
                                              start takes no second clear and sets no CLEAR_TAKEN, and
                                              the port gives no response from E4
   ============================= ============ ==========================================================

Both tests fail on the RTL without the mends, with CH_STATUS and output
mismatches, and pass with them.
