r24: release run of 1.2
=======================

``make release NUM_THREADS=10`` on a clean clone of commit ab18aed, at a
path as long as r22's, on an empty build folder, so that sign-off compared
the lock. It started at 14:40 and ended at 18:41 with make's rc 2::

   SIGNOFF PASS nsss: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make[4]: *** [flow/metal.mk:91: r3-signoff] Killed

Revision 3's sign-off was killed by the kernel at 17:34 (``Out of memory:
Killed process 18266 (python3)``, 10.2 GB resident), while it ran beside
revision 1's and revision 2's sign-offs. Revision 3's record then failed
for want of its report, so ``make release`` failed. We repeated the same
command on the same build folder, into a folder of its own, beside revision
2's sign-off and revision 1's own checks (17:58 to 18:53)::

   make r3-signoff R3_SIGNOFF_FLAGS=--release R3_SIGNOFF_JOBS=5 R3_SIGNOFF_OUT=build/signoff/nsss_r3_rerun
   SIGNOFF PASS nsss-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision 3's own checks and record were then run on that sign-off's
output. So all three revisions of the gated design passed sign-off at the
release bars from one commit and one build, but not within one ``make
release``, which the release requires. Release 1.2 is therefore not
declared. Commit 65e06fd makes revision 3's sign-off wait for revision 1's,
so that at most two run at once. The memory used on the host, read every
30 s from 17:58, peaked at 30.1 GB at 18:03.

The layout
----------

Every stage database, DEF and netlist of all three revisions is byte for
byte r23's (``runs/r24_digests.txt`` against ``runs/r23_digests.txt``),
from synthesis to revision 3's metal route. The GDS files have the same
sizes and differ in 1,068 bytes, from the library header on, where GDS
keeps the time it was written. We did not decode every differing byte. The
closure's detailed route stopped on DRT-1231 at the same pin as in r23, and
the reroute step ended with 0 violations again (1,869 s and 1,569 s).
Both ECO rounds changed nothing. Revision 3's route was clean at its first
attempt (850 s), with the same 36 spare gates, the spare flip-flop of
cluster 6 and 71 nets.

Sign-off at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (904.22 ps)
     - revision 2 (868.05 ps)
     - revision 3 (868.05 ps)
   * - setup at SS
     - +43.8 ps
     - +7.7 ps (goal 5 ps)
     - +7.7 ps
   * - hold, worst corner (FF)
     - +6.7 ps
     - +6.7 ps (goal 5 ps)
     - +6.7 ps
   * - power on the workload, TT
     - 77.33 mW (SRAMs 34.10)
     - 79.66 mW (SRAMs 34.64)
     - 79.66 mW (SRAMs 34.64)
   * - standard-cell energy per core cycle
     - 39.090 pJ (goal 49.355)
     - 39.075 pJ (goal 49.338)
     - 39.076 pJ (goal 49.340)
   * - static IR drop, VDD and VSS
     - 2.02%, 1.51%
     - 2.09%, 1.56%
     - 2.09%, 1.56%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - record check
     - 17 of 17 items
     - passed
     - passed

The record check compared each run with ``runs/signoff.csv`` as committed
at ab18aed, which holds r23's figures, and every figure was the same to
the digits that the file keeps. The
mutant draw of revision 1 differs from r23's in one place: the proof that
mutant 29 changes no output ran out of time, as in revision 2, so 29
survived and 31 was not drawn. The survivors are those whose causes
``runs/r23_gated_signoff.rst`` gives.

The rtl check of revision 3 noted SRAM data inputs behind ``[[retimed]]``
that the random cycles never changed, and 1,202 of 36,024 points that rest
on random cycles. Revisions 1 and 2 rest 1,017 of 36,086 points on random
cycles. None of this failed the check at the release bars.

Own checks
----------

The own checks of revisions 1 and 2 passed in the release run, and those
of revision 3 in ``make -k r3-own-checks`` on its repeated sign-off's
output, all with the figures of r23: the clock report (``core_clk`` spread 59.0 ps at SS and
36.7 ps at FF, clock slew 56.3 ps at SS over 14,986 pins), the figures
(14.1% SLVT), the scan shift simulation, the four-state reset checks, the
spare check after every stage, the hold-buffer report, the pictures and the
wait-power check with its self-test:

.. list-table::
   :header-rows: 1

   * - revision
     - active window
     - wait
     - idle after DONE
     - idle after reset
   * - 1
     - 43.704 mW
     - 3.405 mW (0.078)
     - 3.390 mW (0.078)
     - 3.388 mW (0.078)
   * - 2
     - 45.515 mW
     - 3.533 mW (0.078)
     - 3.518 mW (0.077)
     - 3.516 mW (0.077)
   * - 3
     - 45.515 mW
     - 3.534 mW (0.078)
     - 3.518 mW (0.077)
     - 3.517 mW (0.077)

Revision 3's record, written by ``make r3-record`` from the repeated
sign-off, is ``runs/r24_r3_record.txt``. Its DEF comparison passed with 35
nets rewired, 36 new nets, the renamed register with 3 nets of its pins and
the three excepted nets on M5 and V4, and its frozen check passed 14 of 14
items.

Hand-off
--------

``make handoff NUM_THREADS=10`` on the same build folder, after the release
run ended and beside revision 3's own checks, built the GDS, LEF, Liberty
(SS and FF), netlists, SPEF and standalone SDC of the three revisions (18:41
to 18:58, rc 0), and each set passed its 38 read-back checks.

Not run
-------

- The clock polarity check (added at a5a1253) is not part of ab18aed's
  ``make signoff``. It was run on r23's databases, which are byte for byte
  these.
- The run was not repeated at 65e06fd.
