.. ==========================================================================
.. 2026-12-20-signoff-second.rst  Sign-off of the fixes after sign-off 1
.. ==========================================================================

==============================================
Run record: sign-off of the fixes (sign-off 2)
==============================================

1. Run
======

``make gds views`` into a second build folder on commit ``c21a176``: the RTL
with the reset synchronizer's kept bypass cells, the route stage's slew
margin and the denser power grid. Then ``signoff run signoff/mcdi.toml -D
build=build/mcdi3 --only power,ir,electrical,structure,crossings``, with the
feed points regenerated from this layout (38 minutes).

2. Result
=========

The layout's stage figures, as the make run printed them, are given below.

.. table:: Stages of the build at c21a176

   ============= ========== ========= ========== ======== ==========
   Stage         Setup WNS  TNS       Hold WNS   Markers  Cell area
   ============= ========== ========= ========== ======== ==========
   placement     -10.18     -25.54    +5.04 (SS) \-       22,646 um2
   clock tree    +14.4      0         +14.1      \-       23,555 um2
   final         +28.9      0         +6.1       0        23,690 um2
   ============= ========== ========= ========== ======== ==========

The strap check measures 21.8% of the M6 tracks and 22.8% of the M7 tracks.
The sign-off checks of this run are listed below against sign-off 1.

.. table:: Sign-off 2 against sign-off 1

   ============= ================================= =================================
   Check         Sign-off 1                        Sign-off 2
   ============= ================================= =================================
   structure     fail, 17 unlisted ports           pass, 7 of 7
   crossings     fail, 3,892 unlisted crossings    pass, 3 of 3
   electrical    fail, 1 pin at 321.5 ps           fail, 25 pins up to 374.4 ps
   power         pass, 116.71 mW                   pass, 117.3 mW
   ir, VDD       fail, 6.39%                       fail, 5.09%
   ir, VSS       fail, 11.56%                      fail, 7.10%
   ============= ================================= =================================

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst rebuffer879/A 0.3744 ns (at most 0.32)
   fail drop/VDD: 5.0926 % (at most 3), 35.6 mV at u_ln2.u_macro (195.74, 142.56)
   fail drop/VSS: 7.1034 % (at most 3), 49.7 mV at u_lp1.u_macro (10.52, 118.416)

3. Diagnosis
============

The listed ports and the kept bypass cells close structure and crossings.
The drop fell by a fifth on VDD and by two fifths on VSS, and its worst
points are now at the luma memories, whose supply pins reach the core grid
only through the memory grid's M5 straps; that grid is the next change. The
slew misses moved from the ``test_mode`` net to 25 repair buffers inserted
after routing, on nets whose extracted load exceeds the route stage's
estimate. Neither has been rerun since. The other checks of sign-off 1 were
not rerun on this layout.

The routed layout of this build is ``layout-final.png`` beside this record.

.. image:: layout-final.png
