Run r31: release run of release 1.3 with every output from a flip-flop, unfinished at landing
==============================================================================================

``make release NUM_THREADS=10`` of 5623224 on a clean clone and an empty
build folder, from 03:53. It is the first full build of the register file
whose write readies come from one flip-flop that both write valids gate at
the pins (design review D5). The host is slower than the build host of r28
to r30: synthesis took 1.7 times as long and the multi-threaded stages 1.8
to 2.6 times, so the sign-offs had only begun when this record was
written. The figures below were read off the build folder's logs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r30 on the build host
     - result
   * - synthesis
     - 431 s
     - 260 s
     - 88,533 cells, 11,713 flip-flops, no problem in Yosys's check
   * - floorplan and power grid
     - 30 s and 22 s
     - 18 s and 12 s
     -
   * - global and detailed placement
     - 699 s and 290 s
     - 331 s and 110 s
     - spare check passed on both
   * - tree
     - 1,094 s
     - 422 s
     - spare check passed
   * - route
     - 7,880 s
     - 3,218 s
     - 0 violations, 0 antenna violations; worst slack -34.25 ps setup
       and +3.08 ps hold at 868.05 ps (route stage's estimate)

   * - closure
     - 3,520 s, reroute 2,951 s (clean at the first attempt), timing 216 s
     - 1,534 s, 1,671 s and 139 s
     - setup +17.9 ps at 904.22 ps and +5.2 ps at 868.05 ps, FF hold
       +6.0 ps; the delay-cell step placed 8 delay cells
   * - finish
     - 45 s
     - 26 s
     - spare check passed

The closure's repair at 868.05 ps, on its own extraction of the routed
layout, read::

   Timing of 5_route.odb, at 904.22 ps
     slow: setup WNS -20.2 ps, TNS -20.2 ps, hold WNS -14.3 ps
     fast: setup WNS 130.6 ps, TNS 0.0 ps, hold WNS -10.4 ps
   Hold branches: 8 delay cells
   After the hold branches, at 868.05 ps
     slow: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 26.1 ps
     fast: setup WNS 146.5 ps, TNS 0.0 ps, hold WNS 7.0 ps
     failing endpoints: 0 setup, 0 hold

and its timing on the rerouted layout, again on its own extraction::

   Timing of 5_2_closure.odb, at 904.22 ps
     slow: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 157.2 ps, TNS 0.0 ps, hold WNS 6.0 ps
   Timing of 5_2_closure.odb at the reserve period, at 868.05 ps
     slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 26.4 ps
     fast: setup WNS 144.5 ps, TNS 0.0 ps, hold WNS 6.0 ps
     failing endpoints: 0 setup, 0 hold

``r31_placement.png`` is the placement by unit of revision 1's final
database, drawn by ``scripts/layout_shapes.py`` and
``scripts/layout_picture.py`` as ``make pictures`` does, into a folder of
its own while the sign-off ran.

Outputs behind logic
--------------------

A fan-in trace of the tree database (``get_fanin -to`` each output
``-startpoints_only`` in OpenROAD, on ``4_cts.odb``) found 93 start points
for the 85 outputs. The only data inputs among them are ``scan_mode`` to
each ``scan_out`` bit, which is the static gate of the chain outputs that
both modes hold constant. No AXI input reaches an output. The trace was run
once by hand and is not a committed check. The hand-off model check, which
fails on any arc from an input to an output, runs only on a finished
layout.

Clock tree spread
-----------------

The own clock report, run by hand on ``4_cts.odb`` (SS, functional mode,
placement estimate), reads a ``core_clk`` register arrival spread of 70.0 ps
(mean 411.7 ps over 11,260 flip-flops, 368.9 to 438.9 ps) against release
1.1's 62 ps, and a port-register skew of 36.9 ps at ``u_input.pin_last``
against 30 ps. The same report failed on the routed layouts of r28 to r30.
The two clock gates are not the cause: every gated register passes exactly
two gates (39.3 ps of gate delay on average), and both the tree tool's
latency balance and the branch balance of the tree stage measure arrival at
the registers, so the ungated registers get 13 to 14 buffers against 11 to
12 and their mean (406.3 ps) sits inside the gated range. The spread comes
from three places:

- Fourteen ungated registers of ``u_input`` on two leaves
  (``clkbuf_leaf_23_core_clk_regs`` and ``clkbuf_leaf_24_core_clk_regs``)
  arrive 37 ps ahead of the mean. A repeater that the repair after the tree
  placed at the branch point feeds the other 12 leaves of that net, and
  these two stay on the stem. The tree stage's early-register step moves
  each early register to the nearest other leaf without reading that
  leaf's arrival, so 13 of them only swapped between the two. Without them
  the spread is 43.4 ps, and they also make the port-register skew.
- A leaf that also drives an SRAM clock pin (25 fF, about 54 flip-flop
  clock pins) takes 42 to 48 ps against 33.5 ps, so its registers arrive 8
  to 15 ps after the rest of their branch. The latest register is on
  ``clkbuf_leaf_17`` of ``g_bank[6]``.
- The branch balance inserts a ``BUFx4`` of about 25 ps at SS when a branch
  is more than 8 ps short, so branch means land from 400.2 to 424.9 ps.

Tried in memory on ``4_cts.odb`` and not written back: one ``BUFx12`` ahead
of the two early leaves takes the spread to 46.7 ps and the port skew to
13.3 ps, and giving each SRAM clock pin a buffer of its own, fed beside its
leaf, takes the spread to 38.6 ps. Neither was tried on a routed layout, and
setup and hold after either were not read. A finer branch balance by
smaller root buffers reached 31.4 ps but broke the 60 ps clock slew limit.

Sign-off
--------

Revision 1's sign-off at the release bars (``signoff run signoff/nsss.toml
--release``) began at 08:41. By 09:30 it had passed lock, placement, size,
structure, design, grid, equiv, crossings, lvs, electrical, parasitics,
slack, corners, bench, exceptions, constrained, clocks, sdc, macros,
routing and coverage, and no item had failed. Power, ir, drc, rtl, mutants,
gatesim, levels, goals, faults and record had not ended. Its worst slacks
on sign-off's extraction in functional mode were +18.6 ps of setup at SS
and +6.0 ps of hold at FF (+26.4 ps at SS, +15.2 ps at TT). ECO round 1
was running beside it. The stop of the session ends both, so revision 1 is
not signed off, and revisions 2 and 3, their own checks, revision 3's
record and the digests were not reached.
