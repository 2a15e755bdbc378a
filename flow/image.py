import os
import sys
import klayout.db as db
import klayout.lay as lay

level, build = sys.argv[1], sys.argv[2]
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [kit + "asap7_tech_1x_201209.lef"]
lefs += [kit + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
lefs += [kit + name + ".lef" for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]
if level == "lab_top":
    lefs += ["views/serdes_rx_phy.lef", "views/serdes_tx_phy.lef"]
    lefs += ["%s/%s/views/%s.lef" % (os.path.dirname(build), name, name) for name in ("front_end", "bank_slice")]

# outlines of the placed instances, from the masters' sizes and the DEF's components
sizes = {}
for path in lefs:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
placed = []
with open(build + "/3_3_place.def") as deffile:
    section = None
    for line in deffile:
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = db.DBox(*(float(word) / units for word in words[1:5]))
        elif words[0] in ("COMPONENTS", "END"):
            section = words[0] == "COMPONENTS" and words[0]
        elif section and words[0] == "-" and "+" in words:
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED" if "PLACED" in words else "FIXED")
                x, y = float(words[index + 1]) / units, float(words[index + 2]) / units
                width, height = sizes[master]
                if words[index + 3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                placed.append((name, master, db.DBox(x, y, x + width, y + height)))

# one layer each for the die, logic cells, SRAMs, partitions and PHYs, and the names of partitions and PHYs
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(level)
kinds = ("die", "cell", "sram", "block", "phy", "name")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(die)
for name, master, box in placed:
    if master.startswith("TAPCELL"):
        continue
    if master.startswith("fake"):
        kind = "sram"
    elif master.startswith("serdes"):
        kind = "phy"
    elif master in ("front_end", "bank_slice"):
        kind = "block"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)
    if kind in ("block", "phy"):
        label = db.DText(name, db.DTrans(box.center()))
        label.size = 7
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        if box.height() > 2 * box.width():
            label.trans = db.DTrans(db.DTrans.R90, box.center())
        canvas.shapes(layers["name"]).insert(label)
path = build + "/reports/layout.gds"
picture.write(path)

styles = {
    "die": (0x404040, 0xffffff, 1),
    "cell": (0x6a9fd8, 0x9cc3ec, 0),
    "sram": (0x8a5a00, 0xe0a030, 0),
    "block": (0x3c6e3c, 0xcfe3cf, 0),
    "phy": (0x7a2f7a, 0xd8b4d8, 0),
    "name": (0x202020, 0x202020, 0),
}
view = lay.LayoutView()
view.load_layout(path, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (kinds.index(kind) + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = die.enlarged(2, 2)
view.zoom_box(box)
scale = 900 / max(box.width(), box.height())
view.save_image(build + "/reports/layout.png", int(box.width() * scale), int(box.height() * scale))
