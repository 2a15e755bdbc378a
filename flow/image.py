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

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
view = lay.LayoutView()
view.load_layout(build + "/3_3_place.def", options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
for key in ("text-visible", "cell-box-text-visible", "cell-box-visible"):
    view.set_config(key, "false")
with open(build + "/3_3_place.def") as deffile:
    for line in deffile:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(word) / units for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
box = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3]).enlarged(2, 2)
view.zoom_box(box)
scale = 1200 / max(box.width(), box.height())
view.save_image(build + "/reports/layout.png", int(box.width() * scale), int(box.height() * scale))
