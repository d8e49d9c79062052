.. ==========================================================================
.. 2026-12-23-defects.rst  Two RTL defects of release 1.3 and their mends
.. ==========================================================================

=========================================================
Run record: 3:2 lock from an empty history, double write
=========================================================

1. Defects
==========

Two defects of release 1.3 were shown at the ports. With LOCK_N below 4, the
3:2 test compared the newest still bit with a history bit that no field had
written since the reset or the cadence clear, and the 3:2 mode select read a
partner bit that was just as empty, so 3:2 film from an empty history locked
at its second or third field and was woven across film frames. A register
write that met a register reset's assertion was performed a second time in
the cycle from E3 to E4, because ``write_enable`` was gated by
``s_axil_bvalid``, which the port reset drops at E3, while the held address
and data clear only at E4. One CAD_CLEAR write then left a second request,
which the channel's next field start took as a second clear.

The mends (commit ``b4c54e1``) are a field count per channel, three bits up
to 5, cleared by the reset and by the cadence clear, without which no field
is consistent with 3:2, and a flag that marks a write performed until its B
handshake. The specification's section 3.8 and the interface
specification's section 3.1 were amended first (commit ``3bd8852``). The
2:2 test needs no count, because the field before must be decisive and the
empty state is not.

2. Tests
========

The reference model gained the field count and the cases were written
again. Three of them changed: ``cadence32`` weaves from job 9 in place of
job 5, ``clear32`` locks two fields later (CADENCE_CHANGE count 4 to 3), and
the 3:2 channel of ``clear_channels`` locks later (7 to 6). Two tests were
added to existing runs. On the RTL before the mends each failed, and with
the mends all twelve runs passed (``tb/run_bench.sh``, 15.7 s in all, and
``signoff run --only lock,design,bench``, 16 of 16 items).

.. code-block:: text

   config,clear_idle,film_start, before the mends
   MISMATCH register 0x060 (CH_STATUS of channel 8, after the field that job 1 ends): expected 0x00000010 with bit 5 0 got 0x00000017
   MISMATCH output beat 3592 (job 2, block 0, beat 8 of the job): tdata expected 0x01fe028701cc0268 got 0x01da02c901ba02d0
   BENCH FAIL film_start: 4 output mismatches, the first ones listed above

   reset_axil,reset_writes, before the mends
   MISMATCH register 0x054 (CH_STATUS[5] of channel 5 after job 1, whose field start took the write met by the register reset): expected 0 got 0x00000030
   MISMATCH register 0x020 (IRQ_STATUS[3] after the field start of job 2, the next of channel 5): expected 0 got 0x00000009, irq 1
   BENCH FAIL reset_writes: 6 CLEAR_PENDING or CLEAR_TAKEN mismatches after register resets, listed above

On the RTL before the mends the test film_start stops at its first case.
The failures of ``film_start2`` (LOCK_N 2, output mismatches in field 19),
``film_start3`` (LOCK_N 3, in field 20) and of the state left by a cadence
clear were seen only in probe runs with cases outside the project. Of the
reset_writes checks, the CAD_LOCK write at E2 passes on both RTLs, since the
reset at E4 hides the second write, and whether case B shows a response at
E3 is not checked.

3. Layout
=========

The layout of commit ``b4c54e1``, built with ``make gds views`` on the
release 1.2 flow, gave the figures below against release 1.2's release run.
The flow is deterministic: the release run's rebuild of the same commit
reported the same stage figures.

.. table:: Release 1.2 against the layout of b4c54e1 (flow reports)

   ============================== ================ ================
   Figure                         Release 1.2      b4c54e1
   ============================== ================ ================
   Setup WNS, detailed route, SS  +30.1 ps         +26.8 ps
   Hold WNS after the ECO, FF     \-               +14.6 ps
   Router markers                 0                0
   Design area                    23,029 um2       23,056 um2
   ============================== ================ ================

4. Other findings
=================

A probe with the reference model's cadence path on 1080i-size fields of
true interlaced video, panning 0.5 to 3 pixels a field horizontally and 0.5
to 3 lines vertically, at the reset CAD_STILL and CAD_COMB, locked neither
cadence within 14 fields; the closest, a vertical pan of 2 lines a field,
had two decisive fields and a 2:2 count of 1, while 2:2 film through the
same code locked at field 4. The statement that slowly panning video can
lock 2:2 at that threshold was therefore not put into the interface
specification. The probe's scripts were not kept.

With CAD_COMB at 1000 and LOCK_N 1 to 3, the 2:2 test can lock on 3:2 film
at some starting phases, and the amended model then weaves across film
frames as well (LOCK_N 1 from field 17, 18 or 19 weaves field 22). This is
the 2:2 rule itself, not the field count, and is left as it is; the cases
avoid those phases, and ``film_start3`` sets CAD_COMB so that 2:2 is never
decisive.
