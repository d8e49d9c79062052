.. ==========================================================================
.. 2026-12-20-layout-first.rst  First routed layout of the full design
.. ==========================================================================

=========================================
Run record: first routed layout and GDS
=========================================

1. Run
======

The full RTL was taken from synthesis to GDS by ``make gds views`` at commit
``165e5d3`` (synthesis of the working tree at 18:23), with the slow and fast
corners loaded from the clock tree on and eight threads for every layout
stage. Two scratch runs on the placed database of 16:51 and a make run at
commit ``259326f`` came before it and found the faults listed in section 3.

2. Result
=========

The figures of each stage, as the make run printed them, are given below.
Slack is in ps for the func mode, setup at the slow corner and hold at the
fast one. Run times are those of the stage scripts.

.. table:: Stage figures of the make run at 165e5d3

   ============== ========= ======== ========= ========== ======== =========== ========
   Stage          Setup WNS TNS      Hold WNS  Overflow   Markers  Cell area   Time
   ============== ========= ======== ========= ========== ======== =========== ========
   placement      -0.1      -0.1     -9.9 (SS) none       \-       22,558 um2  56 s
   clock tree     +20.5     0        +13.4     \-         \-       23,440 um2  67 s
   global route   -2.8      -2.8     +7.1      none       \-       23,440 um2  \-
   detailed route +24.6     0        +10.1     \-         0        23,586 um2  89 s
   ECO            +24.6     \-       +10.1     \-         \-       unchanged   copy
   final (fill)   +24.6     0        +10.1     \-         \-       23,586 um2  25 s
   ============== ========= ======== ========= ========== ======== =========== ========

The route stage's 89 s include global routing (30 s to its first report)
and the repair on the global routes. The die is 206.06 x 206.01 um and the
core 58% used after repair. The ECO stage found timing met and passed the
routed design on unchanged. The GDS merge took about 3 minutes and
``check_gds.py`` passed (no shape on M8, M9, V7 or V8, and the keep-out
empty). The four view sessions took under two minutes. Four buffers at the
root of axil_clk bring its mean register arrival to 383.0 ps against 381.3
ps for core_clk at the slow corner.

The make run at 259326f (synthesis of 17:53) gives the routing picture,
which the later netlist changed little. The placement stage's trial route
used 20.4% of the tracks (M4 31.4%, M6 23.3%). The route stage's global
routing ended without overflow, its tightest gcell at 110% of what detailed
routing can fill and 0.2% of the die above 100%. Detailed
routing fell from 11,302 violations to none in six rounds, in 19 s. Hold
repair added 6,958 buffers at the clock tree and 1,618 on the global
routes. Clock arrivals at the slow corner after repair in that run, mean of
early and late, are given below.

.. table:: Register clock arrivals after the tree, run at 259326f (ps)

   ============ ========= ====== ====== ====== ======
   Clock        Registers Min    Mean   Max    Skew
   ============ ========= ====== ====== ====== ======
   core_clk     21,403    332.2  342.3  391.1  58.8
   axil_clk     178       339.6  340.3  341.5  1.9
   s_axis in    267       340.9  342.6  356.2  15.3
   m_axis out   74        341.0  341.5  355.1  14.1
   ============ ========= ====== ====== ====== ======

A trial sign-off on a copy of this GDS and DEF (``--only
clocks,parasitics,routing,drc,lvs``) passed every check it ran. Its figures
are given below.

.. table:: Trial sign-off of the layout at 165e5d3

   ================================ ===========================================
   Check                            Result
   ================================ ===========================================
   lvs                              7 of 7 items
   parasitics                       3 of 3 items (SS, TT, FF)
   routing                          6 of 6 items, 0 router violations
   drc                              3 of 3 items, 89 of 441 windows
   clocks                           16 of 16 items
   clock slew at TT                 29.0 ps (limit 60)
   register skew                    27.4 ps
   port register skew               7.6 ps
   mean arrival SS, core / axil     374.9 / 387.3 ps
   mean arrival FF, core / axil     203.3 / 213.2 ps
   wire length                      853,424 um, 1,168,908 vias
   ================================ ===========================================

The drc check left 62,767 markers in 15 rules that stock blocks break too
out of its judgement.

3. Faults found and mended
==========================

The first scratch route stopped at once (DRT-0073): every pin of the six
chroma memories lay half an M4 pitch off the tracks, because the south row
stood at y = 1.08 um and the pins sit at multiples of 0.048 um from the
memory's edge. Macros are now snapped to 2.16 um (rows and M4 tracks), and
the core margin is 2.16 um so that the south row stays on the core edge.

The next route left eight markers, all M4 spacing to memory obstructions:
neighbouring chroma pairs stood 0.020 um apart, and the lowest pin of each
stacked luma memory lay 0.048 um above the memory below. Pairs now stand one
more site apart and luma memories one grid step (2.16 um) apart, which left
no marker.

A trial sign-off of the routed layout failed to read the DEF: the tree's
non-default rule had no width for M8 and M9 of the kit's full stack. The
tree is now built without one. The same run found no parasitics on the
eight axil_clk delay nets, whose names equalled their buffers' names in the
SPEF name map; the nets are now named apart. On a copy without the rule,
placement, grid, macros, electrical, slack (36 items), corners, routing and
constrained passed. Its clocks check found 56 register clock pins at up to
119 ps of slew at the typical corner (limit 60 ps), all on leaves that also
drove a memory clock pin. Each memory clock pin now has its own copy of the
nearest leaf buffer.

In a session with both corners, extraction annotated the corners unequally,
and the final report showed a hold miss of 115 ps that a one-corner session
did not. The extracted SPEF is now written and read back before timing.

4. Not checked
==============

Placement, macros, grid, slack, electrical, constrained, power, ir, the
function and logic groups, sdc and exceptions have not been run on this
layout. The first six passed on the earlier layout without the tree's rule
(section 3). The ECO stage's repair path was run once on a
scratch route with raised margins (2,371 cells changed, 0 markers, 71 s),
not on a design that missed timing.
