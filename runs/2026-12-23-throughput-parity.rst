.. ==========================================================================
.. 2026-12-23-throughput-parity.rst  Throughput by job parity and vector spread
.. ==========================================================================

==================================================
Run record: throughput by parity and vector spread
==================================================

1. Run
======

``make throughput`` at commit ``dd2662b`` (RTL of ``da420d2``, unchanged
since), with the bench built by Verilator 5.046 as ``tb/run_bench.sh``
builds it. The source presents a beat every cycle, ``m_axis_tready`` is held
high and CTRL is 0x20. ``cycles_per_block`` is as the specification,
section 8, defines it. Every output beat of every run below equalled the
model's.

The cases of ``make throughput`` were written again after the reference
model's 2:2 change (``c93286c``). Only the field-end status words of four
cases changed, and every figure stayed as run record
``2026-12-23-throughput`` gives it. Case ``tput_first2_odd`` was added: the
scene and seed of ``tput_first2``, one 2-row job from idle, with parity 1
(job flags 0x270 against 0x230).

.. code-block:: text

   $ make throughput
   case             FIELD_ROWS  jobs cycles_per_block worst idle  where (before or in the block)  bench
   tput_first2               2     1         256.0000          0  -                               PASS
   tput_first2_odd           2     1         258.2857         16  before job 0 (0,2)              PASS
   tput_maxread34           34     3         256.0123          3  in job 0 (0,2)                  PASS
   tput_natural2             2    16         256.0982          6  in job 10 (0,2)                 PASS
   tput_natural3             3    16         256.0057          1  in job 0 (0,2)                  PASS
   tput_natural34           34     3         256.0025          1  in job 0 (0,2)                  PASS
   tput_noise2               2     8         256.0536          2  before job 6 (0,2)              PASS
   tput_noise3               3     8         256.0682          3  before job 3 (0,2)              PASS
   THROUGHPUT OPEN: 7 of 8 cases over 256, pending throughput_cases in signoff/pending

``make throughput-fail`` at the same commit failed the eight cases without
the pending row (``THROUGHPUT FAIL: 7 of 8 cases over 256``) and case
``tput_first2`` with one expected output beat changed.

2. Trials
=========

The trials ran the same bench test through ``scripts/throughput.py`` with
``--pending /dev/null``, four simulations at a time. Their cases were written
under the build folder and are not committed, nor are the two drivers that
wrote and read them (``build/sweep``). The contents were:

- natural: the scene of ``natural_channel`` in ``model/gen_throughput.py``;
- sine: luma 512 + 150 sin(2 pi x / 23) + 150 sin(2 pi y / 17) in frame
  coordinates, moving 0 to 2 pixels and 0 or 1 frame row a field, chroma
  flat at 512;
- noise: ``noise_channel``, independent uniform noise in every field;
- mosaic: cells of 4 x 8 or 8 x 16 pixels and frame rows, fixed on the
  screen, each showing texture that moves at its own speed (the speed of
  its 16 x 32 region within +/-2, plus a cell's own +/-1, at most 3 pixels
  or frame rows a field), so that final vectors differ from sub-block to
  sub-block (8 to 101 distinct final vectors a case).

Single jobs from idle were run ten seeds a content and parity, FIELD_ROWS 2
(all four contents and both mosaics) and 34 (natural, sine, noise, 4 x 8
mosaic). Streams of mosaic were run with four channels interleaved, 16 jobs
of one tile a field and 8 jobs of two tiles a field at FIELD_ROWS 2 (25
seeds of each mosaic), and 3 jobs of channels 0, 1, 0 at FIELD_ROWS 34 (10
seeds of each mosaic), each once with channel 0 of parity 0 and once of
parity 1. Seven of the eight cases of ``make throughput``, all but the
max-read one, were also run with seed offsets 1 to 10 (``python3
model/gen_throughput.py --seed-offset N``). In all, 490 trials and the
eight cases.

3. Measured
===========

The table below gives, for each kind of job, the idle cycles at block (0,2)
and in or before blocks (0,0) and (0,1), summed over the gaps of the job at
that place, with the number of jobs that idled there in parentheses. No
job idled in any other block.

.. table:: Idle cycles by kind of job (trials and cases)

   ============================ ====== ===== ============= ============= ====================
   Jobs                         Parity Count (0,2)         (0,0), (0,1)  cycles_per_block
   ============================ ====== ===== ============= ============= ====================
   one job from idle, 2 rows    0      61    0 to 4 (36)   none          256.0000 to 256.5714
   one job from idle, 2 rows    1      61    11 to 22 (61) none          257.5714 to 259.1429
   one job from idle, 34 rows   0      40    0 to 4 (16)   none          256.0000 to 256.0296
   one job from idle, 34 rows   1      40    11 to 22 (40) none          256.0815 to 256.1630
   first of a stream, 2, 3 rows 0      144   0 to 4 (63)   none          256.0000 to 256.3304
   first of a stream, 2 rows    1      100   0 to 22 (98)  none          256.0089 to 256.3929
   first of a stream, 34 rows   0      32    0 to 4 (15)   none          256.0000 to 256.0123
   first of a stream, 34 rows   1      20    1 to 22 (20)  none          256.0025 to 256.0543
   later, 2 rows                0      1,210 up to 11 (23) up to 3 (4)   \-
   later, 2 rows                1      1,232 up to 9 (64)  up to 29 (13) \-
   later, 3 rows                both   242   up to 3 (3)   up to 3 (1)   \-
   later, 34 rows               both   104   up to 2 (1)   none          \-
   ============================ ====== ===== ============= ============= ====================

The cycles_per_block column is the run's figure, which for a stream counts
its later jobs as well.

4. Cause at block (0,2) from idle
=================================

The first missing line of block (0,2) waits for priming phase 4, which
holds the block's columns. A job from idle takes phase 4 32 to 40 cycles
before block (0,1) ends at parity 1, and 40 to 45 cycles before at parity 0,
because its priming input stalls 85 to 93 cycles at parity 1 against 78 to 85
at parity 0. The first missing line then left the port 42 to 57 cycles after
phase 4 was taken, varying with content and seed. At parity 1 that line is the
block's first, so the output idles before the block. At parity 0 eight beats
of a current line come first and the output idles 0 to 4 cycles before
beat 8. Lines from the logs (core edges from the first output beat):

.. code-block:: text

   tput_first2_odd:
   THROUGHPUT job 0: idle 16 cycles before its blocks, 0 within; input stalls 91 cycles in its
     priming phases, 393 after; priming phases 1 to 4 taken by -341, -162, 53, 479;
     block (0,0) starts at +0, (0,1) ends at +511, (0,2) starts at +528
   tput_first2, the same scene at parity 0:
   THROUGHPUT job 0: idle 0 cycles before its blocks, 0 within; input stalls 81 cycles in its
     priming phases, 388 after; priming phases 1 to 4 taken by -341, -162, 46, 469;
     block (0,0) starts at +0, (0,1) ends at +511, (0,2) starts at +512
   noise, 2 rows, parity 1, the largest gap from idle:
   THROUGHPUT job 0: idle 22 cycles before its blocks, 0 within; input stalls 91 cycles in its
     priming phases, 402 after; priming phases 1 to 4 taken by -341, -162, 53, 479;
     block (0,0) starts at +0, (0,1) ends at +511, (0,2) starts at +534

No bound was derived. The ports do not show why parity 1 stalls the
priming longer, nor what sets the wait after phase 4. Taken together, the
extremes measured here (phase 4 33 cycles before the slot of the first
missing line, a wait of 57) would give 24 cycles at parity 1 and 8 at
parity 0, but other content may wait longer.

5. Later jobs
=============

A later job idled at (0,2) only when its phase 4 ended less than 90 cycles
before block (0,1) did (at most 89 in the 91 jobs that idled there), and in
(0,0) or (0,1) only when phase 3 ended less than 20 cycles before (0,0)
began (at most 13 in the 18 such jobs), as run record
``2026-12-23-throughput`` found. The largest gap, 29 cycles, fell before
block (0,0) of the second job of a 2-row mosaic stream, a parity-1 job after
one of parity 0, whose phase 3 ended 16 cycles after the slot of (0,0)
would have begun:

.. code-block:: text

   THROUGHPUT idle job 1 block (0,0): 29 cycles before it, 0 within it (longest 0 before its
     beat -1); out at +1825 to +2080
   THROUGHPUT job 1: idle 29 cycles before its blocks, 0 within; input stalls 244 cycles in
     its priming phases, 439 after; priming phases 1 to 4 taken by 1361, 1566, 1812, 2235;
     block (0,0) starts at +1825, (0,1) ends at +2336, (0,2) starts at +2337

The next largest of the 2,788 later jobs idled 15 cycles (12 in (0,0) and
(0,1), 3 at (0,2), 2-row noise). Other jobs ended phase 3 up to 16 cycles
after (0,0) began without any gap, so the phase 3 rule tells when a gap can
occur, not its size. At (0,2) a later job of parity 0 idled before the block
as well as before beat 8, so the earlier record's rule that a top field's
gap falls before beat 8 holds only for jobs from idle.

6. Not run
==========

- Backpressure, source gaps and other CTRL settings: all runs are at full
  rate with the reset configuration.
- Weave modes: every job of every trial interpolated.
- A whole 1080i field of parity 1: ``make throughput-field`` was not run
  again; its figure (256.0002) is of parity 0 and of run record
  ``2026-12-23-throughput``.
- The gate-level netlist, and the internal waits behind each gap: only the
  RTL was simulated and only its ports observed.
