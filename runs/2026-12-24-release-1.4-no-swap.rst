.. ==========================================================================
.. 2026-12-24-release-1.4-no-swap.rst  make signoff on 47 GiB without swap
.. ==========================================================================

=================================================================
Run record: release 1.4 release run on a machine without swap
=================================================================

1. Run
======

``make signoff`` ran from a clean clone of commit ``2182321``, placed
beside the shared folder, with an empty build folder, on a machine of
47.2 GiB of memory and no swap. Against the release run at ``18387a5``
(run record ``2026-12-24-release-1.4``) the commit changes the memory
check, the make rules of the sign-off's memory and ``runs/signoff.csv``
(the rows of ``mcdi-eco`` and ``mcdi-metal`` taken out), and no RTL,
bench, constraint or flow file. The target started at 20:56 on
2026-12-24, built the flow from synthesis to the GDS and views, and then
its memory check printed::

   added 49 GiB of swap at /var/swap/mcdi-signoff; 'swapoff /var/swap/mcdi-signoff' and removing the file take it off
   47.2 GiB of memory and 49.0 GiB of swap; make signoff needs 96 GiB together

The sign-off then ran with ``-j 2`` and the release bars, and the project's
own checks followed it. ``scripts/memory_sampler.py`` sampled the memory
every 10 seconds. Nothing else heavy ran on the machine.

2. Result
=========

The sign-off ended with SIGNOFF PASS with the release bars set, after
12,367 s::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the release run at ``18387a5``: setup slack
+26.1 ps (func, SS) and hold slack +5.3 ps (FF), 85.93 mW on the workload
at TT, 872,894 um of wire, 81,105 cells at synthesis, cell area
15,931 um2, 88,788 timed endpoints and 6,970 excepted; gatesim 24 of 24;
DRC 0 violations in 89 of the die's 441 windows; coverage 99.95% of lines
and 99.88% of branches; mutants 28 of 30 and 20 of 20 caught, with
survivors 9 and 14 as before; the RTL comparison with 30 of 65,955 compare
points on 20,000 random cycles.

The own checks that followed all passed, the throughput cases open as
listed with the same eight figures (256.0000 to 258.2857 cycles a block),
and the target ended at 00:43 on 2026-12-25 with "make signoff: sign-off
and own checks ended with status 0", 3 hours 47 minutes after it started.

3. Memory
=========

.. table:: Memory of the run, memory and swap in use

   ================================= ============ ==========================
   Part                              Peak         Seen at
   ================================= ============ ==========================
   Whole machine                     81.0 GiB     21:47
   Mutant proofs                     40.4 GiB     21:57
   RTL comparison                    37.9 GiB     21:16
   Routing check                     8.1 GiB
   Timing checks                     5.4 GiB
   Gate-level runs, power, drop,     4.3 GiB or   \-
   DRC and others                    less
   ================================= ============ ==========================

The peaks of the checks come from ``scripts/memory_sampler.py summary`` on
this run's log, the whole machine's from the log itself. The whole machine
stayed within the 96.2 GiB of memory and swap that the run had after the
memory check added its swap file.
