#!/usr/bin/env python3
"""Cross-check of the hand-off views of tenon_cwf, one line per problem and a verdict.

Each Liberty model is held to the port budgets of the func SDC that is handed off with it. With T the
period of the port's clock, U its setup or hold uncertainty, L the mean register clock arrival that the
model states, D and O the input and output delays (max or min), and the model's arcs at the clock pin:

    setup + L + D_max + U_setup <= T
    hold + U_hold <= L + D_min
    clock-to-output at the port's load + O_max + U_setup <= T + L

These are the block's own checks at its ports, given that a budget counts from the mean arrival. The
model writer sets the derates aside, so the rule leaves out the 5% OCV that the block's own timing applies,
and a port can pass here by tens of picoseconds and still miss with OCV. Inputs that no cell reads, outputs
driven by a tie cell and inputs held by set_case_analysis need no arc.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

DESIGN = "tenon_cwf"
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
MODES = ("func", "shift", "capture")
SIGNAL_LAYERS = ["M%d" % level for level in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_max_fanout", "set_max_transition", "set_max_capacitance",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_input_transition",
    "set_disable_timing", "set_units",
}

problems = []


def problem(message):
    problems.append(message)
    print("check_handoff: " + message)


def bits(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


# netlist

def read_netlist(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % DESIGN, text, re.S)
    if not match:
        raise ValueError("no module " + DESIGN)
    body = match.group(1)
    ports = {}
    connected = defaultdict(list)
    instances = set()
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            width_range = (int(high), int(low)) if high is not None else None
            for name in names.split(","):
                for bit in bits(name.strip(), width_range):
                    ports[bit] = direction
            continue
        if statement.startswith("wire") or statement.startswith("(") or not statement:
            continue
        if statement.startswith("assign"):
            for name in re.findall(r"[A-Za-z_][\w]*(?:\[\d+\])?", statement[len("assign"):]):
                connected[name].append(("assign", ""))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not head:
            continue
        cell, instance = head.groups()
        instances.add(instance.lstrip("\\"))
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement):
            connected[net.strip()].append((cell, pin))
    return ports, connected, instances


# LEF

def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pins[pin]["shapes"].append((layer,) + tuple(float(value) for value in words[1:5]))
    if size is None:
        raise ValueError("no SIZE")
    return size, pins, obstructions


# GDS, with the kit's layer map from the KLayout technology file

def read_layer_map(path):
    text = open(path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError("no LEF/DEF layer map")
    layers = {}
    for name, number, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(number), int(datatype))
    return layers


def read_gds(path, layer_map):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise ValueError("top cells %s, expected %s alone" % ([cell.name for cell in tops], DESIGN))
    top = tops[0]
    shapes = defaultdict(list)
    labels = defaultdict(list)
    die = None
    for layer in SIGNAL_LAYERS + POWER_LAYERS:
        for kind, store in ((".PIN", shapes), (".LABEL", labels)):
            if layer + kind not in layer_map:
                raise ValueError("layer map lacks " + layer + kind)
            index = layout.find_layer(*layer_map[layer + kind])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if kind == ".PIN":
                    name = shape.property(1)
                    box = shape.bbox()
                    store[name].append((layer, box.left, box.bottom, box.right, box.top))
                elif shape.is_text():
                    text = shape.text
                    store[text.string].append((layer, text.x, text.y))
    index = layout.find_layer(*layer_map["DIEAREA"])
    if index is not None:
        for shape in top.shapes(index).each():
            die = shape.bbox()
    return layout.dbu, shapes, labels, die


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group_body():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, arguments)
            else:
                raise ValueError("unexpected %r after %s" % (tokens[position], name))
        return node

    root = group_body()
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ValueError("%d library groups" % len(libraries))
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load):
    values = numbers(" ".join(table["attributes"].get("values", [])))
    index = table["attributes"].get("index_1")
    if not index:
        return values[0]
    loads = numbers(" ".join(index))
    if len(loads) != len(values):
        raise ValueError("index_1 and values differ in length")
    for k in range(1, len(loads)):
        if load <= loads[k] or k == len(loads) - 1:
            span = loads[k] - loads[k - 1]
            return values[k - 1] + (values[k] - values[k - 1]) * (load - loads[k - 1]) / span
    return values[0]


def read_liberty(path):
    library = parse_liberty(open(path).read())
    time_unit = library["attributes"].get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    if scale is None:
        raise ValueError("time unit %r" % time_unit)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != [DESIGN]:
        raise ValueError("cells %s, expected %s alone" % ([cell["arguments"] for cell in cells], DESIGN))
    widths = {}
    for group in library["groups"]:
        if group["type"] == "type":
            widths[group["arguments"][0]] = int(group["attributes"]["bit_width"])
    pins = {}
    buses = {}
    supplies = {}

    def add_pin(group, bus_direction=None):
        direction = group["attributes"].get("direction", bus_direction)
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {child["type"]: child for child in timing["groups"]}
            arcs.append((timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""),
                         tables))
        pins[group["arguments"][0]] = {"direction": direction, "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pg_pin":
            supplies[group["arguments"][0]] = group["attributes"].get("pg_type")
        elif group["type"] == "pin":
            add_pin(group)
        elif group["type"] == "bus":
            name = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type", name)
            buses[name] = widths.get(bus_type)
            for member in group["groups"]:
                if member["type"] == "pin":
                    add_pin(member, group["attributes"].get("direction"))
    attributes = library["attributes"]
    operating = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
    arrivals = {}
    match = re.search(r"mean register clock arrival:\s*(.*)", attributes.get("comment", ""))
    if match:
        for clock, value in re.findall(r"(\w+) (-?[\d.]+) ps", match.group(1)):
            arrivals[clock] = float(value)
    return {"pins": pins, "buses": buses, "supplies": supplies, "scale": scale, "operating": operating,
            "arrivals": arrivals}


# SDC as write_sdc gives it

def sdc_commands(path):
    joined = re.sub(r"\\\n", " ", open(path).read())
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def objects(command, kind):
    found = []
    for group in re.findall(r"\[%s \{([^}]*)\}\]" % kind, command):
        found.extend(group.split())
    for single in re.findall(r"\[%s ([^\s{}\[\]]+)\]" % kind, command):
        found.append(single)
    return found


def read_sdc(path):
    clocks = {}
    uncertainty = defaultdict(dict)
    inputs = defaultdict(dict)
    outputs = defaultdict(dict)
    constants = set()
    loads = {}
    unknown = []
    references = []
    for command in sdc_commands(path):
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            unknown.append(word)
            continue
        references.append(command)
        if word == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = float(re.search(r"-period (\S+)", command).group(1))
            clocks[name] = (period, objects(command, "get_ports"))
        elif word == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", command)
            if match:
                uncertainty[match.group(3)][match.group(1)] = float(match.group(2))
        elif word in ("set_input_delay", "set_output_delay"):
            delay = float(command.split()[1])
            clock = objects(command, "get_clocks")
            side = "max" if " -max" in command else "min" if " -min" in command else "both"
            table = inputs if word == "set_input_delay" else outputs
            for port in objects(command, "get_ports"):
                for limit in (("max", "min") if side == "both" else (side,)):
                    table[port][limit] = (clock[0] if clock else None, delay)
        elif word == "set_case_analysis":
            constants.update(objects(command, "get_ports"))
        elif word == "set_load":
            load = float(re.search(r"set_load (?:-pin_load )?(\S+)", command).group(1))
            for port in objects(command, "get_ports"):
                loads[port] = load
    return {"clocks": clocks, "uncertainty": uncertainty, "inputs": inputs, "outputs": outputs,
            "constants": constants, "loads": loads, "unknown": unknown, "commands": references}


# SPEF ports, read up to the first net

def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and len(words) >= 2 and section == "*NAME_MAP" and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0].replace("\\", ""))] = words[1]
            elif words[0].startswith("*") and words[0] not in ("*NAME_MAP", "*PORTS"):
                section = None if not words[0][1:].isdigit() else section
    return design, ports


# checks

def compare_ports(reference, other, view):
    for name in sorted(set(reference) - set(other)):
        problem("%s lacks port %s" % (view, name))
    for name in sorted(set(other) - set(reference)):
        problem("%s has port %s, which the netlist lacks" % (view, name))
    for name in sorted(set(reference) & set(other)):
        if other[name] != reference[name]:
            problem("%s gives %s as %s, the netlist as %s" % (view, name, other[name], reference[name]))


def check(folder, layer_file):
    path = lambda name: os.path.join(folder, name)
    views = {}

    def load(key, reader, *arguments):
        try:
            views[key] = reader(*arguments)
        except Exception as error:
            problem("cannot read %s: %s" % (key, error))

    load("netlist", read_netlist, path(DESIGN + ".v"))
    load("LEF", read_lef, path(DESIGN + ".lef"))
    load("layer map", read_layer_map, layer_file)
    if "layer map" in views:
        load("GDS", read_gds, path(DESIGN + ".gds"), views["layer map"])
    for corner in CORNERS:
        load(corner, read_liberty, path("%s_%s.lib" % (DESIGN, corner)))
    for mode in MODES:
        load(mode, read_sdc, path("%s.%s.sdc" % (DESIGN, mode)))
    load("pin order", lambda name: [line.split() for line in open(name) if line.strip() and not line.startswith("#")],
         path(DESIGN + ".pin_order"))
    load("SPEF", read_spef_ports, path(DESIGN + ".spef"))

    if "netlist" not in views:
        return
    ports, connected, instances = views["netlist"]
    reference = dict(ports)
    unread = sorted(name for name, direction in ports.items()
                    if direction == "input" and not connected.get(name))
    tied = sorted(name for name, direction in ports.items() if direction == "output" and connected.get(name)
                  and all(cell.startswith("TIE") for cell, pin in connected[name]))
    for name, direction in sorted(ports.items()):
        if direction == "output" and not connected.get(name):
            problem("netlist: output %s is driven by nothing" % name)

    # LEF: outline, pins, layers, obstructions
    if "LEF" in views:
        size, lef_pins, obstructions = views["LEF"]
        signal = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
        compare_ports(reference, signal, "LEF")
        for name, pin in sorted(lef_pins.items()):
            layers = {shape[0] for shape in pin["shapes"]}
            if not pin["shapes"]:
                problem("LEF pin %s has no shape" % name)
            if pin["use"] == "SIGNAL" and not layers <= set(SIGNAL_LAYERS):
                problem("LEF pin %s is on %s, signals stay on M1 to M7" % (name, ", ".join(sorted(layers))))
            if pin["use"] in ("POWER", "GROUND") and layers != set(POWER_LAYERS):
                problem("LEF power pin %s is on %s, planned M8 and M9" % (name, ", ".join(sorted(layers))))
        for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
            if name not in lef_pins or lef_pins[name]["use"] != use:
                problem("LEF has no %s pin %s" % (use.lower(), name))
        for layer in SIGNAL_LAYERS:
            if layer not in obstructions:
                problem("LEF has no obstruction on %s" % layer)
        for layer in sorted(obstructions & set(POWER_LAYERS)):
            problem("LEF obstructs %s, which carries only the power pins" % layer)

    # GDS: outline, labels and pin shapes against the LEF
    if "GDS" in views and "LEF" in views:
        dbu, gds_shapes, gds_labels, die = views["GDS"]
        to_gds = lambda value: int(round(value / dbu))
        if die is None:
            problem("GDS has no die area shape")
        elif (die.left, die.bottom, die.right, die.top) != (0, 0, to_gds(size[0]), to_gds(size[1])):
            problem("GDS die area %s differs from the LEF size %s x %s um" % (die, size[0], size[1]))
        label_ports = {name: reference.get(name, "unknown") for name in gds_labels if name not in ("VDD", "VSS")}
        compare_ports(reference, label_ports, "GDS labels")
        for name, pin in sorted(lef_pins.items()):
            lef_rects = sorted((shape[0],) + tuple(to_gds(value) for value in shape[1:]) for shape in pin["shapes"])
            gds_rects = sorted(gds_shapes.get(name, []))
            if lef_rects != gds_rects:
                problem("LEF pin %s is %s, the GDS pin shapes are %s" % (name, describe(lef_rects, dbu),
                                                                          describe(gds_rects, dbu)))
            for layer, x, y in gds_labels.get(name, []):
                if not any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
                           for rect in gds_rects):
                    problem("GDS label %s on %s lies outside its pin shapes" % (name, layer))
        for name in sorted(set(gds_shapes) - set(lef_pins)):
            problem("GDS has pin shapes of %s, which the LEF lacks" % name)

    # pass-through pins of the LEF in the pin-order file's order
    if "pin order" in views and "LEF" in views:
        check_pin_order(views["pin order"], reference, lef_pins, size)

    # Liberty: ports, operating point, arcs against the budgets
    func = views.get("func")
    for corner in CORNERS:
        if corner not in views:
            continue
        model = views[corner]
        library_ports = {name: pin["direction"] for name, pin in model["pins"].items()}
        compare_ports(reference, library_ports, "%s_%s.lib" % (DESIGN, corner))
        for bus, width in sorted(model["buses"].items()):
            members = [name for name in model["pins"] if name.startswith(bus + "[")]
            if width != len(members):
                problem("%s_%s.lib declares %s %s bits wide and has %d" % (DESIGN, corner, bus, width, len(members)))
        if model["supplies"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
            problem("%s_%s.lib has supply pins %s, VDD and VSS as primary power and ground expected"
                    % (DESIGN, corner, model["supplies"] or "none"))
        voltage, temperature = model["operating"]
        if (round(voltage, 3), round(temperature, 1)) != CORNERS[corner]:
            problem("%s_%s.lib is at %s V and %s C, %s is %s V and %s C" % ((DESIGN, corner, voltage, temperature,
                                                                           corner) + CORNERS[corner]))
        if func is not None:
            check_budgets(corner, model, func, reference, unread, tied)
    check_corner_order(views, reference)

    # SDC: commands, objects and units as the netlist has them
    for mode in MODES:
        if mode not in views:
            continue
        sdc = views[mode]
        for word in sorted(set(sdc["unknown"])):
            problem("%s.%s.sdc uses %s, which the hand-off SDC must not need" % (DESIGN, mode, word))
        missing_ports = set()
        missing_pins = set()
        for command in sdc["commands"]:
            missing_ports.update(port for port in objects(command, "get_ports") if port not in ports)
            missing_pins.update(pin for pin in objects(command, "get_pins") if pin.rsplit("/", 1)[0] not in instances)
        for port in sorted(missing_ports):
            problem("%s.%s.sdc names port %s, which the netlist lacks" % (DESIGN, mode, port))
        for pin in sorted(missing_pins):
            problem("%s.%s.sdc names pin %s, whose instance the netlist lacks" % (DESIGN, mode, pin))
        if not sdc["clocks"]:
            problem("%s.%s.sdc creates no clock" % (DESIGN, mode))

    # SPEF ports
    if "SPEF" in views:
        design, spef_ports = views["SPEF"]
        if design != DESIGN:
            problem("SPEF is of design %s" % design)
        letters = {"I": "input", "O": "output", "B": "inout"}
        compare_ports(reference, {name: letters.get(kind, kind) for name, kind in spef_ports.items()}, "SPEF")

    print("check_handoff: %d ports; no arc needed at %s (set_case_analysis), %s (read by no cell), %s (tied)" % (
        len(ports), ", ".join(sorted(func["constants"])) if func else "-", ", ".join(unread) or "none",
        ", ".join(tied) or "none"))


def describe(rects, dbu):
    if not rects:
        return "nothing"
    return "; ".join("%s (%.3f %.3f %.3f %.3f)" % ((rect[0],) + tuple(value * dbu for value in rect[1:]))
                     for rect in rects[:4]) + (" and %d more" % (len(rects) - 4) if len(rects) > 4 else "")


def check_pin_order(lines, reference, lef_pins, size):
    listed = defaultdict(int)
    previous = None
    for words in lines:
        if len(words) != 4:
            problem("pin-order file line not understood: %s" % " ".join(words))
            continue
        west, east, layer, height = words
        height = float(height)
        match = re.match(r"pt_in_(data|side)\[(\d+)\]$", west)
        if not match or east != "pt_out_%s[%s]" % match.groups():
            problem("pin-order file pairs %s with %s, not bit for bit" % (west, east))
        if previous is not None and height <= previous:
            problem("pin-order file: %s at %.3f um is not north of the pair before it" % (west, height))
        previous = height
        for name, x in ((west, 0.0), (east, size[0])):
            listed[name] += 1
            if name not in lef_pins:
                continue
            shapes = lef_pins[name]["shapes"]
            if len(shapes) != 1:
                problem("LEF pin %s has %d shapes, the pin-order file one" % (name, len(shapes)))
                continue
            shape_layer, x0, y0, x1, y1 = shapes[0]
            centre = (y0 + y1) / 2
            if shape_layer != layer or abs(centre - height) > 0.0005 or not (x0 <= x <= x1):
                problem("LEF pin %s is on %s at x %.3f to %.3f, y %.3f um; the pin-order file says %s at %s, y %.3f um"
                        % (name, shape_layer, x0, x1, centre, layer, "the west edge" if x == 0 else "the east edge",
                           height))
    bus = sorted(name for name in reference if name.startswith("pt_in_") or name.startswith("pt_out_"))
    for name in bus:
        if listed[name] != 1:
            problem("pin-order file lists %s %d times" % (name, listed[name]))
    for name in sorted(set(listed) - set(bus)):
        problem("pin-order file names %s, which the netlist lacks" % name)
    if len(lines) != 288:
        problem("pin-order file holds %d pairs, 256 data and 32 side bits expected" % len(lines))


def worst(tables, kinds, load, scale):
    values = [table_value(tables[kind], load) * scale for kind in kinds if kind in tables]
    return max(values) if values else None


def check_budgets(corner, model, func, reference, unread, tied):
    view = "%s_%s.lib" % (DESIGN, corner)
    clock_ports = {}
    for clock, (period, clock_pins) in func["clocks"].items():
        for pin in clock_pins:
            clock_ports[clock] = pin
    least = {}

    def note(kind, margin, name):
        if kind not in least or margin < least[kind][0]:
            least[kind] = (margin, name)

    for clock in func["clocks"]:
        if clock not in model["arrivals"]:
            problem("%s states no mean register clock arrival of %s" % (view, clock))
    for name, direction in sorted(reference.items()):
        if name in clock_ports.values() or name in func["constants"]:
            continue
        budgets = func["inputs" if direction == "input" else "outputs"].get(name)
        if not budgets or "max" not in budgets or "min" not in budgets:
            problem("func SDC gives %s no %s delay" % (name, direction))
            continue
        clock, delay_max = budgets["max"]
        delay_min = budgets["min"][1]
        if clock not in func["clocks"] or clock not in model["arrivals"]:
            continue
        period = func["clocks"][clock][0]
        setup_margin = func["uncertainty"][clock].get("setup", 0.0)
        hold_margin = func["uncertainty"][clock].get("hold", 0.0)
        arrival = model["arrivals"][clock]
        related = clock_ports[clock]
        arcs = {timing_type: tables for pin, timing_type, tables in model["pins"].get(name, {}).get("arcs", [])
                if pin == related}
        scale = model["scale"]
        if direction == "input":
            if name in unread:
                continue
            for timing_type in ("setup_rising", "hold_rising"):
                if timing_type not in arcs:
                    problem("%s has no %s arc from %s at %s" % (view, timing_type.split("_")[0], related, name))
            if "setup_rising" in arcs:
                setup = worst(arcs["setup_rising"], ("rise_constraint", "fall_constraint"), 0, scale)
                note("setup", period - (setup + arrival + delay_max + setup_margin), name)
                if setup + arrival + delay_max + setup_margin > period:
                    problem("%s: setup %.1f ps at %s with %s ps outside and the clock at %.1f ps exceeds the "
                            "%s ps period by %.1f ps" % (view, setup, name, delay_max, arrival, period,
                                                         setup + arrival + delay_max + setup_margin - period))
            if "hold_rising" in arcs:
                hold = worst(arcs["hold_rising"], ("rise_constraint", "fall_constraint"), 0, scale)
                note("hold", arrival + delay_min - hold - hold_margin, name)
                if hold + hold_margin > arrival + delay_min:
                    problem("%s: hold %.1f ps at %s needs more than the clock's %.1f ps and %s ps outside"
                            % (view, hold, name, arrival, delay_min))
        else:
            if name in tied:
                continue
            if "rising_edge" not in arcs:
                problem("%s has no clock-to-output arc from %s at %s" % (view, related, name))
                continue
            load = func["loads"].get(name, 0.0)
            delay = worst(arcs["rising_edge"], ("cell_rise", "cell_fall"), load, scale)
            note("clock-to-output", period + arrival - (delay + delay_max + setup_margin), name)
            if delay + delay_max + setup_margin > period + arrival:
                problem("%s: clock-to-output %.1f ps at %s with %s ps outside exceeds the %s ps period and the "
                        "clock's %.1f ps by %.1f ps" % (view, delay, name, delay_max, period, arrival,
                                                        delay + delay_max + setup_margin - period - arrival))


    print("check_handoff: %s against the budgets, least margin: %s" % (view, ", ".join(
        "%s %.1f ps at %s" % (kind, margin, name) for kind, (margin, name) in least.items()) or "none"))


def check_corner_order(views, reference):
    # A model written with a slower corner also loaded shows that corner's delays.
    if not all(corner in views for corner in CORNERS) or "func" not in views:
        return
    loads = views["func"]["loads"]
    reversed_ports = []
    for name, direction in sorted(reference.items()):
        if direction != "output":
            continue
        delays = []
        for corner in ("ss", "tt", "ff"):
            model = views[corner]
            arcs = [tables for pin, timing_type, tables in model["pins"].get(name, {}).get("arcs", [])
                    if timing_type == "rising_edge"]
            if not arcs:
                break
            delays.append(max(worst(tables, ("cell_rise", "cell_fall"), loads.get(name, 0.0), model["scale"])
                              for tables in arcs))
        if len(delays) == 3 and not delays[0] > delays[1] > delays[2]:
            reversed_ports.append("%s (%.1f, %.1f, %.1f ps)" % ((name,) + tuple(delays)))
    if reversed_ports:
        problem("clock-to-output not slowest at SS and fastest at FF at %d outputs, first %s"
                % (len(reversed_ports), reversed_ports[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    arguments = parser.parse_args()
    try:
        check(arguments.folder, arguments.layers)
    except Exception as error:
        problem("stopped: %s: %s" % (type(error).__name__, error))
    print("check_handoff: %d problems" % len(problems))
    print("check_handoff: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
