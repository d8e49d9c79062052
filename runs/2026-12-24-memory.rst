.. ==========================================================================
.. 2026-12-24-memory.rst  Sign-off with -j 1 on 47 GiB of memory, no swap
.. ==========================================================================

=====================================================
Run record: sign-off at -j 1 without swap, stopped
=====================================================

1. Run
======

``make signoff`` from a clean clone of commit ``956ffc7``, whose memory
check then gave ``-j 1`` to the sign-off on a machine of less than 96 GiB
of memory and swap together, on a machine of 47.2 GiB of memory and no
swap. The build folder was a copy of one built from the same committed
files at ``cde047e`` (only the memory check and the make rules of the
sign-off differ), so the target rebuilt only the views and the feed points
before the sign-off started at 20:05. A sampler of its own (``ps``, every
15 seconds, the six largest processes by resident memory) and
``scripts/memory_sampler.py`` (every 10 seconds, by check folder) ran
beside it. Nothing else ran on the machine.

2. Result
=========

The run was stopped at 20:50, 45 minutes into the sign-off; it gave no
verdict. From 20:43 the sign-off's own process grew from 23.2 to 29.7 GiB
and a mutant proof from 0.8 to 17.0 GiB, until 0.25 GiB of the machine's
memory was left at 20:45:37; from then on neither figure moved and the
machine barely answered for four and a half minutes. The checks lock, size, structure, design, placement and
equiv had passed.

.. table:: Memory seen at -j 1, resident

   ============================== ============ ==============================
   Part                           Peak seen    Seen
   ============================== ============ ==============================
   RTL comparison's reader        37.4 GiB     20:34 to 20:39, in the check
                                               folder ``rtl``
   Sign-off's own process         29.7 GiB     20:45:37 to 20:50, after the
                                               reader had ended
   Mutant proof (one Yosys run)   17.0 GiB     20:45:37 to 20:50, in
                                               ``mutants/proofs``, beside
                                               the own process
   Whole machine                  47.2 GiB     20:45:37 to 20:50, 0.25 GiB
                                               left
   ============================== ============ ==============================

With ``-j 1`` the sign-off ran the mutant proof while its own process held
29.7 GiB; which of its checks that memory served is not known. Together
they held 46.7 GiB of the machine's 47.2 GiB and grew until the memory ran
out, so the sign-off does not fit such a machine at ``-j 1`` either. The release run of
release 1.4, at ``-j 2`` with 64 GiB of swap, had up to 84.0 GiB of memory
and swap in use (run record ``2026-12-24-release-1.4``).

3. What changed
===============

``make signoff`` keeps ``-j 2`` and its need of 96 GiB of memory and swap
together; where the machine falls short, its memory check adds a swap file
of the missing size (README, section 'Use').
