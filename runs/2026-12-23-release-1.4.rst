.. ==========================================================================
.. 2026-12-23-release-1.4.rst  Release run of release 1.4
.. ==========================================================================

===================================
Run record: release 1.4 release run
===================================

1. Run
======

``make signoff`` ran from a clean clone of commit ``69de137``, placed beside
the shared folder, with an empty build folder, on a machine of 47 GiB of
memory and 64 GiB of swap. The target started at 16:54, built the flow from
synthesis to the GDS and views in about five minutes, and started the
sign-off with two checks at a time and the release bars (``--release``); the
project's own checks followed it. ``scripts/memory_sampler.py`` sampled the
memory every 10 seconds through the whole sign-off.

The layout is the flow's as built from the release 1.4 RTL. Its final DEF
is byte for byte the one that the same flow made from the same RTL in
another build folder before the run, so the flow's reports of that build
apply: setup +18.0 ps at SS and hold +8.8 ps at FF in the flow's own
extraction, 0 router markers, and no change in the ECO stage.

2. Result
=========

The sign-off ended with SIGNOFF FAIL: 28 checks passed, the record check
failed, and frozen, antenna, rebuilt, levels and faults do not apply. The
record check compared 15 figures with release 1.2's rows of
``runs/signoff.csv`` and found one unequal:

::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 6970, recorded as 6864 (within 0.02)

The check takes the counts of exceptions and excepted endpoints only as
equal, and every other figure within 2%. The excepted endpoints are those
of the reset ports' ``set_max_delay`` lines. Release 1.4 adds registers
that the resets reach (the field counts, the write flag and the
CLEAR_TAKEN logic); the 106 endpoints were not listed one by one. The
record is renewed by ``make signoff-record`` at the release commit, which
was not run in this session.

.. table:: Release run at 69de137, sign-off checks

   ============ ========== ============ ====================================================
   Check        Verdict    Ended after  Figure or note
   ============ ========== ============ ====================================================
   lock         pass       0 s          2 of 2
   size         pass       42 s         80,848 cells (buffers and ties aside); 81,105 at
                                        synthesis, 21,595 registers
   structure    pass       64 s         7 of 7
   placement    pass       103 s        4 of 4
   design       pass       106 s        14 of 14
   crossings    pass       189 s        3 of 3
   equiv        pass       258 s        6 of 6
   grid         pass       310 s        7 of 7
   lvs          pass       474 s        7 of 7
   macros       pass       4,161 s      11 of 11
   power        pass       5,742 s      85.93 mW on the workload at TT, estimate
   rtl          pass       6,581 s      7 of 7; 30 of 65,955 compare points rest on
                                        20,000 random cycles
   parasitics   pass       6,798 s      3 of 3
   electrical   pass       6,798 s      13 of 13
   slack        pass       6,803 s      setup +26.1 ps (func, SS), hold +5.3 ps (FF),
                                        estimates
   corners      pass       6,804 s      11 of 11
   bench        pass       7,098 s      16 of 16; 256 cycles per block; 23.3 s of
                                        simulation
   coverage     pass       7,696 s      lines 99.95%, branches 99.88%
   ir           pass       8,487 s      1.64% on VDD, 1.70% on VSS
   exceptions   pass       8,647 s      3 of 3
   constrained  pass       8,648 s      19 of 19
   clocks       pass       8,648 s      16 of 16; skew 27.2 ps, slew 27.8 ps
   sdc          pass       8,649 s      21 of 21
   routing      pass       9,149 s      6 of 6; 872,894 um of wire, 0 router markers
   gatesim      pass       12,204 s     24 of 24
   drc          pass       13,185 s     3 of 3; 0 violations in 89 of the die's 441
                                        windows, which the deck samples
   mutants      pass       13,290 s     28 of 30 and 20 of 20 caught; survivors 9 and 14
   goals        pass       13,290 s     power_mw 85.93 (at most 105), die_area_um2 42,551
                                        (at most 42,600), 256 cycles per block
   record       fail       13,290 s     16 of 17; excepted_endpoints 6,970 against 6,864
   ============ ========== ============ ====================================================

The times are those from the sign-off's start at which each check ended.
The whole sign-off took 13,290 s, against 7,317 s for release 1.2's
release run: the gate-level runs of ``config,clear_idle,film_start``, whose
RTL run takes about 10 s of CPU, 7 s of it in cases ``film_phase1`` to
``film_phase3``, took about 15 minutes of CPU each on the final netlist,
and the mutant proofs and the RTL comparison ran with up to 32 GiB of swap
in use.

Mutant 9 is new to the draw and survives: ``rtl/mcdi_cadence.sv:349``,
``u_cadence.g_context[1].context_state[19]`` inverted, which is
``history_still[2]`` of channel 1. It calls for a test with film on
channel 1, not written in this session. Mutant 14 (``comb_sum % 6``)
survives as in earlier releases and is argued equivalent. The sign-off did
not try the survivors for equivalence: its prover had not finished after 60
minutes.

The project's own checks ran after the sign-off, as ``make signoff`` runs
them whatever its verdict, and are listed below. Every one passed; the
target then ended with status 1 from the sign-off's verdict ("make signoff:
sign-off and own checks ended with status 1") after 4 hours 4 minutes.

.. table:: Own checks after the sign-off

   ================================ =====================================================
   Check                            Result
   ================================ =====================================================
   Floorplan                        pass; utilization 0.4893 on the released outline,
                                    16 chains (1 x 179, 15 x 1,427 or 1,428), 86 spare
                                    flip-flops on no chain
   Straps                           pass; M6 21.8%, M7 22.8% of the tracks
   GDS                              pass; keep-out 24 x 24 um, no M8 or M9 shapes
   Frozen floorplan                 pass; 365 pins, 14 macros, grid, feed points, outline
   Spare cells                      pass; 43 clusters, 1,333 cells, 86 flip-flops,
                                    148.6 um2, 0.93% of 15,931 um2, none used
   Equivalence of the final netlist proved, ``scan_en`` and ``test_mode`` at 0
   Scan shift                       pass; every one of the 16 chains
   Reset X                          pass; 10 control outputs known from E4
   SLVT share                       pass; 8.31% (7,960 of 95,823 cells)
   Views check                      pass; every arc at each corner within 2.0 ps
   Throughput cases                 open as listed; 7 of 8 cases over 256 (256.0025 to
                                    258.2857), tput_first2 256.0000
   Bad-input demonstrations         each check failed on its bad input
   ================================ =====================================================

3. Power split
==============

``scripts/power_split.py`` on the power check's table of this run (14 SRAMs
at 2.5 mW each): memories 16.83 mW, clock network 7.52 mW, registers
12.95 mW, combinational 11.71 mW, leakage 1.91 mW, SRAM allowance
35.00 mW, 85.93 mW in all; 17,446 of the 21,681 flip-flops are behind a
clock gate. Against release 1.2 the clock network rose by 0.48 mW and the
combinational part by 0.43 mW.

4. Memory
=========

.. table:: Memory of the release run, memory and swap in use

   ================================= ============ ==========================
   Part                              Peak         Seen at
   ================================= ============ ==========================
   Whole machine                     83.2 GiB     13,851 s
   RTL comparison                    37.9 GiB     5,067 s
   Mutant proofs                     35.2 GiB     13,230 s
   Routing check                     8.1 GiB      9,120 s
   Timing checks                     5.8 GiB      5,685 s
   Gate-level runs, power, drop,     4.2 GiB or   \-
   DRC and others                    less
   ================================= ============ ==========================

The peaks come from ``scripts/memory_sampler.py summary`` on this run's
log. The whole machine's 83.2 GiB lies within the 96 GiB that ``make
signoff`` requires.

5. Not done
===========

The record run that renews ``runs/signoff.csv`` for release 1.4 and the
release run after it were not made, so release 1.4 is not signed off. No
better test for mutant 9 was written.
