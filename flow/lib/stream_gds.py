#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db

FLAVORS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the asap7 platform folder")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro of the level, repeatable")
    parser.add_argument("--macro-gds", action="append", default=[], help="GDS of a macro of the level, repeatable")
    parser.add_argument("--allow-empty", default=None,
                        help="regular expression of macros that have no layout and stay empty cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read without it loses its vias with only a warning, so every LEF is
    # given here by its full path.
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS] + \
        [os.path.abspath(path) for path in args.macro_lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
                                 for flavor in FLAVORS] + [os.path.abspath(path) for path in args.macro_gds]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # Every placed master must have come in with its layout.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()
                    and not (args.allow_empty and re.fullmatch(args.allow_empty, layout.cell(index).name))})
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    via_layers = [index for index in layout.layer_indexes() if re.fullmatch(r"V\d", layout.get_info(index).name)]
    if not any(not top.begin_shapes_rec(index).at_end() for index in via_layers):
        sys.exit("stream: the layout has no vias, so the technology LEF was not read")

    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()
    # No time stamps, so that the same database always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"stream: {args.output}, {len(list(top.each_child_cell()))} cells, "
          f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")


if __name__ == "__main__":
    main()
