.. ==========================================================================
.. 2026-12-22-clock-tree-growth.rst  Clock tree growth after the scope fix
.. ==========================================================================

=================================================
Run record: clock tree growth after the scope fix
=================================================

1. Question
===========

Commit ``eab3e19`` gave each gated register slot a scope of its own, so
that the sign-off's RTL reader no longer takes the slots for a memory. It
was meant to move no logic, yet its layout had 125 more clock buffers (1,021
against 896, +14%) and 3.7% more routed wire than the layout of ``ec21e73``
that the record run of 2026-12-21 built. This record compares the two
builds: the synthesized netlists, the clock tree stage's databases, and
the placement and routing reports of the same flow.

The ``ec21e73`` figures come from that record run's build folder, the
``eab3e19`` figures from the flow build of that commit (run record
``2026-12-21-release-1.2-layout``, section 5). ``scripts/enable_cones.py``
read the two synthesized netlists and ``scripts/clock_tree_stats.py`` the two
clock tree stage DEFs; the other figures are the flow's own reports and
logs.

2. Netlists
===========

.. table:: Synthesized netlists

   ========================================= ============= =============
   Figure                                    ``ec21e73``   ``eab3e19``
   ========================================= ============= =============
   Cells                                     81,724        81,498
   Cell area                                 19,736.9 um2  19,727.9 um2
   Flip-flops                                21,539        21,539
   Clock gates                               113           113
   Flip-flops behind a gate                  17,398        17,398
   Gates whose flip-flop count differs       \-            0 of 113
   Gates whose enable depth differs          \-            38 of 113
   ========================================= ============= =============

Every gate has the same name and the same flip-flops in both netlists. The
logic around the slots was mapped differently (226 fewer cells; the
enable is one cell deeper at 21 gates, one cell shallower at 16 and two at
one), which is what the new register scopes changed: no group was split or
duplicated.

3. Clock trees
==============

.. table:: Clock tree stage

   ============================================== ============= =============
   Figure                                         ``ec21e73``   ``eab3e19``
   ============================================== ============= =============
   Clock buffers, all                             896           1,021
   ``core_clk`` tree above the gates: buffers     307           440
   of them branch buffers / leaf buffers          46 / 247      157 / 269
   its levels                                     7             8
   its sinks (flip-flops + gates)                 3,963 + 113   3,963 + 113
   its sinks' box, half perimeter                 359.2 um      371.8 um
   Trees under the 113 gates: buffers             567           556
   Gated group's box, mean half perimeter         81.4 um       70.0 um
   Gate to its group's centre, mean / largest     9.7 / 61.0 um 9.3 / 61.6 um
   ``axil_clk`` tree buffers (with root copies)   22            25
   Memory leaf copies                             14            14
   Tree's path depth (tree builder)               6 to 8        7 to 8
   Latency at SS, estimated wires                 358 to 374 ps 334 to 346 ps
   Clock wire, estimated                          46,775 um     48,053 um
   ============================================== ============= =============

All of the growth is in the ungated part of the ``core_clk`` tree: the tree
builder built it deeper, with one more buffer on its longest path (8
against 7) and two more branching levels in its buffer names, which hold 113
buffers (61 of them ``BUFx2`` to ``BUFx6f``, 40 ``BUFx12f``) that the
``ec21e73`` tree has not,
and 22 more leaf buffers for the same 4,076 sinks, whose box is 3.5% larger.
The gated trees lost 11 buffers, and each gate's group is more compact
than before (mean box 70.0 against 81.4 um) with its gate as close to it.
The deeper tree has 24 to 28 ps less latency, and costs power: the clock
network of the sign-off's power table, tree buffers and gates, was 6.00 mW
on the ``ec21e73`` layout and 7.04 mW in the record run of the main line's
layout (run record ``2026-12-22-release-1.2-record``), on the same
workload.

4. Placement and routing
========================

.. table:: Placement and routing

   ============================================== ============= =============
   Figure                                         ``ec21e73``   ``eab3e19``
   ============================================== ============= =============
   Placement, half-perimeter wire                 721,066 um    724,446 um
   Placement, global route demand                 1,412,533     1,432,072
   Route stage, global route wire                 1,060,093 um  1,094,327 um
   Route stage, global route usage                21.24%        22.00%
   Route stage, detailed route wire               844,131 um    875,460 um
   of it M2 / M3 / M4                             118,217 /     123,849 /
                                                  207,028 /     211,970 /
                                                  190,584 um    201,341 um
   of it M5 / M6 / M7                             152,812 /     152,917 /
                                                  113,479 /     123,958 /
                                                  62,008 um     61,422 um
   ============================================== ============= =============

The placement's own wire differs by 0.5% and its routing demand by 1.4%.
Both global routes needed extra iterations to clear their overflow, and the
``eab3e19`` one ended 3.2% longer; detailed routing kept that (+3.7%), most
of it on M4 and M6. The clock tree's wire accounts for about 1,300 um of the
31,329 um of growth.

5. Cause
========

No gated group was split, duplicated or placed apart from its gate. The
growth is the placement's: the new register scopes changed the synthesized
logic around the slots a little, the placer started from another netlist
and spread the ungated registers and gates over a slightly larger box, the
tree builder answered with a deeper ungated tree, and the
router with longer detours. Nothing in the flow or the RTL was changed for
it. The figures that are recorded and released are those of the layout that
the main line builds (run record ``2026-12-22-release-1.2-record``).
