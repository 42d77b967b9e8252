#!/usr/bin/env python3
"""Build the run-time copy of the IHP SG13G2 ORFS platform without the withdrawn macro."""

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def is_withdrawn_view(path):
    return path.name.startswith(WITHDRAWN)


def drop_lines(path):
    data = path.read_bytes()
    if WITHDRAWN.encode() not in data or b"\0" in data:
        return False
    lines = data.decode().splitlines(keepends=True)
    kept = [line for line in lines if WITHDRAWN not in line]
    path.write_text("".join(kept))
    return True


def remaining(root):
    found = []
    for path in sorted(root.rglob("*")):
        if path.is_symlink() or not path.is_file():
            continue
        if WITHDRAWN in path.name or WITHDRAWN.encode() in path.read_bytes():
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "ihp-sg13g2"))
    parser.add_argument("--out", default="build/platform/ihp-sg13g2")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    if not (source / "config.mk").is_file():
        sys.exit(f"error: no platform at {source}")

    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)

    removed = []

    def ignore(folder, names):
        skipped = [name for name in names if is_withdrawn_view(Path(name))]
        removed.extend(Path(folder, name) for name in skipped)
        return skipped

    shutil.copytree(source, out, symlinks=True, ignore=ignore)

    # lists that name the macro lose that line, and nothing else changes
    edited = [path for path in sorted(out.rglob("*"))
              if path.is_file() and not path.is_symlink() and drop_lines(path)]

    for path in removed:
        print(f"removed {path.relative_to(source)}")
    for path in edited:
        print(f"edited  {path.relative_to(out)}")

    left = remaining(out)
    if left or not removed:
        for path in left:
            print(f"error: {WITHDRAWN} still in {path}", file=sys.stderr)
        if not removed:
            print(f"error: {WITHDRAWN} was not found in {source}", file=sys.stderr)
        sys.exit(1)
    print(f"platform {out}: {WITHDRAWN} withdrawn")


if __name__ == "__main__":
    main()
