# ============================================================================
# layout_image.py  PNG pictures of a placed ddp_top
# ============================================================================
#
# Usage: $PYTHON_EXE flow/ddp_top/layout_image.py DATABASE OUTPUT_DIR
# The database is written out as DEF by OpenROAD and drawn by KLayout with
# the platform's and the slice's LEF views.

import os
import subprocess
import sys

import klayout.db as kdb
import klayout.lay as klay

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PLATFORM_LEF = os.path.join(ROOT, "build", "ddp_top", "platform", "asap7", "lef")
SLICE_VIEWS = os.environ.get(
    "DDP_SLICE_VIEWS",
    os.path.join(ROOT, "build", "ddp_slice", "results", "asap7", "ddp_slice", "base"))

# Layers drawn in each picture, by LEF/DEF reader layer name
VIEWS = {
    "ddp_top_place.png": ("OUTLINE", "REGIONS", "M4.PIN", "M5.PIN"),
    "ddp_top_grid.png":  ("OUTLINE", "M7", "M8", "M9", "M9.PIN"),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py DATABASE OUTPUT_DIR")
    database, output_dir = sys.argv[1:]
    if not os.path.isfile(database):
        sys.exit(f"layout_image: no database {database}")
    os.makedirs(output_dir, exist_ok=True)

    # DEF of the database
    def_file = os.path.join(output_dir, "ddp_top_image.def")
    script = f"read_db {{{database}}}\nwrite_def {{{def_file}}}\n"
    subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "/dev/stdin"],
                   input=script, text=True, check=True, stdout=subprocess.DEVNULL)

    # Views
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(PLATFORM_LEF, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.join(SLICE_VIEWS, "ddp_slice.lef")]

    view = klay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")

    for image, shown in VIEWS.items():
        layer = view.begin_layers()
        while not layer.at_end():
            properties = layer.current()
            properties.visible = properties.source.split(" ")[0] in shown
            view.set_layer_properties(layer, properties)
            layer.next()
        view.zoom_fit()
        view.save_image(os.path.join(output_dir, image), 1800, 960)
        print(f"layout_image: {os.path.join(output_dir, image)}")

    os.remove(def_file)


if __name__ == "__main__":
    main()
