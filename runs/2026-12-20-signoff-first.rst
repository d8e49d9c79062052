.. ==========================================================================
.. 2026-12-20-signoff-first.rst  First whole sign-off of the routed block
.. ==========================================================================

=============================================
Run record: first whole sign-off (sign-off 1)
=============================================

1. Run
======

``signoff run signoff/mcdi.toml -j 4`` on the layout that ``make gds views``
built from the frozen RTL (commit ``4baed4b``, synthesis 85,699 cells), in
both modes at SS, TT and FF. It took 96 minutes, while other runs shared the
machine.

2. Result
=========

The verdict was SIGNOFF FAIL, with 23 checks passed. The checks that passed
and failed are listed below.

.. table:: Checks of sign-off 1

   ======= ================================================================================
   Verdict Checks
   ======= ================================================================================
   pass    lock, design, bench (16 items), coverage, mutants, gatesim (24 items), size,
           equiv (6 items), placement, macros, grid, routing (0 violations), power, lvs (7
           items), drc (3 items, on sampled windows whose count this record does not
           give), corners, parasitics, slack (36 items), clocks (16 items), sdc,
           constrained, exceptions, goals
   fail    structure: 13 unread inputs and 4 constant outputs not listed
   fail    crossings: 3,892 unlisted crossings, core_rst_n reaching 3,300 core flip-flops
   fail    rtl: the RTL reader was killed (signal 9)
   fail    electrical: 1 pin at 321.5 ps against 320 ps
   fail    ir: 6.39% on VDD, 11.56% on VSS against 3%
   fail    record: no runs/signoff.csv yet
   ======= ================================================================================

The main figures printed by the run were these:

.. code-block:: text

   figures: bench_cycles=23017 bench_cycles_per_block=256 synth_cells=85685
   die_area_um2=42551 core_area_um2=40788 cell_area_um2=16445
   wire_length_um=8.3356e+05 power_mw=116.71 period_ns=0.909
   setup_slack_ns=0.033748 hold_slack_ns=0.00937
   fail slew/func/SS: 1 pins over; worst u_engine.u_reference.u_pair_gate.u_icg/SE
        0.3215 ns (at most 0.32)
   fail drop/VDD: 6.3943 % (at most 3), 44.8 mV at u_ln2.u_macro (195.74, 142.56)
   fail drop/VSS: 11.559 % (at most 3), 80.9 mV at u_ln2.u_macro (195.74, 142.176)

3. Diagnosis and fixes
======================

The unread inputs (address bits 1 and 0, the top byte of a fabric beat and
its reserved marker bit) and the constant outputs (the OKAY responses) are
what the interface specification defines; they are now listed with that
reason. The crossing check traced the core reset pin through AO222 gates into
which synthesis had merged the synchronizer's test bypass, keeping the pin
as a redundant consensus input that case analysis on ``test_mode`` cannot
cut. The bypass is now built of kept kit cells (commit ``ec1aa59``), and the
clocks' fixed phase and both reset schemes are listed. The slew miss is on
the ``test_mode`` net to a clock gate; the route stage now repairs slew with
a 10% margin. The worst drop sits under the east luma memories, 40 um from
the nearest VSS feed point, because the feed-point script left out the pads
that straddle the die edge. The pads now count, the M5 straps stand at half
the pitch and the M6 and M7 straps use 24% of their tracks. The RTL reader
died while three other runs shared the machine's memory, so the rtl check
gave no result.

Sign-off 2 (record ``2026-12-20-signoff-second``) judges these fixes.
