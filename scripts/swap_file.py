#!/usr/bin/env python3
"""Add a swap file where memory and swap together fall short of a whole sign-off run, and take it away after.

add:    reads /proc/meminfo (or the file given); where memory and swap together
        are under --need-gb, writes a swap file of the shortfall and of zswap's
        pool at its most (below), rounded up to a whole GiB, at --file and turns
        it on (mkswap, swapon). That needs root and
        room on the file's file system; where either is missing, or a step fails,
        it says why and exits 1, and adds nothing. With --dry-run it only says
        what it would add. Where nothing is short, it adds nothing and exits 0.
        Where it adds a file and the kernel has zswap turned off, it also turns
        zswap on, a compressed cache of swapped pages in memory in front of the
        file, with a pool of up to --pool-percent of memory and the lzo-rle
        compressor, and keeps the settings it found in --file's name with
        '.zswap' added. A whole run of the slice swaps tens of GiB in and out
        while its proofs run; from the file alone that is disk traffic.
remove: turns off the swap file at --file, if it is on, and deletes it; then
        puts back the zswap settings kept by add, if any.
zswap-on, zswap-restore: the zswap part of add and remove alone, on the
        settings folder given by --zswap-params (the fault cases point it at a
        folder of their own).

The figure to reach is the memory check's (check_memory.py), which runs after
this step and judges memory and swap together. zswap's pool is memory in which
swapped pages lie compressed, and each of those pages still holds its slot in
the swap file, so the pool takes memory from the run without giving it swap:
the file is made larger by the pool's most (--pool-percent of memory, or the
kernel's own figure where zswap is on already), so that memory less the pool,
and swap, together still reach --need-gb. A file of the shortfall alone was
36.1 GiB full of its 37 with the pool at 10.6 GiB (README, Memory of a whole
sign-off run).
"""
import argparse
import json
import math
import os
import shutil
import subprocess
import sys

from check_memory import read_kib

GIB = 1024 * 1024 * 1024
ZSWAP_PARAMS = "/sys/module/zswap/parameters"
ZSWAP_COMPRESSOR = "lzo-rle"
# the settings that zswap-on changes, in the order in which they are written; enabled goes last on,
# and first off when restored
ZSWAP_KEYS = ("compressor", "max_pool_percent", "enabled")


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


def zswap_state_file(swap_file):
    return swap_file + ".zswap"


def read_zswap(params):
    """The settings of ZSWAP_KEYS from the folder; raises ValueError on a missing or unreadable one."""
    found = {}
    for key in ZSWAP_KEYS:
        try:
            with open(os.path.join(params, key), encoding="ascii") as handle:
                found[key] = handle.read().strip()
        except (OSError, UnicodeDecodeError) as error:
            raise ValueError(f"unreadable {os.path.join(params, key)}: {error}") from error
    if found["enabled"] not in ("Y", "N"):
        raise ValueError(f"unreadable {os.path.join(params, 'enabled')}: {found['enabled']!r}")
    if not found["max_pool_percent"].isdigit():
        raise ValueError(f"unreadable {os.path.join(params, 'max_pool_percent')}: {found['max_pool_percent']!r}")
    if not found["compressor"]:
        raise ValueError(f"unreadable {os.path.join(params, 'compressor')}: empty")
    return found


def write_zswap(params, settings):
    """Writes the settings in ZSWAP_KEYS order (enabled first when it turns zswap off); returns an error text or None."""
    keys = list(ZSWAP_KEYS)
    if settings.get("enabled") == "N":
        keys = ["enabled"] + [key for key in keys if key != "enabled"]
    for key in keys:
        if key not in settings:
            continue
        try:
            with open(os.path.join(params, key), "w", encoding="ascii") as handle:
                handle.write(settings[key])
        except OSError as error:
            return f"writing {settings[key]!r} to {os.path.join(params, key)}: {error}"
    return None


def apply_zswap(params, settings):
    """Writes the settings and reads them back; returns an error text, or None where they read back as written."""
    error = write_zswap(params, settings)
    if error:
        return error
    try:
        now = read_zswap(params)
    except ValueError as read_error:
        return str(read_error)
    if now != settings:
        return f"settings read back as {now}, not {settings}"
    return None


def pool_percent_at_most(params, pool_percent):
    """The percent of memory that zswap's pool may take once the step has run: 0 where the kernel has no zswap,
    the kernel's own figure where zswap is on already, else pool_percent; raises ValueError on an unreadable setting."""
    if not os.path.isdir(params):
        return 0
    found = read_zswap(params)
    return int(found["max_pool_percent"]) if found["enabled"] == "Y" else pool_percent


def zswap_on(params, state, pool_percent, dry_run=False):
    """Turns zswap on where the kernel has it and it is off, keeping the settings found in state.

    Returns 0 where zswap is on afterwards or the kernel has none (said so), 1 where it could not be turned on."""
    if not os.path.isdir(params):
        print(f"zswap: this kernel has none ({params} missing); the swap file alone serves")
        return 0
    try:
        found = read_zswap(params)
    except ValueError as error:
        print(f"FAIL  zswap: {error}")
        return 1
    if found["enabled"] == "Y":
        print(f"zswap: on already (pool up to {found['max_pool_percent']}% of memory, {found['compressor']}); left as it is")
        return 0
    wanted = {"compressor": ZSWAP_COMPRESSOR, "max_pool_percent": str(pool_percent), "enabled": "Y"}
    plan = f"pool up to {pool_percent}% of memory, {ZSWAP_COMPRESSOR}"
    if dry_run:
        print(f"zswap: would turn on ({plan}), from {found}")
        return 0
    with open(state, "w", encoding="ascii") as handle:
        json.dump(found, handle)
    error = apply_zswap(params, wanted)
    if error:
        print(f"FAIL  zswap: {error}")
        restore = write_zswap(params, found)
        if restore:
            print(f"FAIL  zswap: putting back {found}: {restore}")
        else:
            os.remove(state)
        return 1
    print(f"zswap: turned on ({plan}) in front of the swap file; 'make signoff' puts back {found} at its end")
    return 0


def zswap_restore(params, state):
    """Puts back the settings kept in state, if there is one; returns 0, or 1 on a failure."""
    if not os.path.exists(state):
        return 0
    try:
        with open(state, encoding="ascii") as handle:
            found = json.load(handle)
        if not isinstance(found, dict) or sorted(found) != sorted(ZSWAP_KEYS):
            raise ValueError(f"unreadable settings {found!r}")
    except (OSError, ValueError) as error:
        print(f"FAIL  zswap: {state}: {error}")
        return 1
    error = apply_zswap(params, found)
    if error:
        print(f"FAIL  zswap: {error}")
        return 1
    os.remove(state)
    print(f"zswap: settings put back to {found}")
    return 0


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
    try:
        percent = pool_percent_at_most(args.zswap_params, args.pool_percent)
    except ValueError as error:
        print(f"FAIL  zswap: {error}")
        return 1
    pool = memory / (1024 * 1024) * percent / 100
    size_gb = math.ceil(short + pool)
    plan = (f"{size_gb} GiB at {args.file} (memory and swap {total:.1f} GiB, {args.need_gb:.0f} GiB needed,"
            f" {pool:.1f} GiB more for zswap's pool of up to {percent}% of memory)")
    if args.dry_run:
        print(f"swap file: would add {plan}")
        return zswap_on(args.zswap_params, zswap_state_file(args.file), args.pool_percent, dry_run=True)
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
    return zswap_on(args.zswap_params, zswap_state_file(args.file), args.pool_percent)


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
    return zswap_restore(args.zswap_params, zswap_state_file(args.file))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["add", "remove", "zswap-on", "zswap-restore"])
    parser.add_argument("--file", required=True, help="the swap file's path")
    parser.add_argument("--need-gb", type=float, help="memory and swap needed together, in GiB (add)")
    parser.add_argument("--keep-free-gb", type=int, default=30,
                        help="disk to leave free beside the swap file for the run's own files, in GiB (add)")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--zswap-params", default=ZSWAP_PARAMS, help="the kernel's zswap settings folder")
    parser.add_argument("--pool-percent", type=int, default=40,
                        help="zswap's pool, at most, in percent of memory (add, zswap-on)")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    if args.action == "add":
        if args.need_gb is None:
            parser.error("add needs --need-gb")
        return add(args)
    if args.action == "zswap-on":
        return zswap_on(args.zswap_params, zswap_state_file(args.file), args.pool_percent)
    if args.action == "zswap-restore":
        return zswap_restore(args.zswap_params, zswap_state_file(args.file))
    return remove(args)


if __name__ == "__main__":
    sys.exit(main())
