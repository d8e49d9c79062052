.. ==========================================================================
.. 2026-12-21-release-1.1.rst  Release 1.1 runs, make eco-signoff-record
.. ==========================================================================

=================================================
Run record: release 1.1 runs of the ECO sign-off
=================================================

1. Runs
=======

Three whole runs of ``make eco-signoff-record`` were started, each in a
fresh clone with an empty build folder. The target rebuilds release 1.0,
applies the ECO, runs the sign-off of ``mcdi-eco`` with ``--record -j 2``
and then the project's own checks on the ECO layout.

.. table:: Whole runs

   ======== ========= ============================================================
   Run      Commit    Outcome
   ======== ========= ============================================================
   first    112ec39   stopped after power and ir gave ERROR (section 2)
   second   3118867   lost when its machine was shut down, about 15 minutes in
   third    feef0cb   SIGNOFF PASS for ``mcdi-eco``; one own check failed on its
                      own file header (section 4), rerun at ``eaca289``
   ======== ========= ============================================================

2. First run: new flip-flop names
=================================

The first run passed lock, size, structure, placement, design, crossings,
equiv, lvs, grid and frozen, and gave ERROR on power and ir: the sign-off
reported that the parasitics do not fit the layout. The ECO had named its
20 new flip-flops with plain brackets in the database, where the released
names keep them escaped, so the DEF, the extraction and the netlist named
those nets differently. From commit ``3118867`` the new names are escaped as
the released ones are. The run was stopped there.

3. Third run: sign-off
======================

The third run started at 12:04 on 21 December on a machine with 47 GB of
memory and a 16 GB swap file added before the run. Release 1.0 was rebuilt
by 12:10 and the ECO layout, GDS and views by 12:15. The sign-off ran from
12:15 to 16:24 (4 hours and 9 minutes; its last check, the mutants, ended at
14,924 s). Memory, read with ``free`` at intervals, reached 45 GB in use
with no swap at 13:07, and up to 4 GB of swap later, while a CI rehearsal's
mutant proof shared the machine; no process was killed.

.. code-block:: text

   PASS  lock         2 of 2      PASS  power        4 of 4
   PASS  size         2 of 2      PASS  electrical  13 of 13
   PASS  structure    7 of 7      PASS  parasitics   3 of 3
   PASS  placement    4 of 4      PASS  slack       36 of 36
   PASS  design      14 of 14     PASS  corners     11 of 11
   PASS  grid         7 of 7      PASS  bench       16 of 16
   PASS  frozen       5 of 5      PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  routing      6 of 6
   PASS  crossings    3 of 3      PASS  exceptions   3 of 3
   PASS  equiv        6 of 6      PASS  constrained 19 of 19
   PASS  coverage     3 of 3      PASS  clocks      16 of 16
   PASS  macros      11 of 11     PASS  sdc         21 of 21
   PASS  rtl          7 of 7      PASS  gatesim     24 of 24
   PASS  drc          3 of 3      PASS  mutants      2 of 2
   PASS  goals        6 of 6
   N/A   antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=23017 bench_cycles_per_block=256 synth_cells=85954
   die_area_um2=42551 core_area_um2=40788 cell_area_um2=16120
   wire_length_um=8.7297e+05 power_mw=116.91 period_ns=0.909
   setup_slack_ns=0.017143 hold_slack_ns=0.003034 timed_endpoints=88448
   exceptions=9 excepted_endpoints=6864 max_delays_ns=12.727
   SIGNOFF PASS mcdi-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The items of ``frozen`` and ``goals``, from the run's ``report.json``:

.. code-block:: text

   frozen  ports 0 changes; pins 0 changes; pin_order 0 changes;
           outline 0 changes; placement 0 changes
   goals   bench_cycles_per_block 256 (at most 256)
           die_area_um2 42551 (at most 42600)
           cells_added 219 (at most 276)
           cells_removed 0 (at most 0)
           cells_moved 0 (at most 0)
           nets_rerouted 480 (at most 480)

The report also gave ``cells_resized`` 4, 98,588 placed standard cells,
utilisation 57.2%, static drop 2.03% on VDD (14.2 mV at ``u_lp2``) and 2.07%
on VSS (14.5 mV at ``u_lp1``), power on the workload 116.9 mW at TT, clock
skew 29.9 ps and clock slew 27.1 ps. The RTL comparison proved 117 of 117
outputs and 21,507 of 21,538 registers' next states equal to the patched
RTL; 31 of its 65,773 compare points, bits of
``u_blender.u_blend.pix_data``, rest on 64 random runs of 20,000 cycles,
which found no difference, as in release 1.0. The equivalence check proved
all 21,539 registers and 117 outputs equal to the patched copy's
synthesized netlist. The mutant draw caught 29 of 30 (control 20 of 20);
mutant 14, in ``mcdi_comb_sum.sv``, survived as in release 1.0, and its draw
included one mutant of the new request flip-flops of the job queue, which
was caught.

Setup slack fell from +28.8 ps (release 1.0) to +17.1 ps. The worst path
starts at ``u_stream_in.in_dest[3]``, one of the stream register bits that
the ECO taps for the channel of a push: its output now drives 13 pins
(slew 113 ps), and the path runs through the loader's acceptance logic to
``u_loader.u_writer.slots_full``. Hold slack fell from +4.7 ps to +3.0 ps at
FF, on the released path from ``scan_in[14]`` to the first flip-flop of its
chain (``u_blender.u_mc_fetch.pair_n[1][1][11]``), whose input delay follows
the reference clock arrival of the port budget.

4. Notes of the sign-off
========================

The notes that the run printed, from ``report.json``, differ from those of
the release 1.0 run only in counts: the DRC deck ran on 89 of the 441
windows and set aside 87,979 markers of the 12 rules that stock blocks
break; the RTL comparison counted 65,773 compare points. As for release
1.0, the RTL comparison and the equivalence check leave out the scan mode,
power and drop count for the memories only what Liberty and the 2.5 mW for
each macro give, and paths through the memories are timed with typical
views.

5. Project checks
=================

The own checks ran after the sign-off in the same target. All passed but
one: the comparison of the ECO layout's feed points with
``signoff/mcdi.sources.toml`` failed on line 2, the header comment, which
names the file written, while the points themselves were equal (a
comparison without comment lines showed no difference). The whole target
therefore ended with exit status 2. Commit ``4d46df7`` writes the points
under the committed file's name; ``make eco-checks`` was then run again at
``eaca289`` on the same build (section 6).

.. code-block:: text

   PASS scan         axil_clk: 1 chains of [176]; core_clk: 15 chains of [1423, 1424]
   PASS straps M6   21.8 % of 3223 tracks closed (limit 25 %), strap widths [0.288] um
   PASS straps M7   22.8 % of 3223 tracks closed (limit 25 %), strap widths [0.544] um
   check_gds: PASS
   build/eco/sources.toml signoff/mcdi.sources.toml differ: byte 82, line 2
   equivalence proved: build/eco/final/mcdi.v against the RTL
   scan_shift: PASS, every chain returned its pattern with the length of the chain file
   xcheck: PASS, no control output unknown from E4 after reset release
   vt_share: PASS, SLVT 7495 of 98588 standard cells (7.60%, limit below 25%), ...
   views-check: PASS

The bad-input demonstrations (a broken chain, a flip-flop without its
reset, a netlist over the SLVT limit) failed as they must.

6. Own checks again
===================

``make eco-checks`` at commit ``eaca289``, from 16:36 on the third run's
build, ran every own check again and ended with exit status 0 after about
12 minutes. The feed points of the ECO layout now compare equal:

.. code-block:: text

   power_sources: VDD: 16 pads, 664 feed points on 34 M7 segments
   power_sources: VSS: 25 pads, 834 feed points on 35 M7 segments
   feed points of release 1.1 equal signoff/mcdi.sources.toml
   equivalence proved: build/eco/final/mcdi.v against the RTL
   scan_shift: PASS, every chain returned its pattern with the length of the chain file
   xcheck: PASS, no control output unknown from E4 after reset release
   vt_share: PASS, SLVT 7495 of 98588 standard cells (7.60%, limit below 25%), ...
   final-checks: PASS, scan shift, reset X and SLVT share of build/eco/final/mcdi.v
   views-check: PASS

The floorplan, strap and GDS checks and the bad-input demonstrations gave
the same lines as in the third run. The whole target was not run again end
to end at the fixed commit.

7. Hand-made mutants
====================

``make eco-mutants`` at ``feef0cb`` ran the ten mutants of the change
against the bench runs that cover each: 9 caught, and
``clear_every_block`` survived, argued equivalent in the specification
(section 9.4). The same list with every change left out made the check
fail (``set_wins_over_take: SURVIVED``), as it must.

8. Layout
=========

``layout-eco.png`` beside this record shows the 219 cells that the ECO
added (red) on the released layout. ``make eco-picture`` on the third run's
build wrote a file identical to it byte for byte.
