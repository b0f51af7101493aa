#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    """Names of the MACROs that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def def_design(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    sys.exit("no DESIGN line in %s" % path)


def read_options(tech_path, lef_paths):
    """Reader options of the platform's technology, with the LEF files given here."""
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Take the LEF files by full path, because the technology's own paths count from the DEF's folder
    # and a missing via LEF only warns.
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Leave out regions and placement blockages, which have no GDS layer.
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    return options


def pin_layer_pairs(layout):
    """(pin layer index, drawing layer index) for every metal that has a pin datatype."""
    pairs = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN") and info.layer >= 0:
            pairs.append((index, layout.layer(info.layer, 0)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    print("reading %s" % args.def_file)
    top_name = def_design(args.def_file)
    layout = db.Layout()
    layout.read(args.def_file, read_options(args.tech, args.lef))
    top = layout.cell(top_name)
    if top is None:
        sys.exit("the DEF gave no cell %s" % top_name)

    # Read the cell libraries
    library = db.Layout()
    for path in args.cells:
        print("reading %s" % path)
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit("cell GDS unit %g um differs from the layout's %g um" % (library.dbu, layout.dbu))

    # Put each cell's own layout in place of its LEF view
    macros = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    emptied = []
    missing = []
    for cell in list(layout.each_cell()):
        name = cell.name
        if name == top_name or name not in macros:
            continue
        source = library.cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty.search(name):
            cell.clear()
            emptied.append(name)
        else:
            missing.append(name)
    print("cells drawn from the libraries: %d" % replaced)
    if emptied:
        print("cells left empty: %s" % ", ".join(sorted(emptied)))
    if missing:
        sys.exit("cells with no layout: %s" % ", ".join(sorted(missing)))

    # Copy the block's pin shapes to drawn metal
    # A wire of the parent that ends on a pin shape must find metal there, not only the pin purpose.
    copied = 0
    for pin_index, metal_index in pin_layer_pairs(layout):
        for shape in top.shapes(pin_index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal_index).insert(shape)
                copied += 1
    print("pin shapes copied to drawn metal: %d" % copied)

    # Drop layers that have no GDS number
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            print("dropping layer %s, which has no GDS number" % info.name)
            layout.delete_layer(index)

    # Write the top cell and everything below it
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(args.gds_file, options)
    print("wrote %s: %d instances in %s" % (args.gds_file, top.child_instances(), top_name))


if __name__ == "__main__":
    main()
