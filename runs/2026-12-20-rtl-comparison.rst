.. ==========================================================================
.. 2026-12-20-rtl-comparison.rst  Sign-off's RTL comparison run apart
.. ==========================================================================

=========================================
Run record: the sign-off's RTL comparison
=========================================

1. Runs
=======

``signoff run signoff/mcdi.toml --only rtl -D build=build/mcdi3`` on the
layout of ``c21a176``, whose RTL and synthesis are those of the current
commit, with ``patience = 4`` in ``signoff/mcdi.toml``. The time and peak
memory are those that ``/usr/bin/time -v`` printed.

.. table:: Runs of the RTL comparison

   ===== ========= ========== =========== ============================================
   Run   Wall time Peak (GB)  Verdict     Other work on the machine
   ===== ========= ========== =========== ============================================
   1     38:52     21.6       killed (9)  a whole sign-off run started by mistake,
                                          layout experiments of 1 to 4 GB
   2     44:40     21.5       pass        a layout build of up to 5 GB for its first
                                          12 minutes, then a partial sign-off of up
                                          to 7 GB
   ===== ========= ========== =========== ============================================

The first run was killed by the kernel for memory while a second whole
sign-off run (its own RTL comparison and mutant proofs included) shared the
machine. The second had the machine to itself apart from the work listed,
which stayed under 12 GB together.

2. Result
=========

Every item of the second run passed; the only failure was the pending row
that listed the check as open, which has been removed since.

.. code-block:: text

   pass outputs    117 of 117 outputs proved equal to the RTL
   pass registers  21488 of 21518 registers' next states proved equal to the RTL
   pass clocks     21518 of 21518 registers' clocks and edges proved equal to the RTL
   pass resets     21518 of 21518 registers' resets and sets proved equal to the RTL
   pass macros     1042 of 1042 macro inputs proved equal to the RTL
   pass random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 30 of 65713 compare points rest on 20000 random
         cycles (u_blender.u_blend.pix_data[18], ... and 27 more)

The 30 points that rest on random runs are the blend's product bits, which
the prover did not settle. The RTL reader alone held about 20 GB, and the
comparison's peak of 21.5 GB is why the whole run now executes two checks at
a time (``make signoff``): the mutant proofs take about 20 GB as well. The
equivalence checker proves the final netlist equal to the RTL in every
``make signoff`` (under two minutes on the layout of the build ``mcdi4``).
