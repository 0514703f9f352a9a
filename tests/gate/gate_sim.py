#!/usr/bin/env python3
# Gate-level simulation of the block
"""Run JTAG, memory BIST and the BIST pattern on the block's netlists, then flush every scan chain."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
BUILD = PROJECT / "build"
HERE = Path(__file__).resolve().parent

CHECKS = ("jtag", "bist", "pattern")

# Verilator may use at most three threads here, and three fault runs go side by side
THREADS = "3"

CELL_MODELS = PROJECT / "tb" / "cells" / "kit_cell_models.sv"
TAP_MASTER = PROJECT / "tb" / "lfc_tb_tap.sv"
IDLE_TOP = PROJECT / "tb" / "lfc_tb_idle_top.sv"
PATTERN = PROJECT / "tests" / "cases" / "mbist.svf"

# The project's SRAM models, with the stuck-bit hook, around the kit's core models
SRAM_MODELS = PROJECT / "tb" / "cells" / "kit_sram_models.sv"
SRAM_CORES = (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)
SRAM_MACROS = (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)

failures = []
timings = []


def fail(message):
    failures.append(message)
    print(f"gate_sim: FAIL, {message}", flush=True)


def report(message):
    print(f"gate_sim: {message}", flush=True)


def run(step, command, log, timeout, env=None, tail=5):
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
    timings.append((step, elapsed))
    if result.returncode != 0:
        fail(f"{step} exited with status {result.returncode} after {elapsed:.0f} s (log {log})")
        lines = Path(log).read_text(errors="replace").splitlines()
        for line in (lines[-tail:] if tail else []):
            report(f"  {line}")
        return False
    report(f"{step}: done in {elapsed:.0f} s")
    return True


def results(level):
    return BUILD / level / "results" / "ihp-sg13g2" / level / "base"


def netlist(level, stage, given, out):
    """Take the stage's own netlist where the flow wrote one, else write it from the database."""
    if given is not None:
        if not given.is_file():
            fail(f"{level}: netlist {given} is missing")
            return None
        report(f"{level}: simulating {given.resolve()}")
        return given.resolve()
    written = results(level) / f"{stage}.v"
    if written.is_file():
        report(f"{level}: simulating {written}")
        return written
    database = results(level) / f"{stage}.odb"
    if not database.is_file():
        fail(f"{level}: neither {written} nor {database} exists")
        return None
    target = out / f"{level}.{stage}.v"
    if target.exists():
        target.unlink()
    env = dict(os.environ, GATE_DATABASE=str(database), GATE_NETLIST=str(target))
    command = ["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit",
               str(HERE / "write_netlist.tcl")]
    if not run(f"{level}: netlist", command, out / f"{level}.netlist.log", 600, env):
        return None
    if not target.is_file():
        fail(f"{level}: no netlist was written from {database}")
        return None
    return target


def cell_models(out):
    """Write the kit's standard cells as Verilog from Liberty, less those modelled by hand."""
    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    cells = out / "cells.v"
    for path in (liberty, CELL_MODELS):
        if not path.is_file():
            fail(f"{path} is missing")
            return None
    if cells.exists():
        cells.unlink()
    own = re.findall(r"^module\s+(\w+)", CELL_MODELS.read_text(), re.MULTILINE)
    script = (f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(own)}; "
              f"write_verilog -noattr {cells}")
    if not run("cell models", ["yosys", "-q", "-p", script], out / "cells.log", 300):
        return None
    text = cells.read_text() if cells.is_file() else ""
    for name in ("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1", "sg13g2_tiehi"):
        if f"module {name}(" not in text:
            fail(f"cell models lack {name}")
            return None
    return [cells, CELL_MODELS]


# The SRAMs by fail bit, each with the names that its instance path holds
SRAM_FAULTS = [(f"u_part{bit // 4}/u_bank{bit % 4}", f"u_part{bit // 4},u_bank{bit % 4}", bit)
               for bit in range(16)]
SRAM_FAULTS += [("u_cosine", "u_cosine", 16), ("u_fifo_low", "u_fifo_low", 17),
                ("u_fifo_high", "u_fifo_high", 18)]


def stuck_bit(fail_bit):
    """The read data bit that a fault run sticks, and its level: a different bit for each SRAM,
    within the narrowest word (16 bits), stuck at 1 for odd fail bits and at 0 for even ones."""
    return (5 * fail_bit) % 16, fail_bit % 2


def sram_models(folder):
    """The project's SRAM models and the kit's core models that they wrap. Without +stuck_sram
    the models pass the read data unchanged."""
    paths = [SRAM_MODELS] + [folder / name for name in SRAM_CORES]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        fail(f"SRAM models missing: {', '.join(missing)}")
        return None
    defined = re.findall(r"^module\s+(\w+)", SRAM_MODELS.read_text(), re.MULTILINE)
    absent = [name for name in SRAM_MACROS if name not in defined]
    if absent:
        fail(f"{SRAM_MODELS} defines no model of {', '.join(absent)}")
        return None
    report(f"SRAM models from {SRAM_MODELS} around the kit's cores in {folder}")
    return paths


def rtl_files():
    """The block's RTL, as design.json lists it."""
    design = json.loads((PROJECT / "design.json").read_text())
    files = [PROJECT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"RTL files missing: {', '.join(missing)}")
        return None
    report(f"simulating the RTL, {len(files)} files of design.json")
    return files


def simulate(sources, out, idcode, seed, timeout, pattern):
    """Build the testbench with Verilator, run it and read one result line for each check."""
    objects = out / "obj"
    log = out / "sim.log"
    if log.exists():
        log.unlink()
    # Take the SRAM models' functional branch, since Verilator runs no timing checks
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", THREADS, "-CFLAGS", "-O0", "--top-module", "lfc_gate_tb", "-Mdir", str(objects)]
    command += [str(path) for path in sources] + [str(HERE / "lfc_gate_tb.sv")]
    if not run("build", command, out / "build.log", 900):
        return {}

    # Refuse a module defined twice, such as a partition shell left in the top netlist
    duplicates = re.findall(r"%Warning-MODDUP: .*", (out / "build.log").read_text(errors="replace"))
    if duplicates:
        fail(f"{len(duplicates)} duplicate module definitions, the first: {duplicates[0]}")
        return {}
    command = [str(objects / "Vlfc_gate_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+pattern={pattern}"]
    if idcode is not None:
        command.append(f"+idcode={idcode}")
    run("simulation", command, log, timeout)
    if not log.is_file():
        fail("the simulation wrote no log")
        return {}

    verdicts = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("lfc_gate_tb:", "pattern:", "ERROR")):
            print(f"  {line}", flush=True)
        if match := re.fullmatch(r"lfc_gate_tb: check (\w+) (pass|FAIL)", line):
            verdicts[match.group(1)] = match.group(2)
    return verdicts


def fault_runs(out, seed, timeout, pattern):
    """Run the simulation once for each SRAM with a stuck read bit, which must set exactly its
    own fail bit in the BIST runs and in the replay of the pattern, three runs at a time."""
    binary = out / "obj" / "Vlfc_gate_tb"
    folder = out / "faults"
    folder.mkdir(exist_ok=True)
    report(f"faults: {len(SRAM_FAULTS)} runs, each with one SRAM stuck ...")
    started = time.monotonic()
    rows = []
    pending = list(SRAM_FAULTS)
    running = []
    while pending or running:
        while pending and len(running) < int(THREADS):
            label, names, bit = pending.pop(0)
            log = folder / f"{label.replace('/', '_')}.log"
            data_bit, level = stuck_bit(bit)
            command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
                       f"+stuck_sram={names}", f"+stuck_bit={data_bit}", f"+stuck_value={level}",
                       f"+fail={1 << bit:05x}", f"+pattern={pattern}"]
            output = open(log, "w")
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT)
            running.append((label, bit, log, output, process, time.monotonic()))
        time.sleep(0.5)
        for item in list(running):
            label, bit, log, output, process, launched = item
            if process.poll() is None and time.monotonic() - launched < timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
            output.close()
            running.remove(item)
            text = log.read_text(errors="replace")
            seen = re.findall(r"first run done seen \d+ core cycles after the request, fail bits (\w+)", text)
            verdict = "pass" if (all(f"check {check} pass" in text for check in CHECKS)
                                 and process.returncode == 0) else "FAIL"
            if verdict != "pass":
                fail(f"fault run with {label} stuck: fail bits {seen[0] if seen else 'not read'}, "
                     f"expected {1 << bit:05x} (log {log})")
            rows.append((bit, label, seen[0] if seen else "none", f"{1 << bit:05x}", verdict))
    elapsed = time.monotonic() - started
    timings.append(("faults", elapsed))
    rows.sort()
    width = max(len(label) for _, label, _, _, _ in rows)
    report(f"faults: done in {elapsed:.0f} s\n"
           + f"  {'stuck SRAM':{width}}  fail  expected  result\n"
           + "\n".join(f"  {label:{width}}  {seen:>5}  {expected:>8}  {verdict}"
                       for _, label, seen, expected, verdict in rows))
    return all(verdict == "pass" for *_, verdict in rows) and len(rows) == len(SRAM_FAULTS)


def scan(stages, netlists, out, timeout):
    """Flush every chain with the project's scan check, on the same databases and netlists."""
    command = [sys.executable, str(PROJECT / "scripts" / "scan_check.py"), "--out", str(out / "scan"),
               "--partition-db", str(results("lfc_partition") / f"{stages['lfc_partition']}.odb"),
               "--top-db", str(results("lfc_top") / f"{stages['lfc_top']}.odb")]
    for level, option in (("lfc_partition", "--partition-netlist"), ("lfc_top", "--top-netlist")):
        if netlists.get(level) is not None:
            command += [option, str(netlists[level])]
    env = dict(os.environ, NUM_CORES=THREADS)
    passed = run("scan", command, out / "scan.log", timeout, env, tail=0)
    if (out / "scan.log").is_file():
        for line in (out / "scan.log").read_text(errors="replace").splitlines():
            print(f"  {line}", flush=True)
    return passed


def main():
    global THREADS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", default="3_place", help="flow stage, such as 6_final")
    parser.add_argument("--partition-stage", help="stage of the partition, where it differs")
    parser.add_argument("--top-stage", help="stage of the top, where it differs")
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--sram-models", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
                        / "sg13g2_sram" / "verilog")
    parser.add_argument("--idcode", help="expected IDCODE in hex, once integration sets the manufacturer")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--no-faults", action="store_true", help="leave out the runs with a stuck SRAM")
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan flush")
    parser.add_argument("--rtl", action="store_true",
                        help="simulate the RTL of design.json in place of the netlists, without the scan flush")
    parser.add_argument("--pattern", type=Path, default=PATTERN, help="the BIST pattern file to replay")
    parser.add_argument("--threads", type=int, default=int(THREADS),
                        help="Verilator build threads and fault runs side by side")
    parser.add_argument("--out", type=Path, default=BUILD / "gate-sim")
    parser.add_argument("--sim-timeout", type=float, default=900)
    arguments = parser.parse_args()
    THREADS = str(max(1, arguments.threads))

    started = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    stages = {"lfc_partition": arguments.partition_stage or arguments.stage,
              "lfc_top": arguments.top_stage or arguments.stage}
    if arguments.rtl:
        report(f"RTL, results in {out}")
    else:
        report(f"partition at {stages['lfc_partition']}, top at {stages['lfc_top']}, results in {out}")
    pattern = arguments.pattern.resolve()
    if not pattern.is_file():
        fail(f"the pattern file {pattern} is missing")
    report(f"pattern {pattern}")

    # Netlists or RTL, cells and SRAMs
    if arguments.rtl:
        netlists = {}
        design = rtl_files()
    else:
        netlists = {
            "lfc_partition": netlist("lfc_partition", stages["lfc_partition"], arguments.partition_netlist, out),
            "lfc_top": netlist("lfc_top", stages["lfc_top"], arguments.top_netlist, out),
        }
        design = [netlists["lfc_partition"], netlists["lfc_top"]] if all(netlists.values()) else None
    cells = cell_models(out)
    srams = sram_models(arguments.sram_models.resolve())

    # JTAG, BIST and the pattern
    verdicts = {}
    if cells and srams and design and pattern.is_file():
        sources = cells + srams + design + [TAP_MASTER, IDLE_TOP]
        verdicts = simulate(sources, out, arguments.idcode, arguments.seed, arguments.sim_timeout, pattern)
    for check in CHECKS:
        verdict = verdicts.get(check, "not run")
        if verdict != "pass":
            fail(f"check {check}: {verdict}")

    # One run for each SRAM with a stuck read bit
    fault_verdict = "not run"
    if arguments.no_faults:
        report("the fault runs were left out on request")
    elif verdicts.get("bist") == "pass":
        fault_verdict = "pass" if fault_runs(out, arguments.seed, arguments.sim_timeout, pattern) else "FAIL"
    else:
        fail("the fault runs need a passing BIST run")

    # Scan shift on the databases of the same stage
    scan_verdict = "not run"
    if not arguments.no_scan and not arguments.rtl:
        scan_verdict = "pass" if scan(stages, netlists, out, 1200) else "FAIL"

    elapsed = time.monotonic() - started
    if arguments.no_scan:
        report("the scan flush was left out on request")
    elif arguments.rtl:
        report("the scan flush was left out, since the RTL has no scan chains")
    report("results\n" + "\n".join(f"  {check:7} {verdicts.get(check, 'not run')}" for check in CHECKS)
           + f"\n  faults  {fault_verdict}\n  scan    {scan_verdict}")
    report("times\n" + "\n".join(f"  {step:24} {seconds:6.0f} s" for step, seconds in timings))
    if failures:
        report(f"FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''} in {elapsed:.0f} s")
        return 1
    report(f"PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
