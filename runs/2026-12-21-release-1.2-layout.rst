.. ==========================================================================
.. 2026-12-21-release-1.2-layout.rst  Power recovery steps of release 1.2
.. ==========================================================================

=============================================
Run record: power recovery steps, release 1.2
=============================================

1. Steps on the estimate
========================

Each step was laid out through the clock tree stage and measured there with
``make power-estimate`` (run record ``2026-12-21-power-breakdown``): the
stage's netlist runs the workload at gate level, and its activity gives the
power at TT on the stage's database. The table gives the uncalibrated groups
in mW and the total scaled by 0.9995.

.. table:: Workload power at TT on the clock tree stage's database

   ============================== ========= ======== ======= ===== ===== ===== ===== ==========
   Step                           Commit    Outline  Memory  Clock Regs  Comb  Leak  Total, cal.
   ============================== ========= ======== ======= ===== ===== ===== ===== ==========
   Release 1.1 layout             7a9214b   released 41.64   9.62  17.56 11.24 1.91  116.91
   Memory clock and data gates    182b4ef   derived  16.88   8.87  16.83 11.03 1.89  90.46
   Register gates, spare cells    a2d29e8   released 16.85   6.17  12.98 11.05 1.90  83.92
   Macro gates at ICGx4, hold     784679e   released 16.85   6.18  13.01 10.86 1.90  83.76
   ============================== ========= ======== ======= ===== ===== ===== ===== ==========

The memory step ran on the RTL of ``182b4ef`` with the layout scripts as
they stood before ``a2d29e8`` was committed, whose outline was still derived
from the netlist at 50% (205.79 x 205.74 um). Every later step keeps the
released outline. Leakage recovery was not done: the cells leak about
0.09 mW at TT, the rest of the leakage group is the macros' own.

The memory gates saved 26.5 mW, more than the 15 to 20 mW of the plan,
because the workload's chip enables are high in 40% of the macro cycles on
average. Each gate costs about 0.01 mW. The clock network fell by 0.75 mW
as well; the likely cause is that each macro's leaf copy now drives a gate's
clock pin instead of the macro's 25 fF clock pin. The register gates saved
6.5 mW, of which 3.9 mW in the registers' clock pins and 2.7 mW in the tree,
whose buffers went from 942 to 896. The sizing of the macro gates and the added hold buffers
changed the total by less than 0.2 mW.

2. Layout of commit 784679e
===========================

The layout ran from synthesis through GDS and views on 8 threads. The flow's
own timing is given below, with the functional constraints.

.. table:: Flow timing of the release 1.2 layout, commit 784679e

   ============ ============ =========== =========== ===========
   Stage        Setup SS     Hold SS     Hold FF     Faults
   ============ ============ =========== =========== ===========
   Clock tree   +7.5 ps      +18.6 ps    +13.3 ps    none
   Route        +18.5 ps     +23.7 ps    +8.3 ps     0 markers
   ECO round    +18.5 ps     +23.7 ps    +8.3 ps     no change
   ============ ============ =========== =========== ===========

The first layout with the RTL's ICGx1 on the macros left a 311.5 ps edge at
the macros' clock pins at SS and 3.4 ps of hold at FF on the memories'
write data, since the slow gate delayed the macro clock by about 85 ps.
With the gates sized to ICGx4 after the tree, the worst slew at SS is on a
``test_mode`` pin (275 ps, limit 320 ps), which is constant in the
functional mode.

On that layout the sign-off's timing groups (``--only slack,clocks,
electrical,sdc,constrained,exceptions``, a run of its own) gave +25.8 ps of
setup at SS and +7.1 ps of hold at FF in the functional mode. The power
estimate of the final layout with its own extraction read 84.27 mW, 84.23 mW
calibrated. The project's checks on the final layout gave: frozen floorplan
passed (365 pins, 14 macros, the grid and the 1,498 feed points as in
release 1.1), spare cells passed (43 clusters, 1,333 cells, 86 flip-flops,
0.95% of 15,652 um2), and the scan shift through all 16 chains, reset X and
the SLVT share (8.78%) passed on the final netlist.

3. Function of the new RTL
==========================

``make clear-mutants`` on a clean tree of ``a2d29e8`` (which holds both gate
changes) caught 9 of the 10 hand-made mutants of the cadence clear and
listed ``clear_every_block`` as equivalent; the null list failed, as it must.
The sign-off's function checks in the CI rehearsal of ``e242ec8`` (same RTL,
bench and configuration) passed design, bench 16 of 16, coverage and
mutants (2 of 2 items, 2,490 s); the mutant proof reached about 38 GB of
memory there, against about 20 GB on the release 1.1 RTL.

4. Record run
=============

``make signoff-record`` ran from a clean clone of ``ec21e73`` with an empty
build folder, two checks at a time, from 19:50. Its layout is that of
section 2 (the same instance count and SLVT count). The checks that had
ended when this record was written are listed below.

.. table:: Record run at ec21e73

   ============ ========== ===================================================
   Check        Verdict    Figure or note
   ============ ========== ===================================================
   design       pass       14 of 14
   bench        pass       16 of 16
   coverage     pass       3 of 3
   size         pass       2 of 2
   structure    pass       7 of 7
   crossings    pass       3 of 3
   equiv        pass       6 of 6
   rtl          error      reading the RTL: a memory cell ``$mem_v2`` with no
                           Liberty; see section 5
   placement    pass       4 of 4
   macros       pass       11 of 11
   grid         pass       7 of 7
   routing      pass       6 of 6
   lvs          pass       7 of 7
   parasitics   pass       3 of 3
   corners      pass       11 of 11
   slack        pass       36 of 36
   electrical   pass       13 of 13
   power        pass       83.82 mW on the workload at TT
   ir           pass       1.65% on VDD, 1.70% on VSS
   exceptions   pass       3 of 3
   constrained  pass       19 of 19
   clocks       pass       16 of 16
   sdc          pass       21 of 21
   gatesim      pass       24 of 24
   ============ ========== ===================================================

DRC, mutants, goals and the record check had not ended at 23:45, when this
record was written, nearly four hours into the run; the run was left to end
on its own, outside this record.

The sign-off's power table of this run splits as follows
(``scripts/power_split.py``): memories 16.84 mW, clock network 6.00 mW,
registers 12.94 mW, combinational 11.13 mW, leakage 1.91 mW, allowance
35.00 mW. The estimate of the same layout's clock tree stage, 83.76 mW
calibrated, was 0.06 mW low, and that of its final database with its own
extraction 0.41 mW high. 17,398 of the 21,625 flip-flops, the 86 spares
among them, are behind a clock gate, against 12,936 of 21,539 in release
1.1. With two checks at a time the run reached 85 GB of memory and swap
together, when a mutant proof took about 38 GB.

5. RTL comparison after the fix
===============================

The RTL comparison of the record run stopped in reading the RTL, because
the sixteen beat slots, the line ring and the queue entries, each now on a
gated clock of its own, were still elements of one array, which the
comparison's reader took for a memory with writes on several clocks and
could not map. Commit ``eab3e19`` makes each slot a register of its own
generate scope, driven onto the array by a continuous assignment. All 12
bench runs pass. That commit's layout, built from synthesis on the same
scripts, gave +20.4 ps of setup at SS and +13.1 ps of hold at FF in the
flow, the final netlist was proved equal to the RTL by the project's
equivalence job, and the scan shift, reset X and SLVT share (8.42%) passed.
The sign-off's RTL comparison alone (``--only rtl``) then passed, 7 of 7
items in 3,956 s, with 35 of 65,787 compare points, all in the blend's
pixel and chroma registers, resting on random runs.

The layout of ``eab3e19`` is not that of the record run. Its route stage
gave 875,460 um of wire against 844,131 um, and its final database's power
estimate read 85.55 mW calibrated, against 84.23 mW for the record run's
layout, with 1,021 clock buffers against 896. The record run's figures are
therefore not written to ``runs/signoff.csv``, whose record check allows 2%.

6. Continuous integration
=========================

``.ci/run`` in a clean clone of ``824da65`` with an empty home folder and an
empty build folder ended with exit status 0 after 47 minutes; its sign-off of
the function passed lock (not applicable there), design, bench 16 of 16,
coverage and mutants (2 of 2 items, 2,099 s, survivor 14 as before). An
earlier rehearsal at ``e242ec8`` stopped in ``check-fail``, where the
frozen-floorplan demonstration found no pin to move (fixed at ``d74c8f7``).

7. Not done
===========

The release run, one ``make signoff`` from a clean checkout with an empty
build folder, has not been run, nor a record of the figures of the
release commit's layout. Flavour recovery after routing (review
finding P5) was not tried.
