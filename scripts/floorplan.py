"""Writes the outline (outline.mk) and the floorplan script (floorplan.tcl) of one level from its synthesized database.

Run under openroad -python: openroad -python -no_init -exit scripts/floorplan.py LEVEL ODB OUT_DIR
"""

import math
import re
import sys
from pathlib import Path

import odb

SITE_X = 0.48
ROW_Y = 3.78
MARGIN_X = 21 * SITE_X
MARGIN_Y = 3 * ROW_Y
# the engine's die is held to the outline goal, so its core keeps only a narrow ring for the pins and rails
ENGINE_MARGIN_X = 10 * SITE_X
ENGINE_MARGIN_Y = ROW_Y

# engine
ENGINE_UTILIZATION = 0.52
ENGINE_ASPECT = 1.4
BANK_HALO_X = 10.08
BANK_HALO_Y = 3.78
# fences of the window and the lanes, at this density of their own cells
FENCE_UTILIZATION = 0.6
ENGINE_PIN_GROUPS = [
    r"in_",
    r"ctl_",
    r"(clk|rst_n|test_mode|scan_en)$|scan_in|scan_out",
    r"ctr_",
    r"sum_",
]

# top
CHANNEL_WIDTH = 83 * SITE_X
SPINE_UTILIZATION = 0.45
TABLE_HALO = 10.08
WEST_PIN_GROUPS = [r"bf_valid$", r"bf_ready$", r"bf_line", r"bf_frame", r"bf_data", r"clk$", r"rst_n$"]
EAST_PIN_GROUPS = [r"res_valid$", r"res_ready$", r"res_data"]
NORTH_PIN_GROUPS = [r"hclk$", r"hresetn$", r"hsel$", r"hready$", r"htrans", r"hwrite$", r"hsize", r"haddr",
                    r"hwdata", r"hreadyout$", r"hresp$", r"hrdata"]
SOUTH_PIN_GROUPS = [r"test_mode$", r"scan_en$", r"scan_in", r"scan_out"]


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def um(value):
    return f"{value:.2f}"


class Level:
    def __init__(self, odb_path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(odb_path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def size(self, master):
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def cell_area(self):
        # buffers from synthesis are removed at the floorplan, so they do not size it
        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith("sg13g2_buf_"):
                continue
            width, height = self.size(master)
            area += width * height
        return area

    def unit_area(self, prefix):
        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if inst.getName().startswith(prefix) and not master.getName().startswith("sg13g2_buf_"):
                width, height = self.size(master)
                area += width * height
        return area

    def macros(self):
        return {inst.getName(): inst for inst in self.block.getInsts() if inst.getMaster().isBlock()}

    def find_macro(self, pattern):
        found = [inst for name, inst in self.macros().items() if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"error: {len(found)} macros match {pattern}")
        return found[0]

    def signal_ports(self):
        return [term for term in self.block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]

    def ordered_ports(self, groups):
        def bit(name):
            match = re.search(r"\[(\d+)\]$", name)
            return int(match.group(1)) if match else -1

        ordered = []
        for pattern in groups:
            members = [term.getName() for term in self.signal_ports() if re.match(pattern, term.getName())]
            members = [name for name in members if name not in ordered]
            ordered += sorted(members, key=lambda name: (re.sub(r"\[\d+\]$", "", name), bit(name)))
        return ordered


def pin_lines(names, edge, start, end, layers, fixed):
    """place_pin commands spreading names evenly from start to end along one die edge."""
    if not names:
        return []
    # where one track per pin does not fit, the layers share each position
    positions = len(names)
    if positions * SITE_X > end - start:
        positions = math.ceil(len(names) / len(layers))
    pitch = max(SITE_X, snap_down((end - start) / positions, SITE_X))
    span = pitch * (positions - 1)
    first = snap_down((start + end - span) / 2, SITE_X)
    lines = []
    for index, name in enumerate(names):
        slot = index if positions == len(names) else index // len(layers)
        along = first + slot * pitch
        layer = layers[index % len(layers)]
        if edge in ("south", "north"):
            location = f"{um(along)} {um(fixed)}"
        else:
            location = f"{um(fixed)} {um(along)}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} -force_to_die_boundary")
    return lines


def outline_lines(die_width, die_height, margin_x=MARGIN_X, margin_y=MARGIN_Y):
    return [
        f"export DIE_AREA = 0 0 {um(die_width)} {um(die_height)}",
        f"export CORE_AREA = {um(margin_x)} {um(margin_y)} {um(die_width - margin_x)} {um(die_height - margin_y)}",
    ]


def engine(level):
    banks = {m: level.find_macro(rf"u_store/u_bank{m}/u_macro") for m in range(4)}
    bank_width, bank_height = level.size(banks[0].getMaster())
    cells = level.cell_area()
    macros = sum(bank_width * bank_height for _ in banks)
    core_area = (cells + macros) / ENGINE_UTILIZATION

    # die of 1.4 to 1 around the core at the margins
    a = ENGINE_ASPECT
    b = -(2 * ENGINE_MARGIN_X + 2 * a * ENGINE_MARGIN_Y)
    c = 4 * ENGINE_MARGIN_X * ENGINE_MARGIN_Y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap_up(die_height - 2 * ENGINE_MARGIN_Y, ROW_Y)
    core_width = snap_up(ENGINE_ASPECT * (core_height + 2 * ENGINE_MARGIN_Y) - 2 * ENGINE_MARGIN_X, SITE_X)
    core_width = max(core_width, snap_up(2 * bank_width + 2 * BANK_HALO_X + 100.0, SITE_X))
    core_height = max(core_height, snap_up(2 * bank_height + 2 * BANK_HALO_Y + 100.0, ROW_Y))
    die_width = core_width + 2 * ENGINE_MARGIN_X
    die_height = core_height + 2 * ENGINE_MARGIN_Y
    core = (ENGINE_MARGIN_X, ENGINE_MARGIN_Y, ENGINE_MARGIN_X + core_width, ENGINE_MARGIN_Y + core_height)

    north_y = core[1] + snap_down(core_height - bank_height, ROW_Y)
    places = {
        0: (core[0], north_y, "R0"),
        1: (core[2] - bank_width, north_y, "R0"),
        2: (core[0], core[1], "MX"),
        3: (core[2] - bank_width, core[1], "MX"),
    }

    tcl = [f"# engine {um(die_width)} x {um(die_height)} um, {cells:.0f} um2 of cells and {macros:.0f} um2 of banks"]
    tcl += ["set block [ord::get_db_block]", ""]
    tcl.append("# banks in the corners, pins toward the central band")
    for m, (x, y, orientation) in places.items():
        tcl.append(f"place_macro -macro_name u_store/u_bank{m}/u_macro -location {{{um(x)} {um(y)}}} "
                   f"-orientation {orientation} -exact")
    tcl.append("")

    # the window between the northern banks, the four lanes as one block under it, so that every tap
    # wire stays short
    gap = (places[0][0] + bank_width + BANK_HALO_X, places[1][0] - BANK_HALO_X)
    window_height = snap_up(level.unit_area("u_window/") / FENCE_UTILIZATION / (gap[1] - gap[0]), ROW_Y)
    lanes_area = level.unit_area("g_lane\\[") / FENCE_UTILIZATION
    lanes_width = snap_up(min(core_width - 2 * 150.0, lanes_area / 250.0), SITE_X)
    lanes_height = snap_up(lanes_area / lanes_width, ROW_Y)
    lanes_x = snap_down((core[0] + core[2] - lanes_width) / 2, SITE_X)
    lanes_top = north_y - BANK_HALO_Y
    fences = {
        "window": ("u_window/", (gap[0], core[3] - window_height, gap[1], core[3])),
        "lanes": ("g_lane\\[", (lanes_x, lanes_top - lanes_height, lanes_x + lanes_width, lanes_top)),
    }
    tcl.append("# window and lanes fenced")
    for name, (prefix, box) in fences.items():
        corners = " ".join(str(round(value * level.dbu)) for value in box)
        tcl += [
            f"set region [odb::dbRegion_create $block {name}_fence]",
            "$region setRegionType EXCLUSIVE",
            f"odb::dbBox_create $region {corners}",
            f"set group [odb::dbGroup_create $region {name}_group]",
            "foreach inst [$block getInsts] {",
            f"  if {{[string first {{{prefix}}} [$inst getName]] == 0}} {{",
            "    $group addInst $inst",
            "  }",
            "}",
        ]
    tcl.append("")

    tcl.append("# signal pins on the south edge between the southern banks")
    start = places[2][0] + bank_width + BANK_HALO_X + 5.0
    end = places[3][0] - BANK_HALO_X - 5.0
    names = level.ordered_ports(ENGINE_PIN_GROUPS)
    missing = [term.getName() for term in level.signal_ports() if term.getName() not in names]
    if missing:
        sys.exit(f"error: ports in no pin group: {' '.join(missing)}")
    tcl += pin_lines(names, "south", start, end, ["Metal2", "Metal4"], 0.0)
    return outline_lines(die_width, die_height, ENGINE_MARGIN_X, ENGINE_MARGIN_Y), tcl


def top(level):
    engines = {e: level.find_macro(rf"u_engine{e}") for e in range(4)}
    table = level.find_macro(r"u_prior_table/u_macro")
    engine_width, engine_height = level.size(engines[0].getMaster())
    table_width, table_height = level.size(table.getMaster())

    core_width = snap_up(2 * engine_width + CHANNEL_WIDTH, SITE_X)
    cells = level.cell_area()
    spine_height = (cells / SPINE_UTILIZATION + table_width * table_height) / core_width
    spine_height = snap_up(max(spine_height, table_height + 2 * TABLE_HALO + 2 * ROW_Y), ROW_Y)
    core_height = 2 * engine_height + spine_height
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    spine = (core[1] + engine_height, core[1] + engine_height + spine_height)
    east_x = core[2] - engine_width
    west_channel = core[0] + engine_width

    tcl = [f"# top {um(die_width)} x {um(die_height)} um, spine {um(spine_height)} um high, "
           f"{cells:.0f} um2 of cells"]
    tcl += ["set block [ord::get_db_block]", ""]
    tcl.append("# engines in two rows, all pins toward the spine")
    places = {
        0: (core[0], spine[1], "R0"),
        1: (east_x, spine[1], "R0"),
        2: (core[0], core[1], "MX"),
        3: (east_x, core[1], "MX"),
    }
    for e, (x, y, orientation) in places.items():
        tcl.append(f"place_macro -macro_name u_engine{e} -location {{{um(x)} {um(y)}}} -orientation {orientation} -exact")
    tcl.append("")

    tcl.append("# prior table in the middle of the spine")
    table_x = snap_down((core[0] + core[2] - table_width) / 2, SITE_X)
    table_y = spine[0] + snap_down((spine_height - table_height) / 2, ROW_Y)
    tcl.append(f"place_macro -macro_name u_prior_table/u_macro -location {{{um(table_x)} {um(table_y)}}} "
               f"-orientation R0 -exact")
    tcl.append("")

    tcl.append("# channels between the engines of a row carry wires only")
    tcl.append(f"create_blockage -region {{{um(west_channel)} {um(spine[1])} {um(east_x)} {um(die_height)}}}")
    tcl.append(f"create_blockage -region {{{um(west_channel)} 0.00 {um(east_x)} {um(spine[0])}}}")
    tcl.append("")

    tcl.append("# link and clock on the west edge, results on the east edge, both beside the spine")
    tcl += pin_lines(level.ordered_ports(WEST_PIN_GROUPS), "west", spine[0] + 5.0, spine[1] - 5.0,
                     ["Metal3", "Metal5"], 0.0)
    tcl += pin_lines(level.ordered_ports(EAST_PIN_GROUPS), "east", spine[0] + 5.0, spine[1] - 5.0,
                     ["Metal3", "Metal5"], die_width)
    tcl.append("")
    tcl.append("# register port and fabric clock through the north channel, test pins through the south one")
    tcl += pin_lines(level.ordered_ports(NORTH_PIN_GROUPS), "north", west_channel + 1.0, east_x - 1.0,
                     ["Metal2", "Metal4"], die_height)
    tcl += pin_lines(level.ordered_ports(SOUTH_PIN_GROUPS), "south", west_channel + 1.0, east_x - 1.0,
                     ["Metal2", "Metal4"], 0.0)

    placed = set()
    for groups in (WEST_PIN_GROUPS, EAST_PIN_GROUPS, NORTH_PIN_GROUPS, SOUTH_PIN_GROUPS):
        placed.update(level.ordered_ports(groups))
    missing = [term.getName() for term in level.signal_ports() if term.getName() not in placed]
    if missing:
        sys.exit(f"error: ports in no pin group: {' '.join(missing)}")
    return outline_lines(die_width, die_height), tcl


def main():
    name, odb_path, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    level = Level(odb_path)
    outline, tcl = {"ste_engine": engine, "lombok_ste": top}[name](level)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text("\n".join(outline) + "\n")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")
    print(f"{name}: {outline[0]}")


if __name__ == "__main__":
    main()
