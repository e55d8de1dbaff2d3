Revision 3: interrupt on an aborted run, by metal only
======================================================

Revision 3 adds ``CONTROL.ABORT_IRQ_ENABLE`` and the abort term of ``irq``
(interface description, "Interrupt on an aborted run (revision 3)"). It is
built on revision 2's final layout of release 1.1 by rewiring spare cells,
so only wires and vias change. It runs at 868.05 ps, as revision 2, and is
signed off as ``nsss-r3`` (``signoff/nsss_r3.toml``) against its own RTL and
against the netlist that synthesis makes of it.

The files of this folder are the change itself:

.. list-table::
   :header-rows: 1

   * - file
     - what it is
   * - ``nsss_regs.patch``
     - the RTL change, applied by ``make r3-sources`` to a copy of
       ``rtl/nsss_regs.sv`` in ``build/nsss_r3/src/rtl/``
   * - ``nsss_tb.patch``
     - revision 3's bench, applied the same way to a copy of
       ``tb/nsss_tb.sv``
   * - ``registers.txt``
     - the registers whose next state the change alters, as the synthesized
       netlist names them

Running it
----------

``make r3`` needs revision 2's final layout in ``build/nsss_eco/`` and the
spare list of revision 1 in ``build/nsss/``. It runs these stages, each with
its log in ``build/nsss_r3/``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - synthesis of revision 3's RTL
     - ``flow/synth.tcl``
     - ``1_synth.v``, the reference for equivalence
   * - cones of the changed registers
     - ``flow/metal_patch.py cones``
     - ``patch.v``, ``patch.json``
   * - mapping onto the spare masters
     - ``flow/metal_map.tcl``
     - ``patch_mapped.v``
   * - edit of revision 2's database
     - ``flow/metal_patch.py instructions``, ``flow/metal_edit.tcl``
     - ``r3_patch.odb``, ``metal_nets.txt``, ``edit_record.txt``,
       ``scan_chains.txt``
   * - route of the nets of the change
     - ``flow/metal_route.tcl``, ``scripts/metal_def.py``
     - ``metal_route.odb``, ``metal_route.def``
   * - final views and GDS
     - ``flow/finish.tcl``
     - ``6_final.*``

``make r3-signoff`` signs it off, and ``make r3-own-checks`` runs the clock
report, the figures, the scan shift simulation with the renamed chains, the
macro and grid comparison with revision 2 and the four-state reset check of
revision 3's RTL. ``make bench-r3`` runs revision 3's bench, and ``make
r3-mutants`` the hand mutants of its new logic. ``make signoff`` runs all of
it after revision 2.

The patch
---------

For each register of ``registers.txt``, ``flow/metal_patch.py`` reads the
D cone in revision 3's netlist and in revision 2's, back to registers,
SRAMs and ports. A register that revision 2 has keeps its D net, and its
new D is that net XOR (new cone XOR old cone). Mapping collapses the two
cones, so only their difference is built. A register that revision 2 lacks
gets its whole cone. ``flow/metal_map.tcl`` maps the result with ABC onto
the masters that the spare clusters hold, every other cell barred.

``flow/metal_edit.tcl`` then puts the new register on the spare flip-flop
of ``axi_clk`` nearest the changed registers and renames it, and each gate
on the nearest free spare of its master. A spare keeps its clock,
``scan_en`` and chain, and only the pins that the patch names are moved off
its tie net. Where the patch needs a net of revision 2, the edit may take
any copy of it that a chain of buffers drives, and takes the one with a pin
nearest the spare, leaving out copies that revision 2 wires on M5 or above.

Route of the nets of the change
-------------------------------

The ECO rounds' incremental route cannot be used here. The detailed router
then also moves neighbours and the clock trunks, whatever their wire type
or ``dont_touch`` flag, and on this block it takes about 29 GB.
``flow/metal_route.tcl`` therefore routes in a scratch session that reads a
DEF in which every other net is held:

#. It removes the old wires of every net of the change and writes the
   patched layout as ``metal_input.def``.
#. ``scripts/metal_def.py hold`` writes ``metal_scratch.def``. A held net
   of the default rule with a wire within 5 um of the pins of a net of the
   change keeps its wiring, marked FIXED, which the router checks every
   rule against and never rips up. Every other held net becomes special
   wiring with exactly its shapes. The router checks no corner spacing
   against special wiring (run r17 left 26 such violations), and its memory
   grows with every FIXED net, hence the split: with all nets FIXED a trial
   passed 29 GB and was stopped by the host, and with the 12,649 nets near
   the change of run r18 it peaked at 17.7 GB. Port nets are held as
   special wiring too, since the router stops (DRT-0415) on a routed net
   whose port pin lies above its top layer instead of leaving the net
   alone. Special wiring carries no spacing rule, so the held wires of a
   net with a non-default rule (the clock tree's double spacing) are
   widened by the rule's extra spacing in this DEF only.
#. The scratch session reads that DEF, not the database (the tool notes
   record a crash when nets are made special in a database read from
   ``.odb``), and runs ``global_route`` and ``detailed_route`` with the
   signal layers set to M2 to M4. The violations that the router reports
   count only where they name a net of the change.
#. ``scripts/metal_def.py splice`` fails if any held net's wiring in the
   router's result differs from the scratch DEF, then writes the routed
   nets' wiring alone, which is read into a second database and appended
   net by net to the patched database. The result therefore keeps what a
   DEF does not carry (block properties, ``dont_touch`` flags, non-default
   rules). The stage fails unless the result's own DEF is byte for byte the
   spliced DEF, and on any antenna violation of the new wires.
#. ``flow/metal_drc.tcl`` checks the result as a routed block
   (``drt::check_drc``) in the box of the change's wiring widened by 1 um,
   and the base layout in the same box, in two sessions side by side. A
   violation that only the result shows fails the attempt and is written to
   the route's report, from which ``flow/metal_patch.py blocked`` picks the
   spares that the next edit leaves out. The router's own check in the
   scratch session had missed a corner-spacing violation on M4 against a
   FIXED wire (run r28, between ``_080737_`` and ``_079698_``). On run
   r28's revision 3 this check found that violation as the only new one, 69
   markers against the base's 68, in 52 s at 4 threads.

A trial on release 1.0's layout, with the two inputs of ten gates of the
register file swapped (20 nets), routed them on M2 to M4 with no router
violation in 153 s and under 3 GB. Only those 20 nets differed from the
base, no cell or fill cell moved, and M5 to M7 were unchanged. A net that
the base wires on M5 cannot be routed anew below M5 without changing M5,
which is why the edit avoids such nets where a buffered copy serves.

A net that only gains a pin could in principle keep its wires and get a
branch. A trial on release 1.0's revision 2 (one NAND2 input moved onto
``_080044_``, which the base wires up to M5) showed that the router leaves
such a net as it is: all 79 of its old segments came back and none was
added, so the new pin stayed open, and neither ``design_is_routed`` nor the
antenna check noticed. Every net of the change is therefore routed anew.

Comparison with revision 2
--------------------------

``make r3-record`` compares revision 3's final DEF with revision 2's
(``scripts/metal_def.py compare``) and writes the record only if the
comparison passes. It expects exactly the differences below and fails on
any other, including any change to cells, fill, pins, special nets, rows
or the base's via definitions.

.. list-table::
   :header-rows: 1

   * - difference
     - what the comparison expects
   * - new nets
     - each is a net of the change (``metal_nets.txt``) and has wiring
   * - nets of revision 2 in the change
     - each has other wiring than in revision 2
   * - renamed register
     - the spare flip-flop that the edit record names keeps its master and
       place under the register's name, and the nets that only reach its
       pins keep their wiring
   * - frozen layers
     - only the nets that sign-off's ``[frozen]`` table excepts, and only on
       M5 and V4, which ``make r3-record`` passes as ``--except-layers``

On r19's layout it reports 35 nets rewired, 36 new nets, ``spare_c61_sdfh``
renamed with two nets of its pins (the clock leaf
``clknet_leaf_31_axi_clk_regs`` and the scan enable net ``net13106``), and
``_079598_`` and ``_079599_`` each without one short M5 segment and its two
VIA45 vias. ``make r3-selftest`` checks that the comparison passes the
result and fails on ten bad copies of it (among them a new net without
wiring, a wire moved on a net of the renamed register, the register moved,
an excepted net with a wire on M6 and a net of the change with a wire on
M5) and with ``_079598_`` left out of the exceptions.

On the base of release 1.3 (run r28) the edit takes the spare flip-flop
of cluster 6, ``spare_c6_sdfh``, and 37 spare gates, and the comparison
reports 39 nets rewired, 37 new nets, three nets of the renamed register's
pins, and two excepted nets (``_080729_`` and ``_081125_``) that lose one
M5 segment and two VIA45 vias each. The mask set therefore stays at M1 to
M5 with V1 to V4.

Status
------

Revision 3 was signed off in release 1.2 (run r25, commit 77a5e84,
``runs/r25_r3_record.txt``) and in release 1.1 (run r19, commit d9b70b7,
``runs/r19_r3_record.txt``), each time with every own check passing.

On release 1.3 it is not signed off. Its only build, in run r28 on an
earlier register file, routed clean at the second attempt and passed the
comparison and the frozen check with the names above (commit 65cc697).
Its sign-off failed on the record and on one corner-spacing violation on
M4 between ``_080737_``, a net of the change, and ``_079698_``, which the
scratch DEF held as FIXED wiring. The router's own check missed it, and
the check against the base layout above was added for it. The record is
``runs/r28_r3_record.txt``. Revision 3 of the present RTL has not
finished: in run r32 its synthesis, patch and first route attempt were
running when the run was stopped (``runs/r32_release13_partial.rst``).
Run r33 synthesized revision 3's RTL and did not reach the patch
(``runs/r33_release13_partial.rst``).
