"""Merge the routed DEF with the kit's cell layouts into one GDS."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(technology_file):
    """The LEF/DEF layer map of the kit's KLayout technology."""
    root = ElementTree.parse(technology_file).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"{technology_file}: no LEF/DEF layer map")
    inner = text.strip()
    if not (inner.startswith("layer_map(") and inner.endswith(")")):
        sys.exit(f"{technology_file}: unexpected layer map {inner[:40]}")
    entries = [entry.strip("'") for entry in inner[len("layer_map("):-1].split("';'")]
    layer_map = db.LayerMap()
    for index, entry in enumerate(entries):
        layer_map.map(entry, index)
    return layer_map


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dbu", type=float, default=0.00025, help="database unit of the cell layouts, um")
    parser.add_argument("--lef-only", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with every cell drawn from its LEF
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = lefdef_layer_map(args.tech)
    config.dbu = args.dbu
    config.create_other_layers = False
    config.lef_files = [str(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    # The kit's layouts replace the LEF views of the cells that have one.
    # Each file is read apart, since reading it into the DEF's layout would
    # take over its database unit without scaling what is there.
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is not None and target.child_instances() == 0:
                target.clear()
                target.copy_tree(source)
                replaced.add(source.name)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no top cell {args.top}")

    # Every cell of the LEF that the top uses must have taken a layout. The
    # SRAMs have none in the kit and stay as empty cells, black boxes that
    # sign-off draws from their pins. Drawn here from their LEF, their pins
    # made them cells with metal, and the LEF's own 24 nm between a pin and the
    # supply stripe beside it counted as 584 M4.S.2 markers on route-06.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    lef_only = re.compile(args.lef_only) if args.lef_only else None
    missing = []
    for cell_index in top.called_cells():
        name = layout.cell(cell_index).name
        if name in macros and name not in replaced and not (lef_only and lef_only.search(name)):
            missing.append(name)
    if missing:
        sys.exit(f"cells without layout: {', '.join(sorted(missing)[:20])} ({len(missing)} in all)")
    emptied = set()
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.name in macros and cell.name not in replaced:
            cell.clear()
            emptied.add(cell.name)

    # The wiring must carry vias above M2, or the LEF paths were not found
    via_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer in (25, 35, 45, 55, 65, 75, 85)
                  and layout.get_info(index).datatype == 0]
    via_shapes = sum(top.shapes(index).size() for index in via_layers)
    via_cells = 0
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if any(cell.shapes(index).size() for index in via_layers):
            via_cells += 1
    if via_shapes + via_cells == 0:
        sys.exit("no via shapes above M2 in the layout")

    for cell_index in list(layout.each_top_cell()):
        if cell_index != top.cell_index():
            layout.delete_cell_rec(cell_index)
    layout.write(args.out)
    print(f"gds: {args.out}, {len(list(top.called_cells()))} cells under {args.top}, "
          f"{via_cells} via cells, empty: {' '.join(sorted(emptied)) or 'none'}")


if __name__ == "__main__":
    main()
