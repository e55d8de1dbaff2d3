#!/usr/bin/env python3
"""DEF steps of the metal-only route: hold every other net as special wiring, splice the routed nets
back, and compare the result with the base."""

import argparse
import collections
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPECIAL_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"}


def fail(message):
    sys.exit(f"metal_def: {message}")


def read_names(path):
    with open(path) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    return names


def lef_rules(path, dbu):
    """Default width and spacing of each routing layer, in DEF units."""
    text = open(path).read()
    widths = {}
    spacings = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*TYPE ROUTING\b", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([0-9.]+) ;", body, re.M)
        if width:
            widths[match.group(1)] = round(float(width.group(1)) * dbu)
        if spacing:
            spacings[match.group(1)] = round(float(spacing.group(1)) * dbu)
    if not widths:
        fail(f"{path} has no routing layer with a width")
    return widths, spacings


class Def:
    """A DEF as header lines, sections of entries, and the lines between them."""

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        self.dbu = None
        with open(path) as handle:
            lines = handle.readlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            match = re.match(r"^(VIAS|NONDEFAULTRULES|NETS|SPECIALNETS|COMPONENTS|PINS) (\d+) ;", line)
            if not match:
                units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if units:
                    self.dbu = int(units.group(1))
                self.parts.append(line)
                index += 1
                continue
            name = match.group(1)
            entries, index = self._entries(lines, index + 1, name, path)
            if len(entries) != int(match.group(2)):
                fail(f"{path}: {name} says {match.group(2)} entries and holds {len(entries)}")
            self.sections[name] = entries
            self.parts.append(name)
        if self.dbu is None:
            fail(f"{path} has no UNITS line")

    @staticmethod
    def _entries(lines, index, name, path):
        entries = []
        current = []
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.startswith(f"END {name}"):
                if current:
                    fail(f"{path}: {name} ends inside an entry")
                return entries, index
            current.append(line)
            if line.rstrip().endswith(";"):
                entries.append("".join(current))
                current = []
        fail(f"{path}: {name} has no end")

    @staticmethod
    def entry_name(entry):
        return entry.split(None, 2)[1]

    def entry_map(self, section):
        return {self.entry_name(entry): entry for entry in self.sections.get(section, [])}

    def write(self, path):
        with open(path, "w") as handle:
            for part in self.parts:
                if part in self.sections:
                    entries = self.sections[part]
                    handle.write(f"{part} {len(entries)} ;\n")
                    handle.writelines(entries)
                    handle.write(f"END {part}\n")
                else:
                    handle.write(part)


def ndr_rules(layout):
    """Width and spacing by layer of each non-default rule."""
    rules = {}
    for entry in layout.sections.get("NONDEFAULTRULES", []):
        layers = re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", entry)
        rules[layout.entry_name(entry)] = {
            "width": {layer: int(width) for layer, width, _ in layers},
            "spacing": {layer: int(spacing) for layer, _, spacing in layers if spacing},
        }
    return rules


def net_rule(header, rules):
    if "NONDEFAULTRULE" not in header:
        return None
    return rules[header[header.index("NONDEFAULTRULE") + 1]]


def split_net(entry):
    """Header tokens (name, connections, attributes) and routing statements of a NETS entry."""
    tokens = entry.split()
    if tokens[-1] != ";":
        tokens[-1] = tokens[-1].rstrip(";")
    else:
        tokens.pop()
    header = []
    statements = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            statement = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(tokens[index])
                index += 1
            statements.append(statement)
            continue
        header.append(token)
        index += 1
    return header, [statement for statement in statements if statement]


def points(tokens):
    """Points of a statement, with * resolved, and what follows them."""
    result = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = values[0]
        y = values[1]
        if x == "*":
            x = result[-1][0]
        if y == "*":
            y = result[-1][1]
        extension = int(values[2]) if len(values) > 2 else None
        result.append((int(x), int(y), extension))
        index = close + 1
    return result, tokens[index:]


def regular_to_special(statement, net, default_widths, rule):
    layer = statement[0]
    rest = statement[1:]
    width = rule["width"].get(layer) if rule else None
    if rest and rest[0] == "TAPER":
        rest = rest[1:]
        width = None
    if width is None:
        if layer not in default_widths:
            fail(f"net {net}: layer {layer} has no width")
        width = default_widths[layer]
    path, tail = points(rest)
    shapes = []
    if len(path) == 2:
        (x1, y1, e1), (x2, y2, e2) = path
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            shapes.append(("rect", layer, low, y1 - half, high, y1 + half))
        elif x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            shapes.append(("rect", layer, x1 - half, low, x1 + half, high))
        else:
            fail(f"net {net}: diagonal segment {' '.join(statement)}")
    elif len(path) != 1:
        fail(f"net {net}: a statement of {len(path)} points is not handled: {' '.join(statement)}")
    x, y = path[-1][:2]
    if tail and tail[0] == "RECT":
        dx1, dy1, dx2, dy2 = (int(value) for value in tail[2:6])
        shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
        tail = tail[7:]
    elif tail and tail[0] == "VIRTUAL":
        fail(f"net {net}: virtual wiring is not handled")
    elif tail:
        via = tail[0]
        tail = tail[1:]
        if tail and tail[0] in ORIENTS:
            fail(f"net {net}: rotated via {via} is not handled")
        shapes.append(("via", layer, via, x, y))
    if tail:
        fail(f"net {net}: unread tokens {' '.join(tail)}")
    return shapes


def special_statements(shape):
    """Special wiring of one rectangle or via.

    A special path covers its end points exactly and needs a centre line on
    the grid. A rectangle that is odd in both directions is written as two
    paths, one grid unit apart, whose union is the rectangle.
    """
    if shape[0] == "via":
        _, layer, via, x, y = shape
        return [f"{layer} 0 ( {x} {y} ) {via}"]
    _, layer, x1, y1, x2, y2 = shape
    dx = x2 - x1
    dy = y2 - y1
    if dy % 2 == 0 and (dx >= dy or dx % 2):
        middle = (y1 + y2) // 2
        return [f"{layer} {dy} ( {x1} {middle} ) ( {x2} {middle} )"]
    if dx % 2 == 0:
        middle = (x1 + x2) // 2
        return [f"{layer} {dx} ( {middle} {y1} ) ( {middle} {y2} )"]
    height = dy - 1
    return [f"{layer} {height} ( {x1} {y1 + height // 2} ) ( {x2} {y1 + height // 2} )",
            f"{layer} {height} ( {x1} {y1 + 1 + height // 2} ) ( {x2} {y1 + 1 + height // 2} )"]


def change_area(layout, changed, margin):
    """Boxes around the pins of each net of the change, widened by the margin."""
    places = {}
    for entry in layout.sections["COMPONENTS"]:
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            places[("", layout.entry_name(entry))] = (int(match.group(1)), int(match.group(2)))
    for entry in layout.sections.get("PINS", []):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            places[("PIN", layout.entry_name(entry))] = (int(match.group(1)), int(match.group(2)))
    boxes = []
    for entry in layout.sections["NETS"]:
        if layout.entry_name(entry) not in changed:
            continue
        header, _ = split_net(entry)
        points = []
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(header)):
            key = ("PIN", pin) if owner == "PIN" else ("", owner)
            if key not in places:
                fail(f"net {layout.entry_name(entry)}: {owner} {pin} has no place")
            points.append(places[key])
        if not points:
            fail(f"net {layout.entry_name(entry)} of the change connects nothing")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def near(shapes, boxes):
    for shape in shapes:
        if shape[0] == "via":
            x1 = x2 = shape[3]
            y1 = y2 = shape[4]
        else:
            _, _, x1, y1, x2, y2 = shape
        for bx1, by1, bx2, by2 in boxes:
            if x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1:
                return True
    return False


def hold(args):
    layout = Def(args.input)
    changed = set(read_names(args.nets))
    default_widths, default_spacings = lef_rules(args.tech_lef, layout.dbu)
    rules = ndr_rules(layout)
    widened = 0
    nets = layout.sections["NETS"]
    area = change_area(layout, changed, round(args.fixed_margin * layout.dbu))
    kept = []
    special = []
    found = set()
    statements = 0
    fixed = 0
    for entry in nets:
        name = layout.entry_name(entry)
        if name in changed:
            found.add(name)
            kept.append(entry)
            continue
        header, routing = split_net(entry)
        rule = net_rule(header, rules)

        shapes = []
        for statement in routing:
            shapes.extend(regular_to_special(statement, name, default_widths, rule))

        # A net of the default rule near the change stays a net, with its
        # wiring FIXED, so that the router checks every rule against it
        # (special wiring escapes the corner rule) and never rips it up. The
        # router's memory grows with every such net (30 GB for all of them),
        # so nets farther away are held as special wiring. So are port nets,
        # since the router stops on a routed net whose port pin lies above
        # its top layer (DRT-0415) instead of leaving it alone.
        port = "PIN" in header
        if args.held == "fixed" and not rule and not port and "+ ROUTED" in entry and near(shapes, area):
            kept.append(entry.replace("+ ROUTED", "+ FIXED", 1))
            fixed += 1
            continue
        if rule:
            position = header.index("NONDEFAULTRULE")
            del header[position - 1:position + 2]
        keywords = {header[index + 1] for index, token in enumerate(header[:-1]) if token == "+"}
        if not keywords <= SPECIAL_KEYWORDS:
            fail(f"net {name}: {', '.join(sorted(keywords - SPECIAL_KEYWORDS))} cannot go to special wiring")

        # A special net carries no spacing rule, so the wires of a net with a
        # wider rule (the clock tree's) are held widened by the extra spacing.
        # The router then keeps the rule's distance from them, and the
        # widened copies never leave the scratch DEF.
        if rule and args.keep_rule_spacing:
            for index, shape in enumerate(shapes):
                extra = rule["spacing"].get(shape[1], 0) - default_spacings.get(shape[1], 0)
                if shape[0] == "rect" and extra > 0:
                    _, layer, x1, y1, x2, y2 = shape
                    shapes[index] = ("rect", layer, x1 - extra, y1 - extra, x2 + extra, y2 + extra)
                    widened += 1
        lines = [f"    - {' '.join(header)}\n"]
        paths = [path for shape in shapes for path in special_statements(shape)]
        for number, path in enumerate(paths):
            word = "+ ROUTED" if number == 0 else "NEW"
            lines.append(f"      {word} {path}\n")
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        special.append("".join(lines))
        statements += len(paths)
    missing = changed - found
    if missing:
        fail(f"{len(missing)} nets of the change are not in {args.input}, such as {sorted(missing)[0]}")
    layout.sections["NETS"] = kept
    layout.sections["SPECIALNETS"] = layout.sections["SPECIALNETS"] + special
    layout.write(args.output)
    print(f"Held as special wiring: {len(special)} nets, {statements} shapes ({widened} widened for their rule's "
          f"spacing); held as fixed wiring: {fixed} nets; left to route: {len(kept) - fixed} nets")


def held_changes(routed_nets, held_nets, changed):
    """Nets outside the change whose entry the router's result does not keep as the scratch DEF had it."""
    return sorted(name for name in set(routed_nets) - set(changed)
                  if normal(routed_nets[name]) != normal(held_nets.get(name, "")))


def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    changed = read_names(args.nets)
    routed_nets = routed.entry_map("NETS")
    extra = held_changes(routed_nets, Def(args.scratch).entry_map("NETS"), changed)
    if extra:
        fail(f"{args.routed} changes {len(extra)} held nets, such as {extra[0]}")
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        fail(f"{len(missing)} nets of the change are not in {args.routed}, such as {missing[0]}")
    unrouted = [name for name in changed if "+ ROUTED" not in routed_nets[name]]
    if unrouted:
        fail(f"{len(unrouted)} nets of the change have no wiring in {args.routed}, such as {unrouted[0]}")

    # Vias the router made
    vias = patched.entry_map("VIAS")
    new_vias = [entry for name, entry in routed.entry_map("VIAS").items() if name not in vias]
    patched.sections.setdefault("VIAS", [])
    patched.sections["VIAS"] = patched.sections["VIAS"] + new_vias

    replaced = 0
    nets = patched.sections["NETS"]
    wanted = set(changed)
    for index, entry in enumerate(nets):
        name = patched.entry_name(entry)
        if name in wanted:
            nets[index] = routed_nets[name]
            replaced += 1
    if replaced != len(wanted):
        fail(f"{args.patched} holds {replaced} of the {len(wanted)} nets of the change")
    patched.write(args.output)

    # Wiring of the same nets without their connections, to be read into a
    # database of its own and appended to the patched database's nets
    with open(args.fragment, "w") as handle:
        for part in patched.parts:
            if part in patched.sections:
                continue
            if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) ", part):
                handle.write(part)
        if new_vias:
            handle.write(f"VIAS {len(new_vias)} ;\n")
            handle.writelines(new_vias)
            handle.write("END VIAS\n")
        handle.write(f"NETS {len(changed)} ;\n")
        for name in changed:
            entry = routed_nets[name]
            handle.write(f"    - {name}\n      {entry[entry.index('+ ROUTED'):]}")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"Spliced {replaced} nets and {len(new_vias)} new vias into {args.output}")


def lef_vias(path):
    """Metal layers joined by each via of the technology LEF."""
    text = open(path).read()
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.S | re.M):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
    return vias


def def_vias(layout):
    vias = {}
    for entry in layout.sections.get("VIAS", []):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            vias[layout.entry_name(entry)] = list(layers.groups())
        else:
            vias[layout.entry_name(entry)] = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return vias


def wiring(entry):
    """Connections and the multiset of routing statements of a NETS entry."""
    header, routing = split_net(entry)
    connections = []
    attributes = []
    index = 1
    while index < len(header):
        if header[index] == "(":
            close = header.index(")", index)
            connections.append(" ".join(header[index + 1:close]))
            index = close + 1
        else:
            attributes.append(header[index])
            index += 1
    shapes = collections.Counter()
    for statement in routing:
        layer = statement[0]
        rest = statement[1:]
        taper = rest[:1] == ["TAPER"]
        if taper:
            rest = rest[1:]
        path, tail = points(rest)
        if len(path) == 2:
            ends = sorted(path, key=lambda point: (point[0], point[1], -1 if point[2] is None else point[2]))
            shapes[("segment", layer, taper, tuple(ends))] += 1
        if tail and tail[0] == "RECT":
            x, y = path[-1][:2]
            shapes[("patch", layer, taper, (x, y, tuple(tail[2:6])))] += 1
        elif tail:
            x, y = path[-1][:2]
            shapes[("via", tail[0], taper, (x, y))] += 1
    return sorted(connections), attributes, shapes


def length(shapes):
    """Centre-line length of the segments among the shapes."""
    total = 0
    for shape, count in shapes.items():
        if shape[0] == "segment":
            (x1, y1, _), (x2, y2, _) = shape[3]
            total += count * (abs(x2 - x1) + abs(y2 - y1))
    return total


def normal(text):
    return " ".join(text.split())


def compare(args):
    started = time.time()
    problems = differences(Def(args.base), Def(args.result), args)
    print(f"Compared in {time.time() - started:.1f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS only the nets of the change differ")


def differences(base, result, args):
    expected = set(read_names(args.nets)) if args.nets else None
    via_layers = lef_vias(args.tech_lef)
    via_layers.update(def_vias(base))
    via_layers.update(def_vias(result))
    frozen = set(args.frozen.split(",")) if args.frozen else set()
    problems = []

    # Sections other than the nets
    other_base = [normal(part) for part in base.parts if part not in base.sections and part.strip()]
    other_result = [normal(part) for part in result.parts if part not in result.sections and part.strip()]
    if other_base != other_result:
        changed_lines = sum(1 for one, two in zip(other_base, other_result) if one != two)
        changed_lines += abs(len(other_base) - len(other_result))
        problems.append(f"{changed_lines} lines outside the sections differ (rows, tracks, blockages, regions, groups)")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        entries_base = {name: normal(entry) for name, entry in base.entry_map(section).items()}
        entries_result = {name: normal(entry) for name, entry in result.entry_map(section).items()}
        differing = sorted(name for name in set(entries_base) | set(entries_result)
                           if entries_base.get(name) != entries_result.get(name))
        if section == "VIAS":
            differing = [name for name in differing if name in entries_base]
        line = f"{section}: {len(entries_base)} in the base, {len(differing)} differ"
        if section == "COMPONENTS":
            fill = sum(1 for name in entries_base if name.startswith("FILLER_"))
            fill_differing = sum(1 for name in differing if name.startswith("FILLER_"))
            line += f" (fill: {fill}, {fill_differing} differ)"
        print(line)
        if differing:
            problems.append(f"{section} differ, such as {differing[0]}")

    # Nets
    nets_base = base.entry_map("NETS")
    nets_result = result.entry_map("NETS")
    only_base = sorted(set(nets_base) - set(nets_result))
    only_result = sorted(set(nets_result) - set(nets_base))
    if only_base or only_result:
        problems.append(f"{len(only_base)} nets only in the base, {len(only_result)} only in the result")
    rewired = []
    reconnected = []
    by_layer = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(nets_base) & set(nets_result)):
        if normal(nets_base[name]) == normal(nets_result[name]):
            continue
        connections_base, attributes_base, shapes_base = wiring(nets_base[name])
        connections_result, attributes_result, shapes_result = wiring(nets_result[name])
        other_connections = connections_base != connections_result or attributes_base != attributes_result
        if other_connections:
            reconnected.append(name)
        removed = shapes_base - shapes_result
        added = shapes_result - shapes_base
        if removed or added:
            rewired.append(name)
        for shapes, column in ((removed, 0), (added, 1)):
            for shape, count in shapes.items():
                kind, layer = shape[0], shape[1]
                by_layer[(kind, layer)][column] += count
        print(f"  {name}: {'other connections, ' if other_connections else ''}"
              f"{sum(removed.values())} shapes removed, {sum(added.values())} added, "
              f"wire {length(shapes_base) / base.dbu:.2f} um -> {length(shapes_result) / base.dbu:.2f} um")
    print(f"NETS: {len(nets_base)} in the base, {len(rewired)} with other wiring, "
          f"{len(reconnected)} with other connections")

    print("Changed shapes by layer (removed, added):")
    touched = set()
    for (kind, layer), (removed, added) in sorted(by_layer.items(), key=lambda item: (item[0][1], item[0][0])):
        layers = via_layers.get(layer, [layer]) if kind == "via" else [layer]
        touched.update(layers)
        print(f"  {layer:8} {kind:8} {removed:6} {added:6}")
    hit = sorted(touched & frozen)
    print(f"Layers touched: {', '.join(sorted(touched)) or 'none'}")
    if frozen:
        print(f"Frozen layers ({', '.join(sorted(frozen))}): {'touched: ' + ', '.join(hit) if hit else 'untouched'}")
    if hit:
        problems.append(f"shapes on frozen layers {', '.join(hit)} differ")
    # Distance of the new wiring from the nets with a non-default rule
    close = rule_spacing_misses(result, rewired, args.tech_lef)
    print(f"New wiring closer than a non-default rule's spacing to a net of that rule: {len(close)}")
    for near_net, rule_net, layer, distance, spacing in close:
        print(f"  {near_net} to {rule_net} on {layer}: {distance:.0f}, rule {spacing}")
    if close:
        problems.append(f"{len(close)} new wires come closer to a net than its non-default rule allows")

    if expected is not None:
        differing = set(rewired) | set(reconnected)
        extra = sorted(differing - expected)
        missing = sorted(expected - set(rewired))
        if extra:
            problems.append(f"{len(extra)} nets outside the change differ, such as {extra[0]}")
        if missing:
            problems.append(f"{len(missing)} nets of the change keep their wiring, such as {missing[0]}")
        open_nets = sorted(name for name in expected if "+ ROUTED" not in nets_result.get(name, ""))
        if open_nets:
            problems.append(f"{len(open_nets)} nets of the change have no wiring, such as {open_nets[0]}")
    return problems


def net_rectangles(layout, entry, default_widths, rules):
    header, routing = split_net(entry)
    rule = net_rule(header, rules)
    name = layout.entry_name(entry)
    rectangles = []
    for statement in routing:
        for shape in regular_to_special(statement, name, default_widths, rule):
            if shape[0] == "rect":
                rectangles.append(shape[1:])
    return rule, rectangles


def rule_spacing_misses(layout, names, tech_lef):
    """Pairs of a listed net and a net with a non-default rule that stand closer than the rule's spacing."""
    if not names:
        return []
    default_widths, _ = lef_rules(tech_lef, layout.dbu)
    rules = ndr_rules(layout)
    nets = layout.entry_map("NETS")
    new = []
    for name in names:
        _, rectangles = net_rectangles(layout, nets[name], default_widths, rules)
        new.extend((name,) + rectangle for rectangle in rectangles)
    if not new:
        return []
    margin = max((spacing for rule in rules.values() for spacing in rule["spacing"].values()), default=0)
    x_low = min(shape[2] for shape in new) - margin
    y_low = min(shape[3] for shape in new) - margin
    x_high = max(shape[4] for shape in new) + margin
    y_high = max(shape[5] for shape in new) + margin
    closest = {}
    for name, entry in nets.items():
        if "NONDEFAULTRULE" not in entry or name in names:
            continue
        rule, rectangles = net_rectangles(layout, entry, default_widths, rules)
        for layer, x1, y1, x2, y2 in rectangles:
            spacing = rule["spacing"].get(layer, 0)
            if x2 < x_low or x1 > x_high or y2 < y_low or y1 > y_high:
                continue
            for near_net, near_layer, nx1, ny1, nx2, ny2 in new:
                if near_layer != layer:
                    continue
                dx = max(0, x1 - nx2, nx1 - x2)
                dy = max(0, y1 - ny2, ny1 - y2)
                distance = (dx * dx + dy * dy) ** 0.5
                key = (near_net, name, layer)
                if distance < spacing and distance < closest.get(key, (spacing,))[0]:
                    closest[key] = (distance, spacing)
    return [key + value for key, value in sorted(closest.items())]


def selftest(args):
    """The comparison must fail on three bad copies of a good result."""
    base = Def(args.base)
    changed = read_names(args.nets)
    cases = []

    unrouted = Def(args.result)
    nets = unrouted.sections["NETS"]
    for index, entry in enumerate(nets):
        if unrouted.entry_name(entry) in changed and "+ ROUTED" in entry:
            nets[index] = entry[:entry.index("+ ROUTED")].rstrip() + " ;\n"
    cases.append(("the change unrouted", unrouted, "nets of the change have no wiring"))

    moved = Def(args.result)
    nets = moved.sections["NETS"]
    for index, entry in enumerate(nets):
        match = re.search(r"\+ ROUTED M2 \( (\d+) ", entry)
        if match and moved.entry_name(entry) not in changed:
            victim = moved.entry_name(entry)
            shifted = str(int(match.group(1)) + 36)
            nets[index] = entry[:match.start(1)] + shifted + entry[match.end(1):]
            break
    cases.append((f"net {victim} moved one track", moved, "nets outside the change differ"))

    filled = Def(args.result)
    components = filled.sections["COMPONENTS"]
    for index, entry in enumerate(components):
        if filled.entry_name(entry).startswith("FILLER_"):
            components[index] = re.sub(r"PLACED \( (\d+)", lambda m: f"PLACED ( {int(m.group(1)) + 54}", entry)
            break
    cases.append(("a fill cell moved one site", filled, "COMPONENTS differ"))

    failed = 0
    if args.scratch and args.routed:
        held = Def(args.scratch).entry_map("NETS")
        routed = Def(args.routed).entry_map("NETS")
        victim = next((name for name, entry in sorted(routed.items())
                       if name not in changed and re.search(r"\+ FIXED M2 \( \d+ ", entry)), None)
        if victim is None:
            print("FAIL self-test, held net moved: no FIXED net on M2 in the router's result")
            failed += 1
        else:
            entry = routed[victim]
            match = re.search(r"\+ FIXED M2 \( (\d+) ", entry)
            routed[victim] = entry[:match.start(1)] + str(int(match.group(1)) + 36) + entry[match.end(1):]
            found = held_changes(routed, held, changed)
            caught = found == [victim]
            print(f"{'PASS' if caught else 'FAIL'} self-test, held net {victim} moved one track in the router's "
                  f"result: {len(found)} held nets found changed")
            failed += not caught
    for label, layout, wanted in cases:
        problems = differences(base, layout, args)
        caught = any(wanted in problem for problem in problems)
        print(f"{'PASS' if caught else 'FAIL'} self-test, {label}: {'; '.join(problems) or 'no difference found'}")
        failed += not caught
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every net outside the change to special wiring")
    hold_parser.add_argument("--input", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--output", required=True)
    hold_parser.add_argument("--held", choices=("fixed", "special"), default="fixed",
                             help="how nets of the default rule are held; nets of a non-default rule are special")
    hold_parser.add_argument("--fixed-margin", type=float, default=5.0,
                             help="um around the pins of each net of the change in which held nets stay FIXED nets")
    hold_parser.add_argument("--keep-rule-spacing", action=argparse.BooleanOptionalAction, default=True,
                             help="widen the held wires of nets with a non-default rule by its extra spacing")
    splice_parser = commands.add_parser("splice", help="routed nets of the change into the patched DEF")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--scratch", required=True, help="the DEF that the router read")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--fragment", required=True)
    compare_parser = commands.add_parser("compare", help="nets whose wiring differs between two DEFs")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--result", required=True)
    compare_parser.add_argument("--tech-lef", required=True)
    compare_parser.add_argument("--nets", help="the nets of the change: any other difference fails")
    compare_parser.add_argument("--frozen", default="M5,M6,M7,V4,V5,V6,V7",
                                help="layers on which no shape may differ, comma-separated")
    selftest_parser = commands.add_parser("selftest", help="the comparison on bad copies of a result")
    selftest_parser.add_argument("--base", required=True)
    selftest_parser.add_argument("--result", required=True)
    selftest_parser.add_argument("--tech-lef", required=True)
    selftest_parser.add_argument("--nets", required=True)
    selftest_parser.add_argument("--frozen", default="M5,M6,M7,V4,V5,V6,V7")
    selftest_parser.add_argument("--scratch", help="the DEF that the router read, for the splice's case")
    selftest_parser.add_argument("--routed", help="the router's result, for the splice's case")
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    main()
