.. ==========================================================================
.. 2026-12-21-eco-layout.rst  Cadence clear ECO on the release 1.0 layout
.. ==========================================================================

==============================================
Run record: cadence clear ECO on the layout
==============================================

1. Runs
=======

The ECO stages (``eco/cad_clear.tcl``, the release's repair round and
finish) were run five times on the release 1.0 database, eight threads
each, while the scripts were written. The first four ran scripts that were
not yet committed; the last is commit ``36b5f97``. Each was judged on the
flow's own extraction and, from the second on, with the sign-off's
``frozen`` check (``--only frozen``) against the release 1.0 DEF.

2. Late taps and gates built for area
=====================================

The first run tapped the job's channel and ``field_start`` at the D pins of
the loader's ``job_channel`` and ``job_left_edge`` registers, and mapped the
gate module for area, with no timing. After one repair round the slow corner
missed by 274.7 ps on the request bit of the job queue:

.. code-block:: text

   u_stream_in.in_user[1]$_DFFE_PP_/CLK          372.2
   u_loader._20103_/Y (AO32x1, fanout 13)        939.3
   eco_cad_clear__143_ .. __158_ (8 gates)      1449.0
   u_loader.u_job_queue.clear_entries[0]/D  slack -274.7

The channel reaches the D pins of ``job_channel`` only at the end of the
loader's acceptance logic. The loader's stream register
(``u_stream_in.in_dest``, ``in_user[1]``) holds the same values at a push, so
the taps moved there, and the module is now mapped against the arrival of
each input in the released layout (``eco/cad_clear_logic.sdc``). The write
pointer's D net, which gives the push, was then the latest input; with an
arrival of 700 ps the path from it to a request flip-flop takes four gates,
82 ps by synthesis's estimate, against 146 ps before.

3. Released cells moved by the repair round
===========================================

The second run met timing after two repair rounds (setup +4.8 ps, hold from
-0.4 to +8.2 ps), but ``frozen`` found 157 released cells moved, among them
``clkbuf_6_15__f_core_clk`` by 0.216 um and hold buffers by up to 0.2 um,
and 1,046 nets routed again. Between the first and second round 1,562
components had moved, most of them fill, around the one hold buffer that
the second round inserted. The ECO had taken fill out only within a few
microns of each new cell, and the repair round, which the release runs
before fill, made room for its buffer by pushing fill and cells aside. Its
legalisation also locked only cells in the PLACED state, not the clock
tree and hold buffers (FIRM).

Fill is now taken out of the whole layout before the change and put back
by the finish stage, and the repair round locks FIRM cells as well
(``flow/eco.tcl``; release 1.0 rebuilds byte-identical, as its round
changes nothing). The largest move of a new cell from the centre of its
pins fell from 40.5 um (32 cells moved over 12 rows) to 7.3 um.

4. Removed cells
================

The third run moved no released cell, but ``frozen`` still failed its
``placement`` item on two removed cells, the gates of the old next state of
``job_mode_force[0]``, which the module had replaced whole. The module now
adds one gate at that D pin, as it does for the other changed next states,
and no cell is removed.

5. Result
=========

The table compares the runs. Timing is the flow's, after the last repair
round, at the slow corner for setup and the fast corner for hold. The
first run's cell and net counts are its edit stage's, as ``frozen`` was not
run on it; the others are ``frozen``'s.

.. table:: ECO runs

   ============ ===== ====== ======= ===== ====== ====== =========== =======
   Run          Added Moved  Removed Nets  Setup  Hold   Largest     Rounds
                                                  (ps)   move (um)
   ============ ===== ====== ======= ===== ====== ====== =========== =======
   first        219   \-     2       408   -274.7 +2.7   40.5        1, failed
   second       223   155    2       1,046 +4.8   +8.2   25.0        2
   last         219   0      0       480   +5.5   +0.9   7.3         1
   ============ ===== ====== ======= ===== ====== ====== =========== =======

In the last run the edit stage added 215 cells (195 gates and 20
flip-flops) and routed 393 nets again with no router marker; one repair
round added or resized 12 cells (four new) and left no fault. The frozen
check gave ``cells_added`` 219, ``cells_removed`` 0, ``cells_resized`` 4,
``cells_moved`` 0 and ``nets_rerouted`` 480, with ports, pins, pin order,
outline and placement unchanged. On the same layout the project's own
checks passed: equivalence of the ECO netlist with the patched RTL
(equivalence check, ``EQUIVALENT``), the scan shift through all 16 chains (14 core
chains of 1,424 flip-flops, chain 10 of 1,423), reset X on ten control
outputs, and the SLVT share (7,495 of 98,588 standard cells, 7.60%).

In the last run the new flip-flops joined six leaves of the core tree, all
with only buffers above them. The request flip-flops sit together beside
the loader, so 15 of them joined ``clknet_leaf_177_core_clk``, which went
from 21 to 36 sinks, its worst sink slew from 23.5 to 37.0 ps and its late
arrival from 365.3-365.9 to 373.0-374.1 ps. The other five leaves took one
flip-flop each and moved by at most 2 ps (the edit report lists every leaf
before and after).

The hold margin of +0.9 ps is on the path from ``scan_in[14]`` to the first
flip-flop of its chain, a released path, which had +4.2 ps on the release
layout with the same extraction rules. Its input delay follows the clock
arrival that the port budget takes as reference, 181.6 ps on the release
layout and 180.5 ps on the ECO layout.
