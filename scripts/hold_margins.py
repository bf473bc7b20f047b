#!/usr/bin/env python3
"""Tables from the sessions of hold_margins.sh: hold slack under each stage's estimate against the
extracted layout, and the hold buffers that sign-off's hold timing still needs."""

import argparse
import collections
import glob
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = (("fast", "FF"), ("typical", "TT"), ("slow", "SS"))
ESTIMATES = (
    ("tree", "tree stage, 4_cts.odb, placement"),
    ("place", "final netlist, placement"),
    ("grt", "final netlist, global route"),
)
FLOW_MARGIN = 15.0
STAGES = ("tree", "capture at the tree", "global route and capture", "shift at global route",
          "func at global route")


def read_session(path, kind="slack"):
    slacks = collections.defaultdict(dict)
    buffers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == kind:
                corner, pin, slack = fields[1], fields[2], float(fields[3])
                slacks[corner][pin] = min(slack, slacks[corner].get(pin, slack))
            elif fields[0] == "removed":
                buffers["removed"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "buffer":
                ends = fields[5].split() if len(fields) > 5 else []
                buffers[fields[2]] = (fields[3], float(fields[4]), ends)
    return slacks, buffers


def read_signoff(path):
    slacks = {}
    worst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == "worst" and fields[1] == "min":
                worst = float(fields[2]) * 1000.0
    return slacks, worst


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def table(rows, first_left=True):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [str(cell).ljust(width) if k == 0 and first_left else str(cell).rjust(width)
                 for k, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def stage_counts(logs):
    """Hold buffers in the design after each stage, from the flow's log lines."""
    counts = []
    patterns = (
        ("4_1_cts.log", r"FLW-0980\] (\d+) hold buffers"),
        ("4_2_test_hold_capture.log", r"FLW-0938\].*?(\d+) hold buffers"),
        ("5_1_test_hold_capture.log", r"FLW-0938\].*?(\d+) hold buffers"),
        ("5_1_test_hold_shift.log", r"FLW-0938\].*?(\d+) hold buffers"),
        ("5_1_test_hold_func.log", r"FLW-0938\].*?(\d+) hold buffers"),
    )
    for name, pattern in patterns:
        with open(os.path.join(logs, name)) as handle:
            found = re.findall(pattern, handle.read().replace("\\\n", " "))
        if not found:
            sys.exit(f"hold_margins: no hold buffer count in {name}")
        counts.append(int(found[-1]))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions")
    parser.add_argument("signoff")
    parser.add_argument("logs")
    parser.add_argument("--below", type=float, default=30.0)
    parser.add_argument("--margins", default="0,3,5")
    parser.add_argument("--removed", help="file for the buffers that go at the removal margin")
    parser.add_argument("--removal-margin", type=float, default=3.0)
    parser.add_argument("--eco-margin", type=float, default=4.0)
    parser.add_argument("--removal-check", action="store_true",
                        help="time the removal sessions too, and fail where one is missing")
    options = parser.parse_args()

    # extracted sessions against sign-off's own figures
    extracted = {}
    buffers = {}
    signoff = {}
    rows = [("mode", "corner", "sign-off worst", "this STA worst", "endpoints", "largest difference")]
    for mode in MODES:
        for corner, label in CORNERS:
            path = os.path.join(options.sessions, f"hold_margins_extracted_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"hold_margins: {path} missing")
            slacks, session_buffers = read_session(path)
            extracted[mode, corner] = slacks[corner]
            if session_buffers:
                buffers[corner] = session_buffers
            signoff[mode, corner], worst = read_signoff(
                os.path.join(options.signoff, "timing", mode, label, "sta.tsv"))
            common = [pin for pin in signoff[mode, corner] if pin in extracted[mode, corner]]
            difference = max(abs(extracted[mode, corner][pin] - signoff[mode, corner][pin])
                             for pin in common)
            rows.append((mode, label, f"{worst:.2f}", f"{min(extracted[mode, corner].values()):.2f}",
                         len(common), f"{difference:.3f}"))
    print("Extracted layout, this STA against sign-off (ps)\n")
    print(table(rows))

    # estimate minus extracted on endpoints below the threshold
    rows = [("estimate", "mode", "corner", "endpoints", "median", "95th pct", "worst", "5th pct",
             "worst est.")]
    for estimate, description in ESTIMATES:
        sessions = glob.glob(os.path.join(options.sessions,
                                          f"hold_margins_{estimate}_*_slow_typical_fast.tsv"))
        if len(sessions) != len(MODES):
            sys.exit(f"hold_margins: {len(sessions)} sessions for {estimate}, expected {len(MODES)}")
        for mode in MODES:
            slacks, _ = read_session(os.path.join(
                options.sessions, f"hold_margins_{estimate}_{mode}_slow_typical_fast.tsv"))
            for corner, label in CORNERS:
                reference = extracted[mode, corner]
                errors = [slacks[corner][pin] - slack for pin, slack in reference.items()
                          if slack < options.below and pin in slacks[corner]]
                rows.append((description, mode, label, len(errors), f"{quantile(errors, 0.5):+.1f}",
                             f"{quantile(errors, 0.95):+.1f}", f"{max(errors):+.1f}",
                             f"{quantile(errors, 0.05):+.1f}", f"{min(slacks[corner].values()):.1f}"))
    print(f"Estimate minus extracted slack, endpoints under {options.below:g} ps extracted (ps)\n")
    print(table(rows))

    # stage of each hold buffer from its number and the counts after each stage
    counts = stage_counts(options.logs)
    numbered = sorted(buffers["fast"], key=lambda name: int(name[4:]))
    if len(numbered) != counts[-1]:
        sys.exit(f"hold_margins: {len(numbered)} hold buffers in the layout, {counts[-1]} in the last log")
    stage_of = {}
    bounds = [0] + counts
    for index, name in enumerate(numbered):
        stage = next(k for k in range(len(counts)) if index < bounds[k + 1])
        stage_of[name] = STAGES[stage]

    # chains: hold buffers joined output to input
    driven_by = {name: fields[0].split("/")[0] for name, fields in buffers["fast"].items()}
    heads = [name for name in numbered if driven_by[name] not in buffers["fast"]]
    children = collections.defaultdict(list)
    for name, driver in driven_by.items():
        if driver in buffers["fast"]:
            children[driver].append(name)
    chain_sizes = []
    for head in heads:
        size, waiting = 0, [head]
        while waiting:
            size += 1
            waiting.extend(children[waiting.pop()])
        chain_sizes.append(size)
    print(f"{len(numbered)} hold buffers in {len(heads)} chains, median {quantile(chain_sizes, 0.5)}, "
          f"largest {max(chain_sizes)} buffers\n")

    # Budget of each endpoint at each corner: sign-off's worst hold slack over the modes. A buffer goes
    # when every endpoint behind it keeps the margin at every corner after its delay is taken off.
    budgets = collections.defaultdict(dict)
    for (mode, corner), slacks in signoff.items():
        for pin, slack in slacks.items():
            budgets[pin][corner] = min(slack, budgets[pin].get(corner, slack))
    order = sorted(numbered, key=lambda name: (STAGES.index(stage_of[name]), buffers["fast"][name][1]))
    rows = [("margin",) + STAGES + ("all",)]
    removed_sets = {}
    for margin in [float(value) for value in options.margins.split(",")]:
        left = {pin: dict(corners) for pin, corners in budgets.items()}
        removed = []
        for name in order:
            ends = buffers["fast"][name][2]
            fits = all(left[pin][corner] - buffers[corner][name][1] >= margin
                       for pin in ends if pin in left for corner, _ in CORNERS if corner in left[pin])
            if not fits:
                continue
            for pin in ends:
                for corner in left.get(pin, {}):
                    left[pin][corner] -= buffers[corner][name][1]
            removed.append(name)
        removed_sets[margin] = removed
        per_stage = collections.Counter(stage_of[name] for name in removed)
        shares = tuple(f"{per_stage[stage]} of {sum(1 for name in numbered if stage_of[name] == stage)}"
                       for stage in STAGES)
        rows.append((f"{margin:g} ps",) + shares + (f"{len(removed)} of {len(numbered)}",))
    print("Hold buffers that could go, tree stage's first, each stage's smallest delays first\n")
    print(table(rows))

    delays = collections.defaultdict(list)
    for name in numbered:
        delays[stage_of[name]].append(buffers["fast"][name][1])
    rows = [("stage", "buffers", "median FF delay", "5th pct", "95th pct")]
    for stage in STAGES:
        values = delays[stage]
        rows.append((stage, len(values), f"{quantile(values, 0.5):.1f}", f"{quantile(values, 0.05):.1f}",
                     f"{quantile(values, 0.95):.1f}"))
    print("Early delay at FF of each hold buffer with the wire ahead of it (ps)\n")
    print(table(rows))

    # Margins per stage, modelled on r17's layout. The tree stage keeps its buffers where its own
    # estimate (4_cts.odb) needs them for its margin. Global route then keeps or adds buffers for its
    # estimate, which r17's repairs left at 15 ps or more everywhere: a fresh route of the same netlist
    # reads some endpoints lower, and those count at 15 ps. At a route margin of 15 ps its buffers stay.
    # Every endpoint left under the ECO margin on the extracted layout costs the ECO one buffer per
    # typical delay that it lacks. Added buffers are counted per endpoint, so a buffer that serves
    # several endpoints counts more than once.
    estimates = {}
    for estimate in ("tree", "grt"):
        view = collections.defaultdict(dict)
        for mode in MODES:
            slacks, _ = read_session(os.path.join(
                options.sessions, f"hold_margins_{estimate}_{mode}_slow_typical_fast.tsv"))
            for corner, _ in CORNERS:
                for pin, slack in slacks[corner].items():
                    slack = max(slack, FLOW_MARGIN) if estimate == "grt" else slack
                    view[pin][corner] = min(slack, view[pin].get(corner, slack))
        estimates[estimate] = view
    typical = {corner: quantile([buffers[corner][name][1] for name in numbered], 0.5)
               for corner, _ in CORNERS}
    tree_stages = STAGES[:2]

    def simulate(tree_margin, route_margin, eco_margin):
        taken = collections.defaultdict(lambda: collections.defaultdict(float))
        removed = collections.Counter()
        for name in order:
            early = stage_of[name] in tree_stages
            margin = tree_margin if early else route_margin
            view = estimates["tree" if early else "grt"]
            if not early and route_margin >= FLOW_MARGIN:
                continue
            if margin is not None and not all(
                    view[pin][corner] - taken[pin][corner] - buffers[corner][name][1] >= margin
                    for pin in buffers["fast"][name][2] if pin in view for corner in view[pin]):
                continue
            for pin in buffers["fast"][name][2]:
                for corner, _ in CORNERS:
                    taken[pin][corner] += buffers[corner][name][1]
            removed["tree" if early else "route"] += 1
        added = collections.defaultdict(dict)
        route_added = 0
        for pin, corners in estimates["grt"].items():
            need = max(int(-(-(route_margin - slack + taken[pin][corner]) // typical[corner]))
                       for corner, slack in corners.items())
            if need > 0:
                route_added += need
                for corner, _ in CORNERS:
                    added[pin][corner] = need * typical[corner]
        eco_endpoints, eco_buffers = 0, 0
        for pin, corners in budgets.items():
            need = max(int(-(-(eco_margin - slack + taken[pin][corner] - added[pin].get(corner, 0.0))
                             // typical[corner])) for corner, slack in corners.items())
            if need > 0:
                eco_endpoints += 1
                eco_buffers += need
        total = len(numbered) - removed["tree"] - removed["route"] + route_added + eco_buffers
        return removed["tree"], removed["route"], route_added, eco_endpoints, eco_buffers, total

    rows = [("tree margin", "route margin", "ECO margin", "tree stage removes", "route removes",
             "route adds", "ECO endpoints", "ECO buffers", "hold buffers")]
    policies = ((15, 15), (10, 15), (8, 15), (5, 15), (3, 15), (0, 15), (None, 15),
                (10, 10), (8, 10), (5, 10), (8, 8), (5, 8), (5, 5), (None, 8))
    for tree_margin, route_margin in policies:
        rows.append(("none" if tree_margin is None else f"{tree_margin} ps", f"{route_margin} ps",
                     f"{options.eco_margin:g} ps") + simulate(tree_margin, route_margin, options.eco_margin))
    print(f"Margins per stage, modelled on this layout (typical delay at FF {typical['fast']:.1f} ps)\n")
    print(table(rows))

    if options.removed:
        with open(options.removed, "w") as handle:
            handle.write("\n".join(removed_sets[options.removal_margin]) + "\n")

    if not options.removal_check:
        return

    # The removal sessions time the layout without those buffers. The predicted change of an endpoint
    # is the sum of the delays of the removed buffers in front of it.
    removed = removed_sets[options.removal_margin]
    in_front = collections.defaultdict(list)
    for name in removed:
        for pin in buffers["fast"][name][2]:
            in_front[pin].append(name)
    rows = [("mode", "corner", "removed", "worst before", "worst after", "under 0", "under margin",
             "predicted after", "actual / predicted change")]
    for mode in MODES:
        for corner, label in CORNERS:
            path = os.path.join(options.sessions, f"hold_margins_removal_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"hold_margins: {path} missing")
            after, session = read_session(path, "after")
            after = after[corner]
            before = extracted[mode, corner]
            ratios = []
            predicted_worst = min(slack - sum(buffers[corner][name][1] for name in in_front.get(pin, ()))
                                  for pin, slack in before.items())
            for pin, names in in_front.items():
                if pin in before and pin in after:
                    predicted = sum(buffers[corner][name][1] for name in names)
                    if predicted > 1.0:
                        ratios.append((before[pin] - after[pin]) / predicted)
            rows.append((mode, label, f"{session['removed'][0]} ({session['removed'][1]} kept)",
                         f"{min(before.values()):.2f}", f"{min(after.values()):.2f}",
                         sum(1 for slack in after.values() if slack < 0),
                         sum(1 for slack in after.values() if slack < options.removal_margin),
                         f"{predicted_worst:.2f}",
                         " / ".join(f"{quantile(ratios, share):.2f}" for share in (0.05, 0.5, 0.95))))
    print(f"Extracted layout without the {len(removed)} buffers found surplus at "
          f"{options.removal_margin:g} ps (ps; change ratio 5th percentile / median / 95th percentile)\n")
    print(table(rows))


if __name__ == "__main__":
    main()
