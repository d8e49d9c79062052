.. ==========================================================================
.. 2026-12-20-ir-drop.rst  Static drop by layer and its fixes
.. ==========================================================================

=================================
Run record: static IR drop
=================================

1. Runs
=======

Sign-off 2 (layout of ``c21a176``) read 5.09% on VDD and 7.10% on VSS
against 3% per rail. Its drop files (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv`` and the current files) and ``power/instances.tsv``
were read, and the flow's own estimate (``flow/ir_estimate.tcl``, the
instance powers of that sign-off run taken by ``scripts/ir_layers.py``, the
typical supply of 0.7 V) was run on the same layout and on placed variants.
The estimate is no sign-off figure: it uses the flow's wire resistances. It
read 5.20% on VDD where sign-off read 5.09%, and 7.43% on VSS where sign-off
read 7.10%.

2. Power
========

The sign-off's power check gives 117.3 mW on the workload at TT. The table
below splits it by kind of instance, from ``power/instances.tsv``; the IR
analysis adds the specification's 2.5 mW to each SRAM, so every memory
draws 5.6 mW, about 8.0 mA.

.. table:: Power of sign-off 2 by kind of instance

   ============================ ========= ==========
   Kind                         Instances Power (mW)
   ============================ ========= ==========
   memories, Liberty power      14        43.45
   memories, 2.5 mW each        14        35.00
   flip-flops                   21,519    17.50
   clock tree and clock gates   1,390     9.77
   combinational logic          46,071    6.41
   buffers and inverters        25,729    4.87
   hold buffers                 8,278     0.30
   ============================ ========= ==========

The memories take 78.5 mW, two thirds of the total, in 14 spots of 16.7 um
by 21.6 or 42 um. Clock and sequential power together are 27.3 mW.

3. Where the drop builds up
===========================

Each row of the next table sets one layer's resistance to almost zero in the
estimate and gives the drop that is left, so the difference is the layer's
share. The layout is that of sign-off 2, with the VSS pads across the west
and south edges counted (section 4).

.. table:: Drop with one layer taken as ideal, estimate on the layout of c21a176

   ============== ========== ==========
   Ideal layer    VDD (%)    VSS (%)
   ============== ========== ==========
   none           5.20       3.64
   M7             2.04       1.31
   M6             1.22       1.29
   M5             3.42       2.15
   M4             4.80       3.31
   M1 and M2      3.33       2.57
   ============== ========== ==========

M6 and M7 carry most of the drop, and the memories' M4 pins and the M5
straps over them little. The worst points are all at the luma memories: on
VDD the east column (36.4 mV at ``u_ln2``), on VSS the west column (25.5 mV
at ``u_lp1``). The largest currents are 5.5 mA in one M7 piece and 3.1 mA in
one M6 piece, next to the feed points.

By hand, for ``u_ln2`` on VDD (8.0 mA): 196 V4 vias of two cuts (0.03 ohm,
0.2 mV), seven M5 straps of 0.12 um over the memory (0.4 mV), 35 V5 vias of
two cuts (0.17 ohm, 1.4 mV), five M6 straps of 0.288 um across it (about
0.5 mV) and 15 V6 arrays of 28 cuts (0.02 ohm). The memory's own connection
to the grid thus costs about 3 mV. The three VDD M7 straps over the memory
(x = 189.1, 195.0 and 200.8 um) have no pad: the nearest VDD pads are
centred at x = 175 um. The current therefore crosses 10 to 30 um of M6 to
reach the straps under those pads. The M6 mesh has 4.98 ohm a square for
each rail (0.38 ohm a square at 0.288 um every 3.776 um), so 17 um across a
band of the memory's 21.6 um height is 3.9 ohm, about 16 mV for 8 mA fed
along the way. Each pad then fed only two M7 straps at one point each, and
the spread from that point along a 0.544 um strap adds the rest. The
grid generator's failed-via report lists 12 core M5 to M6 vias on the M6
strap just below the two luma columns (y = 83.6 um), where the core's M5
straps end at the memories' halo; none lies in a memory's path.

4. Changes
==========

Each change was judged with the estimate at placement before the layout was
routed. The figures are for the worst point on the die.

.. table:: Changes and their estimated drop

   ============================================================================ ========== ==========
   Layout and feed points                                                       VDD (%)    VSS (%)
   ============================================================================ ========== ==========
   c21a176, feed points of sign-off 2                                           5.20       7.43
   VSS pads across the west and south edges counted                             5.20       3.64
   one point every 1 um along each strap under a pad                            3.93       2.11
   east luma column under the VDD bump column, one point a strap                3.35       3.53
   east column moved, points every 1 um (placed)                                2.16       2.06
   M6 and M7 straps 3 and 2 times wider, same share, points every 1 um (placed) 4.81       2.17
   memory grid with its own M6 and M7 straps, one point a strap (placed)        34.4       21.3
   ============================================================================ ========== ==========

The feed-point script started each rail's pads at the rail's origin, so the
VSS pads centred on x = 0 and y = 0, which reach 8 um into the die, were left
out. Counting them took VSS from 7.43% to 3.64%. The pad meets every strap of
its rail under it over its whole 16 um, so the feed points now lie every
1 um along that overlap instead of one at the pad's centre; the integration
notes state the V7 cuts that this needs. The east luma column now stands
14.58 um inside the core's east edge, under the VDD bump column at x =
175 um, with a channel of cells outside it; the VSS pads at x = 200 um still
overlap it. Together the two took the estimate to 2.16% on VDD and 2.06% on
VSS. Wider straps at the same track share left fewer M6 straps over each
memory and raised the drop, and a memory grid of its own on M6 and M7
replaced the core straps over the memories and cut them off from the grid;
neither was kept.

Gating the clocks of rarely loaded registers would lower the 27.3 mW of
clock and sequential power. It is an RTL change after the freeze and was
not made, because the floorplan change meets the limit in the estimate.

5. Sign-off of the new layout
=============================

A partial sign-off on the build ``mcdi4`` (record
``2026-12-21-signoff-partial``) read 2.03% on VDD, worst at ``u_lp2``
(14.2 mV), and 2.07% on VSS, worst at ``u_lp1`` (14.5 mV), against the
estimate's 2.17% and 2.09% on the same layout. The release run's figure is
given in its own record.
