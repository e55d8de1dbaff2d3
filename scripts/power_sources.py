#!/usr/bin/env python3
"""Feed points of the power grid in the sign-off configurations.

flow/pdn.tcl writes the feed points that the grid it builds has (where the
top's assumed M8 straps cross the block's M7 straps of the same net) to
power_sources.toml in the build folder. Sign-off reads them from the [power]
section of signoff/nsss.toml and signoff/nsss_eco.toml, so both must hold the
same points.

  power_sources.py --check GENERATED CONFIG...   fails where a config differs
  power_sources.py --write GENERATED CONFIG...   writes the points into each

A missing file, a section that is not found or a line that is not parsed is
a failure, never a pass.
"""

import re
import sys

NETS = ("VDD", "VSS")
POINT = re.compile(r'^\s*\["(M\d)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\],?\s*$')
HEADER = ("# power.sources: written by scripts/power_sources.py from the feed "
          "points that flow/pdn.tcl generates; do not edit by hand")


class SourceError(Exception):
    pass


def parse_blocks(lines, name):
    """Return {net: [(layer, x, y)]} and the line span of the blocks."""
    points = {}
    first = last = None
    index = 0
    while index < len(lines):
        match = re.match(r'^sources\.(\w+)\s*=\s*\[\s*$', lines[index])
        if not match:
            index += 1
            continue
        net = match.group(1)
        if net not in NETS:
            raise SourceError(f"{name}:{index + 1}: unknown net {net}")
        if net in points:
            raise SourceError(f"{name}:{index + 1}: {net} given twice")
        first = index if first is None else first
        index += 1
        net_points = []
        while True:
            if index >= len(lines):
                raise SourceError(f"{name}: sources.{net} is not closed")
            line = lines[index]
            if line.strip() == "]":
                break
            point = POINT.match(line)
            if not point:
                raise SourceError(f"{name}:{index + 1}: line not parsed: {line.rstrip()}")
            net_points.append((point.group(1), float(point.group(2)), float(point.group(3))))
            index += 1
        if not net_points:
            raise SourceError(f"{name}: sources.{net} is empty")
        points[net] = net_points
        last = index
        index += 1
    for net in NETS:
        if net not in points:
            raise SourceError(f"{name}: no sources.{net}")
    return points, first, last


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise SourceError(f"{path}: {error.strerror}")


def block_text(lines, first, last):
    return lines[first:last + 1]


def check(generated, configs):
    gen_lines = read(generated)
    gen_points, _, _ = parse_blocks(gen_lines, generated)
    failed = False
    for config in configs:
        points, _, _ = parse_blocks(read(config), config)
        for net in NETS:
            want = gen_points[net]
            have = points[net]
            if want == have:
                print(f"{config}: sources.{net} {len(have)} points, as generated: PASS")
                continue
            failed = True
            missing = sorted(set(want) - set(have))
            extra = sorted(set(have) - set(want))
            print(f"{config}: sources.{net} {len(have)} points, {len(want)} generated: FAIL")
            for point in missing[:3]:
                print(f"  generated, not in the config: {point}")
            for point in extra[:3]:
                print(f"  in the config, not generated: {point}")
    return not failed


def write(generated, configs):
    gen_lines = read(generated)
    _, first, last = parse_blocks(gen_lines, generated)
    new_block = block_text(gen_lines, first, last)
    for config in configs:
        lines = read(config)
        _, start, end = parse_blocks(lines, config)
        if start > 0 and lines[start - 1].startswith("# power.sources:"):
            start -= 1
        lines[start:end + 1] = [HEADER] + new_block
        with open(config, "w") as handle:
            handle.write("\n".join(lines))
        print(f"{config}: sources written from {generated}")


def main(argv):
    if len(argv) < 4 or argv[1] not in ("--check", "--write"):
        print(__doc__.strip())
        return 2
    try:
        if argv[1] == "--write":
            write(argv[2], argv[3:])
            return 0
        ok = check(argv[2], argv[3:])
    except SourceError as error:
        print(f"power sources: {error}: FAIL")
        return 1
    print(f"power sources: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
