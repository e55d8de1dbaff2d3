r19: release 1.1
================

``make release NUM_THREADS=10`` on a clean clone of commit d9b70b7 on the
build host, with an empty build folder and the limits copied in beside the
checkout, so that sign-off compared the lock. ``make release`` is ``make
signoff`` with ``--release`` on the three sign-offs: every stage from
synthesis to revision 1's GDS at 10 threads, then revision 1's sign-off
and own checks beside the two ECO rounds and revision 3's metal-only
stage, then the sign-offs and own checks of revisions 2 and 3 side by side
(5 threads each), revision 3's record and the stage digests. It started at
21:13 and ended at 00:26 with rc 0, 3 hours 13 minutes::

   SIGNOFF PASS nsss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nsss-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This run is release 1.1. No file of the checkout was changed before or
during it.

The layout
----------

Synthesis, the floorplan, placement and the tree wrote r17's databases
byte for byte (``runs/r18_digests.txt`` against ``runs/r19_digests.txt``).
The detailed route parted from r17's at the end of its first iteration
(26,266 violations left against 26,273), and every later database differs.
The clone and build folder of r19 have paths one character longer than
r17's, which changed detailed placement's result in r16; we did not look
for the cause in the router. The closure stage then started from another
routed layout and came out 0.5 ps lower at 868.05 ps, still over the
5 ps reserve:

.. list-table::
   :header-rows: 1

   * - closure stage
     - r18 (r17's route)
     - r19
   * - instances changed (swapped, resized, added)
     - 180 (116, 9, 55)
     - 183 (116, 9, 58)
   * - pin swaps, split-load buffers
     - 0, 0
     - 0, 0
   * - useful skew buffers (registers within 7 ps of 868.05 ps)
     - 17 of 54
     - 21 of 57
   * - setup, extracted after the reroute, 868.05 ps
     - +7.3 ps
     - +6.8 ps
   * - setup, extracted after the reroute, 904.22 ps
     - +21.9 ps
     - +22.0 ps
   * - hold, FF, extracted after the reroute
     - +7.0 ps
     - +6.8 ps

Both ECO rounds read +6.8 ps of setup and of hold at 868.05 ps and changed
no instance (``eco1_record.txt`` and ``eco2_record.txt``: 0 changed, 0
since revision 1), so revision 2 is revision 1's layout signed off at the
higher clock. Revision 3's patch took the same 36 spare gates and the
spare flip-flop of cluster 61 as in r17 and r18, with the same 71 nets.
Its route failed at ``spare_c13_nor2_1`` on the first attempt, as before,
and routed clean on the second (680 s, 12,648 nets held as FIXED wiring,
77,910 as special wiring, 17.7 GB at most).

Sign-off
--------

Revision 1, ``signoff run signoff/nsss.toml --release`` (excerpt)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  rtl          7 of 7 items passed, 2416 s
   PASS  mutants      2 of 2 items passed, 2447 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

Revision 2, ``signoff run signoff/nsss_eco.toml -D build=build/nsss_eco
--release`` (excerpt)::

   PASS  frozen       6 of 6 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 2656 s
   PASS  mutants      2 of 2 items passed, 2726 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

Its goals read ``setup_slack_ns`` 0.006761 and ``hold_slack_ns`` 0.006846
(at least 0.005 each) and ``cells_removed`` 0.

Revision 3, ``signoff run signoff/nsss_r3.toml --release`` (excerpt)::

   PASS  frozen       14 of 14 items passed, 283 s
   PASS  routing      6 of 6 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  rtl          7 of 7 items passed, 2674 s
   PASS  record       16 of 16 items passed, 0 s

The frozen check found 0 changes on ports, the clock tree, the base
layers, pins, their order, the outline, M5 to M7 and V4 to V7 outside the
excepted names, and every excepted name matched a change. The routing
check found 0 violations on 90,629 signal nets. ``nets_rerouted`` is 71.
The change cost 0.01 ps of setup and 0.64 ps of hold (in shift mode at
FF) against revision 2.

The record check compared each run with ``runs/signoff.csv`` as
committed, which held r18's figures. Only the slacks and the power moved,
and the largest move was revision 1's setup (22.0 ps against 20.0 ps, with
a bar of 18.1 ps).

The three configurations were then run again with ``--record`` on r19's
layouts, each into a folder of its own, at 4 threads each side by side
while ``make handoff`` ran. ``nsss`` and ``nsss-eco`` passed (28 and 29
passed). The run of ``nsss-r3`` failed, since the host ran out of memory
and killed one tile of the routing check's rule run::

   rules  openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 64 STEP 2428 ;; see .../routing/tile17-2.log
   SIGNOFF FAIL nsss-r3 (not signed off): 28 passed; failed: routing

The kernel's log names the killed process (openroad.bin, 8.3 GB). The
same layout had passed the routing check in the release run. The run was
repeated alone at 5 threads and passed (``SIGNOFF PASS nsss-r3: 29
passed``), and ``runs/signoff.csv`` now holds r19's figures of all three,
as written by these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
     - revision 3
   * - setup at SS (period)
     - +22.0 ps (904.22 ps)
     - +6.8 ps (868.05 ps)
     - +6.8 ps (868.05 ps)
   * - hold, worst mode, FF
     - +6.8 ps
     - +6.8 ps
     - +6.2 ps (shift)
   * - power on the workload, TT
     - 111.30 mW
     - 115.04 mW
     - 115.04 mW
   * - static IR drop, VDD and VSS
     - 2.07%, 1.55%
     - 2.14%, 1.60%
     - 2.14%, 1.60%
   * - mutants caught (control draw)
     - 27 of 30 (16 of 20)
     - 27 of 30 (16 of 20)
     - 27 of 30 (17 of 20)
   * - coverage, lines and branches
     - 99.1%, 98.1%
     - 99.1%, 98.1%
     - 99.1%, 98.1%
   * - placed cells, utilization
     - 90,756, 56.9%
     - 90,756, 56.9%
     - 90,756, 56.9%

Own checks
----------

Every own check of the recipe passed for all three revisions:

- ``power sources: PASS`` for the three configurations;
- ``CLOCK REPORT PASS``: 14,840 tree pins at SS, TT and FF in both modes,
  51.5 ps of clock slew at SS at most, 4.4 ps between the clocks at SS
  (4.6 ps for revision 3), port-register skew 20.3 ps at most;
- ``FIGURES PASS``: 13,381 SLVT cells (14.7%), 0 endpoints failing at
  868.05 ps, WNS +6.8 ps there;
- ``SCAN SHIFT PASS`` through the eight chains (7 x 1,609 and 511
  flip-flops), for revision 3 with the new register on chain 7;
- ``XCHECK PASS`` on the base RTL and on revision 3's;
- ``PASS frozen layout`` for ``eco1.odb``, ``eco2.odb``, revision 2's and
  revision 3's final databases;
- ``SPARES PASS`` (910 spare cells in 65 clusters) after every stage of
  revisions 1 and 2;
- ``make r3-selftest``: the DEF comparison failed on each of its three bad
  copies, and the splice's check found the held net that a copy of the
  router's result had moved.

The record of revision 3's change is ``runs/r19_r3_record.txt``, written
by ``scripts/r3_record.py``. Against r18's it lists the same spares, the
same rewired registers and the same nets, and other wire counts on M2 to
M4.

Hand-off
--------

``make handoff NUM_THREADS=10`` on the same build folder built the GDS,
LEF, Liberty (SS and FF, one session each), netlists, SPEF and standalone
SDC of the three revisions, and each set passed its 38 read-back checks.

Not run
-------

The run was not repeated, so r19 is known to repeat neither r18's layout
(it does not, from the detailed route on) nor itself. The memory available
was read at seven points of the run only (16 to 45 GB, the least
during the base's detailed route). The release
pictures, ``runs/layout_placement.png`` and ``runs/layout_routed.png``,
are r19's ``make pictures`` output of revision 1.
