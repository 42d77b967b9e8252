"""Holds a placed level and its flow settings to the floorplan and scan targets.

openroad -python -no_init -exit scripts/check_floorplan.py LEVEL ODB [--config CONFIG] [--legal]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from orfs_settings import ROOT, settings  # noqa: E402

ENGINE_ASPECT = 1.4
ENGINE_START_UTILIZATION = 0.52
BANK_HALO = (10.08, 3.78)
TABLE_HALO = (10.08, 3.78)
CHANNEL_MAX = 40.0
ROW = 3.78

ROUTING = {
    "ste_engine": {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5"},
    "lombok_ste": {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "TopMetal1"},
}
SUPPLY_PIN_LAYER = {"ste_engine": "TopMetal1", "lombok_ste": "TopMetal2"}


class Check:
    def __init__(self, level, path, legal):
        self.level = level
        self.legal = legal
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.failures = []
        self.passes = 0

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            self.failures.append(f"no instance {name}")
        return inst

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def pins(self):
        found = {}
        for term in self.block.getBTerms():
            for pin in term.getBPins():
                for shape in pin.getBoxes():
                    found.setdefault(term.getName(), []).append((shape.getTechLayer().getName(), self.box(shape)))
        return found

    def edge(self, box):
        x0, y0, x1, y1 = box
        sides = []
        if abs(y0 - self.die[1]) < 1.0:
            sides.append("south")
        if abs(y1 - self.die[3]) < 1.0:
            sides.append("north")
        if abs(x0 - self.die[0]) < 1.0:
            sides.append("west")
        if abs(x1 - self.die[2]) < 1.0:
            sides.append("east")
        return sides

    def pin_rule(self, pattern, side, layers, low, high):
        """Every signal pin matching pattern lies on side, on one of layers, between low and high along it."""
        matched = 0
        for name, shapes in self.pins().items():
            if not re.match(pattern, name) or self.block.findBTerm(name).getSigType() in ("POWER", "GROUND"):
                continue
            matched += 1
            for layer, box in shapes:
                along = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
                self.expect(side in self.edge(box), f"pin {name} is not on the {side} edge")
                self.expect(layer in layers, f"pin {name} is on {layer}, not {' or '.join(layers)}")
                self.expect(low <= along <= high, f"pin {name} at {along:.2f} lies outside {low:.2f} to {high:.2f}")
        self.expect(matched > 0, f"no pin matches {pattern}")

    def halo_rule(self, macro, halo):
        """No row, and once legalized no cell, within the macro's keep-out."""
        x0, y0, x1, y1 = self.box(macro.getBBox())
        keep_out = (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])
        rows = [row.getName() for row in self.block.getRows() if self.overlaps(self.box(row.getBBox()), keep_out)]
        self.expect(not rows, f"{len(rows)} rows inside the keep-out of {macro.getName()}")
        inside = []
        for inst in self.cells():
            if not self.legal or not inst.isPlaced():
                continue
            if self.overlaps(self.box(inst.getBBox()), keep_out):
                inside.append(inst.getName())
        self.expect(not inside, f"{len(inside)} cells inside the keep-out of {macro.getName()}, "
                                f"such as {', '.join(inside[:3])}")

    @staticmethod
    def overlaps(first, second):
        return first[0] < second[2] - 0.01 and first[2] > second[0] + 0.01 and \
            first[1] < second[3] - 0.01 and first[3] > second[1] + 0.01

    def orientation_rule(self, macro, orientation):
        self.expect(macro.getOrient() == orientation,
                    f"{macro.getName()} is in {macro.getOrient()}, not {orientation}")

    def corner_rule(self, macro, corner):
        x0, y0, x1, y1 = self.box(macro.getBBox())
        near = {
            "north-west": abs(x0 - self.core[0]) < 1.0 and abs(y1 - self.core[3]) < ROW,
            "north-east": abs(x1 - self.core[2]) < 1.0 and abs(y1 - self.core[3]) < ROW,
            "south-west": abs(x0 - self.core[0]) < 1.0 and abs(y0 - self.core[1]) < 1.0,
            "south-east": abs(x1 - self.core[2]) < 1.0 and abs(y0 - self.core[1]) < 1.0,
        }
        self.expect(near[corner], f"{macro.getName()} is not in the {corner} corner")

    def utilization(self):
        area = sum(self.area(inst) for inst in self.block.getInsts())
        core = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        return area / core

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def scan_rule(self):
        flops = [inst for inst in self.cells()
                 if inst.getMaster().isSequential() and "lgcp" not in inst.getMaster().getName()]
        plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
        scan = len(flops) - len(plain)
        self.expect(scan > 0, "no scan flip-flops")
        self.expect(not plain, f"{len(plain)} flip-flops are not scan flops, such as {', '.join(plain[:3])}")
        return scan

    def chain_rule(self, values):
        """Each declared chain starts at its scan_in on a scan input and ends at its scan_out on a flop."""
        for entry in values.get("STE_SCAN_PORTS", "").split():
            port = entry.split(":")[1]
            loads = self.through_buffers(self.block.findBTerm(f"scan_in[{port}]"), downstream=True)
            self.expect(any(iterm.getMTerm().getName() == "SCD" for iterm in loads),
                        f"scan_in[{port}] reaches no scan flop")
            drivers = self.through_buffers(self.block.findBTerm(f"scan_out[{port}]"), downstream=False)
            self.expect(any(iterm.getInst().getMaster().getName().startswith("sg13g2_sdf") for iterm in drivers),
                        f"scan_out[{port}] is not driven by a scan flop")

    @staticmethod
    def through_buffers(term, downstream):
        """The cell pins beyond a port, looking through the port buffers."""
        if term is None or term.getNet() is None:
            return []
        found = []
        nets = [term.getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                if iterm.isOutputSignal() == downstream:
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("sg13g2_buf_"):
                    for other in inst.getITerms():
                        if other.getNet() is not None and other.isOutputSignal() == downstream and \
                                other.getSigType() == "SIGNAL":
                            nets.append(other.getNet())
                else:
                    found.append(iterm)
        return found

    def settings_rule(self, config):
        values = settings(config)
        self.chain_rule(values)
        for name, expected in ROUTING[self.level].items():
            self.expect(values.get(name) == expected, f"{name} is {values.get(name)}, not {expected}")
        supply = SUPPLY_PIN_LAYER[self.level]
        layers = set()
        for term in self.block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                layers.update(box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes())
        self.expect(layers == {supply}, f"supply pins on {', '.join(sorted(layers)) or 'no layer'}, not {supply}")
        cluster = values.get("CTS_CLUSTER_SIZE", "unset")
        self.expect(cluster.isdigit() and int(cluster) <= 8, f"CTS_CLUSTER_SIZE is {cluster}, not 8 or less")
        self.expect(values.get("SYNTH_HIERARCHICAL") == "1", "SYNTH_HIERARCHICAL is not 1")



def check_engine(check):
    banks = {m: check.inst(f"u_store/u_bank{m}/u_macro") for m in range(4)}
    if None in banks.values():
        return
    width = check.die[2] - check.die[0]
    height = check.die[3] - check.die[1]
    check.expect(abs(width / height - ENGINE_ASPECT) < 0.01, f"outline is {width / height:.3f} to 1, not 1.4")
    utilization = check.utilization()
    check.expect(ENGINE_START_UTILIZATION - 0.02 <= utilization <= 0.70,
                 f"utilization {utilization:.1%} outside {ENGINE_START_UTILIZATION - 0.02:.0%} to 70%")

    for m, corner in ((0, "north-west"), (1, "north-east"), (2, "south-west"), (3, "south-east")):
        check.corner_rule(banks[m], corner)
        check.orientation_rule(banks[m], "R0" if m < 2 else "MX")
        check.halo_rule(banks[m], BANK_HALO)

    # capture flops fixed on the rows in front of their bank's pins
    for m, bank in banks.items():
        members = [inst for inst in check.cells() if inst.getMaster().isSequential()
                   and re.match(rf"u_store/u_bank{m}/(dout_q|read_data)", inst.getName())]
        check.expect(len(members) == 32, f"bank {m} has {len(members)} capture flops, not 32")
        loose = [inst.getName() for inst in members if inst.getPlacementStatus() != "FIRM"]
        check.expect(not loose, f"{len(loose)} capture flops of bank {m} are not fixed")
        bank_box = check.box(bank.getBBox())
        far = []
        for inst in members:
            box = check.box(inst.getBBox())
            gap = bank_box[1] - box[3] if m < 2 else box[1] - bank_box[3]
            if not 0 <= gap <= BANK_HALO[1] + 2 * ROW or box[0] < bank_box[0] or box[2] > bank_box[2]:
                far.append(inst.getName())
        check.expect(not far, f"{len(far)} capture flops of bank {m} are not in front of its pins")

    low = check.box(banks[2].getBBox())[2] + BANK_HALO[0]
    high = check.box(banks[3].getBBox())[0] - BANK_HALO[0]
    check.pin_rule(r".", "south", ("Metal2", "Metal4"), low, high)


def check_top(check):
    engines = {e: check.inst(f"u_engine{e}") for e in range(4)}
    table = check.inst("u_prior_table/u_macro")
    if None in engines.values() or table is None:
        return
    boxes = {e: check.box(engine.getBBox()) for e, engine in engines.items()}
    for e, engine in engines.items():
        check.orientation_rule(engine, "R0" if e < 2 else "MX")
    check.expect(boxes[0][1] > boxes[2][3] and boxes[1][1] > boxes[3][3], "engines 0 and 1 are not north of 2 and 3")
    check.expect(boxes[0][2] < boxes[1][0] and boxes[2][2] < boxes[3][0], "engines 0 and 2 are not west of 1 and 3")
    spine = (max(boxes[2][3], boxes[3][3]), min(boxes[0][1], boxes[1][1]))
    north_channel = (boxes[0][2], boxes[1][0])
    south_channel = (boxes[2][2], boxes[3][0])
    for name, (low, high) in (("north", north_channel), ("south", south_channel)):
        check.expect(0 < high - low <= CHANNEL_MAX, f"{name} channel is {high - low:.2f} um, over {CHANNEL_MAX}")

    # channels carry wires only
    in_channels = []
    for inst in check.cells():
        if not check.legal or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = check.box(inst.getBBox())
        if x1 > north_channel[0] and x0 < north_channel[1] and (y0 >= spine[1] or y1 <= spine[0]):
            in_channels.append(inst.getName())
    check.expect(not in_channels, f"{len(in_channels)} cells in the channels, such as {', '.join(in_channels[:3])}")

    table_box = check.box(table.getBBox())
    check.orientation_rule(table, "R0")
    check.expect(spine[0] <= table_box[1] and table_box[3] <= spine[1], "the prior table is not in the spine")
    check.halo_rule(table, TABLE_HALO)

    check.pin_rule(r"bf_|clk$|rst_n$", "west", ("Metal3", "Metal5"), spine[0], spine[1])
    check.pin_rule(r"res_", "east", ("Metal3", "Metal5"), spine[0], spine[1])
    check.pin_rule(r"h", "north", ("Metal2", "Metal4"), *north_channel)
    check.pin_rule(r"test_mode$|scan_", "south", ("Metal2", "Metal4"), *south_channel)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(ROUTING))
    parser.add_argument("odb")
    parser.add_argument("--config", help="flow configuration; the level's own by default")
    parser.add_argument("--legal", action="store_true", help="the cells are legalized, so none may be in a keep-out")
    args = parser.parse_args()

    check = Check(args.level, args.odb, args.legal)
    {"ste_engine": check_engine, "lombok_ste": check_top}[args.level](check)
    scan = check.scan_rule()
    check.settings_rule(Path(args.config or ROOT / "flow" / args.level / "config.mk").resolve())

    for failure in check.failures:
        print(f"FAIL {args.level}: {failure}")
    summary = f"{check.passes} passed, {len(check.failures)} failed"
    print(f"{args.level}: {scan} scan flops, utilization {check.utilization():.1%}; {summary}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
