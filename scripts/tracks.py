"""Routing tracks of the ASAP7 platform, as its make_tracks script lays them."""

import math
import os
import re
import sys

NM = 1000


def platform_tracks():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "asap7", "openRoad", "make_tracks.tcl")
    tracks = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*make_tracks\s+(\w+)\s+(.*)", line)
            if not match:
                continue
            options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(2)))
            layer = tracks.setdefault(match.group(1), {"x": [], "y": []})
            for axis in ("x", "y"):
                offset = round(float(options[f"{axis}_offset"]) * NM)
                pitch = round(float(options[f"{axis}_pitch"]) * NM)
                layer[axis].append((offset, pitch))
    if not tracks:
        sys.exit(f"no make_tracks lines in {path}")
    return tracks


def on_track(position, grids):
    return any((position - offset) % pitch == 0 for offset, pitch in grids)


def common_pitch(values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result
