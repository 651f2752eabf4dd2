#!/usr/bin/env python3
"""Line coverage of rtl/ from a verilator_coverage info file, per file, per unit and in all."""
import argparse
import fnmatch
import os
import re
import sys

# units of the design's size table, and the top level with the common cells
UNITS = [
    ("link", ["rtl/link/*.sv"]),
    ("queue manager and front", [
        "rtl/core/transport_front.sv", "rtl/core/transport_front_pkg.sv", "rtl/core/transport_front_crc32c.sv",
        "rtl/core/queue_manager.sv", "rtl/core/ingress.sv", "rtl/core/egress.sv", "rtl/core/egress_queue.sv"]),
    ("arbiter", ["rtl/core/arbiter.sv"]),
    ("tag engine", ["rtl/core/tag_engine.sv", "rtl/core/tag_engine_*.sv"]),
    ("NAND channel", [
        "rtl/nand/nand_backend.sv", "rtl/nand/nand_channel.sv", "rtl/nand/nand_bus.sv", "rtl/nand/nand_phy_x1.sv",
        "rtl/nand/nand_train.sv", "rtl/nand/nand_fifo.sv", "rtl/nand/nand_pkg.sv"]),
    ("mover", ["rtl/nand/nand_mover.sv", "rtl/nand/nand_mover_lane.sv", "rtl/nand/nand_crc32c.sv"]),
    ("SDRAM controller", ["rtl/sdram/*.sv"]),
    ("registers and flash port", ["rtl/core/registers.sv", "rtl/core/flash_port.sv"]),
    ("top level and common cells", ["rtl/top/*.sv", "rtl/common/*.sv"]),
]


class Failure(Exception):
    pass


def unit_of(name):
    units = [unit for unit, patterns in UNITS if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if len(units) != 1:
        raise Failure(f"{name} is mapped to {len(units)} units" if units else f"{name} is not mapped to a unit")
    return units[0]


def read_info(path):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:])
                files.setdefault(current, {})
            elif line.startswith("DA:"):
                match = re.fullmatch(r"DA:(\d+),(\d+)(,.*)?", line)
                if not match or current is None:
                    raise Failure(f"{path}:{number}: cannot read '{line}'")
                lines = files[current]
                lines[int(match.group(1))] = lines.get(int(match.group(1)), 0) + int(match.group(2))
            elif line == "end_of_record":
                current = None
            elif line and not re.match(r"(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
                raise Failure(f"{path}:{number}: cannot read '{line}'")
    return files


def read_exclusions(path, rtl):
    """Each line: file, first line or range, reason. Every excluded line must be a coverage
    point that no test reached, and every exclusion must remove at least one."""
    excluded = {}
    errors = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            match = re.fullmatch(r"(\S+)\s+(\d+)(?:-(\d+))?\s+(\S.*)", text)
            if not match:
                errors.append(f"{where}: cannot read '{text}'")
                continue
            name, first = match.group(1), int(match.group(2))
            last = int(match.group(3) or first)
            if not os.path.isfile(name):
                errors.append(f"{where}: {name} does not exist")
                continue
            with open(name) as source:
                length = sum(1 for _ in source)
            span_text = f"line {first}" if first == last else f"lines {first}-{last}"
            if first < 1 or last < first or last > length:
                errors.append(f"{where}: {span_text} not in {name}, which has {length} lines")
                continue
            points = rtl.get(name, {})
            span = [n for n in range(first, last + 1) if n in points]
            reached = [n for n in span if points[n] > 0]
            taken = [n for n in range(first, last + 1) if n in excluded.get(name, {})]
            if taken:
                errors.append(f"{where}: {name} line {taken[0]} is excluded twice")
            elif not span:
                errors.append(f"{where}: unused exclusion, no coverage point in {span_text} of {name}")
            elif reached:
                errors.append(f"{where}: excluded line {name}:{reached[0]} is reached {points[reached[0]]} times")
            else:
                excluded.setdefault(name, {}).update((n, match.group(4)) for n in range(first, last + 1))
    if errors:
        raise Failure("\n".join(errors))
    return excluded


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def report(args):
    files = read_info(args.info)
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    if not rtl:
        raise Failure(f"{args.info}: no line of rtl/ is in the coverage data")

    # every file of rtl/ on disk and in the data has exactly one unit
    on_disk = []
    if os.path.isdir("rtl"):
        on_disk = [os.path.join(top, name) for top, _, names in os.walk("rtl") for name in names]
    mapping = {name: unit_of(name) for name in sorted(set(rtl) | set(on_disk))}

    excluded = read_exclusions(args.exclusions, rtl) if args.exclusions else {}

    # per file
    counts = {}
    for name in sorted(rtl):
        points = {n: c for n, c in rtl[name].items() if n not in excluded.get(name, {})}
        covered = sum(1 for count in points.values() if count > 0)
        counts[name] = (covered, len(points))
        note = f", {len(rtl[name]) - len(points)} excluded" if len(points) != len(rtl[name]) else ""
        share = f"{100.0 * covered / len(points):6.1f}%" if points else "     -"
        print(f"{share}  {covered:5d} of {len(points):5d}  {name} ({mapping[name]}{note})")

    # per unit and in all
    below = []
    print()
    for unit, _ in UNITS:
        names = [name for name in rtl if mapping[name] == unit]
        hit = sum(counts[name][0] for name in names)
        total = sum(counts[name][1] for name in names)
        if not total:
            if args.units:
                below.append(f"unit {unit} has no line in the coverage data")
            print(f"     -      0 of     0  {unit}")
            continue
        percent = 100.0 * hit / total
        if args.units and percent < args.bar:
            below.append(f"unit {unit} line coverage {percent:.1f}% is below {args.bar:.0f}%")
        mark = "  below" if percent < args.bar else ""
        print(f"{percent:6.1f}%  {hit:5d} of {total:5d}  {unit}{mark}")
    hit = sum(c[0] for c in counts.values())
    total = sum(c[1] for c in counts.values())
    percent = 100.0 * hit / total
    print(f"{percent:6.1f}%  {hit:5d} of {total:5d}  rtl/ in all, bar {args.bar:.0f}%"
          + (" for each unit and in all" if args.units else " in all"))
    if excluded:
        print(f"coverage points excluded: {sum(len(rtl[name]) - counts[name][1] for name in rtl)}, "
              f"listed in {args.exclusions}")
    absent = sorted(set(on_disk) - set(rtl))
    if absent:
        print(f"files of rtl/ without a coverage point in the data: {', '.join(absent)}")
    if percent < args.bar:
        below.append(f"line coverage {percent:.1f}% is below {args.bar:.0f}%")

    print()
    for line in below:
        print(line)
    print("lines never reached:")
    for name in sorted(rtl):
        missed = sorted(n for n, c in rtl[name].items() if c == 0 and n not in excluded.get(name, {}))
        if missed:
            print(f"  {name}: {ranges(missed)}")
    return 1 if below else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("bar", type=float, help="percent")
    parser.add_argument("--units", action="store_true", help="apply the bar to each unit as well")
    parser.add_argument("--exclusions", help="file, line or range, reason")
    args = parser.parse_args()
    try:
        return report(args)
    except Failure as failure:
        print(f"top_coverage: error: {failure}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"top_coverage: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
