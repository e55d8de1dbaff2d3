Integration of the NSSS detector
================================

``nsss`` is a flat hard block on ASAP7 with about 87,000 standard cells and
12 SRAM macros (fakeram) in a die of 230.526 x 155.52 um. It has its own
clock trees and its own power grid up to M7. The top places it, brings it
two clocks, two resets and the supply, and connects the sample stream, the
AXI4-Lite port, the candidate stream and the scan ports. What each port
does is in the interface description. These notes give what the top must
provide around the block.

Figures that depend on a layout carry the run that measured them. Run r12
made revision 1 from commit f9ef1a3 with the present power grid and clock
tree, and its figures are marked r12. Run r13 rebuilt both revisions from
commit e58e4a6, whose flow is that of f9ef1a3, and its layout of revision 1
is byte for byte r12's, so figures marked r12 hold for r13 as well. Run
r15 made release 1.0 from commit f6805a2 and repeated r13 exactly, and both
revisions' hand-off views were built and read back on r15. These three ran
on one host. Run r16 repeated release 1.0 on a second host, where both
revisions also signed off but with another layout from detailed placement
on (``runs/r16_second_host.rst``). Run r19 made release 1.1 from commit
d9b70b7 on the same host as r15: revisions 1 and 2 with 910 spare cells,
and revision 3 from revision 2 by metal only. The released views are
r19's, and r15's for release 1.0. Run r25 made release 1.2, the
clock-gated design, from commit 77a5e84 on the same host, with the same
final databases as the development run r23 and the release run r24 of
ab18aed, which failed for memory. Release 1.2's views are r25's
(``runs/r25_release.rst``). Run r10 made both
revisions from commit 59aa206 with an earlier grid (M7 straps every
20.48 um) and tree. The outline, pins and macros are the same, and figures
marked r10 come from that layout. A few figures were measured only on run
r07, an earlier layout of revision 1 with the same outline and pins, and say
so.

Revisions
---------

Revisions 1 and 2 have the same function, outline, pins, macros, power grid
and clock trees. Revision 3 adds one register bit by metal only and is
described under "Release 1.1" below. Revision 2 is a timing ECO of the routed revision 1. In r12,
r13 and r15 revision 1 already met 868.05 ps, and both rounds changed no
instance, so the two revisions of release 1.0 have the same netlist and
layout and differ in their constraints. On the second host of r16,
revision 1 missed 868.05 ps by 3.7 ps and round 1 changed 4 instances, so
there the netlists differ in those 4 cells. In r10 the rounds swapped 44 cells from LVT to SLVT
and resized 3 hold buffers.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
     - revision 3
   * - ``core_clk``
     - 904.22 ps (1105.92 MHz)
     - 868.05 ps (1152 MHz)
     - 868.05 ps (1152 MHz)
   * - ``axi_clk``
     - 1,808.44 ps
     - 1,736.10 ps
     - 1,736.10 ps
   * - layout
     - ``build/nsss/6_final.*``
     - ``build/nsss_eco/6_final.*``
     - ``build/nsss_r3/6_final.*``
   * - hand-off views
     - ``build/nsss/handoff/``
     - ``build/nsss_eco/handoff/``
     - ``build/nsss_r3/handoff/``
   * - sign-off
     - SIGNOFF PASS in r15, r13, r12 and r10, release 1.0 in r15, release
       1.1 in r19, release 1.2 in r25
     - SIGNOFF PASS in r15 and r13, release 1.0 in r15, release 1.1 in r19,
       release 1.2 in r25
     - release 1.1 in r19, release 1.2 in r25

The period of 1152 MHz is 868.0556 ps, and revision 2 is constrained at
868.05 ps so that it is never slower.

``make handoff`` writes the views of each revision into its own folder:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout, with the SRAMs as references to cells that have no
       layout in the kit
   * - LEF abstract
     - outline, pins, M7 supply straps, obstructions
   * - Liberty
     - timing models of the final layout at SS and at FF, in functional
       mode and in scan shift
   * - netlists
     - without physical-only cells, with every cell, and with supply pins
       for LVS
   * - SPEF
     - one per corner (SS, TT, FF), the same extraction in each because the
       kit has one set of rules
   * - SDC
     - one per mode (func, shift), with the port delays resolved to numbers

The views of one revision belong together. The functional SDCs of the two
revisions differ in the period, and their netlists in whatever the rounds
changed (47 cells in r10, none in r12, r13 and r15), so views must not be mixed
between them. The 38 read-back checks of each revision's views passed on
r13, on r15 and, for all three revisions, on r19 and r25. Release 1.3 adds
the shift models and their checks, 51 a revision, which passed on the views
of revision 1 of r25's layout written with the new scripts.

Release 1.1: spare cells and revision 3
---------------------------------------

From release 1.1 on, the layout of revisions 1 and 2 carries 910 spare
cells in 65 clusters (specification and plan, "Spare cells"), so that late
changes of function can be made in the metal layers alone, and revision 2
keeps 5 ps of setup and of hold at 868.05 ps for them (+6.8 ps of each in
run r19, release 1.1). Release 1.0's views above have no spares, so views
of the two releases must not be mixed.

Revision 3 adds ``CONTROL.ABORT_IRQ_ENABLE`` (interface description,
"Interrupt on an aborted run (revision 3)"). Software that never sets it
sees revision 2. The top changes nothing for it: ports, pins, outline,
clocks, grid and timing budgets are revision 2's, and its views go to
``build/nsss_r3/handoff/`` (``make handoff-rev3``, built and read back on
r19). It changes wires and
vias on M1 to M4 and the cuts V1 to V3. Two inputs of the patch are wired
on M5 in revision 2 and have no buffered copy, and the change routes them
anew below M5, which removes two M5 segments and four V4 cuts. In a mask
set M1 to M5 and V1 to V4 therefore differ from revision 2's, and M6, M7
and V5 to V7 do not. In runs r17, r18 and r19 it used 36 of the 780 spare gates
and 1 of the 65 spare flip-flops (of the 2 on ``axi_clk``, the one in
cluster 61). Every other spare is left for later
changes, and ``build/nsss/spares.txt`` lists them with their places.

Outline and pins
----------------

The die is 230.526 x 155.52 um (35,851.4 um2, r10), with the core inset by
2.7 um on every side. The block routes its signals on M2 to M7, and M8 and
M9 above it belong to the top. Sign-off found no net above M7 (r10).

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 on the west
edge and on M5 on the north and south edges, at a pitch of 0.528 um.
Positions are in the block's coordinates, with the origin at the lower left
of the die. The LEF abstract gives each pin. The pins of r07 and r10 lie at the same
places, and sign-off's frozen check holds revision 2 to revision 1's.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``s_axis_*``
     - west
     - M4
     - y 68.556 to 87.036
   * - ``s_axil_*``, ``m_axis_*``, ``irq``
     - south
     - M5
     - x 2.028 to 115.020
   * - ``core_clk``
     - north
     - M5
     - x 210.588
   * - ``axi_clk``
     - north
     - M5
     - x 115.548
   * - ``core_rst_n``, ``axi_rst_n``
     - north
     - M5
     - x 117.660 and 112.908
   * - ``scan_en``, ``scan_out[7:0]``
     - north
     - M5
     - x 112.380 to 118.188
   * - ``scan_mode``, ``scan_in[7:0]``
     - north
     - M5
     - x 223.788 to 228.012

On the south edge the wide buses lie together: ``s_axil_rdata`` at x 47.964
to 64.332, ``m_axis_tdata`` at 65.388 to 81.756 and ``s_axil_wdata`` at
84.924 to 101.292. The unused address bits 1:0 of both channels sit at the
west end (x 2.028 to 3.612). The block keeps only 35% of the period for the
sample stream, so its registers are next to the west pins. The top has the
other 65% for its own path, which is easiest with the capture buffer west of
the block.

Clocks
------

``core_clk`` and ``axi_clk`` come from one divider with rising edges
aligned, and ``axi_clk`` runs at half the rate. The SDC creates both on
their ports with a common origin, and every path between them is timed as a
synchronous path. There is no asynchronous crossing.

The block balances its two trees against each other to within 30 ps at the
registers (3.3 ps at SS and 0.1 ps at FF in r12, func mode). Their mean arrival from
the pin is the block's insertion delay:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``axi_clk``
   * - SS
     - 353.5 ps
     - 356.7 ps
   * - TT
     - 263.4 ps
     - 264.9 ps
   * - FF
     - 212.2 ps
     - 212.1 ps

These are sign-off's figures for revision 1 in r12. The ECO keeps the tree
as it is, so revision 2 has the same insertion delay to within the few
swapped cells' loads. In func mode at SS the port registers are within
11.6 ps (``core_clk``) and 16.8 ps (``axi_clk``) of their clock's mean
(own clock report, r12), and sign-off reads 16.8 ps at most over all
corners.

The top must deliver the rising edges of the two clock pins within 15 ps
of each other, either way. Both SDCs add those 15 ps to the uncertainty of
every path between the clocks (23 ps for hold, and the capturing clock's
setup uncertainty plus 15 ps for setup), so the block's sign-off already
covers a skew up to that figure. The budget was set after run r07, whose
paths from ``core_clk`` to ``axi_clk`` had only 5.4 ps of hold left at FF,
which no top tree across the 95.04 um between the two pins could hold.
Shift mode carries the same 15 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - 8 ``axi_clk`` cycles

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain and is applied synchronously, so
the reset takes effect only while the domain's clock runs. The top may
assert and release either reset at any time, independently of the other.
The SDC bounds the wire from each pin to its synchronizer by one period and
asks no timing of the top. What a reset of one domain alone does to a run,
to the register file and to the ports is described in the interface
description, section "Clocks and resets".

Port budgets
------------

Each port is timed against its own clock, with its delay as a share of that
clock's period. The input delay is what the top may take to bring an input
to the pin. The output delay is what the top needs from the pin to its own
register. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share, in and out
     - revision 1
     - revision 2
   * - ``s_axis_*``
     - ``core_clk``
     - 65%
     - 587.8 ps
     - 564.3 ps
   * - ``s_axil_*``
     - ``axi_clk``
     - 40%
     - 723.4 ps
     - 694.5 ps
   * - ``m_axis_*``, ``irq``
     - ``axi_clk``
     - 45%
     - 813.8 ps
     - 781.3 ps
   * - every port, shift mode
     - both, 10 ns
     - 40%
     - 4,000 ps
     - 4,000 ps

The delays count from the clock edge at the block's registers, that is the
clock pin's edge plus the insertion delay given under "Clocks", so the
block's insertion delay cancels inside. The top must balance its own
flip-flops at these ports against the block's registers and not against the
clock pins, as for any other sink of the tree. With minimum delays of 0, an
input must not change before that edge, and the top must not need an output
held past it. The standalone SDC of the hand-off gives the same delays as
numbers that count from the clock's edge at its pin, with the mean arrival
at SS added to each input delay and taken from each output delay.

The block was timed with every input driven by ``BUFx4_ASAP7_75t_L`` and
with a load of 5 fF on every port, inputs included. Every input but
``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` is registered at
its pin, ``s_axil_awvalid`` and ``s_axil_wvalid`` also feed the write ready
flip-flop through one gate, and each port has its own buffer at the pin
(sign-off, r10). Every
output but ``scan_out`` comes from a flip-flop, and ``scan_mode``, which gates
``scan_out``, is a constant in both modes, so the models hold no arc from an
input to an output, and the hand-off check fails on one. A top that drives or loads the pins
otherwise must time them again with the hand-off views.

The Liberty models come from OpenSTA's ``write_timing_model``, run on the
routed netlist, the SPEF of one corner and the functional SDC without its
port drivers. They hold no on-chip variation and no clock uncertainty.
The command leaves derates out of its arcs. A model of revision 1 at SS
written with the sign-off derates set was byte for byte the model written
without them (tried on r13's layout). The top must therefore derate the
block's arcs itself, by the 5% that the block's sign-off uses. No port's
path passes through an SRAM.

Each revision has four Liberty models, ``nsss_SS.lib`` and ``nsss_FF.lib``
for functional mode and ``nsss_shift_SS.lib`` and ``nsss_shift_FF.lib`` for
scan shift at 100 MHz, each written in an OpenSTA session of its own. In the
shift models every ``scan_in`` has setup and hold arcs and every ``scan_out``
a clock-to-output arc at the clock of its chain (``core_clk`` for chains 0 to
6, ``axi_clk`` for chain 7). ``scan_en`` has setup and hold arcs at both
clocks and ``scan_mode`` has none. In shift the top holds both at 1, as the
shift SDC does. Under that SDC each shift model gave the netlist's setup slack
at every scan port to within 1.1 ps (revision 1 of r25's layout). Its
clock-to-output arcs hold the late arrival only, so hold at an output read 7
to 18 ps optimistic at FF. Release 1.2's models counted the SDC's 5 fF port load into every input
pin's capacitance and made the clock-to-output tables up to 15.7 ps later
at SS, because they were written after a timing update. Release 1.3 writes
each model before anything else is timed, and its functional models
therefore differ from release 1.2's. In shift mode ``scan_en`` is left
free while the model is written, since a test enable held at 1 leaves the
registers behind the clock gates without a clock in OpenSTA.

Power
-----

The supply pins are the block's M7 straps, 21 for ``VDD`` and 22 for
``VSS``, vertical, 0.544 um wide, from y 2.691 to 152.829 um. The straps of
each net are 10.24 um apart, with ``VSS`` 5.12 um west of ``VDD``:

.. list-table::
   :header-rows: 1

   * - net
     - M7 straps at x (um)
     - assumed top M8 straps at y (um)
     - feed points
   * - ``VDD``
     - 12.94 + 10.24 k, k = 0 to 20
     - 7.82 + 20.48 k, k = 0 to 7
     - 168
   * - ``VSS``
     - 7.82 + 10.24 k, k = 0 to 21
     - 18.06 + 20.48 k, k = 0 to 6
     - 154

The grid was designed for top M8 straps of each net every 20.48 um (a
multiple of both the 64 nm M7 and the 80 nm M8 track pitch), at the y
positions above, with a via at every crossing of the same net. The drop
analysis feeds the grid at those crossings and nowhere else, so the top's
straps must land there. A top grid at another pitch or offset needs the drop
analysed again. The feed points are generated by the grid stage
(``build/nsss/power_sources.toml``) and copied into both sign-off
configurations; ``make power-sources`` checks that they agree.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop, revision 1 (r12)
     - of 0.70 V
     - left of 3%
     - worst at
   * - ``VDD``
     - 14.5 mV
     - 2.07%
     - 0.93% (6.5 mV)
     - ``u_fft.u_sram_even`` (23.5, 83.9 um)
   * - ``VSS``
     - 10.8 mV
     - 1.55%
     - 1.45% (10.2 mV)
     -

Sign-off found these with ideal supplies at the feed points and 111.1 mW on
the workload at TT (r12). The SRAM views put 3.7 mW into each FFT SRAM of
14.6 x 6 um, which is where the drop peaks; the M5 and M6 straps over those
two SRAMs run at 1.08 um for that reason. Revision 2 keeps this grid and
draws 114.9 mW on the workload at 1152 MHz, which gives 15.0 mV (2.14%) on
``VDD`` at the same SRAM and 11.2 mV (1.60%) on ``VSS`` (sign-off, r13). It
leaves the top 0.86% (6.0 mV) of ``VDD`` drop.

Power in the workload, the wait and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the handset the block spends most of a run waiting for the next NSSS
subframe and all the time between runs idle, so its average power is
mostly that of the wait. The figures below are at TT, standard cells and
SRAMs apart. The workload figure is sign-off's, on the bench's run of 64
back-to-back occurrences; the others come from the wait-power check
(``make wait_power``), which also measures one busy occurrence (active).
The SRAM views charge every clock edge whether or not the SRAM is enabled,
so the SRAM figures are estimates, and in release 1.1 they do not fall in
the wait. Sign-off's macro figure and the check's own report of the SRAMs
differ (56.72 against 37.27 mW on a busy occurrence) and were not
reconciled. No target rests on either.

.. list-table::
   :header-rows: 1

   * - release 1.1, revision 1 (r19 layout, r20 check)
     - standard cells
     - SRAMs
   * - workload (sign-off)
     - 54.58 mW
     - 56.72 mW (sign-off's macro figure)
   * - active
     - 55.22 mW
     - 37.27 mW
   * - wait inside a run
     - 30.57 mW
     - 37.25 mW
   * - idle after DONE
     - 30.13 mW
     - 37.25 mW
   * - idle after reset
     - 26.99 mW
     - 37.25 mW

Release 1.2 gates the core clock of every datapath unit and clocks each
SRAM from its owner's gated branch, so in the wait and in idle only the
clock ports' own registers (about 1,100 flip-flops), the root of the tree
and the leakage remain. The figures below are from development run r23
(commit 1a21e4d, final layouts, sign-off's SPEF). Release runs r24 and r25
repeated its final databases byte for byte and read the same figures.

.. list-table::
   :header-rows: 1

   * - release 1.2, run r23
     - revision 1, standard cells
     - revision 1, SRAMs
     - revision 2, standard cells
     - revision 2, SRAMs
   * - workload (sign-off)
     - 43.23 mW
     - 34.10 mW
     - 45.01 mW
     - 34.64 mW
   * - active
     - 43.70 mW
     - 14.93 mW
     - 45.52 mW
     - 15.49 mW
   * - wait inside a run
     - 3.41 mW
     - 1.55 mW
     - 3.53 mW
     - 1.55 mW
   * - idle after DONE
     - 3.39 mW
     - 1.55 mW
     - 3.52 mW
     - 1.55 mW
   * - idle after reset
     - 3.39 mW
     - 1.55 mW
     - 3.52 mW
     - 1.55 mW

Revision 3 reads the same as revision 2 to within 0.01 mW. In the wait the
standard cells draw 0.078 of the active window, against 0.554 in release
1.1, so a top that budgets the block's average power can take the wait's
figure for all but 23,520 of every 22 million cycles. On r21's routed
layout, 1.86 mW of the wait's standard-cell power was the root of the tree,
0.64 mW the control's registers and 0.29 mW the register file's.

The wait-power check of release 1.3 splits each window's standard-cell
power into parts that must add up to the total within 1%. Run r26 applied
it to release 1.2's final layouts (r25), and the wait reads as follows.

.. list-table::
   :header-rows: 1

   * - wait inside a run, r25 layout (r26 check)
     - revision 1
     - revision 2
   * - clock tree above the gates
     - 1.833 mW
     - 1.909 mW
   * - ungated control registers and their logic
     - 0.635 mW
     - 0.662 mW
   * - ungated register file registers and their logic
     - 0.278 mW
     - 0.290 mW
   * - ungated input registers and their logic
     - 0.229 mW
     - 0.238 mW
   * - ungated spare flip-flops and their logic
     - 0.085 mW
     - 0.089 mW
   * - reset synchronizers
     - 0.008 mW
     - 0.009 mW
   * - clock gates
     - 0.010 mW
     - 0.010 mW
   * - leakage (LVT and SLVT)
     - 0.327 mW
     - 0.327 mW
   * - all standard cells
     - 3.405 mW
     - 3.533 mW

Of the tree's 1.833 mW in revision 1, 1.496 mW is in buffers that reach only
ungated flip-flops, many of them the 65 spare flip-flops spread over the die.
Release 1.3 therefore moves most spares onto gated branches, gates the
control's and the register file's held registers, and puts a trunk gate
above the unit gates (plan, "Clock gating").

Scan
----

The block has full scan with eight chains, each in one clock domain.
Flip-flops are SDFHx1, which has only a QN output, and the chains are
stitched from QN to SI, so every scan cell inverts. A chain of even length
therefore delivers its pattern upright at ``scan_out``, and one of odd length
inverted. The chain order of revision 1 is in ``build/nsss/scan_chains.txt``,
and revision 2 keeps it.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length (r13)
     - at ``scan_out``
   * - 0 to 6
     - ``core_clk``
     - 1,600 each
     - upright
   * - 7
     - ``axi_clk``
     - 509
     - inverted

The scan shift simulation through all eight chains of both revisions' r13
netlists passed with these polarities. Within each chain the flip-flops of one
clock-gate domain follow one another, so a chain changes between a gated
subtree and the free tree only a few times.

.. list-table::
   :header-rows: 1

   * - pin
     - functional operation
     - shift
   * - ``scan_mode``
     - 0
     - 1, opens the AND gate in front of each ``scan_out``
   * - ``scan_en``
     - 0
     - 1, selects SI at every flip-flop and opens every clock gate

Shift runs at 100 MHz, with both clock pins driven by one tester clock, and
``scan_in`` and ``scan_out`` have 40% of the period each way. Both SDCs hold
``scan_en`` and ``scan_mode`` constant, so their own delay is not timed in
either mode. On the layout of r07 at SS,
``scan_en`` reached its last SE pin 1,694.7 ps after the pin, through 28
buffers in series. The tester must therefore change ``scan_en`` at least that long, plus
the setup time of SE, before the next clock edge. Capture (``scan_mode`` 1,
``scan_en`` 0) has no SDC mode of its own, and its register paths are those
of func mode.

SRAM views and open items
-------------------------

The SRAMs have typical timing views only, used at every corner with a 10%
derate, and no layout. Every timing figure on a path through an SRAM, the
block's Liberty views, the power and the IR drop rest on them, so each of
these is an estimate. The SRAM power in the drop analysis is 2.0 mW per
256x64, 1.2 mW per 256x32 and 0.5 mW per 64x28. DRC and LVS took the macros
as their LEF pins. ASAP7 has no LVS deck, so the GDS metal was traced to the
cell pins and no device was extracted, and DRC ran on 77 of the die's 384
windows (r10). Sign-off reported antenna as not applicable, since the kit
has no antenna rules.

Still open:

* The delay of ``scan_en`` is not timed in any mode.
* The hand-off views are built by ``make handoff`` into the build folder
  and are not kept in the repository.
