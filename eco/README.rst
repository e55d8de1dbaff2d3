Timing ECO to 1152 MHz
======================

Revision 2 of ``nsss`` is revision 1 with its clocks raised to 1152 MHz by
a timing ECO on the routed layout. Function, outline, pins, macros, power
grid and clock tree are those of revision 1. Both revisions ship, so the ECO
never writes into ``build/nsss``. It starts from ``build/nsss/6_final.odb``
and works in ``build/nsss_eco``.

Clocks and budgets
------------------

``constraints/func.sdc`` takes ``core_clk`` from ``::core_clk_period`` and
makes ``axi_clk`` twice as long. Every port budget keeps its share of the
period, and scan shift stays at 10 ns.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - ``core_clk`` period
     - 904.22 ps
     - 868.05 ps
   * - ``axi_clk`` period
     - 1,808.44 ps
     - 1,736.10 ps
   * - ``s_axis_*`` (65% of ``core_clk``)
     - 587.8 ps
     - 564.3 ps
   * - ``s_axil_*`` (40% of ``axi_clk``)
     - 723.4 ps
     - 694.5 ps
   * - ``m_axis_*``, ``irq`` (45% of ``axi_clk``)
     - 813.8 ps
     - 781.3 ps
   * - setup uncertainty, ``core_clk`` / ``axi_clk``
     - 27.2 / 54.3 ps
     - 27.2 / 54.3 ps (see below)

The period of 1152 MHz is 868.0556 ps. We round it down to 868.05 ps, so
that the clock is never slower than 1152 MHz. The SDC doubles it for
``axi_clk``, which gives 1,736.10 ps, and
``designs/nsss_eco.json`` states that figure so that sign-off's target
check holds.

The locked limits ask for revision 1's setup uncertainty at any period, and
3% of 868.05 ps would be only 26.1 ps. ``constraints/func.sdc`` therefore
takes 3% of the period but never less than 27.2 ps on ``core_clk`` and
54.3 ps on ``axi_clk``, and the flow and every round repair against those
figures.

Rules
-----

A round may resize cells, swap them between LVT and SLVT, add buffers and
move cells. It removes no cell and clones or pin-swaps none. Over all rounds
together at most 4% of revision 1's standard cells may be touched, each
counted once, and SLVT cells stay at or below 25% of the standard cells.
Fill, taps and macros are not standard cells here, which is also how
sign-off counts ``placed_cells``. There are at most three rounds.

Running a round
---------------

Each round is one make target:

.. code-block:: sh

   make eco1 NUM_THREADS=6     # build/nsss/6_final.odb -> build/nsss_eco/eco1.odb
   make eco-signoff            # sign-off of build/nsss_eco/6_final.*
   make eco2 NUM_THREADS=6     # eco1.odb -> eco2.odb, only if round 1 fell short

A round has three stages, each with its log in ``build/nsss_eco``:
``flow/eco.tcl`` makes the changes (``ecoN.log``), then extracts the new
layout and reports its timing in a session of its own (``ecoN_timing.log``),
and ``flow/finish.tcl`` fills, connects the supplies and writes
``6_final.odb``, ``.def``, ``.v`` and ``.gds``. Running a round again
deletes the later rounds, so that the count since revision 1 stays correct.
Note that the targets never remake revision 1, even when its sources are
newer.

In ``flow/eco.tcl`` a round:

#. reads the input and sign-off's parasitics of it (``SS.spef`` and
   ``FF.spef`` from ``build/signoff/nsss`` for round 1, from
   ``build/signoff/nsss_eco`` after that) when both are newer than the
   input, or else extracts them in a separate session,
#. reads the SDC at 868.05 ps and reports setup and hold at SS and FF,
#. removes the fill and opens an incremental global route,
#. repairs setup with Vt swaps alone, and with the moves in
   ``ECO_SETUP_MOVES`` (default ``vt_swap,sizeup``) only if that falls
   short (in a round after the first, buffering too),
#. repairs hold by swapping SLVT cells on short paths back to LVT where
   setup allows, and inserts hold buffers only where that falls short,
#. (closure rounds of revision 1 only) repairs slew and capacitance first,
   with a 10% margin, and skips the setup repair and the 4% count,
#. fails if the running count passes 4% or SLVT passes 25%,
#. if any cell was resized or added, legalizes those cells with every other
   cell locked, then destroys the wires of the nets of every changed cell,
   swapped ones included, and routes them again; when
   the router stops with DRT-1231 on a pin without an access point, the
   wires of that pin's net are destroyed too and the router runs again, up
   to five times, and
#. writes ``ecoN.odb`` and ``ecoN_changes.txt``.

A Vt swap keeps the cell's footprint and pins in ASAP7, so a swapped cell
is not moved. Its nets are still routed again: a round of swaps alone that
kept their wires left 41 nets open at sign-off (run r08).

Two tool traps shape the script. ``extract_parasitics`` rewrites the wires
it reads, and a database written after it held thousands of shorts and
spacing violations, so extraction never runs in the session that writes the
layout. The detailed router keeps the wires of untouched nets during its
first three passes, but it still takes about 29 GB on this design, so a
round must not run beside another detailed route.

The record
----------

``build/nsss_eco/ecoN_changes.txt`` holds the round's figures and one line
for each instance it touched:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``standard_cells``
     - revision 1's standard cells, the base of the 4%
   * - ``changed``
     - instances touched in this round
   * - ``swapped``, ``resized``, ``added``, ``moved``
     - the same, by kind
   * - ``total``
     - instances touched since revision 1, and their share
   * - ``slvt``
     - SLVT cells after the round, and their share
   * - ``router_violations``
     - what the detailed router left (0 when nothing was rerouted)
   * - ``before ...``, ``after ...``
     - setup and hold at SS and FF, before the round and on the new layout
   * - ``instance NAME KIND OLD NEW``
     - one touched instance, with its cell before and after

``make eco-records`` turns each of these into ``ecoN_record.txt``, a short
text with the counts by kind, the running count against the 4% allowance,
the SLVT share, setup and hold before and after at SS and FF, and the
touched instances. ``make eco-records RECORD_DIR=runs/eco`` writes the
copies that are committed.

The layout outside the rounds' reach
------------------------------------

Sign-off's ``[frozen]`` table does not hold the macros or the power grid,
and freezing placement would forbid the moves a round may make. ``make
eco-frozen`` therefore compares every round's database, and the final one,
with revision 1: each macro's master, location, orientation and status, and
every special wire and via of ``VDD`` and ``VSS``. It fails on any
difference, and ``make eco-frozen-selftest`` shows it failing on a copy with
one macro moved by three sites.

Sign-off
--------

``signoff/nsss_eco.toml`` judges ``build/nsss_eco`` against the same locked
limits as revision 1, with the functional SDC at 868.05 ps. It proves the
final netlist equal to ``build/nsss/1_synth.v``, and its ``[frozen]`` table
compares the layout with ``build/nsss/6_final.odb`` for ports, logic, clock
tree, pins, pin order and outline. The power sources are revision 1's feed
points, and ``make power-sources`` checks that both configurations hold the
ones that the grid stage generates. Sign-off's
``frozen`` figures (``cells_resized``, ``cells_added``, ``cells_moved``)
count a resized cell that also moved twice, so the round's record is the
count that the 4% is held to.

Status
------

Revision 2 was signed off in releases 1.0, 1.1 and 1.2 (runs r15, r19 and
r25). In r25 both rounds changed no instance, since revision 1 already kept
the 5 ps reserve at 868.05 ps. ``runs/eco/`` holds the round records of
r12, which ``make eco-records`` accepts.

On release 1.3 revision 2 is not signed off. In run r28, on an earlier
register file, the rounds changed 8 instances (6 resized, 2 added), and
its sign-off missed the hold reserve (+0.65 ps at FF) because the
delay-cell step stopped on STA-2204 (mended in 072d053). In run r32, on
the present RTL, round 1 resized one cell and added three delay cells,
round 2 changed none, and revision 2's sign-off had not begun when the run
was stopped (``runs/r32_release13_partial.rst``). Run r33 built revision
1 again, figure for figure, and did not reach the rounds
(``runs/r33_release13_partial.rst``).
