#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def make_var(name):
    out = subprocess.run(["make", "-s", "--no-print-directory", f"print-{name}"],
                         capture_output=True, text=True, check=True).stdout
    return out.split()


def known_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        target, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"{path}: miss '{target}' has no reason")
        misses[target] = reason.strip()
    return misses


def run(target, logdir, timeout):
    start = time.time()
    log = os.path.join(logdir, f"{target}.log")
    with open(log, "w") as f:
        try:
            rc = subprocess.run(["make", "--no-print-directory", target], stdout=f,
                                stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            rc = "timeout"
    return target, rc, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("targets", nargs="*")
    args = parser.parse_args()

    every_target = make_var("TEST_TARGETS")
    targets = args.targets or every_target
    if not targets:
        sys.exit("no test targets defined")
    misses = known_misses(args.misses)
    for target in misses:
        if target not in every_target:
            sys.exit(f"known miss '{target}' is not a test target")

    logdir = os.path.join(os.environ.get("BUILD", "build"), "tests")
    os.makedirs(logdir, exist_ok=True)

    passed, failed, unexpected = 0, 0, []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, t, logdir, args.timeout) for t in targets]
        for job in concurrent.futures.as_completed(jobs):
            target, rc, seconds, log = job.result()
            if rc == 0:
                passed += 1
                verdict = "PASS"
                if target in misses:
                    verdict += " (listed as a known miss: the list is out of date)"
            else:
                failed += 1
                verdict = f"FAIL ({rc})"
                if target in misses:
                    verdict += f" known miss: {misses[target]}"
                else:
                    unexpected.append(f"{target} failed, log {log}")
                    with open(log) as f:
                        tail = f.readlines()[-40:]
                    sys.stdout.write("".join(f"    {line}" for line in tail))
            print(f"{verdict:8s} {target} ({seconds:.0f} s)", flush=True)

    for line in unexpected:
        print(f"unexpected: {line}")
    print(f"{passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
