#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift


def reconnect(text, instance, pin, net):
    name = re.escape(f"\\{instance} ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance
    header = re.search(rf"\s{name}\s*\(", text)
    if not header:
        sys.exit(f"edit: instance {instance} not found")
    end = text.index(";", header.end())
    body = text[header.end():end]
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"edit: pin {pin} of {instance} not found")
    print(f"{instance}: {pin} now on {net}")
    return text[:header.end()] + body + text[end:]


def main():
    source, target = sys.argv[1:3]
    design = scan_shift.load("ste_engine", [source], [])
    chains, orphans, _ = scan_shift.trace_chains(design)
    if orphans or any(chain.faults for chain in chains[:3]):
        sys.exit("edit: the source netlist's chains 0 to 2 are not intact")
    with open(source) as handle:
        text = handle.read()

    # chain 0 loses a link
    middle = chains[0].members[len(chains[0].members) // 2]
    text = reconnect(text, design.name_of(middle), "SCD", "1'b0")

    # chain 1 keeps its links, but one cell leaves scan mode. A cell whose D is its scan input
    # would still shift, so the first cell past the middle with other D logic is taken.
    members = chains[1].members
    for position in range(len(members) // 2, len(members)):
        pins = design.pin_net[members[position]]
        if pins.get("D") not in (pins.get("SCD"), None):
            break
    text = reconnect(text, design.name_of(members[position]), "SCE", "1'b0")

    # chain 2 takes one cell's clock from test_mode and ends on scan_out[3]
    middle = chains[2].members[len(chains[2].members) // 2]
    text = reconnect(text, design.name_of(middle), "CLK", "test_mode")
    text = text.replace("scan_out[2]", "scan_out[swap]").replace("scan_out[3]", "scan_out[2]")
    text = text.replace("scan_out[swap]", "scan_out[3]")

    with open(target, "w") as handle:
        handle.write(text)


main()
