.. ==========================================================================
.. 2026-12-20-hold.rst  Hold buffers by class and scan order
.. ==========================================================================

==========================================
Run record: hold repair and scan order
==========================================

1. Runs
=======

The clock tree and route stages were run on one placed database (the
placement with the east luma column moved, commit ``21703e8``) in three
variants, four threads each, and then once in the full build ``mcdi4`` of
commit ``73df40a``. The clock tree stage now writes
``reports/cts_hold_classes.rpt``: every register and memory input under the
15 ps repair margin before hold repair, worst over the slow and fast
corners, by class.

2. Hold endpoints before repair
===============================

The table gives the classes of the stock flow, with the chains stitched by
location at placement. Of 65,585 timed register and memory inputs, 7,376
were under the margin.

.. table:: Endpoints under 15 ps before hold repair, chains by location

   ============ ========= ====== ======= ======== ========= =========
   Class        Endpoints < 0    0 to 5  5 to 10  10 to 15  Worst ps
   ============ ========= ====== ======= ======== ========= =========
   scan (SI)    6,594     810    1,206   2,384    2,194     -49.2
   memory       2         0      0       0        2         13.4
   reset sync   0         0      0       0        0         \-
   functional   780       189    51      123      417       -23.8
   ============ ========= ====== ======= ======== ========= =========

Nine in ten were scan inputs. A scan path runs from one flip-flop's output
straight to the next one's SI pin, with no logic, so its hold slack is the
clock-to-output delay less the hold time, the 8 ps uncertainty, the derates
and the skew between the two flip-flops' clocks. The chains were stitched
by location before the clock tree existed, so 10,728 of the 21,515 scan hops
changed leaf, and each such hop saw up to the tree's 34.5 ps of skew. The
memory inputs and the reset synchronizers needed no repair; the functional
endpoints are short register-to-register paths across leaves.

3. Fix
======

The clock tree stage now orders each chain by clock leaf once the tree is
built (``flow/scan_reorder.tcl``): the flip-flops of one leaf follow each
other, the leaves follow a short path from the chain's scan input to its
scan output, and each chain keeps its members, domain, ports and length.
Leaf changes fell to 1,834, the least that the leaves allow, while the scan
wiring grew from 32.0 mm to 39.9 mm. The chain file of that stage is the one
that the final netlist's scan simulation reads.

.. table:: Endpoints under 15 ps before hold repair, chains by clock leaf

   ============ ========= ====== ======= ======== ========= =========
   Class        Endpoints < 0    0 to 5  5 to 10  10 to 15  Worst ps
   ============ ========= ====== ======= ======== ========= =========
   scan (SI)    1,125     113    142     343      527       -57.0
   memory       1         0      0       0        1         13.2
   reset sync   0         0      0       0        0         \-
   functional   706       191    48      115      352       -23.8
   ============ ========= ====== ======= ======== ========= =========

The worst scan endpoint is now the path from ``scan_in[9]`` to its chain's
first flip-flop, which sits on a late leaf.

The clock tree's skew was left at its bound (``-max_skew 30``, 34.5 ps
measured at SS): it holds the port registers within 30 ps of the mean
arrival. A smaller repair margin at the clock tree stage was tried (5 ps in
place of 15): it saved 2,000 buffers but left the routed slow-corner hold at
+0.8 ps, with nothing for the difference from sign-off's extraction, so the
margins stay at 15 ps at the clock tree and 10 ps after global routing.

.. table:: Hold buffers and slack, same placement

   ================================ ======= ======= ========= ========== ==========
   Variant                          Tree    Route   Total     Hold, FF   Skew, SS
   ================================ ======= ======= ========= ========== ==========
   c21a176 build (other placement)  6,734   1,547   8,281     +6.1 (1)   32.6 ps
   chains by location, margin 15    8,118   1,629   9,747     +4.0       34.9 ps
   chains by location, margin 5     5,062   2,636   7,698     +4.8       34.9 ps
   chains by clock leaf, margin 15  2,089   1,521   3,610     +4.2       34.5 ps
   ================================ ======= ======= ========= ========== ==========

(1) sign-off 2's figure; the other hold figures are the route stage's on
its extraction.

4. Not checked
==============

The hold slack of the reordered layout at sign-off comes from the release
run and is given in its record. The shift-mode hold is judged by sign-off,
whose shift mode holds ``scan_en`` at 1; the flow repairs with ``scan_en``
free, so both paths of each scan flip-flop are repaired.
