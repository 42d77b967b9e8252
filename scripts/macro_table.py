#!/usr/bin/env python3
"""Writes the memory-test table of every SRAM macro (doc/macro_table.rst) from the netlists, or from the RTL.

Each level is read from its final netlist, else its synthesized netlist, else its RTL through yosys read_slang,
and the table says which. Ties, clocks and resets are traced in that netlist. Contents and word layouts are not
in any netlist and come from the table CONTENTS below.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
MACRO_LIBERTY = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in MACROS]

ENGINE = "ste_engine"
TOP = "lombok_ste"
DESIGNS = {ENGINE: ROOT / "designs" / "ste_engine.json", TOP: ROOT / "design.json"}
RTL = "RTL"

# contents and word layout, from the Lombok-STE specification, sections Reference store, Prior table and
# Memory map for memory test
CONTENTS = [
    {
        "path": r"u_engine(?P<engine>\d)/u_store/u_bank(?P<bank>\d)/u_macro",
        "function": "reference store of engine {engine}, bank {bank}, reference frame lines {lines}",
        "address": "``64 l + w`` for sample ``s`` of line ``L``, with ``l = L div 4`` and ``w = s div 8``",
        "bits": "15:0 sample ``8w + {low}``, 31:16 sample ``8w + {high}``, both 16-bit signed",
    },
    {
        "path": r"u_prior_table/u_macro",
        "function": "prior table: search center of every kernel of the previous tracking frame",
        "address": "``8 L + k div 4`` for kernel ``k`` (0 to 31) of line ``L`` (0 to 31)",
        "bits": "byte ``b`` (bits ``8b+7:8b``) of word ``8 L + j`` holds the center of kernel ``4 j + b``, "
                "8-bit signed whole samples, written alone by bit mask",
    },
]

RTL_SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
RTL_ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
RTL_INVERTERS = {"$not", "$logic_not"}
RTL_BUFFERS = {"$pos", "$buf"}


class CellLibrary:
    """What the tracer needs of each kit cell: sequential or not, asynchronous pins, buffers, ties."""

    def __init__(self, path):
        text = path.read_text(errors="replace")
        self.async_pins = {}
        self.sequential = set()
        self.clock_gates = set()
        self.buffers = set()
        self.inverters = set()
        self.ties = {}
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M):
                self.sequential.add(name)
                pins = set()
                for expression in re.findall(r'^\s*(?:clear|preset)\s*:\s*"([^"]*)"', body, re.M):
                    pins.update(re.findall(r"[A-Za-z_]\w*", expression))
                self.async_pins[name] = pins
            if "clock_gating_integrated_cell" in body:
                self.clock_gates.add(name)
            functions = re.findall(r'^\s*function\s*:\s*"([^"]*)"', body, re.M)
            inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body, re.S)
            if len(functions) == 1 and len(inputs) == 1:
                function = functions[0].replace(" ", "")
                if function == inputs[0]:
                    self.buffers.add(name)
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                    self.inverters.add(name)
            if len(functions) == 1 and not inputs and functions[0].strip() in ("0", "1"):
                self.ties[name] = functions[0].strip()


class Netlist:
    """One level, flattened by yosys, with the driver of every net bit."""

    def __init__(self, name, module, library):
        self.name = name
        self.cells = {}
        self.drivers = {}
        self.ports = {}
        for port, entry in module["ports"].items():
            self.ports[port] = entry
            if entry["direction"] in ("input", "inout"):
                for index, bit in enumerate(entry["bits"]):
                    self.drivers[bit] = ("port", port, index)
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            # read_slang names a register after the signal that it drives
            hdlname = cell.get("attributes", {}).get("hdlname")
            path = "/".join(hdlname.split()) if hdlname else cell_name.removeprefix("$driver$").replace(".", "/")
            path = path.replace("\\", "")
            cell["path"] = path
            self.cells[cell_name] = cell
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        self.drivers[bit] = ("cell", cell_name, pin)
        self.library = library

    def is_sequential(self, cell):
        return cell["type"] in RTL_SEQUENTIAL or cell["type"] in self.library.sequential

    def async_bits(self, cell):
        pins = RTL_ASYNC_PINS if cell["type"].startswith("$") else self.library.async_pins.get(cell["type"], set())
        return [bit for pin in pins for bit in cell["connections"].get(pin, [])]

    def input_bits(self, cell):
        return [bit for pin, direction in cell.get("port_directions", {}).items() if direction == "input"
                for bit in cell["connections"].get(pin, [])]

    def through_buffers(self, bit):
        """The first driver of a bit that is no buffer or inverter, and whether the bit is inverted from it."""
        inverted = False
        for _ in range(1000):
            if bit in ("0", "1", "x", "z"):
                return ("constant", bit), inverted
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", None), inverted
            if driver[0] == "port":
                return driver, inverted
            cell = self.cells[driver[1]]
            kind = cell["type"]
            if kind in self.library.ties:
                return ("constant", self.library.ties[kind], kind), inverted
            if kind in self.library.buffers or kind in RTL_BUFFERS or kind in self.library.inverters or kind in RTL_INVERTERS:
                inverted ^= kind in self.library.inverters or kind in RTL_INVERTERS
                bit = self.input_bits(cell)[0]
                continue
            return driver, inverted
        raise RuntimeError(f"{self.name}: buffer chain without end")

    def cone(self, bits, async_only=False):
        """Ports and sequential cells that reach the bits through logic. With async_only, sequential cells are
        crossed through their asynchronous pins."""
        ports, registers = set(), set()
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen or bit in ("0", "1", "x", "z"):
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                ports.add(driver[1])
                continue
            cell = self.cells[driver[1]]
            if self.is_sequential(cell):
                if driver[1] in registers:
                    continue
                registers.add(driver[1])
                if async_only:
                    queue.extend(self.async_bits(cell))
                continue
            if cell["type"] in self.library.ties:
                continue
            queue.extend(self.input_bits(cell))
        return ports, registers

    def owner(self, cell_name):
        return self.cells[cell_name]["path"].rsplit("/", 1)[0] if "/" in self.cells[cell_name]["path"] else ""


def source_of(level, rtl_only):
    """The best description of a level that exists: final netlist, synthesized netlist, else RTL."""
    for file, kind in [] if rtl_only else [("6_final.v", "final netlist"), ("1_2_yosys.v", "synthesized netlist")]:
        path = RESULTS / level / "base" / file
        if path.is_file():
            return kind, [path], f"{kind} ({path.relative_to(ROOT)})"
    files = json.loads(DESIGNS[level].read_text())["files"]
    return RTL, [ROOT / file for file in files], f"RTL through yosys read_slang (the files of {DESIGNS[level].relative_to(ROOT)})"


def stub_for(netlist):
    """A black box with the ports of a level, for reading the level above from its netlist."""
    lines = [f"(* blackbox *) module {netlist.name} ({', '.join(netlist.ports)});"]
    for port, entry in netlist.ports.items():
        width = len(entry["bits"])
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {entry['direction']} {span}{port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_level(level, kind, files, library, work, below=None):
    liberty = " ".join(str(path) for path in [CELL_LIBERTY] + MACRO_LIBERTY)
    commands = [f"read_liberty -lib {liberty}"]
    if kind == RTL:
        blackbox = f"--blackboxed-module {below.name} " if below else ""
        commands.append(f"read_slang --top {level} {blackbox}" + " ".join(str(path) for path in files))
    else:
        commands.append("read_verilog " + " ".join(str(path) for path in files))
        if below:
            stub = work / f"{below.name}_stub.v"
            stub.write_text(stub_for(below))
            commands.append(f"read_verilog -nooverwrite {stub}")
    out = work / f"{level}.json"
    # synthesis keeps the units apart with keep_hierarchy, which flatten would honour
    commands += [f"hierarchy -top {level}", "proc", "setattr -mod -unset keep_hierarchy", "flatten",
                 f"write_json {out}"]
    log = work / f"{level}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"error: yosys could not read {level} ({kind}):\n{result.stderr or log.read_text()[-2000:]}")
    module = json.loads(out.read_text())["modules"].get(level)
    if module is None:
        sys.exit(f"error: yosys gave no module {level}")
    return Netlist(level, module, library)


def describe_constant(netlist, bits):
    values = []
    cells = set()
    for bit in bits:
        driver, inverted = netlist.through_buffers(bit)
        if driver[0] != "constant" or driver[1] not in ("0", "1"):
            return None
        values.append(str(int(driver[1]) ^ inverted))
        if len(driver) > 2:
            cells.add(driver[2])
    if len(set(values)) != 1:
        return None
    how = f" ({', '.join(sorted(cells))})" if cells else ""
    return values[0], how


def pin_states(netlist, cell):
    connections = cell["connections"]
    states = {}
    delays = []
    for pin in sorted(pin for pin in connections if re.fullmatch(r"[A-Z]_DLY", pin)):
        constant = describe_constant(netlist, connections[pin])
        delays.append(f"{pin} tied to {constant[0]}{constant[1]}" if constant else f"{pin} driven by logic")
    states["delay"] = ", ".join(delays) or "no delay pin"
    constant = describe_constant(netlist, connections.get("A_BM", []))
    states["A_BM"] = f"tied to {constant[0]}{constant[1]}" if constant else "driven by logic"
    bist = sorted(pin for pin in connections if pin.startswith("A_BIST_"))
    loose = [pin for pin in bist if describe_constant(netlist, connections[pin]) != describe_constant(
        netlist, connections["A_BIST_EN"])]
    enable = describe_constant(netlist, connections.get("A_BIST_EN", []))
    if enable and not loose:
        states["BIST"] = f"all {len(bist)} A_BIST pins tied to {enable[0]}{enable[1]}"
    else:
        state = f"tied to {enable[0]}" if enable else "driven by logic"
        states["BIST"] = f"A_BIST_EN {state}, driven otherwise: {', '.join(loose) or 'none'}"
    address = connections.get("A_ADDR", [])
    tied = [index for index, bit in enumerate(address) if describe_constant(netlist, [bit])]
    states["address"] = (len(address), tied)
    return states


def clock_of(netlist, cell):
    driver, inverted = netlist.through_buffers(cell["connections"]["A_CLK"][0])
    if driver[0] == "port":
        return ("port", driver[1], inverted)
    if driver[0] == "cell":
        gate = netlist.cells[driver[1]]
        kind = "gate" if gate["type"] in netlist.library.clock_gates else "cell"
        return (kind, gate["path"], inverted)
    return (driver[0], None, inverted)


def reset_of(netlist, cell):
    """Where the asynchronous resets of the flip-flops that drive the macro's enables come from."""
    bits = [bit for pin in ("A_MEN", "A_WEN", "A_REN") for bit in cell["connections"].get(pin, [])]
    _, registers = netlist.cone(bits)
    sources = set()
    for name in registers:
        register = netlist.cells[name]
        for bit in netlist.async_bits(register):
            driver, _ = netlist.through_buffers(bit)
            if driver[0] == "port":
                sources.add(("", (driver[1],)))
            elif driver[0] == "cell":
                ports, synchronizer = netlist.cone([bit], async_only=True)
                owners = sorted({netlist.owner(name) for name in synchronizer} or {netlist.owner(driver[1])})
                sources.add((" and ".join(owners), tuple(sorted(ports))))
    return sources, len(registers)


def top_sources(top, instance, pins):
    """The top's ports behind the named pins of one engine instance."""
    cell = next(cell for cell in top.cells.values() if cell["path"] == instance)
    found = {}
    for pin in pins:
        driver, _ = top.through_buffers(cell["connections"][pin][0])
        if driver[0] == "port":
            found[pin] = driver[1]
        elif driver[0] == "cell":
            found[pin] = top.cells[driver[1]]["path"]
        else:
            found[pin] = f"{driver[0]} {driver[1] or ''}".strip()
    return found


def contents_of(path):
    for entry in CONTENTS:
        match = re.fullmatch(entry["path"], path)
        if match:
            fields = match.groupdict()
            if "bank" in fields:
                fields["low"] = 2 * int(fields["bank"])
                fields["high"] = 2 * int(fields["bank"]) + 1
                fields["lines"] = ", ".join(str(int(fields["engine"]) + 4 * line) for line in range(8))
            return {key: entry[key].format(**fields) for key in ("function", "address", "bits")}
    sys.exit(f"error: no contents known for macro {path}: extend CONTENTS")


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "doc" / "macro_table.rst"))
    parser.add_argument("--rtl", action="store_true", help="read both levels from the RTL even where netlists exist")
    args = parser.parse_args()

    library = CellLibrary(CELL_LIBERTY)
    with tempfile.TemporaryDirectory(prefix="macro_table.") as folder:
        work = Path(folder)
        engine_kind, engine_files, engine_read = source_of(ENGINE, args.rtl)
        engine = read_level(ENGINE, engine_kind, engine_files, library, work)
        top_kind, top_files, top_read = source_of(TOP, args.rtl)
        top = read_level(TOP, top_kind, top_files, library, work, below=engine)

    instances = sorted(cell["path"] for cell in top.cells.values() if cell["type"] == ENGINE)
    entries = []
    for level, prefixes in ((engine, instances), (top, [""])):
        found = []
        for cell in sorted(level.cells.values(), key=lambda cell: cell["path"]):
            if cell["type"] in MACROS:
                found.append((cell, clock_of(level, cell), *reset_of(level, cell), pin_states(level, cell)))
        inputs = [port for port, entry in level.ports.items() if entry["direction"] == "input"]
        for prefix in prefixes:
            mapping = top_sources(top, prefix, inputs) if prefix else {}
            entries += [(prefix, *facts, mapping) for facts in found]

    contents_rows, pin_rows = [], []
    for prefix, cell, clock, resets, registers, states, mapping in entries:
        path = f"{prefix}/{cell['path']}" if prefix else cell["path"]
        contents = contents_of(path)
        width, tied = states["address"]
        span = f"0 to {2 ** width - 1}" + (f" (address bits {tied} tied)" if tied else "")
        contents_rows.append([f"``{path}``", cell["type"], contents["function"], span, contents["address"],
                              contents["bits"]])

        def outside(port):
            return mapping.get(port, port)

        if clock[0] == "port":
            clock_text = f"``{outside(clock[1])}``" + (" inverted" if clock[2] else "")
        elif clock[1]:
            where = f"``{prefix + '/' if prefix else ''}{clock[1]}``"
            clock_text = f"gated by {where}" if clock[0] == "gate" else f"from {where}"
        else:
            clock_text = clock[0]
        reset_texts = []
        for owner, ports in sorted(resets):
            names = ", ".join(f"``{outside(port)}``" for port in ports)
            if owner:
                where = f"{prefix}/{owner}" if prefix else owner
                reset_texts.append(f"``{where}``, from {names}")
            else:
                reset_texts.append(names)
        reset_text = "; ".join(reset_texts) or "none found"
        pin_rows.append([f"``{path}``", states["delay"], states["BIST"], states["A_BM"], clock_text,
                         f"{reset_text} ({registers} flip-flops)"])

    lines = [
        ".. Generated by scripts/macro_table.py (python3 scripts/macro_table.py). Edit the generator, not this file.",
        "",
        f"This table was generated with ``{ENGINE}`` read from its {engine_read} and ``{TOP}`` from its {top_read}.",
        "Ties, clocks and resets were traced in what was read. Contents, addresses and word layouts follow the",
        "specification, sections Reference store, Prior table and Memory map for memory test.",
        "",
    ]
    lines += rst_table(["instance", "macro", "contents", "addresses", "address of a word", "word layout"],
                       contents_rows, [22, 14, 18, 8, 20, 18])
    lines += ["", "Each macro's pins are connected as follows. The reset column names the source of the "
              "asynchronous reset of the flip-flops that drive ``A_MEN``, ``A_WEN`` and ``A_REN``, since the "
              "macros have no reset pin of their own.", ""]
    lines += rst_table(["instance", "delay pin", "BIST pins", "A_BM", "clock at A_CLK", "reset of the enable flip-flops"],
                       pin_rows, [24, 14, 20, 12, 10, 20])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(entries)} macros, {ENGINE} from its {engine_read}, {TOP} from its {top_read}")
    if len(entries) != 17:
        sys.exit(f"error: {len(entries)} macros found, 17 expected")


if __name__ == "__main__":
    main()
