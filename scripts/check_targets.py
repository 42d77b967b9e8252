"""Holds both levels to the targets that the sign-off command does not measure.

openroad -python -no_init -exit scripts/check_targets.py [--only PART,...] [--stage STAGE] [--out DIR]
"""

import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CHANNEL_MAX, ENGINE_START_UTILIZATION, Check  # noqa: E402
from orfs_settings import ROOT  # noqa: E402

PARTS = ("utilization", "channels", "link", "ir")
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# the outline is sized to a whole percent
UTILIZATION_TOLERANCE = 0.005

# the levels' drops add, and the whole may take 3% of the supply
IR_TOTAL_PCT = 3.0

TOP_SDC = ROOT / "constraints" / "lombok_ste_func.sdc"
LINK_PORTS = "bf_*"
LINK_FLOPS = "u_link_ingress/bf_*"


def liberty(corner, *macros):
    cells = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C"}[corner]
    files = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    files += [KIT / "sg13g2_sram" / "lib" / f"{macro}_{cells}.lib" for macro in macros]
    return files


class Targets:
    def __init__(self, args):
        self.args = args
        self.engine = Path(args.engine)
        self.top = Path(args.top)
        self.out = Path(args.out)
        self.out.mkdir(parents=True, exist_ok=True)
        self.failures = 0
        self.passes = 0

    def verdict(self, passed, text):
        print(f"TARGET {'PASS' if passed else 'FAIL'} {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1

    def need(self, *paths):
        missing = [str(path) for path in paths if not Path(path).is_file()]
        if missing:
            raise CannotRun(f"missing {', '.join(missing)}")

    def routed(self, results):
        """The stage's database and parasitics; before routing, the placement's estimate stands in."""
        database = results / f"{self.args.stage}.odb"
        spef = results / f"{self.args.stage}.spef"
        if self.args.stage == "6_final":
            self.need(database, spef)
            return database, spef
        self.need(database)
        return database, None

    def session(self, name, script, environment):
        """One openroad session of a helper script; its STE-TARGET lines, split into words."""
        log = self.out / f"{name}.log"
        environment = dict(os.environ, PLATFORM_DIR=str(Path(self.args.platform).resolve()), **environment)
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit",
                   str(ROOT / "scripts" / script)]
        process = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
        log.write_text(process.stdout + process.stderr)
        if process.returncode:
            raise CannotRun(f"{script} stopped with exit {process.returncode}, see {log}")
        return [line.split()[1:] for line in process.stdout.splitlines() if line.startswith("STE-TARGET ")]

    def utilization(self):
        synthesized = self.engine / "1_synth.odb"
        floorplan = Path(self.args.engine_floorplan or self.engine / "2_floorplan.odb")
        self.need(synthesized, floorplan)
        netlist = Check("ste_engine", synthesized, False)
        outline = Check("ste_engine", floorplan, False)

        # the floorplan stage removes synthesis buffers before anything is placed
        area = sum(netlist.area(inst) for inst in netlist.block.getInsts()
                   if not inst.getMaster().getName().startswith("sg13g2_buf_"))
        x0, y0, x1, y1 = outline.core
        utilization = area / ((x1 - x0) * (y1 - y0))
        low = ENGINE_START_UTILIZATION - UTILIZATION_TOLERANCE
        high = ENGINE_START_UTILIZATION + UTILIZATION_TOLERANCE
        self.verdict(low <= utilization <= high,
                     f"engine starting utilization {utilization:.2%} ({area:,.0f} um2 of cells and macros "
                     f"in a core of {x1 - x0:.2f} x {y1 - y0:.2f} um), target {low:.1%} to {high:.1%}")

    def channels(self):
        database = self.top / f"{self.args.stage}.odb"
        self.need(database)
        top = Check("lombok_ste", database, False)
        boxes = {}
        for index in range(4):
            inst = top.inst(f"u_engine{index}")
            if inst is None:
                raise CannotRun(f"{database} has no u_engine{index}")
            boxes[index] = top.box(inst.getBBox())
        widths = {"north": boxes[1][0] - boxes[0][2], "south": boxes[3][0] - boxes[2][2]}
        for name, width in widths.items():
            self.verdict(0 < width <= CHANNEL_MAX, f"top {name} channel {width:.2f} um, at most {CHANNEL_MAX:g} um")

    def link(self):
        limits = tomllib.loads(Path(self.args.top_limits).read_text())
        clock = next(entry for entry in limits["timing"]["clock"]
                     if entry["name"] == "clk" and "func" in entry.get("modes", ["func"]))
        port = next(entry for entry in limits["timing"]["port"]
                    if entry["name"] == LINK_PORTS and "func" in entry.get("modes", ["func"]))
        period = clock["period_ns"]
        uncertainty = clock["uncertainty_ns"][1]
        outside = max(port["input_ns"][1], port["output_ns"][1])
        inside = period - outside
        allowed = inside - uncertainty

        database, spef = self.routed(self.top)
        views = self.top_views("slow")
        lines = self.session("link", "link_budget.tcl", {
            "STE_LINK_LIBS": " ".join(map(str, views)),
            "STE_LINK_ODB": str(database),
            "STE_LINK_SPEF": str(spef or ""),
            "STE_LINK_SDC": str(TOP_SDC),
            "STE_LINK_PORTS": self.args.link_ports,
            "STE_LINK_FLOPS": self.args.link_flops,
        })

        flops = {}
        paths = []
        faults = []
        for words in lines:
            if words[0] == "flop" and words[2] == "unclocked":
                faults.append(f"{words[1]} has no clock")
            elif words[0] == "flop":
                flops[words[1]] = float(words[2])
            elif words[1:] and words[2] == "none":
                faults.append(f"{words[0]} {words[1]} has no timed path")
            elif words[0] == "input":
                port_name, flop, route, setup, capture, _ = words[1:]
                paths.append((float(route) + float(setup) - float(capture), port_name, flop,
                              f"input path {float(route):.3f} + setup {float(setup):.3f} "
                              f"- clock {float(capture):.3f} ns"))
            elif words[0] == "output":
                port_name, flop, to_port, latency, _ = words[1:]
                paths.append((float(latency) + float(to_port), port_name, flop,
                              f"clock {float(latency):.3f} + clock to port {float(to_port):.3f} ns"))
            else:
                raise CannotRun(f"link_budget.tcl line not understood: {' '.join(words)}")
        if not flops or not paths:
            raise CannotRun(f"link_budget.tcl reported {len(flops)} port flops and {len(paths)} port paths")
        faults += [f"{port_name} reaches {flop}, which is not a port flop"
                   for _, port_name, flop, _ in paths if flop not in flops]

        worst = max(paths)
        spread = max(flops.values()) - min(flops.values())
        self.verdict(not faults and worst[0] <= allowed,
                     f"link budget: worst {worst[0]:.3f} ns inside at {worst[1]} ({worst[3]}), "
                     f"at most {allowed:.3f} ns ({inside:.3f} ns inside less {uncertainty:g} ns uncertainty); "
                     f"{len(paths)} port paths, insertion delay {min(flops.values()):.3f} to "
                     f"{max(flops.values()):.3f} ns, skew {spread:.3f} ns over {len(flops)} port flops"
                     + "".join(f"; {fault}" for fault in faults[:5]))

    def top_views(self, corner):
        engine_view = self.engine / f"ste_engine_{corner}.lib"
        self.need(engine_view)
        return liberty(corner, "RM_IHPSG13_1P_256x32_c2_bm_bist") + [engine_view]

    def ir(self):
        # the sign-off command measures each level's drop against its share; the sum of the two is the target here
        drops = {}
        for level, limits, report in (("ste_engine", self.args.engine_limits, self.args.engine_signoff),
                                      ("lombok_ste", self.args.top_limits, self.args.top_signoff)):
            share = tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"]
            self.need(Path(report))
            figures = json.loads(Path(report).read_text()).get("figures", {})
            if "ir_drop_pct" not in figures:
                raise CannotRun(f"{report} has no ir_drop_pct figure")
            drops[level] = figures["ir_drop_pct"]
            self.verdict(drops[level] <= share,
                         f"{level} static IR drop: {drops[level]:.2f}%, at most {share:g}% (sign-off run {report})")
        total = sum(drops.values())
        self.verdict(total <= IR_TOTAL_PCT, f"static IR drop of both levels: {total:.2f}%, at most {IR_TOTAL_PCT:g}%")


class CannotRun(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default=",".join(PARTS), help=f"some of {', '.join(PARTS)}")
    parser.add_argument("--engine", default=str(RESULTS / "ste_engine" / "base"), help="the engine's flow results")
    parser.add_argument("--top", default=str(RESULTS / "lombok_ste" / "base"), help="the top's flow results")
    parser.add_argument("--stage", default="6_final", help="the stage timed and analysed, 6_final for sign-off")
    parser.add_argument("--engine-floorplan", help="the engine's outline; its 2_floorplan.odb by default")
    parser.add_argument("--engine-limits", default=str(ROOT / "signoff" / "ste_engine.limits.toml"))
    parser.add_argument("--top-limits", default=str(ROOT / "signoff" / "lombok_ste.limits.toml"))
    parser.add_argument("--link-ports", default=LINK_PORTS)
    parser.add_argument("--link-flops", default=LINK_FLOPS)
    parser.add_argument("--engine-signoff", default=str(ROOT / "build" / "signoff" / "ste_engine" / "report.json"))
    parser.add_argument("--top-signoff", default=str(ROOT / "build" / "signoff" / "lombok_ste" / "report.json"))
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "ihp-sg13g2"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build" / "check_targets"))
    args = parser.parse_args()

    parts = args.only.split(",")
    unknown = set(parts) - set(PARTS)
    if unknown:
        sys.exit(f"error: no part {', '.join(sorted(unknown))}")
    targets = Targets(args)
    for part in parts:
        try:
            getattr(targets, part)()
        except (CannotRun, OSError, KeyError, IndexError, StopIteration, ValueError,
                subprocess.SubprocessError) as error:
            targets.verdict(False, f"{part}: cannot run: {error}")
    print(f"CHECK TARGETS {'FAIL' if targets.failures else 'PASS'}: {targets.passes} passed, "
          f"{targets.failures} failed")
    sys.exit(1 if targets.failures else 0)


if __name__ == "__main__":
    main()
