r27: first build of release 1.3 (development)
=============================================

r27 is a development build of the two-level clock structure, not a
release run. ``make signoff NUM_THREADS=10`` ran on a clean clone of
1f96d9b on the build host with an empty build folder. Its first start, on
ad252c7, was stopped after the tree stage, whose trunk enable is described
below. The session ended during the sign-offs, so only the stages through
the finish and the first revision's sign-off checks that had ended are
recorded here, with the ECO rounds. Revision 3, the own checks of the
final layouts and the hand-off were not seen to end.

Trunk enable at the tree stage
------------------------------

On ad252c7 the core trunk gate's enable was the plain OR of the 21
requests of the gates below it. The tree stage read it as the worst path
at 868.05 ps::

   0* | ... | -248.977 | -9454.2 | -1085.7 | 78 | u_core_trunk_gate.u_icg/ENA
   worst slack max -99.10            (after repair)
   469.13 source latency g_bank[7].u_bank.in_valid$_SDFF_PP0_/CLK ^
   -88.88 target latency u_core_trunk_gate.u_icg/CLK ^

The path starts at ``u_peak.rd_en`` with its clock at 462 ps, and its
requests take 465 ps of logic (the peak's own open condition, then OR5,
OR5, OR2, OR4, OR3, OR4 and OR2) to the trunk's ENA, whose clock is at
89 ps. Repair could not recover 373 ps of clock skew. 1f96d9b registers
the OR of the requests in ``core_trunk_pending`` and opens the trunk on it
and on the few terms that read a register outside the trunk (plan, "Clock
gating"). An assertion checks that no request is set while the trunk is
closed. Every locked bench run passed on it, and with the input's
framing left out of the enable the ``single`` run stopped on that
assertion at 94,858 ns.

.. list-table:: Tree stage, setup at 868.05 ps on the placement estimate
   :header-rows: 1

   * - build
     - worst before repair
     - worst after repair
     - core_clk setup skew to the trunk's clock pin
   * - ad252c7 (plain OR)
     - -249.0 ps at the trunk's ENA
     - -99.1 ps at the trunk's ENA
     - 395.7 ps
   * - 1f96d9b (registered OR)
     - -27.1 ps in a lane
     - +0.04 ps, hold -6.65 ps
     - 418.3 ps

The branch balance of 1f96d9b gave the gated branches of ``core_clk`` a
target of 331 ps and inserted 27 delay buffers. The clock balance put five
buffers on ``axi_clk`` (355.1 ps against 363.2 ps with the bias). The
register arrivals are about 60 ps later than in release 1.2, since every
gated branch now passes two gates.

Route and closure
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 456 s
     - 11,710 flip-flops, 32 clock gates; spare check: 45 spare flip-flops on
       15 gates and 20 ungated
   * - tree
     - 477 s
     - as above
   * - route
     - 3,345 s
     - 0 violations, no DRT-1231 retry
   * - closure
     - 1,931 s
     - 142 nets rerouted, 85 changes, no reroute retry

The closure's own timing on its extraction::

   Timing of 5_2_closure.odb, at 904.22 ps
     slow: setup WNS 17.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
     fast: setup WNS 146.6 ps, TNS 0.0 ps, hold WNS -7.5 ps
     failing endpoints: 0 setup, 16 hold
   Timing of 5_2_closure.odb at the reserve period, at 868.05 ps
     slow: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 11.6 ps

Revision 1's sign-off
---------------------

Of the checks that had ended, every one passed but slack: placement, size,
structure, grid, design, LVS, crossings, equiv, parasitics, electrical,
corners, coverage, constrained, clocks, exceptions, sdc, power, macros,
bench, IR, routing, DRC, gatesim (24 of 24, the hold-gate assertions
included), rtl, mutants and the goals (3 of 3, the standard-cell energy
at most release 1.2's 39.091 pJ among them). Slack failed on hold at FF in
both modes, by up to 7.2 ps::

   u_peak.candidate[114] -> u_regs.candidate[114]          -7.2 ps (func and shift, FF)
   u_peak.candidate[72] -> u_regs.candidate[72]
   u_control.occurrence_interval[14] -> u_regs.interval_copy[14]
   u_control.occurrence_cycles[8] -> u_regs.cycles_copy[8]
   u_peak.candidate[12] -> u_regs.m_axis_tdata[12]
   s_axis_tdata[5] -> u_input.pin_data[5]

Most are paths from ``core_clk`` into the register file's hold branch,
which now passes the ``axi_clk`` trunk gate and the hold gate: at FF
``u_regs.candidate[114]`` sees its clock at 266.7 ps and
``u_peak.candidate[114]`` at 233.9 ps, and 23 ps of inter-clock
uncertainty comes on top. The closure's hold margin did not cover the
difference between its extraction and sign-off's, and the inter-clock
balance of the tree stage weighs the register file's hold branch like any
other ``axi_clk`` register. The input port's hold follows the ungated
branch's new arrival. These are the next work: balance the ``axi_clk``
branches against ``core_clk`` at the crossing registers, and give the
closure's hold repair a margin at FF on the inter-clock paths.

ECO rounds
----------

Both rounds ended before the stop. Each read 16 hold endpoints still
failing at FF on its own extraction, and round 1's hold repair stopped
with ``RSZ-0064`` (unable to repair all hold checks within margin) after 2
hold buffers and one cell back to LVT::

   Timing of eco1.odb, at 868.05 ps
     slow: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 11.6 ps
     fast: setup WNS 133.9 ps, TNS 0.0 ps, hold WNS -7.2 ps
     failing endpoints: 0 setup, 16 hold

Round 2 read the same. Why the repair leaves these paths was not looked
into.

Not run or not seen
-------------------

The faults and record checks of revision 1, revision 3,
the sign-offs of revisions 2 and 3, and every own check of the final
layouts (wait power with its split, the gate test on the netlists, the
branch hold report, the clock report, figures, scan shift, four-state
check, clock polarity, pictures) had not ended when the session stopped.
The wait's figure of release 1.3 is therefore not known. The gating
picture ``runs/r27_gating_cts.png`` is drawn from r27's tree-stage
database: it shows the two trunk gates (squares), 30 unit and hold gates,
346 ungated flip-flops and 20 ungated spare flip-flops.
