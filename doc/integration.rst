.. ==========================================================================
.. integration.rst  Notes for integrating mcdi into the transcoder
.. ==========================================================================

=========================================
Brevard-DEI slice: integration notes
=========================================

1. Block
========

``mcdi`` is delivered as a hard block routed on M1 to M7 of ASAP7, with its
GDS, LEF abstract, Liberty timing model for each corner, netlist, SPEF and the
SDC of each mode. The transcoder places four copies. Ports, stream formats and
registers are defined in the interface specification.

2. Clocks
=========

``axil_clk`` must be ``core_clk`` divided by two, with rising edges aligned at
the block's ports, because register values cross between the two domains
without synchronizers. The block's timing allows a skew of at most 20 ps
between the two clock ports, in either direction. That allowance is added to
the uncertainty of every path between the clocks (70 ps for setup, 28 ps for
hold), so the chip's clock tree must keep the two ports within 20 ps at every
corner. A larger skew needs a new sign-off of the block.

3. Resets
=========

Each reset may be asserted and released at any time relative to its clock.
The block synchronizes both edges, and its ready and valid outputs change
only at clock edges. The exact cycles are given in the interface
specification, section 3. After a core reset alone, the fabric may resume in
the middle of a tile job; the block discards input until each channel's next
field start, and the encoder must drop a partial block when it sees a block
marked ``restart``.

4. Test
=======

In ``test_mode`` the reset synchronizers are bypassed and every clock gate is
open. The scan chains are 16, each in one clock domain, from ``scan_in[i]``
to ``scan_out[i]``. Shift runs at 100 MHz on both clocks with ``scan_en``
high.

5. Power
========

The block's grid ends on M7. The chip's bumps land on the M7 straps, a 16 um
pad on a 50 um grid for each rail. Each pad must meet every M7 strap of its
rail under it along the whole 16 um overlap, with V7 cuts at least every
1 um of it, since the block's IR figure takes a feed point every 1 um of each
overlap. The static drop limit of 3% per rail is for the block's own grid from
those feed points.
The chip's share of the drop above M7 adds to it and must be budgeted at the
chip level.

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

6. Placement
============

The southwest 24 x 24 um of the block is kept free on every layer for the
chip's process monitor and thermal sensor. Fabric stream pins are on the
north edge, encoder stream pins on the east edge, AXI4-Lite and ``irq`` on the
west edge and test pins on the south edge.
