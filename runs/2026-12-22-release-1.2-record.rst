.. ==========================================================================
.. 2026-12-22-release-1.2-record.rst  Record run of release 1.2
.. ==========================================================================

==================================
Run record: release 1.2 record run
==================================

1. Run
======

``make signoff-record`` ran from a clean clone of commit ``e98389b``, placed
beside the shared folder, with an empty build folder, on the machine of 47
GiB of memory and 56 GiB of swap. The flow ran from synthesis to the GDS and
views on 8 threads from 01:04, the sign-off from 01:14 with two checks at a
time and ``--record``, and the project's own checks after it.
``scripts/memory_sampler.py`` sampled the memory every 10 seconds.

An earlier start at ``4cb44de`` gave the sign-off ``--release`` beside
``--record``; the sign-off stopped at once with SIGNOFF ERROR ("CI and
releases compare figures with the record; write it in a run of your own")
and ran no check. Its own checks, which followed on the same layout, all
passed. Commit ``e98389b`` gives the record run ``--record`` alone; the
release run keeps ``--release``.

The layout is the one that the main line builds since ``eab3e19``: the final
DEF of this run equals that of the ``eab3e19`` build line for line, the
header aside, with 875,460 um of route wire. ``runs/layout-1.2-record.png``
is its final layout (``make final-picture`` on this build).

2. Result
=========

The sign-off ended at 05:13 with SIGNOFF PASS: 28 checks passed; frozen,
antenna, rebuilt, levels and faults do not apply, and the record check
wrote its 15 figures to ``runs/signoff.csv`` instead of comparing them. The
own checks that followed all passed, and the target ended at 05:27 with
exit status 0.

.. table:: Record run at e98389b, sign-off checks

   ============ ========== ============ ====================================================
   Check        Verdict    Ended after  Figure or note
   ============ ========== ============ ====================================================
   lock         pass       1 s          3 of 3
   size         pass       85 s         81,265 cells (buffers and ties aside)
   structure    pass       111 s        7 of 7
   design       pass       144 s        14 of 14
   crossings    pass       518 s        3 of 3
   lvs          pass       1,243 s      7 of 7
   placement    pass       2,080 s      4 of 4
   grid         pass       2,147 s      7 of 7
   equiv        pass       2,800 s      6 of 6
   rtl          pass       5,179 s      7 of 7; 35 of 65,787 compare points rest on
                                        20,000 random cycles
   power        pass       6,350 s      85.13 mW on the workload at TT
   macros       pass       6,469 s      11 of 11
   bench        pass       7,062 s      16 of 16; 256 cycles per block
   parasitics   pass       7,260 s      3 of 3
   electrical   pass       7,260 s      13 of 13
   corners      pass       7,270 s      11 of 11
   slack        pass       7,273 s      setup +30.1 ps (func, SS), hold +12.5 ps (FF)
   coverage     pass       8,145 s      lines 99.95%, branches 99.88%
   ir           pass       8,303 s      1.63% on VDD, 1.68% on VSS
   routing      pass       10,263 s     6 of 6; 876,086 um of wire, 0 router markers
   exceptions   pass       11,886 s     3 of 3
   constrained  pass       11,888 s     19 of 19
   clocks       pass       11,888 s     16 of 16; figures: skew 29.7 ps, slew 32.9 ps
   sdc          pass       11,889 s     21 of 21
   gatesim      pass       12,406 s     24 of 24
   drc          pass       14,010 s     3 of 3; 0 violations in 89 of the die's 441
                                        windows, which the deck samples
   mutants      pass       14,380 s     29 of 30 and 20 of 20 caught; survivor 14 as
                                        in release 1.0 and 1.1
   goals        pass       14,380 s     power_mw 85.126 (at most 105), die_area_um2 42,551
                                        (at most 42,600), 256 cycles per block
   ============ ========== ============ ====================================================

The sign-off prints the time from its start at which each check ended; it
runs two at a time, and the DRC deck's 89 windows and the mutant proofs
take turns with the other checks, so the times are not each check's own.
The whole sign-off took 4 hours (14,380 s), the flow before it
10 minutes and the own checks after it 13 minutes.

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
   Views check                      pass; 648 arcs at each corner
   Bad-input demonstrations         each check failed on its bad input
   ================================ =====================================================

3. Power split
==============

``scripts/power_split.py`` on the power check's table of this run: memories
16.85 mW, clock network 7.04 mW (1,021 tree buffers, 113 gates), registers
13.03 mW, combinational 11.28 mW, leakage 1.92 mW, SRAM allowance 35.00 mW,
85.13 mW in all. The clock network is 1.04 mW above that of the ``ec21e73``
layout, whose tree had 896 buffers (run record
``2026-12-22-clock-tree-growth``). 17,398 of the 21,625 flip-flops (the 86
spares among them) are behind a clock gate.

4. Enable cones
===============

``scripts/enable_cones.py`` on this build's synthesized netlist: 113 clock
gates, every test enable on ``test_mode``; 17,398 flip-flops and 14 macros
behind them; enable cones 1 to 13 cells deep (median 5), 637 cells, 116 of
which drive nothing but gate enables. The memory gates' cones are the
deepest (9 to 13 cells), the read-data gates' the shallowest (one cell).

5. Run time and memory
======================

.. table:: Memory of the record run, memory and swap in use

   ================================= ============ ==========================
   Part                              Peak         When
   ================================= ============ ==========================
   Whole machine                     81.3 GiB     02:49
   Mutant proofs                     38.1 GiB     02:47
   RTL comparison, reader            37.8 GiB     01:30
   Routing check                     8.0 GiB
   Activity, gate-level simulation   4.3 GiB
   Timing checks                     3.7 GiB
   Power, drop, DRC, others          2.6 GiB or
                                     less
   ================================= ============ ==========================

The peaks of the checks are the sums of the processes that work in or name
the check's folder; the sign-off's own process is in none of them, and
held about 39 GiB at 02:39 (7.6 GiB resident, 31.1 GiB swapped out). At the
machine's peak, the mutant proofs (36.7 GiB) and the routing check
(6.1 GiB) ran beside it. The own checks after the sign-off reached 61 GiB
of memory and swap in use, with the equivalence proof of the final netlist.
A whole sign-off at two checks a time thus needs at least 82 GiB; the 96 GiB
that ``make signoff`` requires leave about 15% over this run.
