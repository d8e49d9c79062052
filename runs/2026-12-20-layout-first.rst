.. ==========================================================================
.. 2026-12-20-layout-first.rst  First routed layout of the full design
.. ==========================================================================

=========================================
Run record: first routed layout and GDS
=========================================

1. Run
======

The full RTL was taken from synthesis to GDS by ``make gds views`` at commit
``259326f`` (synthesis of the working tree at 17:53), with the slow and fast
corners loaded from the clock tree on and eight threads for every layout
stage. Two scratch runs on the placed database of 16:51 came before it and
found the faults listed in section 3.

2. Result
=========

The figures of each stage are given below. Slack is in ps for the func
mode, setup at the slow corner and hold at the fast one.

.. table:: Stage figures of the make run

   ============== ========= ======== ========= ========== ======== =========== ========
   Stage          Setup WNS TNS      Hold WNS  Overflow   Markers  Cell area   Time
   ============== ========= ======== ========= ========== ======== =========== ========
   placement      -36.8     -164.3   +6.0 (SS) none       -        22,647 um2  47 s
   clock tree     +4.4      0        +13.1     -          -        23,484 um2  63 s
   global route   -2.5      -2.6     -5.3      none       -        23,484 um2  26 s
   after repair   +8.0      0        +10.6     none       -        23,628 um2  46 s
   detailed route +19.0     0        +8.3      -          0        23,628 um2  82 s
   ECO            +19.0     0        +8.3      -          -        unchanged   copy
   final (fill)   +19.0     0        +8.3      -          -        23,628 um2  29 s
   ============== ========= ======== ========= ========== ======== =========== ========

The die is 206.55 x 206.55 um, the core 58% used after repair. Global
routing uses 20.4% of the tracks (M4 31.4%), and the tightest gcell is at
110% of what detailed routing can fill. Detailed routing fell from 11,302
violations to none in six rounds. The ECO stage found timing met and passed
the routed design on unchanged. The GDS merge took 2 min 22 s and
``check_gds.py`` passed (no shape on M8, M9, V7 or V8, and the keep-out
empty). The four view sessions took under two minutes.

Clock arrivals at the slow corner, mean of early and late, are given below
from the clock tree stage's report.

.. table:: Register clock arrivals after the tree (ps)

   ============ ========= ====== ====== ====== ======
   Clock        Registers Min    Mean   Max    Skew
   ============ ========= ====== ====== ====== ======
   core_clk     21,403    332.2  342.3  391.1  58.8
   axil_clk     178       339.6  340.3  341.5  1.9
   s_axis in    267       340.9  342.6  356.2  15.3
   m_axis out   74        341.0  341.5  355.1  14.1
   ============ ========= ====== ====== ====== ======

Four buffers at the root of axil_clk bring its mean arrival within 1.4 ps of
that of core_clk at the slow corner (188.2 against 195.2 ps at the fast one).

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

A scratch sign-off of the routed layout failed to read the DEF: the tree's
non-default rule had no width for M8 and M9 of the kit's full stack. The
tree is now built without one. The same run found no parasitics on the
eight axil_clk delay nets, whose names equalled their buffers' names in the
SPEF name map; the nets are now named apart. In that run placement, grid,
macros, electrical, slack (36 items), corners and routing passed.

In a session with both corners, extraction annotated the corners unequally,
and the final report showed a hold miss of 115 ps that a one-corner session
did not. The extracted SPEF is now written and read back before timing.

4. Not checked
==============

The sign-off decks (drc and lvs), clocks, constrained, power and ir have not
been run on this GDS at the time of writing. The ECO stage's repair path was
run once on a scratch route with raised margins (2,371 cells changed, 0
markers, 71 s), not on a design that missed timing.
