r08: ECO round 1 to 1152 MHz on revision 1 of run r07
=======================================================

``make eco1`` on ``build/nsss/6_final.odb`` of run r07, with sign-off's
parasitics of that layout, then ``make eco-signoff``
(``signoff/nsss_eco.toml``). The round repairs against 868.06 ps with the
setup uncertainty of 27.2 ps (``core_clk``) and 54.3 ps (``axi_clk``).

Before the round, at 868.06 ps: setup WNS -16.5 ps and TNS -75.1 ps at SS
on 10 endpoints, all in the lanes' first partial-product stages, and hold
+4.8 ps at FF. Vt swaps alone closed setup: 16 cells from LVT to SLVT, 0.02%
of revision 1's 95,531 standard cells, with SLVT at 14.64%. No cell was
resized, added or moved.

First try: swaps without routing
--------------------------------

The round script then left every wire as it was, since an SLVT cell has
the same LEF pins as its LVT twin (compared for all seven masters). Its own
extraction read setup +2.7 ps at SS and hold +4.7 ps at FF. Sign-off of that
layout passed slack (36 of 36), equiv, frozen and electrical, but failed
on wiring::

   FAIL  parasitics   0 of 3 items passed, 208 s
         fail SS: 41 of 95341 loaded nets have no or partial parasitics (unrouted or open?): net13186, _012069_, net12540, net12535, _018069_ and 36 more
   FAIL  lvs          6 of 7 items passed, 432 s
         fail opens: 41 of 95347 nets open: net12707 (g_lane[0].u_lane._7870_/A on M1 at 85.617 110.025 um does not reach g_lane[0].u_lane._7663_/A), ...

The open nets are those of the swapped cells (``net12707`` is driven by
``place12724``, one of them). The script had opened an incremental global
route before the repair and, with nothing to route, never closed it, and the
swapped cells' nets lost part of their wiring on the way to the final
database. The exact step was not found. The sign-off run was stopped after
macros, so drc, gatesim, power, ir and rtl did not run on that layout.

Fix: a round now routes the nets of swapped cells again as well, like
those of resized, added and moved cells.

Second try, and round 2
-----------------------

With the swapped cells' 39 nets routed again (29 minutes, no router
violation), sign-off passed parasitics, lvs (7 of 7), frozen, electrical,
routing, drc, gatesim (24 of 24) and mutants, and read setup just short,
where the round's own extraction had read -2.0 ps too. That run was stopped
before power, ir and rtl, to give round 2 the cores::

   FAIL  slack        35 of 36 items passed, 225 s
         fail setup/func/SS: -0.001975 ns (at least 0), g_lane[0].u_lane.sine[0]$_DFF_P_/QN to g_lane[0].u_lane.real_sine[0][18]$_DFF_P_/D; 1 of 24171 endpoints miss, by 0.001975 ns in all

The new wires of the swapped cells cost the path that the swaps had left
at +2.7 ps. Round 2 (``make eco2``, on sign-off's parasitics of round 1)
swapped one more cell and routed its 5 nets again (24 minutes, no router
violation): 17 instances since revision 1, 0.02%, SLVT 14.64%. Its own
extraction read setup +0.9 ps at SS and hold +4.9 ps at FF at 868.06 ps,
with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - at 868.06 ps
     - revision 1
     - round 1
     - round 2
   * - setup WNS at SS
     - -16.5 ps, 10 endpoints
     - -2.0 ps, 1 endpoint (sign-off)
     - +0.9 ps (round's extraction)
   * - hold WNS at FF
     - +4.8 ps
     - +4.7 ps
     - +4.9 ps
   * - instances since revision 1
     -
     - 16
     - 17
The first run of round 2 was killed by the kernel's out-of-memory killer
in detailed routing (30.7 GB), while the round-1 sign-off ran beside it,
and was run again alone.

On the layout of round 2, ``signoff run signoff/nsss_eco.toml --only
slack,parasitics,lvs,frozen,electrical,equiv`` read::

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  electrical   13 of 13 items passed, 219 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  frozen       6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 284 s
   figures: period_ns=0.86806 setup_slack_ns=0.000851 hold_slack_ns=0.004872

The other checks (drc, gatesim, power, ir, rtl and the rest) were not run
on it, and the whole run of revision 2 is the next step.

