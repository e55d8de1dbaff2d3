r25: release 1.2
================

``make release NUM_THREADS=10`` on a clean clone of commit 77a5e84, at a
path as long as r24's, on an empty build folder, so that sign-off compared
the lock. It started at 19:53 and ended at 00:05 (4 h 12 min) with make's
rc 0::

   SIGNOFF PASS nsss: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nsss-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is release 1.2. Since 65e06fd, revision 3's sign-off waits for
revision 1's under a file lock, so at most two sign-offs ran at once. The
memory used on the host, read every 30 s for the whole run, peaked at
33.5 GB at 22:38, and nothing was killed. ``make handoff NUM_THREADS=10``
then ran on the same build folder.

The layout
----------

Every stage database, DEF and netlist of the three revisions is byte for
byte r24's (``runs/r25_digests.txt`` against ``runs/r24_digests.txt``),
except ``5_global_route.odb``. That file is 20 bytes shorter than r24's and
differs from byte 48,423,021 on. We dumped both databases (every
instance's master, place, orientation and status, every net's type,
connections and guide count) and found them the same apart from the
non-default rule handles, which are pointers. The route guide file is
byte for byte r24's, and so are the route log's figures before and after
the repair, and the detailed route's database that follows. We did not
find which field differs. The GDS files differ from r24's in 1,068 bytes,
where GDS keeps the time it was written.

The closure's detailed route stopped on DRT-1231 at the same pin as in r23
and r24, and the reroute step ended with 0 violations (1,744 s and
1,655 s). Both ECO rounds changed nothing. Revision 3's route was clean at
its first attempt (704 s).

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
   * - survivors
     - 12 14 29 93 95 97 106 108
     - 12 14 31 93 95 97 106 108
     - 12 14 29 93 95 97 108

The record check found every figure as ``runs/signoff.csv`` holds it
(r23's). The survivors are those whose causes ``runs/r23_gated_signoff.rst``
gives. In revision 2 the proof that mutant 29 changes no output ended in
time, so 29 counted as equivalent and 31 was drawn in its place. In
revisions 1 and 3 that proof ran out of time, and 29 counted as a
survivor.

The rtl check rests 1,017 of 36,086 compare points of revisions 1 and 2,
and 1,016 of 36,088 of revision 3, on random cycles. This did not fail
the check at the release bars.

Own checks
----------

Every own check of the three revisions passed inside ``make release``: the
spare check after every stage, the feed points, the clock report
(``core_clk`` spread 59.0 ps at SS and 36.7 ps at FF, clock slew 56.3 ps at
SS over 14,986 pins), the clock polarity check (28 gates, 11,774
flip-flops and 12 SRAM clock pins, with its self-test in CI), the figures
(14.1% SLVT), the scan shift simulation, the four-state reset checks, the
hold-buffer report, the frozen macros and grid of each ECO round, revision
3's DEF comparison and its self-tests, the pictures, and the wait-power
check with its self-test, which refused a subframe offered in the wait:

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

Revision 3's record is ``runs/r25_r3_record.txt``, the same as r24's line
for line.

Hand-off
--------

``make handoff NUM_THREADS=10`` on the same build folder (00:05 to 00:19,
rc 0) built the GDS, LEF, Liberty (SS and FF), netlists, SPEF and
standalone SDC of the three revisions, and each set passed its 38
read-back checks. Against r24's views, only the GDS files and the SPEF
files' ``*DATE`` lines differ, by the time they were written.

Not run
-------

- The run was made once. It was not repeated on a second host.
