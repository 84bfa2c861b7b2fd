import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
MACRO = re.compile(r"(?:^|/)(h[0-3]|t[01]|m0)\.memory$")

# boxes in um from the database, one per line: kind, name, then x0 y0 x1 y1
DUMP = r"""
read_db %s
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
proc box {kind name box} {
  global um
  puts [format "box %%s %%s %%.3f %%.3f %%.3f %%.3f" $kind $name [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}
box die die [$block getDieArea]
box core core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    box macro $name [$inst getBBox]
  } elseif {$name eq "spare_enable" || ([string match spare_gate_* $name] && [string match ICG* [$master getName]])} {
    box gate $name [$inst getBBox]
  } elseif {[string match spare_*_flop $name]} {
    box flop $name [$inst getBBox]
  } elseif {[string match spare_* $name] && ![string match TIE* [$master getName]]} {
    box logic $name [$inst getBBox]
  }
}
exit
"""

# fill, frame and the margin by which each box grows so that a cell shows at this scale; the clock
# gates and the enable register are drawn large
STYLES = {
    "flop": ("#e15759", "#e15759", 0.5),
    "logic": ("#4e79a7", "#4e79a7", 0.5),
    "gate": ("#59a14f", "#000000", 2.5),
}


def read_boxes(database):
    result = subprocess.run(["openroad", "-no_init", "-no_splash"], input=DUMP % database, text=True,
                            capture_output=True, check=True)
    boxes = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] == "box":
            boxes.append((fields[1], fields[2], [float(value) for value in fields[3:]]))
    if not any(kind == "flop" for kind, _, _ in boxes):
        sys.exit(f"spare_picture: no spare flops in {database}")
    return boxes


def label(cell, layer, text, centre, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, cell.layout().dbu, height / generator.dheight())
    cell.shapes(layer).insert(region.moved(centre - region.bbox().center()))


def draw(boxes, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("spares")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(["die", "core", "macro", "text", *STYLES])}

    def insert(kind, values, margin=0.0):
        box = db.DBox(*values).enlarged(margin)
        cell.shapes(layers[kind]).insert(box)
        return box

    die = None
    for kind, name, values in boxes:
        if kind in STYLES:
            insert(kind, values, STYLES[kind][2])
        else:
            box = insert(kind, values)
            if kind == "die":
                die = box
            role = MACRO.search(name.replace("\\", ""))
            if kind == "macro" and role:
                label(cell, layers["text"], role.group(1).upper(), box.center().to_itype(layout.dbu), 6.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(kind, fill, frame, pattern, width):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # pattern 0 is solid and 1 hollow; later layers are drawn over earlier ones
    show("die", "#ffffff", "#000000", 1, 1)
    show("core", "#ffffff", "#a0a0a0", 1, 1)
    show("macro", "#d9d9d9", "#000000", 0, 2)
    show("text", "#525252", "#525252", 0, 0)
    for kind, (fill, frame, _) in STYLES.items():
        show(kind, fill, frame, 0, 1)
    view.max_hier()
    view.zoom_box(die.enlarged(1.0))
    view.save_image(picture, WIDTH, int(WIDTH * die.height() / die.width()))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_picture.py DATABASE PICTURE")
    database, picture = sys.argv[1], sys.argv[2]
    draw(read_boxes(os.path.abspath(database)), picture)


main()
