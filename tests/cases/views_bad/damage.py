"""Copies a level's views and damages one of them: damage.py VIEWS COPY LEVEL liberty|lef|gds|output_capacitance"""

import re
import shutil
import sys
from pathlib import Path

source, copy, level, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy, ignore=shutil.ignore_patterns("logs"))

if kind == "liberty":
    # cut in the middle of a cell group, as an interrupted copy would leave it
    path = copy / f"{level}_typ.lib"
    data = path.read_bytes()
    path.write_bytes(data[: len(data) // 2])
elif kind == "output_capacitance":
    # the capacitance that write_timing_model gives an output pin, on the first output pin of the typical model
    path = copy / f"{level}_typ.lib"
    text, count = re.subn(r"(pin\s*\(\s*\"?[^\")]+\"?\s*\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*)[-+0-9.eE]+", r"\g<1>0.0769",
                          path.read_text(), count=1)
    if count != 1:
        sys.exit(f"error: {path} has no output pin")
    path.write_text(text)
elif kind == "lef":
    path = copy / f"{level}.lef"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if line.strip() != f"END {level}"))
elif kind == "gds":
    # overwrite a stretch of records in the middle of the stream
    path = copy / f"{level}.gds"
    data = bytearray(path.read_bytes())
    middle = len(data) // 2
    data[middle:middle + 4096] = b"\xff" * 4096
    path.write_bytes(bytes(data))
else:
    sys.exit(f"error: no damage called {kind}")
print(f"{copy}: {kind} damaged")
