#!/usr/bin/env python3
"""Run the bench's workload on a layout's netlist and check that every SRAM
macro sees a rising clock edge in exactly the cycles in which its ce_in is
high.

usage: macro_clock_count.py [--def DEF | --netlist NETLIST] [--out DIR] [--timeout S] [--memories a0|f0]
                            [--models DIR]
"""

import argparse
import os
import re
import sys
import time

from scan_shift import MEMORY_SETS, Failure, cell_models, project_models, run, write_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
MACRO_COUNT = 18
# F0 has four 256x256 in place of the eight 256x128
MACRO_COUNTS = {"a0": MACRO_COUNT, "f0": 14}
BENCH = "tb/nbu_tb.sv"
PROBE = "scripts/macro_clock_probe.sv"
RUN = ("+test=workload", "+period_ns=1")

TOKEN = re.compile(r"(\\\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
                   re.S)


class Macro:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def lexemes(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, mark = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("id", escaped, match.start(), match.end())
        elif word is not None:
            yield ("word", word, match.start(), match.end())
        elif number is not None:
            yield ("number", number, match.start(), match.end())
        else:
            yield ("mark", mark, match.start(), match.end())


def statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == "word" and token[1] == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token[:2] == ("mark", ";"):
            yield statement
            statement = []
    if statement:
        yield statement


def connection(tokens, index, name):
    """The tokens between a pin's parentheses and the index after them."""
    depth = 0
    start = index
    while index < len(tokens):
        kind, text, begin, end = tokens[index]
        if kind == "mark" and text in "({[":
            depth += 1
        elif kind == "mark" and text in ")}]":
            depth -= 1
            if depth == 0:
                inner = tokens[start + 1:index]
                return inner, index + 1
        index += 1
    raise Failure(f"instance {name}: a pin connection does not end")


def single_bit(inner, name, pin):
    kinds = [kind for kind, text, begin, end in inner]
    texts = [text for kind, text, begin, end in inner]
    if kinds in (["id"], ["word"], ["number"]):
        pass
    elif kinds[:1] in (["id"], ["word"]) and texts[1:2] == ["["] and texts[3:] == ["]"] and kinds[2:3] == ["number"]:
        pass
    else:
        raise Failure(f"macro {name}: pin {pin} is connected to {' '.join(texts)!r}, not one net")
    return " ".join(texts) + " ", inner[0][2], inner[-1][3]


def instance(statement):
    try:
        return instance_pins(statement)
    except IndexError:
        raise Failure(f"macro cell {statement[0][1]}: the instance ends early")


def instance_pins(statement):
    cell = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        raise Failure(f"macro cell {cell} with parameters")
    kind, name = statement[index][:2]
    if kind not in ("id", "word"):
        raise Failure(f"macro cell {cell}: an instance name expected, {name!r} found")
    index += 1
    if statement[index][1] != "(":
        raise Failure(f"macro {name}: '(' expected")
    index += 1
    pins = {}
    while statement[index][1] != ")":
        if statement[index][1] != ".":
            raise Failure(f"macro {name}: connections by name expected, {statement[index][1]!r} found")
        pin = statement[index + 1][1]
        if statement[index + 2][1] != "(":
            raise Failure(f"macro {name}: pin {pin} has no connection")
        inner, index = connection(statement, index + 2, name)
        if pin in pins:
            raise Failure(f"macro {name}: pin {pin} connected twice")
        pins[pin] = inner
        if statement[index][1] == ",":
            index += 1
    if [text for kind, text, begin, end in statement[index + 1:]] != [";"]:
        raise Failure(f"macro {name}: ');' expected")
    for pin in ("clk", "ce_in"):
        if pin not in pins:
            raise Failure(f"macro {name}: pin {pin} is not connected")
        pins[pin] = single_bit(pins[pin], name, pin)
    return Macro(cell, name.lstrip("\\"), pins)


def read_macros(text, cells=MACROS):
    """The macros of module nbu and the place of its endmodule."""
    tokens = list(lexemes(text))
    macros = []
    module = None
    clock_port = False
    mentions = 0
    for statement in statements(tokens):
        words = [text for kind, text, begin, end in statement if kind == "word"]
        mentions += sum(word in cells for word in words)
        first = statement[0][1]
        if module is None:
            if first == "module" and len(statement) > 1 and statement[1][1] == "nbu":
                module = statement
                texts = [text for kind, text, begin, end in statement]
                clock_port = "input" in texts and "clk" in texts[texts.index("input"):]
            continue
        if first == "endmodule":
            if mentions != len(macros):
                raise Failure(f"{mentions} mentions of the macro cells, {len(macros)} instances read")
            if not clock_port:
                raise Failure("module nbu has no input port clk")
            return macros, statement[0][2]
        if first == "input" and "clk" in [text for kind, text, begin, end in statement]:
            clock_port = True
        if statement[0][0] == "word" and first in cells:
            macros.append(instance(statement))
    raise Failure("no module nbu, or it does not end")


def probe_copy(netlist_file, copy_file, cells=MACROS, count=MACRO_COUNT):
    text = open(netlist_file).read()
    if re.search(r"\bmacro_clock_probe", text):
        raise Failure("the netlist already holds a macro_clock_probe")
    macros, end = read_macros(text, cells)
    if len(macros) != count:
        raise Failure(f"{len(macros)} macros found, {count} expected")
    names = [macro.name for macro in macros]
    if len(set(names)) != len(names):
        raise Failure("two macros of one name")
    probes = ["  // clock edge and enable counters beside each macro\n"]
    for index, macro in enumerate(macros):
        probes.append(f"  macro_clock_probe #(.INDEX({index})) macro_clock_probe_{index} (.clock(clk ), "
                      f".macro_clock({macro.pins['clk'][0]}), .enable({macro.pins['ce_in'][0]}));\n")
    with open(copy_file, "w") as stream:
        stream.write(f"// generated by scripts/macro_clock_count.py from {netlist_file}\n")
        stream.write(text[:end])
        stream.writelines(probes)
        stream.write(text[end:])
    return macros


PROBE_LINE = re.compile(r"macro clock probe (\d+): cycles (\d+) edges (\d+) enabled (\d+)")
BENCH_LINE = re.compile(r"nbu_tb: |FIGURE \w+ \d+$|workload: ")
BENCH_CYCLES = re.compile(r"nbu_tb: (\d+) cycles, case workload, ")


def read_counts(log, count):
    """The probes' counts from the simulation log. The bench's own lines are
    known by their start, and the probes print after BENCH PASS."""
    counts = {}
    passed = False
    bench_cycles = None
    for number, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        if line.startswith("- ") or not line.strip():
            continue
        match = PROBE_LINE.fullmatch(line)
        if match:
            if not passed:
                raise Failure(f"{log} line {number}: a probe count before BENCH PASS")
            index = int(match.group(1))
            if index >= count or index in counts:
                raise Failure(f"{log} line {number}: probe {index} unexpected")
            counts[index] = tuple(int(value) for value in match.groups()[1:])
        elif line == "BENCH PASS" and not passed and not counts:
            passed = True
        elif BENCH_LINE.match(line) and not passed:
            match = BENCH_CYCLES.match(line)
            if match:
                bench_cycles = int(match.group(1))
        else:
            raise Failure(f"{log} line {number}: unparsed output {line[:80]!r}")
    if not passed:
        raise Failure(f"the bench did not pass, see {log}")
    if len(counts) != count:
        raise Failure(f"{len(counts)} of {count} probes printed their counts, see {log}")
    if bench_cycles is None:
        raise Failure(f"no cycle count of the bench in {log}")
    return counts, bench_cycles


def simulate(copy_file, models, folder, timeout):
    build = os.path.join(folder, "verilator")
    # The bench's tasks become one coroutine of about 220,000 lines, and at
    # -Os in four groups the C++ build took 24 minutes. At -O1 in sixteen
    # groups it took 4, and the run was no slower.
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "--threads", "1",
               "--output-groups", "16", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "nbu_tb", "-Mdir", build,
               BENCH, PROBE, copy_file] + models
    log = os.path.join(folder, "build.log")
    start = time.time()
    if run(command, log, 3600):
        raise Failure(f"Verilator build failed, see {log}")
    built = time.time() - start

    log = os.path.join(folder, "sim.log")
    start = time.time()
    status = run([os.path.join(build, "Vnbu_tb"), *RUN, "+verilator+rand+reset+2", "+verilator+seed+7"],
                 log, timeout)
    ran = time.time() - start
    if status:
        raise Failure(f"the simulation exited with {status}, see {log}")
    return log, built, ran


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", default="build/flow/final.def",
                        help="layout DEF, written out as a netlist first")
    source.add_argument("--netlist", help="flat netlist of nbu")
    parser.add_argument("--out", default="build/own/macro_clock")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the workload run")
    parser.add_argument("--memories", choices=sorted(MEMORY_SETS), default="a0",
                        help="memory cells and count: a0 for A0 to E0 (the default), f0 for F0")
    parser.add_argument("--models", help="folder of the memory and clock gate models, if not tb/models "
                        "(a level's own copy of the bench, such as build/f0/src/tb/models)")
    arguments = parser.parse_args()

    # the bench reads its cases from tests/cases below the current folder
    out = os.path.abspath(arguments.out)
    netlist_file = arguments.netlist and os.path.abspath(arguments.netlist)
    def_file = os.path.abspath(arguments.def_file)
    models_folder = arguments.models and os.path.abspath(arguments.models)
    cells = MEMORY_SETS[arguments.memories]
    os.chdir(ROOT)
    os.makedirs(out, exist_ok=True)
    name = arguments.netlist or arguments.def_file
    try:
        if not netlist_file:
            netlist_file = os.path.join(out, "nbu.v")
            write_netlist(def_file, netlist_file, os.path.join(out, "netlist.log"), arguments.memories)
        if not os.path.isfile(netlist_file):
            raise Failure(f"no netlist {netlist_file}")
        copy_file = os.path.join(out, "nbu_probed.v")
        macros = probe_copy(netlist_file, copy_file, cells, MACRO_COUNTS[arguments.memories])
        if arguments.memories == "a0" and not models_folder:
            models = cell_models(os.path.join(out, "cells"))
        else:
            models = cell_models(os.path.join(out, "cells"),
                                 project_models(arguments.memories, models_folder or "tb/models"))
        log, built, ran = simulate(copy_file, models, out, arguments.timeout)
        counts, bench_cycles = read_counts(log, len(macros))
    except Failure as failure:
        print(f"macro clock count: FAIL {name}: {failure}")
        return 1

    width = max(len(macro.name) for macro in macros)
    print(f"{'macro':{width}}  {'cell':15}  {'edges':>8}  {'enabled':>8}  {'cycles':>8}")
    mismatches = []
    for index, macro in sorted(enumerate(macros), key=lambda item: item[1].name):
        cycles, edges, enabled = counts[index]
        mark = "" if edges == enabled else f"  {edges - enabled:+d}"
        print(f"{macro.name:{width}}  {macro.cell:15}  {edges:8d}  {enabled:8d}  {cycles:8d}{mark}")
        if edges != enabled:
            mismatches.append(macro.name)
    cycles = {counts[index][0] for index in counts}
    timing = f"build {built:.0f} s, run {ran:.0f} s"
    if cycles != {bench_cycles}:
        print(f"macro clock count: FAIL {name}: the probes counted {sorted(cycles)} cycles, "
              f"the bench {bench_cycles} ({timing})")
        return 1
    if mismatches:
        print(f"macro clock count: FAIL {name}: {len(mismatches)} of {len(macros)} macros clocked in cycles "
              f"without ce_in, such as {mismatches[0]} ({timing})")
        return 1
    print(f"macro clock count: PASS {name}: {len(macros)} macros clocked in exactly their enabled cycles, "
          f"workload of {bench_cycles} cycles ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
