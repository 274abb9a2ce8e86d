#!/usr/bin/env python3
"""usage: power_table.py --run DIR --limits LIMITS.toml --netlist FINAL.v [--out FILE] [--memories N]

Tabulates the power of a sign-off power run (DIR holds its power/ and
activity/ folders and report.json) by memory, by memory pin class and by unit.
The memory clock and input pins are priced from each pin's activity and the
energy that the memory's Liberty gives a transition; the rest of a memory's
internal power is that of its outputs. A cell that synthesis or the layout
named without its unit is counted in the unit of the cells that its outputs
reach. Fails on anything it cannot read.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib


class Failure(Exception):
    pass


def liberty_energy(path):
    """cell name, and the internal energy of each input pin's rise and fall (pJ)"""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        raise Failure(f"{path}: no cell")
    energy = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(2)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction.group(1) != "input":
            continue
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
        if not rise or not fall:
            raise Failure(f"{path}: pin {name} has no internal energy")
        rise_values = [float(value) for value in rise.group(1).split(",")]
        fall_values = [float(value) for value in fall.group(1).split(",")]
        if max(rise_values) != min(rise_values) or max(fall_values) != min(fall_values):
            raise Failure(f"{path}: pin {name} has an energy that depends on slew; not priced")
        energy[name] = (rise_values[0], fall_values[0])
    if not energy:
        raise Failure(f"{path}: no input pin with energy")
    return cell.group(1), energy


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    else:
        raise Failure(f"{path}: no code that applies the activity")
    return activity


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
GENERIC = re.compile(r"^(_\d+_(_\d+)?|remap\d+|hold\d+|rebuffer\d+|split\d+|wire\d+|max_length\d+|load_slew\d+|"
                     r"input\d+|output\d+|place\d+)$")


def named_unit(name, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("PHY_", "TAP_")):
        return "physical cells"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("clkbuf", "clkload", "memory_clock", "control_clock_delay")):
        return "clock tree"
    if GENERIC.match(name):
        return None
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "[*]", name.split(".")[0])


def read_netlist(path):
    """each instance's cell, the nets its outputs drive and the instances that read each net"""
    text = open(path).read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    drives = collections.defaultdict(list)
    readers = collections.defaultdict(list)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in connection.findall(body):
            for part in re.split(r"\s*,\s*", net.strip(" {}\n")):
                part = part.strip().lstrip("\\")
                if not part:
                    continue
                if pin in OUTPUT_PINS:
                    drives[name].append(part)
                else:
                    readers[part].append(name)
    if len(cells) < 1000:
        raise Failure(f"{path}: only {len(cells)} instances read")
    return cells, drives, readers


def unit_map(netlist):
    cells, drives, readers = read_netlist(netlist)
    units = {}
    for name, cell in cells.items():
        unit = named_unit(name, cell)
        if unit:
            units[name] = unit

    def resolve(start):
        votes = collections.Counter()
        seen = {start}
        front = [start]
        while front and not votes:
            after = []
            for name in front:
                for net in drives.get(name, ()):
                    for reader in readers.get(net, ()):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in units and units[reader] not in ("physical cells", "spares"):
                            votes[units[reader]] += 1
                        else:
                            after.append(reader)
            front = after
        return votes.most_common(1)[0][0] if votes else "outputs and unread nets"

    for name in cells:
        if name not in units:
            units[name] = resolve(name)
    return units


def class_of(cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers and latches"
    return "combinational and buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out")
    parser.add_argument("--memories", type=int, default=18, help="the level's count of memories (F0: 14)")
    options = parser.parse_args()

    try:
        report = json.load(open(os.path.join(options.run, "report.json")))
        power = report["checks"]["power"]
        if power["status"] != "pass":
            raise Failure(f"power check status {power['status']}")
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
        limits = tomllib.load(open(options.limits, "rb"))
        fixed = limits["power"]["macro_mw"]

        energies = {}
        for path in sorted(glob.glob(os.path.join(options.run, "power", "macro*.lib"))):
            cell, energy = liberty_energy(path)
            energies[cell] = energy
        if set(energies) != set(fixed):
            raise Failure(f"memory views {sorted(energies)} are not the limits' {sorted(fixed)}")
        activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"))
        units = unit_map(options.netlist)

        rows = []
        by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        tsv = os.path.join(options.run, "power", "instances.tsv")
        with open(tsv) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{tsv}: unknown header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Failure(f"{tsv}:{number}: unparsed line")
                name, cell = fields[0], fields[1]
                internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
                if cell in energies:
                    clock = inputs = 0.0
                    for pin, (rise, fall) in energies[cell].items():
                        keys = [key for key in activity
                                if key == f"{name}.{pin}" or key.startswith(f"{name}.{pin}[")]
                        if not keys:
                            raise Failure(f"{name}.{pin}: no activity")
                        mw = sum(activity[key] / 2 * (rise + fall) * 1e-12 * 1e3 for key in keys)
                        if pin == "clk":
                            clock = mw
                        else:
                            inputs += mw
                    outputs = internal - clock - inputs + switching
                    rows.append((name, cell, fixed[cell], clock, inputs, outputs, leakage,
                                 activity[f"{name}.clk"] / 2))
                    continue
                unit = units.get(name) or named_unit(name, cell) or "not in the netlist"
                for table, key in ((by_unit, unit), (by_class, class_of(cell))):
                    entry = table[key]
                    entry[0] += internal
                    entry[1] += switching
                    entry[2] += leakage
                    entry[3] += 1
        if len(rows) != options.memories:
            raise Failure(f"{len(rows)} memories in {tsv}, not {options.memories}")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power_table: FAIL: {error}")
        return 1

    lines = []
    period_ns = 1.0
    workload = figures["workload_ns"]
    lines.append(f"power of run {os.path.basename(os.path.normpath(options.run))}: "
                 f"{figures['power_mw']:.2f} mW over {workload:.0f} ns")
    lines.append("")
    lines.append("memories (mW; clock edges a ns of the workload)")
    lines.append(f"{'memory':44s} {'cell':16s} {'fixed':>6s} {'clock':>6s} {'inputs':>6s} "
                 f"{'outputs':>7s} {'leakage':>7s} {'edges/ns':>8s}")
    totals = [0.0] * 5
    for name, cell, fixed_mw, clock, inputs, outputs, leakage, edges in rows:
        lines.append(f"{name:44s} {cell:16s} {fixed_mw:6.2f} {clock:6.3f} {inputs:6.3f} {outputs:7.3f} "
                     f"{leakage:7.3f} {edges * 1e-9 * period_ns:8.3f}")
        for index, value in enumerate((fixed_mw, clock, inputs, outputs, leakage)):
            totals[index] += value
    lines.append(f"{'all ' + str(options.memories):61s} {totals[0]:6.2f} {totals[1]:6.3f} {totals[2]:6.3f} {totals[3]:7.3f} "
                 f"{totals[4]:7.3f}")
    memories = sum(totals)
    lines.append("")
    lines.append("logic by unit (mW)")
    lines.append(f"{'unit':28s} {'cells':>7s} {'internal':>8s} {'switching':>9s} {'leakage':>7s} {'total':>7s}")
    logic = 0.0
    for unit, (internal, switching, leakage, count) in sorted(by_unit.items(), key=lambda item: -sum(item[1][:3])):
        total = internal + switching + leakage
        logic += total
        lines.append(f"{unit:28s} {count:7d} {internal:8.3f} {switching:9.3f} {leakage:7.3f} {total:7.3f}")
    lines.append(f"{'all logic':28s} {sum(entry[3] for entry in by_unit.values()):7d} {'':8s} {'':9s} {'':7s} "
                 f"{logic:7.3f}")
    lines.append("")
    lines.append("logic by cell class (mW)")
    for kind, (internal, switching, leakage, count) in sorted(by_class.items()):
        lines.append(f"{kind:28s} {count:7d} {internal:8.3f} {switching:9.3f} {leakage:7.3f} "
                     f"{internal + switching + leakage:7.3f}")
    lines.append("")
    lines.append(f"memories {memories:.2f} mW + logic {logic:.2f} mW = {memories + logic:.2f} mW; "
                 f"sign-off figure {figures['power_mw']:.2f} mW (macro {figures['macro_power_mw']:.2f}, "
                 f"clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
                 f"combinational {figures['combinational_power_mw']:.2f})")
    status = 0
    if abs(memories + logic - figures["power_mw"]) > 0.05:
        lines.append("FAIL: the parts do not add up to the sign-off figure")
        status = 1
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
