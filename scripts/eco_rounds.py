#!/usr/bin/env python3
"""Judges the ECO's rounds from their figure files: another round, or the round to hand on."""

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")
CLOCK_CORNERS = ("slow", "typical", "fast")

CLOCK_LINE = "check_clocks: "
CLOCK_HEADER = re.compile(r"(\S+), mode (\S+), corner (\S+), parasitics (.*)")
CLOCK_WORST = re.compile(r"clock slew at (\d+) pin transitions, worst (\S+) (rise|fall) (\S+) ps against (\S+)")
CLOCK_OVER = re.compile(r"clock slew over its limit at (\S+) (rise|fall) (\S+) ps")
CLOCK_OVER_ALL = re.compile(r"(\d+) clock pin transitions over their limit in all")
CLOCK_COUNT = re.compile(r"(\d+) problems")
CLOCK_NETWORK = re.compile(r"\d+ clock network pins, .*")
CLOCK_FREED = re.compile(r"\d+ clock pins get no edge, such as .*")


class BadInput(Exception):
    pass


def number(figures, key, where):
    value = figures.get(key)
    if value is None:
        raise BadInput(f"{where}: {key} missing")
    return real(value, key, where)


def real(value, key, where):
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


def read_clock_log(path, mode, corner):
    """Worst clock-path slew, its limit and the pin transitions over it, from one clock check's log."""
    if not os.path.isfile(path):
        raise BadInput(f"{path} missing")
    log = {"over": 0, "listed": 0, "problems": []}
    header = worst = count = verdict = None
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            if not line.startswith(CLOCK_LINE):
                continue
            text = line[len(CLOCK_LINE):].rstrip("\n")
            where = f"{path} line {index}"
            if verdict is not None:
                raise BadInput(f"{where} after the verdict: {line.strip()!r}")
            if ", mode " in text and ", corner " in text:
                header = CLOCK_HEADER.fullmatch(text)
                if not header:
                    raise BadInput(f"{where} not read: {line.strip()!r}")
            elif text.startswith("clock slew at "):
                worst = CLOCK_WORST.fullmatch(text)
                if not worst:
                    raise BadInput(f"{where} not read: {line.strip()!r}")
                log["slew"] = real(worst.group(4), "clock slew", where)
                log["limit"] = real(worst.group(5), "clock slew limit", where)
                log["pin"] = f"{worst.group(2)} {worst.group(3)}"
            elif text.startswith("clock slew over its limit at "):
                over = CLOCK_OVER.fullmatch(text)
                if not over:
                    raise BadInput(f"{where} not read: {line.strip()!r}")
                real(over.group(3), "clock slew", where)
                log["listed"] += 1
            elif CLOCK_OVER_ALL.fullmatch(text):
                log["over"] = int(CLOCK_OVER_ALL.fullmatch(text).group(1))
                log["listed"] += 1
            elif CLOCK_COUNT.fullmatch(text):
                count = int(CLOCK_COUNT.fullmatch(text).group(1))
            elif text in ("PASS", "FAIL"):
                verdict = text
            elif CLOCK_NETWORK.fullmatch(text) or CLOCK_FREED.fullmatch(text):
                continue
            else:
                log["problems"].append(text)

    if verdict is None or count is None:
        raise BadInput(f"{path}: no verdict")
    if count != log["listed"] + len(log["problems"]) or (verdict == "PASS") != (count == 0):
        raise BadInput(f"{path}: {count} problems and {verdict} do not match the lines above them")
    if not header:
        raise BadInput(f"{path}: no session line" + (f" ({log['problems'][0]})" if log["problems"] else ""))
    if (header.group(2), header.group(3)) != (mode, corner) or not header.group(4).startswith("extracted"):
        raise BadInput(f"{path}: session of mode {header.group(2)}, corner {header.group(3)}, "
                       f"parasitics {header.group(4)}")
    if not worst:
        raise BadInput(f"{path}: no clock slew figure")
    if not log["over"]:
        log["over"] = log["listed"]
    return log


def read_round(folder):
    """Every judged figure of one round: a key, how far it is over its limit, a figure and a text each."""
    name = os.path.basename(os.path.normpath(folder))
    figures = {"name": name, "hold": [], "setup": {}, "slew": [], "clock": {}, "checks": {}}
    checks = figures["checks"]
    for mode in MODES:
        path = os.path.join(folder, f"eco_figures_{mode}.txt")
        pairs = read_pairs(path)
        for corner in CORNERS:
            figures["hold"].append((number(pairs, f"hold_{corner}_ps", path), mode, corner.upper()))
            setup = number(pairs, f"setup_{corner}_ps", path)
            figures["setup"][mode, corner] = setup
            checks["setup", mode, corner] = (-setup, f"{setup:.2f} ps",
                                               f"negative setup {setup:.2f} ps in {mode} at {corner.upper()}")
        slew = number(pairs, "slew_ss_ps", path)
        limit = number(pairs, "slew_limit_ss_ps", path)
        pin = pairs.get("slew_pin_ss", "?")
        figures["slew"].append((limit - slew, slew, limit, mode, pin))
        checks["slew", mode] = (slew - limit, f"{slew:.1f} ps",
                                f"slew {slew:.1f} ps over {limit:.1f} ps in {mode} at SS ({pin})")

        for corner in CLOCK_CORNERS:
            log = read_clock_log(os.path.join(folder, f"clocks_{mode}_{corner}.log"), mode, corner)
            figures["clock"][mode, corner] = log
            text = (f"clock transition {log['slew']:.1f} ps over {log['limit']:g} ps in {mode} at {corner} "
                    f"({log['pin']}, {log['over']} pin transitions over)")
            checks["clock", mode, corner] = ((log["slew"] - log["limit"], log["over"]),
                                             f"{log['slew']:.1f} ps, {log['over']} over", text)
            for problem in log["problems"]:
                checks["clock problem", mode, corner, problem] = ((1, 0), "reported",
                                                                  f"clock check in {mode} at {corner}: {problem}")

    path = os.path.join(folder, "eco_route.txt")
    markers = number(read_pairs(path), "markers", path)
    if markers != int(markers) or markers < 0:
        raise BadInput(f"{folder}: markers not a count ({markers:g})")
    figures["markers"] = int(markers)
    checks["markers",] = (markers, f"{int(markers)}", f"{int(markers)} router markers")
    figures["worst_hold"] = min(figures["hold"])
    return figures


def over(measure):
    return (measure[0] if isinstance(measure, tuple) else measure) > 0


def judge(figures, source, start, setup_drop_ps):
    """What the round breaks and what it leaves over its limit, against the layout it started from.

    Negative setup and the func setup drop are held to the ECO's input layout, so that rounds cannot
    give away setup a few picoseconds at a time."""
    figures["broken"] = []
    figures["still"] = []
    for key, (measure, figure, text) in figures["checks"].items():
        if not over(measure):
            continue
        reference = start if key[0] == "setup" else source
        if key in reference["checks"]:
            before, before_figure, _ = reference["checks"][key]
        else:
            before, before_figure = (0, 0), "not reported"
        if isinstance(measure, tuple):
            worse = any(now > then for now, then in zip(measure, before))
        else:
            worse = measure > before
        if worse:
            figures["broken"].append(f"{text} ({reference['name']}: {before_figure})")
        else:
            figures["still"].append(f"{text} ({reference['name']}: {before_figure})")

    setup = figures["setup"]["func", "ss"]
    before = start["setup"]["func", "ss"]
    if before - setup > setup_drop_ps:
        figures["broken"].append(f"func setup at SS {setup:.2f} ps, {before - setup:.2f} ps under "
                                 f"{start['name']}'s {before:.2f} ps (at most {setup_drop_ps:g} ps)")


def summary(figures):
    lines = []
    for index, mode in enumerate(MODES):
        hold = " / ".join(f"{slack:.2f}" for slack, _, _ in figures["hold"][3 * index:3 * index + 3])
        setup = " / ".join(f"{figures['setup'][mode, corner]:.2f}" for corner in CORNERS)
        lines.append(f"{figures['name']} {mode}: hold {hold} ps, setup {setup} ps (SS / TT / FF)")
    for mode in MODES:
        logs = [figures["clock"][mode, corner] for corner in CLOCK_CORNERS]
        slews = " / ".join(f"{log['slew']:.1f}" for log in logs)
        limits = " / ".join(f"{log['limit']:g}" for log in logs)
        counts = " / ".join(f"{log['over']}" for log in logs)
        lines.append(f"{figures['name']} {mode}: clock transition {slews} ps against {limits} ps, "
                     f"{counts} pin transitions over (slow / typical / fast)")
    slew = min(figures["slew"])
    lines.append(f"{figures['name']}: slew {slew[1]:.1f} of {slew[2]:.1f} ps at SS ({slew[3]}, {slew[4]}), "
                 f"{figures['markers']} router markers")
    return lines


def decide(rounds, margin_ps, limit):
    """The decision line: 'next' for another round, 'best N' with the reason for stopping, or
    'every round broken'."""
    last = rounds[-1]
    worst = last["worst_hold"]
    if last["broken"]:
        reason = f"{last['name']} breaks " + "; ".join(last["broken"])
    elif len(rounds) > 2 and worst[0] <= rounds[-2]["worst_hold"][0]:
        reason = (f"{last['name']} does not raise the worst hold ({worst[0]:.2f} ps after "
                  f"{rounds[-2]['worst_hold'][0]:.2f} ps)")
    elif worst[0] >= margin_ps:
        reason = f"hold at least {margin_ps:g} ps everywhere (least {worst[0]:.2f} ps in {worst[1]} at {worst[2]})"
    elif len(rounds) - 1 >= limit:
        reason = f"{limit} rounds run, hold still {worst[0]:.2f} ps in {worst[1]} at {worst[2]}"
    else:
        return f"next: hold {worst[0]:.2f} ps in {worst[1]} at {worst[2]}, under {margin_ps:g} ps"

    # Round 0 is the input layout and is never handed on. Of the others, the higher worst hold wins,
    # then the earlier round.
    whole = [index for index in range(1, len(rounds)) if not rounds[index]["broken"]]
    if not whole:
        return "every round broken, none handed on: " + "; ".join(
            f"{figures['name']} breaks " + "; ".join(figures["broken"]) for figures in rounds[1:])
    best = max(whole, key=lambda index: (rounds[index]["worst_hold"][0], -index))
    return f"best {best}: {reason}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rounds", nargs="+",
                        help="results folders: round 0 (the ECO's input layout), then the rounds in order")
    parser.add_argument("--margin-ps", type=float, required=True, help="the ECO's hold margin")
    parser.add_argument("--limit", type=int, required=True, help="most rounds")
    parser.add_argument("--setup-drop-ps", type=float, required=True,
                        help="most that func setup at SS may fall from round 0")
    args = parser.parse_args()

    try:
        if len(args.rounds) < 2:
            raise BadInput("round 0 and at least one round needed")
        rounds = [read_round(folder) for folder in args.rounds]
    except BadInput as error:
        print(f"eco rounds: {error}")
        return 1
    for index, figures in enumerate(rounds):
        if index:
            judge(figures, rounds[index - 1], rounds[0], args.setup_drop_ps)
        for line in summary(figures):
            print(f"eco rounds: {line}")
        if not index:
            for key, (measure, _, text) in figures["checks"].items():
                if over(measure):
                    print(f"eco rounds: {figures['name']} comes in over: {text}")
            continue
        for still in figures["still"]:
            print(f"eco rounds: {figures['name']} still over: {still}")
        for broken in figures["broken"]:
            print(f"eco rounds: {figures['name']} breaks {broken}")
    decision = decide(rounds, args.margin_ps, args.limit)
    print(f"eco rounds: {decision}")
    return 2 if decision.startswith("every round broken") else 0


if __name__ == "__main__":
    sys.exit(main())
