#!/usr/bin/env python3
"""Runs the maskq run of the bench over a list of drawn stimulus settings and prints each run's peak."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path


def draw(profile, count, seed):
    """Settings of the maskq run; the draw order is fixed, so a profile and seed always give the same list."""
    rng = random.Random(seed)
    runs = []
    for index in range(count):
        knobs = {}
        if profile == "mix":
            knobs["held"] = rng.choice([24, 32, 48, 64])
            knobs["order"] = rng.choice([0, 0, 1, 2])
            knobs["latency"] = rng.choice([1, 4, 10, 30])
            knobs["rounds"] = 3
            knobs["pre"] = rng.choice([0, 20, 60])
            knobs["on"] = rng.choice([0, 0, 6, 9, 12, 20, 30])
            knobs["off"] = rng.choice([10, 20, 25, 40])
            knobs["reads_after"] = rng.choice([0, 16, 32, 64])
            knobs["writes_after"] = rng.choice([0, 0, 8, 16, 32])
            knobs["writes_before"] = rng.choice([0, 0, 8])
            knobs["read_percent"] = rng.choice([100, 100, 90, 70])
        elif profile == "burst":
            knobs["held"] = 64
            knobs["order"] = rng.choice([0, 1])
            knobs["latency"] = 1
            knobs["rounds"] = 2
            knobs["pre"] = 0
            knobs["on"] = 0
            knobs["off"] = 0
            knobs["reads_after"] = 128
            knobs["first"] = rng.choice([3, 4, 5, 6, 7, 8, 10, 12])
            knobs["pause"] = rng.choice([0, 5, 10, 20, 30, 40, 60])
            knobs["read_percent"] = rng.choice([100, 100, 90])
        else:
            knobs["held"] = rng.choice([32, 48, 64])
            knobs["order"] = rng.choice([0, 0, 1, 2])
            knobs["latency"] = rng.choice([1, 4, 10, 30])
            knobs["rounds"] = 4
            knobs["pre"] = rng.choice([0, 20, 60])
            knobs["on"] = rng.choice([0, 0, 6, 9, 12, 20, 30])
            knobs["off"] = rng.choice([10, 20, 25, 40])
            knobs["reads_after"] = rng.choice([0, 32, 64, 128])
            knobs["writes_after"] = 0
            knobs["writes_before"] = 0
            knobs["read_percent"] = 100
        if knobs["on"] == 0:
            knobs["off"] = 0
        runs.append((f"{profile}{index}", rng.randint(1, 10000), knobs))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--profile", choices=["mix", "reads", "burst"], required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first", type=int, default=0, help="index of the first setting to run")
    parser.add_argument("--stop", default="", help="UTC time HH:MM after which no run is started")
    parser.add_argument("--out", default="")
    args = parser.parse_args()

    bench = Path(f"build/maskq_lanes{args.lanes}/obj/Vmee_slice_tb")
    logs = Path(f"build/maskq_lanes{args.lanes}/sweep_{args.profile}_{args.seed}")
    logs.mkdir(parents=True, exist_ok=True)
    out = open(args.out, "a") if args.out else sys.stdout

    for name, seed, knobs in draw(args.profile, args.count, args.seed)[args.first:]:
        if args.stop and time.strftime("%H:%M", time.gmtime()) >= args.stop:
            print(f"stopped before {name}", file=out, flush=True)
            break
        plusargs = [f"+mq_{key}={value}" for key, value in knobs.items()]
        log = logs / f"{name}.log"
        command = [str(bench), f"+verilator+seed+{seed}", "+verilator+error+limit+1000", "+test=maskq",
                   f"+seed={seed}", "+period_ns=0.68"] + plusargs
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
        text = log.read_text()
        peak = re.search(r"^MASKQ peak (\d+) of (\d+) at cycle (\d+).*masks waiting at most (\d+).*overflows (\d+)", text,
                         re.M)
        asserted = len(re.findall(r"Assertion failed in \S*gen_overflow", text))
        verdict = [line for line in text.splitlines() if re.match(r"BENCH (PASS|FAIL)", line)]
        fields = (peak.group(1), peak.group(2), peak.group(4), peak.group(5)) if peak else ("-", "-", "-", "-")
        print(f"{name:10s} seed {seed:5d} peak {fields[0]} of {fields[1]} waiting {fields[2]} overflows {fields[3]} "
              f"gen_overflow {asserted} code {code} {time.time() - start:6.1f} s "
              f"{verdict[-1] if verdict else 'no verdict'} | {' '.join(plusargs)}", file=out, flush=True)


if __name__ == "__main__":
    main()
