#!/usr/bin/env python3
import argparse
import os
import re
import sys

USAGE = "late_memory_clock.py --def IN.def --spef IN.spef --out DIR [--pin 'INST PIN'] [--register INST]"


class Failure(Exception):
    pass


def move_in_def(text, moved, anchor):
    escape = str.maketrans({"[": "\\[", "]": "\\]"})
    moved = f"( {moved[0].translate(escape)} {moved[1]} )"
    anchor = f"( {anchor[0].translate(escape)} {anchor[1]} )"
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Failure("no NETS section in the DEF")
    nets = text[start:end]
    for token in (moved, anchor):
        if nets.count(token) != 1:
            raise Failure(f"{token} is on {nets.count(token)} nets of the DEF, one expected")
    nets = nets.replace(" " + moved, "", 1)
    nets = nets.replace(anchor, f"{anchor} {moved}", 1)
    return text[:start] + nets + text[end:]


def move_in_spef(text, moved, anchor):
    names = {}
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M):
        names[name.replace("\\", "")] = index
    for instance in (moved[0], anchor[0]):
        if instance not in names:
            raise Failure(f"{instance} is not in the SPEF's name map")
    moved_node = f"{names[moved[0]]}:{moved[1]}"
    anchor_node = f"{names[anchor[0]]}:{anchor[1]}"

    nets = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    old = [number for number, net in enumerate(nets) if re.search(rf"^\*I {re.escape(moved_node)} I ", net, re.M)]
    new = [number for number, net in enumerate(nets) if re.search(rf"^\*I {re.escape(anchor_node)} I ", net, re.M)]
    if len(old) != 1 or len(new) != 1:
        raise Failure(f"{moved_node} on {len(old)} and {anchor_node} on {len(new)} nets of the SPEF, one expected")

    # the pin keeps its own ground capacitance and hangs on the register's
    # clock pin through a short wire
    kept = []
    ground = None
    connection = None
    for line in nets[old[0]].splitlines(keepends=True):
        fields = line.split()
        if moved_node not in fields:
            kept.append(line)
        elif fields[0] == "*I":
            connection = line
        elif len(fields) == 3:
            ground = fields[2]
    if not connection or not ground:
        raise Failure(f"no connection or capacitance of {moved_node} in the SPEF")
    nets[old[0]] = "".join(kept)

    net = nets[new[0]]
    number = max(int(value) for value in re.findall(r"^(\d+) ", net, re.M)) + 1
    net = net.replace("*CAP\n", f"{connection}*CAP\n{number} {moved_node} {ground}\n", 1)
    net = net.replace("*RES\n", f"*RES\n{number} {anchor_node} {moved_node} 40.0\n", 1)
    nets[new[0]] = net
    return "".join(nets)


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of D0")
    parser.add_argument("--spef", required=True, help="parasitics that the clock-tree script extracted of that DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="memory_clock_buffer_5 A",
                        help="clock input on a memory's branch, moved off its net")
    parser.add_argument("--register", default="u_grad_acc.g_bank[1].u_bank.address_q[0]$_DFF_P_",
                        help="register whose clock net takes the pin")
    arguments = parser.parse_args()

    moved = tuple(arguments.pin.split())
    anchor = (arguments.register, "CLK")
    os.makedirs(arguments.out, exist_ok=True)
    try:
        routed = move_in_def(open(arguments.def_file).read(), moved, anchor)
        parasitics = move_in_spef(open(arguments.spef).read(), moved, anchor)
    except Failure as failure:
        print(f"LATE CLOCK FAILED: {failure}")
        return 2
    with open(os.path.join(arguments.out, "late_memory_clock.def"), "w") as stream:
        stream.write(routed)
    with open(os.path.join(arguments.out, "late_memory_clock.spef"), "w") as stream:
        stream.write(parasitics)
    print(f"LATE CLOCK DONE: {arguments.pin} moved onto the clock net of {arguments.register} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
