import argparse
import os
import re
import sys

import klayout.db as db

CELL_VTS = ["R", "L", "SL"]
MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256"]

# The kit's memories have an abstract and no layout. They stay as empty cells, which the checks read as black boxes
# through their LEF pins.
BLACK_BOXES = re.compile(r"fake(regfile|ram)")


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="hoylake_dpd")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in CELL_VTS]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in CELL_VTS]

    # layer map and reader settings from the platform's technology
    # The technology names its LEF by a path relative to the DEF's folder, and a DEF read from elsewhere then loses
    # its vias with only a warning. The LEF files are given here with absolute paths instead.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # wires, vias, pins and placements
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")
    via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    if via_count == 0:
        sys.exit("merge_gds: the DEF came in without vias")

    # The cells' LEF shapes are dropped, so that only the cell libraries' layout fills them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # the top's tree alone, without the libraries' unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    black_boxes = set()
    for cell in merged.each_cell():
        if cell.is_empty():
            if BLACK_BOXES.match(cell.name):
                black_boxes.add(cell.name)
            else:
                print(f"merge_gds: cell {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, no GDS written")

    merged.write(args.gds_file)
    print(f"merge_gds: wrote {args.gds_file}: {merged.cells()} cells, {via_count} via masters, "
          f"black boxes {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
