#!/usr/bin/env python3
"""Summarises the place-and-route seeds: every clock, hold included, per seed.

Usage: pnr_summary.py PNR_DIR COMMITTED_SEED SEED...
The release needs the committed seed and at least one other to meet every clock.
"""
import json
import os
import re
import sys


# routed delay bounds of the crossings, from the clock plan; a pair not listed is not timed
CROSSING_BOUNDS = {
    ("u_link.rx_clk", "core_clk"): 10.0,
    ("core_clk", "u_link.tx_clk"): 10.0,
    ("u_link.rx_clk", "u_link.tx_clk"): 10.0,
    ("u_link.tx_clk", "core_clk"): 12.5,
    ("core_clk", "nand_clk"): 10.0,
    ("nand_clk", "core_clk"): 10.0,
    ("core_clk", "sdram_clk"): 7.5,
    ("sdram_clk", "core_clk"): 7.5,
    ("nand_clk", "sdram_clk"): 7.5,
    ("sdram_clk", "nand_clk"): 7.5,
    ("nand_clk", "nand_dqs_clk"): 1.5,
}


def clock_name(event):
    return event.split()[-1].replace("$glbnet$", "")


def crossings(report):
    """Worst routed path of each timed clock pair: (pair, delay, bound, verdict)."""
    rows = []
    for path in report.get("critical_paths", []):
        pair = (clock_name(path["from"]), clock_name(path["to"]))
        if pair[0] == pair[1] or pair not in CROSSING_BOUNDS:
            continue
        delay = sum(step.get("delay", 0.0) for step in path["path"])
        bound = CROSSING_BOUNDS[pair]
        # nextpnr gives one path per pair, so a reset path hides the pair's data paths
        if path["path"] and path["path"][-1]["to"]["port"] == "LSR":
            verdict = "reset path, data paths not seen"
        else:
            verdict = "met" if delay <= bound else "MISSED"
        rows.append((pair, delay, bound, verdict))
    return rows


def seed_result(folder):
    result = {"exit": None, "fmax": {}, "hold": [], "util": {}, "error": None, "routed": False,
              "bitstream": False, "crossings": []}
    code_file = os.path.join(folder, "exit_code")
    if not os.path.exists(code_file):
        result["error"] = "not run"
        return result
    result["exit"] = int(open(code_file).read().strip())
    report_file = os.path.join(folder, "report.json")
    if not os.path.exists(report_file):
        result["error"] = "no report"
        return result
    report = json.load(open(report_file))
    result["fmax"] = {k: (v["achieved"], v["constraint"]) for k, v in report.get("fmax", {}).items()}
    result["crossings"] = crossings(report)
    result["util"] = {k: v["used"] for k, v in report.get("utilization", {}).items() if v["used"]}
    log = open(os.path.join(folder, "pnr.log")).read()
    # nextpnr lists hold (min delay) violations only when it finds some
    result["hold"] = re.findall(r".*hold.*violat.*", log, flags=re.IGNORECASE)
    result["routed"] = "Routing complete." in log and "Program finished normally." in log
    pack_file = os.path.join(folder, "ecppack_exit_code")
    result["bitstream"] = os.path.exists(pack_file) and open(pack_file).read().strip() == "0"
    if not result["fmax"]:
        result["error"] = "no fmax section"
    return result


def met(result):
    return (result["error"] is None and result["exit"] == 0 and result["routed"] and result["bitstream"]
            and not result["hold"] and all(a >= c for a, c in result["fmax"].values())
            and all(row[3] == "met" for row in result["crossings"]))


def main():
    folder, committed, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
    results = {s: seed_result(os.path.join(folder, f"seed{s}")) for s in seeds}
    clocks = sorted({c for r in results.values() for c in r["fmax"]})
    print("clock".ljust(36) + "".join(f"seed {s}".rjust(14) for s in seeds))
    for clock in clocks:
        row = clock.ljust(36)
        for s in seeds:
            a_c = results[s]["fmax"].get(clock)
            row += (f"{a_c[0]:7.2f}/{a_c[1]:<6.2f}" if a_c else "missing").rjust(14)
        print(row)
    for s in seeds:
        for pair, delay, bound, verdict in results[s]["crossings"]:
            print(f"seed {s}: crossing {pair[0]} -> {pair[1]} {delay:6.2f} ns, bound {bound:5.2f} ns, {verdict}")
    for s in seeds:
        r = results[s]
        state = "met" if met(r) else "NOT MET"
        extra = f" ({r['error']})" if r["error"] else ""
        print(f"seed {s}: exit {r['exit']}, routed {'yes' if r['routed'] else 'NO'}, "
              f"bitstream {'yes' if r['bitstream'] else 'NO'}, hold violations listed {len(r['hold'])}, "
              f"{state}{extra}")
    others = [s for s in seeds if s != committed and met(results[s])]
    ok = met(results[committed]) and others
    print("release timing: " + ("met" if ok else "NOT MET"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
