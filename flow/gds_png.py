# =============================================================================
# gds_png.py : small picture of the routed layout from its GDS
# =============================================================================

# Usage: $PYTHON_EXE flow/gds_png.py GDS LYP OUT.png [WIDTH]
# Draws the top cell with the platform's layer properties, cells shown to
# their boundary only, so that the picture shows macros, routing and the
# power grid.

import sys

import klayout.db as db
import klayout.lay as lay


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit("usage: gds_png.py GDS LYP OUT.png [WIDTH]")
    gds_path, lyp_path, out_path = argv[1:4]
    width = int(argv[4]) if len(argv) == 5 else 900

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    layout = view.cellview(0).layout()
    top = max(layout.top_cells(), key=lambda cell: cell.dbbox().area())
    view.active_cellview().cell = top
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    if box.empty():
        sys.exit("gds_png.py: the top cell is empty")
    height = int(round(width * box.height() / box.width()))
    view.save_image(out_path, width, height)
    print(f"gds_png.py: {out_path} {width}x{height} from {gds_path}")


if __name__ == "__main__":
    main(sys.argv)
