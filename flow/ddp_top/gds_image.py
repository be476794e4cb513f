# ============================================================================
# gds_image.py  Picture of a merged GDS, signal layers only
# ============================================================================
#
# Usage: $PYTHON_EXE flow/ddp_top/gds_image.py LAYOUT.gds OUTPUT.png [WIDTH HEIGHT]
# M8 and M9 carry the power mesh over the whole die, so layers from 80 up
# are hidden to show the slices and the spine beneath them.

import sys

import klayout.lay as klay


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: gds_image.py LAYOUT.gds OUTPUT.png [WIDTH HEIGHT]")
    source, image = sys.argv[1:3]
    width, height = (int(size) for size in sys.argv[3:5]) if len(sys.argv) == 5 else (1600, 820)

    view = klay.LayoutView()
    view.load_layout(source, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.add_missing_layers()

    # Signal layers
    layout = view.cellview(0).layout()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        index = properties.layer_index()
        properties.visible = index >= 0 and layout.get_info(index).layer < 80
        view.set_layer_properties(layer, properties)
        layer.next()

    view.zoom_fit()
    view.save_image(image, width, height)
    print(f"gds_image: {image}")


if __name__ == "__main__":
    main()
