r12: revision 2 on the revision 1 of r12
========================================

The ECO part of the same ``make signoff NUM_THREADS=10`` on commit f9ef1a3
(``runs/r12_signoff.rst``): rounds 1 and 2 on revision 1's routed database
at 868.05 ps, then ``signoff run signoff/nsss_eco.toml --record``.

Rounds
------

Revision 1 already met 868.05 ps, so neither round changed an instance
(``runs/eco/eco1_record.txt``, ``runs/eco/eco2_record.txt``, from
``make eco-records``):

.. list-table::
   :header-rows: 1

   * - round
     - moves allowed
     - instances changed
     - since revision 1
     - setup WNS at SS, 868.05 ps
     - hold WNS at FF
   * - 1
     - Vt swap, sizing
     - 0
     - 0 of 89,822
     - +0.3 ps before and after
     - +5.0 ps before and after
   * - 2
     - Vt swap, sizing, buffering
     - 0
     - 0 of 89,822
     - +0.3 ps before and after
     - +5.0 ps before and after

SLVT stays at 14.86%. Against r10, where two rounds touched 47 instances
and left one FFT path 2.96 ps short, the margin now comes from revision 1's
closure stage, which gave 15 registers useful skew.

Sign-off of revision 2
----------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  crossings    4 of 4 items passed, 275 s
   PASS  macros       15 of 15 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 308 s
   FAIL  slack        36 of 37 items passed, 319 s
           fail pending/setup/func/SS: nothing fails under the pending row nsss-eco:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 325 s
   PASS  frozen       6 of 6 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  sdc          21 of 21 items passed, 648 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  power        4 of 4 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  gatesim      24 of 24 items passed, 1888 s
   FAIL  ir           2 of 3 items passed, 1905 s
           fail pending/drop/VDD: nothing fails under the pending row nsss-eco:ir:drop/VDD: remove the row
   PASS  mutants      2 of 2 items passed, 1966 s

The signoff/pending list of commit f9ef1a3 still held the rows of r10's
setup miss at 868.05 ps and of its 3.05% drop, and sign-off failed slack and
ir on them alone: nothing fails under either row any more (VDD drop 2.14%,
against 3.05% in r10 and 2.14% in the grid trial of
``runs/r11_grid_tree_closure.rst``). Both rows are removed in the commit
that lands this record, so the run's verdict is not that of the present
list. The lines above are all that the run had printed when this record was
written: rtl and goals had not reported, and the session's runs were
stopped with them. Revision 2 therefore has no verdict from r12.

Own checks of revision 2
------------------------

The recipe runs them after the sign-off, so they had not run from it. The
same targets (``make -k eco-own-checks eco-frozen``) were started by hand in
the same clone on the same layout while the sign-off ran: the clock report
passed (every tree pin at SS, TT and FF in both modes; the layout is
revision 1's), and the figures script, the scan shift simulation and the
frozen-layout check had not finished when the runs stopped. None of those
is claimed here.
