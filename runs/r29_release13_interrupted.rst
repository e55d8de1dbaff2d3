Run r29: release run of release 1.3, stopped with the host
==========================================================

``make release NUM_THREADS=10`` of 239f7ec on a clean clone and an empty
build folder, on the build host, from 04:24. It was the first full build
with the ECO rounds' mended delay-cell step and with revision 3's check of
the spliced route against the base layout. After revision 1's sign-off the
clone was moved to ae5ad69, which changes only ``signoff/pending``, the
port test and documents, and revisions 2 and 3 were signed off from there.
The host stopped before those two sign-offs and the repeat of revision 1's
had ended, and the build folder was lost with it. The figures below were
read off the run's logs and reports while it ran. The RTL has changed since
(release 1.3's write channels, design review D4), so this layout will not
be built again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global and detailed placement
     - 244 s and 100 s
     -
   * - tree
     - 354 s
     -
   * - route
     - 3,114 s
     - 0 violations
   * - closure
     - 1,116 s, reroutes 833 s (stopped, DRT-1231) and 1,594 s
     - delay-cell step after the hold repair: 26 delay cells, FF hold from
       -1.2 ps to +7.0 ps
   * - ECO round 1
     - 1,172 s, reroute 1,601 s
     -
   * - ECO round 2
     - 232 s
     - slow setup +8.6 ps at 868.05 ps, fast hold +6.9 ps
   * - revision 3 by metal
     - 794 s
     - third route attempt passed

The closure's own timing after the reroute gave +6.7 ps of hold at FF. The
mended delay-cell step
(072d053) ran in the closure and in both ECO rounds without the STA-2204
stop of r28.

Revision 3's route
------------------

The first attempt left a router violation on a net of the change. The
second was clean in the router, but the new check of the spliced result
against the base layout found one violation that the base does not have::

   Corner Spacing M2: net11096 (a net of the change) and net11071 at 101.039 39.888 um

so the attempt failed, and the patch left out ``spare_c61_nand2_2`` for the
next one. The third attempt was clean in the router and in the check (68
markers in the box, as in the base). This is the check's first catch in a
full build.

Sign-off
--------

Revision 1's sign-off at the release bars, with the pending rows of
239f7ec, gave ``SIGNOFF FAIL nsss`` with 29 checks passed and one item::

   record: nothing fails under the pending row nsss:record: remove the row

Its figures: setup slack +12.4 ps, hold slack +6.675 ps, 76.334 mW on the
workload, 38.199 pJ of standard-cell energy per core cycle, 4.3629e5 um of
wire, 88,575 cells after synthesis and a die of 35,851 um2. ae5ad69 removed
the pending rows that had nothing left to fail. The repeat of revision 1's
sign-off with them, and the sign-offs of revisions 2 and 3, were running
when the host stopped; the last state read had every check of the repeat
passed but for rtl, mutants, faults, goals and record, which had not run.

Own checks of revision 1: wait power passed (1.374 mW in the wait, as in
r28), the hold report across the branches passed (15.54, 8.86 and 22.25
ps), clock slew passed (58.1 ps at SS), and the clock report failed as in
r28 (``core_clk`` arrival spread 87.6 ps at SS, ``axi_clk`` 70.9 ps against
70 ps, port-register skew 37.3 ps at ``u_fft.bin_index[0][6]``). Revision
3's frozen comparison, run by hand on the built layouts, passed with the
exceptions committed in 239f7ec.

Not run or not finished: the sign-offs of revisions 2 and 3, their own
checks, revision 3's record and the digests.
