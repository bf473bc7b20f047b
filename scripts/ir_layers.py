#!/usr/bin/env python3
"""Static IR drop by layer and via level, along the path that feeds a point of the grid.

The supply network comes from OpenROAD's write_pg_spice, the instance powers, rail voltage and
source boxes from sign-off's drop script (ir/NET.tcl), and the solution is compared with sign-off's
own terminal voltages (ir/NET.voltage.csv) when they are given. From each point asked for, the path
is followed up to the sources along the branch that brings the most current, and its drop is split
by layer and via level.
"""

import argparse
import collections
import csv
import re
import sys
import time

import numpy

NODE = re.compile(r"^(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$")
LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6",
          "M7", "V7", "M8", "V8", "M9"]


def fail(message):
    print(f"ir_layers: {message}")
    print("ir_layers: FAIL")
    sys.exit(1)


def tcl_list(text, name, needed=True):
    match = re.search(r"^set ::so::" + name + r" (.*)$", text, re.MULTILINE)
    if not match:
        if needed:
            fail(f"no ::so::{name} in the drop script")
        return ""
    return match.group(1)


def read_setup(path):
    text = open(path).read()
    volts = float(re.findall(r'"([^"]*)"', tcl_list(text, "volts"))[0])
    tokens = re.findall(r'"([^"]*)"', tcl_list(text, "watts"))
    watts = {tokens[k].replace("\\", ""): float(tokens[k + 1]) for k in range(0, len(tokens) - 1, 2)}
    boxes = []
    for match in re.finditer(r'\[list "(M\d+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                             tcl_list(text, "sources", needed=False)):
        boxes.append((match.group(1), *map(int, match.groups()[1:])))
    if not watts:
        fail(f"{path}: no instance power")
    return volts, watts, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True, help="write_pg_spice output for the net")
    parser.add_argument("--setup", required=True, help="sign-off's ir/NET.tcl")
    parser.add_argument("--sources", help="LAYER XMIN YMIN XMAX YMAX lines in dbu, in place of the setup's boxes")
    parser.add_argument("--voltages", help="sign-off's ir/NET.voltage.csv, to compare with")
    parser.add_argument("--trial", action="store_true",
                        help="the network is a trial grid: the voltages only place the instance currents")
    parser.add_argument("--adjust", action="append", default=[],
                        help="REGEX=WATTS added to the power of every instance whose name matches")
    parser.add_argument("--point", action="append", default=[],
                        help="LABEL=INSTANCE, or LABEL=worst-cell for the worst standard cell")
    args = parser.parse_args()
    start = time.time()

    volts, watts, boxes = read_setup(args.setup)
    for spec in args.adjust:
        pattern, _, delta = spec.rpartition("=")
        matched = [name for name in watts if re.fullmatch(pattern, name)]
        if not matched:
            fail(f"--adjust {pattern} matches no instance")
        for name in matched:
            watts[name] += float(delta)
    if args.sources:
        boxes = []
        for line in open(args.sources):
            fields = line.split()
            if len(fields) == 5:
                boxes.append((fields[0], *map(int, fields[1:])))
    if not boxes:
        fail("no source box")

    # network
    index = {}
    nodes = []
    first, second, conductance = [], [], []
    for line in open(args.spice):
        if not line.startswith("R"):
            continue
        fields = line.split()
        ends = []
        for name in fields[1:3]:
            if name not in index:
                match = NODE.match(name)
                if not match:
                    fail(f"unparsed node {name}")
                index[name] = len(nodes)
                nodes.append((match.group(1) or "", match.group(2), int(match.group(3)), int(match.group(4))))
            ends.append(index[name])
        value = re.match(r"R=([-+0-9.eE]+)$", fields[3])
        if not value or float(value.group(1)) <= 0:
            fail(f"unparsed resistor {line.strip()}")
        first.append(ends[0])
        second.append(ends[1])
        conductance.append(1.0 / float(value.group(1)))
    if not nodes:
        fail(f"no resistor in {args.spice}")
    first = numpy.array(first)
    second = numpy.array(second)
    conductance = numpy.array(conductance)

    # The analysis joins an instance's terminal to its pin shapes by 1 mOhm links. Those are merged
    # so that the solve stays well conditioned.
    parent = list(range(len(nodes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for link in numpy.nonzero(conductance >= 100.0)[0]:
        a, b = find(first[link]), find(second[link])
        if a != b:
            parent[b] = a
    roots = numpy.array([find(node) for node in range(len(nodes))])
    groups, member = numpy.unique(roots, return_inverse=True)
    count = len(groups)
    kept = conductance < 100.0
    a = member[first[kept]]
    b = member[second[kept]]
    g = conductance[kept]
    distinct = a != b
    a, b, g = a[distinct], b[distinct], g[distinct]

    # a group's layer is the highest of its members: a macro's terminal sits on its pin layer
    layer = numpy.zeros(count, dtype=int)
    for node, (_, name, _, _) in enumerate(nodes):
        layer[member[node]] = max(layer[member[node]], int(name[1:]))

    source = numpy.zeros(count, dtype=bool)
    for node, (_, name, x, y) in enumerate(nodes):
        if any(name == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes):
            source[member[node]] = True
    if not source.any():
        fail("no network node lies on a source")

    # sinks: each instance's current enters at its terminal node
    terminal = {}
    for node, (kind, name, x, y) in enumerate(nodes):
        if kind == "ITerm":
            terminal[(x, y)] = member[node]
    injected = numpy.zeros(count)
    reference = []
    placed = {}
    if args.voltages:
        with open(args.voltages) as table:
            for row in csv.DictReader(table):
                key = (round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000))
                if key not in terminal:
                    fail(f"terminal of {row['Instance']} at {key} is not in the network")
                name = row["Instance"].replace("\\", "")
                placed[name] = terminal[key]
                reference.append((terminal[key], abs(float(row["Voltage"]) - (0.0 if row["Terminal"] == "VSS" else volts))))
    else:
        fail("--voltages is needed to place the instance currents")
    power = 0.0
    for name, watt in watts.items():
        if name in placed:
            injected[placed[name]] += watt / volts
            power += watt
    unplaced = sum(watt for name, watt in watts.items() if name not in placed)
    if unplaced > 1e-3 * power:
        fail(f"{unplaced * 1e3:.2f} mW of instance power has no terminal in the network")

    # drop d from the sources (d = 0 there): conjugate gradients with a diagonal preconditioner
    diagonal = numpy.bincount(a, g, count) + numpy.bincount(b, g, count)

    def apply(vector):
        result = diagonal * vector - numpy.bincount(a, g * vector[b], count) - numpy.bincount(b, g * vector[a], count)
        result[source] = vector[source]
        return result

    rhs = injected.copy()
    rhs[source] = 0.0
    drop = numpy.zeros(count)
    residual = rhs - apply(drop)
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    norm = numpy.linalg.norm(rhs)
    for step in range(20000):
        applied = apply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        if numpy.linalg.norm(residual) < 1e-10 * norm:
            break
        scaled = residual / diagonal
        following = residual @ scaled
        direction = scaled + (following / product) * direction
        product = following
    else:
        fail("the solve did not converge in 20,000 steps")

    worst = drop.max()
    if args.trial:
        print("ir_layers: trial grid, not compared with sign-off's voltages")
    error = 0.0 if args.trial else max(abs(drop[node] - value) for node, value in reference)
    print(f"ir_layers: {len(nodes)} nodes, {len(g)} resistors, {power * 1e3:.1f} mW, "
          f"{step + 1} steps, {time.time() - start:.0f} s")
    print(f"ir_layers: worst drop {worst * 1e3:.2f} mV ({100 * worst / 0.7:.2f}% of 0.7 V), "
          f"largest difference from sign-off's terminal voltages {error * 1e3:.3f} mV")
    if error > 0.1e-3:
        fail("the solution differs from sign-off's by more than 0.1 mV")

    neighbours = collections.defaultdict(list)
    for x, y, weight in zip(a.tolist(), b.tolist(), g.tolist()):
        neighbours[x].append((y, weight))
        neighbours[y].append((x, weight))

    table = {}
    where = {}
    standard = [name for name in placed if not re.search(r"FILLER|TAP|DECAP|u_macro$", name)]
    for spec in args.point:
        label, _, target = spec.partition("=")
        if target == "worst-cell":
            target = max(standard, key=lambda name: drop[placed[name]])
        if target not in placed:
            fail(f"{label}: no terminal for {target}")
        node = placed[target]
        where[label] = (target, drop[node])
        shares = collections.defaultdict(float)
        while not source[node]:
            upstream, weight = max(neighbours[node], key=lambda pair: (drop[node] - drop[pair[0]]) * pair[1])
            if drop[upstream] >= drop[node]:
                fail(f"{label}: no branch feeds the node on M{layer[node]}")
            low, high = sorted((layer[node], layer[upstream]))
            shares[f"M{low}" if low == high else f"V{low}"] += drop[node] - drop[upstream]
            node = upstream
        table[label] = shares

    for label, (target, value) in where.items():
        print(f"ir_layers: {label}: {target}, {value * 1e3:.2f} mV ({100 * value / 0.7:.2f}%)")
    if table:
        labels = list(table)
        print("ir_layers: level " + "".join(f"{label:>14}" for label in labels))
        for level in LEVELS:
            if any(table[label].get(level, 0.0) > 1e-6 for label in labels):
                print(f"ir_layers: {level:>5} " + "".join(f"{table[label].get(level, 0.0) * 1e3:11.2f} mV" for label in labels))


if __name__ == "__main__":
    main()
