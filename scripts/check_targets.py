#!/usr/bin/env python3
# Floorplan and size targets
"""Measure the targets that sign-off does not, on one stage of the partition and top databases."""

import argparse
import math
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build"
LEVELS = ("lfc_partition", "lfc_top")

# Targets of the specification
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
CHANNEL_UM = 40.0
STRIP_ASPECT = 12.0
PARTITION_ASPECT = 3.0
ASPECT_TOLERANCE = 0.10
UTILIZATION_LIMIT = f"{UTILIZATION:.0%} within 0.5 point"
HOLD_SHARE = 0.10
LATENCY_CYCLES = 10

PARTITIONS = 4
BANKS = 4
CHANNEL_PAIRS = (("u_part0", "u_part1"), ("u_part2", "u_part3"))

# Physical-only cells, left out of the cell area: fill and decap (LEF class CORE SPACER),
# antenna diodes, well taps and end caps
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

# repair_timing names each hold buffer hold<N>. Registers such as hold_last never match.
HOLD_BUFFER = re.compile(r"(^|[./])hold\d+$")

# The bench's figure for the port-to-lane latency
LATENCY_FIGURE = re.compile(r"^FIGURE lane_latency_cycles (\S+)\s*$")

TOOL_TIMEOUT = 100

failures = []


def fail(message):
    failures.append(message)
    print(f"check_targets: FAIL, {message}", flush=True)


def report(message):
    print(f"check_targets: {message}", flush=True)


def measure(path, out):
    """Dump one database's outline, macros and cell areas as JSON, inside OpenROAD's Python."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"no block in {path}")
    block = database.getChip().getBlock()

    def box(rect):
        return [block.dbuToMicrons(value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    def area(master):
        return block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())

    rows = block.getRows()
    if not rows:
        raise SystemExit(f"no rows in {path}")
    site = rows[0].getSite()

    # Sum the cells by kind
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_count = 0
    excluded = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "status": inst.getPlacementStatus(), "orient": inst.getOrient(),
                           "box": box(inst.getBBox())})
        elif kind.startswith(PHYSICAL_ONLY):
            entry = excluded.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += area(master)
        elif kind.startswith("CORE"):
            cell_area += area(master)
            cell_count += 1
            if HOLD_BUFFER.search(inst.getName()):
                hold_area += area(master)
                hold_count += 1
        else:
            excluded.setdefault(kind, [0, 0.0])[0] += 1

    figures = {
        "block": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "site": [block.dbuToMicrons(site.getWidth()), block.dbuToMicrons(site.getHeight())],
        "cell_area": cell_area,
        "cell_count": cell_count,
        "hold_area": hold_area,
        "hold_count": hold_count,
        "excluded": excluded,
        "macros": macros,
    }
    Path(out).write_text(json.dumps(figures, indent=1))


def run_measure(level, path, out):
    """Start the measurement of one level in OpenROAD, and return the process."""
    if not path.is_file():
        fail(f"{level}: database {path} is missing")
        return None
    result = out / f"{level}.json"
    if result.exists():
        result.unlink()
    log = open(out / f"{level}.log", "w")
    command = [os.environ.get("OPENROAD", "openroad"), "-threads", "1", "-no_splash", "-python", "-exit",
               str(Path(__file__).resolve()), "--measure", str(path), "--out", str(result)]
    report(f"{level}: reading {path}")
    try:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT)
    except OSError as error:
        fail(f"{level}: OpenROAD could not start: {error}")
        return None
    return process, log, result


def finish_measure(level, started, deadline):
    process, log, result = started
    try:
        status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        fail(f"{level}: OpenROAD did not finish within {TOOL_TIMEOUT} s (log {log.name})")
        return None
    finally:
        log.close()
    if status != 0:
        ending = f"was stopped by signal {-status}" if status < 0 else f"exited with status {status}"
        fail(f"{level}: OpenROAD {ending} (log {log.name})")
        for line in Path(log.name).read_text(errors="replace").splitlines()[-5:]:
            report(f"  {line}")
        return None
    try:
        figures = json.loads(result.read_text())
    except (OSError, ValueError) as error:
        fail(f"{level}: no figures read from {result}: {error}")
        return None
    if figures.get("block") != level:
        fail(f"{level}: the database holds {figures.get('block')}, not {level}")
        return None
    report(f"{level}: {figures['cell_count']} cells, {figures['cell_area']:.0f} um2, "
           f"die {width(figures['die']):.2f} x {height(figures['die']):.2f} um")
    return figures


def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def percent(value):
    return f"{100 * value:.1f}%"


def outline_for(figures, bank_area):
    """The outline on the kit's rows and sites, nearest 3:1, at which the cells fill 54%."""
    die = figures["die"]
    core = figures["core"]
    site_width, row_height = figures["site"]
    margin_x = width(die) - width(core)
    margin_y = height(die) - height(core)
    needed = figures["cell_area"] / UTILIZATION + bank_area
    best = None
    rows = round(math.sqrt(needed / PARTITION_ASPECT) / row_height)
    for rows in range(rows - 5, rows + 6):
        core_height = rows * row_height
        sites = round(needed / core_height / site_width)
        core_width = sites * site_width
        die_size = (core_width + margin_x, core_height + margin_y)
        error = abs(die_size[0] / die_size[1] - PARTITION_ASPECT)
        if best is None or error < best[0]:
            best = (error, {"rows": rows, "sites": sites, "core": (core_width, core_height), "die": die_size,
                            "utilization": figures["cell_area"] / (core_width * core_height - bank_area)})
    return best[1]


def check_utilization(partition, rows):
    core = partition["core"]
    banks = [macro for macro in partition["macros"] if re.match(r"u_bank\d", macro["name"])]
    if len(banks) != BANKS:
        fail(f"partition: {len(banks)} u_bank macros found, not {BANKS}")
        rows.append(["partition utilization", UTILIZATION_LIMIT, "not measured", "FAIL"])
        return

    # Count only the part of each bank inside the core
    bank_area = sum(overlap(bank["box"], core) for bank in banks)
    free = width(core) * height(core) - bank_area
    utilization = partition["cell_area"] / free
    verdict = "pass" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    if verdict != "pass":
        fail(f"partition utilization {percent(utilization)} is not within half a point of {UTILIZATION:.0%}")
    rows.append(["partition utilization", UTILIZATION_LIMIT, percent(utilization), verdict])
    report(f"partition: {partition['cell_area']:.0f} um2 of cells over {free:.0f} um2 of core less "
           f"{bank_area:.0f} um2 of banks")
    left_out = ", ".join(f"{count} {kind} ({area:.0f} um2)"
                         for kind, (count, area) in sorted(partition["excluded"].items()))
    report(f"partition: left out of the cell area: {left_out or 'none'}")

    outline = outline_for(partition, bank_area)
    report(f"partition: outline for {UTILIZATION:.0%} with these cells: die {outline['die'][0]:.2f} x "
           f"{outline['die'][1]:.2f} um, core {outline['core'][0]:.2f} x {outline['core'][1]:.2f} um "
           f"({outline['rows']} rows of {outline['sites']} sites), {percent(outline['utilization'])}")
    bank_heights = sorted(height(bank["box"]) for bank in banks)
    if outline["core"][1] < bank_heights[-1] + bank_heights[-2]:
        report("partition: note, that outline is lower than a stacked pair of banks")


def check_channels(top, rows):
    instances = {macro["name"]: macro for macro in top["macros"]}
    for west, east in CHANNEL_PAIRS:
        target = f"channel {west}/{east}"
        limit = f"{CHANNEL_UM:.0f} um or less"
        missing = [name for name in (west, east)
                   if name not in instances or instances[name]["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if missing:
            fail(f"top: {', '.join(missing)} is not a placed instance")
            rows.append([target, limit, "not measured", "FAIL"])
            continue
        west_box = instances[west]["box"]
        east_box = instances[east]["box"]
        gap = east_box[0] - west_box[2]
        verdict = "pass"
        if min(west_box[3], east_box[3]) <= max(west_box[1], east_box[1]):
            fail(f"top: {west} and {east} do not face each other across a channel")
            verdict = "FAIL"
        elif gap < 0:
            fail(f"top: {east} starts {-gap:.2f} um west of the east edge of {west}")
            verdict = "FAIL"
        elif gap > CHANNEL_UM:
            fail(f"top: the channel between {west} and {east} is {gap:.2f} um")
            verdict = "FAIL"
        rows.append([target, limit, f"{gap:.2f} um", verdict])


def check_aspect(name, figures, planned, rows):
    ratio = width(figures["die"]) / height(figures["die"])
    low = planned * (1 - ASPECT_TOLERANCE)
    high = planned * (1 + ASPECT_TOLERANCE)
    verdict = "pass" if low <= ratio <= high else "FAIL"
    if verdict != "pass":
        fail(f"{name} aspect {ratio:.2f}:1 is outside {low:.2f} to {high:.2f}")
    rows.append([f"{name} aspect", f"{planned:.0f}:1 within {ASPECT_TOLERANCE:.0%}", f"{ratio:.2f}:1", verdict])


def check_hold(name, hold_area, cell_area, hold_count, rows):
    share = hold_area / cell_area if cell_area else 1.0
    verdict = "pass" if share < HOLD_SHARE else "FAIL"
    if verdict != "pass":
        fail(f"{name}: hold buffers take {percent(share)} of the cell area")
    rows.append([f"hold buffers, {name}", f"under {HOLD_SHARE:.0%}",
                 f"{percent(share)} ({hold_count} cells, {hold_area:.0f} um2)", verdict])


def check_latency(bench_log, rows):
    target = "port-to-lane latency"
    limit = f"{LATENCY_CYCLES} cycles or less"
    if bench_log is None:
        fail("no bench log given, so the latency is not measured")
        rows.append([target, limit, "not measured", "FAIL"])
        return
    if not bench_log.is_file():
        fail(f"bench log {bench_log} is missing")
        rows.append([target, limit, "not measured", "FAIL"])
        return
    values = []
    passed = False
    failed = False
    for line in bench_log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("BENCH FAIL") or "%Error" in line:
            fail(f"bench log {bench_log} reports {line.strip()}")
            failed = True
        if match := LATENCY_FIGURE.match(line):
            try:
                values.append(float(match.group(1)))
            except ValueError:
                fail(f"unparsed latency figure: {line.strip()}")
                failed = True

    # A figure counts only from a bench run that passed
    if not passed:
        fail(f"bench log {bench_log} has no BENCH PASS line")
        failed = True
    if not values:
        fail(f"bench log {bench_log} has no FIGURE lane_latency_cycles line")
        rows.append([target, limit, "not measured", "FAIL"])
        return
    latency = max(values)
    if latency > LATENCY_CYCLES:
        fail(f"port-to-lane latency of {latency:g} cycles")
        failed = True
    rows.append([target, limit, f"{latency:g} cycles", "FAIL" if failed else "pass"])


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip()
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="database stage, such as 3_place or 5_1_grt")
    parser.add_argument("--partition-db", type=Path)
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--bench-log", type=Path, help="bench log with the FIGURE lane_latency_cycles line")
    parser.add_argument("--out", type=Path, default=BUILD / "targets")
    parser.add_argument("--measure", type=Path, help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    # Inside OpenROAD, dump one database and stop
    if arguments.measure:
        measure(arguments.measure, arguments.out)
        return 0

    began = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    paths = {
        "lfc_partition": arguments.partition_db,
        "lfc_top": arguments.top_db,
    }
    for level in LEVELS:
        if paths[level] is None:
            paths[level] = BUILD / level / "results" / "ihp-sg13g2" / level / "base" / f"{arguments.stage}.odb"

    # Read both levels side by side
    started = {level: run_measure(level, paths[level].resolve(), out) for level in LEVELS}
    deadline = time.monotonic() + TOOL_TIMEOUT
    figures = {level: finish_measure(level, started[level], deadline) if started[level] else None
               for level in LEVELS}
    partition = figures["lfc_partition"]
    top = figures["lfc_top"]

    rows = []
    if partition:
        check_utilization(partition, rows)
    else:
        rows.append(["partition utilization", UTILIZATION_LIMIT, "not measured", "FAIL"])

    if top:
        check_channels(top, rows)
        check_aspect("strip", top, STRIP_ASPECT, rows)
    else:
        for west, east in CHANNEL_PAIRS:
            rows.append([f"channel {west}/{east}", f"{CHANNEL_UM:.0f} um or less", "not measured", "FAIL"])
        rows.append(["strip aspect", f"{STRIP_ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}", "not measured", "FAIL"])

    if partition:
        check_aspect("partition", partition, PARTITION_ASPECT, rows)
    else:
        rows.append(["partition aspect", f"{PARTITION_ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}",
                     "not measured", "FAIL"])

    # Hold buffers of each level, then of the top with its four partitions
    block = None
    if partition and top:
        block = {key: top[key] + PARTITIONS * partition[key] for key in ("hold_area", "cell_area", "hold_count")}
    for name, level in (("partition", partition), ("top", top), ("block", block)):
        if level:
            check_hold(name, level["hold_area"], level["cell_area"], level["hold_count"], rows)
        else:
            rows.append([f"hold buffers, {name}", f"under {HOLD_SHARE:.0%}", "not measured", "FAIL"])

    check_latency(arguments.bench_log, rows)

    # Note a top built on another partition outline
    if partition and top:
        size = (round(width(partition["die"]), 2), round(height(partition["die"]), 2))
        for macro in top["macros"]:
            if re.fullmatch(r"u_part\d", macro["name"]):
                placed = (round(width(macro["box"]), 2), round(height(macro["box"]), 2))
                if placed != size:
                    report(f"note, {macro['name']} is {placed[0]} x {placed[1]} um in the top, "
                           f"the partition database {size[0]} x {size[1]} um")

    summary = table(rows, ["target", "limit", "measured", "verdict"])
    print(summary, flush=True)
    (out / "targets.txt").write_text(
        f"partition {paths['lfc_partition']}\ntop {paths['lfc_top']}\n"
        f"bench log {arguments.bench_log}\n\n{summary}\n")

    elapsed = time.monotonic() - began
    if failures:
        report(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''} in {elapsed:.0f} s")
        return 1
    report(f"PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
