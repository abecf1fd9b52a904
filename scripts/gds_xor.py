#!/usr/bin/env python3
# GDS layer XOR

import argparse
import collections
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_xor: error: this Python has no klayout module; run it with $PYTHON_EXE")

# Tile edge in um
TILE_SIZE = 20.0


def fail(message):
    print(f"gds_xor: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"gds_xor: {message}", flush=True)


# Kit layer names

def tech_file_names(path):
    names = {}
    tree = ElementTree.parse(path)
    for element in tree.getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def layer_properties_names(path):
    names = {}
    tree = ElementTree.parse(path)
    for element in tree.getroot().iter():
        if element.tag not in ("properties", "group-members"):
            continue
        source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").split()
        if not source or not words:
            continue

        # Turn "M2 drawing" into M2 and "M2 pin" into M2.PIN, as the tech file names them
        if len(words) == 2 and words[1].lower() == "drawing":
            name = words[0]
        elif len(words) == 2:
            name = f"{words[0]}.{words[1].upper()}"
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def kit_layer_names(kit):
    tech_files = []
    properties_files = []
    for folder, subfolders, files in os.walk(kit):
        subfolders.sort()
        for file in sorted(files):
            if file.endswith(".lyt"):
                tech_files.append(os.path.join(folder, file))
            elif file.endswith(".lyp"):
                properties_files.append(os.path.join(folder, file))

    # Take the tech file's names first, since the flow writes the GDS by them
    names = {}
    for path in tech_files + properties_files:
        try:
            found = tech_file_names(path) if path.endswith(".lyt") else layer_properties_names(path)
        except (OSError, ElementTree.ParseError) as error:
            progress(f"skipping layer names in {path}: {error}")
            continue
        progress(f"layer names from {path}: {len(found)}")
        for pair, name in found.items():
            names.setdefault(pair, name)
    return names


# Layout reading

def read_layout(path, role):
    if not os.path.isfile(path):
        fail(f"{role} file {path} does not exist")
    if not os.access(path, os.R_OK):
        fail(f"{role} file {path} is not readable")
    if os.path.getsize(path) == 0:
        fail(f"{role} file {path} is empty")

    progress(f"reading {role} {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {role} file {path}: {error}")
    return layout


def top_cell(layout, name, role, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"top cell {name} is missing in {role} file {path}")
        return cell

    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(sorted(cell.name for cell in tops)) or "none"
        fail(f"{role} file {path} has {len(tops)} top cells ({names}); choose one with --top")
    return tops[0]


def layer_indexes(layout, role, path):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"{role} file {path} has a layer without a number: {info}")
        indexes[(info.layer, info.datatype)] = index
    return indexes


def has_shapes(layout, cell, index):
    return index is not None and not layout.begin_shapes(cell, index).at_end()


def has_texts(layout, index):
    if index is None:
        return False
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


# Layer comparison

def label_counts(layout, cell, index, store):
    if not has_texts(layout, index):
        return collections.Counter()
    texts = db.Texts(layout.begin_shapes(cell, index), store)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def tile_grid(processor, frame, dbu):
    size = max(1, round(TILE_SIZE / dbu))
    processor.tile_size(size * dbu, size * dbu)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.tiles(max(1, math.ceil(frame.width() / size)), max(1, math.ceil(frame.height() / size)))


def compare_layer(base, base_top, base_index, revision, revision_top, revision_index, frame, threads, store):
    dbu = base.dbu
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    tile_grid(processor, frame, dbu)
    processor.input("base", base, base_top.cell_index(), base_index)
    processor.input("revision", revision, revision_top.cell_index(), revision_index)

    # Clip each tile's XOR to the tile, so the pieces add up without overlap
    pieces = db.Region()
    processor.output("difference", pieces)
    processor.queue("_output(difference, (base ^ revision) & _tile, false);")
    processor.execute("gds_xor")

    # Merge across tile edges
    difference = pieces.merged()
    box = difference.bbox()

    # Compare labels by string and position, since they carry no area
    base_labels = label_counts(base, base_top, base_index, store)
    revision_labels = label_counts(revision, revision_top, revision_index, store)
    changed_labels = (base_labels - revision_labels) + (revision_labels - base_labels)
    for string, x, y in changed_labels:
        box += db.Point(x, y)

    return {
        "area": difference.area(),
        "polygons": difference.count(),
        "labels": sum(changed_labels.values()),
        "bbox": box,
    }


# Report

def decimals(dbu):
    for places in range(10):
        if abs(round(dbu * 10 ** places) - dbu * 10 ** places) < 1e-6:
            return places
    return 10


def format_bbox(box, dbu):
    if box.empty():
        return "-"
    places = decimals(dbu)
    corners = [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]
    x1, y1, x2, y2 = (f"{value:.{places}f}" for value in corners)
    return f"({x1},{y1};{x2},{y2})"


def format_table(rows, dbu):
    header = ["layer", "L/D", "xor_um2", "polygons", "labels", "bbox_um"]
    area_places = 2 * decimals(dbu)
    lines = []
    for row in rows:
        lines.append([
            row["name"],
            f"{row['layer']}/{row['datatype']}",
            f"{row['area'] * dbu * dbu:.{area_places}f}",
            str(row["polygons"]),
            str(row["labels"]),
            format_bbox(row["bbox"], dbu),
        ])
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    text = []
    for line in [header] + lines:
        cells = [value.ljust(widths[column]) if column < 2 or column == 5 else value.rjust(widths[column])
                 for column, value in enumerate(line)]
        text.append("  ".join(cells).rstrip())
    return text


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one block")
    parser.add_argument("--base", required=True, help="released GDS")
    parser.add_argument("--revision", required=True, help="revised GDS")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--top", help="top cell (default: the only top cell of the base)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.threads < 1:
        fail("--threads must be at least 1")

    # Remove the old report, so a failed run leaves none behind
    report_folder = os.path.dirname(os.path.abspath(arguments.report))
    if not os.path.isdir(report_folder) or not os.access(report_folder, os.W_OK):
        fail(f"cannot write the report into {report_folder}")
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    # Read layer names
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    if os.path.isdir(kit):
        names = kit_layer_names(kit)
    else:
        progress(f"no kit at {kit}; layers are named L/D")
        names = {}

    # Read both layouts
    base = read_layout(arguments.base, "base")
    revision = read_layout(arguments.revision, "revision")
    base_top = top_cell(base, arguments.top, "base", arguments.base)
    revision_top = top_cell(revision, arguments.top or base_top.name, "revision", arguments.revision)

    # Check the DBU
    if abs(base.dbu - revision.dbu) > 1e-9 * base.dbu:
        fail(f"DBU differs: base {base.dbu:g} um, revision {revision.dbu:g} um")
    dbu = base.dbu

    # Collect layers
    base_indexes = layer_indexes(base, "base", arguments.base)
    revision_indexes = layer_indexes(revision, "revision", arguments.revision)
    pairs = sorted(set(base_indexes) | set(revision_indexes))
    if not pairs:
        fail("no layers in either file")
    if not any(has_shapes(base, base_top, base_indexes.get(pair)) or
               has_shapes(revision, revision_top, revision_indexes.get(pair)) for pair in pairs):
        fail(f"no shapes under top cell {base_top.name} in either file")
    progress(f"top {base_top.name}, dbu {dbu:g} um, {len(pairs)} layers, {arguments.threads} threads")

    # Tile the union of both top cells
    frame = base_top.bbox() + revision_top.bbox()
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    # Compare each layer
    rows = []
    for layer, datatype in pairs:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        presence = ""
        if (layer, datatype) not in base_indexes:
            presence = ", revision only"
        elif (layer, datatype) not in revision_indexes:
            presence = ", base only"
        progress(f"layer {name} ({layer}/{datatype}{presence})")

        # Give a layer missing from one file an empty layer there, so it counts in full
        base_index = base.layer(db.LayerInfo(layer, datatype))
        revision_index = revision.layer(db.LayerInfo(layer, datatype))
        try:
            result = compare_layer(base, base_top, base_index, revision, revision_top, revision_index,
                                   frame, arguments.threads, store)
        except RuntimeError as error:
            fail(f"XOR of layer {name} ({layer}/{datatype}) failed: {error}")

        result.update(name=name, layer=layer, datatype=datatype)
        rows.append(result)
        progress(f"layer {name} xor {result['area'] * dbu * dbu:.6f} um2, "
                 f"{result['polygons']} polygons, {result['labels']} labels")

    # Build the report
    changed = [row["name"] for row in rows if row["area"] or row["polygons"] or row["labels"]]
    lines = [
        "GDS layer XOR",
        f"base      {arguments.base}",
        f"revision  {arguments.revision}",
        f"top       {base_top.name}",
        f"dbu       {dbu:g} um",
        "",
    ]
    lines += format_table(rows, dbu)
    lines += ["", "changed layers: " + (", ".join(changed) if changed else "none")]

    # Write the report whole
    partial = arguments.report + ".partial"
    with open(partial, "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(partial, arguments.report)

    print()
    print("\n".join(lines), flush=True)
    progress(f"report {arguments.report}")


if __name__ == "__main__":
    main()
