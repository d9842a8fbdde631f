"""Routed layout picture from the GDS, with the platform's layer colours."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("layers", help="KLayout layer properties (.lyp)")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", default="20,30,40,50,60,70",
                        help="GDS layer numbers to draw; the default is M2 to M7")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    view.max_hier()

    # Routing layers only: the base layers and fill cover the whole core
    shown = {int(number) for number in arguments.show.split(",")}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = properties.source_layer in shown
        view.set_layer_properties(layers, properties)
        layers.next()

    # Aspect of the die, so the picture has no empty band
    layout = view.cellview(view.active_cellview_index).layout()
    box = layout.top_cell().dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
