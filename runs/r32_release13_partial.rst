Run r32: release run of release 1.3, revision 1 passes sign-off, unfinished at landing
======================================================================================

``make release NUM_THREADS=10`` of 5d61352 on a clean clone and an empty
build folder, from 15:24. Its stage inputs are those of 5623224, the commit
of r31. The build folder of r31 was lost with its host, so the run starts
from synthesis again, on a host of the same kind. Until revision 1's final
layout was written, nothing else ran on the host but a few seconds of
OpenSTA.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r31
     - r30 on the build host
     - result
   * - synthesis
     - 346 s
     - 431 s
     - 260 s
     - 88,533 cells, no problem in Yosys's check
   * - floorplan and power grid
     - 27 s and 19 s
     - 30 s and 22 s
     - 18 s and 12 s
     -
   * - global and detailed placement
     - 464 s and 189 s
     - 699 s and 290 s
     - 331 s and 110 s
     - +18.1 ps at 904.22 ps, -18.1 ps at 868.05 ps (placement estimate)
   * - tree
     - 681 s
     - 1,094 s
     - 422 s
     -
   * - route
     - 6,577 s
     - 7,880 s
     - 3,218 s
     - 0 violations; -34.25 ps setup and +3.08 ps hold at 868.05 ps
       (route stage's estimate)
   * - closure
     - 3,664 s, reroute 3,162 s (clean at the first attempt), timing 207 s
     - 3,520 s, 2,951 s and 216 s
     - 1,534 s, 1,671 s and 139 s
     - 47 instances changed (13 Vt swaps, 14 resized, 20 added, 8 of them delay cells); setup +17.9 ps at 904.22 ps and +5.2 ps at 868.05 ps, FF hold +6.0 ps
   * - finish
     - 41 s
     - 45 s
     - 26 s
     -

The closure's timing on its own extraction of the rerouted layout::

   Timing of 5_2_closure.odb, at 904.22 ps
     slow: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 157.2 ps, TNS 0.0 ps, hold WNS 6.0 ps
   Timing of 5_2_closure.odb at the reserve period, at 868.05 ps
     slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 144.5 ps, TNS 0.0 ps, hold WNS 6.0 ps
     failing endpoints: 0 setup, 0 hold

The spare check passed after every stage (``SPARES PASS: 910 spare cells
in 65 clusters``, 45 flip-flops on 15 gates and 20 ungated).

A repeat of r31
---------------

Every figure that both runs logged is the same: the cell count after
synthesis, the route stage's estimate (-34.25 ps and +3.08 ps), the
closure's timing before and after its repair, its 8 delay cells, the
router stopping on DRT-1231 at the same two pins in the closure and the
clean reroute after it, and sign-off's worst slacks (+18.6 ps of setup at
SS, +6.0 ps of hold at FF). r31 wrote no stage digests, so the databases
were not compared byte for byte. Stage times were 0.62 to 1.07 of r31's,
and 1.3 to 2.4 times r30's on the build host.

The detailed route is the longest step. In the route stage it took 1 h
28 min of the stage's 1 h 50 min at 9.2 cores on average (cpu 13 h 30 min),
with 26,796 violations after the first pass and 0 after the seventh. The
closure's reroute and each ECO round's route again cover the whole die.

Hand-off of revision 1
----------------------

``make handoff-rev1 NUM_THREADS=2`` ran on the final database while the
sign-off ran, with sign-off's parasitics (rc 0, 18 minutes). Every read-back
check passed. The new check for an arc from an input to an output found
none in any of the four models::

   PASS lib/SS/through: 0 arcs from an input to an output
   PASS lib/FF/through: 0 arcs from an input to an output
   PASS lib/shift_SS/through: 0 arcs from an input to an output
   PASS lib/shift_FF/through: 0 arcs from an input to an output

The models have 174 timed ports each, with 75 clock-to-output arcs, 99
setup and 89 hold arcs at both corners.

``make handoff-selftest`` then failed on its own new case::

   FAIL selftest/through: the check passed on damaged views

The case ran the models check, but the no-arc verdict is part of the
abstract check, which reads each model. 369d0e8 runs the abstract check
for that case. The self-test then passed, all 32 expected failures found,
among them::

   FAIL lib/FF/through: 1 arcs from an input to an output {s_axil_awvalid to s_axil_awready (combinational)}

Revisions 2 and 3 have no views, since revision 2 was not signed off and
revision 3 did not finish.

ECO round 1
-----------

Round 1 started from the final layout at 19:41, beside the sign-off. It
resized one cell and added three delay cells (4 instances, under 0.01% of
90,617), and its own figures before the route were +6.5 ps of setup at
868.05 ps and +7.2 ps of hold at FF. Its route and reroute took 3,679 s in
all. Round 2 changed nothing (291 s). Revision 2's own figures after
round 2, on the round's extraction::

   Timing of 6_final.odb, at 868.05 ps
     slow: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 26.5 ps
     fast: setup WNS 146.3 ps, TNS 0.0 ps, hold WNS 6.8 ps

so revision 2 keeps the 5 ps reserve by its own figures. Its sign-off had
not begun, because it waits for revision 3, whose synthesis, patch and
first route attempt were running at the stop.

Sign-off of revision 1
----------------------

``signoff run signoff/nsss.toml --release`` ran from 19:41 to 21:00::

   SIGNOFF PASS nsss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed against ``runs/signoff.csv`` (17 of 17). Its
figures::

   setup_slack_ns=0.018606 hold_slack_ns=0.006029 cell_energy_pj=38.299
   wire_length_um=4.3945e+05 power_mw=76.446 synth_cells=88521
   bench_occurrence_cycles=22923

   PASS  mutants      2 of 2 items passed, 4216 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught
   drop/VDD: 2.0114 % (at most 3), drop/VSS: 1.5146 %

Of revision 1's own checks, the clock polarity check (32 gates, 11,778
flip-flops, 12 SRAM clock pins) and the four-state reset check passed, and
the hold buffer report and the pictures were written. The placement
picture is byte for byte ``r31_placement.png``. The clock report, the
figures, the scan shift simulation, the feed-point check, wait power,
the gate test on the netlist and the hold report across the branches had
not printed a result at the stop.

Not run
-------

Revision 3 by metal did not end, and the sign-offs of revisions 2 and 3,
their own checks, most of revision 1's own checks, revision 3's record,
the stage digests and the hand-off of revisions 2 and 3 were not reached.
The run was stopped at about 21:10, when the work was landed, and its
build folder was left on the host.
