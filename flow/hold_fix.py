# Hold fix, run by nextpnr-ecp5 as its --post-route script.
#
# The routed check (scripts/routed_timing.py --hold-fix-list) of a first place-and-route run lists
# each hold miss with the routed arcs of its shortest path, last arc first, and the delay the path
# lacks. This script runs in a second run of the same command, whose placement and routing must be
# those of the first: it compares every net's routing with the first run's routed JSON and stops on
# any difference. It then lengthens, for each miss, the last arc that can be lengthened: the part of
# the net's route that serves that arc alone is unbound and routed again from the same branch wire
# over free general-routing wires near the two ends, on the shortest detour whose minimum delay is
# at least the old one plus what the path lacks, and whose maximum delay grows by no more than the
# list allows for setup. nextpnr's router then runs again, must leave every net as it is, and times
# the fixed routing, and nextpnr writes the routed JSON, SDF, report and configuration of the fixed
# routing, so the SDF still comes from the routing run. Any arc that cannot be fixed, any net whose
# route is left broken, any net the router changes and any difference from the first run stops
# nextpnr with an error.
#
# Environment: HOLD_FIX_LIST (the list), HOLD_FIX_REFERENCE (the first run's routed JSON),
# HOLD_FIX_REPORT (the record this script writes, JSON).

import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from check_routing import routing as read_routing  # noqa: E402

RE_WIRE = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")
# general routing wires: zero-length, one-, two- and six-tile spans
RE_GENERAL = re.compile(r"^[HV]0[0126][A-Z]\d{4}$")
BOX = 4  # tiles beyond the branch and the sink that a detour may use
WINDOW_PS = 800  # how far past the wanted minimum delay the search looks
TRIES = 50  # routes bound and timed before an arc is given up


class FixError(Exception):
    pass


record = {"arcs": [], "checked_nets": 0, "failures": []}


def write_record():
    path = os.environ.get("HOLD_FIX_REPORT")
    if path:
        with open(path, "w") as f:
            json.dump(record, f, indent=1)


def tile(wire):
    m = RE_WIRE.match(wire)
    return (int(m.group(1)), int(m.group(2))) if m else None


def routing_of(net):
    up = {}
    for wire, pm in net.wires:
        up[wire] = pm.pip or ""
    return up


def compare_with_reference(path):
    """Every routed net of the first run must carry the same wires and pips here."""
    try:
        reference = read_routing(path)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise FixError(f"the first run's routed JSON: {error}")
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net
    for name, theirs in reference.items():
        net = nets.get(name)
        if net is None:
            raise FixError(f"reference net {name} is not in this run")
        ours = routing_of(net)
        if ours != theirs:
            only_there = sorted(set(theirs.items()) - set(ours.items()))[:1]
            only_here = sorted(set(ours.items()) - set(theirs.items()))[:1]
            raise FixError(f"net {name} is routed otherwise than in the first run: {only_there} there, "
                           f"{only_here} here")
    return len(reference)


def arc_delay(net, sink_wire):
    """(min, max) of the route from the net's source to sink_wire, as the SDF writer sums it."""
    up = routing_of(net)
    total_min = total_max = 0
    wire, seen = sink_wire, set()
    while True:
        if wire not in up:
            raise FixError(f"net {net.name}: wire {wire} is not bound to it")
        if wire in seen:
            raise FixError(f"net {net.name}: its route loops at {wire}")
        seen.add(wire)
        pip = up[wire]
        if not pip:
            return total_min, total_max
        delay = ctx.getPipDelay(pip)
        total_min += delay.minDelay()
        total_max += delay.maxDelay()
        wire = ctx.getPipSrcWire(pip)


CELLS = {}


def user_of(cell_name, port):
    if not CELLS:
        for name, c in ctx.cells:
            CELLS[name] = c
    cell = CELLS.get(cell_name)
    if cell is None:
        raise FixError(f"no cell {cell_name}")
    net = None
    for name, pi in cell.ports:
        if name == port:
            net = pi.net
    if net is None:
        raise FixError(f"{cell_name}.{port} is not connected")
    for user in net.users:
        if user.cell.name == cell_name and user.port == port:
            return cell, net, user
    raise FixError(f"{cell_name}.{port} is not a user of net {net.name}")


def sink_wire_of(cell, port, net):
    wire = ctx.getBelPinWire(cell.bel, port)
    if not wire or wire not in routing_of(net):
        raise FixError(f"{cell.name}.{port}: its bel pin wire {wire} is not in the route of {net.name}")
    return wire


def exclusive_segment(net, sink_wire):
    """The pips that serve sink_wire alone, sink end first, and the branch wire above them."""
    up = routing_of(net)
    children = {}
    for wire, pip in up.items():
        if pip:
            source = ctx.getPipSrcWire(pip)
            children[source] = children.get(source, 0) + 1
    sinks = set()
    for user in net.users:
        if user.cell.bel:
            wire = ctx.getBelPinWire(user.cell.bel, user.port)
            if wire:
                sinks.add(wire)
    pips, wire = [], sink_wire
    while True:
        pip = up[wire]
        if not pip:
            raise FixError(f"net {net.name}: {sink_wire} is its source")
        pips.append(pip)
        source = ctx.getPipSrcWire(pip)
        if children.get(source, 0) > 1 or not up[source] or source in sinks:
            return pips, source
        wire = source


def search(branch, sink_wire, own_wires, want_min, limit_max):
    """Routes from branch to sink_wire over free wires, as lists of pips, shortest first, whose
    minimum delay is at least want_min and whose maximum delay is at most limit_max at the delays
    of the moment. A pip's delay grows with the pips bound below its source wire, so the route is
    timed again once bound."""
    tiles = [tile(branch), tile(sink_wire)]
    x0, x1 = min(t[0] for t in tiles) - BOX, max(t[0] for t in tiles) + BOX
    y0, y1 = min(t[1] for t in tiles) - BOX, max(t[1] for t in tiles) + BOX
    bound = want_min + WINDOW_PS
    allowed_cache = {}

    def allowed(wire):
        if wire in allowed_cache:
            return allowed_cache[wire]
        ok = False
        if wire == sink_wire or wire in own_wires:
            ok = True
        elif wire != branch:
            m = RE_WIRE.match(wire)
            if m and x0 <= int(m.group(1)) <= x1 and y0 <= int(m.group(2)) <= y1 and RE_GENERAL.match(m.group(3)):
                ok = ctx.checkWireAvail(wire)
        allowed_cache[wire] = ok
        return ok

    def dijkstra(start, forward):
        best = {start: (0, 0)}
        via = {}
        heap = [(0, 0, start)]
        while heap:
            dmin, dmax, wire = heapq.heappop(heap)
            if best[wire][0] < dmin or dmin > bound:
                continue
            if wire != start and wire in (sink_wire, branch):
                continue
            pips = ctx.getPipsDownhill(wire) if forward else ctx.getPipsUphill(wire)
            for pip in pips:
                other = ctx.getPipDstWire(pip) if forward else ctx.getPipSrcWire(pip)
                if other == start or not (allowed(other) or other == (sink_wire if forward else branch)):
                    continue
                if not ctx.checkPipAvail(pip):
                    continue
                delay = ctx.getPipDelay(pip)
                nmin, nmax = dmin + delay.minDelay(), dmax + delay.maxDelay()
                if nmin > bound:
                    continue
                if other not in best or nmin < best[other][0]:
                    best[other] = (nmin, nmax)
                    via[other] = pip
                    heapq.heappush(heap, (nmin, nmax, other))
        return best, via

    ahead, ahead_via = dijkstra(branch, True)
    behind, behind_via = dijkstra(sink_wire, False)
    meets = []
    for wire, (amin, amax) in ahead.items():
        if wire in behind:
            bmin, bmax = behind[wire]
            if amin + bmin >= want_min and amax + bmax <= limit_max:
                meets.append((amin + bmin, amax + bmax, wire))
    meets.sort()
    for total_min, total_max, meet in meets[:TRIES]:
        first, wire = [], meet
        while wire != branch:
            pip = ahead_via[wire]
            first.append(pip)
            wire = ctx.getPipSrcWire(pip)
        first.reverse()
        second, wire = [], meet
        while wire != sink_wire:
            pip = behind_via[wire]
            second.append(pip)
            wire = ctx.getPipDstWire(pip)
        pips = first + second
        wires = [ctx.getPipDstWire(p) for p in pips]
        if len(set(wires)) == len(wires) and branch not in wires:
            yield pips


def user_delays(net):
    delays = {}
    for user in net.users:
        if user.cell.bel:
            delays[(user.cell.name, user.port)] = arc_delay(net, sink_wire_of(user.cell, user.port, net))
    return delays


def bind(pips, net):
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_WEAK)


def unbind(pips):
    for pip in pips:
        ctx.unbindPip(pip)


def lengthen(cell_name, port, need_ps, cap_ps):
    """Lengthens the arc into cell_name.port by at least need_ps of minimum delay, and its maximum
    delay by at most cap_ps, leaving every other arc of the net as it was. Returns the record of
    the change, or None where no route within the search does it."""
    cell, net, user = user_of(cell_name, port)
    sink_wire = sink_wire_of(cell, port, net)
    others = user_delays(net)
    before = others.pop((cell_name, port))
    if ctx.getNetinfoRouteDelay(net, user) != before[1]:
        raise FixError(f"{cell_name}.{port}: nextpnr's route delay {ctx.getNetinfoRouteDelay(net, user)} ps "
                       f"differs from the sum of its pips {before[1]} ps")
    pips, branch = exclusive_segment(net, sink_wire)
    old = list(reversed(pips))  # branch end first
    old_min = sum(ctx.getPipDelay(p).minDelay() for p in pips)
    old_max = sum(ctx.getPipDelay(p).maxDelay() for p in pips)
    own = {ctx.getPipDstWire(p) for p in pips}
    unbind(old)
    tried = 0
    for route in search(branch, sink_wire, own, old_min + need_ps, old_max + cap_ps):
        tried += 1
        bind(route, net)
        after = arc_delay(net, sink_wire)
        if after[0] - before[0] >= need_ps and after[1] - before[1] <= cap_ps:
            now = user_delays(net)
            now.pop((cell_name, port))
            if now != others:
                raise FixError(f"{cell_name}.{port}: the detour changed another arc of {net.name}")
            if ctx.getNetinfoRouteDelay(net, user) != after[1]:
                raise FixError(f"{cell_name}.{port}: nextpnr's route delay disagrees with the detour")
            return {"net": net.name, "sink": f"{cell_name}.{port}", "branch": branch, "before_ps": list(before),
                    "after_ps": list(after), "pips_removed": len(pips), "pips_added": len(route),
                    "routes_tried": tried, "route": route}
        unbind(route)
    bind(old, net)
    others[(cell_name, port)] = before
    if arc_delay(net, sink_wire) != before or user_delays(net) != others:
        raise FixError(f"{cell_name}.{port}: the old route could not be put back as it was")
    return None


def check_all_users(names):
    """Every user of every touched net still reached from the net's source."""
    for name, net in ctx.nets:
        if name not in names:
            continue
        for user in net.users:
            if user.cell.bel:
                arc_delay(net, sink_wire_of(user.cell, user.port, net))


def main():
    listing = json.load(open(os.environ["HOLD_FIX_LIST"]))
    record["checked_nets"] = compare_with_reference(os.environ["HOLD_FIX_REFERENCE"])
    added = {}  # (cell, port) -> minimum delay added there, ps
    touched = set()
    misses = sorted(listing["misses"], key=lambda m: -m["need_ps"])
    for miss in misses:
        arcs = miss["arcs"]
        for arc in arcs:
            cell, net, user = user_of(*arc["sink"])
            now = arc_delay(net, sink_wire_of(cell, arc["sink"][1], net))
            if (arc["sink"][0], arc["sink"][1]) not in added and list(now) != [arc["min_ps"], arc["max_ps"]]:
                raise FixError(f"{arc['sink'][0]}.{arc['sink'][1]}: route delay {list(now)} ps here, "
                               f"{[arc['min_ps'], arc['max_ps']]} in the list")
        need = miss["need_ps"] - sum(added.get(tuple(a["sink"]), 0) for a in arcs)
        entry = {"endpoint": miss["endpoint"], "need_ps": miss["need_ps"], "left_ps": need, "fixed_at": None}
        if need <= 0:
            entry["fixed_at"] = "an arc lengthened for another miss"
            record["arcs"].append(entry)
            continue
        for arc in arcs:
            key = tuple(arc["sink"])
            if key in added:
                continue
            try:
                change = lengthen(key[0], key[1], need, arc["cap_ps"])
            except FixError as error:
                entry.setdefault("tried", []).append(f"{key[0]}.{key[1]}: {error}")
                continue
            if change is None:
                entry.setdefault("tried", []).append(f"{key[0]}.{key[1]}: no detour within the window and cap")
                continue
            added[key] = change["after_ps"][0] - change["before_ps"][0]
            touched.add(change["net"])
            entry.update(fixed_at=f"{key[0]}.{key[1]}", change=change)
            break
        record["arcs"].append(entry)
        if entry["fixed_at"] is None:
            record["failures"].append(f"{miss['endpoint']}: no arc of its path could be lengthened by {need} ps")
    check_all_users(touched)
    record["lengthened"] = len(added)
    record["nets"] = sorted(touched)
    if record["failures"]:
        return
    # nextpnr's router, run again, must find every arc routed and change nothing; it times the
    # fixed routing for the log and report, and writes its ROUTING attributes for the routed JSON
    before = {}
    for name, net in ctx.nets:
        before[name] = routing_of(net)
    if not ctx.route():
        raise FixError("nextpnr's router failed on the fixed routing")
    changed, count = 0, 0
    for name, net in ctx.nets:
        count += 1
        if before.get(name) != routing_of(net):
            changed += 1
    if changed or count != len(before):
        raise FixError(f"nextpnr's router, run again after the fix, changed the routing of {changed} nets")
    record["routed_again"] = "no net changed"


try:
    main()
except FixError as error:
    record["failures"].append(str(error))
except Exception as error:  # a fault of this script stops nextpnr too, with the record written
    record["failures"].append(f"{type(error).__name__}: {error}")
write_record()
if record["failures"]:
    raise RuntimeError("hold fix failed: " + "; ".join(record["failures"][:5]))
print(f"hold fix: {record['checked_nets']} nets routed as in the first run, {record.get('lengthened', 0)} arcs "
      f"lengthened on {len(record.get('nets', []))} nets for {len(record['arcs'])} misses")
