Run r33: release run of release 1.3, revision 1 passes sign-off and its own checks but one clock report figure, revisions 2 and 3 not built
===========================================================================================================================================

``make release NUM_THREADS=10`` of 0c4eb63 on a clean clone (``/work/rel17``)
and an empty build folder, from 22:27. Its stage inputs are those of
5623224 (r31) and 5d61352 (r32). r32's build folder was lost with its host,
so the run started from synthesis again, on a host of the same kind.
Revision 3's synthesis ran beside the placement (``make r3-synth``, 380 s).

When revision 1's final layout was written (02:50), the release was stopped
as its two branches started, and revision 1's sign-off ran alone with more
jobs, so that it and the own checks could end before the landing. The ECO
rounds, revision 3's layout, the sign-offs of revisions 2 and 3 and
revision 3's record were not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r32
     - result
   * - synthesis
     - 381 s
     - 346 s
     - 88,533 cells
   * - floorplan and power grid
     - 21 s and 17 s
     - 27 s and 19 s
     -
   * - global and detailed placement
     - 511 s and 248 s
     - 464 s and 189 s
     -
   * - tree
     - 813 s
     - 681 s
     -
   * - route
     - 7,068 s (detailed route 1 h 31 min)
     - 6,577 s
     - 0 violations; -34.25 ps setup and +3.08 ps hold at 868.05 ps (route
       stage's estimate)
   * - closure
     - 3,823 s, reroute 2,609 s (clean at the first attempt), timing 211 s
     - 3,664 s, 3,162 s and 207 s
     - 47 instances changed (13 Vt swaps, 14 resized, 20 added); the router
       stopped on DRT-1231 at the same two pins as in r31 and r32
   * - finish
     - 42 s
     - 41 s
     -

The closure's timing on its own extraction, as in r31 and r32::

   Timing of 5_2_closure.odb, at 904.22 ps
     slow: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 157.2 ps, TNS 0.0 ps, hold WNS 6.0 ps
   Timing of 5_2_closure.odb at the reserve period, at 868.05 ps
     slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 144.5 ps, TNS 0.0 ps, hold WNS 6.0 ps
     failing endpoints: 0 setup, 0 hold

The placement picture is byte for byte ``r31_placement.png``. The spare
check passed after every stage.

Sign-off of revision 1
----------------------

``flock build/signoff.lock signoff run signoff/nsss.toml --out
build/signoff/nsss -j 9 --release``, the command of ``make
signoff-revision1`` at 9 jobs in place of 5, from 02:51 to 03:43::

   SIGNOFF PASS nsss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed (17 of 17). Its figures are r32's::

   setup_slack_ns=0.018606 hold_slack_ns=0.006029 cell_energy_pj=38.299
   wire_length_um=4.3945e+05 power_mw=76.446 synth_cells=88521
   bench_occurrence_cycles=22923
   drop/VDD: 2.0114 % (at most 3), drop/VSS: 1.5146 %

Mutants: 26 of 30 caught (86.7%, bar 85%) and 15 of 20 in the control draw
(75%, bar 70%). The survivors differ from r32's: r32 listed 14, 19, 29 and
30 with one mutant proved equivalent; r33 lists 9, 14, 19 and 29 with none
proved equivalent. Survivor 9 inverts bit 60 of a bank SRAM model's read
data. The same RTL and draw gave two outcomes for mutants 9 and 30, at 5
and 9 jobs; the cause was not looked for.

Own checks of revision 1
------------------------

Run beside the sign-off once its parasitics were written (02:52), with
``SIGNOFF_SPEF_DIR=build/signoff/nsss/parasitics make -k power-sources
clock_report clock-polarity figures scan_sim xcheck hold_report pictures
wait_power wait-power-selftest gate-test-netlist branch_hold
NUM_THREADS=10``, the list of ``make signoff-revision1`` (rc 2, from the
clock report alone):

- feed points: PASS in all three configurations (168 VDD, 154 VSS points)
- clock report: **FAIL**, on one figure (below)
- clock polarity: PASS (32 gates, 11,778 flip-flops, 12 SRAM clock pins)
- figures: PASS (90,617 standard cells, SLVT 12.8%, utilization 56.8%;
  setup +18.6 ps at 904.22 ps, +5.9 ps at 868.05 ps, 0 failing endpoints)
- scan shift simulation: PASS
- four-state reset check: PASS
- hold buffer report and pictures: written
- wait power: PASS; standard cells 42.834 mW active, 1.353 mW in the wait
  (0.0316), 1.338 mW idle after DONE and 1.337 mW after reset (0.0312);
  both self-tests failed their broken inputs, as they must
- gate test on the netlist: GATE TEST PASS
- branch hold: PASS, worst 16.94 / 13.58 / 26.01 ps (ungated to gated,
  gated to ungated, gated to ``irq``) in both modes, reserve 5 ps

The clock report on sign-off's parasitics::

   mode func, SS:  spread core_clk 58.9 ps (limit 62), axi_clk 58.9 ps (70),
                   skew between the clocks 19.6 ps (30), port-register skew
                   26.5 ps core_clk, 13.2 ps axi_clk (30), clock slew 54.7 ps (60)
   mode shift, SS: spread 42.5 / 58.9 ps, skew between the clocks 30.3 ps (30) FAIL,
                   port-register skew 29.7 / 5.7 ps
   mode func, FF:  spread 35.6 ps (37) / 37.2 ps (44), skew 12.0 ps,
                   port-register skew 17.6 / 7.9 ps
   mode shift, FF: spread 34.5 / 37.2 ps, skew 24.7 ps, port-register skew 22.2 / 4.6 ps
   clock slew at TT: 53.2 ps

In shift mode the report reads the kit's clock-gate view, which passes no
rising edge through a gate whose test enable is held, so its shift figures
cover the 203 ungated ``core_clk`` and 145 ``axi_clk`` registers only. The
skew between the clocks is the difference of their mean arrivals over those
registers. The pending list names the clock report, with these figures.

Hand-off of revision 1
----------------------

``make handoff-rev1 NUM_THREADS=2`` beside the sign-off (rc 0, 02:59 to
03:14). Every read-back check passed, among them::

   PASS lib/SS/through: 0 arcs from an input to an output
   PASS lib/FF/through: 0 arcs from an input to an output
   PASS models/corners: 75 outputs with a clock-to-output arc at both corners, 0 not faster at FF

Each model was written in an OpenROAD session of its own. ``make
handoff-selftest NUM_THREADS=2`` then saw all 32 expected failures (rc 0),
``FAIL lib/FF/through`` among them.

Not run
-------

ECO rounds 1 and 2, revision 3 by metal, the sign-offs and own checks of
revisions 2 and 3, revision 3's record and the hand-off of revisions 2 and
3. ``make digests`` ran and failed, since 13 stage outputs of revisions 2
and 3 are missing. Revision 3's frozen exceptions in ``signoff/nsss_r3.toml`` still name
r28's patch inputs. The build folder (``/var/cache/nsss-run/rel17-build``)
was left on the host with revision 1's layout, its sign-off, own checks,
hand-off views and revision 3's synthesis.
