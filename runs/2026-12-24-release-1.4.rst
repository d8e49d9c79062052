.. ==========================================================================
.. 2026-12-24-release-1.4.rst  Release run of release 1.4 on the renewed record
.. ==========================================================================

============================================
Run record: release 1.4 release run, renewed
============================================

1. Run
======

``make signoff`` ran from a clean clone of commit ``18387a5``, placed beside
the shared folder, with an empty build folder, on a machine of 47 GiB of
memory and 64 GiB of swap. The target started at 22:45 on 2026-12-23, built
the flow from synthesis to the GDS and views in about five minutes, and ran
the sign-off with two checks at a time and the release bars
(``--release``); the project's own checks followed it.
``scripts/memory_sampler.py`` sampled the memory every 10 seconds.

Commit ``18387a5`` holds the RTL, bench, constraints and flow of
``69de137``, the record that run record ``2026-12-23-release-1.4-record``
renewed in ``runs/signoff.csv``, ``signoff/pending`` without the row of the
excepted endpoints, and the throughput documents of specification section
4.3. The final DEF of this build is byte for byte that of the release run
at ``69de137`` (``cmp``), so ``runs/layout-1.4.png`` is its picture.

2. Result
=========

The sign-off ended with SIGNOFF PASS with the release bars set: 29 checks
passed, and frozen, antenna, rebuilt, levels and faults do not apply. The
record check compared 15 figures with ``runs/signoff.csv`` and passed 17 of
17 items; every figure equals that of the release run at ``69de137``, so
the record's renewed figures were met exactly and the bench, power and wire
figures of release 1.2's record lay within 2%.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Release run at 18387a5, sign-off checks

   ============ ========== ============ ====================================================
   Check        Verdict    Ended after  Figure or note
   ============ ========== ============ ====================================================
   lock         pass       0 s          2 of 2
   size         pass       41 s         81,105 cells at synthesis, 21,595 registers
   structure    pass       59 s         7 of 7
   placement    pass       63 s         4 of 4; cell area 15,931 um2
   design       pass       80 s         14 of 14
   equiv        pass       272 s        6 of 6
   lvs          pass       538 s        7 of 7
   crossings    pass       556 s        3 of 3
   grid         pass       2,133 s      7 of 7
   power        pass       5,552 s      85.93 mW on the workload at TT, estimate
   macros       pass       6,138 s      11 of 11
   bench        pass       6,444 s      16 of 16; 256 cycles per block; 31.7 s of
                                        simulation
   rtl          pass       6,524 s      7 of 7; 30 of 65,955 compare points rest on
                                        20,000 random cycles
   parasitics   pass       7,477 s      3 of 3
   electrical   pass       7,477 s      13 of 13
   slack        pass       7,482 s      setup +26.1 ps (func, SS), hold +5.3 ps (FF),
                                        estimates
   corners      pass       7,482 s      11 of 11
   coverage     pass       8,255 s      lines 99.95%, branches 99.88%
   ir           pass       9,036 s      1.64% on VDD, 1.70% on VSS
   exceptions   pass       10,048 s     3 of 3; 9 exceptions, 6,970 excepted endpoints
   constrained  pass       10,048 s     19 of 19; 88,788 timed endpoints
   clocks       pass       10,049 s     16 of 16; skew 27.2 ps, slew 27.8 ps
   sdc          pass       10,049 s     21 of 21
   routing      pass       10,708 s     6 of 6; 872,894 um of wire, 0 router markers
   gatesim      pass       13,967 s     24 of 24
   drc          pass       14,247 s     3 of 3; 0 violations in 89 of the die's 441
                                        windows, which the deck samples
   mutants      pass       14,355 s     28 of 30 and 20 of 20 caught; survivors 9 and 14
   goals        pass       14,355 s     power_mw 85.93 (at most 105), die_area_um2 42,551
                                        (at most 42,600), 256 cycles per block
   record       pass       14,355 s     17 of 17
   ============ ========== ============ ====================================================

The times are those from the sign-off's start at which each check ended.

The project's own checks ran after the sign-off and all passed; the target
ended with status 0 ("make signoff: sign-off and own checks ended with
status 0") at 03:08, 4 hours 23 minutes after it started.

.. table:: Own checks after the sign-off

   ================================ =====================================================
   Check                            Result
   ================================ =====================================================
   Floorplan                        pass; utilization 0.4893 on the released outline,
                                    16 chains (1 x 179, 15 x 1,427 or 1,428), 86 spare
                                    flip-flops on no chain
   Straps                           pass; M6 21.8%, M7 22.8% of the tracks
   GDS                              pass
   Frozen floorplan                 pass; 365 pins, 14 macros, grid, feed points, outline
   Spare cells                      pass; 43 clusters, 1,333 cells, 86 flip-flops,
                                    148.6 um2, 0.93% of 15,931 um2, none used
   Equivalence of the final netlist proved, ``scan_en`` and ``test_mode`` at 0
   Scan shift                       pass; every one of the 16 chains
   Reset X                          pass; 10 control outputs known from E4
   SLVT share                       pass; 8.31% (7,960 of 95,823 cells)
   Views check                      pass; 648 arcs compared at each corner
   Throughput cases                 open as listed; 7 of 8 cases over 256 (256.0025 to
                                    258.2857), tput_first2 256.0000, each figure equal
                                    to that of the release run at ``69de137``
   Bad-input demonstrations         each check failed on its bad input
   ================================ =====================================================

Mutants 9 and 14 survive as in the release run at ``69de137``; the sign-off
did not try them for equivalence, since its prover had not finished after
60 minutes. Mutant 9 calls for a test with film on channel 1, which is not
written.

3. Memory
=========

``scripts/memory_sampler.py`` gave up to 84.0 GiB of memory and swap in use
on the whole machine, within the 96 GiB that ``make signoff`` requires; the
RTL comparison reached 37.8 GiB, the mutant proofs 35.2 GiB and the routing
check 8.1 GiB. Its ``summary`` refused the log on four lines that the
sampler wrote for a process outside the run, a reading of this run's
report whose command line held line breaks. The peaks above come from the
log with those four lines left out; none of them holds a memory figure of
the run.
