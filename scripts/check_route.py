#!/usr/bin/env python3
"""Hold a routed run's slack and router violations to the pending list.

Usage: check_route.py RESULTS_DIR PENDING_FILE [route|eco]

The stage route reads the report after the repairs on global routes and the router's own violations; the stage
eco reads the report on extracted parasitics after the ECO stage and the checker's violations on its wires.
Slack is held to the pending list at the eco stage only, whose database the flow hands on: the routed database
is an intermediate one that the ECO stage repairs (run fix-3: -9.6 ps after routing, +1.2 ps after the ECO),
so at the route stage its slack is printed as a figure and not judged. Violations and errors fail either stage.
"""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, prefix):
    return any(key.startswith(prefix) for key in keys)


STAGES = {
    "route": ("7_repaired.rpt", "7_route_drc.rpt", "7_route.log"),
    "eco": ("7_eco.rpt", "7_eco_drc.rpt", "7_eco.log"),
}


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in STAGES):
        print(__doc__.strip())
        return 2
    results = Path(sys.argv[1])
    keys = pending_keys(Path(sys.argv[2]))
    stage = sys.argv[3] if len(sys.argv) == 4 else "route"
    report_name, drc_name, log_name = STAGES[stage]
    failures = []

    # slack after routing and repair
    report = results / "reports" / report_name
    if not report.exists():
        print("FAIL  route.report       %s is missing" % report)
        return 1
    text = report.read_text()
    figures = {}
    for kind in ("max", "min"):
        match = re.search(r"^worst slack %s (\S+)" % kind, text, re.MULTILINE)
        if not match:
            print("FAIL  route.report       no worst %s slack in %s" % (kind, report))
            return 1
        figures[kind] = float(match.group(1))
    print("FIGURE %s_setup_slack_ps %.1f" % (stage, figures["max"]))
    print("FIGURE %s_hold_slack_ps %.1f" % (stage, figures["min"]))
    if stage == "eco":
        if figures["max"] < 0 and not listed(keys, "mee_slice:slack"):
            failures.append("setup slack %.1f ps is not in the pending list" % figures["max"])
        if figures["min"] < 0 and not listed(keys, "mee_slice:slack"):
            failures.append("hold slack %.1f ps is not in the pending list" % figures["min"])
    else:
        print("NOTE  route              slack is judged after the ECO stage, which repairs this database")

    # router violations
    drc = results / "reports" / drc_name
    if not drc.exists():
        print("FAIL  route.report       %s is missing" % drc)
        return 1
    violations = len(re.findall(r"violation type", drc.read_text(), re.IGNORECASE))
    if drc.stat().st_size and not violations:
        violations = sum(1 for line in drc.read_text().splitlines() if line.strip())
    print("FIGURE router_violations %d" % violations)
    if violations and not listed(keys, "mee_slice:routing"):
        failures.append("%d router violations are not in the pending list" % violations)

    # errors in the routing session
    log = results / "logs" / log_name
    if not log.exists():
        print("FAIL  route.report       %s is missing" % log)
        return 1
    errors = [line for line in log.read_text().splitlines() if re.search(r"\[ERROR|^Error", line)]
    if errors:
        failures.append("%d errors in the %s log, first: %s" % (len(errors), stage, errors[0].strip()))

    for failure in failures:
        print("FAIL  route              %s" % failure)
    if failures:
        return 1
    if stage == "eco":
        print("PASS  route              slack and router violations are met or listed as pending")
    else:
        print("PASS  route              router violations are none or listed as pending, and the log has no error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
