# NSSS detector

The NSSS detector is the cell-identity and frame-position search of a handset
modem's satellite NB-IoT receiver. It takes the NSSS subframe from the
capture buffer once per occurrence, runs a 128-point FFT over its last 11
symbols, correlates the 132 resource elements against all 504 cell
identities, 4 frame positions and 4 Doppler bins, adds the energies over up
to 64 occurrences in eight SRAM banks, and reports the best four hypotheses
on an AXI4-Stream with an interrupt. It is one flat level, `nsss`, on ASAP7:
87,140 cells after synthesis and 12 SRAMs, with `core_clk` at 1105.92 MHz
(revision 1) or 1152 MHz (revision 2, a timing ECO) and `axi_clk` at half of
it.

![placement by unit, run r12](runs/layout_placement.png)

**Revision 1 (1105.92 MHz) is signed off, and every own check passes**: one
`make signoff` from a clean clone of commit f9ef1a3, on an empty build
folder at 10 threads, gave `SIGNOFF PASS nsss` with the lock compared (run
r12, `runs/r12_signoff.rst`). It also meets the revision-2 period of
868.05 ps on sign-off's parasitics by the own figures script (+0.3 ps),
before any ECO round. **Revision 2 (1152 MHz) is not signed off yet**: on
r12's revision 1 both ECO rounds changed no instance, and its sign-off passed
every check that had reported (setup at 868.05 ps, hold, clocks, frozen,
LVS, DRC, gatesim, mutants, power; VDD drop 2.14%) but failed slack and ir
on two pending rows of r10 that no longer had a miss under them; rtl and
goals had not reported when the session's runs stopped (`runs/r12_eco.rst`). Release 1.0 has therefore not
been made.

## Targets and results

Revision 1's figures are from run r12 at commit f9ef1a3: sign-off's
(`runs/signoff.csv`, `runs/r12_signoff.rst`) and the own checks'. Revision
2's are from run r10 at commit 59aa206, on the earlier revision 1 of that
run (grid with M7 every 20.48 um, no useful skew). Every figure that touches
an SRAM rests on its typical-only view, so it is an estimate.

| target | specification | revision 1 (904.22 ps), r12 | revision 2 (868.05 ps), r10 |
|---|---|---|---|
| setup at SS, OCV, extracted | no violation | +17.2 ps; +0.3 ps at 868.05 ps (own figures) | -2.96 ps on 1 endpoint, missed; r12: passes (sign-off, no verdict) |
| hold at SS, TT and FF, both modes | no violation | +5.0 ps (FF) | +4.5 ps (FF) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | no pin over |
| clock slew, every tree pin | 60 ps at every corner (plan) | 49.8 ps at SS over 14,745 pins; 37.5 ps at TT (sign-off) | 63.8 ps at SS (r10's tree) |
| skew between the clocks | 30 ps (plan) | 3.3 ps SS, 0.1 ps FF | 0.1 ps SS |
| port-register skew | 30 ps | 16.8 ps | 20.7 ps |
| throughput per occurrence | ceil(504 / 3) x 140 = 23,520 cycles | 22,923 cycles | same RTL |
| size | about 50,000 cells, until trial synthesis | 87,140 cells at 3 lanes (89,822 placed) | 47 instances changed |
| outline | 3:2 at 54%, frozen die at most 35,852 um2 | 225.126 x 150.12 um core, 35,851.4 um2 die, 56.5% | same outline |
| SLVT share | at most 25% | 14.9% | 15.24% |
| static IR drop | under 3% per rail | 2.07% VDD, 1.55% VSS | 3.05% (VDD), missed; r12: 2.14% |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| power on the workload (TT) | | 111.14 mW | 115.32 mW |
| ECO changes | at most 4% of revision 1's cells, 3 rounds | | 47 (0.05%) in 2 rounds: 44 swaps, 3 resizes |

The design is flat, so there is no timing across a hierarchy to check.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review record (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the bit-exact model and vectors, the RTL of every
unit at full size (frozen at 58199e6), the self-checking testbench, the
constraints of both modes, the flow from RTL to GDS with its closure stage,
and revision 1's sign-off. In r12 every sign-off check passes (lock, rtl,
equiv, gatesim, mutants 26 of 30, coverage, setup and hold in both modes at
every corner, electrical, clocks, sdc, LVS, DRC, the power grid, IR drop,
both goals), and so do the own checks: the feed points of both sign-off
configurations, the clock report (slew at every tree pin at SS, TT and FF,
inter-clock and port-register skew), the figures (SLVT share, endpoints at
868.05 ps), the scan shift simulation through all eight chains and the
four-state reset check.

Open, each in `signoff/pending` with its figure:

- Revision 2 has no whole sign-off verdict and no own-check result on r12's
  revision 1 (see above), and release 1.0 (one `make signoff` with both
  designs passing, then `signoff run --release` on both) has not been made.
  `signoff/pending` is empty: the rows of r10's misses were removed, since
  r12 shows nothing failing under them (setup at 868.05 ps passes, VDD drop
  2.14%).
- The hand-off views of r12 were built and read back for revision 1 only
  (38 read-back checks passed); revision 2's were last built on r10.

Weaknesses found and left, with their figures in the run records and
`doc/integration.rst`:

- The mutation draw leaves 3 of 30 mutants alive (27 caught, bar 26) and
  4 of 20 in the control draw, with the bench that `runs/r14_mutants.rst`
  adds a restart check to. None of the seven changes a port in any bench
  run, and one only delays the end of a run by 3 cycles, which the
  interface leaves free. That record gives the reason for each.
- The closure stage's useful skew delays 15 registers by one BUFx2 each; the
  ECO must keep them, since the tree is frozen there.
- `scan_en` reaches its last SE pin through a chain of 28 buffers, 1.7 ns
  after the pin at SS (r07), and neither mode times it.
- The hand-off Liberty models carry no OCV derate or uncertainty and cover
  functional mode only; the LEF abstract's obstructions cover the pin
  layers whole.
- The tree stage's placement estimate of clock slew is optimistic against
  the routed layout (r10: 50 against 63.8 ps); the closure stage's repair on
  the extracted layout is what holds the limit.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and their failing self-test, the feed-point check and its failing self-test, and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS at 10 threads, `signoff run --record`, the own checks, ECO rounds 1 and 2, the sign-off of revision 2 and its own checks |
| `make bench`, `bench-lanes`, `xcheck` | the bench runs in Verilator, the bench at 3 and 5 lanes, the four-state reset check in Icarus |
| `make place`, `cts`, `route`, `closure`, `finish` | flow stages into `build/nsss/` |
| `make eco1`, `eco2`, `eco3`, `eco-signoff` | revision 2: ECO rounds on revision 1's layout into `build/nsss_eco/`, and its sign-off |
| `make eco-frozen`, `eco-records` | macros and supply grid of each round against revision 1, and the record of each round |
| `make clock_report`, `figures`, `scan_sim`, `hold_report`, `pictures` | own checks and reports of the final layout |
| `make power-sources`, `power-sources-write` | check that both sign-off configurations hold the feed points that the grid stage generates, or copy them in |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlists, SPEF and standalone SDC of both revisions, each read back by a tool |
| `make tables`, `vectors`, `model-check` | regenerate the ROM package and the vectors, check the model |

`.ci/run` installs what it needs and calls `make ci`. Runs and their records
are in `runs/`, the ECO's notes and round records in `eco/` and
`runs/eco/`.
