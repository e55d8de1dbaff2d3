r07: RTL register names, the closure stage and a whole sign-off
=================================================================

``make route``, ``make closure`` and ``make finish`` at 10 threads with the
RTL of 58199e6, then ``signoff run signoff/nsss.toml --record`` at 14
cores. Routing and the first closure ran on the flow of commit ed5d988, the
final closure on c432ffa, which differs only in ``flow/eco.tcl``. The synthesized netlist came
from the same script, run once beside the flow to try the rtl check on it,
and was copied in unchanged.

What changed against r05
------------------------

The rtl check of r05 found 1,240 RTL registers and 1,269 netlist registers
without a partner. Two synthesis passes caused it. Yosys's memory passes
turned small arrays into one wide register (``u_fft.pipe_row_b[0][28]``
for ``pipe_row_b[4][4]``), and merged each lane's oscillator index into the
read port of the quarter-wave table, so that registers stood after the
table instead of before it. We now map arrays to registers and case tables
to logic right after reading the RTL (``proc -norom``, ``memory_collect``,
``memory_map``). On the synthesized netlist alone the check then passed.
Two cheaper tries did not: ``-nordff`` alone still left 1,224 RTL registers
without a partner, and flat synthesis of the lanes left 1,617.

The own clock report and figures script had extracted without the cuts'
resistance, which sign-off gives them. With sign-off's SPEF they read
r05's figures exactly (352.7 and 376.3 ps mean arrival, +24.5 ps setup),
so the 73 ps skew and the 51 ps setup gap of r05 were artefacts of those
scripts. Sign-off's own figures still showed ``axi_clk`` 17.9 ps late in
r05, and the tree stage now allows 16 ps for the estimate's bias.

Run figures
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at 868.06 ps
     - hold WNS
     - notes
   * - synthesis
     -
     -
     - 87,152 cells (87,140 as sign-off counts them)
   * - placement
     -
     -
     - 55 buffers for 34 slew misses (20% margin); 55% utilization
   * - clock tree
     - -5.5 ps (TNS -12.4)
     - +8.4 ps
     - 6 balance buffers; 7,210 hold buffers
   * - global route, after repair
     - -18.4 ps (TNS -211.1)
     - +8.5 ps
     - no overflow; 57% utilization
   * - detailed route
     -
     -
     - 0 violations; 3,050 s for the stage
   * - closure, first version
     - (904.22 ps) +19.8 ps
     - FF +3.0 ps
     - 7 instances: 3 slew buffers, 3 hold buffers, 1 swap to LVT

The first sign-off of that layout read::

   FAIL  slack        33 of 36 items passed, 228 s
         fail hold/shift/FF: -0.015368 ns (at least 0), scan_in[0] to g_bank[1].u_bank.pending_word[48]$_DFF_P_/SI; 2 of 24169 endpoints miss, by 0.0156 ns in all
   SIGNOFF FAIL nsss (not signed off): 26 passed; failed: slack; open: goals

Every other check passed, rtl (7 of 7, 1,017 of 36,038 points on random
cycles), mutants (26 of 30), electrical, drc and gatesim among them. The
functional SDC takes ``scan_in`` out of hold, because it is static there,
so neither the flow nor the closure saw the two paths from ``scan_in`` to
the first SI of a chain. The closure stage now times them as the shift SDC
does, and buffers on a 5 ps margin.

The closure stage, run again from the routed database with that change,
found the scan paths at -11.2 ps (SS) and -15.5 ps (FF) before the round,
close to sign-off's -12.7 and -15.4 ps, and changed 25 instances
(21 hold buffers, 3 slew buffers, 1 swap to LVT, 0.03% of the standard
cells). Its route took 34 minutes and left no violation.

.. list-table::
   :header-rows: 1

   * - at 904.22 ps, extracted
     - routed database
     - after the closure stage
   * - setup WNS at SS
     - +19.9 ps
     - +19.7 ps
   * - hold WNS at FF, functional
     - -0.6 ps, 1 endpoint
     - +4.8 ps
   * - hold WNS, scan inputs in shift
     - -15.5 ps, 2 endpoints
     - +4.8 ps (sign-off, shift at FF)
   * - slew misses
     - 3 pins
     - none

The whole sign-off run of the final layout (``--record``, 24 minutes)
read::

   PASS  slack        36 of 36 items passed, 234 s
   PASS  clocks       16 of 16 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  rtl          7 of 7 items passed, 1450 s
   OPEN  goals        0 of 1 items passed, 0 s
   figures: bench_occurrence_cycles=22923 synth_cells=87140 die_area_um2=35851 core_area_um2=33796 cell_area_um2=12796 wire_length_um=4.4519e+05 power_mw=112.39 period_ns=0.90422 setup_slack_ns=0.019707 hold_slack_ns=0.004826 timed_endpoints=48500 exceptions=16 excepted_endpoints=24 max_delays_ns=12.713
   SIGNOFF OPEN nsss (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal is the locked throughput of four lanes, listed in
``signoff/pending``. Sign-off's mean clock arrivals are 354.7 ps
(``core_clk``) and 356.6 ps (``axi_clk``) at SS, so the bias in the tree
stage brought the clocks within 2 ps of each other.

Own checks (``make clock_report figures scan_sim xcheck`` with sign-off's
SPEF):

* ``scripts/clock_report.tcl``: skew between the clocks 1.8 ps at SS and
  1.7 ps at FF, port registers at most 21.5 ps from their clock's mean.
  It fails on clock slew: 66.6 ps at TT on the input of the leaf buffer
  ``clkbuf_leaf_25_core_clk_regs``, against the 60 ps that the script
  applies to every pin of the trees. The register clock pins read at most
  42.6 ps at sign-off. The item stays in ``signoff/pending``.
* ``scripts/report_figures.tcl``: FIGURES PASS, 95,531 standard cells,
  SLVT 14.6%, 57.6% utilization, setup +19.7 ps at 904.22 ps, and at
  868.06 ps -16.5 ps with 10 failing endpoints, the input of revision 2's
  ECO. Run on r05's layout with ``FIGURES_PERIOD=700`` it failed as it
  must (``setup missed at 700.00 ps``, ``FIGURES FAIL``).
* scan shift simulation through all eight chains: SCAN SHIFT PASS.
* four-state reset check: XCHECK PASS.

