#!/usr/bin/env python3
"""Write the seed tables of the normalizer and the divide into their RTL."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ste_model import RECIPROCAL_SEEDS, RSQRT_SEEDS  # noqa: E402

INDENT = " " * 6


def rsqrt_rows():
    seeds, squares, offsets = [], [], []
    for index, seed in enumerate(RSQRT_SEEDS, start=16):
        square = (seed * seed) >> 16
        # the multiplier takes r - 512, so the offset is q (1024 i + 512) - 2^32,
        # which is a multiple of 512
        offset = square * (1024 * index + 512) - (1 << 32)
        assert offset % 512 == 0 and -256 <= offset // 512 < 256
        assert seed < (1 << 17) and square < (1 << 18)
        seeds.append(f"6'd{index}: seed = 17'd{seed};")
        squares.append(f"6'd{index}: square = 18'd{square};")
        value = offset // 512
        sign = "-" if value < 0 else ""
        offsets.append(f"6'd{index}: offset = {sign}9'sd{abs(value)};")
    return {"rsqrt seed": seeds, "rsqrt square": squares, "rsqrt offset": offsets}


def reciprocal_rows():
    rows = []
    for index, seed in enumerate(RECIPROCAL_SEEDS):
        assert seed < (1 << 17)
        rows.append(f"6'd{index}: seed = 17'd{seed};")
    return {"reciprocal seed": rows}


# each table is the body of a case statement between '// begin NAME table'
# and '// end NAME table'
def fill(path, tables):
    text = path.read_text()
    for name, rows in tables.items():
        pattern = re.compile(
            rf"(^[ \t]*// begin {name} table\n)(.*?)(^[ \t]*// end {name} table\n)",
            re.S | re.M)
        body = "".join(f"{INDENT}{row}\n" for row in rows)
        text, count = pattern.subn(lambda match: match.group(1) + body + match.group(3), text)
        if count != 1:
            raise SystemExit(f"{path}: expected one '{name}' table, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="only compare, write nothing")
    args = parser.parse_args()

    targets = [
        (ROOT / "rtl" / "ste_rsqrt.sv", rsqrt_rows()),
        (ROOT / "rtl" / "ste_divide.sv", reciprocal_rows()),
    ]
    stale = []
    for path, tables in targets:
        text = fill(path, tables)
        if text != path.read_text():
            stale.append(path.relative_to(ROOT))
            if not args.check:
                path.write_text(text)
    if args.check and stale:
        raise SystemExit("tables out of date: " + ", ".join(map(str, stale)))


if __name__ == "__main__":
    main()
