r23: the gated design through sign-off
======================================

``make signoff NUM_THREADS=10`` at commit 1a21e4d, on the build folder of
r22, so it went on from r22's clean route (made at 01cb0bd, whose stages up
to the route are the same at 1a21e4d) with the closure stage, the ECO
rounds, revision 3 and the three sign-offs with ``--record``. It started at
10:23 and ended at 13:36 with make's rc 2::

   SIGNOFF PASS nsss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS nsss-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   nsss-r3: FAIL frozen (10 of 14 items), every other check passed

This is a development run and not a release. Revisions 1 and 2 of the gated
design are signed off on it, and revision 3 failed only on the exceptions
of its frozen check, which still named release 1.1's nets.

The closure and the reroute step
--------------------------------

The closure changed 25 instances (7 swapped, 3 resized, 15 added) and
rerouted 56 nets. Its detailed route stopped after 2,102 s on DRT-1231 at
``g_bank[2].u_bank.rd_data[49]$_DFF_P_/SI``. The reroute step that 1a21e4d
adds started again from ``closure_preroute.odb``, destroyed the wires of
the one net on that pin (``_003094_``, guides kept) and routed in 1,912 s
without a further stop::

   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 304.
   [INFO DRT-0199]   Number of violations = 293.
   [INFO DRT-0199]   Number of violations = 0.

In r21 the retry inside the stopped router's session left 240 violations.

.. list-table:: closure stage, flow's own extraction
   :header-rows: 1

   * - figure
     - before
     - after the reroute
   * - setup at SS, 904.22 ps
     - +11.9 ps
     - +43.8 ps
   * - setup at SS, 868.05 ps (the reserve)
     - -21.7 ps
     - +7.7 ps
   * - hold at FF
     - -2.2 ps (1 endpoint)
     - +6.7 ps
   * - SLVT cells
     -
     - 12,889 (14.1%)

Both ECO rounds read the reserve on revision 1's layout and changed no
instance, so revision 2 is revision 1's layout at 868.05 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (904.22 ps)
     - revision 2 (868.05 ps)
     - revision 3 (868.05 ps)
   * - setup at SS
     - +43.8 ps
     - +7.7 ps
     - +7.7 ps
   * - hold, worst corner (FF)
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps
   * - power on the workload, TT
     - 77.33 mW (macros 34.10)
     - 79.66 mW (macros 34.64)
     - 79.66 mW (macros 34.64)
   * - standard-cell energy per core cycle
     - 39.090 pJ (goal 49.355)
     - 39.075 pJ (goal 49.338)
     - 39.076 pJ (goal 49.340)
   * - static IR drop, VDD
     - 2.02%
     - 2.09%
     - 2.09%
   * - placed cells, utilisation
     - 91,116, 57.1%
     - same
     - same
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - lines, branches
     - 99.11%, 98.13%
     - 99.11%, 98.13%
     - 99.11%, 98.13%

Release 1.1 (r19) drew 111.30 mW in revision 1 on the same workload, with
49.355 pJ of standard-cell energy per core cycle. The gated design draws
43.23 mW of standard cells there, 21% less. The workload is 64
back-to-back occurrences, so this saving comes from units whose gates
close inside an occurrence, while another unit works. We have not split it
by unit. The SRAMs' estimate fell from 56.72 to 34.10 mW, since each SRAM
is now clocked from its owner's gated branch.

Own checks
----------

Every own check of the three revisions passed: the feed points, the clock
report, the figures, the scan shift simulation, the four-state reset check,
the spare check after every stage, the hold-buffer report, the pictures and
the wait-power check with its self-test. The clock report on sign-off's
SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - revision 1
     - revision 3
   * - ``core_clk`` register arrival spread, SS
     - 62 ps
     - 59.0 ps
     - 59.0 ps
   * - ``core_clk`` register arrival spread, FF
     - 37 ps
     - 36.7 ps
     - 36.7 ps
   * - skew between the clocks, SS
     - 30 ps
     - 14.7 ps
     - 14.6 ps
   * - port-register skew
     - 30 ps
     - 12.0 ps
     - 12.0 ps
   * - clock slew at 14,986 tree pins, SS
     - 60 ps
     - 56.3 ps
     - 56.4 ps

The worst clock slew is at ``clkbuf_leaf_29_axi_clk_regs/A``, behind a
BUFx24 root that the closure's slew repair could not bring under its own
margin of 55 ps. The FF spread is 0.3 ps inside its limit.

The wait-power check, TT, standard cells:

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

Against r20's baseline on release 1.1 (wait 30.57 mW, 0.554 of active in
revision 1) the wait draws a ninth of what it did. The SRAMs draw 1.547 mW
in the wait, their leakage and the clock pins that the gates leave.

Revision 3's frozen check
-------------------------

The frozen check and ``make r3-record`` failed on the exceptions of
``signoff/nsss_r3.toml``::

   fail clock_tree: 1 changes: spare_c6_sdfh (removed)
   fail layer/M5: 3 changes: _081718_ (VIA45 gone from 111.468 13.836), _081719_ (VIA45 gone from 111.372 34.524), _082164_ (VIA45 gone from 110.796 16.38)
   fail listed: 3 frozen.except names that match no change: spare_c61_sdfh, _079598_, _079599_

On the gated base the register takes the spare flip-flop of cluster 6, and
three inputs of the patch have M5 wiring in revision 2. Commit ab18aed
names them. With it, ``signoff run signoff/nsss_r3.toml --only frozen`` on
r23's layouts passed 14 of 14 items, and the DEF comparison passed::

   PASS only the change differs: 35 nets rewired, 36 new nets, spare_c6_sdfh renamed u_regs.abort_irq_enable$_SDFFE_PP0P_ with 3 nets of its pins, _081718_, _081719_, _082164_ on M5, V4

Revision 3 keeps M5 and V4 in its mask set (three M5 segments and seven
VIA45 cuts removed), as in release 1.1, so it changes M1 to M5 and V1 to
V4.

Surviving mutants
-----------------

Both revisions caught 27 of 30 mutants and 15 of 20 in the control draw
(revision 3, 16 of 20), over the bars of 85% and 70%. We ran sign-off's
mutant model of each survivor through the twelve bench runs at both
periods with a probe that hashes every output port at every ``core_clk``
edge. Only 106 changed a port. The causes, by reading the RTL and from the
probe's counts:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench cannot see it
   * - 12
     - clock of the ``DOPPLER_STEP0`` gate inverted
     - the register captures at the falling edge of ``axi_clk``, half a
       cycle early, with the same value, and no read or pass issue falls in
       that cycle (0 of 215 writes)
   * - 14
     - RE buffer memory 1's ``read_done`` stuck at 1
     - the stale read data is clocked but never added, since every lane
       read meets a full buffer
   * - 31 (revision 1)
     - ``occurrence[6]`` set by a readback in ``IDLE``
     - START clears the count before any pass reads it
   * - 29 (revision 2)
     - bank 6's ``add_occ_last`` stuck at 0
     - the last energy of an occurrence always goes to bank 7; sign-off
       proved it equivalent in revision 1 and ran out of time in revision 2
   * - 93
     - bank 3's copy loaded in every cycle
     - the copy is read only by a forwarded group, and no bench run has one
   * - 95
     - the accepted count ignoring an abort
     - no bench run has an abort on the edge that completes a subframe
   * - 97
     - bit 0 of the FFT's butterfly counter inverted while samples load
     - the counter is cleared before the first butterfly
   * - 106
     - the peak search one read phase late
     - DONE, ``irq`` and the packet come 2 core cycles later with the same
       results, a latency that the interface leaves free
   * - 108
     - bit 7 of the odd occurrences' timer increment stuck at 0
     - every occurrence takes 22,923 cycles and an even one completes first,
       so ``OCCURRENCE_CYCLES`` never differs

Mutants 12, 14, 93, 95, 97 and 106 are at release 1.1's survivor sites,
and 31, 29 and 108 are new to the draw, in logic that the gating left as
it was. The bench is locked, so none gets a better bench case. An own check
that no register behind an ``axi_clk`` gate changes while ``axi_clk`` is
low would catch 12 (the probe showed it in ``registers`` and ``resets``),
and it is not written. The counts come from the twelve bench runs only,
and nothing was proved in general.

Not checked in this run
-----------------------

- The release bars (``--release``) and the record check against a
  committed ``runs/signoff.csv``.
- ``make handoff``.
- The full sign-off of revision 3 with the new exceptions; only its frozen
  check was run again.

The stage digests are in ``runs/r23_digests.txt``.
