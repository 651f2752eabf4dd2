#!/usr/bin/env python3
"""Summarises the place-and-route seeds: every clock, hold included, per seed.

Usage: pnr_summary.py [--lpf LPF] [--crossings CSV] PNR_DIR COMMITTED_SEED SEED...
The release needs the committed seed and at least one other to meet every clock. Each routed
seed is checked by routed_timing.py, whose log and figures are left in the seed's folder. Where
flow/hold_fix.sh fixed a seed's hold misses, the first run's figures (unfixed/routed_timing.json)
must equal the fixed run's in setup slack and in every crossing's worst path, and the fixed run is
the seed. The committed seed may leave no hold miss.
"""
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from routed_timing import CheckError, pair_bounds, read_crossings, read_lpf, short_name  # noqa: E402

REPO = os.path.dirname(HERE)
PATHS = {"--lpf": os.path.join(REPO, "constraints", "timaru.lpf"),
         "--crossings": os.path.join(REPO, "doc", "crossings.csv")}


def clock_name(event):
    return short_name(event.split()[-1])


def nextpnr_crossings(report, bounds):
    """nextpnr's one worst path of each clock pair against the table's bound."""
    rows = []
    for path in report.get("critical_paths", []):
        if "<async>" in (path["from"], path["to"]):
            continue
        pair = (clock_name(path["from"]), clock_name(path["to"]))
        if pair[0] == pair[1]:
            continue
        delay = sum(step.get("delay", 0.0) for step in path["path"])
        bound = bounds.get(pair)
        # one path per pair, so a reset path hides the pair's data paths; routed_timing.py sees them all
        if path["path"] and path["path"][-1]["to"]["port"] == "LSR":
            verdict = "reset path"
        elif bound is None:
            verdict = "no bound"
        else:
            verdict = "met" if delay <= bound else "MISSED"
        rows.append((pair, delay, bound, verdict))
    return rows


def routed_timing(folder):
    """Runs the routed timing check of one seed and reads its figures back."""
    summary = os.path.join(folder, "routed_timing.json")
    if os.path.exists(summary):
        os.remove(summary)
    with open(os.path.join(folder, "routed_timing.log"), "w") as log:
        code = subprocess.run([sys.executable, os.path.join(HERE, "routed_timing.py"), folder, "--lpf", PATHS["--lpf"],
                               "--crossings", PATHS["--crossings"], "--summary", summary], stdout=log,
                              stderr=subprocess.STDOUT).returncode
    if not os.path.exists(summary):
        return {"met": False, "failures": [f"routed_timing.py exited {code} without figures"]}
    result = json.load(open(summary))
    if code != 0 and result.get("met"):
        result = {"met": False, "failures": [f"routed_timing.py exited {code}"]}
    return result


def setup_figures(timing):
    """The figures that the hold fix must leave as they were: each clock's setup slack and worst
    path, and each crossing's worst paths."""
    figures = {}
    for name, clock in timing.get("clocks", {}).items():
        figures[f"{name} setup slack"] = clock.get("setup_slack")
        figures[f"{name} worst path"] = clock.get("worst_path")
    for pair, record in timing.get("pairs", {}).items():
        for kind, value in record.items():
            if isinstance(value, dict):
                figures[f"{pair} {kind}"] = value.get("worst")
            elif kind == "global":
                figures[f"{pair} global"] = value
    return figures


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def hold_fix(folder, result):
    """The hold fix's state, and the first run's hold figures where it ran."""
    state_file = os.path.join(folder, "hold_fix_state")
    if not os.path.exists(state_file):
        result["error"] = "no hold_fix_state (flow/hold_fix.sh did not run)"
        return
    result["hold_fix"] = open(state_file).read().strip()
    if result["hold_fix"].startswith("failed:"):
        result["error"] = "the hold fix " + result["hold_fix"]
        return
    if not result["hold_fix"].startswith("fixed:"):
        return
    first_file = os.path.join(folder, "unfixed", "routed_timing.json")
    if not os.path.exists(first_file):
        result["error"] = "fixed, but the first run's routed_timing.json is missing"
        return
    first = json.load(open(first_file))
    result["first_hold"] = {name: (c.get("hold_misses"), c.get("hold_slack"))
                            for name, c in first.get("clocks", {}).items() if c.get("hold_misses") is not None}
    before, after = setup_figures(first), setup_figures(result["timing"])
    moved = [f"{k}: {figure(before.get(k))} before the fix, {figure(after.get(k))} after"
             for k in sorted(set(before) | set(after)) if before.get(k) != after.get(k)]
    if moved:
        result["error"] = "the hold fix moved a setup figure: " + moved[0]


def seed_result(folder, bounds):
    result = {"exit": None, "fmax": {}, "util": {}, "error": None, "routed": False, "bitstream": False,
              "crossings": [], "timing": {"met": False, "failures": ["not run"]}, "hold_fix": None,
              "first_hold": None}
    code_file = os.path.join(folder, "exit_code")
    if not os.path.exists(code_file):
        result["error"] = "not run"
        return result
    result["exit"] = int(open(code_file).read().strip())
    report_file = os.path.join(folder, "report.json")
    log_file = os.path.join(folder, "pnr.log")
    if not os.path.exists(report_file) or not os.path.exists(log_file):
        result["error"] = "no report or log"
        return result
    report = json.load(open(report_file))
    result["fmax"] = {k: (v["achieved"], v["constraint"]) for k, v in report.get("fmax", {}).items()}
    result["crossings"] = nextpnr_crossings(report, bounds)
    result["util"] = {k: v["used"] for k, v in report.get("utilization", {}).items() if v["used"]}
    log = open(log_file).read()
    result["routed"] = "Routing complete." in log and "Program finished normally." in log
    pack_file = os.path.join(folder, "ecppack_exit_code")
    result["bitstream"] = os.path.exists(pack_file) and open(pack_file).read().strip() == "0"
    if not result["fmax"]:
        result["error"] = "no fmax section"
    if result["routed"]:
        result["timing"] = routed_timing(folder)
    else:
        result["timing"] = {"met": False, "failures": ["did not route"]}
    hold_fix(folder, result)
    return result


def hold_misses(result):
    clocks = result["timing"].get("clocks", {})
    if not clocks:
        return None
    return sum(c.get("hold_misses") or 0 for c in clocks.values())


def met(result):
    return (result["error"] is None and result["exit"] == 0 and result["routed"] and result["bitstream"]
            and all(a >= c for a, c in result["fmax"].values()) and result["timing"].get("met", False))


def slack(clock, key):
    value = clock.get(key)
    return "-" if value is None else f"{value:.3f}"


def main():
    args = sys.argv[1:]
    while args and args[0] in PATHS and len(args) > 1:
        PATHS[args[0]] = args[1]
        args = args[2:]
    if len(args) < 3 or args[0].startswith("--"):
        sys.exit(__doc__)
    folder, committed, seeds = args[0], args[1], args[2:]
    try:
        rows = read_crossings(PATHS["--crossings"])
        periods = {short_name(name): 1000.0 / mhz for (kind, name), mhz in read_lpf(PATHS["--lpf"]).items()
                   if kind == "NET"}
    except CheckError as error:
        sys.exit(f"release timing: NOT MET ({error})")
    bounds, _ = pair_bounds(rows, periods)
    results = {s: seed_result(os.path.join(folder, f"seed{s}"), bounds) for s in seeds}

    print("nextpnr Fmax, achieved/constraint MHz")
    clocks = sorted({c for r in results.values() for c in r["fmax"]})
    print("clock".ljust(36) + "".join(f"seed {s}".rjust(16) for s in seeds))
    for clock in clocks:
        row = clock.ljust(36)
        for s in seeds:
            a_c = results[s]["fmax"].get(clock)
            row += (f"{a_c[0]:7.2f}/{a_c[1]:<6.2f}" if a_c else "missing").rjust(16)
        print(row)

    print()
    print("routed_timing.py, worst setup/hold slack in ns")
    names = sorted({c for r in results.values() for c in r["timing"].get("clocks", {})})
    print("clock".ljust(36) + "".join(f"seed {s}".rjust(16) for s in seeds))
    for name in names:
        row = name.ljust(36)
        for s in seeds:
            clock = results[s]["timing"].get("clocks", {}).get(name)
            text = "missing" if clock is None else f"{slack(clock, 'setup_slack')}/{slack(clock, 'hold_slack')}"
            row += text.rjust(16)
        print(row)

    print()
    for s in seeds:
        for pair, record in sorted(results[s]["timing"].get("pairs", {}).items()):
            data = record.get("data") or {}
            if data.get("worst") is not None:
                print(f"seed {s}: crossing {pair}, worst data path {data['worst']:6.3f} ns, bound {record['bound']}, "
                      f"{data['verdict']}")
        for pair, delay, bound, verdict in results[s]["crossings"]:
            print(f"seed {s}: nextpnr's one path {pair[0]} -> {pair[1]} {delay:6.3f} ns, bound {bound}, {verdict}")

    print()
    for s in seeds:
        r = results[s]
        print(f"seed {s}: hold fix {r['hold_fix'] or 'state missing'}")
        if r["first_hold"]:
            print(f"seed {s}:   first run " + ", ".join(f"{name} {n} hold misses, worst {w:.3f} ns"
                                                       for name, (n, w) in sorted(r["first_hold"].items()) if n))

    print()
    for s in seeds:
        r = results[s]
        state = "met" if met(r) else "NOT MET"
        extra = f" ({r['error']})" if r["error"] else ""
        print(f"seed {s}: exit {r['exit']}, routed {'yes' if r['routed'] else 'NO'}, "
              f"bitstream {'yes' if r['bitstream'] else 'NO'}, routed timing "
              f"{'met' if r['timing'].get('met') else 'NOT MET'}, {state}{extra}")
        for failure in r["timing"].get("failures", []):
            print(f"seed {s}:   {failure}")
    others = [s for s in seeds if s != committed and met(results[s])]
    misses = hold_misses(results[committed]) if committed in results else None
    print(f"committed seed {committed}: " + ("no hold miss" if misses == 0 else
          f"{'unknown' if misses is None else misses} hold misses, the bound is none"))
    print(f"committed seed {committed}: " + ("met" if committed in results and met(results[committed]) else "NOT MET")
          + f"; other seeds met: {', '.join(others) if others else 'none'}")
    ok = committed in results and met(results[committed]) and misses == 0 and others
    print("release timing: " + ("met" if ok else "NOT MET"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
