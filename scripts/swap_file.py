#!/usr/bin/env python3
"""Add a swap file where memory and swap together fall short of a whole sign-off run, and take it away after.

add:    reads /proc/meminfo (or the file given); where memory and swap together
        are under --need-gb, writes a swap file of the shortfall, rounded up to a
        whole GiB, at --file and turns it on (mkswap, swapon). That needs root and
        room on the file's file system; where either is missing, or a step fails,
        it says why and exits 1, and adds nothing. With --dry-run it only says
        what it would add. Where nothing is short, it adds nothing and exits 0.
remove: turns off the swap file at --file, if it is on, and deletes it.

The figure to reach is the memory check's (check_memory.py), which runs after
this step and judges the result.
"""
import argparse
import math
import os
import shutil
import subprocess
import sys

from check_memory import read_kib

GIB = 1024 * 1024 * 1024


def active_swaps(path="/proc/swaps"):
    """Paths of the swap areas that are on, from /proc/swaps."""
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Filename"):
        raise ValueError(f"unreadable {path}")
    return [line.split()[0] for line in lines[1:] if line.strip()]


def run(command):
    """Runs a command; returns an error text, or None when it exits 0."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, check=False)
    except OSError as error:
        return f"{command[0]}: {error}"
    if result.returncode != 0:
        return f"{' '.join(command)} exited {result.returncode}: {(result.stderr or result.stdout).strip()}"
    return None


def add(args):
    try:
        memory, swap = read_kib(args.meminfo)
    except (OSError, ValueError) as error:
        print(f"FAIL  swap file: {error}")
        return 1
    total = (memory + swap) / (1024 * 1024)
    short = args.need_gb - total
    if short <= 0:
        print(f"swap file: none added; memory and swap reach {total:.1f} GiB of the {args.need_gb:.0f} GiB needed")
        return 0
    size_gb = math.ceil(short)
    plan = f"{size_gb} GiB at {args.file} (memory and swap {total:.1f} GiB, {args.need_gb:.0f} GiB needed)"
    if args.dry_run:
        print(f"swap file: would add {plan}")
        return 0
    if os.path.realpath(args.file) in [os.path.realpath(path) for path in active_swaps()]:
        print(f"FAIL  swap file: {args.file} is on already, and memory and swap still fall short")
        return 1
    if os.geteuid() != 0:
        print(f"FAIL  swap file: adding {plan} needs root; add swap as the README's sign-off section says")
        return 1
    folder = os.path.dirname(os.path.abspath(args.file))
    os.makedirs(folder, exist_ok=True)
    free = shutil.disk_usage(folder).free
    if free < (size_gb + args.keep_free_gb) * GIB:
        print(f"FAIL  swap file: {free / GIB:.1f} GiB free in {folder}, against {size_gb} GiB for swap"
              f" and {args.keep_free_gb} GiB left for the run")
        return 1
    try:
        if os.path.exists(args.file):
            os.remove(args.file)
        descriptor = os.open(args.file, os.O_CREAT | os.O_WRONLY, 0o600)
        try:
            os.posix_fallocate(descriptor, 0, size_gb * GIB)
        finally:
            os.close(descriptor)
    except OSError as error:
        print(f"FAIL  swap file: writing {args.file}: {error}")
        if os.path.exists(args.file):
            os.remove(args.file)
        return 1
    for command in (["mkswap", args.file], ["swapon", args.file]):
        error = run(command)
        if error:
            print(f"FAIL  swap file: {error}")
            os.remove(args.file)
            return 1
    print(f"swap file: added {plan}; 'make signoff' turns it off and deletes it at its end")
    return 0


def remove(args):
    try:
        on = os.path.realpath(args.file) in [os.path.realpath(path) for path in active_swaps()]
    except (OSError, ValueError) as error:
        print(f"FAIL  swap file: {error}")
        return 1
    if on:
        error = run(["swapoff", args.file])
        if error:
            print(f"FAIL  swap file: {error}")
            return 1
    if os.path.exists(args.file):
        os.remove(args.file)
        print(f"swap file: {args.file} turned off and deleted")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["add", "remove"])
    parser.add_argument("--file", required=True, help="the swap file's path")
    parser.add_argument("--need-gb", type=float, help="memory and swap needed together, in GiB (add)")
    parser.add_argument("--keep-free-gb", type=int, default=30,
                        help="disk to leave free beside the swap file for the run's own files, in GiB (add)")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    if args.action == "add":
        if args.need_gb is None:
            parser.error("add needs --need-gb")
        return add(args)
    return remove(args)


if __name__ == "__main__":
    sys.exit(main())
