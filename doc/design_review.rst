.. ==========================================================================
.. design_review.rst  Review findings on the slice plan and their cover
.. ==========================================================================

=======================================
Brevard-DEI slice: design review record
=======================================

1. Scope
========

The plan was reviewed before design work, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added the cases S1 to S5. Each finding
below names its failing case, its severity, the fix that the specification
now carries, and the bench run or layout run that covers it. Run names are
those of the testbench (``+test=NAME``) and of the run records.

2. Findings
===========

The findings and their cover are listed in the table below.

.. table:: Review findings

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   R1   The 16 x 16 reference holds block n+1 while    blocks the   A 4 x 8 sub-block pair reference, reloaded     texture, edges, workload
        block n is refined, so bands 1 to 3 matched    function     from the next-field window in tile mode
        the wrong block
   R2   2:2 pulldown has no phase in the same-parity   blocks 2:2   Two comb sums per block (current lines         cadence22, cadence32
        sum, so it cannot lock                         lock         against the previous and the next field)
   R3   Tile start and the 12-line row left the        blocks a     Priming phases gated by the previous job's     workload
        output idle, 259 to 261 cycles per block       target       releases, 192-cycle slots in the last row
   R4   A four-read chroma fetch registered its last   blocks a     Median, scaling and mode select in one         assertions in the engine and
        data in cycle 9                                requirement  stage, strict read priority                    blender, every run
   R5   A bottom current field lost line 16k-1         degrades     18 current-field rows, 16k-1 to 16k+16         edges
   R6   A two-stage synchronous reset let handshakes   blocks the   Exact reset timing at the ports (see S2)       reset_core, reset_axil
        complete with the reset pin low                reset tests
   R7   Window rows and columns outside the field      degrades     The loader fills them with the edge pixel      edges, gate-level runs
        held stale data                                             or line
   R8   The 150 x 150 um outline gave 59% utilization  blocks the   Outline from the first synthesis count at 50%  floorplan check in CI
                                                       50% start
   R9   The cell estimate left out storage and hold    degrades     Storage counted per unit, 8-beat skid buffer   first synthesis record
        buffers
   R10  A three-level minimum over 8 columns is about  degrades     Running minimum per column, final select over  placement record
        870 ps at SS                                                four values
   S1   Priming overwrote replicated rows 540 to 547   blocks the   Priming writes a column range only after the   edges (last block row,
        that the last block row still reads            function     last-row block using it has released it; the   vectors at +8)
                                                                    last row's search sums in-field rows only
   S2   An asynchronously dropped ready or valid       blocks       Both reset edges synchronized; ready and       reset_core, reset_axil
        could upset a running neighbour                integration  valid drop at a clock edge (E3), the logic
                                                                    behind them resets one cycle later (E4)
   S3   No skew allowance between the two clock        degrades     A port-to-port skew allowance added to the     func timing at every corner
        ports, with registers crossing directly                     uncertainty between the clocks, stated in the
                                                                    integration notes
   S4   Restart of the streams after a core reset      blocks       Every channel discards input until its next    reset_core
        alone was undefined                            integration  field start, the first block is marked
                                                                    restart
   S5   A one-cycle core event can fall between two    blocks the   Every core event is held for two core cycles   irq
        axil_clk edges and be lost                     interrupt
   ==== ============================================== ============ ============================================== ==============================

3. Review of release 1.1
========================

The plan of release 1.1, the cadence clear as an ECO on the release 1.0
layout (specification, section 9), was reviewed against the released
cadence, reset, register and meeting-case sections. The findings E1 to E5
and their cover are listed in the table below.

.. table:: Review findings of release 1.1

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   E1   A clear applied at the take acts while the     blocks the   The request is taken with the configuration,   clear_lock32, clear_lock22
        loader primes field N+1 during the last two    function     carried with the job and applied when its
        block rows of field N, and field N's update                 first block reaches the cadence detector
        then fills the cleared histories
   E2   Clearing SYNCED would discard tiles 1 to 29    blocks the   SYNCED is not cleared                          clear_lock32, clear_lock22
        of the field after the clear                   function
   E3   New core flip-flops under a cadence-context    blocks a     New flip-flops join only leaves with buffers   ECO sign-off equiv and
        clock gate lose the two-cycle request, and     target       alone above them; the leaf's load, slew and    gatesim, clock leaves of the
        equivalence fails                                           arrival are reported before and after          ECO layout report
   E4   All new flip-flops on the nearest chain        blocks a     Each new flip-flop joins the shortest core     scan shift of the ECO netlist,
        unbalance the scan chains                      target       chain, so the chains stay within one           chain lengths of the ECO report
   E5   A write seen on two core edges could be        degrades     The take reads only the held flip-flop and     clear_edges, clear_idle
        taken and set again, two clears from one                    wins over a set in the same cycle
        write
   ==== ============================================== ============ ============================================== ==============================

4. Review of release 1.2
========================

The plan of release 1.2, power recovery in a new base with spare cells
(specification, section 10), was reviewed against the release 1.1 power
figure, the memory views and the scan and equivalence checks. The findings
P1 to P5 and the test or run that covers each are listed in the table below.

.. table:: Review findings of release 1.2

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   P1   The memories take 43.4 mW of release 1.1's     blocks a     Each macro's clock pin is gated in its         Power split of release 1.1 and
        figure, 41.4 mW of it clock-pin energy that    target       wrapper by the chip-enable request, hung on    of the release run; hold at FF
        the views charge whatever the enable, so                    the register leaf in place of the macro pin;   on the memory inputs in the
        register gating, data gating and leakage                    hold at the memory inputs repaired again       sign-off's slack; workload run
        reach only 109 to 112 mW                                                                                   (8-cycle read path) in bench
   P2   Spare flip-flops outside the chains fail the   blocks a     One name prefix, ``spare_``; the scan check    Scan check and equivalence on
        project's scan check, and the equivalence job  target       and the equivalence job leave it out and       the placed and final netlists;
        ignores only tap, fill and decap cells                      report the spare count                         ``tests/layout/flop_off_chain``
                                                                                                                   in ``make check-fail``
   P3   Gates inferred by synthesis with test enable   blocks a     Gates written in the RTL through               Equivalence of the final
        ``test_mode`` differ from the RTL when         target       ``mcdi_clock_gate``, test enable               netlist; scan shift through
        ``test_mode`` is 1, or break the chains when                ``test_mode``; the comparison holds            every chain of the final
        it is tied low                                              ``test_mode`` at 0                             netlist
   P4   Changes judged after placement, before the     degrades     Each change measured on the clock tree         Run record
        tree and the gates' own power exist                         stage's database with the workload's           ``2026-12-21-power-breakdown``
                                                                    activity at TT, calibrated once                and the release 1.2 record
   P5   Size recovery on the routed database moves     degrades     Only swaps between flavours of one footprint   Sign-off routing and LVS of the
        pins off their wires; cells leak about                      after routing; sizing before routing           final layout
        0.3 mW at TT
   ==== ============================================== ============ ============================================== ==============================

5. Review of the release 1.2 sign-off
=====================================

The sign-off of release 1.2 was reviewed against the layout that the main
line builds, the targets that record and release it, and the scan and run
figures. The findings Q1 to Q5 and the test or run that covers each are
listed in the table below.

.. table:: Review findings of the release 1.2 sign-off

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   Q1   The register-scope fix, meant to move no       degrades     Netlists, trees and routes of both commits     Run record
        logic, gave 125 more clock buffers (+14%)                   compared: every gate keeps its flip-flops,     ``2026-12-22-clock-tree-growth``
        and 3.7% more wire; a split or displaced                    the gated groups are tighter, and the growth
        gate group would cost power and skew                        is the ungated tree's and the router's on a
                                                                    new placement; no change
   Q2   The record run lacked the own checks of the    degrades     ``make signoff-record`` runs the same own      Record run of release 1.2, run
        release run, so it did not rehearse it                      checks as ``make signoff`` and differs only    record
                                                                    in ``--record`` in place of the comparison     ``2026-12-22-release-1.2-record``
   Q3   The release target did not hold the release    blocks a     ``make signoff`` runs the sign-off with        Release run of release 1.2
        bars, so an open item could pass as signed     target       ``--release``; the sign-off refuses it beside  (run record
        off                                                         ``--record``, so the record run has no         ``2026-12-22-release-1.2``)
                                                                    release bars
   Q4   Every clock gate's test enable is              degrades     Stated in the specification, section 5, with   ``scripts/enable_cones.py`` on
        ``test_mode``, 1 in capture, so the enable                  the gates, flip-flops and cone depths, and     the synthesized netlist (run
        cones of 113 gates are untestable by scan                   what a test enable on ``scan_en`` would        record
                                                                    change; no RTL change in this release          ``2026-12-22-release-1.2-record``)
   Q5   A whole sign-off takes hours and most of the   degrades     Each check's elapsed time and peak memory      ``scripts/memory_sampler.py``
        memory, and its need was an estimate                        recorded in the record run; the README         during the record run
                                                                    states the measured need
   ==== ============================================== ============ ============================================== ==============================

6. Review of the release 1.3 plan
=================================

The plan of release 1.3, the taken-clear interrupt as a metal-only ECO on
release 1.2's spare cells, was reviewed against the customer's requirements,
the released RTL, the testbench and its clear cases, the scan stitch, the
spare and ECO stages and the sign-off's frozen check. The findings M1 to M7
and the test or run that covers each are listed in the table below.

.. table:: Review findings of the release 1.3 plan

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   M1   The six released clear cases take a held       blocks a     The test patch carries the masks 0xF,          The mcdi-metal sign-off's
        request and expect IRQ_STATUS 0x5, and the     target       CLEAR_TAKEN in the reference model and bit 3   bench on the patched copy
        registers run expects the masks 0x7, so                     in the clear cases' expected IRQ_STATUS; every (``make metal-signoff-ci``,
        "every released case passes unchanged"                      other case, and the stream outputs and other   16 of 16) and its gatesim on
        cannot hold                                                 registers of the clear cases, are unchanged    the ECO netlist (record run)
   M2   Two core flip-flops in the chains nearest the  blocks a     The first new core flip-flop joins the 1,423   ``check_floorplan.py`` (scan)
        loader give 1,425, 1,425 and 1,423, and the    target       chain (chain 9), the second another core       and the scan shift through
        register domain has one chain                               chain (chain 5); the register chain grows      every chain of the ECO
                                                                    from 176 to 178; the ECO writes the chain      netlist, in ``make
                                                                    list                                           metal-own-checks``
   M3   Joining a flip-flop to a leaf and routing      blocks a     Taps only on nets of a signal's tree with no   The mcdi-metal sign-off's
        the leaf again on M2 to M4 removes its M5                   wire on M5 and above; every net outside the    frozen check (layers M5 to
        shapes, and the frozen check fails                          change held dont_touch during its route; the   M7) and ``mask_layers.py``;
                                                                    script compares every touched net's shapes on  7 of 17 tapped nets still
                                                                    M5 and above (none changed)                    have part of their M2 to M4
                                                                                                                   wire routed again (pending)
   M4   A take at E3 of a core reset's assertion is    degrades     The specification leaves the outcome of a      Bench run
        held for one core cycle only, so its capture                take at E1 to E3 free; the bench places its    ``errors,taken_resets``
        depends on the phase of ``axil_clk``                        takes outside those edges
   M5   Release 1.2 marks every spare cell and spare   blocks the   The ECO clears dont_touch on the spares it     ``check_spares.py`` with the
        net dont_touch, so rewiring a spare is         function     uses and the tie nets they leave, and keeps it ECO database's dont_touch
        refused                                                     on every unused spare                          list; the mcdi-metal frozen
                                                                                                                   and equiv checks
   M6   Two takes are at least 876 core cycles         degrades     The specification states the spacing; a W1C at Bench run ``edges,clear_taken``
        apart, so the merge of the new hold is                      each ``axil_clk`` phase of a hold replaces the and the hand-made mutants
        never exercised and its mutant survives                     merge case; the merge mutant is argued         (``make metal-mutants``)
                                                                    equivalent
   M7   A spare flip-flop two rows from its leaf's M4  blocks a     The new clock stubs run on M2 to M4, below the The ECO's leaf report
        wire needs M5 (frozen) or M3 (below the        target       flow's clock layers; the leaf's slew, fanout   (``eco_leaves.rpt``) and the
        flow's clock layers)                                        and skew are reported before and after         sign-off's clocks and slack
                                                                                                                   on the ECO layout
   ==== ============================================== ============ ============================================== ==============================

7. Defects of release 1.3
=========================

Three defects of release 1.3 were shown at the ports after its record run.
All three are mended in the RTL of release 1.4 (specification, section 12),
and each is listed in the table below with the test that covers it.

.. table:: Defects of release 1.3

   ==== ============================================== ============ ============================================== ==============================
   ID   Failing case                                   Severity     Fix                                            Covered by
   ==== ============================================== ============ ============================================== ==============================
   D1   With LOCK_N below 4, 3:2 film from an empty    blocks the   A field count per channel holds the 3:2 test   Bench run
        history locks on history bits that read 0      function     off until five fields are recorded since the   ``config,clear_idle,film_start``
        after a reset or a clear, and a field is                    reset or the clear (specification, section     (cases ``film_start``,
        woven with a field of another film frame                    3.8)                                           ``film_start2``,
                                                                                                                   ``film_start3``)
   D2   A write that meets a register reset's          blocks the   A write is marked performed until its B        Bench run
        assertion is performed again in the cycle      function     handshake, not by ``s_axil_bvalid``            ``reset_axil,reset_writes``
        from E3 to E4, so one CAD_CLEAR write gives                 (interface specification, section 3.1)         (case ``reset_writes``)
        two clears and CLEAR_PENDING reads 1 after
        the job
   D3   With LOCK_N 1 to 3, 3:2 film locks 2:2 on the  blocks the   The 2:2 test needs the full field count and no Bench run
        decisive fields around its two-field frame     function     still field among the newest five, and under a ``config,clear_idle,film_start``
        after a reset or a clear, and its still                     2:2 lock a field that is not decisive leaves   (cases ``film_phase1`` to
        middle field leaves weave next, so a frame's                interpolation (specification, section 3.8)     ``film_phase3``)
        third field is woven with the next frame's
        first
   ==== ============================================== ============ ============================================== ==============================
