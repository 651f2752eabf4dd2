#!/usr/bin/env python3
"""Checks the routing of a routed JSON that flow/hold_fix.py changed, against its first run.

Usage: check_routing.py FIRST_ROUTED_JSON FIXED_ROUTED_JSON HOLD_FIX_RECORD

Every net's ROUTING in the fixed JSON must be a tree: one wire without a pip (the source), every
other wire driven by a pip whose source wire belongs to the same net and whose destination is that
wire, and no wire in two nets. Nets on the global and edge clock networks are checked for shared
wires only, because nextpnr binds their wires under other names than their pips give. The nets
whose routing differs from the first run's must be exactly the nets the hold fix record names. A
full design that nextpnr 0.11 writes cannot be loaded back to route again (its global router stops
on the nand_clk reset global), so these are checked here.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import pip_ends  # noqa: E402

# wires of the global and edge clock networks, which nextpnr binds under a tap's, spine's or bank's
# other name
RE_GLOBAL = re.compile(r"/(G_|[LR]_HPBX|HPRX|VPTX|BNK_|.*ECLK)")


def routing(path):
    top = next(iter(json.load(open(path))["modules"].values()))
    nets = {}
    for name, entry in top["netnames"].items():
        text = entry.get("attributes", {}).get("ROUTING")
        if text is None:
            continue
        fields = text.split(";") if text.strip() else []
        if len(fields) % 3:
            raise ValueError(f"{path}: net {name}: ROUTING is not wire, pip and strength triples")
        nets[name] = dict(zip(fields[0::3], fields[1::3]))
    if not nets:
        raise ValueError(f"{path}: no net has a ROUTING attribute")
    return nets


def tree_problems(nets):
    problems, owner = [], {}
    for name, wires in nets.items():
        if any(RE_GLOBAL.search(w) for w in wires):
            for wire in wires:
                if wire in owner:
                    problems.append(f"wire {wire} in nets {owner[wire]} and {name}")
                owner[wire] = name
            continue
        roots = [w for w, pip in wires.items() if not pip]
        if wires and len(roots) != 1:
            problems.append(f"net {name}: {len(roots)} wires without a driving pip")
        for wire, pip in wires.items():
            if wire in owner:
                problems.append(f"wire {wire} in nets {owner[wire]} and {name}")
            owner[wire] = name
            if not pip:
                continue
            ends = pip_ends(pip)
            if ends is None:
                problems.append(f"net {name}: unparsed pip {pip}")
                continue
            source, sink = ends
            if sink != wire:
                problems.append(f"net {name}: pip {pip} drives {sink}, not {wire}")
            if source not in wires:
                problems.append(f"net {name}: pip {pip} starts at {source}, which the net does not hold")
    return problems


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        first, fixed = routing(sys.argv[1]), routing(sys.argv[2])
        record = json.load(open(sys.argv[3]))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"routing check: NOT MET ({error})")
        return 1
    problems = tree_problems(fixed)
    named = set(record.get("nets", []))
    changed = {n for n in set(first) | set(fixed) if first.get(n) != fixed.get(n)}
    for name in sorted(changed - named)[:10]:
        problems.append(f"net {name} differs from the first run, and the hold fix does not name it")
    for name in sorted(named - changed)[:10]:
        problems.append(f"net {name} is named by the hold fix and routed as in the first run")
    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"{len(problems) - 20} more problems")
    print(f"routing check: {len(fixed)} nets, {sum(len(w) for w in fixed.values())} wires, {len(changed)} nets "
          f"changed by the hold fix: " + ("met" if not problems else f"NOT MET, {len(problems)} problems"))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
