r15: release 1.0
================

``make signoff NUM_THREADS=10`` on a fresh clone of commit f6805a2 placed
beside the project, with an empty build folder. The commit adds the
``[[retimed]]`` entry to both sign-off configurations and otherwise differs
from r13's e58e4a6 only in the bench's restart trial (``runs/r14_mutants.rst``)
and in documents and run records (``runs/signoff.csv`` gained the nsss-eco
rows of r13). As soon as each design's sign-off in the make had passed,
``signoff run --release`` ran on it in the same clone (4 threads each).
After the make, ``make handoff-rev1`` and ``make handoff-rev2`` (2 threads)
built and read back the views of both revisions.

The run repeated r13. Revision 1's netlist and DEF are byte for byte those
of r13 (and so of r12), the ECO rounds changed no instance and wrote records
identical to ``runs/eco/``, the clock report and figures of both revisions
equal r13's, and ``--record`` wrote a ``runs/signoff.csv`` identical to the
committed one. Every figure of the README's table is therefore unchanged.

Stage times at 10 threads: synthesis 336 s, global placement 678 s,
detailed placement 187 s, clock tree 569 s, routing 4,065 s, closure 2,210
+ 148 s, finish 39 s, revision 1's sign-off 34 min, ECO rounds 160 + 183 +
43 s and 329 + 189 + 45 s, revision 2's sign-off 38 min. Revision 1's
release run started while the make was still going, so the two shared the
machine.

Sign-off in the make
--------------------

::

   PASS  bench        16 of 16 items passed, 150 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  drc          3 of 3 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  rtl          7 of 7 items passed, 2030 s
   SIGNOFF PASS nsss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed, 514 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 2095 s
   PASS  rtl          7 of 7 items passed, 2276 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nsss-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutants check caught 27 of 30 mutants (bar 26) and 16 of 20 in the
control draw, with the bench of r14. The own checks of the recipe passed
for both revisions: the feed points of both configurations (``power
sources: PASS``), ``CLOCK REPORT PASS``, ``FIGURES PASS`` (SLVT 13,347 of
89,822 cells, 14.86%), ``SCAN SHIFT PASS`` through all eight chains,
``XCHECK PASS``, and for revision 2 the macro and supply-grid comparison of
``eco1.odb``, ``eco2.odb`` and ``6_final.odb`` with revision 1 (``PASS
frozen layout`` three times).

Release runs
------------

``signoff run signoff/nsss.toml --release --out
build/signoff/nsss-release -j 4``::

   PASS  equiv        6 of 6 items passed, 358 s
   PASS  bench        16 of 16 items passed, 742 s
   PASS  slack        36 of 36 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 4238 s
   PASS  drc          3 of 3 items passed, 4240 s
   PASS  rtl          7 of 7 items passed, 4458 s
         note: behind [[retimed]], and never changed in the random cycles:
              u_re_buffer.u_sram_1.u_macro/wd_in[13], ... and 150 more
         note: not a full proof: 1200 of 35974 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 4692 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nsss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/nsss_eco.toml -D build=build/nsss_eco --release
--out build/signoff/nsss_eco-release -j 4``, started when revision 2's
sign-off in the make had passed::

   PASS  frozen       6 of 6 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 4289 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  rtl          7 of 7 items passed, 4645 s
         note: behind [[retimed]], and never changed in the random cycles:
              u_re_buffer.u_sram_1.u_macro/wd_in[13], ... and 150 more
         note: not a full proof: 1200 of 35974 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 4869 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nsss-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both designs are therefore signed off at the release bars, at commit
f6805a2, and this run is release 1.0.

The rtl check of a release reads the RTL a second time through coarse
synthesis and ``opt -full``, which keeps the twin of 16 registers that our
synthesis merges (``runs/r13_release.rst``). With those registers listed as
``[[retimed]]``, 155 compare points behind them were never changed by the
check's random cycles in either release run. They are the RE word's
repeated sign bits (``re_wr_data[13]``, ``[14]``, ``[30]``, ``[31]``) and
the SRAM write-data bits that they drive, so the rtl check leaves these
points unproved. The ordinary rtl check of each design in the make pairs
every register and proved them, since none of them is among its 1,015
undecided points (``build/signoff/nsss/rtl/points.txt`` and the same for
``nsss_eco``).

Hand-off views
--------------

Both revisions' views were built from their final databases with
sign-off's parasitics, and all 38 read-back checks passed for each, with the
same figures as r13 (``runs/r13_release.rst``)::

   PASS lef/pins: 192 signal pins, VDD and VSS as in the database
   PASS lib/SS/arcs: 174 timed ports, 0 without their arc
   PASS models/corners: 75 outputs with a clock-to-output arc at both corners, 0 not faster at FF
   PASS netlist/link: 89834 instances, the database 89834 without physical-only cells
   PASS sdc/func/slack: 354 port slacks, largest shift 23.3 ps, allowed 23.8 ps
   PASS gds/labels: 194 port labels for 194 ports, missing [], unknown []

Not run or not checked
----------------------

The release runs and the hand-off were not repeated on a second machine.
DRC ran on 77 of the die's 384 windows, as in every run. The rtl check's
random points and the mutants that survived are those listed above and in
``runs/r14_mutants.rst``.
