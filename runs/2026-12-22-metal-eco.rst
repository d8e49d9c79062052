.. ==========================================================================
.. 2026-12-22-metal-eco.rst  Release 1.3 ECO on release 1.2's spare cells
.. ==========================================================================

=====================================================
Run record: release 1.3 ECO on release 1.2's spares
=====================================================

1. Runs
=======

The ECO script ``eco/clear_taken.tcl`` was run on release 1.2's final
layout, rebuilt by ``make gds views`` at ``eee3aaa`` (the flow files of the
release commit ``8504e9f``). A second rebuild in another build folder gave
the same DEF and netlist byte for byte and a GDS that differed only in its
file header, so ``eco/release_1.2.sha256`` holds the DEF and netlist. The
script's trials ran by hand on that layout; the layouts from commit
``53f5852`` on were built by ``make metal-layout metal-views`` and judged
with ``signoff run signoff/mcdi_metal.toml --only ...``, each group with an
own output folder.

2. Change and clusters
======================

The change maps to 17 gates and 4 flip-flops by spare kind
(``eco/clear_taken_change.tcl``), and the repairs below add 4 buffers. Each
group of gates takes the cluster that needs the least wire to the nets it
reads and drives. The flip-flops of the event hold and the read-back gates
went to c33, near the loader's take and the read data register, the
register bits to c32, the irq register's gates to c23 beside it at the west
edge, and a relay buffer to c25, halfway between c32 and c23.

.. table:: Layouts of the ECO, route stage's extraction

   ============================= ======== ======= ====== ========= ======== =================
   Trial                         Spares   Nets    Upper  Hold (ps) Slew     Result
                                 used     routed  faults fast      (sign-
                                                                   off)
   ============================= ======== ======= ====== ========= ======== =================
   irq cut at its NOR2's input   21       46      5      \-        \-       the cut net and
   (first mapping)                                                          four tapped nets
                                                                            lost M5 wire
   irq cut at the register's D   22       48      0      4.2       353 ps   sign-off frozen,
   pin, taps on nets without                                                lvs, slack pass;
   upper wire                                                               electrical fails
   two hold buffers on the held  24       52      1      \-        \-       a neighbour's M5
   event                                                                    wire moved
   every other net dont_touch    24       50      0      27.1      \-       clean
   during the route
   relay buffer on the 130 um    25       52      0      27.7      passes   sign-off frozen,
   wire to the irq register                                                 electrical, slack
                                                                            and clocks pass
   ============================= ======== ======= ====== ========= ======== =================

The first mapping cut the irq register's term at its NOR2 input. That net
and four of the tapped nets had wire on M5, and the incremental route
removed it. The irq term was moved to the register's D pin, a short net on
M2 and M3 only, and each tapped signal takes the nearest net of its buffer
tree that has no wire on M5 or above. The port reset had no such net, so
its complement is used, which its tree holds on M2 to M4.

The held event's crossing into the register domain had 4.2 ps of hold
slack at the fast corner against 28 ps of uncertainty, and two spare
buffers pad it to 27.7 ps. With them the router moved a neighbour's M5
wire to make room, so every net outside the change is now held dont_touch
during the route, and nothing else moves. The sign-off's electrical check
found 353 ps of slew at SS on the irq register's AO22, at the end of a
130 um wire driven by a NOR2 (limit 320 ps); a spare buffer halfway along
the wire mends it.

3. Tapped nets
==============

The router routes every pin of a net whose pins change, and its
incremental session takes off the parts of such a net's wire that its new
global route leaves out. In the last layout 10 of the 17 tapped nets keep
every released shape and gain a branch alone. The other 7 have 1 to 20 of
their released M2 to M4 shapes routed again; none of them has wire on M5
or above, and the script compares every touched net's shapes on M5 and
above before and after (none changed). Three ways to route a branch alone
were tried and failed.

.. table:: Attempts at a branch-only route of a tapped net

   ================================================ ===============================================
   Attempt                                          Result
   ================================================ ===============================================
   The released wire made fixed shapes of the net   The router routed every pin of the net again
   itself, the new load added, detailed route alone  (137 new shapes on a clock leaf of 114)
   A branch net from the new loads to a pin on the   No access point for the net's own pins, shut
   nearest released M2 to M4 shape, the released     by the fixed shapes; with those shapes left
   wire held as its fixed shapes                     out, 172 minimum-area violations
   A branch net pinned on the kept wire, the tapped  243 wiring faults after the branch was
   net dont_touch, the branch appended after         appended, and three nets' M5 wire moved
   ================================================ ===============================================

The miss stands in ``signoff/pending`` as ``metal_tapped_nets``.

A fourth way was tried by hand on the same layout after the record run had
started, and is not in the flow. The change's own nets were routed first;
each tapped net then got a branch net from its new loads to a pin on the
end of its released M2 to M4 segment nearest them, routed with every other
net held dont_touch. The router still bent the tapped nets' wire where a
pin lay on it, so the branches were joined in the DEF to each tapped net's
wire as written in release 1.2's DEF, splitting a released segment where a
branch met it mid-way (4 splits). The joined DEF, read back, gave 0 wiring
faults and 0 violations in the router's check, and all 17 tapped nets kept
every released shape. The final database would have to be read from that
DEF and the record run made again, which this session had no time for.

4. Equivalence
==============

The project's equivalence job on the ECO netlist, with the used spares
kept and the unused ones left out, gave no answer: the search for the
partners of the four spare flip-flops, which keep their own names, used up
its share of the budget after 2,494 s. The same job with the four
flip-flops given their RTL registers' names in its input (``EQUIV_NAMES``,
``metal/edit/register_names.txt`` of the build) proved the netlist equal to
the patched RTL in about 70 s.

5. Not checked here
===================

The whole sign-off, the mutants, gatesim, power, IR drop, DRC and the RTL
comparison of the ECO layout are left to the record run
(``2026-12-22-release-1.3-record``).
