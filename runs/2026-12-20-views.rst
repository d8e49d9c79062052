.. ==========================================================================
.. 2026-12-20-views.rst  Hand-off views read back at a top level
.. ==========================================================================

======================================
Run record: hand-off views check
======================================

1. Runs
=======

``make views-check`` on the views of the build ``mcdi4`` (commit
``73df40a`` with the ECO and feed-point changes that followed), and
``make views-check-fail`` with the layout of ``c21a176`` as the other
database. Both took under three minutes.

2. First result
===============

On the views of ``c21a176`` the check failed on two defects of the abstract
and on the reset ports:

- the abstract had no obstruction on the cut layers V0 to V6 in the
  keep-out, because the abstract writer keeps routing layers only;
- it had a ``Pad`` obstruction over the keep-out, above M7, because the
  floorplan obstructed every routing and cut layer of the reduced
  technology, whose V9 and Pad the kit's stack keeps;
- the models' setup arcs on ``core_rst_n`` and ``axil_rst_n`` were 180 to
  330 ps shorter than the flat block allows, since the resets' maximum delay
  ignores clock latency and a Liberty arc cannot.

The floorplan now obstructs the layers up to M7, ``flow/views.tcl`` adds
the floorplan's cut-layer obstructions to the abstract, and the two reset
ports are listed as not compared, with their budget given in the
integration notes.

3. Result
=========

Every item passed on the views of ``mcdi4``: 363 pins on their edges and
layers, the keep-out obstructed on M1 to M7 and V0 to V6, nothing above M7,
the netlist and SPEF equal to the final ones, both SDC files read with the
views alone. The largest model-to-flat differences of the 648 compared arcs
a corner are given below, in ps.

.. table:: Timing model against the flat block, views of mcdi4

   ======== ========= ========= ============== ==============
   Corner   Setup     Hold      Clk to out max Clk to out min
   ======== ========= ========= ============== ==============
   slow     +0.06     0.00      +1.02          -0.60
   typical  +0.12     0.00      +0.48          -0.66
   fast     +0.14     0.00      +0.48          -0.31
   ======== ========= ========= ============== ==============

The slow model of ``c21a176`` against the flat timing of ``mcdi4`` failed
on 190 of 213 setup arcs, 192 of 211 hold arcs and every clock-to-output
arc; a copy of the abstract with ``core_clk`` on the west edge failed the
edge check; and the functional constraints as the project writes them,
which source the sign-off installation's helper, failed the stand-alone
check.
