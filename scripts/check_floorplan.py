#!/usr/bin/env python3
# Partition floorplan and scan check
"""Hold a placed partition and its flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python with the flow's settings in the environment, on the
database named by CHECK_DATABASE or on the command line.
"""

import os
import re
import sys

import odb

# Targets of the specification
UTILIZATION = 0.54
MIDDLE_LIMIT = 0.60
OUTLINE = (2600.0, 870.0)
CHAINS = 4
BANKS = 4
SIGNAL_LAYERS = ("Metal2", "Metal5")
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"

# Tolerances of this check
UTILIZATION_FLOOR = 0.40
OUTLINE_TOLERANCE = 0.10
ASPECT = (2.8, 3.2)
BANK_STRAPS = 8
CHANNEL_SHARE = 0.90

# Synchronizer first stages, by the register names of the wrappers
FIRST_STAGES = re.compile(r"(^|\.)(sync_stage1|rst_stage1)(\\?\[|\$|$)")

# Port groups and their edges, as name patterns
PIN_SIDES = [
    (r"pix_", "south", True),
    (r"code_", "north", True),
    (r"mot_", "north", True),
    (r"mbist_", "north", True),
    (r"ring_in_|ring_clk$|ring_rst_n$", "west", False),
    (r"scan_in", "west", False),
    (r"ring_out_", "east", False),
    (r"scan_out", "east", False),
]

failures = []
listed = []
block = None
routing_layers = []
channel_band = (0, 0)
row_origin = (0, 0)
site_width = 1
row_height = 1


def pending_rows():
    """Keys of the project's own rows in signoff/pending that name this check."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    if not os.path.isfile(path):
        return set()
    with open(path) as rows:
        return {line.split()[0] for line in rows if line.startswith("check_floorplan:")}


def fail(message, key=None):
    # A miss that stands in signoff/pending is printed as a failure but does not stop the check
    if key is not None and f"check_floorplan:{key}" in pending_rows():
        listed.append(key)
        print(f"check_floorplan: FAIL (listed in signoff/pending as check_floorplan:{key}), {message}", flush=True)
        return
    failures.append(message)
    print(f"check_floorplan: FAIL, {message}", flush=True)


def report(message):
    print(f"check_floorplan: {message}", flush=True)


def microns(value):
    return block.dbuToMicrons(value)


def setting(name):
    value = os.environ.get(name)
    if value is None or not value.strip():
        fail(f"flow setting {name} is not set")
        return None
    return value.strip()


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def inside(point, box):
    return box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()


def is_standard_cell(inst):
    return inst.getMaster().getType() == "CORE" and inst.isPlaced()


def check_outline(core, die):
    width = microns(die.dx())
    height = microns(die.dy())
    ratio = width / height
    report(f"outline {width:.2f} x {height:.2f} um, {ratio:.2f}:1")
    for size, planned, axis in ((width, OUTLINE[0], "width"), (height, OUTLINE[1], "height")):
        if abs(size - planned) > OUTLINE_TOLERANCE * planned:
            fail(f"outline {axis} {size:.2f} um is not within {OUTLINE_TOLERANCE:.0%} of {planned:.0f} um")
    if not ASPECT[0] <= ratio <= ASPECT[1]:
        fail(f"outline ratio {ratio:.2f}:1 is outside {ASPECT[0]} to {ASPECT[1]}")

    # The settings must describe the outline that was built
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        value = setting(name)
        if value is None:
            continue
        numbers = [float(word) for word in value.split()]
        built = [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]
        if len(numbers) != 4 or any(abs(a - b) > 0.01 for a, b in zip(numbers, built)):
            fail(f"{name} = {value} differs from the database ({' '.join(f'{v:.2f}' for v in built)})")


def find_banks(master_name):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    report(f"{len(banks)} banks of {master_name}")
    if len(banks) != BANKS:
        fail(f"found {len(banks)} instances of {master_name}, not {BANKS}")
    return banks


def pin_edge(bank):
    """The edge of a bank that holds its signal pins: top or bottom."""
    box = bank.getBBox()
    centers = [center(iterm.getBBox())[1] for iterm in bank.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND")]
    if not centers:
        return None
    middle = sum(centers) / len(centers)
    return "top" if middle > (box.yMin() + box.yMax()) / 2 else "bottom"


def check_banks(banks, core):
    """Two stacked pairs, one at each end, the upper bank R0 and the lower MX, pins facing."""
    third = core.dx() / 3
    row = microns(row_height)
    pairs = {"west": [], "east": []}
    for bank in banks:
        box = bank.getBBox()
        x = center(box)[0]
        if x < core.xMin() + third:
            pairs["west"].append(bank)
        elif x > core.xMax() - third:
            pairs["east"].append(bank)
        else:
            fail(f"{bank.getName()} lies in the middle third")
    channels = []
    for end, pair in pairs.items():
        if len(pair) != 2:
            fail(f"the {end} end holds {len(pair)} banks, not 2")
            continue
        lower, upper = sorted(pair, key=lambda inst: inst.getBBox().yMin())
        low, high = lower.getBBox(), upper.getBBox()
        report(f"{end} pair: upper {upper.getName()} {upper.getOrient()}, "
               f"lower {lower.getName()} {lower.getOrient()}, "
               f"channel {microns(high.yMin() - low.yMax()):.2f} um high")
        if upper.getOrient() != "R0":
            fail(f"upper bank {upper.getName()} is {upper.getOrient()}, not R0")
        if lower.getOrient() != "MX":
            fail(f"lower bank {lower.getName()} is {lower.getOrient()}, not MX")
        if pin_edge(upper) != "bottom" or pin_edge(lower) != "top":
            fail(f"the {end} pair's pins do not face each other")
        if low.xMin() != high.xMin() or low.xMax() != high.xMax():
            fail(f"the {end} pair is not stacked in one column")
        outer = low.xMin() - core.xMin() if end == "west" else core.xMax() - low.xMax()
        if microns(outer) > 1.0:
            fail(f"the {end} pair stands {microns(outer):.2f} um off the core edge, "
                 "so its channel does not open only toward the middle")
        if microns(low.yMin() - core.yMin()) > row or microns(core.yMax() - high.yMax()) > row:
            fail(f"the {end} pair does not fill the core height")
        if high.yMin() <= low.yMax():
            fail(f"the {end} pair has no channel")
        channels.append((end, odb.Rect(low.xMin(), low.yMax(), low.xMax(), high.yMin()), lower, upper))
    return channels


def check_keepouts(banks, core):
    """Each bank has a blockage of the flow's halo widths, and no cell sits in one."""
    halo = setting("BANK_HALO")
    pin_halo = setting("BANK_PIN_HALO")
    if halo is None or pin_halo is None:
        return
    halo = block.micronsToDbu(float(halo))
    pin_halo = block.micronsToDbu(float(pin_halo))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    keepouts = []
    for bank in banks:
        box = bank.getBBox()
        edge = pin_edge(bank)
        widths = {}
        for side, position, limit in (("left", box.xMin(), core.xMin()), ("bottom", box.yMin(), core.yMin()),
                                      ("right", box.xMax(), core.xMax()), ("top", box.yMax(), core.yMax())):
            if abs(position - limit) < block.micronsToDbu(1.0):
                widths[side] = 0
            elif side == edge:
                widths[side] = pin_halo
            else:
                widths[side] = halo
        want = (max(box.xMin() - widths["left"], core.xMin()), max(box.yMin() - widths["bottom"], core.yMin()),
                min(box.xMax() + widths["right"], core.xMax()), min(box.yMax() + widths["top"], core.yMax()))
        found = [rect for rect in blockages
                 if (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) == want]
        if not found:
            fail(f"{bank.getName()} has no keep-out of {microns(halo):g} um, {microns(pin_halo):g} um on its pin side")
        else:
            keepouts.append(found[0])

    # Global placement leaves cells off the rows and partly over the banks, so only a
    # legalized placement is held to the keep-outs
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst)]
    legal = all(on_rows(inst) for inst in cells)
    intruders = [inst.getName() for inst in cells if any(inside(center(inst.getBBox()), rect) for rect in keepouts)]
    report(f"{len(keepouts)} bank keep-outs, {len(intruders)} cells inside them")
    if not legal:
        report("cells are not legalized yet, so they are not held to the keep-outs")
    elif intruders:
        fail(f"{len(intruders)} cells sit in a bank keep-out, such as {', '.join(intruders[:5])}")


def on_rows(inst):
    x, y = inst.getLocation()
    return (x - row_origin[0]) % site_width == 0 and (y - row_origin[1]) % row_height == 0


def check_utilization(core, banks, channels):
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst)]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    bank_area = sum(bank.getBBox().getDX() * bank.getBBox().getDY() for bank in banks)
    free = core.area() - bank_area
    utilization = cell_area / free
    report(f"{len(cells)} cells, {microns(microns(cell_area)):.0f} um2 over "
           f"{microns(microns(free)):.0f} um2 of core less banks: {utilization:.1%}")
    if utilization > UTILIZATION:
        fail(f"utilization {utilization:.1%} is above {UTILIZATION:.0%}")
    if utilization < UTILIZATION_FLOOR:
        fail(f"utilization {utilization:.1%} is below {UTILIZATION_FLOOR:.0%}, so the outline is too large")

    # Logic in the middle third, between the inner edges of the pairs
    if len(channels) == 2:
        west = max(rect.xMax() for end, rect, _, _ in channels if end == "west")
        east = min(rect.xMin() for end, rect, _, _ in channels if end == "east")
        middle = odb.Rect(west, core.yMin(), east, core.yMax())
        middle_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                          if inside(center(inst.getBBox()), middle))
        share = middle_area / middle.area()
        report(f"middle {microns(middle.dx()):.2f} um wide holds {share:.1%} of its area in cells")
        if share > MIDDLE_LIMIT:
            fail(f"the middle is {share:.1%} full, above {MIDDLE_LIMIT:.0%}")


def check_bank_registers(channels):
    """Read capture and write data registers sit in their bank's channel."""
    for end, rect, lower, upper in channels:
        registers = set()
        for bank in (lower, upper):
            for iterm in bank.getITerms():
                name = iterm.getMTerm().getName()
                net = iterm.getNet()
                if net is None or not re.match(r"A_(DOUT|DIN)\[", name):
                    continue
                for other in net.getITerms():
                    inst = other.getInst()
                    if other.getMTerm().getName() in ("D", "Q") and inst.findITerm("CLK") is not None:
                        registers.add(inst)
        if not registers:
            fail(f"no register found on the {end} banks' data pins")
            continue
        near = [inst for inst in registers if inside(center(inst.getBBox()), rect)]
        share = len(near) / len(registers)
        report(f"{end} channel holds {len(near)} of {len(registers)} bank data registers")
        if share < CHANNEL_SHARE:
            fail(f"only {share:.0%} of the {end} bank data registers sit in the channel", f"{end}_bank_registers")


def check_pins():
    die = block.getDieArea()
    middle_third = (die.xMin() + die.dx() / 3, die.xMax() - die.dx() / 3)
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        x, y = center(box)
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else None)
        layer = box.getTechLayer().getName()
        if side is None:
            fail(f"pin {name} is not on the die edge")
        low, high = (routing_layers.index(layer_name) for layer_name in SIGNAL_LAYERS)
        if layer not in routing_layers[low:high + 1]:
            fail(f"pin {name} is on {layer}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
        for pattern, edge, middle in PIN_SIDES:
            if re.match(pattern, name):
                if side != edge:
                    fail(f"pin {name} is on the {side} edge, not {edge}")
                elif middle and not middle_third[0] <= x <= middle_third[1]:
                    fail(f"pin {name} at {microns(x):.2f} um is outside the middle third of the {edge} edge")
                elif not middle and not channel_band[0] <= y <= channel_band[1]:
                    fail(f"pin {name} at {microns(y):.2f} um is outside the bank channel")
                break
    if unplaced:
        fail(f"{len(unplaced)} pins are not placed, such as {', '.join(unplaced[:5])}")
    for pattern, edge, _ in PIN_SIDES:
        if not any(re.match(pattern, bterm.getName()) for bterm in block.getBTerms()):
            fail(f"no pin matches {pattern}")
    report("pins checked against their edges")


def follow(net):
    """The scan data inputs that a net reaches, through buffers."""
    reached = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD":
            reached.append(inst)
        elif iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            output = [other for other in inst.getITerms() if other.isOutputSignal()]
            if output and output[0].getNet() is not None:
                reached.extend(follow(output[0].getNet()))
    return reached


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            output = [other for other in inst.getITerms() if other.isOutputSignal()]
            if output and output[0].getNet() is not None and reaches_port(output[0].getNet(), port):
                return True
    return False


def check_chains():
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") and inst.findITerm("SCE")]
    report(f"{len(flops)} scan flops")
    if not flops:
        fail("no scan flop found")
        return
    loose = [inst.getName() for inst in flops
             if inst.findITerm("SCE").getNet() is None or not reaches_scan_enable(inst.findITerm("SCE").getNet())]
    if loose:
        fail(f"{len(loose)} scan flops have their scan enable off scan_en, such as {', '.join(loose[:5])}")

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = f"scan_out[{chain}]"
        if scan_in is None or scan_in.getNet() is None or block.findBTerm(scan_out) is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        order = []
        while True:
            reached = follow(net)
            if not reached:
                break
            if len(reached) > 1:
                fail(f"chain {chain} forks after {len(order)} flops")
                break
            inst = reached[0]
            if inst.getName() in seen:
                fail(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            order.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        if not order:
            fail(f"chain {chain} holds no flop")
            continue
        last = order[-1]
        ends = last.findITerm("Q").getNet()
        if ends is None or not reaches_port(ends, scan_out):
            fail(f"chain {chain} does not end on {scan_out}")
        if FIRST_STAGES.search(last.getName()):
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        clocks = {inst.findITerm("CLK").getNet().getName() for inst in order if inst.findITerm("CLK").getNet()}
        report(f"chain {chain}: {len(order)} flops, {order[0].getName()} to {last.getName()}, "
               f"{len(clocks)} clock nets")
        lengths.append(len(order))
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {', '.join(missing[:5])}")
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 50:
        fail(f"chain lengths {lengths} differ by more than 2%")

    # Clock gates must open for shift, by a test enable that a test port drives
    gates = [inst for inst in block.getInsts() if re.search(r"lgcp", inst.getMaster().getName())]
    for gate in gates:
        test_enable = gate.findITerm("SCE")
        if test_enable is None or test_enable.getNet() is None or not reaches_test_port(test_enable.getNet()):
            fail(f"clock gate {gate.getName()} has no test enable from test_mode or scan_en")
    report(f"{len(gates)} clock gates")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def reaches_scan_enable(net):
    """True when a net is scan_en or a buffered copy of it."""
    for _ in range(64):
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not re.match(r"sg13g2_buf", driver.getMaster().getName()):
            return False
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return False
        net = inputs[0].getNet()
    return False


def reaches_test_port(net, depth=0):
    """True when a test port reaches the net through at most a few gates."""
    if any(bterm.getName() in ("test_mode", "scan_en") for bterm in net.getBTerms()):
        return True
    driver = driver_of(net)
    if driver is None or depth > 8:
        return False
    return any(iterm.getNet() is not None and reaches_test_port(iterm.getNet(), depth + 1)
               for iterm in driver.getITerms() if iterm.isInputSignal())


def check_layers(banks):
    low = setting("MIN_ROUTING_LAYER")
    high = setting("MAX_ROUTING_LAYER")
    report(f"signal routing {low} to {high}")
    if high != SIGNAL_LAYERS[1]:
        fail(f"MAX_ROUTING_LAYER is {high}, not {SIGNAL_LAYERS[1]}")
    if low not in ("Metal1", SIGNAL_LAYERS[0]):
        fail(f"MIN_ROUTING_LAYER is {low}, above {SIGNAL_LAYERS[0]}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"no supply net {name}")
            continue
        layers = set()
        straps = []
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layers.add(shape.getTechLayer().getName())
                if shape.getTechLayer().getName() == "Metal5":
                    straps.append(shape)
        report(f"{name} grid on {', '.join(sorted(layers))}")
        if layers != GRID_LAYERS:
            fail(f"the {name} grid is on {sorted(layers)}, not {sorted(GRID_LAYERS)}")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        if pin_layers != {SUPPLY_PIN_LAYER}:
            fail(f"the {name} pins are on {sorted(pin_layers)}, not {SUPPLY_PIN_LAYER}")

        # Metal5 straps must cross the whole row of each bank supply pin on this net
        for bank in banks:
            for iterm in bank.getITerms():
                if iterm.getNet() is None or iterm.getNet().getName() != name:
                    continue
                span = iterm.getBBox()
                across = [strap for strap in straps if strap.xMin() <= span.xMin() and strap.xMax() >= span.xMax()
                          and span.yMin() <= strap.yMin() and strap.yMax() <= span.yMax()]
                if len(across) < BANK_STRAPS:
                    fail(f"{len(across)} Metal5 straps cross the {iterm.getMTerm().getName()} pins of "
                         f"{bank.getName()}, fewer than {BANK_STRAPS}")


def main():
    global block, routing_layers, channel_band, row_origin, site_width, row_height
    path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_DATABASE")
    if not path or not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, no database to check ({path})")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"check_floorplan: FAIL, cannot read {path}")
    block = database.getChip().getBlock()
    routing_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    report(f"checking {path}")

    core = block.getCoreArea()
    die = block.getDieArea()
    rows = block.getRows()
    if not rows:
        sys.exit("check_floorplan: FAIL, the database has no rows")
    row_origin = rows[0].getOrigin()
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    check_outline(core, die)
    banks = find_banks(setting("BANK_MASTER"))
    channels = check_banks(banks, core)
    if channels:
        channel_band = (max(rect.yMin() for _, rect, _, _ in channels), min(rect.yMax() for _, rect, _, _ in channels))
    else:
        channel_band = (die.yMin(), die.yMax())
    check_keepouts(banks, core)
    check_utilization(core, banks, channels)
    check_bank_registers(channels)
    check_pins()
    check_chains()
    check_layers(banks)

    if failures:
        report(f"{len(failures)} failures")
        return 1
    if listed:
        report(f"pass, except the misses listed in signoff/pending: {', '.join(listed)}")
        return 0
    report("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
