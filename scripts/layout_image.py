# klayout -zz -r scripts/layout_image.py -rd boxes=FILE -rd out=FILE.png
import os
import klayout.db as db
import klayout.lay as lay

groups = [
    ("die", 0x000000), ("other", 0xdddddd), ("u_regs", 0x9a9a9a), ("u_cfg_port", 0x9a9a9a),
    ("u_cur_in", 0x2aa1a1), ("u_sched", 0x7fb069), ("u_tags", 0x3a7d44), ("u_fetch", 0xf0b040),
    ("u_dec0", 0xe07b00), ("u_dec1", 0xc05800), ("u_wcache", 0x4a6fa5), ("u_window", 0x8e6bbf),
    ("u_lane", 0xb54d9b), ("u_out", 0xd981c7), ("macro", 0x404040), ("keepout", 0xd03030),
]
numbers = {name: index + 1 for index, (name, _) in enumerate(groups)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tnr")
for line in open(boxes):
    group, *corners = line.split()
    group = group if group in numbers else "other"
    layer = layout.layer(numbers[group], 0)
    box = db.Box(*(int(value) for value in corners))
    if group == "die":
        top.shapes(layer).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                          db.Point(box.right, box.bottom), box.p1], 400))
    else:
        top.shapes(layer).insert(box)

drawn = os.path.splitext(out)[0] + ".oas"
layout.write(drawn)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawn, True)
view.max_hier()
colour = {numbers[name]: value for name, value in groups}
for node in view.each_layer():
    number = int(node.source.split("/")[0])
    node.fill_color = colour[number]
    node.frame_color = colour[number]
    node.dither_pattern = 0
    node.width = 1 if number == numbers["keepout"] else 0
    if number == numbers["keepout"]:
        node.dither_pattern = 1
view.zoom_fit()
view.save_image(out, 900, 660)
os.remove(drawn)
