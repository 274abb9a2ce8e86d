#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

USAGE = "gds_xor.py A.gds B.gds --out DIR [--top CELL] [--layer-map FILE] [--threads N] [--tile UM]"

# Every named layer of the map with drawing or pin purpose is compared and
# listed with its count of differences. Interconnect above M1 and V0 may
# change in a metal-only revision; every other compared layer is a base
# layer, and the verdict is on those alone. The interconnect layers that
# differ are the masks that the revision changes. Labels, net markers and
# blockages carry no mask geometry, and TEXT and the die area are
# annotations, as are entries without a name.
INTERCONNECT = re.compile(r"^[MV](\d+)$")
KEPT_INTERCONNECT = {"M1", "V0"}
KEPT_PURPOSES = {"drawing", "pin"}
ANNOTATIONS = {"TEXT", "Die"}


class CannotRun(Exception):
    pass


def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")


def read_layer_map(path):
    """Layers of the KLayout layer properties file, as (layer, datatype, name, purpose)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read layer map {path}: {error}")
    layers = []
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        title = properties.findtext("name") or ""
        source_match = re.match(r"^(\d+)/(\d+)", source)
        if not source_match:
            continue
        layer, datatype = int(source_match.group(1)), int(source_match.group(2))
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*$", title)
        if not match:
            layers.append((layer, datatype, "", ""))
            continue
        if (layer, datatype) != (int(match.group(1)), int(match.group(2))):
            raise CannotRun(f"layer map {path}: source {source} and name '{title}' disagree")
        layers.append((layer, datatype, match.group(3), match.group(4)))
    if not layers:
        raise CannotRun(f"layer map {path} names no layer")
    return layers


def compared_layers(layer_map):
    compared = []
    for layer, datatype, name, purpose in layer_map:
        if not name or name in ANNOTATIONS or purpose.lower() not in KEPT_PURPOSES:
            continue
        compared.append((layer, datatype, name, purpose.lower()))
    return sorted(set(compared))


def is_base(name):
    return not INTERCONNECT.match(name) or name in KEPT_INTERCONNECT


def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return layout


def placements(layout, top):
    """Number of placements of each cell in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_shape_count(layout, counts, layer_index):
    return sum(count * layout.cell(cell_index).shapes(layer_index).size() for cell_index, count in counts.items())


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer-map", default=default_layer_map())
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0)
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except CannotRun as error:
        print(f"XOR FAILED: {error}")
        return 2


def compare(arguments):
    started = time.time()
    layer_map = read_layer_map(arguments.layer_map)
    compared = compared_layers(layer_map)
    print(f"layer map {arguments.layer_map}: {len(layer_map)} entries, {len(compared)} compared")
    for layer, datatype, name, purpose in compared:
        print(f"  {name:8} {purpose:8} {layer}/{datatype} {'base' if is_base(name) else 'interconnect'}")

    first = read_gds(arguments.first)
    second = read_gds(arguments.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {first.dbu} and {second.dbu} um")

    if arguments.top:
        top_name = arguments.top
    else:
        tops = [cell.name for cell in first.top_cells()]
        if len(tops) != 1:
            raise CannotRun(f"{arguments.first} has top cells {tops}: name one with --top")
        top_name = tops[0]
    first_top = first.cell(top_name)
    second_top = second.cell(top_name)
    for path, cell in ((arguments.first, first_top), (arguments.second, second_top)):
        if cell is None:
            raise CannotRun(f"{path} has no cell {top_name}")

    # layers of either file that the map does not name are listed, not compared
    mapped = {(layer, datatype) for layer, datatype, _, _ in layer_map}
    unmapped = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in mapped:
                unmapped.add((info.layer, info.datatype))

    first_counts = placements(first, first_top)
    second_counts = placements(second, second_top)

    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    results = []
    script = []
    for number, (layer, datatype, name, purpose) in enumerate(compared):
        info = db.LayerInfo(layer, datatype)
        indexes = []
        for layout in (first, second):
            index = layout.find_layer(info)
            indexes.append(index if index is not None else layout.layer(info))
        difference = db.Region()
        processor.input(f"a{number}", first, first_top.cell_index(), indexes[0])
        processor.input(f"b{number}", second, second_top.cell_index(), indexes[1])
        processor.output(f"x{number}", difference)
        script.append(f"_output(x{number}, a{number} ^ b{number});")
        results.append({
            "name": name, "purpose": purpose, "layer": layer, "datatype": datatype, "difference": difference,
            "count_a": flat_shape_count(first, first_counts, indexes[0]),
            "count_b": flat_shape_count(second, second_counts, indexes[1]),
        })
    processor.queue("".join(script))
    xor_started = time.time()
    processor.execute("layer XOR")
    xor_time = time.time() - xor_started

    differing = []
    changed_masks = []
    absent = 0
    base_count = 0
    lines = [f"{'layer':8} {'purpose':8} {'gds':7} {'kind':12} {'shapes A':>10} {'shapes B':>10} {'xor':>6} "
             f"{'xor um2':>12}  note"]
    difference_layout = db.Layout()
    difference_layout.dbu = first.dbu
    difference_top = difference_layout.create_cell(top_name)
    for result in results:
        difference = result["difference"]
        difference.merge()
        count = difference.count()
        area = difference.area() * first.dbu * first.dbu
        source = f"{result['layer']}/{result['datatype']}"
        base = is_base(result["name"])
        note = ""
        if not result["count_a"] and not result["count_b"]:
            note = "absent from both"
            if base:
                absent += 1
        elif not result["count_a"] or not result["count_b"]:
            note = "absent from " + ("A" if not result["count_a"] else "B")
        if base:
            base_count += 1
        if count:
            if base:
                differing.append(f"{result['name']} {result['purpose']} {source}")
            elif result["name"] not in changed_masks:
                changed_masks.append(result["name"])
            target = difference_layout.layer(result["layer"], result["datatype"])
            difference_top.shapes(target).insert(difference)
        kind = "base" if base else "interconnect"
        lines.append(f"{result['name']:8} {result['purpose']:8} {source:7} {kind:12} {result['count_a']:>10} "
                     f"{result['count_b']:>10} {count:>6} {area:>12.6f}  {note}".rstrip())
    masks_line = ("MASKS CHANGED: " + " ".join(changed_masks)) if changed_masks else "MASKS CHANGED: none"
    if unmapped:
        lines.append("")
        lines.append("not in the layer map, not compared: "
                     + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(unmapped)))

    # shapes of a non-empty XOR go to xor.gds, on their own layers
    os.makedirs(arguments.out, exist_ok=True)
    shapes_file = os.path.join(arguments.out, "xor.gds")
    if os.path.exists(shapes_file):
        os.remove(shapes_file)
    if differing or changed_masks:
        difference_layout.write(shapes_file)
    if differing:
        result_line = "XOR NOT EMPTY: " + ", ".join(differing)
    else:
        result_line = (f"XOR EMPTY: {base_count} base layers of {top_name} compared, {absent} of them absent "
                       f"from both; {len(results) - base_count} interconnect layers listed")
    timing = (f"{arguments.tile:g} um tiles, {arguments.threads} threads, "
              f"XOR {xor_time:.1f} s, run {time.time() - started:.1f} s")
    print("\n".join(lines))
    print(timing)
    print(masks_line)
    print(result_line)

    header = [
        f"A    {os.path.abspath(arguments.first)}",
        f"B    {os.path.abspath(arguments.second)}",
        f"top  {top_name}",
        f"map  {arguments.layer_map}",
        f"run  {timing}",
        "",
    ]
    with open(os.path.join(arguments.out, "xor_report.txt"), "w") as report:
        report.write("\n".join(header + lines + ["", masks_line, result_line]) + "\n")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
