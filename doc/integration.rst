.. ==========================================================================
.. integration.rst  Notes for integrating mcdi into the transcoder
.. ==========================================================================

=========================================
Brevard-DEI slice: integration notes
=========================================

1. Block
========

``mcdi`` is delivered as a hard block of 206.28 x 206.28 um, routed on M1 to
M7 of ASAP7, with its GDS, LEF abstract, Liberty timing model for the slow,
typical and fast corners, netlist, SPEF and the SDC of each mode. The
transcoder places four copies. Ports, stream formats and registers are
defined in the interface specification. Every figure below names the run
that gave it; the release run is the ``make signoff`` of the release commit
named in the README.

.. table:: Hand-off views

   ======================== ====================================================
   View                     Content
   ======================== ====================================================
   ``mcdi.gds``             layout, M1 to M7, SRAMs as the kit's abstracts
   ``mcdi.lef``             abstract: pins, obstructions on M1 to M7 and V0 to V6
   ``mcdi_slow.lib``        timing model at SS, 0.63 V, 100 C
   ``mcdi_typical.lib``     timing model at TT
   ``mcdi_fast.lib``        timing model at FF
   ``mcdi.v``               netlist of the final layout
   ``mcdi.spef``            extraction of the final layout, for every corner
   ``mcdi_func.sdc``        functional mode, as written by the timer
   ``mcdi_shift.sdc``       shift mode, as written by the timer
   ``mcdi_spares.txt``      spare cells with their cell and location
   ======================== ====================================================

The views are those that ``make views`` builds on the main line, release
1.4. Its ports, pins, pin order, outline, macros and power grid are those
of release 1.1, so its views replace those of earlier releases without a
change at the top level; the interface specification, section 1, lists
what each release changed. The views of earlier releases are built at the
commits that the README names for them.

2. Clocks
=========

``core_clk`` runs at 1.1 GHz (909 ps). ``axil_clk`` must be ``core_clk``
divided by two, with rising edges aligned at the block's ports, because
register values cross between the two domains without synchronizers. The
block's timing allows a skew of at most 20 ps between the two clock ports,
in either direction. That allowance is added to the uncertainty of every
path between the clocks (70 ps for setup, 28 ps for hold), so the chip's
clock tree must keep the two ports within 20 ps at every corner. A larger
skew needs a new sign-off of the block. Inside the block, the ``axil_clk``
tree is delayed by root buffers until its mean register arrival matches
that of ``core_clk`` at the slow corner.

3. Resets
=========

Each reset may be asserted and released at any time relative to its clock.
The block synchronizes both edges, and its ready and valid outputs change
only at clock edges. The exact cycles are given in the interface
specification, section 3. After a core reset alone, the fabric may resume in
the middle of a tile job; the block discards input until each channel's next
field start, and the encoder must drop a partial block when it sees a block
marked ``restart``.

The reset ports are constrained by a maximum delay of one clock period from
the port to the synchronizers, without clock latency. A Liberty model cannot
carry such a constraint: its setup arcs count the clock tree's latency. The
chip must therefore keep each reset's wire within one period of its clock,
with the SDC line of the block's constraints, rather than rely on the
model's reset arcs.

4. Test
=======

In ``test_mode`` the reset synchronizers are bypassed and every clock gate is
open. The scan chains are 16, each in one clock domain, from ``scan_in[i]``
to ``scan_out[i]``. Shift runs at 100 MHz on both clocks with ``scan_en``
high. The chains invert, since the scan flip-flop has only an inverted
output; the project's scan shift simulation gives the polarity of each.

.. table:: Scan chains

   ============ ========= ======= ========================
   Chains       Clock     Count   Flip-flops each
   ============ ========= ======= ========================
   0            axil_clk  1       179
   1 to 15      core_clk  15      1,427 or 1,428
   ============ ========= ======= ========================

The chains are stitched at placement, and the clock tree stage orders each
chain by clock-tree leaf, so its length and members stay as stitched while
the order changes. The final chain file is ``cts/scan_chains.txt`` of the
build. The lengths are those of the floorplan check in release 1.4's
release run (README, section 1).

The block holds 86 spare scan flip-flops, named ``spare_*``, which are on
no chain and whose clock, data, scan and enable pins are tied low. With
``test_mode`` high the memory clock gates are open as well, so the macros
see every shift clock.

4.1 Spare cells
---------------

The block has 43 clusters of spare cells on a 30 um grid over the core for
metal-only changes after tape-out, each of six inverters, six buffers, four
NAND2, four NOR2, two AOI22, two OAI22, two AO22 (a multiplexer with an
inverted select), two XOR2, two scan flip-flops and one tie-low cell
(specification, section 10.4); release 1.4 uses none of them. Every input is
on the cluster's tie-low net and every output is open. A cluster stands at
the nearest free spot within 15 um of its grid point, outside the macros'
halos and 10 um clear of their pin faces. ``mcdi_spares.txt`` lists each
spare instance with its cell, the lower-left corner of its placement in um
and its orientation. A change that uses a spare must cut its inputs from the
tie net, and a spare flip-flop joins neither a scan chain nor the clock tree
unless the change routes them.

5. Power
========

The block's grid ends on M7: M1 and M2 rails, M5 straps at 2.7 um, M6 and M7
straps at about 24% of their tracks, and the SRAMs joined at their M4 pins
by M5 straps every 2.16 um. The chip's bumps land on the M7 straps, a 16 um
pad on a 50 um grid for each rail. Each pad must meet every M7 strap of its
rail under it along the whole 16 um overlap. The reduced stack has no V7
(section 9), so the chip's redistribution or bump layer lands directly on
the M7 strap, with a contact at least every 1 um of the overlap, since the
block's IR figure takes a feed point every 1 um of each overlap.

The block's IR sign-off holds only for this registration of the block to the
chip's bump grid, measured from the die's lower-left corner:

* VDD pads centred at (25 + 50i, 25 + 50j) um,
* VSS pads centred at (50i, 50j) um,
* every pad that overlaps the die counted, those across the die's edge too
  (16 VDD and 25 VSS pads on the 206.28 um die; the VSS pad at the
  southwest corner lies over the keep-out and feeds nothing).

A placement of the block off this registration (a shift, a mirror or a
rotation that moves the pads relative to the straps) needs a new IR
sign-off of the block. ``scripts/power_sources.py`` derives the feed points
from the final DEF under this rule.

The static drop limit of 3% per rail is the block's own share, from the feed
points on M7 to its cells. The chip has no M8 or M9, and its bumps land
directly on the block's M7 straps. The drop in the bumps adds to the block's
share and must be budgeted at the chip level.

6. Pins
=======

The pins lie on M4 on the west and east edges and on M5 on the north and
south edges. The table gives each group with the span of its pin centres
along the edge, in um from the die's south or west edge, from the placed
database of the release run.

.. table:: Pins by edge

   ====== ============================ ===== ====== =================
   Edge   Ports                        Layer Count  Span (um)
   ====== ============================ ===== ====== =================
   north  ``s_axis_*``                 M5    143    2.0 to 204.2
   north  ``core_clk``                 M5    1      106.1
   north  ``core_rst_n``               M5    1      100.2
   east   ``m_axis_tdata``             M4    64     70.2 to 82.9
   east   other ``m_axis_*``           M4    11     180.3 to 181.3
   west   ``s_axil_*``, ``irq``        M4    107    26.0 to 204.0
   west   ``axil_clk``                 M4    1      82.8
   west   ``axil_rst_n``               M4    1      82.9
   south  ``test_mode``                M5    1      167.2
   south  ``scan_en``                  M5    1      167.3
   south  ``scan_in``, ``scan_out``    M5    32     167.4 to 204.2
   ====== ============================ ===== ====== =================

The west and east edges beside the luma memory columns (y = 83.24 to
180.28 um) carry no pins, since the memories' M4 obstructions reach the core
edge there. The encoder stream pins are therefore split on the east edge:
``m_axis_tdata`` lies below the LN column and the 11 other ``m_axis_*`` pins
lie above it, about 100 um from their data. The chip's route to the encoder
must reach both groups. The specification, section 6.2, gives the reason.

The pins are frozen from release 1.1 on, because the layout of release 1.1 is
an ECO that keeps the ports, the pins and their order. Any regrouping of the
encoder pins waits for a release that may move pins.

7. Keep-out
===========

The southwest 24 x 24 um of the block is kept free on every layer for the
chip's process monitor and thermal sensor: a placement blockage, and an
obstruction on M1 to M7 and V0 to V6 in the abstract.

8. Timing model
===============

The Liberty models are written one corner a session from the final layout
and its extraction, with the functional constraints less the driving cell,
which the writer would count into every arc. The project's views check
reads them into a top level of one block and compares every port arc with
the flat block's own timing of the same port: input setup and hold, and
clock to output, each with zero external delay and the same derates. The
tolerance is 2 ps, twice the largest difference seen, which comes from the
interpolation of the model's load tables. The chip must apply the same 5%
cell and net derates, because the model's clock-to-output arcs do not carry
them, and must repeat the false paths of the ``scan_out`` ports.

The SRAMs have a single typical view, which the block's timing uses at every
corner with a 10% derate (specification, section 7). Under the functional
constraints every port meets a flip-flop before any path that reaches a
macro, so no port arc of the models passes through one. The block's own
setup and hold on the paths through the macros, which the models take as
met, are estimates at the slow and the fast corner.

The SPEF is one extraction that serves all three corners: the kit's
extraction rules have a single corner, so the slow corner carries no
additional wire resistance and the fast corner no lower one.

9. Reduced stack
================

The layout uses the kit's technology with M8, M9, V7 and V8 removed. Nothing
else changes: the kit's V9 and Pad layers stay in the technology LEF, unused.
``flow/reduce_stack.py`` derives the reduced views at build time from the
kit's own files, and fails if the kit lacks any layer it expects or if a
removed layer is still named afterwards.

.. table:: Derived views

   ========================= ===================================================
   View                      Derivation
   ========================= ===================================================
   technology LEF            the kit's LEF less the four layers and every via
                             and via rule that uses them
   layer RC                  the kit's ``set_layer_rc`` lines less V7 and V8
   routing tracks            the kit's track definitions less M8 and M9
   GDS layer map and colours the kit's KLayout technology and layer properties
                             less the removed layers' GDS numbers
   ========================= ===================================================

The kit's DRC and LVS decks are used unchanged by the sign-off: their rules
for the removed layers find no shapes. The build checks the reduction in
three places: ``make check-fail`` shows that reducing the reduced LEF again
fails, the floorplan check holds the routing layers to M1 to M7, and the GDS
check finds no shape on a removed layer.

10. Not signed off
==================

The README's status section lists every open item of the release run.

The sign-off's DRC check judges only the windows that the kit's deck
samples. In release 1.4's release run it judged 89 of the die's 441 windows,
about a fifth of the die, and found no violation there (run record
``2026-12-24-release-1.4``). The rest of the block is not judged by its own
sign-off and is left to the chip's own DRC, which must cover the whole block
once it is placed in the chip.

11. Release 1.3
===============

This section holds for release 1.3 alone, the metal-only ECO that commit
``95dbcfb`` builds; it is not signed off. Release 1.4 carries the same
interrupt in its own RTL and layout, uses no spare cell, and keeps the
chains of section 4.

Release 1.3 adds the interrupt cause CLEAR_TAKEN, bit 3 of IRQ_STATUS
(0x020) and IRQ_ENABLE (0x024), set when a job takes a held CAD_CLEAR
request (interface specification, sections 6.4 and 6.6). No port, pin, other
field or timing of an existing output changes, so the views replace those of
release 1.2 without a change at the top level. Software that leaves
IRQ_ENABLE[3] at 0 sees ``irq`` as before.

The change is made on release 1.2's final layout with its spare cells alone.
No cell is added, removed, moved or resized, fill included, and M5 to M7 and
their vias are unchanged, so only the masks listed below are made again.
The list is the mask order of the hand-off, written by
``scripts/mask_layers.py`` from a layer-by-layer comparison of release
1.2's and release 1.3's GDS in the record run's own checks (run record
``2026-12-22-release-1.3-record``), with the count of differing shapes on
each; V4 and every layer above it, and every layer inside the cells, are
unchanged.

.. table:: Masks that release 1.3 changes

   ======== ===================================================
   Mask     Content
   ======== ===================================================
   M1       pads of the changed V1 vias (191 shapes)
   V1       vias from the cells' pins to M2 (191 shapes)
   M2       wires of the new, cut and tapped nets (216 shapes)
   V2       vias from M2 to M3 (270 shapes)
   M3       wires of the new, cut and tapped nets (242 shapes)
   V3       vias from M3 to M4 (227 shapes)
   M4       wires of the new, cut and tapped nets (128 shapes)
   ======== ===================================================

The four new flip-flops are spare scan flip-flops on chains. The chain file
of release 1.3 is ``metal/edit/scan_chains.txt`` of the build, and the chain
lengths are given below against release 1.2.

.. table:: Scan chains of release 1.3

   ============ ========= ======================== ========================
   Chains       Clock     Release 1.2 (flip-flops) Release 1.3 (flip-flops)
   ============ ========= ======================== ========================
   0            axil_clk  176                      178
   5            core_clk  1,424                    1,425
   9            core_clk  1,423                    1,424
   other 13     core_clk  1,424                    1,424
   ============ ========= ======================== ========================

The change uses 25 spares in four clusters. The spares left for the next
change are those of release 1.2 less the ones in the table below, which
lists what is left in each cluster that the change uses; every other
cluster is complete, and every unused spare is still marked dont_touch.

.. table:: Spares left in the clusters that release 1.3 uses

   ======= ====== ====== ======= ====== ======= ======= ====== ====== ======
   Cluster INVx2  BUFx2  NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 SDFHx1
   ======= ====== ====== ======= ====== ======= ======= ====== ====== ======
   c23     6      6      4       4      2       2       0      2      2
   c25     6      5      4       4      2       2       2      2      2
   c32     6      4      4       0      1       2       1      2      0
   c33     3      6      2       1      2       2       0      2      0
   ======= ====== ====== ======= ====== ======= ======= ====== ====== ======
