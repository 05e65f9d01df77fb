#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import PHYSICAL, cell_masters, read_def, read_lefs  # noqa: E402


def utilization(path, masters):
    layout = read_def(path, masters)
    core = layout.core(masters)
    if core is None:
        raise ValueError("%s has no rows" % path)
    known, unknown = cell_masters(layout, masters)
    if unknown:
        raise ValueError("%s: no LEF for %s" % (path, " ".join(unknown[:5])))
    cells = sum(master.area for name, master in known if not master.block and not PHYSICAL.match(master.name))
    macros = sum(master.area for name, master in known if master.block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cells, macros, core_area, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--target-pct", type=float, default=62.0, help="the floorplan's utilization")
    parser.add_argument("--tolerance-pct", type=float, default=1.5)
    parser.add_argument("--max-pct", type=float, default=100.0, help="highest utilization at any stage")
    arguments = parser.parse_args()

    for path in arguments.lef + [stage[1] for stage in arguments.stage]:
        if not os.path.isfile(path):
            print("FIGURE utilization_pct unmeasured")
            print("FAIL measure_utilization: %s is missing" % path)
            return 1
    masters = read_lefs(arguments.lef)

    failures = []
    for name, path in arguments.stage:
        try:
            cells, macros, core_area, core = utilization(path, masters)
        except ValueError as error:
            print("FIGURE utilization_%s_pct unmeasured" % name)
            failures.append(str(error))
            continue
        percent = 100.0 * (cells + macros) / core_area
        print("%s: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2)"
              % (name, cells, macros, core[2] - core[0], core[3] - core[1], core_area))
        print("FIGURE utilization_%s_pct %.2f" % (name, percent))
        if name == "floorplan" and abs(percent - arguments.target_pct) > arguments.tolerance_pct:
            failures.append("%s: %.2f%%, the floorplan is sized for %g%% within %g points"
                            % (name, percent, arguments.target_pct, arguments.tolerance_pct))
        if percent > arguments.max_pct:
            failures.append("%s: %.2f%%, over %g%%" % (name, percent, arguments.max_pct))

    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL measure_utilization")
        return 1
    print("PASS measure_utilization")
    return 0


if __name__ == "__main__":
    sys.exit(main())
