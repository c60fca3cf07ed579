#!/usr/bin/env python3
"""Stream a routed DEF to GDS with every cell and macro taken from its own GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "ROUTED", "FIXED", "COVER", "SHAPE", "SHIELD", "NOSHIELD", "STYLE",
                "TAPER", "TAPERRULE"}


class MergeError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--top", required=True, help="the DEF's design name")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) for the layer map")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], required=True,
                        help="cell and macro layouts; the first that holds a cell gives it")
    parser.add_argument("--black-box", action="append", default=[],
                        help="a macro that has no layout and stays an empty cell")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def existing(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise MergeError("missing input: " + ", ".join(missing))
    return [os.path.abspath(path) for path in paths]


def lef_macros(lefs):
    names = set()
    for lef in lefs:
        with open(lef) as stream:
            names.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    return names


def def_sections(path):
    """Masters of the components and via names in the routing of a DEF."""
    masters, vias = set(), set()
    section = None
    after_point = re.compile(r"\)\s+([A-Za-z_][^\s;()]*)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
                masters.add(words[2])
            elif section in ("NETS", "SPECIALNETS"):
                vias.update(name for name in after_point.findall(line) if name not in DEF_KEYWORDS)
    return masters, vias


# Wires, pins and vias from the DEF. The LEF files are named with absolute
# paths, because the .lyt's own LEF paths count from the DEF's folder, and a
# DEF read without its technology LEF loses its vias with only a warning.
def read_design(options, def_file, top, lefs, macros):
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(top):
        raise MergeError(f"{def_file} has no design {top}")

    masters, vias = def_sections(def_file)
    unknown = sorted(masters - macros)
    if unknown:
        raise MergeError("masters in no LEF: " + ", ".join(unknown[:20]))
    lost = sorted(name for name in vias
                  if not layout.has_cell(config.via_cellname_prefix + name)
                  or layout.cell(config.via_cellname_prefix + name).is_empty())
    if lost:
        raise MergeError("vias that the DEF reader did not build: " + ", ".join(lost[:20]))
    return layout, masters


class Merger:
    def __init__(self, layout, libraries, macros, black_boxes):
        self.layout = layout
        self.libraries = libraries
        self.macros = macros
        self.black_boxes = black_boxes
        self.filled = {}
        self.copied = {}
        self.empty = []
        self.mappings = {}
        for path, library in libraries:
            if abs(library.dbu - layout.dbu) > 1e-12:
                raise MergeError(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
            mapping = db.LayerMapping()
            for index in library.layer_indexes():
                info = library.get_info(index)
                mapping.map(index, self.layer(info.layer, info.datatype))
            self.mappings[path] = mapping

    def layer(self, number, datatype):
        found = self.layout.find_layer(number, datatype)
        return found if found is not None else self.layout.insert_layer(db.LayerInfo(number, datatype))

    def copy_into(self, target, path, source):
        target.copy_shapes(source, self.mappings[path])
        for instance in source.each_inst():
            child = source.layout().cell(instance.cell_index)
            array = instance.cell_inst.dup()
            array.cell_index = self.resolve(child.name, path, child)
            target.insert(array)

    def resolve(self, name, path, source):
        if name in self.macros:
            return self.macro(name)
        key = (path, name)
        if key not in self.copied:
            # A via of the block that the DEF drew alike is shared, else it
            # gets a name of its own.
            if self.layout.has_cell(name) and self.same(self.layout.cell(name), path, source):
                self.copied[key] = self.layout.cell(name).cell_index()
            else:
                cell = self.layout.create_cell(name)
                self.copy_into(cell, path, source)
                self.copied[key] = cell.cell_index()
        return self.copied[key]

    def same(self, cell, path, source):
        if cell.child_cells() or source.child_cells():
            return False
        mapping = self.mappings[path]
        for index in source.layout().layer_indexes():
            theirs = db.Region(source.shapes(index))
            mine = db.Region(cell.shapes(mapping.layer_mapping(index)))
            if not (mine ^ theirs).is_empty():
                return False
        drawn = {mapping.layer_mapping(index) for index in source.layout().layer_indexes()}
        return all(cell.shapes(index).is_empty() for index in self.layout.layer_indexes() if index not in drawn)

    # A macro is filled once, from the first layout that draws it.
    def macro(self, name):
        if name in self.filled:
            return self.filled[name]
        cell = self.layout.cell(name) if self.layout.has_cell(name) else self.layout.create_cell(name)
        cell.clear()
        self.filled[name] = cell.cell_index()
        for path, library in self.libraries:
            if library.has_cell(name) and not library.cell(name).bbox().empty():
                self.copy_into(cell, path, library.cell(name))
                return cell.cell_index()
        if name not in self.black_boxes:
            self.empty.append(name)
        return cell.cell_index()


def merge(arguments):
    lefs = existing(arguments.lef)
    libraries_paths = existing(arguments.gds)
    def_file = existing([arguments.def_file])[0]
    technology = db.Technology()
    technology.load(existing([arguments.tech])[0])
    options = technology.load_layout_options
    macros = lef_macros(lefs)
    unknown_boxes = sorted(set(arguments.black_box) - macros)
    if unknown_boxes:
        raise MergeError("black boxes in no LEF: " + ", ".join(unknown_boxes))

    layout, masters = read_design(options, def_file, arguments.top, lefs, macros)
    libraries = []
    for path in libraries_paths:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
    merger = Merger(layout, libraries, macros, set(arguments.black_box))
    for name in sorted(masters):
        merger.macro(name)
    if merger.empty:
        raise MergeError("cells with no layout in any GDS: " + ", ".join(sorted(merger.empty)))

    # Every cell under the top must draw something, black boxes aside
    top = layout.cell(arguments.top)
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).name not in merger.black_boxes})
    if empty:
        raise MergeError("empty cells in the merged layout: " + ", ".join(empty[:20]))

    # Layers that only the DEF reader names (regions, blockages) have no GDS number.
    unnumbered = [layout.get_info(index).name for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
    for index in [index for index in layout.layer_indexes() if layout.get_info(index).layer < 0]:
        layout.delete_layer(index)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    partial = arguments.out + ".partial"
    layout.write(partial, save)
    os.replace(partial, arguments.out)
    boxes = sorted(set(merger.black_boxes) & set(merger.filled))
    print(f"{arguments.out}: {len(masters)} masters placed, {len(merger.filled)} cells and macros drawn, "
          f"{len(top.called_cells())} cells under {arguments.top}")
    if boxes:
        print("black boxes, no layout: " + ", ".join(boxes))
    if unnumbered:
        print("left out, no GDS layer: " + ", ".join(sorted(set(unnumbered))))


if __name__ == "__main__":
    try:
        merge(parse_arguments())
    except MergeError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
