.. ==========================================================================
.. 2026-12-23-release-1.4-record.rst  Record of release 1.4
.. ==========================================================================

==============================
Run record: release 1.4 record
==============================

1. Run
======

The release run of commit ``69de137`` (run record ``2026-12-23-release-1.4``)
failed only its record check, on the count of endpoints under the reset
ports' exceptions: 6,970 against the 6,864 that ``runs/signoff.csv`` held
from release 1.2's record run. The sign-off renews recorded figures with
``--record``, and with ``--only`` it renews those of the checks that it
runs. This run renewed the figures of five checks:

::

   signoff run signoff/mcdi.toml --only exceptions,constrained,size,placement,slack \
       --record --out build/signoff/record-part

It ran in a clean clone of commit ``1323b74``, whose design, constraints,
flow and sign-off configuration equal those of ``69de137`` (later commits
change documents, ``runs/`` and ``signoff/pending`` only), on the build
folder of that release run: its final DEF, netlist and SPEF, the layout the
release run judged. It started at 22:13 on one machine with nothing else
running and ended at 22:45.

2. Result
=========

The five checks passed and the record check wrote 11 figures to the
``mcdi`` rows of ``runs/signoff.csv`` in place of comparing them:

::

   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  slack        36 of 36 items passed, 782 s
   PASS  exceptions   3 of 3 items passed, 1751 s
   PASS  constrained  19 of 19 items passed, 1752 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/excepted_endpoints: nothing fails under the pending
           row mcdi:record:excepted_endpoints: remove the row
           note: 11 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mcdi (not signed off): 5 passed; failed: record; not run: ...

The record check failed only because ``signoff/pending`` still listed the
excepted endpoints, under which nothing failed once the figure was renewed;
commit ``9b20add`` removes that row with the new figures. The figures that
changed are these, each as the release run at ``69de137`` measured it:

.. table:: Recorded figures renewed

   ====================== ============= =============
   Figure                 Release 1.2   Release 1.4
   ====================== ============= =============
   ``cell_area_um2``      15,817        15,931
   ``excepted_endpoints`` 6,864         6,970
   ``hold_slack_ns``      0.012451      0.005333
   ``setup_slack_ns``     0.030115      0.026138
   ``synth_cells``        81,484        81,105
   ``timed_endpoints``    88,564        88,788
   ====================== ============= =============

``core_area_um2``, ``die_area_um2``, ``period_ns``, ``exceptions`` and
``max_delays_ns`` were written again with the same values. The figures of
the checks that this run left out, ``bench_cycles``,
``bench_cycles_per_block``, ``power_mw`` and ``wire_length_um``, stay as
release 1.2's record run wrote them; the release run at ``69de137`` found
each within 2% of them (23,017 and 256 equal, 85.93 mW against 85.126,
872,894 um against 876,086).

3. Not done
===========

A whole record run, ``make signoff-record``, was not made: it takes about
four hours on this machine, and the release run that follows it as long.
The record of the bench, power and routing figures is therefore still
release 1.2's.
