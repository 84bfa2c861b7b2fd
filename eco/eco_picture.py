import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6"]
MARGIN_UM = 4.0
WIDTH = 1200


# the cells come from the kit's LEF ahead of the DEF, with net names kept on the wires
def read_def(path):
    layout = db.Layout()
    for name in LEFS:
        layout.read(os.path.join(KIT, name))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_context_enabled = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_labels = False
    config.instance_property_name = 1
    config.net_property_name = 2
    options.lefdef_config = config
    layout.read(path, options)
    return layout


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_picture.py DEF NETS PREFIX PICTURE")
    path, nets_path, prefix, picture = sys.argv[1:]
    changed = set(open(nets_path).read().split())
    source = read_def(path)
    top = source.cell("emb_slice")

    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("picture")
    old_cells = layout.layer(1, 0)
    new_cells = layout.layer(2, 0)
    old_wires = layout.layer(3, 0)
    new_wires = layout.layer(4, 0)

    # cells, the new ones apart; a flipped instance is turned in place and moved back to its origin
    window = db.Box()
    for instance in top.each_inst():
        master = source.cell(instance.cell_index)
        extent = master.bbox()
        if extent.empty() or master.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        turn = instance.trans
        box = extent.transformed(db.Trans(turn.rot, turn.is_mirror(), 0, 0))
        box = box.moved(turn.disp - db.Vector(box.p1))
        name = str(instance.property(1) or "")
        if name.startswith(prefix):
            cell.shapes(new_cells).insert(box)
            window += box
        else:
            cell.shapes(old_cells).insert(box)
    if window.empty():
        sys.exit(f"eco_picture: no cell named {prefix}*")
    window = window.enlarged(int(MARGIN_UM / source.dbu))

    # wires of the changed nets over every other net's
    for index in source.layer_indexes():
        if source.get_info(index).name not in ROUTING_LAYERS:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, window)
        while not shapes.at_end():
            shape = shapes.shape()
            net = str(shape.property(2) or "")
            target = new_wires if net in changed else old_wires
            cell.shapes(target).insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, pattern):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    show(old_cells, "#e0e0e0", "#b0b0b0", 0)
    show(old_wires, "#9a9a9a", "#9a9a9a", 0)
    show(new_cells, "#f28e2b", "#c05800", 0)
    show(new_wires, "#1f4e9a", "#1f4e9a", 0)
    view.max_hier()
    view.zoom_box(window.to_dtype(source.dbu))
    view.save_image(picture, WIDTH, int(WIDTH * window.height() / window.width()))
    print(f"eco_picture: {picture}, window {window.to_dtype(source.dbu)} um")


main()
