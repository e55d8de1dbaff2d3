r12: revision 1 signed off from one clean make signoff, every own check passing
================================================================================

``make signoff NUM_THREADS=10`` on a fresh clone of commit f9ef1a3 placed
beside the project, with an empty build folder, from synthesis to GDS, then
``signoff run signoff/nsss.toml --record``, the own checks, and the ECO.
Against r10 (59aa206) the commit has the power grid with M7 straps every
10.24 um and finer M5/M6 straps over the FFT SRAMs, leaf clusters of at most
10 sinks and 25 um, and a closure stage that sizes up tree buffers against
55 ps of slew on the extracted layout, gives useful skew to registers that
miss 868.05 ps, and aims hold at 5 ps (``runs/r11_grid_tree_closure.rst``
has the trials behind them). ``runs/signoff.csv`` is recorded from this run.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  crossings    4 of 4 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  corners      11 of 11 items passed, 279 s
   PASS  lvs          7 of 7 items passed, 359 s
   PASS  macros       15 of 15 items passed, 580 s
   PASS  routing      6 of 6 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 952 s
   PASS  clocks       16 of 16 items passed, 953 s
   PASS  sdc          21 of 21 items passed, 953 s
   PASS  power        4 of 4 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  rtl          7 of 7 items passed, 1745 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nsss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone lay beside the project, so the lock was compared (r10 had it as
not applicable). The goals are the locked throughput of 23,520 cycles at
three lanes (22,923 measured) and the frozen die of at most 35,852 um2
(35,851.4). The mutation draw kills 26 of 30; sign-off lists the four
survivors of the ``all`` draw and four of the ``control`` draw, and none
has a better test yet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r10
     - r12
   * - setup WNS at 904.22 ps, SS (sign-off)
     - +19.7 ps
     - +17.6 ps
     - +17.2 ps
   * - hold WNS, FF (sign-off)
     - +4.8 ps
     - +4.8 ps
     - +5.0 ps
   * - setup at 868.05 ps (own figures script)
     - -16.5 ps, 10 endpoints (at 868.06 ps)
     - -18.2 ps, 12 endpoints
     - +0.3 ps, 0 endpoints
   * - hold buffers at the tree stage
     - 7,210 (BUFx2)
     - 2,145
     - 2,245
   * - placed standard cells (sign-off)
     - 95,531
     - 90,361
     - 89,822
   * - SLVT share
     - 14.6%
     - 15.2%
     - 14.9%
   * - utilization
     - 57.6%
     - 56.6%
     - 56.5%
   * - clock slew, register pins at TT (sign-off)
     - 42.6 ps
     - 52.1 ps
     - 37.5 ps
   * - clock slew, every tree pin at SS (own)
     - 71.2 ps, leaf buffer input
     - 63.8 ps, two register clock pins
     - 49.8 ps, 0 of 14,745 pins over 60 ps
   * - skew between the clocks, SS / FF, func (own)
     - 1.8 / 1.7 ps
     - 0.4 / 2.2 ps
     - 3.3 / 0.1 ps
   * - port register skew (sign-off)
     - 19.8 ps
     - 20.3 ps
     - 16.8 ps
   * - power on the workload, TT
     - 112.39 mW
     - 111.57 mW
     - 111.14 mW
   * - static IR drop, VDD / VSS
     - 2.94% (20.6 mV) on the worst rail
     - 2.94% / 2.80%
     - 2.07% (14.5 mV) / 1.55% (10.8 mV)

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - outcome in r12
   * - outline recomputed from every synthesis
     - the floorplan takes the frozen core of 225.126 x 150.12 um; the
       ``die_area_um2`` goal passes (35,851.4 um2) and the CI check holds
       the placed core to it
   * - 1152 MHz rounded the wrong way
     - 868.05 ps and 1,736.10 ps in every file; the figures script records
       0 endpoints below 868.05 ps (WNS +0.3 ps)
   * - clock-tree slew not limited
     - 60 ps in both SDCs, derived in the plan; the own clock report reads
       every tree pin at SS, TT and FF in both modes and passes (worst
       49.8 ps at SS); sign-off's register clock pins read 37.5 ps at TT
   * - 7,210 hold buffers never broken down
     - broken down by class in r10; 2,245 at the tree stage in r12
   * - layout picture unreadable
     - ``make pictures`` draws the placement by unit with the macros named
       and the routing over a dimmed grid; both pictures in ``runs/`` are
       from this run

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 292 s
     - 87,140 cells, the netlist of RTL freeze
   * - floorplan, grid
     - 38 s
     - frozen core 225.126 x 150.12 um; 168 ``VDD`` and 154 ``VSS`` feed points
   * - placement
     - 858 s
     - setup at 868.05 ps -5.0 ps, 10 endpoints (ideal clocks)
   * - clock tree
     - 463 s
     - 950 register clusters; 2 tree buffers sized up for slew; 6 balance
       buffers; setup -18.7 ps at 868.05 ps; 2,245 hold buffers
   * - route
     - 3,403 s
     - global route -31.9 ps (TNS -388 ps) at 868.05 ps, no overflow;
       detailed route 0 violations
   * - closure
     - 2,016 s
     - extracted at 904.22 ps: setup +1.0 ps, hold +0.4 ps at FF; 1 tree
       buffer sized up (57.1 ps), 0 left over 55 ps; useful skew on 15 of
       38 registers that missed 868.05 ps (the others were port registers,
       or had no hold or setup room); 38 Vt swaps and 7 buffers for hold;
       161 nets routed again; after: setup +17.1 ps, hold +5.0 ps at FF
   * - finish
     - 30 s
     - fill, GDS

The useful skew delayed the capture clock of lane and FFT registers whose
paths cannot be shortened by sizing, by one BUFx2 each (21 to 27 ps at SS
on the placement estimate of r10's layout). In r10 the worst of them was
captured 49 ps ahead of its launch. Revision 1 now meets 868.05 ps on
sign-off's parasitics by the own figures script, before any ECO round.

Own checks
----------

::

   power sources: PASS      (168 VDD and 154 VSS feed points in both configurations)
   CLOCK REPORT PASS        (SS, TT, FF, both modes: 14,745 tree pins, worst 49.8 ps at SS)
   FIGURES PASS             SLVT 14.9%, utilization 56.5%, 0 endpoints at 868.05 ps, WNS +0.3 ps
   SCAN SHIFT PASS          (8 chains, 0 mismatches)
   XCHECK PASS

``make hold_report`` on the tree-stage database counts 2,245 hold buffers
(r10: 2,145): SRAM inputs 1,048, scan SI pins 868, functional D pins 468,
all HB4xp67. The pictures in ``runs/`` are this run's ``make pictures``;
they were looked at, not checked against anything.

The 16 ps balance bias of ``flow/cts.tcl`` still holds for this tree:
sign-off's mean arrivals at SS are 353.5 ps (``core_clk``) and 356.7 ps
(``axi_clk``), 3.3 ps apart.
