#!/usr/bin/env python3
"""Planted faults: draws them into a committed table and checks that CI catches each.

  mutants.py draw COUNT SEED PATH...   append COUNT new rows drawn from PATH files
  mutants.py run [ID...]               plant each row in a copy and expect its check to fail

The table (tests/mutants.tsv) only grows. A row is planted on its own line, or on the one line
that holds its original text when lines above it have moved. A row whose text is gone is
reported as retired and is not counted. A row whose text has moved to several lines fails the
run unless its note marks it retired. A row marked equivalent stays listed.
"""
import concurrent.futures
import csv
import json
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = os.environ.get("MUTANTS_TABLE", "tests/mutants.tsv")
FIELDS = ["id", "path", "line", "operator", "original", "mutated", "check", "note"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


# fixed operator list
def op_eq_ne(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_and_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_const_inc(line):
    m = re.search(r"(\d+)'d(\d+)", line)
    if m:
        width, value = int(m.group(1)), int(m.group(2))
        new = (value + 1) % (1 << width)
        return line[:m.start()] + f"{width}'d{new}" + line[m.end():]
    return None


def op_invert_if(line):
    m = re.search(r"\bif \((.*)\)", line)
    if m and line.count("(") == line.count(")"):
        return line[:m.start()] + f"if (!({m.group(1)}))" + line[m.end():]
    return None


def op_plus_minus(line):
    if "+ 1'b1" in line:
        return line.replace("+ 1'b1", "- 1'b1", 1)
    return None


def op_frequency(line):
    m = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"([^\"]+)\"\s+([\d.]+)\s*MHZ", line, re.IGNORECASE)
    if m:
        value = float(m.group(3))
        return line[:m.start(3)] + f"{value / 10:g}" + line[m.end(3):]
    return None


def op_locate(line):
    m = re.search(r"LOCATE\s+COMP\s+\"([^\"]+)\"\s+SITE\s+\"(\w+)\"", line)
    if not m:
        return None
    db = json.load(open(IODB))
    pins = db["packages"]["CABGA756"]
    meta = {(p["row"], p["col"], p["pio"]): p for p in db["pio_metadata"]}
    site = m.group(2)
    if site not in pins:
        return None
    here = pins[site]
    bank = meta[(here["row"], here["col"], here["pio"])]["bank"]
    same_bank = sorted(p for p, v in pins.items()
                       if p != site and meta.get((v["row"], v["col"], v["pio"]), {}).get("bank") == bank)
    if not same_bank:
        return None
    other = same_bank[len(same_bank) // 2]
    return line[:m.start(2)] + other + line[m.end(2):]


OPERATORS = {
    "eq_ne": op_eq_ne,
    "and_or": op_and_or,
    "const_inc": op_const_inc,
    "invert_if": op_invert_if,
    "plus_minus": op_plus_minus,
    "frequency": op_frequency,
    "locate": op_locate,
}

# the check each area's faults must trip, by path prefix
CHECKS = [
    ("constraints/", "test-pins"),
    ("rtl/link/", "test-link"),
    ("rtl/core/arbiter", "test-arbiter"),
    ("rtl/core/tag_engine", "test-tag-engine"),
    ("rtl/core/registers", "test-registers"),
    ("rtl/core/flash", "test-registers"),
    ("rtl/core/", "test-front"),
    ("rtl/nand/", "test-nand"),
    ("rtl/sdram/", "test-sdram"),
    ("rtl/top/", "test-top"),
    ("rtl/common/", "test-top"),
]


def check_for(path):
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    sys.exit(f"no check is assigned to {path}")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path):
    found = []
    for number, line in enumerate(open(path), start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for name, operator in OPERATORS.items():
            mutated = operator(line.rstrip("\n"))
            if mutated is not None and mutated != line.rstrip("\n"):
                found.append((path, number, name, line.rstrip("\n"), mutated))
    return found


def draw(count, seed, paths):
    rows = read_table()
    taken = {(r["path"], r["line"], r["operator"]) for r in rows}
    pool = [c for p in paths for c in candidates(p) if (c[0], str(c[1]), c[2]) not in taken]
    rng = random.Random(seed)
    rng.shuffle(pool)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for path, number, name, original, mutated in pool[:count]:
        rows.append({"id": str(next_id), "path": path, "line": str(number), "operator": name,
                     "original": original, "mutated": mutated, "check": check_for(path), "note": ""})
        print(f"drew {next_id}: {path}:{number} {name}")
        next_id += 1
    write_table(rows)


def locate(row, lines):
    """Line index of the row's original text: its own line, else the one line that holds the text.
    Returns (index, None), or (None, reason) when the text is gone or found on several lines."""
    index = int(row["line"]) - 1
    if index < len(lines) and lines[index] == row["original"]:
        return index, None
    hits = [i for i, line in enumerate(lines) if line == row["original"]]
    if len(hits) == 1:
        return hits[0], None
    if not hits:
        return None, "text gone"
    return None, "text moved and found on lines " + ", ".join(str(i + 1) for i in hits)


def plant(row, root):
    src = os.path.join(root, row["path"])
    lines = open(src).read().split("\n")
    index, reason = locate(row, lines)
    if index is None:
        return None, reason
    lines[index] = row["mutated"]
    open(src, "w").write("\n".join(lines))
    return index + 1, None


def run_one(row, files, git_dir):
    baseline = row["operator"] == "none"
    root = os.path.abspath(os.path.join(os.environ.get("BUILD", "build"), "mutants", row["id"]))
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(root, name)) or root, exist_ok=True)
        if os.path.isfile(name):
            shutil.copy2(name, os.path.join(root, name))
    planted_at = None
    if not baseline:
        planted_at, reason = plant(row, root)
        if planted_at is None:
            # several matches cannot be told apart, so only a row noted as retired may leave that way
            if reason == "text gone" or (reason.startswith("text moved") and row["note"].startswith("retired")):
                return row, "retired", reason
            return row, "lost", reason + "; give the row its line"
    # the copy is not a checkout, so checks that read history (the frozen pin
    # list) are pointed at the repository's own history
    env = dict(os.environ, BUILD=os.path.join(root, "build"), GIT_DIR=git_dir)
    # a BUILD given on the outer make's command line would reach every copy through MAKEFLAGS
    for name in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS"):
        env.pop(name, None)
    log = os.path.join(root, "check.log")
    with open(log, "w") as f:
        try:
            rc = subprocess.run(["make", "--no-print-directory", row["check"]], cwd=root, env=env,
                                stdout=f, stderr=subprocess.STDOUT, timeout=1200).returncode
        except subprocess.TimeoutExpired:
            rc = "timeout"
    if baseline:
        return row, ("clean" if rc == 0 else "broken"), f"exit {rc}, log {log}"
    moved = "" if planted_at == int(row["line"]) else f", planted at line {planted_at}"
    if rc == 0:
        return row, "survived", log + moved
    return row, "caught", f"exit {rc}{moved}"


def run(ids):
    rows = [r for r in read_table() if not ids or r["id"] in ids]
    if not rows:
        sys.exit("the fault table is empty")
    # each check must pass on the unplanted tree, or a caught fault means nothing
    checks = sorted({r["check"] for r in rows})
    rows = [{"id": f"base-{c}", "path": "", "line": "", "operator": "none", "original": "",
             "mutated": "", "check": c, "note": ""} for c in checks] + rows
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    git_dir = subprocess.run(["git", "rev-parse", "--absolute-git-dir"], capture_output=True,
                             text=True, check=True).stdout.strip()
    jobs = max(1, (os.cpu_count() or 2) // 2)
    caught = survived = retired = broken = lost = 0
    constraint_caught = False
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for row, verdict, detail in pool.map(lambda row: run_one(row, files, git_dir), rows):
            note = f" ({row['note']})" if row["note"] else ""
            print(f"{row['id']:>3} {verdict:9s} {row['path']}:{row['line']} {row['operator']} "
                  f"-> {row['check']}: {detail}{note}")
            if verdict == "broken":
                broken += 1
            if verdict == "lost":
                lost += 1
            if verdict == "caught":
                caught += 1
                constraint_caught |= row["path"].startswith(("constraints/", "flow/"))
            elif verdict == "survived" and "equivalent" not in row["note"]:
                survived += 1
            elif verdict == "retired":
                retired += 1
    print(f"planted faults: {caught} caught, {survived} survived, {retired} retired, {lost} not found, "
          f"{broken} checks failing without a fault")
    if broken or survived or lost or caught < 3 or not constraint_caught:
        print("fault check failed: every fault must be found and caught, at least three, "
              "one of them in constraints or flow settings")
        return 1
    return 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "draw":
        draw(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:])
        return 0
    if len(sys.argv) >= 2 and sys.argv[1] == "run":
        return run(sys.argv[2:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
