#!/usr/bin/env python3
"""usage: pin_die_check.py --base A0.def --candidate C0.def [--no-macros] [--report FILE]

--no-macros compares the die and pins alone, for a level whose memories are
not the base's (F0 against E0)."""

import argparse
import os
import re
import sys
from fractions import Fraction

MACRO_MASTERS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
# a pin's status may go from PLACED to FIXED when the candidate's pins are read
# from a file, which does not move them, so only the point and orientation count
PIN_PLACEMENT = ("PLACED", "FIXED")


class ParseError(Exception):
    pass


def microns(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def point_text(point):
    return f"({microns(point[0])} {microns(point[1])})"


def shape_text(shape):
    kind, layer, mask, rule, points = shape
    text = f"{kind} {layer}" + (f" mask {mask}" if mask else "") + (f" {rule[0]} {rule[1]}" if rule else "")
    return text + " " + " ".join(point_text(point) for point in points)


class Statements:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0

    def lines(self):
        for line in self.handle:
            self.number += 1
            if "#" in line:
                line = line.split("#", 1)[0]
            tokens = line.split()
            if tokens:
                yield tokens

    def section(self, keyword):
        statement = []
        for tokens in self.lines():
            if not statement and tokens[:2] == ["END", keyword]:
                return
            for token in tokens:
                if token.endswith(";") and token != ";":
                    statement.append(token[:-1])
                    token = ";"
                if token == ";":
                    yield statement, self.number
                    statement = []
                else:
                    statement.append(token)
        raise ParseError(f"{keyword} has no END {keyword}")


class Reader:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def fail(self, text):
        raise ParseError(f"line {self.where}: {text}: {' '.join(self.tokens)[:160]}")

    def more(self):
        return self.index < len(self.tokens)

    def peek(self):
        return self.tokens[self.index] if self.more() else None

    def take(self, expected=None):
        if not self.more():
            self.fail("statement ends early")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            self.fail(f"expected {expected}, found {token}")
        self.index += 1
        return token

    def number(self, dbu):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"expected an integer, found {token}")
        return Fraction(int(token), dbu)

    def point(self, dbu):
        self.take("(")
        point = (self.number(dbu), self.number(dbu))
        self.take(")")
        return point

    def points(self, dbu):
        points = []
        while self.peek() == "(":
            points.append(self.point(dbu))
        return points


def rectangle(first, second):
    return ((min(first[0], second[0]), min(first[1], second[1])),
            (max(first[0], second[0]), max(first[1], second[1])))


def read_shape(reader, kind, dbu):
    name = reader.take()
    mask = None
    rule = None
    if reader.peek() == "MASK":
        reader.take()
        mask = reader.take()
    if kind != "VIA" and reader.peek() in ("SPACING", "DESIGNRULEWIDTH"):
        rule = (reader.take(), microns(reader.number(dbu)))
    points = reader.points(dbu)
    if kind == "LAYER" and len(points) == 2:
        points = rectangle(*points)
    elif kind == "POLYGON" and len(points) >= 3:
        points = tuple(points)
    elif kind == "VIA" and len(points) == 1:
        points = tuple(points)
    else:
        reader.fail(f"{kind} {name} with {len(points)} points")
    return (kind, name, mask, rule, points)


def read_pin(tokens, where, dbu):
    reader = Reader(tokens, where)
    reader.take("-")
    name = reader.take()
    pin = {"direction": None, "use": None, "special": False, "ports": []}
    port = None
    while reader.more():
        reader.take("+")
        keyword = reader.take()
        if keyword == "NET":
            reader.take()
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = reader.take()
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            port["shapes"].append(read_shape(reader, keyword, dbu))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if port["placement"] is not None:
                reader.fail("two placements in one port")
            status = "at" if keyword in PIN_PLACEMENT else keyword
            port["placement"] = (status, reader.point(dbu), reader.take())
        else:
            reader.fail(f"unknown pin keyword {keyword}")
    ports = [(tuple(sorted(item["shapes"], key=repr)), item["placement"]) for item in pin["ports"]]
    pin["ports"] = sorted(ports, key=repr)
    return name, pin


def read_component(tokens, where, dbu):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"line {where}: not a component: {' '.join(tokens)[:160]}")
    name, master = tokens[1], tokens[2]
    if master not in MACRO_MASTERS:
        return name, master, None
    reader = Reader(tokens, where)
    reader.index = 3
    placement = ("UNPLACED", None, None)
    while reader.more():
        token = reader.take()
        if token == "+" and reader.peek() in PLACEMENTS:
            status = reader.take()
            placement = (status, reader.point(dbu), reader.take())
        elif token == "+" and reader.peek() == "UNPLACED":
            reader.take()
    return name, master, placement


def read_def(path):
    try:
        statements = Statements(path)
    except OSError as error:
        raise ParseError(str(error))
    design = {"dbu": None, "die": None, "pins": None, "macros": None}
    with statements.handle:
        for tokens in statements.lines():
            keyword = tokens[0]
            where = statements.number
            if keyword == "UNITS":
                if len(tokens) < 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                    raise ParseError(f"line {where}: unread UNITS: {' '.join(tokens)}")
                design["dbu"] = int(tokens[3])
            elif keyword == "DIEAREA":
                if design["dbu"] is None:
                    raise ParseError(f"line {where}: DIEAREA before UNITS")
                while tokens[-1] != ";":
                    more = next(statements.lines(), None)
                    if more is None:
                        raise ParseError("DIEAREA has no end")
                    tokens = tokens + more
                reader = Reader(tokens[1:-1], where)
                points = reader.points(design["dbu"])
                if reader.more() or len(points) < 2:
                    reader.fail("unread DIEAREA")
                design["die"] = rectangle(*points) if len(points) == 2 else tuple(points)
            elif keyword in ("PINS", "COMPONENTS") and len(tokens) == 3 and tokens[2] == ";":
                if design["dbu"] is None:
                    raise ParseError(f"line {where}: {keyword} before UNITS")
                if not tokens[1].isdigit():
                    raise ParseError(f"line {where}: unread {keyword} count {tokens[1]}")
                count = 0
                if keyword == "PINS":
                    pins = {}
                    for statement, line in statements.section("PINS"):
                        name, pin = read_pin(statement, line, design["dbu"])
                        if name in pins:
                            raise ParseError(f"line {line}: pin {name} twice")
                        pins[name] = pin
                        count += 1
                    design["pins"] = pins
                else:
                    macros = {}
                    for statement, line in statements.section("COMPONENTS"):
                        name, master, placement = read_component(statement, line, design["dbu"])
                        if placement is not None:
                            if name in macros:
                                raise ParseError(f"line {line}: macro {name} twice")
                            macros[name] = (master, placement)
                        count += 1
                    design["macros"] = macros
                if count != int(tokens[1]):
                    raise ParseError(f"{keyword} declares {tokens[1]} entries, {count} read")
            if all(value is not None for value in design.values()):
                break
    missing = [key for key, value in design.items() if value is None]
    if missing:
        names = {"dbu": "UNITS", "die": "DIEAREA", "pins": "PINS", "macros": "COMPONENTS"}
        raise ParseError("no " + ", ".join(names[key] for key in missing))
    return design


def placement_text(placement):
    if placement is None:
        return "unplaced"
    status, point, orientation = placement
    if point is None:
        return status
    return f"{status} {point_text(point)} {orientation}"


def compare_pin(name, base, candidate):
    differences = []
    for field in ("direction", "use"):
        if base[field] != candidate[field]:
            differences.append(f"pin {name}: {field} {base[field]} in the base, {candidate[field]} in the candidate")
    if base["special"] != candidate["special"]:
        differences.append(f"pin {name}: SPECIAL {'only in the base' if base['special'] else 'only in the candidate'}")
    if len(base["ports"]) != len(candidate["ports"]):
        differences.append(f"pin {name}: {len(base['ports'])} ports in the base, "
                           f"{len(candidate['ports'])} in the candidate")
        return differences
    for number, (base_port, candidate_port) in enumerate(zip(base["ports"], candidate["ports"])):
        label = f"pin {name}" + (f" port {number}" if len(base["ports"]) > 1 else "")
        base_shapes, base_placement = base_port
        candidate_shapes, candidate_placement = candidate_port
        for shape in base_shapes:
            if shape not in candidate_shapes:
                differences.append(f"{label}: {shape_text(shape)} only in the base")
        for shape in candidate_shapes:
            if shape not in base_shapes:
                differences.append(f"{label}: {shape_text(shape)} only in the candidate")
        if base_placement != candidate_placement:
            differences.append(f"{label}: {placement_text(base_placement)} in the base, "
                               f"{placement_text(candidate_placement)} in the candidate")
    return differences


def compare(base, candidate, macros=True):
    groups = {"die": [], "pins": [], "macros": []}

    # units and die
    if base["dbu"] != candidate["dbu"]:
        groups["die"].append(f"UNITS {base['dbu']} per um in the base, {candidate['dbu']} in the candidate")
    if base["die"] != candidate["die"]:
        groups["die"].append(f"DIEAREA {' '.join(point_text(p) for p in base['die'])} in the base, "
                             f"{' '.join(point_text(p) for p in candidate['die'])} in the candidate")

    # pins
    for name in sorted(set(base["pins"]) - set(candidate["pins"])):
        groups["pins"].append(f"pin {name}: missing from the candidate")
    for name in sorted(set(candidate["pins"]) - set(base["pins"])):
        groups["pins"].append(f"pin {name}: not in the base")
    for name in sorted(set(base["pins"]) & set(candidate["pins"])):
        groups["pins"].extend(compare_pin(name, base["pins"][name], candidate["pins"][name]))

    # macros
    for name in sorted(set(base["macros"]) | set(candidate["macros"]) if macros else ()):
        if name not in candidate["macros"]:
            groups["macros"].append(f"macro {name}: missing from the candidate")
        elif name not in base["macros"]:
            groups["macros"].append(f"macro {name}: not in the base")
        else:
            base_master, base_placement = base["macros"][name]
            candidate_master, candidate_placement = candidate["macros"][name]
            if base_master != candidate_master:
                groups["macros"].append(f"macro {name}: master {base_master} in the base, "
                                        f"{candidate_master} in the candidate")
            if base_placement != candidate_placement:
                groups["macros"].append(f"macro {name}: {placement_text(base_placement)} in the base, "
                                        f"{placement_text(candidate_placement)} in the candidate")
    return groups


def main():
    parser = argparse.ArgumentParser(description="die, pins and macro places of a DEF against a base DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--no-macros", action="store_true", help="leave the memories' places out")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    designs = []
    for path in (arguments.base, arguments.candidate):
        try:
            designs.append(read_def(path))
        except (ParseError, UnicodeDecodeError) as error:
            print(f"PIN DIE CHECK: FAIL cannot parse {path}: {error}")
            return 2
    base, candidate = designs

    groups = compare(base, candidate, not arguments.no_macros)
    differences = groups["die"] + groups["pins"] + groups["macros"]
    if arguments.no_macros:
        if differences:
            plural = "s" if len(differences) > 1 else ""
            verdict = (f"PIN DIE CHECK: FAIL {len(differences)} difference{plural} from the base (die "
                       f"{len(groups['die'])}, pins {len(groups['pins'])}, macros not compared)")
        else:
            verdict = f"PIN DIE CHECK: PASS die and {len(base['pins'])} pins as in the base, macros not compared"
    elif differences:
        plural = "s" if len(differences) > 1 else ""
        verdict = (f"PIN DIE CHECK: FAIL {len(differences)} difference{plural} from the base (die {len(groups['die'])}, "
                   f"pins {len(groups['pins'])}, macros {len(groups['macros'])})")
    else:
        verdict = f"PIN DIE CHECK: PASS die, {len(base['pins'])} pins, {len(base['macros'])} macros as in the base"

    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(f"base {arguments.base}\ncandidate {arguments.candidate}\n")
            if arguments.no_macros:
                handle.write(f"base has {len(base['pins'])} pins, candidate {len(candidate['pins'])} pins; "
                             f"macros not compared\n")
            else:
                handle.write(f"base has {len(base['pins'])} pins and {len(base['macros'])} macros, "
                             f"candidate {len(candidate['pins'])} pins and {len(candidate['macros'])} macros\n")
            handle.writelines(f"{difference}\n" for difference in differences)
            handle.write(verdict + "\n")
    for difference in differences[:20]:
        print(f"  {difference}")
    if len(differences) > 20:
        print(f"  and {len(differences) - 20} more" + (f" in {arguments.report}" if arguments.report else ""))
    print(verdict)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
