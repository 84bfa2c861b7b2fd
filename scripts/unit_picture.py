import os
import re
import subprocess
import sys
import tempfile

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

# instance-name prefix, unit and colour, where the first matching prefix wins
UNITS = [
    ("rows/group_a/", "lane group A", "#f28e2b"),
    ("rows/group_b/", "lane group B", "#edc948"),
    ("rows/maximum/", "row_max", "#9c755f"),
    ("rows/", "row_store", "#ff9da7"),
    ("tags/", "lookup", "#4e79a7"),
    ("misses/", "miss_ctrl", "#59a14f"),
    ("stream/", "upd_in", "#b07aa1"),
    ("fills/", "fill_in", "#76b7b2"),
    ("writebacks/", "evict_q", "#e15759"),
    ("regs/", "control", "#17becf"),
    ("bridge.", "control", "#17becf"),
    ("ahb.", "control", "#17becf"),
    ("flush.", "control", "#17becf"),
    ("", "other", "#c7c7c7"),
]
MACRO = re.compile(r"(?:^|/)(h[0-3]|t[01]|m0)\.memory$")
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")

# the lower signal layers are left out, because at this scale they would cover the cells
ROUTING_LAYERS = ["M5", "M6", "M7"]
WIDTH = 1000


def write_def(database, folder):
    path = os.path.join(folder, "picture.def")
    commands = f"read_db {database}\nwrite_def {path}\nexit\n"
    subprocess.run(["openroad", "-no_init", "-no_splash"], input=commands, text=True, check=True,
                   stdout=subprocess.DEVNULL)
    return path


# the cells are read from the kit's LEF ahead of the DEF, because the DEF reader's own LEF
# list leaves them empty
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
    config.produce_via_geometry = False
    config.produce_labels = False
    config.instance_property_name = 1
    options.lefdef_config = config
    layout.read(path, options)
    return layout


def unit_of(name):
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix):
            return unit


def label(cell, layer, text, centre, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, cell.layout().dbu, height / generator.dheight())
    cell.shapes(layer).insert(region.moved(centre - region.bbox().center()))


def draw(source, picture):
    top = source.cell("emb_slice")
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("picture")
    layers = {}
    for _, unit, colour in UNITS:
        if unit not in layers:
            layers[unit] = (layout.layer(len(layers) + 1, 0), colour)
    macros = layout.layer(100, 0)
    routing = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    unit_text = layout.layer(103, 0)
    macro_text = layout.layer(104, 0)

    # die
    die = db.Box()
    for index in source.layer_indexes():
        if source.get_info(index).name == "OUTLINE":
            for shape in top.shapes(index).each():
                die += shape.bbox()
    cell.shapes(outline).insert(die)

    # cells by unit and macros by role
    # the reader puts a flipped instance on the wrong side of its DEF origin, so each box is turned
    # in place and moved back to that origin
    centres = {}
    roles = []
    for instance in top.each_inst():
        master = source.cell(instance.cell_index)
        extent = master.bbox()
        if extent.empty() or PHYSICAL.match(master.name):
            continue
        turn = instance.trans
        box = extent.transformed(db.Trans(turn.rot, turn.is_mirror(), 0, 0))
        box = box.moved(turn.disp - db.Vector(box.p1))
        name = str(instance.property(1) or "").replace("\\", "")
        role = MACRO.search(name)
        if role and master.name.startswith("fake"):
            cell.shapes(macros).insert(box)
            roles.append((role.group(1).upper(), box))
            continue
        unit = unit_of(name)
        cell.shapes(layers[unit][0]).insert(box)
        centres.setdefault(unit, []).append(box.center())

    # signal routing, where the database has any
    for index in source.layer_indexes():
        if source.get_info(index).name in ROUTING_LAYERS:
            cell.shapes(routing).insert(top.begin_shapes_rec(index))

    # labels at the mean of each unit's cells and low in each macro
    height = die.height() * source.dbu / 40.0
    for unit, points in centres.items():
        if unit == "other":
            continue
        x = sum(point.x for point in points) // len(points)
        y = sum(point.y for point in points) // len(points)
        label(cell, unit_text, unit, db.Point(x, y), height)
    for role, box in roles:
        label(cell, macro_text, role, db.Point(box.center().x, box.bottom + box.height() // 7), height)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, pattern, width):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # later layers are drawn over earlier ones, and pattern 0 is solid and 1 hollow
    for layer, colour in layers.values():
        show(layer, colour, colour, 0, 0)
    show(macros, "#525252", "#000000", 0, 1)
    show(routing, "#a0a0a0", "#a0a0a0", 1, 1)
    show(outline, "#ffffff", "#000000", 1, 1)
    show(unit_text, "#000000", "#000000", 0, 0)
    show(macro_text, "#ffffff", "#ffffff", 0, 0)
    view.max_hier()
    view.zoom_box(die.to_dtype(source.dbu).enlarged(1.0))
    view.save_image(picture, WIDTH, int(WIDTH * die.height() / die.width()))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py DATABASE PICTURE")
    database, picture = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(picture))) as folder:
        source = read_def(write_def(database, folder))
    draw(source, picture)


main()
