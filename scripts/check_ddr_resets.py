#!/usr/bin/env python3
"""Check that every gearbox and divider reset and every edge clock stop is a flop output."""
import argparse
import json
import sys

# cell type, then the control pin that must come straight from a flop
CONTROLS = {"CLKDIVF": "RST", "IDDRX2F": "RST", "ODDRX2F": "RST", "ECLKSYNCB": "STOP"}


def top_module(netlist, name):
    modules = netlist.get("modules", {})
    if name:
        if name not in modules:
            sys.exit(f"error: module {name} is not in the netlist")
        return name, modules[name]
    tops = [m for m, body in modules.items() if int(body.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"error: {len(tops)} top modules in the netlist, give --top")
    return tops[0], modules[tops[0]]


def net_name(module, bit):
    names = [n for n, net in module.get("netnames", {}).items() if bit in net["bits"]]
    names.sort(key=lambda n: (n.startswith("$"), int(module["netnames"][n].get("hide_name", 0)), len(n)))
    return names[0] if names else f"net {bit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--require", default=",".join(CONTROLS),
                        help="cell types of which the netlist must hold at least one")
    args = parser.parse_args()

    try:
        netlist = json.load(open(args.netlist))
    except (OSError, ValueError) as problem:
        sys.exit(f"error: cannot read {args.netlist}: {problem}")
    top, module = top_module(netlist, args.top)

    drivers = {}
    for port, info in module.get("ports", {}).items():
        if info["direction"] != "output":
            for bit in info["bits"]:
                drivers[bit] = ("input port", port, "")
    for cell, info in module.get("cells", {}).items():
        for port, direction in info.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in info["connections"].get(port, []):
                if isinstance(bit, int):
                    drivers[bit] = (info["type"], cell, port)

    found = {kind: 0 for kind in CONTROLS}
    bad = []
    for cell, info in sorted(module.get("cells", {}).items()):
        pin = CONTROLS.get(info["type"])
        if pin is None:
            continue
        found[info["type"]] += 1
        bits = info["connections"].get(pin)
        if not bits:
            bad.append(f"{info['type']} {cell} pin {pin} is not connected")
            continue
        for bit in bits:
            if not isinstance(bit, int):
                bad.append(f"{info['type']} {cell} pin {pin} is tied to constant {bit}")
                continue
            kind, source, port = drivers.get(bit, ("nothing", "", ""))
            if kind == "TRELLIS_FF" and port == "Q":
                continue
            what = f"{kind} {source} {port}".strip()
            bad.append(f"{info['type']} {cell} pin {pin} (net {net_name(module, bit)}) is driven by {what}, "
                       f"not a TRELLIS_FF Q")

    for kind in filter(None, args.require.split(",")):
        if kind not in CONTROLS:
            sys.exit(f"error: {kind} is not a checked cell type")
        if found[kind] == 0:
            bad.append(f"no {kind} cell in {top}")

    checked = sum(found.values())
    for line in bad:
        print(f"error: {line}")
    print(f"{top}: {checked} cells checked " +
          ", ".join(f"{kind} {count}" for kind, count in found.items()) + f", {len(bad)} errors")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
