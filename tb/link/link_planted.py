#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the link sources and check that its testbench fails."""
import concurrent.futures
import os
import shutil
import subprocess
import sys

RTL = ["rtl/common/timaru_pkg.sv", "rtl/link/link_pkg.sv", "rtl/common/async_fifo.sv",
       "rtl/common/reset_sync.sv", "rtl/common/sync_level.sv", "rtl/link/link_control.sv",
       "rtl/link/link_rx_align.sv", "rtl/link/link_rx_train.sv", "rtl/link/link_rx_framer.sv",
       "rtl/link/link_rx_buffer.sv", "rtl/link/link_ack.sv", "rtl/link/link_retry.sv",
       "rtl/link/link_tx_lanes.sv", "rtl/link/link_core.sv", "rtl/link/link_layer.sv"]
CELLS = ["sim/cells/ECLKSYNCB.v", "sim/cells/CLKDIVF.v", "sim/cells/DELAYF.v",
         "sim/cells/IDDRX2F.v", "sim/cells/ODDRX2F.v"]
LOOPBACK = ["tb/link/link_tb_pkg.sv", "tb/link/link_channel.sv", "tb/link/link_stream.sv",
            "tb/link/link_tb.sv"]
FAR_END = ["sim/models/link_host.sv", "tb/top/link_monitor.sv", "tb/link/link_host_tb.sv"]
SIM = ["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-j", "4", "-Wno-fatal",
       "-Wno-lint", "-Wno-style", "-Isim/cells"]

# name, file, text, replacement, testbench
PLANTS = [
    ("hcrc constant dropped", "rtl/link/link_pkg.sv",
     "crc[k] = ^(word0 & HCRC_MASK[k][63:0]) ^ HCRC_OF_ZERO[k];",
     "crc[k] = ^(word0 & HCRC_MASK[k][63:0]);", "crc"),
    ("serializer bits swapped", "sim/cells/ODDRX2F.v",
     "else     hold <= {D3, D2, D1, D0};", "else     hold <= {D3, D2, D0, D1};", "cells"),
    ("payload crc not checked", "rtl/link/link_rx_framer.sv",
     "crc_word_good <= current == crc_word(crc);", "crc_word_good <= 1'b1;", "loopback"),
    ("no replay time-out", "rtl/link/link_retry.sv",
     "if (replay_timer == 13'(REPLAY_CYCLES - 1))  replay_pending <= 1'b1;", "", "loopback"),
    ("clock loss never seen", "rtl/link/link_control.sv",
     "assign gap_expired = gap >= 8'(GAP_LIMIT);", "assign gap_expired = 1'b0;", "loopback"),
    ("no ACK for a duplicate", "rtl/link/link_ack.sv",
     "if (duplicate) duplicate_pending <= 1'b1;", "", "loopback"),
    ("run decision registered from the wrong compare", "rtl/link/link_rx_align.sv",
     "run_longer[l]  <= run_length[l] >= best_length[l];",
     "run_longer[l]  <= run_length[l] > best_length[l];", "loopback"),
    ("alignment watch never fires", "rtl/link/link_control.sv",
     "assign misaligned  = stray_end && stray_marks >= 3'(STRAY_MARKS);", "assign misaligned  = 1'b0;",
     "loopback"),
    ("alignment window shorter than a replay round", "rtl/link/link_control.sv",
     "localparam int STRAY_CYCLES = 500 * CORE_MHZ;", "localparam int STRAY_CYCLES = 100 * CORE_MHZ;",
     "loopback"),
    ("header crc not checked", "rtl/link/link_rx_framer.sv",
     "hit_hcrc      <= (previous_part ^ current_param) == current[63:48];", "hit_hcrc      <= 1'b1;",
     "far end"),
]


def commands(bench, out):
    if bench == "crc":
        return [SIM + ["--top-module", "link_crc_tb", "-Mdir", f"{out}/obj", "-o", "bench",
                       "rtl/common/timaru_pkg.sv", "rtl/link/link_pkg.sv", "tb/link/link_crc_tb.sv"],
                [f"{out}/obj/bench"]]
    if bench == "cells":
        return [["iverilog", "-g2012", "-o", f"{out}/bench.vvp", "tb/link/link_cells_tb.sv"] + CELLS,
                ["vvp", "-n", f"{out}/bench.vvp"]]
    if bench == "far end":
        return [SIM + ["--top-module", "link_host_tb", "-Mdir", f"{out}/obj", "-o", "bench"] + RTL + FAR_END,
                [f"{out}/obj/bench"]]
    return [SIM + ["--top-module", "link_tb", "-Mdir", f"{out}/obj", "-o", "bench"] + RTL + LOOPBACK,
            [f"{out}/obj/bench"]]


def run_plant(index, plant, build):
    name, path, text, replacement, bench = plant
    tree = os.path.abspath(f"{build}/plant{index}")
    shutil.rmtree(tree, ignore_errors=True)
    for source in RTL + CELLS + LOOPBACK + FAR_END + ["tb/link/link_crc_tb.sv", "tb/link/link_cells_tb.sv"]:
        os.makedirs(os.path.dirname(f"{tree}/{source}"), exist_ok=True)
        shutil.copy(source, f"{tree}/{source}")
    original = open(f"{tree}/{path}").read()
    if original.count(text) != 1:
        return name, f"text to replace found {original.count(text)} times in {path}", False
    open(f"{tree}/{path}", "w").write(original.replace(text, replacement))
    build_step, run_step = commands(bench, tree)
    log = open(f"{tree}/log", "w")
    if subprocess.run(build_step, cwd=tree, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        return name, "did not build", False
    try:
        code = subprocess.run(run_step, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                              timeout=600).returncode
    except subprocess.TimeoutExpired:
        return name, "time-out", False
    return name, f"{bench} testbench exit {code}", code != 0


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/link/planted"
    os.makedirs(build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        results = list(pool.map(lambda item: run_plant(item[0], item[1], build), enumerate(PLANTS)))
    caught = 0
    for name, detail, ok in results:
        print(f"{'caught' if ok else 'MISSED'}  {name}: {detail}")
        caught += ok
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
