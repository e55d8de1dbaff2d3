r26: wait-power split on release 1.2
====================================

Release 1.2 gates the ``core_clk`` branch of every datapath unit and eight
field groups of the register file behind one level of clock gates. The
flip-flops that stay on the clock ports, and the tree that brings the
clocks to them and to the gates, still toggle in every cycle of the wait.
Release 1.3 adds a trunk gate near each clock's root and two gates for
registers that hold through the wait, and its bar for the wait and idle
windows is one twentieth of the active window's standard-cell power.

r26 is the baseline for that work. It ran the wait-power check on release
1.2's final layouts and sign-off TT parasitics of run r25 (commit 77a5e84),
from a working tree of commit 42b4f6d with the check changed. It now splits
each window's standard-cell power into parts, fails when the parts do not
add up to the standard-cell total within 1%, and takes 0.05 as its default
bar. Both revisions fail at 0.05, with the wait at 0.078 of the active
window in each, which is the expected result for release 1.2.

The split
---------

Each part holds internal and switching power only, and leakage has lines
of its own, by the Vt class in the cell's name (``_L`` is LVT, ``_SL`` is
SLVT). A cell of any other class fails the check. OpenSTA books a net's
switching power on its driver, so a buffer's part includes the net that it
drives. The SRAMs stay apart, as before.

.. list-table::
   :header-rows: 1

   * - part
     - cells in it
   * - clock tree, no gate above
     - every buffer and inverter reached from ``core_clk`` or ``axi_clk``
       through buffers and inverters only, up to the gates' clock pins and
       the ungated sinks
   * - clock tree, below a trunk gate
     - the buffers and inverters below a gate whose branch reaches another
       gate's clock pin (none in release 1.2, which has one level)
   * - clock gates
     - every ICG instance
   * - ungated input, control, register file, spares, reset synchronizers
     - flip-flops whose clock pin is reached from a clock port through
       buffers and inverters only, by name (``u_input``, ``u_control``,
       ``u_regs``, ``spare_*``, ``u_core_reset`` and ``u_axi_reset``), with
       their logic
   * - ungated other
     - cells that fit none of the groups above
   * - gated units
     - flip-flops behind any gate, their logic, and the clock tree below
       the unit gates

A cell that is neither clock tree nor register goes with the group that
most of its nearest loads belong to. Its nearest loads are those one cell
closer than itself to a flip-flop, a gate or an SRAM, so logic follows its
registers through any depth. A gate's enable logic counts with the gated
units, and an SRAM counts as a load of the group that its clock puts it in.
A cell that reaches none of them (the spare gates, the output buffers,
inverters with open outputs) goes by its name. On r25's revision 1 this
puts 10,687 flip-flops behind the gates and leaves 165 in the input, 448 in
the control, 401 in the register file, 65 spares and 8 reset synchronizers
on the ports, as the specification's section "Clock gating" counts them in
the synthesized netlist.

The check's new option ``--reuse-tables`` repeats the split and the ratios
on the power tables of the last run in the work folder, without the
simulation and the power session. It still checks the simulation's state
result, the power session's clocks and annotation, and the database and
parasitics named in the power log, and fails when any of those files or
tables is missing. The power log only names its inputs from this change
on, so tables written before it (r25's among them) cannot be reused.

Runs
----

Both revisions ran side by side at 3 threads each, with the scripts called
as ``make wait_power`` calls them::

   /usr/bin/python3 scripts/wait_power --netlist $R25/nsss/6_final.v --odb $R25/nsss/6_final.odb \
     --spef $R25/signoff/nsss/parasitics/TT.spef --period 904.22 --work $R26/nsss --threads 3
   /usr/bin/python3 scripts/wait_power --netlist $R25/nsss_eco/6_final.v --odb $R25/nsss_eco/6_final.odb \
     --spef $R25/signoff/nsss_eco/parasitics/TT.spef --period 868.05 --work $R26/nsss_eco --threads 3

``$R25`` is r25's build folder (``/var/cache/nsss-run/r25-build``), which
was only read, and ``$R26`` is ``/var/cache/nsss-run/r26-wp``. A first start
of revision 2 named a parasitics folder ``signoff/nsss-eco``, which does not
exist, and failed at once on the missing file. Every window's state
check passed, both runs of the case gave its candidates, packet and energy
words, and all 330,314 pins were annotated in each window with the 948
open pins left. The standard-cell and macro figures are those of r25's own
check, figure for figure.

.. list-table:: Run times of r26 on r25's layouts, 3 threads
   :header-rows: 1

   * - step
     - revision 1
     - revision 2
   * - Verilator build
     - 244 s
     - 246 s
   * - simulation
     - 34 s
     - 32 s
   * - power, four windows
     - 116 s
     - 124 s
   * - whole check
     - 406 s
     - 415 s

Revision 1
----------

r26 on r25's revision 1, 904.22 ps::

   POWER active     total    58.635 mW  standard cells    43.704 mW  macros   14.931 mW
   POWER wait       total     4.952 mW  standard cells     3.405 mW  macros    1.547 mW
   POWER idle_done  total     4.937 mW  standard cells     3.390 mW  macros    1.547 mW
   POWER idle_reset total     4.935 mW  standard cells     3.388 mW  macros    1.547 mW
   RATIO wait       0.0779 of the active window's standard-cell power, over 0.05
   RATIO idle_done  0.0776 of the active window's standard-cell power, over 0.05
   RATIO idle_reset 0.0775 of the active window's standard-cell power, over 0.05
   FAIL wait_power: standard-cell power over 0.05 of the active window's in wait 0.078, idle after DONE 0.078, idle after reset 0.078

.. list-table:: Standard-cell power by part, mW at TT, r26 on r25's revision 1
   :header-rows: 1

   * - part
     - cells
     - active
     - wait
     - idle after DONE
     - idle after reset
   * - clock tree, no gate above
     - 241
     - 1.833
     - 1.833
     - 1.833
     - 1.833
   * - clock tree, below a trunk gate
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock gates
     - 28
     - 0.025
     - 0.010
     - 0.010
     - 0.010
   * - ungated input
     - 929
     - 0.228
     - 0.229
     - 0.229
     - 0.229
   * - ungated control
     - 3,822
     - 0.716
     - 0.635
     - 0.621
     - 0.621
   * - ungated register file
     - 2,205
     - 0.278
     - 0.278
     - 0.278
     - 0.278
   * - ungated spares
     - 926
     - 0.085
     - 0.085
     - 0.085
     - 0.085
   * - ungated reset synchronizers
     - 24
     - 0.008
     - 0.008
     - 0.008
     - 0.008
   * - ungated other
     - 170
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - gated units
     - 82,771
     - 40.291
     - 0.000
     - 0.000
     - 0.000
   * - leakage LVT
     - 78,227
     - 0.101
     - 0.131
     - 0.131
     - 0.130
   * - leakage SLVT
     - 12,889
     - 0.138
     - 0.196
     - 0.194
     - 0.193
   * - standard cells
     - 91,116
     - 43.704
     - 3.405
     - 3.390
     - 3.388

Revision 2
----------

r26 on r25's revision 2, 868.05 ps::

   POWER active     total    61.004 mW  standard cells    45.515 mW  macros   15.489 mW
   POWER wait       total     5.080 mW  standard cells     3.533 mW  macros    1.547 mW
   POWER idle_done  total     5.064 mW  standard cells     3.518 mW  macros    1.547 mW
   POWER idle_reset total     5.063 mW  standard cells     3.516 mW  macros    1.547 mW
   RATIO wait       0.0776 of the active window's standard-cell power, over 0.05
   RATIO idle_done  0.0773 of the active window's standard-cell power, over 0.05
   RATIO idle_reset 0.0772 of the active window's standard-cell power, over 0.05
   FAIL wait_power: standard-cell power over 0.05 of the active window's in wait 0.078, idle after DONE 0.077, idle after reset 0.077

The cell counts of every part are revision 1's.

.. list-table:: Standard-cell power by part, mW at TT, r26 on r25's revision 2
   :header-rows: 1

   * - part
     - active
     - wait
     - idle after DONE
     - idle after reset
   * - clock tree, no gate above
     - 1.909
     - 1.909
     - 1.909
     - 1.909
   * - clock tree, below a trunk gate
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock gates
     - 0.026
     - 0.010
     - 0.010
     - 0.010
   * - ungated input
     - 0.238
     - 0.238
     - 0.238
     - 0.238
   * - ungated control
     - 0.746
     - 0.662
     - 0.647
     - 0.647
   * - ungated register file
     - 0.289
     - 0.290
     - 0.290
     - 0.290
   * - ungated spares
     - 0.089
     - 0.089
     - 0.089
     - 0.089
   * - ungated reset synchronizers
     - 0.009
     - 0.009
     - 0.009
     - 0.009
   * - ungated other
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - gated units
     - 41.970
     - 0.000
     - 0.000
     - 0.000
   * - leakage LVT
     - 0.101
     - 0.131
     - 0.131
     - 0.130
   * - leakage SLVT
     - 0.138
     - 0.196
     - 0.194
     - 0.193
   * - standard cells
     - 45.515
     - 3.533
     - 3.518
     - 3.516

In every window of both revisions the parts add up to the standard cells
to the last digit (``SPLIT ... +0.000%``).

What draws the wait
-------------------

The gates do their work. Behind them the units draw no internal or
switching power at all in the wait (0.0 uW in r26's tables of r25's
revision 1), and the gates themselves draw 0.010 mW. What is left is the
part of the design that keeps its clock. In revision 1's wait (r25's
layout) the 241 buffers and inverters of the ungated tree draw 1.833 mW,
54% of the 3.405 mW, and the ungated control draws 0.635 mW (19%).
Leakage follows with 0.327 mW (10%), then the register file's port side
with 0.278 mW (8%) and the input's pin registers, framing and skid buffer
with 0.229 mW (7%). Revision 2 has nearly the same shares at its shorter
period.
The leakage is higher in the wait than in the active window because the
kit's leakage depends on the state of each cell's pins.

We divided revision 1's root tree further by hand, on r26's wait table of
r25's layout, by the clock pins that each buffer's fanout reaches:

.. list-table:: Root tree in the wait, r26 on r25's revision 1
   :header-rows: 1

   * - buffers and inverters reaching
     - cells
     - mW
   * - ungated flip-flops only
     - 156
     - 1.496
   * - clock gates only
     - 47
     - 0.269
   * - both
     - 7
     - 0.022
   * - no clock pin (open outputs)
     - 31
     - 0.046

To meet one twentieth on these layouts, revision 1's wait would have to
fall from 3.405 to 2.185 mW, and revision 2's from 3.533 to 2.276 mW. The
root tree is the only part larger than that difference, and most of it is
the branch of the ungated flip-flops. The tree that only feeds the gates
draws 0.269 mW, so a trunk gate alone cannot close the gap.

Self-tests
----------

``make wait-power-split-selftest`` runs revision 1's check on the last
run's tables with the root tree left out of the sum. We ran it with
``BUILD_DIR``, ``SIGNOFF_OUT`` and ``WAIT_POWER_DIR`` pointing at r25's
revision 1 and r26's folder::

   BREAK split: clock tree, no gate above left out of the sum
   SPLIT wait       parts     1.572 mW  standard cells     3.405 mW  -53.829%
   FAIL wait_power: split: the parts do not add up to the standard cells within 1% in active 41.871 against 43.704 mW, wait 1.572 against 3.405 mW, ...
   wait_power split self-test: the check failed on a broken split: PASS

On a folder with the simulation and power logs but without the tables the
same target failed, as it must::

   FAIL wait_power: .../windows/active.tsv does not exist
   wait_power split self-test: the check did not fail on the split: FAIL

The check with ``--break-state wait`` on the same build still refused the
subframe offered in the wait (``state check: wait: s_axis_tready 0 in the
window, expected 1 (core cycle 201742)``). ``make wait-power-selftest``
now runs the split's self-test after that one. The trunk rule was tried on
a netlist of ten cells written for the purpose, with a trunk gate above a
unit gate, and booked each buffer and register to the expected part.

Not run or not checked
----------------------

Revision 3 was not run. ``make wait_power`` and ``make
wait-power-selftest`` were not run as targets, since the scripts were
called directly. ``wait-power-selftest`` depends on ``wait_power``, which
now fails on release 1.2's layouts, so in a sign-off of those layouts make
would skip both self-tests. ``wait-power-split-selftest`` has no
prerequisite and runs on the tables that a failing check leaves. The
trunk part has not been seen on a real layout, since release 1.3's RTL has
no build yet.
