.. ==========================================================================
.. 2026-12-20-synth-first.rst  First synthesis of the full RTL
.. ==========================================================================

=====================================
Run record: first synthesis (R9)
=====================================

1. Run
======

Synthesis of the full RTL at ``SAD_COLUMNS = 8`` with ``tools/synth.tcl``
(slow corner, 909 ps, LVT base, SLVT and RVT allowed), on the units as first
committed (commits ``cc59d64``, ``fd48475``, ``f488a2c`` and ``4535c05``). The count is per top-level
unit; every storage bit is one flip-flop.

2. Result
=========

The count per unit against the plan's estimate is given below.

.. table:: Cells per unit at the first synthesis

   ================== ======== =========== ==========
   Unit               Cells    Flip-flops  Estimate
   ================== ======== =========== ==========
   engine             38,508   8,445       35,600
   blender            22,781   6,356       6,000
   loader and ports   11,186   1,801       3,000
   cadence detector   4,941    2,281       3,500
   output formatter   2,375    636         1,500
   register file      980      175         1,500
   stream input       806      267         \-
   14 SRAM wrappers   2,590    854         0
   other              134      \-          \-
   total              84,306   20,855      53,600
   ================== ======== =========== ==========

The total area is 19,656 um2 and the SLVT share 0.5%. The synthesis timing
report gives -225 ps on the alignment multiplexers of the SAD columns, from
the refinement step register (65 loads) through the multiplexer into the
absolute-difference stage.

3. Decision
===========

``SAD_COLUMNS`` stays at 8. At 6 each search step of eight candidates needs
two passes, which doubles the search reads on the previous-field luma port,
already the tightest port of the slot. The count is 68% over the plan's
50,000 cells. Most of the excess is storage: the blender keeps two bands of
motion-compensated samples (3,200 bits) and a ring of four current lines
(1,360 bits) so that the output never waits for a read, and each SRAM
wrapper registers its 64 read bits. The function is not cut to reach the
estimate.
