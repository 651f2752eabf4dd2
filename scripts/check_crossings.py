#!/usr/bin/env python3
"""Check the crossing table against the synchronizer instances of the RTL.

Every instance of a crossing cell outside rtl/common must have at least one row naming it as
module.instance with its cell, and every row must name an instance the RTL has, or '-' with
cell none for a crossing that has no synchronizer.
"""
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CELLS = ("async_fifo", "sync_level", "reset_sync", "sync_pulse")
COLUMNS = ["From", "To", "Signals", "Cell", "Instance", "Owner", "Bound"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_parens(text, at):
    """Index just past the parenthesis group that opens at text[at]."""
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def instances(files):
    """{module.instance: cell} for every crossing cell instantiated in the given files."""
    found = {}
    for path in files:
        text = strip_comments(Path(path).read_text())
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            continue
        for match in re.finditer(r"(?<![\w.$])(" + "|".join(CELLS) + r")\s*(?=[#\w])", text):
            at = match.end()
            if text[at] == "#":
                at = skip_parens(text, text.index("(", at))
            name = re.match(r"\s*(\w+)\s*\(", text[at:])
            if not name:
                raise ValueError(f"{path}: unparsed instance of {match.group(1)} at offset {match.start()}")
            found[f"{module.group(1)}.{name.group(1)}"] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=str(REPO / "doc" / "crossings.csv"))
    parser.add_argument("--rtl", nargs="*", help="RTL files (default: scripts/rtl_files.sh)")
    args = parser.parse_args()

    files = args.rtl
    if files is None:
        listing = subprocess.run([str(REPO / "scripts" / "rtl_files.sh")], capture_output=True, text=True, check=True)
        files = [str(REPO / line) for line in listing.stdout.split()]
    files = [f for f in files if "rtl/common/" not in f.replace("\\", "/")]
    if not files:
        sys.exit("error: no RTL files")
    try:
        rtl = instances(files)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    with open(args.table, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"error: {args.table}: columns must be {','.join(COLUMNS)}")
        rows = list(reader)
    if not rows:
        sys.exit(f"error: {args.table}: no rows")

    misses = []
    named = set()
    for number, row in enumerate(rows, 2):
        instance, cells = row["Instance"].strip(), [c.strip() for c in row["Cell"].split(",")]
        if instance == "-":
            if cells != ["none"]:
                misses.append(f"row {number}: no instance, but cell {row['Cell']}")
            continue
        if instance not in rtl:
            misses.append(f"row {number}: {instance} is not an instance of a crossing cell in the RTL")
            continue
        named.add(instance)
        if rtl[instance] not in cells:
            misses.append(f"row {number}: {instance} is a {rtl[instance]}, the row says {row['Cell']}")
    for instance in sorted(set(rtl) - named):
        misses.append(f"{instance} ({rtl[instance]}) has no row")

    for miss in misses:
        print(f"miss: {miss}")
    print(f"crossing table: {len(rows)} rows, {len(rtl)} synchronizer instances, "
          + ("NOT MET" if misses else "met"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
