Run r28: release run of release 1.3 with the register port repairs
===================================================================

``make release NUM_THREADS=10`` of c8705ed on a clean clone and an empty
build folder, on the build host, from 22:11 to about 02:45. It is the first
build of the RTL that holds the register port repairs (a write channel
that transfers alone is held, a read answers the address transferred, a
W1C keeps a bit that the hardware sets on its handshake edge, and the
control ignores the back end until the back end leaves reset) and the
ECO rounds' delay cells after the launch of a hold path that the repair
leaves. Revision 3's sign-off read ``signoff/nsss_r3.toml`` as committed
in 65cc697, whose frozen exceptions name this build's patch inputs (see
below). Everything else came from c8705ed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 672 s
     - 88,575 cells after synthesis, 90,677 placed; spare check: 41 spare
       flip-flops on 13 gates and 24 ungated (6, 9 and 8 near the input,
       control and register file)
   * - tree
     - 341 s
     - 1,750 hold buffers
   * - route
     - 2,765 s
     - 0 violations
   * - closure
     - 859 s, reroutes 690 s and 1,307 s
     - hold repair stopped with RSZ-0064 at +0.3 ps at FF; the delay-cell
       step after it stopped on STA-2204
   * - ECO rounds 1 and 2
     - 2,548 s and 1,616 s
     - 8 and 1 changed instances; the delay-cell step stopped on STA-2204
       in both
   * - revision 3 by metal
     - 791 s
     - the second route attempt passed

The closure's own timing on its extraction::

   Timing of 5_2_closure.odb, at 904.22 ps
     slow: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 24.2 ps
     fast: setup WNS 152.3 ps, TNS 0.0 ps, hold WNS 0.4 ps
   Timing of 5_2_closure.odb at the reserve period, at 868.05 ps
     slow: setup WNS -1.1 ps, TNS -1.1 ps, hold WNS 24.2 ps

The 16 hold misses of r27 (core_clk into the register file's hold branch,
up to -7.5 ps at FF) did not come back: the worst FF hold paths are now the
sample inputs (``s_axis_tdata`` to ``u_input.pin_data``), which the hold
repair took from -1.0 ps to +0.3 ps and then left with RSZ-0064.

The delay-cell step
-------------------

The step after the hold repair stopped in every round::

   [ERROR STA-2204] get_property NULL is not an object.
   hold branches: stopped: STA-2204

``get_nets -of_objects`` on an input port's pin returns nothing, and the
first path that the step met starts at ``s_axis_tdata``. The round went on
without it, as written, so the closure and both rounds end at +0.2 to
+0.5 ps of hold at FF instead of the 7 ps aimed at. 072d053 takes the net
from the load pin, which sits on the launch net in both cases. On this
run's closure database before its reroute, with the closure's SPEF, the
fixed step placed 15 HB1xp67 cells on ``s_axis_tdata`` branches (1.4 to
2.9 ps of hold each, 76 to 81 ps of setup room) and took hold from +1.4 to
+3.2 ps at a 3 ps target, with setup at +2.0 ps at 868.05 ps. r28 itself
ran the version before the fix.

Revision 1's sign-off
---------------------

``SIGNOFF FAIL nsss``: 29 checks passed, and only the record check
failed, because ``runs/signoff.csv`` held release 1.2's figures (r23)::

   fail cell_energy_pj: 38.199, recorded as 39.09 (within 0.782)
   fail setup_slack_ns: 0.011237, recorded as 0.043849 (within 0.0181)
   fail wire_length_um: 4.3625e+05, recorded as 4.4938e+05 (within 8.99e+03)

Slack passed in both modes at every corner (+11.2 ps setup at SS, +0.4 ps
hold at FF), as did the goals (38.199 pJ against release 1.2's 39.091), the
bench, gatesim (24 of 24), coverage, mutants, rtl, equiv, LVS, DRC, IR
drop (2.01%) and faults (11 of 11). The record was then renewed from this
layout with ``signoff run --only power,slack,routing --record`` and
``--only power,slack,goals --record``. A release sign-off that compares
with it has not been run.

Revision 1's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - wait power
     - pass: standard cells 42.725 mW active, 1.374 mW in the wait (0.032),
       1.359 and 1.358 mW idle (0.032); the split adds up exactly, and both
       self-tests fail their broken inputs
   * - gate test on the netlist
     - pass
   * - hold across the branches
     - pass: 15.5, 8.9 and 22.3 ps (ungated to gated, gated to ungated,
       into ``irq``) in both modes, reserve 5 ps
   * - clock polarity, scan shift, four-state, figures
     - pass; SLVT 12.7%, utilization 56.8%
   * - clock report
     - fail: register arrival spread 87.6 ps at SS for ``core_clk``
       (limit 62 ps, release 1.1's) and 71.0 ps for ``axi_clk`` (70 ps),
       46.1 and 46.0 ps at FF (37 and 44 ps); port-register skew of
       ``core_clk`` 37.3 ps at SS in functional mode (limit 30 ps), between
       ``u_fft.bin_index[0][6]`` and the register of ``scan_in[4]``. Clock
       slew 58.1 ps at SS at ``clkbuf_0_u_fft.fft_clk/A`` (limit 60 ps),
       and skew between the clocks 11.3 ps.

The wait split against release 1.2's (r26 on r25's layout)::

   part                             cells    wait (r28)   wait (r26)
   clock tree above the gates         154      0.658 mW     1.833 mW
   ungated input                      877      0.229 mW     0.229 mW
   control (ungated in r28)            97      0.040 mW     0.635 mW
   register file (ungated in r28)    1209      0.096 mW     0.278 mW
   ungated spares                     834      0.028 mW
   leakage, LVT and SLVT                       0.311 mW     0.327 mW
   sum of the parts                 90677      1.374 mW     3.405 mW

The arrival spread grew because a gated register now sits below two gates
and an ungated one below none. The tree stage balances each clock's
branches against one target (``branch balance 1: core_clk target 325.5
ps``), and the routed tree still ends up to 88 ps apart at SS. Why the
balance falls short on the routed layout was not traced in this run. The limits are release 1.1's figures, kept as a
regression bar, and release 1.3 misses them. The port-register skew is a
scan input's register on the FFT's gated branch.

Revisions 2 and 3
-----------------

ECO round 1 resized 6 cells and added 2 (8 instances, 0.01% of 90,677),
round 2 resized one of them again, and both kept SLVT at 12.7%. Their own
timing at 868.05 ps::

   Timing of eco2.odb, at 868.05 ps
     slow: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 24.3 ps
     fast: setup WNS 139.8 ps, TNS 0.0 ps, hold WNS 0.5 ps

``SIGNOFF FAIL nsss-eco``: 28 checks passed, the frozen check among them.
The goals failed on the hold reserve, and the record as for revision 1::

   hold_slack_ns: 0.000653 (at least 0.005)
   cell_energy_pj: 38.184, recorded as 39.075 (within 0.782)
   wire_length_um: 4.3625e+05, recorded as 4.4938e+05 (within 8.99e+03)

Revision 3 used 37 spare gates and the spare flip-flop ``spare_c6_sdfh``,
with 39 nets rewired and 37 new. The second route attempt passed. The
comparison with revision 2 first failed on release 1.2's exception names::

   FAIL 2 nets change frozen layers beyond sign-off's exceptions, such as _080729_ on M5, V4

65cc697 names ``_080729_`` and ``_081125_`` instead, and the comparison
then passed (``PASS only the change differs: 39 nets rewired, 37 new
nets, ... _080729_, _081125_ on M5, V4``). Revision 3's sign-off was held
back on the sign-off lock until that file was in the clone, and read it.
``SIGNOFF FAIL nsss-r3``: 28 checks passed, frozen among them, and
routing and the record failed::

   Corner Spacing/M4: _079698_ and _080737_ at 114.922 29.220 um

``_080737_`` is an input of the patch (gate g27 on ``spare_c7_nand2_1``).
``_079698_`` lies within the 5 um margin and was held in the scratch DEF
as FIXED wiring (read in ``metal_scratch.def`` after the run), yet the
router's own check reported no violation. A first reading of this run
had put ``_079698_`` beyond the margin; the DEF shows otherwise.

The own checks of revisions 2 and 3 passed but for the clock report,
which fails as for revision 1 (87.6 ps of ``core_clk`` spread at SS and
37.2 ps of port-register skew in both): wait power (standard cells 44.50
mW active and 1.42 mW in the wait, 0.032, in both), the gate test on each
netlist, the hold report across the branches (9.3 ps at worst in revision
2), clock polarity, the four-state check, and the macros and grid of each
round against revision 1.

Hand-off
--------

``make handoff-rev1 handoff-rev2`` and then ``make handoff-rev3`` ran on
the same build folder after the sign-offs, and both ended with rc 0,
every read-back step of each revision passing.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (release 1.2)
     - r27 (development)
     - r28
   * - revision 1 setup at SS
     - +43.8 ps
     - +17.0 ps (closure's)
     - +11.2 ps
   * - revision 1 hold at FF
     - +6.7 ps
     - -7.2 ps
     - +0.4 ps
   * - revision 2 hold at FF
     - +6.7 ps
     - -7.2 ps (rounds' own)
     - +0.65 ps
   * - wait, standard cells
     - 3.41 mW (0.078)
     - not measured
     - 1.37 mW (0.032)
   * - cell energy, revision 1
     - 39.090 pJ
     - passed the goal
     - 38.199 pJ
   * - core_clk arrival spread at SS
     - 59.0 ps
     - not measured
     - 87.6 ps

Not run or not seen
-------------------

No release sign-off compared with the renewed record. The fixed
delay-cell step ran only on the closure database in a session of its own,
not in a build. Revision 3 was not routed again to clear the corner
spacing. The stage digests were written (``make digests``) but this build
was not repeated.
