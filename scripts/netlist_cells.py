"""Instances and their masters, from a structural Verilog netlist or a DEF."""

import re

VERILOG_INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(', re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def verilog_instances(path):
    with open(path) as text:
        body = text.read()
    return [(name, master) for master, name in VERILOG_INSTANCE.findall(body) if master not in KEYWORDS]


def def_instances(path):
    instances = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                fields = line.split()
                instances.append((fields[1], fields[2]))
    return instances


def instances(path):
    if path.endswith(".def"):
        return def_instances(path)
    return verilog_instances(path)
