"""Routed layout picture from the GDS, with the platform's layer colours."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("layers", help="KLayout layer properties (.lyp)")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    view.max_hier()

    # Aspect of the die, so the picture has no empty band
    layout = view.cellview(view.active_cellview_index).layout()
    box = layout.top_cell().dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
