#!/usr/bin/env python3
"""Testbench rates over many load start times."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BINARY = Path("build/bench/kotka_spi4_tb")
PERIOD_NS = "10.288"
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$")
LATER = re.compile(r"^window (\d+): client TX (-?\d+), transmit line (-?\d+), client RX (-?\d+) Mb/s$")
PART = re.compile(r"^window part (\d+): client TX (-?\d+), transmit line (-?\d+), client RX (-?\d+) Mb/s$")
LATER_PART = re.compile(r"^window (\d+) part (\d+): client RX (-?\d+) Mb/s$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
COUNTER = re.compile(r"RX_REGION_FULL (?:reads )?([0-9a-f]{8})")


def run_one(binary, test, start, extra, log_dir):
    command = [str(binary), f"+test={test}", f"+period_ns={PERIOD_NS}", f"+load_start_cycles={start}"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    if log_dir:
        (log_dir / f"{test}_{start}.log").write_text(result.stdout + result.stderr)
    row = {"start": start, "figures": {}, "later": [], "parts": [], "later_parts": [], "verdict": "FAIL",
           "region_full": None}
    for line in result.stdout.splitlines():
        if match := FIGURE.match(line):
            row["figures"][match.group(1)] = int(match.group(2))
        elif match := LATER.match(line):
            row["later"].append(int(match.group(4)))
        elif match := PART.match(line):
            row["parts"].append(int(match.group(4)))
        elif match := LATER_PART.match(line):
            row["later_parts"].append(int(match.group(3)))
        elif match := VERDICT.match(line):
            row["verdict"] = match.group(1)
        if match := COUNTER.search(line):
            row["region_full"] = max(row["region_full"] or 0, int(match.group(1), 16))
    return row


def summary(name, values, threshold):
    if not values:
        print(f"{name:28s} no values")
        return
    under = sum(1 for value in values if value < threshold)
    print(f"{name:28s} {min(values):5d} to {max(values):5d} Mb/s, {under} of {len(values)} under {threshold}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", help="bench run, for example workload_short_tx")
    parser.add_argument("--starts", type=int, default=40, help="number of start times")
    parser.add_argument("--step", type=int, default=37, help="lane cycles between start times")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, at most 4")
    parser.add_argument("--threshold", type=int, default=2900, help="rate that a figure must reach, Mb/s")
    parser.add_argument("--binary", type=Path, default=BINARY)
    parser.add_argument("--log-dir", type=Path, help="keep each run's log here")
    parser.add_argument("plusargs", nargs="*", help="more plusargs, for example +later_windows=2")
    arguments = parser.parse_intermixed_args()
    jobs = max(1, min(arguments.jobs, 4))
    if arguments.log_dir:
        arguments.log_dir.mkdir(parents=True, exist_ok=True)
    starts = [arguments.step * index for index in range(arguments.starts)]
    extra = ["+timeout_us=900"] + arguments.plusargs

    # Run the start times, reporting each as it ends
    rows = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, arguments.binary, arguments.test, start, extra, arguments.log_dir)
                   for start in starts]
        for future in futures:
            row = future.result()
            rows.append(row)
            figures = " ".join(f"{name} {value}" for name, value in sorted(row["figures"].items()))
            later = " ".join(str(value) for value in row["later"])
            print(f"start {row['start']:5d}: BENCH {row['verdict']} {figures}"
                  + (f"; later windows {later}" if later else "")
                  + (f"; fifths {min(row['parts'])} to {max(row['parts'])}" if row["parts"] else ""), flush=True)

    # Summarize each figure over the start times
    print(f"{arguments.test}, {len(rows)} start times {starts[0]} to {starts[-1]} lane cycles, step {arguments.step}")
    names = sorted({name for row in rows for name in row["figures"]})
    for name in names:
        values = [row["figures"][name] for row in rows if name in row["figures"]]
        if name.endswith("channel_mbps") or not name.endswith("_mbps"):
            continue
        if re.fullmatch(r"tx_\w+_tx_mbps", name):
            print(f"{name:28s} {min(values):5d} to {max(values):5d} Mb/s, the transmit load, not judged")
            continue
        summary(name, values, arguments.threshold)
    for index in range(max((len(row["later"]) for row in rows), default=0)):
        summary(f"later window {index + 1}", [row["later"][index] for row in rows if len(row["later"]) > index],
                arguments.threshold)
    if any(row["later"] for row in rows):
        summary("later windows together", [round(sum(row["later"]) / len(row["later"])) for row in rows if row["later"]],
                arguments.threshold)
        summary("later fifths", [value for row in rows for value in row["later_parts"]], arguments.threshold)
    summary("first window fifths 2 to 5", [value for row in rows for value in row["parts"][1:]], arguments.threshold)
    failed = [row["start"] for row in rows if row["verdict"] != "PASS"]
    print(f"BENCH PASS at {len(rows) - len(failed)} of {len(rows)} start times"
          + (f", FAIL at {' '.join(str(start) for start in failed)}" if failed else ""))
    full = [row["start"] for row in rows if row["region_full"]]
    if full:
        print(f"RX_REGION_FULL above 0 at start times {' '.join(str(start) for start in full)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
