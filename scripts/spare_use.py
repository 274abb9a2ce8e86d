#!/usr/bin/env python3
import argparse
import re
import sys

from spare_map import SPARE, CannotRun, default_lefs, read_def, read_lefs

USAGE = "spare_use.py --base A0.v --eco B1.v [--def B1.def] [--lef LEF ...] [--limit N] [--write-used FILE]"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
ECO_NET = re.compile(r"^\\?eco_([A-Za-z0-9]+)_\S*$")


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup == "space":
            line += match.group().count("\n")
        else:
            yield match.group(match.lastgroup), line


def statements(path):
    statement = []
    for token, line in tokens(path):
        if token == "endmodule" and not statement:
            yield [("endmodule", line)]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append((token, line))
    if statement:
        raise CannotRun(f"{path}:{statement[0][1]}: statement without ';'")


def read_net(words, start, path):
    """Net text of one connection, from the token after '(' to its ')'."""
    depth = 0
    parts = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "(":
            depth += 1
        elif word == ")":
            if depth == 0:
                return parts, index + 1
            depth -= 1
        parts.append(word)
        index += 1
    raise CannotRun(f"{path}: connection without ')'")


def split_bits(parts):
    """Nets of a connection, most significant first, with bit selects joined to their names."""
    if parts and parts[0] == "{" and parts[-1] == "}":
        parts = parts[1:-1]
    nets = [""]
    for part in parts:
        if part == ",":
            nets.append("")
        else:
            nets[-1] += part
    return [net for net in nets if net]


def read_netlist(path):
    """Ports, and the master and pin nets of every instance of a flat netlist."""
    modules = 0
    inputs = set()
    instances = {}
    for statement in statements(path):
        words = [word for word, _ in statement]
        line = statement[0][1] if statement else 0
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise CannotRun(f"{path}:{line}: a second module, the netlist is not flat")
            continue
        if words[0] == "endmodule":
            continue
        if words[0] in DECLARATIONS:
            if words[0] == "input":
                inputs.update(word for word in words[1:] if re.match(r"^\\?[A-Za-z_]", word))
            continue

        master = words[0]
        index = 1
        if index < len(words) and words[index] == "#":
            _, index = read_net(words, index + 2, path)
        if index + 1 >= len(words) or words[index + 1] != "(":
            raise CannotRun(f"{path}:{line}: cannot read statement '{' '.join(words[:6])}'")
        name = words[index].lstrip("\\")
        index += 2
        pins = {}
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or index + 2 >= len(words) or words[index + 2] != "(":
                raise CannotRun(f"{path}:{line}: {name} has a connection that is not by name")
            pin = words[index + 1]
            parts, index = read_net(words, index + 3, path)
            pins[pin] = split_bits(parts)
        if name in instances:
            raise CannotRun(f"{path}:{line}: instance {name} appears twice")
        instances[name] = {"master": master, "pins": pins, "line": line}
    if modules != 1:
        raise CannotRun(f"{path}: no module")
    return inputs, instances


def pin_nets(instance, masters):
    """Net of every bit of every signal pin, None where the pin is open."""
    pins = masters[instance["master"]]["pins"]
    nets = {}
    for pin, bits in instance["pins"].items():
        if len(bits) <= 1:
            nets[pin] = bits[0] if bits else None
        else:
            for offset, net in enumerate(bits):
                nets[f"{pin}[{len(bits) - 1 - offset}]"] = net
    for pin in pins:
        nets.setdefault(pin, None)
    for pin in list(nets):
        if pin not in pins:
            raise CannotRun(f"{instance['master']} has no pin {pin}")
        if pins[pin]["use"] in ("POWER", "GROUND"):
            del nets[pin]
    return nets


def is_output(masters, instance, pin):
    return masters[instance["master"]]["pins"][pin]["direction"] == "OUTPUT"


def drivers(inputs, instances, masters):
    """The output pin or input port that drives each net."""
    driven = {}
    for name, instance in instances.items():
        for pin, net in pin_nets(instance, masters).items():
            if net is None:
                continue
            if is_output(masters, instance, pin):
                driven[net] = (name, pin)
            elif net.split("[")[0] in inputs:
                driven.setdefault(net, ("port", net))
    return driven


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--write-used")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"SPARE USE FAILED: {error}")
        return 2


def check(arguments):
    masters = read_lefs(arguments.lef or default_lefs())
    base_inputs, base = read_netlist(arguments.base)
    eco_inputs, eco = read_netlist(arguments.eco)
    failures = []

    # same instances with the same masters
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(name for name in set(base) & set(eco) if base[name]["master"] != eco[name]["master"])
    for name in added:
        failures.append(f"added {name} ({eco[name]['master']}, line {eco[name]['line']})")
    for name in removed:
        failures.append(f"removed {name} ({base[name]['master']})")
    for name in changed:
        failures.append(f"master of {name} changed from {base[name]['master']} to {eco[name]['master']}")
    unknown = sorted({instance["master"] for instance in list(base.values()) + list(eco.values())} - set(masters))
    if unknown:
        raise CannotRun(f"no LEF macro for {' '.join(unknown[:10])}")

    # A spare is used when one of its pins leaves its resting net. An input
    # rests on its cluster's tie net, or on a net with the same driver as in
    # the base, which covers the clock, scan enable and scan chain of the
    # spare flops whatever the nets are named. An output rests open or on the
    # net it had in the base.
    base_drivers = drivers(base_inputs, base, masters)
    eco_drivers = drivers(eco_inputs, eco, masters)
    spares = sorted((name for name in set(base) & set(eco) if SPARE.match(name)), key=spare_order)
    used = []
    for name in spares:
        master = masters[eco[name]["master"]]
        if master["tie"]:
            continue
        tie_net = SPARE.match(name).group(1) + "_tie_low"
        base_nets = pin_nets(base[name], masters)
        eco_nets = pin_nets(eco[name], masters)
        moved = []
        for pin, net in eco_nets.items():
            before = base_nets.get(pin)
            if is_output(masters, eco[name], pin):
                resting = net is None or net == before
            else:
                resting = net == tie_net or (net is not None and before is not None
                                             and eco_drivers.get(net) == base_drivers.get(before)
                                             and eco_drivers.get(net) is not None)
            if not resting:
                moved.append(pin)
        if not moved:
            continue
        outputs = [net for pin, net in eco_nets.items() if is_output(masters, eco[name], pin)]
        driven = [net for net in outputs if net is not None]
        changes = {ECO_NET.match(net).group(1) for net in driven if ECO_NET.match(net)}
        if not driven:
            failures.append(f"{name} is used ({' '.join(moved)}) but its output is open")
        elif len(changes) != 1 or any(not ECO_NET.match(net) for net in driven):
            failures.append(f"{name} is used ({' '.join(moved)}) but drives {' '.join(driven)}, not one eco_ net")
        used.append({"name": name, "master": eco[name]["master"], "flop": master["flop"],
                     "change": changes.pop() if len(changes) == 1 else "unassigned"})

    locations = {}
    if arguments.def_file:
        units, components, _ = read_def(arguments.def_file, lambda name: SPARE.match(name) is not None)
        for spare in used:
            component = components.get(spare["name"])
            if component is None:
                failures.append(f"{spare['name']} is not in {arguments.def_file}")
                continue
            if component["master"] != spare["master"]:
                failures.append(f"{spare['name']} is {component['master']} in {arguments.def_file}")
            locations[spare["name"]] = (component["x"] / units, component["y"] / units)

    rewired = sum(1 for name in set(base) & set(eco) if not SPARE.match(name)
                  and pin_nets(base[name], masters) != pin_nets(eco[name], masters))
    print(f"base {arguments.base}: {len(base)} instances, {sum(1 for name in base if SPARE.match(name))} spare cells")
    print(f"eco  {arguments.eco}: {len(eco)} instances, {rewired} other cells with changed connections")

    counts = {}
    for change in sorted({spare["change"] for spare in used}):
        members = [spare for spare in used if spare["change"] == change]
        flops = sum(1 for spare in members if spare["flop"])
        logic = len(members) - flops
        counts[change] = len(members)
        print("")
        print(f"change {change}: {len(members)} of {arguments.limit} spares, "
              f"{plural(logic, 'logic gate')} and {plural(flops, 'flop')}")
        print(f"  {'instance':24} {'master':22} {'x um':>9} {'y um':>9}")
        for spare in members:
            x, y = locations.get(spare["name"], (None, None))
            place = f"{x:>9.3f} {y:>9.3f}" if x is not None else f"{'-':>9} {'-':>9}"
            print(f"  {spare['name']:24} {spare['master']:22} {place}")
        if len(members) > arguments.limit:
            failures.append(f"change {change} uses {len(members)} spares, more than {arguments.limit}")

    if arguments.write_used:
        with open(arguments.write_used, "w") as out:
            out.writelines(f"{spare['name']} {spare['change']}\n" for spare in used)

    summary = ", ".join(f"{change} {count}" for change, count in counts.items()) or "none"
    if failures:
        print("")
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"SPARE USE FAIL: {plural(len(failures), 'fault')}, {plural(len(used), 'spare')} used ({summary})")
        return 1
    print("")
    print(f"SPARE USE PASS: {plural(len(used), 'spare')} used ({summary}), no cell added, removed or resized")
    return 0


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def spare_order(name):
    cluster, cell = SPARE.match(name).groups()
    return int(cluster.split("_")[1]), cell


if __name__ == "__main__":
    sys.exit(main())
