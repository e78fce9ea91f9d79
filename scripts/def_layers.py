#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs, and the layers that their old and new wiring use.

def_layers.py START.def FINAL.def TECH.lef
"""
import re
import sys


def read_def(path):
    lines = open(path).read().split("\n")
    nets = {}
    vias = {}
    section = None
    current = None
    for line in lines:
        head = re.match(r"^(NETS|SPECIALNETS|VIAS) \d+ ;", line)
        if head:
            section = head.group(1)
            continue
        if line.startswith("END "):
            section = None
            current = None
            continue
        if section is None:
            continue
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            current = (section, start.group(1))
            if section == "VIAS":
                vias[start.group(1)] = []
            else:
                nets[current] = []
        if current is None:
            continue
        if section == "VIAS":
            vias[current[1]].extend(re.findall(r"\b(li1|mcon|met\d|via\d?)\b", line))
        elif "ROUTED" in line or line.strip().startswith("NEW") or nets[current]:
            nets[current].append(line.strip())
        if line.rstrip().endswith(";"):
            current = None
    return nets, vias


def tech_vias(path):
    layers = {}
    name = None
    for line in open(path):
        match = re.match(r"^VIA (\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = []
        elif name and re.match(r"^\s*LAYER (\S+)", line):
            layers[name].append(line.split()[1])
        elif name and line.startswith("END %s" % name):
            name = None
    return layers


def layers_of(wiring, via_layers):
    used = set()
    for statement in wiring:
        for token in re.findall(r"[A-Za-z_][\w.]*", statement):
            if re.fullmatch(r"li1|met\d", token):
                used.add(token)
            elif token in via_layers:
                used.update(via_layers[token])
    return used


def main():
    start_nets, start_vias = read_def(sys.argv[1])
    final_nets, final_vias = read_def(sys.argv[2])
    via_layers = tech_vias(sys.argv[3])
    via_layers.update(start_vias)
    via_layers.update(final_vias)

    changed = []
    layers = set()
    for key in sorted(set(start_nets) | set(final_nets)):
        old = start_nets.get(key, [])
        new = final_nets.get(key, [])
        if old != new:
            changed.append(key)
            layers |= layers_of(old, via_layers) | layers_of(new, via_layers)
    for section, name in changed:
        print("rerouted %s %s: %s" % (section.lower(), name,
              " ".join(sorted(layers_of(start_nets.get((section, name), []), via_layers) |
                              layers_of(final_nets.get((section, name), []), via_layers)))))
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    print("layers changed: %s" % (" ".join(layer for layer in order if layer in layers) or "none"))
    print("nets rerouted: %d" % len(changed))


main()
