#!/usr/bin/env python3
"""Judges the ECO's rounds from their figure files: another round, or the round to hand on."""

import argparse
import math
import os
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")


class BadInput(Exception):
    pass


def number(figures, key, where):
    value = figures.get(key)
    if value is None:
        raise BadInput(f"{where}: {key} missing")
    try:
        result = float(value)
    except ValueError:
        raise BadInput(f"{where}: {key} not a number ({value!r})") from None
    if not math.isfinite(result):
        raise BadInput(f"{where}: {key} not a number ({value!r})")
    return result


def read_pairs(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    pairs = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] in pairs:
                raise BadInput(f"{path} line {count} not read: {line.strip()!r}")
            pairs[fields[0]] = fields[1]
    return pairs


def read_round(folder, clock_slew_ps):
    """Worst hold and setup, slew slack and router markers of one round, and what they break."""
    name = os.path.basename(os.path.normpath(folder))
    figures = {"name": name, "hold": [], "setup": [], "broken": []}
    for mode in MODES:
        path = os.path.join(folder, f"eco_figures_{mode}.txt")
        pairs = read_pairs(path)
        for corner in CORNERS:
            for side in ("hold", "setup"):
                slack = number(pairs, f"{side}_{corner}_ps", path)
                figures[side].append((slack, mode, corner.upper()))
            clock = number(pairs, f"clock_slew_{corner}_ps", path)
            clock_limit = number(pairs, f"clock_slew_limit_{corner}_ps", path)
            if clock > clock_limit:
                figures["broken"].append(f"clock slew {clock:.1f} ps over {clock_limit:.1f} ps in {mode} at "
                                         f"{corner.upper()} ({pairs.get(f'clock_slew_pin_{corner}', '?')})")
        sink = number(pairs, "clock_pin_slew_tt_ps", path)
        if sink > clock_slew_ps:
            figures["broken"].append(f"clock pin slew {sink:.1f} ps at TT over {clock_slew_ps:g} ps in {mode}")
        slew = number(pairs, "slew_ss_ps", path)
        limit = number(pairs, "slew_limit_ss_ps", path)
        figures.setdefault("slew", []).append((limit - slew, slew, limit, mode, pairs.get("slew_pin_ss", "?")))
        if slew > limit:
            figures["broken"].append(f"slew {slew:.1f} ps over {limit:.1f} ps in {mode} at SS "
                                     f"({pairs.get('slew_pin_ss', '?')})")
    route = read_pairs(os.path.join(folder, "eco_route.txt"))
    markers = number(route, "markers", os.path.join(folder, "eco_route.txt"))
    if markers != int(markers) or markers < 0:
        raise BadInput(f"{folder}: markers not a count ({markers:g})")
    figures["markers"] = int(markers)
    if markers > 0:
        figures["broken"].append(f"{int(markers)} router markers")
    setup = min(figures["setup"])
    if setup[0] < 0:
        figures["broken"].append(f"setup {setup[0]:.2f} ps in {setup[1]} at {setup[2]}")
    figures["worst_hold"] = min(figures["hold"])
    return figures


def summary(figures):
    lines = []
    for index, mode in enumerate(MODES):
        hold = " / ".join(f"{slack:.2f}" for slack, _, _ in figures["hold"][3 * index:3 * index + 3])
        setup = " / ".join(f"{slack:.2f}" for slack, _, _ in figures["setup"][3 * index:3 * index + 3])
        lines.append(f"{figures['name']} {mode}: hold {hold} ps, setup {setup} ps (SS / TT / FF)")
    slew = min(figures["slew"])
    lines.append(f"{figures['name']}: slew {slew[1]:.1f} of {slew[2]:.1f} ps at SS ({slew[3]}, {slew[4]}), "
                 f"{figures['markers']} router markers")
    return lines


def decide(rounds, margin_ps, limit):
    """The decision line: 'next' for another round, or 'best N' with the reason for stopping."""
    last = rounds[-1]
    worst = last["worst_hold"]
    if last["broken"]:
        reason = f"{last['name']} breaks " + "; ".join(last["broken"])
    elif len(rounds) > 1 and worst[0] <= rounds[-2]["worst_hold"][0]:
        reason = (f"{last['name']} does not raise the worst hold ({worst[0]:.2f} ps after "
                  f"{rounds[-2]['worst_hold'][0]:.2f} ps)")
    elif worst[0] >= margin_ps:
        reason = f"hold at least {margin_ps:g} ps everywhere (least {worst[0]:.2f} ps in {worst[1]} at {worst[2]})"
    elif len(rounds) >= limit:
        reason = f"{limit} rounds run, hold still {worst[0]:.2f} ps in {worst[1]} at {worst[2]}"
    else:
        return f"next: hold {worst[0]:.2f} ps in {worst[1]} at {worst[2]}, under {margin_ps:g} ps"

    # Rounds that break nothing come first, then the higher worst hold, then the earlier round.
    best = max(range(len(rounds)),
               key=lambda index: (not rounds[index]["broken"], rounds[index]["worst_hold"][0], -index))
    return f"best {best + 1}: {reason}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rounds", nargs="+", help="the rounds' results folders, first round first")
    parser.add_argument("--margin-ps", type=float, required=True, help="the ECO's hold margin")
    parser.add_argument("--limit", type=int, required=True, help="most rounds")
    parser.add_argument("--clock-slew-ps", type=float, required=True,
                        help="the specification's clock slew at TT at register and macro clock pins")
    args = parser.parse_args()

    try:
        rounds = [read_round(folder, args.clock_slew_ps) for folder in args.rounds]
    except BadInput as error:
        print(f"eco rounds: {error}")
        return 1
    for figures in rounds:
        for line in summary(figures):
            print(f"eco rounds: {line}")
        for broken in figures["broken"]:
            print(f"eco rounds: {figures['name']} breaks {broken}")
    print(f"eco rounds: {decide(rounds, args.margin_ps, args.limit)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
