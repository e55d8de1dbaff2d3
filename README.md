# NSSS detector

The NSSS detector is the cell-identity and frame-position search of a handset
modem's satellite NB-IoT receiver. It takes the NSSS subframe from the
capture buffer once per occurrence, runs a 128-point FFT over its last 11
symbols, correlates the 132 resource elements against all 504 cell
identities, 4 frame positions and 4 Doppler bins, adds the energies over up
to 64 occurrences in eight SRAM banks, and reports the best four hypotheses
on an AXI4-Stream with an interrupt. It is one flat level, `nsss`, on ASAP7:
88,533 cells after synthesis and 12 SRAMs, with `core_clk` at 1105.92 MHz
(revision 1) or 1152 MHz (revision 2, a timing ECO) and `axi_clk` at half
of it. Revision 3 adds an interrupt on an aborted run by a change in metal
only on revision 2's layout.

![placement by unit, run r31, which r32 and r33 repeat byte for byte](runs/r31_placement.png)

## Status

**Release 1.2 is the signed-off release** (commit 77a5e84, run r25,
`runs/r25_release.rst`). One `make release NUM_THREADS=10` from a clean
clone gave `SIGNOFF PASS` for all three revisions at the release bars,
every own check passed, and `make handoff` read back the views of all
three. Release 1.2 does not have the register port repairs of release 1.3.
In it a write whose valids fall before it is taken can hang the write
channel until `axi_rst_n`, a read right after a withdrawn read can be
answered for another address, a W1C of `DONE` or `ABORTED` on the edge
that sets the bit clears it, and a core reset of one cycle in the peak
search fires the control's hold-gate assertion (design review, "Defects
found after release 1.2", D1 to D5).

**Release 1.3 is not signed off as a whole.** Its RTL gates each clock in two levels,
so that in the wait only a small ungated branch sees an edge, and it
carries the register port repairs, with which every output of the block
comes from a flip-flop. The RTL passes the locked bench, the port test and
the rest of `make ci`.
The last layout that finished is revision 1 of run r33 (`make release
NUM_THREADS=10` of 0c4eb63, `runs/r33_release13_partial.rst`), which
repeated every figure of runs r31 (5623224) and r32 (5d61352), whose
stage inputs are the same. It routed with no violation and closed at
+17.9 ps of setup at 904.22 ps, +5.2 ps at 868.05 ps and +6.0 ps of hold
at FF on the closure's extraction. Its release sign-off gave **`SIGNOFF
PASS nsss`** (30 passed, the record check included), and every own check
passed but the clock report, which fails on one figure: in shift mode at
SS the mean arrivals of the two clocks lie 30.3 ps apart against the
plan's 30 ps (the pending list names it). `make handoff-rev1` read back
its views, and no model has an arc from an input to an output. Revisions
2 and 3 of this RTL are not signed off: r32 built revision 2 (4 instances
changed in ECO round 1, none in round 2, +8.1 ps of setup and +6.8 ps of
hold at 868.05 ps by its own figures) on a host that was then lost, and
revision 3 has not finished in any run. No check but the clock report has
failed on this RTL's layouts.

| release | commit | run | what it added |
|---|---|---|---|
| 1.0 | f6805a2 | r15 | revisions 1 and 2 |
| 1.1 | d9b70b7 | r19 | 910 spare cells, a 5 ps reserve at 868.05 ps, revision 3 by metal only |
| 1.2 | 77a5e84 | r25 | clock gating of every datapath unit for the wait between occurrences |
| 1.3 | not signed off; revision 1 of 0c4eb63 passed sign-off | r28, r31, r32, r33 | gates above the unit gates, hold gates, the register port repairs |

## Targets and results

Release 1.3's figures are from two runs. Revision 1 of r33 (0c4eb63) is the
present RTL. r28 (c8705ed) has an earlier register file, which still held
a write channel that transferred alone (design review D4), and it is the
only build of release 1.3 in which all three revisions went through
sign-off, each with misses. Every
figure that touches an SRAM rests on its typical-only view, so it is an
estimate.

| target | specification | revision 1, r33 | revision 1, r28 | revision 2, r28 | revision 3, r28 |
|---|---|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +18.6 ps | +11.2 ps | +8.6 ps (reserve 5 ps) | +8.6 ps |
| hold at SS, TT and FF, both modes | no violation | +6.0 ps (FF) | +0.4 ps (FF) | +0.65 ps (FF), **under the 5 ps reserve** | +0.74 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over | no pin over |
| clock slew, every tree pin including the gates | 60 ps at every corner (plan) | 54.7 ps at SS | 58.1 ps at SS | 58.1 ps at SS | 58.1 ps at SS |
| register arrival spread, `core_clk` / `axi_clk` | release 1.1's, 62 / 70 ps at SS, 37 / 44 ps at FF | 58.9 / 58.9 ps SS, 35.6 / 37.2 ps FF | **87.6 / 71.0 ps SS, 46.1 / 46.0 ps FF** | **87.6 / 71.0 ps SS** | **87.6 / 71.0 ps SS** |
| skew between the clocks | 30 ps (plan) | 19.6 ps SS (func); **30.3 ps SS (shift, ungated registers only)** | 11.3 ps (mode and corner not recorded) | not recorded | not recorded |
| port-register skew | 30 ps | 26.5 ps `core_clk`, 13.2 ps `axi_clk` (func); 29.7 ps (shift) | **37.3 ps** `core_clk`, 12.1 ps `axi_clk` | **37.2 ps** | **37.2 ps** |
| throughput per occurrence | 23,520 cycles | 22,923 cycles (sign-off's bench) | 22,923 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 88,533 cells after synthesis, 90,617 placed | 88,575 after synthesis, 90,677 placed | 90,679 placed | the placed cells of revision 2 |
| outline | frozen die at most 35,852 um2 | 35,851.4 um2 die | 35,851.4 um2 die, 56.8% | same | same |
| SLVT share | at most 25% | 12.8% (closure record) | 12.7% | 12.7% | 12.7% |
| static IR drop | under 3% per rail | 2.01% VDD, 1.51% VSS | 2.02% VDD, 1.52% VSS | 2.08% VDD, 1.57% VSS | 2.08% VDD, 1.57% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | LVS pass; **routing: 1 corner-spacing violation on M4** |
| standard-cell energy per core cycle | release 1.3: not above release 1.2's | 38.299 pJ | 38.199 pJ | 38.184 pJ | 38.185 pJ |
| standard-cell power, active / wait / idle after DONE / idle after reset | release 1.3: wait and idle at most 0.05 of active | 42.83 / 1.35 / 1.34 / 1.34 mW (0.032) | 42.73 / 1.37 / 1.36 / 1.36 mW (0.032) | 44.50 / 1.42 / 1.40 / 1.40 mW (0.032) | 44.50 / 1.42 / 1.40 / 1.40 mW (0.032) |
| mutants, all and control | bars 85% and 70% | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 | 27 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| changes | ECO: at most 4% of revision 1's cells, 3 rounds | revision 2 of r32 (not signed off): 4 in 2 rounds (own figures +8.1 ps setup, +6.8 ps hold at 868.05 ps) | | 8 in 2 rounds | 37 spare gates, 1 spare flip-flop, 76 nets, metal only |
| hand-off models, arcs from an input to an output | none (AXI4, no combinational path) | 0 in all four models | not checked | not checked | not checked |
| sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**; own checks pass but the clock report (pending) | FAIL: record only | FAIL: goals (hold reserve), record | FAIL: routing, record |

Release 1.2's figures are from run r25 at 77a5e84 (`runs/r25_release.rst`),
sign-off's at the release bars and the own checks'. Every figure that
touches an SRAM rests on its typical-only view, so it is an estimate.

| target | specification | revision 1 (904.22 ps) | revision 2 (868.05 ps) | revision 3 (868.05 ps) |
|---|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +43.8 ps | +7.7 ps (reserve 5 ps) | +7.7 ps |
| hold at SS, TT and FF, both modes | no violation | +6.7 ps (FF) | +6.7 ps (FF, reserve 5 ps) | +6.7 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over |
| clock slew, every tree pin including the gates | 60 ps at every corner (plan) | 56.3 ps at SS | 56.3 ps at SS | 56.4 ps at SS |
| `core_clk` register arrival spread | release 1.1's, 62 ps SS and 37 ps FF | 59.0 ps SS, 36.7 ps FF | 59.0 ps SS, 36.7 ps FF | 59.0 ps SS, 36.7 ps FF |
| skew between the clocks | 30 ps (plan) | 14.7 ps SS | 14.7 ps SS | 14.6 ps SS |
| port-register skew | 30 ps | 12.0 ps | 12.0 ps | 12.0 ps |
| throughput per occurrence | 23,520 cycles | 22,923 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 89,306 cells after synthesis, 91,116 placed | same cells | the placed cells of revision 2 |
| outline | frozen die at most 35,852 um2 | 35,851.4 um2 die, 57.1% | same | same |
| SLVT share | at most 25% | 14.1% | 14.1% | 14.1% |
| static IR drop | under 3% per rail | 2.02% VDD, 1.51% VSS | 2.09% VDD, 1.56% VSS | 2.09% VDD, 1.56% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| power on the workload (TT) | | 77.33 mW | 79.66 mW | 79.66 mW |
| standard-cell energy per core cycle | not above release 1.1's (49.355 pJ) | 39.090 pJ | 39.075 pJ | 39.076 pJ |
| standard-cell power, active / wait / idle after DONE / idle after reset | wait and idle at most 0.1 of active | 43.70 / 3.41 / 3.39 / 3.39 mW (0.078) | 45.52 / 3.53 / 3.52 / 3.52 mW (0.078) | 45.52 / 3.53 / 3.52 / 3.52 mW (0.078) |
| mutants, all and control | bars 85% and 70% | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | 27 of 30, 16 of 20 |
| changes | ECO: at most 4% of revision 1's cells, 3 rounds | | 0 in 2 rounds | 36 spare gates, 1 spare flip-flop, 71 nets, metal only |
| sign-off at the release bars | SIGNOFF PASS | pass | pass | pass |

Releases 1.0 and 1.1 have their figures in `runs/r15_release.rst` and
`runs/r19_release.rst`. The design is flat, so there is no timing across a
hierarchy to check.

## Open

`signoff/pending` lists the own clock report.

- Release 1.3's sign-off as a whole. Revision 1 of r33 passes sign-off
  and every own check but the clock report's one figure. The ECO rounds,
  revision 3 by metal, the sign-offs and own checks of revisions 2 and 3,
  revision 3's record, the stage digests and the hand-off of revisions 2
  and 3 have not run on r33's layout. A whole `make release` took about
  4 h 35 min on the build host (r28); on the hosts of r31 to r33 the
  stages to revision 1's GDS alone take 4 h 17 to 4 h 23 min, each ECO
  round about an hour, and each sign-off 52 minutes at 9 jobs (r33) or
  80 at 5 (r32), so a release from an empty folder takes longer than a
  working session there. r33's build folder, with revision 1 and revision
  3's synthesis, was left on its host. A build folder kept from an earlier
  clone at the same path keeps its finished stages (see "Using the
  repository").
- Release run r28 missed three items that only a full build of this RTL
  can settle. The record check failed on all three revisions, because the
  record then held release 1.2's figures; it now holds r28's. Revision 2
  kept +0.65 ps of hold at FF against its 5 ps reserve goal, because the
  ECO rounds' delay-cell step stopped on STA-2204; 072d053 mends the step,
  and r32's first ECO round reached +7.2 ps on its own figures before its
  route. Revision 3 had one corner-spacing violation on M4 beside a net
  that its metal change rerouted; 239f7ec checks the spliced route against
  the base layout in the box of the change, and a failed check starts
  another route attempt.
- Revision 3's frozen exceptions in `signoff/nsss_r3.toml` name the patch
  inputs that revision 2 wires on M5 in r28 (`_080729_`, `_081125_`). A
  build of this RTL may wire others there, and the metal compare of
  `make r3-record` then names them.
- The own clock report fails on revision 1 of r33 on one figure: in
  shift mode at SS the mean register arrivals of `core_clk` and `axi_clk`
  lie 30.3 ps apart against the plan's 30 ps. In that mode the report
  reads the kit's clock-gate view, so the figure covers the 203 ungated
  `core_clk` and 145 ungated `axi_clk` registers only (see Weaknesses).
  Every other figure is within its limit, among them 58.9 ps of `core_clk`
  register arrival spread at SS against release 1.1's 62 ps, and 26.5 ps
  of port-register skew in func mode and 29.7 ps in shift mode against
  30 ps. r28, on an earlier register file, failed the spread (87.6 ps)
  and the port-register skew (37.3 ps). r31's record traces the spread of
  this tree on its tree database, before routing ("Clock tree spread").

## Weaknesses

These were found by runs, probes or reasoning and are left as they are.

Verification:

- The port test's two-cycle core resets cannot fail on the RTL before the
  repairs. The peak unit's reset (`datapath_rst`) follows the control's by
  one cycle, so a pulse that two or more core edges sample has reset the
  peak unit before the control runs again. Only a pulse that one edge
  samples lets the control see a stale `peak_rd_en`, and the one-cycle
  runs cover it. A sweep of a two-edge pulse over every core edge of the
  peak search on 8b868c9 (8,409 runs) fired no assertion.
- The port test reads the write ready pulse by hierarchical path
  (`dut.u_regs.write_ready`), and its runs of a lone channel after a
  withdrawn write expect the ready of that write on a fixed edge (n+6), so
  they are tied to the present ready timing. A moved channel together with
  a core reset, with partial strobes, or behind a held response is not
  run.
- The random master moves its valids a quarter period after an edge only.
  Other phases are run in the two master-reset runs, which move the write
  valids alone. The output monitor sees when an output changes, not what
  made it change, and every run is on the zero-delay RTL.
- Two checks of the master-reset runs ("X taken before its readies" and
  "no write ready within 3 edges") were not seen to fail, since a port that
  could trip them trips the idle-port check first.
- The random master never starts a run, so `DONE` and `ABORTED` under
  random traffic are not covered. Between 4 and 16 axi cycles after an
  `ENERGY_ADDR` write the energy registers are not compared, and the bank
  contents are loaded by hierarchical path, so the port test runs on the
  RTL only.
- The directed gate test does not see a narrower fault of the handshake
  term (an exclusive OR turned into "request and not answer"), since the
  control's READBACK state and any register write keep the gates open over
  the falling level in its scenarios. The fault patch removes the whole
  term and is caught. The gate test runs with the RTL's assertions off, so
  that the ports judge the RTL as they judge the netlist.
- Mutants that survive sign-off's draw: 3 or 4 of 30 and 5 of 20 in the
  control draw (r25, r28, r33). The same RTL gave two outcomes: r32, at 5
  jobs, listed survivors 14, 19, 29 and 30 with one mutant proved
  equivalent, and r33, at 9 jobs, listed 9, 14, 19 and 29 with none
  proved equivalent. The cause was not looked for. Run through the twelve bench runs with every
  output port compared at every edge, only mutant 106 changed a port, by
  ending a run 2 core cycles later, a latency that the interface leaves
  free. Mutant 12 inverts the clock of a register-file gate, which the
  locked bench cannot see, and the clock polarity check fails any layout
  with such an inverter (`runs/r23_gated_signoff.rst`).
- The rtl check leaves about 1,000 of 36,000 compare points, mostly in the
  lanes' multipliers, to random cycles instead of a proof.

Layout:

- Detailed routing covers the whole die in the route stage, the closure's
  reroute and each ECO round, however small the change (1 h 28 min at
  10 threads for the route stage in r32, 45 minutes and 30 GB for two
  nets in r17). Revision 3's metal route holds the nets within 5 um of the
  change's pins as FIXED wiring and every other net as special wiring,
  against which the router skips the corner rule, so the spliced route is
  checked against the base layout in the box of the change.
- Gated registers arrive about 60 ps later than in release 1.2, since each
  passes two gates.
- `scan_en` reaches its last SE pin through a chain of 28 buffers, 1.7 ns
  after the pin at SS (r07), and neither mode times it.
- The tree stage's placement estimate of clock slew is optimistic against
  the routed layout. The closure stage's repair on the extracted layout is
  what holds the limit.
- The closure stage repairs setup by Vt swaps and sizing only, since it
  judges pin swaps and buffers on a SPEF that has no wire for the new pin.
  Only the ECO rounds can make those moves.
- A build repeats byte for byte only on the same host, at the same thread
  count, from a clone at a path of the same length (r16, r19).

Hand-off:

- The Liberty models carry no OCV derate or uncertainty, since OpenSTA's
  `write_timing_model` leaves derates out of its arcs. Their
  clock-to-output arcs hold the late arrival only, so hold at an output
  reads 7 to 18 ps optimistic at FF in shift mode, and the reset arcs count
  a clock latency that the SDC leaves out. The LEF abstract's obstructions
  cover the pin layers whole.
- The clock report reads the kit's clock-gate view as shipped, in which a
  gate with its test enable held passes no rising edge, so its shift-mode
  figures cover the ungated registers only. The hold report and sign-off
  time the gated registers in shift mode with an edited view.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --only design,bench` of revision 3, the directed gate test on the RTL of revisions 1 and 3 and its fault self-test, the directed port test on the RTL of revisions 1 (3 and 5 lanes) and 3, the flow through global placement with its checks and their failing self-test, the spare check's failing self-test, the clock polarity check and its failing self-test on the global placement, the feed-point check and its failing self-test, and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS at 10 threads, then two branches side by side: `signoff run --record` of revision 1 with its own checks, and ECO rounds 1 and 2, revision 3 by metal only, and the sign-offs (5 threads each) and own checks of revisions 2 and 3 side by side; then revision 3's record and the stage digests |
| `make release` | `make signoff` with `--release` on the three sign-offs, whose record check reads the committed `runs/signoff.csv` |
| `make bench`, `bench-lanes`, `xcheck` | the bench runs in Verilator, the bench at 3 and 5 lanes, the four-state reset check in Icarus |
| `make place`, `cts`, `route`, `closure`, `finish` | flow stages into `build/nsss/`, each database followed by the spare check |
| `make spares`, `spares-selftest` | the spare check on one database (`SPARES_ODB=`, by default `6_final.odb`), which is renamed `*_spares_failed.odb` if it fails; the check on a copy of the global placement with one spare moved by a site, which must fail |
| `make eco1`, `eco2`, `eco3`, `eco-signoff` | revision 2: ECO rounds on revision 1's layout into `build/nsss_eco/`, each round's databases followed by the spare check, and its sign-off |
| `make eco-frozen`, `eco-records` | macros and supply grid of each round against revision 1, and the record of each round |
| `make clock_report`, `figures`, `scan_sim`, `hold_report`, `pictures` | own checks and reports of the final layout; `pictures` draws the placement by unit, the routed layout and the clock gating (`gating.png`) |
| `make clock-polarity`, `clock-polarity-selftest` | every clock gate, flip-flop and SRAM clock pin of a database (`POLARITY_ODB=`, by default `6_final.odb`) must reach `core_clk` or `axi_clk` through buffers and gate outputs only, with no inverter, tie or falling-edge flip-flop; the self-test inserts an inverter before a gate's clock, ties a spare's clock and swaps in a falling-edge flip-flop, and each copy must fail (`eco-clock-polarity`, `r3-clock-polarity` for revisions 2 and 3) |
| `make wait_power`, `eco-wait-power`, `r3-wait-power`, `wait-power-selftest` | standard-cell power of a revision's final layout in a busy occurrence, a wait and idle, split by part, against the one-twentieth target; the self-tests offer a subframe in the wait, which the state check must refuse, and drop one part of the split |
| `make gate-test`, `gate-test-r3`, `gate-test-selftest`, `gate-test-netlist` | the directed test of the trunk and hold gates on the RTL of revisions 1 and 3, its two fault patches, and the test on a final netlist (`eco-`, `r3-gate-test-netlist` for revisions 2 and 3) |
| `make port-test`, `port-test-r3` | the directed test of the register port's withdrawn requests, W1C against a hardware set and short core resets, on the RTL of revision 1 at 3 and 5 lanes and of revision 3, with the RTL's assertions on |
| `make branch_hold`, `branch-hold-selftest` | worst hold at FF in both modes from ungated to gated registers, back, and into `irq`, against the 5 ps reserve (`eco-`, `r3-branch-hold`) |
| `make power-sources`, `power-sources-write` | check that both sign-off configurations hold the feed points that the grid stage generates, or copy them in |
| `make handoff` | GDS, LEF, Liberty (SS, FF, functional and shift), netlists, SPEF and standalone SDC of every revision (`handoff-rev1`, `-rev2`, `-rev3`), each read back by a tool |
| `make r3-sources`, `bench-r3`, `xcheck-r3`, `r3-mutants` | revision 3's RTL and bench from their patches in `eco/r3/`, its bench, its four-state reset check, and the hand mutants of its new logic |
| `make r3`, `r3-signoff`, `r3-own-checks`, `r3-record` | revision 3 by metal only on revision 2 into `build/nsss_r3/`, its sign-off, its own checks, and its record (`R3_RECORD_DIR=runs/r3` to commit it) |
| `make commit-times` | dates each tracked, unmodified file at its last commit, so that a fresh clone leaves a kept build folder's stages current |
| `make digests` | the SHA-256 of every stage output into `build/digests.txt`, for a run record |
| `make tables`, `vectors`, `model-check` | regenerate the ROM package and the vectors, check the model |

A release is one `make release NUM_THREADS=10` from a clean clone on an
empty build folder, then `make handoff` on the same folder. A build folder
kept from an earlier clone at the same path is used from a fresh clone
after `make commit-times`, which dates every tracked file at its last
commit, so that only the stages whose inputs a later commit changed run
again. The ECO rounds and the three sign-offs are not file targets: `make
release` runs them again on a kept folder, and revision 3 after them, since
its base is then newer. To go on from a kept folder without them, run the
targets of the unfinished branches (`signoff-revision1`,
`signoff-revision2`, `signoff-revision3`, `r3-record`, `digests`).

`.ci/run` installs what it needs and calls `make ci`. Runs and their records
are in `runs/`, the ECO's notes and round records in `eco/` and
`runs/eco/`.
