Run r30: release run of release 1.3 with the write channels that transfer together, stopped with the host
=========================================================================================================

``make release NUM_THREADS=10`` of aa59c95 on a clean clone and an empty
build folder, from 20:09. It was the first full build of the register file
whose write readies were one ready pulse gated by both write valids at the
pins. The host stopped while revision 3 was being routed and revision 1's
sign-off was running, and the build folder was lost with it. The figures
below were read off the run's logs while it ran. That RTL has changed since
(design review D5: the write valids reached the write readies through
logic), so this layout will not be built again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 260 s
     - 88,508 cells, 11,713 flip-flops
   * - floorplan and power grid
     - 18 s and 12 s
     -
   * - global and detailed placement
     - 331 s and 110 s
     -
   * - tree
     - 422 s
     -
   * - route
     - 3,218 s
     - 0 violations
   * - closure
     - 1,534 s, reroute 1,671 s (clean at the first attempt), timing 139 s
     - setup +14.3 ps at 904.22 ps and +1.6 ps at 868.05 ps, FF hold +6.2 ps;
       the delay-cell step placed 11 delay cells
   * - ECO round 1
     - 1,607 s, timing 95 s
     - 2 instances resized; setup +7.0 ps at 868.05 ps, FF hold +6.2 ps
   * - ECO round 2
     - 177 s, timing 94 s
     - nothing changed; setup +7.2 ps at 868.05 ps, FF hold +6.5 ps
   * - revision 3 by metal
     - synthesis 191 s
     - patch cones, map and instructions written; the first route attempt
       was running when the host stopped

Sign-off
--------

Revision 1's sign-off at the release bars had passed lock, placement, size,
structure, grid, design, equiv, crossings, lvs, bench, electrical,
parasitics, slack, corners, clocks, exceptions, constrained, sdc, coverage,
macros, routing, power, ir, drc and rtl when the host stopped. Mutants,
faults, goals and record had not ended. Revisions 2 and 3 were not signed
off, and no own check, record or digest of this run exists.
