#!/usr/bin/env python3
"""Compare the minimum periods of a Liberty view's clock pins with their clock periods."""
import argparse
import math
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}
TOKEN = re.compile(r'\s+|\\[ \t]*\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.attributes if key == name]
        return values[-1] if values else None

    def named(self, name):
        return [group for group in self.groups if group.name == name]


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace() and not word.startswith(("/*", "\\")):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    words = tokens(text)
    top = Group("", [], 0)
    stack = [top]
    index = 0

    def take():
        nonlocal index
        if index >= len(words):
            raise LibertyError(f"the file ends inside {stack[-1].name or 'the top'} (line {stack[-1].line})")
        index += 1
        return words[index - 1]

    while index < len(words):
        word, line = take()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: '}}' closes no group")
            stack.pop()
            continue
        if word in "(){}:;,":
            raise LibertyError(f"line {line}: a statement cannot begin with {word!r}")
        name = word
        mark, _ = take()
        if mark == ":":
            value = []
            while True:
                part, part_line = take()
                if part == ";":
                    break
                if part in "(){}:,":
                    raise LibertyError(f"line {part_line}: {part!r} in the value of {name}, whose ';' may be missing")
                value.append(unquote(part))
            if not value:
                raise LibertyError(f"line {line}: {name} has no value")
            stack[-1].attributes.append((name, " ".join(value)))
        elif mark == "(":
            args = []
            current = []
            while True:
                part, part_line = take()
                if part == ")":
                    break
                if part == ",":
                    args.append(" ".join(current))
                    current = []
                elif part in "({}:;":
                    raise LibertyError(f"line {part_line}: {part!r} in the arguments of {name}")
                else:
                    current.append(unquote(part))
            if current or args:
                args.append(" ".join(current))
            after, after_line = take()
            if after == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";":
                stack[-1].attributes.append((name, args))
            else:
                raise LibertyError(f"line {after_line}: '{{' or ';' expected after {name}(...), {after!r} found")
        else:
            raise LibertyError(f"line {line}: ':' or '(' expected after {name}, {mark!r} found")
    if len(stack) > 1:
        raise LibertyError(f"the file ends inside {stack[-1].name} (line {stack[-1].line})")
    return top


def number(text, where):
    if not isinstance(text, str):
        raise LibertyError(f"{where}: a single number expected")
    try:
        value = float(text)
    except ValueError:
        raise LibertyError(f"{where}: {text!r} is no number") from None
    if not math.isfinite(value):
        raise LibertyError(f"{where}: {text!r} is not finite")
    return value


def time_unit(library):
    text = library.attribute("time_unit")
    if text is None:
        raise LibertyError("the library gives no time_unit")
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([a-z]+)\s*", text)
    if not match or match.group(2) not in UNITS:
        raise LibertyError(f"time_unit {text!r} is not read")
    return text.strip(), float(match.group(1)) * UNITS[match.group(2)]


def pins(group):
    for child in group.groups:
        if child.name == "pin":
            yield child
        elif child.name in ("bus", "bundle"):
            yield from pins(child)


def minimum_period(pin, name):
    figures = []
    if pin.attribute("min_period") is not None:
        figures.append(number(pin.attribute("min_period"), f"pin {name} min_period"))
    for timing in pin.named("timing"):
        if timing.attribute("timing_type") != "minimum_period":
            continue
        where = f"pin {name}, minimum_period arc at line {timing.line}"
        tables = [table for table in timing.groups if table.name.endswith("_constraint")]
        if not tables:
            raise LibertyError(f"{where}: no constraint table")
        for table in tables:
            values = [args for key, args in table.attributes if key == "values"]
            if not values:
                raise LibertyError(f"{where}: {table.name} has no values")
            for args in values:
                for row in args:
                    figures.extend(number(item, where) for item in row.replace(",", " ").split())
    return max(figures) if figures else None


def period_argument(text):
    match = re.fullmatch(r"([^=\s]+)=(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*([a-z]*)", text)
    if not match or (match.group(3) and match.group(3) not in UNITS):
        raise argparse.ArgumentTypeError(f"{text!r}: give PIN=PERIOD, in the view's time unit or with ps or ns")
    return match.group(1), float(match.group(2)), match.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--period", type=period_argument, action="append", required=True,
                        metavar="PIN=PERIOD", help="a clock pin and its period, in the view's time unit unless a "
                                                   "unit follows (clk=1000, clk=1ns)")
    args = parser.parse_args()

    names = [name for name, _, _ in args.period]
    if len(set(names)) != len(names):
        print("VIEW PERIOD FAIL: a pin is given more than one period")
        return 1
    try:
        with open(args.liberty) as stream:
            top = parse(stream.read())
        libraries = top.named("library")
        if len(libraries) != 1 or len(top.groups) != 1 or top.attributes:
            raise LibertyError(f"{len(libraries)} library groups and {len(top.groups) - len(libraries)} other "
                               "groups at the top, one library expected")
        library = libraries[0]
        unit_text, unit = time_unit(library)
        cells = library.named("cell")
        if len(cells) != 1:
            raise LibertyError(f"{len(cells)} cells, one expected")
        cell = cells[0]
        by_name = {}
        for pin in pins(cell):
            for name in pin.args:
                by_name[name] = pin
    except OSError as error:
        print(f"VIEW PERIOD FAIL: cannot read {args.liberty}: {error}")
        return 1
    except LibertyError as error:
        print(f"VIEW PERIOD FAIL: {args.liberty}: {error}")
        return 1

    print(f"view period: {args.liberty}, cell {cell.args[0] if cell.args else '?'}, time unit {unit_text}")
    failures = 0
    for name, value, suffix in args.period:
        period = value * UNITS[suffix] / unit if suffix else value
        if name not in by_name:
            print(f"  {name:8} no such pin in the cell")
            failures += 1
            continue
        try:
            figure = minimum_period(by_name[name], name)
        except LibertyError as error:
            print(f"  {name:8} {error}")
            failures += 1
            continue
        if figure is None:
            print(f"  {name:8} no minimum period in the view, period {period:.6g}")
            failures += 1
            continue
        verdict = "within" if figure <= period else "ABOVE"
        print(f"  {name:8} minimum period {figure:.6g}, period {period:.6g}, margin {period - figure:+.6g}: {verdict}")
        if figure > period:
            failures += 1
    if failures:
        print(f"VIEW PERIOD FAIL: {failures} of {len(args.period)} clock pins above their period or unread")
        return 1
    print(f"VIEW PERIOD PASS: {len(args.period)} clock pins within their periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
