#!/usr/bin/env python3
"""Power of a level by unit, from the instance table of a sign-off power run (power/instances.tsv)."""

import csv
import re
import sys
from collections import defaultdict

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|delaybuf|clkinv|clkbuf_link)")
PHYSICAL = re.compile(r"^(FILLER|ANTENNA|TAP|PHY|antenna_)")
ENGINE_UNITS = {
    r"^g_lane\[\d+\]\.u_lane": "lanes",
    r"^u_store": "store",
    r"^u_kernel_buffer": "kernel buffer",
    r"^u_window": "reference window",
    r"^u_sequencer": "sequencer",
    r"^u_sum_output": "sum output",
    r"^u_ingress": "ingress",
}
TOP_UNITS = {
    r"^u_engine\d": "engines",
    r"^u_link_ingress": "link",
    r"^u_column_merge\d|^u_center_merge": "sum merge",
    r"^u_normalizer": "normalizer",
    r"^u_peak_fit": "peak and fit",
    r"^u_prior_table|^u_center_server": "prior table",
    r"^u_result_egress": "result egress",
    r"^u_register_file|^u_control_sync|^u_status_sync|^u_core_control|^u_\w*reset_sync": "registers and control",
}


def unit_of(name, units):
    if CLOCK_TREE.match(name) or CLOCK_TREE.match(name.split("/")[-1]):
        return "clock tree"
    for pattern, unit in units.items():
        if re.match(pattern, name):
            return unit
    return "repair buffers and glue"


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("ste_engine", "lombok_ste"):
        sys.exit("usage: power_by_unit.py ste_engine|lombok_ste INSTANCES_TSV")
    units = ENGINE_UNITS if sys.argv[1] == "ste_engine" else TOP_UNITS
    totals = defaultdict(float)
    rows = 0
    with open(sys.argv[2]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "total_w"} <= set(reader.fieldnames or []):
            sys.exit(f"error: {sys.argv[2]} has no instance and total_w columns")
        for row in reader:
            rows += 1
            if PHYSICAL.match(row["instance"]):
                continue
            totals[unit_of(row["instance"], units)] += float(row["total_w"])
    if not rows:
        sys.exit(f"error: {sys.argv[2]} has no instances")
    whole = sum(totals.values())
    for unit, watts in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {watts * 1e3:9.2f} mW {100 * watts / whole:5.1f}%")
    print(f"{'total':24s} {whole * 1e3:9.2f} mW")


if __name__ == "__main__":
    main()
