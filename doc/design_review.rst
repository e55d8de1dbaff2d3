Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Its sections on release 1.1 (spare
cells and revision 3) and on release 1.2 (clock gating for the wait) were
reviewed in the same way before that work began. They worked concrete cases through
it and reported the faults that they could show. The table keeps each
failing case, its severity, the fix now in the specification, and the bench
run (``tb/nsss_tb.sv``, selected by ``+test=``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ready inputs registered at the pin. With ``m_axis_tready`` held high,
       beat 0 is sent again in the cycle after its handshake, so the
       controller gets 0, 0, 1, 1, 2, 2, 3, 3, and every AXI4-Lite response
       twice.
     - serious
     - ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` drive their
       channel's output register enables directly. Every other input is
       registered at its pin, and the two write valids also raise the
       write ready pulse (D5).
     - ``backpressure``: ready held high and random, one beat or response
       counted per handshake
   * - R2
     - Half-subcarrier offset not removed. A noise-free NSSS through the
       plain FFT gives the right hypothesis 0.40 to 0.43 of its ideal energy
       and only 6 to 9 times the next best.
     - serious
     - The input unit rotates useful sample ``i`` of each symbol by
       ``exp(-j pi i / 128)``.
     - Vectors made by the standard's signal generation with the offset,
       bit-exact against the model in every run; ``model/check_model.py``
       measures the loss without the rotation
   * - R3
     - NPSS timing gives no frame parity, so half of the replays hold no
       NSSS and the block reports noise peaks.
     - serious
     - The interface states that the controller replays even-frame
       subframes or runs once for each parity. A run without NSSS ends with
       no candidate above threshold.
     - ``noise``: interrupt raised, four beats without a valid candidate
   * - R4
     - 16-bit bank sums wrap. A cell at 1,024 per occurrence wraps to 0
       after 64 occurrences, and a noise hypothesis at 32,000 wins.
     - serious
     - The bank add saturates at 65,535, and the energy scaling rule is
       stated with the occurrence count.
     - ``workload``: 64 occurrences with a cell that saturates, bit-exact
       candidates
   * - R5
     - The last pass of an occurrence drains under the next occurrence's
       frame-position index and write-or-add flag.
     - moderate
     - The occurrence index and the write-or-add flag are latched with the
       shadow copy and travel with the sums.
     - ``every_word``: three occurrences back to back, every energy word
       read back and compared with the model
   * - R6
     - Ready stays high in the first cycle of a reset, so a sample or a write
       accepted then is lost and its response never comes.
     - serious
     - Three-stage reset synchronizer, with the ready flip-flops reset from
       the second stage.
     - ``resets``: each reset swept over every cycle of a transfer, no
       transfer accepted in reset, every accepted write answered
   * - R7
     - Five lanes make 505 slots, and slot 504 (root 0 again) overwrites
       identities 126, 252 and 378 in the first occurrence.
     - moderate
     - Slots past pair 503 write nothing.
     - ``make bench-lanes``: the ``every_word`` run at 3 and 5 lanes
   * - R8
     - Gated flip-flops miss the synchronous reset, so ``m_axis_tvalid``
       stays high through an ``axi_rst_n`` with a beat pending.
     - moderate
     - The clock-gate wrapper ORs the domain's reset into its enable.
     - ``resets``: reset with a beat pending and ``m_axis_tready`` low
   * - R9
     - The ECO cannot spend the SLVT reserve, since it may touch about 2,000
       instances against 2,304 accumulator endpoints, and a revision closed
       just at 904 ps fails many paths at 868 ps.
     - serious
     - Synthesize, place and repair against 868.05 ps, and sign off at
       904.22 ps with SLVT up to about 20%.
     - Every run in runs/ records WNS, TNS and the failing endpoints at
       868.05 ps
   * - R10
     - Core sized before the scan swap puts the placed design at 56.6%
       instead of 54%.
     - moderate
     - Utilization is counted with the flip-flops already swapped to SDFHx1.
     - ``scripts/check_placed.tcl`` in CI, on the placed database
   * - R11
     - The ``s_axis_tready`` budget seems to leave no room for the tree's
       insertion delay.
     - not a fault as stated
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. The skew of the port registers against
       that mean remains (30 ps on ASAP7).
     - Port-register skew reported after the clock tree at 904.22 and
       868.05 ps

Cases that the reviewers worked and found sound: the pass count and the
shadow drain for three to five lanes, the RE ping-pong, the FFT time, the
port use of the single-port banks (two accesses in every four cycles), the
handshake from ``core_clk`` to ``axi_clk`` under a reset of either side, the
macro area and pin counts against the core, and the static drop with the
stated SRAM powers.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With only the core domain in reset, the AXI4-Lite port takes the write
       that starts a run, the control in reset misses it, and software waits
       for an interrupt that never comes. An ``axi_rst_n`` alone in the middle
       of a run clears the registers while the core runs on.
     - serious
     - The AXI4-Lite readies stay low while either domain is in reset.
       ``START`` is a level held until the control acknowledges it. Either
       reset ends the run in both domains, and ``STATUS.ABORTED`` shows it.
     - ``resets``: a start written during a core reset is not taken; an
       ``axi_rst_n`` in mid-run ends the run and the next run is right
   * - S2
     - A subframe taken between runs, while the lanes finish the last
       occurrence, can become occurrence 0 of the next run, so the reported
       frame position is 20 ms off.
     - serious
     - ``s_axis_tready`` stays low from the last sample of a run's final
       subframe until the next start. Occurrence 0 is the first subframe
       accepted in full after the start.
     - ``every_word``: the source keeps offering samples after the last
       subframe; ``tready`` stays low until the next start
   * - S3
     - The candidate packet is undefined when fewer than four hypotheses
       pass the threshold, and an empty packet cannot exist.
     - moderate
     - Every run sends exactly four beats with ``tlast`` on the fourth, each
       with a valid bit.
     - ``noise`` (no valid beat) and ``every_word`` (some valid beats)
   * - S4
     - The throughput figure cannot see a stall between occurrences. An FFT
       that waits for the lanes still gives about 17,220 cycles from first
       read to last write, while each occurrence takes about 29,000.
     - moderate
     - ``OCCURRENCE_INTERVAL`` measures the time between the last bank writes
       of consecutive occurrences. The bench also measures the interval
       between the last samples of consecutive subframes, and prints the
       largest of the three as ``FIGURE occurrence_cycles``.
     - ``workload``

Review of the plan changes
--------------------------

Two changes came after the trial synthesis and the first bench runs: the
lanes keep residue-class partial sums and the energy unit forms the ramp
sums, and each reset passes four flip-flops. They were reviewed in the same
way, by a reviewer who had only the requirements, the plan and the
interface. The correlator change held in every case worked (widths, tags,
bank ports, drain against pass for three to five lanes, throughput). The
faults were all in the reset rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A ``core_rst_n`` pulse that one edge samples low reaches the core's
       fourth stage but falls between two ``axi_clk`` edges for the second
       stage, so the register file never sees it, the readies stay high and
       ``BUSY`` can stay set for ever.
     - serious
     - The register file takes the core reset from the OR of the second,
       third and fourth stages, for the readies and for the abort.
     - ``reset_sweep`` and ``resets``, both ``axi_clk`` phases
   * - T2
     - On release, the readies could rise one ``core_clk`` cycle before
       the core domain leaves reset, against the interface's rule on edges.
     - moderate
     - Covered by the fix of T1: the third stage holds the readies.
     - ``resets``: handshakes judged by the cycle their edge ends
   * - T3
     - A ``START`` or readback taken just before a core reset is lost or
       starts a run that the register file has already reported aborted.
     - moderate
     - The register file withdraws its requests toward the core when it
       decides the abort. A core reset cancels a readback, and the
       interface states the outcome.
     - ``resets``: readback and ``START`` swept over the reset
   * - T4
     - A ready flip-flop behind a clock gate would miss its early reset,
       since the gate's enable carries only the last reset stage.
     - minor
     - No flip-flop that drives a ready output sits behind a clock gate.
     - Rule in the plan; the ready flip-flops are ungated in the RTL
   * - T5
     - "``BUSY`` is read as 1 from the next read onwards" is false for a run
       aborted right after its ``START``.
     - minor
     - Reworded: until the run ends.
     - ``resets``: ``START`` swept over a core reset

Review of release 1.1
---------------------

One reviewer took the plan's sections on spare cells, the metal-only reserve
and revision 3, with the requirements and the released project, and worked
cases through resets, scan, the clock tree, timing and what sign-off
compares.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Spare flip-flops off the chains. About 75 spare SDFHx1 with SE tied
       low and no SI are either taken by the chain stitcher or fail the
       placed-design check, and revision 3's new register would ship
       unscanned.
     - serious
     - Every spare flip-flop is stitched into a chain of its own clock, SE
       on ``scan_en``, counted in the balance. Only D is tied. Revision 3
       rewires D alone.
     - ``SCAN SHIFT PASS`` through the eight chains with the spares in them
       (7 x 1,609 and 511 flip-flops) for revisions 1 and 2 of runs r17,
       r18 and r19 (release 1.1), and the placed-design check in CI, and
       for revision 3 of the same runs with the renamed spare flip-flop on
       chain 7
   * - P2
     - No reserve for a change that cannot resize. Release 1.0 met
       868.05 ps by 0.33 ps. A metal-only revision can neither swap, size
       nor buffer, and its new wires load existing nets, so a loss of
       0.4 ps of setup or 5.1 ps of hold fails, and only a new base mends
       it.
     - serious
     - The base keeps 5 ps of setup at SS and 5 ps of hold at FF at
       868.05 ps (goals of revision 2's sign-off). Revision 3 routes only
       the nets of its change, on M1 to M4, and sign-off compares M5 to M7
       with the base.
     - Revision 2's goals on ``setup_slack_ns`` and ``hold_slack_ns``; in
       run r17 hold met them (+7.0 ps) and setup did not (-2.5 ps). In
       runs r18 and r19 (release 1.1) both passed (r19: +6.8 ps and
       +6.8 ps), with no ECO change. Revision 3's ``nets_rerouted`` (71,
       the nets of the change) and its frozen comparison of M5 to M7,
       passed in r17, r18 and r19 with two nets excepted
   * - P3
     - Abort interrupt during a long core reset. With the abort interrupt
       enabled and ``core_rst_n`` held low for 1 ms in a run, ``irq`` rises
       within a few cycles, but AW, W and AR take nothing while either
       domain is in reset, so the handler's read stalls its bus for 1 ms.
     - moderate
     - The abort term is held low while a core reset holds the register
       file, and rises on the first edge at which ``s_axil_arready`` can
       rise again, so a waiting read is taken on the next edge (interface
       description, "Interrupt on an aborted run").
     - ``resets`` of revision 3's bench: a 3,000-cycle core reset, ``irq``
       low throughout, a waiting read of ``STATUS`` taken in the cycle in
       which ``irq`` rises, and a read issued at the rise answered as fast
       as one before the reset, passing in the bench check of
       ``nsss-r3`` in r19; hand mutant ``qualifier_late`` caught
   * - P4
     - Protection of the spares against the stock steps. Buffer removal
       deletes spare buffers, tie repair gives every tied pin its own tie,
       and a dont_touch flip-flop stops the tree builder.
     - moderate
     - Spares go in after buffer removal and tie repair. Gates are
       dont_touch, flip-flops are held by their fixed place, and a check
       after each stage finds every spare with its master, place and ties.
     - ``scripts/check_spares.tcl`` after every stage in ``make`` (passing
       on every database of r19) and after global placement in CI, and its
       self-test on a copy with one spare moved (``make spares-selftest``,
       in CI)

Cases that the reviewer worked and found sound: the reset of the new bit
with the axi domain, ``irq`` low in every axi reset cycle, ``START``
clearing ``DONE`` and ``ABORTED``, a hardware set winning over a clearing
write, a start racing a core reset, revision 2's behaviour with bit 2 at 0,
the new logic's timing in the ``axi_clk`` domain with its port budgets
unchanged, the area (about 0.3% of the core), the SLVT share and cell count,
and the equivalence and tree comparisons of a renamed register made from a
spare flip-flop that was already a sink.

Review of release 1.2
---------------------

One reviewer took the plan's section on clock gating for the wait between
occurrences, with the requirements, the plan and the released project, and
worked cases through the gated design in ordinary operation, at resets,
aborts and mode changes, and against the timing, throughput and power
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The control opens the front end too late. In a run with 20 ms waits
       the input, FFT and RE buffers are gated. The pin registers take the
       first sample (``tuser`` high) at edge 0 and the framing must take it
       at edge 1, but an enable that the control registers from anything it
       sees lets the first gated edge through at edge 2 at the earliest. The
       framing misses ``tuser``, ignores the subframe, counts no drop, and
       the run hangs.
     - serious
     - Each enable comes from the unit that first sees the work. The
       framing, run state, skid buffer and drop counter stay ungated. The
       rotation's gate opens from the framing (in a subframe, or the skid
       buffer not empty), the FFT's from the rotation's valid bits, and the
       RE buffers' from the FFT's write and the control's reads.
     - ``single``, whose paused runs stop the source for 26,000 and then
       56,000 ``core_clk`` cycles once ``PROGRESS`` reads 1 and check the
       result bit for bit with the interval registers, on the RTL with the
       gate assertions (commit 3578abe), and in sign-off's gatesim on the
       synthesized and final netlists of all three revisions from four
       start states each (run r23); the wait window of the wait-power
       check, which checks ``PROGRESS`` before and after the wait and the
       run's result after it (passing on r23's final layouts of all three
       revisions)
   * - G2
     - A gate that closes right after its unit's last output leaves a valid
       or pulse flag high. The bank slices' last write sets the done flag
       at edge e+4 and the gate closes from e+5, so the control counts one
       occurrence a cycle through the wait. The FFT's last ``re_wr_en``
       repeats into the RE buffers, and the peak unit's done flag ends the
       next run's search at once.
     - serious
     - A unit's own valid, last and pulse flags are terms of its gate's
       enable, so the gate closes only after the edge that clears the last
       of them. Each gated unit asserts in its RTL that these flags are low
       while its gate is closed.
     - The assertions in every bench run; sign-off's faults check, in which
       each of nine planted faults drops one term of an enable and fails
       the bench (eight through an assertion, the control's read pending
       through a wrong energy word); ``workload``, ``single`` and
       ``restart`` bit for bit with ``PROGRESS``, ``OCCURRENCE_CYCLES`` and
       ``OCCURRENCE_INTERVAL`` checked, and candidates in consecutive runs
   * - G3
     - The wrapper's reset term misses the ``axi_clk`` reset and the
       flushes. With ``axi_rst_n`` alone asserted during the peak search,
       the control raises the datapath reset, but the peak and bank gates
       have closed, so a read enable stays set and the next energy readback
       returns another word. A one-cycle ``run_abort`` is lost the same way.
     - moderate
     - Each gate ORs into its enable every reset and flush that its
       flip-flops obey: the core reset, run start and abort for the input's
       rotation, the FFT and the RE buffers, and the datapath reset, which
       the control raises on a core or an AXI reset, for the rest.
     - ``resets`` (each domain alone in mid-run and mid-readback, two
       seeds), ``reset_sweep`` and ``restart`` on the RTL (commit 3578abe),
       and in sign-off's gatesim on the synthesized and final netlists of
       all three revisions (run r23)

Cases that the reviewer worked and found sound: a core reset alone opens
every gate from the edge after the synchronizer's last stage, so the gated
flip-flops see the same reset edges as in release 1.1; the four-state check
sees an unknown gated clock only until that stage is known; scan shift
opens every gate through ``scan_en``; an energy readback through an opened
bank gate ends about six ``axi_clk`` cycles after its handshake, within 16;
throughput stays at 168 passes of 136 cycles plus the drain against 23,520,
since an enable set at the pass start adds no cycle; an enable path has
about 550 ps at 868.05 ps after a gated subtree of about 180 ps; revision 3
touches only the register file; and the leakage at TT and the ungated
flip-flops leave the one-tenth target within reach.

Review of release 1.3
---------------------

One reviewer took the plan's section on the clock tree above the gates, with
the requirements and the whole plan, and worked register-file accesses,
readbacks, runs and resets in the wait through the new gates, and recomputed
the enable, common-path, hold and power budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A handshake between the clocks cannot finish behind gates whose
       enable is an OR of flags, since a falling level adds nothing to it.
       Two energy readbacks in one idle stretch: the request rises and opens
       the control's gate, the core raises its answer, the register file
       takes the word and drops its request, but the control's gate stays
       closed for the fall, so the answer stays high and the second readback
       returns the first word or waits past 16 ``axi_clk`` cycles. The second
       run's ``DONE`` is lost the same way.
     - serious
     - Each hold gate is open while a handshake level from the other domain
       differs from the group's own answer (``handshake_open``), and its
       enable is derived from every input that the group's next-state logic
       reads. Each group asserts that no register behind its gate would
       change while the gate is closed.
     - The directed gate test (two runs in a row, two readbacks of different
       words after ``DONE``) on the RTL in CI and on each final netlist in
       ``make signoff``; sign-off's faults check and ``make
       gate-test-selftest``, in which the test fails with
       ``handshake_open`` dropped; the hold-gate assertions in every run of
       the locked testbench
   * - H2
     - A core reset alone never reaches ``STATUS`` behind the register
       file's new gate. With a run in its wait and the bus quiet,
       ``core_rst_n`` is asserted, no write or core request arrives and
       ``axi_rst_n`` stays high, so ``STATUS`` gets no edge, ``ABORTED``
       stays 0 and revision 3's abort interrupt never rises.
     - serious
     - The other domain's reset as the group sees it is in each hold gate's
       enable (``core_resetting`` in the register file, the AXI reset in the
       control).
     - The locked testbench's core reset alone in mid-run and revision 3's
       bench; the directed gate test's core reset alone in the wait with
       the bus quiet, before and after the first occurrence, with
       ``ABORT_IRQ_ENABLE`` set on revision 3; the test fails with
       ``core_resetting`` dropped (faults check and self-test)
   * - H3
     - One gate per unit at the root loses the common clock path that
       neighbouring units share: at 250 ps of insertion with about 30 ps
       shared, 5% OCV on the other 220 ps costs about 22 ps of setup at SS
       and 10 ps of hold at FF on the lane-to-lane, lane-to-energy and
       energy-to-bank paths, more than the 5 ps reserve.
     - moderate
     - Two levels a clock: one trunk gate above every unit gate, and the
       unit gates at the middle of their sinks as in release 1.2. The short
       paths between the ungated branch and a gated one are checked for hold
       at FF in both modes with the reserve.
     - Sign-off of revisions 1 and 2 with the reserve goals; ``make
       branch_hold`` on each revision's final layout (ungated to gated,
       gated to ungated, and into ``irq``, revision 3's path from
       ``STATUS`` included)
   * - H4
     - Moving every spare flip-flop in a gated unit's region onto its gated
       branch leaves the input's framing, which runs in the wait, with no
       ungated spare near it. Of 65 always-clocked spare flip-flops only 8
       would remain, all far from the west strip.
     - moderate
     - The spares near the input's framing, the control and the register
       file stay ungated, at least four of the right clock within reach of
       each group, and the spare check knows each spare's branch.
     - The spare check after every stage, and its self-test, which fails on
       a spare off its branch and on each group with fewer than four
       ungated spares in reach
   * - H5
     - The plan still gave four-lane, 50,000-cell figures for the ECO
       (about 2,000 instances and 2,304 accumulator endpoints), so its
       reason for repairing revision 1 against 868.05 ps was false on its
       own numbers.
     - minor
     - The figures are restated for 3 lanes and 89,306 cells (about 3,570
       instances), with the reason given as the rounds' start and the
       reserve for a change by metal only.
     - None needed

Cases that the reviewer worked and found sound: a subframe after a long wait
opens the input's and the control's gates within two edges of its first
sample; a register write in the wait lands on the edge after the port valid;
the interval timer's registered end opens the control's gate for the edge
that sees it; an ``axi_clk`` reset alone, both resets together, an abort
through ``CONTROL``, scan shift in and out, and the first access after each
reset; the enable of a gate near the root keeps about 250 ps at 868.05 ps;
the enable's hold, since the leaf launches later than the gate's edge; and
the one-twentieth target of about 2.19 mW at 1105.92 MHz, which asks the
tree above the gates to fall from 1.86 to about 1.2 mW.

Defects found after release 1.2
-------------------------------

These defects were found after the layout of release 1.2 by checking the
register file against the interface description and AXI4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A write or read whose valid falls before it is taken leaves a ready
       pulse behind, and a later request meets it. A W transfer that met it
       alone was lost, and the write channel hung until ``axi_rst_n``. A
       read was answered for the address of the edge before its transfer
       (SLVERR for 0x94, or the value of ``THRESHOLD``).
     - serious
     - Both write readies are one flip-flop, raised for one cycle by an
       edge that sees both write valids high at the pins. The next edge
       meets the same write whole, or no valid if the master was reset, so
       a write transfers whole or not at all (D4, D5). A read returns
       the register at the address that transferred with it (interface
       description, "Handshakes of the register file").
     - The directed port test (``make port-test``, ``tb/nsss_port_tb.sv``):
       a write withdrawn on an idle port, a write and a read withdrawn
       behind a response, and a random master that withdraws requests
   * - D2
     - A W1C of ``DONE`` taken on the edge at which the hardware set
       ``DONE`` cleared it, and ``irq`` fell one cycle later. ``ABORTED``
       behaved the same way. A controller that clears ``DONE`` just as a
       run completes then waits forever.
     - serious
     - A W1C takes effect on the edge after the one that takes it, and a
       hardware set on either edge keeps the bit.
     - The port test's W1C sweeps over the edge that sets ``DONE`` and
       ``ABORTED``
   * - D3
     - A core reset of one ``core_clk`` cycle during the peak search fired
       the control's hold-gate assertion. The control leaves reset a
       cycle before the peak unit, whose stale read request reached the
       read port. The simulation stops on legal input, while the ports are
       right.
     - moderate
     - The control ignores the back end's read request and registered flags
       while the datapath reset is high.
     - The port test's short-reset runs at 3 and 5 lanes, revisions 1 and
       3. Its one-edge runs fail on the RTL before the fix, and its two-edge
       runs did not
   * - D4
     - The first fix of D1 held a write channel that transferred alone
       until the other channel came. When the master was reset before that
       channel transferred, the held address (or data) was taken with the
       other channel of the next write. That write went to the wrong
       register, and its own remaining channel was never taken.
     - serious
     - No channel transfers alone (D1's fix), so nothing is held. Nothing
       at the pins tells the block that a master with one channel
       transferred was reset, so no rule for ending a hold could serve.
     - The port test's runs of a withdrawn write with one channel moved,
       in both orders and with the master reset, and the bus monitor's
       check that the two write channels always transfer together
   * - D5
     - The fix of D4 gated both write readies by both write valids at the
       pins, a path from inputs to outputs that AXI forbids (AMBA AXI
       protocol specification, section A3.1.1 "Clock"). The readies rose
       with valids that rose between edges, and fell between edges when a
       reset master dropped its valids.
     - serious
     - The write ready flip-flop drives both readies (D1's fix), so every
       output of the register port comes from a flip-flop.
     - The port test's runs with the valids changed between ``axi_clk``
       edges, its monitor that every output changes only on a rising edge
       of its clock, and the hand-off check's verdict that no model arc
       runs from an input to an output
