.. ==========================================================================
.. 2026-12-21-release.rst  Release run, make signoff from a clean checkout
.. ==========================================================================

=================================================
Run record: release run of commit 7a9214b
=================================================

1. Run
======

``make signoff`` in a fresh clone of commit ``7a9214b`` with an empty build
folder, from 00:10 on 21 December. Synthesis, floorplan, placement, clock
tree, route, ECO stage, fill, GDS and views took ten minutes, and their
figures equal those of the build ``mcdi4`` (record
``2026-12-21-signoff-partial``). The sign-off then ran with ``--record -j
2``. When its checks' memory reached 46 of the machine's 47 GB (the RTL
comparison in the sign-off's own process, 25.5 GB, beside its mutant proof
of 19 GB), a 16 GB swap file was added to the machine; up to 7 GB of it was
used later, while a CI run's mutant proof shared the machine, and no process
was killed.

At 02:54, with the DRC at 35 of its 89 windows, a second run of the
remaining layout checks was started on the same build
(``signoff run --only drc,gatesim,clocks,levels,goals,faults -j 10``), with
a third for ``sdc,constrained,exceptions``, in case two checks at a time
could not finish. The release run finished first for every check it shares
with them.

2. Result
=========

The sign-off gave SIGNOFF PASS after 3 hours and 30 minutes.

.. code-block:: text

   PASS  lock         2 of 2      PASS  parasitics   3 of 3
   PASS  size         2 of 2      PASS  electrical  13 of 13
   PASS  structure    7 of 7      PASS  slack       36 of 36
   PASS  design      14 of 14     PASS  corners     11 of 11
   PASS  placement    4 of 4      PASS  coverage     3 of 3
   PASS  equiv        6 of 6      PASS  bench       16 of 16
   PASS  grid         7 of 7      PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  rtl          7 of 7
   PASS  power        4 of 4      PASS  routing      6 of 6
   PASS  crossings    3 of 3      PASS  exceptions   3 of 3
   PASS  macros      11 of 11     PASS  constrained 19 of 19
   PASS  clocks      16 of 16     PASS  sdc         21 of 21
   PASS  gatesim     24 of 24     PASS  drc          3 of 3
   PASS  mutants      2 of 2      PASS  goals        2 of 2
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=23017 bench_cycles_per_block=256 synth_cells=85791
   die_area_um2=42551 core_area_um2=40788 cell_area_um2=16093
   wire_length_um=8.6602e+05 power_mw=116.87 period_ns=0.909
   setup_slack_ns=0.028754 hold_slack_ns=0.004747
   SIGNOFF PASS mcdi: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. table:: Stage figures of the release build

   ============= ========== ========= ========== ======== ==========
   Stage         Setup WNS  TNS       Hold WNS   Markers  Cell area
   ============= ========== ========= ========== ======== ==========
   placement     0.00       0.00      +5.03 (SS) \-       22,614 um2
   clock tree    +18.1      0         +13.5      \-       23,134 um2
   final         +22.2      0         +4.2       0        23,305 um2
   ============= ========== ========= ========== ======== ==========

The sign-off's own figures, read from its reports: setup slack +28.8 ps
(func, SS) and hold slack +4.7 ps (FF), both modes at SS, TT and FF; static
drop 2.03% on VDD (14.2 mV at ``u_lp2``) and 2.07% on VSS (14.5 mV at
``u_lp1``); power on the workload 116.9 mW at TT, of which 81.9 mW from the
cells and memories and 35 mW the specification's 2.5 mW for each SRAM.
The final netlist has 98,369 standard cells (SLVT 7.62%) besides fill, taps
and the 14 memories.

The RTL comparison (7,194.2 s) proved 21,487 of the 21,518 registers' next
states equal to the RTL and found 0 differences in 64 random runs of 20,000
cycles. The 31 compare points that it left to those runs are bits 3 to 9,
18 to 25, 34 to 41 and 50 to 57 of ``u_blender.u_blend.pix_data``, listed in
the check's ``points.txt``. The equivalence check proved 21,519 of 21,519
registers and 117 of 117 outputs equal to the synthesized netlist.

The routed layout is ``layout-final.png`` beside this record, drawn from the
final DEF by ``flow/picture.tcl`` and scaled to 400 pixels.

3. Notes of the sign-off
========================

The notes that the run printed under each check are quoted below from
``report.json``. Long lists are cut at the first names. The checks lock,
design, bench, gatesim, size, placement, macros, grid, routing, parasitics,
clocks, sdc, exceptions and goals printed no notes.

.. code-block:: text

   rtl          compared only with scan_en = 0, test_mode = 0
                outputs not compared: scan_out[0], scan_out[1], ... and 11 more
                not a full proof: 31 of 65713 compare points rest on 20000
                random cycles (u_blender.u_blend.pix_data[18], ... and 28 more)
   equiv        compared only with scan_en = 0, test_mode = 0
                outputs not compared: scan_out[0], scan_out[1], ... and 11 more
   ir           static, with ideal supplies: VDD at the 664 points of
                power.sources; VSS at the 834 points of power.sources
   power        activity comes from a run without cell delays, so glitch
                power is left out
                the power of fakeram_256x64, fakeram7_128x64 is only what
                Liberty and power.macro_mw state, if anything, so power and
                IR drop are estimates
   electrical   neither Liberty nor the SDC limits fanout
   slack        paths that touch fakeram7_128x64, fakeram_256x64 are
                estimates: the timing views are typical only
   corners      one set of RC rules serves the slow and the fast corner
   structure    constant outputs that are listed: 4
                unread inputs that are listed: 13
   crossings    declared related, and left to timing where the SDC times
                them together: axil_clk, core_clk
                mode shift only shifts scan chains, and was not searched
                an input that the SDC times against a clock is taken as
                synchronous unless a [[crossing]] names it
                structure only: Gray coding, pulse widths and the data's
                stability are left to the bench
   constrained  timed by set_max_delay alone, with no port budget:
                axil_rst_n, core_rst_n
   coverage     29 points in constant functions, or in code that constants
                switch off, are not counted
   mutants      survivor 14 (all): rtl/mcdi_comb_sum.sv:53: bit 0 of a
                constant inverted in '(int'(offset) + x) % 6'
   lvs          black boxes with no layout, taken as their LEF pins:
                fakeram7_128x64, fakeram_256x64
                asap7 has no LVS deck: the GDS's metal and vias were traced
                to the cells' pins, and no device was extracted
   drc          black boxes with no layout, taken as their LEF pins:
                fakeram7_128x64, fakeram_256x64
                the deck ran on 89 of the die's 441 windows; --seed draws
                others
                87877 markers lie in 12 rules that stock blocks break too,
                and are not judged

Several of these notes limit what the pass means. The RTL comparison and the
equivalence check leave out the scan mode. The power and drop figures count
for the memories only what Liberty and the 2.5 mW for each macro give. Paths
through the memories are timed with typical views at every corner, and the
DRC deck ran on 89 of the 441 windows. Mutant 14 survived this run and is
the one argued equivalent in the README.

4. Project checks
=================

``make signoff`` then ran the project's own checks on the final layout, and
all passed: floorplan, straps and GDS, equivalence of the final netlist with
the RTL, the scan shift through every chain, reset X and SLVT share of the
final netlist, the views check, and the bad-input demonstrations. The whole
``make signoff`` ended with exit status 0 after 13,934 s (3 hours and 52
minutes). The synthesis step and the checks printed these figures:

.. code-block:: text

   Note: [FLOW-040] 85805 cells, 21519 of them registers, area 20169.3; ...
   SLVT cells 670 of 85791 standard cells (0.8%)
   PASS utilization  (cells 13289.6 + macros 7102.7) / core 40787.8 um2 = 0.5000 (target 0.50 +- 0.01)
   PASS outline      core 201.960 x 201.960 um, aspect (width / height) 1.000
   PASS keepout      24.0 x 24.0 um at the die corner, blockages on 14 layers
   PASS pins         north 145, east 75, south 34, west 109
   PASS scan         axil_clk: 1 chains of [176]; core_clk: 15 chains of [1422, 1423]
   PASS layers       routing layers M1 M2 M3 M4 M5 M6 M7 Pad, top signal layer M7
   PASS straps M6   21.8 % of 3223 tracks closed (limit 25 %), strap widths [0.288] um
   PASS straps M7   22.8 % of 3223 tracks closed (limit 25 %), strap widths [0.544] um
   check_gds: PASS
   equivalence proved: build/mcdi/final/mcdi.v against the RTL
   scan_shift: PASS, every chain returned its pattern with the length of the chain file
   xcheck: PASS, no control output unknown from E4 after reset release
   vt_share: PASS, SLVT 7494 of 98369 standard cells (7.62%, limit below 25%), ...
   views-check: PASS
