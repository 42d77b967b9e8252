#!/usr/bin/env python3
"""Runs the flow of one level up to a stage, restarting from the first stage whose inputs changed.

A stage's inputs are the flow variables that ORFS reads in it, the contents of every file that they name,
and the inputs of the stage before it. Dates play no part.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

import yaml

from orfs_settings import FLOW_HOME, ORFS_MAKE, ROOT, settings

# stage: ORFS stages whose variables it reads, ORFS targets, the results that must exist afterwards
STAGES = {
    "ste_engine": [
        ("synthesis", ["synth"], ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], ["1_synth.odb"]),
        ("floorplan", ["floorplan"], ["do-floorplan"], ["2_floorplan.odb", "2_floorplan.sdc"]),
        ("place_global", ["place"], ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
         ["3_3_place_gp.odb"]),
        ("place_detail", ["place"], ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
         ["3_place.odb", "3_place.sdc"]),
        ("clock_tree", ["cts"], ["do-cts"], ["4_cts.odb"]),
        ("global_route", ["grt"], ["do-5_1_grt"], ["5_1_grt.odb"]),
        ("detail_route", ["route"], ["do-5_2_route"], ["5_2_route.odb"]),
        # the routed layout's repair, where a level has one, runs before the filler cells
        ("route_repair", ["route", "fillcell"], ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
         ["5_route.odb", "5_route.sdc"]),
        ("final", ["final"], ["do-finish", "do-gds"], ["6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"]),
        # each corner's timing view in a session of its own, so that no view takes another corner's delays
        ("abstract", ["generate_abstract"], [],
         ["ste_engine.lef", "ste_engine_slow.lib", "ste_engine_fast.lib", "ste_engine_typ.lib"]),
    ],
    "lombok_ste": [
        ("synthesis", ["synth", "netlist only"], ["do-yosys-canonicalize", "do-yosys"], ["1_2_yosys.v"]),
        ("floorplan", ["synth", "floorplan"], ["do-1_synth", "do-floorplan"], ["2_floorplan.odb", "2_floorplan.sdc"]),
        ("place_global", ["place"], ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
         ["3_3_place_gp.odb"]),
        ("place_detail", ["place"], ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
         ["3_place.odb", "3_place.sdc"]),
        ("clock_tree", ["cts"], ["do-cts"], ["4_cts.odb"]),
        ("global_route", ["grt"], ["do-5_1_grt"], ["5_1_grt.odb"]),
        ("detail_route", ["route"], ["do-5_2_route"], ["5_2_route.odb"]),
        # the routed layout's repair, where a level has one, runs before the filler cells
        ("route_repair", ["route", "fillcell"], ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
         ["5_route.odb", "5_route.sdc"]),
        ("final", ["final"], ["do-finish", "do-gds"], ["6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"]),
    ],
}

# the project's own variables and the stage that reads them; any other counts in every stage
OWN_VARIABLES = {
    "STE_CONSTRAINTS": "floorplan",
    "STE_FLOORPLAN_GENERATOR": "floorplan",
    "STE_SCAN_TCL": "floorplan",
    "STE_SCAN_CHAINS": "floorplan",
    "STE_SCAN_PORTS": "floorplan",
    "STE_SDC_FILE": "cts",
    "STE_CLOCK_FANOUT_TCL": "cts",
    "STE_ABSTRACT_TCL": "generate_abstract",
    "STE_VIEW_SDC": "generate_abstract",
    "STE_VIEW_PROCS": "generate_abstract",
    "PRE_FILLCELL_TCL": "fillcell",
}

# written by the floorplan generator from inputs that are hashed already, or bookkeeping of make. ISSUE_VARIABLES
# repeats every variable and the list of results, so it changes with each stage that ran, and the text of
# DESIGN_CONFIG is left out because the variables that it sets are hashed one by one.
DERIVED = {"DIE_AREA", "CORE_AREA", "STE_FLOORPLAN_TCL", "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS",
           "RESULTS_OAS", "RESULTS_V", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT",
           "MAKE_TERMERR", "MAKEFILE_LIST", "CURDIR", "COMMAND_LINE_ARGS", "ISSUE_VARIABLES", "DESIGN_CONFIG",
           "UNSET_VARIABLES_NAMES", "ISSUE_VARIABLES_NAMES", "NUM_CORES"}

# physical views, which a stage that only writes a netlist does not read
LAYOUT_VIEWS = {"TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "ADDITIONAL_SLOW_LIBS",
                "ADDITIONAL_FAST_LIBS", "GDS_FILES", "ADDITIONAL_GDS"}

_file_hashes = {}


def file_digest(path):
    key = (path, path.stat().st_mtime_ns, path.stat().st_size)
    if key not in _file_hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        _file_hashes[key] = digest.hexdigest()
    return _file_hashes[key]


def stage_variables():
    table = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    staged = {}
    for name, entry in table.items():
        stages = (entry or {}).get("stages") or []
        if stages and "All stages" not in stages:
            staged[name] = set(stages)
    for name, stage in OWN_VARIABLES.items():
        staged[name] = {stage}
    return staged


def stage_inputs(previous, orfs_stages, environment, staged, results):
    """The lines that identify a stage's inputs, with each named file replaced by the hash of its contents.

    Files in the level's own results come from earlier stages, which the previous stage's hash stands for.
    """
    lines = [f"previous stage {previous}"]
    for name in sorted(environment):
        if name in DERIVED or (name in staged and not staged[name] & set(orfs_stages)):
            continue
        if name in LAYOUT_VIEWS and "netlist only" in orfs_stages:
            continue
        tokens = environment[name].split()
        for index, token in enumerate(tokens):
            path = Path(token)
            if path.is_absolute() and path.is_file() and results not in path.parents:
                tokens[index] = file_digest(path)
        lines.append(f"{name}={' '.join(tokens)}")
    return "\n".join(lines) + "\n"


def run(command, log, environment=None):
    print(f"  {' '.join(command)}", flush=True)
    if environment is not None:
        environment = dict(os.environ, **environment)
    with open(log, "a") as handle:
        process = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if process.returncode:
        sys.exit(f"error: '{' '.join(command)}' failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("stage")
    parser.add_argument("--force", action="store_true", help="run the stage even if its inputs are unchanged")
    args = parser.parse_args()

    stages = STAGES[args.level]
    names = [stage[0] for stage in stages]
    if args.stage not in names:
        sys.exit(f"error: {args.level} has no stage {args.stage} ({', '.join(names)})")

    config = ROOT / "flow" / args.level / "config.mk"
    level_build = ROOT / "build" / "flow" / args.level
    results = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / args.level / "base"
    stamps = level_build / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    staged = stage_variables()

    previous = ""
    for name, orfs_stages, targets, outputs in stages[: names.index(args.stage) + 1]:
        environment = settings(config)
        inputs = stage_inputs(previous, orfs_stages, environment, staged, results)
        digest = hashlib.sha256(inputs.encode()).hexdigest()
        stamp = stamps / name
        complete = all((results / output).is_file() for output in outputs)
        if complete and stamp.is_file() and stamp.read_text() == digest and not (args.force and name == args.stage):
            print(f"{args.level} {name}: inputs unchanged")
            previous = digest
            continue

        recorded = stamp.with_suffix(".inputs")
        if recorded.is_file():
            before = dict(line.split("=", 1) for line in recorded.read_text().splitlines() if "=" in line)
            after = dict(line.split("=", 1) for line in inputs.splitlines() if "=" in line)
            changed = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
            print(f"{args.level} {name}: changed {', '.join(changed) or 'results of the stage before'}")
        for later in names[names.index(name):]:
            (stamps / later).unlink(missing_ok=True)
        log = level_build / f"{name}.log"
        log.write_text("")
        print(f"{args.level} {name}: running, log in {log.relative_to(ROOT)}", flush=True)
        start = time.time()

        if name == "floorplan":
            if args.level == "lombok_ste":
                run(ORFS_MAKE + [f"DESIGN_CONFIG={config}", "do-1_synth"], log)
                targets = [target for target in targets if target != "do-1_synth"]
            run(["openroad", "-python", "-no_init", "-exit", environment["STE_FLOORPLAN_GENERATOR"], args.level,
                 str(results / "1_synth.odb"), str(level_build)], log)
        if name == "abstract":
            for corner in ("slow", "fast", "typ"):
                views = dict(environment, STE_VIEW_CORNER=corner, STE_RESULTS=str(results),
                             STE_VIEW_LIBS=environment[f"{corner.upper()}_LIB_FILES"])
                run(["openroad", "-no_init", "-exit", environment["STE_ABSTRACT_TCL"]], log, views)
        for target in targets:
            run(ORFS_MAKE + [f"DESIGN_CONFIG={config}"] + target.split(), log)

        missing = [output for output in outputs if not (results / output).is_file()]
        if missing:
            sys.exit(f"error: {args.level} {name} left no {' '.join(missing)}")
        stamp.write_text(digest)
        recorded.write_text(inputs)
        print(f"{args.level} {name}: done in {time.time() - start:.0f} s", flush=True)
        previous = digest


if __name__ == "__main__":
    main()
