#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import cell_masters, read_def, read_lefs  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TIE_HIGH = re.compile(r"^TIEHI")


def driver(layout, masters, net):
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            return instance, pin
        component = layout.components.get(instance)
        if component and pin in masters[component[0]].outputs:
            return instance, pin
    return None


def clock_source(layout, masters, instance, pin):
    """What drives a clock pin through buffers and inverters: ('gate', ICG), ('port', name) or ('other', text)."""
    for depth in range(64):
        net = layout.pin_nets.get((instance, pin))
        if net is None:
            return "other", "%s/%s is not connected" % (instance, pin)
        source = driver(layout, masters, net)
        if source is None:
            return "other", "net %s has no driver" % net
        if source[0] == "PIN":
            return "port", source[1]
        master = masters[layout.components[source[0]][0]]
        if CLOCK_GATE.match(master.name):
            return "gate", source[0]
        if REPEATER.match(master.name) and len(master.inputs) == 1:
            instance, pin = source[0], next(iter(master.inputs))
            continue
        return "other", "%s (%s)" % (source[0], master.name)
    return "other", "more than 64 buffers from %s" % instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit-pct", type=float, default=92.0)
    arguments = parser.parse_args()

    for path in arguments.lef + [arguments.def_file]:
        if not os.path.isfile(path):
            print("FIGURE gated_flop_share_pct unmeasured")
            print("FAIL measure_gating: %s is missing" % path)
            return 1
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file, masters, nets=True)
    known, unknown = cell_masters(layout, masters)
    if unknown:
        print("FIGURE gated_flop_share_pct unmeasured")
        print("FAIL measure_gating: no LEF for %s" % " ".join(unknown[:5]))
        return 1

    flops = [(name, master) for name, master in known if FLOP.match(master.name)]
    sources = collections.Counter()
    gates = collections.Counter()
    ungated = collections.Counter()
    for name, master in flops:
        kind, what = clock_source(layout, masters, name, "CLK")
        sources[kind] += 1
        if kind == "gate":
            gates[what] += 1
        else:
            ungated["%s %s" % (kind, what)] += 1

    # a gate whose enable is tied high never stops its clock
    open_gates = []
    for gate in gates:
        net = layout.pin_nets.get((gate, "ENA"))
        source = driver(layout, masters, net) if net else None
        if source and source[0] != "PIN" and TIE_HIGH.match(layout.components[source[0]][0]):
            open_gates.append(gate)

    if not flops:
        print("FIGURE gated_flop_share_pct unmeasured")
        print("FAIL measure_gating: no flops in %s" % arguments.def_file)
        return 1
    share = 100.0 * sources["gate"] / len(flops)
    print("%d flops: %d behind %d clock gates, %d on a clock port, %d otherwise"
          % (len(flops), sources["gate"], len(gates), sources["port"], sources["other"]))
    for what, count in ungated.most_common(8):
        print("  ungated: %6d from %s" % (count, what))
    if open_gates:
        print("  %d gates with the enable tied high hold %d of the gated flops"
              % (len(open_gates), sum(gates[gate] for gate in open_gates)))
    print("FIGURE flops %d" % len(flops))
    print("FIGURE clock_gates %d" % len(gates))
    print("FIGURE gated_flop_share_pct %.2f" % share)
    if share < arguments.limit_pct:
        print("FAIL measure_gating: %.2f%% of the flops are behind clock gates, at least %g%% required"
              % (share, arguments.limit_pct))
        return 1
    print("PASS measure_gating: %.2f%% of the flops are behind clock gates, at least %g%% required"
          % (share, arguments.limit_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
