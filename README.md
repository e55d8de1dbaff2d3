# NSSS detector

The NSSS detector is the cell-identity and frame-position search of a handset
modem's satellite NB-IoT receiver. It takes the NSSS subframe from the
capture buffer once per occurrence, runs a 128-point FFT over its last 11
symbols, correlates the 132 resource elements against all 504 cell
identities, 4 frame positions and 4 Doppler bins, adds the energies over up
to 64 occurrences in eight SRAM banks, and reports the best four hypotheses
on an AXI4-Stream with an interrupt. It is one flat level, `nsss`, on ASAP7:
89,306 cells after synthesis (87,140 in release 1.1) and 12 SRAMs, with
`core_clk` at 1105.92 MHz (revision 1) or 1152 MHz (revision 2, a timing
ECO) and `axi_clk` at half of it.

![placement by unit, run r25](runs/layout_placement.png)

**Release 1.2 (clock gating for the wait between occurrences) is signed
off at commit 77a5e84** (run r25, `runs/r25_release.rst`). One `make
release NUM_THREADS=10` from a clean clone of that commit on an empty
build folder gave `SIGNOFF PASS nsss` (revision 1, 1105.92 MHz), `SIGNOFF
PASS nsss-eco` (revision 2, 1152 MHz) and `SIGNOFF PASS nsss-r3` (revision
3, at revision 2's clocks) at the release bars with the lock compared, and
every own check passed for all three, the wait-power check and the clock
polarity check included. `make handoff` then read back the views of the
three revisions. The RTL gates the core clock of every datapath unit (the
input's rotation, the FFT, the RE buffers, the broadcast, each lane, the
energy unit, each bank slice and the peak unit), with every SRAM on its
owner's gated branch (specification and plan, "Clock gating"). Run r20
measured release 1.1 with the wait-power check and found the standard
cells drawing 0.554 of a busy occurrence's power in a wait inside a run
(`runs/r20_wait_power_baseline.rst`). In release 1.2 they draw 0.078. The
final databases are byte for byte those of runs r23 and r24
(`runs/r23_gated_signoff.rst`, `runs/r24_release.rst`). The released
databases and views are r25's, from the build host.

Release 1.3 (the clock tree above the gates in the wait, and the register
port repairs) is **not signed off**, and no layout of its present RTL has
finished. Release run r28 (`make release NUM_THREADS=10` of c8705ed,
`runs/r28_release13.rst`), on an earlier register file, brought the
standard cells' wait power to 0.032 of active (1.37 mW, against release
1.2's 0.078 and 3.41 mW). Revision 1 passed every sign-off check but the
record, which still held release 1.2's figures. Revision 2 missed that and
the 5 ps hold reserve (+0.65 ps at FF), and revision 3 missed the record
and had one corner-spacing violation on M4 beside a net that its metal
change rerouted. The own clock report misses release 1.1's arrival-spread
limits. Release runs r29 and r30 of later register files were lost with
their hosts before their sign-offs ended (`runs/r29_release13_interrupted.rst`,
`runs/r30_release13_interrupted.rst`). Release run r31 of 5623224, the
register file in which every output comes from a flip-flop (design review
D5), runs on a host on which each stage takes about twice as long as on
the build host (section "What is closed and what is open"). Release 1.2
stays the signed-off release.

Release 1.1 (commit d9b70b7, run r19, `runs/r19_release.rst`) is the
release before release 1.2. One `make release NUM_THREADS=10`, which is
`make signoff` with `--release` on every sign-off, from a clean clone of
that commit on an empty build folder, gave `SIGNOFF PASS nsss` (revision 1,
1105.92 MHz), `SIGNOFF PASS nsss-eco` (revision 2, 1152 MHz) and `SIGNOFF
PASS nsss-r3` (revision 3, at revision 2's clocks) with the lock compared,
and every own check passed for all three. Release 1.1 puts 910 spare cells
into the base, keeps a reserve of 5 ps of setup and hold at 868.05 ps for
changes by metal only, and makes revision 3 (an interrupt on an aborted
run, `doc/interface.rst`) by metal only on revision 2's layout. `make
handoff` built the views of the three revisions on r19, and each set
passed its read-back checks. The released databases and views are r19's,
from the build host.

Release 1.0 (commit f6805a2, run r15, `runs/r15_release.rst`) came
before release 1.1. It has revisions 1 and 2 without spare cells, and it
stays buildable from its commit. It was repeated on a second host (run
r16, `runs/r16_second_host.rst`): both revisions signed off with every own
check passing, but with another layout, since the builds part at detailed
placement. A build repeats byte for byte only on the same host, at the
same thread count, from a clone at a path of the same length, run by
`make` from the same environment. r19's clone path was one character
longer than that of the development build r17, and its detailed route
parted from r17's.

## Targets and results

Release 1.3's figures are from release run r28 of c8705ed on the build
host (`runs/r28_release13.rst`): sign-off's at the release bars and the own
checks'. None of the three revisions is signed off, for the reasons in the
last rows. Every figure that touches an SRAM rests on its typical-only
view, so it is an estimate.

| target | specification | revision 1 (904.22 ps), r28 | revision 2 (868.05 ps), r28 | revision 3 (868.05 ps), r28 |
|---|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +11.2 ps | +8.6 ps (reserve 5 ps) | +8.6 ps |
| hold at SS, TT and FF, both modes | no violation | +0.4 ps (FF) | +0.65 ps (FF), **under the 5 ps reserve** | +0.74 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over |
| clock slew, every tree pin including the gates | 60 ps at every corner (plan) | 58.1 ps at SS over 14,995 pins | 58.1 ps at SS | 58.1 ps at SS |
| register arrival spread, `core_clk` / `axi_clk` | release 1.1's, 62 / 70 ps at SS, 37 / 44 ps at FF | **87.6 / 71.0 ps SS, 46.1 / 46.0 ps FF** | **87.6 / 71.0 ps SS** | **87.6 / 71.0 ps SS** |
| skew between the clocks | 30 ps (plan) | 11.3 ps SS, 6.8 ps FF | 11.9 ps SS | 11.7 ps SS |
| port-register skew (own report, `scan_in` counted in functional mode) | 30 ps | **37.3 ps** `core_clk`, 12.1 ps `axi_clk` | **37.2 ps**, 12.1 ps | **37.2 ps**, 12.1 ps |
| throughput per occurrence | 23,520 cycles | 22,923 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 88,575 cells after synthesis, 90,677 placed with 910 spares and 32 clock gates | 90,679 placed | 88,692 after synthesis of its RTL; the placed cells of revision 2 |
| outline | frozen die at most 35,852 um2 | 35,851.4 um2 die, 56.8% | same | same |
| SLVT share | at most 25% | 12.7% | 12.7% | 12.7% |
| static IR drop | under 3% per rail | 2.02% VDD, 1.52% VSS | 2.08% VDD, 1.57% VSS | 2.08% VDD, 1.57% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass; **routing: 1 corner-spacing violation on M4** |
| power on the workload (TT) | | 76.33 mW | 78.62 mW | 78.62 mW |
| standard-cell energy per core cycle on the workload | release 1.3: not above release 1.2's | 38.199 pJ (r25: 39.090) | 38.184 pJ (r25: 39.075) | 38.185 pJ (r25: 39.076) |
| standard-cell power, active / wait / idle after DONE / idle after reset (own check) | release 1.3: wait and idle at most 0.05 of active | 42.73 / 1.37 / 1.36 / 1.36 mW (0.032, 0.032, 0.032) | 44.50 / 1.42 / 1.40 / 1.40 mW (0.032, 0.032, 0.032) | 44.50 / 1.42 / 1.40 / 1.40 mW (0.032, 0.032, 0.032) |
| mutants, all and control | bars 85% and 70% | 26 of 30, 15 of 20 | 27 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| changes | ECO: at most 4% of revision 1's cells, 3 rounds | | 8 in 2 rounds (6 resized, 2 added) | 37 spare gates, 1 spare flip-flop, 76 nets, metal only (M1 to M5, V1 to V4) |
| sign-off at the release bars | SIGNOFF PASS | FAIL: record only (release 1.2's figures) | FAIL: goals (hold reserve), record | FAIL: routing, record |

Release 1.2's figures are from release run r25 at commit 77a5e84 on the
build host (`runs/r25_release.rst`): sign-off's at the release bars and
the own checks'. They are the same as those of runs r23 and r24, and
`runs/signoff.csv` holds r23's `--record` figures. Beside them are release
1.1's from r19 and r20.

| target | specification | revision 1 (904.22 ps), r25 | revision 2 (868.05 ps), r25 | revision 3 (868.05 ps), r25 |
|---|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +43.8 ps | +7.7 ps (reserve 5 ps) | +7.7 ps |
| hold at SS, TT and FF, both modes | no violation | +6.7 ps (FF) | +6.7 ps (FF, reserve 5 ps) | +6.7 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over |
| clock slew, every tree pin including the gates | 60 ps at every corner (plan) | 56.3 ps at SS over 14,986 pins | 56.3 ps at SS | 56.4 ps at SS |
| `core_clk` register arrival spread | release 1.1's, 62 ps SS and 37 ps FF | 59.0 ps SS, 36.7 ps FF | 59.0 ps SS, 36.7 ps FF | 59.0 ps SS, 36.7 ps FF |
| skew between the clocks | 30 ps (plan) | 14.7 ps SS, 7.7 ps FF | 14.7 ps SS, 7.7 ps FF | 14.6 ps SS, 7.6 ps FF |
| port-register skew | 30 ps | 12.0 ps | 12.0 ps | 12.0 ps |
| throughput per occurrence | 23,520 cycles | 22,923 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 89,306 cells after synthesis, 91,116 placed with 910 spares and 28 clock gates | same cells | 89,397 after synthesis of its RTL; the placed cells of revision 2 |
| outline | frozen die at most 35,852 um2 | 35,851.4 um2 die, 57.1% | same | same |
| SLVT share | at most 25% | 14.1% | 14.1% | 14.1% |
| static IR drop | under 3% per rail | 2.02% VDD, 1.51% VSS | 2.09% VDD, 1.56% VSS | 2.09% VDD, 1.56% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| power on the workload (TT) | | 77.33 mW (r19: 111.30) | 79.66 mW (r19: 115.04) | 79.66 mW (r19: 115.04) |
| standard-cell energy per core cycle on the workload | not above release 1.1's | 39.090 pJ, 43.23 mW (r19: 49.355 pJ, 54.58 mW) | 39.075 pJ, 45.01 mW (r19: 49.337 pJ, 56.84 mW) | 39.076 pJ, 45.02 mW (r19: 49.339 pJ, 56.84 mW) |
| standard-cell power, active / wait / idle after DONE / idle after reset (own check) | wait and idle at most 0.1 of active | 43.70 / 3.41 / 3.39 / 3.39 mW (0.078, 0.078, 0.078) | 45.52 / 3.53 / 3.52 / 3.52 mW (0.078, 0.077, 0.077) | 45.52 / 3.53 / 3.52 / 3.52 mW (0.078, 0.077, 0.077) |
| the same in release 1.1 (r20 on r19's layouts) | | 55.22 / 30.57 / 30.13 / 26.99 mW (0.554, 0.546, 0.489) | 57.51 / 31.83 / 31.37 / 28.10 mW | 57.51 / 31.84 / 31.37 / 28.11 mW |
| mutants, all and control | bars 85% and 70% | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | 27 of 30, 16 of 20 |
| changes | ECO: at most 4% of revision 1's cells, 3 rounds | | 0 in 2 rounds | 36 spare gates, 1 spare flip-flop, 71 nets, metal only |

Release 1.1's figures are from run r19 at commit d9b70b7 on the build
host: sign-off's (`runs/r19_release.rst`, and `runs/signoff.csv` from
r19's `--record` runs) and the own checks'. Revision 3 runs at revision 2's clocks. Every figure that
touches an SRAM rests on its typical-only view, so it is an estimate.

| target | specification | revision 1 (904.22 ps), r19 | revision 2 (868.05 ps), r19 | revision 3 (868.05 ps), r19 |
|---|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +22.0 ps | +6.8 ps (reserve 5 ps) | +6.8 ps |
| hold at SS, TT and FF, both modes | no violation | +6.8 ps (FF) | +6.8 ps (FF, reserve 5 ps) | +6.2 ps (FF, shift mode) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over | no pin over |
| clock slew, every tree pin | 60 ps at every corner (plan) | 51.5 ps at SS over 14,840 pins | 51.5 ps at SS | 51.5 ps at SS |
| skew between the clocks | 30 ps (plan) | 4.4 ps SS, 1.6 ps FF | 4.4 ps SS, 1.6 ps FF | 4.6 ps SS, 1.6 ps FF |
| port-register skew | 30 ps | 20.3 ps | 20.3 ps | 20.3 ps |
| throughput per occurrence | ceil(504 / 3) x 140 = 23,520 cycles | 22,923 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 87,140 cells after synthesis at 3 lanes, 90,756 placed with 910 spares | same cells | 87,098 after synthesis of its RTL; the 90,756 placed cells of revision 2 |
| outline | 3:2 at 54%, frozen die at most 35,852 um2 | 225.126 x 150.12 um core, 35,851.4 um2 die, 56.9% | same outline, pins, macros and grid | same |
| SLVT share | at most 25% | 14.7% | 14.7% | 14.7% |
| static IR drop | under 3% per rail | 2.07% VDD, 1.55% VSS | 2.14% VDD, 1.60% VSS | 2.14% VDD, 1.60% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |
| power on the workload (TT) | | 111.30 mW | 115.04 mW | 115.04 mW |
| standard-cell energy per core cycle on the workload | release 1.2: not above release 1.1's | 49.355 pJ (54.58 mW) | 49.337 pJ (56.84 mW) | 49.339 pJ (56.84 mW) |
| standard-cell power, active window / wait / idle after DONE / idle after reset (own check, r20 on r19's layouts) | release 1.2: wait and idle at most 0.1 of active | 55.22 / 30.57 / 30.13 / 26.99 mW (0.554, 0.546, 0.489) | 57.51 / 31.83 / 31.37 / 28.10 mW (0.554, 0.545, 0.489) | 57.51 / 31.84 / 31.37 / 28.11 mW (0.554, 0.545, 0.489) |
| changes | ECO: at most 4% of revision 1's cells, 3 rounds | | 0 in 2 rounds | 36 spare gates, 1 spare flip-flop, 71 nets, metal only |

Release 1.0's figures are from run r15 at commit f6805a2 on the build
host (`runs/r15_release.rst`). Its layout of revision 1 is byte for byte
that of r13 (e58e4a6) and r12 (f9ef1a3), and every figure below is the
same in all three. The second host's figures (r16) are in
`runs/r16_second_host.rst`.

| target | specification | revision 1 (904.22 ps), r15 | revision 2 (868.05 ps), r15 |
|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +17.2 ps | +0.33 ps |
| hold at SS, TT and FF, both modes | no violation | +5.0 ps (FF) | +5.0 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over |
| clock slew, every tree pin | 60 ps at every corner (plan) | 49.8 ps at SS over 14,745 pins; 37.5 ps at TT (sign-off) | same tree: 49.8 ps at SS |
| skew between the clocks | 30 ps (plan) | 3.3 ps SS, 0.1 ps FF | 3.3 ps SS, 0.1 ps FF |
| port-register skew | 30 ps | 16.8 ps | 16.8 ps |
| throughput per occurrence | ceil(504 / 3) x 140 = 23,520 cycles | 22,923 cycles | 22,923 cycles |
| size | about 50,000 cells, until trial synthesis | 87,140 cells at 3 lanes (89,822 placed) | same cells |
| outline | 3:2 at 54%, frozen die at most 35,852 um2 | 225.126 x 150.12 um core, 35,851.4 um2 die, 56.5% | same outline, pins, macros and grid |
| SLVT share | at most 25% | 14.9% | 14.9% |
| static IR drop | under 3% per rail | 2.07% VDD, 1.55% VSS | 2.14% VDD, 1.60% VSS |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| power on the workload (TT) | | 111.14 mW | 114.87 mW |
| ECO changes | at most 4% of revision 1's cells, 3 rounds | | 0 in 2 rounds |

The design is flat, so there is no timing across a hierarchy to check.

## What is closed and what is open

### Release 1.3

Release 1.3 gates each clock in two levels, so that in the wait only a
small ungated branch sees an edge: a trunk gate on each clock above every
unit gate, hold gates for the control's and the register file's registers
that hold through the wait, and most spare flip-flops on the gated branch
of the unit around them (specification and plan, "Clock gating" and "Spare
cells"; design review findings H1 to H5). It also carries the repairs of
the register port and the control (design review D1 to D5).

Closed, at the commits after 42b4f6d:

- The wait-power check splits each window's standard-cell power into the
  tree above the gates, the gates, the ungated registers with their logic
  by group, the gated units and leakage by Vt class, and fails when the
  parts miss the total by more than 1% (a self-test drops one part). Its bar
  is one twentieth of the active window. Run r26 applied it to release
  1.2's layouts (`runs/r26_wait_power_baseline.rst`): the wait is 0.078 of
  active, and 1.83 of its 3.41 mW is the tree above the gates.
- The RTL with both gate levels and the two hold gates. Each hold group
  computes its next state and asserts that nothing behind its closed gate
  would change. Every locked bench run passes on it (12 of 12, 22,923
  cycles an occurrence), and so do the 3- and 5-lane runs, both four-state
  checks and revision 3's bench with its rebased RTL patch. Coverage and
  mutants pass in sign-off's CI checks.
- The directed gate test (`tb/nsss_gate_tb.sv`, `make gate-test`,
  `gate-test-r3`): two runs in a row with DONE and the interrupt, two
  readbacks of different words after DONE, and a core reset alone in the
  wait, each followed by a check that the four new gates make no edge. It
  passes on the RTL of revisions 1 and 3, fails on both fault patches
  (`make gate-test-selftest`, and sign-off's faults check), and runs on each
  final netlist in `make signoff`.
- Spare flip-flops on gated branches, at least four ungated of the right
  clock near each ungated group, and a spare check that traces each spare's
  branch, with self-tests for a spare off its branch and for each group.
- The hold report across the branches (`make branch_hold`), in `make
  signoff` for all three revisions.
- Liberty of scan shift beside the functional models in the hand-off,
  with read-back checks (51 a revision on r25's layout).
- The energy goals at release 1.2's figures (r25) in all three
  configurations.

- The register port repairs. Both write readies are one flip-flop, raised
  for one cycle by an edge that sees both write valids high at the pins and
  in their pin registers (d25ee08), so every output of the block comes from
  a flip-flop, a write transfers whole or not at all, and a write withdrawn
  before it is taken leaves nothing behind. The ready comes on the same
  edge as in release 1.2, and the locked bench passes on it (16 of 16
  items, `signoff run --only lock,design,bench`; mutants 2 of 2 items with
  `--only lock,design,mutants`). A read returns the register at the address that transferred with
  it, as the registers stand after its handshake edge; a W1C of `DONE` or
  `ABORTED` leaves the bit set when the hardware sets it on the write's
  handshake edge or the next; and the control ignores the back end's flags
  and the peak unit's read request until the back end leaves reset, so a
  one-cycle core reset in the peak search no longer fires the control's
  hold-gate assertion. Revision 3's patch is rebased onto the repaired
  file, so all three revisions carry them. The interface description
  states the rules (`doc/interface.rst`, "Ports", "Handshakes of the
  register file" and "Register file"). The hand-off model check fails on
  any arc from an input to an output, and its self-test adds such an arc to
  the fast model; neither has run yet, since no layout of this RTL has
  finished.
- The directed port test (`tb/nsss_port_tb.sv`, `make port-test`,
  `port-test-r3`, in `make ci`): writes withdrawn on an idle port and
  behind a held response followed by a W offered alone, a read withdrawn
  behind a held response followed by a read on the stale ready, a random
  master that withdraws requests, a write whose address or data alone meets
  the ready pulse of a withdrawn write and is then withdrawn or its master
  reset (each with the next write's channels in three orders), W1C sweeps
  over the edge that sets `DONE` and `ABORTED`, and core resets of one and
  two cycles before `DONE`, and a write whose master is reset on an idle
  port or in its ready cycle (alone or with `axi_rst_n`), with the valids
  moved a quarter, half and three quarters of an axi period after an edge,
  at 3 and 5 lanes and on revision 3. A bus monitor in every run fails when
  one write channel transfers without the other, and an output monitor
  fails when any output changes off a rising edge of its clock. All 42
  runs pass on d25ee08's RTL. On 282a244's register
  file (readies gated by the valids at the pins) 6 of 14 runs fail at 3
  lanes on the output monitor: both random master seeds, the two runs of
  a lone channel after a withdrawn write, and the two master-reset runs.
  On ae5ad69 (the held-channel repair) and 8b868c9 (before the repairs)
  most withdrawn-write runs failed, as recorded in the commit history.
- The random master also writes `CONTROL` (enable bits only, never
  `START`) and `ENERGY_ADDR`, and checks `ENERGY_READY`, `ENERGY_LO` and
  `ENERGY_HI` against bank contents that the test loads. Every valid stays
  up until its handshake, and the master withdraws requests only as a
  reset does: every valid falls at once and stays low at the next edge,
  most often in the cycle of a write ready pulse. It fails below 50 pulses
  left unmet by such a reset (185 with seed 1, 223 with seed 2), when the
  unmet pulses differ from the writes withdrawn on a pulse, below 50
  writes taken in each order of AW and W, and below 20 writes offered
  right after a reset.
- The interface description's open points: the interrupt's timing after a
  write, the response timing, the range rule on the whole 32-bit value,
  the abort term's edge in revision 3, the `BUSY` that a request on the
  edge that ends a run finds, samples between subframes, `STATUS` after an
  axi reset, and when `DROPPED` and `PROGRESS` clear.
- Release run r28 (`runs/r28_release13.rst`): the wait is 0.032 of active
  on revision 1 (1.37 of 42.73 mW), inside the one-twentieth bar, with
  0.66 mW left in the tree above the gates. The 16 hold misses of r27 did
  not come back. Revision 1 passed every sign-off check but the record;
  the gate test on the netlist, the hold report across the branches
  (8.9 ps at worst against the 5 ps reserve), clock polarity, scan shift,
  four-state and figures passed on all three revisions, and `make
  handoff` wrote and read back the views of all three (rc 0). Revision 3's frozen
  exceptions name this base's patch inputs (65cc697), and its frozen check
  passed. CI (`.ci/run` at 4 threads) passed on 65cc697.
- `runs/signoff.csv` holds r28's figures for the three configurations,
  written by `signoff run --only ... --record` on r28's layouts where they
  moved by more than 2%.

No ECO or metal-change script became unused with the repairs: the closure,
the ECO rounds and revision 3's metal change all run on the new layout.

Open (`signoff/pending` lists the clock report):

- No layout of the present RTL is signed off. Release run r31 (`make
  release NUM_THREADS=10` of 5623224, `runs/r31_release13_partial.rst`,
  placement in `runs/r31_placement.png`) finished revision 1 with no
  router violation, +17.9 ps of setup at 904.22 ps, +5.2 ps at 868.05 ps
  and +6.0 ps of hold at FF on the closure's own extraction. Revision 1's
  sign-off at the release bars had passed 21 items with none failed (setup
  +18.6 ps at SS, hold +6.0 ps at FF on sign-off's extraction) and had ten
  still running, among them power, drc, mutants, goals and record, when
  this README was written. ECO round 1 was running; the later rounds,
  revision 3 and the sign-offs of revisions 2 and 3 were still to come. The run's build folder is kept
  outside the checkout; a fresh clone at the same path with `make
  commit-times` resumes it from the first unfinished stage, since no
  commit after 5623224 changes a stage's inputs. The sign-offs run again
  in full. Until it ends, the
  register port repairs (D1 to D5) are closed in the RTL and its tests
  only.
- In r28 the record check failed on
  all three revisions, since `runs/signoff.csv` still held release 1.2's
  figures (cell energy 38.2 against 39.1 pJ, wire length and setup slack).
  The record now holds r28's figures. Revision 1's record check passed
  against them in r29, on a layout that was lost before revisions 2 and 3
  were signed off.
- Revision 2 keeps +0.65 ps of hold at FF, under its 5 ps reserve goal. The
  ECO rounds' delay-cell step after the hold repair stopped on STA-2204 at
  its first port path (`s_axis_tdata`), because the net of an input port's
  pin came back empty. 072d053 takes the net from the load pin; on r28's
  closure database the fixed step took hold from +1.4 to +3.2 ps at a 3 ps
  target. In the full builds r29 and r30 the step ran in the closure and
  both ECO rounds, and revision 2's own figures after round 2 gave +6.9 ps
  (r29) and +6.5 ps (r30) of hold at FF. Neither layout was signed off.
- Revision 3 has one corner-spacing violation on M4 between `_080737_`, a
  net that its metal change rerouted, and `_079698_`, which the metal route
  held as FIXED wiring. The router's own check in its scratch session
  missed it. 239f7ec adds a check of the spliced result against the base
  layout (drt::check_drc in the box of the change), which finds this
  violation on r28's layout. In r29 it failed one route attempt on a
  corner-spacing violation on M2 beside a net of the change, and the next
  attempt passed. No sign-off of revision 3 has read a route that passed
  it.
- The own clock report fails on all three revisions: `core_clk`'s register
  arrival spread is 87.6 ps at SS and 46.1 ps at FF against release 1.1's
  62 and 37 ps, `axi_clk`'s 71.0 and 46.0 ps against 70 and 44 ps, and the
  port-register skew of `core_clk` in functional mode is 37.3 ps against
  30 ps, between `u_fft.bin_index[0][6]` (the first register of a scan
  chain, on the FFT's gated branch) and the mean. Sign-off's own port-skew
  check passes (34.6 ps at most 45.2 ps in functional mode, at SS). The
  cause was traced on r31's tree database, where the report reads 70.0 ps
  and 36.9 ps (`runs/r31_release13_partial.rst`, "Clock tree spread"):
  fourteen ungated registers of `u_input` on two leaves that a repair
  repeater left on the stem arrive 37 ps early, leaves that also drive an
  SRAM clock pin arrive 8 to 15 ps late, and the branch balance moves in
  steps of about 25 ps. The two gates are balanced. A buffer ahead of the
  two early leaves and a buffer of its own for each SRAM clock pin took
  the spread to 38.6 ps in memory on that database; neither is in the
  tree stage, since the release run was using it.
- The register arrivals sit about 60 ps later than in release 1.2, since a
  gated register passes two gates.

Weaknesses found and left:

- The port test's two-cycle core resets cannot fail on the RTL before the
  repairs. The peak unit's reset (`datapath_rst`) follows the control's by
  one cycle, so a pulse that two or more core edges sample has reset the
  peak unit before the control runs again. Only a pulse that one edge
  samples lets the control see a stale `peak_rd_en`, and the one-cycle
  runs cover it, also when the pin is low for almost two periods but one
  edge samples it. A sweep of a two-edge pulse over every core edge of the
  peak search on 8b868c9 (8,409 runs) fired no assertion.
- The port test reads the write ready pulse by hierarchical path
  (`dut.u_regs.write_ready`), and its runs of a lone channel after a
  withdrawn write expect the ready of that write on a fixed edge (n+6), so
  they are tied to the present ready timing. Each directed run of a moved
  channel loops over the next write's three orders and stops at the first
  failure. A moved channel together with a core reset, with partial
  strobes, or behind a held response is not run.
- The random master moves its valids a quarter period after an edge
  only; other phases are run in the two master-reset runs, which move the
  write valids alone. A reset there always drops a read with the writes,
  and the ready inputs stay random through it. The stimulus is AXI-legal
  by construction: a monitor of the master's own valids was tried on seeds
  1 to 30 and is not in the test. The output monitor sees when an output
  changes, not what made it change, and every run is on the zero-delay
  RTL.
- Two checks of the master-reset runs were not seen to fail ("X taken
  before its readies" and "no write ready within 3 edges"), since a port
  that could trip them trips the idle-port check first.
- The random master never starts a run, so `DONE` and `ABORTED` under
  random traffic are not covered. Between 4 and 16 axi cycles after an
  `ENERGY_ADDR` write the energy registers are not compared, and the bank
  contents are loaded by hierarchical path, so the port test runs on the
  RTL only.
- Revision 1's hold at FF is +0.4 ps on sign-off's extraction (the sample
  inputs `s_axis_tdata` to `u_input.pin_data`), so revision 1 keeps no
  reserve for a later change by metal either.
- The directed gate test does not see a narrower fault of the handshake
  term (an exclusive OR turned into "request and not answer"), since the
  control's READBACK state and any register write keep the gates open over
  the falling level in its scenarios; the fault patch removes the whole
  term and is caught.
- The gate test runs with the RTL's assertions off, so that the ports judge
  the RTL as they judge the netlist. The locked bench runs them.
- The clock report reads the kit's clock-gate view as shipped, in which a
  gate with its test enable held passes no rising edge, so its shift-mode
  figures cover the ungated registers only. The hold report and sign-off
  time the gated registers in shift mode with an edited view.
- The hand-off models' clock-to-output arcs hold the late arrival only, so
  hold at an output reads 7 to 18 ps optimistic at FF in shift mode, and
  the reset arcs count a clock latency that the SDC leaves out.

### Release 1.2

Closed, at the commits after 7edddaa:

- The wait-power check (`scripts/wait_power`, `tb/nsss_power_tb.sv`,
  `make wait_power`, `eco-wait-power`, `r3-wait-power`): a gate-level
  simulation of a revision's final netlist gives one busy occurrence, a wait
  inside a run and idle after DONE and after a reset, checks each window's
  state at the ports and registers, and one OpenROAD session reports their
  power at TT on sign-off's SPEF, standard cells and SRAMs apart. It fails
  release 1.1 in all three revisions (r20), and its self-test fails on a
  subframe offered in the wait. `make signoff` runs it for every revision.
- The gated RTL, with an assertion in each gated unit that its valid, last
  and pulse flags are low while its gate is closed. The locked bench passes
  unchanged (22,923 cycles an occurrence), as do the 3- and 5-lane runs,
  revision 3's bench, both four-state checks, coverage and mutants, and
  nine planted faults that each drop one term of an enable fail the bench
  (sign-off's faults check). Design review findings G1 to G3
  (`doc/design_review.rst`).
- The tree through the gates: a branch balance at the tree stage and a
  clock buffer for an SRAM far from its branch's leaves, and the clock
  report's check of each clock's arrival spread against release 1.1's.
- Spare flip-flops within 9 um of the register file take `axi_clk` (7 of
  65 on r21's placement), and the spare check fails below four.
- Revision 3's DEF comparison expects exactly the change and stops `make`
  on a difference (`eco/r3/README.rst`).
- A goal on standard-cell energy per core cycle in each configuration, at
  release 1.1's figure. In r23, r24 and r25 all three meet it with a fifth to spare
  (39.09 against 49.355 pJ in revision 1).
- The closure and the ECO rounds retry a detailed route that stops on
  DRT-1231 in a reroute step of their own, from the database written before
  the route, with the wires of the named pin's nets destroyed (1a21e4d). In
  r23, r24 and r25 the closure stopped once and its reroute ended with 0
  violations.
- Release 1.2 itself (r25, 77a5e84): one `make release` gave SIGNOFF PASS
  for all three revisions at the release bars, with every own check
  passing, the reserve of 5 ps at 868.05 ps (+7.7 ps setup, +6.7 ps hold)
  and both ECO rounds changing nothing, and `make handoff` read back the
  views of all three. The record check found every figure as r23 recorded
  it. In r24 (ab18aed) the kernel had killed revision 3's sign-off for
  memory beside the two others, so r25's commit keeps revision 3's
  sign-off behind revision 1's under a file lock (65e06fd), and r25 peaked
  at 33.5 GB of the host's 47 GB.
- Revision 3's frozen exceptions name the gated base's spare flip-flop
  (`spare_c6_sdfh`) and the three patch inputs wired on M5 in revision 2
  (ab18aed). Its mask set stays M1 to M5 with V1 to V4, as in release 1.1,
  since no buffered copy of those inputs is free of M5 on the gated base.
- The clock polarity check (a5a1253), in `make signoff` for every
  revision and with a failing self-test in `make ci`.

Open: nothing is pending. In r25's rtl checks, 1,017 of 36,086 compare
points of revisions 1 and 2 and 1,016 of 36,088 of revision 3 rest on
random cycles (a note of the check, not a failure).

Weaknesses found and left:

- `core_clk`'s register arrival spread at FF is 36.7 ps against release
  1.1's 37 ps, and the worst clock slew (56.3 ps at SS, at
  `clkbuf_leaf_29_axi_clk_regs/A`) is over the closure's own 55 ps margin,
  though inside the 60 ps limit (r23, r24, r25).
- Mutants that survive (r23, r24, r25): 3 of 30 in each revision and 5 of
  20 in the control draw (4 in revision 3). Six are at release 1.1's
  survivor sites, and 31, 29 and 108 are new draws in logic that the
  gating left as it was. Whether 29 or 31 is drawn depends on whether the
  proof that 29 changes no output ends in time (31 in revision 1 of r23
  and in revision 2 of r25).
  Run through the twelve bench runs with every output port compared at
  every edge, only 106 changed a port, by ending a run 2 core cycles later,
  a latency that the interface leaves free. Mutant 12 inverts the clock of
  a register-file gate, so `DOPPLER_STEP0` captures half an `axi_clk`
  cycle early with the same value. The bench is locked, so the mutant
  stays alive in sign-off's draw. The clock polarity check (`make
  clock-polarity`, added after ab18aed) fails any layout whose gate or
  register clock passes an inverter, and it passes all three revisions of
  r23 and r25 (28 gates, 11,774 flip-flops and 12 SRAM clock pins each). Causes
  are in `runs/r23_gated_signoff.rst`.
- The wait and idle still draw 3.4 mW of standard cells, of which the root
  of the tree was 1.86 mW on r21's routed layout. The SRAMs' estimate of
  1.55 mW in the wait has not been split into leakage and clock.

### Release 1.1

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review record (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the bit-exact model and vectors, the RTL of every
unit at full size (frozen at 58199e6), the self-checking testbench, the
constraints of both modes, the flow from RTL to GDS with its closure stage,
the ECO rounds and their records (`runs/eco/`), revision 3 and its
metal-only stage, the hand-off views, and releases 1.0 and 1.1. No target
is missed in either release.

In r19 every sign-off check passes for all three revisions, at the release
bars: lock, rtl, equiv, gatesim, mutants (27 of 30), coverage, setup and
hold in both modes at every corner, electrical, clocks, sdc, LVS, DRC,
routing, the power grid, IR drop, the goals, the record, and for revisions
2 and 3 the frozen check. So do the own checks of all three: the feed
points, the clock report (slew at every tree pin at SS, TT and FF,
inter-clock and port-register skew), the figures (SLVT share, endpoints at
868.05 ps), the scan shift simulation through all eight chains, the
four-state reset check, the spare check after every stage, and the macros
and supply grid of each ECO round and of revision 3 against revision 1.

Release 1.1 closed these items, at the commits after da38d46:

- Spare cells: 910 in 65 clusters after global placement, held by
  dont_touch and FIXED, each flip-flop a sink of an ungated leaf and on a
  chain of its clock, checked after every stage by `scripts/check_spares.tcl`
  with a self-test in CI (specification and plan, "Spare cells").
- `optimize_mirroring` left out of detailed placement, since its result
  followed the process's paths and environment (r16).
- The reserve: the closure stage repairs setup by Vt swaps and sizing only
  and aims over 5 ps of setup and hold at 868.05 ps, and revision 2's
  sign-off holds the reserve as goals. In r19 revision 1 kept +6.8 ps of
  both on sign-off's extraction, so both ECO rounds changed nothing.
- Revision 3: its specification, its RTL and bench as patches in `eco/r3/`,
  its design file and sign-off configuration, and its bench passing all
  twelve runs (`make bench-r3`, and `signoff run --only design,bench` in CI).
  Its coverage (99.1% of lines, 98.1% of branches) and mutants (27 of 30,
  17 of 20 in control) pass, and the 11 hand mutants of its new logic are
  all caught (`make r3-mutants`). The four-state reset check passes on its
  RTL.
- The metal-only stage: synthesis of revision 3, the patch from both
  netlists' cones mapped onto the spare masters (36 gates), the edit onto the
  nearest spares, and a route of the change alone with every other wire held,
  the nets near the change as FIXED wiring so that the router keeps the
  corner rule against them (`eco/r3/README.rst`). Its record is
  `runs/r19_r3_record.txt`.
- `make signoff` runs revision 1's sign-off beside the ECO rounds and
  revision 3, and the sign-offs of revisions 2 and 3 side by side. The
  whole `make release` of r19 took 3 hours 13 minutes.

Two inputs of revision 3's patch are wired on M5 in revision 2 with no
buffered copy, so the change removes two M5 segments and four V4 cuts. The
frozen table of `signoff/nsss_r3.toml` excepts those two nets and the
renamed spare flip-flop, and in r19 every excepted name matched a change.
A mask set of revision 3 therefore changes M1 to M5 and V1 to V4.

Open: nothing is pending. Weaknesses found and left, with their figures in
the run records and `doc/integration.rst`:

- The mutation draw leaves 3 of 30 mutants alive (27 caught, bar 26) and
  4 of 20 in the control draw, with the bench that `runs/r14_mutants.rst`
  adds a restart check to. Six of the seven change no port in any bench
  run, and the seventh only delays the end of a run by 3 cycles, which the
  interface leaves free. That record gives the reason for each.
- The rtl check leaves 1,015 of 36,097 points, mostly in the lanes'
  multipliers, to random cycles instead of a proof (r19; 1,018 of 36,099
  for revision 3). At the release it reads the RTL through Yosys's
  `opt -full`, which keeps the twin of 16 registers that our synthesis
  merges, and every configuration lists these as `[[retimed]]`. In r15's
  release runs 155 points behind them were never changed by the random
  cycles, and the ordinary rtl check of r15 proved them. r19's release runs
  named no such points.
- The closure stage's useful skew delays 21 registers by one BUFx2 each
  (r19); the ECO must keep them, since the tree is frozen there.
- `scan_en` reaches its last SE pin through a chain of 28 buffers, 1.7 ns
  after the pin at SS (r07), and neither mode times it.
- The hand-off Liberty models carry no OCV derate or uncertainty and cover
  functional mode only. OpenSTA's `write_timing_model` leaves derates out
  of its arcs (a model written with the sign-off derates set was byte for
  byte the same, on r13), so the top must derate them. The LEF abstract's
  obstructions cover the pin layers whole.
- The tree stage's placement estimate of clock slew is optimistic against
  the routed layout (r10: 50 against 63.8 ps); the closure stage's repair on
  the extracted layout is what holds the limit.
- Release 1.1's spares cost the tree four leaf buffers that drive two spare
  flip-flops each, and only 2 of the 65 spare flip-flops are on `axi_clk`,
  since each takes the clock of most of its eight nearest flip-flops. The
  gated base puts those within 9 um of the register file on `axi_clk` (7 on
  r21's placement).
- Without `optimize_mirroring`, detailed placement read -8.0 ps at
  868.05 ps in r17, against -4.7 ps with it on the same spares.
- An ECO round's route of a few nets passes over the whole die: 45 minutes
  and 30 GB for two nets in r17. The metal-only route of revision 3 holds
  the nets within 5 um of the change's pins as FIXED wiring (17.7 GB at
  most in r18 and r19) and every other net, port nets included, as special
  wiring, against which the router skips the corner rule, so a detour
  farther than that margin could break it unseen until sign-off. The route
  cannot move a held wire that blocks a spare's pin: in r17, r18 and r19
  the first attempt failed at `spare_c13_nor2_1`, which costs one attempt
  of about ten minutes.
- The closure stage no longer swaps pins or buffers for setup, since it
  judges them on a SPEF that has no wire for the new pin (r17). If a later
  build needs those moves at 868.05 ps, only the ECO rounds can make them.
- Revision 3 keeps +6.2 ps of hold at FF in shift mode, 0.64 ps less than
  revision 2, and no goal of its configuration holds a reserve for a
  further metal-only change on top of it.
- r19 was run once. It is not known to repeat itself, and it did not
  repeat r17's route.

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
kept from an earlier clone at the same path is resumed from a fresh clone
after `make commit-times`, which dates every tracked file at its last
commit, so that only the stages whose inputs a later commit changed run
again.

`.ci/run` installs what it needs and calls `make ci`. Runs and their records
are in `runs/`, the ECO's notes and round records in `eco/` and
`runs/eco/`.
