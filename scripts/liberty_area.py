"""Cell areas from the ASAP7 slow-corner Liberty files of the flow."""

import glob
import gzip
import os
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')


def library_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    files += glob.glob(os.path.join(lib_dir, "fakeram_256x*.lib"))
    if not files:
        raise SystemExit(f"no Liberty files under {lib_dir}")
    return files


def cell_areas():
    areas = {}
    for path in library_files():
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas
