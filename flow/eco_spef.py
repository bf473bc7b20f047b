#!/usr/bin/env python3
"""Splices the global-route estimate of the ECO's nets without a wire into the routed source's extraction."""

import argparse
import re
import sys

SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unescape(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*(C_UNIT|R_UNIT) ([0-9.eE+-]+) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * SCALES[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C_UNIT", "R_UNIT"}:
        raise ValueError(f"{path}: no C_UNIT or R_UNIT before the first net")
    return found


def scaled(line, section, cap_scale, res_scale):
    fields = line.split()
    if line.startswith("*D_NET"):
        fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
    elif section in ("*CAP", "*RES") and len(fields) >= 3:
        fields[-1] = f"{float(fields[-1]) * (cap_scale if section == '*CAP' else res_scale):.6g}"
    return " ".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extraction", required=True, help="the routed source's SPEF")
    parser.add_argument("--estimate", required=True, help="estimate_parasitics -global_routing -spef_file output")
    parser.add_argument("--nets", required=True, help="nets without a wire, one 'name pins' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    unrouted = {}
    with open(args.nets) as nets:
        for line in nets:
            if line.strip():
                name, pins = line.split()
                unrouted[unescape(name)] = int(pins)

    extraction_units = units(args.extraction)
    estimate_units = units(args.estimate)
    cap_scale = estimate_units["C_UNIT"] / extraction_units["C_UNIT"]
    res_scale = estimate_units["R_UNIT"] / extraction_units["R_UNIT"]

    # nets of the estimate, in the extraction's units
    estimated = {}
    with open(args.estimate) as spef:
        current = None
        section = None
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*D_NET"):
                name = unescape(line.split()[1])
                current = name if unrouted.get(name, 0) > 1 else None
                section = None
                if current:
                    estimated[current] = []
            if current is None:
                continue
            if line.startswith("*"):
                section = line.split()[0]
            estimated[current].append(scaled(line, section, cap_scale, res_scale))
            if line.startswith("*END"):
                current = None
    missing = sorted(name for name, pins in unrouted.items() if pins > 1 and name not in estimated)
    if missing:
        print(f"eco_spef: {len(missing)} nets without a wire have no global route, first {missing[0]}")
        return 1

    # the extraction without those nets, then their estimate
    names = {}
    dropped = 0
    with open(args.extraction) as spef, open(args.out, "w") as out:
        skip = False
        for line in spef:
            if skip:
                skip = not line.startswith("*END")
                continue
            match = re.match(r"(\*[0-9]+) (\S+)$", line)
            if match:
                names[match.group(1)] = unescape(match.group(2))
            if line.startswith("*D_NET"):
                name = line.split()[1]
                if unescape(names.get(name, name)) in unrouted:
                    skip = True
                    dropped += 1
                    continue
            out.write(line)
        for lines in estimated.values():
            out.write("\n" + "\n".join(lines) + "\n")

    print(f"eco_spef: {dropped} nets without a wire taken out of the extraction, {len(estimated)} taken from "
          f"the global-route estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
