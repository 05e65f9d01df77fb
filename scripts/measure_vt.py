#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import PHYSICAL, cell_masters, read_def, read_lefs  # noqa: E402

FLAVOURS = (("slvt", re.compile(r"_ASAP7_75t_SL$")), ("lvt", re.compile(r"_ASAP7_75t_L$")),
            ("rvt", re.compile(r"_ASAP7_75t_R$")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    arguments = parser.parse_args()

    for path in arguments.lef + [arguments.def_file]:
        if not os.path.isfile(path):
            print("FIGURE slvt_share_pct unmeasured")
            print("FAIL measure_vt: %s is missing" % path)
            return 1
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file, masters)
    known, unknown = cell_masters(layout, masters)
    if unknown:
        print("FIGURE slvt_share_pct unmeasured")
        print("FAIL measure_vt: no LEF for %s" % " ".join(unknown[:5]))
        return 1

    # fill, decap and tap cells have no function and are left out
    counts = dict((name, 0) for name, pattern in FLAVOURS)
    areas = dict((name, 0.0) for name, pattern in FLAVOURS)
    other = []
    physical = 0
    for name, master in known:
        if master.block:
            continue
        if PHYSICAL.match(master.name):
            physical += 1
            continue
        for flavour, pattern in FLAVOURS:
            if pattern.search(master.name):
                counts[flavour] += 1
                areas[flavour] += master.area
                break
        else:
            other.append(master.name)
    if other:
        print("FIGURE slvt_share_pct unmeasured")
        print("FAIL measure_vt: %d cells of no known threshold voltage, first %s" % (len(other), other[0]))
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("FIGURE slvt_share_pct unmeasured")
        print("FAIL measure_vt: no standard cells in %s" % arguments.def_file)
        return 1

    total_area = sum(areas.values())
    for flavour, pattern in FLAVOURS:
        print("%-5s %7d cells %6.2f%%  %9.1f um2 %6.2f%% of the area"
              % (flavour, counts[flavour], 100.0 * counts[flavour] / cells, areas[flavour],
                 100.0 * areas[flavour] / total_area))
    print("%d standard cells, %d fill, decap and tap cells left out" % (cells, physical))
    share = 100.0 * counts["slvt"] / cells
    print("FIGURE standard_cells %d" % cells)
    print("FIGURE slvt_share_pct %.2f" % share)
    if share > arguments.limit_pct:
        print("FAIL measure_vt: SLVT is %.2f%% of the standard cells, limit %g%%" % (share, arguments.limit_pct))
        return 1
    print("PASS measure_vt: SLVT is %.2f%% of the standard cells, limit %g%%" % (share, arguments.limit_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
