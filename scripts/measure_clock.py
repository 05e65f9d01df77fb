#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys


def clock_path_slew_limit(sdc_path):
    """The limit of set_max_transition -clock_path in an SDC, None where there is none."""
    limits = []
    for line in open(sdc_path):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
        if not values:
            raise ValueError("%s: the clock path limit in '%s' is not a number" % (sdc_path, line.strip()))
        limits.append(float(values[0]))
    return min(limits) if limits else None


def session(arguments, corner, mode, sdc, slew_limit):
    libs = arguments.slow_libs if corner == "slow" else arguments.fast_libs
    environment = dict(os.environ, CHECKS_CORNER=corner, CHECKS_LIBS=" ".join(libs), CHECKS_SDC=sdc,
                       CHECKS_DB=arguments.db or "", CHECKS_DEF=arguments.def_file or "",
                       CHECKS_LEFS=" ".join(arguments.lefs), CHECKS_SPEF=arguments.spef,
                       CHECKS_SLEW_LIMIT="" if slew_limit is None else "%g" % slew_limit)
    log_path = os.path.join(arguments.work, "clock_%s_%s.log" % (mode, corner))
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(arguments.pnr) + [arguments.script], stdout=log,
                                 stderr=subprocess.STDOUT, env=environment)
    return status, open(log_path, errors="replace").read(), log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="layout database")
    parser.add_argument("--def", dest="def_file", help="layout as DEF, read with --lefs")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--spef", default="", help="extracted parasitics")
    parser.add_argument("--estimate", action="store_true", help="without parasitics, for a layout before routing")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True,
                        help="the first is the functional mode, timed for latency and skew")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script of the timer")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    layout = arguments.db or arguments.def_file
    if not arguments.spef and not arguments.estimate:
        print("FIGURE clock_skew_ps unmeasured")
        print("FAIL measure_clock: no extracted parasitics given")
        return 1
    inputs = [layout, arguments.script] + ([arguments.spef] if arguments.spef else [])
    inputs += arguments.slow_libs + arguments.fast_libs \
        + arguments.lefs + [sdc for name, sdc in arguments.mode]
    for path in inputs:
        if not path or not os.path.isfile(path):
            print("FIGURE clock_skew_ps unmeasured")
            print("FAIL measure_clock: %s is missing" % (path or "the layout"))
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    failures = []
    limits = {}
    for name, sdc in arguments.mode:
        try:
            limits[name] = clock_path_slew_limit(sdc)
        except ValueError as error:
            failures.append(str(error))
            limits[name] = None

    # latency and skew in the first mode, clock slew in every mode that limits it
    main_mode = arguments.mode[0][0]
    for name, sdc in arguments.mode:
        for corner in ("slow", "fast"):
            if name != main_mode and limits[name] is None:
                continue
            status, text, log_path = session(arguments, corner, name, sdc, limits[name])
            latencies = re.findall(r"^LATENCY (\S+) (\S+) (\S+) (\d+)(?: (\S+) (\S+) (\S+))?$", text, re.M)
            if status != 0 or not latencies:
                failures.append("the %s session at %s failed (exit %d, log %s)" % (name, corner, status, log_path))
                continue
            if arguments.spef:
                bare = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
                cells = re.search(r"^CELLS (\d+)", text, re.M)
                if bare is None or cells is None or int(bare.group(1)) > int(cells.group(1)) // 100:
                    failures.append("%s drivers have no parasitics in the %s session at %s, so %s does not fit"
                                    % (bare.group(1) if bare else "how many", name, corner, arguments.spef))
                    continue
            if name == main_mode:
                for clock, _, kind, count, low, mean, high in latencies:
                    if int(count) == 0:
                        continue
                    low, mean, high = float(low), float(mean), float(high)
                    print("%-8s %-5s %-9s %6d sinks  latency %7.1f min %7.1f mean %7.1f max ps  spread %6.1f ps"
                          % (clock, corner, kind, int(count), low, mean, high, high - low))
                    if kind == "registers":
                        print("FIGURE clock_insertion_%s_%s_ps %.1f" % (clock, corner, high))
                        print("FIGURE clock_skew_%s_%s_ps %.1f" % (clock, corner, high - low))
                    else:
                        print("FIGURE clock_insertion_%s_%s_macros_ps %.1f" % (clock, corner, high))
            if limits[name] is not None:
                slew = re.search(r"^SLEW \S+ (\d+) (\d+) (\S+) (\S+)", text, re.M)
                if not slew or int(slew.group(1)) == 0:
                    failures.append("no clock network pins found in the %s session at %s" % (name, corner))
                    continue
                count, over, worst = int(slew.group(1)), int(slew.group(2)), float(slew.group(3))
                print("FIGURE clock_slew_%s_%s_ps %.1f" % (name, corner, worst))
                print("%s %s: %d clock network pins, worst slew %.1f ps at %s, %d over %g ps"
                      % (name, corner, count, worst, slew.group(4), over, limits[name]))
                for pin, value in re.findall(r"^SLEW_OVER (\S+) (\S+)", text, re.M):
                    print("  over: %s %s ps" % (pin, value))
                if over:
                    failures.append("%d clock network pins over %g ps in %s at %s" % (over, limits[name], name, corner))

    for name, sdc in arguments.mode:
        if limits[name] is None:
            print("%s: %s sets no set_max_transition -clock_path, so clock slew is not limited there" % (name, sdc))
    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL measure_clock")
        return 1
    print("PASS measure_clock%s" % (" on wire estimates, not extracted parasitics" if not arguments.spef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
