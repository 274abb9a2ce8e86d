#!/usr/bin/env python3
"""usage: reset_known.py --netlist NET.v --lib LIB.. [--cycles N] --out FILE

A clock gate passes an edge only where its enable is known high. The scan
stitching ends each chain on a flip-flop of this list, so that no scan
output is unknown after reset in functional mode.
"""
import argparse
import itertools
import re
import sys

X = 2


def read_liberty(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 3000]
                stop = re.search(r'\n\s*pin\s*\(', chunk)
                if stop:
                    chunk = chunk[:stop.start()]
                if re.search(r'direction\s*:\s*"?output', chunk):
                    found = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                    if found:
                        outputs[pin.group(1)] = found.group(1)
            functions[name] = outputs
    return functions


def compile_function(expression):
    # liberty: ! ' not, * & or space and, + | or, ^ xor
    text = expression.replace("'", "")
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
    python = text
    python = re.sub(r'!', ' not ', python)
    python = python.replace('*', ' and ').replace('&', ' and ')
    python = python.replace('+', ' or ').replace('|', ' or ')
    python = python.replace('^', ' != ')
    python = re.sub(r'\)\s*\(', ') and (', python)
    code = compile(python.strip(), '<liberty>', 'eval')
    return names, code


def evaluate(names, code, values):
    unknown = [n for n in names if values[n] == X]
    if len(unknown) > 8:
        return X
    known = {n: bool(values[n]) for n in names if values[n] != X}
    result = None
    for combo in itertools.product((False, True), repeat=len(unknown)):
        scope = dict(known)
        scope.update(zip(unknown, combo))
        value = bool(eval(code, {}, scope))
        if result is None:
            result = value
        elif result != value:
            return X
    return int(result)


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(\s*([^)]*?)\s*\)', body))
        instances.append((master, name.lstrip('\\'), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--cycles', type=int, default=8)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_liberty(args.lib)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit('reset_known: FAIL no instances in ' + args.netlist)

    value = {}

    def get(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        return value.get(net, X)

    for port, level in (('rst_n', 0), ('ctl_rst_n', 0), ('scan_en', 0)):
        value[port] = level

    gates = []
    flops = []
    clock_gates = []
    for master, name, pins in instances:
        if master.startswith(('DFF', 'SDF')):
            flops.append((name, pins))
        elif master.startswith('ICG'):
            clock_gates.append((name, pins))
        elif master.startswith(('TIEHI', 'TIELO')):
            for pin, net in pins.items():
                value[net] = 1 if master.startswith('TIEHI') else 0
        elif master in functions and functions[master]:
            for pin, expression in functions[master].items():
                if pin in pins:
                    names, code = compile_function(expression)
                    if any(n not in pins for n in names):
                        sys.exit(f'reset_known: FAIL {master} pin {pin} reads an unconnected input')
                    gates.append((pins[pin], [pins[n] for n in names], names, code))
        elif master.startswith(('fakeram', 'TAPCELL', 'FILLER', 'DECAP')):
            continue
        else:
            sys.exit(f'reset_known: FAIL no function for {master} ({name})')

    # order the gates so that each reads only earlier ones
    driver = {gate[0]: index for index, gate in enumerate(gates)}
    order = []
    state = [0] * len(gates)
    for start in range(len(gates)):
        if state[start]:
            continue
        stack = [(start, 0)]
        while stack:
            index, position = stack.pop()
            if position == 0:
                if state[index] == 2:
                    continue
                state[index] = 1
            inputs = gates[index][1]
            advanced = False
            while position < len(inputs):
                source = driver.get(inputs[position])
                position += 1
                if source is not None and state[source] == 0:
                    stack.append((index, position))
                    stack.append((source, 0))
                    advanced = True
                    break
            if not advanced and position >= len(inputs):
                state[index] = 2
                order.append(index)

    def settle():
        for index in order:
            output, nets, names, code = gates[index]
            value[output] = evaluate(names, code, {n: get(net) for n, net in zip(names, nets)})

    flop_q = {}
    for name, pins in flops:
        flop_q[name] = X

    def publish():
        for name, pins in flops:
            q = flop_q[name]
            if 'QN' in pins:
                value[pins['QN']] = X if q == X else 1 - q
            if 'Q' in pins:
                value[pins['Q']] = q

    for cycle in range(args.cycles):
        publish()
        settle()
        open_clock = {}
        for name, pins in clock_gates:
            enable = get(pins.get('ENA', ''))
            test = get(pins.get('SE', ''))
            if enable == 1 or test == 1:
                level = 1
            elif enable == 0 and test == 0:
                level = 0
            else:
                level = X
            open_clock[pins['GCLK']] = level
        following = {}
        for name, pins in flops:
            data = get(pins.get('D', ''))
            if 'SE' in pins and get(pins['SE']) != 0:
                data = X
            clock = open_clock.get(pins.get('CLK'), 1)
            old = flop_q[name]
            if clock == 1:
                following[name] = data
            elif clock == 0:
                following[name] = old
            else:
                following[name] = old if old == data else X
        flop_q = following

    known = sorted(name for name, q in flop_q.items() if q != X)
    with open(args.out, 'w') as handle:
        handle.write(f'# generated by scripts/reset_known.py from {args.netlist}, {args.cycles} reset cycles\n')
        for name in known:
            handle.write(name + '\n')
    print(f'reset_known: {len(known)} of {len(flops)} flip-flops known after {args.cycles} reset cycles')


if __name__ == '__main__':
    main()
