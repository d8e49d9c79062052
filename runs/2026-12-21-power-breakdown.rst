.. ==========================================================================
.. 2026-12-21-power-breakdown.rst  Release 1.1 power split and calibration
.. ==========================================================================

====================================================
Run record: release 1.1 power split and calibration
====================================================

1. Split of the signed-off figure
=================================

The sign-off of release 1.1 (run record ``2026-12-21-release-1.1``) gave
116.91 mW on the whole ``workload`` run at TT: 35.00 mW of fixed allowance
(2.5 mW for each of the 14 SRAMs) and 81.91 mW from the power table that its
power check writes, one row an instance. ``scripts/power_split.py`` splits
that table by group and by unit, with the clock network taken from the
nets that the final DEF marks as clock nets (their buffer and inverter
drivers) and the clock gates. The table below gives the groups.

.. table:: Release 1.1 power by group, sign-off table

   ====================== ======== ======= =================================
   Group                  mW       Share   Content
   ====================== ======== ======= =================================
   Memories               41.64    50.8%   14 macros, dynamic
   Clock network          9.43     11.5%   1,404 tree buffers, 55 clock gates
   Registers              17.51    21.4%   21,539 flip-flops
   Combinational          11.42    13.9%   logic, repair and hold buffers
   Leakage                1.91     2.3%    1.82 mW of it in the macros
   SRAM allowance         35.00            fixed, 14 x 2.5 mW
   Total                  116.91
   ====================== ======== ======= =================================

The memories' 41.64 mW is almost all clock-pin energy: the macro models
charge 1.345 pJ on each rise and fall of the clock pin, whatever the chip
enable, which at 1.1 GHz is 2.96 mW a macro and 41.4 mW for 14. In the
workload the chip enables are high in 63% of the cycles for the four
previous-field luma macros, 28% for the four next-field luma macros and the
four chroma window macros, and 44% for the two current-field macros (duty
of ``ce_in`` in the sign-off's activity), so 60% of those clock edges do no
work. Register power is mostly the clock pins of flip-flops that no gate
serves: 2,290 flip-flops of the loader's writer take 3.00 mW, against
0.22 mW for the 3,256 gated flip-flops of the blender's band buffer.

.. table:: Release 1.1 register power by unit, sign-off table

   ============================ =========== ========
   Unit                         Flip-flops  mW
   ============================ =========== ========
   ``u_loader.u_writer``        2,290       3.00
   ``u_engine.u_array``         2,288       2.76
   ``u_engine.u_reference``     3,200       2.22
   ``u_blender.u_line_buffer``  1,480       1.97
   ``u_blender.u_mc_fetch``     731         0.95
   ``u_blender.u_comb_sum``     476         0.71
   ``u_cadence``                467         0.61
   14 memory wrappers           854         1.27
   ============================ =========== ========

2. Estimate between layouts and its calibration
===============================================

Changes are judged on the clock tree stage's database, since after
placement the tree, its leaf buffers and the gates' own cost do not exist.
``make power-estimate`` runs the workload on that stage's netlist at gate
level (zero-delay cell models from the kit's Liberty, SAIF output), reads
the activity on the database at TT with wires estimated from placement, and
writes the same instance table, which the same script splits.

The calibration ran on the clock tree stage database of the release 1.0
layout, which is the release 1.1 layout before its routing and ECO, from
the build of the release 1.1 run. The workload passed at gate level in
292 s (23,017 cycles), and 439,371 pin activities were annotated.

.. table:: Calibration, release 1.1 layout

   ====================== ============= =============== ========
   Group                  Sign-off, mW  Estimate, mW    Ratio
   ====================== ============= =============== ========
   Memories               41.64         41.64           1.000
   Clock network          9.43          9.62            0.980
   Registers              17.51         17.56           0.997
   Combinational          11.42         11.24           1.016
   Leakage                1.91          1.91            1.000
   Total with allowance   116.91        116.97          0.9995
   ====================== ============= =============== ========

The estimate reads 0.06 mW above the sign-off in all. The clock network
reads 0.19 mW high on estimated wires, the combinational logic 0.18 mW low,
since the routed layout's repair and hold buffers are not yet there. The
factor 0.9995 is set once in ``flow/backend.mk`` and applied to the total
of every later estimate; the groups are compared uncalibrated.
