#!/usr/bin/env python3
"""Fails on flow results that CI must not accept: unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supply pins."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|no .* match|matches nothing)", re.IGNORECASE)
UNCONSTRAINED = re.compile(r"unconstrained endpoint", re.IGNORECASE)


def section(log, name):
    match = re.search(rf"STE-CHECK begin {name}\n(.*?)STE-CHECK end {name}", log, re.DOTALL)
    return match.group(1) if match else None


def session(level, script, database, failures):
    """Runs one check script in openroad with the level's flow settings and returns its log."""
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}", "run",
               f"RUN_SCRIPT={ROOT / 'scripts' / (script + '.tcl')}", f"RUN_LOG_NAME_STEM={script}"]
    environment = dict(os.environ, STE_CHECK_DB=str(database))
    process = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    log = process.stdout + process.stderr
    (ROOT / "build" / "flow" / level / f"{script}.log").write_text(log)
    if process.returncode or "STE-CHECK done" not in log:
        failures.append(f"{script}.tcl did not finish (exit {process.returncode})")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--stage", default="3_3_place_gp.odb")
    args = parser.parse_args()

    results = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / args.level / "base"
    database = results / args.stage
    if not database.is_file():
        sys.exit(f"FAIL: no {database}")
    failures = []
    log = session(args.level, "check_flow", database, failures)
    sdc = section(log, "sdc")
    if sdc is None:
        failures.append("the constraints were not read")
    else:
        failures += [f"constraint: {line.strip()}" for line in sdc.splitlines() if UNMATCHED.search(line)]
        failures += [f"constraint: {line.strip()}" for line in sdc.splitlines() if line.startswith("[ERROR")]
    endpoints = section(log, "endpoints")
    if endpoints is None:
        failures.append("check_setup did not run")
    elif UNCONSTRAINED.search(endpoints):
        failures += [f"timing: {line.strip()}" for line in endpoints.splitlines() if line.strip()][:20]
    failures += [line.split("STE-CHECK FAIL ", 1)[1] for line in log.splitlines() if "STE-CHECK FAIL " in line]

    grid_log = session(args.level, "check_grid", results / "2_floorplan.odb", failures)
    failures += [line.strip() for line in grid_log.splitlines() if re.search(r"\[WARNING PSM-00(38|39)\]", line)]
    failures += [line.split("STE-CHECK FAIL ", 1)[1] for line in grid_log.splitlines() if "STE-CHECK FAIL " in line]

    for failure in failures[:40]:
        print(f"FAIL {args.level}: {failure}")
    if len(failures) > 40:
        print(f"FAIL {args.level}: {len(failures) - 40} more")
    if failures:
        print(f"{args.level}: {len(failures)} flow faults, logs in build/flow/{args.level}/check_*.log")
        sys.exit(1)
    print(f"{args.level}: constraints, endpoints, macros and supplies clean on {args.stage}")


if __name__ == "__main__":
    main()
