#!/usr/bin/env python3
"""Compares a plain and a port-registered out-of-context run of a unit with a
deep input path: the plain run must meet its target and the wrapped run must
miss it, or the port wrapper no longer times input paths."""
import json
import sys


def fmax(path):
    entries = json.load(open(path)).get("fmax") or {}
    if len(entries) != 1:
        sys.exit(f"{path}: expected one clock in the fmax section, found {len(entries)}")
    entry = next(iter(entries.values()))
    return entry["achieved"], entry["constraint"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_port_probe.py PLAIN_REPORT.json WRAPPED_REPORT.json")
    plain, target = fmax(sys.argv[1])
    wrapped, wrapped_target = fmax(sys.argv[2])
    print(f"plain   {plain:8.2f} MHz  target {target:8.2f} MHz")
    print(f"wrapped {wrapped:8.2f} MHz  target {wrapped_target:8.2f} MHz")
    if plain < target:
        sys.exit("the plain run misses its target, so the probe shows nothing")
    if wrapped >= wrapped_target:
        sys.exit("the wrapped run meets its target: the deep input path was not timed")
    print("wrapped run misses where the plain run meets, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
