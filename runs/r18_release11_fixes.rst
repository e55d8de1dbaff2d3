r18: release 1.1 with the closure and metal-route fixes
=======================================================

A development build of release 1.1 on the build host at commit 0cbd228, in
a clone at a path of the same length as r17's, at 10 threads for every
flow stage and 5 threads for each sign-off run. It was not a clean ``make
signoff``. The databases up to ``5_route.odb`` were copied from r17, whose
flow files for those stages are this commit's, and every stage from the
closure on was run again with this commit's scripts, each started by hand
so that the runs could share the machine. It shows that the two misses of
r17 are mended, and it signs nothing off.

Closure: the reserve at 868.05 ps
---------------------------------

In r17 the closure stage read +7.1 ps at 868.05 ps on its estimate and
-3.6 ps once its changes were rerouted and extracted, on
``u_fft.di_wi_low[6]`` to ``u_fft.product_re[27]``. Timing of that path on
r17's own databases showed the cause. Before the closure the path had
+6.4 ps. The repair then swapped two inputs of ``_106577_`` (AOI221x1), so
that the late net ``net9041`` (80 um on M4, driven by ``place9058``) moved
from pin B2 to B1. The parasitics come from a SPEF, which has no node for
B1 on that net, so the new pin read no wire at all::

   estimate, after the swap   _106577_/Y  43.0 ps   slack +32.1 ps
   before the closure (B2)    _106577_/Y  67.2 ps   slack  +6.4 ps
   routed and extracted (B1)  _106577_/Y  76.2 ps   slack  -3.6 ps

A new buffer's pins are off the SPEF's nets in the same way. The closure's
setup repairs now use Vt swaps and sizing only, and the useful skew step
takes registers within 7 ps of 868.05 ps (the closure's target) instead of
5 ps, which brought in ``u_fft.product_re[27]`` itself (17 registers
delayed, 10 in r17).

.. list-table::
   :header-rows: 1

   * - closure stage
     - r17
     - r18
   * - instances changed (swapped, resized, added)
     - 176 (116, 11, 49)
     - 180 (116, 9, 55)
   * - pin swaps, split-load buffers
     - 3, 1
     - 0, 0
   * - useful skew buffers
     - 10
     - 17
   * - estimate at 868.05 ps after the repair
     - +7.1 ps
     - +7.1 ps
   * - extracted after the reroute, 868.05 ps
     - -3.6 ps, 1 endpoint
     - +7.3 ps, 0 endpoints
   * - extracted after the reroute, 904.22 ps
     - +21.9 ps
     - +21.9 ps
   * - hold, FF, extracted after the reroute
     - +7.0 ps
     - +7.0 ps

Revision 1
----------

``signoff run signoff/nsss.toml --record`` (5 threads)::

   PASS  lvs          7 of 7 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 1971 s
   PASS  rtl          7 of 7 items passed, 2395 s
   PASS  mutants      2 of 2 items passed, 2446 s
   SIGNOFF PASS nsss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +20.0 ps at 904.22 ps, hold +7.0 ps, 111.29 mW on the workload,
VDD drop 2.07% and VSS 1.55%, mutants 27 of 30 (16 of 20 in control),
coverage 99.1% of lines and 98.1% of branches. The own checks passed:
``power sources: PASS`` for the three configurations, ``CLOCK REPORT
PASS``, ``FIGURES PASS`` (SLVT 14.7%, utilization 56.9%, 0 endpoints
failing at 868.05 ps, WNS +7.3 ps there), ``SCAN SHIFT PASS`` and
``XCHECK PASS``.

Revision 2
----------

Both rounds started at +7.3 ps of setup and +7.0 ps of hold at 868.05 ps,
over the reserve, and changed no instance. Revision 2 is revision 1's
layout signed off at the higher clock.

The first sign-off run failed slack and goals only on the four pending
rows of r17 ("nothing fails under the pending row ... remove the row"), so
the rows were removed and the run repeated.
``signoff run signoff/nsss_eco.toml -D build=build/nsss_eco --record``
(5 threads)::

   PASS  frozen       6 of 6 items passed, 221 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  rtl          7 of 7 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2022 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nsss-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``setup_slack_ns`` 0.007335 and ``hold_slack_ns`` 0.007046
(at least 0.005 each), with 115.03 mW on the workload and 2.14% of drop on
VDD (1.60% on VSS). The own checks passed: ``CLOCK REPORT PASS`` (51.5 ps
at SS at most over 14,832 tree pins), ``FIGURES PASS`` (0 endpoints failing
at 868.05 ps), ``SCAN SHIFT PASS``, and ``PASS frozen layout`` for
``eco1.odb``, ``eco2.odb`` and ``6_final.odb``. Both round records read
0 changed, 0 since revision 1.

Revision 3 and the held wiring
------------------------------

r17's route held every other net as special wiring, and its result broke
the corner spacing of held neighbours in 26 places. ``drt::check_drc``
over one area of r17's revision 3 showed why: on the scratch DEF with the
held nets as special wiring it found no violation, and on the same wires
as ordinary nets it found 23 corner-spacing violations, and as many with
the held nets' wiring marked FIXED. The router therefore skips the corner
rule against special wiring and keeps it against FIXED wiring.

Held nets of the default rule near the change (within 5 um of the pins of
a net of the change) now stay nets with FIXED wiring, and the rest stay
special wiring. Three trials set the split:

- every held net FIXED: the router passed 29 GB beside two sign-off runs
  and the host stopped it (out of memory);
- the nets near the change FIXED, with the router's top layer raised to M7
  to get past DRT-0415 on port nets: clean, but the router put 11
  segments on M5 and one on M6, which the frozen layers forbid;
- the nets near the change FIXED except port nets, which stay special, and
  the layers M2 to M4 as before: 12,649 FIXED nets, 17.7 GB at most.

The last is the committed stage. Its splice check was moved into a
function of its own afterwards, for the self-test below, with the same
test. Its first attempt left one violation at
``spare_c13_nor2_1``, as in r17, and the second routed clean in 580 s.
The splice found every held net's wiring as the router had read it. The
comparison with revision 2 shows the change on M2 to M4 and the two
inputs that revision 2 wires on M5 (2 M5 segments and 4 V4 vias removed),
as in r17. ``drt::check_drc`` over the area where r17 had 23 violations
found none.

``signoff run signoff/nsss_r3.toml --record`` (5 threads)::

   PASS  frozen       14 of 14 items passed, 177 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 2064 s
   PASS  rtl          7 of 7 items passed, 2093 s
   SIGNOFF PASS nsss-r3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routing check found 0 violations (26 corner-spacing violations in r17).
Setup is +7.3 ps at 868.05 ps (0.007316 ns, revision 2's 0.007335) and hold
+6.9 ps (0.006938 ns, revision 2's 0.007046), so the change cost 0.02 ps of
setup and 0.11 ps of hold. ``nets_rerouted`` is 71, the nets of the change,
and the frozen check found no change on M5 to M7 or V4 to V7 outside the
excepted names, every one of which matched a change (``listed``). The
change adds one cell and removes one by name (the spare flip-flop renamed
``u_regs.abort_irq_enable$_SDFFE_PP0P_``). Mutants of revision 3's RTL
were caught at 90% (85% in control).

The own checks of revision 3 passed: ``CLOCK REPORT PASS`` (51.5 ps at SS
at most, 4.7 ps between the clocks), ``FIGURES PASS`` (0 endpoints failing
at 868.05 ps), ``SCAN SHIFT PASS`` with the new register on chain 7
(511 flip-flops, 0 mismatches), ``PASS frozen layout`` against revision 2,
``XCHECK PASS`` on revision 3's RTL, and ``make r3-selftest``: the DEF
comparison failed on each of its three bad copies, and the splice's check
found exactly the one held net (``_005782_``) that a copy of the router's
result had moved by one track. The record of the change, written by
``scripts/r3_record.py``, is ``runs/r18_r3_record.txt``.

Release runs, hand-off and digests
----------------------------------

``signoff run --release`` on r18's three layouts (4 threads each, side by
side), with ``runs/signoff.csv`` holding r18's figures from the runs
above::

   nsss      PASS  rtl          7 of 7 items passed, 2423 s
             PASS  record       16 of 16 items passed, 0 s
             SIGNOFF PASS nsss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nsss-eco  PASS  rtl          7 of 7 items passed, 2453 s
             PASS  record       16 of 16 items passed, 0 s
             SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nsss-r3   PASS  rtl          7 of 7 items passed, 2538 s
             PASS  record       16 of 16 items passed, 0 s
             SIGNOFF PASS nsss-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` (4 threads) built the views of all three revisions, and
each passed its 38 read-back checks. The stage digests are
``runs/r18_digests.txt``. Both ECO rounds wrote the same database, and
revision 2's DEF and netlist equal revision 1's.

The new recipe as one make
--------------------------

``make release NUM_THREADS=10`` then ran on r18's folder, whose stages up
to revision 1's final layout were up to date (``-o build/nsss/settings.txt``
kept the settings file's forced rule from making ``make`` doubt them). It
ran both branches of the recipe: revision 1's release sign-off and own
checks beside the two ECO rounds and revision 3, then the release
sign-offs and own checks of revisions 2 and 3 side by side, the record and
the digests. It took 86 minutes and ended with rc 0::

   SIGNOFF PASS nsss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nsss-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed again for all three revisions. The memory
available, read at four points of the run, was 22 to 38 GB. The ECO rounds and revision 3, now run by ``make``,
wrote the same databases, DEFs and netlists as the runs by hand (every
digest of ``runs/r18_digests.txt`` but the two GDS files, whose headers
carry the time of writing), and the same record of the change. With the
base stages' times of r17 (2.1 hours), a clean ``make release`` takes
about 3.6 hours.

Not run
-------

No clean ``make signoff`` or ``make release`` of this commit was made,
since the stages up to the route are r17's, so r18 is not release 1.1. A clean run on this host
is expected to repeat r18 (r12, r13 and r15 repeated each other byte for
byte), but that has not been shown for r17's stages up to the route, which
were run from another clone.
