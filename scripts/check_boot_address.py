#!/usr/bin/env python3
"""Check the next boot address packed into the golden and update bitstreams.

The golden image must carry the update region's address, which begins at the flash guard
limit of the registers unit, and the update image must carry address 0 or none. ecpunpack
prints the address as the BOOTADDR word, flash address bits 23 to 16.
"""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
REGISTERS = REPO / "rtl" / "core" / "registers.sv"


def guard_limit(path):
    match = re.search(r"localparam\s+logic\s*\[23:0\]\s*GUARD_LIMIT\s*=\s*24'h([0-9A-Fa-f_]+)\s*;", path.read_text())
    if not match:
        sys.exit(f"error: no GUARD_LIMIT localparam in {path}")
    return int(match.group(1).replace("_", ""), 16)


def boot_address(bitstream):
    """The BOOTADDR of one bitstream as a flash address, or None when it carries none."""
    if not Path(bitstream).is_file():
        sys.exit(f"error: {bitstream}: no such bitstream")
    with tempfile.TemporaryDirectory() as folder:
        config = Path(folder) / "unpacked.config"
        run = subprocess.run(["ecpunpack", bitstream, str(config)], capture_output=True, text=True)
        if run.returncode != 0 or not config.is_file():
            sys.exit(f"error: ecpunpack failed on {bitstream}: {run.stderr.strip()[-300:]}")
        words = [line.split() for line in config.read_text().splitlines() if line.startswith("word: BOOTADDR")]
    if len(words) > 1:
        sys.exit(f"error: {bitstream}: {len(words)} BOOTADDR words")
    if not words:
        return None
    bits = words[0][2]
    if len(words[0]) != 3 or not re.fullmatch(r"[01]{8}", bits):
        sys.exit(f"error: {bitstream}: unparsed BOOTADDR word {' '.join(words[0])}")
    return int(bits, 2) << 16


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--update", required=True)
    parser.add_argument("--registers", default=str(REGISTERS))
    args = parser.parse_args()

    region = guard_limit(Path(args.registers))
    misses = []
    golden = boot_address(args.golden)
    if golden != region:
        found = "none" if golden is None else f"0x{golden:06X}"
        misses.append(f"golden image {args.golden}: boot address {found}, the update region is 0x{region:06X}")
    update = boot_address(args.update)
    if update not in (None, 0):
        misses.append(f"update image {args.update}: boot address 0x{update:06X}, expected 0")

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print("boot addresses: NOT MET")
        return 1
    print(f"boot addresses: met (golden 0x{region:06X}, update 0)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
