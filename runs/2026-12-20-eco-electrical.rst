.. ==========================================================================
.. 2026-12-20-eco-electrical.rst  Slew limits judged by the ECO stage
.. ==========================================================================

=======================================
Run record: slew repair after routing
=======================================

1. Cause
========

Sign-off 2 found 25 pins over the 320 ps slew limit at SS (worst 374.4 ps on
``rebuffer879/A``), all on buffers that the route stage's repair had added
to the ``test_mode`` and ``scan_en`` trees. The functional constraints hold
both ports at 0 by case analysis, and the timer gives a net held constant no
slew, so the route stage's ``repair_design`` never saw those nets, whatever
its margin. Sign-off judges them all the same. On the routed database of
``c21a176`` the flow counts no violation with the case values set, and 21
on the global-route estimates and 28 on the extraction with them lifted.

2. Fix
======

``flow/backend.tcl`` keeps the case values as the SDC sets them. The route
stage now runs ``repair_design`` with them lifted, and the ECO stage judges
setup, hold, slew, capacitance and fanout at each loaded corner on the route
stage's extraction, with the case values lifted for the limits. When
anything fails it repairs in one scripted round (electrical repair, then
setup and missed hold only, legalisation of new and resized cells, new
wires for every net whose pins changed, detailed route, extraction) and
judges again; the stage stops with an error when a fault is left. It no
longer reads sign-off's parasitics, which lie outside the build's
dependencies.

The ECO stage was run on the routed database of ``c21a176`` (``THREADS=4``,
62 s).

.. code-block:: text

   ECO stage on the parasitics of the route stage: 12 cells new or resized, 19 nets routed again
   Limit violations a corner and worst slack (ps)
            corner   slew    cap fanout   setup WNS  hold WNS
     before slow      28      0      0        28.9       9.1
     before fast       0      0      0       241.5       6.1
     after  slow       0      0      0        28.9       9.1
     after  fast       0      0      0       241.5       6.1
   before slow  slew        worst   393.2 ps (limit 320.0) at rebuffer879/A
   after  slow  slew        worst   282.2 ps (limit 320.0) at rebuffer13105/A
   router markers 0

The sign-off's electrical check on that repaired layout
(``--only electrical``) passed at SS, TT and FF in both modes, worst slew
0.279 ns on ``rebuffer13105/A``. Run a second time on its own output, the
stage passed the database on unchanged.

3. Estimate against extraction
==============================

The table compares the wire resistance and capacitance of 20 routed nets
over 100 um, spread over the layers: the global-route estimate (est), the
flow's layer values applied to the detailed wires (lrc) and the extraction
(ext). R is in ohm, C in fF of wire alone. ``scripts/wire_rc.py`` wrote it
from the routed DEF, the estimate's SPEF and the route stage's SPEF.

.. code-block:: text

   net                            um layers                    R est  R lrc  R ext   x/e   x/l C est C lrc C ext   x/e   x/l
   net4773                       108 M3:31 M2:31 M4:31          4329   5504   4688  1.08  0.85  19.6  19.0  20.5  1.05  1.08
   u_engine._19730_              111 M3:24 M5:20 M7:19          3331   5070   4568  1.37  0.90  20.7  18.7  26.3  1.27  1.40
   net4570                       113 M3:25 M5:24 M4:22          3668   4485   4187  1.14  0.93  23.2  19.3  26.2  1.13  1.36
   net4063                       121 M3:50 M4:22 M5:13          3408   5310   4815  1.41  0.91  23.2  20.3  25.8  1.11  1.27
   net5230                       100 M4:56 M5:32 M3:6           3079   3332   3116  1.01  0.94  18.0  18.1  16.9  0.94  0.94
   net4791                       104 M4:55 M5:19 M3:18          3203   3932   3601  1.12  0.92  18.7  18.7  17.9  0.95  0.96
   net11541                      112 M4:35 M5:31 M2:15          5241   4817   4361  0.83  0.91  22.2  19.7  25.9  1.17  1.31
   net4405                       125 M4:39 M5:17 M3:16          4426   4972   4504  1.02  0.91  24.3  21.7  29.6  1.22  1.37
   u_regs._0186_                 101 M5:93 M4:4 M3:1            1626   2186   2122  1.30  0.97  11.7  17.4  10.2  0.87  0.58
   u_blender._13098_             105 M5:39 M7:26 M6:19          2484   2236   2154  0.87  0.96  18.7  17.7  17.4  0.93  0.98
   net4736                       109 M5:38 M6:37 M4:23          3696   3482   3369  0.91  0.97  19.9  19.2  17.1  0.86  0.89
   u_engine._30371_              118 M5:31 M4:26 M7:20          4591   4141   3895  0.85  0.94  22.9  20.2  27.4  1.20  1.36
   net12776                      100 M6:80 M5:10 M4:9           2299   1550   1524  0.66  0.98  15.1  17.7  11.5  0.76  0.65
   _3127_                        108 M6:98 M7:1 M5:1            1435   1479   1476  1.03  1.00  22.3  19.0  20.2  0.91  1.06
   net5217                       120 M6:51 M4:14 M7:14          3996   3851   3724  0.93  0.97  22.0  20.6  20.4  0.93  0.99
   net12803                      147 M6:98 M7:1 M5:1            2266   1963   1962  0.87  1.00  27.3  25.9  19.3  0.71  0.75
   net9361                       100 M7:42 M4:29 M5:11          3311   3100   2875  0.87  0.93  19.7  16.7  20.3  1.03  1.21
   _2957_                        107 M7:52 M6:46 M5:1           1593   1471   1466  0.92  1.00  18.4  17.1  15.5  0.84  0.91
   net13822                      113 M7:39 M6:35 M5:13          4408   3263   3153  0.72  0.97  23.2  18.5  26.7  1.15  1.44
   u_engine._29526_              123 M7:47 M6:24 M5:19          3965   3334   3214  0.81  0.96  25.5  19.9  27.2  1.07  1.37
   
   x/e: extracted over estimate, x/l: extracted over set_layer_rc on the detailed wires.
   All 521 nets over 100 um, ratio median (10th to 90th percentile):
     R x/e   1.01 ( 0.83 to  1.29)
     C x/e   0.95 ( 0.79 to  1.15)
     R x/l   0.98 ( 0.92 to  1.00)
     C x/l   1.03 ( 0.84 to  1.30)
   All 13545 nets over 20 um, ratio median (10th to 90th percentile):
     R x/e   0.99 ( 0.82 to  1.23)
     C x/e   1.00 ( 0.84 to  1.15)
     R x/l   0.92 ( 0.87 to  0.98)
     C x/l   1.09 ( 0.84 to  1.33)
   
   Per-layer values that fit the extraction of all 13545 nets over 20 um
   (least squares on routed length, via resistance of the file taken off R):
   layer    R kohm/um       fitted  ratio      C fF/um       fitted  ratio
   M2        0.046231     0.029335   0.63      0.18454      0.28455   1.54
   M3        0.036325     0.030992   0.85      0.15396       0.1702   1.11
   M4        0.020308     0.017937   0.88      0.18943      0.18663   0.99
   M5        0.019301     0.018928   0.98      0.17159      0.18664   1.09
   M6        0.011862      0.01184   1.00      0.17615      0.18365   1.04
   M7        0.012531     0.012426   0.99      0.14703      0.16233   1.10

The estimate carries no consistent error: the medians of the ratios are
0.95 to 1.01, with about 20% of scatter from net to net. The layer values
are therefore left as they are. The 10% slew margin of the route stage was
checked against the extracted slew of every pin over 200 ps at SS: the
ratio of extracted to estimated slew has a median of 1.00, a 90th
percentile of 1.07 and a 99th of 1.41, and every one of the 28 pins that
failed after extraction was already over 288 ps in the estimate. The margin
stays at 10%.

4. Not checked
==============

The flow loads the slow and fast corners only; sign-off's TT figures lie
between them. The router's stop on a pin without access (DRT-1231), seen on
other blocks after an ECO, is not handled by the script; it did not occur.
