#!/usr/bin/env python3
# Flat block timing

import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build"
SCRIPT = PROJECT / "scripts" / "flat_timing.tcl"

# The sign-off modes, and the transitions of scan_en, which only this check times
MODES = ("func", "shift", "capture", "mbist", "scan_en")

# Endpoint classes that the scan_en session must report for each change
SCAN_EN_CLASSES = ("gates", "sampled", "shift_clk0 scan", "shift_clk1 scan", "shift_clk2 scan", "shift_clk3 scan")
SCAN_EN_LINE = re.compile(r"^flat_timing: scan_en \S+: scan_en (rise|fall) ([^:]+): (\d+) endpoints, "
                          r"setup (\S+) ns at (\S+) \(latest change (\S+) ns\), "
                          r"hold (\S+) ns at (\S+) \(earliest change (\S+) ns\)$", re.MULTILINE)
SCAN_EN_WINDOW = re.compile(r"^flat_timing: scan_en \S+: scan_en window: changes from (\S+) to (\S+) ns after the "
                            r"rising edge of clk are met, the procedure allows (\S+) to (\S+) ns$", re.MULTILINE)
CORNERS = ("slow", "fast")

# File names of the sign-off command's extracted parasitics, slow with maximum and fast with
# minimum capacitance
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

failures = []


def report(message):
    print(f"flat_timing: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser(
        description="Time lfc_top flat over four copies of lfc_partition, every mode and the transitions of scan_en "
                    "at the slow and fast corners. "
                    "By default each level's netlist and each corner's parasitics come from the level's "
                    "signoff run in build/signoff/LEVEL (layout/final.v, parasitics/CORNER.spef).")
    parser.add_argument("--out", type=Path, default=BUILD / "flat-timing")
    for level, name in (("top", "lfc_top"), ("partition", "lfc_partition")):
        parser.add_argument(f"--{level}-signoff", type=Path, default=BUILD / "signoff" / name,
                            help="the output folder of the level's signoff run")
        parser.add_argument(f"--{level}-netlist", type=Path, help="read this netlist instead")
        parser.add_argument(f"--{level}-spef", type=Path, help="read this SPEF at both corners instead")
        parser.add_argument(f"--{level}-odb", type=Path,
                            help="write the netlist from this database instead, and estimate its SPEF unless one is given")
    parser.add_argument("--sdc", type=Path, help="read this SDC in every mode instead of the mode's own")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    return parser.parse_args()


# Netlist of a level from its database. Cells without signal pins (fill and decap) are left
# out, and the antenna diodes stay in: the flow's 6_final.v drops them, while its SPEF routes
# nets through their pins, so that a net cut there would lose its loads.
NETLIST_SCRIPT = """\
read_db {database}
read_liberty {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {{RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}} {{
  read_liberty {kit}/sg13g2_sram/lib/${{sram}}_slow_1p08V_125C.lib
}}
set physical {{}}
foreach library [[::ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signal 0
    foreach term [$master getMTerms] {{
      if {{[$term getSigType] in {{SIGNAL CLOCK}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""

# Parasitics of an earlier database, from its global routes or else from placement
ESTIMATE_SCRIPT = """\
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics {source} -spef_file {spef}
"""


def write_netlist(level, database, folder, threads, estimated):
    """Write a level's netlist, and with estimated an estimated SPEF, from a database with openroad."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    for stale in (netlist, spef):
        stale.unlink(missing_ok=True)
    if not database.is_file():
        fail(f"missing {level} database {database}")
        return netlist, spef
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
        return netlist, spef
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    script_text = NETLIST_SCRIPT.format(database=database, kit=kit, netlist=netlist)
    wanted = [netlist]
    if estimated:
        stage = re.match(r"(\d+)_", database.name)
        source = "-global_routing" if stage and int(stage.group(1)) >= 5 else "-placement"
        script_text += ESTIMATE_SCRIPT.format(source=source, spef=spef)
        wanted.append(spef)
        report(f"{level}: netlist and SPEF ({source[1:]} estimate) from {database}")
    else:
        report(f"{level}: netlist from {database}")
    script = folder / f"write_{level}.tcl"
    script.write_text(script_text)
    log = folder / f"write_{level}.log"
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
                                stdout=output, stderr=subprocess.STDOUT, cwd=PROJECT).returncode
    if status != 0 or not all(path.is_file() for path in wanted):
        fail(f"openroad could not write the {level} netlist (status {status}, {log})")
    return netlist, spef


def level_inputs(level, name, options, out):
    """Netlist and {corner: SPEF} of one level, from the options."""
    netlist = getattr(options, f"{level}_netlist")
    spef = getattr(options, f"{level}_spef")
    database = getattr(options, f"{level}_odb")
    signoff = getattr(options, f"{level}_signoff").resolve()
    if database:
        netlist, estimated = write_netlist(name, database.resolve(), out / "inputs", options.threads, spef is None)
        return netlist, {corner: spef.resolve() if spef else estimated for corner in CORNERS}
    netlist = netlist.resolve() if netlist else signoff / "layout" / "final.v"
    if spef:
        return netlist, {corner: spef.resolve() for corner in CORNERS}
    return netlist, {corner: signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef" for corner in CORNERS}


def session(mode, corner, inputs, out, threads, timeout):
    """Time one mode at one corner in its own sta session, and return its figures."""
    folder = out / corner / mode
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    # Give the session the files of its corner under the names that the Tcl side reads
    chosen = {key.removesuffix(f"_{corner.upper()}"): value for key, value in inputs.items()
              if not re.search(r"_(SLOW|FAST)$", key) or key.endswith(f"_{corner.upper()}")}
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       **{key: str(value) for key, value in chosen.items()})
    command = ["sta", "-no_init", "-threads", str(threads), "-exit", str(SCRIPT)]
    figures = {"mode": mode, "corner": corner, "status": "FAIL", "sdc": constraints_digest(inputs)}
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=PROJECT, env=environment)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                output.write(line)
                if line.startswith("flat_timing:") and " worst " not in line:
                    print(line, end="", flush=True)
            status = process.wait()
        finally:
            timer.cancel()
            if process.poll() is None:
                process.kill()
    figures["seconds"] = time.monotonic() - started
    text = log.read_text()

    found = re.search(r"result setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)", text)
    if found:
        figures.update(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), found.groups()))
    figures["worst"] = re.findall(r"^flat_timing: \S+ \S+: worst (.*)$", text, re.MULTILINE)
    figures["crossings"] = re.findall(r"^flat_timing: \S+ \S+: phase crossing (.*)$", text, re.MULTILINE)
    verdict = re.search(r"^flat_timing: \S+ \S+: status (PASS|FAIL)", text, re.MULTILINE)
    complete = True
    if mode == "scan_en":
        figures["scan_en"] = [match.groups() for match in SCAN_EN_LINE.finditer(text)]
        window = SCAN_EN_WINDOW.search(text)
        figures["scan_en_window"] = window.groups() if window else None
        complete = not verdict or scan_en_complete(figures, corner, log)
    if figures["seconds"] >= timeout:
        fail(f"{mode} {corner}: sta ran past {timeout} s ({log})")
    elif not verdict:
        fail(f"{mode} {corner}: sta ended without a verdict, status {status} ({log})")
    elif verdict.group(1) == "FAIL" or status != 0:
        messages = re.findall(r"^flat_timing: \S+ \S+: FAIL (.*)$", text, re.MULTILINE)
        for message in messages:
            failures.append(f"{mode} {corner}: {message}")
        if not messages:
            fail(f"{mode} {corner}: sta gave {verdict.group(1)} with status {status} ({log})")
    elif not found:
        fail(f"{mode} {corner}: sta passed without a result line ({log})")
    elif complete:
        figures["status"] = "PASS"
    return figures


def scan_en_complete(figures, corner, log):
    """Fail on each change and endpoint class that the scan_en session did not report."""
    complete = True
    for transition in ("rise", "fall"):
        for name in SCAN_EN_CLASSES:
            if not any(row[0] == transition and row[1] == name for row in figures["scan_en"]):
                fail(f"scan_en {corner}: no report of the {transition} at the {name} endpoints ({log})")
                complete = False
    if not figures["scan_en_window"]:
        fail(f"scan_en {corner}: no report of the change window ({log})")
        complete = False
    return complete


def constraints_digest(inputs):
    """One digest over the SDC files that a session can read, taken as it starts."""
    files = [Path(inputs["FLAT_SDC"])] if "FLAT_SDC" in inputs else sorted((PROJECT / "constraints" / "lfc_top").glob("*.sdc"))
    digest = hashlib.sha1()
    for path in files:
        digest.update(path.name.encode())
        digest.update(path.read_bytes() if path.is_file() else b"missing")
    return digest.hexdigest()[:12]


def fingerprint(path):
    """Modification time and the start of the SHA-1 of a file, so that a run records what it read."""
    if not path.is_file():
        return "missing"
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(path.stat().st_mtime))
    digest = hashlib.sha1(path.read_bytes()).hexdigest()[:12]
    return f"{stamp}, sha1 {digest}"


def summary(rows, out, corner_seconds, inputs):
    lines = ["Flat timing of lfc_top with four copies of lfc_partition", ""]
    for key, value in inputs.items():
        lines.append(f"{key:24} {value} ({fingerprint(Path(value))})")
    lines.append("")
    header = (f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} "
              f"{'time':>7}  {'SDC digest':12}  status")
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['mode']:8} {row['corner']:6} {row.get('setup_wns', '-'):>10} {row.get('setup_tns', '-'):>11} "
                     f"{row.get('hold_wns', '-'):>10} {row.get('hold_tns', '-'):>11} {row['seconds']:6.0f}s  "
                     f"{row['sdc']:12}  {row['status']}")
    lines.append("")
    for row in rows:
        if row["worst"] or row["crossings"]:
            lines.append(f"Worst paths in {row['mode']} at the {row['corner']} corner")
            lines += [f"  {entry}" for entry in row["worst"]]
            lines += [f"  phase crossing {entry}" for entry in row["crossings"]]
            lines.append("")
    for row in rows:
        if row.get("scan_en"):
            lines.append(f"Transitions of scan_en at the {row['corner']} corner (ns)")
            lines.append(f"  {'change':6} {'endpoints':18} {'count':>6} {'setup':>8} {'latest':>8} {'hold':>8} {'earliest':>8}  "
                         f"worst setup and hold endpoints")
            for transition, name, count, setup, setup_pin, latest, hold, hold_pin, earliest in row["scan_en"]:
                lines.append(f"  {transition:6} {name:18} {count:>6} {setup:>8} {latest:>8} {hold:>8} {earliest:>8}  "
                             f"{setup_pin}, {hold_pin}")
            if row.get("scan_en_window"):
                met_from, met_to, allowed_from, allowed_to = row["scan_en_window"]
                lines.append(f"  met from {met_from} to {met_to} ns after the rising edge of clk; the procedure allows {allowed_from} to {allowed_to} ns")
            lines.append("")
    for corner, seconds in corner_seconds.items():
        lines.append(f"{corner} corner: {seconds / 60:.1f} minutes")
    lines.append("")
    lines += [f"FAIL {message}" for message in failures] or ["no failures"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


def main():
    # Stop the running session too when the driver is stopped
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"flat_timing: stopped by signal {number}"))
    options = arguments()
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Take the netlists and parasitics from the signoff runs, or as the options say
    top_netlist, top_spefs = level_inputs("top", "lfc_top", options, out)
    partition_netlist, partition_spefs = level_inputs("partition", "lfc_partition", options, out)
    inputs = {
        **({"FLAT_SDC": options.sdc.resolve()} if options.sdc else {}),
        "FLAT_TOP_NETLIST": top_netlist,
        **{f"FLAT_TOP_SPEF_{corner.upper()}": top_spefs[corner] for corner in options.corners},
        "FLAT_PARTITION_NETLIST": partition_netlist,
        **{f"FLAT_PARTITION_SPEF_{corner.upper()}": partition_spefs[corner] for corner in options.corners},
    }

    # Check the inputs once here, so that a missing file stops before any session
    for key, path in inputs.items():
        if not path.is_file():
            fail(f"missing {key.lower().removeprefix('flat_').replace('_', ' ')} {path}")
    if shutil.which("sta") is None:
        fail("sta is not installed")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")

    rows = []
    corner_seconds = {}
    if not failures:
        for corner in options.corners:
            started = time.monotonic()
            for mode in options.modes:
                report(f"{mode} {corner}: sta session")
                rows.append(session(mode, corner, inputs, out, options.threads, options.timeout))
            corner_seconds[corner] = time.monotonic() - started
        digests = sorted({row["sdc"] for row in rows})
        if len(digests) > 1:
            fail(f"the constraints changed during the run (SDC digests {', '.join(digests)})")

    summary(rows, out, corner_seconds, inputs)
    if failures:
        report(f"FAIL, {len(failures)} failures (summary in {out / 'summary.txt'})")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
