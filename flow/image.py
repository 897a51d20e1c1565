# Layout picture of a level

import os
import re
import pya

level_dir = os.environ["LEVEL_DIR"]
stage = os.environ.get("IMAGE_STAGE", "final")
lefs = [os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

# Read cell sizes from the LEFs
sizes = {}
for path in lefs:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Read the die and the placed instances from the DEF
with open(os.path.join(level_dir, stage + ".def")) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)


# Group each instance by the unit it belongs to
def unit_of(name, master):
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if master.startswith("RM_IHPSG13") or master == "vsr_despreader":
        return "macro"
    if name.startswith(("clkbuf", "clkload", "macro_clk", "cts")) or "clkbuf" in name:
        return "clock"
    if name.startswith(("hold", "rebuffer", "split", "place", "wire", "max_cap", "max_length", "input", "output")):
        return "repair"
    top = name.lstrip("\\").split("/")[0].split(".")[0]
    top = re.sub(r"\\?\[\d+\\?\]$", "", top.replace("\\", ""))
    return top


groups = {}
for name, master, x, y, orient in placed:
    unit = unit_of(name, master)
    if unit is None:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    groups.setdefault(unit, []).append(box)

# Keep the largest units apart and fold the rest into one group
named = sorted((unit for unit in groups if unit not in ("macro", "clock", "repair")),
               key=lambda unit: -len(groups[unit]))
kept = [unit for unit in named[:10] if len(groups[unit]) >= 100]
for unit in named:
    if unit in kept:
        continue
    groups.setdefault("other", []).extend(groups.pop(unit))

# Draw each group on a layer of its own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
top.shapes(layout.layer(pya.LayerInfo(999, 0))).insert(pya.DBox(*die))
order = ["macro"] + kept + (["other"] if "other" in groups else []) + ["repair", "clock"]
order = [unit for unit in order if unit in groups]
for number, unit in enumerate(order):
    shapes = top.shapes(layout.layer(pya.LayerInfo(number + 1, 0)))
    for box in groups[unit]:
        shapes.insert(box)
    print("image: %-14s %6d instances" % (unit, len(groups[unit])))

# Colour the groups
palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6,
           0xd37295, 0xa0cbe8]
fixed = {"macro": 0x9a9a9a, "clock": 0x000000, "repair": 0xbab0ac}
view = pya.LayoutView()
index = view.show_layout(layout, False)
colour = 0
for number, unit in enumerate(order):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number + 1, index + 1)
    if unit in fixed:
        fill = fixed[unit]
    else:
        fill = palette[colour % len(palette)]
        colour += 1
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "999/0@%d" % (index + 1)
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(*die).enlarged(10, 10))
path = os.path.join(level_dir, stage + ".png")
view.save_image(path, 1400, int(1400 * (die[3] - die[1]) / (die[2] - die[0])) + 40)
print("image: wrote " + path)
