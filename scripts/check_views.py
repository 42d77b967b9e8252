"""Reads a level's hand-off views back: LEF and Liberty in OpenROAD, GDS in KLayout, netlist and SPEF as text.

Run with the KLayout Python: $PYTHON_EXE scripts/check_views.py LEVEL FOLDER [--platform DIR]
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
# tolerance for the GDS outline against the LEF size: one manufacturing grid step
GRID_UM = 0.005

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def passed(message):
    print(f"ok   {message}", flush=True)


def expected_files(level, folder):
    files = [folder / f"{level}.gds", folder / f"{level}.lef", folder / f"{level}.v"]
    files += [folder / f"{level}_{corner}.lib" for corner in CORNERS]
    files += [folder / f"{level}_{corner}.spef" for corner in CORNERS]
    files += [folder / "constraints" / f"{level}_{mode}.sdc" for mode in MODES]
    files.append(folder / "constraints" / f"{level}.sdc")
    return files


def read_lef(level, path):
    """Size, pins and layers of the level's MACRO, or None where the text is broken."""
    text = path.read_text(errors="replace")
    body = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{path.name}: no MACRO {level} ... END {level}")
        return None
    if not re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M):
        fail(f"{path.name}: no END LIBRARY")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        fail(f"{path.name}: MACRO {level} has no SIZE")
        return None
    pins = {}
    for name, text in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", text, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", text, re.M)
        supply = bool(use) and use.group(1) in ("POWER", "GROUND")
        pins[name] = "supply" if supply else direction.group(1) if direction else "none"
    layers = set(re.findall(r"^\s*LAYER\s+(\w+)\s*;", body.group(1), re.M))
    return float(size.group(1)), float(size.group(2)), pins, layers


def check_liberty_text(level, path):
    text = path.read_text(errors="replace")
    opened, closed = text.count("{"), text.count("}")
    if opened == 0 or opened != closed:
        fail(f"{path.name}: {opened} opening and {closed} closing braces")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text, re.M):
        fail(f"{path.name}: no cell {level}")
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    if arcs == 0:
        fail(f"{path.name}: no timing arcs")
    # an output's arcs are indexed by the load outside the level, so a capacitance on the pin would count the
    # level's own net twice in every reader's delay
    loaded = [(name, float(value)) for name, value in re.findall(
        r"^\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\w+\s*;\s*)?direction\s*:\s*output\s*;"
        r"\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;",
        text, re.M) if float(value) != 0]
    if loaded:
        shown = ", ".join(f"{name} {value} pF" for name, value in loaded[:3])
        fail(f"{path.name}: {len(loaded)} output pins carry capacitance ({shown})")
    return arcs


def openroad_session(level, folder, platform, corner, lef_pins):
    """The LEF and one corner's Liberty into OpenROAD, and a one-instance netlist linked against them."""
    with tempfile.TemporaryDirectory(prefix="check_views.") as scratch:
        netlist = Path(scratch) / "views_link.v"
        netlist.write_text(f"module views_link;\n  {level} u_block ();\nendmodule\n")
        script = Path(scratch) / "read.tcl"
        script.write_text("\n".join([
            f"read_lef {platform / 'lef' / 'sg13g2_tech.lef'}",
            f"read_lef {platform / 'lef' / 'sg13g2_stdcell.lef'}",
            f"read_lef {folder / f'{level}.lef'}",
            f"set master [[ord::get_db] findMaster {level}]",
            f'if {{$master eq "NULL"}} {{ error "no master {level} after read_lef" }}',
            "puts \"VIEWS lef [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]\"",
            f"read_liberty {folder / f'{level}_{corner}.lib'}",
            f"read_verilog {netlist}",
            "link_design views_link",
            "foreach pin [get_pins u_block/*] {",
            "  puts \"VIEWS pin [get_property $pin lib_pin_name] [get_property $pin direction]\"",
            "}",
            "puts \"VIEWS linked\"",
        ]) + "\n")
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                    text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{level}_{corner}.lib with {level}.lef: OpenROAD did not run: {error}")
            return None
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.match(r"\[?ERROR|Error:", line)]
    if result.returncode or errors or "VIEWS linked" not in output:
        fail(f"{level}_{corner}.lib with {level}.lef: OpenROAD did not link (exit {result.returncode}): "
             + " | ".join(errors or output.strip().splitlines()[-3:]))
        return None
    size = re.search(r"^VIEWS lef (\S+) (\S+)$", output, re.M)
    pins = dict(re.findall(r"^VIEWS pin (\S+) (\w+)$", output, re.M))
    if lef_pins is None:
        passed(f"{level}_{corner}.lib: read with {level}.lef and linked, pins not compared")
        return float(size.group(1)), float(size.group(2))
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
    signal = {name: directions.get(way, way.lower()) for name, way in lef_pins.items()}
    missing = sorted(set(signal) - set(pins))
    extra = sorted(set(pins) - set(signal))
    # the model lists supply pins as inputs
    turned = sorted(name for name in set(signal) & set(pins) if signal[name] not in (pins[name], "supply"))
    if missing or extra or turned:
        fail(f"{level}_{corner}.lib against {level}.lef: {len(missing)} pins missing ({' '.join(missing[:5])}), "
             f"{len(extra)} extra ({' '.join(extra[:5])}), {len(turned)} of other direction ({' '.join(turned[:5])})")
        return None
    passed(f"{level}_{corner}.lib: read with {level}.lef and linked, {len(pins)} pins agree")
    return float(size.group(1)), float(size.group(2))


def gds_layers(platform):
    """LEF layer name to GDS layer number, from the kit's stream map."""
    numbers = {}
    for line in (platform / "sg13g2.map").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(",") and fields[0] not in numbers:
            numbers[fields[0]] = int(fields[2])
    return numbers


def check_gds(level, path, lef, platform):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path.name}: KLayout cannot read it: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        fail(f"{path.name}: top cells are {tops}, none is {level}")
        return
    top = layout.cell(level)
    present = {layout.get_info(index).layer for index in layout.layer_indexes()
               if not top.bbox_per_layer(index).empty()}
    if lef is None:
        fail(f"{path.name}: no LEF size to compare with")
        return
    width, height, _, lef_layers = lef
    numbers = gds_layers(platform)
    unknown = sorted(layer for layer in lef_layers if layer not in numbers)
    absent = sorted(layer for layer in lef_layers if layer in numbers and numbers[layer] not in present)
    if unknown or absent:
        fail(f"{path.name}: LEF layers {' '.join(unknown)} not in the stream map, {' '.join(absent)} empty in the GDS")
    # a macro whose GDS was not merged in leaves an empty cell behind
    hollow = sorted({layout.cell(index).name for index in top.each_child_cell()
                     if not re.match(r"sg13g2_|VIA_", layout.cell(index).name) and layout.cell(index).bbox().empty()})
    if hollow:
        fail(f"{path.name}: macros without shapes: {' '.join(hollow)}")
    box = top.dbbox()
    if abs(box.left) > GRID_UM or abs(box.bottom) > GRID_UM or abs(box.right - width) > GRID_UM \
            or abs(box.top - height) > GRID_UM:
        fail(f"{path.name}: bounding box {box} differs from the LEF size {width} x {height}")
        return
    macros = {layout.cell(index).name for index in top.each_child_cell() if not re.match(r"sg13g2_|VIA_", layout.cell(index).name)}
    passed(f"{path.name}: top cell {level}, {len(present)} layers with shapes, {box.width():.3f} x {box.height():.3f} um "
           f"as the LEF, macros {' '.join(sorted(macros))} with shapes")


def check_netlist(level, path):
    text = path.read_text(errors="replace")
    if not re.search(rf"^\s*module\s+\\?{re.escape(level)}\b", text, re.M) or not re.search(r"^\s*endmodule\s*$", text, re.M):
        fail(f"{path.name}: no module {level} with its endmodule")
        return
    passed(f"{path.name}: module {level}, {text.count('endmodule')} modules")


def check_spef(level, path):
    nets = 0
    header = False
    with open(path, errors="replace") as spef:
        first = spef.readline()
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
            elif re.match(rf'\*DESIGN\s+"?{re.escape(level)}"?\s*$', line):
                header = True
    if not first.startswith("*SPEF") or not header or nets == 0:
        fail(f"{path.name}: no SPEF header for {level} or no *D_NET")
        return
    passed(f"{path.name}: {nets} nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "ihp-sg13g2"))
    args = parser.parse_args()
    level, folder, platform = args.level, Path(args.folder), Path(args.platform)

    for path in expected_files(level, folder):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path}: missing or empty")
    if failures:
        sys.exit(f"check_views {level}: {len(failures)} views missing in {folder}")

    lef = read_lef(level, folder / f"{level}.lef")
    for corner in CORNERS:
        arcs = check_liberty_text(level, folder / f"{level}_{corner}.lib")
        print(f"     {level}_{corner}.lib: {arcs} timing groups")
        size = openroad_session(level, folder, platform, corner, lef[2] if lef else None)
        if size and lef and (abs(size[0] - lef[0]) > GRID_UM or abs(size[1] - lef[1]) > GRID_UM):
            fail(f"{level}.lef: OpenROAD reads {size[0]} x {size[1]}, the text says {lef[0]} x {lef[1]}")
    check_gds(level, folder / f"{level}.gds", lef, platform)
    check_netlist(level, folder / f"{level}.v")
    for corner in CORNERS:
        check_spef(level, folder / f"{level}_{corner}.spef")

    if failures:
        sys.exit(f"check_views {level}: FAIL, {len(failures)} faults in {folder}")
    print(f"check_views {level}: PASS, {folder}")


if __name__ == "__main__":
    main()
