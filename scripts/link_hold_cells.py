#!/usr/bin/env python3
"""Delay cells between the link's port flip-flops and the registers that they feed.

Run under openroad -python: openroad -python -no_init -exit scripts/link_hold_cells.py ODB
"""

import re
import sys
from collections import Counter

import odb

PORT_FLOPS = re.compile(r"^u_link_ingress/bf_(data|line|frame|valid)_q")
PASS_THROUGH = ("sg13g2_dlygate", "sg13g2_buf_")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    flops = [inst for inst in block.getInsts() if PORT_FLOPS.match(inst.getName())]
    if not flops:
        sys.exit("error: no link port flip-flops found")

    lengths = Counter()
    cells = set()
    for flop in flops:
        net = output_net(flop)
        if net is None:
            sys.exit(f"error: {flop.getName()} drives no net")
        # every path through buffers and delay cells to the first other cell
        stack = [(net, 0)]
        while stack:
            net, count = stack.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith(PASS_THROUGH):
                    delay = master.startswith("sg13g2_dlygate")
                    if delay:
                        cells.add(inst.getName())
                    stack.append((output_net(inst), count + delay))
                else:
                    lengths[count] += 1

    print(f"port flip-flops {len(flops)}, delay cells {len(cells)}, loads {sum(lengths.values())}")
    for count in sorted(lengths):
        print(f"  loads after {count} delay cells: {lengths[count]}")


if __name__ == "__main__":
    main()
