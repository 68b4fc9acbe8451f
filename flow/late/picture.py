"""Layout picture of a GDS"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    print(f"picture: reading {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()

    # Show the routing layers M2 to M7 and hide the rest, the M8 and M9 mesh too
    shown = {20, 30, 40, 50, 60, 70}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in shown
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"picture: wrote {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
