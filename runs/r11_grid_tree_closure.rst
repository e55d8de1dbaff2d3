r11: new grid, leaf span and closure clock repairs, revision 1 only
===================================================================

``make signoff NUM_THREADS=10`` on a clone of commit 2ce561b beside the
project, with an empty build folder. The run was stopped after revision 1's
sign-off (``signoff run signoff/nsss.toml --record`` ran to its end; the own
checks and the ECO did not run), since its tree had a fault that the next
commit mends. Its figures are not in ``runs/signoff.csv``.

What the commit changed against r10 (59aa206)
---------------------------------------------

- Grid: M7 straps of each net every 10.24 um (before: 20.48 um), and M5 and
  M6 straps every 1.08 um over the two FFT SRAMs. The top's M8 straps are
  still assumed every 20.48 um, so the feed points double with the M7
  straps. The sign-off configurations' feed points now come from the grid
  stage (``make power-sources``).
- Tree: leaf clusters of at most 25 um.
- Closure stage: tree buffers sized up where their loads read over 55 ps on
  the extracted layout, and useful skew for registers that miss 868.05 ps
  (``flow/clock_closure.tcl``).

The grid was chosen by trials on r10's revision-2 layout: its signal wires
removed, the grid rebuilt by ``pdngen`` and sign-off's own drop script run
again with the feed points of each grid.

.. list-table::
   :header-rows: 1

   * - grid trial on r10's revision 2 (115.3 mW)
     - worst VDD drop
   * - r10's grid (M7 0.544 um every 20.48 um)
     - 21.3 mV (3.05%, as sign-off read)
   * - finer M5/M6 over the FFT SRAMs
     - 20.8 mV
   * - M7 1.632 um wide
     - 18.1 mV (breaks the deck's M7.W.2, at most 640 nm)
   * - M7 every 10.24 um
     - 16.2 mV
   * - M7 every 10.24 um and finer M5/M6 over the FFT SRAMs (chosen)
     - 15.0 mV (2.14%)

Sign-off of revision 1
----------------------

::

   PASS  grid         7 of 7 items passed, 72 s
   FAIL  slack        34 of 36 items passed, 205 s
           fail hold/func/FF: -0.003302 ns (at least 0), u_re_buffer.u_sram_1.rdata[9]$_DFFE_PP_/QN to u_re_buffer.read_source[1]$_DFF_P_/SI; 2 of 24161 endpoints miss, by 0.005377 ns in all
           fail hold/shift/FF: -0.003302 ns (at least 0), u_re_buffer.u_sram_1.rdata[9]$_DFFE_PP_/QN to u_re_buffer.read_source[1]$_DFF_P_/SI; 2 of 24169 endpoints miss, by 0.005377 ns in all
   FAIL  clocks       14 of 16 items passed, 473 s
           fail slew/func/TT: 77.469 ps (at most 60), u_re_buffer.occ_ready$_SDFF_PP0_/CLK; 23 of 11709 pins over
           fail slew/shift/TT: 77.469 ps (at most 60), u_re_buffer.occ_ready$_SDFF_PP0_/CLK; 23 of 11709 pins over
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 1611 s
   SIGNOFF FAIL nsss (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r10
     - r11
   * - setup WNS at SS, 904.22 ps
     - +17.6 ps
     - +22.9 ps
   * - hold WNS at FF
     - +4.8 ps
     - -3.3 ps (2 SI pins)
   * - register clock slew at TT
     - 52.1 ps
     - 77.5 ps (23 pins over 60 ps)
   * - static drop, VDD
     - 20.6 mV (2.94%)
     - 14.4 mV (2.06%)
   * - static drop, VSS
     - 19.6 mV (2.80%)
     - 10.8 mV (1.54%)
   * - power on the workload (TT)
     - 111.57 mW
     - 104.91 mW (clock power 7.5 mW)
   * - placed cells
     - 90,361
     - 88,722
   * - M7 signal wire
     -
     - 1,444 um

The grid is clean in DRC and LVS and takes the drop on VDD from 2.94% to
2.06% at 1105.92 MHz.

Findings
--------

1. **Leaf span alone made the tree worse.** Given a span limit only, the
   tree builder gave up its own cluster search and took clusters of up to
   30 sinks (325 register clusters against 853 in r10). The placement estimate read only
   2 buffers over 50 ps, but on global-route parasitics 29 read over 55 ps,
   up to 86 ps, and the closure stage sized up 25 of them on the extracted
   layout; buffers already at BUFx24 could go no further, and 23 register
   clock pins stayed over 60 ps at TT. A probe on global-route parasitics
   (``global_route`` then ``estimate_parasitics -global_routing`` on the
   tree-stage database) matches the routed figures: r10's worst leaf read
   61.4 ps there and 63.8 ps routed. With both limits (10 sinks, 25 um) on
   r11's placement, 2 buffers read over 55 ps, up to 58.9 ps (commit
   1af4cd5).
2. **Hold after the closure's clock changes.** The closure's hold repair
   aimed at 1 ps on the estimate, but its resized tree buffers and the new
   skew buffers are routed again, and two SI pins read -3.3 ps at FF.
   The closure round now aims at 5 ps (commit f9ef1a3).
3. **Useful skew** delayed 15 of 52 registers that missed 868.05 ps on the
   extracted layout before the round; the rest were port registers or had no
   hold room. Its effect on revision 2 was not measured, since the run
   stopped before the ECO.
