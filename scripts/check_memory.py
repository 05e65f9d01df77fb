#!/usr/bin/env python3
"""Fail before a whole sign-off run that this machine's memory and swap cannot hold.

A whole run of the slice peaks well above the machine's 47 GB of memory (the
sign-off command's own process and two netlist readers at once); without swap
the kernel stops it part-way, after tens of minutes. This check reads
/proc/meminfo (or the file given) and fails unless memory and swap together
reach the figure asked for. A line it cannot read is a failure, not a pass.
"""
import argparse
import sys


def read_kib(path):
    """MemTotal and SwapTotal in KiB; raises ValueError on a missing or unreadable field."""
    found = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            name, _, rest = line.partition(":")
            if name in ("MemTotal", "SwapTotal"):
                words = rest.split()
                if len(words) != 2 or words[1] != "kB" or not words[0].isdigit():
                    raise ValueError(f"unreadable line: {line.strip()!r}")
                found[name] = int(words[0])
    missing = [name for name in ("MemTotal", "SwapTotal") if name not in found]
    if missing:
        raise ValueError(f"no {' or '.join(missing)} in {path}")
    return found["MemTotal"], found["SwapTotal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap needed together, in GiB")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()
    try:
        memory, swap = read_kib(args.meminfo)
    except (OSError, ValueError) as error:
        print(f"FAIL  memory: {error}")
        return 1
    gib = 1024 * 1024
    total = (memory + swap) / gib
    figure = f"memory {memory / gib:.1f} GiB + swap {swap / gib:.1f} GiB = {total:.1f} GiB, against {args.need_gb:.0f} GiB needed"
    if total < args.need_gb:
        print(f"FAIL  memory: {figure}; add swap (README, sign-off) or run the checks in groups")
        return 1
    print(f"PASS  memory: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
