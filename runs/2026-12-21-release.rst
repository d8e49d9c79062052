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

The routed layout is ``layout-final.png`` beside this record, drawn from the
final DEF by ``flow/picture.tcl`` and scaled to 400 pixels.

3. Project checks
=================

``make signoff`` then ran the project's own checks on the final layout, and
all passed: floorplan, straps and GDS, equivalence of the final netlist with
the RTL, the scan shift through every chain, reset X and SLVT share of the
final netlist, the views check, and the bad-input demonstrations. The whole make signoff ended with exit status 0 after 3 hours and 52 minutes.
