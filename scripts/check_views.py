#!/usr/bin/env python3
# Hand-off view check
"""Read each level's hand-off views as chip integration reads them, and fail on any mismatch."""

import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("lfc_partition", "lfc_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "mbist")
TOOL_TIMEOUT = 1800

# Corners of the views: Liberty operating point and the capacitance scale of the SPEF
# (the kit's extraction rules are nominal only, max and min RC scale them by +-12%)
CORNER_POINT = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CORNER_CAPACITANCE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Clocks of the specification, in ns: 103 MHz core (9.708 ns as the specification rounds
# it), 20 MHz register ring, 25 MHz JTAG. Shift divides the core clock by four.
CORE_PERIOD = 9.708
RING_PERIOD = 50.0
TCK_PERIOD = 40.0
SHIFT_PERIOD = 4 * CORE_PERIOD
TOLERANCE_NS = 0.0005

# Block port budgets of the specification, in ns
PIXEL_INPUT = 3.9
CODED_OUTPUT = 4.4
RING_BUDGET = 20.0
JTAG_BUDGET = 16.0

# Physical layers of the kit that a LEF names: GDS drawing, pin and label datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25
OUTLINE = (189, 4)

failures = []
unchecked = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL, {message}", flush=True)


def report(message):
    print(f"check_views: {message}", flush=True)


def passed(message):
    print(f"check_views: pass, {message}", flush=True)


def note(message):
    if message not in unchecked:
        unchecked.append(message)


def compare(what, found, expected):
    """Fail on the difference of two sets, naming up to five items of each side."""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        fail(f"{what}: {len(missing)} missing ({', '.join(map(str, missing[:5]))}), "
             f"{len(extra)} extra ({', '.join(map(str, extra[:5]))})")
        return False
    return True


def close_to(value, expected):
    return value is not None and abs(value - expected) <= TOLERANCE_NS


# Tcl words, enough for the SDC that write_sdc writes

class Command(list):
    """One Tcl command: its words, each a string or a nested Command for [...]."""


def tcl_words(text, start=0, nested=False):
    """Split Tcl text into commands of words. Returns (commands, end)."""
    commands = []
    words = Command()
    word = None
    position = start
    length = len(text)

    def end_word():
        nonlocal word
        if word is not None:
            words.append(word)
            word = None

    while position < length:
        char = text[position]
        if char == "\\" and position + 1 < length and text[position + 1] == "\n":
            end_word()
            position += 2
            continue
        if char in " \t":
            end_word()
            position += 1
            continue
        if char in "\n;":
            end_word()
            if words:
                commands.append(words)
            words = Command()
            position += 1
            continue
        if char == "#" and not words and word is None:
            newline = text.find("\n", position)
            position = length if newline < 0 else newline + 1
            continue
        if char == "]" and nested:
            end_word()
            if words:
                commands.append(words)
            return commands, position + 1
        if char == "[":
            inner, position = tcl_words(text, position + 1, nested=True)
            if len(inner) != 1:
                raise ValueError(f"a bracket holds {len(inner)} commands near offset {position}")
            if word not in (None, ""):
                raise ValueError(f"text joined to a bracket near offset {position}")
            word = inner[0]
            continue
        if char == "{" and word is None:
            depth = 1
            scan = position + 1
            while scan < length and depth:
                if text[scan] == "{":
                    depth += 1
                elif text[scan] == "}":
                    depth -= 1
                scan += 1
            if depth:
                raise ValueError(f"unbalanced brace at offset {position}")
            word = text[position + 1:scan - 1]
            position = scan
            continue
        if char == '"' and word is None:
            close = text.find('"', position + 1)
            if close < 0:
                raise ValueError(f"unbalanced quote at offset {position}")
            word = text[position + 1:close]
            position = close + 1
            continue
        if isinstance(word, Command):
            raise ValueError(f"text joined to a bracket near offset {position}")
        word = (word or "") + char
        position += 1
    if nested:
        raise ValueError("unbalanced bracket")
    end_word()
    if words:
        commands.append(words)
    return commands, position


class Objects:
    """Objects named in an SDC: kind (ports, pins, clocks, cells, nets) and names."""

    def __init__(self, kind, names):
        self.kind = kind
        self.names = list(names)

    def __repr__(self):
        return f"{self.kind}{self.names}"


OBJECT_COMMANDS = {"get_ports": "ports", "get_pins": "pins", "get_clocks": "clocks",
                   "get_cells": "cells", "get_nets": "nets", "get_lib_cells": "lib_cells"}


def objects(word):
    """The objects that one SDC word names: a [get_*] or [list ...] of them, or clock names."""
    if isinstance(word, Command):
        if word[0] in OBJECT_COMMANDS:
            if len(word) != 2 or isinstance(word[1], Command):
                raise ValueError(f"unexpected form {word[0]} {word[1:]}")
            return [Objects(OBJECT_COMMANDS[word[0]], word[1].split())]
        if word[0] == "current_design" and len(word) == 1:
            return [Objects("design", [])]
        if word[0] == "list":
            found = []
            for item in word[1:]:
                found.extend(objects(item))
            return found
        raise ValueError(f"unknown object command {word[0]}")
    return [Objects("clocks", word.split())]


# For each SDC command that write_sdc writes: options with a value, and flags
SDC_COMMANDS = {
    "current_design": ({}, set(), 1),
    "create_clock": ({"-name", "-period", "-waveform"}, {"-add"}, None),
    "create_generated_clock": ({"-name", "-source", "-edges", "-divide_by", "-multiply_by", "-master_clock",
                                "-edge_shift", "-duty_cycle"}, {"-add", "-invert", "-combinational"}, None),
    "set_clock_uncertainty": ({"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                              {"-setup", "-hold"}, None),
    "set_propagated_clock": ({}, set(), 1),
    "set_clock_latency": ({"-clock"}, {"-source", "-min", "-max", "-rise", "-fall", "-early", "-late"}, None),
    "set_clock_transition": ({}, {"-min", "-max", "-rise", "-fall"}, None),
    "set_input_delay": ({"-clock", "-reference_pin"},
                        {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
                         "-source_latency_included"}, 2),
    "set_output_delay": ({"-clock", "-reference_pin"},
                         {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                          "-network_latency_included", "-source_latency_included"}, 2),
    "set_max_delay": ({"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                      {"-ignore_clock_latency", "-rise", "-fall"}, 1),
    "set_min_delay": ({"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                      {"-ignore_clock_latency", "-rise", "-fall"}, 1),
    "set_false_path": ({"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                       {"-setup", "-hold", "-rise", "-fall"}, 0),
    "set_multicycle_path": ({"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                            {"-setup", "-hold", "-start", "-end", "-rise", "-fall"}, 1),
    "set_clock_groups": ({"-name", "-group"}, {"-asynchronous", "-logically_exclusive",
                                               "-physically_exclusive", "-allow_paths"}, 0),
    "set_case_analysis": ({}, set(), 2),
    "set_disable_timing": ({"-from", "-to"}, set(), 1),
    "set_timing_derate": ({}, {"-early", "-late", "-clock", "-data", "-cell_delay", "-net_delay",
                               "-cell_check", "-rise", "-fall"}, None),
    "set_driving_cell": ({"-lib_cell", "-pin", "-from_pin", "-input_transition_rise", "-input_transition_fall",
                          "-library"}, {"-rise", "-fall", "-min", "-max"}, 1),
    "set_load": ({"-pin_load", "-wire_load", "-subtract_pin_load"}, {"-min", "-max", "-rise", "-fall"}, None),
    "set_input_transition": ({}, {"-min", "-max", "-rise", "-fall"}, 2),
    "set_max_transition": ({}, {"-clock_path", "-data_path", "-rise", "-fall"}, 2),
    "set_max_capacitance": ({}, set(), 2),
    "set_max_fanout": ({}, set(), 2),
    "set_sense": ({"-type", "-clocks"}, {"-positive", "-negative", "-stop_propagation"}, 1),
    "group_path": ({"-name", "-from", "-to", "-through", "-weight"}, {"-default"}, 0),
}


def parse_sdc(path):
    """Each command of a written SDC as (name, options, flags, positional words)."""
    commands, _ = tcl_words(Path(path).read_text())
    parsed = []
    for command in commands:
        name = command[0]
        if isinstance(name, Command) or name not in SDC_COMMANDS:
            raise ValueError(f"{path.name}: unknown command {name}")
        valued, flags, positional_count = SDC_COMMANDS[name]
        options, given, positional = {}, set(), []
        words = list(command[1:])
        while words:
            word = words.pop(0)
            if isinstance(word, str) and word in valued:
                if not words:
                    raise ValueError(f"{path.name}: {name} {word} has no value")
                options.setdefault(word, []).append(words.pop(0))
            elif isinstance(word, str) and word in flags:
                given.add(word)
            elif isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-?[0-9.]+(e-?\d+)?", word):
                raise ValueError(f"{path.name}: {name} has an unknown option {word}")
            else:
                positional.append(word)
        if positional_count is not None and len(positional) != positional_count:
            raise ValueError(f"{path.name}: {name} has {len(positional)} arguments, not {positional_count}: "
                             f"{command}")
        parsed.append((name, options, given, positional))
    return parsed


def number(word, what):
    try:
        return float(word)
    except (TypeError, ValueError):
        raise ValueError(f"{what}: {word} is not a number")


def sdc_summary(path):
    """Clocks, port delays, case analysis and port exceptions of one written SDC."""
    clocks, delays, cases, bounded = {}, {}, {}, set()
    for name, options, flags, positional in parse_sdc(path):
        if name == "create_clock":
            clock = options["-name"][0]
            sources = [item for group in objects(positional[0]) for item in group.names] if positional else []
            period = number(options["-period"][0], f"{clock} period")
            edges = options.get("-waveform", [f"0 {period / 2}"])[0].split()
            waveform = [number(edge, f"{clock} waveform") for edge in edges]
            clocks[clock] = {"period": period, "waveform": waveform, "sources": sources, "generated": None}
        elif name == "create_generated_clock":
            clock = options["-name"][0]
            source = [item for group in objects(options["-source"][0]) for item in group.names]
            edges = [int(edge) for edge in options.get("-edges", [""])[0].split()]
            targets = [group.kind + ":" + item for group in objects(positional[0]) for item in group.names]
            clocks[clock] = {"period": None, "waveform": None, "sources": targets,
                             "generated": {"source": source, "edges": edges,
                                           "divide_by": options.get("-divide_by"),
                                           "multiply_by": options.get("-multiply_by")}}
        elif name in ("set_input_delay", "set_output_delay"):
            value = number(positional[0], f"{name} value")
            clock = None
            if "-clock" in options:
                clock_names = [item for group in objects(options["-clock"][0]) for item in group.names]
                if len(clock_names) != 1:
                    raise ValueError(f"{path.name}: {name} with clocks {clock_names}")
                clock = clock_names[0]
            sides = [side for side in ("-min", "-max") if side in flags] or ["-min", "-max"]
            for group in objects(positional[1]):
                if group.kind != "ports":
                    raise ValueError(f"{path.name}: {name} on {group.kind}")
                for port in group.names:
                    entry = delays.setdefault(port, {})
                    for side in sides:
                        key = (name.split("_")[1], clock, "-clock_fall" in flags, side[1:])
                        entry.setdefault(key, []).append(value)
        elif name == "set_case_analysis":
            for group in objects(positional[1]):
                for item in group.names:
                    cases[(group.kind, item)] = positional[0]
        elif name in ("set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path"):
            for option in ("-from", "-to"):
                for word in options.get(option, []):
                    for group in objects(word):
                        if group.kind == "ports":
                            for port in group.names:
                                bounded.add((port, name))
    return {"clocks": clocks, "delays": delays, "cases": cases, "bounded": bounded}


# LEF of one hardened block, with every statement that write_abstract_lef writes

def parse_lef(path):
    """SIZE, pins (direction, use, ports by layer) and obstructions of the one MACRO in a LEF."""
    lines = [line.split("#", 1)[0].strip() for line in Path(path).read_text().splitlines()]
    macro, pin, port, obstruction, units = None, None, None, False, False
    layer = None
    for line_number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path.name} line {line_number}"
        if units:
            if keyword == "END" and words[1:] == ["UNITS"]:
                units = False
            elif keyword != "DATABASE":
                raise ValueError(f"{where}: unknown UNITS statement {line}")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            pass
        elif keyword == "UNITS":
            units = True
        elif keyword == "MACRO":
            if macro is not None:
                raise ValueError(f"{where}: a second MACRO")
            macro = {"name": words[1], "size": None, "class": None, "foreign": None, "origin": (0.0, 0.0),
                     "pins": {}, "obstructions": {}}
        elif keyword == "END" and len(words) == 2 and words[1] == "LIBRARY":
            pass
        elif macro is None:
            raise ValueError(f"{where}: {line} outside a MACRO")
        elif port is not None:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                port.append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END" and len(words) == 1:
                port = None
            else:
                raise ValueError(f"{where}: unknown PORT statement {line}")
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                pin["shape"] = words[1]
            elif keyword == "PORT":
                port = []
                pin["ports"].append(port)
            elif keyword == "END" and words[1:] == [pin["name"]]:
                pin = None
            else:
                raise ValueError(f"{where}: unknown PIN statement {line}")
        elif obstruction:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END" and len(words) == 1:
                obstruction = False
            else:
                raise ValueError(f"{where}: unknown OBS statement {line}")
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "FOREIGN":
            macro["foreign"] = (words[1], tuple(float(value) for value in words[2:4]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": []}
            if pin["name"] in macro["pins"]:
                raise ValueError(f"{where}: pin {pin['name']} twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            obstruction = True
        elif keyword == "END" and words[1:] == [macro["name"]]:
            pass
        else:
            raise ValueError(f"{where}: unknown statement {line}")
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path.name}: no MACRO with a SIZE")
    return macro


# Liberty, read by its grammar: groups, simple and complex attributes

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path.name}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token.strip('"') if token.startswith('"') else token)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError(f"{path.name}: ends inside a statement")
        token = tokens[index]
        if expected is not None and token != expected:
            raise ValueError(f"{path.name}: {expected} expected, {token} found near token {index}")
        index += 1
        return token

    def statements(group):
        while index < len(tokens) and tokens[index] != "}":
            name = take()
            if name in "(){}:;,":
                raise ValueError(f"{path.name}: a name expected, {name} found near token {index}")
            if tokens[index] == ":":
                take(":")
                value = take()
                if index < len(tokens) and tokens[index] == ";":
                    take(";")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while tokens[index] != ")":
                argument = take()
                if argument != ",":
                    arguments.append(argument)
            take(")")
            if index < len(tokens) and tokens[index] == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    take(";")
                group.attributes.setdefault(name, arguments)

    root = Group("", [])
    statements(root)
    if index != len(tokens) or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ValueError(f"{path.name}: not one library group")
    return root.groups[0]


CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling"}
LAUNCH_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


def liberty_view(path, cell_name):
    """Operating point, area, pins (bus bits expanded) and arcs of one cell's timing model."""
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path.name}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = {}

    def add_pin(group, direction=None):
        name = group.arguments[0]
        entry = {"direction": group.attributes.get("direction", direction),
                 "clock": group.attributes.get("clock") == "true", "arcs": [], "pg": group.kind == "pg_pin"}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            first = None
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                tables = timing.children(table)
                if tables:
                    values = tables[0].attributes.get("values")
                    if not values:
                        raise ValueError(f"{path.name}: {name} {kind} {table} has no values")
                    first = float(values[0].split(",")[0])
                    break
            entry["arcs"].append({"type": kind, "related": related, "first": first})
        for other in group.groups:
            if other.kind not in ("timing", "internal_power"):
                raise ValueError(f"{path.name}: pin {name} has an unknown group {other.kind}")
        pins[name] = entry

    for group in cell.groups:
        if group.kind in ("pin", "pg_pin"):
            add_pin(group)
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            for bit in group.children("pin"):
                add_pin(bit, direction)
            if any(other.kind not in ("pin", "timing") for other in group.groups):
                raise ValueError(f"{path.name}: bus {group.arguments[0]} has an unknown group")
            if group.children("timing"):
                raise ValueError(f"{path.name}: bus {group.arguments[0]} has timing of its own, not read here")
        elif group.kind not in ("leakage_power",):
            raise ValueError(f"{path.name}: cell {cell_name} has an unknown group {group.kind}")
    return {"voltage": float(library.attributes.get("nom_voltage", "nan")),
            "temperature": float(library.attributes.get("nom_temperature", "nan")),
            "time_unit": library.attributes.get("time_unit"),
            "area": float(cell.attributes.get("area", "nan")), "pins": pins}


# SPEF headers and ports

def spef_view(path):
    """Header fields, ports and the D_NET count of a SPEF, and a digest of every other line."""
    header, ports, names = {}, {}, {}
    nets = 0
    digest = hashlib.sha256()
    section = "header"
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode("ascii", "replace").rstrip("\n")
            if section == "header" and (line.startswith("*DATE") or line.startswith("*C_UNIT")):
                header[line.split()[0]] = line.split(None, 1)[1] if " " in line else ""
                continue
            digest.update(raw)
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "header" and line.startswith("*"):
                key, _, value = line.partition(" ")
                header[key] = value.strip()
            elif section == "names" and line.startswith("*"):
                key, _, value = line.partition(" ")
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[names.get(name, name)] = direction
    return {"header": header, "ports": ports, "nets": nets, "rest": digest.hexdigest()}


# Netlist ports, from the module header that write_verilog writes

def netlist_ports(path, module):
    """{port bit: direction} of one module of a written netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path.name}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  body, re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path.name}: module {module} has no ports")
    return ports, body


def netlist_masters(body):
    """Instance count by master of one written module."""
    counts = {}
    for master in re.findall(r"^ (\S+) (\S+)\s+\(", body, re.M):
        counts[master[0]] = counts.get(master[0], 0) + 1
    return counts


# Layout against the abstract, in KLayout

def check_layout(level, gds_path, lef):
    """The LEF's outline, pins and obstructions against the GDS. Returns GDS instance counts by cell."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        fail(f"{level}: GDS top cells {[cell.name for cell in tops]}, not {level} alone")
        return {}
    top = tops[0]
    unit = layout.dbu

    def box(rect):
        return kdb.Box(*(round(value / unit) for value in rect))

    # Outline
    width, height = lef["size"]
    outline = box((0.0, 0.0, width, height))
    outline_shapes = list(top.shapes(layout.layer(*OUTLINE)).each()) if layout.find_layer(*OUTLINE) is not None else []
    if lef["origin"] != (0.0, 0.0) or (lef["foreign"] and lef["foreign"][1] not in ((), (0.0, 0.0))):
        fail(f"{level}: LEF origin {lef['origin']} or FOREIGN offset {lef['foreign']} is not 0 0")
    if len(outline_shapes) != 1 or outline_shapes[0].bbox() != outline:
        fail(f"{level}: GDS outline {[shape.bbox().to_dtype(unit) for shape in outline_shapes]} against LEF SIZE "
             f"{width} BY {height}")
    else:
        passed(f"{level}: LEF SIZE {width} BY {height} equals the GDS outline")
    if not top.bbox().inside(outline):
        fail(f"{level}: GDS shapes reach {top.bbox().to_dtype(unit)}, outside the outline")
    if lef["class"] != "BLOCK" or not lef["foreign"] or lef["foreign"][0] != level:
        fail(f"{level}: LEF CLASS {lef['class']} and FOREIGN {lef['foreign']}, not BLOCK and {level}")

    # Pins: each LEF port rectangle is a pin shape of the GDS, with the pin's label on it
    unknown_layers = sorted({layer for pin in lef["pins"].values() for port in pin["ports"]
                             for layer, _ in port} - set(METALS))
    if unknown_layers:
        fail(f"{level}: LEF pins on layers {unknown_layers} that the check does not map to GDS")
    gds_pins, gds_labels = {}, {}
    for name, layer_number in METALS.items():
        pin_layer = layout.find_layer(layer_number, PIN)
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_text():
                    continue
                gds_pins.setdefault(name, []).append(shape.bbox())
        label_layer = layout.find_layer(layer_number, LABEL)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    gds_labels.setdefault(name, []).append((shape.text_string, shape.text_pos))
    # A supply pin's straps are joined in the layout, so one label on one of its shapes names them all
    matched = set()
    missing, unlabeled = [], []
    for pin in lef["pins"].values():
        labelled = False
        for port in pin["ports"]:
            for layer, rect in port:
                wanted = box(rect)
                found = [index for index, shape in enumerate(gds_pins.get(layer, [])) if shape == wanted]
                if not found:
                    missing.append(f"{pin['name']} {layer} {rect}")
                    continue
                matched.update((layer, index) for index in found)
                labelled = labelled or any(text == pin["name"] and wanted.contains(position)
                                           for text, position in gds_labels.get(layer, []))
        if not labelled:
            unlabeled.append(pin["name"])
    extra_shapes = [f"{layer} {shape.to_dtype(unit)}" for layer, shapes in gds_pins.items()
                    for index, shape in enumerate(shapes) if (layer, index) not in matched]
    extra_labels = sorted({text for labels in gds_labels.values() for text, _ in labels} - set(lef["pins"]))
    shapes = sum(len(port) for pin in lef["pins"].values() for port in pin["ports"])
    for what, items in (("LEF pin shapes with no equal GDS pin shape", missing),
                        ("LEF pins without their label on any of their GDS pin shapes", unlabeled),
                        ("GDS pin shapes that no LEF pin has", extra_shapes),
                        ("GDS labels that name no LEF pin", extra_labels)):
        if items:
            fail(f"{level}: {len(items)} {what}: {', '.join(items[:5])}")
    if not (missing or unlabeled or extra_shapes or extra_labels):
        passed(f"{level}: {len(lef['pins'])} LEF pins with {shapes} shapes, each shape a pin shape of the GDS and "
               f"each pin labelled on one of them, and no other pin shape or label in the GDS")

    # Signal pins must reach the outline, or the level above cannot route to them
    inside = []
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            for layer, rect in port:
                left, bottom, right, top_edge = rect
                if not (left <= 0.0 or bottom <= 0.0 or right >= width or top_edge >= height):
                    inside.append(pin["name"])
    if inside:
        fail(f"{level}: {len(inside)} signal pin shapes do not reach the outline: {', '.join(inside[:5])}")
    else:
        passed(f"{level}: every signal pin shape reaches the outline")

    # Obstructions: every metal shape of the layout lies under an obstruction or a pin of its layer
    uncovered = []
    for name, layer_number in METALS.items():
        cover = kdb.Region([box(rect) for rect in lef["obstructions"].get(name, [])])
        cover += kdb.Region([box(rect) for pin in lef["pins"].values() for port in pin["ports"]
                             for layer, rect in port if layer == name])
        cover.merge()
        for datatype in (DRAWING, PIN):
            index = layout.find_layer(layer_number, datatype)
            if index is None:
                continue
            extent = top.bbox(index)
            if extent.empty():
                continue
            if (kdb.Region(extent) - cover).is_empty():
                continue
            shapes_here = kdb.Region(top.begin_shapes_rec(index))
            left_out = shapes_here - cover
            if not left_out.is_empty():
                uncovered.append(f"{name}/{datatype} at {left_out.bbox().to_dtype(unit)}")
    over = sorted(set(lef["obstructions"]) - set(METALS))
    if over:
        fail(f"{level}: LEF obstructions on layers {over} that the check does not map to GDS")
    if uncovered:
        fail(f"{level}: layout shapes outside every LEF obstruction and pin: {', '.join(uncovered)}")
    else:
        passed(f"{level}: every metal shape of the GDS ({', '.join(METALS)}) lies under a LEF obstruction or pin")

    # Instances of the layout, for the LVS netlist
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    return counts


def pin_edges(lef):
    """Each pin's edge (north, south, east, west or inside), layer and centre, for the report."""
    width, height = lef["size"]
    rows = []
    for pin in lef["pins"].values():
        for port in pin["ports"]:
            for layer, (left, bottom, right, top) in port:
                if top >= height:
                    edge, position = "north", (left + right) / 2
                elif bottom <= 0.0:
                    edge, position = "south", (left + right) / 2
                elif left <= 0.0:
                    edge, position = "west", (bottom + top) / 2
                elif right >= width:
                    edge, position = "east", (bottom + top) / 2
                else:
                    edge, position = "inside", (left + right) / 2
                rows.append((pin["name"], pin["use"], edge, layer, position, right - left, top - bottom))
    return rows


# OpenROAD sessions

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAMS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVEL_MACROS = {"lfc_partition": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
                "lfc_top": ["RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]}

# The block as one macro of the level above: its LEF and Liberty, and a netlist that
# instantiates it with every port joined to a port of the same name
MACRO_SCRIPT = """\
read_lef {tech_lef}
read_lef {block_lef}
read_liberty {block_lib}
read_verilog {wrapper}
link_design {level}_instance
set master [[ord::get_db] findMaster {level}]
foreach mterm [$master getMTerms] {{
  puts "VIEWS lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}}
foreach pin [get_lib_pins -of_objects [get_lib_cells */{level}]] {{
  puts "VIEWS lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}}
set instance [[ord::get_db_block] findInst u_block]
puts "VIEWS instance [[$instance getMaster] getName] [get_property [get_cells u_block] ref_name]"
foreach iterm [$instance getITerms] {{
  set net [$iterm getNet]
  puts "VIEWS joined [[$iterm getMTerm] getName] [expr {{$net eq "NULL" ? "-" : [$net getName]}}]"
}}
"""

# The level's own netlist with the cells' and macros' views, and one mode's SDC read on it. The
# clock report has the timer derive the generated clocks' periods.
NETLIST_SCRIPT = """\
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {level}
foreach bterm [[ord::get_db_block] getBTerms] {{
  set net [$bterm getNet]
  set pins [expr {{$net eq "NULL" ? 0 : [llength [$net getITerms]]}}]
  puts "VIEWS port [$bterm getName] [$bterm getIoType] $pins"
}}
puts "VIEWS read_sdc {sdc}"
read_sdc {sdc}
report_clock_properties
foreach clock [all_clocks] {{
  set sources [lmap source [get_property $clock sources] {{ get_full_name $source }}]
  puts "VIEWS clock [get_name $clock] [get_property $clock period] [get_property $clock is_generated] [join $sources ,]"
}}
"""


def openroad(script_text, name, out, threads):
    """Run one OpenROAD session, and return its VIEWS lines, or None if it failed."""
    script = out / f"{name}.tcl"
    script.write_text(script_text)
    log = out / f"{name}.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TOOL_TIMEOUT).returncode
    except FileNotFoundError:
        fail("openroad is not installed")
        return None
    except subprocess.TimeoutExpired:
        fail(f"{name}: openroad ran past {TOOL_TIMEOUT} s ({log})")
        return None
    text = log.read_text(errors="replace")
    if status != 0:
        fail(f"{name}: openroad stopped with status {status} ({log})")
        return None
    return text


def view_lines(text, kind):
    return [line.split()[2:] for line in text.splitlines() if line.startswith(f"VIEWS {kind} ")]


def tool_messages(text, after=None):
    """Warnings and errors of a log, from the line that contains after on."""
    lines = text.splitlines()
    if after is not None:
        starts = [index for index, line in enumerate(lines) if after in line]
        lines = lines[starts[0] + 1:] if starts else lines
    return [line for line in lines if re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line)]


def write_wrapper(path, level, ports):
    """A netlist with one instance of the level, each port joined to a port of its own name."""
    buses = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(name, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    declarations = []
    for name, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    path.write_text(f"module {level}_instance ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
                    + f"\n  {level} u_block (\n{connections});\nendmodule\n")


# What the specification gives each level, mode and port

def expected_clocks(level, mode):
    """{clock: (period, waveform, source port)} or, for a generated clock, (None, edges, source port)."""
    core = (CORE_PERIOD, [0.0, CORE_PERIOD / 2], "clk")
    if level == "lfc_partition":
        if mode == "shift":
            return {"clk": (SHIFT_PERIOD, [0.0, CORE_PERIOD / 2], "clk")}
        if mode == "capture":
            return {"clk": core}
        return {"clk": core, "ring_clk": (RING_PERIOD, [0.0, RING_PERIOD / 2], "ring_clk")}
    clocks = {"clk": core, "jtag_tck": (TCK_PERIOD, [0.0, TCK_PERIOD / 2], "jtag_tck")}
    if mode in ("func", "mbist"):
        clocks["ring_clk"] = (RING_PERIOD, [0.0, RING_PERIOD / 2], "ring_clk")
    if mode == "shift":
        for phase in range(4):
            clocks[f"shift_clk{phase}"] = (None, [1 + 2 * phase, 2 + 2 * phase, 9 + 2 * phase], "clk")
    return clocks


# test_mode and scan_en in each mode (interface, Ports)
MODE_CASES = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("1", "0"), "mbist": ("0", "0")}


def block_budget(mode, port):
    """'clock', 'static' or (direction, clock, largest delay, source) for one block port."""
    core = "shift_clk0" if mode == "shift" else "clk"
    ring_mode = mode in ("func", "mbist")
    spec = "specification"
    own = "constraints"
    if port in ("clk", "ring_clk", "jtag_tck"):
        return "clock"
    if port in ("test_mode", "scan_en"):
        return "static"
    if re.fullmatch(r"pix[0-3]_(valid|first|data\[\d+\])|coded_ready|motion_(valid|data\[\d+\])", port):
        return ("input", core, PIXEL_INPUT, spec)
    if re.fullmatch(r"pix[0-3]_ready|coded_(valid|last|data\[\d+\])|motion_ready|scan_phase\[\d\]", port):
        return ("output", "clk" if port.startswith("scan_phase") else core, CODED_OUTPUT, spec)
    if re.fullmatch(r"ring_in_(valid|data\[\d+\])", port):
        return ("input", "ring_clk", RING_BUDGET, spec) if ring_mode else ("input", core, PIXEL_INPUT, spec)
    if re.fullmatch(r"ring_out_(valid|data\[\d+\])", port):
        return ("output", "ring_clk", RING_BUDGET, spec) if ring_mode else ("output", core, CODED_OUTPUT, spec)
    if port in ("jtag_tdi", "jtag_tms"):
        return ("input", "jtag_tck", JTAG_BUDGET, spec)
    if port == "jtag_tdo":
        return ("output", "jtag_tck", JTAG_BUDGET, spec)
    if port == "rst_n":
        return ("input", "clk", 0.0, own)
    if port == "ring_rst_n":
        return ("input", "ring_clk" if ring_mode else "clk", 0.0, own)
    if port == "jtag_trst_n":
        return ("input", "jtag_tck", 0.0, own)
    scan = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
    if scan:
        chain = int(scan.group(2))
        phase = chain // 4 if chain < 16 else chain - 16
        # In shift, chains 4K to 4K+3 and 16+K shift on phase K; an input may change from the
        # phase's edge and settles 3.9 ns after the core edge two cycles later, and an output
        # is strobed 4.4 ns before the cycle ahead of the next edge (interface, Scan access)
        if mode == "shift" and scan.group(1) == "in":
            return ("input", f"shift_clk{phase}", 2 * CORE_PERIOD + PIXEL_INPUT, "interface")
        if mode == "shift":
            return ("output", f"shift_clk{phase}", CORE_PERIOD + CODED_OUTPUT, "interface")
        return ("input", "clk", PIXEL_INPUT, own) if scan.group(1) == "in" else ("output", "clk", CODED_OUTPUT, own)
    return None


def partition_budget(mode, port):
    """The partition keeps a quarter of its clock's period at its pins, and half for the motion
    request ready and the test controls; the partition number has 1 ns (specification,
    Partition interface). In shift the clock pin carries the partition's phase."""
    period = SHIFT_PERIOD if mode == "shift" else CORE_PERIOD
    ring_clock, ring_period = ("ring_clk", RING_PERIOD) if mode in ("func", "mbist") else ("clk", period)
    spec = "specification"
    if port in ("clk", "ring_clk"):
        return "clock"
    if re.fullmatch(r"part_id\[\d\]", port):
        return ("input", "clk", 1.0, spec)
    if port in ("mot_req_ready", "test_mode", "scan_en"):
        return ("input", "clk", 0.5 * period, spec)
    if re.fullmatch(r"pix_(valid|first|data\[\d+\])|code_ready|mot_ans_\w+(\[\d+\])?|mbist_(hold|start)|rst_n|"
                    r"scan_in\[\d+\]", port):
        return ("input", "clk", 0.75 * period, spec)
    if re.fullmatch(r"pix_ready|code_(valid|last|data\[\d+\])|mot_req_(valid|word|azimuth\[\d+\]|rev\[\d+\])|"
                    r"mbist_(idle|done|fail\[\d+\])|scan_out\[\d+\]", port):
        return ("output", "clk", 0.75 * period, spec)
    if re.fullmatch(r"ring_in_(valid|data\[\d+\])|ring_rst_n", port):
        return ("input", ring_clock, 0.75 * ring_period, spec)
    if re.fullmatch(r"ring_out_(valid|data\[\d+\])", port):
        return ("output", ring_clock, 0.75 * ring_period, spec)
    return None


def check_sdc_against_specification(level, mode, summary, ports, tool_clocks):
    """Clocks and port budgets of one mode's hand-off SDC against the figures above."""
    expected = expected_clocks(level, mode)
    if not compare(f"{level} {mode}: SDC clocks", summary["clocks"], expected):
        return
    problems = []
    for name, (period, shape, source) in expected.items():
        clock = summary["clocks"][name]
        if period is None:
            generated = clock["generated"]
            if not generated or generated["edges"] != shape or generated["source"] != [source]:
                problems.append(f"{name} is not generated from {source} with edges {shape}: {generated}")
            tool_period = tool_clocks.get(name)
            if not close_to(tool_period, SHIFT_PERIOD):
                problems.append(f"{name} has a period of {tool_period} ns in OpenROAD, not {SHIFT_PERIOD:.3f}")
        else:
            if not close_to(clock["period"], period) or len(clock["waveform"]) != 2 or \
                    not all(close_to(edge, want) for edge, want in zip(clock["waveform"], shape)):
                problems.append(f"{name} has period {clock['period']} and waveform {clock['waveform']}, "
                                f"not {period} and {shape}")
            if clock["sources"] != [source]:
                problems.append(f"{name} is on {clock['sources']}, not port {source}")
            if not close_to(tool_clocks.get(name), period):
                problems.append(f"{name} has a period of {tool_clocks.get(name)} ns in OpenROAD")
    for problem in problems:
        fail(f"{level} {mode}: {problem}")

    budget = block_budget if level == "lfc_top" else partition_budget
    cases = {name: value for (kind, name), value in summary["cases"].items() if kind == "ports"}
    test_mode, scan_en = MODE_CASES[mode]
    wrong = []
    checked = 0
    for port in sorted(ports):
        want = budget(mode, port)
        found = summary["delays"].get(port, {})
        if want is None:
            wrong.append(f"{port} has no budget in this check")
            continue
        if port in cases:
            expected_case = {"test_mode": test_mode, "scan_en": scan_en}.get(port)
            if expected_case is not None and cases[port] != expected_case:
                wrong.append(f"{port} is held at {cases[port]}, not {expected_case}")
            continue
        if want == "clock":
            if found or port not in [clock["sources"][0] for clock in summary["clocks"].values()
                                     if not clock["generated"]]:
                wrong.append(f"{port} is neither a clock source nor held")
            continue
        if want == "static":
            wrong.append(f"{port} is not held by case analysis")
            continue
        direction, clock, largest, _ = want
        wanted = {(direction, clock, False, "max"): [largest], (direction, clock, False, "min"): [0.0]}
        rounded = {key: [round(value, 4) for value in values] for key, values in found.items()}
        if rounded != {key: [round(value, 4) for value in values] for key, values in wanted.items()}:
            wrong.append(f"{port} has {rounded}, not {direction} delay {largest:.3f} ns (min 0) on {clock}")
        checked += 1
    unknown = sorted(set(summary["delays"]) - set(ports))
    if unknown:
        wrong.append(f"delays on ports that the netlist lacks: {', '.join(unknown[:5])}")
    for problem in wrong[:20]:
        fail(f"{level} {mode}: {problem}")
    if len(wrong) > 20:
        fail(f"{level} {mode}: {len(wrong) - 20} more port budget faults")
    if not problems and not wrong:
        passed(f"{level} {mode}: {len(expected)} clock{'s' if len(expected) != 1 else ''} and {checked} port budgets as specified, "
               f"test_mode {test_mode} and scan_en {scan_en}")


def clock_root(summary, clock):
    """The port that a clock of one mode comes from."""
    entry = summary["clocks"].get(clock)
    if entry is None:
        return None
    if entry["generated"]:
        return entry["generated"]["source"][0]
    return entry["sources"][0] if entry["sources"] else None


def check_arcs_against_sdc(level, liberty, summaries, loads):
    """The Liberty model's clock pins and arcs against the clocks and port budgets of every mode."""
    pins = {name: pin for name, pin in liberty["pins"].items() if not pin["pg"]}
    clock_pins = {name for name, pin in pins.items() if pin["clock"]}
    sdc_roots = {clock_root(summary, clock) for summary in summaries.values() for clock in summary["clocks"]}
    compare(f"{level}: Liberty clock pins against the SDC clocks' source ports", clock_pins, sdc_roots)

    problems = []
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in TREE_TYPES and name not in clock_pins:
                problems.append(f"{name} has a clock tree arc but is no clock pin")
            if arc["related"] is not None and arc["related"] not in clock_pins and arc["type"] != "combinational":
                problems.append(f"{name} has a {arc['type']} arc from {arc['related']}, which is no clock pin")

    # Every budget of the SDC has an arc of the model to act on
    unconnected = set()
    for mode, summary in summaries.items():
        for port, entry in summary["delays"].items():
            if ("ports", port) in summary["cases"]:
                continue
            arcs = pins.get(port, {}).get("arcs", [])
            if not arcs and loads.get(port) == 0:
                unconnected.add(port)
                continue
            for (direction, clock, _, _side) in entry:
                root = clock_root(summary, clock)
                kinds = CHECK_TYPES if direction == "input" else LAUNCH_TYPES | {"combinational"}
                if not any(arc["related"] == root and arc["type"] in kinds for arc in arcs):
                    problems.append(f"{mode}: {port} has an {direction} delay on {clock} ({root}), "
                                    f"and the model no arc from {root}")

    # Every arc of the model is timed or bounded in some mode, or its port is held in every mode
    for name, pin in pins.items():
        held = all(("ports", name) in summary["cases"] for summary in summaries.values())
        for arc in pin["arcs"]:
            if arc["type"] in TREE_TYPES or held:
                continue
            timed = False
            for summary in summaries.values():
                roots = {clock_root(summary, clock) for clock in summary["clocks"]}
                if arc["related"] not in roots:
                    continue
                if any(clock_root(summary, key[1]) == arc["related"] for key in summary["delays"].get(name, {})):
                    timed = True
                if any(port == name for port, _ in summary["bounded"]):
                    timed = True
            if not timed:
                problems.append(f"{name} has a {arc['type']} arc from {arc['related']} that no mode times or bounds")
    problems = sorted(set(problems))
    for problem in problems[:20]:
        fail(f"{level}: {problem}")
    if len(problems) > 20:
        fail(f"{level}: {len(problems) - 20} more arc faults")
    if unconnected:
        report(f"{level}: {len(unconnected)} ports have budgets but no arc, and no load in the netlist: "
               f"{', '.join(sorted(unconnected)[:8])}")
    if not problems:
        passed(f"{level}: clock pins {', '.join(sorted(clock_pins))}; every budget of the four modes has an arc "
               f"of the slow model, and every arc is timed or bounded in some mode")


# One level's views

def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_lvs.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def check_level(level, folder, partition_views, out, threads):
    report(f"{level}: views in {folder}")
    out.mkdir(parents=True, exist_ok=True)
    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    wanted = view_files(level)
    missing = [name for name in wanted if name not in present]
    if missing:
        fail(f"{level}: missing views: {', '.join(missing)}")
        return
    passed(f"{level}: all {len(wanted)} view files are present")
    others = sorted(present - set(wanted))
    if others:
        note(f"{level}: files beside the views, not read here: {', '.join(others)}")

    # Netlists and abstract
    try:
        ports, body = netlist_ports(folder / f"{level}.v", level)
        lvs_ports, lvs_body = netlist_ports(folder / f"{level}_lvs.v", level)
        lef = parse_lef(folder / f"{level}.lef")
    except (ValueError, OSError) as problem:
        fail(f"{level}: {problem}")
        return
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in lef["pins"].items() if name not in supplies}
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"{level}: LEF supply pins {sorted(supplies)}, not VDD and VSS")
    compare(f"{level}: LEF signal pins against the netlist's ports", signals, ports)
    directions = [name for name, pin in signals.items()
                  if name in ports and (pin["direction"] or "").lower() != ports[name]]
    if directions:
        fail(f"{level}: {len(directions)} LEF pins with another direction than the netlist's: {directions[:5]}")
    compare(f"{level}: LVS netlist ports against the netlist's and the supplies",
            lvs_ports, dict(ports, **{name: "inout" for name in supplies}))

    # Layout
    try:
        gds_cells = check_layout(level, folder / f"{level}.gds", lef)
    except Exception as problem:
        fail(f"{level}: KLayout could not compare the GDS: {problem}")
        gds_cells = {}
    placed = {name: count for name, count in gds_cells.items() if not name.startswith("VIA_")}
    lvs_cells = netlist_masters(lvs_body)
    logical_cells = netlist_masters(body)
    if compare(f"{level}: LVS netlist instances by cell against the GDS's", set(lvs_cells.items()),
               set(placed.items())):
        passed(f"{level}: the LVS netlist has the GDS's {sum(placed.values())} instances of "
               f"{len(placed)} cells, by cell")
    short = {name: count for name, count in logical_cells.items() if lvs_cells.get(name, 0) != count}
    if short:
        fail(f"{level}: cells whose count differs between the netlist and the LVS netlist: {list(short)[:5]}")
    else:
        left_out = sorted(set(lvs_cells) - set(logical_cells))
        report(f"{level}: the netlist leaves out only {', '.join(left_out)} of the LVS netlist")

    # Liberty per corner
    liberties = {}
    for corner in CORNERS:
        try:
            liberties[corner] = liberty_view(folder / f"{level}_{corner}.lib", level)
        except (ValueError, OSError) as problem:
            fail(f"{level} {corner}: {problem}")
    if len(liberties) != len(CORNERS):
        return
    area = lef["size"][0] * lef["size"][1]
    for corner, liberty in liberties.items():
        voltage, temperature = CORNER_POINT[corner]
        if liberty["voltage"] != voltage or liberty["temperature"] != temperature or liberty["time_unit"] != "1ns":
            fail(f"{level} {corner}: Liberty at {liberty['voltage']} V, {liberty['temperature']} C, "
                 f"{liberty['time_unit']}, not {voltage} V, {temperature} C, 1ns")
        if not math.isclose(liberty["area"], area, rel_tol=1e-6):
            fail(f"{level} {corner}: Liberty area {liberty['area']} um2, LEF outline {area:.3f} um2")
        lib_signals = {name: pin for name, pin in liberty["pins"].items() if name not in supplies and not pin["pg"]}
        compare(f"{level} {corner}: Liberty pins against the netlist's ports", lib_signals, ports)
        turned = [name for name, pin in lib_signals.items() if name in ports and pin["direction"] != ports[name]]
        if turned:
            fail(f"{level} {corner}: Liberty pins with another direction than the netlist's: {turned[:5]}")
        for name in sorted(supplies):
            pin = liberty["pins"].get(name)
            if pin is None:
                fail(f"{level} {corner}: the Liberty has no supply pin {name}")
            elif not pin["pg"]:
                if pin["arcs"]:
                    fail(f"{level} {corner}: supply pin {name} has timing arcs")
                note(f"{level}: the Liberty gives {name} as a plain {pin['direction']} pin without arcs, "
                     f"not a pg_pin, so its supply role is not checked")
    arcs = {corner: {(name, arc["related"], arc["type"]) for name, pin in liberty["pins"].items()
                     for arc in pin["arcs"]} for corner, liberty in liberties.items()}
    compare(f"{level}: Liberty arcs at the fast corner against the slow corner's", arcs["fast"], arcs["slow"])
    compare(f"{level}: Liberty arcs at the typical corner against the slow corner's", arcs["typ"], arcs["slow"])

    # A model written with several corners loaded gives every corner the slow clock-to-output
    order = []
    for name, pin in liberties["slow"]["pins"].items():
        for index, arc in enumerate(pin["arcs"]):
            if arc["type"] not in LAUNCH_TYPES | TREE_TYPES:
                continue
            values = [liberties[corner]["pins"][name]["arcs"][index]["first"] for corner in ("fast", "typ", "slow")]
            if None in values or not values[0] < values[1] < values[2]:
                order.append(f"{name} {arc['type']} {values}")
    if order:
        fail(f"{level}: {len(order)} clock-to-output and clock tree arcs not faster at fast than typical than "
             f"slow: {order[:3]}")
    else:
        passed(f"{level}: every clock-to-output and clock tree arc is faster at the fast corner than at the "
               f"typical one, and there than at the slow one")

    # SPEF per corner
    spefs = {}
    for corner in CORNERS:
        spef = spef_view(folder / f"{level}_{corner}.spef")
        spefs[corner] = spef
        header = spef["header"]
        scale = float(header.get("*C_UNIT", "nan PF").split()[0])
        if header.get("*DESIGN") != f'"{level}"' or header.get("*T_UNIT") != "1 NS" or \
                header.get("*R_UNIT") != "1 OHM" or not header.get("*C_UNIT", "").endswith(" PF") or \
                not math.isclose(scale, CORNER_CAPACITANCE[corner]):
            fail(f"{level} {corner}: SPEF header {header}")
        compare(f"{level} {corner}: SPEF ports against the netlist's", spef["ports"], ports)
        if spef["nets"] == 0:
            fail(f"{level} {corner}: SPEF has no nets")
    if len({spef["rest"] for spef in spefs.values()}) != 1:
        fail(f"{level}: the corner SPEF files differ in more than the date and the capacitance unit")
    else:
        passed(f"{level}: three SPEF files of {spefs['slow']['nets']} nets, equal but for the capacitance unit "
               f"({', '.join(spefs[corner]['header']['*C_UNIT'] for corner in CORNERS)})")

    # The block as a macro: LEF and Liberty read by OpenROAD, with an instance linked
    wrapper = out / f"{level}_instance.v"
    write_wrapper(wrapper, level, ports)
    for corner in CORNERS:
        text = openroad(MACRO_SCRIPT.format(tech_lef=PLATFORM / "lef" / "sg13g2_tech.lef",
                                            block_lef=folder / f"{level}.lef",
                                            block_lib=folder / f"{level}_{corner}.lib", wrapper=wrapper,
                                            level=level), f"{level}_macro_{corner}", out, threads)
        if text is None:
            continue
        messages = tool_messages(text)
        if messages:
            fail(f"{level} {corner}: OpenROAD warned reading the macro: {messages[:3]}")
        tool_lef = {row[0]: row[1] for row in view_lines(text, "lef_pin")}
        tool_lib = {row[0]: row for row in view_lines(text, "lib_pin")}
        buses = {name for name in tool_lib if any(other.startswith(name + "[") for other in tool_lib)}
        compare(f"{level} {corner}: OpenROAD's LEF pins against the LEF", tool_lef, lef["pins"])
        compare(f"{level} {corner}: OpenROAD's Liberty pins against the Liberty",
                set(tool_lib) - buses, liberties[corner]["pins"])
        instance = view_lines(text, "instance")
        joined = {row[0]: row[1] for row in view_lines(text, "joined")}
        bad = [name for name in ports if joined.get(name) != name]
        if instance != [[level, level]] or bad:
            fail(f"{level} {corner}: the linked instance is {instance}, and {len(bad)} ports are not joined: "
                 f"{bad[:5]}")
        elif not messages:
            passed(f"{level} {corner}: OpenROAD links an instance of the LEF macro and Liberty cell {level}, "
                   f"every one of its {len(ports)} ports joined")

    # The netlist with each mode's SDC
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    libs = [PLATFORM / "lib" / f"sg13g2_stdcell_{CELL_CORNERS['slow']}.lib"]
    for macro in LEVEL_MACROS[level]:
        lefs.append(SRAMS / "lef" / f"{macro}.lef")
        libs.append(SRAMS / "lib" / f"{macro}_{SRAM_CORNERS['slow']}.lib")
    if level == "lfc_top":
        lefs.append(partition_views / "lfc_partition.lef")
        libs.append(partition_views / "lfc_partition_slow.lib")
    summaries, loads = {}, {}
    for mode in MODES:
        sdc = folder / f"{level}_{mode}.sdc"
        try:
            summaries[mode] = sdc_summary(sdc)
        except (ValueError, KeyError, IndexError) as problem:
            fail(f"{level} {mode}: SDC not read: {problem}")
            continue
        text = openroad(NETLIST_SCRIPT.format(lefs=" ".join(map(str, lefs)), libs=" ".join(map(str, libs)),
                                              netlist=folder / f"{level}.v", level=level, sdc=sdc),
                        f"{level}_netlist_{mode}", out, threads)
        if text is None:
            continue
        linked = tool_messages(text.split("VIEWS read_sdc")[0])
        if linked:
            fail(f"{level} {mode}: OpenROAD warned linking the netlist: {linked[:3]}")
        messages = tool_messages(text, after="VIEWS read_sdc")
        if messages:
            fail(f"{level} {mode}: {len(messages)} warnings reading the SDC on the netlist: {messages[:3]}")
        else:
            passed(f"{level} {mode}: the SDC reads on the netlist without a warning")
        loads = {row[0]: int(row[2]) for row in view_lines(text, "port")}
        tool_clocks = {row[0]: float(row[1]) for row in view_lines(text, "clock")}
        check_sdc_against_specification(level, mode, summaries[mode], ports, tool_clocks)
    if len(summaries) == len(MODES) and loads:
        check_arcs_against_sdc(level, liberties["slow"], summaries, loads)
    else:
        fail(f"{level}: the Liberty's arcs were not checked against the SDC, since a mode's SDC or the netlist "
             f"was not read")


CHECKED = """\
Checked, for each level:
- every view file is present: GDS, LEF, netlist, LVS netlist, Liberty and SPEF at slow, typ and
  fast, and the SDC of func, shift, capture and mbist
- LEF against GDS (KLayout): SIZE against the outline, each pin shape against a GDS pin shape
  with the pin's label, no other GDS pin or label, signal pins on the outline, every metal shape
  from Metal1 to TopMetal2 under an obstruction or pin of its layer
- LEF, Liberty, SPEF and LVS netlist pins against the netlist's ports; LVS netlist instances
  by cell against the GDS's
- Liberty at each corner: operating point, area against the outline, the same arcs at every
  corner, clock-to-output and clock tree arcs ordered fast < typical < slow
- OpenROAD reads the LEF and Liberty and links an instance of the block, every port joined
- SPEF: design, units, capacitance scale of the corner (1.12, 1, 0.88), equal otherwise
- each SDC reads on the netlist in OpenROAD without a warning; its clocks and every port's
  budget against the specification (block: 103 MHz core, 20 MHz ring, 25 MHz TCK, 3.9 ns in,
  4.4 ns out, 20 ns ring, 16 ns JTAG, scan chains on their phases; partition: three quarters
  of the period outside, half for mot_req_ready and the test controls, 1 ns for part_id)
- Liberty clock pins against the SDC clocks; every SDC budget has a model arc from its clock's
  port, and every model arc is timed, bounded or held in some mode"""

NOT_CHECKED = """\
Not checked:
- the delays in the Liberty against the netlist (only their presence and order by corner),
  and whether each model was timed on its corner's parasitics
- resets and the scan ports outside shift are held to the project's constraints, not to
  figures of the specification, and the registers that the SDC's -reference_pin names are
  taken as given
- cut layers and antenna data of the LEF (it has none), and how much more the obstructions
  block than the layout uses
- LVS netlist connectivity against the layout (sign-off's lvs check), and SPEF values
- SDC exceptions, drivers, loads, uncertainty and derates, beyond reading without a warning
- hand-off files other than the views above"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", type=Path, required=True, help="folder with one folder of views per level")
    parser.add_argument("--level", action="append", choices=LEVELS, help="levels to check (default both)")
    parser.add_argument("--partition-views", type=Path, required=True,
                        help="the partition views that the top was built with, to link the top's netlist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    for level in options.level or LEVELS:
        try:
            check_level(level, options.handoff / level, options.partition_views, options.out / level,
                        options.threads)
        except Exception as problem:
            fail(f"{level}: the check stopped: {type(problem).__name__}: {problem}")
    print(CHECKED)
    print(NOT_CHECKED)
    for item in unchecked:
        print(f"- {item}")
    if failures:
        print(f"check_views: FAIL, {len(failures)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
