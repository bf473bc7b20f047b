#!/usr/bin/env python3
"""Decides from sign-off's report.json whether the layout goes to the ECO stage (exit 1) or is kept (exit 0)."""

import argparse
import json
import math
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


SLEW_TEXT = re.compile(r"worst (\S+) ([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\)")


def slew_reasons(report, margin_ps):
    found = []
    checks = report.get("checks")
    electrical = checks.get("electrical") if isinstance(checks, dict) else None
    items = electrical.get("items") if isinstance(electrical, dict) else None
    if not isinstance(items, list):
        return ["no electrical items in the report"]
    texts = {item.get("name"): item.get("text") for item in items if isinstance(item, dict)}
    for mode in MODES:
        for corner in CORNERS:
            name = f"slew/{mode}/{corner}"
            match = SLEW_TEXT.search(texts.get(name) or "")
            if not match:
                found.append(f"{name} missing or not read ({texts.get(name)!r})")
                continue
            pin, worst, limit = match.group(1), float(match.group(2)) * 1000.0, float(match.group(3)) * 1000.0
            if worst > limit - margin_ps:
                found.append(f"{name}: {pin} at {worst:.2f} ps, within {margin_ps:g} ps of its limit of {limit:.2f} ps")
    return found


def reasons(report, trigger_ps):
    found = []
    verdict = report.get("verdict") if isinstance(report, dict) else None
    if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        found.append(f"verdict {verdict!r} not read")
    elif verdict == "FAIL":
        found.append("verdict SIGNOFF FAIL")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        return found + ["no figures in the report"]

    for mode in MODES:
        for corner in CORNERS:
            key = f"hold_slack_{mode}_{corner}_ns"
            value = figures.get(key)
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                found.append(f"{key} missing or not a number ({value!r})")
            elif value * 1000.0 < trigger_ps:
                found.append(f"{key} = {value * 1000.0:.2f} ps, below {trigger_ps:g} ps")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="sign-off's report.json on the flow's layout")
    parser.add_argument("--trigger-ps", type=float, required=True, help="hold slack that takes the ECO")
    parser.add_argument("--slew-margin-ps", type=float, required=True,
                        help="distance from the slew limit under which the worst slew takes the ECO")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco needed: {args.report} not read ({error})")
        return 1

    found = reasons(report, args.trigger_ps)
    if isinstance(report, dict):
        found += slew_reasons(report, args.slew_margin_ps)
    for reason in found:
        print(f"eco needed: {reason}")
    if found:
        return 1
    worst = min((report["figures"][f"hold_slack_{mode}_{corner}_ns"], mode, corner)
                for mode in MODES for corner in CORNERS)
    print(f"eco not needed: verdict {report['verdict']}, hold at least {args.trigger_ps:g} ps in every mode and "
          f"corner (least {worst[0] * 1000.0:.2f} ps in {worst[1]} at {worst[2]}), worst slew more than "
          f"{args.slew_margin_ps:g} ps inside its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
