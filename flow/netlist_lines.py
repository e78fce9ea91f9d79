#!/usr/bin/env python3
"""Netlist copy with one pin a line and the instance's master and name on a line of their own.

netlist_lines.py IN OUT
"""
import re
import sys

source, target = sys.argv[1:3]
out = []
block = None
for line in open(source).read().split("\n"):
    if block is None:
        match = re.match(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*)$", line)
        if not match:
            out.append(line)
            continue
        block = [match.group(1), match.group(2).strip(), match.group(3)]
    else:
        block[2] += " " + line.strip()
    if block[2].rstrip().endswith(");"):
        master, name, body = block
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        name = name + " " if name.startswith("\\") else name
        out.append("  %s %s (" % (master, name))
        out.append(",\n".join("    .%s(%s)" % (pin, net.strip() + (" " if net.strip().startswith("\\") else ""))
                              for pin, net in pins))
        out.append("  );")
        block = None
if block is not None:
    sys.exit("netlist_lines: %s ends inside an instance" % source)
open(target, "w").write("\n".join(out))
