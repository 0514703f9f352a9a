#!/usr/bin/env python3
# Scan chain description
"""Write every scan chain of the final partition and top netlists, flop by flop in shift order."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import scan_description

PROJECT = Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build"
PARTITION = "lfc_partition"
TOP = "lfc_top"

PARTITIONS = 4
PARTITION_CHAINS = 4
BLOCK_CHAINS = PARTITIONS * PARTITION_CHAINS + 4

SRAMS = (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)

# Cells that pass a scan bit on, and the shift clock, unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")

# The tree builder may copy a phase gate and put clone_N_ before its name
PHASE_GATE = re.compile(r"(?:clone_\d+_)?u_scan_clocks\.g_phase\[([0-3])\]\.u_gate\.u_gate$")

# What the flow prints as it stitches each chain
STITCH_LINE = re.compile(r"Chain (scan_in\[\d+\]) to (scan_out\[\d+\]): (\d+) flops, first (\S+), last (\S+)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class DescriptionError(Exception):
    pass


def report(message):
    print(f"scan_chains: {message}", flush=True)


def results(build, level):
    return build / level / "results" / "ihp-sg13g2" / level / "base"


def liberty_directions(path):
    """Pin and bus directions of every cell in one Liberty file."""
    group = re.compile(r'\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction = re.compile(r'\s*direction\s*:\s*"?(\w+)"?')
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            if match := group.match(line):
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {})
                    pin = None
                else:
                    pin = name
            elif (match := direction.match(line)) and cell is not None and pin is not None:
                cell[pin] = match.group(1)
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    """Read a structural netlist as written by OpenROAD: ports, wires, assigns and instances."""
    tokens = []
    for match in TOKEN.finditer(path.read_text()):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", "\\" + escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif constant is not None or number is not None:
            tokens.append(("number", constant or number))
        else:
            tokens.append(("mark", mark))

    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise DescriptionError(f"{path}: expected {expected or 'a token'} at token {position}, "
                                   f"found {token[1] or 'the end'}")
        position += 1
        return token[1]

    def take_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        """The net bits of a connection, most significant first; constants stay as written."""
        if peek()[1] == "{":
            take("{")
            bits = expression(module)
            while peek()[1] == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        kind, text = peek()
        if kind == "number":
            take()
            width = int(text.split("'")[0]) if "'" in text else 32
            return ["'const"] * width
        name = take()
        if peek()[1] == "[":
            take("[")
            msb = int(take())
            if peek()[1] == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    modules = {}
    while peek()[0] != "end":
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while peek()[1] != ")":
            take()
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                bounds = take_range() if peek()[1] == "[" else None
                names = [take()]
                while peek()[1] == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise DescriptionError(f"{path}: an assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                name = take()
                take("(")
                connections = {}
                while peek()[1] == ".":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, connections))
        take("endmodule")
    return modules


class Level:
    """One level's netlist as connected pins, with the pin directions of its cells."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            if "'const" not in (left, right):
                self.join(left, right)

        # Pins on each net, and the net on each pin
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        self.masters = {}
        self.instance_pins = {}
        for master, name, connections in module.instances:
            self.masters[name] = master
            self.instance_pins[name] = []
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not self.is_bus(master, pin) else \
                        f"{pin}[{self.pin_index(master, pin, len(bits), index)}]"
                    direction = self.direction(master, pin)
                    net = self.find(bit)
                    self.pins[(name, pin_bit)] = net
                    self.instance_pins[name].append((pin_bit, direction))
                    if bit == "'const":
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                net = self.find(bit)
                self.port_nets[bit] = net
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def is_bus(self, master, pin):
        if master in self.blocks:
            return pin in self.blocks[master].ranges
        return False

    def pin_index(self, master, pin, width, index):
        if master in self.blocks:
            return self.blocks[master].bits(pin)[index][len(pin) + 1:-1]
        return width - 1 - index

    def direction(self, master, pin):
        if master in self.blocks:
            direction = self.blocks[master].ports.get(pin)
        else:
            direction = self.cells.get(master, {}).get(pin)
        if direction is None:
            raise DescriptionError(f"{self.module.name}: no direction for pin {pin} of {master}")
        return direction

    def net(self, instance, pin):
        net = self.pins.get((instance, pin))
        if net is None:
            raise DescriptionError(f"{self.module.name}: {instance} has no pin {pin}")
        return net

    def is_scan_flop(self, instance):
        pins = self.cells.get(self.masters[instance], {})
        return "SCD" in pins and "SCE" in pins

    def outputs(self, instance):
        return [pin for pin, direction in self.instance_pins[instance] if direction == "output"]


def scan_loads(level, start, parity):
    """Scan loads of a net, followed through buffers and inverters. Any other cell ends that
    branch, because functional logic shares the flops' outputs."""
    loads = []
    pending = [(start, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    loads.append(("port", pin, parity))
                continue
            master = level.masters[instance]
            if master in level.blocks:
                if pin.startswith("scan_in["):
                    loads.append(("block", (instance, pin), parity))
                continue
            if pin == "SCD" and level.is_scan_flop(instance):
                loads.append(("flop", instance, parity))
            elif BUFFER.match(master):
                pending.append((level.net(instance, "X"), parity))
            elif INVERTER.match(master):
                pending.append((level.net(instance, "Y"), 1 - parity))
    return loads


def trace_chains(level, chain_count):
    """Follow each chain from its scan_in port to a scan_out port. Each chain is a list of
    steps, a step being a flop or a pass through a block, with the parity at its input."""
    reached = set()
    chains = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in level.port_nets:
            raise DescriptionError(f"{level.module.name}: no port {port}")
        net = level.port_nets[port]
        parity = 0
        steps = []
        while True:
            loads = scan_loads(level, net, parity)
            after = steps[-1][1] if steps else port
            if len(loads) != 1:
                kinds = " ".join(kind for kind, _, _ in loads) or "nothing"
                raise DescriptionError(f"{level.module.name}: chain {index} is broken after {after}, "
                                       f"scan loads: {kinds}")
            kind, item, parity = loads[0]
            if kind == "port":
                chains[index] = {"steps": steps, "scan_in": port, "scan_out": item, "inverted": parity}
                break
            if kind == "block":
                instance, pin = item
                exit_pin = pin.replace("scan_in", "scan_out")
                steps.append(("block", f"{instance}:{pin}", parity))
                net = level.net(instance, exit_pin)
                continue
            if item in reached:
                raise DescriptionError(f"{level.module.name}: {item} is reached twice")
            reached.add(item)
            steps.append(("flop", item, parity))
            outputs = level.outputs(item)
            if len(outputs) != 1:
                raise DescriptionError(f"{level.module.name}: {item} has {len(outputs)} outputs")
            net = level.net(item, outputs[0])

    # Every scan flop of the level is on a chain
    loose = sorted(name for name in level.masters if level.is_scan_flop(name) and name not in reached)
    if loose:
        raise DescriptionError(f"{level.module.name}: {len(loose)} scan flops on no chain, "
                               f"such as {clean(loose[0])}")
    return chains


def clock_root(level, net):
    """Where a clock net comes from in test mode: a port or a phase gate, and its inversion."""
    inverted = 0
    for _ in range(200):
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            raise DescriptionError(f"{level.module.name}: clock net {clean(net)} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            return pin, inverted
        master = level.masters[instance]
        if BUFFER.match(master):
            net = level.net(instance, "A")
        elif INVERTER.match(master):
            net = level.net(instance, "A")
            inverted ^= 1
        elif CLOCK_MUX.match(master):
            # Follow the input that test_mode selects
            select, select_inverted = clock_root(level, level.net(instance, "S"))
            if select != "test_mode" or select_inverted:
                raise DescriptionError(f"{level.module.name}: clock mux {clean(instance)} is selected by {select}")
            net = level.net(instance, "A1")
        elif CLOCK_GATE.match(master):
            match = PHASE_GATE.match(clean(instance))
            if not match:
                raise DescriptionError(f"{level.module.name}: clock gate {clean(instance)} is no phase gate")
            return f"shift_clk{match.group(1)}", inverted
        else:
            raise DescriptionError(f"{level.module.name}: clock net {clean(net)} is driven by {master}")
    raise DescriptionError(f"{level.module.name}: clock net {clean(net)} passes over 200 cells")


def chain_clock(level, index, steps):
    """The one clock of every flop and block on a chain."""
    clocks = set()
    for kind, item, _ in steps:
        instance = item.split(":")[0] if kind == "block" else item
        pin = "clk" if kind == "block" else "CLK"
        clocks.add(clock_root(level, level.net(instance, pin)))
    if len(clocks) != 1:
        found = ", ".join(f"{clock}{' inverted' if inverted else ''}" for clock, inverted in sorted(clocks))
        raise DescriptionError(f"{level.module.name}: chain {index} has flops on {found or 'no clock'}")
    clock, inverted = clocks.pop()
    if inverted:
        raise DescriptionError(f"{level.module.name}: chain {index} shifts on the falling edge of {clock}")
    return clock


def clean(name):
    return name[1:] if name.startswith("\\") else name


def stitch_log(build, level):
    """The chains that the flow reported as it stitched them."""
    log = build / level / "logs" / "ihp-sg13g2" / level / "base" / "3_3_place_gp.log"
    if not log.is_file():
        raise DescriptionError(f"{level}: the stitching log {log} is missing")
    stitched = {}
    for line in log.read_text(errors="replace").splitlines():
        if match := STITCH_LINE.fullmatch(line.strip()):
            scan_in, scan_out, flops, first, last = match.groups()
            stitched[scan_in] = (scan_out, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    if not stitched:
        raise DescriptionError(f"{level}: {log} reports no stitched chain")
    return stitched


def compare_stitching(level_name, chains, stitched):
    """Hold the traced chains to what the flow stitched, so that a later step that moved a flop
    shows here."""
    own = {chain["scan_in"]: chain for chain in chains.values()
           if all(kind == "flop" for kind, _, _ in chain["steps"])}
    if sorted(own) != sorted(stitched):
        raise DescriptionError(f"{level_name}: the flow stitched {sorted(stitched)}, the netlist has "
                               f"{sorted(own)} without blocks")
    for scan_in, (scan_out, flops, first, last) in stitched.items():
        chain = own[scan_in]
        names = [clean(item) for _, item, _ in chain["steps"]]
        found = (chain["scan_out"], len(names), names[0] if names else "", names[-1] if names else "")
        if found != (scan_out, flops, first, last):
            raise DescriptionError(f"{level_name}: {scan_in} was stitched to {scan_out} with {flops} flops "
                                   f"from {first} to {last}, the final netlist has {found[0]} with "
                                   f"{found[1]} flops from {found[2]} to {found[3]}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(build, stage):
    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = [library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [library / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    cells = {}
    for path in liberty:
        if not path.is_file():
            raise DescriptionError(f"{path} is missing")
        cells.update(liberty_directions(path))
    report(f"pin directions of {len(cells)} cells from {len(liberty)} Liberty files")

    netlists = {level: results(build, level) / f"{stage}.v" for level in (PARTITION, TOP)}
    for path in netlists.values():
        if not path.is_file():
            raise DescriptionError(f"the netlist {path} is missing")

    # Partition chains
    report(f"reading {netlists[PARTITION]}")
    partition_modules = read_verilog(netlists[PARTITION])
    if PARTITION not in partition_modules:
        raise DescriptionError(f"{netlists[PARTITION]} has no module {PARTITION}")
    partition = Level(partition_modules[PARTITION], cells, {})
    partition_chains = trace_chains(partition, PARTITION_CHAINS)
    compare_stitching(PARTITION, partition_chains, stitch_log(build, PARTITION))
    levels = {PARTITION: {}}
    for index, chain in partition_chains.items():
        levels[PARTITION][index] = dict(chain, clock=chain_clock(partition, index, chain["steps"]),
                                        flops=[(clean(name), parity) for _, name, parity in chain["steps"]])
        report(f"{PARTITION} chain {index}: {len(chain['steps'])} flops on {levels[PARTITION][index]['clock']}")

    # Block chains, with each partition chain that they pass through written out
    report(f"reading {netlists[TOP]}")
    top_modules = read_verilog(netlists[TOP])
    if TOP not in top_modules:
        raise DescriptionError(f"{netlists[TOP]} has no module {TOP}")
    top = Level(top_modules[TOP], cells, {PARTITION: partition_modules[PARTITION]})
    top_chains = trace_chains(top, BLOCK_CHAINS)
    compare_stitching(TOP, top_chains, stitch_log(build, TOP))
    levels[TOP] = {}
    for index, chain in top_chains.items():
        flops = []
        passed = 0
        for kind, item, parity in chain["steps"]:
            if kind == "flop":
                flops.append((clean(item), parity ^ passed))
                continue
            instance, pin = item.split(":")
            inner = levels[PARTITION][int(pin[len("scan_in["):-1])]
            flops += [(f"{clean(instance)}/{name}", parity ^ passed ^ inner_parity)
                      for name, inner_parity in inner["flops"]]
            # Add the inversion of the partition chain to what follows it
            passed ^= inner["inverted"]
        levels[TOP][index] = dict(chain, clock=chain_clock(top, index, chain["steps"]), flops=flops,
                                  inverted=chain["inverted"] ^ passed)
        report(f"{TOP} chain {index}: {len(flops)} flops on {levels[TOP][index]['clock']}")
    return netlists, levels


def write_description(path, netlists, levels):
    described = {level: (netlist.resolve(), sha256(netlist)) for level, netlist in netlists.items()}
    scan_description.write(path, described, levels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=BUILD, help="build folder that holds both levels")
    parser.add_argument("--stage", default="6_final", help="netlist stage")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        netlists, levels = describe(arguments.build.resolve(), arguments.stage)
    except DescriptionError as error:
        report(f"FAIL, {error}")
        return 1

    rows = [["level", "chain", "clock", "length", "scan_in", "scan_out", "first", "last"]]
    for level, chains in levels.items():
        for index, chain in sorted(chains.items()):
            rows.append([level, index, chain["clock"], len(chain["flops"]), chain["scan_in"], chain["scan_out"],
                         chain["flops"][0][0], chain["flops"][-1][0]])
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    report("chains\n" + "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                                  for row in rows))
    write_description(arguments.output, netlists, levels)
    report(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
