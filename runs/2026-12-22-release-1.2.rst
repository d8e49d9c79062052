.. ==========================================================================
.. 2026-12-22-release-1.2.rst  Release run of release 1.2
.. ==========================================================================

===================================
Run record: release 1.2 release run
===================================

1. Run
======

``make signoff`` ran from a clean clone of commit ``8504e9f``, placed beside
the shared folder, with an empty build folder, on a machine of 47 GiB of
memory and 56 GiB of swap. The target started at 12:36, built the flow from
synthesis to the GDS and views, and started the sign-off at 12:40 with two
checks at a time and the release bars (``--release``); the project's own
checks followed it. ``scripts/memory_sampler.py`` sampled the memory every
10 seconds from 13:10 on, so the memory of the checks before 13:10 (the
equivalence check and the RTL comparison's reader among them) was not
measured in this run.

2. Result
=========

The sign-off ended at 14:42 with SIGNOFF PASS, release bars set: 29 checks
passed; frozen, antenna, rebuilt, levels and faults do not apply. The
record check compared 15 figures with ``runs/signoff.csv`` and found each
equal to its recorded value, within the 2% it allows. The own checks that
followed all passed, and the target ended at 14:50 with exit status 0
("make signoff: sign-off and own checks ended with status 0").

.. table:: Release run at 8504e9f, sign-off checks

   ============ ========== ============ ====================================================
   Check        Verdict    Ended after  Figure or note
   ============ ========== ============ ====================================================
   lock         pass       1 s          3 of 3
   size         pass       33 s         81,265 cells (buffers and ties aside)
   structure    pass       52 s         7 of 7
   design       pass       96 s         14 of 14
   placement    pass       170 s        4 of 4
   crossings    pass       175 s        3 of 3
   grid         pass       226 s        7 of 7
   lvs          pass       285 s        7 of 7
   equiv        pass       1,512 s      6 of 6
   power        pass       2,853 s      85.13 mW on the workload at TT
   macros       pass       2,903 s      11 of 11
   electrical   pass       3,177 s      13 of 13
   parasitics   pass       3,179 s      3 of 3
   corners      pass       3,183 s      11 of 11
   slack        pass       3,186 s      setup +30.1 ps (func, SS), hold +12.5 ps (FF)
   bench        pass       3,243 s      16 of 16; 256 cycles per block
   rtl          pass       3,942 s      7 of 7; 35 of 65,787 compare points rest on
                                        20,000 random cycles
   routing      pass       4,258 s      6 of 6; 876,086 um of wire, 0 router markers
   coverage     pass       4,380 s      lines 99.95%, branches 99.88%
   exceptions   pass       4,605 s      3 of 3
   constrained  pass       4,606 s      19 of 19
   clocks       pass       4,606 s      16 of 16; figures: skew 29.7 ps, slew 32.9 ps
   sdc          pass       4,606 s      21 of 21
   ir           pass       4,859 s      1.63% on VDD, 1.68% on VSS
   gatesim      pass       6,589 s      24 of 24
   drc          pass       6,996 s      3 of 3; 0 violations in 89 of the die's 441
                                        windows, which the deck samples
   mutants      pass       7,317 s      29 of 30 and 20 of 20 caught; survivor 14 as
                                        in release 1.0 and 1.1
   goals        pass       7,317 s      power_mw 85.126 (at most 105), die_area_um2 42,551
                                        (at most 42,600), 256 cycles per block
   record       pass       7,317 s      17 of 17; every figure equal to the record run's
   ============ ========== ============ ====================================================

The times are those from the sign-off's start at which each check ended, as
the sign-off prints them; it runs two checks at a time, so they are not each
check's own. The whole sign-off took 2 hours 2 minutes (7,317 s), against 4
hours for the record run at ``e98389b`` on another machine; the flow before
it took 4 minutes and the own checks after it 8 minutes.

.. table:: Own checks after the sign-off

   ================================ =====================================================
   Check                            Result
   ================================ =====================================================
   Floorplan                        pass; utilization 0.4891 on the released outline,
                                    16 chains, 86 spare flip-flops on no chain
   Straps                           pass; M6 21.8%, M7 22.8% of the tracks
   GDS                              pass; keep-out 24 x 24 um, no M8 or M9 shapes
   Frozen floorplan                 pass; 365 pins, 14 macros, grid, feed points, outline
   Spare cells                      pass; 43 clusters, 1,333 cells, 86 flip-flops,
                                    148.6 um2, 0.94% of 15,817 um2
   Equivalence of the final netlist proved, ``scan_en`` and ``test_mode`` at 0
   Scan shift                       pass; every one of the 16 chains
   Reset X                          pass; 10 control outputs known from E4
   SLVT share                       pass; 8.42% (8,031 of 95,404 cells)
   Views check                      pass; every arc at each corner within 2.0 ps
   Bad-input demonstrations         each check failed on its bad input
   ================================ =====================================================

3. Power split
==============

``scripts/power_split.py`` on the power check's table of this run
(14 SRAMs at 2.5 mW each): memories 16.85 mW, clock network 7.04 mW (1,021
tree buffers, 113 gates), registers 13.03 mW, combinational 11.28 mW,
leakage 1.92 mW, SRAM allowance 35.00 mW, 85.13 mW in all; 17,398 of the
21,625 flip-flops are behind a clock gate. Each figure equals the record
run's.

4. Run time and memory
======================

.. table:: Memory of the release run from 13:10, memory and swap in use

   ================================= ============ ==========================
   Part                              Peak         When
   ================================= ============ ==========================
   Whole machine                     80.0 GiB     13:19
   Mutant proofs                     37.3 GiB     13:26
   Routing check                     7.9 GiB      13:33
   Timing checks                     6.0 GiB      13:32
   Power, drop, DRC, others          2.6 GiB or
                                     less
   ================================= ============ ==========================

The peaks come from ``scripts/memory_sampler.py summary`` on this run's
log. The whole machine's peak of 80.0 GiB lies below the record run's
81.3 GiB and within the 96 GiB that ``make signoff`` requires; the checks
before 13:10 were not sampled.
