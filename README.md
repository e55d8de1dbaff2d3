# NSSS detector

The NSSS detector is the cell-identity and frame-position search of a handset
modem's satellite NB-IoT receiver. It takes the NSSS subframe from the
capture buffer once per occurrence, runs a 128-point FFT over its last 11
symbols, correlates the 132 resource elements against all 504 cell
identities, 4 frame positions and 4 Doppler bins, adds the energies over up
to 64 occurrences in eight SRAM banks, and reports the best four hypotheses
on an AXI4-Stream with an interrupt. It is one flat level, `nsss`, on ASAP7:
about 87,000 cells and 12 SRAMs, with `core_clk` at 1105.92 MHz and
`axi_clk` at half of it.

![routed layout, M3 to M7](runs/layout_routed.png)

Revision 1, at 1105.92 MHz, is laid out from RTL to GDS with the committed
flow and passes every sign-off check but one (run r07, flow of commit
c432ffa, RTL of 58199e6). The one open item is the locked throughput goal,
which is the four-lane budget while the design has three lanes (see below),
so the design is **not signed off**. Revision 2, the ECO to 1152 MHz, meets
timing after two rounds of Vt swaps on that layout (17 instances), but has
had a whole sign-off run only after its first round (`eco/README.rst`).

## Targets and results

Figures are from run r07 (`runs/r07_closure_signoff.rst`) and its whole
sign-off run (`runs/signoff.csv`) unless the table says otherwise. Every
figure that touches an SRAM rests on its typical-only view, so it is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` setup at SS, OCV, extracted | 904.22 ps | +19.7 ps | `signoff` slack |
| hold at SS, TT and FF, both modes | no violation | +4.8 ps worst (FF); shift mode +4.8 ps | `signoff` slack |
| setup at the ECO period | 868.06 ps | -16.5 ps on 10 endpoints on revision 1; +0.9 ps after ECO round 2 (17 instances) | `make figures`; `signoff --only` on revision 2 (r08) |
| slew, capacitance | Liberty's limits | no pin over | `signoff` electrical |
| throughput per occurrence | ceil(504 / lanes) x 140 = 23,520 at 3 lanes | 22,923 cycles | bench `workload` |
| size | about 50,000 cells, estimate until trial synthesis | 87,140 cells at 3 lanes | `signoff` size |
| outline | 3:2 at 54% | 225.13 x 150.12 um core, 57.6% routed | `make figures` |
| SLVT share | at most 25% | 14.6% (13,966 cells) | `make figures` |
| static IR drop | under 3% per rail | passes | `signoff` ir |
| port-register skew | 5% of the period | 19.8 ps worst at SS (limit 45.2 ps) | `signoff` clocks, `scripts/clock_report.tcl` |
| skew between the clocks | 30 ps (the project's own limit) | 1.8 ps at SS, 1.7 ps at FF | `scripts/clock_report.tcl` |
| clock slew | 60 ps at TT | 42.6 ps at register clock pins; 66.6 ps at one tree buffer input | `signoff` clocks; `scripts/clock_report.tcl` (open) |
| DRC, LVS | no error beyond a stock block's | both pass | `signoff` drc, lvs |
| power on the workload | | 112.39 mW | `signoff` power |

The design is flat, so there is no timing across a hierarchy to check.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review record (`doc/design_review.rst`), the bit-exact model and vectors,
the RTL of every unit at full size, the self-checking testbench (twelve
runs, all passing on the RTL and on both netlists), the constraints of both
modes, and the flow from RTL to GDS with its closure stage on the routed
database. At sign-off every check passes except the goal below: among them
rtl, equiv, gatesim, mutants (26 of 30), coverage, setup and hold in both
modes at every corner, slew, LVS, DRC, the power grid and IR drop. The
project's own scan shift simulation, four-state reset check, SLVT share and
skew checks pass.

Open, each listed in `signoff/pending` with its figure:

- The locked throughput goal of 17,640 cycles is the four-lane budget. The
  requirements accept 3 to 5 lanes, and trial synthesis set three
  (23,520 cycles); the design takes 22,923.
- The project's own clock report applies the 60 ps clock-slew limit to
  every pin of the trees, and one leaf buffer's input reads 66.6 ps at TT.
  Sign-off, which judges the register clock pins, reads at most 42.6 ps.
- Revision 2, the ECO to 1152 MHz (`runs/r08_eco_round1.rst`). Round 1
  swapped 16 cells to SLVT and routed their nets again. Its sign-off passed
  lvs, parasitics, frozen, electrical, routing, drc and gatesim, and missed
  setup at 868.06 ps by 2.0 ps on one endpoint (power, ir and rtl were not
  run). Round 2 swapped one more cell. `signoff run --only
  slack,parasitics,lvs,frozen,electrical,equiv` on it passed all six
  (setup +0.85 ps, hold +4.9 ps); a whole run of revision 2 after round 2
  has not been made.

## RTL freeze

The RTL is frozen at commit 58199e6, the RTL of every run from r02 on. From
here an RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and their failing self-test, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs in Verilator |
| `make bench-lanes` | the bench at 3 and 5 lanes |
| `make xcheck` | four-state reset check in Icarus |
| `make place`, `cts`, `route`, `closure`, `finish` | flow stages into `build/nsss/` |
| `make eco1`, `eco2`, `eco-signoff` | revision 2: ECO rounds on revision 1's layout into `build/nsss_eco/`, and its sign-off |
| `make signoff` | every stage to GDS, the sign-off command, the own checks, then ECO rounds 1 and 2 and their sign-off |
| `make tables`, `vectors`, `model-check` | regenerate the ROM package and the vectors, check the model |

`.ci/run` installs what it needs and calls `make ci`. Runs and their records
are in `runs/`.
