# ======================================================================
# layout_picture.py : routed layout picture without fill
# ======================================================================

# Generates the README's layout picture from a routed DEF. It runs in
# KLayout's batch mode:
#   LAYOUT=final.def PICTURE=layout.png klayout -zz -r scripts/layout_picture.py

import os
import re
import subprocess
import sys

import pya

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BACKGROUND = "#202020"
MARGIN     = 0.01

# Later layers are drawn over earlier ones. Line widths are in pixels.
# layer     fill      frame     dither  line width
STYLE = [
    ("die",    0x000000, 0xc0c0c0, 0,      1),
    ("cells",  0x7c7c7c, 0x7c7c7c, 0,      1),
    ("macros", 0x2f5f7f, 0x6fa8d0, 0,      1),
    ("below",  0xffc020, 0xffc020, 0,      1),
    ("trunk",  0xff3030, 0xff3030, 0,      2),
]


def fail(message):
    print("layout_picture: FAIL, " + message)
    sys.exit(1)


# ----------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------

def read_settings(block):
    setup = os.path.join(ROOT, "flow", block, "setup.tcl")
    query = ("source {%s}\n"
             "puts [concat $flow(tech_lef) $flow(cell_lef) $flow(macro_lefs)]\n"
             "puts $pins(clocks)\n"
             "puts $cts(trunk_rule)\n") % setup
    result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
    if result.returncode:
        fail("cannot read %s: %s" % (setup, result.stderr.strip()))
    lines = result.stdout.splitlines()
    return lines[0].split(), lines[1].split(), lines[2].strip()


def read_lef(paths):
    classes, routing = {}, []
    for path in paths:
        if not os.path.exists(path):
            fail("no LEF " + path)
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = found.group(1).split() if found else []
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                routing.append(name)
    return classes, routing


block = os.environ.get("BLOCK", "baldachin")
layout_path = os.environ.get("LAYOUT", "")
picture_path = os.environ.get("PICTURE", "")
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
if not os.path.exists(layout_path):
    fail("no layout '%s' (set LAYOUT to a routed DEF)" % layout_path)
if not picture_path.endswith(".png"):
    fail("set PICTURE to the .png to write")

lef_paths, clocks, trunk_rule = read_settings(block)
classes, routing_layers = read_lef(lef_paths)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Cell geometry is taken from the LEF. By default the reader leaves every
# cell with a FOREIGN view empty, waiting for a GDS that is not loaded.
# Special routing is skipped to keep the power grid out of the picture,
# and the reader warns once for each of its layers.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_net_names = True
lefdef.net_property_name = "NET"
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(layout_path, options)
top = layout.top_cell()

layers = {}
for index in layout.layer_indexes():
    layers.setdefault(layout.get_info(index).name, index)
if "OUTLINE" not in layers:
    fail("the reader produced no cell outlines")
outline = layers["OUTLINE"]
for number, (name, *_) in enumerate(STYLE):
    layers[name] = outline if name == "cells" else layout.layer(pya.LayerInfo(1000 + number, 0, name))

# Die, macros and fill
top.move(outline, layers["die"])
macro_count = 0
for cell in layout.each_cell():
    kind = classes.get(cell.name, [])
    if "SPACER" in kind:
        cell.clear()
    elif kind[:1] == ["BLOCK"]:
        cell.move(outline, layers["macros"])
        macro_count += len(list(cell.each_parent_inst()))

# Clock trunk from the root to the taps in red, and the trunk nets below
# the taps (those that carry the trunk rule in the DEF) in amber.
names = "|".join(re.escape(clock) for clock in clocks)
trunk_net = re.compile(r"(%s)(_root_net|_trunk_\d+_net)?$" % names)
ruled = set()
with open(layout_path) as channel:
    net = None
    for line in channel:
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            net = found.group(1).replace("\\", "")
        if net and re.search(r"\+\s*NONDEFAULTRULE\s+%s\b" % re.escape(trunk_rule), line):
            ruled.add(net)

target_of = {}
found = {"trunk": set(), "below": set()}
for name in routing_layers:
    if name not in layers:
        continue
    for shape in top.shapes(layers[name]).each():
        key = shape.prop_id
        if key not in target_of:
            net = dict(layout.properties(key)).get("NET", "") if key else ""
            group = "trunk" if trunk_net.match(net) else "below" if net in ruled else None
            target_of[key] = group
            if group:
                found[group].add(net)
        group = target_of[key]
        if group:
            top.shapes(layers[group]).insert(shape)

print("layout_picture: %d macros, %d trunk nets to the taps, %d trunk nets below them"
      % (macro_count, len(found["trunk"]), len(found["below"])))
if not found["trunk"]:
    fail("no clock trunk net of %s in %s" % (" ".join(clocks), layout_path))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

view = pya.LayoutView()
for key, value in (("background-color",    BACKGROUND),
                   ("inst-visible",        "false"),
                   ("ghost-cells-visible", "false"),
                   ("text-visible",        "false"),
                   ("grid-visible",        "false"),
                   ("grid-show-ruler",     "false"),
                   ("drawing-workers",     "4")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, dither, line_width in STYLE:
    info = layout.get_info(layers[name])
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 4

die = top.dbbox_per_layer(layers["die"])
box = die.enlarged(die.width() * MARGIN, die.width() * MARGIN)
height = int(round(width * box.height() / box.width()))

os.makedirs(os.path.dirname(os.path.abspath(picture_path)), exist_ok=True)
if os.path.exists(picture_path):
    os.remove(picture_path)
view.save_image_with_options(picture_path, width, height, 0, 1, 0, box, False)
if not os.path.exists(picture_path):
    fail("no picture written")
print("layout_picture: wrote %s, %d x %d, %d bytes"
      % (picture_path, width, height, os.path.getsize(picture_path)))
