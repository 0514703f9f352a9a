#!/usr/bin/env python3
# Stage stamps by content
"""Run one flow stage when the content of its inputs has changed.

A stage's input hash covers its own files, every file named in the flow
settings that the stage reads, those settings' values, and the result hash of
the stage before it. The stamp keeps the input hash and a hash of the stage's
results, so a later stage also reruns when an earlier result was rebuilt.
File dates play no part, which lets a fresh checkout reuse a kept build folder.
"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import yaml

# Settings that name build products or list what happens to exist on disk
VOLATILE = re.compile(
    r"^(RESULTS_(ODB|DEF|GDS|OAS|V)|COMMAND_LINE_ARGS|UNSET_VARIABLES_NAMES|"
    r"ISSUE_VARIABLES_NAMES|MAKEFLAGS|MFLAGS|MAKELEVEL|MAKEOVERRIDES|"
    r"KLAYOUT_VERSION|KLAYOUT_ENV_VAR_IN_PATH|TIME_CMD|TIME_TEST|NUM_CORES|"
    # The project's own make variables, which reach ORFS from make's command line but
    # choose only among its stages and checks
    r"PARTITION_VIEW_STAGE|PARTITION_CORES|TOP_CORES|SCAN_[A-Z_]*|GATE_STAGE|CI_CHECKS|"
    r"FLAT_TIMING_[A-Z_]*|TARGETS_[A-Z_]*|HANDOFF_RUN|MANIFEST|RELEASE_IMAGE[A-Z_]*|"
    r"VIEWS_CHECK_CORES|ANTENNA_[A-Z_]*|SIGNOFF_JOBS|BENCH_LOG)$")


def orfs_settings(orfs, stages):
    """The flow's settings as ORFS expands them, keeping those that the stages read."""
    printed = subprocess.run(orfs + ["print-ISSUE_VARIABLES"], check=True,
                             capture_output=True, text=True).stdout
    text = printed.split("ISSUE_VARIABLES:", 1)[1]
    values = {}
    for line in text.splitlines():
        name, equal, value = line.strip().partition("=")
        if equal and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) and not VOLATILE.match(name):
            values[name] = value

    # Drop what ORFS itself erases in these stages
    known = yaml.safe_load(Path(os.environ["FLOW_HOME"], "scripts", "variables.yaml").read_text())
    for name, entry in known.items():
        staged = entry.get("stages") if isinstance(entry, dict) else None
        if staged and "All stages" not in staged and not set(staged) & set(stages):
            values.pop(name, None)
    return values


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def named_files(values, build):
    """Files that the settings name, outside the build folder. The configuration
    itself counts through the values that it sets, stage by stage."""
    found = set()
    for name, value in values.items():
        if name == "DESIGN_CONFIG" or "MAKEFILE" in name:
            continue
        for word in re.split(r"[\s:]+", value.strip("'\"")):
            if word.startswith("/") and os.path.isfile(word):
                real = os.path.realpath(word)
                if not real.startswith(build + os.sep):
                    found.add(real)
    return found


def input_hash(args, values):
    digest = hashlib.sha256()
    digest.update(f"stage {args.stage}\n".encode())
    for name in sorted(values):
        digest.update(f"set {name}={values[name]}\n".encode())
    for setting in sorted(args.setting):
        digest.update(f"set {setting}\n".encode())
    files = {os.path.realpath(name) for name in args.files} | named_files(values, args.build)
    for path in sorted(files):
        if not os.path.isfile(path):
            sys.exit(f"stamp: {args.stage}: input {path} is missing")
        digest.update(f"file {path} {file_digest(path)}\n".encode())
    if args.after:
        previous = read_stamp(args.after)
        if previous is None:
            sys.exit(f"stamp: {args.stage}: the stage before it has no stamp ({args.after})")
        digest.update(f"after {previous['result']}\n".encode())
    return digest.hexdigest()


def result_hash(results):
    digest = hashlib.sha256()
    for path in results:
        if not os.path.isfile(path):
            return None
        digest.update(f"{os.path.basename(path)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def read_stamp(path):
    if not os.path.isfile(path):
        return None
    fields = dict(line.split(" ", 1) for line in Path(path).read_text().splitlines() if " " in line)
    return fields if {"inputs", "result"} <= fields.keys() else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", required=True, help="name printed and hashed")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--build", required=True, help="build folder, whose files are hashed as results only")
    parser.add_argument("--orfs", required=True, help="ORFS make command line, without targets")
    parser.add_argument("--orfs-stage", action="append", default=[], help="ORFS stage whose settings count")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE outside ORFS")
    parser.add_argument("--result", action="append", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command that builds the stage")
    args = parser.parse_args()
    args.build = os.path.realpath(args.build)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    orfs = shlex.split(args.orfs)
    inputs = input_hash(args, orfs_settings(orfs, args.orfs_stage))
    stored = read_stamp(args.stamp)
    if stored and stored["inputs"] == inputs and stored["result"] == result_hash(args.result):
        print(f"{args.stage}: up to date (inputs {inputs[:12]})")
        return 0

    reason = "no stamp" if not stored else "inputs changed" if stored["inputs"] != inputs else "results changed"
    print(f"{args.stage}: building ({reason}, inputs {inputs[:12]})", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if subprocess.run(command).returncode:
        sys.exit(f"stamp: {args.stage}: build failed")

    done = result_hash(args.result)
    if done is None:
        sys.exit(f"stamp: {args.stage}: built, but a result is missing: {' '.join(args.result)}")
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    Path(args.stamp).write_text(f"inputs {inputs}\nresult {done}\n")
    print(f"{args.stage}: done (result {done[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
