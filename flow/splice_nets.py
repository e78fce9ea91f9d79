#!/usr/bin/env python3
"""Splice the wiring of the changed nets from the routing session's DEF into the edited DEF.

splice_nets.py EDITED.def ROUTED.def NETS.txt OUT.def [BRANCHES.txt]

BRANCHES.txt pairs a changed net that keeps its own wiring with the branch
net that the routing session routed for its new pins: the branch's wiring
is added to the net's own.
"""
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(r"^%s \d+ ;" % name, line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END %s" % name))
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_names(lines, start, end):
    names = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if match:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            names[match.group(1)] = lines[first:index + 1]
        index += 1
    return names


def main():
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    branches = {}
    if len(sys.argv) > 5:
        for line in open(sys.argv[5]):
            if line.strip():
                net, branch = line.split()
                branches[net.strip("{}")] = branch
    edited = open(edited_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    changed = [name for name in open(nets_path).read().split() if name]
    if not changed:
        sys.exit("splice: no changed nets in %s" % nets_path)

    edited_start, edited_end = sections(edited, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    edited_nets = entries(edited, edited_start, edited_end)
    routed_nets = entries(routed, routed_start, routed_end)

    # DEF escapes brackets in names; the list holds them as the database does
    replacement = {}
    for name in changed:
        key = name if name in edited_nets else name.replace("[", "\\[").replace("]", "\\]")
        if name in branches:
            branch = branches[name]
            if key not in edited_nets or branch not in routed_nets:
                sys.exit("splice: net %s or its branch %s is missing" % (name, branch))
            old_lines = edited[slice(*edited_nets[key])]
            branch_text = "\n".join(routed[slice(*routed_nets[branch])])
            if "ROUTED" not in "\n".join(old_lines) or "ROUTED" not in branch_text:
                sys.exit("splice: net %s or its branch %s has no wiring" % (name, branch))
            wiring = branch_text[branch_text.index("+ ROUTED") + len("+ ROUTED"):].rstrip()
            if not wiring.endswith(";"):
                sys.exit("splice: branch %s does not end its wiring" % branch)
            wiring = wiring[:-1].rstrip()
            last = old_lines[-1].rstrip()
            if not last.endswith(";"):
                sys.exit("splice: net %s does not end on its own line" % name)
            new_lines = old_lines[:-1] + [last[:-1].rstrip(), "      NEW" + wiring, " ;"]
            replacement[edited_nets[key][0]] = (edited_nets[key][1], new_lines)
            continue
        if key not in edited_nets or key not in routed_nets:
            sys.exit("splice: net %s is missing from %s" % (name, edited_path if key not in edited_nets else routed_path))
        old = "\n".join(edited[slice(*edited_nets[key])])
        new_lines = routed[slice(*routed_nets[key])]
        if pins(old) != pins("\n".join(new_lines)):
            sys.exit("splice: net %s joins other pins in the routed DEF" % name)
        if "ROUTED" not in "\n".join(new_lines) and len(pins(old)) > 1:
            sys.exit("splice: net %s has no wiring in %s" % (name, routed_path))
        replacement[edited_nets[key][0]] = (edited_nets[key][1], new_lines)

    # vias that the router made for the change
    out = []
    extra_vias = []
    if any(line.startswith("VIAS ") for line in routed):
        routed_vias = via_names(routed, *sections(routed, "VIAS"))
        edited_vias = via_names(edited, *sections(edited, "VIAS")) if any(line.startswith("VIAS ") for line in edited) else {}
        wiring = "\n".join(line for _, (_, lines) in replacement.items() for line in lines)
        for name, lines in routed_vias.items():
            if name not in edited_vias and re.search(r"\b%s\b" % re.escape(name), wiring):
                extra_vias.extend(lines)
    if extra_vias:
        sys.exit("splice: the router made %d new vias; add them to the VIAS section" % len(extra_vias))

    index = 0
    while index < len(edited):
        if index in replacement:
            end, new_lines = replacement[index]
            out.extend(new_lines)
            index = end
        else:
            out.append(edited[index])
            index += 1
    open(out_path, "w").write("\n".join(out))
    print("splice: %d nets rewired into %s" % (len(replacement), out_path))


main()
