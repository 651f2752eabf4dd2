#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import time
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The primary clock skew and the insertion delay of the global network are assumed, because the
# ECP5 and ECP5-5G Family Data Sheet (clock switching characteristics) could not be read. nextpnr
# counts every global net as zero delay, the clocks and the nand_clk domain reset on its DCCA alike.
GLOBAL_SKEW_NS = 0.45
GLOBAL_INSERTION_NS = 4.0

# Hold skew by the last global wire that the launching and capturing clock pins share. One tile clock
# wire feeds every register of its tile, so that class takes none. The branch and spine figures are
# assumed shares of GLOBAL_SKEW_NS, which every other pair keeps. Setup keeps GLOBAL_SKEW_NS throughout.
HOLD_SKEW_NS = {"same tile": 0.0, "same branch": 0.15, "same spine": 0.25, "other": GLOBAL_SKEW_NS}
TRELLIS_GLOBALS = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json"

# both tools add the same integer picosecond delays, so this only covers report.json's floats
CROSS_CHECK_TOLERANCE_NS = 0.002

SYNCHRONIZER_SOURCES = ("rtl/common/reset_sync.sv", "rtl/common/sync_level.sv")
SEQUENTIAL_TYPES = {"TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "IOLOGIC", "SIOLOGIC"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
CLOCK_MUX = {"CLK": "CLKMUX", "CLKA": "CLKAMUX", "CLKB": "CLKBMUX", "WCK": "WCKMUX"}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
FEEDBACK_OUTPUT = {"INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}
ASYNC_SINKS = {"TRELLIS_IO": ("I", "T"), "ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"),
               "USRMCLK": ("PADDO", "PADDT")}
PINS = "pins"


class CheckError(Exception):
    pass


def ns(ps):
    return ps / 1000.0


# sdf

TRIPLE = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
RE_INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)\s*$")
RE_IOPATH = re.compile(r"\s*\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)\s*$")
RE_SETUPHOLD = re.compile(r"\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + " " + TRIPLE + r"\)\s*$")
RE_CELLTYPE = re.compile(r'\s*\(CELLTYPE "([^"]*)"\)\s*$')
RE_INSTANCE = re.compile(r"\s*\(INSTANCE ?(.*)\)\s*$")
RE_HEADER = re.compile(r'\s*\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) (.*)\)\s*$')
RE_UNESCAPE = re.compile(r"\\(.)")
BARE = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")"}


def unescape(name):
    return RE_UNESCAPE.sub(r"\1", name)


def split_pin(text):
    i = len(text) - 1
    while i > 0:
        if text[i] == "/" and text[i - 1] != "\\":
            return unescape(text[:i]), unescape(text[i + 1:])
        i -= 1
    raise ValueError(text)


def rise_fall(groups):
    values = [float(g) for g in groups]
    return min(values[0], values[3]), max(values[2], values[5])


class Sdf:
    def __init__(self, path):
        self.cells, self.iopaths, self.arcs, self.checks, self.header, self.unparsed = {}, [], [], [], {}, []
        cell = celltype = None
        with open(path) as sdf:
            for number, line in enumerate(sdf, 1):
                if "(INTERCONNECT" in line:
                    m = RE_INTERCONNECT.match(line)
                    if m:
                        try:
                            ends = (split_pin(m.group(1)), split_pin(m.group(2)))
                        except ValueError:
                            ends = None
                        if ends:
                            self.arcs.append(ends + rise_fall(m.groups()[2:]))
                            continue
                elif "(IOPATH" in line:
                    m = RE_IOPATH.match(line)
                    if m and cell:
                        self.iopaths.append((cell, unescape(m.group(1)), unescape(m.group(2)))
                                            + rise_fall(m.groups()[2:]))
                        continue
                elif "(SETUPHOLD" in line:
                    m = RE_SETUPHOLD.match(line)
                    if m and cell:
                        g = m.groups()
                        self.checks.append((cell, unescape(g[1]), unescape(g[3]), g[2], float(g[6]),
                                            float(g[7]), float(g[9])))
                        continue
                else:
                    if line.strip() in BARE or not line.strip():
                        continue
                    m = RE_CELLTYPE.match(line)
                    if m:
                        celltype = m.group(1)
                        continue
                    m = RE_INSTANCE.match(line)
                    if m and celltype is not None:
                        cell = unescape(m.group(1).strip())
                        self.cells[cell] = celltype
                        celltype = None
                        continue
                    m = RE_HEADER.match(line)
                    if m:
                        self.header[m.group(1)] = m.group(2).strip().strip('"')
                        continue
                self.unparsed.append((number, line.rstrip()))


# constraints, crossing table and nextpnr's own reports

RE_FREQUENCY = re.compile(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;\s*$', re.IGNORECASE)


def read_lpf(path):
    frequencies = {}
    for line in open(path):
        line = line.split("#", 1)[0]
        if "FREQUENCY" not in line.upper():
            continue
        m = RE_FREQUENCY.match(line)
        if not m:
            raise CheckError(f"{path}: unparsed FREQUENCY line: {line.strip()}")
        frequencies[(m.group(1).upper(), m.group(2))] = float(m.group(3))
    if not frequencies:
        raise CheckError(f"{path}: no FREQUENCY lines")
    return frequencies


def read_crossings(path):
    """Rows of the crossing table. A bound is a float in ns, 'destination period', or None where
    the row is not timed; related rows name two outputs of one PLL, timed as a path."""
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        need = ["From", "To", "Signals", "Cell", "Instance", "Owner", "Bound"]
        if reader.fieldnames != need:
            raise CheckError(f"{path}: columns must be {','.join(need)}")
        for number, row in enumerate(reader, 2):
            text = row["Bound"].strip()
            m = re.fullmatch(r"([0-9]+\.[0-9]+) ns(, related clocks)?", text)
            if m:
                bound = float(m.group(1))
            elif text in ("destination period", "not timed"):
                bound = None if text == "not timed" else text
            else:
                raise CheckError(f"{path}:{number}: unparsed bound '{text}'")
            rows.append({"from": row["From"].strip(), "to": row["To"].strip(), "signals": row["Signals"].strip(),
                         "cell": row["Cell"].strip(), "instance": row["Instance"].strip(), "bound": bound,
                         "related": bool(m and m.group(2))})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def pair_bounds(rows, periods):
    """Bound of each clock pair, the smallest of its rows, and the pairs timed as related."""
    bounds, related = {}, set()
    for row in rows:
        if row["from"] not in periods or row["to"] not in periods or row["bound"] is None:
            continue
        pair = (row["from"], row["to"])
        bound = periods[row["to"]] if row["bound"] == "destination period" else row["bound"]
        bounds[pair] = min(bound, bounds.get(pair, bound))
        if row["related"]:
            related.add(pair)
    return bounds, related


def unsynchronized_pairs(rows):
    """Pairs with a row whose cell is none, which may cross into any register."""
    return {(row["from"], row["to"]) for row in rows if row["cell"] == "none"}


def report_paths(path, clock_of_net):
    """nextpnr's one worst path per clock pair from report.json, {(launch, capture): ns}."""
    report = json.load(open(path))
    if "critical_paths" not in report or "fmax" not in report:
        raise CheckError(f"{path} lacks its critical_paths or fmax section")
    paths = {}
    for item in report["critical_paths"]:
        ends = tuple(PINS if event == "<async>" else clock_of_net(event.split()[-1])
                     for event in (item["from"], item["to"]))
        paths[ends] = sum(step["delay"] for step in item["path"])
    return paths


def log_fmax(path, clock_of_net):
    fmax = {}
    for m in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz", open(path).read()):
        fmax[clock_of_net(m.group(1))] = float(m.group(2))
    return fmax


# netlist and clocks

class Netlist:
    def __init__(self, path):
        modules = json.load(open(path))["modules"]
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.bit_names, self.net_bit, self.routing = defaultdict(list), {}, {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.bit_names[bit].append(name)
            if "ROUTING" in net.get("attributes", {}) and len(net["bits"]) == 1:
                self.routing[net["bits"][0]] = net["attributes"]["ROUTING"]
            if len(net["bits"]) == 1 and isinstance(net["bits"][0], int):
                self.net_bit[name] = net["bits"][0]
        self.driver, self.users = {}, defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"].get(port) == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.users[bits[0]].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, cell, port):
        names = self.bit_names.get(self.bit(cell, port), [])
        plain = [n for n in names if "$" not in n]
        return (plain or names or ["?"])[0]

    def tile(self, cell):
        m = re.match(r"X(\d+)/Y(\d+)/", self.cells[cell]["attributes"].get("NEXTPNR_BEL", ""))
        return (int(m.group(1)), int(m.group(2))) if m else None

    def location(self, cell):
        tile = self.tile(cell)
        return f"({tile[0]},{tile[1]})" if tile else "(?)"

    def is_synchronizer(self, cell):
        return any(s in self.cells[cell]["attributes"].get("src", "") for s in SYNCHRONIZER_SOURCES)


def short_name(net):
    return net.replace("$glbnet$", "").split("$")[0].split(".")[-1]


def param(cell, name):
    value = str(cell["parameters"].get(name, "0")).strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


class Clocks:
    """Traces a clock pin back through the clock buffers, and through LUTs with one clock input,
    to its FREQUENCY line. A NET line names its clock after the net, a PORT line after the first
    buffered net below the pin. A clock that passes a LUT is derived: it keeps the period of its
    source and arrives late by the delay of the LUTs and their routing."""

    def __init__(self, netlist, frequencies, sdf):
        self.netlist = netlist
        self.lpf = {}
        for (kind, name), mhz in frequencies.items():
            self.lpf[(kind, name)] = {"mhz": mhz, "name": short_name(name)}
        for (kind, name), entry in self.lpf.items():
            if kind == "PORT" and f"{name}$tr_io" in netlist.cells:
                for cell, port in netlist.users.get(netlist.bit(f"{name}$tr_io", "O"), []):
                    buffer = CLOCK_BUFFERS.get(netlist.cells[cell]["type"])
                    if buffer and port == buffer[0]:
                        entry["name"] = short_name(netlist.net_name(cell, buffer[1]))
        self.period = {e["name"]: 1000.0 / e["mhz"] for e in self.lpf.values()}
        self.source = {e["name"]: f"{k[0]} {k[1]}" for k, e in self.lpf.items()}
        if len(self.period) != len(self.lpf):
            raise CheckError("two FREQUENCY lines give one clock name")
        self.arc = {(a[0], a[1]): (a[2], a[3]) for a in sdf.arcs}
        self.iopath = {(c, f, t): (dmin, dmax) for (c, f, t, dmin, dmax) in sdf.iopaths}
        self.cache, self.latencies = {}, {}

    def trace(self, bit, depth=0):
        """(clock, derived net or None) of a net, or None."""
        if bit in self.cache:
            return self.cache[bit]
        self.cache[bit] = None
        result = None
        names = [n.replace("$glbnet$", "") for n in self.netlist.bit_names.get(bit, [])]
        hit = [n for n in names if ("NET", n) in self.lpf]
        driver = self.netlist.driver.get(bit)
        if hit:
            result = (self.lpf[("NET", hit[0])]["name"], None)
        elif driver is not None and depth < 64:
            kind = self.netlist.cells[driver[0]]["type"]
            if kind == "TRELLIS_IO":
                port = ("PORT", driver[0].rsplit("$tr_io", 1)[0])
                result = (self.lpf[port]["name"], None) if port in self.lpf else None
            elif kind in CLOCK_BUFFERS:
                result = self.trace(self.netlist.bit(driver[0], CLOCK_BUFFERS[kind][0]), depth + 1)
            elif kind == "TRELLIS_COMB":
                found = {self.trace(self.netlist.bit(driver[0], p), depth + 1) for p in "ABCD"} - {None}
                if len({f[0] for f in found}) == 1:
                    result = (found.pop()[0], self.netlist.net_name(*driver))
        self.cache[bit] = result
        return result

    def of_pin(self, cell, port):
        bit = self.netlist.bit(cell, port)
        return None if bit is None else self.trace(bit)

    def latency(self, cell, port):
        """(min, max) ps from where a derived clock leaves its source network to this pin."""
        key = (cell, port)
        if key in self.latencies:
            return self.latencies[key]
        total, result, pending = [0.0, 0.0], (0.0, 0.0), False
        for _ in range(64):
            bit = self.netlist.bit(*key)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                break
            dmin, dmax = self.arc.get((driver, key), (0.0, 0.0))
            total = [total[0] + dmin, total[1] + dmax]
            if pending:
                result, pending = tuple(total), False
            traced = self.trace(bit)
            if traced is None or traced[1] is None:
                break
            kind = self.netlist.cells[driver[0]]["type"]
            if kind in CLOCK_BUFFERS:
                inputs = [CLOCK_BUFFERS[kind][0]]
            elif kind == "TRELLIS_COMB":
                inputs = [p for p in "ABCD" if self.of_pin(driver[0], p)]
                pending = True
            else:
                break
            dmin, dmax = self.iopath.get((driver[0], inputs[0], driver[1]), (0.0, 0.0))
            total = [total[0] + dmin, total[1] + dmax]
            key = (driver[0], inputs[0])
        self.latencies[(cell, port)] = result
        return result

    def of_report(self, net):
        """Clock label of a net that nextpnr names as a clock: the clock, or clock/derived net."""
        bit = self.netlist.net_bit.get(net)
        traced = self.trace(bit) if bit is not None else None
        if traced is None:
            raise CheckError(f"nextpnr names clock '{net}', which no FREQUENCY line reaches")
        return label(traced)

    def pll_phase(self, clock):
        """(pll, phase in ns) of a clock taken straight from a PLL output, else None."""
        for (kind, name), entry in self.lpf.items():
            if entry["name"] != clock or kind != "NET":
                continue
            driver = self.netlist.driver.get(self.netlist.net_bit.get(name))
            if driver is None or self.netlist.cells[driver[0]]["type"] != "EHXPLLL" or driver[1] not in PLL_OUTPUTS:
                return None
            pll = self.netlist.cells[driver[0]]
            feedback = FEEDBACK_OUTPUT.get(pll["parameters"].get("FEEDBK_PATH"))
            reference = self.of_pin(driver[0], "CLKI")
            if feedback is None or reference is None:
                return None
            vco_mhz = (1000.0 / self.period[reference[0]] / param(pll, "CLKI_DIV") * param(pll, "CLKFB_DIV")
                       * param(pll, f"{feedback}_DIV"))
            out = driver[1]
            steps = param(pll, f"{out}_CPHASE") - (param(pll, f"{out}_DIV") - 1) + param(pll, f"{out}_FPHASE") / 8
            return driver[0], steps * 1000.0 / vco_mhz
        return None


def label(traced):
    return traced[0] if traced[1] is None else f"{traced[0]}/{traced[1]}"


def edge_of(netlist, cell, clock_port):
    ci = netlist.cells[cell]
    if ci["type"] in ("IOLOGIC", "SIOLOGIC"):
        if "INV" in (ci["parameters"].get("CLKIMUX"), ci["parameters"].get("CLKOMUX")):
            raise CheckError(f"{cell}: an inverted I/O register clock is not handled")
        return "posedge"
    mux = CLOCK_MUX.get(clock_port)
    return "negedge" if mux and ci["parameters"].get(mux) == "INV" else "posedge"


# global clock network

RE_WIRE = re.compile(r"X(\d+)/Y(\d+)/(\w+)$")
RE_PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->(-?\d+)_(-?\d+)_(\w+)$")


def pip_ends(pip):
    """(source wire, destination wire) of a pip named as nextpnr's ROUTING gives it, or None"""
    m = RE_PIP.match(pip)
    if not m:
        return None
    x, y = int(m.group(1)), int(m.group(2))
    return (f"X{x + int(m.group(3))}/Y{y + int(m.group(4))}/{m.group(5)}",
            f"X{x + int(m.group(6))}/Y{y + int(m.group(7))}/{m.group(8)}")
CLOCK_PIN_WIRES = {"TRELLIS_FF": "CLK{slice}_SLICE", "TRELLIS_COMB": "WCK{slice}_SLICE", "DP16KD": "J{port}_EBR",
                   "IOLOGIC": "JCLK{letter}_IOLOGIC", "SIOLOGIC": "JCLK{letter}_SIOLOGIC"}


class ClockTree:
    """The global wires above each register clock pin, read from the ROUTING of its DCCA's net: the
    tile clock wire (G_HPBX), the branch that drives it (L_HPBX or R_HPBX at the tap column of its
    row) and the spine that drives the branch (G_VPTX at the spine's own tile). nextpnr binds the tile
    wire without a pip and reaches the spine through the tap's copy of G_VPTX, so those two links are
    made from the device's tap and spine table, as nextpnr's global router makes them."""

    def __init__(self, netlist, globals_path):
        self.netlist = netlist
        device = json.load(open(globals_path))
        self.taps = []
        for name, tap in device["taps"].items():
            column = int(name[1:])
            self.taps += [(tap["lx0"], tap["lx1"], "L", column), (tap["rx0"], tap["rx1"], "R", column)]
        self.spines = {(name[0], int(name[2:])): (spine["x"], spine["y"]) for name, spine in device["spines"].items()}
        self.upper_rows = max(q["y1"] for name, q in device["quadrants"].items() if name.startswith("U"))
        self.nets, self.problems, self.tiles, self.chains = {}, [], {}, {}
        for name, cell in netlist.cells.items():
            bit = netlist.bit(name, "CLKO") if cell["type"] == "DCCA" else None
            if bit is not None:
                self.nets[bit] = self.parse(bit)

    def parse(self, bit):
        """{wire: the wire driving it through a pip, or None}"""
        text = self.netlist.routing.get(bit)
        fields = text.split(";") if text else []
        if not fields or len(fields) % 3:
            self.problems.append(f"global net {self.netlist.bit_names[bit][0]} has no ROUTING of wire, pip and "
                                 f"strength triples")
            return {}
        drivers = {}
        for wire, pip in zip(fields[0::3], fields[1::3]):
            ends = pip_ends(pip)
            if pip and not ends:
                self.problems.append(f"unparsed pip {pip} in the ROUTING of {self.netlist.bit_names[bit][0]}")
            drivers[wire] = ends[0] if ends else None
        return drivers

    def pin_wire(self, cell, port):
        ci = self.netlist.cells[cell]
        pattern = CLOCK_PIN_WIRES.get(ci["type"])
        location, _, site = ci["attributes"].get("NEXTPNR_BEL", "").rpartition("/")
        if pattern is None or not site:
            return None
        slice_index = "ABCD".find(site[5]) if site.startswith("SLICE") else -1
        return f"{location}/" + pattern.format(slice=slice_index, port=port, letter=site[-1])

    def chain(self, cell, port):
        """(net, tile wire, branch, spine) above a clock pin, or None off the global network"""
        key = (cell, port)
        if key in self.chains:
            return self.chains[key]
        bit = self.netlist.bit(cell, port)
        drivers = self.nets.get(bit)
        result = None
        if drivers:
            wire = self.pin_wire(cell, port)
            for _ in range(8):
                if wire is None or wire not in drivers or RE_WIRE.match(wire).group(3).startswith("G_HPBX"):
                    break
                wire = drivers[wire]
            if wire in drivers and RE_WIRE.match(wire).group(3).startswith("G_HPBX"):
                result = self.tile_chain(bit, wire, drivers)
            else:
                self.problems.append(f"{cell}.{port}: no path from {self.pin_wire(cell, port)} up to a tile clock "
                                     f"wire in the ROUTING of {self.netlist.bit_names[bit][0]}")
        self.chains[key] = result
        return result

    def tile_chain(self, bit, tile, drivers):
        if (bit, tile) in self.tiles:
            return self.tiles[(bit, tile)]
        m = RE_WIRE.match(tile)
        x, y, track = int(m.group(1)), int(m.group(2)), m.group(3)[len("G_HPBX"):]
        result = None
        tap = [(side, column) for x0, x1, side, column in self.taps if x0 <= x <= x1]
        if tap:
            side, column = tap[0]
            branch = f"X{column}/Y{y}/{side}_HPBX{track}"
            feed = drivers.get(branch) or ""
            place = self.spines.get(("U" if y <= self.upper_rows else "L", column))
            spine = place and f"X{place[0]}/Y{place[1]}/{feed.rpartition('/')[2]}"
            if branch in drivers and feed.endswith(f"/G_VPTX{track}") and spine in drivers:
                result = (bit, tile, branch, spine)
        if result is None:
            self.problems.append(f"tile clock wire {tile} of {self.netlist.bit_names[bit][0]}: no branch and spine "
                                 f"above it in the ROUTING")
        self.tiles[(bit, tile)] = result
        return result


def skew_class(launch, capture):
    if launch is None or capture is None or launch[0] != capture[0]:
        return "other"
    if launch[1] == capture[1]:
        return "same tile"
    if launch[2] == capture[2]:
        return "same branch"
    return "same spine" if launch[3] == capture[3] else "other"


# timing graph

class Timing:
    def __init__(self, sdf, netlist, clocks, tree):
        self.netlist, self.clocks = netlist, clocks
        self.index, self.keys, self.fanout, self.arc = {}, [], [], {}
        self.problems, self.unclocked = [], set()
        cells = sdf.cells

        # arcs: routing, then cell delays; a clock pin takes no data
        for (source, sink, dmin, dmax) in sdf.arcs:
            if sink[1] in CLOCK_PORTS and cells.get(sink[0]) in SEQUENTIAL_TYPES:
                continue
            self.add_arc(source, sink, "routing", dmin, dmax, False)
        launches = []
        for (cell, src, dst, dmin, dmax) in sdf.iopaths:
            if src in CLOCK_PORTS and cells[cell] in SEQUENTIAL_TYPES:
                launches.append((cell, src, dst, dmin, dmax))
            else:
                self.add_arc((cell, src), (cell, dst), "logic", dmin, dmax, cells[cell] == "DCCA")

        # every clock pin of the netlist must reach a FREQUENCY line
        for name, cell in netlist.cells.items():
            if cell["type"] in SEQUENTIAL_TYPES:
                for port in CLOCK_PORTS & set(cell["connections"]):
                    if netlist.bit(name, port) is not None and clocks.of_pin(name, port) is None:
                        self.unclocked.add(f"{name}.{port}")

        # startpoints and endpoints, each with the latency of a derived clock
        self.starts = []
        for (cell, clock_port, out, dmin, dmax) in launches:
            traced = clocks.of_pin(cell, clock_port)
            if traced is None or netlist.bit(cell, out) is None:
                continue
            late = clocks.latency(cell, clock_port)
            domain = (traced[0], edge_of(netlist, cell, clock_port), traced[1])
            self.starts.append((self.node((cell, out)), domain, dmin + late[0], dmax + late[1],
                                tree.chain(cell, clock_port)))
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_IO" and netlist.bit(name, "O") is not None:
                self.starts.append((self.node((name, "O")), (PINS, "posedge", None), 0.0, 0.0, None))

        self.endpoints = {}
        for (cell, port, clock_port, edge, setup, hold_min, hold) in sdf.checks:
            key = (cell, port, clock_port)
            if key in self.endpoints or netlist.bit(cell, port) is None:
                continue
            traced = clocks.of_pin(cell, clock_port)
            if traced is None:
                continue
            expected = edge_of(netlist, cell, clock_port)
            if edge != expected:
                self.problems.append(f"{cell}.{port}: SDF checks on {edge} {clock_port}, the clock mux gives {expected}")
            self.endpoints[key] = (self.node((cell, port)), (traced[0], edge, traced[1]), setup, hold,
                                   clocks.latency(cell, clock_port), tree.chain(cell, clock_port))

    def unchecked(self):
        """Data inputs of registers and memories that take an arrival but no timing check."""
        ends = {e[0] for e in self.endpoints.values()}
        found = defaultdict(int)
        for i, (cell, port) in enumerate(self.keys):
            if not self.arrival[i] or self.fanout[i] or i in ends:
                continue
            kind = self.netlist.cells[cell]["type"]
            if (kind in ("TRELLIS_FF", "DP16KD") or (kind in ("IOLOGIC", "SIOLOGIC") and port != "PADDI")
                    or (kind == "TRELLIS_COMB" and port.startswith("W"))):
                if self.netlist.cells[cell]["port_directions"].get(port) == "input":
                    found[f"{kind}.{port}"] += 1
        return found

    def domains(self):
        return {s[1] for s in self.starts} | {e[1] for e in self.endpoints.values()}

    def clock_pins(self, name):
        pins = set()
        for cell, ci in self.netlist.cells.items():
            if ci["type"] in SEQUENTIAL_TYPES:
                for port in CLOCK_PORTS & set(ci["connections"]):
                    traced = self.clocks.of_pin(cell, port)
                    if traced and label(traced) == name:
                        pins.add((cell, port))
        return pins

    def node(self, key):
        i = self.index.get(key)
        if i is None:
            i = self.index[key] = len(self.keys)
            self.keys.append(key)
            self.fanout.append([])
        return i

    def add_arc(self, source, sink, kind, dmin, dmax, on_global):
        u, v = self.node(source), self.node(sink)
        self.fanout[u].append((v, dmin, dmax, on_global))
        self.arc[(u, v)] = (kind, dmin, dmax, on_global)

    def propagate(self):
        """Arrival per pin and launch domain: [max, min, pred of max, pred of min, max with the
        global network's insertion, its pred, whether that path rides a data global]."""
        n = len(self.keys)
        indegree = [0] * n
        for fan in self.fanout:
            for arc in fan:
                indegree[arc[0]] += 1
        arrival = self.arrival = [None] * n
        for (node, domain, dmin, dmax, _) in self.starts:
            if arrival[node] is None:
                arrival[node] = {}
            arrival[node][domain] = [dmax, dmin, -1, -1, dmax, -1, False]
        insertion = GLOBAL_INSERTION_NS * 1000.0
        queue = [i for i in range(n) if indegree[i] == 0]
        self.order = []
        while queue:
            u = queue.pop()
            self.order.append(u)
            here = arrival[u]
            for (v, dmin, dmax, on_global) in self.fanout[u]:
                indegree[v] -= 1
                if indegree[v] == 0:
                    queue.append(v)
                if here is None:
                    continue
                there = arrival[v]
                if there is None:
                    there = arrival[v] = {}
                extra = insertion if on_global else 0.0
                for domain, a in here.items():
                    b = there.get(domain)
                    tmax, tmin, tphys = a[0] + dmax, a[1] + dmin, a[4] + dmax + extra
                    if b is None:
                        there[domain] = [tmax, tmin, u, u, tphys, u, a[6] or on_global]
                        continue
                    if tmax > b[0]:
                        b[0], b[2] = tmax, u
                    if tmin < b[1]:
                        b[1], b[3] = tmin, u
                    if tphys > b[4]:
                        b[4], b[5], b[6] = tphys, u, a[6] or on_global
        if len(self.order) != n:
            raise CheckError(f"combinational loop: {n - len(self.order)} pins are not in topological order")

    def propagate_hold(self, spread):
        """Shortest arrival per pin, launch domain and launching clock chain, with its predecessor. A
        chain that arrives more than spread after the earliest of its domain is dropped, because no
        skew class can make its path the worst hold check of any endpoint below."""
        early = self.early = [None] * len(self.keys)
        for (node, domain, dmin, dmax, chain) in self.starts:
            here = early[node] = early[node] or {}
            if (domain, chain) not in here or dmin < here[(domain, chain)][0]:
                here[(domain, chain)] = (dmin, -1)
        for u in self.order:
            here = early[u]
            if not here:
                continue
            if len(here) > 1:
                first = {}
                for (domain, _), (t, _) in here.items():
                    first[domain] = min(t, first.get(domain, t))
                here = early[u] = {k: a for k, a in here.items() if a[0] <= first[k[0]] + spread}
            for (v, dmin, dmax, on_global) in self.fanout[u]:
                there = early[v]
                if there is None:
                    there = early[v] = {}
                for key, a in here.items():
                    t = a[0] + dmin
                    b = there.get(key)
                    if b is None or t < b[0]:
                        there[key] = (t, u)

    def walk_early(self, node, key):
        pins = [node]
        while self.early[node][key][1] >= 0:
            node = self.early[node][key][1]
            pins.append(node)
        pins.reverse()
        return pins

    def walk(self, node, launch, slot):
        """Pins of a path back to its startpoint, following pred index slot."""
        pins = [node]
        while True:
            pred = self.arrival[node][launch][slot]
            if pred < 0:
                break
            pins.append(pred)
            node = pred
        pins.reverse()
        return pins

    def start_cell(self, entry, slot=2):
        return self.keys[self.walk(entry["node"], entry["launch"], slot)[0]][0]

    def path_lines(self, entry, longest=True):
        if longest:
            pins = self.walk(entry["node"], entry["launch"], 5)
            launch = self.arrival[pins[0]][entry["launch"]][4]
        else:
            pins = self.walk_early(entry["node"], entry["early"])
            launch = self.early[pins[0]][entry["early"]][0]
        total = launch
        start = self.keys[pins[0]]
        kind = "source" if entry["launch"][0] == PINS else "clk-to-q"
        note = f" (after the {entry['launch'][2]} clock's latency)" if entry["launch"][2] else ""
        lines = [f"  {kind:>9} {ns(launch):6.3f} {ns(total):7.3f} Source {start[0]}.{start[1]}{note}"]
        for u, v in zip(pins, pins[1:]):
            kind, dmin, dmax, on_global = self.arc[(u, v)]
            delay = (dmax + (GLOBAL_INSERTION_NS * 1000.0 if on_global else 0.0)) if longest else dmin
            total += delay
            source, sink = self.keys[u], self.keys[v]
            if kind == "routing":
                text = (f"Net {self.netlist.net_name(*source)} {self.netlist.location(source[0])} -> "
                        f"{self.netlist.location(sink[0])}")
            else:
                text = f"{source[0]}.{source[1]} -> {sink[1]}" + (" (global network, assumed)" if on_global else "")
            lines.append(f"  {kind:>9} {ns(delay):6.3f} {ns(total):7.3f} {text}")
        late = entry["latency"][0 if longest else 1]
        if late:
            total -= late
            lines.append(f"  {'clk-late':>9} {-ns(late):6.3f} {ns(total):7.3f} capture clock {entry['capture'][2]} "
                         f"late by its LUTs and routing")
        if longest:
            total += entry["setup"]
            lines.append(f"  {'setup':>9} {ns(entry['setup']):6.3f} {ns(total):7.3f} Sink {entry['cell']}.{entry['port']}")
        else:
            total -= entry["hold"]
            lines.append(f"  {'hold':>9} {-ns(entry['hold']):6.3f} {ns(total):7.3f} Sink {entry['cell']}.{entry['port']}")
        if longest and entry.get("uncertainty"):
            lines.append(f"  {'skew':>9} {-ns(entry['uncertainty']):6.3f} {ns(total - entry['uncertainty']):7.3f} "
                         f"clock uncertainty (assumed)")
        elif not longest:
            lines.append(f"  {'skew':>9} {0.0 - ns(entry['uncertainty']):6.3f} {ns(total - entry['uncertainty']):7.3f} "
                         f"clock skew, {entry['class']}" + (" (assumed)" if entry["uncertainty"] else ""))
        return lines


# the hold fix's list (flow/hold_fix.py)

HOLD_FIX_MARGIN_PS = 20  # hold slack above zero that the fix aims at
SETUP_KEEP_PS = 100  # a lengthened path stays this far inside its clock's or crossing's worst path
DOWNSTREAM_LIMIT = 2000  # pins searched below an arc for the endpoints it feeds


def hold_fix_list(timing, hold, same, pairs, pins):
    """Each hold miss with the routed arcs of its shortest path, last arc first, the delay the
    path lacks, and for each arc how much maximum delay it may gain: the least allowance of the
    endpoints below it, an endpoint's allowance keeping each path into it SETUP_KEEP_PS inside the
    worst setup slack of its clock (or zero, where that is larger) and inside the worst path of its
    crossing or pin group, so that neither the setup figures nor nextpnr's worst paths move."""
    allowance = {}

    def allow(node, value):
        allowance[node] = min(value, allowance.get(node, value))

    for entries in same.values():
        worst = max(0.0, min(e["slack"] for e in entries)) if entries else 0.0
        for e in entries:
            allow(e["node"], e["slack"] - worst - SETUP_KEEP_PS)
    for entries in pairs.values():
        top = max(e["phys"] for e in entries)
        for e in entries:
            allow(e["node"], top - e["phys"] - SETUP_KEEP_PS)
    by_capture = defaultdict(list)
    for e in pins:
        by_capture[e["capture"]].append(e)
    for entries in by_capture.values():
        top = max(e["max"] for e in entries)
        for e in entries:
            allow(e["node"], top - e["max"] - SETUP_KEEP_PS)

    def cap_below(node):
        seen, stack, caps = {node}, [node], []
        while stack:
            u = stack.pop()
            if u in allowance:
                caps.append(allowance[u])
            for (v, _, _, _) in timing.fanout[u]:
                if v not in seen:
                    if len(seen) >= DOWNSTREAM_LIMIT:
                        return 0
                    seen.add(v)
                    stack.append(v)
        return max(0, int(min(caps))) if caps else 0

    misses = []
    for clock in sorted(hold):
        for e in hold[clock]:
            if e["hold_slack"] >= 0:
                continue
            path = timing.walk_early(e["node"], e["early"])
            arcs = []
            for u, v in reversed(list(zip(path, path[1:]))):
                kind, dmin, dmax, _ = timing.arc[(u, v)]
                if kind == "routing":
                    arcs.append({"driver": list(timing.keys[u]), "sink": list(timing.keys[v]),
                                 "min_ps": int(round(dmin)), "max_ps": int(round(dmax)), "cap_ps": cap_below(v)})
            misses.append({"endpoint": f"{e['cell']}.{e['port']}", "clock": clock, "class": e["class"],
                           "slack_ps": int(round(e["hold_slack"])),
                           "need_ps": math.ceil(-e["hold_slack"]) + HOLD_FIX_MARGIN_PS, "arcs": arcs})
    return {"margin_ps": HOLD_FIX_MARGIN_PS, "setup_keep_ps": SETUP_KEEP_PS, "misses": misses}


# checks

class Report:
    def __init__(self):
        self.failures = []

    def say(self, text=""):
        print(text)

    def fail(self, text):
        self.failures.append(text)


def run(args):
    started = time.time()
    folder = args.seed_dir
    sdf_path = args.sdf or os.path.join(folder, "timaru.sdf")
    json_path = args.json or os.path.join(folder, "routed.json")
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    for path in (sdf_path, json_path, report_path, log_path, args.lpf, args.crossings, args.globals):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    out = Report()
    say, fail = out.say, out.fail

    frequencies = read_lpf(args.lpf)
    rows = read_crossings(args.crossings)

    t0 = time.time()
    sdf = Sdf(sdf_path)
    t_sdf = time.time() - t0
    if sdf.header.get("TIMESCALE") != "1ps" or sdf.header.get("DIVIDER") != "/":
        raise CheckError(f"{sdf_path}: TIMESCALE {sdf.header.get('TIMESCALE')} and DIVIDER "
                         f"{sdf.header.get('DIVIDER')}, expected 1ps and /")
    for number, line in sdf.unparsed[:10]:
        fail(f"unparsed SDF line {number}: {line.strip()}")
    if len(sdf.unparsed) > 10:
        fail(f"{len(sdf.unparsed) - 10} more unparsed SDF lines")
    if not sdf.arcs or not sdf.checks:
        fail(f"{sdf_path}: no INTERCONNECT or no SETUPHOLD entries")

    t0 = time.time()
    netlist = Netlist(json_path)
    t_json = time.time() - t0
    differ = set(c for c in sdf.cells if c) ^ set(netlist.cells)
    if differ:
        fail(f"the SDF and the routed JSON disagree on {len(differ)} cells, such as {sorted(differ)[0]}")

    clocks = Clocks(netlist, frequencies, sdf)
    periods = clocks.period
    theirs = report_paths(report_path, clocks.of_report)
    fmax = log_fmax(log_path, clocks.of_report)
    if not fmax:
        fail(f"{log_path}: no 'Max frequency for clock' line")

    t0 = time.time()
    tree = ClockTree(netlist, args.globals)
    timing = Timing(sdf, netlist, clocks, tree)
    for problem in timing.problems:
        fail(problem)
    for problem in tree.problems[:10]:
        fail(problem)
    if len(tree.problems) > 10:
        fail(f"{len(tree.problems) - 10} more clock pins or wires without their global chain")
    for pin in sorted(timing.unclocked):
        fail(f"unknown clock on {pin}: no FREQUENCY line reaches it through the clock buffers")
    timing.propagate()
    timing.propagate_hold(1000.0 * (max(HOLD_SKEW_NS.values()) - min(HOLD_SKEW_NS.values())))
    t_graph = time.time() - t0
    for pin, count in sorted(timing.unchecked().items()):
        fail(f"{count} {pin} inputs take an arrival and no timing check")

    def show(title, entry, longest=True):
        say(title)
        for line in timing.path_lines(entry, longest):
            say(line)

    bounds, related = pair_bounds(rows, periods)
    phases = {}
    for pair in related:
        a, b = clocks.pll_phase(pair[0]), clocks.pll_phase(pair[1])
        if not a or not b or a[0] != b[0] or abs(periods[pair[0]] - periods[pair[1]]) > 1e-6:
            fail(f"{pair[0]} -> {pair[1]} is timed as related, but the two are not outputs of one PLL at one period")
            continue
        phases[pair] = (b[1] - a[1]) % periods[pair[1]] or periods[pair[1]]

    say(f"{sdf_path}: {len(sdf.cells)} cells, {len(sdf.arcs)} routed arcs, {len(sdf.iopaths)} cell arcs, "
        f"{len(sdf.checks)} timing checks, read in {t_sdf:.1f} s; routed JSON read in {t_json:.1f} s; "
        f"arrival times in {t_graph:.1f} s")
    say(f"global network: skew {GLOBAL_SKEW_NS:.2f} ns (assumed), insertion "
        f"{GLOBAL_INSERTION_NS:.2f} ns on data routed over a global (assumed); hold skew by class: "
        + ", ".join(f"{kind} {skew:.2f} ns" for kind, skew in HOLD_SKEW_NS.items())
        + " (assumed but same tile)")
    say(f"{len(timing.endpoints)} timing endpoints, {len(timing.starts)} startpoints, "
        f"cross-check tolerance {CROSS_CHECK_TOLERANCE_NS} ns")

    # classify every endpoint and launch
    same, hold, pairs, pins, over_global = defaultdict(list), defaultdict(list), defaultdict(list), [], []
    checks = defaultdict(int)
    for (cell, port, clock_port), (node, capture, setup, hold_time, late, chain) in timing.endpoints.items():
        checks[capture[0]] += 1
        for launch, a in (timing.arrival[node] or {}).items():
            entry = {"cell": cell, "port": port, "node": node, "launch": launch, "capture": capture,
                     "setup": setup, "hold": hold_time, "max": a[0] + setup, "phys": a[4] + setup,
                     "min": a[1], "global": a[6], "latency": late, "chain": chain}
            if launch[0] == PINS:
                pins.append(entry)
                continue
            pair = (launch[0], capture[0])
            if launch[0] == capture[0]:
                same[capture[0]].append(entry)
                hold[capture[0]].append(entry)
                if a[6]:
                    over_global.append(entry)
                continue
            entry["kind"] = "reset synchronizer" if port == "LSR" and netlist.is_synchronizer(cell) else "data"
            pairs[pair].append(entry)
            if pair in phases:
                hold[capture[0]].append(entry)
    summary = {"clocks": {}, "pairs": {}, "cross_check": {}}

    say()
    say("== setup, same clock")
    say(f"{'clock':14} {'period':>7} {'checks':>7} {'timed':>7} {'path':>8} {'nextpnr':>8} {'slack':>8} "
        f"{'log Fmax':>9}")
    for clock in sorted(periods):
        period = periods[clock] * 1000.0
        entries = same.get(clock, [])
        for e in entries:
            allowed = period if e["launch"][1] == e["capture"][1] else period / 2
            e["uncertainty"] = GLOBAL_SKEW_NS * 1000.0
            e["slack"] = allowed + e["latency"][0] - e["phys"] - e["uncertainty"]
        worst = min(entries, key=lambda e: e["slack"], default=None)
        path = max((e["max"] for e in entries if e["launch"][1] == e["capture"][1]
                    and e["launch"][2] is None and e["capture"][2] is None), default=None)
        reported = theirs.get((clock, clock))
        record = summary["clocks"][clock] = {"period": ns(period), "checks": checks.get(clock, 0),
                                             "timed": len(entries)}
        if worst is not None:
            record.update(setup_slack=round(ns(worst["slack"]), 3), worst_path=ns(path))
            if worst["slack"] < 0:
                fail(f"{clock}: setup slack {ns(worst['slack']):.3f} ns")
        if reported is not None or path is not None:
            summary["cross_check"][clock] = {"here": None if path is None else ns(path), "nextpnr": reported}
            if reported is None or path is None or abs(reported - ns(path)) > CROSS_CHECK_TOLERANCE_NS:
                fail(f"{clock}: worst setup path {None if path is None else ns(path)} ns here, "
                     f"{reported} ns in report.json")
        say(f"{clock:14} {ns(period):7.3f} {checks.get(clock, 0):7d} {len(entries):7d} "
            + (f"{ns(path):8.3f} " if path is not None else f"{'-':>8} ")
            + (f"{reported:8.3f} " if reported is not None else f"{'-':>8} ")
            + (f"{ns(worst['slack']):8.3f} " if worst else f"{'-':>8} ")
            + (f"{fmax[clock]:9.2f}" if clock in fmax else f"{'-':>9}"))
    say("path: worst routed path with the global network at zero, as nextpnr counts it; slack: the period less "
        "that path, the insertion on data globals and the clock uncertainty")

    say()
    say("== clocks that time no fabric path")
    for clock in sorted(periods):
        if same.get(clock) or any(clock in p for p in pairs):
            continue
        loads = defaultdict(int)
        for bit, users in netlist.users.items():
            if (clocks.trace(bit) or ("",))[0] == clock:
                for cell, port in users:
                    loads[f"{netlist.cells[cell]['type']}.{port}"] += 1
        text = ", ".join(f"{n} {k}" for k, n in sorted(loads.items())) or "no loads"
        say(f"{clock} ({clocks.source[clock]}, {1000.0 / periods[clock]:.2f} MHz): checked, no flip-flop, EBR or "
            f"I/O register path in the fabric is timed by it; {checks.get(clock, 0)} timing checks name it and "
            f"none has an arrival; its loads are {text}")
        summary["clocks"][clock]["fabric_paths"] = 0

    say()
    say(f"== worst {args.worst} setup paths of each clock")
    for clock in sorted(periods):
        for rank, e in enumerate(sorted(same.get(clock, []), key=lambda e: e["slack"])[:args.worst], 1):
            show(f"Critical path {rank} for clock '{clock}': slack {ns(e['slack']):.3f} ns"
                 + (", reset over a data global" if e["global"] else ""), e)

    say()
    say("== global clock networks, from the ROUTING of each DCCA's net")
    say(f"{'net':28} {'clock pins':>10} {'tile wires':>10} {'branches':>9} {'spines':>7}")
    for bit in sorted(tree.nets, key=lambda b: netlist.bit_names[b][0]):
        chains = [c for c in tree.chains.values() if c and c[0] == bit]
        if chains:
            say(f"{netlist.bit_names[bit][0]:28} {len(chains):10d} {len({c[1] for c in chains}):10d} "
                f"{len({c[2] for c in chains}):9d} {len({c[3] for c in chains}):7d}")
    say("clock pins of registers, memories and I/O registers only")

    say()
    say("== hold, same clock and related clocks")
    say(f"{'clock':14} {'checks':>7} {'no skew':>8} {'uniform':>8} {'misses':>7} {'slack':>8} {'misses':>7}")
    listed = len(re.findall(r"Hold/min time violation for", open(log_path).read()))
    worst_paths, by_class = [], []
    for clock in sorted(periods):
        entries = hold.get(clock, [])
        if not entries:
            say(f"{clock:14} {0:7d} {'-':>8} {'-':>8} {'-':>7} {'-':>8} {'-':>7}")
            continue
        for e in entries:
            pair = (e["launch"][0], e["capture"][0])
            earlier = periods[clock] * 1000.0 - phases[pair] * 1000.0 if pair in phases else 0.0
            margin = earlier - e["latency"][1] - e["hold"]
            e["no_skew"] = e["min"] + margin
            e["uniform"] = e["no_skew"] - GLOBAL_SKEW_NS * 1000.0
            launches = [(t, chain) for (domain, chain), (t, _) in timing.early[e["node"]].items()
                        if domain == e["launch"]]
            if not launches or min(t for t, _ in launches) != e["min"]:
                raise CheckError(f"{e['cell']}.{e['port']}: the shortest arrivals per clock chain disagree with "
                                 f"the shortest arrival")
            e["hold_slack"] = None
            for t, chain in launches:
                kind = skew_class(chain, e["chain"])
                slack = t + margin - HOLD_SKEW_NS[kind] * 1000.0
                if e["hold_slack"] is None or slack < e["hold_slack"]:
                    e.update(hold_slack=slack, early=(e["launch"], chain), uncertainty=HOLD_SKEW_NS[kind] * 1000.0)
                    e["class"] = kind
        entries.sort(key=lambda e: e["hold_slack"])
        worst, no_skew = entries[0], min(e["no_skew"] for e in entries)
        uniform = min(e["uniform"] for e in entries)
        misses = [e for e in entries if e["hold_slack"] < 0]
        uniform_misses = sum(1 for e in entries if e["uniform"] < 0)
        record = summary["clocks"][clock]
        record.update(hold_slack=round(ns(worst["hold_slack"]), 3), hold_misses=len(misses),
                      hold_slack_uniform=round(ns(uniform), 3), hold_misses_uniform=uniform_misses,
                      hold_slack_without_skew=round(ns(no_skew), 3), hold_classes={})
        say(f"{clock:14} {len(entries):7d} {ns(no_skew):8.3f} {ns(uniform):8.3f} {uniform_misses:7d} "
            f"{ns(worst['hold_slack']):8.3f} {len(misses):7d}")
        if misses:
            fail(f"{clock}: {len(misses)} hold misses, worst {ns(worst['hold_slack']):.3f} ns ({worst['class']})")
        for kind in HOLD_SKEW_NS:
            group = [e for e in entries if e["class"] == kind]
            if group:
                record["hold_classes"][kind] = {"skew": HOLD_SKEW_NS[kind], "checks": len(group),
                                                "slack": round(ns(group[0]["hold_slack"]), 3),
                                                "misses": sum(1 for e in group if e["hold_slack"] < 0)}
                by_class.append((clock, kind, record["hold_classes"][kind]))
        worst_paths += [(clock, e) for e in entries[:args.worst if misses else 1]]
    say(f"no skew: the global network at zero, as nextpnr counts it; uniform: less {GLOBAL_SKEW_NS:.2f} ns "
        f"(assumed) on every check, listed and not failed; slack and misses: less the skew of each check's class; "
        f"nextpnr's log lists {listed} hold violations")

    say()
    say("== hold by skew class, the class of each check's worst launch")
    say(f"{'clock':14} {'class':12} {'skew':>5} {'checks':>7} {'slack':>8} {'misses':>7}")
    for clock, kind, figures in by_class:
        say(f"{clock:14} {kind:12} {figures['skew']:5.2f} {figures['checks']:7d} {figures['slack']:8.3f} "
            f"{figures['misses']:7d}")
    say("same tile: one tile clock wire feeds both registers; same branch: two tile clock wires on one branch; "
        "same spine: two branches on one spine; other: two spines, two clock nets or a clock off the global "
        "network; every skew but same tile's is assumed")
    for clock, e in worst_paths:
        show(f"Hold path for clock '{clock}' from '{e['launch'][0]}', {e['class']}: slack "
             f"{ns(e['hold_slack']):.3f} ns", e, False)

    say()
    say("== domain resets released over a data global network")
    if not over_global:
        say("no same-clock path rides a data global")
    by_clock = defaultdict(list)
    for e in over_global:
        by_clock[e["capture"][0]].append(e)
    for clock, entries in sorted(by_clock.items()):
        bound = bounds.get((clock, clock))
        worst = max(entries, key=lambda e: e["phys"])
        verdict = "NO BOUND" if bound is None else ("met" if ns(worst["phys"]) <= bound else "MISSED")
        summary["pairs"][f"{clock} -> {clock}"] = {"bound": bound, "global": ns(worst["phys"]), "verdict": verdict}
        say(f"{clock} -> {clock}: {len(entries)} endpoints, worst {ns(worst['max']):.3f} ns routed, "
            f"{ns(worst['phys']):.3f} ns with the insertion, bound {bound if bound is not None else 'none'} ns, {verdict}")
        if verdict != "met":
            fail(f"{clock} reset over a data global: {ns(worst['phys']):.3f} ns, bound {bound}")

    say()
    say("== crossings: worst routed path, clock-to-out to setup, insertion included on data globals")
    say(f"{'launch':14} {'capture':14} {'paths':20} {'endpoints':>9} {'worst':>8} {'bound':>8}  verdict")
    for pair in sorted(set(pairs) | {p for p in bounds if p[0] != p[1]}):
        entries, bound = pairs.get(pair, []), bounds.get(pair)
        record = summary["pairs"][f"{pair[0]} -> {pair[1]}"] = {"bound": bound}
        for kind in ("data", "reset synchronizer"):
            group = [e for e in entries if e["kind"] == kind]
            if not group and kind == "reset synchronizer":
                continue
            worst = max(group, key=lambda e: e["phys"], default=None)
            if kind == "reset synchronizer":
                verdict = "reported, released by reset_sync"
            elif worst is None:
                verdict = "no path"
            elif bound is None:
                verdict = "NO BOUND"
            else:
                verdict = "met" if ns(worst["phys"]) <= bound else "MISSED"
            if verdict in ("NO BOUND", "MISSED"):
                fail(f"crossing {pair[0]} -> {pair[1]}: {ns(worst['phys']):.3f} ns, bound {bound}")
            record[kind] = {"endpoints": len(group), "worst": None if worst is None else ns(worst["phys"]),
                            "verdict": verdict}
            say(f"{pair[0]:14} {pair[1]:14} {kind:20} {len(group):9d} "
                + (f"{ns(worst['phys']):8.3f} " if worst else f"{'-':>8} ")
                + (f"{bound:8.2f}" if bound is not None else f"{'none':>8}") + f"  {verdict}")
        reported = theirs.get(pair)
        path = max((e["max"] for e in entries if e["launch"][2] is None and e["capture"][2] is None), default=None)
        if reported is not None or path is not None:
            summary["cross_check"][f"{pair[0]} -> {pair[1]}"] = {"here": None if path is None else ns(path),
                                                              "nextpnr": reported}
            if reported is None or path is None or abs(reported - ns(path)) > CROSS_CHECK_TOLERANCE_NS:
                fail(f"crossing {pair[0]} -> {pair[1]}: worst path {None if path is None else ns(path)} ns here, "
                     f"{reported} ns in report.json")
    allowed = unsynchronized_pairs(rows)
    for pair, entries in sorted(pairs.items()):
        outside = sorted({f"{e['cell']}.{e['port']}" for e in entries
                          if e["kind"] == "data" and not netlist.is_synchronizer(e["cell"])})
        if outside and pair not in allowed:
            fail(f"crossing {pair[0]} -> {pair[1]} reaches {len(outside)} inputs outside a synchronizer cell, "
                 f"such as {outside[0]}, and no row of the table names that pair with cell none")
        elif outside:
            say(f"{pair[0]} -> {pair[1]}: {len(outside)} inputs outside a synchronizer cell, as the table allows")
    first = {(e["cell"], e["port"]) for p in pairs.values() for e in p
             if e["kind"] == "data" and netlist.is_synchronizer(e["cell"])}
    say(f"{len(first)} synchronizer inputs take crossing paths; those paths are timed here against the pair's "
        f"bound and not as same-clock paths, and the same-clock inputs of those flip-flops are timed with "
        f"their clock")
    for pair, phase in sorted(phases.items()):
        say(f"{pair[0]} -> {pair[1]} are outputs of one PLL, capture {phase:.3f} ns after launch; hold is checked "
            f"against the capture edge {periods[pair[1]] - phase:.3f} ns before launch")

    say()
    say(f"== worst {args.worst} paths of each crossing")
    for pair in sorted(pairs):
        for kind in ("data", "reset synchronizer"):
            group = sorted((e for e in pairs[pair] if e["kind"] == kind), key=lambda e: -e["phys"])
            for rank, e in enumerate(group[:args.worst if kind == "data" else 1], 1):
                show(f"Crossing path {rank} '{pair[0]}' -> '{pair[1]}', {kind}: {ns(e['phys']):.3f} ns"
                     + (", insertion of the data global included" if e["global"] else ""), e)

    say()
    say("== asynchronous inputs and outputs, not timed here (I/O timing budget, reset synchronizers)")
    by_capture = defaultdict(list)
    for e in pins:
        by_capture[label((e["capture"][0], e["capture"][2]))].append(e)
    for clock, entries in sorted(by_capture.items()):
        sources = sorted({timing.start_cell(e).rsplit("$tr_io", 1)[0] for e in entries})
        worst = max(e["max"] for e in entries)
        say(f"pins -> {clock}: {len(entries)} endpoints from {', '.join(sources)}; worst {ns(worst):.3f} ns")
        reported = theirs.get((PINS, clock))
        if reported is None or abs(reported - ns(worst)) > CROSS_CHECK_TOLERANCE_NS:
            fail(f"pins -> {clock}: worst path {ns(worst):.3f} ns here, {reported} ns in report.json")
    outputs = defaultdict(float)
    for name, cell in netlist.cells.items():
        for port in ASYNC_SINKS.get(cell["type"], ()):
            node = timing.index.get((name, port))
            for launch, a in ((timing.arrival[node] or {}).items() if node is not None else ()):
                if launch[0] != PINS:
                    name_of = label((launch[0], launch[2]))
                    outputs[name_of] = max(outputs[name_of], a[0])
    for clock, worst in sorted(outputs.items()):
        say(f"{clock} -> pins and clock control inputs: worst {ns(worst):.3f} ns")
        reported = theirs.get((clock, PINS))
        if "/" not in clock and (reported is None or abs(reported - ns(worst)) > CROSS_CHECK_TOLERANCE_NS):
            fail(f"{clock} -> pins: worst path {ns(worst):.3f} ns here, {reported} ns in report.json")
    for pair in theirs:
        if pair[0] != PINS and pair[1] == PINS and pair[0] not in outputs:
            fail(f"{pair[0]} -> pins: nextpnr reports {theirs[pair]} ns, no such path here")

    derived = sorted({label((d[0], d[2])) for d in timing.domains() if d[2]})
    if derived:
        say()
        say("== derived clocks, timed as their source clock with the latency of their LUTs and routing")
        for name in derived:
            lates = [timing.clocks.latency(c, p) for (c, p) in timing.clock_pins(name)]
            say(f"{name}: {len(lates)} clock pins, latency {ns(min(l[0] for l in lates)):.3f} to "
                f"{ns(max(l[1] for l in lates)):.3f} ns")
        for pair in sorted(p for p in theirs if any("/" in c for c in p)):
            say(f"nextpnr's path {pair[0]} -> {pair[1]} ({theirs[pair]:.3f} ns) is not compared: nextpnr times a "
                f"derived clock as a clock of its own")

    say()
    say(f"finished in {time.time() - started:.1f} s")
    if out.failures:
        say(f"ROUTED TIMING NOT MET: {len(out.failures)} failures")
        for f in out.failures:
            say(f"  {f}")
    else:
        say("routed timing met: every clock for setup and hold, every crossing within its bound")
    summary["met"] = not out.failures
    summary["failures"] = out.failures
    if args.hold_fix_list:
        with open(args.hold_fix_list, "w") as f:
            json.dump(hold_fix_list(timing, hold, same, pairs, pins), f, indent=1)
    if args.summary:
        with open(args.summary, "w") as f:
            json.dump(summary, f, indent=1)
    return 0 if not out.failures else 1


def main():
    parser = argparse.ArgumentParser(description="setup, hold and crossing check of one routed seed")
    parser.add_argument("seed_dir", help="folder with routed.json, report.json and pnr.log of one seed")
    parser.add_argument("--sdf", help="SDF to read instead of SEED_DIR/timaru.sdf")
    parser.add_argument("--json", help="routed JSON to read instead of SEED_DIR/routed.json")
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "timaru.lpf"))
    parser.add_argument("--crossings", default=os.path.join(REPO, "doc", "crossings.csv"))
    parser.add_argument("--globals", default=TRELLIS_GLOBALS, help="the device's tap and spine table from Trellis")
    parser.add_argument("--worst", type=int, default=5, help="paths listed per clock and per crossing")
    parser.add_argument("--summary", help="write the figures and failures as JSON")
    parser.add_argument("--hold-fix-list", help="write each hold miss with the arcs of its path for flow/hold_fix.py")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"ROUTED TIMING NOT MET: {error}")
        if args.summary:
            with open(args.summary, "w") as f:
                json.dump({"met": False, "failures": [str(error)]}, f)
        return 1


if __name__ == "__main__":
    sys.exit(main())
