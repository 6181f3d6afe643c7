import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# layout_picture.py DESIGN.odb PICTURE.png [NEW.tcl ...]: the optional files
# are an ECO stage's lists of new cells (set new_names {...}), which are drawn
# in their own colour and enlarged to be seen at the picture's scale.
design, picture_file = sys.argv[1], sys.argv[2]
new_names = set()
for list_file in sys.argv[3:]:
    text = open(list_file).read().strip()
    if not (text.startswith("set new_names {") and text.endswith("}")):
        sys.exit(f"{list_file}: not a list of new cells")
    body = text[len("set new_names {"):-1]
    # a Tcl list of bare words and braced words; a braced word is taken as it stands
    words = re.findall(r"\{([^{}]*)\}|([^\s{}]+)|(\S)", body)
    if any(stray for _, _, stray in words):
        sys.exit(f"{list_file}: a list that this reader does not take")
    # the database escapes a bus index with backslashes, and the DEF reader drops them
    new_names.update((braced or bare).replace("\\", "") for braced, bare, _ in words)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

with tempfile.TemporaryDirectory() as work:
    def_file = os.path.join(work, "design.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{design}}}\nwrite_def {{{def_file}}}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", "8", script], check=True, stdout=subprocess.DEVNULL)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in lef_files]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    source = db.Layout()
    source.read(def_file, options)

top = source.top_cell()
names = {source.get_info(index).name: index for index in source.layer_indexes()}
outline = names["OUTLINE"]

# cells, flops and macros by outline, pins and the M9 straps by their shapes
kinds = ["cells", "flops", "macros", "straps", "pins", "new"]
colors = {"cells": 0xa8c8e8, "flops": 0x3070b0, "macros": 0xd08030, "straps": 0x909090, "pins": 0xd02020,
          "new": 0x10a040}
layout = db.Layout()
layout.dbu = source.dbu
cell = layout.create_cell(top.name)
layers = {kind: layout.layer(db.LayerInfo(number, 0)) for number, kind in enumerate(kinds, 1)}
new_found = set()
for inst in top.each_inst():
    name = inst.cell.name
    instance = (inst.property("name") or "").replace("\\", "")
    if instance in new_names:
        new_found.add(instance)
        box = inst.bbox(outline)
        cell.shapes(layers["new"]).insert(box.enlarged(1200, 1200))
        continue
    if name.startswith("fakeregfile"):
        kind = "macros"
    elif name.startswith("SDFH"):
        kind = "flops"
    elif name.startswith(("VIA", "via", "TAPCELL", "FILLER")):
        continue
    else:
        kind = "cells"
    box = inst.bbox(outline)
    if not box.empty():
        cell.shapes(layers[kind]).insert(box)
for layer_name, kind in (("M9", "straps"), ("M4.PIN", "pins"), ("M5.PIN", "pins")):
    for shape in top.shapes(names[layer_name]).each():
        box = shape.bbox()
        cell.shapes(layers[kind]).insert(box.enlarged(400, 400) if kind == "pins" else box)
cell.shapes(layers["straps"]).insert(top.bbox())
if new_found != new_names:
    sys.exit(f"{len(new_names - new_found)} new cells are not in {design}, such as {sorted(new_names - new_found)[:3]}")

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
for number, kind in enumerate(kinds, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "straps" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = 480
view.save_image(picture_file, width, round(width * box.height() / box.width()))
