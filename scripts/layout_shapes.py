# Shapes of a routed database for the layout pictures, with every standard cell's unit and clock gating
#   PICTURE_ODB=6_final.odb PICTURE_SHAPES=shapes.npz [PICTURE_UNROUTED=1] openroad -python -exit \
#     scripts/layout_shapes.py

import collections
import os
import re
import sys

import numpy
import odb


def fail(message):
    sys.exit(f"layout_shapes: {message}")


odb_path = os.environ.get("PICTURE_ODB", "")
shapes_path = os.environ.get("PICTURE_SHAPES", "")
if not odb_path or not shapes_path:
    fail("PICTURE_ODB and PICTURE_SHAPES must both be set")
if not os.path.isfile(odb_path):
    fail(f"{odb_path} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{odb_path} holds no block")
block = chip.getBlock()

# Units by the top instance name
unit_of_top = {
    "u_input": "input",
    "u_fft": "FFT",
    "u_re_buffer": "RE buffers",
    "u_broadcast": "RE broadcast",
    "u_energy": "energy",
    "g_bank": "bank slices",
    "u_peak": "peak",
    "u_regs": "registers",
    "u_control": "control",
}
top_pattern = re.compile(r"(\w+)\\?(?:\[(\d+)\\?\])?\.")


def top_of(name):
    match = top_pattern.match(name)
    if match is None:
        return None, None
    return match.group(1), match.group(2)


lanes = sorted({int(index) for base, index in map(top_of, (inst.getName() for inst in block.getInsts()))
                if base == "g_lane" and index is not None})
if not lanes:
    fail("no instance belongs to a lane (g_lane[N])")
units = ["input", "FFT", "RE buffers", "RE broadcast"] + [f"lane {lane}" for lane in lanes] + \
    ["energy", "bank slices", "peak", "registers", "control"]
unit_index = {name: index for index, name in enumerate(units)}


def named_unit(name):
    base, index = top_of(name)
    if base == "g_lane":
        return unit_index[f"lane {index}"]
    if base in unit_of_top:
        return unit_index[unit_of_top[base]]
    return None


# Cells and macros
# Fill, decap, tap and edge cells are left out of the picture and of the
# votes. A cell without a unit's name that drives a clock net, or sits on
# clock nets alone, is part of a clock tree. A spare flip-flop is any
# flip-flop of a spare cluster (spare_c<N>_...).
left_out = {"CORE_SPACER", "CORE_WELLTAP"}
spare_pattern = re.compile(r"spare_c\d+_")
CLOCK_TREE = -1
members = []
macros = []
cell_boxes = []
cell_units = []
clocked = []
gates = []
spares = []
bank_slices = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in left_out or kind.startswith("ENDCAP"):
        continue
    name = inst.getName()
    box = inst.getBBox()
    nets = []
    on_clock = False
    drives_clock = False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getSigType() == "CLOCK":
            on_clock = True
            drives_clock = drives_clock or iterm.isOutputSignal()
            continue
        nets.append(net.getId())
    unit = named_unit(name)
    if master.isBlock():
        clocked.append((False, len(macros), inst, "clk"))
        macros.append((name, box, unit))
    else:
        if master.getName().startswith(("DFF", "SDF")):
            clocked.append((True, len(cell_boxes), inst, "CLK"))
            if spare_pattern.match(name):
                spares.append((len(cell_boxes), name))
        elif master.getName().startswith("ICG"):
            gates.append((len(cell_boxes), inst))
        if unit is None and (drives_clock or (on_clock and not nets)):
            unit = CLOCK_TREE
        cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        cell_units.append(unit)
        base, index = top_of(name)
        if base == "g_bank":
            bank_slices[int(index)] += 1
    members.append((unit, nets, not master.isBlock(), name))

# Unnamed cells by connectivity
# Each round gives every cell still without a unit the unit held by most of
# its neighbours on signal nets, counting only neighbours that already have
# one. Clock nets do not vote, since they cross every unit.
named = sum(1 for unit in cell_units if unit is not None and unit != CLOCK_TREE)
net_members = collections.defaultdict(list)
for index, (unit, nets, is_cell, name) in enumerate(members):
    for net in nets:
        net_members[net].append(index)
unit_now = [member[0] for member in members]

# Ports vote for the unit that serves their interface. Without them the tie
# cells that drive a constant output port alone would have no unit.
port_units = {"s_axis_": "input", "s_axil_": "registers", "m_axis_": "registers", "irq": "registers"}
for bterm in block.getBTerms():
    net = bterm.getNet()
    for prefix, unit in port_units.items():
        if net is not None and bterm.getName().startswith(prefix):
            net_members[net.getId()].append(len(members))
            members.append((unit_index[unit], [], False, bterm.getName()))
            unit_now.append(unit_index[unit])
open_cells = [index for index, unit in enumerate(unit_now) if unit is None]
rounds = 0
while open_cells:
    found = {}
    for index in open_cells:
        votes = collections.Counter()
        for net in members[index][1]:
            for other in net_members[net]:
                unit = unit_now[other]
                if other != index and unit is not None and unit != CLOCK_TREE:
                    votes[unit] += 1
        if votes:
            found[index] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not found:
        break
    for index, unit in found.items():
        unit_now[index] = unit
    open_cells = [index for index in open_cells if index not in found]
    rounds += 1

cell_units = [unit for unit, member in zip(unit_now, members) if member[2]]
if any(unit is None for unit in cell_units):
    stranded = [members[index][3] for index in open_cells if members[index][2]]
    fail(f"{len(stranded)} cells reach no cell of a unit through signal nets: {' '.join(stranded[:5])}")

# Unit table
counts = collections.Counter(cell_units)
print(f"{len(cell_units)} standard cells, {named} by name, the rest by connectivity in {rounds} rounds")
print(f"{'unit':14s} {'cells':>7s}")
for index, name in enumerate(units):
    print(f"{name:14s} {counts[index]:7d}")
print(f"{'clock tree':14s} {counts[CLOCK_TREE]:7d}")

# Every unit, and every bank slice beside its macro, must have cells
problems = [f"unit {name} has no cells" for index, name in enumerate(units) if counts[index] == 0]
if not macros:
    problems.append("the database holds no macro")
for name, box, unit in macros:
    if unit is None:
        problems.append(f"macro {name} belongs to no unit")
macro_slices = collections.Counter(int(top_of(name)[1]) for name, box, unit in macros
                                   if top_of(name)[0] == "g_bank")
for memory_unit in ("FFT", "RE buffers", "bank slices"):
    if not any(unit == unit_index[memory_unit] for name, box, unit in macros):
        problems.append(f"unit {memory_unit} has no macro")
for slice_index in sorted(set(bank_slices) | set(macro_slices)):
    if macro_slices[slice_index] != 1:
        problems.append(f"bank slice {slice_index} has {macro_slices[slice_index]} macros")
    if bank_slices[slice_index] == 0:
        problems.append(f"bank slice {slice_index} has no cells")
if problems:
    fail("; ".join(problems))

# Clock gating
# Each flip-flop, SRAM and clock gate is traced from its clock pin back
# through the buffers and inverters of the tree, up to a gate's GCLK or a
# clock port. Any other cell on the way stops the pictures, because its sinks
# could be counted on the wrong side. A gate with another gate below it is a
# trunk gate.
clock_ports = ("core_clk", "axi_clk")
tree_cells = ("BUF", "INV", "CKINV")
net_origins = {}


def clock_origin(net, sink):
    path = []
    while net.getId() not in net_origins:
        if net.getId() in path:
            fail(f"the clock of {sink} runs in a loop through net {net.getName()}")
        path.append(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) > 1:
            fail(f"the clock of {sink} is net {net.getName()}, which has {len(drivers)} drivers")
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName() in clock_ports]
            if not ports:
                fail(f"the clock of {sink} is net {net.getName()}, which no clock port or cell drives")
            net_origins[net.getId()] = (False, ports[0])
            break
        driver = drivers[0].getInst()
        master_name = driver.getMaster().getName()
        if master_name.startswith("ICG"):
            net_origins[net.getId()] = (True, driver.getName())
            break
        inputs = [iterm.getNet() for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if not master_name.startswith(tree_cells) or len(inputs) != 1:
            fail(f"the clock of {sink} passes through {driver.getName()} ({master_name})")
        net = inputs[0]
    origin = net_origins[net.getId()]
    for net_id in path:
        net_origins[net_id] = origin
    return origin


OTHER, GATED, UNGATED, GATE, TRUNK = 0, 1, 2, 3, 4
cell_gating = [OTHER] * len(cell_boxes)
macro_gating = [OTHER] * len(macros)
sinks = collections.Counter()
sink_origins = {}
for is_cell, index, inst, pin in clocked:
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()} has no clock net on pin {pin}")
    gated, origin = clock_origin(iterm.getNet(), inst.getName())
    if is_cell:
        cell_gating[index] = GATED if gated else UNGATED
        sink_origins[index] = origin
    else:
        macro_gating[index] = GATED if gated else UNGATED
    sinks[(origin, is_cell)] += 1

if not gates:
    fail("the database has no clock gate (ICG)")
gate_parents = {}
for index, inst in gates:
    iterm = inst.findITerm("CLK")
    if iterm is None or iterm.getNet() is None:
        fail(f"clock gate {inst.getName()} has no clock net on pin CLK")
    gate_parents[inst.getName()] = clock_origin(iterm.getNet(), inst.getName())[1]
below = collections.Counter(gate_parents.values())
for index, inst in gates:
    cell_gating[index] = TRUNK if below[inst.getName()] else GATE

# Gate table
idle = [name for name in gate_parents if sinks[(name, True)] + sinks[(name, False)] + below[name] == 0]
if idle:
    fail(f"{len(idle)} of {len(gates)} clock gates drive no flip-flop or SRAM, nor another gate: "
         f"{' '.join(sorted(idle)[:5])}")
trunks = sorted(name for name in gate_parents if below[name])


def clock_rows(parent, depth):
    # Each clock with the gates below it, indented by level
    for name in sorted(name for name, origin in gate_parents.items() if origin == parent):
        yield name, depth
        yield from clock_rows(name, depth + 1)


def plain(name):
    return name.replace("\\", "")


print(f"{'clock':44s} {'flip-flops':>10s} {'SRAMs':>6s} {'gates':>6s}")
for port in clock_ports:
    for name, depth in [(port, 0)] + list(clock_rows(port, 1)):
        label = "  " * depth + plain(name)
        print(f"{label:44s} {sinks[(name, True)]:10d} {sinks[(name, False)]:6d} {below[name]:6d}")
print(f"{cell_gating.count(GATED)} flip-flops and {macro_gating.count(GATED)} SRAMs behind {len(gates)} clock gates "
      f"({len(trunks)} trunk), {cell_gating.count(UNGATED)} flip-flops and {macro_gating.count(UNGATED)} SRAMs ungated")
if trunks:
    print(f"Trunk gates: {' '.join(plain(name) for name in trunks)}")

# Spare flip-flops by branch, the clock ports' own first
spare_origins = collections.Counter(sink_origins[index] for index, name in spares)
spare_ungated = sum(spare_origins[port] for port in clock_ports)
spare_gates = sorted(origin for origin in spare_origins if origin not in clock_ports)
print(f"{len(spares)} spare flip-flops, {spare_ungated} ungated and {len(spares) - spare_ungated} behind "
      f"{len(spare_gates)} gates")
for origin in [port for port in clock_ports if spare_origins[port]] + spare_gates:
    label = f"{origin} (ungated)" if origin in clock_ports else plain(origin)
    print(f"  {label:42s} {spare_origins[origin]:4d}")

# Signal wires, M2 to M7
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
wire_boxes = []
wire_layers = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in signal_layers:
                wire_boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                wire_layers.append(signal_layers.index(layer))
# A database before routing is let through on request, for the placement
# and gating pictures alone
routed = len(wire_boxes) > 0
if not routed and os.environ.get("PICTURE_UNROUTED") != "1":
    fail("the database has no routed signal wire")

# Power grid: rails and straps of VDD and VSS
power_boxes = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"the database has no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                power_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not power_boxes:
    fail("the database has no power grid")
print(f"{len(wire_boxes)} signal wire shapes, {len(power_boxes)} power grid shapes")


def box_array(boxes):
    return numpy.array(boxes, dtype=numpy.int32).reshape(-1, 4)


die = block.getDieArea()
core = block.getCoreArea()
numpy.savez_compressed(
    shapes_path,
    source=odb_path,
    dbu=block.getDbUnitsPerMicron(),
    die=box_array([(die.xMin(), die.yMin(), die.xMax(), die.yMax())]),
    core=box_array([(core.xMin(), core.yMin(), core.xMax(), core.yMax())]),
    units=numpy.array(units),
    cell_boxes=box_array(cell_boxes),
    cell_units=numpy.array(cell_units, dtype=numpy.int16),
    cell_gating=numpy.array(cell_gating, dtype=numpy.int8),
    cell_spare=numpy.isin(numpy.arange(len(cell_boxes)), [index for index, name in spares]),
    macro_names=numpy.array([name.replace("\\", "") for name, box, unit in macros]),
    macro_boxes=box_array([(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for name, box, unit in macros]),
    macro_gating=numpy.array(macro_gating, dtype=numpy.int8),
    routed=routed,
    signal_layers=numpy.array(signal_layers),
    wire_boxes=box_array(wire_boxes),
    wire_layers=numpy.array(wire_layers, dtype=numpy.int8),
    power_boxes=box_array(power_boxes),
)
print(f"Wrote {shapes_path}")
