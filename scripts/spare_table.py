#!/usr/bin/env python3
"""Gates of a metal-only change by type, against the free spares near their loads.

spare_table.py LAYOUT.def SPARES.txt TAKEN.txt REACH_UM ANCHOR...
An anchor is an instance that the change loads or drives; a spare counts as
near when it lies within REACH_UM of any anchor.
"""
import math
import re
import sys


def main():
    def_path, spares_path, taken_path, reach = sys.argv[1:5]
    anchors = sys.argv[5:]
    reach = float(reach)
    places = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    missing = [name for name in anchors if name not in places]
    if missing:
        sys.exit("spare table: no anchor %s in %s" % (", ".join(missing), def_path))

    kinds = {}
    for line in open(spares_path):
        name = line.split()[0] if line.strip() else ""
        match = re.match(r"spare_\d+_([a-z0-9]+?)(?:_\d)?$", name)
        if match and match.group(1) not in ("tie", "diode"):
            kinds.setdefault(match.group(1), []).append(name)
    taken = set(open(taken_path).read().split())
    if not taken:
        sys.exit("spare table: nothing taken in %s" % taken_path)

    def near(name):
        x, y = places[name]
        return any(math.hypot(x - places[a][0], y - places[a][1]) <= reach for a in anchors)

    print("%-8s %6s %14s %12s" % ("type", "taken", "free near", "free in all"))
    for kind in sorted(kinds):
        names = kinds[kind]
        used = [name for name in names if name in taken]
        free = [name for name in names if name not in taken]
        print("%-8s %6d %14d %12d" % (kind, len(used), sum(1 for name in free if near(name)), len(free)))
    print("near: within %.0f um of %d anchors" % (reach, len(anchors)))


main()
