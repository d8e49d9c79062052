.. ==========================================================================
.. 2026-12-23-throughput.rst  Output throughput on the throughput cases
.. ==========================================================================

==========================================
Run record: output throughput at full rate
==========================================

1. Run
======

``make throughput`` at commit ``346efa0`` (RTL of ``fc46e32``, unchanged),
on a machine of 15 cores, and again with the pending row of ``59e63c7``.
It built the bench with Verilator 5.046 as ``tb/run_bench.sh`` does (7 min
40 s) and ran the test ``throughput`` on the seven cases of
``model/gen_throughput.py``, four at a time, in about 5 s. The source
presents a beat every cycle and ``m_axis_tready`` is held high. Every
output beat of every case equalled the model's. ``cycles_per_block`` is
as the specification, section 8, defines it: 256 times the core cycles from
the first output beat to the last, inclusive, divided by the output beats.
The bench's twelve runs, run from the same binary, all passed with their
figures unchanged (``workload`` 256.00, 23,017 cycles).

2. Cases
========

.. table:: Throughput cases (``tests/cases/tput_*``)

   ================ ========== ===== ==== ======== ====================================================
   Case             FIELD_ROWS Tiles Jobs Channels Content
   ================ ========== ===== ==== ======== ====================================================
   tput_maxread34   34         1     3    0 1 0    smooth texture, block column j moved by the vectors
                                                   below, MODE_FORCE interpolate
   tput_natural34   34         1     3    0 1 0    natural video, motion of at most 3 pixels
   tput_first2      2          1     1    0        natural video, one job from idle
   tput_natural2    2          1     16   0 to 3   natural video, four channels interleaved
   tput_noise2      2          1     8    0 to 3   independent uniform noise in every field
   tput_natural3    3          2     16   0 to 3   natural video, two tiles a field
   tput_noise3      3          1     8    0 to 3   independent uniform noise in every field
   ================ ========== ===== ==== ======== ====================================================

Every case interpolates in every job (checked by the generator). Each job
of the 34-row cases is one tile wide, 64 columns, the size of one tile
job of a 1080i field. A whole 1080i field was run as well (section 4): its
case, ``tput_field1080``, is written under the build folder by ``make
throughput-field`` and not committed (44 MB).

The max-read vectors follow from sections 3 and 4.4 and the slot model.
The search reads of a slot are the same for any vectors: step 4 always
starts at the centre (0, 0), and the rows of steps 2 and 1 start at an
even column, 20 and 18 pixels from a group start of 0, 2 or 4, which one
row read of 24 pixels covers. What the vectors change is the refinement's
staging (12 pixels from ``16j + 6 + 4a + vx``: three groups unless it
starts on a group) and the motion-compensated tile reads (two groups when
the sub-block's column lands at 3 to 5 in its group). Of the horizontal
components within +/-7, the one with the most LP reads a band of four
sub-blocks was taken for each block column j, with vy = +2, a vertical
component that the three-step search reaches on this texture:

.. table:: Max-read vectors, one a block, and their reads a band

   === ======== ========== ========= ========= ============
   j   Vector   LP staging LP motion LN motion Chroma motion
   === ======== ========== ========= ========= ============
   0   (+2, +2) 12         7         6         20
   1   (-2, +2) 12         7         6         22
   2   (+1, +2) 12         7         6         24
   3   (+2, +2) 12         7         6         20
   === ======== ========== ========= ========= ============

The model's search, refinement and final vectors equal these in all 408
blocks, and the slot model gives LP 192 of 192 cycles in the last slot
(R-1, 3) of the first two jobs and 243 of 256 in the first slot (0, 0) of
each job, the most that any one vector a block gives there. With one vector
a sub-block the bound is 20 reads a band, 195 and 247; this case does not
build that. Section 4.4 of the specification gives 215 and 267: its bound
counts two row reads for every row of step 2, which the search never
needs. The natural cases reach the same 192 and 243 in some jobs.

3. Measured
===========

.. code-block:: text

   $ make throughput
   case             FIELD_ROWS  jobs cycles_per_block worst idle  where (before or in the block)  bench
   tput_first2               2     1          256.000          0  -                               PASS
   tput_maxread34           34     3          256.012          3  in job 0 (0,2)                  PASS
   tput_natural2             2    16          256.098          6  in job 10 (0,2)                 PASS
   tput_natural3             3    16          256.006          1  in job 0 (0,2)                  PASS
   tput_natural34           34     3          256.002          1  in job 0 (0,2)                  PASS
   tput_noise2               2     8          256.054          2  before job 6 (0,2)              PASS
   tput_noise3               3     8          256.068          3  before job 3 (0,2)              PASS
   THROUGHPUT OPEN: 6 of 7 cases over 256, pending throughput_cases in signoff/pending

The same test on the workload case (``+test=throughput
+tput_case=workload``) gives 256.000 with no idle cycle. The table above
is of ``346efa0``, whose script printed three decimals; from ``46e61e4`` it
judges cycles against beats exactly and prints four (256.0123, 256.0982,
256.0057, 256.0025, 256.0536 and 256.0682 for the six cases over 256). Without the
pending row ``make throughput`` exits 1 with ``THROUGHPUT FAIL: 6 of 7 cases
over 256``, and ``make throughput-fail`` shows that and the failure of
case ``tput_first2`` with one expected beat changed.

Lines from the logs (``build/throughput/NAME.log``; core edges from the
case's first output beat):

.. code-block:: text

   tput_first2, the job from idle:
   THROUGHPUT job 0: idle 0 cycles before its blocks, 0 within; input stalls 81 cycles in its
     priming phases, 388 after; priming phases 1 to 4 taken by -341, -162, 46, 469;
     block (0,0) starts at +0, (0,1) ends at +511, (0,2) starts at +512
   tput_maxread34:
   THROUGHPUT idle job 0 block (0,2): 0 cycles before it, 3 within it (longest 3 before its
     beat 8); out at +512 to +770
   THROUGHPUT idle job 1 block (0,2): 2 cycles before it, 0 within it; out at +35077 to +35332
   THROUGHPUT job 1: idle 2 cycles before its blocks, 0 within; input stalls 257 cycles in its
     priming phases, 12695 after; priming phases 1 to 4 taken by 34128, 34327, 34556, 35001;
     block (0,0) starts at +34563, (0,1) ends at +35074, (0,2) starts at +35077
   tput_natural2:
   THROUGHPUT idle job 1 block (0,2): 4 cycles before it, 0 within it; out at +2309 to +2564
   THROUGHPUT idle job 10 block (0,2): 0 cycles before it, 6 within it (longest 6 before its
     beat 8); out at +18437 to +18698

4. A whole 1080i field
======================

.. code-block:: text

   $ make throughput-field
   case             FIELD_ROWS  jobs cycles_per_block worst idle  where (before or in the block)  bench
   tput_field1080           34    30         256.0002          1  in job 0 (0,2)                  PASS
   THROUGHPUT OPEN: 1 of 1 cases over 256, pending throughput_cases in signoff/pending

One channel's field of natural video, 30 tile jobs of 34 block rows,
648,000 input and 1,036,800 output beats, every one equal to the model's;
generation 75 s, bench build 7 min 27 s, simulation 23 s. The output
idled once, 1 cycle before beat 8 of block (0,2) of the first job. The 29
later tile jobs did not idle; their priming phases stalled 223 to 229
cycles, phase 3 ended 8 to 13 cycles before block (0,0) began and phase 4
101 to 104 cycles before block (0,1) ended.

5. Where the output idles
=========================

In all cases, the field and the trials (section 6) the output idles only in the first
three blocks of a job, (0,0) to (0,2), and never in a later block row, the
last block row included. At (0,2) the gap falls before the block's first
missing line: before the block in a bottom field, before its beat 8 in a
top field (93 of 93 such gaps). The first job after idle idles 0 to 4
cycles there, for FIELD_ROWS 2, 3 and 34 alike; later jobs idle 1 to 11
cycles at (0,2), and 1 to 9 cycles before or in (0,0) and (0,1) (before
(0,0), at the job boundary, 3 or 4 cycles in three jobs of 504).

The idle follows the arrival of the job's priming phases 3 and 4 (phase 3
holds the columns of blocks (0,0) and (0,1), phase 4 those of (0,2) and
(0,3)). ``s_axis_tready`` is low for 78 to 85 cycles of the 876 priming
beats of a job from idle, and for 205 to 267 cycles of a later job's,
whose priming also waits for the previous job's last blocks. Over the 504
later jobs of the seven cases and the trials (the field's 29 agree):

- (0,2) idled in 44 of the 146 jobs whose phase 4 ended less than 90
  cycles before block (0,1) ended (60 to 89), and in none of the 358 with
  90 to 121;
- (0,0) or (0,1) idled only when phase 3 ended less than 20 cycles before
  (0,0) began (11 of 374 jobs), and in none of the 130 others;
- a job from idle takes phase 4 40 to 45 cycles before (0,1) ends; 49 of
  the 65 such jobs idled in (0,2).

The max-read case, whose last slots are full on the slot model (192 of
192 LP cycles), idled 3 and 2 cycles at (0,2) of its first two jobs and
not at its job boundaries. The measurement therefore points at the late
priming phases, not at the stretched slots of section 4.4. The ports do
not show how much of a later job's stall is the wait for the previous
job's releases and how much the window write ports.

6. Other seeds
==============

Ten other seeds of the small cases and four of the 34-row ones, written by
``python3 model/gen_throughput.py --out build/sweep/sN --seed-offset N``
and run by ``python3 scripts/throughput.py --bench
build/throughput/obj/mcdi_tb --cases build/sweep/sN --out build/sweep/logN
--pending /dev/null`` (not committed; two max-read seeds failed the
generator's vector check and were left out):

.. table:: Trials with other seeds

   ================ ====== ================== ==========================
   Case             Trials cycles_per_block   Longest gap, where
   ================ ====== ================== ==========================
   tput_first2      10     256.000 to 256.571 4, in job 0 (0,2)
   tput_natural2    10     256.018 to 256.196 11, in job 2 (0,2)
   tput_noise2      10     256.036 to 256.304 9, before job 1 (0,1)
   tput_natural3    10     256.000 to 256.023 3, in job 10 (0,0)
   tput_noise3      10     256.000 to 256.045 4, in job 0 (0,2)
   tput_natural34   4      256.000 to 256.002 1, in job 0 (0,2)
   tput_maxread34   2      256.012            3, in job 0 (0,2)
   ================ ====== ================== ==========================

The reports that came before this run were not reproduced in size: 8 to
19 cycles before (0,2) on natural 2-row jobs (up to 11 here), 16 to 30 on
noise (up to 9 here), 2 to 16 in the first job and 257.4 to 257.6 for one
2-row job from idle (0 to 4 cycles, 256.000 to 256.571 here), and phase 4
of the first job after blocks (0,0) and (0,1) have been sent (here 40 to
45 cycles before (0,1) ends). About 90 stalled priming beats from idle was
reproduced (78 to 85).

7. Not run
==========

- A 1080i field of several channels or other content: the whole field
  run is one channel of natural video.
- Backpressure or source gaps: the cases run only at full rate.
- The gate-level netlist: only the RTL was simulated.
- Which internal wait (loader gate, write port or search) sets each gap:
  the bench sees only the ports.
