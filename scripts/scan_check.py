#!/usr/bin/env python3
# Scan shift check
"""Flush every scan chain of the placed netlists in simulation, count the scan flops on each shift
edge, and hold every flop of a chain description to its place in the simulation."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import scan_description

PROJECT = Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build"

# Limit of the specification
EDGE_SHARE_LIMIT = 0.40

PARTITIONS = 4
PARTITION_CHAINS = 4
TOP_CHAINS = 4
BLOCK_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS

# Compared bits beyond the longest chain, and the fewest that may decide a chain's length
EXTRA_SHIFTS = 256
FEWEST_COMPARED = 128

# Shift edges of each chain at the end of the run over which every described flop is watched,
# and the wrong flops of a chain for which the check searches the place that they hold
WATCHED_EDGES = 64
SEARCHED_FLOPS = 5

CELL_MODELS = PROJECT / "tb" / "cells" / "kit_cell_models.sv"

# SRAMs are simulated as empty shells. No chain passes through one, and shift holds them disabled.
SRAMS = (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)

failures = []


def fail(message):
    failures.append(message)
    print(f"scan_check: FAIL, {message}", flush=True)


def report(message):
    print(f"scan_check: {message}", flush=True)


def database(build, level, stage):
    return build / level / "results" / "ihp-sg13g2" / level / "base" / f"{stage}.odb"


def threads():
    return os.environ.get("NUM_CORES", "4")


def run(step, command, log, timeout, env=None):
    """Run one tool with a time limit. A timeout, a crash or a non-zero status fails."""
    report(f"{step}: {' '.join(str(part) for part in command[:3])} ...")
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=PROJECT)
    except subprocess.TimeoutExpired:
        fail(f"{step} did not finish within {timeout} s (log {log})")
        return False
    except OSError as error:
        fail(f"{step} could not start: {error}")
        return False
    elapsed = time.monotonic() - started
    if result.returncode != 0:
        fail(f"{step} exited with status {result.returncode} after {elapsed:.0f} s (log {log})")
        for line in Path(log).read_text(errors="replace").splitlines()[-5:]:
            report(f"  {line}")
        return False
    report(f"{step}: done in {elapsed:.0f} s")
    return True


CHAIN_LINE = re.compile(r"chain (\d+) flops (\d+) inverted ([01]) end (\S+) through (\S*) first (.*)")
BROKEN_LINE = re.compile(r"broken (\d+) flops (\d+) (.*)")
TOTAL_LINE = re.compile(r"scan_flops (\d+) loose (\d+)")
LOOSE_LINE = re.compile(r"loose (.+)")
ORDER_FLOP = re.compile(r"flop (\d+) ([01]) (\S+)")
ORDER_BLOCK = re.compile(r"block (\d+) ([01]) (\S+) (\S+)")


def trace(level, odb, out):
    """Write a level's netlist and trace its chains in OpenROAD."""
    if not odb.is_file():
        fail(f"{level}: database {odb} is missing")
        return None
    netlist = out / f"{level}.v"
    chains_file = out / f"{level}.chains"
    order_file = out / f"{level}.order"
    for stale in (netlist, chains_file, order_file):
        if stale.exists():
            stale.unlink()
    env = dict(os.environ, SCAN_DATABASE=str(odb), SCAN_NETLIST=str(netlist),
               SCAN_TRACE=str(chains_file), SCAN_ORDER=str(order_file))
    command = ["openroad", "-threads", threads(), "-no_init", "-no_splash", "-exit",
               str(PROJECT / "tests" / "scan" / "trace_chains.tcl")]
    if not run(f"{level}: trace", command, out / f"{level}.trace.log", 600, env):
        return None
    if not netlist.is_file() or not chains_file.is_file() or not order_file.is_file():
        fail(f"{level}: the trace wrote no netlist, chain list or chain order")
        return None

    chains = {}
    total = None
    # Drop the database's escapes from names
    for line in chains_file.read_text().replace("\\", "").splitlines():
        if match := CHAIN_LINE.fullmatch(line):
            index, flops, inverted, end, through, _ = match.groups()
            chains[int(index)] = {
                "flops": int(flops),
                "inverted": int(inverted),
                "end": end,
                "through": [part.split(":") for part in through.split(",") if part],
            }
        elif match := BROKEN_LINE.fullmatch(line):
            fail(f"{level}: chain {match.group(1)} is broken after {match.group(2)} flops, "
                 f"{match.group(3)}")
        elif match := TOTAL_LINE.fullmatch(line):
            total = int(match.group(1))
            if int(match.group(2)):
                fail(f"{level}: {match.group(2)} scan flops are on no chain")
        elif match := LOOSE_LINE.fullmatch(line):
            report(f"{level}: on no chain: {match.group(1)}")
        else:
            fail(f"{level}: unparsed trace line: {line}")
    if total is None:
        fail(f"{level}: the chain list has no scan flop count")

    # Each chain's flops and blocks in shift order
    order = {}
    for line in order_file.read_text().replace("\\", "").splitlines():
        if match := ORDER_FLOP.fullmatch(line):
            index, parity, name = match.groups()
            order.setdefault(int(index), []).append(("flop", name, int(parity)))
        elif match := ORDER_BLOCK.fullmatch(line):
            index, parity, instance, pin = match.groups()
            order.setdefault(int(index), []).append(("block", instance, pin, int(parity)))
        else:
            fail(f"{level}: unparsed chain order line: {line}")
    for index, chain in chains.items():
        steps = order.get(index, [])
        if sum(step[0] == "flop" for step in steps) != chain["flops"]:
            fail(f"{level}: chain {index} has {chain['flops']} flops, its order lists "
                 f"{sum(step[0] == 'flop' for step in steps)}")
        chain["order"] = steps
    return {"netlist": netlist, "chains": chains, "scan_flops": total}


def read_description(path):
    """Read a chain description as scripts/scan_chains.py writes it."""
    description = scan_description.read(path, fail)
    if description is not None:
        report(f"chain description {path}: "
               + ", ".join(f"{len(chains)} {level} chains" for level, chains in description["levels"].items()))
    return description


def traced_flops(level, index, partition):
    """A traced chain's flops in shift order, with those of each partition chain it passes."""
    flops = []
    passed = 0
    for step in level["chains"][index]["order"]:
        if step[0] == "flop":
            _, name, parity = step
            flops.append((name, parity ^ passed))
            continue
        _, instance, pin, parity = step
        inner = partition["chains"].get(int(pin[len("scan_in["):-1]))
        if inner is None:
            return None
        flops += [(f"{instance}/{name}", parity ^ passed ^ inner_parity)
                  for _, name, inner_parity in inner["order"]]
        passed ^= inner["inverted"]
    return flops


def compare_description(label, described, traced, clocks, partition=None):
    """Hold each described chain to the chain traced on the database, flop by flop."""
    if sorted(described) != sorted(traced["chains"]):
        fail(f"{label}: chains {sorted(described)} are described, {sorted(traced['chains'])} traced")
    for index in sorted(set(described) & set(traced["chains"])):
        chain = described[index]
        flops = traced_flops(traced, index, partition)
        if flops is None:
            fail(f"{label}: chain {index} passes a partition chain that was not traced")
            continue
        inverted = traced["chains"][index]["inverted"]
        for step in traced["chains"][index]["order"]:
            if step[0] == "block":
                inverted ^= partition["chains"][int(step[2][len("scan_in["):-1])]["inverted"]
        ends = (f"scan_in[{index}]", traced["chains"][index]["end"], clocks[index], inverted)
        if (chain["scan_in"], chain["scan_out"], chain["clock"], chain["inverted"]) != ends:
            fail(f"{label}: chain {index} is described from {chain['scan_in']} to {chain['scan_out']} on "
                 f"{chain['clock']}, inverted {chain['inverted']}; traced from {ends[0]} to {ends[1]} on "
                 f"{ends[2]}, inverted {ends[3]}")
        if len(chain["flops"]) != len(flops):
            fail(f"{label}: chain {index} is described with {len(chain['flops'])} flops, traced with {len(flops)}")
        differ = [position for position in range(min(len(flops), len(chain["flops"])))
                  if chain["flops"][position] != flops[position]]
        if differ:
            first = differ[0]
            fail(f"{label}: chain {index} differs from the database at {len(differ)} positions, first at "
                 f"{first}: described {chain['flops'][first][0]}, traced {flops[first][0]}")
    report(f"{label}: the description and the database's chains compared flop by flop")


def instance_names(paths):
    """The instances of netlists written as OpenROAD writes them, with their cells, per module."""
    names = {}
    module = None
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for path in paths:
        for line in path.read_text().splitlines():
            if line.startswith("module "):
                module = names.setdefault(line.split()[1], {})
            elif module is not None and (match := statement.match(line)):
                module[match.group(2).lstrip("\\")] = match.group(1)
    return names


def watch_list(label, chains, names, out):
    """Write the testbench's include that reads the output of every described flop. Returns
    each watched flop's chain and position, in the order of the bits."""
    folder = out / f"observe_{label}"
    folder.mkdir(parents=True, exist_ok=True)
    watched = []
    assigns = []
    missing = []
    for index, chain in sorted(chains.items()):
        for position, (name, _) in enumerate(chain["flops"]):
            parts = name.split("/")
            if name not in names:
                missing.append(name)
                continue
            reference = ".".join(parts[:-1] + [f"\\{parts[-1]} "])
            assigns.append(f"  assign observed[{len(watched)}] = dut.{reference}.Q;")
            watched.append((index, position))
    if missing:
        fail(f"{label}: {len(missing)} described flops are not in the simulated netlist, such as {missing[0]}")
    if not watched:
        fail(f"{label}: no described flop to watch")
        return None
    # Verilator writes at most 8,192 bits in one call, so the testbench writes words of 4,096
    words = (len(watched) + 4095) // 4096
    lines = ["  // Generated by scripts/scan_check.py from the chain description",
             f"  localparam int OBSERVED_WORDS = {words};",
             f"  logic [{4096 * words - 1}:0] observed;"]
    if 4096 * words > len(watched):
        lines.append(f"  assign observed[{4096 * words - 1}:{len(watched)}] = '0;")
    lines += assigns
    (folder / "scan_observe.svh").write_text("\n".join(lines) + "\n")
    return {"folder": folder, "watched": watched}


def cell_models(out):
    """Write the kit's cells as Verilog from Liberty, and the SRAMs as empty shells."""
    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = out / "cells.v"
    shells = out / "srams.v"
    liberty = library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_liberty = [library / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    for path in [liberty, CELL_MODELS] + sram_liberty:
        if not path.is_file():
            fail(f"{path} is missing")
            return None

    # Leave out the cells that have their own models
    own = re.findall(r"^module\s+(\w+)", CELL_MODELS.read_text(), re.MULTILINE)
    script = (
        f"read_liberty -ignore_miss_func {liberty}; "
        f"delete {' '.join(own)}; "
        f"write_verilog -noattr {cells}; design -reset; "
        f"read_liberty -lib {' '.join(str(path) for path in sram_liberty)}; "
        f"write_verilog -blackboxes -noattr {shells}"
    )
    if not run("cell models", ["yosys", "-q", "-p", script], out / "cells.log", 300):
        return None
    text = cells.read_text() if cells.is_file() else ""
    for name in ("sg13g2_sdfrbpq_1", "sg13g2_buf_1", "sg13g2_tiehi"):
        if f"module {name}(" not in text:
            fail(f"cell models lack {name}")
            return None
    return [cells, shells, CELL_MODELS]


def simulate(level, top, sources, shifts, out, sim_timeout, watch=None, window=0):
    """Build the shift testbench with Verilator and run it. With a watch list, the testbench
    also logs every watched flop in the last cycles of the window."""
    objects = out / f"obj_{level}"
    log = out / f"{level}.shift"
    observed_log = out / f"{level}.observed"
    for stale in (log, observed_log):
        if stale.exists():
            stale.unlink()
    testbench = PROJECT / "tests" / "scan" / f"{top}.sv"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", threads(), "-CFLAGS", "-O0", "--top-module", top, "-Mdir", str(objects)]
    if watch:
        command += ["+define+SCAN_OBSERVE", f"-I{watch['folder']}"]
    command += [str(path) for path in sources] + [str(testbench)]
    if not run(f"{level}: build", command, out / f"{level}.build.log", 1800 if watch else 900):
        return None
    command = [str(objects / f"V{top}"), f"+shifts={shifts}", f"+log={log}"]
    if watch:
        command += [f"+observe={observed_log}", f"+window={window}"]
    if not run(f"{level}: shift", command, out / f"{level}.sim.log", sim_timeout):
        return None
    if not log.is_file():
        fail(f"{level}: the simulation wrote no log")
        return None

    cycles = []
    for line in log.read_text().splitlines():
        fields = line.split()
        try:
            cycles.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
        except (IndexError, ValueError):
            fail(f"{level}: unparsed simulation line: {line}")
            return None
    if not watch:
        return cycles, None

    # Values of the watched flops, bit k for the k-th of the watch list
    if not observed_log.is_file():
        fail(f"{level}: the simulation wrote no values of the watched flops")
        return None
    snapshots = []
    for line in observed_log.read_text().splitlines():
        fields = line.split()
        try:
            snapshots.append((int(fields[0]), int("".join(fields[1:]), 16)))
        except (IndexError, ValueError):
            fail(f"{level}: unparsed line of watched flops: {line[:80]}")
            return None
    if len(snapshots) != window:
        fail(f"{level}: {len(snapshots)} cycles of watched flops logged, expected {window}")
        return None
    return cycles, snapshots


def measure(level, chain, phase, expected, inverted, cycles):
    """Find the delay at which the chain's output repeats its input, and check that the
    output changes only after the chain's own shift edge."""
    inputs = []
    outputs = []
    for position, (cycle_phase, scan_in, _) in enumerate(cycles[:-1]):
        if cycle_phase == phase:
            inputs.append("01"[(scan_in >> chain & 1) ^ inverted])
            outputs.append("01"[cycles[position + 1][2] >> chain & 1])
    sent = "".join(inputs)
    seen = "".join(outputs)

    # Output after edge n holds the input of edge n - length + 1
    delays = [length for length in range(1, len(seen) - FEWEST_COMPARED + 2)
              if seen[length - 1:] == sent[:len(seen) - length + 1]]

    stray = 0
    for before, after in zip(cycles, cycles[1:]):
        if before[0] != phase and (before[2] ^ after[2]) >> chain & 1:
            stray += 1
    if stray:
        fail(f"{level}: scan_out[{chain}] changed {stray} times after an edge of another phase")

    if not delays:
        fail(f"{level}: chain {chain} never returned its pattern, traced {expected} flops")
    elif delays != [expected]:
        found = " or ".join(str(delay) for delay in delays)
        fail(f"{level}: chain {chain} returned its pattern after {found} edges, traced {expected} flops")
    return delays


def check_watched(label, chains, phases, watch, cycles, snapshots):
    """Hold every watched flop, over the cycles logged, to the bits that its described place
    must hold: after edge n of its phase, the flop at position p holds the bit that entered at
    edge n - p, inverted where the description says so."""
    if chains is None or watch is None or snapshots is None:
        return None
    bits = {}
    for bit, (index, position) in enumerate(watch["watched"]):
        bits.setdefault(index, []).append((position, bit))
    width = len(watch["watched"])
    values = [format(value, f"0{width}b")[::-1] for _, value in snapshots]

    rows = []
    for index, chain in sorted(chains.items()):
        phase = phases[index]

        # Bits entered at each edge of the phase, and the edges before each cycle
        entered = []
        edges = []
        for cycle_phase, scan_in, _ in cycles:
            edges.append(len(entered))
            if cycle_phase == phase:
                entered.append(scan_in >> index & 1)

        def expected(position, parity):
            values = []
            for cycle, _ in snapshots:
                edge = edges[cycle] - 1 - position
                values.append(entered[edge] ^ parity if edge >= 0 else None)
            return values

        wrong = []
        for position, bit in bits.get(index, []):
            seen = [int(value[bit]) for value in values]
            if seen != expected(position, chain["flops"][position][1]):
                wrong.append((position, seen))
        for position, seen in wrong[:SEARCHED_FLOPS]:
            name = chain["flops"][position][0]
            found = [f"{place}{' inverted' if parity else ''}" for place in range(len(entered))
                     for parity in (0, 1) if seen == expected(place, parity)]
            fail(f"{label}: chain {index} flop {name}, described at position {position}, holds the bits "
                 f"of position {' or '.join(found) if found else 'none'}")
        if len(wrong) > SEARCHED_FLOPS:
            fail(f"{label}: chain {index} has {len(wrong) - SEARCHED_FLOPS} more flops away from their "
                 f"described positions")
        watched = len(bits.get(index, []))
        in_place = watched - len(wrong)
        rows.append([index, len(chain["flops"]), watched, in_place,
                     "pass" if not wrong and watched == len(chain["flops"]) else "FAIL"])
    report(f"{label}: described flops watched over the last {len(snapshots)} cycles\n"
           + table(rows, ["chain", "described", "watched", "in place", "result"]))
    return rows


def described_length(label, described, index, delays):
    """Hold a chain's described length to the delay measured at its scan output."""
    if described is None or index not in described:
        return "-"
    length = described[index]["length"]
    if delays != [length]:
        found = " or ".join(str(delay) for delay in delays) or "no"
        fail(f"{label}: chain {index} is described with {length} flops, its scan_out repeats scan_in "
             f"after {found} edges")
    return length


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths))
             for row in [header] + rows]
    return "\n".join(lines)


def check_partition(partition, out, sim_timeout, cell_files, described, names):
    chains = partition["chains"]
    if sorted(chains) != list(range(PARTITION_CHAINS)):
        fail(f"partition: chains {sorted(chains)} traced, expected 0 to {PARTITION_CHAINS - 1}")
        return
    for index, chain in chains.items():
        if chain["end"] != f"scan_out[{index}]" or chain["through"]:
            fail(f"partition: chain {index} ends at {chain['end']}")

    # The description against the database, and the flops to watch
    watch = None
    if described is not None:
        compare_description("partition", described, partition, {index: "clk" for index in chains})
        if described:
            watch = watch_list("partition", described, names, out)

    shifts = max(chain["flops"] for chain in chains.values()) + EXTRA_SHIFTS
    window = WATCHED_EDGES
    result = simulate("partition", "scan_shift_partition_tb", cell_files + [partition["netlist"]],
                      shifts, out, sim_timeout, watch, window)
    if result is None:
        return
    cycles, snapshots = result
    if len(cycles) != shifts:
        fail(f"partition: {len(cycles)} cycles logged, expected {shifts}")
        return

    rows = []
    for index, chain in sorted(chains.items()):
        delays = measure("partition", index, 0, chain["flops"], chain["inverted"], cycles)
        length = described_length("partition", described, index, delays)
        rows.append([index, "clk", chain["flops"], length, ",".join(map(str, delays)) or "none",
                     "pass" if delays == [chain["flops"]] and length in ("-", delays[0]) else "FAIL"])
    report("partition chains\n" + table(rows, ["chain", "clock", "traced", "described", "measured", "result"]))
    if watch:
        check_watched("partition", described, {index: 0 for index in described}, watch, cycles, snapshots)


def check_block(partition, top, out, sim_timeout, cell_files, described, names):
    chains = top["chains"]
    if sorted(chains) != list(range(BLOCK_CHAINS)):
        fail(f"block: chains {sorted(chains)} traced, expected 0 to {BLOCK_CHAINS - 1}")
        return

    # Join each top chain with the partition chain that it passes through
    expected = {}
    for index, chain in sorted(chains.items()):
        partition_chains = PARTITIONS * PARTITION_CHAINS
        phase = index // PARTITION_CHAINS if index < partition_chains else index - partition_chains
        if index < partition_chains:
            wanted = [[f"u_part{phase}", f"scan_in[{index % PARTITION_CHAINS}]"]]
        else:
            wanted = []
        if chain["through"] != wanted or chain["end"] != f"scan_out[{index}]":
            fail(f"block: chain {index} runs through {chain['through']} to {chain['end']}")
            continue
        flops = chain["flops"]
        inverted = chain["inverted"]
        for _, pin in chain["through"]:
            inner = partition["chains"].get(int(pin[len("scan_in["):-1]))
            if inner is None:
                fail(f"block: chain {index} enters partition pin {pin}, which has no chain")
                break
            flops += inner["flops"]
            inverted ^= inner["inverted"]
        expected[index] = (phase, flops, inverted)
    if len(expected) != BLOCK_CHAINS:
        return

    # The description against the database, and the flops to watch on the phase it gives
    watch = None
    phases = {}
    if described is not None:
        clocks = {index: f"shift_clk{phase}" for index, (phase, _, _) in expected.items()}
        compare_description("block", described, top, clocks, partition)
        for index, chain in described.items():
            match = re.fullmatch(r"shift_clk([0-3])", chain["clock"])
            if match is None:
                fail(f"block: chain {index} is described on {chain['clock']}, which is no shift phase")
            else:
                phases[index] = int(match.group(1))
        if described and len(phases) == len(described):
            watch = watch_list("block", described, names, out)

    shifts = max(flops for _, flops, _ in expected.values()) + EXTRA_SHIFTS
    window = 4 * WATCHED_EDGES
    sources = cell_files + [partition["netlist"], top["netlist"]]
    result = simulate("block", "scan_shift_block_tb", sources, shifts, out, sim_timeout, watch, window)
    if result is None:
        return
    cycles, snapshots = result
    if len(cycles) != 4 * shifts:
        fail(f"block: {len(cycles)} cycles logged, expected {4 * shifts}")
        return
    phase_sequence = [phase for phase, _, _ in cycles]
    if any(after != (before + 1) % 4 for before, after in zip(phase_sequence, phase_sequence[1:])):
        fail("block: scan_phase does not count through the four phases")

    rows = []
    edge_flops = [0] * 4
    for index, (phase, flops, inverted) in sorted(expected.items()):
        delays = measure("block", index, phase, flops, inverted, cycles)
        length = described_length("block", described, index, delays)
        rows.append([index, f"shift_clk{phase}", flops, length, ",".join(map(str, delays)) or "none",
                     "pass" if delays == [flops] and length in ("-", delays[0]) else "FAIL"])
        edge_flops[phase] += flops
    report("block chains\n" + table(rows, ["chain", "clock", "traced", "described", "measured", "result"]))
    if watch:
        check_watched("block", described, phases, watch, cycles, snapshots)

    # Every scan flop of the block is on one chain, so the chains' lengths count the edges
    total = sum(edge_flops)
    if partition["scan_flops"] is None or top["scan_flops"] is None:
        return
    scan_flops = PARTITIONS * partition["scan_flops"] + top["scan_flops"]
    if total != scan_flops:
        fail(f"block: chains hold {total} flops, the netlists {scan_flops} scan flops")
    rows = []
    for phase, count in enumerate(edge_flops):
        share = count / scan_flops
        rows.append([f"shift_clk{phase}", count, f"{100 * share:.1f}%",
                     "pass" if share <= EDGE_SHARE_LIMIT else "FAIL"])
        if share > EDGE_SHARE_LIMIT:
            fail(f"block: shift_clk{phase} clocks {100 * share:.1f}% of the scan flops, "
                 f"above {100 * EDGE_SHARE_LIMIT:.0f}%")
    report(f"scan flops on each shift edge, {scan_flops} in the block\n"
           + table(rows, ["edge", "flops", "share", "result"]))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("partition", "block", "all"), default="all")
    parser.add_argument("--build", type=Path, default=BUILD, help="build folder that holds both levels")
    parser.add_argument("--stage", default="3_place", help="database stage, such as 6_final")
    parser.add_argument("--partition-db", type=Path)
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--partition-netlist", type=Path,
                        help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--top-netlist", type=Path,
                        help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--chains", type=Path,
                        help="chain description to check; its netlists are simulated unless others are given")
    parser.add_argument("--out", type=Path, default=BUILD / "scan-check")
    parser.add_argument("--sim-timeout", type=float, default=300)
    arguments = parser.parse_args()

    started = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    build = arguments.build.resolve()
    partition_db = arguments.partition_db or database(build, "lfc_partition", arguments.stage)
    top_db = arguments.top_db or database(build, "lfc_top", arguments.stage)

    # Chain description, whose own netlists are simulated unless others are named
    description = None
    replacements = {"lfc_partition": arguments.partition_netlist, "lfc_top": arguments.top_netlist}
    if arguments.chains is None:
        report("no chain description given, so no flop is checked in its place")
    else:
        description = read_description(arguments.chains.resolve())
    if description is not None:
        for level in replacements:
            if replacements[level] is not None or level not in description["netlists"]:
                continue
            netlist, digest = description["netlists"][level]
            if not netlist.is_file():
                fail(f"the described {level} netlist {netlist} is missing")
            elif sha256(netlist) != digest:
                fail(f"the described {level} netlist {netlist} has changed since the description was written")
            replacements[level] = netlist

    # Chains of each level, traced on its database
    partition = trace("lfc_partition", partition_db.resolve(), out)
    top = None
    if arguments.level != "partition":
        top = trace("lfc_top", top_db.resolve(), out)

    # Netlists given in place of the written ones
    for level, replacement, name in ((partition, replacements["lfc_partition"], "partition"),
                                     (top, replacements["lfc_top"], "top")):
        if replacement is None or level is None:
            continue
        if not replacement.is_file():
            fail(f"{name} netlist {replacement} is missing")
            level["netlist"] = None
        else:
            report(f"simulating {replacement} as the {name} netlist")
            level["netlist"] = replacement.resolve()

    # Instances of the simulated netlists, by the names that the description gives them
    partition_names = None
    block_names = None
    if description is not None and partition and partition["netlist"]:
        modules = instance_names([partition["netlist"]] + ([top["netlist"]] if top and top["netlist"] else []))
        partition_names = set(modules.get("lfc_partition", {}))
        top_instances = modules.get("lfc_top", {})
        block_names = set(top_instances)
        for instance, cell in top_instances.items():
            if cell == "lfc_partition":
                block_names |= {f"{instance}/{name}" for name in partition_names}
        if arguments.level == "partition":
            report("the description's block chains are not checked at --level partition")

    cell_files = cell_models(out)
    if partition and cell_files and partition["netlist"]:
        for index, chain in sorted(partition["chains"].items()):
            report(f"partition chain {index}: {chain['flops']} flops")
        levels = description["levels"] if description else {}
        if arguments.level in ("partition", "all"):
            check_partition(partition, out, arguments.sim_timeout, cell_files,
                            levels.get("lfc_partition", {}) if description else None, partition_names)
        if top and top["netlist"] and arguments.level in ("block", "all"):
            check_block(partition, top, out, arguments.sim_timeout, cell_files,
                        levels.get("lfc_top", {}) if description else None, block_names)

    elapsed = time.monotonic() - started
    if failures:
        report(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''} in {elapsed:.0f} s")
        return 1
    report(f"PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
