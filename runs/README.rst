.. ==========================================================================
.. README.rst  Run table of the mcdi block
.. ==========================================================================

======================
Brevard-DEI slice runs
======================

Every run that decided something has a record in this folder. The table
below lists them with their main figures. Setup slack is at the slow corner
and hold at the fast one (the placement rows: slow), with the functional
constraints; sign-off rows give the sign-off's own figures, others the flow's.
The DRC column gives router markers, or the violations that the sign-off's
DRC check found where it ran. That check judges only the windows that its
deck samples, 89 of the die's 441 in every run whose record gives the count,
and leaves the rest of the die to the chip's own DRC.

.. table:: Runs

   =============================== =========== ======== ========= ========= ========= ======== ====== ==========
   Record                          Commit      Stage    WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC    Area (um2)
   =============================== =========== ======== ========= ========= ========= ======== ====== ==========
   2026-12-20-synth-first          f488a2c     synth    -225      -262,677  \-        \-       \-     19,656
   2026-12-20-place-first          379aa36     place    -0.55     -0.55     +2.04     0        \-     22,252
   2026-12-20-layout-first         165e5d3     final    +24.6     0         +10.1     0        0      23,586
   2026-12-20-signoff-first        4baed4b     sign-off +33.7     0         +9.4      0        0      23,657
   2026-12-20-signoff-second       c21a176     final    +28.9     0         +6.1      0        0      23,690
   2026-12-20-ir-drop              21703e8     place    0.00      0.00      +5.03     0        \-     22,614
   2026-12-20-hold                 3b85bb3     route    +22.2     0         +4.2      0        0      23,305
   2026-12-20-eco-electrical       c21a176     eco      +28.9     0         +6.1      0        0      23,690
   2026-12-20-views                73df40a     views    \-        \-        \-        \-       \-     \-
   2026-12-20-rtl-comparison       c21a176     sign-off \-        \-        \-        \-       \-     \-
   2026-12-21-signoff-partial      73df40a     final    +22.2     0         +4.2      0        0      23,305
   2026-12-21-release              7a9214b     sign-off +28.8     0         +4.7      0        0      23,305
   2026-12-21-eco-layout           36b5f97     eco      +5.5      0         +0.9      \-       0      \-
   2026-12-21-release-1.1          feef0cb     sign-off +17.1     0         +3.0      \-       0      23,332
   2026-12-21-merge-1.1            ac4ccc6     function \-        \-        \-        \-       \-     \-
   2026-12-21-release-1.2-layout   784679e     final    +18.5     0         +8.3      0        0      22,864
   2026-12-22-clock-tree-growth    eab3e19     cts      +7.6      0         +13.5     0        \-     22,868
   2026-12-22-release-1.2-record   e98389b     sign-off +30.1     0         +12.5     0        0      23,029
   2026-12-22-release-1.2          8504e9f     sign-off +30.1     0         +12.5     0        0      23,029
   2026-12-22-metal-eco            53f5852     eco      +20.4     0         +13.1     0        0      23,029
   2026-12-22-release-1.3-record   607202a     sign-off +30.1     0         +12.5     0        0      23,029
   2026-12-23-throughput           346efa0     function \-        \-        \-        \-       \-     \-
   2026-12-23-defects              b4c54e1     final    +26.8     0         +14.6     0        0      23,056
   2026-12-23-throughput-parity    dd2662b     function \-        \-        \-        \-       \-     \-
   2026-12-23-release-1.4          69de137     sign-off +26.1     0         +5.3      0        0      23,143
   2026-12-23-release-1.4-record   1323b74     sign-off +26.1     0         +5.3      \-       \-     \-
   2026-12-24-release-1.4          18387a5     sign-off +26.1     0         +5.3      0        0      23,143
   2026-12-24-memory               956ffc7     sign-off \-        \-        \-        \-       \-     \-
   2026-12-24-release-1.4-no-swap  2182321     sign-off +26.1     0         +5.3      0        0      23,143
   =============================== =========== ======== ========= ========= ========= ======== ====== ==========

The power steps of release 1.2 were each judged on the workload power at TT
of the clock tree stage's database (``make power-estimate``), calibrated
once against the sign-off figure of release 1.1. They are listed below.

.. table:: Power steps

   ================================ =========== ==================================== ===========
   Record                           Commit      Step                                 Estimate
   ================================ =========== ==================================== ===========
   2026-12-21-power-breakdown       7a9214b     release 1.1 layout, calibration      116.91 mW
   2026-12-21-release-1.2-layout    182b4ef     memory clock and read data gates     90.46 mW
   2026-12-21-release-1.2-layout    a2d29e8     register gates, spares, new base     83.92 mW
   2026-12-21-release-1.2-layout    784679e     macro gates sized, hold margin       83.76 mW
   ================================ =========== ==================================== ===========
