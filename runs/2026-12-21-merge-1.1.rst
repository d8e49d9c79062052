.. ==========================================================================
.. 2026-12-21-merge-1.1.rst  Release 1.1's RTL and tests on the main line
.. ==========================================================================

========================================================
Run record: release 1.1's RTL and tests on the main line
========================================================

1. Change
=========

Up to commit ``073becf`` the release 1.1 changes to the RTL, the testbench,
the bench cases and ``design.json`` were two patches that the ECO build
applied to a copy of the release 1.0 files. The merge applies the same two
patches, ``eco/cad_clear_rtl.patch`` and then ``eco/cad_clear_tests.patch``
of ``073becf``, to the main line's ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json`` with ``patch -p1``, copies the specification's limits with
the new goal on ``power_mw`` into ``signoff/``, and takes the ECO's files and
make targets (``eco/``, ``signoff/mcdi_eco.toml``, the picture of the ECO's
cells and the ECO gate module's synthesis) off the main line. The hand-made
mutants of the clear stay, as ``make clear-mutants`` on the main line's RTL.

2. The merged files are release 1.1's
=====================================

Byte comparison with the patched copy, run on this machine:

.. code-block:: sh

   git archive feef0cb rtl tb tests/cases design.json eco | tar -x -C /tmp/r11
   cd /tmp/r11
   patch -s -p1 < eco/cad_clear_rtl.patch
   patch -s -p1 < eco/cad_clear_tests.patch
   diff -r /tmp/r11/rtl rtl    # and tb, tests/cases, design.json

Each of the four ``diff -r`` against the merged working tree gave no
difference; both trees hold 186 files. Commit ``feef0cb`` is the commit of
the release 1.1 run, and its ``rtl/``, ``tb/``, ``tests/cases/``,
``design.json`` and patches equal those of ``073becf``. The patched copy in
the build folder of that run (``eco/copy`` of the release 1.1 run's build)
also equals the merged ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json`` byte for byte (``diff -r``, no difference). That copy is the
RTL that the release 1.1 sign-off's RTL comparison and equivalence check
judged against the release 1.1 netlist.

3. Checks on the merged main line
=================================

- ``signoff lock``: LOCK PASS, 0 of 149 locked files missing or changed;
  the limits with the ``power_mw`` goal and the release 1.1 testbench and
  cases are the locked ones.
- The pending list holds one row, ``mcdi:goals:power_mw``, a narrowing of
  the locked row ``*``: the main line's RTL is release 1.1's, whose layout
  gave 116.9 mW against the goal of 105 mW.
- ``make signoff-ci`` and ``make clear-mutants``: section 4.

4. Results
==========

``make signoff-ci`` at commit ``ac4ccc6`` (the merge) passed lock (3 of 3),
design (14 of 14), bench (16 of 16), coverage (3 of 3) and mutants (2 of 2
items, 1,683 s), with SIGNOFF PARTIAL as its verdict since it runs those
checks alone. Mutant 14 of the draw survived, as in releases 1.0 and 1.1:

.. code-block:: text

   note: survivor 14 (all): rtl/mcdi_comb_sum.sv:53: bit 0 of a constant
   inverted in '(int'(offset) + x) % 6', in the logic of u_blender.u_comb_sum.next

``make clear-mutants`` at ``ac4ccc6`` caught 9 of the 10 hand-made mutants
and listed ``clear_every_block`` as equivalent, and the null list failed as it
must (MUTANTS PASS, exit 0). That run used the working tree while other RTL
files were being edited for release 1.2, so the later mutants may have been
built on a mixture of the two; it is repeated on a clean tree in the release
1.2 record.
