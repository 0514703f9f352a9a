#!/usr/bin/env python3
# Scan shift check
"""Flush every scan chain of the placed netlists in simulation and count the scan flops on each shift edge."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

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


def database(level, stage):
    return BUILD / level / "results" / "ihp-sg13g2" / level / "base" / f"{stage}.odb"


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


def trace(level, odb, out):
    """Write a level's netlist and trace its chains in OpenROAD."""
    if not odb.is_file():
        fail(f"{level}: database {odb} is missing")
        return None
    netlist = out / f"{level}.v"
    chains_file = out / f"{level}.chains"
    for stale in (netlist, chains_file):
        if stale.exists():
            stale.unlink()
    env = dict(os.environ, SCAN_DATABASE=str(odb), SCAN_NETLIST=str(netlist),
               SCAN_TRACE=str(chains_file))
    command = ["openroad", "-threads", threads(), "-no_init", "-no_splash", "-exit",
               str(PROJECT / "tests" / "scan" / "trace_chains.tcl")]
    if not run(f"{level}: trace", command, out / f"{level}.trace.log", 600, env):
        return None
    if not netlist.is_file() or not chains_file.is_file():
        fail(f"{level}: the trace wrote no netlist or no chain list")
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
    return {"netlist": netlist, "chains": chains, "scan_flops": total}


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


def simulate(level, top, sources, shifts, out, sim_timeout):
    """Build the shift testbench with Verilator and run it."""
    objects = out / f"obj_{level}"
    log = out / f"{level}.shift"
    if log.exists():
        log.unlink()
    testbench = PROJECT / "tests" / "scan" / f"{top}.sv"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", threads(), "-CFLAGS", "-O0", "--top-module", top, "-Mdir", str(objects)]
    command += [str(path) for path in sources] + [str(testbench)]
    if not run(f"{level}: build", command, out / f"{level}.build.log", 900):
        return None
    command = [str(objects / f"V{top}"), f"+shifts={shifts}", f"+log={log}"]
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
    return cycles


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


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths))
             for row in [header] + rows]
    return "\n".join(lines)


def check_partition(partition, out, sim_timeout, cell_files):
    chains = partition["chains"]
    if sorted(chains) != list(range(PARTITION_CHAINS)):
        fail(f"partition: chains {sorted(chains)} traced, expected 0 to {PARTITION_CHAINS - 1}")
        return
    for index, chain in chains.items():
        if chain["end"] != f"scan_out[{index}]" or chain["through"]:
            fail(f"partition: chain {index} ends at {chain['end']}")
    shifts = max(chain["flops"] for chain in chains.values()) + EXTRA_SHIFTS
    cycles = simulate("partition", "scan_shift_partition_tb", cell_files + [partition["netlist"]],
                      shifts, out, sim_timeout)
    if cycles is None:
        return
    if len(cycles) != shifts:
        fail(f"partition: {len(cycles)} cycles logged, expected {shifts}")
        return

    rows = []
    for index, chain in sorted(chains.items()):
        delays = measure("partition", index, 0, chain["flops"], chain["inverted"], cycles)
        rows.append([index, "clk", chain["flops"], ",".join(map(str, delays)) or "none",
                     "pass" if delays == [chain["flops"]] else "FAIL"])
    report("partition chains\n" + table(rows, ["chain", "clock", "traced", "measured", "result"]))


def check_block(partition, top, out, sim_timeout, cell_files):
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

    shifts = max(flops for _, flops, _ in expected.values()) + EXTRA_SHIFTS
    sources = cell_files + [partition["netlist"], top["netlist"]]
    cycles = simulate("block", "scan_shift_block_tb", sources, shifts, out, sim_timeout)
    if cycles is None:
        return
    if len(cycles) != 4 * shifts:
        fail(f"block: {len(cycles)} cycles logged, expected {4 * shifts}")
        return
    phases = [phase for phase, _, _ in cycles]
    if any(after != (before + 1) % 4 for before, after in zip(phases, phases[1:])):
        fail("block: scan_phase does not count through the four phases")

    rows = []
    edge_flops = [0] * 4
    for index, (phase, flops, inverted) in sorted(expected.items()):
        delays = measure("block", index, phase, flops, inverted, cycles)
        rows.append([index, f"shift_clk{phase}", flops, ",".join(map(str, delays)) or "none",
                     "pass" if delays == [flops] else "FAIL"])
        edge_flops[phase] += flops
    report("block chains\n" + table(rows, ["chain", "clock", "traced", "measured", "result"]))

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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("partition", "block", "all"), default="all")
    parser.add_argument("--stage", default="3_place", help="database stage, such as 6_final")
    parser.add_argument("--partition-db", type=Path)
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--partition-netlist", type=Path,
                        help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--top-netlist", type=Path,
                        help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--out", type=Path, default=BUILD / "scan-check")
    parser.add_argument("--sim-timeout", type=float, default=300)
    arguments = parser.parse_args()

    started = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    partition_db = arguments.partition_db or database("lfc_partition", arguments.stage)
    top_db = arguments.top_db or database("lfc_top", arguments.stage)

    # Chains of each level, traced on its database
    partition = trace("lfc_partition", partition_db.resolve(), out)
    top = None
    if arguments.level != "partition":
        top = trace("lfc_top", top_db.resolve(), out)

    # Netlists given in place of the written ones
    for level, replacement, name in ((partition, arguments.partition_netlist, "partition"),
                                     (top, arguments.top_netlist, "top")):
        if replacement is None or level is None:
            continue
        if not replacement.is_file():
            fail(f"{name} netlist {replacement} is missing")
            level["netlist"] = None
        else:
            report(f"simulating {replacement} as the {name} netlist")
            level["netlist"] = replacement.resolve()

    cell_files = cell_models(out)
    if partition and cell_files and partition["netlist"]:
        for index, chain in sorted(partition["chains"].items()):
            report(f"partition chain {index}: {chain['flops']} flops")
        if arguments.level in ("partition", "all"):
            check_partition(partition, out, arguments.sim_timeout, cell_files)
        if top and top["netlist"] and arguments.level in ("block", "all"):
            check_block(partition, top, out, arguments.sim_timeout, cell_files)

    elapsed = time.monotonic() - started
    if failures:
        report(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''} in {elapsed:.0f} s")
        return 1
    report(f"PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
