#!/usr/bin/env python3
"""Cell counts of a level's top-level units from the flow's synthesis report (synth_stat.txt)."""

import re
import sys
from pathlib import Path


def units(report):
    text = Path(report).read_text()
    if "=== design hierarchy ===" not in text:
        sys.exit(f"error: {report} has no design hierarchy section")
    hierarchy = text.split("=== design hierarchy ===", 1)[1]
    counts = {}
    total = None
    for line in hierarchy.splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
        if not match:
            if total is not None and line.strip().startswith("+"):
                break
            continue
        count, name = int(match.group(1)), match.group(2)
        if total is None:
            total = count
            continue
        # each row counts the cells of its own module; a row's instance path names its top-level unit
        path = re.search(r"\$\w+\.(\S+)$", name)
        if not path:
            sys.exit(f"error: unparsed hierarchy row in {report}: {line.strip()}")
        unit = path.group(1).split(".")[0]
        counts[unit] = counts.get(unit, 0) + count
    if total is not None:
        counts["(top glue)"] = total - sum(counts.values())
    if total is None or not counts:
        sys.exit(f"error: no unit counts read from {report}")
    return total, counts


def main():
    reports = sys.argv[1:]
    if not reports:
        sys.exit("usage: unit_cells.py SYNTH_STAT [SYNTH_STAT ...]")
    tables = [units(report) for report in reports]
    names = sorted({name for _, counts in tables for name in counts})
    for name in names:
        print(f"{name:24s}" + "".join(f"{counts.get(name, 0):>10,}" for _, counts in tables))
    print(f"{'total':24s}" + "".join(f"{total:>10,}" for total, _ in tables))


if __name__ == "__main__":
    main()
