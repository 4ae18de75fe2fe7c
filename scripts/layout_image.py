# klayout -zz -r scripts/layout_image.py -rd boxes=FILE -rd out=FILE.png
import os
import klayout.db as db
import klayout.lay as lay

groups = [
    ("die", 0x000000), ("other", 0xdddddd), ("u_regs", 0x9a9a9a), ("u_cfg_port", 0x9a9a9a),
    ("u_cur_in", 0x2aa1a1), ("u_sched", 0x7fb069), ("u_tags", 0x3a7d44), ("u_fetch", 0xf0b040),
    ("u_dec0", 0xe07b00), ("u_dec1", 0xc05800), ("u_wcache", 0x4a6fa5), ("u_window", 0x8e6bbf),
    ("u_lane", 0xb54d9b), ("u_out", 0xd981c7), ("macro", 0x404040), ("keepout", 0xd03030),
    ("corridor", 0xff7f00), ("spare", 0x000000), ("label", 0x000000),
]
numbers = {name: index + 1 for index, (name, _) in enumerate(groups)}

# legend rows, units first; groups that share a colour share a row
special = {"macro": "SRAM macros", "keepout": "monitor keep-out", "corridor": "monitor corridor, M5 to M7",
           "spare": "spare cells", "other": "other cells"}
rows = []
for name, colour in groups:
    if name in ("die", "label") or name in special:
        continue
    if rows and rows[-1][2] == colour:
        rows[-1] = (rows[-1][0], rows[-1][1] + ", " + name, colour)
    else:
        rows.append((name, name, colour))
rows += [(name, special[name], None) for name in ("macro", "keepout", "corridor", "spare", "other")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tnr")
die = None
for line in open(boxes):
    group, *corners = line.split()
    group = group if group in numbers else "other"
    layer = layout.layer(numbers[group], 0)
    box = db.Box(*(int(value) for value in corners))
    if group == "die":
        die = box
        top.shapes(layer).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                          db.Point(box.right, box.bottom), box.p1], 400))
    else:
        top.shapes(layer).insert(box)
if die is None:
    raise SystemExit(f"layout_image: no die line in {boxes}")

# legend to the right of the die, one row a colour under a title, with the labels drawn by the view in its own
# font at twice the screen size, so their width in the layout follows from the picture's scale
height = 660
margin = die.height() // 40
scale = height / (die.height() + 2 * margin)
character = 15 / scale
pitch = die.height() // (len(rows) + 2)
swatch = pitch * 6 // 10
left = die.right + 2 * pitch
label_layer = layout.layer(numbers["label"], 0)
labels = ["registers and clock gates"] + [label for _, label, _ in rows]
# the view draws a text above its anchor and ignores the alignment, so the anchor sits 16 pixels low to
# centre the label on its swatch
drop = round(16 / scale)
for index, label in enumerate(labels):
    middle = die.top - index * pitch - pitch // 2
    anchor = db.Point(left + (swatch + pitch // 2 if index else 0), middle - drop)
    top.shapes(label_layer).insert(db.Text(label, db.Trans(anchor)))
    if index:
        layer = layout.layer(numbers[rows[index - 1][0]], 0)
        top.shapes(layer).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
right = left + swatch + pitch // 2 + int(character * max(len(label) for label in labels)) + margin
frame = db.Box(die.left - margin, die.bottom - margin, right, die.top + margin)

drawn = os.path.splitext(out)[0] + ".oas"
layout.write(drawn)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.load_layout(drawn, True)
view.max_hier()
colour = {numbers[name]: value for name, value in groups}
for node in view.each_layer():
    number = int(node.source.split("/")[0])
    node.fill_color = colour[number]
    node.frame_color = colour[number]
    node.dither_pattern = 0
    node.width = 1 if number in (numbers["keepout"], numbers["corridor"]) else 0
    if number in (numbers["keepout"], numbers["corridor"]):
        node.dither_pattern = 1
view.save_image_with_options(out, round(frame.width() * scale), height, 1, 1, 0.5,
                             frame.to_dtype(layout.dbu), False)
os.remove(drawn)
