import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_rx0": 0x1f77b4, "u_rx1": 0x1f77b4,
    "u_dsk0": 0x17becf, "u_dsk1": 0x17becf, "u_align": 0x17becf,
    "u_rob0": 0x2ca02c, "u_rob1": 0x2ca02c,
    "u_merge": 0xff7f0e,
    "u_pack": 0xd62728,
    "u_frame": 0x9467bd,
    "u_fec": 0x8c564b,
    "u_out": 0xe377c2,
    "u_regs": 0xbcbd22, "u_regif": 0xbcbd22,
}
OTHER_COLOUR = 0x7f7f7f
MACRO_COLOUR = 0x404040


def master_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, png_path):
    sizes = master_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("csm")
    layers = {}

    def layer_for(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    outline = layer_for(0x000000)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for match in place.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if master.startswith("fake"):
            colour = MACRO_COLOUR
        elif master.startswith("TAPCELL"):
            continue
        else:
            colour = UNIT_COLOURS.get(name.split("/")[0].lstrip("\\"), OTHER_COLOUR)
        top.shapes(layer_for(colour)).insert(db.DBox(x0, y0, x0 + width, y0 + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "csm"
    for colour, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer + 1}/0@{index + 1}"
        props.source_layer_index = layer
        props.source_cellview = index
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if colour in (MACRO_COLOUR, 0x000000) else 0
        props.width = 2 if colour in (MACRO_COLOUR, 0x000000) else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 1100)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
