.. ==========================================================================
.. 2026-12-22-release-1.3-record.rst  Record run of release 1.3
.. ==========================================================================

==================================
Run record: release 1.3 record run
==================================

1. Run
======

``make metal-signoff-record`` ran from a clean clone of commit ``607202a``,
placed beside the shared folder, with an empty build folder, on a machine
of 47 GiB of memory and 56 GiB of swap. The swap was in place, but the run
did not start a session: it started at 22:06, two hours and sixteen
minutes into it. The target synthesized the patched copy, rebuilt release
1.2 by its own rules, found its final DEF and netlist equal to
``eco/release_1.2.sha256``, applied the change, finished the layout with
the release's final stage, wrote the GDS and views, and started the
``mcdi-metal`` sign-off at 22:16 with two checks at a time and
``--record``; the own checks on the ECO layout followed it.
``scripts/memory_sampler.py`` sampled the memory every 10 seconds from the
sign-off's start. A run of the project's CI target in another clone
overlapped the first 15 minutes of the sign-off and was stopped at 22:31
to leave the memory to it; the hand-made mutants ran in the working tree
from 22:40 to 23:45.

2. Result
=========

The sign-off ended at 00:40 with SIGNOFF PASS: 29 checks passed; antenna,
rebuilt, levels, faults and record do not apply, and the record check wrote
15 figures to ``runs/signoff.csv`` as the ``mcdi-metal`` rows, leaving the
``mcdi`` rows of release 1.2 as they were. The own checks that followed
all passed, and the target ended at 01:06 with exit status 0 ("make
metal-signoff-record: sign-off and own checks ended with status 0").

.. table:: Record run at 607202a, sign-off checks

   ============ ========== ============ ====================================================
   Check        Verdict    Ended after  Figure or note
   ============ ========== ============ ====================================================
   lock         pass       0 s          1 of 1
   size         pass       47 s         2 of 2
   structure    pass       68 s         7 of 7
   design       pass       194 s        14 of 14
   crossings    pass       213 s        3 of 3
   placement    pass       244 s        4 of 4
   frozen       pass       417 s        10 of 10: ports, pins, pin order, outline, base
                                        layers and M5, V5, M6, V6, M7 with 0 changes;
                                        0 cells added, removed, moved or resized
   lvs          pass       819 s        7 of 7
   grid         pass       1,706 s      7 of 7
   equiv        pass       1,730 s      6 of 6; 21,557 registers against the patched
                                        copy's synthesis
   coverage     pass       2,458 s      lines 99.95%, branches 99.88%
   bench        pass       2,615 s      16 of 16; 256 cycles per block
   macros       pass       3,498 s      11 of 11
   parasitics   pass       3,876 s      3 of 3
   electrical   pass       3,876 s      13 of 13
   corners      pass       3,883 s      11 of 11
   slack        pass       3,885 s      setup +30.1 ps (func, SS), hold +12.5 ps (FF)
   rtl          pass       4,010 s      7 of 7; 35 of 65,799 compare points rest on
                                        20,000 random cycles
   power        pass       4,667 s      85.13 mW on the workload at TT
   routing      pass       4,934 s      6 of 6; 876,857 um of wire, 0 opens, shorts or
                                        rule violations
   exceptions   pass       5,504 s      3 of 3
   constrained  pass       5,505 s      19 of 19
   clocks       pass       5,505 s      16 of 16; skew 29.7 ps, slew 32.9 ps
   sdc          pass       5,506 s      21 of 21
   ir           pass       5,622 s      1.63% on VDD, 1.68% on VSS
   gatesim      pass       7,582 s      24 of 24
   drc          pass       8,272 s      3 of 3; 0 violations in 89 of the die's 441
                                        windows, which the deck samples
   mutants      pass       8,640 s      29 of 30 and 20 of 20 caught; survivor 14 as
                                        in release 1.2
   goals        pass       8,640 s      power_mw 85.132 (at most 105), die_area_um2
                                        42,551 (at most 42,600), 256 cycles per block,
                                        cells_added, cells_removed, cells_moved and
                                        cells_resized 0 (at most 0), nets_rerouted 52
                                        (at most 150)
   ============ ========== ============ ====================================================

The times are those from the sign-off's start at which each check ended;
it runs two checks at a time, so they are not each check's own. The whole
sign-off took 2 hours 24 minutes (8,640 s).

.. table:: Own checks after the sign-off, on the ECO layout

   ================================ =====================================================
   Check                            Result
   ================================ =====================================================
   Floorplan                        pass; utilization 0.4891 on the released outline;
                                    chains: axil_clk 178, core_clk 1,424 and 1,425;
                                    4 used spare flip-flops on chains, 82 unused on none
   Straps                           pass; M6 21.8%, M7 22.8% of the tracks
   GDS                              pass; keep-out 24 x 24 um, no M8 or M9 shapes
   Frozen floorplan                 pass; 365 pins, 14 macros, grid, feed points, outline
   Feed points                      equal to ``signoff/mcdi.sources.toml``
   Equivalence of the ECO netlist   proved against the patched RTL, with the four spare
                                    flip-flops given their registers' names; 1,308
                                    unused spares left out, 25 used kept
   Scan shift                       pass; every one of the 16 chains (178; 14 x 1,424,
                                    1 x 1,425)
   Reset X                          pass; 10 control outputs known from E4
   SLVT share                       pass; 8.42% (8,031 of 95,404 cells)
   Spare cells                      pass; 25 used (4 flip-flops), 1,308 unused, each of
                                    them marked dont_touch in the ECO's database
   Mask order                       pass; M1, V1, M2, V2, M3, V3, M4 differ from release
                                    1.2's GDS, no other layer
   Views check                      pass; every arc at each corner within 2.0 ps
   Bad-input demonstrations         each bad input of the changed checks failed and
                                    each good copy passed (14 cases), and the release's
                                    scan, reset X and SLVT checks rejected theirs
   ================================ =====================================================

3. The change on the layout
===========================

The ECO stage's reports of this run give the change on the layout
(``metal/reports`` of the build).

.. table:: The ECO stage of the record run

   ================================== ==========================================
   Figure                             Value
   ================================== ==========================================
   Spares used                        25: 4 SDFHx1, 7 NOR2x1, 2 NAND2x1, 5 AO22x1,
                                      1 AOI22x1, 3 INVx2, 3 BUFx2
   Clusters                           c33 (12), c32 (10), c23 (2), c25 (1)
   Unused spares, still dont_touch    1,308
   Nets new, cut, tapped              25, 10, 17
   Nets rerouted                      52 (sign-off), at most 150
   Tapped nets with released M2 to M4 7 of 17 (pending ``metal_tapped_nets``)
   shapes routed again
   Upper-layer shapes changed         0
   Chains                             register 178; core 14 x 1,424, 1 x 1,425
   ================================== ==========================================

.. table:: Clock leaves that gained a flip-flop, slow corner, extracted wires

   ============================ ========= ====== ========== ==========
   Leaf                         Layout    Sinks  Slew (ps)  Skew (ps)
   ============================ ========= ====== ========== ==========
   ``clknet_leaf_111_core_clk`` 1.2       20     37.1       1.6
   ``clknet_leaf_111_core_clk`` 1.3       22     39.9       2.2
   ``clknet_leaf_4_axil_clk``   1.2       23     21.1       0.9
   ``clknet_leaf_4_axil_clk``   1.3       25     24.4       2.0
   ============================ ========= ====== ========== ==========

The skew of a leaf is the spread of its sinks' clock arrivals. The
sign-off's clock skew of the whole design, 29.7 ps, and its clock slew,
32.9 ps, are those of release 1.2.

4. DRC coverage of the change
=============================

``make metal-drc-windows`` (``scripts/change_windows.py``) placed the
sign-off DRC check's 89 windows by the extent of their cut-layer shapes and
compared them with the wiring that differs between release 1.2's and this
run's DEF. 13 of the 89 windows hold part of the change: 885 of the 2,344
path points of the 52 nets whose routing differs lie in them, and 15 of the
25 used spares (by their lower-left corners): all 12 of cluster c33, the
two flip-flops of c32 and the relay buffer of c25. The rest, the two gates
of c23 at the irq register, the eight other gates of c32 and the other
parts of 42 of the 52 nets, lies outside the judged windows; the sign-off
did not judge it, and it is left to the chip's own DRC. The router
reported no violation at the end of the ECO's route.

5. Power split
==============

``scripts/power_split.py`` on the power check's table of this run (14
SRAMs at 2.5 mW each): memories 16.85 mW, clock network 7.04 mW (1,021 tree
buffers, 113 gates), registers 13.04 mW, combinational 11.28 mW, leakage
1.92 mW, SRAM allowance 35.00 mW, 85.13 mW in all; 17,398 of the 21,625
flip-flops are behind a clock gate. Against release 1.2's release run the
registers take 0.01 mW more, and the total 0.006 mW more.

6. Memory
=========

.. table:: Memory of the record run, memory and swap in use

   ================================= ============ ==========================
   Part                              Peak         When
   ================================= ============ ==========================
   Whole machine                     82.5 GiB     23:18
   RTL comparison's reader           40.8 GiB     22:35
   Mutant proofs                     39.3 GiB     23:18
   Routing check                     8.0 GiB
   Gate-level runs, timing, others   4.3 GiB or
                                     less
   ================================= ============ ==========================

The peaks come from ``scripts/memory_sampler.py summary`` on this run's
log. The whole machine's peak lies within the 96 GiB that the target
requires; at that time the hand-made mutants were building their benches
in the working tree.

7. Not checked
==============

This is a record run, so the sign-off's record check compared nothing and
the release bars were not set; the release run of the next session does
both. The own checks do not look at the tapped nets' branches, which the
pending row ``metal_tapped_nets`` covers.
