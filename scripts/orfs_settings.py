"""The variables that ORFS exports to its stages for one design configuration."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ORFS_MAKE = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile")]


def settings(config):
    """Variables that the configuration sets or changes, as a stage would see them."""
    command = ORFS_MAKE + [f"DESIGN_CONFIG={config}", "--eval", "ste-environment: ; @env -0", "ste-environment"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, check=True)
    found = {}
    for entry in result.stdout.split(b"\0"):
        if b"=" in entry:
            name, value = entry.decode(errors="replace").split("=", 1)
            if os.environ.get(name) != value:
                found[name] = value
    return found
