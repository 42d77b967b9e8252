import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cadence  # noqa: E402

PROBE = """`timescale 1ns / 1ps

module cadence_probe;

  wire clk = lombok_ste_tb.clk;
  integer handle;

  initial begin
    string path;
    if (!$value$plusargs("cadence_trace=%s", path)) path = "cadence_trace.txt";
    handle = $fopen(path, "w");
    $fdisplay(handle, "lanes %0d", ste_pkg::LANES);
  end

  always @(negedge clk) begin
    $fdisplay(handle, "%0d %b %b %b %b %b %b %b %b %0d %0d",
              lombok_ste_tb.clk_cycle,
              ENGINE.clear,
              ENGINE.sum_reserve,
              ENGINE.sum_room,
              ENGINE.u_sequencer.running_valid & (ENGINE.u_sequencer.running_cycle == 4'd15),
              ENGINE.energy_write,
              ENGINE.result_valid,
              ENGINE.sum_ready,
              ENGINE.sum_valid,
              ENGINE.u_sum_output.count,
              ENGINE.u_sum_output.reserved);
  end

endmodule
"""

FIELDS = ("cycle", "clear", "start", "room", "end", "energy", "counted", "ready", "valid", "count", "reserved")
ROW = re.compile(r"^\d+( [01]){8} \d+ \d+$")


class CompareError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CompareError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def simulate(lanes, engine, test, out, timeout):
    folder = out / f"lanes_{lanes}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # package copy with LANES set, the RTL itself stays as committed
    package = (ROOT / "rtl/ste_pkg.sv").read_text()
    package, changed = re.subn(r"(parameter int LANES = )\d+;", rf"\g<1>{lanes};", package)
    if changed != 1:
        raise CompareError("rtl/ste_pkg.sv has no single 'parameter int LANES = N;' line")
    (folder / "ste_pkg.sv").write_text(package)
    (folder / "probe.sv").write_text(PROBE.replace("ENGINE", f"lombok_ste_tb.dut.u_engine{engine}"))

    files = json.loads((ROOT / "design.json").read_text())["files"]
    if "rtl/ste_pkg.sv" not in files:
        raise CompareError("design.json does not list rtl/ste_pkg.sv")
    files = [str(folder / "ste_pkg.sv") if name == "rtl/ste_pkg.sv" else name for name in files]

    if "PDK_ROOT" not in os.environ:
        raise CompareError("PDK_ROOT is not set")
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = ["tests/models/sg13g2_slgcp_1.v", str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              str(sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"), str(sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CompareError(f"{tool} is not installed")

    binary = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "lombok_ste_tb", "-s", "cadence_probe",
               *models, *files, "tb/lombok_ste_tb.sv", str(folder / "probe.sv")]
    if run(command, folder / "build.log", timeout) != 0:
        raise CompareError(f"iverilog failed at {lanes} lanes, see {folder / 'build.log'}")

    trace = folder / "trace.txt"
    command = ["vvp", "-n", str(binary), f"+test={test}", f"+cadence_trace={trace}"]
    status = run(command, folder / "run.log", timeout)
    verdicts = [line for line in (folder / "run.log").read_text().splitlines() if line.startswith("BENCH ")]
    if status != 0 or verdicts != ["BENCH PASS"]:
        raise CompareError(f"the bench run {test} did not pass at {lanes} lanes (vvp exit {status}): "
                           f"{verdicts or 'no verdict'}")
    return read_trace(trace, lanes)


def read_trace(path, lanes):
    if not path.exists():
        raise CompareError(f"no trace {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"lanes {lanes}":
        raise CompareError(f"{path} does not begin with 'lanes {lanes}': {lines[:1]}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not ROW.match(line):
            raise CompareError(f"{path} line {number} is not a trace row: {line!r}")
        rows.append(dict(zip(FIELDS, map(int, line.split()))))
    if not rows:
        raise CompareError(f"{path} holds no cycles")
    for previous, row in zip(rows, rows[1:]):
        if row["cycle"] != previous["cycle"] + 1:
            raise CompareError(f"{path} skips from cycle {previous['cycle']} to {row['cycle']}")
    return rows


def span(values):
    values = sorted(set(values))
    if not values:
        return "none"
    return f"{values[0]}" if len(values) == 1 else f"{values[0]} to {values[-1]}"


def compare(lanes, rows, latency):
    faults = []
    notes = []
    engine = cadence.Engine(lanes, start=0, latency=latency)
    predicted = []
    differences = {"room": [], "count": [], "reserved": [], "sum_valid": []}
    early = []
    roomless = []

    # replay the sum output with the RTL's starts and sum_ready
    for row in rows:
        cycle = row["cycle"]
        model = {"room": int(engine.room()), "count": engine.count, "reserved": engine.reserved,
                 "sum_valid": int(engine.port is not None)}
        rtl = {"room": row["room"], "count": row["count"], "reserved": row["reserved"], "sum_valid": row["valid"]}
        for name in differences:
            if model[name] != rtl[name]:
                differences[name].append((cycle, rtl[name], model[name]))

        if row["start"] and not engine.due(cycle):
            early.append(cycle)
        if row["start"] and not engine.room():
            roomless.append(cycle)

        send = engine.sending() and not row["clear"]
        engine.clock(cycle, 0, bool(row["ready"]), send, bool(row["start"]))

        # the comparison follows a clear only while nothing is in flight
        if row["clear"]:
            if engine.results or engine.count or engine.reserved:
                raise CompareError(f"clear at cycle {cycle} with passes in flight")
            predicted += engine.passes
            engine = cadence.Engine(lanes, start=0, latency=latency)
            engine.ready_q = bool(row["ready"])
    predicted += engine.passes

    if early:
        faults.append(f"{len(early)} passes started before the model's previous pass ended, first at cycle {early[0]}")
    if roomless:
        faults.append(f"{len(roomless)} passes started without room in the model, first at cycle {roomless[0]}")
    for name, found in differences.items():
        if found:
            cycle, rtl, model = found[0]
            faults.append(f"{name} differs in {len(found)} cycles, first at cycle {cycle} (RTL {rtl}, model {model})")

    # pass ends and counts in the RTL, paired in order
    starts = [row["cycle"] for row in rows if row["start"]]
    ends = [row["cycle"] for row in rows if row["end"]]
    counted = [row["cycle"] for row in rows if row["counted"]]
    writes = [row["cycle"] for row in rows if row["energy"]]
    last = rows[-1]["cycle"]
    complete = [item for item in predicted if item[2] <= last]
    if not starts:
        raise CompareError("no pass started in the trace")
    if len(ends) != len(starts) or len(counted) != len(complete):
        faults.append(f"{len(starts)} passes started, {len(ends)} ended and {len(counted)} counted in the RTL, "
                      f"{len(complete)} counted by the model")

    rtl_latency = [count - end for end, count in zip(ends, counted)]
    model_latency = [count - end for _, end, count in complete]
    end_faults = sum(rtl != model[1] for rtl, model in zip(ends, predicted))
    count_faults = sum(rtl != model[2] for rtl, model in zip(counted, complete))
    if end_faults or count_faults:
        faults.append(f"pass end to counted: RTL {span(rtl_latency)}, model {span(model_latency)} "
                      f"({end_faults} ends and {count_faults} counts of {len(counted)} passes differ)")
    notes.append(f"{len(starts)} passes, pass end to counted: RTL {span(rtl_latency)}, "
                 f"model {span(model_latency)}")

    # the count must come with the pass's last energy
    last_writes = []
    for end, count in zip(ends, counted):
        window = [cycle for cycle in writes if end < cycle <= count]
        if len(window) != lanes or window[-1] != count:
            faults.append(f"pass ending at cycle {end}: energies written at {window}, counted at {count}")
            break
        last_writes.append(window[-1] - end)
    notes.append(f"last energy written at pass end + {span(last_writes)}, {lanes} energies a pass")

    # cycles from room coming back to the next start, where room was short since the start before
    room = {row["cycle"]: row["room"] for row in rows}
    back_to_back = []
    held = []
    for earlier, later in zip(starts, starts[1:]):
        short = [cycle for cycle in range(earlier + 1, later) if not room[cycle]]
        if short:
            waited = later - short[-1] - 1
            (back_to_back if later - earlier == cadence.PASS_CYCLES else held).append(waited)
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    free = cadence.simulate(lanes, 1 if lanes == 3 else 2, 7, latency=latency)
    notes.append(f"starts {cadence.PASS_CYCLES} cycles apart: {gaps.count(cadence.PASS_CYCLES)}, "
                 f"further apart: {len(gaps) - gaps.count(cadence.PASS_CYCLES)}")
    notes.append(f"sum output margin at starts {cadence.PASS_CYCLES} cycles apart: RTL {span(back_to_back)}, "
                 f"model's own cadence run {'none' if free['margin'] is None else free['margin']}; "
                 f"room back before a held start: {span(held)}")
    notes.append(f"room, count, reserved and sum_valid compared in {len(rows)} cycles")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4], choices=[3, 4, 6])
    parser.add_argument("--engine", type=int, default=0, choices=range(4))
    parser.add_argument("--test", default="hold_results", help="run of the locked bench (default hold_results)")
    parser.add_argument("--result-latency", type=int, metavar="CYCLES",
                        help="model the count this many cycles after a pass's end instead of lanes + 3")
    parser.add_argument("--out", type=Path, default=ROOT / "build/cadence_compare")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each compile and each run")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    counted = arguments.result_latency if arguments.result_latency is not None else f"lanes + {cadence.CROSS_LATENCY}"
    print(f"model/cadence.py with a pass counted {counted} cycles after its end, against engine {arguments.engine} "
          f"in the bench run {arguments.test} (Icarus), {' and '.join(map(str, arguments.lanes))} lanes")

    def one(lanes):
        try:
            rows = simulate(lanes, arguments.engine, arguments.test, out, arguments.timeout)
            return compare(lanes, rows, arguments.result_latency)
        except CompareError as error:
            return [str(error)], []

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(one, arguments.lanes))

    failed = False
    for lanes, (faults, notes) in zip(arguments.lanes, results):
        for note in notes:
            print(f"{lanes} lanes: {note}")
        for fault in faults:
            print(f"CADENCE FAIL {lanes} lanes: {fault}")
        failed = failed or bool(faults)

    lanes_text = " and ".join(map(str, arguments.lanes))
    if failed:
        print(f"CADENCE COMPARE FAIL at {lanes_text} lanes")
        return 1
    print(f"CADENCE COMPARE PASS at {lanes_text} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
