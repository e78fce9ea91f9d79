#!/usr/bin/env python3
"""Cell power by class and by unit, from a sign-off run's power table and netlist."""

import argparse
import collections
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk", "smp_clk"]
KIT = "sky130_fd_sc_hd__"

# cells that pass a clock on, with their output pin
BUFFER_FAMILIES = ("clkbuf", "clkinv", "buf", "inv", "clkdlybuf", "dlygate", "dlymetal", "bufinv")
GATE_FAMILIES = ("sdlclkp", "dlclkp")
FLOP_FAMILY = re.compile(r"^(s?e?df|dl[xr])")
PHYSICAL_FAMILIES = ("tapvpwrvgnd", "fill", "decap", "diode")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1")


class TableError(Exception):
    pass


def family(master):
    return master[len(KIT):].rsplit("_", 1)[0] if master.startswith(KIT) else master


def clean(name):
    return name.replace("\\", "").strip()


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise TableError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise TableError(f"{path}: missing column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                power = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
            except ValueError as error:
                raise TableError(f"{path}:{number}: {error}")
            rows[clean(fields[index["instance"]])] = (fields[index["cell"]], power)
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise TableError(f"{path}: no module")
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    for match in statement.finditer(body.group(1)):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    if not instances:
        raise TableError(f"{path}: no instances")
    return instances


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spares"
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return "top"
    return None


def clock_network(instances):
    """Clock cells and the sinks behind them: sink -> (port, gated), cell -> role."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not re.match(r"dout\d", pin):
                loads[net].append((name, pin))
    sinks = {}
    cells = {}
    for port in CLOCK_PORTS:
        stack = [(port, False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                master, pins = instances[name]
                kind = family(master)
                if kind in GATE_FAMILIES and pin == "CLK":
                    cells[name] = "clock gate"
                    stack.append((pins["GCLK"], True))
                elif kind.startswith(BUFFER_FAMILIES) and pin == "A":
                    cells[name] = "clock buffer behind a gate" if gated else "clock buffer"
                    output = pins.get("X", pins.get("Y"))
                    # an antenna load with its output open ends the branch
                    if output is not None:
                        stack.append((output, gated))
                elif pin in ("CLK", "CLK_N", "GATE", "GATE_N") and FLOP_FAMILY.match(kind):
                    sinks[name] = (port, gated)
                elif master.startswith("sky130_sram"):
                    sinks[name] = (port, gated)
                elif kind in PHYSICAL_FAMILIES:
                    continue
                else:
                    raise TableError(f"clock net {net} reaches {name}/{pin} ({master}), which is neither buffer, gate nor sink")
    return sinks, cells


def assign_units(instances):
    """Named cells by their name; the rest by the units of the cells that they drive."""
    units = {name: unit_of_name(name) for name in instances}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or re.match(r"dout\d", pin):
                drivers[net] = name
            else:
                loads[net].append(name)
    net_unit = {}
    for net in set(drivers) | set(loads):
        unit = unit_of_name(net)
        if unit and unit != "spares":
            net_unit[net] = unit
    for _ in range(64):
        changed = False
        for name, (master, pins) in instances.items():
            if units[name]:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if drivers.get(net) != name:
                    continue
                if net in net_unit:
                    votes[net_unit[net]] += 1
                for load in loads[net]:
                    if units[load]:
                        votes[units[load]] += 1
            if not votes:
                for pin, net in pins.items():
                    if net in net_unit:
                        votes[net_unit[net]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: unit or "top" for name, unit in units.items()}


def classify(name, master, sinks, clock_cells):
    kind = family(master)
    if master.startswith("sky130_sram"):
        return "SRAM " + name.split(".")[0]
    if name.startswith("spare_"):
        return "spare cells"
    if kind in PHYSICAL_FAMILIES:
        return "taps, fill and diodes"
    if name in clock_cells:
        if clock_cells[name] == "clock gate":
            return "clock gates"
        place = ", behind a gate" if clock_cells[name].endswith("gate") else ""
        return "clock buffers " + master[len(KIT):] + place
    if FLOP_FAMILY.match(kind):
        if name not in sinks:
            raise TableError(f"flop {name} ({master}) is on no clock net")
        port, gated = sinks[name]
        return f"flops {port} {'gated' if gated else 'ungated'}"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the layout's netlist that the run read (layout/final.v)")
    parser.add_argument("--csv", help="also write every class and unit figure to this file")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
        instances = read_netlist(args.netlist)
        absent = [name for name, (master, _) in power.items()
                  if name not in instances and family(master) not in PHYSICAL_FAMILIES]
        if absent:
            raise TableError(f"{len(absent)} instances of the power table are not in the netlist, first {absent[0]}")
        sinks, clock_cells = clock_network(instances)
        units = assign_units(instances)
        by_class = collections.defaultdict(lambda: [0, 0.0])
        by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, (master, figures) in power.items():
            kind = classify(name, master, sinks, clock_cells)
            by_class[kind][0] += 1
            by_class[kind][1] += figures["total_w"]
            if kind.startswith(("SRAM", "taps")):
                continue
            if kind.startswith("clock buffers"):
                unit = "(clock tree)"
            else:
                unit = units.get(name, "top")
            group = kind.split()[0]
            if kind.startswith("flops"):
                by_unit[unit]["flop count"] += 1
                by_unit[unit]["gated count"] += kind.endswith(" gated")
            by_unit[unit][group] += figures["total_w"]
            by_unit[unit]["total"] += figures["total_w"]
    except (OSError, TableError) as error:
        print(f"POWER TABLE FAIL {error}")
        return 1

    cells = sum(total for kind, (count, total) in by_class.items() if not kind.startswith("SRAM"))
    srams = sum(total for kind, (count, total) in by_class.items() if kind.startswith("SRAM"))
    print(f"{'class':<44} {'cells':>7} {'mW':>8}")
    for kind in sorted(by_class, key=lambda kind: (kind.startswith("SRAM"), -by_class[kind][1])):
        count, total = by_class[kind]
        print(f"{kind:<44} {count:>7} {total * 1e3:>8.3f}")
    print(f"{'cells (all but SRAMs)':<44} {'':>7} {cells * 1e3:>8.3f}")
    print(f"{'SRAMs by their Liberty':<44} {'':>7} {srams * 1e3:>8.3f}")
    print()
    print(f"{'unit':<20} {'flops':>6} {'gated':>6} {'flops mW':>9} {'clock mW':>9} {'comb. mW':>9} {'other mW':>9} {'total mW':>9}")
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["total"]):
        figures = by_unit[unit]
        other = figures["total"] - figures["flops"] - figures["clock"] - figures["combinational"]
        other = 0.0 if abs(other) < 1e-12 else other
        print(f"{unit:<20} {int(figures['flop count']):>6} {int(figures['gated count']):>6} {figures['flops'] * 1e3:>9.3f} "
              f"{figures['clock'] * 1e3:>9.3f} {figures['combinational'] * 1e3:>9.3f} {other * 1e3:>9.3f} "
              f"{figures['total'] * 1e3:>9.3f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "cells", "mw"])
            for kind, (count, total) in sorted(by_class.items()):
                writer.writerow(["class", kind, count, f"{total * 1e3:.4f}"])
            for unit, figures in sorted(by_unit.items()):
                for group, total in sorted(figures.items()):
                    value = f"{total:.0f}" if group.endswith("count") else f"{total * 1e3:.4f}"
                    writer.writerow(["unit", f"{unit} {group}", "", value])
    print("POWER TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
