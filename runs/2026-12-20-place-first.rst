.. ==========================================================================
.. 2026-12-20-place-first.rst  First placement of the full design
.. ==========================================================================

=====================================
Run record: first placement
=====================================

1. Run
======

``make place`` on the full RTL as of commit ``379aa36`` (83,417 cells after
synthesis, 21,509 flip-flops): floorplan at 50% utilization with the power
grid and the scan swap, global placement, scan stitching into 16 chains,
detailed placement and a global-route estimate, timed at the slow corner with
the functional constraints and ideal clocks.

2. Result
=========

The figures of the run are given below.

.. table:: First placement

   ============================ ======================================
   Figure                       Value
   ============================ ======================================
   Die                          202.5 x 202.5 um, core 200.3 x 200.3 um
   Utilization at floorplan     49.99%
   Area after placement         22,252 um2 (55%)
   Worst setup slack            -0.55 ps
   Total negative slack         -0.55 ps
   Worst hold slack             +2.04 ps
   Global-route overflow        none (M4 the busiest layer at 30.4%)
   Scan chains                  1 x 176 (axil_clk), 15 x 1,421 to 1,422
   Run time                     floorplan 4 s, placement 59 s
   ============================ ======================================

The worst path runs through the ripple adder of a SAD column's 4 x 4 sum
(``g_column[7].u_column.quarter_c2``). Earlier placements of the RTL before the
engine's column-stage rework gave -13 to -17 ps. The picture is
``place-first.png`` beside this record.

.. image:: place-first.png

3. Decision
===========

Timing at placement is within the 45 ps target, so the design went on to the
clock tree and routing without an RTL timing change. The reset synchronizers'
first stages have their hold check removed by the constraints (the reset pins
are asynchronous) and are listed as such in the placement report.
