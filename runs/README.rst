.. ==========================================================================
.. README.rst  Run table of the mcdi block
.. ==========================================================================

=====================
Brevard-DEI slice runs
=====================

Every run that decided something has a record in this folder. The table
below lists them with their main figures. Slacks are at the slow corner with
the functional constraints.

.. table:: Runs

   ========================== =========== ======== ========= ========= ========= ======== ====== ==========
   Record                     Commit      Stage    WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC    Area (um2)
   ========================== =========== ======== ========= ========= ========= ======== ====== ==========
   2026-12-20-synth-first     f488a2c     synth    -225      -262,677  -         -        -      19,656
   2026-12-20-place-first     379aa36     place    -0.55     -0.55     +2.04     0        -      22,252
   ========================== =========== ======== ========= ========= ========= ======== ====== ==========
