"""Draws a routed DEF as a PNG with KLayout, for the run records in runs/.

usage: $PYTHON_EXE scripts/layout_image.py DEF PNG
The technology, cell and memory LEFs come from the OpenROAD flow's IHP SG13G2 platform
($FLOW_HOME/platforms/ihp-sg13g2), and the layer colours from its sg13g2.lyp.
"""
import os
import sys

import klayout.lay as lay
import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "sg13g2_tech.lef", "sg13g2_stdcell.lef",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False
    config.lef_files = lefs
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.zoom_fit()
    view.save_image(png_path, 1500, 1000)
    print(f"wrote {png_path}")


if __name__ == "__main__":
    main()
